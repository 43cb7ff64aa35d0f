# ============================================================
# size_tree.tcl
# Tree buffers sized by their loads
# ============================================================

# The tree builder gives every buffer below the taps one size. Each is
# sized again from its load: the smallest buffer of LP_SIZE_CHOICES whose
# output slew stays within LP_TREE_SLEW (ns, slow corner, wires estimated
# from placement). Buffers are taken from the leaves upwards, so each
# sees its loads at their final sizes.
source $::env(LP_DIR)/swap_master.tcl

set choices $::env(LP_SIZE_CHOICES)
set limit   $::env(LP_TREE_SLEW)
set block   [ord::get_db_block]
set db      [ord::get_db]

set tree {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni $choices} continue
  set pin [get_pins [$inst getName]/A]
  lappend tree [list [get_property $pin arrival_max_rise] $inst]
}
if {[llength $tree] == 0} {
  utl::error FLW 970 "No tree buffers found to size"
}

set sizes {}
set over 0
foreach entry [lsort -real -decreasing -index 0 $tree] {
  set inst   [lindex $entry 1]
  set output [get_pins [$inst getName]/X]
  foreach master $choices {
    ::swap_master $inst $master
    set slew [get_property $output slew_max]
    if {$slew <= $limit} break
  }
  if {$slew > $limit} {
    incr over
  }
  dict incr sizes $master
}
dict for {master count} $sizes {
  utl::info FLW 971 "Tree buffers of $master: $count"
}
utl::info FLW 972 [format "Tree buffers over %.3f ns of slew at the largest size: %d" $limit $over]
