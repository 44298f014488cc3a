# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Keep the repair off the cells that the flow's own stages leave out, such as the HB delay cells, which
# the top's first round took as wire buffers at 228 ps each
set_dont_use $::env(DONT_USE_CELLS)

# Time against the port budgets at the tree's mean arrival, as after the tree
# The partitions pass their constraints as PARTITION_SDC, the top as TOP_SDC
set ::clock_tree_built 1
if {[info exists ::env(TOP_SDC)]} {
  log_cmd read_sdc $::env(TOP_SDC)
} else {
  log_cmd read_sdc $::env(PARTITION_SDC)
}
set_propagated_clock [all_clocks]

# Annotate each corner with the routed database's own extraction. Extracting in this session
# would drop the router's patches, which the database keeps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each instance's master and place, and each net's pins, to find what the repair touches
set block [ord::get_db_block]
proc instance_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair slew and capacitance on the extracted wires, which the flow's estimate put lower, then setup
# at SS and hold at SS and FF. Keep every existing buffer, because a removed one leaves wires that no pin ends.
set slew_margin 10
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
remove_fillers
global_route -start_incremental

# Level-specific clock edits on the routed extraction, ahead of the repair that times against them
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
# A round of clock edits alone (ECO_CLOCK_ONLY) leaves the repair to the next round, which times the edits
# on their own routed extraction
if {[info exists ::env(ECO_CLOCK_ONLY)] && $::env(ECO_CLOCK_ONLY) eq "1"} {
  utl::info FLW 9602 "Clock edits alone: no repair in this round"
} else {
  log_cmd repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
  log_cmd repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -verbose
  # The top keeps setup slack over its hold buffers, because sign-off read a path 6.5 ps worse than this
  # extraction, and a hold buffer on an AHB-Lite input had left it at +0.1 ps here
  set hold_options {}
  if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] && $::env(ECO_HOLD_SETUP_MARGIN) ne ""} {
    set hold_options [list -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)]
  }
  log_cmd repair_timing -hold -hold_margin $hold_margin {*}$hold_options -skip_buffer_removal -verbose
}
# The cells that were there before and are unchanged stay where they are, so that only new and resized cells
# move and no other net is routed again. Legalizing new cells beside the top's clock trunk once moved a leaf's
# delay cell there by 0.3 um, and the rerouted cluster net made five leaves 15 to 20 ps later; a repair round
# that moved registers in the north strip made its leaves up to 38 ps late at FF.
# Only the top's rounds ask for it (ECO_KEEP_PLACED), since the partitions' builds of record were made without.
set held {}
if {[info exists ::env(ECO_KEEP_PLACED)] && $::env(ECO_KEEP_PLACED) eq "1"} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [instance_state $inst] \
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells moved or changed size
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 9601 "Rerouting [dict size $changed] nets"

global_route -end_incremental

# Route in sessions of their own (eco_route.tcl), so that a route that stops on a pin without an access point
# (DRT-1231) starts again from this database, not in the session that stopped: such a restart left 2,032
# violations in the top's run 036, and the slice's first round with spare cells stopped so.
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_grt.sdc
