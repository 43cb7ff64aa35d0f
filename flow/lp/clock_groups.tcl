# ============================================================
# clock_groups.tcl
# Clock sinks by tap, gate and macro root
# ============================================================

# A sink's group is the first named trunk net above it: a tap's chain
# (free-running registers), a tap's gates, a lane gate's register or
# macro root, or the ring clock.
proc ::clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
      set name [[$input getMTerm] getName]
      if {$name in {A CLK}} {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

proc ::clock_group {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set name [$net getName]
    if {[regexp {^clk_tap_(\d+)_(west|east)_(2|gates)$} $name -> lane side stage]} {
      return [expr {$stage eq "gates" ? "tap_gates_${lane}_$side" : "tap_${lane}_$side"}]
    }
    if {[string match *_registers $name]} {
      regexp {lane_slot\\?\[(\d+)\\?\]} $name -> lane
      return "gated_$lane"
    }
    if {[string match *_macros $name]} {
      regexp {lane_slot\\?\[(\d+)\\?\]} $name -> lane
      return "macros_$lane"
    }
    if {$name eq [[[[ord::get_db_block] findBTerm ring_clk] getNet] getName]} {
      return ring
    }
    set net [::clock_parent $net]
  }
  return other
}

# Clock pins of each group, once the tree is built.
proc ::clock_group_pins {} {
  set pins {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] \
                 [get_pins -quiet -hierarchical */A_CLK] [get_pins -quiet -hierarchical */B_CLK]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend pins [::clock_group [$iterm getNet]] $pin
  }
  return $pins
}

# Mean, least and greatest late arrival of a list of clock pins.
proc ::mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc ::report_clock_groups {title {groups ""}} {
  if {$groups eq ""} {
    set groups [::clock_group_pins]
  }
  puts "Clock groups, $title: group, sinks, mean, min, max arrival in ns"
  foreach group [lsort [dict keys $groups]] {
    lassign [::mean_arrival [dict get $groups $group]] mean low high count
    puts [format "  %-16s %6d %8.3f %8.3f %8.3f" $group $count $mean $low $high]
  }
}
