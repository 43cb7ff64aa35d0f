# ============================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# ============================================================

# make check-floorplan runs this once for each mode, with FLOORPLAN_DB,
# PLACED_DB and CHECK_MODE set. The layout is the same in every mode, so
# only the func pass checks it.

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

set target_utilization 52.0
set utilization_margin 1.0
set target_aspect      4
set target_top_layer   Metal5
set target_pitch       0.42
set target_period      4
set lanes_expected     4

set north_ports {clk in_*}
set south_ports {out_*}
set west_ports  {stat_* rst_n ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update
                 scan_en test_mode scan_in* scan_out*}
set east_ports  {ring_out}

# ------------------------------------------------------------
# Reporting
# ------------------------------------------------------------

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# one setting of flow/config.mk, as written there
proc setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    fail "flow/config.mk sets no $name"
    return ""
  }
  return $value
}

# one value of flow/tracks.tcl
proc track_setting {name} {
  set file [open flow/tracks.tcl]
  set text [read $file]
  close $file
  if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
    fail "flow/tracks.tcl sets no $name"
    return ""
  }
  return $value
}

set mode $::env(CHECK_MODE)

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# A pattern in the constraints that finds no object fails the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command found_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [found_COMMAND {*}$args]
    if {[llength $found] == 0} {
      fail "constraints/sldc_$::mode.sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/sldc_$mode.sdc

# The scan flops keep their scan data and enable pins open until the
# chains are stitched, so those pins are no timing endpoints yet.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set open_scan 0
set unconstrained {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} continue
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in {SCD SCE}} {
    incr open_scan
  } else {
    lappend unconstrained $name
  }
}
check {[llength $unconstrained] == 0} \
  "$mode: no unconstrained endpoint ([llength $unconstrained] found[expr {[llength $unconstrained] ? ": [join [lrange $unconstrained 0 4] {, }]" : ""}]; $open_scan open scan pins)"

if {$mode ne "func"} {
  puts "check_floorplan $mode: [expr {$failures ? "$failures failed" : "all passed"}]"
  exit [expr {$failures > 0}]
}

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

check {[setting FLOORPLAN_UTILIZATION] == $target_utilization} \
  "FLOORPLAN_UTILIZATION is $target_utilization"
check {[setting FLOORPLAN_MAX_UTILIZATION] <= $target_utilization + $utilization_margin} \
  "FLOORPLAN_MAX_UTILIZATION is at most [expr {$target_utilization + $utilization_margin}]"

# the outline fixed at RTL freeze is the one in the database
set dbu [$block getDbUnitsPerMicron]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set fixed [lmap value [setting $name] {expr {round($value * $dbu)}}]
  check {$fixed eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} \
    "$name [setting $name] is the [string tolower [lindex [split $name _] 0]] of the database"
}

check {[setting MAX_ROUTING_LAYER] eq $target_top_layer} \
  "MAX_ROUTING_LAYER is $target_top_layer"
set lowest [$tech findLayer [setting MIN_ROUTING_LAYER]]
check {$lowest ne "NULL" && [$lowest getRoutingLevel] >= 1 && [$lowest getRoutingLevel] <= 5} \
  "MIN_ROUTING_LAYER lies in Metal1 to Metal5"
check {[track_setting metal5_pitch] == $target_pitch} \
  "flow/tracks.tcl lays Metal5 at $target_pitch um"
check {[track_setting reserved_period] == $target_period} \
  "flow/tracks.tcl reserves one Metal5 track in $target_period"

# ------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
check {abs($utilization - $target_utilization) <= $utilization_margin} \
  "utilization at the floorplan [format %.2f $utilization]% is $target_utilization +- $utilization_margin%"

# ------------------------------------------------------------
# Die and tracks
# ------------------------------------------------------------

check {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == $target_aspect * [$die dy]} \
  "die [microns [$die dx]] x [microns [$die dy]] um is $target_aspect:1 from the origin"

set metal5 [$tech findLayer Metal5]
set pitch  [expr {round($target_pitch * [$block getDbUnitsPerMicron])}]
check {[$core yMin] % $pitch == 0} \
  "core origin ([microns [$core xMin]], [microns [$core yMin]]) um lies on the Metal5 track grid"

set grid [$block findTrackGrid $metal5]
check {$grid ne "NULL" && [$grid getNumGridPatternsY] == 1} "Metal5 has one track pattern"
if {$grid ne "NULL" && [$grid getNumGridPatternsY] == 1} {
  lassign [$grid getGridPatternY 0] origin count step
  check {$step == $pitch && $origin % $pitch == 0} \
    "Metal5 tracks every [microns $step] um from [microns $origin] um"
}

# every reserved track has one obstruction across the die, and no other
set phase [track_setting reserved_phase]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5} continue
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    fail "Metal5 obstruction at y [microns [$box yMin]] um does not span the die"
  }
  lappend strips [expr {([$box yMin] + [$box yMax]) / 2}]
}
set expected {}
for {set y [expr {$phase * $pitch}]} {$y < [$die yMax]} {incr y [expr {$target_period * $pitch}]} {
  lappend expected $y
}
set missing 0
foreach y $expected {
  if {$y ni $strips} { incr missing }
}
set extra 0
foreach y $strips {
  if {$y ni $expected} { incr extra }
}
check {$missing == 0 && $extra == 0 && [llength $strips] > 0} \
  "[llength $strips] Metal5 obstructions cover every fourth track ($missing missing, $extra off the pattern)"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid_step  [expr {round([$tech getManufacturingGrid])}]
lassign [setting MACRO_PLACE_HALO] keepout_x keepout_y
set keepout_x [expr {round($keepout_x * [$block getDbUnitsPerMicron])}]
set keepout_y [expr {round($keepout_y * [$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 2 * $lanes_expected} "[llength $macros] history macros"

set slot_width [expr {[$core dx] / $lanes_expected}]
set verifier_boxes {}
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  regexp {\[(\d+)} $name -> lane
  if {[string match "*verifier*" $name]} {
    set row north
    set orient R0
    set flush [expr {[$box yMax] == [$core yMax]}]
    dict set verifier_boxes $lane $box
  } else {
    set row south
    set orient MX
    set flush [expr {[$box yMin] == [$core yMin]}]
  }
  set slot_centre [expr {[$core xMin] + $lane * $slot_width + $slot_width / 2}]
  set centre      [expr {([$box xMin] + [$box xMax]) / 2}]
  set problems {}
  if {[$inst getOrient] ne $orient}                            { lappend problems "orientation [$inst getOrient]" }
  if {!$flush}                                                  { lappend problems "not flush with the core edge" }
  if {abs($centre - $slot_centre) > $site_width}                { lappend problems "off the centre of lane $lane" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}        { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { lappend problems "outside the core" }
  if {[$box xMin] % $grid_step || [$box yMin] % $grid_step}     { lappend problems "off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  check {[llength $problems] == 0} "$name: $row row, $orient, lane $lane[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

  # keep-out: a hard blockage over the macro and its halo, and no cell in it
  set low_x  [expr {max([$box xMin] - $keepout_x, [$core xMin])}]
  set low_y  [expr {max([$box yMin] - $keepout_y, [$core yMin])}]
  set high_x [expr {min([$box xMax] + $keepout_x, [$core xMax])}]
  set high_y [expr {min([$box yMax] + $keepout_y, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$blocked xMin] <= $low_x && [$blocked yMin] <= $low_y
        && [$blocked xMax] >= $high_x && [$blocked yMax] >= $high_y} {
      set covered 1
    }
  }
  check {$covered} "$name: hard keep-out of [microns $keepout_x] x [microns $keepout_y] um"
  dict set keepouts $name [list $low_x $low_y $high_x $high_y]
}

# The global placer may still leave cells over a blockage, so cells are
# held out of the keep-outs once they are legal.
set legal [expr {![catch {check_placement} message]}]
set intruders 0
foreach inst [$block getInsts] {
  if {!$legal} break
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name keepout} $keepouts {
    lassign $keepout low_x low_y high_x high_y
    if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
      incr intruders
    }
  }
}
if {$legal} {
  check {$intruders == 0} "no cell in a macro keep-out ($intruders found)"
} else {
  puts "note  cells in the keep-outs are judged once the placement is legal"
}

# ------------------------------------------------------------
# Padding
# ------------------------------------------------------------

# Once legal, a cell with five or more signal pins keeps one free site on
# each side, apart from the end of its row.
if {$legal} {
  set by_row {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set crowded 0
  set padded_count 0
  dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] low high inst
      set signals 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      if {$signals < 5} continue
      incr padded_count
      if {$i > 0 && $low - [lindex $cells $i-1 1] < $site_width} { incr crowded }
      if {$i < [llength $cells] - 1 && [lindex $cells $i+1 0] - $high < $site_width} { incr crowded }
    }
  }
  check {$crowded == 0} "$padded_count cells with five or more signal pins keep a free site each side ($crowded sides short)"
} else {
  puts "note  padding is judged once the placement is legal"
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# The long edges' pins lie in the channel between the verifier histories
# of the two middle lanes.
set middle [expr {($lanes_expected + 1) / 2}]
set channel_low  [[dict get $verifier_boxes [expr {$middle - 1}]] xMax]
set channel_high [[dict get $verifier_boxes $middle] xMin]

set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set side ""
  foreach edge {north south west east} {
    foreach pattern [set ${edge}_ports] {
      if {[string match $pattern $name] && $side eq ""} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    lappend misplaced "$name (no side or no pin)"
    continue
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name (not placed)"
      continue
    }
    set box [$pin getBBox]
    switch $side {
      north { set on_edge [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $channel_low && [$box xMax] <= $channel_high}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $channel_low && [$box xMax] <= $channel_high}] }
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        set on_edge 0
      }
    }
    if {!$on_edge} {
      lappend misplaced "$name (not on the $side side)"
    }
  }
}
check {[llength $misplaced] == 0} "$count pins on their sides, up to $target_top_layer[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $unconnected] == 0} \
  "every supply pin on its net ([llength $unconnected] not[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 4] {, }]" : ""}])"

# Cells are legal only after detailed placement, so before it the grid is
# held to its own connectivity and to the macros' supply pins.
foreach net_name {VDD VSS} {
  if {$legal} {
    check {![catch {check_power_grid -net $net_name} message]} "$net_name grid reaches every cell and macro"
  } else {
    check {![catch {check_power_grid -net $net_name -floorplanning} message]} "$net_name grid is connected and reaches every macro"
  }
}

set chip_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr chip_layer
      }
    }
  }
}
check {$chip_layer == 0} "no wire on TopMetal2, the chip's layer"

if {$failures} {
  puts "check_floorplan $mode: $failures failed"
  exit 1
}
puts "check_floorplan $mode: all passed"
