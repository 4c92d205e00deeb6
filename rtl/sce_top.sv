// ---------------------------------------------------------------------------
// sce_top.sv : star centroid engine top level
// ---------------------------------------------------------------------------
module sce_top (
  // Pixel clock and reset
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  // Stripes
  input  logic [11:0] stripe0_pixel_in,
  input  logic        stripe0_valid_in,
  input  logic        stripe0_line_in,
  input  logic        stripe0_frame_in,
  input  logic [11:0] stripe1_pixel_in,
  input  logic        stripe1_valid_in,
  input  logic        stripe1_line_in,
  input  logic        stripe1_frame_in,
  input  logic [11:0] stripe2_pixel_in,
  input  logic        stripe2_valid_in,
  input  logic        stripe2_line_in,
  input  logic        stripe2_frame_in,
  input  logic [11:0] stripe3_pixel_in,
  input  logic        stripe3_valid_in,
  input  logic        stripe3_line_in,
  input  logic        stripe3_frame_in,

  // Star stream
  output logic [63:0] star_data_out,
  output logic        star_valid_out,
  output logic        star_last_out,
  input  logic        star_ready_in,

  // APB3
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel_in,
  input  logic        apb_penable_in,
  input  logic        apb_pwrite_in,
  input  logic [11:0] apb_paddr_in,
  input  logic [31:0] apb_pwdata_in,
  output logic [31:0] apb_prdata_out,
  output logic        apb_pready_out,
  output logic        apb_pslverr_out,
  output logic        irq_out,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0] scan_out
);

  // =========================================================================
  // Resets
  // =========================================================================
  logic pix_reset_n;
  logic apb_reset_n;

  sce_resets u_resets (
    .pix_clk       (pix_clk),
    .apb_clk       (apb_clk),
    .pix_rst_n_in  (pix_rst_n),
    .apb_rst_n_in  (apb_rst_n),
    .test_mode     (test_mode),
    .pix_rst_n_out (pix_reset_n),
    .apb_rst_n_out (apb_reset_n)
  );

  // =========================================================================
  // Partitions
  // =========================================================================
  logic [3:0][11:0] pixel;
  logic [3:0]       pixel_valid;
  logic [3:0]       pixel_line;
  logic [3:0]       pixel_frame;

  assign pixel       = {stripe3_pixel_in, stripe2_pixel_in, stripe1_pixel_in, stripe0_pixel_in};
  assign pixel_valid = {stripe3_valid_in, stripe2_valid_in, stripe1_valid_in, stripe0_valid_in};
  assign pixel_line  = {stripe3_line_in, stripe2_line_in, stripe1_line_in, stripe0_line_in};
  assign pixel_frame = {stripe3_frame_in, stripe2_frame_in, stripe1_frame_in, stripe0_frame_in};

  logic             cfg_enable;
  logic [11:0]      cfg_offset;
  logic [4:0]       cfg_rows;
  logic [2:0]       cfg_bin_shift;

  logic [3:0]       bg_req;
  logic [3:0][4:0]  bg_req_row;
  logic [3:0]       bg_valid;
  logic [3:0][2:0]  bg_tile;
  logic [3:0][11:0] bg_value;

  logic [3:0]       med_valid;
  logic [3:0][4:0]  med_row;
  logic [3:0][2:0]  med_tile;
  logic [3:0][11:0] med_value;

  logic [3:0]       edge_valid;
  logic [3:0]       edge_left_fg;
  logic [3:0]       edge_right_fg;
  logic [3:0]       edge_nbr_valid;
  logic [3:0]       edge_left_nbr;
  logic [3:0]       edge_right_nbr;

  logic [3:0]       rec_valid;
  logic [3:0]       rec_last;
  logic [3:0][95:0] rec_data;
  logic [3:0]       rec_credit;
  logic [3:0]       rec_seam_credit;

  logic [3:0]       sta_frame_start;
  logic [3:0]       sta_frame_end;
  logic [3:0][3:0]  sta_error;

  logic [3:0][3:0]  stripe_scan_out;

  // The four instances are written out so that each keeps its own name
  sce_stripe u_stripe0 (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .pix_data_in        (pixel[0]),
    .pix_valid_in       (pixel_valid[0]),
    .pix_line_in        (pixel_line[0]),
    .pix_frame_in       (pixel_frame[0]),
    .cfg_enable_in      (cfg_enable),
    .cfg_offset_in      (cfg_offset),
    .cfg_rows_in        (cfg_rows),
    .cfg_bin_shift_in   (cfg_bin_shift),
    .bg_req_out         (bg_req[0]),
    .bg_req_row_out     (bg_req_row[0]),
    .bg_valid_in        (bg_valid[0]),
    .bg_tile_in         (bg_tile[0]),
    .bg_value_in        (bg_value[0]),
    .med_valid_out      (med_valid[0]),
    .med_row_out        (med_row[0]),
    .med_tile_out       (med_tile[0]),
    .med_value_out      (med_value[0]),
    .edge_valid_out     (edge_valid[0]),
    .edge_left_fg_out   (edge_left_fg[0]),
    .edge_right_fg_out  (edge_right_fg[0]),
    .edge_nbr_valid_in  (edge_nbr_valid[0]),
    .edge_left_nbr_in   (edge_left_nbr[0]),
    .edge_right_nbr_in  (edge_right_nbr[0]),
    .rec_valid_out      (rec_valid[0]),
    .rec_last_out       (rec_last[0]),
    .rec_data_out       (rec_data[0]),
    .rec_credit_in      (rec_credit[0]),
    .rec_seam_credit_in (rec_seam_credit[0]),
    .sta_frame_start_out(sta_frame_start[0]),
    .sta_frame_end_out  (sta_frame_end[0]),
    .sta_error_out      (sta_error[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (stripe_scan_out[0])
  );

  sce_stripe u_stripe1 (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .pix_data_in        (pixel[1]),
    .pix_valid_in       (pixel_valid[1]),
    .pix_line_in        (pixel_line[1]),
    .pix_frame_in       (pixel_frame[1]),
    .cfg_enable_in      (cfg_enable),
    .cfg_offset_in      (cfg_offset),
    .cfg_rows_in        (cfg_rows),
    .cfg_bin_shift_in   (cfg_bin_shift),
    .bg_req_out         (bg_req[1]),
    .bg_req_row_out     (bg_req_row[1]),
    .bg_valid_in        (bg_valid[1]),
    .bg_tile_in         (bg_tile[1]),
    .bg_value_in        (bg_value[1]),
    .med_valid_out      (med_valid[1]),
    .med_row_out        (med_row[1]),
    .med_tile_out       (med_tile[1]),
    .med_value_out      (med_value[1]),
    .edge_valid_out     (edge_valid[1]),
    .edge_left_fg_out   (edge_left_fg[1]),
    .edge_right_fg_out  (edge_right_fg[1]),
    .edge_nbr_valid_in  (edge_nbr_valid[1]),
    .edge_left_nbr_in   (edge_left_nbr[1]),
    .edge_right_nbr_in  (edge_right_nbr[1]),
    .rec_valid_out      (rec_valid[1]),
    .rec_last_out       (rec_last[1]),
    .rec_data_out       (rec_data[1]),
    .rec_credit_in      (rec_credit[1]),
    .rec_seam_credit_in (rec_seam_credit[1]),
    .sta_frame_start_out(sta_frame_start[1]),
    .sta_frame_end_out  (sta_frame_end[1]),
    .sta_error_out      (sta_error[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (stripe_scan_out[1])
  );

  sce_stripe u_stripe2 (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .pix_data_in        (pixel[2]),
    .pix_valid_in       (pixel_valid[2]),
    .pix_line_in        (pixel_line[2]),
    .pix_frame_in       (pixel_frame[2]),
    .cfg_enable_in      (cfg_enable),
    .cfg_offset_in      (cfg_offset),
    .cfg_rows_in        (cfg_rows),
    .cfg_bin_shift_in   (cfg_bin_shift),
    .bg_req_out         (bg_req[2]),
    .bg_req_row_out     (bg_req_row[2]),
    .bg_valid_in        (bg_valid[2]),
    .bg_tile_in         (bg_tile[2]),
    .bg_value_in        (bg_value[2]),
    .med_valid_out      (med_valid[2]),
    .med_row_out        (med_row[2]),
    .med_tile_out       (med_tile[2]),
    .med_value_out      (med_value[2]),
    .edge_valid_out     (edge_valid[2]),
    .edge_left_fg_out   (edge_left_fg[2]),
    .edge_right_fg_out  (edge_right_fg[2]),
    .edge_nbr_valid_in  (edge_nbr_valid[2]),
    .edge_left_nbr_in   (edge_left_nbr[2]),
    .edge_right_nbr_in  (edge_right_nbr[2]),
    .rec_valid_out      (rec_valid[2]),
    .rec_last_out       (rec_last[2]),
    .rec_data_out       (rec_data[2]),
    .rec_credit_in      (rec_credit[2]),
    .rec_seam_credit_in (rec_seam_credit[2]),
    .sta_frame_start_out(sta_frame_start[2]),
    .sta_frame_end_out  (sta_frame_end[2]),
    .sta_error_out      (sta_error[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (stripe_scan_out[2])
  );

  sce_stripe u_stripe3 (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .pix_data_in        (pixel[3]),
    .pix_valid_in       (pixel_valid[3]),
    .pix_line_in        (pixel_line[3]),
    .pix_frame_in       (pixel_frame[3]),
    .cfg_enable_in      (cfg_enable),
    .cfg_offset_in      (cfg_offset),
    .cfg_rows_in        (cfg_rows),
    .cfg_bin_shift_in   (cfg_bin_shift),
    .bg_req_out         (bg_req[3]),
    .bg_req_row_out     (bg_req_row[3]),
    .bg_valid_in        (bg_valid[3]),
    .bg_tile_in         (bg_tile[3]),
    .bg_value_in        (bg_value[3]),
    .med_valid_out      (med_valid[3]),
    .med_row_out        (med_row[3]),
    .med_tile_out       (med_tile[3]),
    .med_value_out      (med_value[3]),
    .edge_valid_out     (edge_valid[3]),
    .edge_left_fg_out   (edge_left_fg[3]),
    .edge_right_fg_out  (edge_right_fg[3]),
    .edge_nbr_valid_in  (edge_nbr_valid[3]),
    .edge_left_nbr_in   (edge_left_nbr[3]),
    .edge_right_nbr_in  (edge_right_nbr[3]),
    .rec_valid_out      (rec_valid[3]),
    .rec_last_out       (rec_last[3]),
    .rec_data_out       (rec_data[3]),
    .rec_credit_in      (rec_credit[3]),
    .rec_seam_credit_in (rec_seam_credit[3]),
    .sta_frame_start_out(sta_frame_start[3]),
    .sta_frame_end_out  (sta_frame_end[3]),
    .sta_error_out      (sta_error[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (stripe_scan_out[3])
  );

  // Chains 16 to 20 are the top's own and are tied off until stitching
  assign scan_out = {5'b00000, stripe_scan_out[3], stripe_scan_out[2],
                     stripe_scan_out[1], stripe_scan_out[0]};

  // =========================================================================
  // Record path
  // =========================================================================
  logic            frame_start;
  logic [3:0][3:0]      frame_lanes;
  logic [3:0]           frame_forming;
  logic [3:0][3:0][1:0] lane_frame_tags;
  logic                 frames_full;
  logic                 list_done;
  logic [1:0]           list_tag;
  logic [8:0]      list_star_count;
  logic            list_error;
  logic [15:0]     list_drop_count;
  logic            list_lost;
  logic            seam_error;
  logic            draining;

  sce_record_path u_record_path (
    .clk                 (pix_clk),
    .rst_n               (pix_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .rec_valid_in        (rec_valid),
    .rec_last_in         (rec_last),
    .rec_data_in         (rec_data),
    .rec_credit_out      (rec_credit),
    .rec_seam_credit_out (rec_seam_credit),
    .frame_start_in      (frame_start),
    .frame_lanes_in      (frame_lanes),
    .frame_forming_in    (frame_forming),
    .lane_frame_tags_in  (lane_frame_tags),
    .frames_full_out     (frames_full),
    .star_data_out       (star_data_out),
    .star_valid_out      (star_valid_out),
    .star_last_out       (star_last_out),
    .star_ready_in       (star_ready_in),
    .list_done_out       (list_done),
    .list_tag_out        (list_tag),
    .list_star_count_out (list_star_count),
    .list_error_out      (list_error),
    .list_drop_count_out (list_drop_count),
    .list_lost_out       (list_lost),
    .seam_error_out      (seam_error),
    .draining_out        (draining)
  );

  // =========================================================================
  // Edge exchange
  // =========================================================================
  logic [3:0] line_done;

  sce_edge_exchange u_edge_exchange (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .edge_valid_in    (edge_valid),
    .edge_left_fg_in  (edge_left_fg),
    .edge_right_fg_in (edge_right_fg),
    .frame_start_in   (sta_frame_start),
    .nbr_valid_out    (edge_nbr_valid),
    .left_nbr_out     (edge_left_nbr),
    .right_nbr_out    (edge_right_nbr),
    .line_done_out    (line_done)
  );

  // =========================================================================
  // Median table
  // =========================================================================
  logic [11:0] bg_init;

  sce_median_table u_median_table (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .med_valid_in  (med_valid),
    .med_row_in    (med_row),
    .med_tile_in   (med_tile),
    .med_value_in  (med_value),
    .bg_req_in     (bg_req),
    .bg_req_row_in (bg_req_row),
    .bg_init_in    (bg_init),
    .bg_valid_out  (bg_valid),
    .bg_tile_out   (bg_tile),
    .bg_value_out  (bg_value)
  );

  // =========================================================================
  // Control
  // =========================================================================
  logic        pix_cfg_update;
  logic        pix_cfg_enable;
  logic [2:0]  pix_cfg_bin_shift;
  logic [5:0]  pix_cfg_frame_rows;
  logic [11:0] pix_cfg_offset;
  logic [11:0] pix_cfg_bg_init;

  logic [8:0]  pix_list_star_count;
  logic        pix_list_valid;
  logic [7:0]  pix_list_frame_number;
  logic [15:0] pix_list_drop_count;
  logic [15:0] pix_frame_count;
  logic [15:0] pix_lost_count;
  logic [31:0] pix_pixel_count;
  logic        pix_frame_open;
  logic        pix_draining;
  logic        pix_list_done;
  logic        pix_list_lost;
  logic [5:0]  pix_error;

  sce_control u_control (
    .clk                   (pix_clk),
    .rst_n                 (pix_reset_n),
    .test_mode             (test_mode),
    .cfg_update_in         (pix_cfg_update),
    .cfg_enable_in         (pix_cfg_enable),
    .cfg_bin_shift_in      (pix_cfg_bin_shift),
    .cfg_frame_rows_in     (pix_cfg_frame_rows),
    .cfg_offset_in         (pix_cfg_offset),
    .cfg_bg_init_in        (pix_cfg_bg_init),
    .cfg_enable_out        (cfg_enable),
    .cfg_offset_out        (cfg_offset),
    .cfg_rows_out          (cfg_rows),
    .cfg_bin_shift_out     (cfg_bin_shift),
    .bg_init_out           (bg_init),
    .sta_frame_start_in    (sta_frame_start),
    .sta_frame_end_in      (sta_frame_end),
    .sta_error_in          (sta_error),
    .line_done_in          (line_done),
    .frame_start_out       (frame_start),
    .frame_lanes_out       (frame_lanes),
    .frame_forming_out     (frame_forming),
    .lane_frame_tags_out   (lane_frame_tags),
    .frames_full_in        (frames_full),
    .list_done_in          (list_done),
    .list_tag_in           (list_tag),
    .list_star_count_in    (list_star_count),
    .list_error_in         (list_error),
    .list_drop_count_in    (list_drop_count),
    .list_lost_in          (list_lost),
    .seam_error_in         (seam_error),
    .draining_in           (draining),
    .list_star_count_out   (pix_list_star_count),
    .list_valid_out        (pix_list_valid),
    .list_frame_number_out (pix_list_frame_number),
    .list_drop_count_out   (pix_list_drop_count),
    .frame_count_out       (pix_frame_count),
    .lost_count_out        (pix_lost_count),
    .pixel_count_out       (pix_pixel_count),
    .frame_open_out        (pix_frame_open),
    .draining_out          (pix_draining),
    .list_done_out         (pix_list_done),
    .list_lost_out         (pix_list_lost),
    .error_out             (pix_error)
  );

  // =========================================================================
  // Clock domain crossing
  // =========================================================================
  logic        apb_cfg_write;
  logic        apb_cfg_enable;
  logic [2:0]  apb_cfg_bin_shift;
  logic [5:0]  apb_cfg_frame_rows;
  logic [11:0] apb_cfg_offset;
  logic [11:0] apb_cfg_bg_init;
  logic        apb_config_busy;
  logic        apb_pix_reset;

  logic [8:0]  apb_list_star_count;
  logic        apb_list_valid;
  logic [7:0]  apb_list_frame_number;
  logic [15:0] apb_list_drop_count;
  logic [15:0] apb_frame_count;
  logic [15:0] apb_lost_count;
  logic [31:0] apb_pixel_count;
  logic        apb_frame_open;
  logic        apb_draining;
  logic        apb_list_done_event;
  logic        apb_list_lost_event;
  logic [5:0]  apb_error_event;

  sce_apb_sync u_apb_sync (
    .apb_clk                  (apb_clk),
    .apb_rst_n                (apb_reset_n),
    .pix_clk                  (pix_clk),
    .pix_rst_n                (pix_reset_n),
    .test_mode                (test_mode),
    .cfg_write_in             (apb_cfg_write),
    .cfg_enable_in            (apb_cfg_enable),
    .cfg_bin_shift_in         (apb_cfg_bin_shift),
    .cfg_frame_rows_in        (apb_cfg_frame_rows),
    .cfg_offset_in            (apb_cfg_offset),
    .cfg_bg_init_in           (apb_cfg_bg_init),
    .config_busy_out          (apb_config_busy),
    .pix_reset_out            (apb_pix_reset),
    .list_star_count_out      (apb_list_star_count),
    .list_valid_out           (apb_list_valid),
    .list_frame_number_out    (apb_list_frame_number),
    .list_drop_count_out      (apb_list_drop_count),
    .frame_count_out          (apb_frame_count),
    .lost_count_out           (apb_lost_count),
    .pixel_count_out          (apb_pixel_count),
    .frame_open_out           (apb_frame_open),
    .draining_out             (apb_draining),
    .list_done_event_out      (apb_list_done_event),
    .list_lost_event_out      (apb_list_lost_event),
    .error_event_out          (apb_error_event),
    .pix_cfg_update_out       (pix_cfg_update),
    .pix_cfg_enable_out       (pix_cfg_enable),
    .pix_cfg_bin_shift_out    (pix_cfg_bin_shift),
    .pix_cfg_frame_rows_out   (pix_cfg_frame_rows),
    .pix_cfg_offset_out       (pix_cfg_offset),
    .pix_cfg_bg_init_out      (pix_cfg_bg_init),
    .pix_list_star_count_in   (pix_list_star_count),
    .pix_list_valid_in        (pix_list_valid),
    .pix_list_frame_number_in (pix_list_frame_number),
    .pix_list_drop_count_in   (pix_list_drop_count),
    .pix_frame_count_in       (pix_frame_count),
    .pix_lost_count_in        (pix_lost_count),
    .pix_pixel_count_in       (pix_pixel_count),
    .pix_frame_open_in        (pix_frame_open),
    .pix_draining_in          (pix_draining),
    .pix_list_done_in         (pix_list_done),
    .pix_list_lost_in         (pix_list_lost),
    .pix_error_in             (pix_error)
  );

  // =========================================================================
  // APB registers
  // =========================================================================
  sce_apb_regs u_apb_regs (
    .clk                  (apb_clk),
    .rst_n                (apb_reset_n),
    .test_mode            (test_mode),
    .psel_in              (apb_psel_in),
    .penable_in           (apb_penable_in),
    .pwrite_in            (apb_pwrite_in),
    .paddr_in             (apb_paddr_in),
    .pwdata_in            (apb_pwdata_in),
    .prdata_out           (apb_prdata_out),
    .pready_out           (apb_pready_out),
    .pslverr_out          (apb_pslverr_out),
    .irq_out              (irq_out),
    .cfg_write_out        (apb_cfg_write),
    .cfg_enable_out       (apb_cfg_enable),
    .cfg_bin_shift_out    (apb_cfg_bin_shift),
    .cfg_frame_rows_out   (apb_cfg_frame_rows),
    .cfg_offset_out       (apb_cfg_offset),
    .cfg_bg_init_out      (apb_cfg_bg_init),
    .config_busy_in       (apb_config_busy),
    .pix_reset_in         (apb_pix_reset),
    .list_star_count_in   (apb_list_star_count),
    .list_valid_in        (apb_list_valid),
    .list_frame_number_in (apb_list_frame_number),
    .list_drop_count_in   (apb_list_drop_count),
    .frame_count_in       (apb_frame_count),
    .lost_count_in        (apb_lost_count),
    .pixel_count_in       (apb_pixel_count),
    .frame_open_in        (apb_frame_open),
    .draining_in          (apb_draining),
    .list_done_event_in   (apb_list_done_event),
    .list_lost_event_in   (apb_list_lost_event),
    .error_event_in       (apb_error_event)
  );

endmodule
