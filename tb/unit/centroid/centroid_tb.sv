// ---------------------------------------------------------------------------
// centroid_tb.sv : divider results against exact floor division
// ---------------------------------------------------------------------------
module centroid_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        load;
  logic [35:0] sum_i;
  logic [46:0] sum_ix;
  logic [46:0] sum_iy;
  logic [1:0]  lane;
  logic        idle;
  logic        done;
  logic [63:0] star;
  logic        urgent;
  logic        take;
  int          failures = 0;
  int          checked  = 0;

  always #5 clk = ~clk;

  sce_centroid dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .load_in    (load),
    .sum_i_in   (sum_i),
    .sum_ix_in  (sum_ix),
    .sum_iy_in  (sum_iy),
    .lane_in    (lane),
    .urgent_in  (1'b0),
    .idle_out   (idle),
    .done_out   (done),
    .star_out   (star),
    .urgent_out (urgent),
    .take_in    (take)
  );

  // Random sum below limit, spread over every width up to the limit's
  function automatic logic [63:0] random_below(input logic [63:0] limit);
    logic [63:0] value;
    int          bits;
    bits  = $urandom_range(1, 64);
    value = {$urandom, $urandom};
    if (bits < 64) value = value & ((64'd1 << bits) - 1);
    return (limit == 0) ? 64'd0 : value % limit;
  endfunction

  task automatic divide(input logic [35:0] i, input logic [46:0] ix, input logic [46:0] iy,
                        input logic [1:0] lane_number);
    logic [127:0] wide_x;
    logic [127:0] wide_y;
    logic [21:0]  want_x;
    logic [21:0]  want_y;
    logic [19:0]  want_flux;

    @(negedge clk);
    load   = 1'b1;
    sum_i  = i;
    sum_ix = ix;
    sum_iy = iy;
    lane   = lane_number;
    @(negedge clk);
    load = 1'b0;
    while (!done) @(negedge clk);

    wide_x    = ({81'd0, ix} << 10) / {92'd0, i};
    wide_y    = ({81'd0, iy} << 10) / {92'd0, i};
    want_x    = wide_x[21:0] | {lane_number, 20'd0};
    want_y    = wide_y[21:0];
    want_flux = (i > 36'hFFFFF) ? 20'hFFFFF : i[19:0];
    if (star != {want_flux, want_y, want_x}) begin
      failures++;
      if (failures <= 5)
        $display("CHECK FAIL I %0d Ix %0d Iy %0d lane %0d: star %h, expected %h", i, ix, iy, lane_number,
                 star, {want_flux, want_y, want_x});
    end
    checked++;
    take = 1'b1;
    @(negedge clk);
    take = 1'b0;
  endtask

  // Sums whose quotient fits 22 bits: Ix below 4096 I, or 1024 I on a lane
  function automatic logic [63:0] reach(input logic [35:0] i, input int columns);
    logic [63:0] limit;
    limit = 64'(i) * 64'(columns);
    return (limit > 64'h8000_0000_0000) ? 64'h8000_0000_0000 : limit;
  endfunction

  task automatic divide_random(input logic [63:0] i_limit);
    logic [35:0] i;
    logic [1:0]  lane_number;
    i           = 36'(random_below(i_limit)) + 36'd1;
    lane_number = 2'($urandom_range(0, 3));
    divide(i, 47'(random_below(reach(i, (lane_number == 0) ? 4096 : 1024))),
           47'(random_below(reach(i, 4096))), lane_number);
  endtask

  initial begin
    rst_n  = 1'b0;
    load   = 1'b0;
    take   = 1'b0;
    sum_i  = '0;
    sum_ix = '0;
    sum_iy = '0;
    lane   = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Corners of the remainder range
    divide(36'hF_FFFF_FFFF, 47'h7FFF_FFFF_FFFF, 47'h7FFF_FFFF_FFFF, 2'd0);
    divide(36'hF_FFFF_FFFF, 47'd0, 47'd1, 2'd0);
    divide(36'h8_0000_0000, 47'h7FFF_FFFF_FFFF, 47'h4000_0000_0000, 2'd0);
    divide(36'd1, 47'd4095, 47'd4095, 2'd0);
    divide(36'd1, 47'd1023, 47'd0, 2'd3);
    divide(36'd4095, 47'd16769024, 47'd16773119, 2'd0);
    divide(36'h1_0000_0000, 47'h0FFF_FFFF_FFFF, 47'h0FFF_FFFF_FFFF, 2'd0);
    divide(36'hFFFFF, 47'd4096 * 36'hFFFFF - 1, 47'd12345, 2'd0);
    divide(36'h100000, 47'd100, 47'd4096 * 36'h100000 - 1, 2'd0);

    repeat (4000) divide_random(64'h10_0000_0000);
    repeat (2000) divide_random(64'd5000);

    if (failures == 0) $display("UNIT PASS centroid (%0d divisions)", checked);
    else $display("UNIT FAIL centroid (%0d of %0d divisions wrong)", failures, checked);
    $finish;
  end

endmodule
