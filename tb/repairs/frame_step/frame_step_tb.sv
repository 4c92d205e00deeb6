// ---------------------------------------------------------------------------
// frame_step_tb.sv : lists after a frame that the stripes disagree on
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module frame_step_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam longint PIX_PERIOD_PS = 8700;
  localparam longint APB_PERIOD_PS = 20000;
  localparam int     LINE_CYCLES   = LINE_PIXELS + 64;

  // A frame that no stripe ends normally has no bound on its list in the
  // documents, so the bench gives it this long before the next frame.
  localparam int     REPORT_WAIT   = 20000;
  localparam int     LIST_WAIT     = 40000;
  localparam int     FIRST_STAR_LIMIT = 2000;

  `include "sce_top_harness.svh"
  `include "sce_top_lists.svh"

  // Last rising APB edge, for the timed CTRL writes
  longint apb_edge_ps;

  always @(posedge apb_clk) apb_edge_ps = longint'($realtime * 1000.0 + 0.5);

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
  // Schedule
  // =========================================================================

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

    error_count = 0;
    split_points = 0;
    run_label = "";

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
