# Root partition

export DESIGN_NAME = tlbi_root
export DESIGN_NICKNAME = tlbi_root
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tlbi_pkg.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/tlbi_root*.sv)) \
  $(PROJECT_ROOT)/rtl/tlbi_regfile_128x64.sv $(PROJECT_ROOT)/rtl/tlbi_clock_gate.sv $(PROJECT_ROOT)/rtl/tlbi_sync.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/tlbi_root_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan: core at 54% of cells, taps and macros, 1.08 um margin. The core spans slice 1 and slice 2
# with the spine between them, 3,556 sites wide and 135 rows high.
export DIE_AREA = 0 0 194.184 38.61
export CORE_AREA = 1.08 1.08 193.104 37.53

# The root's cells fill 60% of the area beside its register files, twice the slice's share.
# Its tree is built from smaller buffers than the BUFx24 that the tree builder picks alone,
# and global routing leaves more of M2 and M3 to pin access.
# The tree builder gives each of the root's 270 trees (one a clock gate) a double-spacing rule on its
# upper nets, 542 nets in all against the slice's 51, and the detailed router then needed 95 minutes for
# its first pass and more for its second. The trees are built without those rules.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" -apply_ndr none
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# Spread the cells over the whole core. At the stock density of 0.60 they formed a block around the
# register files that the tree's and hold repair's buffers raised to 85% in places, and the first
# pass of detailed routing had 4,590 violations at 70% of the area after 42 minutes.
export PLACE_DENSITY = 0.53

# Spare clusters at a 17 um pitch, since the core is only 36 um high and a 20 um grid leaves two rows of them
export SPARE_PITCH = 17

# Leaf buffers beside their registers (flow/common/cts_finish.tcl)
export CTS_CENTER_LEAVES = 1
