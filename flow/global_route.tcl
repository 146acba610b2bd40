# over the macro row M6 is the only horizontal layer, and its capacity
# already lacks the grid's via stacks; M5 to M7 have no cell pins to reach,
# so they keep 10% in reserve in place of the platform's 25%
set_global_routing_layer_adjustment M5-M7 0.10
