# Layout database to a flat netlist and a DEF of the same state
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
write_def $::env(STAGE_DEF)
