# routing resources
# the cell pin layers keep a quarter of their tracks for pin access; M4 and above carry no cell
# pins and keep less, which took most of the overflow out of the link receiver
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
