# ============================================================
# trim_tree.tcl
# Tree buffers sized towards their group's mean arrival
# ============================================================

# Without dummy loads the builder leaves the branches of one gated tree
# up to 0.7 ns apart, and a path between two branches loses that much.
# Each tree buffer below a tap or lane root is therefore sized again,
# level by level from the top, to the size of LP_TRIM_CHOICES that brings
# the mean arrival of the sinks below it nearest the mean of its group,
# with its output slew within LP_TREE_SLEW.
source $::env(LP_DIR)/swap_master.tcl

set choices $::env(LP_TRIM_CHOICES)
set limit   $::env(LP_TREE_SLEW)
set block   [ord::get_db_block]

proc ::trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# tree buffers and clock sink pins on a buffer's output net
proc ::trim_loads {inst} {
  set buffers {}
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]]} {
      lappend buffers $load
    } else {
      set key "[$load getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $::trim_pin $key]} {
        lappend sinks [dict get $::trim_pin $key]
      }
    }
  }
  return [list $buffers $sinks]
}

proc ::trim_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ------------------------------------------------------------
# Tree by levels
# ------------------------------------------------------------

# the timer's pin of every clock sink, by instance and pin name
set ::trim_pin {}
dict for {group pins} [::clock_group_pins] {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::trim_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
}

set tops {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set driver [::trim_driver [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [string match clkbuf_* [$driver getName]]} continue
  lappend tops $inst
}
if {[llength $tops] == 0} {
  utl::error FLW 975 "No tree buffers found to trim"
}

# Each buffer's group, children and sinks below it, from the leaves up.
set levels [list $tops]
set order {}
while {[llength [lindex $levels end]] > 0} {
  set next {}
  foreach inst [lindex $levels end] {
    lassign [::trim_loads $inst] buffers sinks
    dict set children $inst $buffers
    dict set own_sinks $inst $sinks
    lappend next {*}$buffers
    lappend order $inst
  }
  lappend levels $next
}
foreach inst [lreverse $order] {
  set pins [dict get $own_sinks $inst]
  foreach child [dict get $children $inst] {
    lappend pins {*}[dict get $below $child]
  }
  dict set below $inst $pins
}

# The goal of each buffer is the mean of its group before trimming.
set group_goal {}
foreach inst $tops {
  set group [::clock_group [[$inst findITerm X] getNet]]
  dict lappend group_pins $group {*}[dict get $below $inst]
  dict set group_of $inst $group
}
dict for {group pins} $group_pins {
  dict set group_goal $group [::trim_mean $pins]
}
foreach inst $order {
  foreach child [dict get $children $inst] {
    dict set group_of $child [dict get $group_of $inst]
  }
}

# ------------------------------------------------------------
# Sizing
# ------------------------------------------------------------

set changed 0
set depth 0
foreach level [lrange $levels 0 end-1] {
  foreach inst $level {
    set pins [dict get $below $inst]
    if {[llength $pins] == 0} continue
    set goal   [dict get $group_goal [dict get $group_of $inst]]
    set output [get_pins [$inst getName]/X]
    set before [[$inst getMaster] getName]
    set best ""
    foreach master $choices {
      ::swap_master $inst $master
      if {[get_property $output slew_max] > $limit} continue
      set error [expr {abs([::trim_mean $pins] - $goal)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    if {$best eq ""} {
      set best [lindex $choices end]
    }
    ::swap_master $inst $best
    if {$best ne $before} {
      incr changed
    }
  }
  utl::info FLW 976 "Tree level $depth: [llength $level] buffers"
  incr depth
}
utl::info FLW 977 "Tree buffers resized towards their group's mean arrival: $changed"
