# ============================================================
# eco_electrical.tcl
# Slew and capacitance repair on extracted wires
# ============================================================

# A session of its own on the antenna-repaired database. The flow's
# repairs judge estimated wires, and sign-off found one macro input 2%
# over its slew limit on extracted wires in run R3. This stage reads the
# routed wires' extraction, repairs slew and capacitance against them,
# and lets only the new and resized cells move.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram_lib}_slow_1p08V_125C.lib
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------

# Sign-off takes the slow corner's wires at 1.12 times the rules'
# nominal capacitance, which the 15% margins below cover.
read_spef $::env(RESULTS_DIR)/5_3_fillcell.spef

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

remove_fillers
repair_design -verbose -slew_margin 15 -cap_margin 15

# A buffer on a macro or port net can leave a pin on a new net without
# its diode, which then goes in among the changed cells.
source $::env(FLOW_DIR)/input_diodes.tcl
set diodes [add_input_diodes]

# Unchanged cells are locked, so only new and resized cells move.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 950 "Electrical repair: [llength $changed] cells added or resized."

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------

# The changed nets get new guides of their own, and every other net's
# guides are set aside, so the router routes only them and keeps every
# other wire.
if {[llength $changed] > 0} {
  source $::env(FLOW_DIR)/padding.tcl
  detailed_placement
  report_input_diodes $diodes
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }

  set saved_guides {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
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
  utl::info FLW 951 "Electrical repair: [dict size $touched] nets routed again."

  global_route
  detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt

  foreach guide $saved_guides {
    lassign $guide net layer via_layer box congested on_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $on_term
    $restored setIsJumper $jumper
  }
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 952 "Electrical repair left net [$net getName] without wires."
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

write_db $::env(RESULTS_DIR)/5_4_eco.odb
