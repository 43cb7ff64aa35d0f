# ============================================================
# post_cts.tcl
# Tree sizing, trimming and balance, then release 1.0's repair
# ============================================================

# The built tree is kept, so that its balance can be studied on its own.
write_db $::env(RESULTS_DIR)/4_1_tree.odb

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
source $::env(LP_DIR)/clock_groups.tcl
estimate_parasitics -placement
::report_clock_groups "after the tree builder"

source $::env(LP_DIR)/size_tree.tcl
::report_clock_groups "after sizing"

source $::env(LP_DIR)/trim_tree.tcl
::report_clock_groups "after trimming"

source $::env(LP_DIR)/balance.tcl
::report_clock_groups "after balance"

source $::env(FLOW_DIR)/post_cts.tcl
