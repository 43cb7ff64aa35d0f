# ============================================================
# post_global_route.tcl
# Input diodes after the repairs of global routing
# ============================================================

# The repairs of global routing buffer long and wide nets and so share
# out the loads of the macro and port nets anew, which leaves diodes
# placed before them on the wrong side of a buffer. The diodes therefore
# go in after those repairs and the flow's antenna repair
# (flow/input_diodes.tcl). The incremental global router routes their
# nets and those of the cells that legalization moves.
source $::env(FLOW_DIR)/input_diodes.tcl
source $::env(FLOW_DIR)/padding.tcl

global_route -start_incremental
set added [add_input_diodes]
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
global_route -end_incremental
check_placement
report_input_diodes $added
