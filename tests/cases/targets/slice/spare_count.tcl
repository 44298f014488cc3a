# Every spare cell removed

read_db $::env(CHECK_ODB)
source tests/cases/targets/spare_edit.tcl
dict for {prefix members} [spare_clusters] {
  dict for {suffix inst} $members {
    spare_destroy $inst
  }
}

source scripts/check_targets.tcl
