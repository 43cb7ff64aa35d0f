# ============================================================
# eco_antenna.tcl
# Antenna repair on the routed database
# ============================================================

# Decap and fill take every free site before detailed routing, so the
# nets that still break the antenna rule after it get their diodes here.
# The rows are emptied, the diodes placed and only the touched nets
# routed again, and the fill step puts decap and fill back in. Every
# other cell is locked while the diodes are legalized, since the router
# keeps the wires of a cell that legalization moves where they were,
# which leaves its pins open.
set violations [check_antennas]
utl::info FLW 940 "Antenna violations after detailed routing: $violations nets."

if {$violations > 0} {
  remove_fillers
  source $::env(FLOW_DIR)/padding.tcl

  set round 0
  while {$violations > 0 && $round < 3} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    repair_antennas
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
        utl::error FLW 997 "Antenna repair moved [$inst getName], whose wires would stay behind."
      }
    }
    source $::env(FLOW_DIR)/supplies.tcl
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    set violations [check_antennas]
    incr round
    utl::info FLW 941 "Antenna violations after repair round $round: $violations nets."
  }

  # The fill step that follows places decap and fill again. A second
  # filler_placement in this session would not see the first one's cells.
  set ::env(FILL_CELLS) {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
}
