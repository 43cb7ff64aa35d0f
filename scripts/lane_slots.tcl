# ============================================================
# lane_slots.tcl
# Lane cells outside their slot, and wire length
# ============================================================

# ODB names the database. The slots are the core's length in equal parts,
# one a lane, and a cell is outside when its centre is. Wire length is
# the half-perimeter of each signal net's pins. The session exits with
# status 1 on any fault.
if {![info exists ::env(ODB)]} {
  puts "lane_slots: set ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^lane_slot\\\[(\d+)\\\]\.lane_unit/} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
if {$lanes == 0} {
  puts "lane_slots: no lane cells in $::env(ODB)"
  exit 1
}
set slot_width [expr {[$core dx] / double($lanes)}]

# ------------------------------------------------------------
# Cells by slot
# ------------------------------------------------------------

for {set lane 0} {$lane < $lanes} {incr lane} {
  set cells($lane)   0
  set outside($lane) 0
  set area($lane)    0.0
}
foreach inst [$block getInsts] {
  if {![regexp {^lane_slot\\\[(\d+)\\\]\.lane_unit/} [$inst getName] -> lane]} continue
  if {![$inst isPlaced]} {
    puts "lane_slots: [$inst getName] is not placed"
    exit 1
  }
  set box  [$inst getBBox]
  set slot [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $slot_width)}]
  incr cells($lane)
  if {$slot != $lane} {
    incr outside($lane)
    set area($lane) [expr {$area($lane) + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
}

puts [format "%-6s %8s %8s %12s" lane cells outside "area um2"]
set total 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  puts [format "%-6d %8d %8d %12.0f" $lane $cells($lane) $outside($lane) $area($lane)]
  incr total $outside($lane)
}

# ------------------------------------------------------------
# Wire length
# ------------------------------------------------------------

# The half-perimeter of each signal net's pins, the same measure for a
# placed and a routed database. Sign-off reports the routed length.
set length 0.0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set points {}
  foreach iterm [$net getITerms] {
    set found [lindex [$iterm getAvgXY] 0]
    if {$found} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    } else {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {$length + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  incr nets
}
puts ""
puts [format "lane cells outside their slot: %d" $total]
puts [format "half-perimeter wire length: %.1f mm on %d signal nets" [expr {$length / 1000}] $nets]
exit 0
