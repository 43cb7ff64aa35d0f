# ============================================================
# floorplan.tcl
# Scan flops and the utilization of the fixed outline
# ============================================================

# scan_replace crashes on IHP once the power grid is built, so the flops
# become scan flops here. The chains are stitched after global placement.
scan_replace

# The utilization counts the logic that stays, without the buffers that
# ABC left.
eliminate_dead_logic
remove_buffers

# ------------------------------------------------------------
# Die and core
# ------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

lassign [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# initialize_floorplan snaps a core that is off the site or row grid, so
# the fixed figures are held to the grids here. The core origin also lies
# on the Metal5 track grid (0.42 um).
set tech        [[ord::get_db] getTech]
set track_pitch [[$tech findLayer Metal5] getPitch]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
if {$die_x0 != 0 || $die_y0 != 0
    || $core_x0 <= $die_x0 || $core_y0 <= $die_y0 || $core_x1 >= $die_x1 || $core_y1 >= $die_y1
    || ($core_x0 - $die_x0) % $track_pitch || ($core_x0 - $die_x0) % $site_width
    || ($core_y0 - $die_y0) % $track_pitch || ($core_y0 - $die_y0) % $row_height
    || $core_width % $site_width || $core_height % $row_height} {
  utl::error FLW 901 "CORE_AREA $::env(CORE_AREA) is off the track, site or row grid\
    or outside DIE_AREA $::env(DIE_AREA)"
}
set rows [expr {$core_height / $row_height}]

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------

set cell_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area   [expr {double($core_width) * $core_height / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set bound       $::env(FLOORPLAN_MAX_UTILIZATION)

utl::info FLW 909 "Floorplan: die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um,\
  core [microns $core_width] x [microns $core_height] um ($rows rows) from ([microns $core_x0], [microns $core_y0]) um"
utl::info FLW 910 "Floorplan: $cell_count cells of [format %.0f $cell_area] um2 and $macro_count macros of\
  [format %.0f $macro_area] um2 fill [format %.2f $utilization]% of the core\
  (target $::env(FLOORPLAN_UTILIZATION)%, at most $bound%)"
if {$utilization > $bound} {
  utl::error FLW 911 "Utilization of [format %.2f $utilization]% is above $bound%: the netlist\
    no longer fits the outline fixed at RTL freeze"
}
