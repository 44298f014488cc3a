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
log_cmd repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
log_cmd repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -verbose
# The top keeps setup slack over its hold buffers, because sign-off read a path 6.5 ps worse than this
# extraction, and a hold buffer on an AHB-Lite input had left it at +0.1 ps here
set hold_options {}
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] && $::env(ECO_HOLD_SETUP_MARGIN) ne ""} {
  set hold_options [list -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)]
}
log_cmd repair_timing -hold -hold_margin $hold_margin {*}$hold_options -skip_buffer_removal -verbose
detailed_placement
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

# Route the changed nets again. The router can stop on a pin with no access point (DRT-1231) on a net that
# the repair did not touch, whose old wire blocks the pin next to a moved cell: take the wires off every net
# of that pin's instance too, and route again, up to four rounds.
global_route -end_incremental
for {set round 1} {1} {incr round} {
  # The error's own text is only its number, so keep the router's messages to read the pin's name
  set route_log ""
  # tee runs its command as a list, without substitution, so the list is built here
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -variable route_log $route} message]} {
    break
  }
  if {$round >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> blocked]} {
    error $message
  }
  set inst [$block findInst [string range $blocked 0 [expr {[string last / $blocked] - 1}]]]
  if {$inst eq "NULL"} {
    error "No instance for the pin $blocked that the router could not reach: $message"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::warn FLW 9602 "Round $round: no access point on $blocked; took the wires off its instance's $cleared nets, routing again"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the patched database. The final report extracts it and times it again.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
