# ============================================================
# clock_power_estimate.tcl
# Clock network power from placement, ahead of routing
# ============================================================

# ODB and SDC name the database and its constraints. Wires are estimated
# from placement at the typical corner, every clock toggles at its full
# rate and data nets at the timer's default, so the figure is an estimate
# for comparing trees, not sign-off's workload power.
foreach name {ODB SDC} {
  if {![info exists ::env($name)]} {
    puts "clock_power_estimate: set $name"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------
# Clock instances by kind
# ------------------------------------------------------------

set kinds {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] == 0} continue
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[dict exists $kinds $name]} continue
  dict set kinds $name [list [get_property $inst ref_name] $inst]
}
if {[dict size $kinds] == 0} {
  puts "clock_power_estimate: no clock instances found"
  exit 1
}

set totals {}
set counts {}
dict for {name entry} $kinds {
  lassign $entry cell inst
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict incr counts $cell
  if {![dict exists $totals $cell]} {
    dict set totals $cell 0.0
  }
  dict set totals $cell [expr {[dict get $totals $cell] + $power}]
}

set sum 0.0
puts [format "%-24s %8s %10s" cell count "power mW"]
foreach cell [lsort [dict keys $totals]] {
  puts [format "%-24s %8d %10.3f" $cell [dict get $counts $cell] [expr {[dict get $totals $cell] * 1e3}]]
  set sum [expr {$sum + [dict get $totals $cell]}]
}
puts [format "clock network estimate: %.2f mW on %d instances" [expr {$sum * 1e3}] [dict size $kinds]]
exit 0
