# ============================================================
# input_diodes.tcl
# Diodes beside the inputs of the history macros and of the block
# ============================================================

# An input of a hardened block hides wire and gates that the router of
# the level above sees only as LEF figures, or not at all, and the kit's
# antenna rules count them with the wire outside. Both kinds of input get
# a diode (sg13g2_antennanp) of their own, so that the ratio holds
# whatever the route:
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
# This file only defines procedures. add_input_diodes gives a diode to
# every such pin that has none of its own within 50 um on its net: the
# pins of each net and its diodes within reach are matched one to one by
# a maximum matching, as in scripts/check_input_diodes.tcl, and each pin
# left over gets a new diode. The flow calls it after the repairs of
# global routing (flow/post_global_route.tcl), when every pin needs one,
# and again after each repair on the routed database that may insert
# buffers, which can leave a pin on a new net without its diode. The
# caller legalizes the new cells.

# Manhattan gap between two boxes, in database units.
proc input_diode_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

proc input_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The macro's keep-out is the hard blockage around it (flow/macros.tcl).
proc input_diode_keepout {block inst} {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= [$box xMin] && [$blocked xMax] >= [$box xMax] &&
        [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]} {
      return $blocked
    }
  }
  utl::error FLW 988 "Macro [$inst getName] has no keep-out."
}

# One augmenting path of the matching from pin $pin, over the lists of
# ::input_diode_reach.
proc input_diode_augment {pin} {
  foreach cell [lindex $::input_diode_reach $pin] {
    if {[info exists ::input_diode_seen($cell)]} continue
    set ::input_diode_seen($cell) 1
    if {![info exists ::input_diode_owner($cell)] || [input_diode_augment $::input_diode_owner($cell)]} {
      set ::input_diode_owner($cell) $pin
      return 1
    }
  }
  return 0
}

# The judged pins, as a dict from net name to a list of
# {kind name box x y} with the target corner (x, y) of a new diode.
proc input_diode_pins {block diode} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box     [$inst getBBox]
    set keepout [input_diode_keepout $block $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 985 "Macro input [$inst getName]/[[$iterm getMTerm] getName] has no net."
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode getWidth] / 2}]
      # The pins sit on the long edge that faces the centre band.
      if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
        set y [expr {[$keepout yMin] - $row_height}]
      } else {
        set y [$keepout yMax]
      }
      dict lappend pins [$net getName] [list macro "[$inst getName]/[[$iterm getMTerm] getName]" $pin $x $y]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 989 "Input port [$bterm getName] has no net."
    }
    set pin [$bterm getBBox]
    dict lappend pins [$net getName] [list port [$bterm getName] $pin \
      [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[input_diode_is_diode $load]} continue
      set box [$load getBBox]
      dict lappend pins [$net getName] [list load "[$load getName]/[[$iterm getMTerm] getName]" \
        [$iterm getBBox] [$box xMax] [$box yMin]]
    }
  }
  return $pins
}

# Each pin's diode is one more load on its net, against the Liberty
# fanout limit of 8. A net whose loads and judged macro pins together
# pass that limit would have the repairs buffer it after the diodes go
# in, and such a buffer can part a pin from its diode. Those nets are
# split first: each group of up to four of their macro pins, in order
# along the macro edge, moves behind a buffer of its own placed in line
# with them just past the keep-out, so that the buffer's net holds the
# pins and, later, their diodes. A clock net is never split, since a
# buffer there would delay the macro clock and take from its lead: the
# clock trunk gives each macro a clock net of its own, with four clock
# pins (flow/clock_trunk.tcl), and a macro clock net over the limit stops
# the flow. Returns the number of buffers inserted.
proc split_macro_input_nets {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set diode  [$db findMaster sg13g2_antennanp]
  set master [$db findMaster sg13g2_buf_2]
  if {$master eq "NULL"} {
    utl::error FLW 992 "The buffer cell sg13g2_buf_2 is not loaded."
  }
  set limit 8
  set inserted 0
  set number 0
  dict for {net_name pins} [input_diode_pins $block $diode] {
    set net [$block findNet $net_name]
    set macro_pins {}
    foreach pin $pins {
      if {[lindex $pin 0] eq "macro"} {
        lappend macro_pins $pin
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {[llength $macro_pins] == 0 || $loads + [llength $macro_pins] <= $limit} continue

    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 996 "Macro clock net $net_name has $loads loads and [llength $macro_pins] macro pins\
        to give a diode, over the fanout limit of $limit."
    }

    # groups of four pins along the edge
    set groups {}
    set sorted [lsort -integer -index 3 $macro_pins]
    for {set first 0} {$first < [llength $sorted]} {incr first 4} {
      lappend groups [lrange $sorted $first [expr {$first + 3}]]
    }

    foreach members $groups {
      set x 0
      foreach pin $members {
        set x [expr {$x + [lindex $pin 3]}]
      }
      set x [expr {$x / [llength $members]}]
      set y [lindex [lindex $members 0] 4]
      while {[$block findInst "input_split_$number"] ne "NULL" || [$block findNet "input_split_$number"] ne "NULL"} {
        incr number
      }
      set cell [odb::dbInst_create $block $master "input_split_$number"]
      set new_net [odb::dbNet_create $block "input_split_$number"]
      $new_net setSigType [$net getSigType]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          [$cell findITerm [$mterm getName]] connect $net
        } else {
          [$cell findITerm [$mterm getName]] connect $new_net
        }
      }
      foreach pin $members {
        set name [lindex $pin 1]
        set slash [string last / $name]
        set macro [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$macro findITerm [string range $name [expr {$slash + 1}] end]]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr inserted
    }
  }
  utl::info FLW 993 "Macro input nets split ahead of the diodes: $inserted buffers."
  return $inserted
}

# Places the missing diodes and returns them as a list of
# {kind instance pin-box}.
proc add_input_diodes {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    utl::error FLW 984 "The diode cell sg13g2_antennanp is not loaded."
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bound [expr {50 * $dbu}]

  # The next free number of each name.
  set number 0
  while {[$block findInst "input_diode_$number"] ne "NULL"} {
    incr number
  }

  set added {}
  dict for {net_name pins} [input_diode_pins $block $diode] {
    set net [$block findNet $net_name]
    # The diodes within reach of each pin, nearest first, and a maximum
    # matching of pins to them.
    set cells {}
    foreach iterm [$net getITerms] {
      if {[input_diode_is_diode [$iterm getInst]]} {
        lappend cells [$iterm getInst]
      }
    }
    set ::input_diode_reach {}
    foreach pin $pins {
      set within {}
      set index 0
      foreach cell $cells {
        set distance [input_diode_gap [lindex $pin 2] [$cell getBBox]]
        if {$distance <= $bound} {
          lappend within [list $index $distance]
        }
        incr index
      }
      lappend ::input_diode_reach [lmap entry [lsort -integer -index 1 $within] {lindex $entry 0}]
    }
    array unset ::input_diode_owner
    array set ::input_diode_owner {}
    set own [dict create]
    for {set index 0} {$index < [llength $pins]} {incr index} {
      array unset ::input_diode_seen
      array set ::input_diode_seen {}
      if {[input_diode_augment $index]} {
        dict set own $index 1
      }
    }
    set index 0
    foreach pin $pins {
      lassign $pin kind name box x y
      if {![dict exists $own $index]} {
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        set y [expr {$y - ($y - [$core yMin]) % $row_height}]
        while {[$block findInst "input_diode_$number"] ne "NULL"} {
          incr number
        }
        set cell [odb::dbInst_create $block $diode "input_diode_$number"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend added [list $kind $cell $box]
      }
      incr index
    }
  }

  set counts [dict create macro 0 port 0 load 0]
  foreach entry $added {
    dict incr counts [lindex $entry 0]
  }
  utl::info FLW 986 "Input diodes added: [dict get $counts macro] beside history macro inputs,\
    [dict get $counts port] beside input ports and [dict get $counts load] beside the cells those ports drive."
  return $added
}

# Reports the farthest of the diodes that add_input_diodes returned, once
# they are legalized.
proc report_input_diodes {added} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst [dict create macro 0 port 0 load 0]
  foreach entry $added {
    lassign $entry kind cell box
    set distance [input_diode_gap $box [$cell getBBox]]
    if {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
  }
  utl::info FLW 987 [format "Farthest new diode after legalization: %.2f um from a macro pin,\
    %.2f um from a port pin, %.2f um from a port's load pin." \
    [expr {double([dict get $worst macro]) / $dbu}] [expr {double([dict get $worst port]) / $dbu}] \
    [expr {double([dict get $worst load]) / $dbu}]]
}
