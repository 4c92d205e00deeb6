// ---------------------------------------------------------------------------
// top_control_tb.sv : unit testbench for the top's control units
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module top_control_tb;

  import sce_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic pix_rst_n_pin = 1'b1;
  logic apb_rst_n_pin = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4.35 pix_clk = ~pix_clk;
  always #10.0 apb_clk = ~apb_clk;

  logic pix_rst_n;
  logic apb_rst_n;

  sce_resets u_resets (
    .pix_clk       (pix_clk),
    .apb_clk       (apb_clk),
    .pix_rst_n_in  (pix_rst_n_pin),
    .apb_rst_n_in  (apb_rst_n_pin),
    .test_mode     (test_mode),
    .pix_rst_n_out (pix_rst_n),
    .apb_rst_n_out (apb_rst_n)
  );

  // =========================================================================
  // Units under test, wired as in the top level
  // =========================================================================
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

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

  logic             cfg_enable;
  logic [11:0]      cfg_offset;
  logic [4:0]       cfg_rows;
  logic [2:0]       cfg_bin_shift;
  logic [11:0]      bg_init;

  // Partition and record path side, driven by the bench
  logic [3:0]       sta_frame_start = '0;
  logic [3:0]       sta_frame_end = '0;
  logic [3:0][3:0]  sta_error = '0;
  logic [3:0]       edge_valid = '0;
  logic [3:0]       edge_left_fg = '0;
  logic [3:0]       edge_right_fg = '0;
  logic [3:0]       med_valid = '0;
  logic [3:0][4:0]  med_row = '0;
  logic [3:0][2:0]  med_tile = '0;
  logic [3:0][11:0] med_value = '0;
  logic [3:0]       bg_req = '0;
  logic [3:0][4:0]  bg_req_row = '0;
  logic             list_done = 1'b0;
  logic [8:0]       list_star_count = '0;
  logic             list_error = 1'b0;
  logic [15:0]      list_drop_count = '0;
  logic             list_lost = 1'b0;
  logic [1:0]       list_tag = '0;
  logic             seam_error = 1'b0;
  logic             draining = 1'b0;

  logic             frame_start;
  logic [3:0]       line_done;
  logic [3:0]       nbr_valid;
  logic [3:0]       left_nbr;
  logic [3:0]       right_nbr;
  logic [3:0]       bg_valid;
  logic [3:0][2:0]  bg_tile;
  logic [3:0][11:0] bg_value;

  sce_apb_regs u_apb_regs (
    .clk                  (apb_clk),
    .rst_n                (apb_rst_n),
    .test_mode            (test_mode),
    .psel_in              (psel),
    .penable_in           (penable),
    .pwrite_in            (pwrite),
    .paddr_in             (paddr),
    .pwdata_in            (pwdata),
    .prdata_out           (prdata),
    .pready_out           (pready),
    .pslverr_out          (pslverr),
    .irq_out              (irq),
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

  sce_apb_sync u_apb_sync (
    .apb_clk                  (apb_clk),
    .apb_rst_n                (apb_rst_n),
    .pix_clk                  (pix_clk),
    .pix_rst_n                (pix_rst_n),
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

  sce_control u_control (
    .clk                   (pix_clk),
    .rst_n                 (pix_rst_n),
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
    .frames_full_in        (1'b0),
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

  sce_median_table u_median_table (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n),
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

  sce_edge_exchange u_edge_exchange (
    .clk              (pix_clk),
    .rst_n            (pix_rst_n),
    .edge_valid_in    (edge_valid),
    .edge_left_fg_in  (edge_left_fg),
    .edge_right_fg_in (edge_right_fg),
    .frame_start_in   (sta_frame_start),
    .nbr_valid_out    (nbr_valid),
    .left_nbr_out     (left_nbr),
    .right_nbr_out    (right_nbr),
    .line_done_out    (line_done)
  );

  // =========================================================================
  // Checking
  // =========================================================================
  int errors = 0;
  string test_name = "all";

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL %0t ns: %s", $realtime, message);
    end
  endtask

  // =========================================================================
  // APB master
  // =========================================================================
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] FRAME_ROWS  = 12'h008;
  localparam logic [11:0] OFFSET      = 12'h00C;
  localparam logic [11:0] BG_INIT     = 12'h010;
  localparam logic [11:0] STATUS      = 12'h014;
  localparam logic [11:0] IRQ_STATUS  = 12'h018;
  localparam logic [11:0] IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] ERRORS      = 12'h020;
  localparam logic [11:0] LIST_STATUS = 12'h024;
  localparam logic [11:0] DROP_COUNT  = 12'h028;
  localparam logic [11:0] FRAME_COUNT = 12'h02C;
  localparam logic [11:0] LOST_COUNT  = 12'h030;
  localparam logic [11:0] PIXEL_COUNT = 12'h034;

  // Setup phase, then access phase until PREADY; a transfer may wait out a reset
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic error);
    @(posedge apb_clk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (pready) break;
    end
    read_data = prdata;
    error     = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    check(error == expect_error, $sformatf("write 0x%03x PSLVERR %0d, expected %0d",
                                           address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input logic expect_error = 1'b0);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(error == expect_error, $sformatf("read 0x%03x PSLVERR %0d, expected %0d",
                                           address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("read 0x%03x = 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  // Polls STATUS until no configuration transfer is in flight
  task automatic wait_config_idle(input int limit = 200);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
    end while (data[1] && polls < limit);
    check(!data[1], "CONFIG_BUSY never cleared");
  endtask

  task automatic pix_cycles(input int count);
    repeat (count) @(posedge pix_clk);
  endtask

  // Drives bench signals between clock edges
  task automatic pix_drive_edge();
    @(negedge pix_clk);
  endtask

  // =========================================================================
  // Background answer monitor
  // =========================================================================
  int          bg_answers[4][$];
  logic [11:0] bg_values[4][$];

  always @(posedge pix_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (bg_valid[k]) begin
        bg_answers[k].push_back(int'(bg_tile[k]));
        bg_values[k].push_back(bg_value[k]);
      end
    end
  end

  // Neighbour bit monitor
  logic [1:0] nbr_seen[4][$];
  int         nbr_marks[4] = '{0, 0, 0, 0};
  logic [3:0] left_nbr_last = '0;

  always @(posedge pix_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (nbr_valid[k]) begin
        nbr_seen[k].push_back({left_nbr[k], right_nbr[k]});
      end else if (left_nbr[k] !== left_nbr_last[k]) begin
        nbr_marks[k]++;
      end
    end
    left_nbr_last = left_nbr;
  end

  // =========================================================================
  // Reset helpers
  // =========================================================================
  task automatic reset_both(input real length_ns);
    pix_rst_n_pin = 1'b0;
    apb_rst_n_pin = 1'b0;
    #(length_ns);
    pix_rst_n_pin = 1'b1;
    apb_rst_n_pin = 1'b1;
  endtask

  task automatic pulse_pix_reset(input real length_ns);
    pix_rst_n_pin = 1'b0;
    #(length_ns);
    pix_rst_n_pin = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    apb_rst_n_pin = 1'b0;
    #(length_ns);
    apb_rst_n_pin = 1'b1;
  endtask

  // Waits until the median table has cleared its RAM
  task automatic wait_table_ready();
    pix_cycles(300);
  endtask

  `include "top_control_tests.svh"

endmodule
