# Root macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the command buffer halves by master
set halves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    dict set halves [expr {[string match *_high* [$inst getName]] ? "high" : "low"}] $inst
  }
}
if {[dict size $halves] != 2} {
  utl::error FLW 9301 "Expected a low and a high fakeregfile_128x64, found [dict keys $halves]"
}
set low [dict get $halves low]
set high [dict get $halves high]

# Stand them upright against the north edge on either side of a corridor under the command pins, pins
# facing into it. The corridor holds the input registers, the converter and the sender, so commands run
# from the north pins through the buffer to the tree bus at the middle of the south edge. The queues fill
# the core on both sides. The macro's pins are on its west edge, so the low half is mirrored to face east.
source $::env(COMMON_DIR)/macros.tcl
set corridor [expr {round(44.0 * $dbu)}]
set width [[$low getMaster] getWidth]
set height [[$low getMaster] getHeight]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set top [expr {[$core yMax] - $height}]
place_inside $low [expr {$middle - $corridor / 2 - $width}] $top MY
place_inside $high [expr {$middle + $corridor / 2}] $top R0
