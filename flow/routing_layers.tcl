# Routing layers and the global router's reserves
# Shared by the global-route stage and by the clock report's global-route
# estimate, so that a tree is judged on the routes that the flow makes.
#
# Keep tracks free for the detailed router, most on the lowest layers.
# With 0.25 on every layer the global router put 46% of M2's and 33% of M3's
# resource to use but under 7% of M5 to M7, and the detailed router was left
# with 49,423 violations, mostly end-of-line and shorts on M2. The larger
# reserve on M2 and M3 moves the longer wires up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7 -clock M5-M7
