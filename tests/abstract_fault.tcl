# ==============================================================
# abstract_fault.tcl
# View check must fail on seeded abstract faults
# ==============================================================

# openroad -exit tests/abstract_fault.tcl, with ODB set to the database
# and LEF to its abstract from scripts/write_views.tcl (by default the
# flow's 6_final.odb and build/views/sldc.lef).
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(ODB)]} {
  set source_db [file normalize $::env(ODB)]
} else {
  set source_db [file join $root build orfs results ihp-sg13g2 sldc base 6_final.odb]
}
if {[info exists ::env(LEF)]} {
  set source_lef [file normalize $::env(LEF)]
} else {
  set source_lef [file join $root build views sldc.lef]
}
set work [exec mktemp -d]

# The seeded abstracts are checked alone, without the timing models.
unset -nocomplain ::env(LIBERTY)

proc run_check {check db_file lef_file} {
  set ::env(ODB) $db_file
  set ::env(LEF) $lef_file
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit \
                       [file join $::root scripts $check.tcl] 2>@1} output]
  return [list $status $output]
}

set ::failures 0
proc expect {name outcome result pattern} {
  lassign $result status output
  set passed [expr {$status == 0}]
  if {($outcome eq "pass") != $passed || ![regexp $pattern $output]} {
    puts "abstract_fault: $name: expected the check to $outcome, matching \"$pattern\""
    puts $output
    incr ::failures
  } else {
    puts "abstract_fault: $name: check [expr {$passed ? "passed" : "failed"}] as expected"
    foreach line [split $output \n] {
      if {[regexp {^check_\w+: FAIL} $line]} { puts "  $line" }
    }
  }
}

set file [open $source_lef]
set text [read $file]
close $file
set intact [split $text \n]
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height

# a copy of the abstract with the lines that the filter keeps
proc seeded {name filter} {
  set lines {}
  foreach line $::intact {
    lappend lines {*}[apply [list {line} $filter] $line]
  }
  set path [file join $::work $name.lef]
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
  return $path
}

# --------------------------------------------------------------
# Intact abstract
# --------------------------------------------------------------

expect "intact abstract" pass [run_check check_views $source_db $source_lef] {check_views: PASS}

# --------------------------------------------------------------
# Metal5 obstructed over the whole die
# --------------------------------------------------------------

# This is what write_abstract_lef gives on its own.
set ::strips 0
set path [seeded whole_metal5 {
  if {[regexp {^\s*LAYER Metal5} $line]} {
    set ::strips 1
    return [list "    LAYER Metal5 ;" "     RECT  0 0 $::width $::height ;"]
  }
  if {$::strips && [regexp {^\s+RECT} $line]} {
    return {}
  }
  set ::strips 0
  return [list $line]
}]
expect "whole Metal5" fail [run_check check_views $source_db $path] \
  {reserved Metal5 track 2 at y 0\.840 um is covered}

# --------------------------------------------------------------
# One strip across a reserved track
# --------------------------------------------------------------

# The strips below and above track 6 (y 2.52 um) are joined.
set path [seeded joined_strips {
  if {[regexp {^(\s+RECT\s+0\.000 1\.150 \S+) 2\.210 ;} $line -> start]} {
    return [list "$start 3.890 ;"]
  }
  if {[regexp {^\s+RECT\s+0\.000 2\.830 \S+ 3\.890 ;} $line]} {
    return {}
  }
  return [list $line]
}]
expect "joined strips" fail [run_check check_views $source_db $path] \
  {reserved Metal5 track 6 at y 2\.520 um is covered}

# --------------------------------------------------------------
# One strip missing
# --------------------------------------------------------------

set path [seeded missing_strip {
  if {[regexp {^\s+RECT\s+0\.000 1\.150 \S+ 2\.210 ;} $line]} {
    return {}
  }
  return [list $line]
}]
expect "missing strip" fail [run_check check_views $source_db $path] \
  {Metal5 track 3 at y 1\.260 um is open but not reserved}

# --------------------------------------------------------------
# Pin missing
# --------------------------------------------------------------

set ::skip 0
set path [seeded missing_pin {
  if {[regexp {^\s+PIN ring_out\s*$} $line]} {
    set ::skip 1
  }
  if {$::skip} {
    if {[regexp {^\s+END ring_out\s*$} $line]} {
      set ::skip 0
    }
    return {}
  }
  return [list $line]
}]
expect "missing pin" fail [run_check check_views $source_db $path] {pin ring_out missing}

# --------------------------------------------------------------
# Supply strap missing
# --------------------------------------------------------------

set ::in_vdd 0
set ::dropped 0
set path [seeded missing_strap {
  if {[regexp {^\s+PIN VDD\s*$} $line]} {
    set ::in_vdd 1
  } elseif {[regexp {^\s+END VDD\s*$} $line]} {
    set ::in_vdd 0
  } elseif {$::in_vdd && !$::dropped && [regexp {^\s+RECT} $line]} {
    set ::dropped 1
    return {}
  }
  return [list $line]
}]
expect "missing strap" fail [run_check check_views $source_db $path] \
  {pin VDD has 39 shapes that differ from its 40 in the database.*1 TopMetal1 supply straps of the database are not pins}

# --------------------------------------------------------------
# Size and lower layers
# --------------------------------------------------------------

set path [seeded size {
  if {[regexp {^(\s*SIZE\s+)(\S+)( BY .*)$} $line -> start width end]} {
    return [list "$start[expr {$width - 0.48}]$end"]
  }
  return [list $line]
}]
expect "size" fail [run_check check_views $source_db $path] {macro sldc is BLOCK of 4051\.680 x}

# Metal3 obstructed over the lower half only
set ::obstruction ""
set path [seeded metal3_half {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set ::obstruction OBS
  } elseif {$::obstruction ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set ::obstruction $layer
  } elseif {$::obstruction eq "Metal3" && [regexp {^(\s*RECT\s+0 0 \S+) \S+ ;} $line -> start]} {
    return [list "$start [expr {$::height / 2}] ;"]
  }
  return [list $line]
}]
expect "Metal3 half" fail [run_check check_views $source_db $path] {Metal3 not obstructed over the whole block}

# The supply straps of VSS on Metal4
set ::in_vss 0
set path [seeded vss_metal4 {
  if {[regexp {^\s+PIN VSS\s*$} $line]} {
    set ::in_vss 1
  } elseif {[regexp {^\s+END VSS\s*$} $line]} {
    set ::in_vss 0
  } elseif {$::in_vss && [regexp {^(\s*LAYER )TopMetal1( ;.*)$} $line -> start end]} {
    return [list "${start}Metal4$end"]
  }
  return [list $line]
}]
expect "VSS on Metal4" fail [run_check check_views $source_db $path] {VSS has shapes on Metal4, not on TopMetal1 alone}

# --------------------------------------------------------------
# TopMetal2 in the abstract
# --------------------------------------------------------------

set path [seeded topmetal2 {
  if {[regexp {^\s*OBS\s*$} $line]} {
    return [list $line "    LAYER TopMetal2 ;" "     RECT  0 0 10 10 ;"]
  }
  return [list $line]
}]
expect "TopMetal2" fail [run_check check_views $source_db $path] {shapes above TopMetal1.*TopMetal2}

# --------------------------------------------------------------
# TopMetal1 obstructed
# --------------------------------------------------------------

# This is what write_abstract_lef gives on its own, over the supply pins.
set path [seeded topmetal1 {
  if {[regexp {^\s*OBS\s*$} $line]} {
    return [list $line "    LAYER TopMetal1 ;" "     RECT  0 0 $::width $::height ;"]
  }
  return [list $line]
}]
expect "TopMetal1 obstruction" fail [run_check check_views $source_db $path] \
  {obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, not on Metal1 to Metal5 alone}

# --------------------------------------------------------------
# Pin off its edge
# --------------------------------------------------------------

# ring_out moved 5 um in from the east edge
set ::in_pin 0
set path [seeded pin_inside {
  if {[regexp {^\s+PIN ring_out\s*$} $line]} {
    set ::in_pin 1
  } elseif {[regexp {^\s+END ring_out\s*$} $line]} {
    set ::in_pin 0
  } elseif {$::in_pin && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> start xlo ylo xhi yhi end]} {
    return [list "$start[expr {$xlo - 5}] $ylo [expr {$xhi - 5}] $yhi$end"]
  }
  return [list $line]
}]
expect "pin off its edge" fail [run_check check_views $source_db $path] \
  {signal pins not on their die edge: \{ring_out \(east\)\}}

# --------------------------------------------------------------
# Reserved track missing from the database
# --------------------------------------------------------------

# The database loses the obstruction of track 6 (y 2.52 um), so the
# abstract's gap there is no longer a reservation.
read_db $source_db
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal5" && [$box yMin] + [$box yMax] == 2 * 2520} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
set seeded_db [file join $work unreserved.odb]
write_db $seeded_db
expect "unreserved track" fail [run_check check_views $seeded_db $source_lef] \
  {database leaves Metal5 track 6 at y 2\.520 um unreserved.*Metal5 track 6 at y 2\.520 um is open but not reserved}
if {$removed != 1} {
  puts "abstract_fault: unreserved track: $removed obstructions removed, not one"
  incr ::failures
}

# --------------------------------------------------------------
# Result
# --------------------------------------------------------------

file delete -force $work
if {$::failures > 0} {
  puts "abstract_fault: FAIL ($::failures)"
  exit 1
}
puts "abstract_fault: PASS"
