# clock nets start on M4, so that their M5 estimate holds
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 keeps half of its tracks for pin access, M3 a third; above that only the supply straps block tracks.
# A reserve on M4 to M7 made the route detour the clock nets crowded below the QR engine's clock gates,
# by up to 88 ps at SS
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.0
