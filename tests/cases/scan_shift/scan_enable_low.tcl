# Scan enable held low

# Tie the scan enable of the 500th flop on chain 1 low, so that it loads its functional input in shift.
# The chain still traces, so only the simulation can find this.
set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set low [odb::dbNet_create [ord::get_db_block] case_scan_enable_low]
[$tie findITerm L] connect $low
set enable [[chain_flop 1 500] findITerm SE]
$enable disconnect
$enable connect $low
