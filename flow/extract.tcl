# ============================================================
# extract.tcl
# Extracted wires of the antenna-repaired database
# ============================================================

# In a session that had extracted the wires, the detailed router read
# some of them as steps that are not orthogonal (DRT-1010) and stopped.
# The electrical repair therefore reads this SPEF in a session of its own.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
