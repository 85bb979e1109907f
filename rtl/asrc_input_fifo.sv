// Input FIFO from clk_ain to clk_core, 8 entries with Gray pointers.
// Each side blocks the crossing before it clears its own pointer, so neither
// pointer is ever cleared asynchronously, and each side leaves the flush only
// when both resets have ended. The write side runs on the gated clk_ain,
// which stays open until the synchronized read pointer has caught up with
// the write pointer, so a stopped write side always holds the true read
// pointer.
module asrc_input_fifo (
  input  logic        clk_ain,
  input  logic        gclk_ain,
  input  logic        rst_ain_n,
  input  logic        clk_core,
  input  logic        gclk_input,
  input  logic        rst_core_n,
  input  logic        core_sreset_n,
  input  logic        write_valid,
  input  logic [27:0] write_data,
  output logic        read_valid,
  output logic [27:0] read_data,
  output logic        flush,
  output logic        overflow_toggle,
  output logic        write_busy
);

  logic [27:0] entries [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_binary;
  logic [3:0]  write_next;
  logic [3:0]  read_pointer;
  logic [3:0]  read_binary;
  logic [3:0]  read_next;
  logic [3:0]  read_pointer_ain;
  logic [3:0]  write_pointer_core;
  logic        ain_running_write;
  logic        core_running_write;
  logic        write_clear;
  logic        full;
  logic        push;
  logic        overflow_ain;
  logic        ain_running_read;
  logic        core_running_read;

  // write side flush
  // The pointer is cleared three clk_ain edges after rst_ain_n, when the
  // core side has blocked already. The core reset blocks at once, since the
  // read pointer clears four clk_core cycles after it.
  asrc_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_ain_release_write (
    .clk(clk_ain),
    .reset_n(1'b1),
    .d(rst_ain_n),
    .q(ain_running_write)
  );

  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_release_write (
    .clk(clk_ain),
    .reset_n(rst_core_n),
    .d(1'b1),
    .q(core_running_write)
  );

  assign write_clear = !ain_running_write || !core_running_write;

  // write side clock enable, without the new sample, which input capture adds
  assign write_busy = write_valid || write_clear || (write_pointer != read_pointer_ain);

  // write side
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index++) begin : g_read_pointer_sync
      asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync (
        .clk(gclk_ain),
        .reset_n(1'b1),
        .d(read_pointer[bit_index]),
        .q(read_pointer_ain[bit_index])
      );
    end
  endgenerate

  assign write_binary = write_pointer ^ (write_pointer >> 1) ^ (write_pointer >> 2) ^ (write_pointer >> 3);
  assign write_next = (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
  assign full = write_pointer == {~read_pointer_ain[3:2], read_pointer_ain[1:0]};
  assign push = write_valid && !full && !write_clear;

  always_ff @(posedge gclk_ain) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
    end else if (push) begin
      write_pointer <= write_next;
    end
  end

  always_ff @(posedge gclk_ain) begin
    if (push) begin
      entries[write_binary[2:0]] <= write_data;
    end
  end

  // a full FIFO drops the sample and inverts the overflow toggle
  always_ff @(posedge gclk_ain) begin
    if (write_clear) begin
      overflow_ain <= 1'b0;
    end else if (write_valid && full) begin
      overflow_ain <= !overflow_ain;
    end
  end

  // read side flush, the core reset delayed by two more stages
  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ain_release_read (
    .clk(clk_core),
    .reset_n(1'b1),
    .d(rst_ain_n),
    .q(ain_running_read)
  );

  // The core reset is of this domain, so its delay runs on the input gate,
  // which a core reset opens and the flush holds open.
  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_release_read (
    .clk(gclk_input),
    .reset_n(1'b1),
    .d(core_sreset_n),
    .q(core_running_read)
  );

  assign flush = !ain_running_read || !core_running_read;

  // read side
  generate
    for (bit_index = 0; bit_index < 4; bit_index++) begin : g_write_pointer_sync
      asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync (
        .clk(clk_core),
        .reset_n(1'b1),
        .d(write_pointer[bit_index]),
        .q(write_pointer_core[bit_index])
      );
    end
  endgenerate

  asrc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_overflow_sync (
    .clk(clk_core),
    .reset_n(1'b1),
    .d(overflow_ain),
    .q(overflow_toggle)
  );

  assign read_binary = read_pointer ^ (read_pointer >> 1) ^ (read_pointer >> 2) ^ (read_pointer >> 3);
  assign read_next = (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
  assign read_valid = (write_pointer_core != read_pointer) && !flush;
  assign read_data = entries[read_binary[2:0]];

  // every valid entry is popped at once
  always_ff @(posedge gclk_input) begin
    if (flush) begin
      read_pointer <= 4'd0;
    end else if (read_valid) begin
      read_pointer <= read_next;
    end
  end

endmodule
