# Signals route on M2 to M6. M7 carries the tile's supply pins, and M8 and M9
# belong to the top.
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M7

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
