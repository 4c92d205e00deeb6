// ---------------------------------------------------------------------------
// sce_sram_1p512x64.sv : single-port 512x64 SRAM with registered read data
// ---------------------------------------------------------------------------
module sce_sram_1p512x64 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             en_in,
  input  logic             write_in,
  input  logic [8:0]       addr_in,
  input  logic [63:0]      data_in,
  input  logic [63:0]      mask_in,
  output logic [63:0]      data_out
);

  logic             enable;
  logic             write;
  logic             read;
  logic [63:0]      macro_data;

  // Shift never reaches the array
  assign enable = en_in & ~scan_en;
  assign write  = enable & write_in;
  assign read   = enable & ~write_in;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr_in),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (mask_in),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read data registered at the macro
  always_ff @(posedge clk) begin
    data_out <= macro_data;
  end

endmodule
