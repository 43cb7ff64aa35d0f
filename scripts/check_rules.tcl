# ==============================================================
# check_rules.tcl
# Clock layers, cell padding and reserved Metal5 tracks
# ==============================================================

# Runs on the database already open, or on $ODB in a session of its
# own, which then exits with status 1 on any fault. A session of its
# own reads the slow corner's Liberty and $SDC (by default the
# constraints written beside the database).
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  if {![info exists ::env(ODB)]} {
    puts "check_rules: set ODB to the database to check"
    exit 1
  }
  read_db $::env(ODB)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set ::faults {}

proc fault {text} {
  lappend ::faults $text
}

# faults listed of each kind before the rest are counted
set ::listed 20
if {[info exists ::env(FAULT_LIMIT)] && [string is integer -strict $::env(FAULT_LIMIT)]} {
  set ::listed $::env(FAULT_LIMIT)
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Every shape of a routed wire as {kind layer top xlo ylo xhi yhi
# length}. A via gives its lower and upper routing layers, the union of
# its boxes, and then itself and its position. A segment gives its
# length along the centre line.
proc wire_shapes {wire} {
  set shapes  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer   NULL
  set last    {}
  set half    0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set half  [expr {[$layer getWidth] / 2}]
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      if {$last ne ""} {
        lassign $last last_x last_y
        lappend shapes [list wire $layer $layer \
                          [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
                          [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}] \
                          [expr {abs($x - $last_x) + abs($y - $last_y)}]]
      }
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $last x y
      set box [$via getBBox]
      lappend shapes [list via [$via getBottomLayer] [$via getTopLayer] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0 $via $x $y]
      set layer [$decoder getLayer]
      set half  [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The decoder hands the patch offsets to Tcl only through the raw
      # wire data, which follows the opcode in this order.
      set index [$decoder getJunctionId]
      lassign $last x y
      set offsets {}
      foreach step {0 1 2 3} {
        lappend offsets [$wire getData [expr {$index + $step}]]
      }
      lassign $offsets x1 y1 x2 y2
      lappend shapes [list rect $layer $layer \
                        [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] 0]
    }
  }
  rename $decoder ""
  return $shapes
}

# Every box of a special wire in the same form, vias broken into their
# layers.
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend shapes [list box $layer $layer \
                            [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] 0]
        }
      } else {
        lappend shapes [list box [$box getTechLayer] [$box getTechLayer] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [expr {max([$box getDX], [$box getDY])}]]
      }
    }
  }
  return $shapes
}

# ==============================================================
# Clock layers
# ==============================================================

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

if {$standalone} {
  if {[info exists ::env(LIB_FILES)]} {
    set libraries $::env(LIB_FILES)
  } elseif {![info exists ::env(FLOW_HOME)] || ![info exists ::env(PDK_ROOT)]} {
    set libraries {}
    fault "set LIB_FILES, or FLOW_HOME and PDK_ROOT, to find the Liberty views"
  } else {
    set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set macro_masters {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
      }
    }
    foreach master [lsort -unique $macro_masters] {
      lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
  }
  foreach library $libraries {
    if {![file exists $library]} {
      fault "Liberty view $library is missing"
      continue
    }
    read_liberty $library
  }

  if {[info exists ::env(SDC)]} {
    set constraints $::env(SDC)
  } else {
    set constraints [file rootname $::env(ODB)].sdc
  }
  if {[file exists $constraints]} {
    read_sdc $constraints
  } else {
    fault "no constraints at $constraints (set SDC)"
  }
}

# --------------------------------------------------------------
# Clock nets from the timing graph
# --------------------------------------------------------------

# Scope of the rule. A net carries a clock when its driver does. A buffer,
# inverter or delay cell that passes the clock on to a loaded net makes
# the net that drives it a tree net, and every tree net is checked. Flop,
# latch, clock-gate and macro clock pins are the last level, and a net
# that drives only these is a last-level net, free to use any layer.
# Buffers left with an open output by the tree builder are dummy loads
# and count as sinks.
proc carries_clock {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set port [sta::sta_to_db_port [sta::sta_pin_to_port $source]]
      set net  [get_nets -quiet [[$port getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects $source]
    }
    if {$net eq "" || $net eq "NULL"} {
      fault "clock [get_name $clock] source [get_full_name $source] drives no net"
    } else {
      lappend pending $net
    }
  }
}
if {[llength [all_clocks]] == 0} {
  fault "no clocks are defined"
}

set tree_nets   {}
set leaf_count  0
set sink_count  0
set data_count  0
set dummy_count 0
while {[llength $pending] > 0} {
  set net     [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name    [get_full_name $net]
  if {[info exists seen($name)]} continue
  set seen($name) 1

  set tree 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell   [get_cells -of_objects $load]
    set passes 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      if {![carries_clock $output]} continue
      set next [get_nets -quiet -of_objects $output]
      if {$next eq "" || $next eq "NULL"} continue
      if {[llength [get_pins -quiet -of_objects $next -filter "direction==input"]] == 0} continue
      set passes 1
      lappend pending $next
    }
    if {[get_property $load is_register_clock] || [get_property $cell is_clock_gate]
        || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      incr sink_count
    } elseif {$passes} {
      incr tree
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr dummy_count
    } else {
      incr data_count
    }
  }
  if {$tree > 0} {
    lappend tree_nets $net
  } else {
    incr leaf_count
  }
}

# --------------------------------------------------------------
# Routed layers of tree nets
# --------------------------------------------------------------

# Pin access is every Metal1 to Metal3 piece and every via below Metal4
# that lies wholly inside one of the net's own pin boxes grown by
# access_reach on each side. That is room for a via stack moved to the
# nearest free tracks above the pin, and no more.
set access_reach [ord::microns_to_dbu 1.0]
set bucket       [ord::microns_to_dbu 10.0]
set metal4       [$tech findLayer Metal4]
set metal5       [$tech findLayer Metal5]
set allowed      [list $metal4 $metal5]
set lowest       [$metal4 getRoutingLevel]

set checked    0
set unrouted   0
set offending  0
foreach net $tree_nets {
  set db_net [sta::sta_to_db_net $net]
  set name   [$db_net getName]
  set wire   [$db_net getWire]
  set shapes [special_shapes $db_net]
  if {$wire ne "NULL"} {
    set shapes [concat $shapes [wire_shapes $wire]]
  }
  if {[llength $shapes] == 0} {
    incr unrouted
    if {$unrouted <= $::listed} {
      fault "clock net $name has no routing"
    }
    continue
  }
  incr checked

  array unset windows
  set pin_boxes {}
  foreach iterm [$db_net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  foreach bterm [$db_net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  foreach box $pin_boxes {
    set xlo [expr {[$box xMin] - $access_reach}]
    set ylo [expr {[$box yMin] - $access_reach}]
    set xhi [expr {[$box xMax] + $access_reach}]
    set yhi [expr {[$box yMax] + $access_reach}]
    for {set i [expr {$xlo / $bucket}]} {$i <= $xhi / $bucket} {incr i} {
      for {set j [expr {$ylo / $bucket}]} {$j <= $yhi / $bucket} {incr j} {
        lappend windows($i,$j) [list $xlo $ylo $xhi $yhi]
      }
    }
  }

  array unset off_length
  array unset off_count
  foreach shape $shapes {
    lassign $shape kind bottom top xlo ylo xhi yhi length
    if {$bottom in $allowed && $top in $allowed} continue
    set access 0
    if {[$top getRoutingLevel] <= $lowest} {
      set key "[expr {$xlo / $bucket}],[expr {$ylo / $bucket}]"
      if {[info exists windows($key)]} {
        foreach window $windows($key) {
          lassign $window wxlo wylo wxhi wyhi
          if {$xlo >= $wxlo && $ylo >= $wylo && $xhi <= $wxhi && $yhi <= $wyhi} {
            set access 1
            break
          }
        }
      }
    }
    if {$access} continue
    if {$kind eq "via"} {
      set label "[$bottom getName]-[$top getName] via"
    } else {
      set label [$bottom getName]
    }
    if {![info exists off_length($label)]} {
      set off_length($label) 0
      set off_count($label) 0
    }
    incr off_length($label) $length
    incr off_count($label)
  }
  if {[array size off_length] > 0} {
    incr offending
    if {$offending <= $::listed} {
      set parts {}
      foreach label [lsort [array names off_length]] {
        if {[string match "* via" $label]} {
          lappend parts "$off_count($label) $label"
        } else {
          lappend parts "$label [microns $off_length($label)] um in $off_count($label) [expr {$off_count($label) == 1 ? "piece" : "pieces"}]"
        }
      }
      fault "clock net $name leaves Metal4 and Metal5 away from its pins: [join $parts {, }]"
    }
  }
}
if {$unrouted > $::listed} {
  fault "[expr {$unrouted - $::listed}] more clock nets without routing"
}
if {$offending > $::listed} {
  fault "[expr {$offending - $::listed}] more clock nets off Metal4 and Metal5"
}
if {[llength $tree_nets] == 0 && [llength [all_clocks]] > 0} {
  fault "no clock net above the last level was found"
}
puts "check_rules: clock layers: [expr {[llength $tree_nets] + $leaf_count}] clock nets, $leaf_count last-level, [llength $tree_nets] above the last level, $checked routed and checked, $offending off Metal4 and Metal5 ($sink_count sink pins, $dummy_count dummy loads, $data_count non-clock loads)"

# ==============================================================
# Padding
# ==============================================================

# Masters with five or more signal pins are padded, found in the loaded
# views as the flow finds them. Fill and decap cells (class CORE SPACER)
# hold no logic, so they count as free sites. A cell at the end of its
# row has no free site on that side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      set is_padded([$master getName]) 1
      lappend padded [$master getName]
    }
  }
}
if {[llength $padded] == 0} {
  fault "no cell master has five or more signal pins"
}

set rows [$block getRows]
if {[llength $rows] == 0} {
  fault "the database has no rows"
} else {
  set site [[[lindex $rows 0] getSite] getWidth]
}
foreach row $rows {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}

set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
if {$unplaced > 0} {
  fault "$unplaced core cells are not placed"
}

set padded_count 0
set unpadded     0
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] xlo xhi inst
    if {![info exists is_padded([[$inst getMaster] getName])]} continue
    incr padded_count

    set span ""
    if {[info exists row_spans($y)]} {
      foreach candidate $row_spans($y) {
        lassign $candidate span_lo span_hi
        if {$xlo >= $span_lo && $xhi <= $span_hi} {
          set span $candidate
          break
        }
      }
    }
    if {$span eq ""} {
      set left_free 0
      set right_free 0
    } else {
      set left_limit  [expr {[lindex $span 0]}]
      set right_limit [expr {[lindex $span 1]}]
      if {$i > 0} {
        set left_limit [expr {max($left_limit, [lindex $cells $i-1 1])}]
      }
      if {$i < $count - 1} {
        set right_limit [expr {min($right_limit, [lindex $cells $i+1 0])}]
      }
      set left_free  [expr {($xlo - $left_limit) / $site}]
      set right_free [expr {($right_limit - $xhi) / $site}]
    }
    if {$left_free < 1 || $right_free < 1} {
      incr unpadded
      if {$unpadded <= $::listed} {
        set sides {}
        if {$left_free < 1}  { lappend sides left }
        if {$right_free < 1} { lappend sides right }
        fault "[$inst getName] ([[$inst getMaster] getName]) at ([microns $xlo], [microns $y]) has no free site on its [join $sides { and }]"
      }
    }
  }
}
if {$unpadded > $::listed} {
  fault "[expr {$unpadded - $::listed}] more padded cells without a free site beside them"
}
if {$padded_count == 0} {
  fault "no placed cell needs padding"
}
puts "check_rules: padding: [llength $padded] padded masters, $padded_count placed cells checked, $unpadded without a free site on each side"

# ==============================================================
# Reserved Metal5 tracks
# ==============================================================

# Metal5 track k lies at y = k * 0.42 um from the die origin, and the
# tracks with k mod 4 = 2 are kept for the chip's routing. A shape that
# overlaps such a track, or comes closer than the layer's spacing to a
# minimum-width wire on it, blocks it.
set reserved_pitch  [ord::microns_to_dbu 0.42]
set reserved_period 4
set reserved_phase  2
set half_width      [expr {[$metal5 getWidth] / 2}]
set period          [expr {$reserved_period * $reserved_pitch}]
set origin          [expr {[$die yMin] + $reserved_phase * $reserved_pitch}]

set track_grid [$block findTrackGrid $metal5]
if {$track_grid eq "NULL" || [$track_grid getNumGridPatternsY] == 0} {
  fault "the database has no Metal5 tracks"
} else {
  lassign [$track_grid getGridPatternY 0] grid_origin - grid_pitch
  if {$grid_pitch != $reserved_pitch || ($grid_origin - [$die yMin]) % $reserved_pitch != 0} {
    fault "Metal5 tracks start at [microns $grid_origin] with pitch [microns $grid_pitch], off the 0.42 um grid from the die origin"
  }
}

set reserved_tracks {}
for {set y $origin} {$y + $half_width <= [$die yMax]} {incr y $period} {
  lappend reserved_tracks $y
}

# --------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------

set metal5_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5} {
    lappend metal5_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set open_tracks {}
foreach y $reserved_tracks {
  set spans {}
  foreach obstruction $metal5_obstructions {
    lassign $obstruction xlo ylo xhi yhi
    if {$ylo <= $y - $half_width && $yhi >= $y + $half_width} {
      lappend spans [list $xlo $xhi]
    }
  }
  set reach [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span xlo xhi
    if {$xlo > $reach} break
    set reach [expr {max($reach, $xhi)}]
  }
  if {$reach < [$die xMax]} {
    lappend open_tracks [list $y $reach]
  }
}
foreach track [lrange $open_tracks 0 $::listed-1] {
  lassign $track y reach
  set k [expr {($y - [$die yMin]) / $reserved_pitch}]
  fault "reserved Metal5 track $k at y [microns $y] is not obstructed across the die (covered to x [microns $reach])"
}
if {[llength $open_tracks] > $::listed} {
  fault "[expr {[llength $open_tracks] - $::listed}] more reserved tracks without their obstruction"
}
if {[llength $open_tracks] == [llength $reserved_tracks] && [llength $reserved_tracks] > 0} {
  fault "no reserved track has its obstruction. The stock final report step deletes routing obstructions, and they must be restored before this check."
}

# --------------------------------------------------------------
# Metal5 shapes
# --------------------------------------------------------------

# Metal5 boxes of a via relative to its origin, kept per via
proc metal5_boxes {via} {
  global via_boxes metal5
  set name [$via getName]
  if {![info exists via_boxes($name)]} {
    set via_boxes($name) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend via_boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $via_boxes($name)
}

proc check_reserved {net_name xlo ylo xhi yhi} {
  global die period origin half_width metal5 blocked
  set width   [expr {max(min($xhi - $xlo, $yhi - $ylo), 2 * $half_width)}]
  set length  [expr {max($xhi - $xlo, $yhi - $ylo)}]
  set spacing [$metal5 findV55Spacing $width $length]
  set first   [expr {int(ceil(double($ylo - $half_width - $spacing - $origin) / $period))}]
  for {set n $first} {$origin + $n * $period - $half_width - $spacing < $yhi} {incr n} {
    if {$n < 0} continue
    set y [expr {$origin + $n * $period}]
    if {$y + $half_width > [$die yMax]} break
    if {$ylo < $y + $half_width + $spacing && $yhi > $y - $half_width - $spacing} {
      set how [expr {$ylo < $y + $half_width && $yhi > $y - $half_width ? "on" : "within spacing of"}]
      lappend blocked [list $net_name $how $y $xlo $ylo $xhi $yhi]
    }
  }
}

set blocked      {}
set metal5_count 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach shape [special_shapes $net] {
    lassign $shape kind layer - xlo ylo xhi yhi
    if {$layer ne $metal5} continue
    incr metal5_count
    check_reserved $name $xlo $ylo $xhi $yhi
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    lassign $shape kind bottom top xlo ylo xhi yhi - via x y
    if {$kind eq "via"} {
      if {$bottom ne $metal5 && $top ne $metal5} continue
      foreach box [metal5_boxes $via] {
        lassign $box bxlo bylo bxhi byhi
        incr metal5_count
        check_reserved $name [expr {$x + $bxlo}] [expr {$y + $bylo}] [expr {$x + $bxhi}] [expr {$y + $byhi}]
      }
    } elseif {$bottom eq $metal5} {
      incr metal5_count
      check_reserved $name $xlo $ylo $xhi $yhi
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $metal5} continue
  set box [$fill getRect]
  incr metal5_count
  check_reserved fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# at most three shapes of one net are listed
set shown 0
foreach item $blocked {
  lassign $item name how y xlo ylo xhi yhi
  if {[incr per_net($name)] > 3 || $shown >= $::listed} continue
  incr shown
  set k [expr {($y - [$die yMin]) / $reserved_pitch}]
  fault "$name Metal5 shape ([microns $xlo] [microns $ylo]) - ([microns $xhi] [microns $yhi]) lies $how reserved track $k at y [microns $y]"
}
if {[llength $blocked] > $shown} {
  fault "[expr {[llength $blocked] - $shown}] more Metal5 shapes on reserved tracks, [array size per_net] nets in all"
}
puts "check_rules: reserved tracks: [llength $reserved_tracks] tracks, [expr {[llength $reserved_tracks] - [llength $open_tracks]}] obstructed across the die, $metal5_count Metal5 shapes checked, [llength $blocked] on or beside a reserved track"

# ==============================================================
# Verdict
# ==============================================================

foreach text $::faults {
  puts "check_rules: FAULT $text"
}
if {[llength $::faults] > 0} {
  if {$standalone} {
    exit 1
  }
  error "check_rules: [llength $::faults] faults"
}
puts "check_rules: PASS"
