# ============================================================
# even.tcl
# Cell density evened out inside each slot
# ============================================================

# Drawing a lane into its slot packs the cells that global placement
# left beyond the slot's edge into a band inside it. In lane 0's slot,
# which also holds the status unit, that band reached 85 to 97% cell
# density and global routing overflowed there. Each slot is therefore cut
# into stripes of rows and bins of 100 um, and in each run of open bins
# between macros the excess of an overfull bin passes on to its
# neighbours. The cells then move along x by the order-keeping map from
# the old spread to the new one, so that only the cells around a dense
# spot move, and none leaves its slot, its stripe or its run.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set limit  $::env(LP_SLOT_DENSITY)
set bin    [expr {round(100 * $dbu)}]
set rows_a_stripe 8
set slots  4
set slot_width [expr {[$core dx] / $slots}]

# ------------------------------------------------------------
# Stripes
# ------------------------------------------------------------

set row_box [[lindex [$block getRows] 0] getBBox]
set stripe_height [expr {$rows_a_stripe * [$row_box dy]}]
set stripes [expr {int(ceil([$core dy] / double($stripe_height)))}]
set bins    [expr {int(ceil($slot_width / double($bin)))}]

for {set slot 0} {$slot < $slots} {incr slot} {
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    for {set index 0} {$index < $bins} {incr index} {
      set slot_capacity($slot,$stripe,$index) 0.0
      set slot_used($slot,$stripe,$index) 0.0
    }
    set slot_cells($slot,$stripe) {}
  }
}

# Free row area by bin, less the fixed cells
proc ::even_add {name x_low x_high y_low y_high sign} {
  upvar 1 $name area
  global even_geometry
  lassign $even_geometry core_x core_y slot_width bin stripe_height slots stripes bins
  set y_mid [expr {($y_low + $y_high) / 2}]
  set stripe [expr {int(($y_mid - $core_y) / $stripe_height)}]
  if {$stripe < 0 || $stripe >= $stripes} return
  for {set slot [expr {max(0, int(($x_low - $core_x) / $slot_width))}]} \
      {$slot < $slots && $core_x + $slot * $slot_width < $x_high} {incr slot} {
    set slot_low [expr {$core_x + $slot * $slot_width}]
    for {set index [expr {max(0, int(($x_low - $slot_low) / $bin))}]} \
        {$index < $bins && $slot_low + $index * $bin < $x_high} {incr index} {
      set low  [expr {max($x_low, $slot_low + $index * $bin)}]
      set high [expr {min($x_high, $slot_low + min(($index + 1) * $bin, $slot_width))}]
      if {$high > $low} {
        set key "$slot,$stripe,$index"
        set area($key) [expr {$area($key) + $sign * double($high - $low) * ($y_high - $y_low)}]
      }
    }
  }
}
set ::even_geometry [list [$core xMin] [$core yMin] $slot_width $bin $stripe_height $slots $stripes $bins]

foreach row [$block getRows] {
  set box [$row getBBox]
  ::even_add slot_capacity [$box xMin] [$box xMax] [$box yMin] [$box yMax] 1
}

# ------------------------------------------------------------
# Movable cells
# ------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    ::even_add slot_capacity [$box xMin] [$box xMax] [$box yMin] [$box yMax] -1
    continue
  }
  set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  set slot   [expr {int(($x_mid - [$core xMin]) / $slot_width)}]
  set stripe [expr {int(($y_mid - [$core yMin]) / $stripe_height)}]
  if {$slot < 0 || $slot >= $slots || $stripe < 0 || $stripe >= $stripes} continue
  set index [expr {min($bins - 1, int(($x_mid - [$core xMin] - $slot * $slot_width) / $bin))}]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set slot_used($slot,$stripe,$index) [expr {$slot_used($slot,$stripe,$index) + $area}]
  lappend slot_cells($slot,$stripe) [list $x_mid $area $inst]
}

# ------------------------------------------------------------
# Order-keeping map
# ------------------------------------------------------------

# position at which a cumulative area is reached, for bin areas from x0
proc ::even_position {areas x0 bin quantile} {
  set sum 0.0
  set index 0
  foreach area $areas {
    if {$area > 0 && $sum + $area >= $quantile} {
      return [expr {$x0 + ($index + ($quantile - $sum) / $area) * $bin}]
    }
    set sum [expr {$sum + $area}]
    incr index
  }
  return [expr {$x0 + $index * $bin}]
}

set moved 0
set worst_before 0.0
set worst_after 0.0
set open_room [expr {0.25 * $bin * $stripe_height}]
for {set slot 0} {$slot < $slots} {incr slot} {
  set slot_low [expr {[$core xMin] + $slot * $slot_width}]
  set runs_changed 0
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {

    # Runs of open bins, since cells never pass a macro
    set runs {}
    set first -1
    for {set index 0} {$index <= $bins} {incr index} {
      set open [expr {$index < $bins && $slot_capacity($slot,$stripe,$index) >= $open_room}]
      if {$open && $first < 0} {
        set first $index
      } elseif {!$open && $first >= 0} {
        lappend runs [list $first [expr {$index - 1}]]
        set first -1
      }
    }

    foreach run $runs {
      lassign $run first last
      set present {}
      set rooms {}
      set total_used 0.0
      set total_room 0.0
      for {set index $first} {$index <= $last} {incr index} {
        set have $slot_used($slot,$stripe,$index)
        set room $slot_capacity($slot,$stripe,$index)
        lappend present $have
        lappend rooms $room
        set total_used [expr {$total_used + $have}]
        set total_room [expr {$total_room + $room}]
        set worst_before [expr {max($worst_before, $have / $room)}]
      }

      # A run that is full as a whole is left as it is.
      if {$total_used > $limit * $total_room} {
        foreach have $present room $rooms {
          set worst_after [expr {max($worst_after, $have / $room)}]
        }
        continue
      }

      # Overfull bins pass their excess on to their neighbours, towards
      # the ones with room, until every bin is at the limit.
      set count [llength $present]
      set target $present
      for {set round 0} {$round < 500} {incr round} {
        set over 0
        for {set index 0} {$index < $count} {incr index} {
          set excess [expr {[lindex $target $index] - $limit * [lindex $rooms $index]}]
          if {$excess <= 1.0} continue
          set over 1
          set west [expr {$index > 0 ? max(0.0, $limit * [lindex $rooms $index-1] - [lindex $target $index-1]) : -1}]
          set east [expr {$index < $count - 1 ? max(0.0, $limit * [lindex $rooms $index+1] - [lindex $target $index+1]) : -1}]
          if {$west < 0} {
            set share 0.0
          } elseif {$east < 0} {
            set share 1.0
          } elseif {$west + $east > 0} {
            set share [expr {$west / ($west + $east)}]
          } else {
            set share 0.5
          }
          lset target $index [expr {[lindex $target $index] - $excess}]
          if {$share > 0} {
            lset target $index-1 [expr {[lindex $target $index-1] + $share * $excess}]
          }
          if {$share < 1} {
            lset target $index+1 [expr {[lindex $target $index+1] + (1 - $share) * $excess}]
          }
        }
        if {!$over} break
      }
      set changed 0
      foreach want $target have $present room $rooms {
        if {abs($want - $have) > 1.0} {
          set changed 1
        }
        set worst_after [expr {max($worst_after, $want / $room)}]
      }
      if {!$changed} continue
      incr runs_changed

      # Each cell moves by the shift of its quantile, so that the order
      # and the small-scale spread that placement chose are kept.
      set run_low  [expr {$slot_low + $first * $bin}]
      set run_high [expr {min($slot_low + ($last + 1) * $bin, $slot_low + $slot_width)}]
      set done 0.0
      foreach member [lsort -real -index 0 $slot_cells($slot,$stripe)] {
        lassign $member x_mid area inst
        if {$x_mid < $run_low || $x_mid >= $slot_low + ($last + 1) * $bin} continue
        set quantile [expr {$done + $area / 2}]
        set done [expr {$done + $area}]
        set shift [expr {[::even_position $target $run_low $bin $quantile] \
                           - [::even_position $present $run_low $bin $quantile]}]
        set width [[$inst getMaster] getWidth]
        set x [expr {round($x_mid + $shift) - $width / 2}]
        set x [expr {max($run_low, min($x, $run_high - $width))}]
        $inst setLocation $x [lindex [$inst getLocation] 1]
        incr moved
      }
    }
  }
  utl::info FLW 947 "Slot $slot: $runs_changed runs of bins evened out"
}
utl::info FLW 948 [format "Cells evened out inside their slots: %d, worst bin %.2f before and %.2f planned" \
                     $moved $worst_before $worst_after]
unset slot_capacity slot_used slot_cells
