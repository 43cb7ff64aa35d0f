# ============================================================
# clock_tree.tcl
# Clock gates, trunk and tree builder settings of release 1.2
# ============================================================

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# Each gate moves to the centre of the registers that it clocks, so that
# its own tree starts from there. The history macros' root buffer of a
# lane gate then sits at the lane's centre too.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set x 0
  set y 0
  set sinks 0
  set macros 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr sinks
  }
  if {$sinks == 0} continue
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x / $sinks - $width / 2}] [expr {$y / $sinks}]
  incr moved
}
utl::info FLW 950 "Clock gates moved to the centre of their registers: $moved"

# ------------------------------------------------------------
# Trunk, taps and lane roots
# ------------------------------------------------------------

source $::env(FLOW_DIR)/clock_trunk.tcl

# ------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------

# Below the taps the builder uses the buffers named here and no dummy
# loads. Its leaf clusters take up to the fanout limit within the
# diameter set in the configuration.
lappend ::env(CTS_ARGS) \
  -dont_use_dummy_load \
  -buf_list $::env(LP_TREE_BUFFERS) \
  -sink_clustering_buffer $::env(LP_LEAF_BUFFER)
utl::info FLW 951 "Tree builder: $::env(CTS_ARGS)"
