# Flat netlist of a stage, and a copy with some output ports cut to inner nets

read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)

# The ports of CUT_PORTS become inner nets in the copy
if {[info exists ::env(CUT_NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    if {$port in $::env(CUT_PORTS)} { odb::dbBTerm_destroy $bterm }
  }
  write_verilog $::env(CUT_NETLIST)
}
