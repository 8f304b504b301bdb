# Database to Verilog, without the ports named in REMOVE_PORTS
read_db $::env(ODB)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST)
