# Spare register's scan enable on scan_en

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_reg [$inst getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$block findBTerm scan_en] getNet]
    break
  }
}
