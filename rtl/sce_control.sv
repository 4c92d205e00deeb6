// ---------------------------------------------------------------------------
// sce_control.sv : partition configuration, frame sequencing and status counters
// ---------------------------------------------------------------------------
module sce_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Configuration from the synchroniser
  input  logic            cfg_update_in,
  input  logic            cfg_enable_in,
  input  logic [2:0]      cfg_bin_shift_in,
  input  logic [5:0]      cfg_frame_rows_in,
  input  logic [11:0]     cfg_offset_in,
  input  logic [11:0]     cfg_bg_init_in,

  // Partition configuration
  output logic            cfg_enable_out,
  output logic [11:0]     cfg_offset_out,
  output logic [4:0]      cfg_rows_out,
  output logic [2:0]      cfg_bin_shift_out,
  output logic [11:0]     bg_init_out,

  // Partition status, straight from the partition port flops
  input  logic [3:0]      sta_frame_start_in,
  input  logic [3:0]      sta_frame_end_in,
  input  logic [3:0][3:0] sta_error_in,
  input  logic [3:0]      line_done_in,

  // Record path
  output logic                 frame_start_out,
  output logic [3:0][3:0]      frame_lanes_out,
  output logic [3:0]           frame_forming_out,
  output logic [3:0][3:0][1:0] lane_frame_tags_out,
  input  logic                 frames_full_in,
  input  logic                 list_done_in,
  input  logic [1:0]           list_tag_in,
  input  logic [8:0]      list_star_count_in,
  input  logic            list_error_in,
  input  logic [15:0]     list_drop_count_in,
  input  logic            list_lost_in,
  input  logic            seam_error_in,
  input  logic            draining_in,

  // Status towards the APB domain
  output logic [8:0]      list_star_count_out,
  output logic            list_valid_out,
  output logic [7:0]      list_frame_number_out,
  output logic [15:0]     list_drop_count_out,
  output logic [15:0]     frame_count_out,
  output logic [15:0]     lost_count_out,
  output logic [31:0]     pixel_count_out,
  output logic            frame_open_out,
  output logic            draining_out,
  output logic            list_done_out,
  output logic            list_lost_out,
  output logic [5:0]      error_out
);

  import sce_pkg::*;

  // Start reports further apart than this belong to different frames. It is
  // shorter than one line at minimum blanking (1088 cycles).
  localparam int ASSOCIATION_CYCLES = 1024;
  localparam int ALIGN_CYCLES       = 32;

  // Cycles from a frame marker at the partition port to its landed start
  // report (partition port flop, status flop, landing flop here)
  localparam int START_LATENCY      = 3;

  // =========================================================================
  // Landing flops
  // =========================================================================
  logic [3:0]      frame_start;
  logic [3:0]      frame_end;
  logic [3:0][3:0] stripe_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start  <= '0;
      frame_end    <= '0;
      stripe_error <= '0;
    end else begin
      frame_start  <= sta_frame_start_in;
      frame_end    <= sta_frame_end_in;
      stripe_error <= sta_error_in;
    end
  end

  // =========================================================================
  // Frame association and ALIGN check
  // =========================================================================
  logic            association_active;
  logic [10:0]     association_count;
  logic [1:0]      frame_tag;
  logic [3:0][3:0] frame_lanes;
  logic [3:0]      started;
  logic            new_frame;
  logic            start_phase;
  logic            align_error;
  logic            mixed_error;
  logic [3:0]      open;
  logic [1:0]      since_apply;
  logic            mixed_armed;
  logic [1:0]      mixed_limit;

  // Stripes that took each frame, by frame tag
  assign started = frame_lanes[frame_tag];

  // A stripe that starts again opens the next frame
  assign new_frame = (|frame_start) &
                     (~association_active | (|(frame_start & started)));

  assign start_phase = association_active &
                       (association_count <= 11'(ALIGN_CYCLES)) &
                       (started != 4'hF);

  assign align_error = association_active & ~new_frame &
                       (association_count == 11'(ALIGN_CYCLES)) &
                       ((started | frame_start) != 4'hF);

  // A configuration that reached the stripes after the first frame marker but
  // before its start report could be taken by the later stripes only. Such a
  // frame ran with mixed settings and is reported as ALIGN.
  assign mixed_error = association_active & ~new_frame & mixed_armed & (|frame_start) &
                       (association_count >= {9'd0, mixed_limit});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      association_active <= 1'b0;
      association_count  <= '0;
      frame_tag          <= 2'd3;
      frame_lanes        <= '0;
      open               <= '0;
      frame_start_out    <= 1'b0;
      mixed_armed        <= 1'b0;
      mixed_limit        <= '0;
    end else begin
      if (new_frame) begin
        association_active         <= 1'b1;
        association_count          <= 11'd1;
        frame_tag                     <= frame_tag + 2'd1;
        frame_lanes[frame_tag + 2'd1] <= frame_start;
        mixed_armed                <= since_apply != 2'd3;
        mixed_limit                <= 2'(START_LATENCY) - since_apply;
      end else begin
        frame_lanes[frame_tag] <= started | frame_start;
        if (association_active) begin
          association_count <= association_count + 11'd1;
          if (association_count == 11'(ASSOCIATION_CYCLES)) begin
            association_active <= 1'b0;
          end
        end
      end

      open            <= (open | frame_start) & ~frame_end;
      frame_start_out <= new_frame;
    end
  end

  assign frame_lanes_out = frame_lanes;

  always_comb begin
    for (int tag = 0; tag < 4; tag++) begin
      frame_forming_out[tag] = association_active & (frame_tag == 2'(tag));
    end
  end

  // =========================================================================
  // Stripe frames
  // =========================================================================
  // A stripe counts its record parity over the frames it took itself, so one
  // that missed a frame runs off the top from then on. Each stripe start
  // notes the top's frame tag in the stripe's next frame entry, and the lane
  // tags the stripe's records from these entries in stripe frame order.
  logic [3:0][1:0]      lane_write;
  logic [3:0][3:0][1:0] lane_frame_tags;
  logic [1:0]           join_tag;

  assign join_tag = new_frame ? frame_tag + 2'd1 : frame_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_write      <= '0;
      lane_frame_tags <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (frame_start[k]) begin
          lane_write[k]                       <= lane_write[k] + 2'd1;
          lane_frame_tags[k][lane_write[k]] <= join_tag;
        end
      end
    end
  end

  assign lane_frame_tags_out = lane_frame_tags;

  // =========================================================================
  // Per-frame error flags
  // =========================================================================
  // One entry for each frame tag, written at the frame's start and read when
  // its list completes
  logic [3:0]      flag_align;
  logic [3:0]      flag_error;
  logic [3:0][7:0] flag_number;
  logic [3:0][1:0] stripe_tag;
  logic            list_valid;

  assign list_valid = ~list_error_in & ~flag_align[list_tag_in] & ~flag_error[list_tag_in];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_align  <= '0;
      flag_error  <= '0;
      flag_number <= '0;
      stripe_tag  <= '0;
    end else begin
      if (new_frame) begin
        flag_align[frame_tag + 2'd1]  <= 1'b0;
        flag_error[frame_tag + 2'd1]  <= 1'b0;
        flag_number[frame_tag + 2'd1] <= frame_count_out[7:0];
      end
      if (align_error | mixed_error) begin
        flag_align[frame_tag] <= 1'b1;
      end

      // LENGTH, EARLY and OVERFLOW of an open frame; line-end overflow after
      // the frame end reaches the list through the frame-end record instead
      for (int k = 0; k < 4; k++) begin
        if (open[k] & (stripe_error[k][ERR_LENGTH] | stripe_error[k][ERR_EARLY] |
                       stripe_error[k][ERR_OVERFLOW])) begin
          flag_error[stripe_tag[k]] <= 1'b1;
        end
        if (frame_start[k]) begin
          stripe_tag[k] <= join_tag;
        end
      end
    end
  end

  // =========================================================================
  // Frames held at the top
  // =========================================================================
  // The top tells four frames apart. While it holds four, the partitions see
  // ENABLE clear and refuse further markers. The hold changes outside the
  // start window only, so that the four stripes see it alike.
  logic hold_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_frames <= 1'b0;
    end else if (!start_phase && !(|frame_start) && !new_frame) begin
      hold_frames <= frames_full_in;
    end
  end

  // =========================================================================
  // Status counters and list results
  // =========================================================================
  logic [2:0] lines_done;

  assign lines_done = {2'd0, line_done_in[0]} + {2'd0, line_done_in[1]} +
                      {2'd0, line_done_in[2]} + {2'd0, line_done_in[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_out       <= '0;
      lost_count_out        <= '0;
      pixel_count_out       <= '0;
      list_star_count_out   <= '0;
      list_valid_out        <= 1'b0;
      list_frame_number_out <= '0;
      list_drop_count_out   <= '0;
      list_done_out         <= 1'b0;
      list_lost_out         <= 1'b0;
      error_out             <= '0;
      frame_open_out        <= 1'b0;
      draining_out          <= 1'b0;
    end else begin
      if (new_frame) begin
        frame_count_out <= frame_count_out + 16'd1;
      end

      if (list_lost_in & (lost_count_out != 16'hFFFF)) begin
        lost_count_out <= lost_count_out + 16'd1;
      end

      // Every processed line holds exactly 1024 pixels
      pixel_count_out[31:10] <= pixel_count_out[31:10] + {19'd0, lines_done};

      if (list_done_in) begin
        list_star_count_out   <= list_star_count_in;
        list_valid_out        <= list_valid;
        list_frame_number_out <= flag_number[list_tag_in];
        list_drop_count_out   <= list_drop_count_in;
      end

      list_done_out  <= list_done_in;
      list_lost_out  <= list_lost_in;
      error_out      <= {seam_error_in,
                         align_error | mixed_error,
                         |{stripe_error[3][ERR_OVERFLOW], stripe_error[2][ERR_OVERFLOW],
                           stripe_error[1][ERR_OVERFLOW], stripe_error[0][ERR_OVERFLOW]},
                         |{stripe_error[3][ERR_STRAY], stripe_error[2][ERR_STRAY],
                           stripe_error[1][ERR_STRAY], stripe_error[0][ERR_STRAY]},
                         |{stripe_error[3][ERR_EARLY], stripe_error[2][ERR_EARLY],
                           stripe_error[1][ERR_EARLY], stripe_error[0][ERR_EARLY]},
                         |{stripe_error[3][ERR_LENGTH], stripe_error[2][ERR_LENGTH],
                           stripe_error[1][ERR_LENGTH], stripe_error[0][ERR_LENGTH]}};
      frame_open_out <= |open;
      draining_out   <= draining_in;
    end
  end

  // =========================================================================
  // Partition configuration
  // =========================================================================
  // A configuration that arrives while the stripes are taking their frame
  // markers waits until all four have started (or the ALIGN window closes),
  // so the four stripes sample the same values.
  logic cfg_pending;
  logic cfg_apply;
  logic cfg_clk;
  logic cfg_enable;

  assign cfg_apply = cfg_pending & ~start_phase & ~(|frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      since_apply <= 2'd3;
    end else begin
      if (cfg_update_in) begin
        cfg_pending <= 1'b1;
      end else if (cfg_apply) begin
        cfg_pending <= 1'b0;
      end

      if (cfg_apply) begin
        since_apply <= 2'd0;
      end else if (since_apply != 2'd3) begin
        since_apply <= since_apply + 2'd1;
      end
    end
  end

  // Kept open during reset, so that the group is cleared in simulation even
  // when the reset net starts low and never falls
  sce_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable_in (cfg_apply | ~rst_n),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable        <= 1'b0;
      cfg_offset_out    <= 12'd16;
      cfg_rows_out      <= 5'd31;
      cfg_bin_shift_out <= 3'd0;
      bg_init_out       <= 12'd0;
    end else begin
      cfg_enable        <= cfg_enable_in;
      cfg_offset_out    <= cfg_offset_in;
      cfg_rows_out      <= 5'(cfg_frame_rows_in - 6'd1);
      cfg_bin_shift_out <= cfg_bin_shift_in;
      bg_init_out       <= cfg_bg_init_in;
    end
  end

  assign cfg_enable_out = cfg_enable & ~hold_frames;

endmodule
