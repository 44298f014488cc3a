# Swapped chain ends

# Swap the inputs of the cells that drive scan_out[0] and scan_out[1]
set first [[port_driver scan_out\[0\]] findITerm A]
set second [[port_driver scan_out\[1\]] findITerm A]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
