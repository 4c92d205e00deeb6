// ---------------------------------------------------------------------------
// sce_stripe_tb.sv : partition testbench of records and medians
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sce_stripe_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Top-side timing
  // =========================================================================

  // A lane's closure FIFO gives a credit back when the divider takes its head,
  // one record in 25 cycles shared by four lanes
  localparam int DIVIDER_CYCLES    = 100;
  localparam int SEAM_CREDIT_DELAY = 6;
  localparam int BG_ANSWER_DELAY   = 3;
  localparam int CLOSURE_CREDITS   = 4;
  localparam int SETTLE_CYCLES     = 2500;
  localparam int DRAIN_LIMIT       = 400000;

  // Once a frame's FRAME_MAX and last CLOSURE records are out, its FRAME_END
  // waits at most for the next closure credit
  localparam int FRAME_END_WAIT    = 2 * DIVIDER_CYCLES;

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

  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  real         pix_half_ns;

  // Cycles from the partition's line end to the neighbour bits of that line
  int          neighbour_delay;

  initial begin
    pix_clk = 1'b0;
    #1.0;
    forever #(pix_half_ns) pix_clk = ~pix_clk;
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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Frame maximum and frame parity rules, from the partition's ports
  sce_record_rules u_record_rules (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_line    (pix_line),
    .cfg_offset  (cfg_offset),
    .bg_req      (bg_req),
    .bg_req_row  (bg_req_row),
    .bg_valid    (bg_valid),
    .bg_tile     (bg_tile),
    .bg_value    (bg_value),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_data    (rec_data),
    .frame_start (sta_frame_start),
    .frame_end   (sta_frame_end)
  );

  // =========================================================================
  // Run state and error reporting
  // =========================================================================

  string       test_name;
  int          stripe;
  scene_file   scene;
  expect_file  expected;
  records_file records;

  int          error_count;
  string       first_error;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 40) $display("[%0t] MISMATCH %s stripe %0d: %s", $time, test_name, stripe, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in run %s", error_count, test_name);
      $display("BENCH FAIL");
      $error("first mismatch: %s", first_error);
    end
    $finish;
  endtask

  // =========================================================================
  // Backgrounds as the top holds them
  // =========================================================================

  int background_table [32][8];

  // Background of any tile of the image in frame f, from the medians the model
  // expects, for the neighbour columns
  function automatic int image_background(int f, int x, int y);
    for (int earlier = f - 1; earlier >= 0; earlier--) begin
      string key;
      key = $sformatf("%0d %0d %0d", earlier, y / 128, x / 128);
      if (expected.median_value.exists(key)) return expected.median_value[key];
    end
    return scene.bg_init;
  endfunction

  function automatic bit neighbour_foreground(int f, int y, int neighbour, int column);
    int x;
    if (neighbour < 0 || neighbour > 3) return 0;
    x = 1024 * neighbour + column;
    scene.render(f, y, neighbour, LINE_PIXELS);
    return int'(scene.line_pixels[neighbour][column]) > image_background(f, x, y) + scene.offset;
  endfunction

  // =========================================================================
  // Frames the stripe under test aborts
  // =========================================================================

  // Lines of frame f that the partition processes. A short line ends the frame
  // before it, and a long line after it.
  function automatic int processed_lines(int f);
    foreach (scene.shorts[i]) begin
      if (scene.shorts[i].stripe != stripe || (scene.shorts[i].frame != f && scene.shorts[i].frame != -1)) continue;
      return scene.shorts[i].line + ((scene.shorts[i].count > LINE_PIXELS) ? 1 : 0);
    end
    return scene.lines_per_frame();
  endfunction

  function automatic bit aborted(int f);
    return processed_lines(f) != scene.lines_per_frame();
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
    longint due;
    bit     left;
    bit     right;
  } neighbour_t;

  longint     cycle;
  int         input_frame;
  line_slot_t line_schedule[$];
  int         pixels_left;
  int         pixel_column;
  bit         pixel_first;
  bit         pixel_marker;
  longint     last_pixel_cycle;

  bit         neighbour_bits[$][2];
  neighbour_t neighbour_pulses[$];
  longint     bg_answer_at;
  int         bg_answer_row;
  int         bg_answer_tile;
  int         fifo_records;
  longint     next_divider;
  longint     seam_credit_at[$];

  function automatic void add_pulse(neighbour_t pulse);
    int place;
    place = neighbour_pulses.size();
    while (place > 0 && neighbour_pulses[place - 1].due > pulse.due) place--;
    neighbour_pulses.insert(place, pulse);
  endfunction

  always @(posedge pix_clk) begin
    cycle = cycle + 1;

    // Pixels of the next line
    if (pixels_left == 0 && line_schedule.size() != 0 && line_schedule[0].start <= cycle) begin
      line_slot_t slot;
      bit         bits[2];
      slot = line_schedule.pop_front();
      input_frame = slot.frame;
      bits[0] = neighbour_foreground(slot.frame, slot.line, stripe - 1, LINE_PIXELS - 1);
      bits[1] = neighbour_foreground(slot.frame, slot.line, stripe + 1, 0);

      // The neighbours go on past an abort, so their bits keep coming at their own line ends
      if (slot.line < processed_lines(slot.frame)) begin
        neighbour_bits.push_back(bits);
      end else begin
        neighbour_t pulse;
        pulse.due = cycle + LINE_PIXELS + neighbour_delay;
        pulse.left = bits[0];
        pulse.right = bits[1];
        add_pulse(pulse);
      end
      pixels_left = scene.short_count(slot.frame, slot.line, stripe);
      scene.render(slot.frame, slot.line, stripe, pixels_left);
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
      last_pixel_cycle = cycle;
    end else begin
      pix_valid <= 1'b0;
      pix_line <= 1'b0;
      pix_frame <= 1'b0;
    end

    // Neighbour bits, a few cycles after the partition's own line end
    edge_nbr_valid <= 1'b0;
    if (neighbour_pulses.size() != 0 && neighbour_pulses[0].due <= cycle) begin
      neighbour_t pulse;
      pulse = neighbour_pulses.pop_front();
      edge_nbr_valid <= 1'b1;
      edge_left_nbr <= pulse.left;
      edge_right_nbr <= pulse.right;
    end

    // Background answers in tile order on eight cycles
    bg_valid <= 1'b0;
    if (bg_answer_tile < 8 && bg_answer_at <= cycle) begin
      bg_valid <= 1'b1;
      bg_tile <= 3'(bg_answer_tile);
      bg_value <= 12'(background_table[bg_answer_row][bg_answer_tile]);
      bg_answer_tile++;
    end

    // Closure credits at the divider's pace, seam credits after the merge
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

  lane_record_t lane_bucket [2][$];
  logic [95:0]  beat0;
  bit           beat0_seen;
  int           lane_frames;
  int           frames_compared;
  int           frame_starts;
  int           medians_seen;
  int           median_count [string];
  longint       frame_end_due;
  int           length_pulses;
  int           stray_pulses;
  int           unexpected_pulses;
  bit           stray_allowed;
  int           overflow_pulses [int];

  // Whether the model gives the frame opened last as overflowing
  function automatic bit overflow_open();
    int index;
    index = frame_starts - 1;
    return index >= 0 && index < expected.lists.size() && expected.lists[index].overflow;
  endfunction

  function automatic void end_of_frame(lane_record_t item);
    int    f;
    bit    overflowed;
    bit    wanted_error;
    string problems[$];
    if (lane_frames >= expected.lists.size()) begin
      fail($sformatf("FRAME_END of accepted frame %0d, only %0d expected", lane_frames, expected.lists.size()));
      return;
    end
    f = expected.lists[lane_frames].frame;
    if (item.parity != lane_frames[0])
      fail($sformatf("frame %0d: parity %0d, expected %0d", f, item.parity, lane_frames[0]));

    // A frame that the model gives as overflowing must carry the error bit once the
    // stripe has pulsed OVERFLOW in it. Line-end overflow after the next frame has
    // started reaches the FRAME_END record alone, so without a pulse either value holds.
    overflowed = expected.lists[lane_frames].overflow;
    wanted_error = aborted(f) || overflow_pulses.exists(lane_frames);
    if (overflowed && !wanted_error) wanted_error = item.error;
    if (item.error != wanted_error)
      fail($sformatf("frame %0d: FRAME_END error bit %0d, expected %0d", f, item.error, wanted_error));
    if (aborted(f) || overflowed) return;
    if (!records.frames.exists(f)) begin
      fail($sformatf("frame %0d: no expected records", f));
      return;
    end
    compare_records(records.frames[f].lanes[stripe], lane_bucket[item.parity], problems);
    foreach (problems[i]) fail($sformatf("frame %0d: %s", f, problems[i]));
    frames_compared++;
  endfunction

  // Whether the open frame's FRAME_MAX and every CLOSURE record the model gives
  // for it have been sent
  function automatic bit frame_records_out();
    int           f;
    int           closures;
    bit           maximum;
    lane_record_t bucket[$];
    if (lane_frames >= expected.lists.size()) return 0;
    f = expected.lists[lane_frames].frame;
    if (!records.frames.exists(f)) return 0;
    bucket = lane_bucket[lane_frames[0]];
    closures = 0;
    maximum = 0;
    foreach (bucket[r]) begin
      if (bucket[r].kind == REC_CLOSURE) closures++;
      if (bucket[r].kind == REC_FRAME_MAX) maximum = 1;
    end
    return maximum && closures >= records.frames[f].lanes[stripe].closure_count;
  endfunction

  // Frame of the n-th median of a tile, -1 when no frame is left for it
  function automatic int median_frame(string tile, int n);
    foreach (expected.lists[i]) begin
      if (!expected.median_value.exists($sformatf("%0d %s", expected.lists[i].frame, tile))) continue;
      if (n == 0) return expected.lists[i].frame;
      n--;
    end
    return -1;
  endfunction

  always @(negedge pix_clk) begin
    if (pix_rst_n === 1'b1) begin

      // Records and credits
      if (rec_valid === 1'b1 && rec_last !== 1'b1) begin
        if (beat0_seen) fail("two beats 0 in a row");
        beat0 = rec_data;
        beat0_seen = 1;
      end else if (rec_valid === 1'b1) begin
        lane_record_t item;
        if (!beat0_seen) fail("beat 1 without beat 0");
        beat0_seen = 0;
        item = unpack_record(beat0, rec_data);
        if (item.kind inside {REC_CLOSURE, REC_FRAME_END}) begin
          if (fifo_records == CLOSURE_CREDITS) fail("closure record sent without a credit");
          fifo_records++;
        end else begin
          if (seam_credit_at.size() != 0) fail("seam record sent without the seam credit");
          seam_credit_at.push_back(cycle + SEAM_CREDIT_DELAY);
        end
        if (item.kind == REC_FRAME_END) begin
          end_of_frame(item);
          lane_frames++;
          lane_bucket[item.parity].delete();
          frame_end_due = 0;
        end else begin
          lane_bucket[item.parity].push_back(item);
          if (frame_end_due == 0 && frame_records_out()) frame_end_due = cycle + FRAME_END_WAIT;
        end
      end
      if (frame_end_due != 0 && cycle > frame_end_due) begin
        fail($sformatf("frame %0d: FRAME_END not sent within %0d cycles of its last CLOSURE and FRAME_MAX records",
                       expected.lists[lane_frames].frame, FRAME_END_WAIT));
        frame_end_due = 0;
      end

      // Medians, the n-th of a tile belonging to the n-th frame that completes its row
      if (med_valid === 1'b1) begin
        string tile;
        int    column;
        int    n;
        int    f;
        column = 8 * stripe + int'(med_tile);
        tile = $sformatf("%0d %0d", med_row, column);
        n = median_count.exists(tile) ? median_count[tile] : 0;
        median_count[tile] = n + 1;
        medians_seen++;
        background_table[med_row][med_tile] = int'(med_value);
        f = median_frame(tile, n);
        if (f < 0) begin
          fail($sformatf("median of tile (%0d, %0d) from a frame after the last", med_row, column));
        end else begin
          string key;
          key = $sformatf("%0d %s", f, tile);
          if (expected.median_value[key] != int'(med_value))
            fail($sformatf("frame %0d: median %0d of tile (%0d, %0d), expected %0d", f, med_value, med_row, column,
                           expected.median_value[key]));
        end
      end

      // Line ends, background requests and status
      if (edge_valid === 1'b1) begin
        neighbour_t pulse;
        if (neighbour_bits.size() == 0) begin
          fail("line end with no line sent");
        end else begin
          pulse.due = cycle + neighbour_delay;
          pulse.left = neighbour_bits[0][0];
          pulse.right = neighbour_bits[0][1];
          void'(neighbour_bits.pop_front());
          add_pulse(pulse);
        end
      end
      if (bg_req === 1'b1) begin
        if (bg_answer_tile < 8) fail("background request while one is answered");
        bg_answer_row = int'(bg_req_row);
        bg_answer_tile = 0;
        bg_answer_at = cycle + BG_ANSWER_DELAY;
      end
      if (sta_frame_start === 1'b1) frame_starts++;

      // LENGTH once in a frame the stripe aborts, then STRAY until the next frame
      if (sta_frame_start === 1'b1) stray_allowed = 0;
      if (sta_error === 4'b0001 && aborted(input_frame) && !stray_allowed) begin
        length_pulses++;
        stray_allowed = 1;
      end else if (sta_error === 4'b0100 && stray_allowed) begin
        stray_pulses++;
      end else if (sta_error === 4'b1000 && overflow_open()) begin
        overflow_pulses[frame_starts - 1]++;
      end else if (sta_error !== 4'b0000) begin
        if (unexpected_pulses == 0) fail($sformatf("status error pulse 0x%h", sta_error));
        unexpected_pulses++;
      end
    end
  end

  // =========================================================================
  // Watchdog
  // =========================================================================

  longint deadline;

  initial begin
    deadline = 64'd3_000_000;
    forever begin
      #(100000.0 * pix_half_ns);
      if (cycle > deadline) begin
        fail($sformatf("watchdog: run not finished after %0d cycles (%0d of %0d frames ended)", cycle, lane_frames,
                       expected.lists.size()));
        finish_run();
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
    real    period_ns;
    string  base;
    longint start;
    int     wanted_medians;
    int     aborted_frames;

    pix_rst_n = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    pixels_left = 0;
    pixel_column = 0;
    pixel_first = 0;
    pixel_marker = 0;
    last_pixel_cycle = 0;
    bg_answer_at = 0;
    bg_answer_row = 0;
    bg_answer_tile = 8;
    fifo_records = 0;
    next_divider = 0;
    beat0_seen = 0;
    lane_frames = 0;
    frames_compared = 0;
    frame_starts = 0;
    medians_seen = 0;
    frame_end_due = 0;
    length_pulses = 0;
    stray_pulses = 0;
    unexpected_pulses = 0;
    stray_allowed = 0;
    input_frame = 0;
    error_count = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "seams";
    if (!$value$plusargs("stripe=%d", stripe)) stripe = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    if (!$value$plusargs("neighbour_delay=%d", neighbour_delay)) neighbour_delay = 4;
    pix_half_ns = period_ns / 2.0;
    $display("run %s on stripe %0d, pix_clk period %0.3f ns", test_name, stripe, period_ns);

    base = {"tests/cases/", test_name};
    scene = new();
    expected = new();
    records = new();
    if (!scene.load({base, ".scene"})) fail(scene.problem);
    else if (!expected.load({base, ".expect"})) fail(expected.problem);
    else if (!records.load({base, ".records"})) fail(records.problem);
    else if (scene.early_line.size() != 0 || scene.skew_start.size() != 0)
      fail("the partition bench takes no early frame markers or start skews");
    else if (stripe < 0 || stripe > 3) fail($sformatf("no stripe %0d", stripe));
    foreach (scene.shorts[i])
      if (scene.shorts[i].stripe != stripe) fail("the partition bench takes short lines on the stripe under test only");
    foreach (expected.lists[i])
      if (!expected.lists[i].valid && !aborted(expected.lists[i].frame) && !expected.lists[i].overflow)
        fail("the partition bench takes only valid frames, overflowing frames and frames that the stripe under test aborts");
    if (error_count != 0) finish_run();
    scene.prepare(scene.frames + 1);
    foreach (background_table[r, t]) background_table[r][t] = scene.bg_init;

    // Configuration held from reset on, as the top holds it between frames
    cfg_enable = 1'b1;
    cfg_offset = 12'(scene.offset);
    cfg_rows = 5'(scene.rows - 1);
    cfg_bin_shift = 3'(scene.bin_shift);
    #(500.0);
    pix_rst_n = 1'b1;
    wait_until_cycle(cycle + SETTLE_CYCLES);

    // Lines of every frame back to back at the scene's blanking
    start = cycle + 10;
    for (int f = 0; f < scene.frames; f++) begin
      start += scene.idle_before(f);
      for (int y = 0; y < scene.lines_per_frame(); y++) begin
        line_slot_t slot;
        slot.start = start;
        slot.frame = f;
        slot.line = y;
        line_schedule.push_back(slot);
        start += LINE_PIXELS + ((y == scene.lines_per_frame() - 1) ? 0 : scene.blank);
      end
    end
    deadline = start + DRAIN_LIMIT;

    while (lane_frames < expected.lists.size() && cycle < deadline - 20000) wait_until_cycle(cycle + 1000);
    wait_until_cycle(cycle + 2000);

    aborted_frames = 0;
    for (int f = 0; f < scene.frames; f++) aborted_frames += aborted(f);
    wanted_medians = 0;
    foreach (expected.median_value[key]) begin
      int f;
      int row;
      int column;
      void'($sscanf(key, "%d %d %d", f, row, column));
      if (column / 8 == stripe) wanted_medians++;
    end
    if (lane_frames != expected.lists.size())
      fail($sformatf("%0d FRAME_END records, expected %0d", lane_frames, expected.lists.size()));
    if (frame_starts != expected.lists.size())
      fail($sformatf("%0d frame starts, expected %0d", frame_starts, expected.lists.size()));
    if (medians_seen != wanted_medians) fail($sformatf("%0d medians, expected %0d", medians_seen, wanted_medians));
    if (fifo_records != 0) fail("closure credits not all returned");
    if (unexpected_pulses > 1) fail($sformatf("%0d status error pulses in all", unexpected_pulses));
    if (length_pulses != aborted_frames)
      fail($sformatf("%0d LENGTH pulses, expected %0d", length_pulses, aborted_frames));
    if (lane_bucket[0].size() + lane_bucket[1].size() != 0)
      fail($sformatf("%0d records after the last FRAME_END", lane_bucket[0].size() + lane_bucket[1].size()));
    $display("%0d frames of records and %0d medians compared over %0d cycles, %0d frames aborted with %0d STRAY pulses",
             frames_compared, medians_seen, cycle, aborted_frames, stray_pulses);
    foreach (overflow_pulses[index])
      $display("frame %0d: %0d OVERFLOW pulses, FRAME_END error expected", expected.lists[index].frame,
               overflow_pulses[index]);
    finish_run();
  end

endmodule
