# ============================================================
# drc_repair.tcl
# Nets around routing violations routed again
# ============================================================

# A session of its own after a repair stage's detailed routing, which
# routes only the nets that the repair touched and keeps every other
# wire. In L2 that left 8 Metal2 spacing faults and shorts in lane 1's
# verifier that 60 rounds could not clear. Every net with a pin near a
# marker or named in it loses its wires here and is routed again, the
# rest kept, in rounds of a widening window. The session fails if
# violations remain.
set database [file join $::env(RESULTS_DIR) $::env(LP_DRC_DB)]
set report   [file join $::env(REPORTS_DIR) $::env(LP_DRC_REPORT)]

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
          lappend nets [string map {\\ {}} $name]
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1 $nets]
      set nets {}
    } elseif {[regexp {violation type} $line]} {
      set nets {}
    }
  }
  close $file
  return $markers
}

if {![file isfile $report]} {
  utl::error FLW 960 "No routing report $report"
}
set markers [::drc_markers $report]
if {[llength $markers] == 0} {
  utl::info FLW 961 "No routing violations in $report"
  exit 0
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Rounds
# ------------------------------------------------------------

set round 0
foreach window {5 10 20} {
  incr round
  set chosen {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 names
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set chosen $name $net
      }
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

  # Only the chosen nets get guides, so the router keeps every other wire.
  set saved_guides {}
  foreach net [$block getNets] {
    if {[dict exists $chosen [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      grt::add_net_to_route $net
      continue
    }
    foreach guide [$net getGuides] {
      lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                              [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }
  utl::info FLW 962 "Round $round: [llength $markers] markers, [dict size $chosen] nets within $window um routed again"

  set round_report [file join $::env(REPORTS_DIR) [file rootname $::env(LP_DRC_REPORT)]_repair_$round.rpt]
  global_route
  detailed_route -verbose 1 -output_drc $round_report

  foreach guide $saved_guides {
    lassign $guide net layer via_layer box congested on_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $on_term
    $restored setIsJumper $jumper
  }
  foreach net [dict values $chosen] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 963 "Net [$net getName] left without wires"
    }
  }

  set markers [::drc_markers $round_report]
  if {[llength $markers] == 0} break
}

if {[llength $markers] > 0} {
  utl::error FLW 964 "[llength $markers] routing violations remain after $round rounds"
}
utl::info FLW 965 "Routing violations cleared in $round rounds"
write_db $database
