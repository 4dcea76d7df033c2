# Global route capacity

# The platform holds back a quarter of every layer for detailed routing, which left edges
# a track short where the bit columns' read muxes cross the scratch rows. Detailed routing
# cleared that band early with the full quarter held back, so M3 to M5 keep 15% in reserve
# and global routing ends with no edge over its capacity. M2 keeps a quarter for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
