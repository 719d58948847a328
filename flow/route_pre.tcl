# The first detailed route on the stock 0.25 left most of its markers on M2
# (end-of-line keep-out and shorts at pin access) and M3. Global route keeps
# more of those layers free for pin access and moves the rest up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
