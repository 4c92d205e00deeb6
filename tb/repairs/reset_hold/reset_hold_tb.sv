// ---------------------------------------------------------------------------
// reset_hold_tb.sv : crossing registers around resets of one domain
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_hold_tb;

  import sce_pkg::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic pix_rst_n_pin = 1'b0;
  logic apb_rst_n_pin = 1'b0;
  logic test_mode = 1'b0;
  real  pix_phase_ns;

  initial begin
    pix_phase_ns = real'($urandom_range(8699)) / 1000.0;
    #(pix_phase_ns);
    forever #4.35 pix_clk = ~pix_clk;
  end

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
  logic             list_done = 1'b0;
  logic [8:0]       list_star_count = '0;
  logic             list_error = 1'b0;
  logic [15:0]      list_drop_count = '0;
  logic             list_lost = 1'b0;
  logic             seam_error = 1'b0;
  logic             draining = 1'b0;

  logic             frame_start;
  logic [3:0]       line_done;
  logic [3:0]       nbr_valid;
  logic [3:0]       left_nbr;
  logic [3:0]       right_nbr;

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
    .list_done_in          (list_done),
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
  int    errors = 0;
  int    case_errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    if (first_error == "") first_error = message;
    if (errors <= 30) $display("CHECK FAIL %0t ps: %s", $time, message);
  endfunction

  // =========================================================================
  // APB master
  // =========================================================================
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

  localparam real RESET_NS = 100.0;

  // A transfer caught by an APB reset waits for its end
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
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
    do @(posedge apb_clk); while (!pready);
    read_data = prdata;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic pix_cycles(input int count);
    repeat (count) @(posedge pix_clk);
  endtask

  task automatic pix_drive_edge();
    @(negedge pix_clk);
  endtask

  // =========================================================================
  // Configuration images
  // =========================================================================
  // An image is {ENABLE, BIN_SHIFT, FRAME_ROWS, OFFSET, BG_INIT}. The pixel
  // copy may only ever show an image that the APB registers have held.
  localparam logic [33:0] IMAGE_RESET = {1'b0, 3'd0, 6'd32, 12'd16, 12'd0};
  localparam logic [33:0] IMAGE_A     = {1'b1, 3'd3, 6'd5, 12'h155, 12'h0AA};
  localparam logic [33:0] IMAGE_B     = {1'b1, 3'd5, 6'd9, 12'h2AA, 12'h155};

  logic [33:0] image = IMAGE_RESET;
  logic [33:0] images[$];
  logic [33:0] candidates[$];
  int          apb_resets = 0;
  bit          watch_config = 1'b0;

  function automatic logic [33:0] apply(input logic [33:0] current, input logic [11:0] address,
                                        input logic [31:0] data);
    logic [33:0] updated = current;
    case (address)
      CTRL:       {updated[33], updated[32:30]} = {data[0], data[6:4]};
      FRAME_ROWS: updated[29:24] = data[5:0];
      OFFSET:     updated[23:12] = data[11:0];
      BG_INIT:    updated[11:0]  = data[11:0];
      default:    ;
    endcase
    return updated;
  endfunction

  function automatic void allow(input logic [33:0] value);
    foreach (images[index]) begin
      if (images[index] == value) return;
    end
    images.push_back(value);
  endfunction

  // A write that meets an APB reset may land before it, and be cleared, or
  // after it, so the register contents are tracked as a set of candidates
  task automatic config_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [33:0] updated[$];
    int          resets_before = apb_resets;
    foreach (candidates[index]) allow(apply(candidates[index], address, data));
    apb_transfer(1'b1, address, data, unused);
    if (apb_resets != resets_before) begin
      updated = '{IMAGE_RESET, apply(IMAGE_RESET, address, data)};
    end else begin
      foreach (candidates[index]) updated.push_back(apply(candidates[index], address, data));
    end
    candidates = updated;
    foreach (candidates[index]) allow(candidates[index]);
  endtask

  task automatic write_image(input logic [33:0] value);
    config_write(CTRL, {25'd0, value[32:30], 3'd0, value[33]});
    config_write(FRAME_ROWS, {26'd0, value[29:24]});
    config_write(OFFSET, {20'd0, value[23:12]});
    config_write(BG_INIT, {20'd0, value[11:0]});
  endtask

  task automatic read_image(output logic [33:0] value);
    logic [31:0] ctrl;
    logic [31:0] rows;
    logic [31:0] offset;
    logic [31:0] background;
    apb_read(CTRL, ctrl);
    apb_read(FRAME_ROWS, rows);
    apb_read(OFFSET, offset);
    apb_read(BG_INIT, background);
    value = {ctrl[0], ctrl[6:4], rows[5:0], offset[11:0], background[11:0]};
  endtask

  task automatic wait_config_idle(input string context_name);
    logic [31:0] data;
    int          polls = 0;
    do begin
      apb_read(STATUS, data);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 200);
    if (data[1:0] != 2'b00) fail($sformatf("%s: STATUS 0x%0x, configuration never sent", context_name, data));
    pix_cycles(4);
  endtask

  function automatic logic [33:0] pixel_image();
    return {cfg_enable, cfg_bin_shift, 6'(cfg_rows) + 6'd1, cfg_offset, bg_init};
  endfunction

  logic [33:0] shown;
  bit          known;

  always @(posedge pix_clk) begin
    if (watch_config && pix_rst_n) begin
      shown = pixel_image();
      known = 1'b0;
      foreach (images[index]) begin
        if (images[index] == shown) known = 1'b1;
      end
      if (!known) begin
        fail($sformatf("pixel configuration %0d/%0d/%0d/0x%03x/0x%03x was never written",
                       shown[33], shown[32:30], shown[29:24], shown[23:12], shown[11:0]));
        allow(shown);
      end
    end
  end

  task automatic apb_reset_pulse(input real length_ns);
    apb_rst_n_pin = 1'b0;
    apb_resets++;
    candidates = '{IMAGE_RESET};
    allow(IMAGE_RESET);
    #(length_ns);
    apb_rst_n_pin = 1'b1;
  endtask

  task automatic stripe_start(input logic [3:0] stripes);
    pix_drive_edge();
    sta_frame_start = stripes;
    pix_drive_edge();
    sta_frame_start = '0;
  endtask

  task automatic stripe_end(input logic [3:0] stripes);
    pix_drive_edge();
    sta_frame_end = stripes;
    pix_drive_edge();
    sta_frame_end = '0;
  endtask

  // =========================================================================
  // APB reset during configuration transfers
  // =========================================================================
  task automatic test_config(input int trials);
    $display("TEST config");
    case_errors = 0;
    images.delete();
    allow(IMAGE_RESET);
    read_image(image);
    candidates = '{image};
    watch_config = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      logic [33:0] first  = trial[0] ? IMAGE_B : IMAGE_A;
      logic [33:0] second = trial[0] ? IMAGE_A : IMAGE_B;
      real         delay  = real'($urandom_range(300000)) / 1000.0;
      real         marker = real'($urandom_range(150000)) / 1000.0;
      write_image(first);
      wait_config_idle($sformatf("trial %0d before the reset", trial));

      fork
        write_image(second);
        begin
          #(delay);
          apb_reset_pulse(RESET_NS);
        end
        begin
          #(delay + marker);
          stripe_start(4'hF);
          pix_cycles(6);
          stripe_end(4'hF);
        end
      join
      wait_config_idle($sformatf("trial %0d after the reset", trial));
      read_image(image);
      if (pixel_image() != image) begin
        fail($sformatf("trial %0d: pixel configuration 0x%09x, APB registers 0x%09x", trial,
                       pixel_image(), image));
      end
    end
    watch_config = 1'b0;
    $display("CASE config %s (%0d trials, %0d images)", case_errors == 0 ? "PASS" : "FAIL",
             trials, images.size());
  endtask

  // =========================================================================
  // Pixel reset during status snapshots
  // =========================================================================
  typedef struct {
    realtime     time_ns;
    logic [99:0] value;
  } snapshot_t;

  snapshot_t history[$];
  bit        traffic = 1'b0;

  function automatic logic [99:0] pixel_status();
    return {pix_list_star_count, pix_list_valid, pix_list_frame_number, pix_list_drop_count,
            pix_frame_count, pix_lost_count, pix_pixel_count, pix_frame_open, pix_draining};
  endfunction

  always @(posedge pix_clk) begin
    if (traffic) begin
      history.push_back('{$realtime, pixel_status()});
      if (history.size() > 200) void'(history.pop_front());
    end
  end

  // Frames with lines and lists, so that the snapshot changes every few cycles
  task automatic run_traffic();
    int frame = 0;
    while (traffic) begin
      stripe_start(4'hF);
      for (int line = 0; line < 12 && traffic; line++) begin
        pix_drive_edge();
        edge_valid = 4'hF;
        pix_drive_edge();
        edge_valid = 4'h0;
        pix_cycles(1);
      end
      stripe_end(4'hF);
      pix_drive_edge();
      list_done       = 1'b1;
      list_star_count = 9'(frame * 7 + 1);
      list_drop_count = 16'(frame * 3 + 2);
      pix_drive_edge();
      list_done = 1'b0;
      frame++;
    end
  endtask

  task automatic test_status(input int trials);
    logic [31:0] list_status;
    logic [31:0] drop_count;
    logic [31:0] frame_count;
    logic [31:0] lost_count;
    logic [31:0] pixel_count;
    logic [31:0] status;
    logic [99:0] read_back;
    realtime     fall;
    bit          known;
    $display("TEST status");
    case_errors = 0;
    write_image(IMAGE_A);
    wait_config_idle("status");

    for (int trial = 0; trial < trials; trial++) begin
      real delay = 400.0 + real'($urandom_range(200000)) / 1000.0;
      history.delete();
      traffic = 1'b1;
      fork
        run_traffic();
        begin
          #(delay);
          fall = $realtime;
          pix_rst_n_pin = 1'b0;
          traffic = 1'b0;
        end
      join

      // Reads inside a reset of 600 ns
      apb_read(STATUS, status);
      apb_read(LIST_STATUS, list_status);
      apb_read(DROP_COUNT, drop_count);
      apb_read(FRAME_COUNT, frame_count);
      apb_read(LOST_COUNT, lost_count);
      apb_read(PIXEL_COUNT, pixel_count);
      if ($realtime - fall >= 600.0) begin
        fail("reads ran past the reset");
      end else begin
        #(fall + 600.0 - $realtime);
      end
      pix_rst_n_pin = 1'b1;

      read_back = {list_status[8:0], list_status[16], list_status[31:24], drop_count[15:0],
                   frame_count[15:0], lost_count[15:0], pixel_count, status[2], status[3]};
      known = 1'b0;
      foreach (history[index]) begin
        if (history[index].time_ns >= fall - 400.0 && history[index].value == read_back) known = 1'b1;
      end
      if (status[1:0] != 2'b11) fail($sformatf("trial %0d: STATUS 0x%0x during the pixel reset", trial, status));
      if (!known) begin
        fail($sformatf("trial %0d: status during the reset (frames %0d, pixels %0d, list 0x%08x, drops %0d) is no snapshot of the last 400 ns",
                       trial, frame_count, pixel_count, list_status, drop_count));
      end

      // Cleared counters within 250 ns of the release
      #250.0;
      apb_read(FRAME_COUNT, frame_count);
      apb_read(PIXEL_COUNT, pixel_count);
      if (frame_count != 32'd0 || pixel_count != 32'd0) begin
        fail($sformatf("trial %0d: FRAME_COUNT %0d, PIXEL_COUNT %0d after the release", trial,
                       frame_count, pixel_count));
      end
      wait_config_idle($sformatf("status trial %0d", trial));
    end
    $display("CASE status %s (%0d trials)", case_errors == 0 ? "PASS" : "FAIL", trials);
  endtask

  // =========================================================================
  // Events around a pixel reset
  // =========================================================================
  logic event_delivered;

  assign event_delivered = apb_list_done_event | apb_list_lost_event | (|apb_error_event);

  task automatic test_events(input int trials);
    logic [31:0] irq_status;
    logic [31:0] error_flags;
    logic [31:0] unused;
    int          waited;
    $display("TEST events");
    case_errors = 0;
    write_image(IMAGE_B);
    wait_config_idle("events");
    apb_transfer(1'b1, IRQ_ENABLE, 32'h7, unused);

    for (int trial = 0; trial < trials; trial++) begin
      // Most resets fall before the next snapshot after the delivery
      real delay = real'($urandom_range(trial % 4 == 3 ? 200000 : 25000)) / 1000.0;

      // A STRAY flag or a completed list
      if (trial[0]) begin
        pix_drive_edge();
        sta_error[trial % 4][ERR_STRAY] = 1'b1;
        pix_drive_edge();
        sta_error = '0;
      end else begin
        stripe_start(4'hF);
        stripe_end(4'hF);
        pix_drive_edge();
        list_done       = 1'b1;
        list_star_count = 9'(trial);
        pix_drive_edge();
        list_done = 1'b0;
      end

      // Delivery is the event pulse from the synchroniser unit to the
      // registers, seen at the capture edge itself
      waited = 0;
      do begin
        @(posedge event_delivered or posedge apb_clk);
        waited++;
      end while (!event_delivered && waited < 800);
      if (!event_delivered) fail($sformatf("trial %0d: event never delivered", trial));

      // Reset at any point after the delivery, flags cleared at once
      fork
        begin
          #(delay);
          pix_rst_n_pin = 1'b0;
          #(RESET_NS);
          pix_rst_n_pin = 1'b1;
        end
        begin
          apb_transfer(1'b1, IRQ_STATUS, 32'h7, unused);
          apb_transfer(1'b1, ERRORS, 32'h3F, unused);
        end
      join
      #1500.0;
      apb_read(IRQ_STATUS, irq_status);
      apb_read(ERRORS, error_flags);
      if (irq_status != 32'd0 || error_flags != 32'd0 || irq) begin
        fail($sformatf("trial %0d: event delivered again after a pixel reset %0.3f ns after it (IRQ_STATUS 0x%0x, ERRORS 0x%0x)",
                       trial, delay, irq_status, error_flags));
        apb_transfer(1'b1, IRQ_STATUS, 32'h7, unused);
        apb_transfer(1'b1, ERRORS, 32'h3F, unused);
      end
      wait_config_idle($sformatf("events trial %0d", trial));
    end
    $display("CASE events %s (%0d trials)", case_errors == 0 ? "PASS" : "FAIL", trials);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  initial begin
    int    trials = 40;
    void'($value$plusargs("trials=%d", trials));
    $display("pix_clk phase %0.3f ns", pix_phase_ns);

    #(2.0 * RESET_NS);
    pix_rst_n_pin = 1'b1;
    apb_rst_n_pin = 1'b1;
    pix_cycles(300);
    wait_config_idle("after both resets");

    test_config(trials);
    test_status(trials);
    test_events(trials);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks: %s", errors, first_error);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
