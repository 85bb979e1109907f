// Clock gates, the clk_cfg divider and the reset synchronizers
module asrc_clocks (
  input  logic clk_core,
  input  logic clk_ain,
  input  logic rst_core_n,
  input  logic rst_ain_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic enable_control,
  input  logic enable_input,
  input  logic enable_array,
  input  logic enable_coef,
  input  logic enable_output,
  input  logic enable_reference,
  input  logic enable_ain,
  input  logic enable_config,
  output logic clk_cfg,
  output logic clk_cfg_out,
  output logic gclk_control,
  output logic gclk_input,
  output logic gclk_array,
  output logic gclk_coef,
  output logic gclk_output,
  output logic gclk_reference,
  output logic gclk_ain,
  output logic core_reset_n,
  output logic core_sreset_n,
  output logic ain_reset_n,
  output logic cfg_reset_n,
  output logic cfg_sreset_n
);

  // clk_cfg divider
  // The toggle is cleared only while both resets are asserted, so a reset of
  // one domain alone never stops or speeds up clk_cfg or clk_cfg_out. During
  // that joint reset clk_cfg runs at the clk_core rate so that the
  // synchronous resets of the configuration registers take effect, while
  // clk_cfg_out stays low.
  logic both_in_reset;
  logic both_in_reset_sync;
  logic cfg_phase;
  logic cfg_enable;
  logic clk_cfg_free;

  assign both_in_reset = !rst_core_n && !rst_cfg_n;

  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_both_reset_sync (
    .clk(clk_core),
    .reset_n(1'b1),
    .d(both_in_reset),
    .q(both_in_reset_sync)
  );

  always_ff @(posedge clk_core) begin
    if (both_in_reset_sync) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  assign cfg_enable = cfg_phase || both_in_reset_sync;

  asrc_clock_gate u_cfg_gate (
    .clk(clk_core),
    .enable(cfg_enable),
    .test_mode(test_mode),
    .gated_clk(clk_cfg_free)
  );

  // The activity gate sits behind the divider gate, so its enable is timed
  // to the divided clock and has the whole clk_cfg period to settle.
  asrc_clock_gate u_cfg_activity_gate (
    .clk(clk_cfg_free),
    .enable(enable_config),
    .test_mode(test_mode),
    .gated_clk(clk_cfg)
  );

  // the forwarded copy has its own gate, so the port is not a tree sink
  asrc_clock_gate u_cfg_out_gate (
    .clk(clk_core),
    .enable(cfg_phase),
    .test_mode(test_mode),
    .gated_clk(clk_cfg_out)
  );

  // root gates at the clock entry
  asrc_clock_gate u_control_gate (
    .clk(clk_core),
    .enable(enable_control),
    .test_mode(test_mode),
    .gated_clk(gclk_control)
  );

  asrc_clock_gate u_input_gate (
    .clk(clk_core),
    .enable(enable_input),
    .test_mode(test_mode),
    .gated_clk(gclk_input)
  );

  asrc_clock_gate u_array_gate (
    .clk(clk_core),
    .enable(enable_array),
    .test_mode(test_mode),
    .gated_clk(gclk_array)
  );

  asrc_clock_gate u_coef_gate (
    .clk(clk_core),
    .enable(enable_coef),
    .test_mode(test_mode),
    .gated_clk(gclk_coef)
  );

  asrc_clock_gate u_output_gate (
    .clk(clk_core),
    .enable(enable_output),
    .test_mode(test_mode),
    .gated_clk(gclk_output)
  );

  asrc_clock_gate u_reference_gate (
    .clk(clk_core),
    .enable(enable_reference),
    .test_mode(test_mode),
    .gated_clk(gclk_reference)
  );

  // clk_ain root gate for the sample register and the FIFO write side
  asrc_clock_gate u_ain_gate (
    .clk(clk_ain),
    .enable(enable_ain),
    .test_mode(test_mode),
    .gated_clk(gclk_ain)
  );

  // reset synchronizers
  asrc_reset_sync u_core_reset (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .test_mode(test_mode),
    .sync_reset_n(core_reset_n)
  );

  asrc_reset_sync u_ain_reset (
    .clk(clk_ain),
    .reset_n(rst_ain_n),
    .test_mode(test_mode),
    .sync_reset_n(ain_reset_n)
  );

  // the clk_cfg synchronizers run on the divided clock ahead of the activity gate
  asrc_reset_sync u_cfg_reset (
    .clk(clk_cfg_free),
    .reset_n(rst_cfg_n),
    .test_mode(test_mode),
    .sync_reset_n(cfg_reset_n)
  );

  // synchronous copies for registers that the other synchronous domain reads
  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_sreset (
    .clk(clk_core),
    .reset_n(1'b1),
    .d(rst_core_n),
    .q(core_sreset_n)
  );

  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_cfg_sreset (
    .clk(clk_cfg_free),
    .reset_n(1'b1),
    .d(rst_cfg_n),
    .q(cfg_sreset_n)
  );

endmodule
