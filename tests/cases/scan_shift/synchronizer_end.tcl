# Chain ending on a synchronizer

# Give the last flop on chain 1 the name of a synchronizer's first stage
[chain_flop 1 end] rename {u_walker/u_ack_sync/stage1$_DFF_P_}
