# Pin shapes and outline of a level

read_db $::env(PIN_TABLE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

# Positions are given in um from the die's south-west corner, as in an abstract
proc um {value origin} {
  return [format %.3f [expr {double($value - $origin) / $::dbu}]]
}
proc box_row {box} {
  return [list [um [$box xMin] $::origin_x] [um [$box yMin] $::origin_y] [um [$box xMax] $::origin_x] \
    [um [$box yMax] $::origin_y]]
}

# Collect each pin's shapes from the abstract when one is named, else from the database's block terminals
set shapes {}
if {[info exists ::env(PIN_TABLE_LEF)] && $::env(PIN_TABLE_LEF) ne ""} {
  read_lef $::env(PIN_TABLE_LEF)
  set master [[ord::get_db] findMaster [$block getName]]
  if {$master eq "NULL"} {
    puts "PIN TABLE FAIL: $::env(PIN_TABLE_LEF) has no macro [$block getName]"
    exit 1
  }
  set origin_x 0
  set origin_y 0
  set extent [list [um 0 0] [um 0 0] [um [$master getWidth] 0] [um [$master getHeight] 0]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [box_row $box]]
      }
    }
  }
} else {
  set extent [box_row $die]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [box_row $box]]
      }
    }
  }
}
set origin_x [$die xMin]
set origin_y [$die yMin]
set core_row [box_row $core]
if {[llength $shapes] == 0} {
  puts "PIN TABLE FAIL: no pin shapes"
  exit 1
}

# Name the edge that each shape's centre lies nearest
lassign $extent west south east north
set rows {}
foreach shape $shapes {
  lassign $shape name type layer box
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list [list north [expr {$north - $y}]] [list south [expr {$y - $south}]] \
    [list east [expr {$east - $x}]] [list west [expr {$x - $west}]]]
  set edge [lindex [lsort -real -index 1 $distances] 0 0]
  lappend rows [format "%-28s %-7s %-6s %-4s %9s %9s %9s %9s" $name [string tolower $type] $edge $layer {*}$box]
}

# Write the outline, then one row a shape
set out [open $::env(PIN_TABLE_OUT) w]
puts $out [format "%-28s %-7s %-6s %-4s %9s %9s %9s %9s" "# pin" type edge layer x0 y0 x1 y1]
puts $out [format "%-28s %9s %9s %9s %9s" die {*}$extent]
puts $out [format "%-28s %9s %9s %9s %9s" core {*}$core_row]
foreach row [lsort -dictionary $rows] {
  puts $out "pin $row"
}
set pins [llength [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
puts $out "PIN TABLE: $pins pins, [llength $shapes] shapes"
close $out
puts "PIN TABLE: $pins pins, [llength $shapes] shapes in $::env(PIN_TABLE_OUT)"
