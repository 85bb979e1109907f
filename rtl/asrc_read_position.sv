// 56-bit read position and the frame position it hands to the MAC array
module asrc_read_position
  import asrc_pkg::*;
(
  input  logic              gclk_position,
  input  logic              core_reset_n,
  input  logic              core_sreset_n,
  input  logic              tick,
  input  logic              frame_check,
  input  logic [INCR_W-1:0] incr,
  input  logic              frame_runs,
  input  logic              recentre,
  input  logic [39:0]       recentre_position,
  output logic [39:0]       read_position,
  output logic [31:0]       frame_pos
);

  logic [55:0]         position;
  logic [POS_FRAC_W:0] fraction_sum;
  logic [15:0]         pointer_sum;

  // fraction add with its carry into the pointer, in one cycle
  assign fraction_sum = {1'b0, position[POS_FRAC_W-1:0]} + {1'b0, incr[POS_FRAC_W-1:0]};
  assign pointer_sum = position[55:POS_FRAC_W] + {13'd0, incr[INCR_W-1:POS_FRAC_W]} + {15'd0, fraction_sum[POS_FRAC_W]};

  always_ff @(posedge gclk_position or negedge core_reset_n) begin
    if (!core_reset_n) begin
      position <= 56'd0;
    end else if (tick) begin
      position <= {pointer_sum, fraction_sum[POS_FRAC_W-1:0]};
    end else if (recentre) begin
      position <= {recentre_position, 16'd0};
    end
  end

  // sequence number, rd_ptr[7:0], p and f of the latest frame that runs
  always_ff @(posedge gclk_position) begin
    if (!core_sreset_n) begin
      frame_pos <= 32'd0;
    end else if (frame_check && frame_runs) begin
      frame_pos <= {frame_pos[31:25] + 7'd1, position[POS_FRAC_W+7:23]};
    end
  end

  // 16.24 view for the loops
  assign read_position = position[55:16];

endmodule
