// ---------------------------------------------------------------------------
// sce_sram_2p512x16.sv : two-port 512x16 SRAM with registered read data
// ---------------------------------------------------------------------------
module sce_sram_2p512x16 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             a_en_in,
  input  logic             a_write_in,
  input  logic [8:0]       a_addr_in,
  input  logic [15:0]      a_data_in,
  output logic [15:0]      a_data_out,
  input  logic             b_en_in,
  input  logic             b_write_in,
  input  logic [8:0]       b_addr_in,
  input  logic [15:0]      b_data_in,
  output logic [15:0]      b_data_out
);

  logic             a_enable;
  logic             b_enable;
  logic [15:0]      a_macro_data;
  logic [15:0]      b_macro_data;

  // Shift never reaches the array
  assign a_enable = a_en_in & ~scan_en;
  assign b_enable = b_en_in & ~scan_en;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable & a_write_in),
    .A_REN       (a_enable & ~a_write_in),
    .A_ADDR      (a_addr_in),
    .A_DIN       (a_data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_data),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_enable & b_write_in),
    .B_REN       (b_enable & ~b_write_in),
    .B_ADDR      (b_addr_in),
    .B_DIN       (b_data_in),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_data),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Read data registered at the macro
  always_ff @(posedge clk) begin
    a_data_out <= a_macro_data;
    b_data_out <= b_macro_data;
  end

endmodule
