# ============================================================
# clock_trunk.tcl
# Designed clk trunk, lane roots and tree roots
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_master [$db findMaster sg13g2_buf_16]
set delay_master [$db findMaster sg13g2_buf_8]

proc ::trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer lands on the row under (x, y), on the site grid, and
# legalization moves it by a site or two at most.
proc ::trunk_buffer {name master x y input output} {
  set block  [ord::get_db_block]
  set row    [lindex [$block getRows] 0]
  set site   [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$x - [$master getWidth] / 2}]
  set x [expr {$x - ($x - $row_x) % $site}]
  set y [expr {$y - ($y - $row_y) % $height}]
  set orient R0
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      set orient [$candidate getOrient]
      break
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc ::clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ------------------------------------------------------------
# Lane slots
# ------------------------------------------------------------

# The band between the macro rows holds all logic, and its centre line
# carries the trunk.
set lanes     0
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match "*verifier*" [$inst getName]]} {
    incr lanes
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}
if {$lanes == 0} {
  utl::error FLW 930 "No verifier history macro found"
}

set slot_width [expr {[$core dx] / $lanes}]
set trunk_y    [expr {($band_low + $band_high) / 2}]
set margin     [expr {20 * $dbu}]

# ------------------------------------------------------------
# Trunk
# ------------------------------------------------------------

# The root sits below the clk pin in the centre channel, and the trunk
# splits in halves along the band's centre line down to one node per
# lane, so every node is reached over the same length.
set clk_net [[$block findBTerm clk] getNet]
set sinks   [::clock_loads $clk_net]

set pin_x 0
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

set root_net [::trunk_net clk_trunk_root]
::trunk_buffer clk_trunk_root_buffer $trunk_master $pin_x [expr {$band_high - $margin}] $clk_net $root_net

set level [list [list [expr {[$core xMin] + $lanes * $slot_width / 2}] $root_net]]
set span  [expr {$lanes * $slot_width}]
set depth 0
while {$span > $slot_width} {
  set span [expr {$span / 2}]
  set next {}
  foreach node $level {
    lassign $node x input
    set output [::trunk_net clk_trunk_${depth}_[llength $next]]
    ::trunk_buffer clk_trunk_${depth}_[llength $next]_buffer $trunk_master $x $trunk_y $input $output
    foreach side {-1 1} {
      lappend next [list [expr {$x + $side * $span / 2}] $output]
    }
  }
  set level $next
  incr depth
}

set lane_nodes {}
foreach node $level {
  lassign $node x input
  set lane   [llength $lane_nodes]
  set output [::trunk_net clk_lane_$lane]
  ::trunk_buffer clk_lane_${lane}_buffer $trunk_master $x $trunk_y $input $output
  lappend lane_nodes [list $x $output]
}

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------

# The lane's datapath gate drives both history macros, and its registers
# sit a gate, a buffer and a deep tree further down, so it takes its
# clock from the lane node through a buffer of its own. Other gates
# drive a small group of registers each through a shallow tree, and take
# their clock from a buffer between the tap's two delay cells, which
# brings those registers level with the rest. Every net above the gates then drives buffers only,
# which the global router keeps on the clock layers.
set lane_gates {}
set tap_gates  {}
foreach sink $sinks {
  set inst [$sink getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set drives_macro 0
  foreach load [::clock_loads $gclk] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    lappend lane_gates [$inst getName]
  } else {
    lappend tap_gates [$inst getName]
  }
}

# Each lane node also drives two taps at a quarter slot either side of
# the lane's centre, for the registers and gates on the free-running
# clock. A tap delays by a chain of delay cells, which brings those
# registers level with the gated ones.
set tap_stages  2
set gate_stage  1
set tap_master  [$db findMaster sg13g2_dlygate4sd3_1]
set taps       {}
set lane_heads {}
set gate_heads {}
foreach node $lane_nodes {
  lassign $node x input
  set lane [lsearch -exact $lane_nodes $node]
  set output [::trunk_net clk_lane_${lane}_gates]
  ::trunk_buffer clk_lane_${lane}_gates_buffer $trunk_master $x $trunk_y $input $output
  lappend lane_heads [list $x $output]
  foreach {side offset} [list west -1 east 1] {
    set tap_x  [expr {$x + $offset * $slot_width / 4}]
    set output [::trunk_net clk_tap_${lane}_${side}_0]
    ::trunk_buffer clk_tap_${lane}_${side}_buffer $trunk_master $tap_x $trunk_y $input $output
    for {set stage 1} {$stage <= $tap_stages} {incr stage} {
      set chain [::trunk_net clk_tap_${lane}_${side}_$stage]
      ::trunk_buffer clk_tap_${lane}_${side}_delay_$stage $tap_master $tap_x $trunk_y $output $chain
      set output $chain
      if {$stage == $gate_stage} {
        set gates [::trunk_net clk_tap_${lane}_${side}_gates]
        ::trunk_buffer clk_tap_${lane}_${side}_gates_buffer $trunk_master $tap_x $trunk_y $chain $gates
        lappend gate_heads [list $tap_x $gates]
      }
    }
    lappend taps [list $tap_x $output]
  }
}

foreach sink $sinks {
  if {[[$sink getInst] getName] eq "clk_trunk_root_buffer"} continue
  lassign [$sink getAvgXY] found x y
  if {[[$sink getInst] getName] in $lane_gates} {
    set targets $lane_heads
  } elseif {[[$sink getInst] getName] in $tap_gates} {
    set targets $gate_heads
  } else {
    set targets $taps
  }
  set nearest ""
  foreach target $targets {
    set distance [expr {abs($x - [lindex $target 0])}]
    if {$nearest eq "" || $distance < $best} {
      set best    $distance
      set nearest [lindex $target 1]
    }
  }
  $sink disconnect
  $sink connect $nearest
}

# ------------------------------------------------------------
# Lane roots and the macro lead
# ------------------------------------------------------------

# The lane gate's output feeds a lead buffer ahead of the macros' root
# buffers and, beside it, a buffer for the registers' own tree, so the
# macros are clocked ahead of the registers by the depth of that tree and
# hold is met at the macro inputs. Each history macro has a root buffer
# and a clock net of its own: its four clock pins and the diode that
# each of them gets before global routing (flow/input_diodes.tcl) make
# eight loads, the Liberty fanout limit. The lead buffer drives the two
# roots; an sg13g2_buf_4 there sets the lead near the middle of its range
# (Specification, section 5.4), where a delay cell would leave it below.
set lead_master [$db findMaster sg13g2_buf_4]
set gated_nets {}
set lane_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue

  set macro_pins {}
  set others     {}
  foreach load [::clock_loads $gclk] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_pins $load
    } else {
      lappend others $load
    }
  }
  if {[llength $macro_pins] == 0} {
    lappend gated_nets $gclk
    continue
  }

  lassign [$inst getLocation] gate_x gate_y
  set name     [$gclk getName]
  set leaf_net [::trunk_net ${name}_registers]
  set lead_net [::trunk_net ${name}_lead]
  # the macros by the unit that holds them (copy_engine, verifier)
  set by_unit [dict create]
  foreach pin $macro_pins {
    dict lappend by_unit [lindex [split [[$pin getInst] getName] /] end-2] $pin
  }
  dict for {unit pins} $by_unit {
    set macro_net [::trunk_net ${name}_${unit}_macros]
    foreach pin $pins {
      $pin disconnect
      $pin connect $macro_net
    }
    ::trunk_buffer ${name}_${unit}_root_buffer $trunk_master $gate_x $gate_y $lead_net $macro_net
  }
  foreach load $others {
    $load disconnect
    $load connect $leaf_net
  }
  ::trunk_buffer ${name}_lead_buffer $lead_master $gate_x $gate_y $gclk $lead_net
  ::trunk_buffer ${name}_delay_buffer $delay_master $gate_x $gate_y $gclk $leaf_net
  lappend gated_nets $leaf_net
  lappend lane_roots $name
}

# ------------------------------------------------------------
# Ring clock
# ------------------------------------------------------------

set ring_net [[$block findBTerm ring_clk] getNet]

global_connect

# ------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------

# The builder grows a tree below each tap, below every gated net and on
# ring_clk, and leaves the trunk and the macro nets as they are.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [[lindex $tap 1] getName]
}
foreach net $gated_nets {
  lappend tree_nets [$net getName]
}
lappend tree_nets [$ring_net getName]

set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none]

utl::info FLW 931 "Clock trunk: [llength $lane_nodes] lane nodes, [llength $taps] taps, [llength $sinks] sinks moved,\
  lane roots on [llength $lane_roots] gates, [llength $tree_nets] nets for the tree builder."

# ------------------------------------------------------------
# Padding
# ------------------------------------------------------------

# Padding lives only in the session, and the step legalizes after the tree.
source $::env(FLOW_DIR)/padding.tcl
