# ============================================================
# eco_timing.tcl
# Setup and hold repair on the extracted wires of the routed database
# ============================================================

# A session of its own on the routed database, after the clock repair.
# The flow's timing repair runs at global routing on estimated wires,
# and left one endpoint at -0.001 ns in run L2. Sign-off of that database
# read -0.555 ns at the slow corner (82 endpoints, in the lanes' tape
# buffer select fanout into the verifier and parser) and -0.002 ns of
# hold at the fast corner: the same wires read at 1.12 times their
# extracted capacitance add about 0.4 ns on paths whose weak gates drive
# long nets. This stage repairs setup at the slow corner and hold at
# the fast one on the extraction scaled to those factors
# (flow/lp/extract_corners.tcl), lets only new and resized cells move,
# and routes only their nets again. The clock tree is left as it is.
set database [file join $::env(RESULTS_DIR) $::env(LP_TIMING_DB)]
read_db $database
set block [ord::get_db_block]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_sdc $::env(LP_TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# the platform's list: clock gates, the bus holder and a flop that the
# flow does not use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The extracted wires only: on a routed database the resizer takes them
# as its source, and an estimate beside them stops it (EST-0104). Setup
# is repaired by sizing and pin swaps only, which keep every net and its
# extracted wires. The global router's incremental mode is opened first,
# since every changed connection reports to it (it crashes otherwise).
# Hold buffers are new
# nets without extracted wires until they are routed, which the margin
# covers, and sign-off reads the result again.
read_spef -corner slow [file join $::env(RESULTS_DIR) 5_5_slow.spef]
read_spef -corner fast [file join $::env(RESULTS_DIR) 5_5_fast.spef]

proc ::slacks {when} {
  utl::info FLW 970 "$when:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
::slacks "Before the timing repair"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# The repair leaves the clock network alone, so the tree and its
# balance stay as they were judged before routing.
# Margins: 0.08 ns of setup for the extraction's spread against
# sign-off's (the via resistances, the SPEF reduction), and 0.05 ns of
# hold, since 0.03 ns at global routing left nothing at sign-off.
remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 0.08 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# A hold buffer on a macro or port net can leave a pin on a new net
# without its diode, which then goes in among the changed cells.
source $::env(FLOW_DIR)/input_diodes.tcl
set diodes [add_input_diodes]
::slacks "After the timing repair (changed nets estimated)"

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
utl::info FLW 971 "Timing repair: [llength $changed] cells added or resized."

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------

# The global router routes the nets whose pins changed or moved, which
# its incremental mode has kept since the repair began. Their wires are
# destroyed first. While the detailed router runs, only those nets hold
# guides, so it routes them alone and keeps every other wire, as in the
# electrical repair. Routing faults that remain are cleared by
# flow/lp/drc_repair.tcl in the sessions after this one.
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
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Leaving the incremental mode, the global router destroys the wires of
  # the nets that it routed again around the changes, beyond the changed
  # nets: in run L4, 35 nets of unchanged cells were left with guides and
  # no wires, and so open, since the detailed router was given only the
  # changed nets. Every signal net without wires is routed here too.
  set unwired 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]
        || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
      incr unwired
    }
  }
  utl::info FLW 972 "Timing repair: [dict size $touched] nets routed again, $unwired of them left without wires by the global router."

  set saved_guides {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    foreach guide [$net getGuides] {
      lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                              [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }
  # A resized cell can land on another net's kept wire, which this
  # router may not move: in a scratch run on L3's database 46 faults
  # stood through 16 of its 64 rounds (50 minutes). The rounds are
  # therefore cut at 10, and flow/lp/drc_repair.tcl routes the nets of
  # each fault, the kept one too, again in the sessions after this one.
  detailed_route -verbose 1 -droute_end_iter 10 -output_drc [file join $::env(REPORTS_DIR) $::env(LP_TIMING_REPORT)]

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
      utl::error FLW 973 "Timing repair left net [$net getName] without wires."
    }
  }
  check_antennas -report_file [file join $::env(REPORTS_DIR) timing_antennas.log]
} else {
  global_route -end_incremental
  close [open [file join $::env(REPORTS_DIR) $::env(LP_TIMING_REPORT)] w]
}

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

write_db $database
