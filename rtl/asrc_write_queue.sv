// Four-entry write queue in front of one history SRAM
module asrc_write_queue
  import asrc_pkg::*;
(
  input  logic                   gclk_array,
  input  logic                   core_reset_n,

  input  logic                   push,
  input  logic [SRAM_ADDR_W-1:0] push_address,
  input  logic [SAMPLE_W-1:0]    push_data,
  input  logic                   push_last,
  output logic                   overflow,

  input  logic                   pop,
  output logic                   waiting,
  output logic [SRAM_ADDR_W-1:0] head_address,
  output logic [SAMPLE_W-1:0]    head_data,
  output logic                   head_last
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);

  typedef struct packed {
    logic [SRAM_ADDR_W-1:0] address;
    logic [SAMPLE_W-1:0] data;
    logic last;
  } entry_t;

  entry_t entries [DEPTH];

  // pointers carry one wrap bit, so full and empty differ
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic full;
  logic accept;

  assign waiting = write_pointer != read_pointer;
  assign full = write_pointer == {!read_pointer[POINTER_W], read_pointer[POINTER_W-1:0]};
  assign accept = push && !full;
  assign overflow = push && full;

  always_ff @(posedge gclk_array or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    always_ff @(posedge gclk_array) begin
      if (accept && write_pointer[POINTER_W-1:0] == POINTER_W'(index)) begin
        entries[index] <= '{address: push_address, data: push_data, last: push_last};
      end
    end
  end

  assign head_address = entries[read_pointer[POINTER_W-1:0]].address;
  assign head_data = entries[read_pointer[POINTER_W-1:0]].data;
  assign head_last = entries[read_pointer[POINTER_W-1:0]].last;

endmodule
