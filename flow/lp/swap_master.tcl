# ============================================================
# swap_master.tcl
# A cell swapped with its wires estimated again
# ============================================================

# swapMaster drops the estimated parasitics of the cell's nets, and the
# timer then reads them as wires without load. The nets are estimated
# again at once, ahead of any timing query, so that the timer's
# incremental update uses them.
proc ::swap_master {inst master} {
  if {[[$inst getMaster] getName] eq $master} {
    return
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}
