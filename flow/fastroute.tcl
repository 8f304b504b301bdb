# Global routing layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 keeps the most reserve for pin access. At 0.65 the west strip, where the track
# lanes run north and south, overflowed by 2,856 tracks, almost all on Metal2. At 0.45
# and with Metal4 at 0.1, three gcell edges beside the top bank were still one track
# over after the router's repairs (runs grt-base-02 to grt-base-04). Metal3 at 0.45
# cleared the last horizontal edge in the east strip (run grt-base-07).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
