# ==============================================================
# channel_usage.tcl
# Metal4 and Metal5 use along the centre channel
# ==============================================================

# openroad -exit scripts/channel_usage.tcl with ODB set to a routed
# database. The channel is the strip of HALF_HEIGHT um (20 by default)
# either side of the band's centre line, where the clk trunk runs.
# Usage is the routed length on a layer inside the strip over the
# length of all its tracks there.
if {![info exists ::env(ODB)]} {
  puts "channel_usage: set ODB to a routed database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set half_height 20.0
if {[info exists ::env(HALF_HEIGHT)]} {
  set half_height $::env(HALF_HEIGHT)
}

# ------------------------------------------------------------
# Strip
# ------------------------------------------------------------

set band_low  [$core yMin]
set band_high [$core yMax]
set macros    0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[string match "*verifier*" [$inst getName]]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}
if {$macros == 0} {
  puts "channel_usage: no macros, so no band"
  exit 1
}
set centre [expr {($band_low + $band_high) / 2}]
set half   [ord::microns_to_dbu $half_height]
set low    [expr {$centre - $half}]
set high   [expr {$centre + $half}]
set left   [$die xMin]
set right  [$die xMax]

# ------------------------------------------------------------
# Routed length in the strip
# ------------------------------------------------------------

# Length along the centre line of each segment, clipped to the strip.
proc clipped {x0 y0 x1 y1} {
  global low high left right
  set xlo [expr {max(min($x0, $x1), $left)}]
  set xhi [expr {min(max($x0, $x1), $right)}]
  set ylo [expr {max(min($y0, $y1), $low)}]
  set yhi [expr {min(max($y0, $y1), $high)}]
  if {$xlo > $xhi || $ylo > $yhi} {
    return 0
  }
  return [expr {($xhi - $xlo) + ($yhi - $ylo)}]
}

set layers {Metal4 Metal5}
foreach layer $layers {
  set length($layer,signal) 0
  set length($layer,clock)  0
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr nets
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      if {$last ne "" && $layer in $layers} {
        lassign $last last_x last_y
        incr length($layer,$kind) [clipped $last_x $last_y $x $y]
      }
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
if {$nets == 0} {
  puts "channel_usage: the database has no routed nets"
  exit 1
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

puts [format "Centre channel of %s: y %.2f to %.2f um, x %.2f to %.2f um" \
        [file tail $::env(ODB)] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
puts [format "%-8s %8s %12s %12s %12s %8s" layer pitch signal_um clock_um tracks_um usage]
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set pitch      [$tech_layer getPitch]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [expr {double($high - $low) / $pitch * ($right - $left)}]
  } else {
    set tracks [expr {double($right - $left) / $pitch * ($high - $low)}]
  }
  set used [expr {$length($layer,signal) + $length($layer,clock)}]
  puts [format "%-8s %8.2f %12.0f %12.0f %12.0f %7.1f%%" $layer [ord::dbu_to_microns $pitch] \
          [ord::dbu_to_microns $length($layer,signal)] [ord::dbu_to_microns $length($layer,clock)] \
          [ord::dbu_to_microns [expr {round($tracks)}]] [expr {100.0 * $used / $tracks}]]
}
exit 0
