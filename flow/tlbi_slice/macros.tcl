# Slice macro placement

source $::env(COMMON_DIR)/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the eight arrays by master
set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    if {![regexp {u_(tag|data)([0-3])/} [$inst getName] -> kind way]} {
      utl::error FLW 9303 "Cannot tell the array kind and way of [$inst getName]"
    }
    dict set arrays $kind$way $inst
  }
}
if {[dict size $arrays] != 8} {
  utl::error FLW 9304 "Expected eight fakeram_256x64, found [dict size $arrays]"
}

# Stack ways 0 and 1 on the west edge and ways 2 and 3 on the east edge, centred in height.
# Tag arrays take the upper two places, next to the walker and the valid bits between the columns.
# The pins are on the macro's west edge, so the west column is mirrored to face east.
# Two rows separate the arrays of a column, because the lowest pin of an array lies 48 nm above its edge,
# closer to the obstruction of the array below than M4 spacing allows.
set master [[dict get $arrays tag0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set pitch [expr {$height + 2 * $row}]
set top [expr {[$core yMax] - ([$core dy] - 4 * $pitch) / 2 / $row * $row}]
set west [$core xMin]
set east [expr {[$core xMax] - $width}]
foreach {name x slot orientation} [list \
  tag0 $west 1 MY tag1 $west 2 MY data0 $west 3 MY data1 $west 4 MY \
  tag2 $east 1 R0 tag3 $east 2 R0 data2 $east 3 R0 data3 $east 4 R0] {
  place_inside [dict get $arrays $name] $x [expr {$top - $slot * $pitch}] $orientation
}
