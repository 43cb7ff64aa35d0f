# ============================================================
# legalize.tcl
# Padding and lane slots ahead of legalization
# ============================================================

source $::env(FLOW_DIR)/padding.tcl

# Legalization pushes some cells back over a slot's edge where both lanes
# are packed against it, so the cells are drawn in again in rounds of
# narrowing margins. The first round also evens out the density again,
# since the repair after global placement added buffers.
set ::env(LP_SLOT_MARGIN) 300
source $::env(LP_DIR)/slots.tcl
source $::env(LP_DIR)/even.tcl
detailed_placement

foreach slot_margin {100 50} {
  set ::env(LP_SLOT_MARGIN) $slot_margin
  source $::env(LP_DIR)/slots.tcl
  detailed_placement
}

# Tie cells of the macros' pins go back beside those pins.
source $::env(LP_DIR)/ties.tcl
detailed_placement

# The wire length optimizer runs here, followed by legalization, since
# it leaves a few cells inside their neighbours' padding; the stock one
# is off (ENABLE_DPO = 0).
improve_placement
detailed_placement

# Diodes beside the macro pins whose tie cell still ended far away.
::tie_diodes 150
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
