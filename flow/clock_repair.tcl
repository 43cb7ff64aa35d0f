# ============================================================
# clock_repair.tcl
# Tree nets that routing moved off Metal4 and Metal5
# ============================================================

# A session of its own after the antenna and electrical repairs, and
# again after the timing repair. Their detailed routing rips up a few
# tree nets where it clears violations, and route them again with Metal2
# and Metal3 in reach. Those nets lose their wires here and are routed
# once more alone on Metal4 and Metal5. CLOCK_REPAIR_IN and
# CLOCK_REPAIR_OUT name the databases in RESULTS_DIR and
# CLOCK_REPAIR_REPORT the router's report in REPORTS_DIR; unset, they are
# those of the first pass.
set repair_in     5_4_eco.odb
set repair_out    5_route.odb
set repair_report 5_route_clock_repair_drc.rpt
foreach {name variable} {CLOCK_REPAIR_IN repair_in CLOCK_REPAIR_OUT repair_out CLOCK_REPAIR_REPORT repair_report} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
read_db $::env(RESULTS_DIR)/$repair_in
set block [ord::get_db_block]
source $::env(FLOW_DIR)/tree_nets.tcl

# ------------------------------------------------------------
# Tree nets off the clock layers
# ------------------------------------------------------------

# A Metal2 or Metal3 segment counts unless it lies within 1 um of one of
# the net's own pins, as the clock layer rule has it.
set reach [ord::microns_to_dbu 1.0]

proc ::within_pins {xlo ylo xhi yhi windows} {
  foreach window $windows {
    lassign $window wxlo wylo wxhi wyhi
    if {$xlo >= $wxlo && $ylo >= $wylo && $xhi <= $wxhi && $yhi <= $wyhi} {
      return 1
    }
  }
  return 0
}

set offending {}
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  set off   0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      if {$last ne "" && $layer in {Metal2 Metal3}} {
        lassign $last last_x last_y
        if {![::within_pins [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                [expr {max($x, $last_x)}] [expr {max($y, $last_y)}] $windows]} {
          set off 1
        }
      }
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  if {$off} {
    lappend offending $net
  }
}
utl::info FLW 942 "Clock repair: [llength $offending] of [llength $tree_nets] tree nets off Metal4 and Metal5."

# ------------------------------------------------------------
# Second clock pass
# ------------------------------------------------------------

# Only the offending nets keep their guides, so the router routes them
# alone, and every other net keeps its wires as they are.
if {[llength $offending] > 0} {
  foreach net $offending {
    set repair([$net getName]) 1
    odb::dbWire_destroy [$net getWire]
  }
  set saved_guides {}
  foreach net [$block getNets] {
    if {[info exists repair([$net getName])]} continue
    foreach guide [$net getGuides] {
      lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                              [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }

  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/$repair_report

  foreach guide $saved_guides {
    lassign $guide net layer via_layer box congested on_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $on_term
    $restored setIsJumper $jumper
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

  set unrouted 0
  foreach net $offending {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    utl::error FLW 943 "Clock repair left $unrouted tree nets without wires."
  }
}

write_db $::env(RESULTS_DIR)/$repair_out
