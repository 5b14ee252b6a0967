# Global route preparation

# Timing repair on the built tree
# The repair runs here, in a fresh session on the written tree, and not in the
# tree step's own hook. There, right after clock_tree_synthesis, the timer saw no
# core_clk path from the PLL pin, and the core paths were left unrepaired.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "Repair on the tree: before"
report_worst_slack -max
report_worst_slack -min

# Buffer the clock gate enables
# Cloning gave some enables hundreds of gate loads, which only repair_design
# buffers in reasonable time.
repair_design_helper
estimate_parasitics -placement

# Release the hold delay cells
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Repair on the tree: after"
report_tns
report_worst_slack -max
report_worst_slack -min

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
