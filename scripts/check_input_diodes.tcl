# ==============================================================
# check_input_diodes.tcl
# A diode beside every history macro input and every block input
# ==============================================================

# Runs on $ODB in a session of its own and exits with status 1 on any
# fault. A placed antenna cell on the same net must lie within
# MAX_DISTANCE um (Manhattan gap between the cell and the pin shape, 50
# by default) of
#
# - every signal or clock input pin of every macro,
# - every signal or clock input port of the block, and
# - every cell input pin that such a port's net drives.
#
# The flow puts the diodes in before global routing
# (flow/input_diodes.tcl). Where pins stand close together (the macro
# pins at 0.51 um pitch, the input ports of the centre channel at 0.96 um
# with their buffers and delay cells beside them) legalization spreads
# the diodes over several rows: on the first database with them the
# farthest stood 34 um from a macro pin and 37 um from a port pin. Timing
# repair after that may buffer a net or move cells, and this check reads
# the database as it ends.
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

# Judges one pin: $box is its shape, $net its net, $kind the figure it
# counts in and $name the pin in the fault text.
array set ::pins  {macro 0 port 0 load 0}
array set ::worst {macro 0 port 0 load 0}
array set ::worst_pin {macro none port none load none}
proc judge {kind name box net} {
  incr ::pins($kind)
  set nearest ""
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {![is_diode $cell]} continue
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
    set distance [gap $box [$cell getBBox]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    fault "$name (net [$net getName]) has no diode on its net"
    return
  }
  if {$nearest > $::worst($kind)} {
    set ::worst($kind) $nearest
    set ::worst_pin($kind) $name
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$nearest > $::bound * $dbu} {
    fault [format "%s (net %s): nearest diode %.2f um from the pin, bound %.1f um" \
      $name [$net getName] [expr {double($nearest) / $dbu}] $::bound]
  }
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
