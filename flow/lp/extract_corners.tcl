# ============================================================
# extract_corners.tcl
# Extracted wires of the routed database at the slow and fast corners
# ============================================================

# A session of its own (a session that extracted wires makes the
# detailed router stop, see flow/extract.tcl). The kit's rules are
# nominal only, and sign-off takes the slow corner's wires at 1.12 times
# their capacitance and the fast corner's at 0.88 times, so the timing
# repair that follows reads the extraction scaled the same way.
read_db [file join $::env(RESULTS_DIR) $::env(LP_EXTRACT_DB)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# adjust_rc scales the extracted values, not the last adjusted ones
# (a net of 7.578 fF reads 8.488 fF slow and 6.669 fF fast).
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [file join $::env(RESULTS_DIR) 5_5_slow.spef]
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef [file join $::env(RESULTS_DIR) 5_5_fast.spef]
