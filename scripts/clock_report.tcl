# ==============================================================
# clock_report.tcl
# Clock insertion delay, skew and macro lead
# ==============================================================

# One corner a session: CORNER is slow or fast, ODB and SDC name the
# database and its constraints, and SPEF, if set, its parasitics.
# Without SPEF the wires are estimated from placement, and the report
# says so. The session exits with status 1 on any fault.
foreach name {CORNER ODB SDC} {
  if {![info exists ::env($name)]} {
    puts "clock_report: set $name"
    exit 1
  }
}
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
switch $corner {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty ${sram_lib}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty ${sram_lib}_fast_1p32V_m55C.lib
  }
  default {
    puts "clock_report: CORNER must be slow or fast"
    exit 1
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# The plan clocks the history macros this far ahead of their lane's
# registers at the slow corner.
set lead_min 0.9
set lead_max 1.3
set faults {}

# The registers' mean clk arrival, from which the port budgets count,
# stays within 0.1 ns of release 1.1's (sign-off run E3), so that a later
# release is a drop-in for it.
set reference_arrival [dict create slow 2.921 fast 1.263]
set arrival_limit 0.1
set root [file normalize [file join [file dirname [info script]] ..]]
source /opt/signoff/sdc.tcl
source [file join $root flow lp clock_groups.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------
# Register arrivals by clock
# ------------------------------------------------------------

puts "Clock arrivals at the $corner corner, wires $wires, late rising edge in ns"
puts [format "%-10s %8s %8s %8s %8s %8s" clock sinks min mean max skew]
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    lappend faults "no registers found on $clock"
    continue
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
}

set mean_arrival [mean_clock_arrival clk]
set moved [expr {$mean_arrival - [dict get $reference_arrival $corner]}]
puts ""
puts [format "Registers' mean clk arrival, sign-off's measure: %.3f ns, %+.3f ns from release 1.1's %.3f ns" \
        $mean_arrival $moved [dict get $reference_arrival $corner]]
if {abs($moved) > $arrival_limit} {
  lappend faults [format "the mean clk arrival stands %+.3f ns from release 1.1's, beyond %.1f ns" $moved $arrival_limit]
}

# ------------------------------------------------------------
# Tree groups and taps
# ------------------------------------------------------------

# Each sink by the first named trunk net above it; the taps' registers
# and gates against their lane's gated registers, for the record.
puts ""
set groups [::clock_group_pins]
::report_clock_groups "by the first named trunk net above each sink" $groups
if {[dict exists $groups other]} {
  lappend faults "[llength [dict get $groups other]] clock pins under no named trunk net"
}
puts ""
puts "Taps against their lane's gated registers (tap minus gated, ns)"
foreach name [lsort [dict keys $groups]] {
  if {![regexp {^gated_(\d+)$} $name -> lane]} continue
  set gated [lindex [::mean_arrival [dict get $groups $name]] 0]
  set row [format "  lane %d, gated %.3f:" $lane $gated]
  foreach tap [list tap_${lane}_west tap_${lane}_east tap_gates_${lane}_west tap_gates_${lane}_east] {
    if {[dict exists $groups $tap]} {
      append row [format " %s %+.3f" $tap [expr {[lindex [::mean_arrival [dict get $groups $tap]] 0] - $gated}]]
    }
  }
  puts $row
}

# ------------------------------------------------------------
# Macro lead by lane
# ------------------------------------------------------------

puts ""
puts "History macros against their lane's registers on clk"
puts [format "%-60s %8s %8s %8s" macro macro registers lead]
set lane_pattern {^lane_slot\\?\[(\d+)\\?\]}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[regexp $lane_pattern $cell -> lane]} {
    lappend lane_arrivals($lane) [get_property $pin arrival_max_rise]
  }
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $lane_pattern [$inst getName] -> lane] || ![info exists lane_arrivals($lane)]} {
    lappend faults "macro [$inst getName] has no lane registers"
    continue
  }
  set lane_mean($lane) [mean $lane_arrivals($lane)]
  foreach port {A_CLK B_CLK} {
    set pin     [get_pins "[$inst getName]/$port"]
    set arrival [get_property $pin arrival_max_rise]
    set lead    [expr {$lane_mean($lane) - $arrival}]
    puts [format "%-60s %8.3f %8.3f %8.3f" "[$inst getName]/$port" $arrival $lane_mean($lane) $lead]
    if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      lappend faults [format "%s/%s leads its lane's registers by %.3f ns, outside %.1f to %.1f" \
                        [$inst getName] $port $lead $lead_min $lead_max]
    }
    incr macros
  }
}
if {$macros == 0} {
  lappend faults "no history macro clock pins found"
}

puts ""
foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults] > 0} {
  puts "clock_report: [llength $faults] faults"
  exit 1
}
if {$corner eq "slow"} {
  puts "clock_report: $macros macro clock pins within $lead_min to $lead_max ns of lead, no fault"
} else {
  puts "clock_report: $macros macro clock pins reported, the lead is judged at the slow corner only"
}
exit 0
