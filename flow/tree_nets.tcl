# ============================================================
# tree_nets.tcl
# Clock nets above the last level, from the netlist
# ============================================================

set block [ord::get_db_block]

# A tree net drives a buffer, inverter or delay cell that passes the
# clock on to a loaded net. Nets that drive only flops, latches, clock
# gates, macros and open dummy loads are the last level, and stay with
# the signal nets.
proc ::drives_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set pending {}
foreach port {clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set tree_nets {}
while {[llength $pending] > 0} {
  set net     [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1

  set tree 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    set repeater [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                        || [string match sg13g2_dlygate* $master]}]
    set gate [string match sg13g2_*lgcp* $master]
    if {!$repeater && !$gate} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || ![::drives_loads $output]} continue
      lappend pending [$output getNet]
      if {$repeater} {
        set tree 1
      }
    }
  }
  if {$tree} {
    lappend tree_nets $net
    set in_tree([$net getName]) 1
  }
}
