# ============================================================
# write_views.tcl
# Hand-off views of the sldc block
# ============================================================

# openroad -exit scripts/write_views.tcl, with ODB, GDS, SPEF_SLOW and
# SPEF_FAST naming the signed-off run and VIEWS the output folder. The
# views are then read back by scripts/read_back_views.tcl.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source [file join $root scripts view_sessions.tcl]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# one value of flow/tracks.tcl
proc track_setting {name} {
  set file [open [file join $::root flow tracks.tcl]]
  set text [read $file]
  close $file
  if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
    utl::error FLW 9101 "flow/tracks.tcl sets no $name."
  }
  return $value
}

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

set views [file normalize $::env(VIEWS)]
set odb   [file normalize $::env(ODB)]
set gds   [file normalize $::env(GDS)]
set spef(slow) [file normalize $::env(SPEF_SLOW)]
set spef(fast) [file normalize $::env(SPEF_FAST)]
foreach input [list $odb $gds $spef(slow) $spef(fast)] {
  if {![file isfile $input]} {
    puts "VIEW FAIL: $input does not exist"
    exit 1
  }
}

# Only the files that this script writes are removed, so that VIEWS can
# share a folder with other results.
set logs [file join $views logs]
set work [file join $views work]
file mkdir $views $logs $work
foreach old [concat [glob -nocomplain -directory $views sldc* arcs.txt] \
                    [glob -nocomplain -directory $logs *] [glob -nocomplain -directory $work *]] {
  file delete $old
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

foreach corner {slow fast} {
  file copy -force $spef($corner) [file join $views sldc_$corner.spef]
  puts "VIEW parasitics $corner: [file join $views sldc_$corner.spef] from $spef($corner)"
}

# ------------------------------------------------------------
# Model constraints
# ------------------------------------------------------------

# The timing models come from the functional constraints without their
# driving cells and port loads. write_timing_model would otherwise count
# the clock port's driver into every arc, and a load set ahead of it
# stays in the input capacitance and the output delays of the model,
# while the chip brings its own drivers and loads.
set file [open constraints/sldc_func.sdc]
set text [read $file]
close $file

set model_sdc [file join $work sldc_model.sdc]
set output [open $model_sdc w]
puts $output "# sldc_func.sdc without set_driving_cell and set_load, for the timing models"
set command ""
set dropped 0
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[lindex [regexp -inline {^\s*(\S+)} $command] 1] in {set_driving_cell set_load}} {
    incr dropped
  } else {
    puts -nonewline $output $command
  }
  set command ""
}
close $output
puts "VIEW model constraints: $model_sdc, $dropped set_driving_cell and set_load commands left out"

# ------------------------------------------------------------
# Mode constraints and timing models
# ------------------------------------------------------------

# The mode constraints are resolved at the slow corner, where sign-off
# closes setup.
foreach mode {func shift} {
  session sdc_$mode [concat $openroad [list scripts/write_mode_sdc.tcl]] \
    MODE=$mode VIEWS=$views ODB=$odb VIEW_LIBS=$corner_libs(slow) \
    SPEF=[file join $views sldc_slow.spef] FIGURES=[file join $work sldc_$mode.figures]
}

# A timing model session loads its own corner alone, because with both
# corners loaded the fast model takes the slow delays.
foreach corner {slow fast} {
  session model_$corner [concat $openroad [list scripts/write_timing_view.tcl]] \
    VIEW_CORNER=$corner VIEWS=$views ODB=$odb VIEW_SDC=$model_sdc \
    VIEW_LIBS=$corner_libs($corner) VIEW_SPEF=[file join $views sldc_$corner.spef]
}

# This session keeps one of the four threads until the abstract and the
# netlist are written.
set limit 3
launch

# ------------------------------------------------------------
# Database
# ------------------------------------------------------------

read_db $odb
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set metal5 [$tech findLayer Metal5]
set dbu    [$block getDbUnitsPerMicron]
puts "VIEW database: $odb, die [microns [$die dx]] x [microns [$die dy]] um"

# ------------------------------------------------------------
# Reserved Metal5 tracks
# ------------------------------------------------------------

set pitch     [expr {round([track_setting metal5_pitch] * $dbu)}]
set period    [expr {[track_setting reserved_period] * $pitch}]
set first     [expr {[track_setting reserved_phase] * $pitch}]
set wire_half [expr {[$metal5 getWidth] / 2}]

set reserved {}
for {set y [expr {[$die yMin] + $first}]} {$y + $wire_half <= [$die yMax]} {incr y $period} {
  lappend reserved $y
}

# A chip wire of minimum width on a reserved track keeps the minimum
# spacing from the obstruction beside it, so the gap in the abstract is
# the wire and that spacing on both sides.
set gap_half [expr {$wire_half + [$metal5 getSpacing]}]

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# write_abstract_lef obstructs every layer that the block uses over the
# whole die. Its Metal5 rectangle is replaced by strips between the gaps
# of the reserved tracks. The strips carry the minimum width as their
# design rule width, because a router would otherwise ask the chip's wire
# for the spacing of wide metal, which the block's narrow wires beside
# the track do not need. TopMetal1 holds only the supply straps, which
# are the pins, so it gets no obstruction to keep the straps reachable
# from the chip's TopVia2.
set full_lef [file join $work sldc_full.lef]
write_abstract_lef -bloat_occupied_layers $full_lef

set file [open $full_lef]
set lines [split [read $file] \n]
close $file

set strips {}
set low [$die yMin]
foreach y $reserved {
  lappend strips [list $low [expr {$y - $gap_half}]]
  set low [expr {$y + $gap_half}]
}
lappend strips [list $low [$die yMax]]

set metal5_obstruction [list "    LAYER Metal5 DESIGNRULEWIDTH [microns [$metal5 getWidth]] ;"]
foreach strip $strips {
  lassign $strip ylo yhi
  if {$yhi <= $ylo} continue
  lappend metal5_obstruction [format "      RECT  %s %s %s %s ;" \
    [microns [$die xMin]] [microns $ylo] [microns [$die xMax]] [microns $yhi]]
}

set lef [file join $views sldc.lef]
set output [open $lef w]
set obstructions 0
set skipping 0
set replaced 0
set left_out {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  } elseif {$obstructions && [regexp {^\s*(LAYER|END)\M\s*(\S*)} $line -> word layer]} {
    set skipping [expr {$word eq "LAYER" && $layer ni {Metal1 Metal2 Metal3 Metal4}}]
    if {$skipping && $layer ne "Metal5"} {
      lappend left_out $layer
    }
    if {!$replaced && ($layer eq "Metal5" || $word eq "END")} {
      puts $output [join $metal5_obstruction \n]
      set replaced 1
    }
    if {$word eq "END"} {
      set obstructions 0
    }
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $output
if {!$replaced} {
  utl::error FLW 9102 "$full_lef has no obstructions."
}
puts "VIEW abstract: $lef, Metal5 obstructed in [llength $strips] strips around\
      [llength $reserved] open tracks of [microns [expr {2 * $gap_half}]] um,\
      obstructions on [join [lsort -unique $left_out] {, }] left out"

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# The netlist serves the chip's timing and simulation. Fill, decap and
# other cells without a signal pin are left out, and so are supply ports.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $views sldc.v]
puts "VIEW netlist: [file join $views sldc.v], without [llength $physical_only] physical-only masters"

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

file copy -force $gds [file join $views sldc.gds]
puts "VIEW layout: [file join $views sldc.gds] from $gds"

# ------------------------------------------------------------
# Written views
# ------------------------------------------------------------

set limit 4
wait_sessions
foreach name {model_slow model_fast sdc_func sdc_shift} {
  foreach line [log_lines $name {^VIEW }] {
    puts $line
  }
}

# ------------------------------------------------------------
# Read-back
# ------------------------------------------------------------

source [file join $root scripts read_back_views.tcl]
