# ============================================================
# instances.tcl
# Instance names of a database, one a line
# ============================================================

read_db $::env(ODB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out [$inst getName]
}
close $out
