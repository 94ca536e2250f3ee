# Top global route settings

source $::env(HOOKS_DIR)/constraints.tcl

# Keep more of M6 and M7 for routes, because the buses pass the banks over
# the spine and the tile rows on these layers, where nothing else runs but
# the grid's via stacks
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
