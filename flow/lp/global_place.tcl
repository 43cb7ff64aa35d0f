# ============================================================
# global_place.tcl
# Lane slots, then release 1.0's scan chains and port buffers
# ============================================================

# Each lane's cells are drawn into their own slot as soon as they are
# placed, so that the repair after global placement buffers the nets at
# the cells' new places and the scan chains are stitched there.
# Legalization draws in again the cells that it pushes back over an edge
# (lp/legalize.tcl).
set ::env(LP_SLOT_MARGIN) 300
source $::env(LP_DIR)/slots.tcl
source $::env(LP_DIR)/even.tcl

source $::env(FLOW_DIR)/global_place.tcl
