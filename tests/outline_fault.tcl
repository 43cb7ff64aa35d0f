# ============================================================
# outline_fault.tcl
# Floorplan step must stop outside the fixed outline
# ============================================================

# openroad -no_init -exit tests/outline_fault.tcl, after make
# global-place. SYNTH_DB, FLOORPLAN_DB and PLACED_DB default to the
# flow's own. Each case runs flow/floorplan.tcl on the synthesized
# netlist, or the floorplan check on a placed database, in a session of
# its own.
set root    [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build orfs results ihp-sg13g2 sldc base]
foreach {name file} {SYNTH_DB 1_synth.odb FLOORPLAN_DB 2_floorplan.odb PLACED_DB 3_3_place_gp.odb} {
  if {![info exists ::env($name)]} {
    set ::env($name) [file join $results $file]
  }
}

# ------------------------------------------------------------
# One case
# ------------------------------------------------------------

if {[info exists ::env(OUTLINE_CASE)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty ${sram}_slow_1p08V_125C.lib
  read_db $::env(SYNTH_DB)
  source $root/flow/floorplan.tcl
  exit 0
}

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

proc setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    puts "outline_fault: $file sets no $name"
    exit 1
  }
  return $value
}

set config $root/flow/config.mk
set ::env(PLACE_SITE) [setting $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk PLACE_SITE]
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_MAX_UTILIZATION} {
  set ::env($name) [setting $config $name]
}
set die  [setting $config DIE_AREA]
set core [setting $config CORE_AREA]

set failures 0
proc expect {name outcome pattern die core} {
  global failures
  set ::env(OUTLINE_CASE) $name
  set ::env(DIE_AREA)     $die
  set ::env(CORE_AREA)    $core
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
  set passed [expr {$status == 0}]
  if {($outcome eq "pass") != $passed || ![regexp -line $pattern $output]} {
    puts "outline_fault: $name: expected the floorplan step to $outcome"
    puts $output
    incr failures
  } else {
    puts "outline_fault: $name: floorplan step [expr {$passed ? "passed" : "stopped"}] as expected"
    foreach line [split $output \n] {
      if {[regexp {FLW-09(09|10|11|01)} $line]} {
        puts "  $line"
      }
    }
  }
}

# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

expect "fixed outline" pass {FLW-0910.*fill 5[12]\.\d+% of the core} $die $core

# Six rows fewer, 22.68 um, take the same netlist to about 53.3%, as a
# netlist grown by 2.3% would.
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set short [expr {6 * 3.78}]
expect "core six rows short" fail {FLW-0911} \
  [list $die_x0 $die_y0 $die_x1 [format %.2f [expr {$die_y1 - $short}]]] \
  [list $core_x0 $core_y0 $core_x1 [format %.2f [expr {$core_y1 - $short}]]]

expect "core off the site grid" fail {FLW-0901} \
  $die [list [format %.2f [expr {$core_x0 + 0.42}]] $core_y0 $core_x1 $core_y1]

# ------------------------------------------------------------
# Die other than the fixed outline
# ------------------------------------------------------------

# The floorplan check must notice a database whose die is not DIE_AREA.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set box   [$block getDieArea]
$block setDieArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + 3780}]]
set work [exec mktemp -d]
write_db $work/taller_die.odb

set ::env(CHECK_MODE) func
set ::env(PLACED_DB)  $work/taller_die.odb
cd $root
set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit scripts/check_floorplan.tcl 2>@1} output]
if {$status && [regexp -line {^FAIL  DIE_AREA .* is the die of the database$} $output]} {
  puts "outline_fault: die one row taller: floorplan check failed as expected"
  foreach line [split $output \n] {
    if {[string match "FAIL*" $line] || [string match "check_floorplan*" $line]} {
      puts "  $line"
    }
  }
} else {
  puts "outline_fault: die one row taller: expected the floorplan check to fail on DIE_AREA"
  puts $output
  incr failures
}
file delete -force $work

puts "outline_fault: [expr {$failures ? "$failures cases failed" : "all cases as expected"}]"
exit [expr {$failures > 0}]
