# Clock tree edits and partition clock balance

# Add a buffer that takes a net and drives a new one, placed at a point, and return it. The net must not
# share the buffer's name: the parasitics of such a net are written under a name that the SPEF reader
# takes for the instance, and it stays unannotated.
proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the buffer that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
    }
  }
  return ""
}

# Put a buffer between a net and all its loads but the ones kept, beside the first load, and return it
proc insert_ahead {name master net keep} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffer [add_clock_buffer $name $master $net $x $y]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Return each partition's internal arrival against the mean of the top's registers, in ps, averaged over
# the corners
proc partition_clock_offsets {} {
  set offsets {}
  dict for {inst corners} [partition_clock_arrivals] {
    set sum 0.0
    dict for {corner times} $corners {
      lassign $times pin inside mean
      set sum [expr {$sum + $inside - $mean}]
    }
    dict set offsets $inst [expr {$sum / [dict size $corners]}]
  }
  return $offsets
}

# Spread the registers' delay buffers evenly along a route from the clock port to the root of their tree,
# first one nearest the port. Left beside the tree's root under the root partition, the chain took the
# port's wire across the root, and global routing made that wire 130 ps slower than placement had estimated.
proc place_register_delays {delays route} {
  set count [llength $delays]
  foreach iterm [[[[lindex $delays 0] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] end_x end_y
    }
  }
  set points [concat $route [list [list [lindex $route end 0] $end_y] [list $end_x $end_y]]]
  set length [polyline_length $points]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [lindex $delays end-$index]
    lassign [point_along $points [expr {$length * ($index + 1) / ($count + 1)}]] x y
    $buffer setLocation $x $y
  }
}

# Balance the partitions' internal arrival against the top's registers, on the mean of the two corners. A
# partition that is early gets a buffer at the head of its branch, and the registers get one at the root of
# their tree while any partition is late. Return the buffers added.
proc balance_partition_clocks {register_route} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set delay [$db findMaster BUFx4_ASAP7_75t_L]
  set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
  set trunk [$block findInst partition_clock_trunk]
  set clock_net [[$trunk findITerm A] getNet]
  set tolerance 10.0
  set added {}
  set delays {}
  for {set round 0} {$round < 40} {incr round} {
    set offsets [partition_clock_offsets]
    set late [expr {[tcl::mathfunc::max {*}[dict values $offsets]] > $tolerance}]
    set early [dict keys [dict filter $offsets script {inst offset} {expr {$offset < -$tolerance}}]]
    if {!$late && ![llength $early]} {
      break
    }
    if {$late} {
      set name register_clock_delay_[llength $added]
      lappend added [insert_ahead $name $repeater $clock_net [list partition_clock_trunk]]
      lappend delays [lindex $added end]
      place_register_delays $delays $register_route
    } else {
      foreach inst $early {
        set head [$block findInst ${inst}_clock_1]
        set input [[$head findITerm A] getNet]
        lassign [$trunk getLocation] x y
        set buffer [add_clock_buffer ${inst}_clock_pad_[llength $added] $delay $input $x $y]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [[$buffer findITerm Y] getNet]
        lappend added $buffer
      }
    }
    global_connect
    estimate_parasitics -placement
  }
  dict for {inst offset} $offsets {
    utl::info FLW 9842 [format "%s: %+.1f ps from the registers' mean, averaged over the corners" $inst $offset]
  }
  utl::info FLW 9843 "Balanced the partitions' clocks with [llength $added] buffers in $round rounds"
  return $added
}
