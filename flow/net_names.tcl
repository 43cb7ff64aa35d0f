# ============================================================
# net_names.tcl
# Net names apart from instance names
# ============================================================

# Verilog keeps the nets and instances of a module in one name space, so
# a net that bears an instance's name makes the written netlist
# unreadable: sign-off's equivalence check of run R9 stopped on the net
# of a buffer of flow/input_diodes.tcl, which shares the buffer's name.
# Every such net takes the suffix _net here, on the routed database; no
# shape moves.
read_db $::env(RESULTS_DIR)/$::env(NAMES_DB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    utl::error FLW 994 "Net $name cannot take the name $new, which is in use."
  }
  $net rename $new
  incr renamed
}
utl::info FLW 995 "Nets renamed apart from instances: $renamed."

write_db $::env(RESULTS_DIR)/$::env(NAMES_DB)
