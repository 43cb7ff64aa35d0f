# ============================================================
# write_timing_view.tcl
# Liberty timing model of the block at one corner
# ============================================================

# scripts/write_views.tcl starts one session of this script for each
# corner. A session loads only its own corner's libraries, because with
# several corners loaded every model takes the slow clock-to-output.

set corner $::env(VIEW_CORNER)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(VIEW_SPEF)
puts "VIEW parasitics $corner: model timed with $::env(VIEW_SPEF)"

# The clock tree flag makes the constraints propagate the clocks, as
# sign-off times them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set liberty [file join $::env(VIEWS) sldc_$corner.lib]
write_timing_model -library_name sldc_$corner -cell_name sldc $liberty
puts "VIEW timing model $corner: $liberty"
