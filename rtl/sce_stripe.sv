// ---------------------------------------------------------------------------
// sce_stripe.sv : stripe partition, pixel path and region path
// ---------------------------------------------------------------------------
module sce_stripe #(
  parameter int LIVE_LABELS = 128
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic [11:0] pix_data_in,
  input  logic        pix_valid_in,
  input  logic        pix_line_in,
  input  logic        pix_frame_in,

  input  logic        cfg_enable_in,
  input  logic [11:0] cfg_offset_in,
  input  logic [4:0]  cfg_rows_in,
  input  logic [2:0]  cfg_bin_shift_in,

  output logic        bg_req_out,
  output logic [4:0]  bg_req_row_out,
  input  logic        bg_valid_in,
  input  logic [2:0]  bg_tile_in,
  input  logic [11:0] bg_value_in,

  output logic        med_valid_out,
  output logic [4:0]  med_row_out,
  output logic [2:0]  med_tile_out,
  output logic [11:0] med_value_out,

  output logic        edge_valid_out,
  output logic        edge_left_fg_out,
  output logic        edge_right_fg_out,
  input  logic        edge_nbr_valid_in,
  input  logic        edge_left_nbr_in,
  input  logic        edge_right_nbr_in,

  output logic        rec_valid_out,
  output logic        rec_last_out,
  output logic [95:0] rec_data_out,
  input  logic        rec_credit_in,
  input  logic        rec_seam_credit_in,

  output logic        sta_frame_start_out,
  output logic        sta_frame_end_out,
  output logic [3:0]  sta_error_out,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Edge and credit port flops
  // -------------------------------------------------------------------------
  logic nbr_valid;
  logic nbr_left;
  logic nbr_right;
  logic credit;
  logic seam_credit;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      nbr_valid   <= 1'b0;
      nbr_left    <= 1'b0;
      nbr_right   <= 1'b0;
      credit      <= 1'b0;
      seam_credit <= 1'b0;
    end else begin
      nbr_valid   <= edge_nbr_valid_in;
      nbr_left    <= edge_left_nbr_in;
      nbr_right   <= edge_right_nbr_in;
      credit      <= rec_credit_in;
      seam_credit <= rec_seam_credit_in;
    end
  end

  // -------------------------------------------------------------------------
  // Pixel front
  // -------------------------------------------------------------------------
  logic        front_valid;
  logic [11:0] front_data;
  logic [9:0]  front_column;
  logic [11:0] front_line;
  logic        front_first;
  logic        front_last;
  logic        front_row_end;
  logic        front_frame_start;
  logic        front_frame_end;
  logic        abort;
  logic        frame_open;
  logic        frame_accept;
  logic        enable;
  logic [11:0] offset;
  logic [4:0]  rows;
  logic [2:0]  bin_shift;
  logic        hist_ready;
  logic        bg_ready;

  sce_pixel_front u_pixel_front (
    .clk                 (pix_clk),
    .rst_n               (pix_rst_n),
    .test_mode           (test_mode),
    .pix_data_in         (pix_data_in),
    .pix_valid_in        (pix_valid_in),
    .pix_line_in         (pix_line_in),
    .pix_frame_in        (pix_frame_in),
    .cfg_enable_in       (cfg_enable_in),
    .cfg_offset_in       (cfg_offset_in),
    .cfg_rows_in         (cfg_rows_in),
    .cfg_bin_shift_in    (cfg_bin_shift_in),
    .hist_ready_in       (hist_ready),
    .bg_ready_in         (bg_ready),
    .px_valid_out        (front_valid),
    .px_data_out         (front_data),
    .px_column_out       (front_column),
    .px_line_out         (front_line),
    .px_first_out        (front_first),
    .px_last_out         (front_last),
    .px_row_end_out      (front_row_end),
    .px_frame_start_out  (front_frame_start),
    .px_frame_end_out    (front_frame_end),
    .abort_out           (abort),
    .frame_open_out      (frame_open),
    .frame_accept_out    (frame_accept),
    .enable_out          (enable),
    .offset_out          (offset),
    .rows_out            (rows),
    .bin_shift_out       (bin_shift),
    .sta_frame_start_out (sta_frame_start_out),
    .sta_frame_end_out   (sta_frame_end_out),
    .sta_error_out       (sta_error_out[2:0])
  );

  // -------------------------------------------------------------------------
  // Threshold
  // -------------------------------------------------------------------------
  logic        scan_busy;
  logic        scan_done;
  logic [4:0]  scan_next_row;
  logic        row_end;
  logic [2:0]  row_tile;
  logic [11:0] row_bg;
  logic        px_valid;
  logic        px_fg;
  logic [11:0] px_weight;
  logic [12:0] px_diff;
  logic [9:0]  px_column;
  logic [11:0] px_line;
  logic        px_first;
  logic        px_last;
  logic        px_row_end;
  logic        px_frame_start;
  logic        abort_token;
  logic        frame_error;
  logic        frame_end;

  sce_threshold u_threshold (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n),
    .test_mode          (test_mode),
    .bg_valid_in        (bg_valid_in),
    .bg_tile_in         (bg_tile_in),
    .bg_value_in        (bg_value_in),
    .bg_req_out         (bg_req_out),
    .bg_req_row_out     (bg_req_row_out),
    .px_valid_in        (front_valid),
    .px_data_in         (front_data),
    .px_column_in       (front_column),
    .px_line_in         (front_line),
    .px_first_in        (front_first),
    .px_last_in         (front_last),
    .px_row_end_in      (front_row_end),
    .px_frame_start_in  (front_frame_start),
    .px_frame_end_in    (front_frame_end),
    .abort_in           (abort),
    .frame_open_in      (frame_open),
    .enable_in          (enable),
    .offset_in          (offset),
    .scan_busy_in       (scan_busy),
    .scan_done_in       (scan_done),
    .scan_next_row_in   (scan_next_row),
    .bg_ready_out       (bg_ready),
    .row_end_out        (row_end),
    .row_tile_in        (row_tile),
    .row_bg_out         (row_bg),
    .px_valid_out       (px_valid),
    .px_fg_out          (px_fg),
    .px_weight_out      (px_weight),
    .px_diff_out        (px_diff),
    .px_column_out      (px_column),
    .px_line_out        (px_line),
    .px_first_out       (px_first),
    .px_last_out        (px_last),
    .px_row_end_out     (px_row_end),
    .px_frame_start_out (px_frame_start),
    .abort_token_out    (abort_token),
    .frame_error_out    (frame_error),
    .frame_end_out      (frame_end)
  );

  // -------------------------------------------------------------------------
  // Histogram and median scan
  // -------------------------------------------------------------------------
  logic        read_free;
  logic        write_free;
  logic [31:0] hist_data;
  logic        row_written;
  logic        row_bank;
  logic        scan_read;
  logic [8:0]  scan_read_addr;
  logic        scan_write;
  logic [8:0]  scan_write_addr;

  sce_histogram u_histogram (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n),
    .scan_en            (scan_en),
    .px_valid_in        (px_valid),
    .px_diff_in         (px_diff),
    .px_tile_in         (px_column[9:7]),
    .px_row_end_in      (px_row_end),
    .abort_token_in     (abort_token),
    .abort_in           (abort),
    .bin_shift_in       (bin_shift),
    .scan_busy_in       (scan_busy),
    .scan_read_in       (scan_read),
    .scan_read_addr_in  (scan_read_addr),
    .scan_write_in      (scan_write),
    .scan_write_addr_in (scan_write_addr),
    .hist_ready_out     (hist_ready),
    .read_free_out      (read_free),
    .write_free_out     (write_free),
    .read_data_out      (hist_data),
    .row_written_out    (row_written),
    .row_bank_out       (row_bank)
  );

  sce_median_scan u_median_scan (
    .clk            (pix_clk),
    .rst_n          (pix_rst_n),
    .test_mode      (test_mode),
    .row_end_in     (row_end),
    .row_tile_out   (row_tile),
    .row_bg_in      (row_bg),
    .row_number_in  (front_line[11:7]),
    .rows_in        (rows),
    .bin_shift_in   (bin_shift),
    .row_written_in (row_written),
    .row_bank_in    (row_bank),
    .read_free_in   (read_free),
    .write_free_in  (write_free),
    .read_data_in   (hist_data),
    .read_out       (scan_read),
    .read_addr_out  (scan_read_addr),
    .write_out      (scan_write),
    .write_addr_out (scan_write_addr),
    .busy_out       (scan_busy),
    .done_out       (scan_done),
    .next_row_out   (scan_next_row),
    .med_valid_out  (med_valid_out),
    .med_row_out    (med_row_out),
    .med_tile_out   (med_tile_out),
    .med_value_out  (med_value_out)
  );

  // -------------------------------------------------------------------------
  // Region path
  // -------------------------------------------------------------------------
  logic overflow;
  logic end_overflow;

  sce_region_path #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_region_path (
    .clk                (pix_clk),
    .rst_n              (pix_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .px_valid_in        (px_valid),
    .px_fg_in           (px_fg),
    .px_weight_in       (px_weight),
    .px_col_in          (px_column),
    .px_line_in         (px_line),
    .px_first_in        (px_first),
    .px_last_in         (px_last),
    .frame_start_in     (px_frame_start),
    .frame_end_in       (frame_end),
    .frame_error_in     (frame_error),
    .edge_valid_out     (edge_valid_out),
    .edge_left_fg_out   (edge_left_fg_out),
    .edge_right_fg_out  (edge_right_fg_out),
    .edge_nbr_valid_in  (nbr_valid),
    .edge_left_nbr_in   (nbr_left),
    .edge_right_nbr_in  (nbr_right),
    .rec_valid_out      (rec_valid_out),
    .rec_last_out       (rec_last_out),
    .rec_data_out       (rec_data_out),
    .rec_credit_in      (credit),
    .rec_seam_credit_in (seam_credit),
    .overflow_out       (overflow),
    .end_overflow_out   (end_overflow)
  );

  // -------------------------------------------------------------------------
  // Status and test
  // -------------------------------------------------------------------------
  logic overflow_q;

  // Overflow of an ending frame's last lines pulses only ahead of the next
  // frame's sta_frame_start_out, since the top counts a pulse against the
  // frame started last. It always reaches the old frame's FRAME_END record.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= overflow | (end_overflow & ~frame_open & ~frame_accept);
    end
  end

  assign sta_error_out[3] = overflow_q;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
