# ============================================================
# scan.tcl
# Scan chains stitched by location
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count   16
set clock_ports   {clk ring_clk}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

proc ::scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc ::scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_buffer {name master input output near} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation {*}[::scan_location $near]
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------

# A clock reaches its flops directly or through clock gates, since the
# tree is not built yet.
proc ::scan_trace {net domain} {
  upvar #0 scan_domain scan_domain scan_seen scan_seen
  if {[info exists scan_seen([$net getName])]} return
  set scan_seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm SCD] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set scan_domain([$inst getName]) $domain
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        ::scan_trace [$output getNet] $domain
      }
    }
  }
}

array unset ::scan_domain
array unset ::scan_seen
foreach port $clock_ports {
  ::scan_trace [[$block findBTerm $port] getNet] $port
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {![info exists ::scan_domain([$inst getName])]} {
    utl::error FLW 920 "Scan flop [$inst getName] is clocked by none of $clock_ports"
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      utl::error FLW 921 "Scan flop [$inst getName] already has $pin connected"
    }
  }
  lappend flops $inst
}

# ------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------

# A first stage is stitched straight into its second stage, which already
# reads its output, so it feeds nothing else and never ends a chain.
set follower [dict create]
foreach inst $flops {
  if {![regexp {(sync|reset)[^/]*/stage1} [$inst getName]]} continue
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "" || $::scan_domain([$next getName]) ne $::scan_domain([$inst getName])} {
    utl::error FLW 922 "Synchronizer stage [$inst getName] has no second stage in its domain"
  }
  dict set follower [$inst getName] $next
}

# A unit is a flop, or a first stage with its second stage.
set seconds {}
dict for {first next} $follower {
  lappend seconds [$next getName]
}
foreach port $clock_ports {
  set units($port) {}
}
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  set members [list $inst]
  if {[dict exists $follower [$inst getName]]} {
    lappend members [dict get $follower [$inst getName]]
  }
  lappend units($::scan_domain([$inst getName])) [list {*}[::scan_location $inst] $members]
}
utl::info FLW 923 "Scan: [llength $flops] flops, [llength $units(clk)] units on clk and\
  [llength $units(ring_clk)] on ring_clk, [dict size $follower] synchronizer first stages"

# ------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------

set total [llength $flops]
set ring_flops 0
foreach unit $units(ring_clk) {
  incr ring_flops [llength [lindex $unit 2]]
}

# ring_clk has too few flops for a chain of its own, so it rides in the
# middle chain between clk flops, behind a lockup latch each way. Both
# ends of every chain then stay on clk, as the port delays assume.
set ring_chain [expr {$chain_count / 2}]
for {set i 0} {$i < $chain_count} {incr i} {
  set length($i) [expr {($i + 1) * $total / $chain_count - $i * $total / $chain_count}]
}
if {$ring_flops >= $length($ring_chain)} {
  utl::error FLW 924 "ring_clk has $ring_flops scan flops, more than one chain of $length($ring_chain)"
}

# ------------------------------------------------------------
# Order by location
# ------------------------------------------------------------

# The units of a band go east along its lower half and come back west
# along the upper half, so both ends lie near the scan pins on the west
# edge.
proc ::scan_tour {units} {
  set units [lsort -integer -index 1 $units]
  set half  [expr {[llength $units] / 2}]
  set out   [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
  set back  [lsort -integer -decreasing -index 0 [lrange $units $half end]]
  set order {}
  foreach unit [concat $out $back] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# clk units cut into bands by height, one band a chain
set clk_units [lsort -integer -index 1 $units(clk)]
set next_unit 0
set placed    0
set target    0
for {set i 0} {$i < $chain_count} {incr i} {
  incr target $length($i)
  if {$i == $ring_chain} {
    incr target -$ring_flops
  }
  set band {}
  while {$placed < $target && $next_unit < [llength $clk_units]} {
    set unit [lindex $clk_units $next_unit]
    lappend band $unit
    incr placed [llength [lindex $unit 2]]
    incr next_unit
  }
  set chain($i) [::scan_tour $band]
}
set ring_order [::scan_tour $units(ring_clk)]

# ------------------------------------------------------------
# Port buffer masters
# ------------------------------------------------------------

# buffer_ports ran before the chains were stitched and passed the scan
# ports by, so they get buffers here of the masters it chose.
set input_master  ""
set output_master ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^input\d+$} [$inst getName]]} {
    set input_master [$inst getMaster]
  } elseif {[regexp {^output\d+$} [$inst getName]]} {
    set output_master [$inst getMaster]
  }
}
if {$input_master eq "" || $output_master eq ""} {
  utl::error FLW 929 "No input and output buffers of buffer_ports found"
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_enable
}

set lengths {}
set wire    0
set file_name $::env(SCAN_CHAINS)
file mkdir [file dirname $file_name]
set listing [open $file_name w]
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in  [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $port_net
  } elseif {[llength [$port_net getITerms]]} {
    utl::error FLW 912 "scan_in\[$i\] already drives [llength [$port_net getITerms]] pins"
  }
  set order $chain($i)
  if {$i == $ring_chain} {
    set order [concat [lrange $chain($i) 0 0] $ring_order [lrange $chain($i) 1 end]]
  }

  set driver [odb::dbNet_create $block "scan_in_${i}_buffered"]
  ::scan_buffer scan_in_${i}_buffer $input_master $port_net $driver [lindex $order 0]

  set count [llength $order]
  puts $listing "chain $i $count"
  set lockups 0

  set last_location [::scan_location [lindex $order 0]]
  set previous ""
  foreach inst $order {
    set location [::scan_location $inst]

    # A crossing goes through a negative latch on the launching flop's
    # clock, which holds the shifted bit for the first half of the next
    # cycle.
    if {$previous ne "" && $::scan_domain([$previous getName]) ne $::scan_domain([$inst getName])} {
      set name    "scan_lockup_${i}_[incr lockups]"
      set latch   [odb::dbInst_create $block $lockup_master $name]
      set tie     [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $driver
      set x [expr {([lindex $location 0] + [lindex $last_location 0]) / 2}]
      set y [expr {([lindex $location 1] + [lindex $last_location 1]) / 2}]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set driver [::scan_net [$latch findITerm Q] "${name}_q"]
      puts $listing "lockup $name"
    }

    [$inst findITerm SCD] connect $driver
    set driver [::scan_net [$inst findITerm Q] "[$inst getName]_q"]
    incr wire [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
    set last_location $location
    set previous $inst
    puts $listing [$inst getName]
  }

  if {[dict exists $follower [$previous getName]]} {
    utl::error FLW 925 "Scan chain $i ends on synchronizer stage [$previous getName]"
  }

  # The RTL ties scan_out low. The tie goes, and the last flop drives the
  # pin through its buffer.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set ties [$tie_net getITerms]
    if {[llength $ties] == 1 && [string match sg13g2_tielo* [[[[lindex $ties 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $ties 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set port_net [odb::dbNet_create $block "scan_out\[$i\]"]
  if {$port_net eq "NULL"} {
    utl::error FLW 913 "Net scan_out\[$i\] is still in use after its tie was removed"
  }
  $scan_out connect $port_net
  ::scan_buffer scan_out_${i}_buffer $output_master $driver $port_net $previous
  lappend lengths $count
}
close $listing

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  utl::error FLW 928 "Scan chains of $shortest to $longest flops differ by more than 5%"
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 926 "Scan chains of $shortest to $longest flops\
  ($ring_flops on ring_clk in chain $ring_chain), [expr {$wire / $dbu}] um between flops"
utl::info FLW 927 "Scan chain lengths: $lengths"
utl::info FLW 914 "Scan ports buffered: $chain_count inputs by [$input_master getName],\
  $chain_count outputs by [$output_master getName]"
