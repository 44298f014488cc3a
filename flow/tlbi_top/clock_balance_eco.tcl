# Late register leaves of clk on the routed top

# The tree balances its leaves on placement estimates. Routed, some leaves of clk come out late: the leaves
# of the north strip hang on cluster nets south of the root, and one of them, whose wire detours around the
# root on M4, stood 40 ps after the registers' mean at FF in run 041. Late capturing registers take hold
# margin from the partitions' outputs, and late port registers take it from the subsystem's inputs. This
# round measures every leaf on the routed extraction at SS and FF. A leaf later than leaf_tolerance at either
# corner loses the delay cells just above it, one at a time, while it stays late and no more than leaf_early
# early at both corners. A leaf that is still later than leaf_merge hands each register to the nearest leaf
# within leaf_reach that stands within leaf_target of the mean, and the leaf and the delay cells that fed it
# alone go. The round then only reroutes (ECO_CLOCK_ONLY), and the next round repairs timing on the new
# extraction.
source $::env(TOP_DIR)/summary.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set corners {ss ff}
set ladder [lmap name {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {$db findMaster $name}]
set leaf_tolerance 10.0

# Return a pin's arrival of clk at each corner, in ps, with the timing brought up to date
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    utl::error FLW 9881 "[get_full_name $pin] has no arrival of clk"
  }
  return [dict map {corner time} [dict get $arrivals clk] {expr {$time * 1e12}}]
}

# Return the instance that drives a net, or an empty string
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the delay cell that drives a leaf buffer alone and is driven alone itself, or an empty string. The
# cell on the cluster net is kept, because that net's routed wire would be drawn again.
proc trimmable_cell {leaf} {
  set net [[$leaf findITerm A] getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  set cell [driver_of $net]
  if {$cell eq "" || [lsearch $::ladder [$cell getMaster]] < 0} {
    return ""
  }
  if {[llength [[[$cell findITerm A] getNet] getITerms]] != 2} {
    return ""
  }
  return $cell
}

# Take a delay cell out from between its input net and a leaf buffer, and return what puts it back
proc take_out {leaf cell} {
  set input [$leaf findITerm A]
  set upper [[$cell findITerm A] getNet]
  set lower [[$cell findITerm Y] getNet]
  set saved [list [$cell getName] [$cell getMaster] [$cell getLocation] [$upper getName] [$lower getName]]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $lower
  $input connect $upper
  return $saved
}
proc put_back {leaf saved} {
  lassign $saved name master location upper_name lower_name
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect [$block findNet $upper_name]
  set lower [odb::dbNet_create $block $lower_name]
  $lower setSigType CLOCK
  [$cell findITerm Y] connect $lower
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $lower
}

# Measure the registers of clk by leaf buffer, each under the timer's name for it
lassign [::clock_arrival::measure clk] name pins means
set means [dict map {corner time} $means {expr {$time * 1e12}}]
set register_arrivals {}
set register_pins {}
set leaf_registers {}
dict for {pin times} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set leaf [driver_of [$iterm getNet]]
  set register [get_full_name [$pin instance]]
  dict set register_arrivals $register [dict map {corner time} $times {expr {$time * 1e12}}]
  dict set register_pins $register $pin
  dict lappend leaf_registers [$leaf getName] $register
}

# Return the mean offset of a leaf's registers from the registers' mean at each corner, timed now
proc leaf_offsets {registers} {
  set sums [dict create ss 0.0 ff 0.0]
  foreach register $registers {
    set arrival [pin_arrival [dict get $::register_pins $register]]
    foreach corner $::corners {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrival $corner]}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $registers] - [dict get $::means $corner]}}]
}
proc format_offsets {offsets} {
  return [format "%+.1f ps at SS, %+.1f ps at FF" [dict get $offsets ss] [dict get $offsets ff]]
}

# Late leaves. A leaf later than leaf_tolerance at either corner loses the delay cells just above it, one at
# a time and timed after each, while it stays late and no more than leaf_early early at both corners. Only
# cells between short nets are taken out, so that no cluster net is routed again, and the new net is short,
# so that the timer's estimate of it holds. A leaf still later than leaf_merge then hands each register to
# the nearest leaf of clk within leaf_reach that stands within leaf_target of the mean, and the leaf and its
# delay cells go.
set leaf_early 30.0
set leaf_merge 20.0
set leaf_target 12.0
set leaf_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set removed 0
set merged 0
set late_leaves {}
dict for {leaf_name registers} $leaf_registers {
  set offsets [dict create]
  foreach corner $corners {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [dict get $register_arrivals $register $corner]}]
    }
    dict set offsets $corner [expr {$sum / [llength $registers] - [dict get $means $corner]}]
  }
  dict set leaf_offsets_now $leaf_name $offsets
  if {[tcl::mathfunc::max {*}[dict values $offsets]] > $leaf_tolerance} {
    lappend late_leaves $leaf_name
  }
}
foreach leaf_name $late_leaves {
  set leaf [$block findInst $leaf_name]
  set registers [dict get $leaf_registers $leaf_name]
  set before [dict get $leaf_offsets_now $leaf_name]
  set offsets $before
  set count 0
  while {[tcl::mathfunc::max {*}[dict values $offsets]] > $leaf_tolerance} {
    set cell [trimmable_cell $leaf]
    if {$cell eq ""} {
      break
    }
    set saved [take_out $leaf $cell]
    set trial [leaf_offsets $registers]
    if {[tcl::mathfunc::min {*}[dict values $trial]] < -$leaf_early} {
      put_back $leaf $saved
      break
    }
    set offsets $trial
    incr count
    incr removed
  }
  dict set leaf_offsets_now $leaf_name $offsets
  utl::info FLW 9882 "Leaf $leaf_name: [format_offsets $before] from the mean, $count delay cells taken out, [format_offsets $offsets]"
}

# Merge the leaves that are still late
foreach leaf_name $late_leaves {
  set offsets [dict get $leaf_offsets_now $leaf_name]
  if {[tcl::mathfunc::max {*}[dict values $offsets]] <= $leaf_merge} {
    continue
  }
  set leaf [$block findInst $leaf_name]
  set targets {}
  dict for {other other_offsets} $leaf_offsets_now {
    if {$other ne $leaf_name && [tcl::mathfunc::max {*}[lmap value [dict values $other_offsets] {expr {abs($value)}}]] <= $leaf_target} {
      lappend targets [$block findInst $other]
    }
  }
  set moved {}
  foreach register [dict get $leaf_registers $leaf_name] {
    set iterm [sta::sta_to_db_pin [dict get $register_pins $register]]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set distance $leaf_reach
    foreach target $targets {
      lassign [$target getLocation] tx ty
      set d [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$d <= $distance} {
        set distance $d
        set nearest $target
      }
    }
    if {$nearest eq ""} {
      utl::warn FLW 9890 "Leaf $leaf_name: no leaf within reach of $register, so the leaf stays"
      set moved {}
      break
    }
    lappend moved [list $iterm $nearest]
  }
  if {![llength $moved]} {
    continue
  }
  set names {}
  foreach entry $moved {
    lassign $entry iterm target
    $iterm disconnect
    $iterm connect [[$target findITerm Y] getNet]
    dict set names [$target getName] 1
  }
  # Take out the leaf buffer and the delay cells that fed it alone
  set inst $leaf
  while {$inst ne ""} {
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    set alone [expr {[llength [$input getITerms]] == 2}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set inst [expr {$alone ? [driver_of $input] : ""}]
    if {$inst ne "" && [lsearch $::ladder [$inst getMaster]] < 0} {
      set inst ""
    }
  }
  incr merged
  utl::info FLW 9891 "Leaf $leaf_name: [llength $moved] registers moved to [join [dict keys $names] {, }], the leaf taken out"
}
utl::info FLW 9883 "Took $removed clock cells out of late leaves of clk and merged $merged leaves"

global_connect

