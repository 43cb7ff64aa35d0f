# ============================================================
# check_views.tcl
# Abstract and timing models read back against the database
# ============================================================

# openroad -exit scripts/check_views.tcl from the project's root, with
# ODB and LEF set, and LIBERTY to the models to check (optional).

set root [file normalize [file join [file dirname [info script]] ..]]

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_views: FAIL $message"
}

proc pass {message} {
  puts "check_views: ok   $message"
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# one value of flow/tracks.tcl
proc track_setting {name} {
  set file [open [file join $::root flow tracks.tcl]]
  set text [read $file]
  close $file
  if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
    fail "flow/tracks.tcl sets no $name"
    exit 1
  }
  return $value
}

# {layer xlo ylo xhi yhi} of each box, sorted
proc box_list {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# ------------------------------------------------------------
# Database and abstract
# ------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

read_lef -library $::env(LEF)
set master [[ord::get_db] findMaster sldc]
if {$master eq "NULL"} {
  fail "$::env(LEF) holds no macro sldc"
  exit 1
}

if {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} {
  pass "macro sldc is a block of [microns [$die dx]] x [microns [$die dy]] um, as the die"
} else {
  fail "macro sldc is [$master getType] of [microns [$master getWidth]] x [microns [$master getHeight]] um,\
        the die [microns [$die dx]] x [microns [$die dy]] um"
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Every port of the database has a pin of the same name, direction and
# shapes. The supply pins are the TopMetal1 straps.
set missing 0
set differing 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name missing"
    incr missing
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    lappend expected {*}[box_list [$bpin getBoxes]]
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    lappend found {*}[box_list [$mpin getGeometry]]
  }
  if {[lsort $expected] ne [lsort $found]} {
    fail "pin $name has [llength $found] shapes that differ from its [llength $expected] in the database"
    incr differing
  } elseif {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType],\
          the database has [$bterm getIoType] [$bterm getSigType]"
    incr differing
  }
}
set extra 0
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "pin [$mterm getName] is not a port of the database"
    incr extra
  }
}
if {$missing + $differing + $extra == 0} {
  pass "[llength [$block getBTerms]] pins as in the database"
}

foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} continue
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[dict keys $layers] eq "TopMetal1"} {
    pass "$supply has [dict get $layers TopMetal1] shapes, all on TopMetal1"
  } else {
    fail "$supply has shapes on [dict keys $layers], not on TopMetal1 alone"
  }
}

# Every TopMetal1 strap of the supplies must be a pin, because the
# abstract has no TopMetal1 obstruction. Signals stay on Metal1 to Metal5.
set uncovered 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set mterm [$master findMTerm [$net getName]]
  set pin_boxes {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      lappend pin_boxes {*}[box_list [$mpin getGeometry]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set covered 0
      foreach pin_box $pin_boxes {
        lassign $pin_box layer xlo ylo xhi yhi
        if {$layer eq "TopMetal1" && $xlo <= [$box xMin] && $ylo <= [$box yMin]
            && $xhi >= [$box xMax] && $yhi >= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
    }
  }
}
if {$uncovered == 0} {
  pass "every TopMetal1 supply strap of the database is a pin"
} else {
  fail "$uncovered TopMetal1 supply straps of the database are not pins"
}

# ------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------

# The ports by edge, as the pin placement puts them
proc port_edge {name} {
  foreach {edge patterns} {
    north {clk in_*}
    south {out_*}
    east  {ring_out}
    west  {stat_* rst_n ring_* scan_* test_mode}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

set width  [$master getWidth]
set height [$master getHeight]
set off_edge {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  incr signal_pins
  set edge [port_edge [$mterm getName]]
  set touches 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      switch $edge {
        north { set touches [expr {$touches || [$box yMax] == $height}] }
        south { set touches [expr {$touches || [$box yMin] == 0}] }
        east  { set touches [expr {$touches || [$box xMax] == $width}] }
        west  { set touches [expr {$touches || [$box xMin] == 0}] }
      }
    }
  }
  if {!$touches} {
    lappend off_edge "[$mterm getName] ([expr {$edge eq "" ? "no edge" : $edge}])"
  }
}
if {[llength $off_edge] == 0} {
  pass "$signal_pins signal pins, each on its die edge"
} else {
  fail "[llength $off_edge] signal pins not on their die edge: [lrange $off_edge 0 9]"
}

# ------------------------------------------------------------
# Layers
# ------------------------------------------------------------

set topmetal1 [$tech findLayer TopMetal1]
set shapes [$master getObstructions]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
}
set above {}
foreach box $shapes {
  set layer [$box getTechLayer]
  if {[$layer getNumber] > [$topmetal1 getNumber]} {
    dict incr above [$layer getName]
  }
}
if {[dict size $above] == 0} {
  pass "nothing above TopMetal1"
} else {
  fail "shapes above TopMetal1, which belongs to the chip: $above"
}

set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
if {[lsort [dict keys $obstructed]] eq {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  pass "obstructions on Metal1 to Metal5 alone"
} else {
  fail "obstructions on [lsort [dict keys $obstructed]], not on Metal1 to Metal5 alone"
}

foreach name {Metal1 Metal2 Metal3 Metal4} {
  set whole 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= 0 && [$box yMin] <= 0
        && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set whole 1
    }
  }
  if {$whole} {
    pass "$name obstructed over the whole block"
  } else {
    fail "$name not obstructed over the whole block"
  }
}

# ------------------------------------------------------------
# Metal5 tracks
# ------------------------------------------------------------

# A track is open when a minimum-width wire on it, across the block,
# keeps the technology's spacing from every Metal5 shape of the abstract.
# The tracks that the database reserves must be open and every other
# track covered.
set metal5    [$tech findLayer Metal5]
set dbu       [$block getDbUnitsPerMicron]
set pitch     [expr {round([track_setting metal5_pitch] * $dbu)}]
set period    [track_setting reserved_period]
set phase     [track_setting reserved_phase]
set wire_half [expr {[$metal5 getWidth] / 2}]
set tracks    [expr {([$master getHeight] - $wire_half) / $pitch}]

set covered {}
foreach box $shapes {
  if {[$box getTechLayer] ne $metal5} continue
  set width [$box getDesignRuleWidth]
  if {$width <= 0} {
    set width [expr {min([$box getDX], [$box getDY])}]
  }
  set width [expr {max($width, 2 * $wire_half)}]
  set reach [expr {$wire_half + [$metal5 findV55Spacing $width [$box getDX]]}]
  set low  [expr {max(0, ([$box yMin] - $reach) / $pitch)}]
  set high [expr {min($tracks, ([$box yMax] + $reach) / $pitch + 1)}]
  for {set track $low} {$track <= $high} {incr track} {
    set y [expr {$track * $pitch}]
    if {[$box yMin] < $y + $reach && [$box yMax] > $y - $reach} {
      dict set covered $track 1
    }
  }
}

# The database reserves a track by a Metal5 obstruction of the minimum
# width across the die, and it must do so exactly where flow/tracks.tcl
# puts them.
set die_height [$die dy]
set reserved {}
set stray {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5 || [$box getDY] != 2 * $wire_half
      || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  if {$y % $pitch == 0 && ($y / $pitch) % $period == $phase} {
    dict set reserved [expr {$y / $pitch}] 1
  } else {
    lappend stray [microns $y]
  }
}
set unreserved {}
for {set track $phase} {$track * $pitch + $wire_half <= $die_height} {incr track $period} {
  if {![dict exists $reserved $track]} {
    lappend unreserved $track
  }
}
if {[llength $stray] == 0 && [llength $unreserved] == 0 && [dict size $reserved] > 0} {
  pass "database reserves [dict size $reserved] Metal5 tracks (k mod $period = $phase, every\
        [microns [expr {$period * $pitch}]] um)"
} else {
  foreach track [lrange $unreserved 0 9] {
    fail "database leaves Metal5 track $track at y [microns [expr {$track * $pitch}]] um unreserved"
  }
  if {[llength $stray] > 0} {
    fail "database has [llength $stray] track obstructions off the reserved tracks, at y [lrange $stray 0 9] um"
  }
  fail "database reserves [dict size $reserved] Metal5 tracks, [llength $unreserved] missing"
}

set reserved_open 0
set reserved_covered {}
set other_open {}
for {set track 0} {$track <= $tracks} {incr track} {
  set y [expr {$track * $pitch}]
  if {$y - $wire_half < 0} continue
  set open [expr {![dict exists $covered $track]}]
  if {[dict exists $reserved $track]} {
    if {$open} {
      incr reserved_open
    } else {
      lappend reserved_covered $track
    }
  } elseif {$open} {
    lappend other_open $track
  }
}

if {[llength $reserved_covered] == 0 && $reserved_open > 0} {
  pass "$reserved_open reserved Metal5 tracks open in the abstract, as in the database"
} else {
  foreach track [lrange $reserved_covered 0 9] {
    fail "reserved Metal5 track $track at y [microns [expr {$track * $pitch}]] um is covered"
  }
  fail "[llength $reserved_covered] reserved Metal5 tracks covered, $reserved_open open"
}
if {[llength $other_open] == 0} {
  pass "every other Metal5 track obstructed"
} else {
  foreach track [lrange $other_open 0 9] {
    fail "Metal5 track $track at y [microns [expr {$track * $pitch}]] um is open but not reserved"
  }
  fail "[llength $other_open] Metal5 tracks open that are not reserved"
}

# ------------------------------------------------------------
# Timing models
# ------------------------------------------------------------

# Each model has a pin for every signal port of the database, and timing
# arcs. Ports held by case analysis or driven by a constant have none.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend ports [$bterm getName]
  }
}
foreach liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : {}}] {
  if {![file exists $liberty]} {
    fail "[file tail $liberty] missing"
    continue
  }
  set before [get_libs -quiet *]
  read_liberty $liberty
  set library [lindex [lmap library [get_libs *] {
    expr {$library in $before ? [continue] : [get_name $library]}
  }] 0]
  set pins {}
  foreach pin [get_lib_pins $library/sldc/*] {
    dict set pins [get_name $pin] 1
  }
  set absent {}
  foreach port $ports {
    if {![dict exists $pins $port]} {
      lappend absent $port
    }
  }
  if {[llength $absent] == 0} {
    pass "[file tail $liberty] has a pin for each of the [llength $ports] signal ports"
  } else {
    fail "[file tail $liberty] lacks [llength $absent] ports: [lrange $absent 0 9]"
  }

  set file [open $liberty]
  set timed {}
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
      dict set timed $pin 1
    }
  }
  close $file
  set untimed {}
  foreach port $ports {
    if {![dict exists $timed $port]} {
      lappend untimed $port
    }
  }
  if {[dict size $timed] > 0} {
    pass "[file tail $liberty] times [dict size $timed] ports, not [llength $untimed]: $untimed"
  } else {
    fail "[file tail $liberty] has no timing arcs"
  }
}

if {$failures > 0} {
  puts "check_views: FAIL ($failures)"
  exit 1
}
puts "check_views: PASS"
