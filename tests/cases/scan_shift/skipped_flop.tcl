# Skipped flop

# Feed the 101st flop on chain 0 from the 99th, so that the 99th drives two scan inputs
set input [[chain_flop 0 101] findITerm SI]
$input disconnect
$input connect [[[chain_flop 0 99] findITerm QN] getNet]
