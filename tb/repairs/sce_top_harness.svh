// ---------------------------------------------------------------------------
// sce_top_harness.svh : top instance, stripe driver, star monitor, APB master
// ---------------------------------------------------------------------------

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
  localparam logic [11:0] REG_FRAME_COUNT = 12'h02C;
  localparam logic [11:0] REG_LOST_COUNT  = 12'h030;
  localparam logic [11:0] REG_PIXEL_COUNT = 12'h034;

  localparam logic [5:0] ERROR_LENGTH   = 6'b000001;
  localparam logic [5:0] ERROR_EARLY    = 6'b000010;
  localparam logic [5:0] ERROR_STRAY    = 6'b000100;
  localparam logic [5:0] ERROR_OVERFLOW = 6'b001000;
  localparam logic [5:0] ERROR_ALIGN    = 6'b010000;
  localparam logic [5:0] ERROR_SEAM     = 6'b100000;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  logic        pix_clk;
  logic        apb_clk;
  logic        pix_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;

  logic [3:0][11:0] stripe_pixel = '0;
  logic [3:0]       stripe_valid = '0;
  logic [3:0]       stripe_line  = '0;
  logic [3:0]       stripe_frame = '0;

  logic [63:0] star_data_out;
  logic        star_valid_out;
  logic        star_last_out;

  logic        apb_psel_in    = 1'b0;
  logic        apb_penable_in = 1'b0;
  logic        apb_pwrite_in  = 1'b0;
  logic [11:0] apb_paddr_in   = '0;
  logic [31:0] apb_pwdata_in  = '0;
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

  task automatic wait_until_cycle(longint target);
    if (target - cycle > 4) #(real'(target - cycle - 2) * 8.7);
    while (cycle < target) @(posedge pix_clk);
  endtask

  task automatic wait_cycles(longint count);
    wait_until_cycle(cycle + count);
  endtask

  class stream_list;
    longint flux[$];
    longint y[$];
    longint x[$];
    longint first_cycle;
  endclass

  stream_list stream_lists[$];
  stream_list stream_current;

  // =========================================================================
  // Star stream monitor
  // =========================================================================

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

  bit apb_busy;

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
