# ==============================================================================
# route_layers.tcl    Global-route capacity over the macro columns
# ==============================================================================
# M6 is the only horizontal signal layer over the macro columns, which block
# M1 to M4, and the read data crosses column D on it. With the platform's
# derating of 25% on every layer, global route detoured the nets that cross
# the column over M2 and M3, some to five times their length (run route-9).
# M6 and M7 carry wide tracks that detailed route fills well, so they are
# derated less.

set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
