# ==============================================================
# input_diode_fault.tcl
# Input diode check must fail on seeded faults
# ==============================================================

# openroad -no_init -exit tests/input_diode_fault.tcl, with ODB set to a
# database whose inputs have their diodes (by default the flow's
# latest of 6_final and 5_route).
set root    [file normalize [file join [file dirname [info script]] ..]]
set ::check [file join $root scripts check_input_diodes.tcl]
set results [file join $root build orfs results ihp-sg13g2 sldc base]
if {[info exists ::env(ODB)]} {
  set source_db $::env(ODB)
} else {
  foreach stage {6_final 5_route} {
    set source_db [file join $results $stage.odb]
    if {[file exists $source_db]} break
  }
}
if {![file exists $source_db]} {
  puts "input_diode_fault: $source_db is missing"
  exit 1
}
set work [exec mktemp -d]
unset -nocomplain ::env(MAX_DISTANCE)

proc run_check {db_file} {
  set ::env(ODB) $db_file
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit $::check 2>@1} output]
  return [list $status $output]
}

set ::failures 0
# The check must fail and report one of the lines given.
proc expect {name result lines} {
  lassign $result status output
  set found 0
  foreach text [split $output \n] {
    foreach line $lines {
      if {$text eq "check_input_diodes: FAULT $line"} {
        set found 1
        set shown $line
      }
    }
  }
  if {$status == 0 || !$found} {
    puts "input_diode_fault: $name: expected the check to fail with one of: [join $lines { | }]"
    puts $output
    incr ::failures
  } else {
    puts "input_diode_fault: $name: check failed as expected"
    puts "  $shown"
  }
}

# --------------------------------------------------------------
# Database as built
# --------------------------------------------------------------

set result [run_check $source_db]
if {[lindex $result 0] != 0} {
  puts "input_diode_fault: the check fails on $source_db as built"
  puts [lindex $result 1]
  exit 1
}
puts "input_diode_fault: as built: check passes"

# --------------------------------------------------------------
# A pin whose net has one diode
# --------------------------------------------------------------

read_db $source_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chosen ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set diodes {}
    set macro_pins 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$other getInst]
      } elseif {[$master isBlock]} {
        incr macro_pins
      }
    }
    if {[llength $diodes] == 1 && $macro_pins == 1} {
      set chosen [list $inst $iterm $net [lindex $diodes 0]]
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  puts "input_diode_fault: no macro input has a net with one diode and one macro pin"
  exit 1
}
lassign $chosen inst iterm net diode
set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
set net_name [$net getName]
set diode_name [$diode getName]
puts "input_diode_fault: seeding faults at $pin_name, diode $diode_name"

# --------------------------------------------------------------
# Diode moved away
# --------------------------------------------------------------

# 100 um along the row, away from the pin: off the legal sites does not
# matter to the check.
set box [$diode getBBox]
set pin [$iterm getBBox]
set step [expr {100 * $dbu}]
if {[$box xMin] > [$pin xMin]} {
  $diode setLocation [expr {[$box xMin] + $step}] [$box yMin]
} else {
  $diode setLocation [expr {[$box xMin] - $step}] [$box yMin]
}
set moved [$diode getBBox]
set dx [expr {max(0, max([$pin xMin] - [$moved xMax], [$moved xMin] - [$pin xMax]))}]
set dy [expr {max(0, max([$pin yMin] - [$moved yMax], [$moved yMin] - [$pin yMax]))}]
set distance [format %.2f [expr {double($dx + $dy) / $dbu}]]
write_db [file join $work moved.odb]
expect "diode moved 100 um" [run_check [file join $work moved.odb]] [list \
  "$pin_name (net $net_name) has no diode of its own within 50.0 um, nearest on its net $distance um"]

# --------------------------------------------------------------
# Diode removed
# --------------------------------------------------------------

$diode setLocation [$box xMin] [$box yMin]
odb::dbInst_destroy $diode
write_db [file join $work removed.odb]
expect "diode removed" [run_check [file join $work removed.odb]] \
  [list "$pin_name (net $net_name) has no diode on its net"]

# --------------------------------------------------------------
# Diodes of one input port taken out
# --------------------------------------------------------------

proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The input port whose nearest load lies farthest from its pin, so that
# the diodes at the pin and at the load are judged apart, and an input
# port with one load close by and two diodes, both within reach of both
# pins.
set far ""
set far_gap 0
set near ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} continue
  set nearest ""
  foreach iterm $loads {
    set distance [gap [$bterm getBBox] [$iterm getBBox]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $far_gap} {
    set far [list $bterm $net]
    set far_gap $nearest
  }
  if {$near eq "" && [llength $loads] == 1 && [llength $diodes] == 2} {
    set reach 1
    foreach cell $diodes {
      foreach box [list [$bterm getBBox] [[lindex $loads 0] getBBox]] {
        if {[gap $box [$cell getBBox]] > 50 * $dbu} {
          set reach 0
        }
      }
    }
    if {$reach} {
      set near [list $bterm $net [lindex $loads 0] $diodes]
    }
  }
}
if {$far eq "" || $far_gap <= 100 * $dbu} {
  puts "input_diode_fault: no input port has its loads more than 100 um from its pin"
  exit 1
}
if {$near eq ""} {
  puts "input_diode_fault: no input port has one load and two diodes within reach of both"
  exit 1
}

# Every diode of the far port's net goes: both of its pins must be
# reported. One of the near port's two diodes goes: the other can serve
# only one of its two pins, so the port or its load must be reported as
# without a diode of its own. Both go into the database that already
# lacks the macro diode above.
lassign $far bterm net
puts "input_diode_fault: seeding faults at port [$bterm getName], loads from\
  [format %.1f [expr {double($far_gap) / $dbu}]] um away"
set lines {}
foreach iterm [$net getITerms] {
  set cell [$iterm getInst]
  if {[is_diode $cell]} {
    odb::dbInst_destroy $cell
  }
}
lappend lines "port [$bterm getName] (net [$net getName]) has no diode on its net"
foreach iterm [$net getITerms] {
  lappend lines "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] (net [$net getName]) has no diode on its net"
}

lassign $near bterm net load diodes
puts "input_diode_fault: seeding a fault at port [$bterm getName] and its load\
  [[$load getInst] getName]"
odb::dbInst_destroy [lindex $diodes 0]
set left [lindex $diodes 1]
set either [list \
  [format "port %s (net %s) has no diode of its own within 50.0 um, nearest on its net %.2f um" \
    [$bterm getName] [$net getName] [expr {double([gap [$bterm getBBox] [$left getBBox]]) / $dbu}]] \
  [format "%s/%s (net %s) has no diode of its own within 50.0 um, nearest on its net %.2f um" \
    [[$load getInst] getName] [[$load getMTerm] getName] [$net getName] \
    [expr {double([gap [$load getBBox] [$left getBBox]]) / $dbu}]]]

write_db [file join $work port.odb]
set result [run_check [file join $work port.odb]]
foreach line $lines {
  expect "far port's diodes removed" $result [list $line]
}
expect "one of the near port's diodes removed" $result $either

file delete -force $work
if {$::failures > 0} {
  puts "input_diode_fault: FAIL, $::failures seeded faults not reported"
  exit 1
}
puts "input_diode_fault: PASS, every seeded fault reported"
