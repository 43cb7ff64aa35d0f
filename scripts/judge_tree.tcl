# ============================================================
# judge_tree.tcl
# A clock tree judged before routing
# ============================================================

# One corner a session: CORNER is slow or fast, ODB and SDC name the
# database and its constraints, SPEF its parasitics if set (wires are
# otherwise estimated from placement). REFERENCE, if set, is the
# registers' mean clk arrival that this stage should give: that of the
# tree that the port budgets were set on, at the same corner and with the
# same wires, or, for a tree that routing is known to move otherwise, the
# routed arrival of that tree plus the step that routing took on a tree
# of the same kind (runs/18-release-1.2.rst, section 2). The report
# gives the arrival of each tree group, the balance of each tap against
# its lane's gated registers, the macro lead, hold at the macros, the
# registers' mean arrival and the worst slacks. The session exits with
# status 1 on any fault:
#   - a macro lead outside 0.9 to 1.3 ns at the slow corner
#   - a hold miss at a macro pin, or a setup miss at the slow corner
#   - a mean arrival more than 0.1 ns from REFERENCE
#   - a tap whose registers stand more than 0.15 ns from the lane's
#     gated registers
foreach name {CORNER ODB SDC} {
  if {![info exists ::env($name)]} {
    puts "judge_tree: set $name"
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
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
    puts "judge_tree: CORNER must be slow or fast"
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
source [file join $root flow lp clock_groups.tcl]
# sign-off's measure of the mean clock arrival, which the SDC's port
# budgets use
source /opt/signoff/sdc.tcl

set lead_min   0.9
set lead_max   1.3
set tap_limit  0.15
set mean_limit 0.1
set faults {}

puts "Tree of $::env(ODB)"
puts "Corner $corner, wires $wires, late rising edge in ns"
puts ""

# ------------------------------------------------------------
# Groups
# ------------------------------------------------------------

set groups [::clock_group_pins]
::report_clock_groups "by the first named trunk net above each sink" $groups
if {[dict exists $groups other]} {
  lappend faults "[llength [dict get $groups other]] clock pins under no named trunk net"
}

proc ::group_stats {groups names} {
  set pins {}
  foreach name $names {
    if {[dict exists $groups $name]} {
      lappend pins {*}[dict get $groups $name]
    }
  }
  if {[llength $pins] == 0} {
    return {}
  }
  return [::mean_arrival $pins]
}

# ------------------------------------------------------------
# Taps and macro lead
# ------------------------------------------------------------

puts ""
puts "Taps against their lane's gated registers (free-running minus gated)"
puts [format "  %-6s %8s %10s %10s %10s %10s %10s" lane gated west east "gates west" "gates east" "macro lead"]
set lanes 0
foreach name [dict keys $groups] {
  if {[regexp {^gated_(\d+)$} $name -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes == 0} {
  lappend faults "no lane's gated registers found"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set gated [lindex [::group_stats $groups gated_$lane] 0]
  set row [format "  %-6d %8.3f" $lane $gated]
  foreach tap [list tap_${lane}_west tap_${lane}_east tap_gates_${lane}_west tap_gates_${lane}_east] {
    set stats [::group_stats $groups $tap]
    if {$stats eq ""} {
      append row [format " %10s" -]
      continue
    }
    set difference [expr {[lindex $stats 0] - $gated}]
    append row [format " %+10.3f" $difference]
    if {abs($difference) > $tap_limit} {
      lappend faults [format "%s stands %+.3f ns from lane %d's gated registers" $tap $difference $lane]
    }
  }
  set registers [lindex [::group_stats $groups [list gated_$lane tap_${lane}_west tap_${lane}_east tap_gates_${lane}_west tap_gates_${lane}_east]] 0]
  set macros [::group_stats $groups macros_$lane]
  if {$macros eq ""} {
    lappend faults "lane $lane has no macro clock pins"
    puts $row
    continue
  }
  set lead [expr {$registers - [lindex $macros 0]}]
  append row [format " %10.3f" $lead]
  puts $row
  if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
    lappend faults [format "lane %d's macros lead its registers by %.3f ns, outside %.1f to %.1f" \
                      $lane $lead $lead_min $lead_max]
  }
}

# ------------------------------------------------------------
# Hold at the macros
# ------------------------------------------------------------

set worst ""
foreach pin [get_pins -hierarchical */A_* ] {
  if {[get_property $pin direction] ne "input"} continue
  if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} continue
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
foreach pin [get_pins -hierarchical */B_* ] {
  if {[get_property $pin direction] ne "input"} continue
  if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} continue
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
puts ""
if {$worst eq ""} {
  lappend faults "no timed macro input pins"
} else {
  puts [format "Worst hold slack at a macro pin: %.3f ns at %s" $worst $worst_pin]
  if {$worst < 0} {
    lappend faults [format "hold misses at a macro pin by %.3f ns" $worst]
  }
}

# ------------------------------------------------------------
# Mean arrival and slack
# ------------------------------------------------------------

set mean [mean_clock_arrival clk]
puts [format "Registers' mean clk arrival: %.3f ns" $mean]
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set moved [expr {$mean - $::env(REFERENCE)}]
  puts [format "  against the reference %.3f ns: %+.3f ns" $::env(REFERENCE) $moved]
  if {abs($moved) > $mean_limit} {
    lappend faults [format "mean arrival %+.3f ns from the reference" $moved]
  }
}
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "Worst setup slack: %.3f ns, worst hold slack: %.3f ns" $setup $hold]
if {$corner eq "slow" && $setup < 0} {
  lappend faults [format "setup misses by %.3f ns" $setup]
}

# ------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------

set kinds {}
set leaf_nets 0
set leaf_sinks 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkload* $name]} {
    dict incr kinds "dummy load"
    continue
  }
  if {![string match clkbuf_* $name] && ![string match clk_* $name]} continue
  dict incr kinds [[$inst getMaster] getName]
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 && $buffers == 0} {
    incr leaf_nets
    incr leaf_sinks $sinks
  }
}
puts ""
puts "Clock tree cells"
dict for {kind count} $kinds {
  puts [format "  %-24s %6d" $kind $count]
}
if {$leaf_nets > 0} {
  puts [format "Last-level nets: %d with %d sinks, %.2f a net" $leaf_nets $leaf_sinks [expr {double($leaf_sinks) / $leaf_nets}]]
}

puts ""
foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults] > 0} {
  puts "judge_tree: [llength $faults] faults"
  exit 1
}
puts "judge_tree: no fault at the $corner corner"
exit 0
