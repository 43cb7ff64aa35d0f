# ============================================================
# ties.tcl
# Tie cells of the macros' pins beside those pins
# ============================================================

# The global placer leaves most tie cells that hold a macro's inputs on
# top of the macro. Moved off the keep-out to its nearest edge and then
# spread by the density passes (flow/lp/even.tcl), they ended 150 to 650
# um from their pins in run L3 (1.0: within 65 um), and one such Metal4
# wire broke the antenna rule at sign-off, since a tie cell's output is
# no diode. Each tie cell whose net reaches a macro is set here just
# outside the macro's keep-out, beside the mean of the macro pins on its
# net and on their side of the macro; legalization then spreads them
# along the macro's edge.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# each macro's keep-out: the hard placement blockage around it
proc ::tie_keepout {macro} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax]
        && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
      return $box
    }
  }
  utl::error FLW 977 "A macro at [$macro xMin] [$macro yMin] has no keep-out"
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[$inst isFixed]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] getType] eq "BLOCK"} {
        lappend pins $sink
      }
    }
  }
  if {[llength $pins] == 0} continue

  set sum_x 0
  set sum_y 0
  set below 0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    if {!$ok} {
      utl::error FLW 975 "Macro pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set macro [[$pin getInst] getBBox]
    if {$y < ([$macro yMin] + [$macro yMax]) / 2} {
      incr below
    }
  }
  set x [expr {$sum_x / [llength $pins]}]
  set keepout [::tie_keepout [[[lindex $pins 0] getInst] getBBox]]
  set box     [$inst getBBox]
  if {2 * $below >= [llength $pins]} {
    set y [expr {[$keepout yMin] - [$box getDY]}]
  } else {
    set y [expr {[$keepout yMax]}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$box getDX], $x - [$box getDX] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$box getDY], $y))}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 976 "Tie cells set beside their macro pins: $moved"

# ------------------------------------------------------------
# Diodes at the far ones
# ------------------------------------------------------------

# Where the rows beside a macro's pin edge are full, legalization takes
# a tie cell up to a few hundred um away again. After the last
# legalization, ::tie_diodes puts an antenna diode beside each macro pin
# whose tie cell ended more than LIMIT um (Manhattan) from it, so that
# the long wire is no longer the pin's alone.
proc ::tie_diodes {limit} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 978 "No antenna diode cell sg13g2_antennanp"
  }
  set added 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] getType] ne "BLOCK"} continue
        incr count
        lassign [$sink getAvgXY] ok x y
        if {abs($x - $cx) + abs($y - $cy) <= $limit * $dbu} continue
        set keepout [::tie_keepout [[$sink getInst] getBBox]]
        set macro   [[$sink getInst] getBBox]
        if {$y < ([$macro yMin] + [$macro yMax]) / 2} {
          set dy [expr {[$keepout yMin] - [$master getHeight]}]
        } else {
          set dy [$keepout yMax]
        }
        set diode [odb::dbInst_create $block $master "[$inst getName]_diode_$added"]
        $diode setLocation [expr {$x - [$master getWidth] / 2}] $dy
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
      }
    }
  }
  utl::info FLW 979 "Antenna diodes at macro pins more than $limit um from their tie cell: $added of $count"
}
