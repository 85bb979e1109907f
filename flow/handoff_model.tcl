# Liberty timing model of the routed block at one corner

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(ROUTED_DEF)
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_spef $::env(SPEF)

# Constraints without the boundary drive
# The model would count the driving cell of the clock port into every arc,
# so the set_driving_cell lines of the SDC are left out of this copy.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set file [open $::env(MODEL_SDC) w]
puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file

# The port budgets take their reference pins from the built tree
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(DESIGN) $::env(MODEL)
