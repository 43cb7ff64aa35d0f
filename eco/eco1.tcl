# ============================================================
# eco1.tcl
# Functional ECO 1 on release 1.0's routed database
# ============================================================

read_db $::env(START_DB)
set block [ord::get_db_block]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram_lib}_slow_1p08V_125C.lib
read_sdc $::env(START_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

source $::env(PATCH)

# The global router starts from 1.0's guides, so that the changed nets
# are routed around the wires that stay.
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# ------------------------------------------------------------
# References
# ------------------------------------------------------------

# Every 1.0 net that the patch names is found before anything changes.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc resolve {reference} {
  lassign $reference kind name pin
  if {$kind eq "new"} {
    return [list new $name]
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "ECO: pin $name/$pin has no net."
  }
  return [list net [$iterm getNet]]
}

set cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set connections {}
  foreach connection $pins {
    lappend connections [list [lindex $connection 0] [resolve [lrange $connection 1 end]]]
  }
  lappend cells [list $name $master $connections]
}

set endpoints {}
foreach endpoint $eco_reconnect {
  lassign $endpoint name pin reference
  lappend endpoints [list [find_inst $name] $pin [resolve $reference]]
}

# ------------------------------------------------------------
# New gates
# ------------------------------------------------------------

proc net_of {target} {
  lassign $target kind value
  if {$kind eq "net"} {
    return $value
  }
  set block [ord::get_db_block]
  set net [$block findNet $value]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $value]
  }
  return $net
}

set db [ord::get_db]
set added {}
set is_added {}
foreach cell $cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin target
    [$inst findITerm $pin] connect [net_of $target]
  }
  lappend added $inst
  dict set is_added $name 1
}

# ------------------------------------------------------------
# Changed endpoints
# ------------------------------------------------------------

set touched {}
set orphans {}
foreach endpoint $endpoints {
  lassign $endpoint inst pin target
  set iterm [$inst findITerm $pin]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $target]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  utl::info FLW 962 "ECO: [$inst getName]/$pin now on [[$iterm getNet] getName]."
}

# ------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------

# A net whose loads are gone, or are only antenna diodes, is dead, and so
# is the gate that drives it unless it is a register, a clock gate or a
# macro. The sweep walks back through the inputs of every removed gate.
proc live_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![regexp {sg13g2_(s?df|dl|s?lgcp|antennanp)} [$master getName]]}]
}

set removed {}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[live_loads $net] > 0} {
    dict set touched [$net getName] $net
    continue
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend diodes [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![sweepable [lindex $drivers 0]]} {
    utl::error FLW 963 "ECO: dead net [$net getName] has no removable driver."
  }
  set driver [lindex $drivers 0]
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [lsearch -exact $orphans $input] < 0} {
      lappend orphans $input
    }
  }
  foreach inst [concat $driver $diodes] {
    lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
foreach entry $removed {
  utl::info FLW 964 "ECO: removed [lindex $entry 0] ([lindex $entry 1])."
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# The new gates start at the centre of their lane's changed registers,
# and then move, for a fixed number of rounds, to the mean position of the
# cells on their nets. Nets of more than 10 pins do not pull. Legalization
# then moves only the new gates.
set centres {}
foreach endpoint $endpoints {
  set inst [lindex $endpoint 0]
  regexp {^(.*/counters/)} [$inst getName] -> prefix
  lassign [$inst getLocation] x y
  dict lappend centres $prefix [list $x $y]
}
foreach inst $added {
  regexp {^(.*/counters/)} [$inst getName] -> prefix
  set sum_x 0
  set sum_y 0
  foreach point [dict get $centres $prefix] {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength [dict get $centres $prefix]]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
      if {[llength [$net getITerms]] > 10} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# ------------------------------------------------------------
# Fanout of the changed nets
# ------------------------------------------------------------

# The new cones come with synthesis' fanouts (up to 31 on the inverted
# snapshot), and reused 1.0 nets gain loads. A changed net with more loads
# than Liberty's fanout limit of 8 gets its loads in groups of at most 8,
# from west to east, each behind a buffer at the group's centre.
proc load_x {a b} {
  return [expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}]
}

set fanout_limit  8
set split_master  [$db findMaster sg13g2_buf_2]
set split_nets    0
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -command load_x $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
    set chunk [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set name "[$net getName]_eco1_split$group"
    set output [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $chunk {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    set buffer [odb::dbInst_create $block $split_master "${name}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set is_added [$buffer getName] 1
    dict set touched $name $output
    incr group
  }
  incr split_nets
}
utl::info FLW 972 "ECO: $split_nets changed nets split behind buffers."

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_added [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------
# Sizing of the new gates
# ------------------------------------------------------------

# Setup is repaired on placement estimates by sizing alone, with every
# 1.0 cell held by dont_touch, so that only new gates change size. In the
# first version, one nor4 of each lane's clock gate enable drove a long
# wire at a 2.4 ns slew and missed by 0.76 ns.
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup" -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_added [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Slack at the changed endpoints on placement estimates, for the log;
# sign-off times the routed database.
estimate_parasitics -placement
set endpoint_pins {}
foreach endpoint $endpoints {
  lassign $endpoint inst pin
  set name "[string map {"\\" ""} [$inst getName]]/$pin"
  if {[catch {lappend endpoint_pins [get_pins $name]}]} {
    utl::warn FLW 970 "ECO: no timing pin $name."
  }
}
if {[llength $endpoint_pins] > 0} {
  report_checks -path_delay max -to $endpoint_pins -format end -group_path_count 3
  report_checks -path_delay min -to $endpoint_pins -format end -group_path_count 3
}

set out [open $::env(RESULTS_DIR)/5_4_1_eco1_touched.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
write_db $::env(RESULTS_DIR)/5_4_1_eco1_placed.odb

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------

utl::info FLW 967 "ECO: [llength $added] gates added, [llength $removed] cells removed, [dict size $touched] nets routed again."
if {[info exists ::env(ECO_STOP_AT_PLACEMENT)]} {
  exit
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 966 "ECO: net [$net getName] has no wires after routing."
  }
}

# Rerouted nets can break the antenna rule again. Diodes go on them, only
# the diodes move in legalization, and the router runs again.
set violations [check_antennas]
set round 0
while {$violations > 0 && $round < 3} {
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] 1
  }
  repair_antennas
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $standing [$inst getName]]} {
      lappend added $inst
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco1_antenna_drc.rpt
  set violations [check_antennas]
  incr round
  utl::info FLW 968 "ECO: antenna violations after repair round $round: $violations nets."
}
if {$violations > 0} {
  utl::error FLW 969 "ECO: $violations nets still break the antenna rule."
}

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

# ------------------------------------------------------------
# Record
# ------------------------------------------------------------

set record [open $::env(ECO_RECORD) w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [format "added    %-60s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach entry $removed {
  lassign $entry name master location
  puts $record [format "removed  %-60s %-18s %9.2f %9.2f" $name $master \
                  [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
foreach name [lsort [dict keys $touched]] {
  puts $record "rerouted $name"
}
close $record

write_db $::env(RESULTS_DIR)/5_4_eco.odb
