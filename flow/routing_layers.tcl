# clock nets start on M4, so that their M5 estimate holds
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 keeps half of its tracks for pin access, M3 a third; above that only the supply straps block tracks
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
