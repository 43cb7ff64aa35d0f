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

# ------------------------------------------------------------
# Capture round trip
# ------------------------------------------------------------

# A capture loads at the third ring_clk edge only if the request wire,
# four clk periods and the acknowledge wire fit in one ring_clk period.
# Each wire counts from its launching clock pin to its first stage's
# setup, and each clock adds its skew between the two flops it clocks.
puts ""
set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set round_trip_budget [expr {$ring_period - 4 * $clk_period}]
if {$round_trip_budget <= 0} {
  lappend faults "a ring_clk period of $ring_period ns leaves no round trip"
} else {
  set wires {}
  foreach {name launch capture} {
    request     ring/snapshot_request*   ring_core/ring_sync/stage1?0?*
    acknowledge ring_core/snapshot_ack*  ring/core_sync/stage1?1?*
  } {
    set launch_pin  [get_pins -quiet $launch/CLK]
    set capture_pin [get_pins -quiet $capture/D]
    if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1} {
      lappend faults "the $name flops are not found"
      continue
    }
    set path [lindex [find_timing_paths -from $launch_pin -to $capture_pin -path_delay max] 0]
    if {$path eq ""} {
      lappend faults "no timed path for the $name wire"
      continue
    }
    if {![$path is_path_delay]} {
      lappend faults "the $name wire has no maximum delay"
      continue
    }
    # the path's times are in seconds
    set wire  [expr {([$path data_arrival_time] + [$path margin]) * 1e9}]
    set limit [expr {([$path data_required_time] + [$path margin]) * 1e9}]
    set capture_clock_pin [get_pins [get_full_name [get_cells -of_objects $capture_pin]]/CLK]
    set launch_clock  [get_property $launch_pin arrival_max_rise]
    set capture_clock [get_property $capture_clock_pin arrival_min_rise]
    lappend wires $wire
    lappend clock_pins($name) $launch_clock $capture_clock
    puts [format "Capture %-12s wire %.3f ns of %.3f, launch clock %.3f, capture clock %.3f ns" \
            $name $wire $limit $launch_clock $capture_clock]
  }
  if {[llength $wires] == 2} {
    # ring_clk launches the request and captures the acknowledge, and
    # clk the reverse
    lassign $clock_pins(request) request_launch request_capture
    lassign $clock_pins(acknowledge) ack_launch ack_capture
    set ring_skew [expr {$request_launch - $ack_capture}]
    set core_skew [expr {$ack_launch - $request_capture}]
    set used [expr {[tcl::mathop::+ {*}$wires] + $ring_skew + $core_skew}]
    set margin [expr {$round_trip_budget - $used}]
    puts [format "Capture round trip: wires %.3f ns, ring_clk skew %+.3f, clk skew %+.3f, %.3f of %.3f ns, margin %.3f ns" \
            [tcl::mathop::+ {*}$wires] $ring_skew $core_skew $used $round_trip_budget $margin]
    if {$margin < 0} {
      lappend faults [format "the capture round trip overruns its %.3f ns by %.3f ns" $round_trip_budget [expr {-$margin}]]
    }
  }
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
