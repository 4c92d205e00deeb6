// ---------------------------------------------------------------------------
// timeout_status_tb.sv : partition status after a neighbour-bit timeout
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module timeout_status_tb;
  import sce_tb_scene::*;

  localparam real    PIX_PERIOD_NS     = 8.7;
  localparam int     DIVIDER_CYCLES    = 100;
  localparam int     SEAM_CREDIT_DELAY = 6;
  localparam int     BG_ANSWER_DELAY   = 3;
  localparam int     NEIGHBOUR_DELAY   = 4;
  localparam int     SETTLE_CYCLES     = 2500;
  localparam longint DRAIN_LIMIT       = 200000;

  // =========================================================================
  // Clock and ports
  // =========================================================================

  logic        pix_clk;
  logic        pix_rst_n;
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
  logic        edge_nbr_valid;
  logic        edge_left_nbr;
  logic        edge_right_nbr;

  logic        rec_valid;
  logic        rec_last;
  logic [95:0] rec_data;
  logic        rec_credit;
  logic        rec_seam_credit;

  logic        sta_frame_start;
  logic        sta_frame_end;
  logic [3:0]  sta_error;
  logic [3:0]  scan_out;

  scene_file   scene;
  expect_file  expected;
  records_file records;

  initial begin
    pix_clk = 1'b0;
    #1.0;
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  sce_stripe dut (
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_rst_n),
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
    .edge_nbr_valid_in   (edge_nbr_valid),
    .edge_left_nbr_in    (edge_left_nbr),
    .edge_right_nbr_in   (edge_right_nbr),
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
    .scan_in             (4'h0),
    .scan_out            (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string test_name;
  int    stripe;
  int    stop_line;
  int    marker_gap;
  int    gone_delay;
  int    error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("[%0t] MISMATCH %s: %s", $time, test_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // =========================================================================
  // Neighbour columns
  // =========================================================================

  function automatic int image_background(int f, int x, int y);
    for (int earlier = f - 1; earlier >= 0; earlier--) begin
      string key;
      key = $sformatf("%0d %0d %0d", earlier, y / 128, x / 128);
      if (expected.median_value.exists(key)) return expected.median_value[key];
    end
    return scene.bg_init;
  endfunction

  function automatic bit neighbour_foreground(int f, int y, int neighbour, int column);
    if (neighbour < 0 || neighbour > 3) return 0;
    scene.render(f, y, neighbour, LINE_PIXELS);
    return int'(scene.line_pixels[neighbour][column])
           > image_background(f, 1024 * neighbour + column, y) + scene.offset;
  endfunction

  // =========================================================================
  // Stimulus and top-side answers
  // =========================================================================

  typedef struct {
    longint start;
    int     frame;
    int     line;
  } line_slot_t;

  typedef struct {
    bit send;
    bit left;
    bit right;
  } line_bits_t;

  typedef struct {
    longint due;
    bit     left;
    bit     right;
  } neighbour_t;

  longint     cycle;
  line_slot_t line_schedule[$];
  int         pixels_left;
  int         pixel_column;
  bit         pixel_first;
  bit         pixel_marker;
  longint     last_pixel [int];
  line_bits_t line_bits[$];
  neighbour_t neighbour_pulses[$];
  int         background_table [32][8];
  longint     bg_answer_at;
  int         bg_answer_row;
  int         bg_answer_tile;
  int         fifo_records;
  longint     next_divider;
  longint     seam_credit_at[$];
  longint     gone_at;

  always @(posedge pix_clk) begin
    cycle = cycle + 1;

    // Pixels, and the neighbour bits that each line will get
    if (pixels_left == 0 && line_schedule.size() != 0 && line_schedule[0].start <= cycle) begin
      line_slot_t slot;
      line_bits_t bits;
      slot = line_schedule.pop_front();
      if (slot.start < cycle) fail($sformatf("line %0d of frame %0d started late", slot.line, slot.frame));
      bits.send = !(slot.frame == 0 && slot.line >= stop_line);
      bits.left = neighbour_foreground(slot.frame, slot.line, stripe - 1, LINE_PIXELS - 1);
      bits.right = neighbour_foreground(slot.frame, slot.line, stripe + 1, 0);
      line_bits.push_back(bits);
      pixels_left = LINE_PIXELS;
      scene.render(slot.frame, slot.line, stripe, LINE_PIXELS);
      pixel_column = 0;
      pixel_first = 1;
      pixel_marker = (slot.line == 0);
    end
    if (pixels_left != 0) begin
      pix_valid <= 1'b1;
      pix_data <= scene.line_pixels[stripe][pixel_column];
      pix_line <= pixel_first;
      pix_frame <= pixel_first & pixel_marker;
      pixel_first = 0;
      pixel_column++;
      pixels_left--;
    end else begin
      pix_valid <= 1'b0;
      pix_line <= 1'b0;
      pix_frame <= 1'b0;
    end

    // A neighbour that ends its frame without its last bits is marked by one
    // inversion of the left bit without valid
    edge_nbr_valid <= 1'b0;
    if (neighbour_pulses.size() != 0 && neighbour_pulses[0].due <= cycle) begin
      neighbour_t pulse;
      pulse = neighbour_pulses.pop_front();
      edge_nbr_valid <= 1'b1;
      edge_left_nbr <= pulse.left;
      edge_right_nbr <= pulse.right;
    end else if (gone_at != 0 && cycle >= gone_at) begin
      edge_left_nbr <= ~edge_left_nbr;
      gone_at = 0;
    end

    bg_valid <= 1'b0;
    if (bg_answer_tile < 8 && bg_answer_at <= cycle) begin
      bg_valid <= 1'b1;
      bg_tile <= 3'(bg_answer_tile);
      bg_value <= 12'(background_table[bg_answer_row][bg_answer_tile]);
      bg_answer_tile++;
    end

    rec_credit <= 1'b0;
    if (fifo_records != 0 && cycle >= next_divider) begin
      fifo_records--;
      rec_credit <= 1'b1;
      next_divider = cycle + DIVIDER_CYCLES;
    end
    rec_seam_credit <= 1'b0;
    if (seam_credit_at.size() != 0 && seam_credit_at[0] <= cycle) begin
      void'(seam_credit_at.pop_front());
      rec_seam_credit <= 1'b1;
    end
  end

  // =========================================================================
  // Partition outputs
  // =========================================================================

  lane_record_t bucket [2][$];
  logic [95:0]  beat0;
  int           frame_ends;
  int           frame_starts;
  longint       start_cycle [int];
  int           late_pulses;

  function automatic void end_of_frame(lane_record_t item);
    string problems[$];
    int    f;
    f = frame_ends;
    if (item.parity != f[0]) fail($sformatf("frame %0d: FRAME_END parity %0d", f, item.parity));
    if (f == 0 && item.error !== 1'b1)
      fail("frame 0: FRAME_END error bit 0, expected 1 for the lines processed without neighbour bits");
    if (f == 1) begin
      if (item.error !== 1'b0) fail("frame 1: FRAME_END error bit 1, expected 0");
      compare_records(records.frames[1].lanes[stripe], bucket[item.parity], problems);
      foreach (problems[i]) fail($sformatf("frame 1: %s", problems[i]));
    end
    $display("frame %0d: FRAME_END error %0d, %0d records", f, item.error, bucket[item.parity].size());
  endfunction

  always @(negedge pix_clk) begin
    if (pix_rst_n === 1'b1) begin
      if (rec_valid === 1'b1 && rec_last !== 1'b1) begin
        beat0 = rec_data;
      end else if (rec_valid === 1'b1) begin
        lane_record_t item;
        item = unpack_record(beat0, rec_data);
        if (item.kind inside {REC_CLOSURE, REC_FRAME_END}) fifo_records++;
        else seam_credit_at.push_back(cycle + SEAM_CREDIT_DELAY);
        if (item.kind == REC_FRAME_END) begin
          end_of_frame(item);
          frame_ends++;
          bucket[item.parity].delete();
        end else begin
          bucket[item.parity].push_back(item);
        end
      end

      if (med_valid === 1'b1) background_table[med_row][med_tile] = int'(med_value);
      if (bg_req === 1'b1) begin
        bg_answer_row = int'(bg_req_row);
        bg_answer_tile = 0;
        bg_answer_at = cycle + BG_ANSWER_DELAY;
      end

      if (edge_valid === 1'b1) begin
        if (line_bits.size() == 0) begin
          fail("line end with no line sent");
        end else begin
          line_bits_t bits;
          bits = line_bits.pop_front();
          if (bits.send) begin
            neighbour_t pulse;
            pulse.due = cycle + NEIGHBOUR_DELAY;
            pulse.left = bits.left;
            pulse.right = bits.right;
            neighbour_pulses.push_back(pulse);
          end
        end
      end

      if (sta_frame_start === 1'b1) begin
        start_cycle[frame_starts] = cycle;
        frame_starts++;
      end

      // Every error from the start of frame 1 on counts against frame 1
      if (sta_error !== 4'b0000) begin
        if (frame_starts >= 2) begin
          late_pulses++;
          if (late_pulses <= 4)
            fail($sformatf("sta_error_out 0x%h %0d cycles after sta_frame_start_out of frame 1 (%0d after the last pixel of frame 0)",
                           sta_error, cycle - start_cycle[1], cycle - last_pixel[0]));
        end else if (sta_error !== 4'b1000) begin
          fail($sformatf("sta_error_out 0x%h in frame 0", sta_error));
        end else if (cycle > last_pixel[0]) begin
          $display("OVERFLOW of frame 0 %0d cycles after its last pixel", cycle - last_pixel[0]);
        end
      end
    end
  end

  // =========================================================================
  // Main sequence
  // =========================================================================

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge pix_clk);
  endtask

  initial begin
    longint start;
    longint deadline;

    pix_rst_n = 1'b0;
    cfg_enable = 1'b0;
    cfg_offset = '0;
    cfg_rows = '0;
    cfg_bin_shift = '0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_line = 1'b0;
    pix_frame = 1'b0;
    bg_valid = 1'b0;
    bg_tile = '0;
    bg_value = '0;
    edge_nbr_valid = 1'b0;
    edge_left_nbr = 1'b0;
    edge_right_nbr = 1'b0;
    rec_credit = 1'b0;
    rec_seam_credit = 1'b0;
    cycle = 0;
    gone_at = 0;
    pixels_left = 0;
    bg_answer_tile = 8;
    fifo_records = 0;
    next_divider = 0;
    frame_ends = 0;
    frame_starts = 0;
    late_pulses = 0;
    error_count = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "timeout_status";
    if (!$value$plusargs("stripe=%d", stripe)) stripe = 1;
    if (!$value$plusargs("stop_line=%d", stop_line)) stop_line = 200;
    if (!$value$plusargs("marker_gap=%d", marker_gap)) marker_gap = 131;
    if (!$value$plusargs("gone_delay=%d", gone_delay)) gone_delay = -1;
    scene = new();
    expected = new();
    records = new();
    if (!scene.load({"tests/cases/", test_name, ".scene"})) fail(scene.problem);
    else if (!expected.load({"tests/cases/", test_name, ".expect"})) fail(expected.problem);
    else if (!records.load({"tests/cases/", test_name, ".records"})) fail(records.problem);
    else if (scene.frames != 2 || !records.frames.exists(1)) fail("the scene must have two frames");
    if (error_count != 0) finish_run();
    scene.prepare(scene.frames + 1);
    foreach (background_table[r, t]) background_table[r][t] = scene.bg_init;
    $display("run %s on stripe %0d, neighbour bits of frame 0 stop at line %0d, frame 1 marker %0d cycles after the last pixel",
             test_name, stripe, stop_line, marker_gap);
    if (gone_delay >= 0) $display("the neighbour is marked as gone %0d cycles after the marker", gone_delay);

    cfg_enable = 1'b1;
    cfg_offset = 12'(scene.offset);
    cfg_rows = 5'(scene.rows - 1);
    cfg_bin_shift = 3'(scene.bin_shift);
    #(500.0);
    pix_rst_n = 1'b1;
    wait_until_cycle(cycle + SETTLE_CYCLES);

    // Frame 0 at the scene's blanking, frame 1 marker_gap cycles after its last pixel
    start = cycle + 10;
    for (int f = 0; f < 2; f++) begin
      for (int y = 0; y < scene.lines_per_frame(); y++) begin
        line_slot_t slot;
        slot.start = start;
        slot.frame = f;
        slot.line = y;
        line_schedule.push_back(slot);
        last_pixel[f] = start + LINE_PIXELS - 1;
        start += LINE_PIXELS + scene.blank;
      end
      start = last_pixel[f] + marker_gap;
    end
    if (gone_delay >= 0) gone_at = last_pixel[0] + marker_gap + gone_delay;
    deadline = last_pixel[1] + DRAIN_LIMIT;

    while (frame_ends < 2 && cycle < deadline) wait_until_cycle(cycle + 1000);
    wait_until_cycle(cycle + 2000);
    if (frame_starts != 2) fail($sformatf("%0d frame starts, expected 2", frame_starts));
    else $display("sta_frame_start_out of frame 1 %0d cycles after the last pixel of frame 0",
                  start_cycle[1] - last_pixel[0]);
    if (frame_ends != 2) fail($sformatf("%0d FRAME_END records, expected 2", frame_ends));
    if (late_pulses != 0) fail($sformatf("%0d error pulses in frame 1", late_pulses));
    finish_run();
  end

endmodule
