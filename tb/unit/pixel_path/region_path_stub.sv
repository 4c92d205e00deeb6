// ---------------------------------------------------------------------------
// region_path_stub.sv : stand-in region path for the pixel path bench
// ---------------------------------------------------------------------------
// verilator lint_off DECLFILENAME
module sce_region_path #(
  parameter int LIVE_LABELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        px_valid_in,
  input  logic        px_fg_in,
  input  logic [11:0] px_weight_in,
  input  logic [9:0]  px_col_in,
  input  logic [11:0] px_line_in,
  input  logic        px_first_in,
  input  logic        px_last_in,
  input  logic        frame_start_in,
  input  logic        frame_end_in,
  input  logic        frame_error_in,
  output logic        edge_valid_out,
  output logic        edge_left_fg_out,
  output logic        edge_right_fg_out,
  input  logic        edge_nbr_valid_in,
  input  logic        edge_left_nbr_in,
  input  logic        edge_right_nbr_in,
  output logic        rec_valid_out,
  output logic        rec_last_out,
  output logic [95:0] rec_data_out,
  input  logic        rec_credit_in,
  input  logic        rec_seam_credit_in,
  output logic        overflow_out,
  output logic        end_overflow_out
);

  // Loop the neighbour and credit inputs back so the bench sees the port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid_out    <= 1'b0;
      edge_left_fg_out  <= 1'b0;
      edge_right_fg_out <= 1'b0;
      rec_valid_out     <= 1'b0;
      rec_last_out      <= 1'b0;
      rec_data_out      <= '0;
      overflow_out      <= 1'b0;
    end else begin
      edge_valid_out    <= edge_nbr_valid_in;
      edge_left_fg_out  <= edge_left_nbr_in;
      edge_right_fg_out <= edge_right_nbr_in;
      rec_valid_out     <= rec_credit_in;
      rec_last_out      <= rec_seam_credit_in;
      rec_data_out      <= {95'd0, rec_credit_in};
      overflow_out      <= px_valid_in & px_fg_in & (&px_weight_in);
    end
  end

  assign end_overflow_out = 1'b0;

  logic unused;
  assign unused = ^{LIVE_LABELS, scan_en, test_mode, px_col_in, px_line_in, px_first_in, px_last_in,
                    frame_start_in, frame_end_in, frame_error_in};

endmodule
