// ---------------------------------------------------------------------------
// sce_top_tb.sv : self-checking testbench of sce_top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sce_top_tb;
  import sce_tb_scene::*;

  // =========================================================================
  // Registers and fields
  // =========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FRAME_ROWS  = 12'h008;
  localparam logic [11:0] REG_OFFSET      = 12'h00C;
  localparam logic [11:0] REG_BG_INIT     = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] REG_ERRORS      = 12'h020;
  localparam logic [11:0] REG_LIST_STATUS = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h028;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h02C;
  localparam logic [11:0] REG_LOST_COUNT  = 12'h030;
  localparam logic [11:0] REG_PIXEL_COUNT = 12'h034;

  localparam logic [31:0] ID_VALUE        = 32'h5CE0_0100;

  localparam int STATUS_PIX_RESET   = 0;
  localparam int STATUS_CONFIG_BUSY = 1;
  localparam int STATUS_FRAME_OPEN  = 2;
  localparam int STATUS_DRAINING    = 3;

  localparam logic [2:0] IRQ_LIST_DONE   = 3'b001;
  localparam logic [2:0] IRQ_FRAME_ERROR = 3'b010;
  localparam logic [2:0] IRQ_LIST_LOST   = 3'b100;

  localparam logic [5:0] ERROR_LENGTH   = 6'b000001;
  localparam logic [5:0] ERROR_EARLY    = 6'b000010;
  localparam logic [5:0] ERROR_STRAY    = 6'b000100;
  localparam logic [5:0] ERROR_OVERFLOW = 6'b001000;
  localparam logic [5:0] ERROR_ALIGN    = 6'b010000;
  localparam logic [5:0] ERROR_SEAM     = 6'b100000;

  localparam real    APB_PERIOD_NS     = 20.0;
  localparam real    MIN_RESET_NS      = 100.0;
  localparam int     CLEAR_MARKER      = 450;
  localparam int     APB_WAIT_LIMIT    = 2000;
  localparam int     FIRST_STAR_LIMIT  = 2000;
  localparam longint STREAM_WAIT_LIMIT = 64'd4_000_000;

  // =========================================================================
  // Clocks, resets and ports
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
  logic        star_ready_in;

  logic        apb_psel_in;
  logic        apb_penable_in;
  logic        apb_pwrite_in;
  logic [11:0] apb_paddr_in;
  logic [31:0] apb_pwdata_in;
  logic [31:0] apb_prdata_out;
  logic        apb_pready_out;
  logic        apb_pslverr_out;
  logic        irq_out;

  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  real         pix_half_ns;
  real         pix_period_ns;

  // The period is read from the plusargs at time 0, before the first edge
  initial begin
    pix_clk = 1'b0;
    #1.0;
    forever #(pix_half_ns) pix_clk = ~pix_clk;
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
    .star_data_out    (star_data_out),
    .star_valid_out   (star_valid_out),
    .star_last_out    (star_last_out),
    .star_ready_in    (star_ready_in),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Run state and error reporting
  // =========================================================================

  string      test_name;
  scene_file  scene;
  expect_file expected;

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
      $error("first mismatch: %s", first_error);
    end
    $finish;
  endtask

  // =========================================================================
  // Stripe driver
  // =========================================================================

  typedef struct {
    longint start;
    int     frame;
    int     line;
    int     count;
    bit     marker;
    int     hole_column;
    int     hole_length;
  } segment_t;

  segment_t schedule [4][$];
  event     driver_event;
  longint   cycle;
  longint   all_valid_cycles;
  longint   frame_last_pixel [int];
  longint   frame_first_pixel [int];
  int       frame_lines [int];
  longint   schedule_end;
  longint   pix_release_cycle;
  int       segment_left   [4];
  int       segment_column [4];
  int       segment_hole_at   [4];
  int       segment_hole_left [4];
  bit       valid_holes;
  bit       segment_first  [4];
  bit       segment_marker [4];
  bit       overrun_reported;

  // Frames are placed on a reference timeline. Stripe k starts its frame f at
  // reference + start delay, and the next frame is pushed out so that every
  // stripe keeps at least its idle time when the delays change between frames.
  // With valid_holes set, valid drops for a few cycles inside every line, at
  // the same column on all stripes so that the start skew is kept.
  function automatic longint schedule_frames(int first_frame, int last_frame, longint lead, int lines_override);
    longint reference;
    reference = cycle + lead + scene.idle_before(first_frame);
    for (int f = first_frame; f <= last_frame; f++) begin
      int     lines;
      longint line_offset;
      longint last_pixel;
      lines = scene.lines_sent(f);
      if (frame_lines.exists(f)) lines = frame_lines[f];
      if (lines_override > 0) lines = lines_override;
      last_pixel = 0;
      for (int k = 0; k < 4; k++) begin
        line_offset = 0;
        for (int y = 0; y < lines; y++) begin
          segment_t segment;
          segment.start = reference + scene.stripe_start(f, k) + line_offset;
          segment.frame = f;
          segment.line = y;
          segment.count = scene.short_count(f, y, k);
          segment.marker = (y == 0);
          segment.hole_column = valid_holes ? (37 * y + 11) % 1000 + 8 : 0;
          segment.hole_length = valid_holes ? y % 5 : 0;
          schedule[k].push_back(segment);
          if (y == lines - 1 && segment.start + segment.count + segment.hole_length - 1 > last_pixel)
            last_pixel = segment.start + segment.count + segment.hole_length - 1;
          line_offset += LINE_PIXELS + segment.hole_length + scene.blank;
        end
      end
      frame_last_pixel[f] = last_pixel;
      frame_first_pixel[f] = reference + scene.stripe_start(f, 0);
      if (last_pixel > schedule_end) schedule_end = last_pixel;
      if (f < last_frame) begin
        int push_out;
        push_out = 0;
        for (int k = 0; k < 4; k++) begin
          int change;
          change = scene.stripe_start(f, k) - scene.stripe_start(f + 1, k);
          if (change > push_out) push_out = change;
        end
        reference += line_offset - scene.blank + scene.idle_before(f + 1) + push_out;
      end
    end
    return schedule_end;
  endfunction

  function automatic void stop_driving();
    for (int k = 0; k < 4; k++) begin
      schedule[k].delete();
      segment_left[k] = 0;
    end
    schedule_end = cycle;
  endfunction

  function automatic void send_stray_line(int frame);
    for (int k = 0; k < 4; k++) begin
      segment_t segment;
      segment.start = cycle + 10;
      segment.frame = frame;
      segment.line = 0;
      segment.count = LINE_PIXELS;
      segment.marker = 0;
      segment.hole_column = 0;
      segment.hole_length = 0;
      schedule[k].push_back(segment);
    end
    if (cycle + 10 + LINE_PIXELS > schedule_end) schedule_end = cycle + 10 + LINE_PIXELS;
  endfunction

  function automatic bit driver_idle();
    for (int k = 0; k < 4; k++) begin
      if (schedule[k].size() != 0 || segment_left[k] != 0) return 0;
    end
    return 1;
  endfunction

  // Sleeping instead of waking on every edge keeps the bench cheap.
  task automatic wait_until_cycle(longint target);
    if (target - cycle > 4) #(real'(target - cycle - 2) * pix_period_ns);
    while (cycle < target) @(posedge pix_clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_until_cycle(cycle + count);
  endtask

  task automatic wait_driver_idle();
    while (!driver_idle()) begin
      if (schedule_end - cycle > 4) wait_until_cycle(schedule_end);
      else @(driver_event);
    end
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

  typedef enum int {READY_HIGH, READY_LOW, READY_PATTERN} ready_mode_t;

  stream_list  stream_lists[$];
  stream_list  stream_current;
  event        stream_event;
  ready_mode_t ready_mode;
  longint      pattern_cycle;
  logic [63:0] held_data;
  logic        held_last;
  bit          held_pending;
  bit          hold_reported;
  int          pix_reset_cycles;

  function automatic bit next_ready();
    longint phase;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW:  return 1'b0;
      default: begin
        pattern_cycle++;
        phase = pattern_cycle % 24000;
        if (phase < 6000) return ($urandom_range(1) == 1);
        if (phase < 12000) return 1'b0;
        if (phase < 18000) return ($urandom_range(3) == 0);
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge pix_clk) begin
    int               driven;
    logic [3:0][11:0] next_pixel;
    logic [3:0]       next_valid;
    logic [3:0]       next_line;
    logic [3:0]       next_frame;
    cycle = cycle + 1;

    // Stream beats and hold rule
    if (pix_rst_n === 1'b0) pix_reset_cycles++;
    else pix_reset_cycles = 0;
    if (pix_reset_cycles > 1 && star_valid_out !== 1'b0)
      fail("star_valid_out high while the pixel domain is in reset");
    if (held_pending && pix_rst_n === 1'b1 && !hold_reported) begin
      if (star_valid_out !== 1'b1 || star_data_out !== held_data || star_last_out !== held_last) begin
        hold_reported = 1;
        fail($sformatf("star beat changed or dropped before it was accepted (held %h, now valid %b data %h)",
                       held_data, star_valid_out, star_data_out));
      end
    end
    held_pending = 0;
    if (star_valid_out === 1'b1 && pix_rst_n === 1'b1) begin
      if (star_ready_in) begin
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
          hold_reported = 0;
          ->stream_event;
        end
      end else begin
        held_pending = 1;
        held_data = star_data_out;
        held_last = star_last_out;
      end
    end
    if (pix_rst_n === 1'b0) stream_current = null;
    star_ready_in <= next_ready();

    // Stripe pixels
    if (pix_release_cycle == cycle) pix_rst_n <= 1'b1;
    driven = 0;
    next_pixel = stripe_pixel;
    next_valid = '0;
    next_line = '0;
    next_frame = '0;
    for (int k = 0; k < 4; k++) begin
      if (segment_left[k] == 0 && schedule[k].size() != 0 && schedule[k][0].start <= cycle) begin
        segment_t segment;
        segment = schedule[k].pop_front();
        if (segment.start < cycle && !overrun_reported) begin
          overrun_reported = 1;
          fail($sformatf("stripe %0d line %0d of frame %0d started %0d cycles late", k, segment.line,
                         segment.frame, cycle - segment.start));
        end
        scene.render(segment.frame, segment.line, k, segment.count);
        segment_left[k] = segment.count;
        segment_column[k] = 0;
        segment_hole_at[k] = segment.hole_column;
        segment_hole_left[k] = segment.hole_length;
        segment_first[k] = 1;
        segment_marker[k] = segment.marker;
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
        driven++;
        if (segment_left[k] == 0) ->driver_event;
      end
    end
    stripe_valid <= next_valid;
    stripe_pixel <= next_pixel;
    stripe_line <= next_line;
    stripe_frame <= next_frame;
    if (driven == 4) all_valid_cycles++;
  end

  // =========================================================================
  // APB master
  // =========================================================================

  bit apb_busy;
  bit apb_abort;

  // Inputs change on the falling edge and outputs are sampled there, because
  // initial blocks cannot schedule nonblocking updates in Verilator.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit completed,
                              input bit at_once = 0);
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1;
    if (!at_once) @(negedge apb_clk);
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
    for (int waited = 0; waited < APB_WAIT_LIMIT; waited++) begin
      if (apb_rst_n !== 1'b1) break;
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
    if (!completed && !apb_abort)
      fail($sformatf("APB %s of 0x%03h did not complete", write ? "write" : "read", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit completed;
    apb_transfer(1, address, value, unused, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("APB write 0x%08h to 0x%03h: PSLVERR %b, expected %b", value, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_transfer(0, address, '0, value, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("APB read of 0x%03h: PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    apb_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, seen, value));
  endtask

  // =========================================================================
  // Configuration and resets
  // =========================================================================

  task automatic configure();
    apb_write(REG_FRAME_ROWS, 32'(scene.rows));
    apb_write(REG_OFFSET, 32'(scene.offset));
    apb_write(REG_BG_INIT, 32'(scene.bg_init));
    apb_write(REG_CTRL, 32'((scene.bin_shift << 4) | 1));
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  task automatic check_configuration(string what);
    apb_check(REG_CTRL, 32'((scene.bin_shift << 4) | 1), what);
    apb_check(REG_FRAME_ROWS, 32'(scene.rows), what);
    apb_check(REG_OFFSET, 32'(scene.offset), what);
    apb_check(REG_BG_INIT, 32'(scene.bg_init), what);
  endtask

  task automatic check_reset_values(string what);
    apb_check(REG_CTRL, 32'h0, what);
    apb_check(REG_FRAME_ROWS, 32'd32, what);
    apb_check(REG_OFFSET, 32'd16, what);
    apb_check(REG_BG_INIT, 32'h0, what);
    apb_check(REG_IRQ_ENABLE, 32'h0, what);
  endtask

  task automatic wait_config_idle(string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_CONFIG_BUSY] === 1'b0 && status[STATUS_PIX_RESET] === 1'b0) return;
      repeat (5) @(posedge apb_clk);
    end
    fail($sformatf("%s: STATUS stays 0x%08h (configuration transfer or pixel reset never ends)", what, status));
  endtask

  // Both histogram banks are cleared (512 cycles) and rows 0 and 1 are
  // fetched after a pixel reset, so frames start well after that.
  task automatic wait_ready(string what);
    wait_config_idle(what);
    wait_cycles(2500);
  endtask

  task automatic reset_both(real length_ns);
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
    #(7.1);
    pix_rst_n = 1'b1;
  endtask

  // =========================================================================
  // Status monitor
  // =========================================================================

  class list_status;
    int     count;
    bit     valid;
    int     frame_number;
    int     dropped;
    logic [5:0] errors;
    longint seen_cycle;
  endclass

  list_status status_queue[$];
  event       status_event;
  bit         monitor_enabled;
  bit         monitor_active;
  int         lost_events;
  int         frame_error_events;

  task automatic service_interrupt();
    logic [31:0] irq_status;
    logic [31:0] value;
    bit error;
    bit completed;

    monitor_active = 1;
    apb_transfer(0, REG_IRQ_STATUS, '0, irq_status, error, completed);
    if (!completed) begin
      monitor_active = 0;
      return;
    end
    if ((irq_status[2:0] & IRQ_LIST_DONE) != 0) begin
      list_status entry;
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
      status_queue.push_back(entry);
      ->status_event;
    end
    if ((irq_status[2:0] & IRQ_LIST_LOST) != 0) lost_events++;
    if ((irq_status[2:0] & IRQ_FRAME_ERROR) != 0) frame_error_events++;
    if (irq_status[2:0] != 0) apb_write(REG_IRQ_STATUS, {29'h0, irq_status[2:0]});
    else repeat (4) @(posedge apb_clk);
    monitor_active = 0;
  endtask

  initial begin
    monitor_enabled = 0;
    monitor_active = 0;
    forever begin
      wait (monitor_enabled && irq_out === 1'b1 && apb_rst_n === 1'b1);
      service_interrupt();
    end
  end

  // =========================================================================
  // List checker
  // =========================================================================

  expected_list pending[$];
  int           lists_checked;
  int           stars_per_frame;
  longint       first_star_cycles;
  int           lost_frame;
  bit           checker_busy;
  int           previous_frame;
  int           previous_number;

  function automatic int skew_spread(int f);
    int low;
    int high;
    low = scene.stripe_start(f, 0);
    high = low;
    for (int k = 1; k < 4; k++) begin
      if (scene.stripe_start(f, k) < low) low = scene.stripe_start(f, k);
      if (scene.stripe_start(f, k) > high) high = scene.stripe_start(f, k);
    end
    return high - low;
  endfunction

  function automatic bit has_short(int f);
    foreach (scene.shorts[i]) if (scene.shorts[i].frame == f || scene.shorts[i].frame == -1) return 1;
    return 0;
  endfunction

  function automatic void check_errors(expected_list wanted, list_status seen);
    logic [5:0] required;
    logic [5:0] allowed;
    int f;
    f = wanted.frame;
    required = '0;
    allowed = '0;
    if (scene.has_early(f)) begin
      required |= ERROR_EARLY;
      allowed |= ERROR_STRAY;
    end
    if (f >= 2 && scene.has_early(f - 2)) allowed |= ERROR_STRAY;
    if (has_short(f)) begin
      required |= ERROR_LENGTH;
      allowed |= ERROR_STRAY;
    end
    if (skew_spread(f) > 32) required |= ERROR_ALIGN;
    if (wanted.overflow) required |= ERROR_OVERFLOW;
    if (!wanted.valid) allowed |= ERROR_OVERFLOW | ERROR_SEAM;
    allowed |= required;
    if ((seen.errors & required) != required || (seen.errors & ~allowed) != 0)
      fail($sformatf("frame %0d: ERRORS 0x%02h after its list, expected 0x%02h (0x%02h allowed)", f, seen.errors,
                     required, allowed));
  endfunction

  task automatic check_list(list_status seen);
    expected_list wanted;
    stream_list   beats;
    longint       waited;

    if (pending.size() == 0) begin
      fail($sformatf("unexpected list (STAR_COUNT %0d, VALID %0d)", seen.count, seen.valid));
      return;
    end
    wanted = pending.pop_front();
    check_errors(wanted, seen);

    // FRAME_NUMBER steps by the frames accepted since the previous list
    if (previous_frame >= 0) begin
      int step;
      step = 0;
      for (int f = previous_frame + 1; f <= wanted.frame; f++) begin
        if (!(f >= 1 && scene.has_early(f - 1))) step++;
      end
      if (8'(seen.frame_number - previous_number) != 8'(step))
        fail($sformatf("frame %0d: LIST_STATUS.FRAME_NUMBER %0d after %0d, expected a step of %0d", wanted.frame,
                       seen.frame_number, previous_number, step));
    end
    previous_frame = wanted.frame;
    previous_number = seen.frame_number;

    if (seen.valid !== wanted.valid)
      fail($sformatf("frame %0d: LIST_STATUS.VALID %0d, expected %0d", wanted.frame, seen.valid, wanted.valid));
    if (wanted.valid && seen.valid) begin
      if (seen.count != wanted.count)
        fail($sformatf("frame %0d: STAR_COUNT %0d, expected %0d", wanted.frame, seen.count, wanted.count));
      if (seen.dropped != wanted.dropped)
        fail($sformatf("frame %0d: DROP_COUNT %0d, expected %0d", wanted.frame, seen.dropped, wanted.dropped));
    end
    if (frame_last_pixel.exists(wanted.frame) && seen.seen_cycle <= frame_last_pixel[wanted.frame])
      fail($sformatf("frame %0d: list reported %0d cycles before its last pixel was sent", wanted.frame,
                     frame_last_pixel[wanted.frame] - seen.seen_cycle));

    if (seen.count > stars_per_frame) stars_per_frame = seen.count;
    if (seen.count == 0) return;

    waited = cycle + STREAM_WAIT_LIMIT;
    while (stream_lists.size() == 0 && cycle < waited) begin
      fork
        @(stream_event);
        wait_cycles(20000);
      join_any
    end
    if (stream_lists.size() == 0) begin
      fail($sformatf("frame %0d: STAR_COUNT %0d but no star list was streamed", wanted.frame, seen.count));
      return;
    end
    beats = stream_lists.pop_front();
    if (beats.flux.size() != seen.count)
      fail($sformatf("frame %0d: %0d beats up to star_last_out, STAR_COUNT %0d", wanted.frame, beats.flux.size(),
                     seen.count));

    if (frame_last_pixel.exists(wanted.frame)) begin
      longint latency;
      latency = beats.first_cycle - frame_last_pixel[wanted.frame];
      $display("frame %0d: first star %0d cycles after the last pixel", wanted.frame, latency);
      if (latency > first_star_cycles) first_star_cycles = latency;
      if (test_name inside {"workload", "first_star", "full_frame"} && latency > FIRST_STAR_LIMIT)
        fail($sformatf("frame %0d: first star %0d cycles after the last pixel (limit %0d)", wanted.frame, latency,
                       FIRST_STAR_LIMIT));
    end

    if (!(wanted.valid && seen.valid)) return;
    compare_stars(wanted, beats);
  endtask

  function automatic void compare_stars(expected_list wanted, stream_list beats);
    bit used[$];
    int reported;
    foreach (wanted.flux[i]) used.push_back(0);
    reported = 0;
    foreach (beats.flux[n]) begin
      bit found;
      if (n >= wanted.count) break;
      if (beats.flux[n] != wanted.flux[n]) begin
        reported++;
        if (reported <= 4)
          fail($sformatf("frame %0d star %0d: flux %0d (y %0d x %0d), expected flux %0d (y %0d x %0d)",
                         wanted.frame, n, beats.flux[n], beats.y[n], beats.x[n], wanted.flux[n], wanted.y[n],
                         wanted.x[n]));
        continue;
      end
      found = 0;
      foreach (wanted.flux[i]) begin
        if (!used[i] && wanted.flux[i] == beats.flux[n] && wanted.y[i] == beats.y[n] && wanted.x[i] == beats.x[n]) begin
          used[i] = 1;
          found = 1;
          break;
        end
      end
      if (!found) reported++;
      if (!found && reported <= 4)
        fail($sformatf("frame %0d star %0d: flux %0d at y %0d x %0d is not an expected star of that flux",
                       wanted.frame, n, beats.flux[n], beats.y[n], beats.x[n]));
    end
  endfunction

  initial begin
    checker_busy = 0;
    forever begin
      while (status_queue.size() == 0) @(status_event);
      checker_busy = 1;
      check_list(status_queue.pop_front());
      lists_checked++;
      checker_busy = 0;
    end
  end

  // =========================================================================
  // Watchdog
  // =========================================================================

  longint deadline;

  initial begin
    deadline = 64'd3_000_000;
    forever begin
      wait_cycles(10000);
      if (cycle > deadline) begin
        fail($sformatf("watchdog: run not finished after %0d pixel cycles (%0d lists checked, %0d expected left)",
                       cycle, lists_checked, pending.size()));
        finish_run();
      end
    end
  end

  // =========================================================================
  // Directed checks: registers
  // =========================================================================

  task automatic register_checks();
    logic [11:0] read_only[7];
    logic [11:0] unmapped[6];

    repeat (100) @(posedge apb_clk);

    // Reset values
    apb_check(REG_ID, ID_VALUE, "reset value");
    check_reset_values("reset value");
    apb_check(REG_STATUS, 32'h0, "reset value");
    apb_check(REG_IRQ_STATUS, 32'h0, "reset value");
    apb_check(REG_ERRORS, 32'h0, "reset value");
    apb_check(REG_LIST_STATUS, 32'h0, "reset value");
    apb_check(REG_DROP_COUNT, 32'h0, "reset value");
    apb_check(REG_FRAME_COUNT, 32'h0, "reset value");
    apb_check(REG_LOST_COUNT, 32'h0, "reset value");
    apb_check(REG_PIXEL_COUNT, 32'h0, "reset value");

    // Read-write fields
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_check(REG_CTRL, 32'h71, "CTRL fields");
    apb_write(REG_CTRL, 32'h0);
    apb_check(REG_CTRL, 32'h0, "CTRL cleared");
    apb_write(REG_OFFSET, 32'hFFFF_FFFF);
    apb_check(REG_OFFSET, 32'hFFF, "OFFSET field");
    apb_write(REG_BG_INIT, 32'hFFFF_FFFF);
    apb_check(REG_BG_INIT, 32'hFFF, "BG_INIT field");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE field");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // FRAME_ROWS range
    apb_write(REG_FRAME_ROWS, 32'd2);
    apb_check(REG_FRAME_ROWS, 32'd2, "FRAME_ROWS 2");
    apb_write(REG_FRAME_ROWS, 32'd32);
    apb_check(REG_FRAME_ROWS, 32'd32, "FRAME_ROWS 32");
    apb_write(REG_FRAME_ROWS, 32'd1, 1);
    apb_write(REG_FRAME_ROWS, 32'd0, 1);
    apb_write(REG_FRAME_ROWS, 32'd33, 1);
    apb_write(REG_FRAME_ROWS, 32'd63, 1);
    apb_check(REG_FRAME_ROWS, 32'd32, "FRAME_ROWS after refused writes");

    // Read-only and write-one-to-clear
    read_only = '{REG_ID, REG_STATUS, REG_LIST_STATUS, REG_DROP_COUNT, REG_FRAME_COUNT, REG_LOST_COUNT,
                  REG_PIXEL_COUNT};
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 1);
    apb_check(REG_ID, ID_VALUE, "ID after write");
    for (int i = 1; i < 7; i++) apb_check(read_only[i], 32'h0, "read-only register after write");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after write of ones");
    apb_write(REG_ERRORS, 32'hFFFF_FFFF);
    apb_check(REG_ERRORS, 32'h0, "ERRORS after write of ones");

    // Unmapped addresses, some of them aliases of CTRL to OFFSET in the low bits
    unmapped = '{12'h038, 12'h03C, 12'h404, 12'h808, 12'hC0C, 12'hFFC};
    foreach (unmapped[i]) begin
      logic [31:0] value;
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
      apb_read(unmapped[i], value, 1);
      if (value !== 32'h0)
        fail($sformatf("unmapped address 0x%03h reads 0x%08h", unmapped[i], value));
    end
    apb_check(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    apb_check(REG_FRAME_ROWS, 32'd32, "FRAME_ROWS after unmapped writes");
    apb_check(REG_OFFSET, 32'hFFF, "OFFSET after unmapped writes");
    apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
  endtask

  // Test mode takes both reset pins straight to the logic, past the synchronisers
  task automatic test_mode_resets();
    logic [31:0] value;
    apb_write(REG_OFFSET, 32'd99);
    apb_write(REG_IRQ_ENABLE, 32'h5);
    wait_config_idle("before resets in test mode");
    @(negedge apb_clk);
    test_mode = 1'b1;
    #(2.3);
    pix_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_PIX_RESET] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during a pixel reset in test mode, PIX_RESET expected", value));
    #(3.1);
    apb_rst_n = 1'b0;
    #(MIN_RESET_NS);
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    test_mode = 1'b0;
    check_reset_values("after resets in test mode");
  endtask

  // APB stays usable while the pixel domain is in reset
  task automatic access_during_pixel_reset();
    logic [31:0] value;
    #(2.3);
    pix_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_PIX_RESET] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during a pixel reset, PIX_RESET expected", value));
    apb_check(REG_ID, ID_VALUE, "ID during a pixel reset");
    apb_read(REG_FRAME_COUNT, value);
    apb_write(REG_OFFSET, 32'(scene.offset));
    check_configuration("configuration during a pixel reset");
    repeat (20) @(posedge apb_clk);
    pix_rst_n = 1'b1;
    wait_ready("after a pixel reset");
    apb_check(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a pixel reset");
  endtask

  // =========================================================================
  // Directed checks: resets
  // =========================================================================

  bit reader_running;
  int reader_reads;

  task automatic background_reader();
    reader_reads = 0;
    while (reader_running) begin
      logic [31:0] value;
      bit error;
      bit completed;
      apb_transfer(0, REG_ID, '0, value, error, completed);
      if (completed && value !== ID_VALUE) fail($sformatf("ID reads 0x%08h during pixel traffic", value));
      apb_transfer(0, REG_OFFSET, '0, value, error, completed);
      if (completed && value !== 32'(scene.offset)) fail($sformatf("OFFSET reads 0x%08h during pixel traffic", value));
      reader_reads++;
    end
  endtask

  task automatic wait_line(int frame, int line);
    wait_until_cycle(frame_first_pixel[frame] + longint'(line) * (LINE_PIXELS + scene.blank) + 1);
  endtask

  task automatic clear_sticky();
    apb_write(REG_ERRORS, 32'h3F);
    apb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic expect_stray(string what);
    logic [31:0] value;
    repeat (200) @(posedge apb_clk);
    apb_read(REG_ERRORS, value);
    if (value[2] !== 1'b1) fail($sformatf("%s: ERRORS 0x%08h, STRAY expected", what, value));
    apb_check(REG_FRAME_COUNT, 32'h0, what);
    clear_sticky();
  endtask

  // Release the pixel reset at an edge at which the stripes also present a
  // frame marker, so that the marker arrives in the first cycle after reset.
  task automatic release_pixel_reset_with_marker();
    longint start;
    @(posedge pix_clk);
    start = cycle + 3;
    pix_release_cycle = start;
    for (int k = 0; k < 4; k++) begin
      segment_t segment;
      segment.start = start;
      segment.frame = 0;
      segment.line = 0;
      segment.count = LINE_PIXELS;
      segment.marker = 1;
      segment.hole_column = 0;
      segment.hole_length = 0;
      schedule[k].push_back(segment);
    end
    wait_driver_idle();
  endtask

  // A transfer held on the bus through an APB reset must never see PREADY
  task automatic transfer_in_apb_reset();
    #(3.7);
    apb_rst_n = 1'b0;
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1;
    @(negedge apb_clk);
    apb_psel_in = 1'b1;
    apb_pwrite_in = 1'b1;
    apb_paddr_in = REG_OFFSET;
    apb_pwdata_in = 32'd99;
    @(negedge apb_clk);
    apb_penable_in = 1'b1;
    for (int i = 0; i < 16; i++) begin
      @(negedge apb_clk);
      if (apb_pready_out !== 1'b0) begin
        fail($sformatf("PREADY %b during an APB reset", apb_pready_out));
        break;
      end
    end
    apb_psel_in = 1'b0;
    apb_penable_in = 1'b0;
    apb_busy = 0;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    check_reset_values("after a transfer held in an APB reset");
    configure();
    wait_config_idle("after a transfer held in an APB reset");
  endtask

  typedef enum int {RESET_APB, RESET_PIX, RESET_BOTH} reset_kind_t;

  // One configuration write, cut by a minimum-length reset that starts
  // `delay` APB cycles into it.
  task automatic reset_during_transfer(reset_kind_t kind, int delay);
    logic [31:0] value;
    bit error;
    bit completed;
    bit aligned;
    value = 32'(100 + delay);
    aligned = delay[0];
    apb_abort = (kind != RESET_PIX);
    fork
      apb_transfer(1, REG_OFFSET, value, value, error, completed);
      begin
        repeat (delay) @(posedge apb_clk);
        #(1.7 + 0.9 * delay);
        if (kind != RESET_PIX) apb_rst_n = 1'b0;
        if (kind != RESET_APB) pix_rst_n = 1'b0;
        #(MIN_RESET_NS);
        if (aligned && kind != RESET_PIX) begin
          @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end else begin
          apb_rst_n = 1'b1;
        end
        pix_rst_n = 1'b1;
      end
    join
    apb_abort = 0;

    if (kind == RESET_PIX) begin
      apb_check(REG_OFFSET, 32'(100 + delay), "OFFSET after a pixel reset during its transfer");
    end else begin
      logic [31:0] identity;
      apb_transfer(0, REG_ID, '0, identity, error, completed, aligned);
      if (!completed || identity !== ID_VALUE || error)
        fail($sformatf("first access after an APB reset: ID 0x%08h, PSLVERR %b", identity, error));
      check_reset_values($sformatf("after an APB reset %0d cycles into a transfer", delay));
    end
    configure();
    wait_config_idle($sformatf("configuration after a reset %0d cycles into a transfer", delay));
    check_configuration("configuration after a reset during a transfer");
  endtask

  task automatic reset_checks();
    logic [31:0] value;

    // Pixel reset alone in mid-traffic, minimum length
    reader_running = 1;
    fork
      background_reader();
    join_none
    void'(schedule_frames(0, 0, 10, 0));
    wait_line(0, 40);
    #(3.1);
    pix_rst_n = 1'b0;
    #(MIN_RESET_NS);
    pix_rst_n = 1'b1;
    wait_line(0, 44);
    stop_driving();
    reader_running = 0;
    while (apb_busy) @(posedge apb_clk);
    if (reader_reads < 10) fail($sformatf("only %0d APB reads completed during pixel traffic", reader_reads));
    check_configuration("configuration kept through a pixel reset");
    expect_stray("pixels after a pixel reset in mid-frame");
    wait_ready("after a pixel reset in mid-frame");

    // Pixel reset with APB accesses, and a frame marker in the first cycle after it
    #(5.7);
    pix_rst_n = 1'b0;
    repeat (10) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[STATUS_PIX_RESET] !== 1'b1) fail($sformatf("STATUS 0x%08h during a pixel reset", value));
    apb_read(REG_FRAME_COUNT, value);
    apb_write(REG_OFFSET, 32'(scene.offset));
    void'(schedule_frames(0, 0, 10, 1));
    wait_driver_idle();
    release_pixel_reset_with_marker();
    expect_stray("frame marker in the first cycle after a pixel reset");
    wait_ready("after a pixel reset");

    // Pixel reset, then a frame marker before the 512-cycle clear of the histogram banks has ended
    #(3.3);
    pix_rst_n = 1'b0;
    #(MIN_RESET_NS);
    pix_rst_n = 1'b1;
    void'(schedule_frames(0, 0, CLEAR_MARKER, 1));
    wait_driver_idle();
    expect_stray($sformatf("frame marker %0d cycles after a pixel reset, banks not yet clear", CLEAR_MARKER));
    wait_ready("after a pixel reset");

    // Both resets together in mid-traffic, minimum length
    void'(schedule_frames(0, 0, 10, 0));
    wait_line(0, 20);
    #(1.9);
    apb_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    #(MIN_RESET_NS);
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    wait_line(0, 22);
    stop_driving();
    check_reset_values("after both resets in mid-frame");
    configure();
    wait_ready("after both resets");
    clear_sticky();

    // Resets in each cycle of a configuration transfer
    transfer_in_apb_reset();
    for (int delay = 0; delay < 12; delay++) reset_during_transfer(RESET_APB, delay);
    for (int delay = 0; delay < 12; delay++) reset_during_transfer(RESET_PIX, delay);
    for (int delay = 0; delay < 12; delay++) reset_during_transfer(RESET_BOTH, delay);
    wait_ready("after resets during transfers");

    // APB reset alone: the reset values reach the pixel domain, so a marker is refused
    #(4.4);
    apb_rst_n = 1'b0;
    #(MIN_RESET_NS);
    apb_rst_n = 1'b1;
    repeat (100) @(posedge apb_clk);
    clear_sticky();
    void'(schedule_frames(0, 0, 10, 1));
    wait_driver_idle();
    expect_stray("frame marker after an APB reset alone");
    configure();

    // Pixel reset alone keeps the configuration for the compared frames
    #(2.9);
    pix_rst_n = 1'b0;
    #(1000.0);
    pix_rst_n = 1'b1;
    wait_ready("before the compared frames");
    check_configuration("configuration kept through a pixel reset");
    clear_sticky();
  endtask

  // APB reset alone in the middle of frame 0: the pixel domain must go on
  task automatic apb_reset_in_frame();
    logic [31:0] identity;
    bit error;
    bit completed;
    wait_line(0, 100);
    monitor_enabled = 0;
    while (monitor_active) @(posedge apb_clk);
    #(6.3);
    apb_rst_n = 1'b0;
    #(MIN_RESET_NS);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_transfer(0, REG_ID, '0, identity, error, completed, 1);
    if (!completed || identity !== ID_VALUE || error)
      fail($sformatf("first access after an APB reset in mid-frame: ID 0x%08h, PSLVERR %b", identity, error));
    configure();
    monitor_enabled = 1;
  endtask

  // =========================================================================
  // Directed checks: shadowed registers written in mid-frame
  // =========================================================================

  localparam int NEW_OFFSET = 64;

  int new_rows;

  // OFFSET and FRAME_ROWS change in the middle of frame 0 and must apply from
  // frame 1 on. In the apb case only single pixels of weight 30 fall below
  // the new OFFSET, so frame 1 loses exactly the records of flux up to 64.
  function automatic void plan_mid_frame_writes();
    expected_list changed;
    new_rows = (scene.rows == 32) ? 2 : scene.rows + 1;
    frame_lines[1] = 128 * new_rows;
    foreach (pending[i]) begin
      if (pending[i].frame != 1) continue;
      changed = new();
      changed.frame = 1;
      changed.valid = pending[i].valid;
      changed.dropped = pending[i].dropped;
      changed.count = 0;
      foreach (pending[i].flux[n]) begin
        if (pending[i].flux[n] <= NEW_OFFSET) continue;
        changed.flux.push_back(pending[i].flux[n]);
        changed.y.push_back(pending[i].y[n]);
        changed.x.push_back(pending[i].x[n]);
        if (n < pending[i].count) changed.count++;
      end
      pending[i] = changed;
    end
  endfunction

  task automatic write_in_frame();
    logic [31:0] value;
    wait_line(0, 64);
    apb_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0100) fail($sformatf("STATUS 0x%08h in mid-frame, only FRAME_OPEN expected", value));
    apb_write(REG_OFFSET, 32'(NEW_OFFSET));
    apb_write(REG_FRAME_ROWS, 32'(new_rows));
    apb_check(REG_OFFSET, 32'(NEW_OFFSET), "OFFSET written in mid-frame");
    apb_check(REG_FRAME_ROWS, 32'(new_rows), "FRAME_ROWS written in mid-frame");
  endtask

  // The last list is taken here rather than by the monitor, to check the
  // interrupt masking and the write-one-to-clear bits on it.
  task automatic last_list_checks();
    list_status  entry;
    logic [31:0] value;
    int          polls;

    while (!(pending.size() == 1 && status_queue.size() == 0 && !checker_busy)) wait_cycles(1000);
    while (monitor_active) @(posedge apb_clk);
    monitor_enabled = 0;
    wait_driver_idle();

    polls = 0;
    do begin
      repeat (20) @(posedge apb_clk);
      apb_read(REG_IRQ_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 2000);
    entry = new();
    entry.seen_cycle = cycle;
    if (value[0] !== 1'b1) fail("no LIST_DONE for the last frame");
    if (irq_out !== 1'b1) fail("irq_out low with LIST_DONE set and enabled");
    apb_write(REG_IRQ_ENABLE, 32'h6);
    repeat (8) @(posedge apb_clk);
    if (irq_out !== 1'b0) fail("irq_out high with LIST_DONE masked");
    apb_write(REG_IRQ_ENABLE, 32'h7);
    repeat (8) @(posedge apb_clk);
    if (irq_out !== 1'b1) fail("irq_out low after LIST_DONE unmasked");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing one");
    repeat (8) @(posedge apb_clk);
    if (irq_out !== 1'b0) fail("irq_out high after LIST_DONE was cleared");

    apb_read(REG_LIST_STATUS, value);
    entry.count = int'(value[8:0]);
    entry.valid = value[16];
    entry.frame_number = int'(value[31:24]);
    apb_read(REG_DROP_COUNT, value);
    entry.dropped = int'(value[15:0]);
    apb_read(REG_ERRORS, value);
    entry.errors = value[5:0];
    status_queue.push_back(entry);
    ->status_event;

    // Sticky error bits clear on one only
    send_stray_line(1);
    wait_driver_idle();
    repeat (100) @(posedge apb_clk);
    apb_read(REG_ERRORS, value);
    if (value[5:0] !== ERROR_STRAY) fail($sformatf("ERRORS 0x%08h after a line with no frame open", value));
    apb_write(REG_ERRORS, 32'h0);
    apb_check(REG_ERRORS, 32'(ERROR_STRAY), "ERRORS after writing zero");
    apb_write(REG_ERRORS, 32'(ERROR_STRAY));
    apb_check(REG_ERRORS, 32'h0, "ERRORS after writing one");
    apb_write(REG_IRQ_STATUS, 32'h7);
    monitor_enabled = 1;
  endtask

  // =========================================================================
  // Stream stalls
  // =========================================================================

  // Both banks are held (one draining, one complete) when frame 2 starts, so
  // that list is lost. The stream then runs with random and long stalls.
  task automatic stall_pattern();
    logic [31:0] value;
    ready_mode = READY_LOW;
    if (scene.frames >= 3) begin
      wait_until_cycle(frame_first_pixel[2] + 3000);
      apb_read(REG_STATUS, value);
      if (value[STATUS_DRAINING] !== 1'b1 || value[STATUS_FRAME_OPEN] !== 1'b1)
        fail($sformatf("STATUS 0x%08h while a list is held in mid-frame, FRAME_OPEN and DRAINING expected", value));
    end else begin
      wait_cycles(20000);
    end
    ready_mode = READY_PATTERN;
  endtask

  // =========================================================================
  // Final register checks
  // =========================================================================

  task automatic final_checks(int accepted_frames, longint accepted_lines, bit all_valid);
    logic [31:0] value;
    longint      pixels;

    apb_check(REG_STATUS, 32'h0, "STATUS after the last list");
    apb_read(REG_FRAME_COUNT, value);
    if (value[15:0] != 16'(accepted_frames))
      fail($sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], accepted_frames));
    apb_read(REG_LOST_COUNT, value);
    if (value[15:0] != 16'(lost_frame >= 0 ? 1 : 0))
      fail($sformatf("LOST_COUNT %0d, expected %0d", value[15:0], lost_frame >= 0 ? 1 : 0));
    if (lost_frame >= 0 && lost_events == 0) fail("no LIST_LOST interrupt for the lost list");
    if (lost_frame < 0 && lost_events != 0) fail("LIST_LOST interrupt with no list lost");
    if (scene.has_events() && frame_error_events == 0) fail("no FRAME_ERROR interrupt in a run with input errors");
    if (!scene.has_events() && all_valid && frame_error_events != 0)
      fail($sformatf("%0d FRAME_ERROR interrupts in a run without errors", frame_error_events));

    apb_read(REG_PIXEL_COUNT, value);
    pixels = 4 * LINE_PIXELS * accepted_lines;
    if (!scene.has_events() && value != 32'(pixels))
      fail($sformatf("PIXEL_COUNT %0d, expected %0d", value, pixels));
    if (test_name inside {"workload", "full_frame"})
      $display("FIGURE pixels_per_cycle %0.3f", (all_valid_cycles > 0) ? real'(value) / real'(all_valid_cycles) : 0.0);
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    real    period_ns;
    string  base;
    int     accepted_frames;
    longint accepted_lines;
    longint end_cycle;
    bit     all_valid;

    // Idle inputs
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
    star_ready_in = 1'b0;
    apb_psel_in = 1'b0;
    apb_penable_in = 1'b0;
    apb_pwrite_in = 1'b0;
    apb_paddr_in = '0;
    apb_pwdata_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    all_valid_cycles = 0;
    schedule_end = 0;
    pix_release_cycle = -1;
    overrun_reported = 0;
    valid_holes = 0;
    ready_mode = READY_HIGH;
    pattern_cycle = 0;
    held_pending = 0;
    hold_reported = 0;
    pix_reset_cycles = 0;
    stream_current = null;
    apb_busy = 0;
    apb_abort = 0;
    error_count = 0;
    lists_checked = 0;
    stars_per_frame = 0;
    first_star_cycles = 0;
    lost_frame = -1;
    previous_frame = -1;
    previous_number = 0;
    lost_events = 0;
    frame_error_events = 0;
    reader_running = 0;
    new_rows = 0;
    pix_half_ns = 0.0;

    // Plusargs and case files
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    pix_half_ns = period_ns / 2.0;
    pix_period_ns = period_ns;
    $display("run %s, pix_clk period %0.3f ns", test_name, period_ns);

    base = {"tests/cases/", test_name};
    scene = new();
    expected = new();
    if (!scene.load({base, ".scene"})) begin
      fail(scene.problem);
      finish_run();
    end
    if (!expected.load({base, ".expect"})) begin
      fail(expected.problem);
      finish_run();
    end
    foreach (expected.lists[i]) pending.push_back(expected.lists[i]);
    scene.prepare(scene.frames + 1);

    // Reset and configuration
    #(13.0);
    reset_both(500.0);
    if (test_name == "apb") begin
      register_checks();
      test_mode_resets();
    end
    configure();
    wait_ready("after reset");
    if (test_name == "apb") access_during_pixel_reset();
    if (test_name == "resets") reset_checks();
    apb_write(REG_IRQ_STATUS, 32'h7);
    monitor_enabled = 1;

    // Compared frames
    if (test_name == "stall" && scene.frames >= 3) begin
      lost_frame = 2;
      foreach (pending[i]) begin
        if (pending[i].frame == lost_frame) begin
          pending.delete(i);
          break;
        end
      end
    end
    if (test_name == "apb") plan_mid_frame_writes();
    valid_holes = (test_name == "sky");
    end_cycle = schedule_frames(0, scene.frames - 1, 10, 0);
    deadline = end_cycle + 600000;
    if (test_name == "stall") begin
      fork
        stall_pattern();
      join_none
    end
    if (test_name == "resets") apb_reset_in_frame();
    if (test_name == "apb") write_in_frame();
    wait_driver_idle();
    if (test_name == "apb") last_list_checks();

    // Remaining lists
    while ((pending.size() != 0 || status_queue.size() != 0 || checker_busy) && cycle < deadline - 100000)
      wait_cycles(1000);
    wait_cycles(5000);
    while (monitor_active || apb_busy) @(posedge apb_clk);
    monitor_enabled = 0;
    if (pending.size() != 0) fail($sformatf("%0d expected lists never reported", pending.size()));
    if (stream_lists.size() != 0) fail($sformatf("%0d star lists streamed without a LIST_DONE", stream_lists.size()));
    if (stream_current != null) fail("a star list was left without star_last_out");

    accepted_frames = 0;
    accepted_lines = 0;
    all_valid = 1;
    foreach (expected.lists[i]) if (!expected.lists[i].valid) all_valid = 0;
    for (int f = 0; f < scene.frames; f++) begin
      if (f >= 1 && scene.has_early(f - 1)) continue;
      accepted_frames++;
      accepted_lines += frame_lines.exists(f) ? frame_lines[f] : scene.lines_sent(f);
    end
    final_checks(accepted_frames, accepted_lines, all_valid);

    if (test_name inside {"workload", "first_star", "full_frame"})
      $display("FIGURE first_star_cycles %0d", first_star_cycles);
    if (test_name == "workload" || test_name == "many_stars")
      $display("FIGURE stars_per_frame %0d", stars_per_frame);
    $display("%0d lists checked over %0d pixel cycles", lists_checked, cycle);
    finish_run();
  end

endmodule
