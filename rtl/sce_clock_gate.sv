// ---------------------------------------------------------------------------
// sce_clock_gate.sv : latch-based clock gate with test enable
// ---------------------------------------------------------------------------
module sce_clock_gate (
  input  logic clk,
  input  logic enable_in,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable_in),
    .SCE  (test_mode),
    .GCLK (clk_out)
  );

endmodule
