// ---------------------------------------------------------------------------
// config_busy_tb.sv : STATUS reads across pixel resets at random phases
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module config_busy_tb;

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_FRAME_ROWS = 12'h008;
  localparam logic [11:0] REG_OFFSET     = 12'h00C;
  localparam logic [11:0] REG_BG_INIT    = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real PIX_PERIOD_NS = 8.7;
  localparam real RESET_NS      = 100.0;
  localparam int  IDLE_LIMIT    = 200;

  // =========================================================================
  // Clocks and ports
  // =========================================================================
  logic        pix_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic [63:0] star_data;
  logic        star_valid;
  logic        star_last;
  logic [20:0] scan_out;

  real pix_phase_ns;

  initial begin
    pix_phase_ns = real'($urandom_range(8699)) / 1000.0;
    #(pix_phase_ns);
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  always #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  sce_top dut (
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .stripe0_pixel_in (12'd0),
    .stripe0_valid_in (1'b0),
    .stripe0_line_in  (1'b0),
    .stripe0_frame_in (1'b0),
    .stripe1_pixel_in (12'd0),
    .stripe1_valid_in (1'b0),
    .stripe1_line_in  (1'b0),
    .stripe1_frame_in (1'b0),
    .stripe2_pixel_in (12'd0),
    .stripe2_valid_in (1'b0),
    .stripe2_line_in  (1'b0),
    .stripe2_frame_in (1'b0),
    .stripe3_pixel_in (12'd0),
    .stripe3_valid_in (1'b0),
    .stripe3_line_in  (1'b0),
    .stripe3_frame_in (1'b0),
    .star_data_out    (star_data),
    .star_valid_out   (star_valid),
    .star_last_out    (star_last),
    .star_ready_in    (1'b1),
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
    .scan_in          (21'd0),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Checking
  // =========================================================================
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("CHECK FAIL %0t ps: %s", $time, message);
  endfunction

  // =========================================================================
  // APB master
  // =========================================================================
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) fail($sformatf("PSLVERR on 0x%03x", address));
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  // Polls STATUS until the configuration has reached the pixel domain
  task automatic wait_status_idle(input string context_name);
    logic [31:0] data;
    int          polls = 0;
    do begin
      apb_transfer(1'b0, REG_STATUS, 32'd0, data);
      polls++;
    end while (data != 32'd0 && polls < IDLE_LIMIT);
    if (data != 32'd0) fail($sformatf("%s: STATUS 0x%0x after %0d polls", context_name, data, polls));
  endtask

  // =========================================================================
  // Back-to-back STATUS reads
  // =========================================================================
  // During a burst PSEL stays high on STATUS, so every other apb_clk cycle is
  // a setup phase. The slave takes the value at the edge that closes the setup
  // phase, and that edge's time classifies the read.
  realtime setup_edge;
  bit      setup_seen = 1'b0;
  realtime reset_fall = -1.0;
  realtime reset_rise = -1.0;
  int      reads_inside = 0;
  int      wrong_inside = 0;
  int      reads_total = 0;

  always @(posedge apb_clk) begin
    if (apb_psel && !apb_pwrite && apb_paddr == REG_STATUS) begin
      if (apb_pready && setup_seen) begin
        reads_total++;
        if (reset_fall >= 0.0 && setup_edge > reset_fall &&
            (reset_rise < reset_fall || setup_edge < reset_rise)) begin
          reads_inside++;
          if (apb_prdata != 32'h3) begin
            wrong_inside++;
            fail($sformatf("STATUS 0x%0x decoded %0.3f ns after the fall of pix_rst_n, expected 0x3",
                           apb_prdata, setup_edge - reset_fall));
          end
        end else if (apb_prdata[0] && !apb_prdata[1]) begin
          fail($sformatf("STATUS 0x%0x decoded %0.3f ns after the release: PIX_RESET without CONFIG_BUSY",
                         apb_prdata, setup_edge - reset_rise));
        end
        setup_seen = 1'b0;
      end else if (!apb_pready) begin
        setup_edge = $realtime;
        setup_seen = 1'b1;
      end
    end
  end

  task automatic start_burst();
    @(posedge apb_clk);
    #1;
    setup_seen  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_STATUS;
  endtask

  task automatic stop_burst();
    do @(posedge apb_clk); while (!apb_pready);
    #1;
    apb_psel = 1'b0;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  int resets = 40;

  initial begin
    void'($value$plusargs("resets=%d", resets));
    $display("pix_clk phase %0.3f ns", pix_phase_ns);

    // Both resets, then a configuration other than the reset values
    #(2.0 * RESET_NS);
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_status_idle("after both resets");
    apb_write(REG_FRAME_ROWS, 32'd2);
    apb_write(REG_OFFSET, 32'd40);
    apb_write(REG_BG_INIT, 32'd12);
    apb_write(REG_CTRL, 32'h21);
    wait_status_idle("after the configuration");

    for (int index = 0; index < resets; index++) begin
      start_burst();

      // Fall at any phase of the two-cycle read against both clocks
      #(real'($urandom_range(2 * 20000 - 1)) / 1000.0 + 0.0005);
      reset_fall = $realtime;
      pix_rst_n  = 1'b0;
      #(RESET_NS);
      reset_rise = $realtime;
      pix_rst_n  = 1'b1;

      #(200.0);
      stop_burst();
      wait_status_idle($sformatf("after pixel reset %0d", index));
    end

    $display("FIGURE reads %0d, inside the resets %0d, wrong %0d", reads_total, reads_inside, wrong_inside);
    if (reads_inside == 0) fail("no read fell inside a reset");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d reads inside the resets not 0x3 (%0d checks): %s",
               wrong_inside, reads_inside, errors, first_error);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
