// ---------------------------------------------------------------------------
// sce_record_order.sv : record order monitor on every partition record port
// ---------------------------------------------------------------------------
// Bound to each sce_stripe, so the top's bench watches the four record ports
// between the partitions and the top. A FRAME_END record may leave only once
// the FRAME_MAX record of its own frame has left (specification, section 6.4).
// Each frame sends one FRAME_MAX and one FRAME_END record, so the FRAME_MAX
// records sent may never be fewer than the FRAME_END records sent, counting
// the one that starts. A breach is reported with $error, which fails the run.
module sce_record_order (
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic        rec_valid_out,
  input logic        rec_last_out,
  input logic [95:0] rec_data_out
);
  localparam logic [2:0] TYPE_FRAME_MAX = 3'd4;
  localparam logic [2:0] TYPE_FRAME_END = 3'd5;

  // FRAME_MAX records sent less FRAME_END records sent since the last reset
  int maxima_ahead;
  int ends_sent;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      maxima_ahead <= 0;
      ends_sent    <= 0;
    end else if (rec_valid_out === 1'b1 && rec_last_out === 1'b0) begin
      if (rec_data_out[95:93] === TYPE_FRAME_MAX) begin
        maxima_ahead <= maxima_ahead + 1;
      end
      if (rec_data_out[95:93] === TYPE_FRAME_END) begin
        if (maxima_ahead < 1) begin
          $error("RECORD ORDER %m: FRAME_END record %0d (parity %0d) left before its frame's FRAME_MAX record",
                 ends_sent, rec_data_out[92]);
        end
        maxima_ahead <= maxima_ahead - 1;
        ends_sent    <= ends_sent + 1;
      end
    end
  end
endmodule

bind sce_stripe sce_record_order u_record_order (
  .pix_clk       (pix_clk),
  .pix_rst_n     (pix_rst_n),
  .rec_valid_out (rec_valid_out),
  .rec_last_out  (rec_last_out),
  .rec_data_out  (rec_data_out)
);
