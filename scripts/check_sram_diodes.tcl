# ==============================================================
# check_sram_diodes.tcl
# A diode beside every history macro input
# ==============================================================

# Runs on $ODB in a session of its own and exits with status 1 on any
# fault. Every signal or clock input of every macro must have a placed
# antenna cell on its own net whose outline lies within MAX_DISTANCE um
# (Manhattan gap between the cell and the pin shape, 40 by default) of
# the pin. The flow puts the diodes in before global routing
# (flow/sram_diodes.tcl), past the 7.56 um keep-out; where the pins stand
# at 0.51 um pitch, legalization spreads their diodes over several rows,
# and in the first layout with them the farthest stood 34 um from its
# pin. Timing repair after that may buffer a macro net or move cells, and
# this check reads the database as it ends.
if {![info exists ::env(ODB)]} {
  puts "check_sram_diodes: set ODB to the database to check"
  exit 1
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::faults {}

proc fault {text} {
  lappend ::faults $text
}

set bound 40.0
if {[info exists ::env(MAX_DISTANCE)]} {
  set bound $::env(MAX_DISTANCE)
}
if {![string is double -strict $bound] || $bound <= 0} {
  fault "MAX_DISTANCE '$bound' is no distance"
  set bound 0.0
}

# --------------------------------------------------------------
# Pins and their diodes
# --------------------------------------------------------------

proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

set macros 0
set pins   0
set worst  0
set worst_pin ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    incr pins
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "$pin_name has no net"
      continue
    }
    set pin [$iterm getBBox]
    set nearest ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getType] ne "CORE_ANTENNACELL"} continue
      if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
      set distance [gap $pin [$cell getBBox]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      fault "$pin_name (net [$net getName]) has no diode on its net"
      continue
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_pin $pin_name
    }
    if {$nearest > $bound * $dbu} {
      fault [format "%s (net %s): nearest diode %.2f um from the pin, bound %.1f um" \
        $pin_name [$net getName] [expr {double($nearest) / $dbu}] $bound]
    }
  }
}

if {$macros == 0} {
  fault "the database holds no macros"
} elseif {$pins == 0} {
  fault "the macros have no signal or clock inputs"
}

puts "check_sram_diodes: $pins macro inputs on $macros macros"
puts [format "check_sram_diodes: farthest diode %.2f um from its pin (%s), bound %.1f um" \
  [expr {double($worst) / $dbu}] [expr {$worst_pin eq "" ? "none" : $worst_pin}] $bound]

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

foreach text $::faults {
  puts "check_sram_diodes: FAULT $text"
}
if {[llength $::faults] > 0} {
  exit 1
}
puts "check_sram_diodes: PASS"
