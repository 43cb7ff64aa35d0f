# ============================================================
# global_route.tcl
# Release 1.0's routing settings, with more of Metal2 and Metal3
# ============================================================

# With each lane inside its slot the lanes' nets ask for about a fifth
# more global routing than in 1.0, and 1.0's reservations on Metal2 and
# Metal3 left a few hundred gcells over capacity. Those two layers give
# the global router more of their tracks here; detailed routing takes the
# rest.
source $::env(FLOW_DIR)/global_route.tcl

set_global_routing_layer_adjustment Metal2 $::env(LP_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LP_ADJUST_METAL3)
