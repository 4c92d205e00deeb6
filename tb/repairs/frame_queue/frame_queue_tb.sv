// ---------------------------------------------------------------------------
// frame_queue_tb.sv : lists of frames started behind earlier ones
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

  // Scene frames of the hold run: A, then B, C and D, each followed by the
  // frame whose marker aborts it, the refused frame E and the frame F after
  // the hold
  localparam int HOLD_A        = 0;
  localparam int HOLD_B        = 1;
  localparam int HOLD_D        = 5;
  localparam int HOLD_E        = 7;
  localparam int HOLD_F        = 8;
  localparam int HOLD_E_LINES  = 4;
  localparam int HOLD_IDLE     = 4;
  localparam int HOLD_ACCEPTED = 5;
  localparam int RELOAD_CYCLES = 1000;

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
  // complete in the same status snapshot as a later one, so its report may
  // be replaced by a later one and it is then judged by its beats alone.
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

  function automatic wanted_t wanted_entry(int frame, int number, int stars, bit may_merge, string name);
    wanted_t entry;
    entry.frame = frame;
    entry.number = number;
    entry.stars = stars;
    entry.may_merge = may_merge;
    entry.name = name;
    return entry;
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
      end else if (!(wanted[i].may_merge && report_number(report_index) > wanted[i].number)) begin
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

  // ERRORS now, with the bits that list reports took since the last window
  task automatic window_errors(inout int mark, output logic [5:0] errors);
    read_errors(errors);
    for (int i = mark; i < reports.size(); i++) errors |= reports[i].errors;
    mark = reports.size();
  endtask

  // Lost lists and frames counted at the end of a run
  task automatic check_counts(int accepted, longint lost_reference, string reference_name);
    logic [31:0] value;
    if (lost_events != 0)
      fail($sformatf("LIST_LOST set %0d times, first %0d cycles after %s", lost_events,
                     first_lost_cycle - lost_reference, reference_name));
    apb_read(REG_LOST_COUNT, value);
    if (value[15:0] != 0) fail($sformatf("LOST_COUNT %0d, expected 0", value[15:0]));
    apb_read(REG_FRAME_COUNT, value);
    if (value[15:0] != accepted) fail($sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], accepted));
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
    logic [5:0] required;
    logic [5:0] allowed;
    wanted_t    wanted[$];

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
    reports_before = 0;
    wait_until_cycle(frame_first_marker[FRAME_D] + 200);
    window_errors(reports_before, errors_before);
    required = ERROR_EARLY | ERROR_STRAY;
    if (refuse) required |= ERROR_ALIGN;
    allowed = refuse ? ERROR_OVERFLOW | ERROR_SEAM : 6'h00;
    check_error_bits("up to the marker of D", errors_before, required, allowed);

    wait_until_cycle(last_pixel + LIST_WAIT);
    window_errors(reports_before, errors_after);
    check_error_bits("from the marker of D on", errors_after, 6'h00, 6'h00);

    // No list may be lost in either run, since at the start of C neither bank
    // drains or holds a complete list, and the stream is never held back.
    check_counts(FRAMES_ACCEPTED, frame_first_marker[FRAME_C], "the first marker of C");

    wanted.push_back(wanted_entry(FRAME_A, 0, -1, 1, "list of A"));
    wanted.push_back(wanted_entry(-1, 1, 0, 0, "list of B, aborted"));
    wanted.push_back(wanted_entry(refuse ? -1 : FRAME_C, 2, -1, 0,
                                  refuse ? "list of C, refused by stripe 3" : "list of C"));
    wanted.push_back(wanted_entry(FRAME_D, 3, -1, 0, "list of D"));
    wanted.push_back(wanted_entry(FRAME_E, 4, -1, 0, "list of E"));
    judge_lists(wanted);
  endtask

  // Line slots of A, of B, C and D with their aborting markers, of the
  // refused lines of E and of F. D starts while A fills and B and C wait, so
  // the marker of E finds four frames held. It comes one line slot after the
  // abort of D and would be taken without the hold. Empty line slots after E
  // keep its stray pixels out of the errors of F.
  task automatic hold_run();
    longint      reference;
    longint      e_first;
    longint      f_first;
    int          lines;
    int          slot;
    int          reports_before;
    logic [5:0]  errors;
    logic [31:0] value;
    wanted_t     wanted[$];

    reset_and_configure();
    lines = scene.lines_per_frame();
    reference = cycle + 200;
    for (int k = 0; k < 4; k++) begin
      longint start;
      add_lines(k, reference, 0, HOLD_A, 0, lines, 1, 1);
      slot = lines;
      for (int frame = HOLD_B; frame <= HOLD_D; frame += 2) begin
        add_lines(k, reference, slot, frame, 0, 1, 1, 1);
        add_lines(k, reference, slot + 1, frame + 1, 0, 1, 1, 0);
        slot += 2;
      end
      start = reference + scene.stripe_start(HOLD_E, k) + longint'(slot) * (LINE_PIXELS + scene.blank);
      if (k == 0 || start < e_first) e_first = start;
      add_lines(k, reference, slot, HOLD_E, 0, HOLD_E_LINES, 1, 0);
      add_lines(k, reference, slot + HOLD_E_LINES + HOLD_IDLE, HOLD_F, 0, lines, 1, 1);
    end
    f_first = frame_first_marker[HOLD_F];
    $display("[%0t] D starts %0d and E %0d cycles after the last pixel of A", $time,
             frame_first_marker[HOLD_D] - frame_last_pixel[HOLD_A], e_first - frame_last_pixel[HOLD_A]);

    // Aborts of B and C, then of D
    reports_before = 0;
    wait_until_cycle(frame_first_marker[HOLD_D] + 200);
    window_errors(reports_before, errors);
    check_error_bits("up to the marker of D", errors, ERROR_EARLY | ERROR_STRAY, 6'h00);
    wait_until_cycle(e_first + 200);
    window_errors(reports_before, errors);
    check_error_bits("from the marker of D to that of E", errors, ERROR_EARLY | ERROR_STRAY, 6'h00);
    if (reports.size() != 0)
      fail($sformatf("list reported %0d cycles after the last pixel of A, so four frames were not held at E",
                     reports[0].seen_cycle - frame_last_pixel[HOLD_A]));

    // E refused by every stripe
    wait_until_cycle(e_first + 2 * (LINE_PIXELS + scene.blank));
    apb_read(REG_STATUS, value);
    if (value[2]) fail("FRAME_OPEN set during the lines of E");
    apb_read(REG_FRAME_COUNT, value);
    if (value[15:0] != HOLD_ACCEPTED - 1)
      fail($sformatf("FRAME_COUNT %0d during the lines of E, expected %0d", value[15:0], HOLD_ACCEPTED - 1));
    wait_until_cycle(f_first - 200);
    window_errors(reports_before, errors);
    check_error_bits("from the marker of E to that of F", errors, ERROR_STRAY, 6'h00);

    // The hold ends when the list of A completes, which the first report
    // follows, and the stripes need the reload time after that
    if (reports.size() == 0)
      fail("no list reported before the marker of F");
    else if (reports[0].seen_cycle + RELOAD_CYCLES > f_first)
      fail($sformatf("first list reported %0d cycles before the marker of F", f_first - reports[0].seen_cycle));
    else
      $display("first list reported %0d cycles after the last pixel of A and %0d before the marker of F",
               reports[0].seen_cycle - frame_last_pixel[HOLD_A], f_first - reports[0].seen_cycle);

    wait_until_cycle(schedule_end + LIST_WAIT);
    window_errors(reports_before, errors);
    check_error_bits("from the marker of F on", errors, 6'h00, 6'h00);

    // No list may be lost, since B, C and D have no regions and free their
    // bank as they complete, so the list of A is the only one held whenever
    // a later frame takes a bank.
    check_counts(HOLD_ACCEPTED, frame_last_pixel[HOLD_A], "the last pixel of A");

    wanted.push_back(wanted_entry(HOLD_A, 0, -1, 1, "list of A"));
    wanted.push_back(wanted_entry(-1, 1, 0, 1, "list of B, aborted"));
    wanted.push_back(wanted_entry(-1, 2, 0, 1, "list of C, aborted"));
    wanted.push_back(wanted_entry(-1, 3, 0, 0, "list of D, aborted"));
    wanted.push_back(wanted_entry(HOLD_F, 4, -1, 0, "list of F"));
    judge_lists(wanted);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    int    gap;
    string case_name;

    error_count = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "all_take";
    scene = new();
    expected = new();
    case_name = (test_name == "four_held") ? "four_held" : "frame_queue";
    if (!scene.load({"tests/cases/", case_name, ".scene"})) $fatal(1, "%s", scene.problem);
    if (!expected.load({"tests/cases/", case_name, ".expect"})) $fatal(1, "%s", expected.problem);

    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (test_name == "all_take") queue_run(0, gap);
    else if (test_name == "stripe3_refuses") queue_run(1, gap);
    else if (test_name == "four_held") hold_run();
    else $fatal(1, "unknown test %s", test_name);

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
