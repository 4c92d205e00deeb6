// ---------------------------------------------------------------------------
// pixel_path_tb.sv : unit bench for the stripe pixel and background path
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pixel_path_tb;

  // =========================================================================
  // Clock, reset and ports
  // =========================================================================
  logic clk = 1'b0;
  always #4.35 clk = ~clk;

  logic        rst_n;
  logic [11:0] pix_data;
  logic        pix_valid;
  logic        pix_line;
  logic        pix_frame;
  logic        cfg_enable;
  logic [11:0] cfg_offset;
  logic [4:0]  cfg_rows;
  logic [2:0]  cfg_bin_shift;
  logic        bg_req;
  logic [4:0]  bg_req_row;
  logic        bg_valid;
  logic [2:0]  bg_tile;
  logic [11:0] bg_value;
  logic        med_valid;
  logic [4:0]  med_row;
  logic [2:0]  med_tile;
  logic [11:0] med_value;
  logic        edge_valid;
  logic        edge_left_fg;
  logic        edge_right_fg;
  logic        nbr_valid;
  logic        nbr_left;
  logic        nbr_right;
  logic        rec_valid;
  logic        rec_last;
  logic [95:0] rec_data;
  logic        rec_credit;
  logic        rec_seam_credit;
  logic        sta_frame_start;
  logic        sta_frame_end;
  logic [3:0]  sta_error;
  logic [3:0]  scan_out;

  sce_stripe dut (
    .pix_clk             (clk),
    .pix_rst_n           (rst_n),
    .pix_data_in         (pix_data),
    .pix_valid_in        (pix_valid),
    .pix_line_in         (pix_line),
    .pix_frame_in        (pix_frame),
    .cfg_enable_in       (cfg_enable),
    .cfg_offset_in       (cfg_offset),
    .cfg_rows_in         (cfg_rows),
    .cfg_bin_shift_in    (cfg_bin_shift),
    .bg_req_out          (bg_req),
    .bg_req_row_out      (bg_req_row),
    .bg_valid_in         (bg_valid),
    .bg_tile_in          (bg_tile),
    .bg_value_in         (bg_value),
    .med_valid_out       (med_valid),
    .med_row_out         (med_row),
    .med_tile_out        (med_tile),
    .med_value_out       (med_value),
    .edge_valid_out      (edge_valid),
    .edge_left_fg_out    (edge_left_fg),
    .edge_right_fg_out   (edge_right_fg),
    .edge_nbr_valid_in   (nbr_valid),
    .edge_left_nbr_in    (nbr_left),
    .edge_right_nbr_in   (nbr_right),
    .rec_valid_out       (rec_valid),
    .rec_last_out        (rec_last),
    .rec_data_out        (rec_data),
    .rec_credit_in       (rec_credit),
    .rec_seam_credit_in  (rec_seam_credit),
    .sta_frame_start_out (sta_frame_start),
    .sta_frame_end_out   (sta_frame_end),
    .sta_error_out       (sta_error),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'b0000),
    .scan_out            (scan_out)
  );

  // =========================================================================
  // Reference state
  // =========================================================================
  typedef struct {
    bit fg;
    int weight;
    int column;
    int line;
    bit frame_start;
  } pixel_t;

  typedef struct {
    int row;
    int tile;
    int value;
  } median_t;

  int      cycle;
  int      failures;
  int      bg_init;
  int      frame_rows;
  int      frame_shift;
  int      frame_offset;
  int      noise_amp;
  int      gradient_x;
  int      gradient_y;
  int      table_value [32][8];
  bit      table_valid [32][8];
  int      ref_bg [32][8];
  int      hist [8][64];
  pixel_t  px_expect[$];
  median_t med_expect[$];
  int      scan_expect[$];
  int      req_expect[$];
  int      answer_queue[$];

  int      expect_start;
  int      expect_end;
  int      expect_length;
  int      expect_early;
  int      expect_stray;
  int      expect_overflow;
  int      seen_start;
  int      seen_end;
  int      seen_length;
  int      seen_early;
  int      seen_stray;
  int      seen_overflow;
  int      seen_region_end;
  int      seen_region_error;

  int      marker_cycle;
  int      port_latency;
  int      scan_start_cycle;
  int      scan_cycles_max;
  int      request_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int hash32(input int x, input int y, input int f, input int seed);
    logic [31:0] h;
    h = (32'(x) * 32'h9E3779B1) ^ (32'(y) * 32'h85EBCA77) ^ (32'(f) * 32'hC2B2AE3D) ^ 32'(seed);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return int'(h & 32'h7FFF_FFFF);
  endfunction

  // Dark tile 0, saturated tile 7, a sloped sky between, noise and specks
  function automatic int pixel_value(input int f, input int x, input int y);
    int tile;
    int value;
    tile = x / 128;
    if (tile == 0) begin
      value = 3;
    end else if (tile == 7) begin
      value = 4095;
    end else begin
      value = 100 + tile * 400 + ((x % 128) * gradient_x) / 128 + (y * gradient_y) / 256 + f * 37;
    end
    value += hash32(x, y, f, 1) % (noise_amp + 1);
    if (hash32(x, y, f, 2) % 997 == 0) begin
      value += 900;
    end
    if (value > 4095) begin
      value = 4095;
    end
    return value;
  endfunction

  function automatic int bin_of(input int difference, input int shift);
    int shifted;
    shifted = difference >>> shift;
    if (shifted < -32) begin
      return 0;
    end
    if (shifted > 31) begin
      return 63;
    end
    return shifted + 32;
  endfunction

  function automatic int median_of(input int tile, input int bg, input int shift);
    int total;
    int bin;
    int value;
    total = 0;
    bin = 63;
    for (int b = 0; b < 64; b++) begin
      total += hist[tile][b];
      if (total >= 8192) begin
        bin = b;
        break;
      end
    end
    value = bg + ((bin - 32) <<< shift) + ((1 << shift) >> 1);
    if (value < 0) begin
      value = 0;
    end
    if (value > 4095) begin
      value = 4095;
    end
    return value;
  endfunction

  task automatic clear_hist();
    for (int t = 0; t < 8; t++) begin
      for (int b = 0; b < 64; b++) begin
        hist[t][b] = 0;
      end
    end
  endtask

  task automatic reset_reference();
    for (int r = 0; r < 32; r++) begin
      for (int t = 0; t < 8; t++) begin
        table_valid[r][t] = 1'b0;
        table_value[r][t] = 0;
        ref_bg[r][t]      = bg_init;
      end
    end
    clear_hist();
    px_expect.delete();
    med_expect.delete();
    scan_expect.delete();
    answer_queue.delete();
    req_expect.delete();
    req_expect.push_back(0);
    req_expect.push_back(1);
  endtask

  // Row end: snapshot of the histogram words, medians and the next request
  task automatic finish_row(input int row);
    int next_row;
    for (int t = 0; t < 8; t++) begin
      for (int w = 0; w < 32; w++) begin
        scan_expect.push_back((hist[t][2*w+1] << 16) | hist[t][2*w]);
      end
    end
    for (int t = 0; t < 8; t++) begin
      median_t m;
      m.row   = row;
      m.tile  = t;
      m.value = median_of(t, ref_bg[row][t], frame_shift);
      med_expect.push_back(m);
      ref_bg[row][t] = m.value;
    end
    next_row = (row + 2 < frame_rows) ? row + 2 : row + 2 - frame_rows;
    req_expect.push_back(next_row);
    clear_hist();
  endtask

  // Reload of rows 0 and 1 after an abort or an idle disable
  task automatic expect_resync();
    clear_hist();
    req_expect.delete();
    req_expect.push_back(0);
    req_expect.push_back(1);
  endtask

  // =========================================================================
  // Drivers
  // =========================================================================
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid <= 1'b0;
      pix_line  <= 1'b0;
      pix_frame <= 1'b0;
    end
  endtask

  task automatic drive(input int value, input bit line_marker, input bit frame_marker);
    @(negedge clk);
    pix_data  <= 12'(value);
    pix_valid <= 1'b1;
    pix_line  <= line_marker;
    pix_frame <= frame_marker;
  endtask

  // One line of COUNT pixels. MODE 0: accepted, 1: stray, 2: aborts at its
  // marker (the marker pixel is neither taken nor stray).
  task automatic drive_line(input int f, input int y, input bit frame_marker, input int count,
                            input int mode, input int blank, input bit gaps);
    for (int x = 0; x < count; x++) begin
      int value;
      value = pixel_value(f, x, y);

      // Pixels on either side of the threshold
      if (hash32(x, y, f, 5) % 211 == 0) begin
        value = ref_bg[(y / 128) % 32][x / 128] + frame_offset + (x % 2);
        value = (value > 4095) ? 4095 : value;
      end
      if (gaps && x > 0 && (hash32(x, y, f, 3) % 7) == 0) begin
        idle(1 + hash32(x, y, f, 4) % 4);
      end
      drive(value, x == 0, frame_marker && x == 0);
      if (mode == 1 || (mode == 2 && x > 0)) begin
        expect_stray++;
      end else if (mode == 0) begin
        pixel_t p;
        int     bg;
        int     tile;
        tile          = x / 128;
        bg            = ref_bg[y / 128][tile];
        p.fg          = value > bg + frame_offset;
        p.weight      = (value - bg) & 12'hFFF;
        p.column      = x;
        p.line        = y;
        p.frame_start = frame_marker && x == 0;
        px_expect.push_back(p);
        if (p.fg && p.weight == 4095) begin
          expect_overflow++;
        end
        hist[tile][bin_of(value - bg, frame_shift)]++;
        if (x == 1023 && y % 128 == 127) begin
          finish_row(y / 128);
        end
      end
    end
    idle(blank);
  endtask

  // A whole frame accepted by the partition
  task automatic drive_frame(input int f, input int rows, input int shift, input int offset,
                             input int blank, input bit gaps);
    @(negedge clk);
    cfg_rows      <= 5'(rows - 1);
    cfg_bin_shift <= 3'(shift);
    cfg_offset    <= 12'(offset);
    frame_rows   = rows;
    frame_shift  = shift;
    frame_offset = offset;
    expect_start++;
    expect_end++;
    for (int y = 0; y < rows * 128; y++) begin
      drive_line(f, y, y == 0, 1024, 0, blank, gaps);
    end
  endtask

  // Wait until the partition would take a frame marker
  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(dut.hist_ready && dut.bg_ready && dut.enable) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("partition never became ready for a frame");
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    pix_valid <= 1'b0;
    pix_line  <= 1'b0;
    pix_frame <= 1'b0;
    repeat (length) @(negedge clk);
    reset_reference();
    rst_n <= 1'b1;
  endtask

  // =========================================================================
  // Background answers
  // =========================================================================
  initial begin
    bg_valid = 1'b0;
    bg_tile  = 3'd0;
    bg_value = 12'd0;
    forever begin
      @(negedge clk);
      if (answer_queue.size() > 0 && rst_n) begin
        int row;
        row = answer_queue.pop_front();
        repeat (2 + $urandom_range(0, 12)) @(negedge clk);
        for (int t = 0; t < 8; t++) begin
          if ($urandom_range(0, 3) == 0) begin
            bg_valid <= 1'b0;
            @(negedge clk);
          end
          bg_valid <= 1'b1;
          bg_tile  <= 3'(t);
          bg_value <= 12'(table_valid[row][t] ? table_value[row][t] : bg_init);
          @(negedge clk);
        end
        bg_valid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Monitors
  // =========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      // Pixels handed to the region path
      if (dut.u_region_path.px_valid_in) begin
        if (px_expect.size() == 0) begin
          fail("unexpected pixel at the region path");
        end else begin
          pixel_t p;
          p = px_expect.pop_front();
          if (dut.u_region_path.px_fg_in !== p.fg
              || (p.fg && dut.u_region_path.px_weight_in !== 12'(p.weight))
              || dut.u_region_path.px_col_in !== 10'(p.column)
              || dut.u_region_path.px_line_in !== 12'(p.line)
              || dut.u_region_path.px_first_in !== (p.column == 0)
              || dut.u_region_path.px_last_in !== (p.column == 1023)
              || dut.u_region_path.frame_start_in !== p.frame_start) begin
            fail($sformatf("pixel (%0d,%0d): fg %0b weight %0d, expected fg %0b weight %0d",
                           p.column, p.line, dut.u_region_path.px_fg_in,
                           dut.u_region_path.px_weight_in, p.fg, p.weight));
          end
          if (p.frame_start) begin
            port_latency = cycle - marker_cycle;
          end
        end
      end

      // Marker in the port flop, for the latency figure
      if (dut.u_pixel_front.valid_q && dut.u_pixel_front.frame_q) begin
        marker_cycle = cycle;
      end

      // Histogram words as the median scan reads them
      if (dut.u_median_scan.tag2_valid) begin
        if (scan_expect.size() == 0) begin
          fail("unexpected median scan read");
        end else begin
          int word;
          word = scan_expect.pop_front();
          if (dut.u_median_scan.read_data_in !== 32'(word)) begin
            fail($sformatf("histogram word %0d: %h, expected %h", dut.u_median_scan.tag2_index,
                           dut.u_median_scan.read_data_in, word));
          end
        end
      end

      // Requests: in the expected order, and after the last median of the
      // row, never in the same cycle
      if (bg_req) begin
        request_count++;
        if (med_expect.size() != 0) begin
          fail($sformatf("row %0d requested with %0d medians outstanding", bg_req_row, med_expect.size()));
        end
        if (req_expect.size() == 0) begin
          fail($sformatf("unexpected request for row %0d", bg_req_row));
        end else begin
          int row;
          row = req_expect.pop_front();
          if (bg_req_row !== 5'(row)) begin
            fail($sformatf("request for row %0d, expected row %0d", bg_req_row, row));
          end
        end
        answer_queue.push_back(int'(bg_req_row));
      end

      // Medians, written to the bench's table as the top would
      if (med_valid) begin
        if (med_expect.size() == 0) begin
          fail("unexpected median");
        end else begin
          median_t m;
          m = med_expect.pop_front();
          if (med_row !== 5'(m.row) || med_tile !== 3'(m.tile) || med_value !== 12'(m.value)) begin
            fail($sformatf("median row %0d tile %0d value %0d, expected row %0d tile %0d value %0d",
                           med_row, med_tile, med_value, m.row, m.tile, m.value));
          end
        end
        table_value[med_row][med_tile] = int'(med_value);
        table_valid[med_row][med_tile] = 1'b1;
      end

      // Status pulses
      seen_start    += int'(sta_frame_start);
      seen_end      += int'(sta_frame_end);
      seen_length   += int'(sta_error[0]);
      seen_early    += int'(sta_error[1]);
      seen_stray    += int'(sta_error[2]);
      seen_overflow += int'(sta_error[3]);

      // Frame end and error towards the region path
      seen_region_end   += int'(dut.u_region_path.frame_end_in);
      seen_region_error += int'(dut.u_region_path.frame_error_in);

      // Median scan duration
      if (dut.u_median_scan.row_written_in) begin
        scan_start_cycle = cycle;
      end
      if (dut.u_median_scan.done_out && cycle - scan_start_cycle > scan_cycles_max) begin
        scan_cycles_max = cycle - scan_start_cycle;
      end
    end
  end

  // The error pulse must lead the frame end by exactly one cycle
  logic error_seen;
  always @(posedge clk) begin
    error_seen <= rst_n && dut.u_region_path.frame_error_in;
    if (rst_n && error_seen && !dut.u_region_path.frame_end_in) begin
      fail("frame error not followed by frame end");
    end
  end

  // =========================================================================
  // Checks between scenarios
  // =========================================================================
  task automatic drain(input int cycles);
    idle(cycles);
  endtask

  task automatic check_counts(input string name);
    if (seen_start != expect_start || seen_end != expect_end || seen_length != expect_length
        || seen_early != expect_early || seen_stray != expect_stray || seen_overflow != expect_overflow) begin
      fail($sformatf("%s: start %0d/%0d end %0d/%0d length %0d/%0d early %0d/%0d stray %0d/%0d overflow %0d/%0d",
                     name, seen_start, expect_start, seen_end, expect_end, seen_length, expect_length,
                     seen_early, expect_early, seen_stray, expect_stray, seen_overflow, expect_overflow));
    end
    if (seen_region_end != expect_end) begin
      fail($sformatf("%s: %0d frame ends at the region path, expected %0d", name, seen_region_end, expect_end));
    end
    if (px_expect.size() != 0 || med_expect.size() != 0 || scan_expect.size() != 0) begin
      fail($sformatf("%s: left over %0d pixels, %0d medians, %0d histogram words", name,
                     px_expect.size(), med_expect.size(), scan_expect.size()));
    end
    $display("SCENARIO %-10s done at cycle %0d, failures so far %0d", name, cycle, failures);
  endtask

  task automatic clear_counts();
    expect_start      = 0;
    expect_end        = 0;
    expect_length     = 0;
    expect_early      = 0;
    expect_stray      = 0;
    expect_overflow   = 0;
    seen_start        = 0;
    seen_end          = 0;
    seen_length       = 0;
    seen_early        = 0;
    seen_stray        = 0;
    seen_overflow     = 0;
    seen_region_end   = 0;
    seen_region_error = 0;
  endtask

  // =========================================================================
  // Scenarios
  // =========================================================================
  task automatic scenario_frames();
    // A marker during the bank clear after reset is stray
    drive_line(90, 0, 1'b1, 16, 1, 64, 1'b0);
    wait_ready(3000);

    // Back-to-back frames at minimum blanking, BIN_SHIFT changing per frame
    drive_frame(0, 2, 1, 20, 64, 1'b1);
    drive_frame(1, 2, 0, 24, 64, 1'b0);
    drive_frame(2, 2, 3, 16, 64, 1'b1);
    drive_frame(3, 2, 7, 16, 64, 1'b0);
    drain(3000);
    check_counts("frames");
  endtask

  task automatic scenario_errors();
    // Short line at line 5: LENGTH, the rest of the frame is stray
    frame_rows   = 2;
    frame_shift  = 2;
    frame_offset = 20;
    @(negedge clk);
    cfg_bin_shift <= 3'd2;
    cfg_rows      <= 5'd1;
    cfg_offset    <= 12'd20;
    expect_start++;
    expect_end++;
    for (int y = 0; y < 5; y++) begin
      drive_line(10, y, y == 0, 1024, 0, 64, 1'b0);
    end
    drive_line(10, 5, 1'b0, 700, 0, 64, 1'b0);
    expect_length++;
    expect_resync();
    drive_line(10, 6, 1'b0, 1024, 2, 64, 1'b0);
    for (int y = 7; y < 9; y++) begin
      drive_line(10, y, 1'b0, 1024, 1, 64, 1'b0);
    end
    drain(2000);
    check_counts("length");

    // Accepted frame after the resynchronisation
    wait_ready(3000);
    drive_frame(11, 2, 2, 20, 64, 1'b0);

    // 1025th pixel in line 1 of the next frame, while the previous frame's
    // last tile row is still being scanned
    expect_start++;
    expect_end++;
    drive_line(12, 0, 1'b1, 1024, 0, 64, 1'b0);
    drive_line(12, 1, 1'b0, 1024, 0, 0, 1'b0);
    if (!dut.u_median_scan.busy_out) begin
      fail("median scan of the previous frame not running at the abort");
    end
    drive(100, 1'b0, 1'b0);
    expect_length++;
    expect_resync();
    drive_line(12, 2, 1'b0, 1024, 1, 64, 1'b0);
    drain(2000);
    wait_ready(3000);

    // Frame marker in the middle of line 2: LENGTH and EARLY together
    expect_start++;
    expect_end++;
    for (int y = 0; y < 2; y++) begin
      drive_line(13, y, y == 0, 1024, 0, 64, 1'b0);
    end
    drive_line(13, 2, 1'b0, 300, 0, 0, 1'b0);
    expect_length++;
    expect_early++;
    expect_resync();
    drive_line(14, 0, 1'b1, 1024, 2, 64, 1'b0);
    drain(2000);
    wait_ready(3000);

    // A line after the frame's last line is stray
    drive_frame(15, 2, 2, 20, 64, 1'b0);
    drive_line(15, 256, 1'b0, 1024, 1, 64, 1'b0);

    // With ENABLE low a marker is ignored, and rows 0 and 1 are reloaded
    drain(3000);
    @(negedge clk);
    cfg_enable <= 1'b0;
    idle(4);
    expect_resync();
    drive_line(16, 0, 1'b1, 1024, 1, 64, 1'b0);
    @(negedge clk);
    cfg_enable <= 1'b1;
    wait_ready(3000);
    drive_frame(17, 2, 2, 20, 64, 1'b1);
    drain(3000);
    check_counts("errors");
  endtask

  // Frame marker in place of line 641 with 32 tile rows, while the scan of
  // row 4 is still running
  task automatic scenario_early_641();
    frame_rows  = 32;
    frame_shift = 1;
    frame_offset = 20;
    @(negedge clk);
    cfg_rows      <= 5'd31;
    cfg_bin_shift <= 3'd1;
    cfg_offset    <= 12'd20;
    expect_start++;
    expect_end++;
    for (int y = 0; y < 641; y++) begin
      drive_line(20, y, y == 0, 1024, 0, 64, 1'b0);
    end
    if (!dut.u_median_scan.busy_out) begin
      fail("median scan of row 4 not running at the early marker");
    end
    expect_early++;
    expect_resync();
    drive_line(21, 0, 1'b1, 1024, 2, 64, 1'b0);
    for (int y = 1; y < 6; y++) begin
      drive_line(21, y, 1'b0, 1024, 1, 64, 1'b0);
    end
    wait_ready(3000);
    drive_frame(22, 2, 1, 20, 64, 1'b0);
    drain(3000);
    check_counts("early641");
  endtask

  // Reset in mid-frame, then a frame with BG_INIT 0 and a full-scale pixel
  task automatic scenario_reset();
    drive_frame_partial();
    bg_init = 0;
    apply_reset(3);
    clear_counts();
    idle(20);
    wait_ready(3000);
    drive_frame(30, 2, 2, 20, 64, 1'b0);
    drain(3000);
    check_counts("reset");
  endtask

  task automatic drive_frame_partial();
    @(negedge clk);
    cfg_rows <= 5'd1;
    for (int y = 0; y < 3; y++) begin
      drive_line(29, y, y == 0, 1024, 0, 64, 1'b0);
    end
    drive_line(29, 3, 1'b0, 500, 0, 0, 1'b0);
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================
  initial begin
    rst_n           = 1'b0;
    pix_data        = 12'd0;
    pix_valid       = 1'b0;
    pix_line        = 1'b0;
    pix_frame       = 1'b0;
    cfg_enable      = 1'b0;
    cfg_offset      = 12'd20;
    cfg_rows        = 5'd1;
    cfg_bin_shift   = 3'd1;
    nbr_valid       = 1'b0;
    nbr_left        = 1'b0;
    nbr_right       = 1'b0;
    rec_credit      = 1'b0;
    rec_seam_credit = 1'b0;
    failures        = 0;
    cycle           = 0;
    bg_init         = 200;
    noise_amp       = 15;
    gradient_x      = 40;
    gradient_y      = 30;
    scan_cycles_max = 0;
    request_count   = 0;
    clear_counts();
    reset_reference();

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    cfg_enable <= 1'b1;

    // Port flops of the edge and credit inputs, looped back by the stub
    @(negedge clk);
    nbr_valid  <= 1'b1;
    nbr_left   <= 1'b1;
    rec_credit <= 1'b1;
    @(negedge clk);
    nbr_valid  <= 1'b0;
    nbr_left   <= 1'b0;
    rec_credit <= 1'b0;
    @(negedge clk);
    if (!edge_valid || !edge_left_fg || edge_right_fg || !rec_valid) begin
      fail($sformatf("edge or credit inputs not seen two edges later: %b%b%b%b", edge_valid, edge_left_fg, edge_right_fg, rec_valid));
    end

    scenario_frames();
    scenario_errors();
    scenario_early_641();
    scenario_reset();

    $display("FIGURE port_to_region_path_cycles %0d", port_latency);
    $display("FIGURE median_scan_cycles_max %0d", scan_cycles_max);
    $display("FIGURE background_requests %0d", request_count);
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
