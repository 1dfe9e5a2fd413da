source flow/platform.tcl
read_db $::env(RESULTS_DIR)/5_place.odb

# the reference has no scan outputs, so the netlist leaves them out too
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
