# ============================================================
# global_place.tcl
# Scan chains, port buffers and supplies after global placement
# ============================================================

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/scan.tcl

# ------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------

# The global placer pulls a port buffer to its flop, however far that is
# from the pin, and then drives the long wire to the pin itself. Each port
# buffer therefore moves to the free sites nearest its pin, which puts the
# long wire inside, where repair_design can buffer it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A port buffer is the one buffer on a port's net. Besides those of
# buffer_ports and the scan ports, the timing-driven placer may have put
# a repair buffer there.
set buffers {}
set is_buffer [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst   [[lindex [$net getITerms] 0] getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $is_buffer $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set is_buffer $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  if {![dict get $is_buffer $master]} continue
  set box [$bterm getBBox]
  lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $inst [$bterm getName]]
}
if {[llength $buffers] == 0} {
  utl::error FLW 915 "No port buffers found"
}

# Free spans of each row, between hard blockages (the macro keep-outs)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {![$blockage isSoft] && [$blocked yMin] < [$box yMax] && [$blocked yMax] > [$box yMin]} {
      lappend taken [list [$blocked xMin] [$blocked xMax]]
    }
  }
  lappend rows [list [$row getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  set occupied([llength $rows]) $taken
}

# nearest free sites, pins in order along each edge
set farthest      0
set farthest_port ""
foreach buffer [lsort -integer -index 1 [lsort -integer -index 0 $buffers]] {
  lassign $buffer pin_x pin_y inst port
  set width [[$inst getMaster] getWidth]
  set best ""
  set index 0
  foreach row $rows {
    incr index
    lassign $row orient row_x0 row_y0 row_x1 row_y1 site
    set centre_y [expr {($row_y0 + $row_y1) / 2}]
    if {$best ne "" && abs($centre_y - $pin_y) >= [lindex $best 0]} continue

    # gaps between the spans already taken in this row
    set low $row_x0
    foreach span [concat [lsort -integer -index 0 $occupied($index)] [list [list $row_x1 $row_x1]]] {
      lassign $span taken_x0 taken_x1
      set gap_x0 [expr {$row_x0 + (max($low, $row_x0) - $row_x0 + $site - 1) / $site * $site}]
      set gap_x1 [expr {$row_x0 + (min($taken_x0, $row_x1) - $width - $row_x0) / $site * $site}]
      set low [expr {max($low, $taken_x1)}]
      if {$gap_x1 < $gap_x0} continue
      set x [expr {$row_x0 + (($pin_x - $width / 2) - $row_x0) / $site * $site}]
      set x [expr {min(max($x, $gap_x0), $gap_x1)}]
      set cost [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x $row_y0 $orient]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 916 "No free site for the buffer [$inst getName] of port $port"
  }
  lassign $best cost index x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend occupied($index) [list $x [expr {$x + $width}]]
  if {$cost > $farthest} {
    set farthest $cost
    set farthest_port $port
  }
}
utl::info FLW 917 "[llength $buffers] port buffers placed at their pins, the farthest\
  [format %.2f [expr {double($farthest) / $dbu}]] um from $farthest_port"

source $flow_dir/supplies.tcl
