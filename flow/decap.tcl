# ============================================================
# decap.tcl
# Decap and fill cells ahead of detailed routing
# ============================================================

# The rows are filled before routing, decap first, so that the router
# sees the decap cells' Metal1. Antenna repair therefore ends at global
# routing, where diodes still find room.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

# ------------------------------------------------------------
# Clock tree nets
# ------------------------------------------------------------

source $::env(FLOW_DIR)/clock_route.tcl
