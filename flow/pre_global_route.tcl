# ============================================================
# pre_global_route.tcl
# Layers, padding and input diodes before global routing
# ============================================================

source $::env(FLOW_DIR)/global_route.tcl

# ------------------------------------------------------------
# Input diodes
# ------------------------------------------------------------

# A diode beside every input of the history macros and of the block
# (flow/input_diodes.tcl), ahead of the repairs of global routing, so
# that they count the diodes as loads against the fanout limit of 8 and
# in the timing. The repairs may move a pin onto a new net, and
# flow/post_global_route.tcl gives such pins their diodes afterwards.
source $::env(FLOW_DIR)/input_diodes.tcl
split_macro_input_nets
set added [add_input_diodes]
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
check_placement
report_input_diodes $added
