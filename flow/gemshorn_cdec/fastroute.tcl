# ============================================================================
# fastroute.tcl : global routing layers and capacity of the chip
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity
# The partition's setting keeps 35% of Metal2 and 50% of Metal3 for pin
# access in its 75% full rows. The chip's rows are about half full, and with
# that setting a 7.2 um global-routing cell in the channel between the bank
# columns kept 12 vertical tracks of the 30 on Metal2 and Metal4, where the
# wires between the north channel and the hub needed 13 to 19 (run R12,
# 1,001 overflowed tracks). The chip keeps less back on the lower layers.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
