# ==============================================================
# check_input_diodes.tcl
# A diode beside every history macro input and every block input
# ==============================================================

# Runs on $ODB in a session of its own and exits with status 1 on any
# fault. The judged pins are
#
# - every signal or clock input pin of every macro,
# - every signal or clock input port of the block, and
# - every cell input pin that such a port's net drives.
#
# Every judged pin must have a placed antenna cell of its own on its net
# within MAX_DISTANCE um (Manhattan gap between the cell and the pin
# shape, 50 by default): the pins of each net and the diodes within reach
# of them must match one to one, which a maximum matching decides. Of the
# matchings, the check takes one whose farthest pair is nearest (found by
# bisection on the distance), and the figures give, for each kind of pin,
# the farthest diode in it. The flow puts the diodes in
# after the repairs of global routing and after each repair on the routed
# database (flow/input_diodes.tcl, with the same rule). Where pins stand close
# together (the macro pins at 0.51 um pitch, the input ports of the
# centre channel at 0.96 um with their buffers and delay cells beside
# them) legalization spreads the diodes over several rows: on the clock
# tree database the farthest stood 34 um from a macro pin and 37 um from a
# port pin. This check reads the database as the flow ends it.
if {![info exists ::env(ODB)]} {
  puts "check_input_diodes: set ODB to the database to check"
  exit 1
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::faults {}

proc fault {text} {
  lappend ::faults $text
}

set bound 50.0
if {[info exists ::env(MAX_DISTANCE)]} {
  set bound $::env(MAX_DISTANCE)
}
if {![string is double -strict $bound] || $bound <= 0} {
  fault "MAX_DISTANCE '$bound' is no distance"
  set bound 0.0
}

proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The judged pins by net: a dict from net name to a list of {kind name box}.
set ::judged [dict create]
proc judge {kind name box net} {
  dict lappend ::judged [$net getName] [list $kind $name $box]
}

# --------------------------------------------------------------
# Macro inputs
# --------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "$name has no net"
      continue
    }
    judge macro $name [$iterm getBBox] $net
  }
}

# --------------------------------------------------------------
# Input ports and the cells they drive
# --------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fault "input port [$bterm getName] has no net"
    continue
  }
  judge port "port [$bterm getName]" [$bterm getBBox] $net
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[is_diode $load]} continue
    judge load "[$load getName]/[[$iterm getMTerm] getName]" [$iterm getBBox] $net
  }
}

# --------------------------------------------------------------
# Diodes of their own
# --------------------------------------------------------------

# Maximum matching of pins to diodes by augmenting paths. Element i of
# ::adjacency lists the diodes within reach of pin i, nearest first.
proc augment {pin} {
  foreach diode [lindex $::adjacency $pin] {
    if {[info exists ::seen($diode)]} continue
    set ::seen($diode) 1
    if {![info exists ::owner($diode)] || [augment $::owner($diode)]} {
      set ::owner($diode) $pin
      return 1
    }
  }
  return 0
}

# A maximum matching with every pair within $reach; returns its size.
proc match_within {distances reach} {
  set ::adjacency {}
  foreach row $distances {
    set within {}
    set index 0
    foreach distance $row {
      if {$distance <= $reach} {
        lappend within [list $index $distance]
      }
      incr index
    }
    lappend ::adjacency [lmap entry [lsort -integer -index 1 $within] {lindex $entry 0}]
  }
  array unset ::owner
  array set ::owner {}
  set size 0
  for {set pin 0} {$pin < [llength $distances]} {incr pin} {
    array unset ::seen
    array set ::seen {}
    incr size [augment $pin]
  }
  return $size
}

array set ::pins  {macro 0 port 0 load 0}
array set ::worst {macro 0 port 0 load 0}
array set ::worst_pin {macro none port none load none}
dict for {net_name net_pins} $::judged {
  set net [$block findNet $net_name]
  set cells {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[is_diode $cell] && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
      lappend cells $cell
    }
  }
  # distances from each pin to each diode, and the nearest
  set distances {}
  set nearest {}
  set steps {}
  foreach pin $net_pins {
    set row {}
    set closest ""
    foreach cell $cells {
      set distance [gap [lindex $pin 2] [$cell getBBox]]
      lappend row $distance
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
      if {$distance <= $bound * $dbu} {
        lappend steps $distance
      }
    }
    lappend distances $row
    lappend nearest $closest
  }
  set steps [lsort -integer -unique $steps]

  # The largest matching within the bound, then the nearest reach that
  # keeps its size.
  set full [match_within $distances [expr {$bound * $dbu}]]
  set low 0
  set high [expr {[llength $steps] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[match_within $distances [lindex $steps $middle]] == $full} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  if {[llength $steps] > 0} {
    match_within $distances [lindex $steps $low]
  } else {
    array unset ::owner
    array set ::owner {}
  }
  set matched [dict create]
  foreach {diode pin} [array get ::owner] {
    dict set matched $pin $diode
  }
  set index 0
  foreach pin $net_pins {
    lassign $pin kind name box
    incr ::pins($kind)
    if {[llength $cells] == 0} {
      fault "$name (net $net_name) has no diode on its net"
    } elseif {![dict exists $matched $index]} {
      fault [format "%s (net %s) has no diode of its own within %.1f um, nearest on its net %.2f um" \
        $name $net_name $bound [expr {double([lindex $nearest $index]) / $dbu}]]
    } else {
      set distance [lindex $distances $index [dict get $matched $index]]
      if {$distance > $::worst($kind)} {
        set ::worst($kind) $distance
        set ::worst_pin($kind) $name
      }
    }
    incr index
  }
}

if {$macros == 0} {
  fault "the database holds no macros"
}
foreach kind {macro port load} {
  if {$::pins($kind) == 0} {
    fault "no $kind input found"
  }
}

set labels {macro "macro inputs" port "input ports" load "cell inputs on input ports"}
foreach kind {macro port load} {
  puts [format "check_input_diodes: %4d %s, farthest diode %.2f um (%s), bound %.1f um" \
    $::pins($kind) [dict get $labels $kind] [expr {double($::worst($kind)) / $dbu}] \
    $::worst_pin($kind) $bound]
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

foreach text $::faults {
  puts "check_input_diodes: FAULT $text"
}
if {[llength $::faults] > 0} {
  exit 1
}
puts "check_input_diodes: PASS"
