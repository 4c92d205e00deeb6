// ---------------------------------------------------------------------------
// frame_queue_tb.sv : lists of a frame started behind two others
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module frame_queue_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int LIST_WAIT        = 40000;
  localparam int FIRST_STAR_LIMIT = 2000;
  localparam int FRAMES_ACCEPTED  = 5;

  // Scene frames: A, B (aborted after line 0), the frame whose marker aborts
  // B, C, and two later frames
  localparam int FRAME_A     = 0;
  localparam int FRAME_B     = 1;
  localparam int FRAME_ABORT = 2;
  localparam int FRAME_C     = 3;
  localparam int FRAME_D     = 4;
  localparam int FRAME_E     = 5;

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

  longint frame_first_marker [int];

  // Lines of one frame on stripe k from line slot `slot` on, one slot per
  // line. Lines that the stripe drops are added with taken clear, so that they
  // set neither the first marker nor the last pixel of their frame.
  function automatic void add_lines(int k, longint reference, int slot, int frame, int first_line, int count,
                                    bit marker, bit taken);
    for (int n = 0; n < count; n++) begin
      longint start;
      start = reference + scene.stripe_start(frame, k) + longint'(slot + n) * (LINE_PIXELS + scene.blank);
      add_segment(k, start, frame, first_line + n, LINE_PIXELS, marker && n == 0);
      if (!taken) continue;
      if (marker && n == 0 && (!frame_first_marker.exists(frame) || start < frame_first_marker[frame]))
        frame_first_marker[frame] = start;
      if (!frame_last_pixel.exists(frame) || start + LINE_PIXELS - 1 > frame_last_pixel[frame])
        frame_last_pixel[frame] = start + LINE_PIXELS - 1;
    end
  endfunction

  // =========================================================================
  // Judging
  // =========================================================================

  // What a list must show. Frame -1 stands for an invalid list, whose
  // STAR_COUNT must equal stars where that is 0 or more, otherwise the
  // model's list of that scene frame. The first star of a valid list is held
  // to the bound of its frame's last pixel. A list marked may_merge can
  // complete in the same status snapshot as the next one, so its report may
  // be replaced by the next and it is then judged by its beats alone.
  typedef struct {
    int    frame;
    int    number;
    int    stars;
    bit    may_merge;
    string name;
  } wanted_t;

  function automatic int report_number(int index);
    if (index >= reports.size()) return -1;
    return reports[index].frame_number;
  endfunction

  // Reports in frame order, each list with stars matched to the next list on
  // the stream
  task automatic judge_lists(wanted_t wanted[$]);
    int report_index;
    int stream_index;
    report_index = 0;
    stream_index = 0;
    foreach (wanted[i]) begin
      list_report   seen;
      expected_list model;
      stream_list   beats;
      string        name;
      int           count;
      name = wanted[i].name;
      model = (wanted[i].frame >= 0) ? model_list(wanted[i].frame) : null;
      while (report_index < reports.size() && report_number(report_index) < wanted[i].number) begin
        fail($sformatf("unexpected list with FRAME_NUMBER %0d before %s", report_number(report_index), name));
        report_index++;
      end
      seen = null;
      if (report_number(report_index) == wanted[i].number) begin
        seen = reports[report_index];
        report_index++;
      end else if (!(wanted[i].may_merge && report_number(report_index) == wanted[i].number + 1)) begin
        fail($sformatf("%s: never reported (FRAME_NUMBER %0d)", name, wanted[i].number));
        continue;
      end

      // Beats of this list, by its STAR_COUNT or, when merged, by the model
      count = (seen != null) ? seen.count : ((model != null) ? model.count : 0);
      beats = null;
      if (count != 0) begin
        if (stream_index < stream_lists.size()) beats = stream_lists[stream_index];
        else fail($sformatf("%s: %0d stars but no list on the stream", name, count));
        stream_index++;
      end
      if (seen != null) begin
        if (beats != null && beats.flux.size() != seen.count)
          fail($sformatf("%s: %0d beats on the stream, STAR_COUNT %0d", name, beats.flux.size(), seen.count));
        if (wanted[i].frame < 0 && seen.valid) fail($sformatf("%s: list valid, expected invalid", name));
        if (wanted[i].frame < 0 && wanted[i].stars >= 0 && seen.count != wanted[i].stars)
          fail($sformatf("%s: STAR_COUNT %0d, expected %0d", name, seen.count, wanted[i].stars));
        if (wanted[i].frame >= 0 && !seen.valid) fail($sformatf("%s: list invalid, expected valid", name));
        if (wanted[i].frame >= 0 && (seen.count != model.count || seen.dropped != model.dropped))
          fail($sformatf("%s: STAR_COUNT %0d DROP_COUNT %0d, expected %0d and %0d", name, seen.count,
                         seen.dropped, model.count, model.dropped));
      end
      if (wanted[i].frame < 0) continue;
      if (beats != null) begin
        compare_stars(name, model, beats);
        $display("%s: first star %0d cycles after the last pixel", name,
                 beats.first_cycle - frame_last_pixel[wanted[i].frame]);
        if (beats.first_cycle > frame_last_pixel[wanted[i].frame] + FIRST_STAR_LIMIT)
          fail($sformatf("%s: first star %0d cycles after the last pixel of its frame", name,
                         beats.first_cycle - frame_last_pixel[wanted[i].frame]));
      end
    end
    for (int i = report_index; i < reports.size(); i++)
      fail($sformatf("extra list with FRAME_NUMBER %0d", reports[i].frame_number));
    if (stream_lists.size() != stream_index)
      fail($sformatf("%0d lists on the stream, %0d expected", stream_lists.size(), stream_index));
    if (stream_current != null)
      fail($sformatf("a list of %0d beats is still on the stream", stream_current.flux.size()));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  // Line slots of A, B, the aborting marker, C, D and E. With refuse set,
  // stripe 3 sends line 1 of B in the slot of the aborting marker, so that
  // the marker of C aborts B there and is refused. A gap of empty line slots
  // before B lets the list of A leave first, which makes the run a control.
  task automatic queue_run(bit refuse, int gap);
    longint     reference;
    longint     last_pixel;
    int         lines;
    int         reports_before;
    logic [5:0] errors_before;
    logic [5:0] errors_after;
    logic [5:0] errors_final;
    logic [5:0] required;
    logic [5:0] allowed;
    logic [31:0] value;
    wanted_t    wanted[$];
    wanted_t    item;

    reset_and_configure();
    lines = scene.lines_per_frame();
    reference = cycle + 200;
    for (int k = 0; k < 4; k++) begin
      int slot;
      add_lines(k, reference, 0, FRAME_A, 0, lines, 1, 1);
      slot = lines + gap;
      add_lines(k, reference, slot, FRAME_B, 0, 1, 1, 1);
      if (refuse && k == 3) begin
        add_lines(k, reference, slot + 1, FRAME_B, 1, 1, 0, 1);
        add_lines(k, reference, slot + 2, FRAME_C, 0, lines, 1, 0);
      end else begin
        add_lines(k, reference, slot + 1, FRAME_ABORT, 0, 1, 1, 0);
        add_lines(k, reference, slot + 2, FRAME_C, 0, lines, 1, 1);
      end
      add_lines(k, reference, slot + 2 + lines, FRAME_D, 0, lines, 1, 1);
      add_lines(k, reference, slot + 2 + 2 * lines, FRAME_E, 0, lines, 1, 1);
    end
    last_pixel = schedule_end;
    $display("[%0t] C starts %0d cycles after the last pixel of A", $time,
             frame_first_marker[FRAME_C] - frame_last_pixel[FRAME_A]);

    // Errors up to the marker of D: the abort of B, the refused lines and,
    // with refuse set, C taken by three stripes. Its neighbour stripe 2 may
    // then miss edge bits, so OVERFLOW and SEAM are allowed on that list.
    wait_until_cycle(frame_first_marker[FRAME_D] + 200);
    read_errors(errors_before);
    reports_before = reports.size();
    foreach (reports[i]) errors_before |= reports[i].errors;
    required = ERROR_EARLY | ERROR_STRAY;
    if (refuse) required |= ERROR_ALIGN;
    allowed = refuse ? ERROR_OVERFLOW | ERROR_SEAM : 6'h00;
    check_error_bits("up to the marker of D", errors_before, required, allowed);

    wait_until_cycle(last_pixel + LIST_WAIT);
    read_errors(errors_final);
    errors_after = errors_final;
    for (int i = reports_before; i < reports.size(); i++) errors_after |= reports[i].errors;
    check_error_bits("from the marker of D on", errors_after, 6'h00, 6'h00);

    // No list may be lost in either run, since at the start of C neither bank
    // drains or holds a complete list, and the stream is never held back.
    if (lost_events != 0)
      fail($sformatf("LIST_LOST set %0d times, first %0d cycles after the first marker of C", lost_events,
                     first_lost_cycle - frame_first_marker[FRAME_C]));
    apb_read(REG_LOST_COUNT, value);
    if (value[15:0] != 0) fail($sformatf("LOST_COUNT %0d, expected 0", value[15:0]));
    apb_read(REG_FRAME_COUNT, value);
    if (value[15:0] != FRAMES_ACCEPTED)
      fail($sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], FRAMES_ACCEPTED));

    item.frame = FRAME_A;
    item.number = 0;
    item.stars = -1;
    item.may_merge = 1;
    item.name = "list of A";
    wanted.push_back(item);
    item.frame = -1;
    item.number = 1;
    item.stars = 0;
    item.may_merge = 0;
    item.name = "list of B, aborted";
    wanted.push_back(item);
    item.frame = refuse ? -1 : FRAME_C;
    item.number = 2;
    item.stars = -1;
    item.name = refuse ? "list of C, refused by stripe 3" : "list of C";
    wanted.push_back(item);
    item.frame = FRAME_D;
    item.number = 3;
    item.name = "list of D";
    wanted.push_back(item);
    item.frame = FRAME_E;
    item.number = 4;
    item.name = "list of E";
    wanted.push_back(item);
    judge_lists(wanted);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    int gap;

    error_count = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "all_take";
    scene = new();
    expected = new();
    if (!scene.load("tests/cases/frame_queue.scene")) $fatal(1, "%s", scene.problem);
    if (!expected.load("tests/cases/frame_queue.expect")) $fatal(1, "%s", expected.problem);

    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (test_name == "all_take") queue_run(0, gap);
    else if (test_name == "stripe3_refuses") queue_run(1, gap);
    else $fatal(1, "unknown test %s", test_name);

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
