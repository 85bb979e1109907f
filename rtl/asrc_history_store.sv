// History SRAMs with their write queues
//
// SRAM k holds channels k and k + 8. A pushed sample waits in the SRAM's
// queue until a cycle in which the MAC array does not read that SRAM, and
// is then written through port 0. Writing the channel-15 sample of a frame
// advances complete_frame.
module asrc_history_store
  import asrc_pkg::*;
(
  input  logic                                   gclk_array,
  input  logic                                   gclk_input,
  input  logic                                   core_reset_n,
  input  logic                                   core_sreset_n,

  // input capture
  input  logic                                   hist_push,
  input  logic [2:0]                             hist_push_sram,
  input  logic [SRAM_ADDR_W-1:0]                 hist_push_address,
  input  logic [SAMPLE_W-1:0]                    hist_push_data,
  input  logic                                   hist_push_last,

  // MAC array
  input  logic [HIST_SRAMS-1:0]                  hist_read,
  input  logic [HIST_SRAMS-1:0][SRAM_ADDR_W-1:0] hist_address,
  output logic [HIST_SRAMS-1:0][SRAM_DATA_W-1:0] hist_data,

  // controller, configuration and gates
  output logic [FRAME_W-1:0]                     complete_frame,
  output logic                                   queue_busy,
  output logic                                   event_queue_overflow
);

  logic [HIST_SRAMS-1:0] waiting;
  logic [HIST_SRAMS-1:0] overflow;
  logic [HIST_SRAMS-1:0] last_written;
  logic                  last_push;
  logic                  last_dropped;
  logic                  last_owed;
  logic                  frame_written;

  for (genvar sram = 0; sram < HIST_SRAMS; sram++) begin : gen_sram
    logic write;
    logic [SRAM_ADDR_W-1:0] head_address;
    logic [SAMPLE_W-1:0] head_data;
    logic head_last;

    // the MAC read has the cycle, the queue waits
    assign write = waiting[sram] && !hist_read[sram];
    assign last_written[sram] = write && head_last;

    asrc_write_queue u_queue (
      .gclk_array(gclk_array),
      .core_reset_n(core_reset_n),
      .push(hist_push && hist_push_sram == 3'(sram)),
      .push_address(hist_push_address),
      .push_data(hist_push_data),
      .push_last(hist_push_last),
      .overflow(overflow[sram]),
      .pop(write),
      .waiting(waiting[sram]),
      .head_address(head_address),
      .head_data(head_data),
      .head_last(head_last)
    );

    asrc_sram u_sram (
      .clk(gclk_array),
      .select(hist_read[sram] || write),
      .write(write),
      .write_mask(4'b1111),
      .address(hist_read[sram] ? hist_address[sram] : head_address),
      .write_data({8'h00, head_data}),
      .read_data(hist_data[sram])
    );
  end

  // dropped channel-15 sample
  // A channel-15 sample that a full queue drops still ends its frame, which
  // counts in the push cycle. A frame that a queued last sample ends in that
  // cycle comes first, and the dropped one is then owed to the next push to
  // SRAM 7. The owed bit changes only in those push cycles, when both the
  // input and the array clock are open.
  assign last_push = hist_push && hist_push_sram == 3'(HIST_SRAMS - 1);
  assign last_dropped = overflow[HIST_SRAMS - 1] && hist_push_last;
  assign frame_written = (|last_written) || (last_push && last_owed) || last_dropped;

  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_owed <= 1'b0;
    end else if (last_push) begin
      last_owed <= (|last_written) && (last_owed || last_dropped);
    end
  end

  // status read by the controller and the configuration unit
  // The MAC array holds the array gate open while the core reset is
  // asserted, so these synchronous resets take effect with no queue traffic.
  always_ff @(posedge gclk_array) begin
    if (!core_sreset_n) begin
      complete_frame <= '1;
      event_queue_overflow <= 1'b0;
    end else begin
      if (frame_written) begin
        complete_frame <= complete_frame + 1'b1;
      end
      if (|overflow) begin
        event_queue_overflow <= !event_queue_overflow;
      end
    end
  end

  assign queue_busy = |waiting;

endmodule
