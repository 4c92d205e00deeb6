// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioural clock gate for RTL simulation only
// ---------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
