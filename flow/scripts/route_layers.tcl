# Global route layers

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# Reserve more of the lower layers
# M2 carries the followpins and most pin access, and M3 the short jumps between
# them, so the router keeps more of their tracks free for detailed routing. The
# placer read the stock figure, which is why this is set only here.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global route: signal on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), adjustments $::env(ROUTE_LAYER_ADJUSTMENTS)"
