# VDD wire across a VDDA stripe on M7

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach swire [[$block findNet VDDA] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      set stripe $box
    }
  }
}
set y [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [$stripe getTechLayer] [expr {[$stripe xMin] - 1000}] $y [expr {[$stripe xMax] + 1000}] \
  [expr {$y + 544}] STRIPE

source scripts/check_targets.tcl
