// ---------------------------------------------------------------------------
// sce_closure_queue.sv : record landing, closure FIFO and landing slot
// ---------------------------------------------------------------------------
module sce_closure_queue #(
  parameter bit LEFT_SEAM  = 1'b1,
  parameter bit RIGHT_SEAM = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Partition record port
  input  logic                 rec_valid_in,
  input  logic                 rec_last_in,
  input  logic [95:0]          rec_data_in,
  output logic                 rec_credit_out,
  output logic                 rec_seam_credit_out,
  input  logic [3:0][1:0]      frame_tags_in,

  // Closure FIFO head
  output logic                 head_valid_out,
  output logic                 head_end_out,
  output logic [1:0]           head_tag_out,
  output logic                 head_error_out,
  output logic [33:0]          head_sum_i_out,
  output logic [42:0]          head_sum_ix_out,
  output logic [44:0]          head_sum_iy_out,
  input  logic                 head_pop_in,

  // Landing slot
  output logic                 slot_valid_out,
  output logic [2:0]           slot_type_out,
  output logic [1:0]           slot_tag_out,
  output logic                 slot_error_out,
  output logic [33:0]          slot_sum_i_out,
  output logic [42:0]          slot_sum_ix_out,
  output logic [44:0]          slot_sum_iy_out,
  output logic [3:0][13:0]     slot_keys_out,
  input  logic                 slot_release_in
);

  import sce_pkg::*;

  localparam int DEPTH = CLOSURE_CREDITS;

  // =========================================================================
  // Landing
  // =========================================================================
  // The port lands straight in the FIFO tail or the landing slot. Beat 0
  // chooses the destination by its type, and beat 1 follows it there.
  logic        beat0;
  logic        beat1;
  logic [2:0]  port_type;
  logic        port_parity;
  logic [1:0]  port_tag;
  logic        port_to_fifo;
  logic        route_fifo;
  logic        route_delimiter;
  logic [1:0]  fifo_frame;
  logic [1:0]  slot_frame;
  logic [1:0]  stream_frame;

  assign beat0        = rec_valid_in & ~rec_last_in;
  assign beat1        = rec_valid_in & rec_last_in;
  assign port_type    = rec_data_in[B0_TYPE_MSB:B0_TYPE_LSB];
  assign port_to_fifo = (port_type == REC_CLOSURE) || (port_type == REC_FRAME_END);

  // Records land with the top's frame tag in place of the stripe's parity.
  // Each of the lane's two streams keeps its frames in order and ends each
  // with one record, FRAME_END in the FIFO and FRAME_MAX through the slot, so
  // a stream's oldest open frame is counted from those. A record of the
  // stream's next frame is told apart by its parity.
  assign port_parity  = rec_data_in[B0_PARITY];
  assign stream_frame = port_to_fifo ? fifo_frame : slot_frame;
  assign port_tag     = frame_tags_in[stream_frame + 2'(port_parity != stream_frame[0])];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_fifo      <= 1'b0;
      route_delimiter <= 1'b0;
      fifo_frame      <= 2'd0;
      slot_frame      <= 2'd0;
    end else begin
      if (beat0) begin
        route_fifo      <= port_to_fifo;
        route_delimiter <= (port_type == REC_FRAME_END) | (port_type == REC_FRAME_MAX);
      end
      if (beat1 && route_delimiter && route_fifo) begin
        fifo_frame <= fifo_frame + 2'd1;
      end
      if (beat1 && route_delimiter && !route_fifo) begin
        slot_frame <= slot_frame + 2'd1;
      end
    end
  end

  // A partition sends a frame's FRAME_END record only once that frame's
  // FRAME_MAX record has left (specification, section 6.4), so the FRAME_MAX
  // records landed are never fewer than the FRAME_END records, counting the
  // one that lands. The count feeds only the assertion, and synthesis removes
  // it. The first reset arms the rule, since a bench may start the flops in a
  // random state.
  logic       order_armed = 1'b0;
  logic [3:0] order_maxima_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_armed        <= 1'b1;
      order_maxima_ahead <= '0;
    end else if (order_armed && beat0) begin
      if (port_type == REC_FRAME_MAX) begin
        order_maxima_ahead <= order_maxima_ahead + 4'd1;
      end
      if (port_type == REC_FRAME_END) begin
        assert (order_maxima_ahead != 4'd0)
          else $error("RECORD ORDER %m: FRAME_END record landed before its frame's FRAME_MAX record");
        order_maxima_ahead <= order_maxima_ahead - 4'd1;
      end
    end
  end

  logic fifo_push;
  logic slot_fill;

  assign fifo_push = beat1 & route_fifo;
  assign slot_fill = beat1 & ~route_fifo;

  // =========================================================================
  // Closure FIFO
  // =========================================================================
  // Records enter at the tail and move one entry towards the head in every
  // cycle that the entry below is free or emptying. The head is then always
  // entry 0, so no read multiplexer is needed.
  localparam int TAIL = DEPTH - 1;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_leave;
  logic [TAIL-1:0]        entry_space;
  logic [DEPTH-1:0]       entry_move;

  logic [DEPTH-1:0]       entry_end;
  logic [DEPTH-1:0][1:0]  entry_tag;
  logic [DEPTH-1:0]       entry_error;
  logic [DEPTH-1:0][33:0] entry_sum_i;
  logic [DEPTH-1:0][42:0] entry_sum_ix;
  logic [DEPTH-1:0][44:0] entry_sum_iy;

  assign entry_leave[0]   = head_pop_in;
  assign entry_move[TAIL] = fifo_push;

  for (genvar entry = 0; entry < TAIL; entry++) begin : g_move
    assign entry_space[entry]   = ~entry_valid[entry] | entry_leave[entry];
    assign entry_move[entry]    = entry_space[entry] & entry_valid[entry+1];
    assign entry_leave[entry+1] = entry_move[entry];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_move | (entry_valid & ~entry_leave);
    end
  end

  // The tail loads from the port beat by beat, every other entry from the
  // entry behind it. A beat 0 can find a record left in the tail only while
  // four records are held, which the lane's four closure credits rule out.
  logic tail_header_load;

  assign tail_header_load = beat0 & port_to_fifo;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        header_clk;
    logic        end_flag;
    logic [1:0]  tag;
    logic        error;
    logic [33:0] sum_i;
    logic [42:0] sum_ix;
    logic [44:0] sum_iy;

    if (entry == TAIL) begin : g_tail
      logic sum_clk;

      sce_clock_gate u_header_gate (
        .clk       (clk),
        .enable_in (tail_header_load),
        .test_mode (test_mode),
        .clk_out   (header_clk)
      );

      sce_clock_gate u_sum_gate (
        .clk       (clk),
        .enable_in (fifo_push),
        .test_mode (test_mode),
        .clk_out   (sum_clk)
      );

      always_ff @(posedge header_clk) begin
        end_flag <= (port_type == REC_FRAME_END);
        tag      <= port_tag;
        error    <= rec_data_in[B0_ERROR];
        sum_i    <= rec_data_in[B0_SUM_I_MSB:B0_SUM_I_LSB];
        sum_ix   <= rec_data_in[B0_SUM_IX_MSB:B0_SUM_IX_LSB];
      end

      always_ff @(posedge sum_clk) begin
        sum_iy <= rec_data_in[B1_SUM_IY_MSB:B1_SUM_IY_LSB];
      end
    end else begin : g_body
      sce_clock_gate u_move_gate (
        .clk       (clk),
        .enable_in (entry_move[entry]),
        .test_mode (test_mode),
        .clk_out   (header_clk)
      );

      always_ff @(posedge header_clk) begin
        end_flag <= entry_end[entry+1];
        tag      <= entry_tag[entry+1];
        error    <= entry_error[entry+1];
        sum_i    <= entry_sum_i[entry+1];
        sum_ix   <= entry_sum_ix[entry+1];
        sum_iy   <= entry_sum_iy[entry+1];
      end
    end

    assign entry_end[entry]    = end_flag;
    assign entry_tag[entry]    = tag;
    assign entry_error[entry]  = error;
    assign entry_sum_i[entry]  = sum_i;
    assign entry_sum_ix[entry] = sum_ix;
    assign entry_sum_iy[entry] = sum_iy;
  end

  assign head_valid_out  = entry_valid[0];
  assign head_end_out    = entry_end[0];
  assign head_tag_out    = entry_tag[0];
  assign head_error_out  = entry_error[0];
  assign head_sum_i_out  = entry_sum_i[0];
  assign head_sum_ix_out = entry_sum_ix[0];
  assign head_sum_iy_out = entry_sum_iy[0];

  // =========================================================================
  // Landing slot
  // =========================================================================
  logic [13:0] slot_left0;
  logic [13:0] slot_left1;
  logic [13:0] slot_right0;
  logic [13:0] slot_right1;
  logic        slot_header_load;
  logic        slot_header_clk;
  logic        slot_tail_clk;

  assign slot_header_load = beat0 & ~port_to_fifo;

  sce_clock_gate u_slot_header_gate (
    .clk       (clk),
    .enable_in (slot_header_load),
    .test_mode (test_mode),
    .clk_out   (slot_header_clk)
  );

  sce_clock_gate u_slot_tail_gate (
    .clk       (clk),
    .enable_in (slot_fill),
    .test_mode (test_mode),
    .clk_out   (slot_tail_clk)
  );

  always_ff @(posedge slot_header_clk) begin
    slot_type_out    <= port_type;
    slot_tag_out     <= port_tag;
    slot_error_out   <= rec_data_in[B0_ERROR];
    slot_sum_i_out   <= rec_data_in[B0_SUM_I_MSB:B0_SUM_I_LSB];
    slot_sum_ix_out  <= rec_data_in[B0_SUM_IX_MSB:B0_SUM_IX_LSB];
  end

  always_ff @(posedge slot_tail_clk) begin
    slot_sum_iy_out  <= rec_data_in[B1_SUM_IY_MSB:B1_SUM_IY_LSB];
  end

  // The top ignores the keys of the block's outer edges, so the lanes of
  // stripes 0 and 3 keep no key of that side
  if (LEFT_SEAM) begin : g_left
    always_ff @(posedge slot_header_clk) begin
      slot_left0 <= rec_data_in[B0_LEFT0_MSB:B0_LEFT0_LSB];
    end

    always_ff @(posedge slot_tail_clk) begin
      slot_left1 <= rec_data_in[B1_LEFT1_MSB:B1_LEFT1_LSB];
    end
  end else begin : g_no_left
    assign slot_left0 = '0;
    assign slot_left1 = '0;
  end

  if (RIGHT_SEAM) begin : g_right
    always_ff @(posedge slot_tail_clk) begin
      slot_right0 <= rec_data_in[B1_RIGHT0_MSB:B1_RIGHT0_LSB];
      slot_right1 <= rec_data_in[B1_RIGHT1_MSB:B1_RIGHT1_LSB];
    end
  end else begin : g_no_right
    assign slot_right0 = '0;
    assign slot_right1 = '0;
  end

  assign slot_keys_out = {slot_right1, slot_right0, slot_left1, slot_left0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_out <= 1'b0;
    end else if (slot_fill) begin
      slot_valid_out <= 1'b1;
    end else if (slot_release_in) begin
      slot_valid_out <= 1'b0;
    end
  end

  // =========================================================================
  // Credits
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_credit_out      <= 1'b0;
      rec_seam_credit_out <= 1'b0;
    end else begin
      rec_credit_out      <= head_pop_in;
      rec_seam_credit_out <= slot_release_in;
    end
  end

endmodule
