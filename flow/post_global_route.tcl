# ============================================================
# post_global_route.tcl
# Input diodes after the repairs of global routing
# ============================================================

# The fanout and slew repairs of global routing share out the loads of a
# net anew, which can leave a macro or port pin on a new net without its
# diode (17 macro inputs in run D1). Such pins get theirs here
# (flow/input_diodes.tcl). A new diode is one more load on its net, so
# the flow's electrical repair runs again after it, and the round repeats
# until no pin lacks a diode, at most four times. The incremental global
# router routes the nets that change.
source $::env(FLOW_DIR)/input_diodes.tcl
source $::env(FLOW_DIR)/padding.tcl

# ------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------

# The flow's own script checks the placement straight after its antenna
# repair, and in run D5 one of the repair's diodes stood against a padded
# flop, which stopped the stage. Here a legalization comes between them.
repair_antennas -iterations 5
global_route -start_incremental
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ------------------------------------------------------------
# Input diodes
# ------------------------------------------------------------

for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set added [add_input_diodes]
  source $::env(FLOW_DIR)/supplies.tcl
  detailed_placement
  global_route -end_incremental
  report_input_diodes $added
  utl::info FLW 990 "Input diode round $round: [llength $added] diodes added."
  if {[llength $added] == 0} break
  if {$round == 4} {
    utl::warn FLW 991 "Input diodes still added in round 4; no electrical repair after them."
    break
  }

  # The electrical repair reads placement parasitics here: after the
  # incremental rounds, global routing parasitics stopped it with
  # EST-0104 (inconsistent parasitics state). The fanout limit that the
  # new diodes press on does not depend on them. It runs inside the
  # incremental window, so that the global router learns of the nets it
  # makes: outside it, legalization then crashed the router on such a
  # net.
  global_route -start_incremental
  estimate_parasitics -placement
  repair_design_helper
  source $::env(FLOW_DIR)/supplies.tcl
  detailed_placement
  global_route -end_incremental
}
check_placement
