# Over the macro row M1 to M4 are blocked, so M6 is the only horizontal
# layer that crosses it, and the grid's via stacks are already taken off its
# capacity as blockages. The upper layers have no cell pins to reach, so they
# keep 10% in reserve in place of the platform's 25%.
set_global_routing_layer_adjustment M5-M7 0.10
