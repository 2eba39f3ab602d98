# Tile clock trunk layer

# Keep the trunk on its layer, so that the estimates before routing price it there too.
set_net_routing -layers $::clock_trunk_layer-$::clock_trunk_layer [lmap net $::trunk_nets {$net getName}]
