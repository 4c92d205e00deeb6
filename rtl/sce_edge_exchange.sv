// ---------------------------------------------------------------------------
// sce_edge_exchange.sv : forwards edge foreground bits between neighbour stripes
// ---------------------------------------------------------------------------
module sce_edge_exchange (
  input  logic       clk,
  input  logic       rst_n,

  // Partition outputs, straight from the partition port flops
  input  logic [3:0] edge_valid_in,
  input  logic [3:0] edge_left_fg_in,
  input  logic [3:0] edge_right_fg_in,
  input  logic [3:0] frame_start_in,

  // Neighbour bits towards the partitions
  output logic [3:0] nbr_valid_out,
  output logic [3:0] left_nbr_out,
  output logic [3:0] right_nbr_out,

  // Landed line ends for the pixel counter
  output logic [3:0] line_done_out
);

  // =========================================================================
  // Landing flops
  // =========================================================================
  logic [3:0] edge_valid;
  logic [3:0] edge_left_fg;
  logic [3:0] edge_right_fg;
  logic [3:0] frame_start;
  logic [3:0] frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid    <= '0;
      edge_left_fg  <= '0;
      edge_right_fg <= '0;
      frame_start   <= '0;
    end else begin
      edge_valid    <= edge_valid_in;
      edge_left_fg  <= edge_left_fg_in;
      edge_right_fg <= edge_right_fg_in;
      frame_start   <= frame_start_in;
    end
  end

  assign line_done_out = edge_valid;
  assign frame_end     = ~edge_valid & edge_left_fg & edge_right_fg;

  // =========================================================================
  // Holding registers
  // =========================================================================
  // left_*[k] holds stripe k-1's column 1023 bit, right_*[k] holds stripe
  // k+1's column 0 bit. The outer sides of stripes 0 and 3 are always
  // present as background. A source that has ended its frame and has no bit
  // left in its register is gone, and the other side's bits of that frame can
  // then never be paired, so they are discarded. A held bit is kept over its
  // own source's next frame marker, since the other side may still send it.
  // After reset no source has a frame open, so every inner source starts as
  // ended.
  logic [3:0] left_full;
  logic [3:0] left_bit;
  logic [3:0] left_ended;
  logic [3:0] right_full;
  logic [3:0] right_bit;
  logic [3:0] right_ended;
  logic [3:0] left_arrive;
  logic [3:0] left_source;
  logic [3:0] left_end;
  logic [3:0] left_start;
  logic [3:0] right_arrive;
  logic [3:0] right_source;
  logic [3:0] right_end;
  logic [3:0] right_start;
  logic [3:0] left_ready;
  logic [3:0] right_ready;
  logic [3:0] left_gone;
  logic [3:0] right_gone;
  logic [3:0] left_value;
  logic [3:0] right_value;
  logic [3:0] fire;
  logic [3:0] gone;
  logic [3:0] gone_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k == 0) begin
        left_arrive[k] = 1'b0;
        left_source[k] = 1'b0;
        left_end[k]    = 1'b0;
        left_start[k]  = 1'b0;
      end else begin
        left_arrive[k] = edge_valid[k-1];
        left_source[k] = edge_right_fg[k-1];
        left_end[k]    = frame_end[k-1];
        left_start[k]  = frame_start[k-1];
      end

      if (k == 3) begin
        right_arrive[k] = 1'b0;
        right_source[k] = 1'b0;
        right_end[k]    = 1'b0;
        right_start[k]  = 1'b0;
      end else begin
        right_arrive[k] = edge_valid[k+1];
        right_source[k] = edge_left_fg[k+1];
        right_end[k]    = frame_end[k+1];
        right_start[k]  = frame_start[k+1];
      end

      left_ready[k]  = (k == 0) | left_full[k] | left_arrive[k];
      right_ready[k] = (k == 3) | right_full[k] | right_arrive[k];
      left_gone[k]   = left_ended[k] & ~left_full[k] & ~left_arrive[k];
      right_gone[k]  = right_ended[k] & ~right_full[k] & ~right_arrive[k];
      left_value[k]  = left_full[k] ? left_bit[k] : left_source[k];
      right_value[k] = right_full[k] ? right_bit[k] : right_source[k];
      fire[k]        = left_ready[k] & right_ready[k];
      gone[k]        = left_gone[k] | right_gone[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_full     <= '0;
      left_bit      <= '0;
      left_ended    <= 4'b1110;
      right_full    <= '0;
      right_bit     <= '0;
      right_ended   <= 4'b0111;
      gone_q        <= '0;
      nbr_valid_out <= '0;
      left_nbr_out  <= '0;
      right_nbr_out <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        // Left source
        if (right_gone[k]) begin
          left_full[k] <= 1'b0;
        end else if (fire[k]) begin
          left_full[k] <= left_full[k] & left_arrive[k];
          left_bit[k]  <= left_source[k];
        end else if (left_arrive[k] & ~left_full[k]) begin
          left_full[k] <= 1'b1;
          left_bit[k]  <= left_source[k];
        end
        if (left_start[k]) begin
          left_ended[k] <= 1'b0;
        end else if (left_end[k]) begin
          left_ended[k] <= 1'b1;
        end

        // Right source
        if (left_gone[k]) begin
          right_full[k] <= 1'b0;
        end else if (fire[k]) begin
          right_full[k] <= right_full[k] & right_arrive[k];
          right_bit[k]  <= right_source[k];
        end else if (right_arrive[k] & ~right_full[k]) begin
          right_full[k] <= 1'b1;
          right_bit[k]  <= right_source[k];
        end
        if (right_start[k]) begin
          right_ended[k] <= 1'b0;
        end else if (right_end[k]) begin
          right_ended[k] <= 1'b1;
        end

        // The bits hold between pulses. A change of the left bit without
        // valid tells the partition that a neighbour has gone. A neighbour
        // that never started the partition's frame stays gone from its last
        // frame end, so the report is given again after each line end of the
        // partition, by which time its seam keys unit has taken the frame.
        gone_q[k]        <= gone[k] & ~edge_valid[k];
        nbr_valid_out[k] <= fire[k];
        if (fire[k]) begin
          left_nbr_out[k]  <= (k == 0) ? 1'b0 : left_value[k];
          right_nbr_out[k] <= (k == 3) ? 1'b0 : right_value[k];
        end else if (gone[k] & ~gone_q[k]) begin
          left_nbr_out[k]  <= ~left_nbr_out[k];
        end
      end
    end
  end

endmodule
