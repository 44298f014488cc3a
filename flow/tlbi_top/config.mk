# Subsystem top

export DESIGN_NAME = tlbi_top
export DESIGN_NICKNAME = tlbi_top
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_DIR = $(PROJECT_ROOT)/flow/tlbi_top
export COMMON_DIR = $(PROJECT_ROOT)/flow/common

# Sources: the top's own modules. The partitions and the sensor are macros, known from their Liberty views.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tlbi_pkg.sv \
  $(PROJECT_ROOT)/rtl/tlbi_top.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlbi_station_*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlbi_crossing_*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlbi_ahb_*.sv)) \
  $(PROJECT_ROOT)/rtl/tlbi_sensor_readout.sv \
  $(PROJECT_ROOT)/rtl/tlbi_reset_sync.sv \
  $(PROJECT_ROOT)/rtl/tlbi_sync.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/tlbi_top_flow.sdc

# Partition and sensor views. The memories' Liberty is read too, so that their derates can be set by lib cell.
# top.mk points the view folders at the partitions' final views, or at abstracts from an earlier stage.
export TOP_VIEWS ?= final
export SENSOR_DIR ?= $(PROJECT_ROOT)/views
export SLICE_VIEW_DIR ?= $(PROJECT_ROOT)/build/views/tlbi_slice
export ROOT_VIEW_DIR ?= $(PROJECT_ROOT)/build/views/tlbi_root
# The root's output spread at FF, for hold repair on what its outputs reach (constraints/tlbi_top_flow.sdc).
# Abstracts have none.
export ROOT_OUTPUT_SPREAD ?= $(if $(filter final,$(TOP_VIEWS)),$(ROOT_VIEW_DIR)/tlbi_root_ff_output_spread.tcl)
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/tlbi_slice.lef $(ROOT_VIEW_DIR)/tlbi_root.lef \
  $(SENSOR_DIR)/thermal_droop_sensor.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/tlbi_slice_ss.lib $(ROOT_VIEW_DIR)/tlbi_root_ss.lib \
  $(SENSOR_DIR)/thermal_droop_sensor_ss.lib $(MEMORY_LIBS)
FAST_MACRO_LIBS = $(SLICE_VIEW_DIR)/tlbi_slice_ff.lib $(ROOT_VIEW_DIR)/tlbi_root_ff.lib \
  $(SENSOR_DIR)/thermal_droop_sensor_ff.lib $(MEMORY_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export DFF_MAP_FILE = $(TOP_DIR)/scan_flops.v

# The top's paths are mostly wire, and they meet the clock in LVT, so SLVT is left out.
export ASAP7_USE_VT = LVT RVT

# Synthesis sees SS, timing repair sees SS and hold repair also FF
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Floorplan
# The outline is derived in floorplan.tcl from the partitions' sizes, which checks these figures.
export DIE_AREA = 0 0 350.368 314.47
export CORE_AREA = 1.08 1.08 349.288 313.39
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/analog.tcl
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 5
export MAX_ROUTING_LAYER = M7

# Placement. Slew is repaired to 80% of its limit in every stage, because sign-off's extraction read ten of
# the fill control's nets at up to 387 ps against 320 ps where the flow's own had them within it.
export PLACE_DENSITY = 0.55
export SLEW_MARGIN = 20
export SCAN_STITCH_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_finish.tcl

# Spare clusters (flow/common/spares.tcl), as in the partitions, with hold buffers by the partitions' pin edges.
# The top's logic lies in narrow bands, so most clusters come from the cover after the grid whatever its
# pitch: 58 at 20 um and 47 at 26 um, but still 45 at 32 and 40 um.
export SPARE_PITCH ?= 26
export SPARE_RADIUS ?= 20
# The top has no clock gate of its own, so its clusters carry none. Its spare gates formed a clock tree of their
# own, whose root in the strip the register delay chain fed across the root partition (68 M5 overflows).
export SPARE_GATED ?= 0
export SPARE_HOLD ?= 10
# One cluster in the south band under each slice's lookup pins, where the lookup ports' buffers stand
export SPARE_PORT_GROUPS ?= lookup0* lookup1* lookup2* lookup3*
export HOLD_SLACK_MARGIN = 10

# Clock tree. The tree builder builds the register trees alone, and the tree's finish clocks the partitions
# by branches balanced against the registers' mean, with the insertion delay that their views give. Timing
# is repaired only after the tree, with the port budgets counted from the registers' mean arrival.
# The tree builder's dummy loads are left out: they sat up to 99 um from their leaf's registers and slowed
# its edges to 69 ps, and the leaves are balanced afterwards anyway.
# The root now covers the north pins of slices 1 and 2, so clock nets from the strip and the clock pin reach
# the rest of the top across it on M7 alone, and the tree's double-spacing rule took two of the few M7 tracks
# between the mesh bands for each of its upper nets. The trees are built without those rules.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
export PRE_CTS_TCL = $(TOP_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_summary.tcl

# Finishing. The partitions' layouts go into the top's GDS. The memories inside them and the sensor have
# none, and neither have the abstracts of an earlier stage.
export ADDITIONAL_GDS = $(if $(filter final,$(TOP_VIEWS)),$(SLICE_VIEW_DIR)/tlbi_slice.gds $(ROOT_VIEW_DIR)/tlbi_root.gds)
export GDS_ALLOW_EMPTY = fake.*|thermal_droop_sensor$(if $(filter final,$(TOP_VIEWS)),,|tlbi_slice|tlbi_root)
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_summary.tcl
