# Spare register spliced into chain 0

# Put the first spare register between the 10th and 11th flops of chain 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_reg [$inst getName]]} {
    set register $inst
    break
  }
}
set next [[chain_flop 0 11] findITerm SI]
set scan_input [$register findITerm SI]
$scan_input disconnect
$scan_input connect [$next getNet]
set spliced [odb::dbNet_create $block case_spare_chain]
[$register findITerm QN] connect $spliced
$next disconnect
$next connect $spliced
