# Global route preparation

# Keep M2 to M4 for local wiring. Run 11 routed globally with M2 and M4 half full and M5 and M7
# almost empty (17% and 2%), and its detailed router left its markers on M2 to M5.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
