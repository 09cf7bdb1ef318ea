# The placed netlist for the equivalence check. The scan outputs come off a
# copy of it, since the RTL drives them with constants.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST)
