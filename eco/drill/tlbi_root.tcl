# Root drill

# Insert the pair of the cluster at (77, 9) on u_convert/decode_use_asid, a two-pin net from u_convert/_1477_
# to the D pin of u_convert/range_use_asid, both within 3 um of the cluster's inverters. On the base
# database's extraction the paths through it have +843.8 ps of setup at SS and +30.7 ps of hold at FF, so the
# pair's delay is well covered and can only add to hold.
spare_insert_pair u_convert/decode_use_asid all spare_x077y009_inv_x1 spare_x077y009_inv_x3
