# ==============================================================
# sram_diode_fault.tcl
# Macro input diode check must fail on seeded faults
# ==============================================================

# openroad -no_init -exit tests/sram_diode_fault.tcl, with ODB set to a
# database whose macro inputs have their diodes (by default the flow's
# latest of 6_final and 5_route).
set root    [file normalize [file join [file dirname [info script]] ..]]
set ::check [file join $root scripts check_sram_diodes.tcl]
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
  puts "sram_diode_fault: $source_db is missing"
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
proc expect {name result line} {
  lassign $result status output
  set found 0
  foreach text [split $output \n] {
    if {$text eq "check_sram_diodes: FAULT $line"} {
      set found 1
    }
  }
  if {$status == 0 || !$found} {
    puts "sram_diode_fault: $name: expected the check to fail with: $line"
    puts $output
    incr ::failures
  } else {
    puts "sram_diode_fault: $name: check failed as expected"
    puts "  $line"
  }
}

# --------------------------------------------------------------
# Database as built
# --------------------------------------------------------------

set result [run_check $source_db]
if {[lindex $result 0] != 0} {
  puts "sram_diode_fault: the check fails on $source_db as built"
  puts [lindex $result 1]
  exit 1
}
puts "sram_diode_fault: as built: check passes"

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
  puts "sram_diode_fault: no macro input has a net with one diode and one macro pin"
  exit 1
}
lassign $chosen inst iterm net diode
set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
set net_name [$net getName]
set diode_name [$diode getName]
puts "sram_diode_fault: seeding faults at $pin_name, diode $diode_name"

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
expect "diode moved 100 um" [run_check [file join $work moved.odb]] \
  "$pin_name (net $net_name): nearest diode $distance um from the pin, bound 40.0 um"

# --------------------------------------------------------------
# Diode removed
# --------------------------------------------------------------

$diode setLocation [$box xMin] [$box yMin]
odb::dbInst_destroy $diode
write_db [file join $work removed.odb]
expect "diode removed" [run_check [file join $work removed.odb]] \
  "$pin_name (net $net_name) has no diode on its net"

file delete -force $work
if {$::failures > 0} {
  puts "sram_diode_fault: FAIL, $::failures seeded faults not reported"
  exit 1
}
puts "sram_diode_fault: PASS, both seeded faults reported"
