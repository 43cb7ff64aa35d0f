# ============================================================
# even.tcl
# Cell density evened out inside each slot
# ============================================================

# Drawing a lane into its slot packs the cells that global placement
# left beyond the slot's edge into a band inside it. In lane 0's slot,
# which also holds the status unit, that band reached 85 to 97% cell
# density and global routing overflowed there. Each slot is therefore cut
# into strips 8 rows wide and each strip into runs of 100 um bins between
# macros. In every run, the excess of a bin over the density limit passes
# on to its neighbours, and the cells then move by the order-keeping map
# from the old spread to the new one, so that only the cells around a
# dense spot move and none leaves its slot, strip or run. A run that is
# over the limit as a whole is evened out to its own mean. Global
# placement also leaves about 2,500 cells on the macros and their
# keep-outs, which legalization would pile into the nearest channel, so
# these are first moved just outside the keep-out's nearest edge. A first
# pass then moves cells along the rows, and a second one across them, in
# strips that run the height of the core, which drains the corners of the
# channels between macros into the band.
set row_box [[lindex [[ord::get_db_block] getRows] 0] getBBox]
set ::even_limit $::env(LP_SLOT_DENSITY)
set ::even_strip [expr {8 * [$row_box dy]}]
set ::even_bin   [expr {round(100 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::even_slots 4

# the slot of a point, and a slot's frame along and across the axis
proc ::even_slot {x} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core dx] / $::even_slots}]
  return [expr {max(0, min($::even_slots - 1, int(($x - [$core xMin]) / $width)))}]
}

proc ::even_frame {axis slot} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core dx] / $::even_slots}]
  set low   [expr {[$core xMin] + $slot * $width}]
  set high  [expr {$slot == $::even_slots - 1 ? [$core xMax] : $low + $width}]
  if {$axis eq "x"} {
    return [list $low $high [$core yMin] [$core yMax]]
  }
  return [list [$core yMin] [$core yMax] $low $high]
}

# position at which a cumulative area is reached, for bin areas from a0
proc ::even_position {areas a0 quantile} {
  set sum 0.0
  set index 0
  foreach area $areas {
    if {$area > 0 && $sum + $area >= $quantile} {
      return [expr {$a0 + ($index + ($quantile - $sum) / $area) * $::even_bin}]
    }
    set sum [expr {$sum + $area}]
    incr index
  }
  return [expr {$a0 + $index * $::even_bin}]
}

# excess over the limit passed on to the neighbours with room
proc ::even_target {present rooms limit} {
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
  return $target
}

# one pass: cells move along the axis (x or y)
proc ::even_pass {axis} {
  set block [ord::get_db_block]
  set strip $::even_strip
  set bin   $::even_bin

  # Bins of each slot
  for {set slot 0} {$slot < $::even_slots} {incr slot} {
    lassign [::even_frame $axis $slot] a0 a1 c0 c1
    set strips($slot) [expr {int(ceil(($c1 - $c0) / double($strip)))}]
    set bins($slot)   [expr {int(ceil(($a1 - $a0) / double($bin)))}]
    for {set s 0} {$s < $strips($slot)} {incr s} {
      for {set b 0} {$b < $bins($slot)} {incr b} {
        set room($slot,$s,$b) 0.0
        set used($slot,$s,$b) 0.0
      }
      set cells($slot,$s) {}
    }
  }

  # Free row area
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set slot 0} {$slot < $::even_slots} {incr slot} {
      lassign [::even_frame $axis $slot] a0 a1 c0 c1
      if {$axis eq "x"} {
        set a_low [expr {max($a0, [$box xMin])}]; set a_high [expr {min($a1, [$box xMax])}]
        set c_low [expr {max($c0, [$box yMin])}]; set c_high [expr {min($c1, [$box yMax])}]
      } else {
        set a_low [expr {max($a0, [$box yMin])}]; set a_high [expr {min($a1, [$box yMax])}]
        set c_low [expr {max($c0, [$box xMin])}]; set c_high [expr {min($c1, [$box xMax])}]
      }
      if {$a_high <= $a_low || $c_high <= $c_low} continue
      for {set s [expr {int(($c_low - $c0) / $strip)}]} {$s < $strips($slot) && $c0 + $s * $strip < $c_high} {incr s} {
        set cross [expr {min($c_high, $c0 + ($s + 1) * $strip) - max($c_low, $c0 + $s * $strip)}]
        for {set b [expr {int(($a_low - $a0) / $bin)}]} {$b < $bins($slot) && $a0 + $b * $bin < $a_high} {incr b} {
          set along [expr {min($a_high, $a0 + ($b + 1) * $bin) - max($a_low, $a0 + $b * $bin)}]
          if {$along > 0 && $cross > 0} {
            set room($slot,$s,$b) [expr {$room($slot,$s,$b) + double($along) * $cross}]
          }
        }
      }
    }
  }

  # Cells by their centre; fixed ones take room
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set slot [::even_slot $x]
    lassign [::even_frame $axis $slot] a0 a1 c0 c1
    lassign [expr {$axis eq "x" ? [list $x $y] : [list $y $x]}] a c
    set s [expr {int(($c - $c0) / $strip)}]
    set b [expr {int(($a - $a0) / $bin)}]
    if {$s < 0 || $s >= $strips($slot) || $b < 0 || $b >= $bins($slot)} continue
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$inst isFixed]} {
      set room($slot,$s,$b) [expr {$room($slot,$s,$b) - $area}]
    } else {
      set used($slot,$s,$b) [expr {$used($slot,$s,$b) + $area}]
      lappend cells($slot,$s) [list $a $area $inst]
    }
  }

  set moved 0
  set changed 0
  set full 0
  set worst 0.0
  for {set slot 0} {$slot < $::even_slots} {incr slot} {
    lassign [::even_frame $axis $slot] a0 a1 c0 c1
    for {set s 0} {$s < $strips($slot)} {incr s} {

      # Runs of open bins, since cells never pass a macro
      set open_room [expr {0.25 * $bin * min($strip, $c1 - $c0 - $s * $strip)}]
      set runs {}
      set first -1
      for {set b 0} {$b <= $bins($slot)} {incr b} {
        set open [expr {$b < $bins($slot) && $room($slot,$s,$b) >= $open_room}]
        if {$open && $first < 0} {
          set first $b
        } elseif {!$open && $first >= 0} {
          lappend runs [list $first [expr {$b - 1}]]
          set first -1
        }
      }

      foreach run $runs {
        lassign $run first last
        set present {}
        set rooms {}
        set total_used 0.0
        set total_room 0.0
        for {set b $first} {$b <= $last} {incr b} {
          lappend present $used($slot,$s,$b)
          lappend rooms $room($slot,$s,$b)
          set total_used [expr {$total_used + $used($slot,$s,$b)}]
          set total_room [expr {$total_room + $room($slot,$s,$b)}]
        }
        set limit $::even_limit
        if {$total_used > $limit * $total_room} {
          incr full
          set limit [expr {$total_used / $total_room}]
        }
        set target [::even_target $present $rooms $limit]
        set differs 0
        foreach want $target have $present space $rooms {
          if {abs($want - $have) > 1.0} {
            set differs 1
          }
          set worst [expr {max($worst, $want / $space)}]
        }
        if {!$differs} continue
        incr changed

        # Each cell moves by the shift of its quantile, so that the order
        # and the small-scale spread that placement chose are kept.
        set run_low  [expr {$a0 + $first * $bin}]
        set run_high [expr {min($a1, $a0 + ($last + 1) * $bin)}]
        set done 0.0
        foreach member [lsort -real -index 0 $cells($slot,$s)] {
          lassign $member a area inst
          if {$a < $run_low || $a >= $a0 + ($last + 1) * $bin} continue
          set quantile [expr {$done + $area / 2}]
          set done [expr {$done + $area}]
          set shift [expr {[::even_position $target $run_low $quantile] \
                             - [::even_position $present $run_low $quantile]}]
          set master [$inst getMaster]
          lassign [$inst getLocation] x y
          if {$axis eq "x"} {
            set size [$master getWidth]
            set x [expr {max($run_low, min(round($a + $shift) - $size / 2, $run_high - $size))}]
          } else {
            set size [$master getHeight]
            set y [expr {max($run_low, min(round($a + $shift) - $size / 2, $run_high - $size))}]
          }
          $inst setLocation $x $y
          incr moved
        }
      }
    }
  }
  utl::info FLW 948 [format "Density pass along %s: %d runs evened out, %d of them over the limit as a whole, %d cells placed, worst bin %.2f" \
                       $axis $changed $full $moved $worst]
}

# cells off a macro's keep-out, to its nearest edge inside the core
proc ::even_clear_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $keepouts {
      if {$x <= [$keepout xMin] || $x >= [$keepout xMax] || $y <= [$keepout yMin] || $y >= [$keepout yMax]} continue
      set exits {}
      if {[$keepout xMin] > [$core xMin]} {
        lappend exits [list [expr {$x - [$keepout xMin]}] [expr {[$keepout xMin] - [$box getDX]}] [$box yMin]]
      }
      if {[$keepout xMax] < [$core xMax]} {
        lappend exits [list [expr {[$keepout xMax] - $x}] [$keepout xMax] [$box yMin]]
      }
      if {[$keepout yMin] > [$core yMin]} {
        lappend exits [list [expr {$y - [$keepout yMin]}] [$box xMin] [expr {[$keepout yMin] - [$box getDY]}]]
      }
      if {[$keepout yMax] < [$core yMax]} {
        lappend exits [list [expr {[$keepout yMax] - $y}] [$box xMin] [$keepout yMax]]
      }
      lassign [lindex [lsort -real -index 0 $exits] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  utl::info FLW 949 "Cells moved off the macro keep-outs: $moved"
}

::even_clear_macros
::even_pass x
::even_pass y
