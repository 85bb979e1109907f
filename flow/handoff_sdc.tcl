# Functional constraints as they stand on the routed block

read_db $::env(STAGE_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
read_spef $::env(SPEF)

# The port budgets take their reference pins from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(WRITTEN_SDC)
