# ============================================================
# eco_legalize.tcl
# Legalization of the routed database after the timing repair
# ============================================================

# A session of its own on the database of the second timing pass. 1.0's
# electrical repair (flow/eco_electrical.tcl) locks every unchanged cell
# around its legalization and sets them free again only when it changed
# a cell. In run L5 it changed none, so every cell stayed locked, the
# cells that the timing repair then sized up were locked too, and its
# legalization left 18 of them on top of a neighbour (sign-off's
# placement check). Here every locked cell is set free, the legalizer
# moves only the cells that overlap or break the padding, and only the
# nets of moved cells are routed again, as the timing repair routes its
# own. The session fails if the placement is still not legal (DPL 33) or
# if a signal net is left without wires.
set database [file join $::env(RESULTS_DIR) $::env(LP_LEGALIZE_DB)]
set report   [file join $::env(REPORTS_DIR) $::env(LP_LEGALIZE_REPORT)]
read_db $database
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 983 "Legalization: $freed locked cells set free."

remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
utl::info FLW 980 "Legalization: [llength $moved] cells moved."

if {[llength $moved] > 0} {
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Nets that the global router left without wires when it left its
  # incremental mode are routed too (flow/lp/eco_timing.tcl).
  set unwired 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]
        || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
      incr unwired
    }
  }
  utl::info FLW 981 "Legalization: [dict size $touched] nets routed again, $unwired of them left without wires by the global router."

  set saved_guides {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    foreach guide [$net getGuides] {
      lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                              [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }
  detailed_route -verbose 1 -droute_end_iter 10 -output_drc $report

  foreach guide $saved_guides {
    lassign $guide net layer via_layer box congested on_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $on_term
    $restored setIsJumper $jumper
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 982 "Legalization left net [$net getName] without wires."
    }
  }
} else {
  global_route -end_incremental
  close [open $report w]
}

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

write_db $database
