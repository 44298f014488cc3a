# Open scan input

# Disconnect the scan input of the 100th flop on chain 0
[[chain_flop 0 100] findITerm SI] disconnect
