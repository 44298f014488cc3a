# Root pin placement

source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {double([[$block getDieArea] xMin]) / $dbu}]
set east [expr {double([[$block getDieArea] xMax]) / $dbu}]
set center [expr {($west + $east) / 2.0}]
set pitch 0.288

# Command link on the north edge, under the subsystem's command pins, low command half to the west
set north [pin_list {cmd_done_valid cmd_done_ready cmd_done_id cmd_valid cmd_ready cmd_data \
  clk rst_n scan_en scan_in scan_out}]
place_edge_pins north $north $center $pitch

# Status at the west end of the north edge, toward the register block beside the root. On the south edge
# it crowded the west mouth of the gap above the slices.
set status [pin_list {status_buffer_level status_sync_count status_cmd_count}]
place_edge_pins north $status [expr {$west + 2.0 + ([llength $status] - 1) * $pitch / 2.0}] $pitch

# The shared tree bus leaves the middle of the south edge, where the stations of slices 1 and 2 stand
# in the spine below. Their credits and acknowledgements flank it.
set middle [pin_list {tree_credit[1] tree_sync_ack[1] tree_valid tree_slice tree_data \
  tree_credit[2] tree_sync_ack[2]}]
place_edge_pins south $middle $center $pitch

# Slice 0's station stands beside the root's west end, and slice 3's beside its east end
set western [pin_list {tree_credit[0] tree_sync_ack[0]}]
place_edge_pins south $western [expr {$west + 2.0 + ([llength $western] - 1) * $pitch / 2.0}] $pitch
set eastern [pin_list {tree_sync_ack[3] tree_credit[3]}]
place_edge_pins south $eastern [expr {$east - 2.0 - ([llength $eastern] - 1) * $pitch / 2.0}] $pitch
