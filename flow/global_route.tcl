# ============================================================
# global_route.tcl
# Layer ranges and capacity before global routing
# ============================================================

# Clock nets above the last level stay on Metal4 and Metal5. The router
# applies the clock range to nets that drive further clock cells, and
# leaves nets into flops, gates and macros on the signal range.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 carries most pin access and is kept lightly loaded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------
# Padding
# ------------------------------------------------------------

# Padding lives only in the session, and repair legalizes after routing.
source $::env(FLOW_DIR)/padding.tcl
