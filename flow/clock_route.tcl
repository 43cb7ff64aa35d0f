# ============================================================
# clock_route.tcl
# Decap, fill and the clock tree nets before detailed routing
# ============================================================

# A session of its own between global and detailed routing. The flow's
# detailed routing, run as a second detailed_route in the session of the
# clock pass, went 25 times slower than usual, so it starts afresh from
# the database written here.
read_db $::env(RESULTS_DIR)/5_1_1_grt_global.odb
set block [ord::get_db_block]

# ------------------------------------------------------------
# Decap and fill
# ------------------------------------------------------------

# The rows are filled before routing, decap first, so that the router
# sees the decap cells' Metal1. Antenna repair therefore ends at global
# routing, where diodes still find room.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

# ------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------

# A tree net drives a buffer, inverter or delay cell that passes the
# clock on to a loaded net. Nets that drive only flops, latches, clock
# gates, macros and open dummy loads are the last level, and stay with
# the signal nets.
proc ::drives_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set pending {}
foreach port {clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set tree_nets {}
while {[llength $pending] > 0} {
  set net     [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1

  set tree 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    set repeater [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                        || [string match sg13g2_dlygate* $master]}]
    set gate [string match sg13g2_*lgcp* $master]
    if {!$repeater && !$gate} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || ![::drives_loads $output]} continue
      lappend pending [$output getNet]
      if {$repeater} {
        set tree 1
      }
    }
  }
  if {$tree} {
    lappend tree_nets $net
    set in_tree([$net getName]) 1
  }
}

# ------------------------------------------------------------
# Clock pass
# ------------------------------------------------------------

# The detailed router routes only nets that have guides, so the guides
# of every other net are set aside for this pass. With the layer range
# narrowed to Metal4 and Metal5, pin access climbs by stacked vias and
# no tree wire runs on Metal2 or Metal3.
set saved_guides {}
foreach net [$block getNets] {
  if {[info exists in_tree([$net getName])]} continue
  foreach guide [$net getGuides] {
    lappend saved_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
}
utl::info FLW 940 "Clock pass: [llength $tree_nets] tree nets, [llength $saved_guides] guides of other nets set aside."

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_clock_drc.rpt

set unrouted 0
foreach net $tree_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 941 "Clock pass left $unrouted tree nets without wires."
}

# ------------------------------------------------------------
# Signal layers again
# ------------------------------------------------------------

foreach guide $saved_guides {
  lassign $guide net layer via_layer box congested on_term jumper
  set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $restored setIsConnectedToTerm $on_term
  $restored setIsJumper $jumper
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

write_db $::env(RESULTS_DIR)/5_1_grt.odb
