// ---------------------------------------------------------------------------
// last_line_pause_tb.sv : top testbench with a pause in one stripe
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module last_line_pause_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Registers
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

  localparam real    PIX_PERIOD_NS  = 8.7;
  localparam real    APB_PERIOD_NS  = 20.0;
  localparam int     SETTLE_CYCLES  = 2500;
  localparam longint LIST_WAIT      = 200000;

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

  logic [63:0] star_data;
  logic        star_valid;
  logic        star_last;
  logic        star_ready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic [20:0] scan_out;

  initial begin
    pix_clk = 1'b0;
    #1.0;
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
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
    .star_data_out    (star_data),
    .star_valid_out   (star_valid),
    .star_last_out    (star_last),
    .star_ready_in    (star_ready),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel_in      (apb_psel),
    .apb_penable_in   (apb_penable),
    .apb_pwrite_in    (apb_pwrite),
    .apb_paddr_in     (apb_paddr),
    .apb_pwdata_in    (apb_pwdata),
    .apb_prdata_out   (apb_prdata),
    .apb_pready_out   (apb_pready),
    .apb_pslverr_out  (apb_pslverr),
    .irq_out          (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'h0),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string      test_name;
  scene_file  scene;
  expect_file expected;

  int         pause_stripe;
  int         pause_frame;
  int         pause_line;
  int         pause_column;
  int         pause_cycles;

  int         error_count;
  string      first_error;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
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
  // Stripe driver
  // =========================================================================

  // One line of one stripe. Valid drops for hole_length cycles after
  // hole_column pixels of the line.
  typedef struct {
    longint start;
    int     frame;
    int     line;
    int     hole_column;
    int     hole_length;
  } segment_t;

  segment_t schedule [4][$];
  longint   cycle;
  longint   frame_last_pixel [int];
  int       segment_left   [4];
  int       segment_column [4];
  int       segment_hole_at   [4];
  int       segment_hole_left [4];
  bit       segment_first  [4];
  bit       segment_marker [4];

  // Stripe k sends line y of frame f at reference + start delay + y line
  // periods, and a pause pushes its later lines out. The next frame starts
  // from a reference that leaves every stripe at least its idle time after
  // its own last pixel, so the start skew of the scene is kept.
  function automatic void schedule_frames();
    longint reference;
    longint last_pixel [4];
    reference = cycle + 10;
    for (int f = 0; f < scene.frames; f++) begin
      longint latest;
      latest = 0;
      for (int k = 0; k < 4; k++) begin
        longint line_start;
        line_start = reference + scene.stripe_start(f, k);
        for (int y = 0; y < scene.lines_per_frame(); y++) begin
          segment_t segment;
          segment.start = line_start;
          segment.frame = f;
          segment.line = y;
          segment.hole_column = pause_column;
          segment.hole_length = (k == pause_stripe && f == pause_frame && y == pause_line) ? pause_cycles : 0;
          schedule[k].push_back(segment);
          last_pixel[k] = line_start + LINE_PIXELS + segment.hole_length - 1;
          line_start += LINE_PIXELS + segment.hole_length + scene.blank;
        end
        if (last_pixel[k] > latest) latest = last_pixel[k];
      end
      frame_last_pixel[f] = latest;
      $display("frame %0d: last pixels at cycles %0d %0d %0d %0d", f, last_pixel[0], last_pixel[1], last_pixel[2],
               last_pixel[3]);
      if (f + 1 < scene.frames) begin
        reference = 0;
        for (int k = 0; k < 4; k++) begin
          longint earliest;
          earliest = last_pixel[k] + 1 + scene.idle_before(f + 1) - scene.stripe_start(f + 1, k);
          if (earliest > reference) reference = earliest;
        end
      end
    end
  endfunction

  always @(posedge pix_clk) begin
    logic [3:0][11:0] next_pixel;
    logic [3:0]       next_valid;
    logic [3:0]       next_line;
    logic [3:0]       next_frame;
    cycle = cycle + 1;
    next_pixel = stripe_pixel;
    next_valid = '0;
    next_line = '0;
    next_frame = '0;
    for (int k = 0; k < 4; k++) begin
      if (segment_left[k] == 0 && schedule[k].size() != 0 && schedule[k][0].start <= cycle) begin
        segment_t segment;
        segment = schedule[k].pop_front();
        if (segment.start < cycle) fail($sformatf("stripe %0d line %0d of frame %0d started %0d cycles late", k,
                                                  segment.line, segment.frame, cycle - segment.start));
        scene.render(segment.frame, segment.line, k, LINE_PIXELS);
        segment_left[k] = LINE_PIXELS;
        segment_column[k] = 0;
        segment_hole_at[k] = segment.hole_column;
        segment_hole_left[k] = segment.hole_length;
        segment_first[k] = 1;
        segment_marker[k] = (segment.line == 0);
      end
      if (segment_left[k] != 0 && segment_column[k] == segment_hole_at[k] && segment_hole_left[k] != 0) begin
        segment_hole_left[k]--;
      end else if (segment_left[k] != 0) begin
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

  task automatic wait_until_cycle(longint target);
    if (target - cycle > 4) #(real'(target - cycle - 2) * PIX_PERIOD_NS);
    while (cycle < target) @(posedge pix_clk);
  endtask

  // =========================================================================
  // Star stream
  // =========================================================================

  class stream_list;
    longint flux[$];
    longint y[$];
    longint x[$];
  endclass

  stream_list stream_lists[$];
  stream_list stream_current;

  always @(posedge pix_clk) begin
    if (star_valid === 1'b1 && star_ready === 1'b1 && pix_rst_n === 1'b1) begin
      if (stream_current == null) stream_current = new();
      stream_current.flux.push_back(longint'(star_data[63:44]));
      stream_current.y.push_back(longint'(star_data[43:22]));
      stream_current.x.push_back(longint'(star_data[21:0]));
      if (star_last === 1'b1) begin
        stream_lists.push_back(stream_current);
        stream_current = null;
      end
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    bit completed;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    completed = 0;
    read_data = '0;
    for (int waited = 0; waited < 100; waited++) begin
      if (apb_pready === 1'b1) begin
        completed = 1;
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0) fail($sformatf("PSLVERR on an access to 0x%03h", address));
        @(negedge apb_clk);
        break;
      end
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!completed) fail($sformatf("APB access to 0x%03h did not complete", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_transfer(1, address, value, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_transfer(0, address, '0, value);
  endtask

  // =========================================================================
  // Lists
  // =========================================================================

  function automatic string error_names(logic [5:0] errors);
    string names[6];
    string text;
    names = '{"LENGTH", "EARLY", "STRAY", "OVERFLOW", "ALIGN", "SEAM"};
    text = "";
    for (int b = 0; b < 6; b++) if (errors[b]) text = {text, (text.len() != 0) ? " " : "", names[b]};
    return (text.len() != 0) ? text : "none";
  endfunction

  // Every list is compared star by star whatever its VALID bit, so that a
  // region that comes out in parts shows in the report.
  function automatic void compare_stars(expected_list wanted, stream_list beats);
    bit used[$];
    int reported;
    foreach (wanted.flux[i]) used.push_back(0);
    reported = 0;
    if (beats.flux.size() != wanted.count)
      fail($sformatf("frame %0d: %0d stars streamed, expected %0d", wanted.frame, beats.flux.size(), wanted.count));
    foreach (beats.flux[n]) begin
      bit found;
      found = 0;
      foreach (wanted.flux[i]) begin
        if (!used[i] && wanted.flux[i] == beats.flux[n] && wanted.y[i] == beats.y[n] && wanted.x[i] == beats.x[n]) begin
          used[i] = 1;
          found = 1;
          break;
        end
      end
      if (!found && report_more(reported))
        fail($sformatf("frame %0d: star %0d with flux %0d at y %0d x %0d is not an expected star", wanted.frame, n,
                       beats.flux[n], beats.y[n], beats.x[n]));
      if (found && n < wanted.count && beats.flux[n] != wanted.flux[n] && report_more(reported))
        fail($sformatf("frame %0d: star %0d has flux %0d, expected %0d in that place", wanted.frame, n,
                       beats.flux[n], wanted.flux[n]));
    end
    foreach (wanted.flux[i]) begin
      if (!used[i] && i < wanted.count && report_more(reported))
        fail($sformatf("frame %0d: expected star with flux %0d at y %0d x %0d is missing", wanted.frame,
                       wanted.flux[i], wanted.y[i], wanted.x[i]));
    end
  endfunction

  // A list is taken when LIST_DONE is set, with the errors that its frame raised
  task automatic check_list(expected_list wanted, int list_index);
    logic [31:0] value;
    logic [5:0]  errors;
    longint      limit;
    int          count;
    bit          valid;
    int          dropped;
    int          number;

    limit = frame_last_pixel[wanted.frame] + LIST_WAIT;
    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_IRQ_STATUS, value);
    end while (value[0] !== 1'b1 && cycle < limit);
    if (value[0] !== 1'b1) begin
      fail($sformatf("frame %0d: no LIST_DONE within %0d cycles of its last pixel", wanted.frame, LIST_WAIT));
      return;
    end
    if (value[1] === 1'b1) fail($sformatf("frame %0d: IRQ_STATUS.FRAME_ERROR set", wanted.frame));
    apb_read(REG_LIST_STATUS, value);
    count = int'(value[8:0]);
    valid = value[16];
    number = int'(value[31:24]);
    apb_read(REG_DROP_COUNT, value);
    dropped = int'(value[15:0]);
    apb_read(REG_ERRORS, value);
    errors = value[5:0];
    apb_write(REG_ERRORS, 32'h3F);
    apb_write(REG_IRQ_STATUS, 32'h7);
    $display("frame %0d: LIST_STATUS.VALID %0d STAR_COUNT %0d, ERRORS %s", wanted.frame, valid, count,
             error_names(errors));

    if (number != list_index) fail($sformatf("frame %0d: FRAME_NUMBER %0d, expected %0d", wanted.frame, number,
                                             list_index));
    if (valid !== wanted.valid)
      fail($sformatf("frame %0d: LIST_STATUS.VALID %0d, expected %0d", wanted.frame, valid, wanted.valid));
    if (wanted.valid && errors != 0)
      fail($sformatf("frame %0d: ERRORS %s, expected none", wanted.frame, error_names(errors)));
    if (count != wanted.count)
      fail($sformatf("frame %0d: STAR_COUNT %0d, expected %0d", wanted.frame, count, wanted.count));
    if (dropped != wanted.dropped)
      fail($sformatf("frame %0d: DROP_COUNT %0d, expected %0d", wanted.frame, dropped, wanted.dropped));

    if (count == 0) return;
    limit = cycle + LIST_WAIT;
    while (stream_lists.size() == 0 && cycle < limit) wait_until_cycle(cycle + 1000);
    if (stream_lists.size() == 0) begin
      fail($sformatf("frame %0d: no list streamed", wanted.frame));
      return;
    end
    compare_stars(wanted, stream_lists.pop_front());
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    logic [31:0] value;

    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      stripe_pixel[k] = '0;
      stripe_valid[k] = 1'b0;
      stripe_line[k] = 1'b0;
      stripe_frame[k] = 1'b0;
      segment_left[k] = 0;
      segment_column[k] = 0;
      segment_hole_at[k] = 0;
      segment_hole_left[k] = 0;
      segment_first[k] = 0;
      segment_marker[k] = 0;
    end
    star_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cycle = 0;
    stream_current = null;
    error_count = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "last_line_pause1";
    if (!$value$plusargs("pause_stripe=%d", pause_stripe)) pause_stripe = 1;
    if (!$value$plusargs("pause_frame=%d", pause_frame)) pause_frame = 0;
    if (!$value$plusargs("pause_column=%d", pause_column)) pause_column = 500;
    if (!$value$plusargs("pause_cycles=%d", pause_cycles)) pause_cycles = 300;
    scene = new();
    expected = new();
    if (!scene.load({"tests/cases/", test_name, ".scene"})) begin
      fail(scene.problem);
      finish_run();
    end
    if (!expected.load({"tests/cases/", test_name, ".expect"})) begin
      fail(expected.problem);
      finish_run();
    end
    if (!$value$plusargs("pause_line=%d", pause_line)) pause_line = scene.lines_per_frame() - 1;
    scene.prepare(scene.frames + 1);
    $display("run %s, stripe %0d pauses %0d cycles after pixel %0d of line %0d of frame %0d", test_name,
             pause_stripe, pause_cycles, pause_column, pause_line, pause_frame);

    // Reset and configuration
    #(13.0);
    #(500.0);
    apb_rst_n = 1'b1;
    #(7.1);
    pix_rst_n = 1'b1;
    apb_write(REG_FRAME_ROWS, 32'(scene.rows));
    apb_write(REG_OFFSET, 32'(scene.offset));
    apb_write(REG_BG_INIT, 32'(scene.bg_init));
    apb_write(REG_CTRL, 32'((scene.bin_shift << 4) | 1));
    do begin
      repeat (5) @(posedge apb_clk);
      apb_read(REG_STATUS, value);
    end while (value[1:0] != 2'b00);
    apb_write(REG_ERRORS, 32'h3F);
    apb_write(REG_IRQ_STATUS, 32'h7);
    wait_until_cycle(cycle + SETTLE_CYCLES);

    // Frames and their lists in order
    schedule_frames();
    foreach (expected.lists[i]) check_list(expected.lists[i], i);
    wait_until_cycle(cycle + 5000);
    apb_read(REG_IRQ_STATUS, value);
    if (value[0] === 1'b1) fail("LIST_DONE for a list after the last expected one");
    if (stream_lists.size() != 0) fail($sformatf("%0d lists streamed beyond the expected ones", stream_lists.size()));
    if (stream_current != null) fail("a list was left without star_last_out");
    $display("%0d lists checked over %0d pixel cycles", expected.lists.size(), cycle);
    finish_run();
  end

endmodule
