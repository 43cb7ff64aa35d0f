# ============================================================
# slots.tcl
# Lane cells into their own slot
# ============================================================

# The global placer spreads about a tenth of each lane's cells into the
# next slot. Its regions cannot hold them, since it counts every fixed
# cell of the core against each region, and the detailed placer stops on
# regions here. Each lane's cells are therefore drawn into their slot
# ahead of legalization. On a side where a lane spills over, its cells
# beyond a line a margin inside the slot's edge are spread, in their
# order and at even density, between that line and the edge. Shared
# cells stay where they are.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set inset  [expr {15 * $dbu}]
set margin [expr {round($::env(LP_SLOT_MARGIN) * $dbu)}]

set lanes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} continue
  if {[regexp {^lane_slot\\\[(\d+)\\\]\.lane_unit/} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
if {[dict size $lanes] == 0} {
  utl::error FLW 940 "No lane cells found"
}
set slot_width [expr {[$core dx] / [dict size $lanes]}]

proc ::spread_side {insts line edge} {
  set area 0
  set order {}
  foreach inst $insts {
    set master [$inst getMaster]
    set size   [expr {[$master getWidth] * [$master getHeight]}]
    lappend order [list [lindex [$inst getLocation] 0] $size $inst]
    incr area $size
  }
  set done 0
  set order [lsort -real -index 0 [expr {$edge > $line ? "-increasing" : "-decreasing"}] $order]
  foreach entry $order {
    lassign $entry x size inst
    set width [[$inst getMaster] getWidth]
    set at [expr {$line + ($edge - $line) * ($done + $size / 2.0) / $area}]
    $inst setLocation [expr {round($at) - $width / 2}] [lindex [$inst getLocation] 1]
    incr done $size
  }
}

set moved 0
dict for {lane insts} $lanes {
  set x_low  [expr {[$core xMin] + $lane * $slot_width + $inset}]
  set x_high [expr {[$core xMin] + ($lane + 1) * $slot_width - $inset}]
  set west   {}
  set east   {}
  set spill_west 0
  set spill_east 0
  foreach inst $insts {
    set centre [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
    if {$centre < $x_low + $margin} {
      lappend west $inst
      if {$centre < $x_low} {
        incr spill_west
      }
    } elseif {$centre > $x_high - $margin} {
      lappend east $inst
      if {$centre > $x_high} {
        incr spill_east
      }
    }
  }
  if {$spill_west > 0} {
    ::spread_side $west [expr {$x_low + $margin}] $x_low
    incr moved [llength $west]
  }
  if {$spill_east > 0} {
    ::spread_side $east [expr {$x_high - $margin}] $x_high
    incr moved [llength $east]
  }
  utl::info FLW 945 "Lane $lane: $spill_west cells west and $spill_east east of the slot"
}
utl::info FLW 946 "Lane cells spread inside their slot's edges: $moved"
