# the block buffer stands in the middle of the central strip and blocks M2 to M4 there, so every
# horizontal wire across the strip passes over it on M6; the platform keeps a quarter of each layer
# for access to cell pins, which left that column short of tracks. No pin at the top is on M6, so
# M6 keeps no reserve
set_global_routing_layer_adjustment M6 0

# the top's cells are sparse beside its macros and channels, and its layers carry 4 to 9% of their
# tracks; a fifth rather than a quarter kept for pin access took the last overflow at the block
# buffer from four tracks to one on the placement of run t34
set_global_routing_layer_adjustment M2-M5 0.2


source [file join [file dirname [info script]] ingress_layers.tcl]
