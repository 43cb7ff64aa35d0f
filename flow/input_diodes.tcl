# ============================================================
# input_diodes.tcl
# Diodes beside the inputs of the history macros and of the block
# ============================================================

# An input of a hardened block hides wire and gates that the router of
# the level above sees only as LEF figures, or not at all, and the kit's
# antenna rules count them with the wire outside. Both kinds of input get
# a diode of their own, so that the ratio holds whatever the route:
#
# - Each input pin of every history macro. The macro's own wire reaches
#   41% of the Metal ratio limit behind some pins (ANTENNAMAXAREACAR of
#   the macro's LEF). The diode stands in line with the pin, just past the
#   macro's keep-out, where the router joins it to the pin on a short stub
#   below the layers that carry the net's long wires.
# - Each input port of the block, which the chip's wire joins on the far
#   side of the block edge: one diode at the port's pin, and one beside
#   each cell input that the port's net drives, for the block's own wire
#   between them.
#
# The tree is built by then, so a diode on a clock net is a load of that
# net and not a sink of the tree builder. Legalization keeps the padding
# of flow/padding.tcl, which the caller has set.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set diode      [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  utl::error FLW 950 "The diode cell sg13g2_antennanp is not loaded."
}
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

# A diode on the net, with its lower left corner near (x, y) inside the
# core, on a site and a row; legalization moves it to a free site. The
# flow sources this file inside a procedure, so the procedure reads its
# settings from the global array.
array set ::input_diode [list block $block core $core diode $diode \
  site_width $site_width row_height $row_height]
set ::diodes {}
proc add_diode {kind net x y target} {
  foreach key {block core diode site_width row_height} {
    set $key $::input_diode($key)
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]
  set name "${kind}_diode_[llength $::diodes]"
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  lappend ::diodes [list $kind $name $target]
}

# ------------------------------------------------------------
# History macro inputs
# ------------------------------------------------------------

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
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode getWidth] / 2}]
    # The pins sit on the long edge that faces the centre band.
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
      set y [expr {[$keepout yMin] - $row_height}]
    } else {
      set y [$keepout yMax]
    }
    add_diode macro $net $x $y $iterm
  }
}

# ------------------------------------------------------------
# Block input ports
# ------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 955 "Input port [$bterm getName] has no net."
  }
  set pin [$bterm getBBox]
  add_diode port $net [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $bterm
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set box [$load getBBox]
    add_diode load $net [$box xMax] [$box yMin] $iterm
  }
}

set counts [dict create macro 0 port 0 load 0]
foreach entry $::diodes {
  dict incr counts [lindex $entry 0]
}
utl::info FLW 952 "Placed [dict get $counts macro] diodes beside the history macro inputs,\
  [dict get $counts port] beside the input ports and [dict get $counts load] beside the cells those ports drive."

# ------------------------------------------------------------
# Legalization
# ------------------------------------------------------------

source $::env(FLOW_DIR)/supplies.tcl
detailed_placement
check_placement

# Farthest diode from its pin after legalization, for the run record;
# scripts/check_input_diodes.tcl judges the final database.
proc gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}
set worst [dict create macro 0 port 0 load 0]
foreach entry $::diodes {
  lassign $entry kind name target
  set distance [gap [$target getBBox] [[$block findInst $name] getBBox]]
  if {$distance > [dict get $worst $kind]} {
    dict set worst $kind $distance
  }
}
utl::info FLW 953 [format "Farthest diode after legalization: %.2f um from a macro pin, %.2f um from a port pin,\
  %.2f um from a port's load pin." \
  [expr {double([dict get $worst macro]) / $dbu}] [expr {double([dict get $worst port]) / $dbu}] \
  [expr {double([dict get $worst load]) / $dbu}]]
