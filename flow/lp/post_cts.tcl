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

# The resized buffers and the gates moved to their registers overlap
# their neighbours, so the tree is legalized before its balance is set,
# and again after, ahead of timing repair.
detailed_placement
estimate_parasitics -placement
::report_clock_groups "after legalization"

source $::env(LP_DIR)/balance.tcl
detailed_placement
estimate_parasitics -placement
::report_clock_groups "after balance and legalization"

source $::env(FLOW_DIR)/post_cts.tcl

# ------------------------------------------------------------
# Repair after legalization
# ------------------------------------------------------------

# With each lane packed into its slot, the last legalization of 1.0's
# repair moves cells about twice as far as in 1.0 (up to 180 um) and
# undoes part of its setup repair. Two more rounds of repair, each
# followed by legalization, move only the cells that they change.
foreach round {1 2} {
  repair_timing_helper
  detailed_placement
  source $::env(FLOW_DIR)/supplies.tcl
  estimate_parasitics -placement
  utl::info FLW 978 "Repair round $round after legalization"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
