// ---------------------------------------------------------------------------
// sce_centroid.sv : radix-2 centroid dividers and flux saturation
// ---------------------------------------------------------------------------
module sce_centroid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        load_in,
  input  logic [35:0] sum_i_in,
  input  logic [46:0] sum_ix_in,
  input  logic [46:0] sum_iy_in,
  input  logic [1:0]  lane_in,
  input  logic        urgent_in,
  output logic        idle_out,

  output logic        done_out,
  output logic [63:0] star_out,
  output logic        urgent_out,
  input  logic        take_in
);

  import sce_pkg::*;

  localparam int QUOTIENT_BITS = COORD_BITS;
  localparam int STEP_BITS     = $clog2(QUOTIENT_BITS + 1);

  // =========================================================================
  // Control
  // =========================================================================
  logic                 busy;
  logic [STEP_BITS-1:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      done_out <= 1'b0;
      step     <= '0;
    end else begin
      if (load_in) begin
        busy <= 1'b1;
        step <= STEP_BITS'(QUOTIENT_BITS - 1);
      end else if (busy) begin
        step <= step - 1'b1;
        if (step == '0) begin
          busy     <= 1'b0;
          done_out <= 1'b1;
        end
      end
      if (take_in) begin
        done_out <= 1'b0;
      end
    end
  end

  assign idle_out = ~busy & ~done_out;

  // =========================================================================
  // Dividers
  // =========================================================================
  // Non-restoring division: a negative partial remainder is kept and the
  // divisor is added back in the next step. The adder's direction comes from
  // a register, so no multiplexer follows the adder. The signs give the same
  // quotient bits as restoring division. The dividend is the sum shifted left
  // by the fraction bits, and its upper part starts as the remainder because
  // the quotient fits in 22 bits.
  //
  // Every partial remainder lies in [-I, I) with I below 2^36, so 37 bits
  // hold it. The doubled remainder needs 38, but the step's result fits 37
  // again, so the adder works modulo 2^37.
  logic        divide_clk;
  logic [35:0] divisor;
  logic [36:0] remainder_x;
  logic [36:0] remainder_y;
  logic [21:0] quotient_x;
  logic [21:0] quotient_y;
  logic        saturated;
  logic [19:0] flux;
  logic [1:0]  lane;
  logic        urgent;

  logic [36:0] shifted_x;
  logic [36:0] shifted_y;
  logic [36:0] next_x;
  logic [36:0] next_y;

  assign shifted_x = {remainder_x[35:0], quotient_x[21]};
  assign shifted_y = {remainder_y[35:0], quotient_y[21]};
  assign next_x    = remainder_x[36] ? shifted_x + {1'b0, divisor} : shifted_x - {1'b0, divisor};
  assign next_y    = remainder_y[36] ? shifted_y + {1'b0, divisor} : shifted_y - {1'b0, divisor};

  sce_clock_gate u_gate (
    .clk       (clk),
    .enable_in (load_in | busy),
    .test_mode (test_mode),
    .clk_out   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (load_in) begin
      divisor     <= sum_i_in;
      remainder_x <= 37'(sum_ix_in[46:12]);
      remainder_y <= 37'(sum_iy_in[46:12]);
      quotient_x  <= {sum_ix_in[11:0], 10'd0};
      quotient_y  <= {sum_iy_in[11:0], 10'd0};
      saturated   <= |sum_i_in[35:FLUX_BITS];
      lane        <= lane_in;
      urgent      <= urgent_in;
    end else begin
      remainder_x <= next_x;
      remainder_y <= next_y;
      quotient_x  <= {quotient_x[20:0], ~next_x[36]};
      quotient_y  <= {quotient_y[20:0], ~next_y[36]};
    end
  end

  // The divisor is held with the result, so the flux saturates from it
  assign flux       = divisor[19:0] | {20{saturated}};
  assign star_out   = {flux, quotient_y, quotient_x[21:20] | lane, quotient_x[19:0]};
  assign urgent_out = urgent;

endmodule
