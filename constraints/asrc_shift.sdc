# Fulda-ASRC, scan shift mode at 25 MHz

# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg
# test_mode holds the clk_cfg gate open, so its output follows clk_core.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 1 \
  [get_pins u_clocks/u_cfg_gate/u_cell/GCLK]
set_clock_uncertainty -setup 1.200 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# clk_cfg_out
# The forwarded copy's gate is held open as well.
create_generated_clock -name clk_cfg_out -source [get_pins u_clocks/u_cfg_out_gate/u_cell/GCLK] \
  -master_clock clk_core -divide_by 1 [get_ports clk_cfg_out]
set_clock_uncertainty -setup 1.200 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg_out]

# clk_ain
create_clock -name clk_ain -period 40.0 [get_ports clk_ain]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ain]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ain]

# Test mode on
# test_mode opens every clock gate through its test enable and passes each
# reset port straight to its domain.
set_case_analysis 1 [get_ports test_mode]

# Scan enable on at sign-off
# Sign-off times the shift itself with scan_en high, so that it does not
# stand as a port path into every register. Its own changes between shift
# and capture are timed in the flow, which leaves it free under the
# functional SDC.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# Resets held inactive
# The tester keeps every reset port high while it shifts, so that the reset
# bypass never clears a domain.
set_case_analysis 1 [get_ports {rst_core_n rst_ain_n rst_cfg_n}]

# Boundary drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester budget, half the shift period
# Chain 7 and the audio inputs belong to clk_ain, the AXI ports to the
# forwarded clock and every other port to clk_core.
set ain_inputs [get_ports {ain_valid ain_chan[*] ain_data[*] scan_in[7]}]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
  cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid
  cfg_rdata[*] cfg_rresp[*]}]
set core_inputs [get_ports {ref_pulse ref_timecode[*] ref_ptp_time[*] out_ready scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_valid out_chan[*] out_data[*] out_last out_time[*] out_wck_strobe
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk_ain] -max 20.0 $ain_inputs
set_input_delay {*}[at_mean_arrival clk_ain] -min 0.0 $ain_inputs
set_output_delay {*}[at_mean_arrival clk_ain] -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_ain] -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk_cfg_out] -max 20.0 $cfg_inputs
set_input_delay {*}[at_mean_arrival clk_cfg_out] -min 0.0 $cfg_inputs
set_output_delay {*}[at_mean_arrival clk_cfg_out] -max 20.0 $cfg_outputs
set_output_delay {*}[at_mean_arrival clk_cfg_out] -min 0.0 $cfg_outputs
set_input_delay {*}[at_mean_arrival clk_core] -max 20.0 $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 20.0 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_outputs

# Crossings between clk_ain and the core clocks
# In shift the two clock ports still come from unrelated tester channels.
# Only the input FIFO's Gray pointers and data words, the sticky-event
# toggles and the reset synchronizers cross, each into a two-stage
# synchronizer or behind one, so a bound and no hold check applies.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ain] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks clk_ain] -to [get_clocks {clk_core clk_cfg}]
# The same for the read pointer and the core reset synchronizers going back.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_ain]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_ain]

# Long-life grade
# As in the functional mode: aging on the late cell delays at the slow
# corner, 5% OCV everywhere, 10% on the typical-only SRAMs.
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
