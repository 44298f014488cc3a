# Register tree leaf balance

# Return each leaf net of a clock with its registers' mean offset from the clock's mean arrival, in ps,
# averaged over the corners
proc leaf_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set offset 0.0
    dict for {corner time} $corners {
      set offset [expr {$offset + ($time - [dict get $means $corner]) * 1e12 / [dict size $corners]}]
    }
    dict lappend sums [$net getName] $offset
  }
  return [dict map {net values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}


# The tree builder's own legalizing left some leaf buffers tens of um from their registers, where the band
# between the slices and the root has no rows (68 um and 99 ps of clock slew at the readout), and some
# leaves have a register 80 um from the rest. Split every leaf whose registers spread over more than 40 um
# at the widest gap along its longer side, again while a part is still that wide, with a copy of its
# buffer on the same input for each further part, and move each buffer to the middle of its registers.
proc split_sinks {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index $axis] - [lindex $ordered [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $limit] [split_sinks [lrange $ordered $cut end] $limit]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net $driver $sinks]
  }
}
set moved 0
set split 0
foreach entry $leaves {
  lassign $entry net driver sinks
  set index 0
  foreach group [split_sinks $sinks [expr {40 * $dbu}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      lassign [$driver getLocation] old_x old_y
      if {abs($x - $old_x) + abs($y - $old_y) > 10 * $dbu} {
        $driver setLocation $x $y
        incr moved
      }
    } else {
      set clone [add_clock_buffer "[$driver getName]_split$index" [$driver getMaster] [[$driver findITerm A] getNet] $x $y]
      set output [[$clone findITerm Y] getNet]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr split
    }
    incr index
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 9852 "Added $split leaf buffers for the parts of wide leaves and moved $moved to the middle of their registers"

# The tree builder leaves the leaves of clk up to 80 ps apart, with the ones in the strip north of the root
# the latest, while the registers of each leaf lie within 2 ps of each other. A round gives every leaf of a
# clock that is early against its latest leaf a delay cell ahead of its buffer, or a slower cell than the
# one it has, so that the port registers stay within 30 ps of the mean. Moving late leaves up the tree
# instead loaded its upper buffers with leaves 220 um apart. The slower kit delay cells are left out,
# because their delay grew by half with the wires of global routing.
set db [ord::get_db]
set ladder [lmap name {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L} {$db findMaster $name}]
set tolerance 10.0
foreach clock {clk hclk ref_clk} {
  set inserted 0
  set slowed 0
  for {set round 0} {$round < 12} {incr round} {
    set offsets [leaf_offsets $clock]
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set changed 0
    dict for {name offset} $offsets {
      set leaf_buffer [net_driver [$block findNet $name]]
      if {$leaf_buffer eq "" || $offset >= $latest - $tolerance} {
        continue
      }
      set input [$leaf_buffer findITerm A]
      set upper [net_driver [$input getNet]]
      set step [expr {$upper ne "" && [string match leaf_delay_* [$upper getName]] ? [lsearch $ladder [$upper getMaster]] : -1}]
      if {$step >= 0 && $step < [llength $ladder] - 1} {
        $upper swapMaster [lindex $ladder [expr {$step + 1}]]
        incr slowed
      } else {
        lassign [$leaf_buffer getLocation] x y
        set buffer [add_clock_buffer leaf_delay_${clock}_$inserted [lindex $ladder 0] [$input getNet] $x $y]
        $input disconnect
        $input connect [[$buffer findITerm Y] getNet]
        incr inserted
      }
      set changed 1
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  set offsets [leaf_offsets $clock]
  utl::info FLW 9851 [format "Leaves of %s from %+.1f to %+.1f ps of the mean, with %d delay cells, %d made slower, in %d rounds" \
    $clock [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]] $inserted $slowed $round]
}
