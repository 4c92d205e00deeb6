// ---------------------------------------------------------------------------
// sce_closure.sv : class gathering, frame maximum and frame-end flush
// ---------------------------------------------------------------------------
module sce_closure #(
  parameter int LIVE_LABELS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Frame events
  input  logic         frame_start_in,
  input  logic         frame_done_in,
  input  logic         frame_error_in,
  input  logic         overflow_in,
  input  logic         end_overflow_in,
  input  logic         keys_final_in,
  output logic         flush_done_out,

  // Labeller tables
  output logic [7:0]   scan_label_out,
  input  logic         scan_closing_in,
  input  logic         scan_has_sums_in,
  input  logic         any_closing_in,
  input  logic         folds_pending_in,
  output logic         free_out,
  output logic [7:0]   free_label_out,
  output logic         flush_mark_out,
  output logic         flush_parity_out,

  // Accumulator memory
  output logic         gather_req_out,
  output logic [7:0]   gather_label_out,
  input  logic         gather_grant_in,
  input  logic         gather_data_valid_in,
  output logic         ring_wr_req_out,
  output logic [7:0]   ring_wr_addr_out,
  output logic [127:0] ring_wr_data_out,
  input  logic         ring_wr_grant_in,
  output logic         ring_rd_req_out,
  output logic [7:0]   ring_rd_addr_out,
  input  logic         ring_rd_grant_in,
  input  logic         ring_data_valid_in,
  input  logic [124:0] mem_data_in,

  // Seam keys
  output logic         close_req_out,
  output logic [7:0]   close_root_out,
  output logic         close_parity_out,
  input  logic         close_ack_in,
  input  logic         close_keyed_in,
  output logic         max_req_out,
  output logic         max_parity_out,
  output logic         max_valid_out,
  input  logic         max_ack_in,
  input  logic         sums_held_in,
  output logic [121:0] held_sums_out,

  // Record port
  input  logic         record_req_in,
  output logic         record_fetch_out,
  output logic         record_valid_out,
  output logic [124:0] record_data_out
);

  localparam int          N         = LIVE_LABELS;
  localparam int          RING_SIZE = 256 - LIVE_LABELS;
  localparam logic [7:0]  NONE      = 8'hFF;

  // ---------------------------------------------------------------------------
  // Record parity and frame errors
  // ---------------------------------------------------------------------------
  logic parity;
  logic frame_open;
  logic error_open;
  logic error_end;

  typedef enum logic [2:0] {F_IDLE, F_MARK, F_GATHER, F_MAX, F_REST, F_LAST, F_DONE} f_state_t;
  f_state_t   f_state;
  logic [7:0] lap;
  logic       lap_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity     <= 1'b0;
      frame_open <= 1'b0;
      error_open <= 1'b0;
      error_end  <= 1'b0;
    end else begin
      if (frame_start_in) begin
        frame_open <= 1'b1;
        error_open <= 1'b0;
      end
      if (frame_done_in) begin
        frame_open <= 1'b0;
        error_end  <= error_open | frame_error_in | overflow_in;
      end else begin
        if ((frame_error_in || overflow_in) && frame_open && !frame_start_in) begin
          error_open <= 1'b1;
        end
        // An OVERFLOW raised during the flush can lose only the next frame's
        // pixels, runs or lines, so it stays off this frame's FRAME_END record.
        // Line-end overflow of this frame after its end arrives on
        // end_overflow_in instead.
        if ((frame_error_in && !frame_open) || end_overflow_in) begin
          error_end <= 1'b1;
        end
      end
      if (flush_done_out) begin
        parity <= ~parity;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gather of one class
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {G_SCAN, G_READ, G_WAIT, G_CLOSE, G_RING} g_state_t;
  g_state_t     g_state;
  logic [7:0]   scan;
  logic [7:0]   g_root;
  logic [1:0]   g_pending;
  logic [121:0] g_sums;

  logic         max_valid;
  logic [121:0] max_sums;

  logic         read_step;
  logic         ring_full;
  logic         ring_push;
  logic         label_push;
  logic [127:0] ring_entry;
  logic         new_is_max;
  logic         defer;
  logic         rest;
  logic         scan_step;

  // A class is a single label once every fold is done, so one read gathers it.
  // The sums of a queued SEAM or FRAME_MAX record stay in g_sums or max_sums
  // until the record port has sent it, so no gather starts meanwhile.
  assign scan_label_out   = scan;
  assign gather_label_out = g_root;
  assign gather_req_out   = g_state == G_READ && scan_has_sums_in && !folds_pending_in && !sums_held_in;
  assign read_step        = g_state == G_READ && !folds_pending_in && !sums_held_in &&
                            (!scan_has_sums_in || gather_grant_in);


  assign close_req_out    = g_state == G_CLOSE;
  assign close_root_out   = g_root;
  assign close_parity_out = parity;

  assign new_is_max = !max_valid || (g_sums[33:0] > max_sums[33:0]);

  // While the ring is full in the first pass of a flush, a class without keys
  // stays in its own label word and keeps its label, so the frame maximum
  // does not wait for closure credits. A class brighter than the held maximum
  // swaps with it first, so every deferred record is fainter than FRAME_MAX.
  assign defer = g_state == G_RING && f_state == F_GATHER && ring_full;

  // The root returns to the free vector once its record is placed
  logic g_done;
  assign g_done = (g_state == G_CLOSE && close_ack_in && close_keyed_in) ||
                  (g_state == G_CLOSE && close_ack_in && !close_keyed_in && !max_valid && !rest) ||
                  (g_state == G_RING && ring_wr_grant_in && !defer);

  assign scan_step = (g_state == G_SCAN && !scan_closing_in) || g_done ||
                     (defer && (!new_is_max || ring_wr_grant_in));

  assign free_out       = g_done;
  assign free_label_out = g_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_state   <= G_SCAN;
      scan      <= '0;
      g_root    <= NONE;
      g_pending <= '0;
      max_valid <= 1'b0;
    end else begin
      g_pending <= g_pending + {1'b0, read_step & scan_has_sums_in} - {1'b0, gather_data_valid_in};
      if (scan_step) begin
        scan <= (scan == 8'(N - 1)) ? 8'd0 : scan + 8'd1;
      end
      case (g_state)
        G_SCAN: begin
          if (scan_closing_in) begin
            g_state <= G_READ;
            g_root  <= scan;
          end
        end
        G_READ: begin
          if (read_step) begin
            g_state <= G_WAIT;
          end
        end
        G_WAIT: begin
          if (g_pending == 2'd0) begin
            g_state <= G_CLOSE;
          end
        end
        G_CLOSE: begin
          if (close_ack_in) begin
            if (close_keyed_in) begin
              g_state <= G_SCAN;
            end else if (!max_valid && !rest) begin
              max_valid <= 1'b1;
              g_state   <= G_SCAN;
            end else begin
              g_state <= G_RING;
            end
          end
        end
        G_RING: begin
          if (scan_step) begin
            g_state <= G_SCAN;
          end
        end
        default: g_state <= G_SCAN;
      endcase
      if (max_ack_in) begin
        max_valid <= 1'b0;
      end
    end
  end

  // Class and maximum sums
  // A class without sums in memory is gathered as zero. The gates stay open
  // during reset, so that the sums clear in simulation even when the reset
  // net starts low and never falls.
  logic g_load;
  logic max_load;
  logic g_clk;
  logic max_clk;

  assign g_load   = gather_data_valid_in | (read_step & ~scan_has_sums_in);
  assign max_load = (g_state == G_CLOSE && close_ack_in && !close_keyed_in && !max_valid && !rest) ||
                    (g_state == G_RING && scan_step && new_is_max && !rest);

  sce_clock_gate u_g_gate (
    .clk       (clk),
    .enable_in (g_load | ~rst_n),
    .test_mode (test_mode),
    .clk_out   (g_clk)
  );

  sce_clock_gate u_max_gate (
    .clk       (clk),
    .enable_in (max_load | ~rst_n),
    .test_mode (test_mode),
    .clk_out   (max_clk)
  );

  always_ff @(posedge g_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_sums <= '0;
    end else begin
      g_sums <= gather_data_valid_in ? mem_data_in[121:0] : '0;
    end
  end

  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_sums <= '0;
    end else begin
      max_sums <= g_sums;
    end
  end

  // A queued FRAME_MAX record with sums
  logic max_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_held <= 1'b0;
    end else if (max_ack_in) begin
      max_held <= max_valid;
    end else if (!sums_held_in) begin
      max_held <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-end flush
  // ---------------------------------------------------------------------------
  // After one lap of the scan every class of the frame has been compared, and
  // the deferred classes are gathered behind the FRAME_MAX record
  assign lap_done = lap == 8'(N);
  assign rest     = f_state == F_MAX || f_state == F_REST;

  assign flush_mark_out   = f_state == F_MARK;
  assign flush_parity_out = parity;
  assign max_req_out      = f_state == F_MAX;
  assign max_parity_out   = parity;
  assign max_valid_out    = max_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_state        <= F_IDLE;
      flush_done_out <= 1'b0;
      lap            <= '0;
    end else begin
      flush_done_out <= 1'b0;
      if (f_state == F_MARK) begin
        lap <= '0;
      end else if (f_state == F_GATHER && scan_step && !lap_done) begin
        lap <= lap + 8'd1;
      end
      case (f_state)
        F_IDLE:   if (keys_final_in) f_state <= F_MARK;
        F_MARK:   f_state <= F_GATHER;
        F_GATHER: if ((!any_closing_in || lap_done) && g_state == G_SCAN) f_state <= F_MAX;
        F_MAX:    if (max_ack_in) f_state <= F_REST;
        F_REST:   if (!any_closing_in && g_state == G_SCAN) f_state <= F_LAST;
        F_LAST:   if (ring_wr_grant_in && !(g_state == G_RING)) f_state <= F_DONE;
        F_DONE: begin
          flush_done_out <= 1'b1;
          f_state        <= F_IDLE;
        end
        default:  f_state <= F_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record ring in the upper memory half
  // ---------------------------------------------------------------------------
  logic [7:0] ring_head;
  logic [7:0] ring_tail;
  logic [8:0] ring_count;
  logic       ring_reading;
  logic       ring_pop;

  assign ring_full = ring_count == 9'(RING_SIZE);

  // Entry: {3'b0, error, parity, frame end, sums}
  // The record port sends a FRAME_END from its flags alone, so its entry
  // carries whatever g_sums holds.
  logic [2:0] ring_flags;
  logic       ring_max;

  always_comb begin
    ring_push  = 1'b0;
    label_push = 1'b0;
    ring_flags = 3'b000;
    ring_max   = 1'b0;
    if (defer) begin
      label_push = new_is_max;
      ring_max   = 1'b1;
    end else if (g_state == G_RING) begin
      ring_push  = !ring_full;
      ring_flags = {1'b0, parity, 1'b0};
      ring_max   = new_is_max && !rest;
    end else if (f_state == F_LAST) begin
      ring_push  = !ring_full;
      ring_flags = {error_end, parity, 1'b1};
    end
  end

  // The record port reads a queued SEAM or FRAME_MAX record's sums through
  // the ring word's select. No class is gathered while such a record is
  // queued, so no ring write needs the select meanwhile.
  logic [121:0] word_sums;
  assign word_sums     = (ring_max | max_held) ? max_sums : g_sums;
  assign ring_entry    = {3'd0, ring_flags, word_sums};
  assign held_sums_out = word_sums;

  // The ring address is taken relative to the ring base, which sits
  // LIVE_LABELS words above word 0, so a label word is reached modulo 256
  assign ring_wr_req_out  = ring_push | label_push;
  assign ring_wr_addr_out = label_push ? g_root - 8'(N) : ring_tail;
  assign ring_wr_data_out = ring_entry;

  assign ring_rd_req_out  = record_req_in && !ring_reading && ring_count != 0 &&
                            !(ring_push && ring_wr_grant_in);
  assign ring_rd_addr_out = ring_head;
  assign ring_pop         = ring_rd_req_out && ring_rd_grant_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head    <= '0;
      ring_tail    <= '0;
      ring_count   <= '0;
      ring_reading <= 1'b0;
    end else begin
      if (ring_push && ring_wr_grant_in) begin
        ring_tail <= (ring_tail == 8'(RING_SIZE - 1)) ? 8'd0 : ring_tail + 8'd1;
      end
      if (ring_pop) begin
        ring_head    <= (ring_head == 8'(RING_SIZE - 1)) ? 8'd0 : ring_head + 8'd1;
        ring_reading <= 1'b1;
      end else if (ring_data_valid_in) begin
        ring_reading <= 1'b0;
      end
      ring_count <= ring_count + {8'd0, ring_push & ring_wr_grant_in} - {8'd0, ring_pop};
    end
  end

  assign record_fetch_out = ring_pop;
  assign record_valid_out = ring_data_valid_in;
  assign record_data_out  = mem_data_in;

endmodule
