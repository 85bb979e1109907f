# Fulda-ASRC, functional mode

# clk_core
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg
# The clk_cfg gate opens on alternate clk_core cycles, so its output rises on
# every other clk_core rising edge.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clocks/u_cfg_gate/u_cell/GCLK]
set_clock_uncertainty -setup 0.800 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# clk_cfg_out
# Forwarded copy of clk_cfg from its own gate; the AXI master outside sees
# the divided clock at this pin.
create_generated_clock -name clk_cfg_out -source [get_pins u_clocks/u_cfg_out_gate/u_cell/GCLK] \
  -master_clock clk_core -edges {1 2 5} [get_ports clk_cfg_out]
set_clock_uncertainty -setup 0.800 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg_out]

# clk_ain
create_clock -name clk_ain -period 40.690 [get_ports clk_ain]
set_clock_uncertainty -setup 1.221 [get_clocks clk_ain]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ain]

# Test mode off
# test_mode is static in operation and opens the clock gates and reset
# bypasses only for scan shift.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off at sign-off
# The flow leaves scan_en free so that repair sees the shift paths too. The
# sign-off run holds it low, as in operation, so that only the real port
# paths count for port timing and skew.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Audio in, west
set ain_inputs [get_ports {ain_valid ain_chan[*] ain_data[*]}]
set_input_delay {*}[at_mean_arrival clk_ain] -max 18.0 $ain_inputs
set_input_delay {*}[at_mean_arrival clk_ain] -min 0.0 $ain_inputs

# Reference, north
set ref_inputs [get_ports {ref_pulse ref_timecode[*] ref_ptp_time[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5.3 $ref_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $ref_inputs

# Output frames, east
set out_outputs [get_ports {out_valid out_chan[*] out_data[*] out_last out_time[*] out_wck_strobe}]
set_output_delay {*}[at_mean_arrival clk_core] -max 6.7 $out_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $out_outputs
set_input_delay {*}[at_mean_arrival clk_core] -max 6.7 [get_ports out_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports out_ready]

# AXI4-Lite, south, against the forwarded clock
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
  cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid
  cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}[at_mean_arrival clk_cfg_out] -max 12.0 $cfg_inputs
set_input_delay {*}[at_mean_arrival clk_cfg_out] -min 0.0 $cfg_inputs
set_output_delay {*}[at_mean_arrival clk_cfg_out] -max 12.0 $cfg_outputs
set_output_delay {*}[at_mean_arrival clk_cfg_out] -min 0.0 $cfg_outputs

# Scan ports, half the period of their chain's clock
# Chain 7 holds the clk_ain registers, the other chains clk_core and clk_cfg.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 6.667 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 6.667 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival clk_ain] -max 20.345 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_ain] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival clk_ain] -max 20.345 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_ain] -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk_ain and the core clocks
# Only the input FIFO's Gray pointers and data words, the sticky-event
# toggles and the reset synchronizers cross, each into a two-stage
# synchronizer or behind one. The bound keeps pointer bits within one core
# period of each other; hold has no meaning between unrelated clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ain] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks clk_ain] -to [get_clocks {clk_core clk_cfg}]
# The same for the read pointer and the core reset synchronizers going back.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_ain]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_ain]

# Asynchronous resets
# Each reset port is asserted without a clock and released through its own
# synchronizer, so only a bound on the wire and no hold check applies. The
# input delays name each reset's own domain and leave no path unconstrained.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_ain [get_ports rst_ain_n]
set_input_delay 0.0 -clock clk_cfg_out [get_ports rst_cfg_n]
set reset_inputs [get_ports {rst_core_n rst_ain_n rst_cfg_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Long-life grade
# Aging adds 8% to the late cell delays at the slow corner only; the 5% OCV
# stands at every corner. The SRAMs have only a typical view, so their own
# derate is 10%, with the aging on top at the slow corner. The flow times
# setup with these slow-corner figures at both of its corners.
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set late_cells [expr {$role eq "slow" ? 1.134 : 1.05}]
set late_sram [expr {$role eq "slow" ? 1.188 : 1.10}]
set_timing_derate -late -cell_delay $late_cells
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay $late_sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [all_clocks]
