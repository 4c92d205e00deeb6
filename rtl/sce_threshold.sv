// ---------------------------------------------------------------------------
// sce_threshold.sv : tile backgrounds, foreground test and row requests
// ---------------------------------------------------------------------------
module sce_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bg_valid_in,
  input  logic [2:0]  bg_tile_in,
  input  logic [11:0] bg_value_in,
  output logic        bg_req_out,
  output logic [4:0]  bg_req_row_out,

  input  logic        px_valid_in,
  input  logic [11:0] px_data_in,
  input  logic [9:0]  px_column_in,
  input  logic [11:0] px_line_in,
  input  logic        px_first_in,
  input  logic        px_last_in,
  input  logic        px_row_end_in,
  input  logic        px_frame_start_in,
  input  logic        px_frame_end_in,
  input  logic        abort_in,

  input  logic        frame_open_in,
  input  logic        enable_in,
  input  logic [11:0] offset_in,

  input  logic        scan_busy_in,
  input  logic        scan_done_in,
  input  logic [4:0]  scan_next_row_in,

  output logic        bg_ready_out,
  output logic        row_end_out,
  input  logic [2:0]  row_tile_in,
  output logic [11:0] row_bg_out,

  output logic        px_valid_out,
  output logic        px_fg_out,
  output logic [11:0] px_weight_out,
  output logic [12:0] px_diff_out,
  output logic [9:0]  px_column_out,
  output logic [11:0] px_line_out,
  output logic        px_first_out,
  output logic        px_last_out,
  output logic        px_row_end_out,
  output logic        px_frame_start_out,
  output logic        abort_token_out,
  output logic        frame_error_out,
  output logic        frame_end_out
);

  // -------------------------------------------------------------------------
  // Background port flops
  // -------------------------------------------------------------------------
  logic        load_valid;
  logic [2:0]  load_tile;
  logic [11:0] load_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= bg_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    load_tile  <= bg_tile_in;
    load_value <= bg_value_in;
  end

  // -------------------------------------------------------------------------
  // Request sequencer
  // -------------------------------------------------------------------------
  localparam logic [1:0] RESYNC_ROW1 = 2'd1;
  localparam logic [1:0] RESYNC_WAIT = 2'd2;
  localparam logic [1:0] RESYNC_DONE = 2'd3;

  logic       current_bank;
  logic [1:0] loaded;
  logic       outstanding;
  logic       fill_bank;
  logic [2:0] fill_count;
  logic       resync_need;
  logic [1:0] resync_step;
  logic       scan_pending;
  logic [4:0] scan_pending_row;
  logic       boundary;
  logic       fill_last;
  logic       issue;
  logic       issue_bank;
  logic [4:0] issue_row;
  logic       issue_resync;

  assign boundary  = px_valid_in & px_row_end_in;
  assign fill_last = outstanding & load_valid & (&fill_count);

  // One request at a time, and never ahead of the median scan
  always_comb begin
    issue        = 1'b0;
    issue_bank   = ~current_bank;
    issue_row    = scan_pending_row;
    issue_resync = 1'b0;
    if (!outstanding) begin
      if (resync_need) begin
        if (enable_in && !scan_busy_in && !frame_open_in) begin
          issue        = 1'b1;
          issue_bank   = current_bank;
          issue_row    = 5'd0;
          issue_resync = 1'b1;
        end
      end else if (resync_step == RESYNC_ROW1) begin
        issue      = 1'b1;
        issue_bank = ~current_bank;
        issue_row  = 5'd1;
      end else if (scan_pending) begin
        issue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank     <= 1'b0;
      loaded           <= 2'b00;
      outstanding      <= 1'b0;
      fill_bank        <= 1'b0;
      fill_count       <= 3'd0;
      resync_need      <= 1'b1;
      resync_step      <= RESYNC_DONE;
      scan_pending     <= 1'b0;
      scan_pending_row <= 5'd0;
      bg_req_out       <= 1'b0;
      bg_req_row_out   <= 5'd0;
    end else begin
      bg_req_out <= issue;
      if (issue) begin
        bg_req_row_out <= issue_row;
        fill_bank      <= issue_bank;
        fill_count     <= 3'd0;
        outstanding    <= 1'b1;
      end else if (outstanding && load_valid) begin
        fill_count <= fill_count + 3'd1;
        if (&fill_count) begin
          outstanding <= 1'b0;
        end
      end

      // Bank flags
      if (boundary) begin
        current_bank <= ~current_bank;
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (boundary && current_bank == bank[0]) begin
          loaded[bank] <= 1'b0;
        end else if (issue && issue_bank == bank[0]) begin
          loaded[bank] <= 1'b0;
        end else if (fill_last && fill_bank == bank[0]) begin
          loaded[bank] <= 1'b1;
        end
      end

      // Resynchronisation after reset, abort or an idle disable
      if (abort_in || (!frame_open_in && !enable_in)) begin
        resync_need <= 1'b1;
      end else if (issue_resync) begin
        resync_need <= 1'b0;
      end

      if (issue_resync) begin
        resync_step <= RESYNC_ROW1;
      end else if (issue && resync_step == RESYNC_ROW1) begin
        resync_step <= RESYNC_WAIT;
      end else if (fill_last && resync_step == RESYNC_WAIT) begin
        resync_step <= RESYNC_DONE;
      end

      // Next-row request left by the median scan
      if (abort_in || resync_need || resync_step != RESYNC_DONE) begin
        scan_pending <= 1'b0;
      end else if (scan_done_in) begin
        scan_pending     <= 1'b1;
        scan_pending_row <= scan_next_row_in;
      end else if (issue) begin
        scan_pending <= 1'b0;
      end
    end
  end

  assign bg_ready_out = ~resync_need & (resync_step == RESYNC_DONE) & loaded[current_bank];

  // -------------------------------------------------------------------------
  // Background banks
  // -------------------------------------------------------------------------
  logic [11:0] bank_value [2][8];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;
    logic bank_load;

    assign bank_load = outstanding & load_valid & (fill_bank == bank[0]);

    sce_clock_gate u_bank_gate (
      .clk       (clk),
      .enable_in (bank_load),
      .test_mode (test_mode),
      .clk_out   (bank_clk)
    );

    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
      logic [11:0] entry_value;

      always_ff @(posedge bank_clk) begin
        if (load_tile == tile[2:0]) begin
          entry_value <= load_value;
        end
      end

      assign bank_value[bank][tile] = entry_value;
    end
  end

  // Each bank has one read port, which serves the pixel stage in the current
  // bank and the median scan in the finished one. The finished bank is
  // reloaded only after the scan has sent its medians, so the scan reads it
  // in place.
  logic [2:0]  bank_tile [2];
  logic [11:0] bank_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_read
    assign bank_tile[bank] = (current_bank == bank[0]) ? px_column_in[9:7] : row_tile_in;
    assign bank_read[bank] = bank_value[bank][bank_tile[bank]];
  end

  assign row_bg_out = bank_read[~current_bank];

  assign row_end_out = boundary;

  // -------------------------------------------------------------------------
  // Stage 1: background select
  // -------------------------------------------------------------------------
  logic        s1_valid;
  logic        s1_row_end;
  logic        s1_frame_start;
  logic        s1_frame_end;
  logic        s1_abort;
  logic [11:0] s1_data;
  logic [11:0] s1_background;
  logic [9:0]  s1_column;
  logic [11:0] s1_line;
  logic        s1_first;
  logic        s1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_row_end     <= 1'b0;
      s1_frame_start <= 1'b0;
      s1_frame_end   <= 1'b0;
      s1_abort       <= 1'b0;
    end else begin
      s1_valid       <= px_valid_in;
      s1_row_end     <= px_row_end_in;
      s1_frame_start <= px_frame_start_in;
      s1_frame_end   <= px_frame_end_in;
      s1_abort       <= abort_in;
    end
  end

  always_ff @(posedge clk) begin
    s1_data       <= px_data_in;
    s1_background <= bank_read[current_bank];
    s1_column     <= px_column_in;
    s1_line       <= px_line_in;
    s1_first      <= px_first_in;
    s1_last       <= px_last_in;
  end

  // -------------------------------------------------------------------------
  // Stage 2: foreground test and weight
  // -------------------------------------------------------------------------
  logic [12:0] threshold;
  logic [12:0] difference;

  assign threshold  = {1'b0, s1_background} + {1'b0, offset_in};
  assign difference = {1'b0, s1_data} - {1'b0, s1_background};

  logic s2_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid_out       <= 1'b0;
      px_row_end_out     <= 1'b0;
      px_frame_start_out <= 1'b0;
      s2_frame_end       <= 1'b0;
      abort_token_out    <= 1'b0;
      frame_end_out      <= 1'b0;
    end else begin
      px_valid_out       <= s1_valid;
      px_row_end_out     <= s1_valid & s1_row_end;
      px_frame_start_out <= s1_valid & s1_frame_start;
      s2_frame_end       <= s1_valid & s1_frame_end;
      abort_token_out    <= s1_abort;
      frame_end_out      <= s2_frame_end | abort_token_out;
    end
  end

  // The region path sees the error one cycle ahead of the frame end
  assign frame_error_out = abort_token_out;

  // The weight is the difference, which is positive for a foreground pixel
  assign px_weight_out = px_diff_out[11:0];

  always_ff @(posedge clk) begin
    px_fg_out     <= ({1'b0, s1_data} > threshold);
    px_diff_out   <= difference;
    px_column_out <= s1_column;
    px_line_out   <= s1_line;
    px_first_out  <= s1_first;
    px_last_out   <= s1_last;
  end

endmodule
