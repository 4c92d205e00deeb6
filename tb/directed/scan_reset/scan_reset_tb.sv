// ---------------------------------------------------------------------------
// scan_reset_tb.sv : frames after a pixel reset during the median scans
// ---------------------------------------------------------------------------
// The scene's frame 0 is sent up to one line after the last line of tile row
// 2 and cut there by a minimum-length pixel reset, while each stripe's median
// scan of that row runs in the line blanking (the scan reads its 256
// histogram words only in cycles that the pixel updates leave free). Both
// frames of the scene then follow and must give the model's lists, whose
// frame 0 takes BG_INIT in every tile: the reset must end the scans and
// empty the tile table.
`timescale 1ns/1ps

module scan_reset_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int  LIST_WAIT       = 40000;
  localparam int  RESET_LINE      = 385;
  localparam int  LINES_AFTER     = 2;
  localparam real MIN_RESET_NS    = 100.0;
  localparam int  FRAMES_COMPARED = 2;

  `include "sce_top_harness.svh"
  `include "sce_top_lists.svh"

  // =========================================================================
  // Error reporting
  // =========================================================================

  string test_name;
  int    error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 80) $display("[%0t] MISMATCH %s: %s", $time, test_name, message);
  endfunction

  // =========================================================================
  // Schedule
  // =========================================================================

  // Every line of frames first..last from reference on, each frame's marker on
  // its line 0, with the frame's last pixel noted
  function automatic void add_frames(longint reference, int first, int last);
    int     lines;
    longint slot;
    lines = scene.lines_per_frame();
    slot = 0;
    for (int frame = first; frame <= last; frame++) begin
      for (int k = 0; k < 4; k++) begin
        for (int y = 0; y < lines; y++) begin
          longint start;
          start = reference + scene.stripe_start(frame, k) + (slot + y) * (LINE_PIXELS + scene.blank);
          add_segment(k, start, frame, y, LINE_PIXELS, y == 0);
          if (!frame_last_pixel.exists(frame) || start + LINE_PIXELS - 1 > frame_last_pixel[frame])
            frame_last_pixel[frame] = start + LINE_PIXELS - 1;
        end
      end
      slot += lines;
    end
  endfunction

  function automatic void stop_driving();
    for (int k = 0; k < 4; k++) begin
      schedule[k].delete();
      segment_left[k] = 0;
    end
    schedule_end = cycle;
  endfunction

  // =========================================================================
  // Run
  // =========================================================================

  task automatic scan_reset_run();
    longint      reference;
    logic [5:0]  errors;
    logic [31:0] value;

    reset_and_configure();

    // Frame 0 up to RESET_LINE + LINES_AFTER, cut by the pixel reset
    reference = cycle + 200;
    add_frames(reference, 0, 0);
    wait_until_cycle(reference + scene.stripe_start(0, 0) + longint'(RESET_LINE) * (LINE_PIXELS + scene.blank) + 1);
    #(2.7);
    $display("[%0t] cycle %0d: pixel reset on line %0d of frame 0", $time, cycle, RESET_LINE);
    pix_rst_n = 1'b0;
    #(MIN_RESET_NS);
    pix_rst_n = 1'b1;
    wait_until_cycle(reference + scene.stripe_start(0, 0)
                     + longint'(RESET_LINE + LINES_AFTER) * (LINE_PIXELS + scene.blank) + 1);
    stop_driving();

    // The lines after the reset are stray, and the reset cut frame 0's list
    repeat (200) @(posedge apb_clk);
    read_errors(errors);
    check_error_bits("lines after the pixel reset", errors, ERROR_STRAY, 6'h00);
    apb_read(REG_FRAME_COUNT, value);
    if (value[15:0] != 0) fail($sformatf("FRAME_COUNT %0d after the pixel reset, expected 0", value[15:0]));
    wait_config_idle();
    wait_cycles(2500);
    pause_monitor();
    apb_write(REG_ERRORS, 32'h3F);
    apb_write(REG_IRQ_STATUS, 32'h7);
    if (reports.size() != 0) fail($sformatf("%0d lists reported for the frame cut by the reset", reports.size()));
    if (stream_lists.size() != 0 || stream_current != null) fail("stars streamed for the frame cut by the reset");
    reports.delete();
    stream_lists.delete();
    stream_current = null;
    frame_last_pixel.delete();
    monitor_enabled = 1;

    // Both frames, compared with the model
    reference = cycle + 200;
    add_frames(reference, 0, FRAMES_COMPARED - 1);
    wait_until_cycle(schedule_end + LIST_WAIT);
    read_errors(errors);
    foreach (reports[i]) errors |= reports[i].errors;
    check_error_bits("compared frames", errors, 6'h00, 6'h00);
    pause_monitor();

    if (reports.size() != FRAMES_COMPARED)
      fail($sformatf("%0d lists reported, %0d expected", reports.size(), FRAMES_COMPARED));
    if (stream_lists.size() != FRAMES_COMPARED)
      fail($sformatf("%0d lists on the stream, %0d expected", stream_lists.size(), FRAMES_COMPARED));
    for (int frame = 0; frame < FRAMES_COMPARED; frame++) begin
      expected_list model;
      string        name;
      name = $sformatf("frame %0d", frame);
      model = model_list(frame);
      if (frame < reports.size()) begin
        if (reports[frame].frame_number != frame)
          fail($sformatf("%s: FRAME_NUMBER %0d", name, reports[frame].frame_number));
        if (!reports[frame].valid) fail($sformatf("%s: list invalid, expected valid", name));
        if (reports[frame].count != model.count || reports[frame].dropped != model.dropped)
          fail($sformatf("%s: STAR_COUNT %0d DROP_COUNT %0d, expected %0d and %0d", name, reports[frame].count,
                         reports[frame].dropped, model.count, model.dropped));
      end
      if (frame < stream_lists.size()) compare_stars(name, model, stream_lists[frame]);
    end
    apb_read(REG_FRAME_COUNT, value);
    if (value[15:0] != FRAMES_COMPARED)
      fail($sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], FRAMES_COMPARED));
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    error_count = 0;
    test_name = "scan_reset";
    scene = new();
    expected = new();
    if (!scene.load("tests/cases/scan_reset.scene")) $fatal(1, "%s", scene.problem);
    if (!expected.load("tests/cases/scan_reset.expect")) $fatal(1, "%s", expected.problem);
    scene.prepare(scene.frames + 1);

    scan_reset_run();

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
