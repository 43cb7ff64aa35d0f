# ============================================================
# sram_diodes.tcl
# A diode beside every history macro input
# ============================================================

# The kit's antenna rules count the macro's own wire and gates behind
# each input pin. That wire alone reaches 41% of the Metal ratio limit on
# some pins (ANTENNAMAXAREACAR of the macro's LEF), and the flow's
# antenna check and repair read the macro only through its LEF figures,
# so they leave inputs whose route climbs to Metal4 above the limit.
# Every input pin of every history macro therefore gets a diode of its
# own on its net, in line with the pin and just past the macro's
# keep-out, where the router joins it to the pin on a short stub below
# the layers that carry the net's long wires. The tree is built by then,
# so the diode on a macro clock pin is a load of the last-level net and
# not a sink of the tree builder.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 950 "The diode cell sg13g2_antennanp is not loaded."
}
set diode_pin  [$diode findMTerm A]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# The macro's keep-out is the hard blockage around it (flow/macros.tcl).
proc keepout_of {block inst} {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= [$box xMin] && [$blocked xMax] >= [$box xMax] &&
        [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]} {
      return $blocked
    }
  }
  utl::error FLW 954 "Macro [$inst getName] has no keep-out."
}

# Names go on in one count over all macros, in the database's order.
set placed 0
set report {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box     [$inst getBBox]
  set keepout [keepout_of $block $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 951 "Macro input [$inst getName]/[[$iterm getMTerm] getName] has no net."
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {$pin_x - [$diode getWidth] / 2}]
    set x [expr {$x - ($x - [[$block getCoreArea] xMin]) % $site_width}]
    # The pins sit on the long edge that faces the centre band.
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
      set y [expr {[$keepout yMin] - $row_height}]
    } else {
      set y [$keepout yMax]
    }
    set name "sram_diode_$placed"
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend report [list $name [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    incr placed
  }
}
utl::info FLW 952 "Placed $placed diodes beside the history macro inputs."

source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
check_placement

# Distance from each pin to its diode after legalization, for the run
# record. scripts/check_sram_diodes.tcl judges the final database.
set worst 0
foreach entry $report {
  lassign $entry name macro pin_name net_name
  set cell [$block findInst $name]
  set pin  [[[$block findInst $macro] findITerm $pin_name] getBBox]
  set cbox [$cell getBBox]
  set dx [expr {max(0, max([$pin xMin] - [$cbox xMax], [$cbox xMin] - [$pin xMax]))}]
  set dy [expr {max(0, max([$pin yMin] - [$cbox yMax], [$cbox yMin] - [$pin yMax]))}]
  set worst [expr {max($worst, $dx + $dy)}]
}
utl::info FLW 953 [format "Farthest diode after legalization: %.2f um from its pin." [expr {double($worst) / $dbu}]]
