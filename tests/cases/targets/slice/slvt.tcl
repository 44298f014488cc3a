# Every RVT cell swapped to its SLVT twin

read_db $::env(CHECK_ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

source scripts/check_targets.tcl
