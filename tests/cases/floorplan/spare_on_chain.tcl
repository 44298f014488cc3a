# Spare register spliced into chain 0 ahead of its first flop

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set register NULL
foreach inst [$block getInsts] {
  if {[string match spare_*_reg [$inst getName]]} {
    set register $inst
    break
  }
}
set chain_input [[$block findBTerm {scan_in[0]}] getNet]
set first NULL
foreach iterm [$chain_input getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first $iterm
  }
}
if {$register eq "NULL" || $first eq "NULL"} {
  error "no spare register, or scan_in\[0\] drives no SI directly"
}

# Feed the spare from scan_in[0] and the first flop from the spare
set scan_input [$register findITerm SI]
[$scan_input getNet] setDoNotTouch 0
$scan_input disconnect
$scan_input connect $chain_input
set spliced [odb::dbNet_create $block case_spare_chain]
[$register findITerm QN] connect $spliced
$first disconnect
$first connect $spliced

source scripts/check_floorplan.tcl
