# GLOBAL ROUTING RESERVE
# The share of each layer's tracks that global routing leaves to the detailed router. M2 and M3
# carry the access to the cells' M1 pins and the rail stacks, and M5 and M7 the grid's straps
# and the macro pins' escape, so they keep the platform's 25%. M4 and M6 reach no cell pin: M4
# loses tracks only at the M2-to-M5 stacks and the macro pins on the channel edges, and M6 is
# the one horizontal layer over the macros, with no pin at all, so they keep 10%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
