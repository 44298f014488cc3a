# Top routing blockages

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Keep the first 10 um of every 30 um period free on M7 over the whole die, a third of its tracks, for the chip
# mesh that passes overhead. Bands of whole tracks let the chip route its buses in one piece.
set period [expr {round(30.0 * $dbu)}]
set band [expr {round(10.0 * $dbu)}]
set m7 [$tech findLayer M7]

# pdngen adds an M7 strap to every channel that the core's straps miss, and two channels, beside slice 0 and
# between slices 2 and 3, lie inside bands. Take every supply shape and via on M7 out of the bands. The rows
# of those channels still reach the grid through their M5 straps at the north and south bands.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_m7 [expr {$m7 in [list [$via getBottomLayer] [$via getTopLayer]]}]
      } else {
        set on_m7 [expr {[$box getTechLayer] eq $m7}]
      }
      set offset [expr {([$box xMin] - [$die xMin]) % $period}]
      if {$on_m7 && ($offset < $band || [$box xMax] - [$box xMin] > $period - $offset)} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 9604 "Took $removed supply shapes and vias on M7 out of the bands"
set reserved 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $period} {
  set right [expr {min($x + $band, [$die xMax])}]
  odb::dbObstruction_create $block $m7 $x [$die yMin] $right [$die yMax]
  incr reserved [expr {$right - $x}]
}
utl::info FLW 9601 [format "M7 kept free on %.1f of %.1f um (%.1f%%)" [expr {double($reserved) / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {100.0 * $reserved / [$die dx]}]]

# No signal routing on M1 to M4 over the sensor
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 9602 "Instance u_sensor not found"
}
set box [$sensor getBBox]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
utl::info FLW 9603 "M1 to M4 blocked over [$sensor getName]"
