# Slice drill

# Insert the pair of the cluster at (31, 211) on u_arbiter/_11_, a two-pin net from u_arbiter/_24_ to pin A1
# of u_arbiter/_29_, which sets up u_arbiter/fill_last. Both cells stand within 3 um of the cluster's
# inverters. On the base database's extraction the paths through the net have +819.5 ps of setup at SS and
# +41.4 ps of hold at FF, so the pair's delay is well covered and can only add to hold.
spare_insert_pair u_arbiter/_11_ all spare_x031y211_inv_x1 spare_x031y211_inv_x3
