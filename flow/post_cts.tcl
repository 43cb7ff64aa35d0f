# ============================================================
# post_cts.tcl
# Propagated clocks, scan enable tree and repair
# ============================================================

# The stock step repairs against the placement's ideal clocks. The SDC is
# read again with the tree built, so that the port budgets count from
# the registers' mean arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# ------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------

set block        [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::fanout_limit 8

# Moves loads off a net in groups of the fanout limit, each group behind
# a buffer of its own at the group's centre.
proc ::split_loads {net loads master prefix} {
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $::fanout_limit} {
    set chunk [lrange $loads $first [expr {$first + $::fanout_limit - 1}]]
    set x 0
    set y 0
    foreach pin $chunk {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set output [::trunk_net ${prefix}_$group]
    foreach pin $chunk {
      $pin disconnect
      $pin connect $output
    }
    ::trunk_buffer ${prefix}_${group}_buffer $master \
      [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}] $net $output
    incr group
  }
}

proc ::passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]
      && ![string match sg13g2_dlygate* [$master getName]]} {
    return 0
  }
  foreach output [[$iterm getInst] getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    if {[llength [::clock_loads [$output getNet]]] > 0} {
      return 1
    }
  }
  return 0
}

# The tree builder hangs a few registers and gates on nets that also
# drive its buffers. The global router takes any net with a register or
# gate load for a last-level net and routes it on the signal layers, so
# those loads move behind a buffer of their own.
set mixed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks  {}
  set passes 0
  foreach load [::clock_loads $net] {
    set master [[$load getInst] getMaster]
    if {[::passes_clock $load]} {
      incr passes
    } elseif {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]
              && ![string match sg13g2_inv_* [$master getName]]} {
      lappend sinks $load
    }
  }
  if {$passes == 0 || [llength $sinks] == 0} continue
  ::split_loads $net $sinks $split_master [$net getName]_sinks
  incr mixed_nets
}
utl::info FLW 933 "Clock nets with their sinks moved behind a buffer: $mixed_nets."

# The tree builder can leave a small gated net on one buffer with more
# loads than Liberty's fanout limit of 8. Its loads are split into groups
# of 8, each behind a buffer of its own, so they stay balanced.
set split_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net   [[$inst findITerm X] getNet]
  set loads [::clock_loads $net]
  if {[llength $loads] <= $::fanout_limit} continue
  ::split_loads $net $loads $split_master [$inst getName]_split
  incr split_nets
}
utl::info FLW 932 "Clock nets split for fanout: $split_nets."

# ------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------

# The functional SDC holds scan_en at 0, which hides its net from repair.
# It is left free from here on, so that the net gets its buffer tree and
# the shift paths from each flop to the next get hold repair.
unset_case_analysis [get_ports scan_en]
# Same port: it is static in both modes and changes only between them,
# so its own paths to the flops carry no timing.
set_false_path -from [get_ports scan_en]

# Extraction puts about three times the estimated capacitance on a long
# wire (0.52 against 0.17 fF/um on the stat_lane[1] port net of run R2),
# so no wire may run longer than 500 um, which keeps the worst at about
# 260 fF against the 300 fF limit of the smallest buffers.
estimate_parasitics -placement
repair_design -verbose -max_wire_length 500 \
  -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# ------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------

repair_timing_helper
detailed_placement
source $::env(FLOW_DIR)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
