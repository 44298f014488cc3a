# Partition settings

export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR = $(PROJECT_ROOT)/flow/common

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: synthesis and setup repair at SS, hold repair also at FF
export CORNER = WC
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so repair it with 10 ps to spare.
export HOLD_SLACK_MARGIN = 10

# Floorplan
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M6

# The stock macro placer still runs after our placement and finds nothing to move.
# Its halo must let every fixed macro fit in the core.
export MACRO_PLACE_HALO = 1 1

# Placement
export SCAN_STITCH_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_finish.tcl

# Spare clusters (flow/common/spares.tcl), off in the build of record: SPARE_CELLS=1 places them on a grid of
# 20 um, each cluster covering cells within 20 um of its centre, a clock gate in every fourth, hold buffers
# within 10 um of a memory's pin edge
export SPARE_CELLS ?= 0
export SPARE_PITCH ?= 20
export SPARE_RADIUS ?= 20
export SPARE_GATED ?= 4
export SPARE_HOLD ?= 10
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_place.tcl

# Clock tree. The memories join the register tree after it is built, and timing is repaired
# only then, against port budgets measured from the tree's mean arrival.
export PRE_CTS_TCL = $(COMMON_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC = $(SDC_FILE)

# Routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_summary.tcl

# Finishing. The register file ships no layout, like the SRAM.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_summary.tcl
