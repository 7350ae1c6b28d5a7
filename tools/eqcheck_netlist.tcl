# Netlist of a stage for the equivalence check, without taps and scan outputs

read_db $::env(EQCHECK_ODB)

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(EQCHECK_NETLIST)
