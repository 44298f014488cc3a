# Every RVT cell swapped to its SLVT twin

read_db $::env(CHECK_ODB)

# The top is built without SLVT, so its database lacks the library
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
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
