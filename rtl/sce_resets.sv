// ---------------------------------------------------------------------------
// sce_resets.sv : reset synchronisers for the pixel and APB domains
// ---------------------------------------------------------------------------
module sce_resets (
  input  logic pix_clk,
  input  logic apb_clk,
  input  logic pix_rst_n_in,
  input  logic apb_rst_n_in,
  input  logic test_mode,
  output logic pix_rst_n_out,
  output logic apb_rst_n_out
);

  logic pix_released;
  logic apb_released;

  // Asynchronous assert, release on the domain's own clock
  sce_sync_bit u_pix_reset_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n_in),
    .data_in  (1'b1),
    .data_out (pix_released)
  );

  sce_sync_bit u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n_in),
    .data_in  (1'b1),
    .data_out (apb_released)
  );

  // Test mode hands the reset pins straight to the flops
  assign pix_rst_n_out = test_mode ? pix_rst_n_in : pix_released;
  assign apb_rst_n_out = test_mode ? apb_rst_n_in : apb_released;

endmodule
