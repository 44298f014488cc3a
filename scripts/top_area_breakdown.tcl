# Top area by floorplan region

# Open the database
if {![info exists ::env(AREA_ODB)] || ![file exists $::env(AREA_ODB)]} {
  puts "FAIL: no database, set AREA_ODB to the top's odb"
  exit 1
}
puts "Reading $::env(AREA_ODB)"
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set die_area [expr {$die_width * $die_height}]

# Find the partitions, the sensor and the sensor's halo
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_root u_sensor} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL: no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  set bounds($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
  puts [format "%-9s %8.3f %8.3f %8.3f %8.3f" $name {*}$bounds($name)]
}
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  puts [format "blockage  %8.3f %8.3f %8.3f %8.3f%s" {*}$corners [expr {[$blockage isSoft] ? " soft" : ""}]]
  lassign $corners x1 y1 x2 y2
  lassign $bounds(u_sensor) sx1 sy1 sx2 sy2
  if {$x1 <= $sx1 && $y1 <= $sy1 && $x2 >= $sx2 && $y2 >= $sy2} {
    lappend halos $corners
  }
}
if {[llength $halos] != 1} {
  puts "FAIL: [llength $halos] placement blockages cover u_sensor, expected its halo alone"
  exit 1
}
set site [lindex $halos 0]
lassign $site site_west site_south site_east site_north

# Cut the die into regions along the partitions' edges
lassign $bounds(u_slice0) slice0_west slice_south slice0_east slice_north
lassign $bounds(u_slice1) slice1_west - slice1_east
lassign $bounds(u_slice2) slice2_west - slice2_east
lassign $bounds(u_slice3) slice3_west - slice3_east
lassign $bounds(u_root) root_west root_south root_east root_north
set regions [list \
  slices [list $bounds(u_slice0) $bounds(u_slice1) $bounds(u_slice2) $bounds(u_slice3)] \
  channels [list [list $slice0_east $slice_south $slice1_west $slice_north] \
    [list $slice2_east $slice_south $slice3_west $slice_north]] \
  sensor_site [list $site] \
  spine_below [list [list $slice1_east $slice_south $slice2_west $site_south]] \
  spine_above [list [list $slice1_east $site_south $slice2_west $slice_north]] \
  edges [list [list 0 $slice_south $slice0_west $slice_north] \
    [list $slice3_east $slice_south $die_width $slice_north]] \
  south_band [list [list 0 0 $die_width $slice_south]] \
  root [list $bounds(u_root)] \
  root_gap [list [list 0 $slice_north $die_width $root_south]] \
  root_sides [list [list 0 $root_south $root_west $root_north] \
    [list $root_east $root_south $die_width $root_north]] \
  north_strip [list [list 0 $root_north $die_width $die_height]] \
]

# Return the area of a box clipped to a rectangle
proc overlap {box rectangle} {
  lassign $box x1 y1 x2 y2
  lassign $rectangle rx1 ry1 rx2 ry2
  set width [expr {min($x2, $rx2) - max($x1, $rx1)}]
  set height [expr {min($y2, $ry2) - max($y1, $ry1)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Return the first region whose rectangles hold a point
proc region_at {x y} {
  global regions
  foreach {name rectangles} $regions {
    foreach rectangle $rectangles {
      lassign $rectangle x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        return $name
      }
    }
  }
  return outside
}

# Measure each region's area and rows
puts "Measuring regions and rows"
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
foreach {name rectangles} $regions {
  set area($name) 0.0
  set row_area($name) 0.0
  set cell_area($name) 0.0
  set tap_area($name) 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    set area($name) [expr {$area($name) + ($x2 - $x1) * ($y2 - $y1)}]
    foreach row $rows {
      set row_area($name) [expr {$row_area($name) + [overlap $row $rectangle]}]
    }
  }
}

# Take the sensor's site out of the spine, which holds it
set area(spine_above) [expr {$area(spine_above) - $area(sensor_site)}]
set row_area(spine_above) [expr {$row_area(spine_above) - $row_area(sensor_site)}]
set total 0.0
foreach {name rectangles} $regions {
  set total [expr {$total + $area($name)}]
}
if {abs($total - $die_area) > 0.01} {
  puts [format "FAIL: regions add up to %.3f um2, the die is %.3f um2" $total $die_area]
  exit 1
}

# Sort the top's own cells into regions by their centres
puts "Sorting cells"
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $cell}]
    continue
  }
  if {![$inst isPlaced]} {
    puts "FAIL: [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [region_at $x $y]
  if {$name eq "outside" || $name in {slices root}} {
    puts "FAIL: [$inst getName] lies in $name"
    exit 1
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area($name) [expr {$tap_area($name) + $cell}]
  } else {
    set cell_area($name) [expr {$cell_area($name) + $cell}]
  }
}

# Return the sum of a figure over regions
proc sum_over {figure names} {
  upvar $figure values
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + $values($name)}]
  }
  return $sum
}

# Print the table, parts of a region indented under it
set spine_width [expr {$slice2_west - $slice1_east}]
set lines [list \
  slices slices [format "4 x %.2f wide" [expr {$slice0_east - $slice0_west}]] \
  channels channels \
    [format "%.2f and %.2f wide" [expr {$slice1_west - $slice0_east}] [expr {$slice3_west - $slice2_east}]] \
  spine {sensor_site spine_below spine_above} [format "%.2f wide" $spine_width] \
  "  sensor_site" sensor_site [format "%.2f x %.2f" [expr {$site_east - $site_west}] [expr {$site_north - $site_south}]] \
  "  spine_below" spine_below [format "%.2f high" [expr {$site_south - $slice_south}]] \
  "  spine_above" spine_above [format "%.2f high, and beside" [expr {$slice_north - $site_north}]] \
  edges edges [format "%.2f and %.2f wide" $slice0_west [expr {$die_width - $slice3_east}]] \
  south_band south_band [format "%.2f high" $slice_south] \
  north_band {root root_gap root_sides north_strip} [format "%.2f high" [expr {$die_height - $slice_north}]] \
  "  root" root [format "%.2f x %.2f" [expr {$root_east - $root_west}] [expr {$root_north - $root_south}]] \
  "  root_gap" root_gap [format "%.2f high" [expr {$root_south - $slice_north}]] \
  "  root_sides" root_sides [format "%.2f and %.2f wide" $root_west [expr {$die_width - $root_east}]] \
  "  north_strip" north_strip [format "%.2f high" [expr {$die_height - $root_north}]] \
]
puts ""
puts [format "%-16s %-24s %10s %7s %10s %10s %8s" region size "area um2" "die %" "rows um2" "cells um2" "taps um2"]
foreach {label names size} $lines {
  set region_area [sum_over area $names]
  puts [format "%-16s %-24s %10.1f %7.1f %10.1f %10.1f %8.1f" $label $size $region_area \
    [expr {100.0 * $region_area / $die_area}] [sum_over row_area $names] [sum_over cell_area $names] \
    [sum_over tap_area $names]]
}

# Sum the top's own area and cells
set names [dict keys $regions]
set top_area [expr {$die_area - $area(slices) - $area(root)}]
set cells [sum_over cell_area $names]
set taps [sum_over tap_area $names]
set placeable [sum_over row_area $names]
puts ""
puts [format "die                %.3f x %.3f um, %.1f um2" $die_width $die_height $die_area]
puts [format "partitions         %.1f um2 (%.1f%%)" [expr {$area(slices) + $area(root)}] \
  [expr {100.0 * ($area(slices) + $area(root)) / $die_area}]]
puts [format "top's area         %.1f um2 (%.1f%%), rows %.1f um2" $top_area [expr {100.0 * $top_area / $die_area}] \
  $placeable]
puts [format "top's cells        %.1f um2, taps %.1f um2, decaps and fillers %.1f um2" $cells $taps $spacer_area]
puts [format "utilization        %.1f%% of the top's area, %.1f%% with taps, %.1f%% of its rows with taps" \
  [expr {100.0 * $cells / $top_area}] [expr {100.0 * ($cells + $taps) / $top_area}] \
  [expr {100.0 * ($cells + $taps) / $placeable}]]
