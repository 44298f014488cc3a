# A bound through a partition's port

set_max_delay 900 -through [get_pins u_root/tree_valid]
