# Partition clock branches

# Return the length of a polyline of points in DBU
proc polyline_length {points} {
  set length 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

# Return the point at a distance along a polyline of Manhattan segments
proc point_along {points distance} {
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $segment && $segment > 0} {
      set fraction [expr {double($distance) / $segment}]
      return [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
    }
    set distance [expr {$distance - $segment}]
  }
  return [lindex $points end]
}

# Drive a sink pin from a net through repeaters along a polyline, one at least every step DBU and the last
# at the polyline's end
proc add_clock_branch {name master input sink points step} {
  set length [polyline_length $points]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $points [expr {$length * $index / $count}]] x y
    set buffer [add_clock_buffer ${name}_$index $master $net $x $y]
    set net [[$buffer findITerm Y] getNet]
  }
  $sink connect $net
  utl::info FLW 9841 [format "%s: %d repeaters over %.1f um" $name $count [expr {$length / 1000.0}]]
}


set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
set step [expr {60 * $dbu}]

# Routes through the top's rows, one um past the partitions' 5 um row halo: the strip north of the root, a
# corridor down each side of it, and the gap's rows just north of the slices, along which each branch runs
# to its slice's clock pin. The root covers the pins of slices 1 and 2, and an unbuffered wire from the
# corridor to them slowed their clock edges to 167 ps at global route.
set root_box [[$block findInst u_root] getBBox]
set slice_top [[[$block findInst u_slice0] getBBox] yMax]
set margin [expr {6 * $dbu}]
set strip_y [expr {([$root_box yMax] + 5 * $dbu + [$core yMax]) / 2}]
set gap_y [expr {$slice_top + $margin}]
set west_x [expr {[$root_box xMin] - $margin}]
set east_x [expr {[$root_box xMax] + $margin}]

# One trunk buffer beside the clock port feeds every branch
set clock_net [$block findNet [lindex $::partition_clock_pins 0 1]]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk [add_clock_buffer partition_clock_trunk $repeater $clock_net $port_x $strip_y]
set trunk_net [[$trunk findITerm Y] getNet]

foreach entry $::partition_clock_pins {
  set inst [lindex $entry 0]
  set sink [$inst findITerm clk]
  lassign [$sink getAvgXY] found pin_x pin_y
  set points [list [list $port_x $strip_y]]
  if {[$inst getName] eq "u_root"} {
    lappend points [list $pin_x $strip_y]
  } else {
    set corridor [expr {$pin_x < ([$root_box xMin] + [$root_box xMax]) / 2 ? $west_x : $east_x}]
    lappend points [list $corridor $strip_y] [list $corridor $gap_y] [list $pin_x $gap_y]
  }
  add_clock_branch [$inst getName]_clock $repeater $trunk_net $sink $points $step
}
global_connect
estimate_parasitics -placement

# Balance the partitions against the registers, with the registers' delay buffers along the strip and the
# west corridor
balance_partition_clocks [list [list $port_x $strip_y] [list $west_x $strip_y] [list $west_x $gap_y]]
