# Top drill

# Insert the pair of the cluster at (116, 311) in the north strip on u_done_station/_069_, a two-pin net from
# u_done_station/_194_ to pin B of u_done_station/_195_, which feeds the done station's output and skid
# registers on clk. Both cells stand within 7 um of the cluster's inverters. On the base database's
# extraction the paths through the net have +724.8 ps of setup at SS and +34.7 ps of hold at FF, so the
# pair's delay is well covered and can only add to hold.
spare_insert_pair u_done_station/_069_ all spare_x116y311_inv_x1 spare_x116y311_inv_x3
