# Clock tree stage

source flow/lib/common.tcl
set corners {slow fast}
open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Price clock wires as M5, where the tree is routed
set_wire_rc -clock -layer M5

# Build the tree with the level's own settings
source flow/$block/clock.tcl
save_stage clock_tree
