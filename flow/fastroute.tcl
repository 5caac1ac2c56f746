# ------------------------------------------------------------------------------
# fastroute.tcl : routing layers and global route capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cells' pins and the macros' pin escapes, so it gets the
# largest reduction; it also speeds up detailed routing.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.20
set_global_routing_layer_adjustment Metal5 0.20
