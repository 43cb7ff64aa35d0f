# ============================================================
# drc_repair.tcl
# Nets around routing violations routed again, one round a session
# ============================================================

# Runs after a repair stage's detailed routing, which routes only the
# nets that the repair touched and keeps every other wire. In L2 that
# left 8 Metal2 spacing faults and shorts in lane 1's verifier after
# the electrical repair, and 2 Metal4 faults in lane 3 after the clock
# repair, that the router's own 64 iterations could not clear.
#
# Each round is a session of its own: a third global route in one
# session aborted (GRT-0226). The Makefile calls the rounds in order.
# A round reads the markers that the previous round (or the stage)
# left, takes the nets named in each marker and every net with a pin
# on a cell within the round's window of it, destroys their wires and
# routes them again; every other wire is kept.
#
#   round 1: 5 um, each net on the guides it already has
#   round 2: 10 um, new guides from a global route of those nets
#   round 3: 20 um, new guides
#
# The global route takes 1.0's layer ranges and capacity adjustments
# (flow/global_route.tcl), so tree nets above the last level stay on
# Metal4 and Metal5. A round without markers writes an empty report and
# leaves the database as it is. The last round fails if any remain.
set database [file join $::env(RESULTS_DIR) $::env(LP_DRC_DB)]
set stage_report [file join $::env(REPORTS_DIR) $::env(LP_DRC_REPORT)]
set round $::env(LP_DRC_ROUND)
set windows {5 10 20}
set guides  {keep new new}
if {![string is integer -strict $round] || $round < 1 || $round > [llength $windows]} {
  utl::error FLW 966 "Round '$round' is not one of 1 to [llength $windows]"
}
set window [lindex $windows [expr {$round - 1}]]
set mode   [lindex $guides [expr {$round - 1}]]

proc ::round_report {round} {
  return [file join $::env(REPORTS_DIR) [file rootname $::env(LP_DRC_REPORT)]_repair_$round.rpt]
}
if {$round == 1} {
  set input $stage_report
} else {
  set input [::round_report [expr {$round - 1}]]
}
set output [::round_report $round]

# markers of a router report: the box and the nets of each
proc ::drc_markers {path} {
  set file [open $path]
  set markers {}
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1 $nets]
      set nets {}
    } elseif {[regexp {violation type} $line]} {
      set nets {}
    } elseif {[string trim $line] ne ""} {
      close $file
      utl::error FLW 967 "Unparsed line in $path: $line"
    }
  }
  close $file
  return $markers
}

if {![file isfile $input]} {
  utl::error FLW 960 "No routing report $input"
}
set markers [::drc_markers $input]
if {[llength $markers] == 0} {
  utl::info FLW 961 "Round $round: no routing violations in $input"
  close [open $output w]
  exit 0
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Nets of the round
# ------------------------------------------------------------

set chosen {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 names
  foreach name $names {
    # the report writes names as the database holds them, escapes and all
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 968 "Net $name of a marker is not in the database"
    }
    dict set chosen [$net getName] $net
  }
  set low_x  [expr {round(($x0 - $window) * $dbu)}]
  set low_y  [expr {round(($y0 - $window) * $dbu)}]
  set high_x [expr {round(($x1 + $window) * $dbu)}]
  set high_y [expr {round(($y1 + $window) * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} continue
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set chosen [$net getName] $net
    }
  }
}

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# Only the chosen nets hold guides while the router runs, so it routes
# them alone; the other nets' guides are put back afterwards.
set saved_guides {}
foreach net [$block getNets] {
  if {[dict exists $chosen [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$mode eq "new"} {
      $net clearGuides
      grt::add_net_to_route $net
    } elseif {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 969 "Net [$net getName] has no guides to route on"
    }
    continue
  }
  foreach guide [$net getGuides] {
    lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
}
utl::info FLW 962 "Round $round: [llength $markers] markers, [dict size $chosen] nets within $window um routed again on $mode guides"

if {$mode eq "new"} {
  source $::env(FLOW_DIR)/global_route.tcl
  global_route
}
detailed_route -verbose 1 -output_drc $output

foreach guide $saved_guides {
  lassign $guide net layer via_layer box congested on_term jumper
  set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $restored setIsConnectedToTerm $on_term
  $restored setIsJumper $jumper
}
# every signal net of two pins or more, not only the routed ones
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 963 "Net [$net getName] left without wires"
  }
}
write_db $database

set left [llength [::drc_markers $output]]
if {$left > 0 && $round == [llength $windows]} {
  utl::error FLW 964 "$left routing violations remain after $round rounds"
}
utl::info FLW 965 "Round $round: $left routing violations left"
