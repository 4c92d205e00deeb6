// ---------------------------------------------------------------------------
// sce_top_xcheck_tb.sv : four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module sce_top_xcheck_tb;

  localparam real PIX_PERIOD = 8.70;
  localparam real APB_PERIOD = 20.0;

  logic        pix_clk;
  logic        pix_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic [11:0] pixel [4];
  logic [3:0]  valid;
  logic [3:0]  line;
  logic [3:0]  frame;
  logic [63:0] star_data;
  logic        star_valid;
  logic        star_last;
  logic        star_ready;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [20:0] scan_out;
  int          errors;

  sce_top dut (
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .stripe0_pixel_in (pixel[0]),
    .stripe0_valid_in (valid[0]),
    .stripe0_line_in  (line[0]),
    .stripe0_frame_in (frame[0]),
    .stripe1_pixel_in (pixel[1]),
    .stripe1_valid_in (valid[1]),
    .stripe1_line_in  (line[1]),
    .stripe1_frame_in (frame[1]),
    .stripe2_pixel_in (pixel[2]),
    .stripe2_valid_in (valid[2]),
    .stripe2_line_in  (line[2]),
    .stripe2_frame_in (frame[2]),
    .stripe3_pixel_in (pixel[3]),
    .stripe3_valid_in (valid[3]),
    .stripe3_line_in  (line[3]),
    .stripe3_frame_in (frame[3]),
    .star_data_out    (star_data),
    .star_valid_out   (star_valid),
    .star_last_out    (star_last),
    .star_ready_in    (star_ready),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel_in      (psel),
    .apb_penable_in   (penable),
    .apb_pwrite_in    (pwrite),
    .apb_paddr_in     (paddr),
    .apb_pwdata_in    (pwdata),
    .apb_prdata_out   (prdata),
    .apb_pready_out   (pready),
    .apb_pslverr_out  (pslverr),
    .irq_out          (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'b0),
    .scan_out         (scan_out)
  );

  // Clocks
  initial begin
    pix_clk = 1'b0;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      $error("%s is unknown after reset: %b", name, value);
      errors++;
    end
  endtask

  // Reset, then look at every control output
  initial begin
    errors     = 0;
    pix_rst_n  = 1'b0;
    apb_rst_n  = 1'b0;
    valid      = '0;
    line       = '0;
    frame      = '0;
    star_ready = 1'b1;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    for (int k = 0; k < 4; k++) begin
      pixel[k] = '0;
    end

    #200;
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (64) @(posedge pix_clk);

    expect_known("star_valid_out", {63'b0, star_valid});
    expect_known("star_last_out", {63'b0, star_last});
    expect_known("apb_pready_out", {63'b0, pready});
    expect_known("apb_pslverr_out", {63'b0, pslverr});
    expect_known("irq_out", {63'b0, irq});

    // One read of the identification register
    @(posedge apb_clk);
    psel  <= 1'b1;
    paddr <= 12'h000;
    @(posedge apb_clk);
    penable <= 1'b1;
    do @(posedge apb_clk); while (pready !== 1'b1 && !$isunknown(pready));
    expect_known("apb_prdata_out", {32'b0, prdata});
    expect_known("apb_pslverr_out", {63'b0, pslverr});
    psel    <= 1'b0;
    penable <= 1'b0;
    repeat (4) @(posedge apb_clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
