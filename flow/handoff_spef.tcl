# Parasitics of the routed block at one RC corner

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(ROUTED_DEF)

# Instance and net names as the netlist has them
# The DEF escapes the slashes of names under the kept modules, and the
# netlist does not, so the parasitics would match no net.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# Via resistance
# The extraction rules carry no via resistance, so each cut layer gets the
# resistance per cut of the kit's Magic technology file, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
