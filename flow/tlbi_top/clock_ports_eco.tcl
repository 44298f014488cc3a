# Port register clock balance on the routed top

# The tree balances its leaves on placement estimates. On the routed extraction of an early top of this
# release, the leaves of the command station in the north strip spread from -18.7 to +35.0 ps against the
# registers' mean at SS, and release 1.1's port registers stood 48.7 ps from it at sign-off. Each leaf of a
# port register beyond the tolerance takes one step a round along the tree's own delay ladder: a late leaf
# makes its delay cell faster or drops it, an early one makes it slower or gets one. The new nets are short
# and carry no parasitics until they are routed.
# Only clk is balanced so. On the early top the same edits on hclk put delay cells on its long branches, whose
# rerouted nets then gave one of them 370 ps and hclk a spread of 366 ps, while its port registers had stood
# within 18 ps of the mean, as ref_clk's did.
source $::env(TOP_DIR)/summary.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tolerance 8.0
set ladder [lmap name {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {$db findMaster $name}]
set ports [port_registers]

# Return each leaf buffer of a clock's port registers with their mean offset from the registers' mean at SS, in ps
proc port_leaf_offsets {clock ports} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means ss]
  set offsets {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $ports [[$iterm getInst] getName]]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict lappend offsets [[$other getInst] getName] [expr {([dict get $corners ss] - $mean) * 1e12}]
      }
    }
  }
  return [dict map {leaf values} $offsets {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Return the delay cell that drives a leaf buffer alone, or an empty string
proc leaf_delay_cell {leaf} {
  set net [[$leaf findITerm A] getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [lsearch $::ladder [$inst getMaster]] >= 0} {
      return $inst
    }
  }
  return ""
}

set slower 0
set faster 0
set added 0
set dropped 0
foreach clock {clk} {
  for {set round 0} {$round < 8} {incr round} {
    set offsets [port_leaf_offsets $clock $ports]
    set off [dict filter $offsets script {leaf offset} {expr {abs($offset) > $tolerance}}]
    if {![dict size $off]} {
      break
    }
    dict for {name offset} $off {
      set leaf [$block findInst $name]
      set cell [leaf_delay_cell $leaf]
      set step [expr {$cell eq "" ? -1 : [lsearch $ladder [$cell getMaster]]}]
      if {$offset > 0 && $step > 0} {
        $cell swapMaster [lindex $ladder [expr {$step - 1}]]
        incr faster
      } elseif {$offset > 0 && $step == 0} {
        # Drop the delay cell, joining the leaf to the net above it
        set upper [[$cell findITerm A] getNet]
        set lower [[$cell findITerm Y] getNet]
        set input [$leaf findITerm A]
        $input disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $lower
        $input connect $upper
        incr dropped
      } elseif {$offset < 0 && $step >= 0 && $step < [llength $ladder] - 1} {
        $cell swapMaster [lindex $ladder [expr {$step + 1}]]
        incr slower
      } elseif {$offset < 0} {
        # Add a delay cell ahead of the leaf buffer
        set input [$leaf findITerm A]
        set name port_clock_delay_$added
        set cell [odb::dbInst_create $block [lindex $ladder 0] $name]
        [$cell findITerm A] connect [$input getNet]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$cell findITerm Y] connect $output
        $input disconnect
        $input connect $output
        $cell setLocation {*}[$leaf getLocation]
        $cell setPlacementStatus PLACED
        incr added
      }
    }
    global_connect
  }
  set offsets [port_leaf_offsets $clock $ports]
  utl::info FLW 9871 [format "Port register leaves of %s from %+.1f to %+.1f ps of the mean at SS after %d rounds" \
    $clock [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]] $round]
}
utl::info FLW 9872 "Port register leaves: $faster delay cells made faster, $dropped dropped, $slower made slower, $added added"
