// ---------------------------------------------------------------------------
// frame_step_tb.sv : lists after a frame that the stripes disagree on
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module frame_step_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Registers and fields
  // =========================================================================

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FRAME_ROWS  = 12'h008;
  localparam logic [11:0] REG_OFFSET      = 12'h00C;
  localparam logic [11:0] REG_BG_INIT     = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] REG_ERRORS      = 12'h020;
  localparam logic [11:0] REG_LIST_STATUS = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h028;
  localparam logic [11:0] REG_PIXEL_COUNT = 12'h034;

  localparam logic [5:0] ERROR_LENGTH = 6'b000001;
  localparam logic [5:0] ERROR_EARLY  = 6'b000010;
  localparam logic [5:0] ERROR_ALIGN  = 6'b010000;

  localparam longint PIX_PERIOD_PS = 8700;
  localparam longint APB_PERIOD_PS = 20000;
  localparam int     LINE_CYCLES   = LINE_PIXELS + 64;

  // A frame that no stripe ends normally has no bound on its list in the
  // documents, so the bench gives it this long before the next frame.
  localparam int     REPORT_WAIT   = 20000;
  localparam int     LIST_WAIT     = 40000;
  localparam int     FIRST_STAR_LIMIT = 2000;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  logic        pix_clk;
  logic        apb_clk;
  logic        pix_rst_n;
  logic        apb_rst_n;

  logic [3:0][11:0] stripe_pixel;
  logic [3:0]       stripe_valid;
  logic [3:0]       stripe_line;
  logic [3:0]       stripe_frame;

  logic [63:0] star_data_out;
  logic        star_valid_out;
  logic        star_last_out;

  logic        apb_psel_in;
  logic        apb_penable_in;
  logic        apb_pwrite_in;
  logic [11:0] apb_paddr_in;
  logic [31:0] apb_pwdata_in;
  logic [31:0] apb_prdata_out;
  logic        apb_pready_out;
  logic        apb_pslverr_out;
  logic        irq_out;
  logic [20:0] scan_out;

  initial begin
    pix_clk = 1'b0;
    #1.0;
    forever #4.35 pix_clk = ~pix_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #10.0 apb_clk = ~apb_clk;
  end

  sce_top dut (
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .stripe0_pixel_in (stripe_pixel[0]),
    .stripe0_valid_in (stripe_valid[0]),
    .stripe0_line_in  (stripe_line[0]),
    .stripe0_frame_in (stripe_frame[0]),
    .stripe1_pixel_in (stripe_pixel[1]),
    .stripe1_valid_in (stripe_valid[1]),
    .stripe1_line_in  (stripe_line[1]),
    .stripe1_frame_in (stripe_frame[1]),
    .stripe2_pixel_in (stripe_pixel[2]),
    .stripe2_valid_in (stripe_valid[2]),
    .stripe2_line_in  (stripe_line[2]),
    .stripe2_frame_in (stripe_frame[2]),
    .stripe3_pixel_in (stripe_pixel[3]),
    .stripe3_valid_in (stripe_valid[3]),
    .stripe3_line_in  (stripe_line[3]),
    .stripe3_frame_in (stripe_frame[3]),
    .star_data_out    (star_data_out),
    .star_valid_out   (star_valid_out),
    .star_last_out    (star_last_out),
    .star_ready_in    (1'b1),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel_in      (apb_psel_in),
    .apb_penable_in   (apb_penable_in),
    .apb_pwrite_in    (apb_pwrite_in),
    .apb_paddr_in     (apb_paddr_in),
    .apb_pwdata_in    (apb_pwdata_in),
    .apb_prdata_out   (apb_prdata_out),
    .apb_pready_out   (apb_pready_out),
    .apb_pslverr_out  (apb_pslverr_out),
    .irq_out          (irq_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'd0),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Error reporting
  // =========================================================================

  string test_name;
  string run_label;
  int    error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 80) $display("[%0t] MISMATCH %s%s: %s", $time, test_name, run_label, message);
  endfunction

  // =========================================================================
  // Stripe driver
  // =========================================================================

  typedef struct {
    longint start;
    int     frame;
    int     line;
    int     count;
    bit     marker;
  } segment_t;

  scene_file scene;
  segment_t  schedule [4][$];
  longint    cycle;
  longint    edge_ps;
  longint    schedule_end;
  longint    frame_last_pixel [int];
  int        segment_left   [4];
  int        segment_column [4];
  bit        segment_first  [4];
  bit        segment_marker [4];

  function automatic void add_segment(int k, longint start, int frame, int line, int count, bit marker);
    segment_t segment;
    segment.start = start;
    segment.frame = frame;
    segment.line = line;
    segment.count = count;
    segment.marker = marker;
    schedule[k].push_back(segment);
    if (start + count > schedule_end) schedule_end = start + count;
  endfunction

  // Whole frames of the scene at its blanking, without extra blanking between
  // frames. Returns the cycle of the last pixel.
  function automatic longint schedule_frames(longint reference, int first_frame, int last_frame,
                                             int short_stripe, int short_count);
    for (int f = first_frame; f <= last_frame; f++) begin
      frame_last_pixel[f] = 0;
      for (int k = 0; k < 4; k++) begin
        for (int y = 0; y < scene.lines_per_frame(); y++) begin
          int count;
          count = LINE_PIXELS;
          if (f == first_frame && k == short_stripe && y == scene.lines_per_frame() - 1) count = short_count;
          add_segment(k, reference + scene.stripe_start(f, k) + longint'(y) * (LINE_PIXELS + scene.blank),
                      f, y, count, y == 0);
        end
        if (schedule[k][$].start + schedule[k][$].count - 1 > frame_last_pixel[f])
          frame_last_pixel[f] = schedule[k][$].start + schedule[k][$].count - 1;
      end
      reference += longint'(scene.lines_per_frame()) * (LINE_PIXELS + scene.blank);
    end
    return schedule_end;
  endfunction

  function automatic bit driver_idle();
    for (int k = 0; k < 4; k++) begin
      if (schedule[k].size() != 0 || segment_left[k] != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_until_cycle(longint target);
    if (target - cycle > 4) #(real'(target - cycle - 2) * 8.7);
    while (cycle < target) @(posedge pix_clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_until_cycle(cycle + count);
  endtask

  // =========================================================================
  // Star stream monitor
  // =========================================================================

  class stream_list;
    longint flux[$];
    longint y[$];
    longint x[$];
    longint first_cycle;
  endclass

  stream_list stream_lists[$];
  stream_list stream_current;

  always @(posedge pix_clk) begin
    logic [3:0][11:0] next_pixel;
    logic [3:0]       next_valid;
    logic [3:0]       next_line;
    logic [3:0]       next_frame;
    cycle = cycle + 1;
    edge_ps = longint'($realtime * 1000.0 + 0.5);

    // Star beats, ready held high
    if (star_valid_out === 1'b1 && pix_rst_n === 1'b1) begin
      if (stream_current == null) begin
        stream_current = new();
        stream_current.first_cycle = cycle;
      end
      stream_current.flux.push_back(longint'(star_data_out[63:44]));
      stream_current.y.push_back(longint'(star_data_out[43:22]));
      stream_current.x.push_back(longint'(star_data_out[21:0]));
      if (star_last_out === 1'b1) begin
        stream_lists.push_back(stream_current);
        stream_current = null;
      end
    end

    // Stripe pixels
    next_pixel = stripe_pixel;
    next_valid = '0;
    next_line = '0;
    next_frame = '0;
    for (int k = 0; k < 4; k++) begin
      if (segment_left[k] == 0 && schedule[k].size() != 0 && schedule[k][0].start <= cycle) begin
        segment_t segment;
        segment = schedule[k].pop_front();
        if (segment.start < cycle) fail($sformatf("stripe %0d line %0d started late", k, segment.line));
        scene.render(segment.frame, segment.line, k, segment.count);
        segment_left[k] = segment.count;
        segment_column[k] = 0;
        segment_first[k] = 1;
        segment_marker[k] = segment.marker;
      end
      if (segment_left[k] != 0) begin
        next_valid[k] = 1'b1;
        next_pixel[k] = scene.line_pixels[k][segment_column[k]];
        next_line[k] = segment_first[k];
        next_frame[k] = segment_first[k] & segment_marker[k];
        segment_first[k] = 0;
        segment_column[k]++;
        segment_left[k]--;
      end
    end
    stripe_valid <= next_valid;
    stripe_pixel <= next_pixel;
    stripe_line <= next_line;
    stripe_frame <= next_frame;
  end

  // =========================================================================
  // APB master
  // =========================================================================

  bit     apb_busy;
  longint apb_edge_ps;

  always @(posedge apb_clk) apb_edge_ps = longint'($realtime * 1000.0 + 0.5);

  // Inputs change on the falling edge, and the access phase ends at the rising
  // edge after the one that sampled the setup phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    bit completed;
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1;
    @(negedge apb_clk);
    apb_psel_in = 1'b1;
    apb_penable_in = 1'b0;
    apb_pwrite_in = write;
    apb_paddr_in = address;
    apb_pwdata_in = write_data;
    @(negedge apb_clk);
    apb_penable_in = 1'b1;
    completed = 0;
    read_data = '0;
    error = 0;
    for (int waited = 0; waited < 100; waited++) begin
      if (apb_pready_out === 1'b1) begin
        completed = 1;
        read_data = apb_prdata_out;
        error = apb_pslverr_out;
        @(negedge apb_clk);
        break;
      end
      @(negedge apb_clk);
    end
    apb_psel_in = 1'b0;
    apb_penable_in = 1'b0;
    apb_busy = 0;
    if (!completed) fail($sformatf("APB access to 0x%03h did not complete", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, value, unused, error);
    if (error) fail($sformatf("APB write 0x%08h to 0x%03h: PSLVERR", value, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_transfer(0, address, '0, value, error);
    if (error) fail($sformatf("APB read of 0x%03h: PSLVERR", address));
  endtask

  // =========================================================================
  // List reports
  // =========================================================================

  class list_report;
    int         count;
    bit         valid;
    int         frame_number;
    int         dropped;
    logic [5:0] errors;
    longint     seen_cycle;
  endclass

  list_report reports[$];
  bit         monitor_enabled;
  bit         monitor_active;
  int         lost_events;

  // LIST_STATUS with the ERRORS collected up to the report, cleared after it
  task automatic poll_lists();
    logic [31:0] irq_status;
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, irq_status);
    if (irq_status[0]) begin
      list_report entry;
      entry = new();
      entry.seen_cycle = cycle;
      apb_read(REG_LIST_STATUS, value);
      entry.count = int'(value[8:0]);
      entry.valid = value[16];
      entry.frame_number = int'(value[31:24]);
      apb_read(REG_DROP_COUNT, value);
      entry.dropped = int'(value[15:0]);
      repeat (20) @(posedge apb_clk);
      apb_read(REG_ERRORS, value);
      entry.errors = value[5:0];
      if (value[5:0] != 0) apb_write(REG_ERRORS, {26'h0, value[5:0]});
      reports.push_back(entry);
      $display("[%0t] cycle %0d: list %0d, STAR_COUNT %0d, VALID %0d, FRAME_NUMBER %0d, ERRORS 0x%02h", $time,
               entry.seen_cycle, reports.size() - 1, entry.count, entry.valid, entry.frame_number, entry.errors);
    end
    if (irq_status[2]) lost_events++;
    if (irq_status[2:0] != 0) apb_write(REG_IRQ_STATUS, {29'h0, irq_status[2:0]});
  endtask

  initial begin
    monitor_enabled = 0;
    monitor_active = 0;
    forever begin
      wait (monitor_enabled);
      monitor_active = 1;
      poll_lists();
      monitor_active = 0;
      repeat (50) @(posedge apb_clk);
    end
  end

  task automatic pause_monitor();
    monitor_enabled = 0;
    wait (!monitor_active);
  endtask

  // Sticky bits and a last poll, so that no report is missed
  task automatic read_errors(output logic [5:0] errors);
    logic [31:0] value;
    pause_monitor();
    poll_lists();
    repeat (20) @(posedge apb_clk);
    apb_read(REG_ERRORS, value);
    errors = value[5:0];
    if (value[5:0] != 0) apb_write(REG_ERRORS, {26'h0, value[5:0]});
    monitor_enabled = 1;
  endtask

  // =========================================================================
  // Reset and configuration
  // =========================================================================

  task automatic wait_config_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_STATUS, status);
      if (status[1:0] == 2'b00) return;
      repeat (5) @(posedge apb_clk);
    end
    fail($sformatf("STATUS stays 0x%08h after configuration", status));
  endtask

  task automatic reset_and_configure();
    pause_monitor();
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200.0;
    apb_rst_n = 1'b1;
    #7.1;
    pix_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
    apb_write(REG_FRAME_ROWS, 32'(scene.rows));
    apb_write(REG_OFFSET, 32'(scene.offset));
    apb_write(REG_BG_INIT, 32'(scene.bg_init));
    apb_write(REG_CTRL, 32'((scene.bin_shift << 4) | 1));
    wait_config_idle();
    wait_cycles(2500);
    apb_write(REG_ERRORS, 32'h3F);
    apb_write(REG_IRQ_STATUS, 32'h7);
    reports.delete();
    stream_lists.delete();
    frame_last_pixel.delete();
    stream_current = null;
    lost_events = 0;
    monitor_enabled = 1;
  endtask

  // =========================================================================
  // Judging
  // =========================================================================

  // What a report must show: frame -1 for an invalid list, otherwise the
  // model's list of that scene frame. The first star of a list with stars is
  // held to the bound of its frame's last pixel where pixels_of is set.
  typedef struct {
    int    frame;
    int    pixels_of;
    string name;
  } wanted_t;

  expect_file expected;

  function automatic expected_list model_list(int frame);
    foreach (expected.lists[i]) if (expected.lists[i].frame == frame) return expected.lists[i];
    return null;
  endfunction

  function automatic string stripe_counts(longint x[$], int count);
    int per_stripe [4];
    for (int k = 0; k < 4; k++) per_stripe[k] = 0;
    for (int n = 0; n < count && n < x.size(); n++) per_stripe[int'(x[n] >> 20) % 4]++;
    return $sformatf("%0d %0d %0d %0d", per_stripe[0], per_stripe[1], per_stripe[2], per_stripe[3]);
  endfunction

  function automatic void compare_stars(string name, expected_list wanted, stream_list beats);
    int reported;
    reported = 0;
    if (beats.flux.size() != wanted.count)
      fail($sformatf("%s: %0d beats, %0d expected", name, beats.flux.size(), wanted.count));
    foreach (beats.flux[n]) begin
      if (n >= wanted.count) break;
      if (beats.flux[n] != wanted.flux[n] || beats.y[n] != wanted.y[n] || beats.x[n] != wanted.x[n]) begin
        reported++;
        if (reported <= 3)
          fail($sformatf("%s beat %0d: flux %0d y %0d x %0d, expected flux %0d y %0d x %0d", name, n,
                         beats.flux[n], beats.y[n], beats.x[n], wanted.flux[n], wanted.y[n], wanted.x[n]));
      end
    end
    for (int n = beats.flux.size(); n < wanted.count; n++) begin
      reported++;
      if (reported <= 3)
        fail($sformatf("%s: star flux %0d y %0d x %0d missing", name, wanted.flux[n], wanted.y[n], wanted.x[n]));
    end
    if (reported != 0)
      fail($sformatf("%s: beats by stripe %s, expected %s", name, stripe_counts(beats.x, beats.x.size()),
                     stripe_counts(wanted.x, wanted.count)));
  endfunction

  // Reports in order, each with its own list on the stream. Lists of the
  // scene frames must equal the model's, invalid ones are judged by their
  // valid bit and their beat count.
  task automatic judge_lists(wanted_t wanted[$]);
    int         stream_index;
    stream_list beats;
    stream_index = 0;
    if (reports.size() != wanted.size())
      fail($sformatf("%0d lists reported, %0d expected", reports.size(), wanted.size()));
    if (lost_events != 0) fail($sformatf("%0d lists lost", lost_events));
    foreach (reports[i]) begin
      list_report   seen;
      expected_list model;
      string        name;
      seen = reports[i];
      name = (i < wanted.size()) ? wanted[i].name : $sformatf("extra list %0d", i);
      if (8'(seen.frame_number) != 8'(i))
        fail($sformatf("%s: FRAME_NUMBER %0d, expected %0d", name, seen.frame_number, i));
      beats = null;
      if (seen.count != 0) begin
        if (stream_index < stream_lists.size()) beats = stream_lists[stream_index];
        else fail($sformatf("%s: STAR_COUNT %0d but no list on the stream", name, seen.count));
        stream_index++;
      end
      if (beats != null && beats.flux.size() != seen.count)
        fail($sformatf("%s: %0d beats on the stream, STAR_COUNT %0d", name, beats.flux.size(), seen.count));
      if (i >= wanted.size()) continue;
      if (beats != null && wanted[i].pixels_of >= 0 &&
          beats.first_cycle > frame_last_pixel[wanted[i].pixels_of] + FIRST_STAR_LIMIT)
        fail($sformatf("%s: first star %0d cycles after the last pixel of its frame", name,
                       beats.first_cycle - frame_last_pixel[wanted[i].pixels_of]));
      if (wanted[i].frame < 0) begin
        if (seen.valid) fail($sformatf("%s: list valid, expected invalid", name));
        continue;
      end
      model = model_list(wanted[i].frame);
      if (!seen.valid) fail($sformatf("%s: list invalid, expected valid", name));
      if (seen.count != model.count || seen.dropped != model.dropped)
        fail($sformatf("%s: STAR_COUNT %0d DROP_COUNT %0d, expected %0d and %0d", name, seen.count, seen.dropped,
                       model.count, model.dropped));
      if (beats != null) compare_stars(name, model, beats);
      else if (model.count != 0) fail($sformatf("%s: no beats, %0d stars expected", name, model.count));
    end
    if (stream_lists.size() != stream_index)
      fail($sformatf("%0d lists on the stream, %0d reported with stars", stream_lists.size(), stream_index));
    for (int i = reports.size(); i < wanted.size(); i++) fail($sformatf("%s: never reported", wanted[i].name));
  endtask

  function automatic void check_error_bits(string what, logic [5:0] seen, logic [5:0] required, logic [5:0] allowed);
    if ((seen & required) != required || (seen & ~(allowed | required)) != 0)
      fail($sformatf("%s: ERRORS 0x%02h, 0x%02h required and 0x%02h allowed", what, seen, required,
                     allowed | required));
  endfunction

  // =========================================================================
  // Input (a): CTRL cleared while the stripes take their markers
  // =========================================================================

  // Picks the marker cycle, near earliest, whose sampling edge lies closest to
  // a whole number of APB periods plus lead after a rising APB edge.
  task automatic plan_write(longint earliest, int lead_ns, output longint marker_cycle, output longint write_end_ps);
    longint best;
    best = -1;
    for (longint c = earliest; c < earliest + 60; c++) begin
      longint sample_ps;
      longint end_ps;
      longint periods;
      longint miss;
      sample_ps = edge_ps + (c + 1 - cycle) * PIX_PERIOD_PS;
      periods = (sample_ps - longint'(lead_ns) * 1000 - apb_edge_ps + APB_PERIOD_PS / 2) / APB_PERIOD_PS;
      end_ps = apb_edge_ps + periods * APB_PERIOD_PS;
      miss = sample_ps - longint'(lead_ns) * 1000 - end_ps;
      if (miss < 0) miss = -miss;
      if (best < 0 || miss < best) begin
        best = miss;
        marker_cycle = c;
        write_end_ps = end_ps;
      end
    end
  endtask

  // CTRL write whose access phase ends at the rising APB edge end_ps
  task automatic timed_ctrl_write(longint end_ps, logic [31:0] value);
    pause_monitor();
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1;
    #(real'(end_ps - 30000 - 1000 - longint'($realtime * 1000.0 + 0.5)) / 1000.0);
    @(negedge apb_clk);
    apb_psel_in = 1'b1;
    apb_penable_in = 1'b0;
    apb_pwrite_in = 1'b1;
    apb_paddr_in = REG_CTRL;
    apb_pwdata_in = value;
    @(negedge apb_clk);
    apb_penable_in = 1'b1;
    if (apb_pready_out !== 1'b1) fail("timed CTRL write got a wait state");
    @(posedge apb_clk);
    if (longint'($realtime * 1000.0 + 0.5) != end_ps)
      fail($sformatf("timed CTRL write ended at %0t, planned %0d ps", $realtime, end_ps));
    @(negedge apb_clk);
    apb_psel_in = 1'b0;
    apb_penable_in = 1'b0;
    apb_busy = 0;
    monitor_enabled = 1;
  endtask

  int split_points;

  task automatic config_point(int point, int lead_ns);
    longint     marker_cycle;
    longint     write_end_ps;
    longint     marker_ps;
    longint     lines_end;
    longint     last_pixel;
    int         offset [4];
    int         taken;
    int         quiet_reports;
    logic [31:0] value;
    logic [5:0] errors_before;
    logic [5:0] errors_after;
    logic [5:0] errors_final;
    wanted_t    wanted[$];
    wanted_t    item;

    run_label = $sformatf(" (lead %0d ns, first stripe %0d)", lead_ns, (4 - point % 4) % 4);
    reset_and_configure();

    // Markers 0, 8, 16 and 24 cycles apart, the order turned by one stripe per point
    for (int k = 0; k < 4; k++) offset[k] = 8 * ((k + point) % 4);
    plan_write(cycle + 400, lead_ns, marker_cycle, write_end_ps);
    marker_ps = edge_ps + (marker_cycle + 1 - cycle) * PIX_PERIOD_PS;
    for (int k = 0; k < 4; k++) begin
      add_segment(k, marker_cycle + offset[k], scene.frames, 0, LINE_PIXELS, 1);
      add_segment(k, marker_cycle + offset[k] + LINE_CYCLES, scene.frames, 1, LINE_PIXELS, 1);
    end
    lines_end = schedule_end;
    timed_ctrl_write(write_end_ps, 32'(scene.bin_shift << 4));
    $display("[%0t] point %0d: CTRL = 0 ends %0d ps before the first marker", $time, point,
             marker_ps - write_end_ps);

    wait_until_cycle(lines_end + 10);
    apb_write(REG_CTRL, 32'((scene.bin_shift << 4) | 1));
    wait_config_idle();
    wait_until_cycle(lines_end + REPORT_WAIT);
    read_errors(errors_before);
    quiet_reports = reports.size();
    foreach (reports[i]) errors_before |= reports[i].errors;
    apb_read(REG_PIXEL_COUNT, value);
    taken = int'(value / LINE_PIXELS);
    if (value % LINE_PIXELS != 0 || taken > 4) fail($sformatf("PIXEL_COUNT %0d after the two lines", value));
    $display("[%0t] point %0d: %0d stripes took the frame, ERRORS 0x%02h, %0d lists", $time, point, taken,
             errors_before, reports.size());

    // The frame that some stripes took has its own invalid list, and ALIGN
    // when the others refused it
    if (taken != 0) begin
      item.frame = -1;
      item.pixels_of = -1;
      item.name = "frame taken before ENABLE was cleared";
      wanted.push_back(item);
      if (reports.size() == 0) fail($sformatf("no list of the frame taken by %0d stripes within %0d cycles",
                                              taken, REPORT_WAIT));
    end
    if (taken inside {[1:3]}) begin
      split_points++;
      check_error_bits("frame taken by some stripes", errors_before, ERROR_ALIGN | ERROR_EARLY, 6'h3F);
    end else if (taken == 4) begin
      check_error_bits("frame taken by every stripe", errors_before, ERROR_EARLY, 6'h3F);
    end
    item.frame = 0;
    item.pixels_of = 0;
    item.name = "list of 20 stars";
    wanted.push_back(item);
    item.frame = 1;
    item.pixels_of = 1;
    item.name = "list of 25 stars";
    wanted.push_back(item);

    // Two frames at minimum blanking, no error bit from their first marker on
    last_pixel = schedule_frames(cycle + 200, 0, 1, -1, 0);
    wait_until_cycle(last_pixel + LIST_WAIT);
    read_errors(errors_final);
    errors_after = errors_final;
    for (int i = quiet_reports; i < reports.size(); i++) errors_after |= reports[i].errors;
    check_error_bits("after the two later frames started", errors_after, 6'h00, 6'h00);
    judge_lists(wanted);
  endtask

  // =========================================================================
  // Input (b): last line of frame 0 short on one stripe
  // =========================================================================

  task automatic short_point(int stripe, int count);
    longint     last_pixel;
    logic [5:0] errors_disagreed;
    logic [5:0] errors_after;
    logic [5:0] errors_final;
    wanted_t    wanted[$];
    wanted_t    item;

    run_label = $sformatf(" (stripe %0d, %0d pixels)", stripe, count);
    reset_and_configure();
    last_pixel = schedule_frames(cycle + 200, 0, 2, stripe, count);
    wait_until_cycle(last_pixel + LIST_WAIT);
    read_errors(errors_final);

    // Frame 0 aborted on that stripe, frame 1 refused there and taken by the
    // others, frame 2 taken by all four
    item.frame = -1;
    item.pixels_of = -1;
    item.name = "frame 0, aborted on one stripe";
    wanted.push_back(item);
    item.pixels_of = 1;
    item.name = "frame 1, refused by one stripe";
    wanted.push_back(item);
    item.frame = 2;
    item.pixels_of = 2;
    item.name = "frame 2";
    wanted.push_back(item);

    errors_disagreed = '0;
    errors_after = errors_final;
    foreach (reports[i]) begin
      if (i < 2) errors_disagreed |= reports[i].errors;
      else errors_after |= reports[i].errors;
    end
    check_error_bits("frames 0 and 1", errors_disagreed, ERROR_LENGTH | ERROR_ALIGN, 6'h3F);
    check_error_bits("after the list of frame 1", errors_after, 6'h00, 6'h00);
    judge_lists(wanted);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    string case_name;
    string leads_text;
    int    leads[$];
    int    stripe;
    int    count;

    cycle = 0;
    error_count = 0;
    split_points = 0;
    apb_busy = 0;
    apb_psel_in = 1'b0;
    apb_penable_in = 1'b0;
    apb_pwrite_in = 1'b0;
    apb_paddr_in = '0;
    apb_pwdata_in = '0;
    stripe_pixel = '0;
    stripe_valid = '0;
    stripe_line = '0;
    stripe_frame = '0;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    run_label = "";
    for (int k = 0; k < 4; k++) segment_left[k] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "config_sweep";
    case_name = (test_name == "config_sweep") ? "frame_step" : "frame_step_length";
    scene = new();
    expected = new();
    if (!scene.load({"tests/cases/", case_name, ".scene"})) $fatal(1, "%s", scene.problem);
    if (!expected.load({"tests/cases/", case_name, ".expect"})) $fatal(1, "%s", expected.problem);

    if (test_name == "config_sweep") begin
      leads = '{20, 40, 50, 60, 90};
      if ($value$plusargs("leads=%s", leads_text)) begin
        string words[$];
        leads.delete();
        foreach (leads_text[i]) if (leads_text[i] == ",") leads_text[i] = " ";
        split_words(leads_text, words);
        foreach (words[i]) leads.push_back(int'(to_number(words[i])));
      end
      foreach (leads[i]) config_point(i, leads[i]);
      run_label = "";
      $display("FIGURE split_points %0d of %0d", split_points, leads.size());
      if (split_points == 0) fail("no write let some stripes take the frame and others refuse it");
    end else if (test_name == "short_last_line") begin
      if (!$value$plusargs("stripe=%d", stripe)) stripe = 1;
      if (!$value$plusargs("count=%d", count)) count = 1000;
      short_point(stripe, count);
    end else begin
      $fatal(1, "unknown test %s", test_name);
    end

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
