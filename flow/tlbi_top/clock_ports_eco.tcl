# Port register clock balance on the routed top

# The tree balances its leaves on placement estimates, and once routed the leaves of the command station in
# the north strip came out 41 ps early against the registers' mean at SS (an early top of this release, on
# its routed extraction), and release 1.1's port registers 48.7 ps at sign-off. Give each leaf of clk whose
# port registers are early by more than the tolerance a delay cell ahead of its buffer, a round at a time,
# timed on the routed extraction. The new nets are short and carry no parasitics until they are routed.
source $::env(TOP_DIR)/summary.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tolerance 8.0
set ladder [lmap name {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {$db findMaster $name}]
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

# Add a delay cell between a leaf buffer and the net that feeds it
proc delay_leaf {leaf master index} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set name port_clock_delay_$index
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect [$input getNet]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  $input disconnect
  $input connect $output
  $cell setLocation {*}[$leaf getLocation]
  $cell setPlacementStatus PLACED
}

# Step up from the lighter cell, so that a leaf does not pass the mean by more than it was short of it
set added 0
foreach clock {clk hclk ref_clk} {
  set first $added
  for {set round 0} {$round < 8} {incr round} {
    set offsets [port_leaf_offsets $clock $ports]
    set early [dict filter $offsets script {leaf offset} {expr {$offset < -$tolerance}}]
    if {![dict size $early]} {
      break
    }
    dict for {name offset} $early {
      delay_leaf [$block findInst $name] [lindex $ladder [expr {$offset < -30.0 ? 1 : 0}]] $added
      incr added
    }
    global_connect
  }
  set offsets [port_leaf_offsets $clock $ports]
  utl::info FLW 9871 [format "Port register leaves of %s from %+.1f to %+.1f ps of the mean at SS, with %d delay cells in %d rounds" \
    $clock [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]] \
    [expr {$added - $first}] $round]
}
