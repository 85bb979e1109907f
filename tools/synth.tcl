# Synthesis of the block with gatesyn, at the slow corner with the long-life grade

set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use {*probe* *lpflow*}
set_thread_count $::env(SYNTH_THREADS)

# Names and registers
# Levels join with '/', as the constraints and layout scripts name them.
# Registers keep their names and stay even where constant or equal, so that
# the netlist pairs with the RTL register by register.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders, so every cell carries its unit's path
set_keep_hierarchy -in_place $::env(SYNTH_KEEP_MODULES)

# Enable gates for registers that load on events
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 3

read_rtl -top $::env(SYNTH_TOP) -blackbox sky130_sram_2kbyte_1rw1r_32x512_8 $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages and hints guide the equivalence check and leave the
# netlist as it is.
synthesize -effort medium -stages $reports/hints
write_hints $reports/hints

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_cell_usage > $reports/cells_by_module.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat -paths $netlist
