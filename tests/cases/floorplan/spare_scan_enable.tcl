# Spare register's scan enable on scan_en

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_reg [$inst getName]]} {
    set enable [$inst findITerm SE]
    [$enable getNet] setDoNotTouch 0
    $enable disconnect
    $enable connect [[$block findBTerm scan_en] getNet]
    break
  }
}

source scripts/check_floorplan.tcl
