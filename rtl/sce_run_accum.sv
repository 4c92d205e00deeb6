// ---------------------------------------------------------------------------
// sce_run_accum.sv : run sums and accumulator memory sequencer
// ---------------------------------------------------------------------------
module sce_run_accum #(
  parameter int LIVE_LABELS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Run accumulation control from the labeller
  input  logic         acc_add_in,
  input  logic         acc_restart_in,
  input  logic         acc_flush_in,
  input  logic [7:0]   acc_root_in,
  input  logic [11:0]  acc_weight_in,
  input  logic [21:0]  acc_product_in,
  input  logic [11:0]  acc_line_in,

  // Queue head
  output logic [7:0]   update_label_out,
  input  logic         update_has_sums_in,
  output logic         sums_written_out,
  output logic [7:0]   sums_label_out,

  // Fold
  input  logic         fold_req_in,
  input  logic [7:0]   fold_member_in,
  input  logic [7:0]   fold_root_in,
  input  logic         fold_member_has_sums_in,
  input  logic         fold_root_has_sums_in,
  output logic         fold_ack_out,

  // Gather reads, ring writes and ring reads
  input  logic         gather_req_in,
  input  logic [7:0]   gather_label_in,
  output logic         gather_grant_out,
  output logic         gather_data_valid_out,
  input  logic         ring_wr_req_in,
  input  logic [7:0]   ring_wr_addr_in,
  input  logic [127:0] ring_wr_data_in,
  output logic         ring_wr_grant_out,
  input  logic         ring_rd_req_in,
  input  logic [7:0]   ring_rd_addr_in,
  output logic         ring_rd_grant_out,
  output logic         ring_data_valid_out,
  output logic [124:0] mem_data_out,

  // Accumulator memory, both halves on one address
  output logic         mem_en_out,
  output logic         mem_write_out,
  output logic [7:0]   mem_addr_out,
  output logic [127:0] mem_wdata_out,
  input  logic [127:0] mem_rdata_in,

  output logic         overflow_out
);

  localparam logic [7:0] NONE  = 8'hFF;
  localparam int         DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Held run sums
  // ---------------------------------------------------------------------------
  logic        acc_valid;
  logic [21:0] acc_i;
  logic [30:0] acc_ix;
  logic [11:0] acc_line;

  logic        push;
  assign push = (acc_restart_in | acc_flush_in) & acc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_line  <= '0;
    end else if (acc_restart_in) begin
      acc_valid <= 1'b1;
      acc_line  <= acc_line_in;
    end else if (acc_flush_in && !acc_add_in) begin
      acc_valid <= 1'b0;
    end
  end

  // Gates of the run sums and queue entries stay open during reset, so that
  // they clear in simulation even when the reset net starts low and never falls
  logic acc_clk;

  sce_clock_gate u_acc_gate (
    .clk       (clk),
    .enable_in (acc_restart_in | acc_add_in | ~rst_n),
    .test_mode (test_mode),
    .clk_out   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i  <= '0;
      acc_ix <= '0;
    end else if (acc_restart_in) begin
      acc_i  <= 22'(acc_weight_in);
      acc_ix <= 31'(acc_product_in);
    end else begin
      acc_i  <= acc_i + 22'(acc_weight_in);
      acc_ix <= acc_ix + 31'(acc_product_in);
    end
  end

  // ---------------------------------------------------------------------------
  // Update queue
  // ---------------------------------------------------------------------------
  logic [7:0]  queue_label [DEPTH];
  logic [21:0] queue_i     [DEPTH];
  logic [30:0] queue_ix    [DEPTH];
  logic        queue_tag   [DEPTH];
  logic [1:0]  queue_rd;
  logic [1:0]  queue_wr;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_full;

  // The head leaves the queue a cycle after its read is issued, and a push in
  // that cycle may take its entry because the head is read before the edge
  logic        queue_empty;
  assign queue_full  = queue_count == 3'(DEPTH) && !queue_pop;
  assign queue_empty = queue_count == 3'd0;

  // A gather may take the cycle in which the last entry leaves
  logic        queue_drained;
  assign queue_drained = queue_count == {2'b00, queue_pop};

  // Queued runs come from at most two lines, so an entry keeps a one-bit tag
  // into a pair of line registers instead of its line number.
  logic [11:0] tag_line [2];
  logic        tag_now;
  logic        push_tag;
  assign push_tag = (acc_line == tag_line[tag_now]) ? tag_now : ~tag_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_now     <= 1'b0;
      tag_line[0] <= '0;
      tag_line[1] <= '0;
    end else if (push && !queue_full && push_tag != tag_now) begin
      tag_now            <= push_tag;
      tag_line[push_tag] <= acc_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd     <= '0;
      queue_wr     <= '0;
      queue_count  <= '0;
      overflow_out <= 1'b0;
    end else begin
      overflow_out <= push & queue_full;
      if (push && !queue_full) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'b00, push & ~queue_full} - {2'b00, queue_pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue_entry
    logic entry_clk;

    sce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable_in ((push & ~queue_full & (queue_wr == 2'(entry))) | ~rst_n),
      .test_mode (test_mode),
      .clk_out   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_label[entry] <= NONE;
        queue_i[entry]     <= '0;
        queue_ix[entry]    <= '0;
        queue_tag[entry]   <= 1'b0;
      end else begin
        queue_label[entry] <= acc_root_in;
        queue_i[entry]     <= acc_i;
        queue_ix[entry]    <= acc_ix;
        queue_tag[entry]   <= push_tag;
      end
    end
  end

  assign update_label_out = queue_label[queue_rd];

  // ---------------------------------------------------------------------------
  // Read-modify-write pipeline
  // ---------------------------------------------------------------------------
  logic        p1_valid, p2_valid, p3_valid;
  logic [7:0]  p1_addr, p2_addr, p3_addr;
  logic        p1_sums;
  logic [27:0] p1_low;
  logic [33:0] p2_i;
  logic [42:0] p2_ix;
  logic [44:0] p2_iy;
  logic [33:0] run_iy;
  logic [121:0] p3_data;
  logic         fold_add;
  logic         add_keep;

  // Fold sequence
  logic [2:0]   fold_step;
  logic [7:0]   fold_root;
  logic         fold_root_sums;

  // Requests and grants
  logic issue_update;
  logic issue_fold;
  logic write_due;
  logic fold_busy;
  logic pipe_empty;
  logic update_hazard;
  logic gather_hazard;

  assign fold_busy     = fold_step != 3'd0;
  assign write_due     = p3_valid;
  assign pipe_empty    = ~p1_valid & ~p2_valid & ~p3_valid;
  assign update_hazard = (p1_valid && p1_addr == update_label_out) || (p2_valid && p2_addr == update_label_out);
  assign gather_hazard = (p1_valid && p1_addr == gather_label_in) || (p2_valid && p2_addr == gather_label_in);

  // An update issues at most every other cycle, so one multiplier of half
  // the line width forms the low product in the issue cycle and the high
  // product from the same queue head a cycle later
  assign issue_update      = !write_due && !fold_busy && !queue_empty && !update_hazard && !p1_valid;
  // Fold only takes an idle memory, so no other grant depends on it
  assign fold_ack_out      = fold_req_in && !write_due && !fold_busy && queue_empty && pipe_empty &&
                             !gather_req_in && !ring_wr_req_in && !ring_rd_req_in;
  assign issue_fold        = fold_ack_out && fold_member_has_sums_in;
  assign gather_grant_out  = gather_req_in && !write_due && !fold_busy && queue_drained &&
                             !gather_hazard;
  assign ring_wr_grant_out = ring_wr_req_in && !write_due && !fold_busy && !issue_update &&
                             !gather_grant_out;
  assign ring_rd_grant_out = ring_rd_req_in && !write_due && !fold_busy && !issue_update &&
                             !gather_grant_out && !ring_wr_req_in;

  assign queue_pop = p1_valid;

  // Run Iy in two halves of the line
  logic [11:0] head_line;
  logic [5:0]  product_line;
  logic [27:0] product;

  assign head_line    = tag_line[queue_tag[queue_rd]];
  assign product_line = p1_valid ? head_line[11:6] : head_line[5:0];
  assign product      = queue_i[queue_rd] * product_line;
  assign run_iy       = {product, 6'd0} + 34'(p1_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_addr  <= NONE;
      p1_sums  <= 1'b0;
      p1_low   <= '0;
      p2_valid <= 1'b0;
      p2_addr  <= NONE;
      p2_i     <= '0;
      p2_ix    <= '0;
      p2_iy    <= '0;
      p3_valid <= 1'b0;
      p3_addr  <= NONE;
      p3_data  <= '0;
      fold_add <= 1'b0;
      add_keep <= 1'b0;
    end else begin
      p1_valid <= issue_update;
      p1_addr  <= update_label_out;
      p1_sums  <= update_has_sums_in;
      p1_low   <= product;

      p2_valid <= p1_valid;
      p2_addr  <= p1_addr;

      // The fold shares the adder: the member sums wait in the delta registers
      if (fold_step == 3'd2) begin
        p2_i  <= mem_rdata_in[33:0];
        p2_ix <= mem_rdata_in[76:34];
        p2_iy <= mem_rdata_in[121:77];
      end else begin
        p2_i  <= 34'(queue_i[queue_rd]);
        p2_ix <= 43'(queue_ix[queue_rd]);
        p2_iy <= 45'(run_iy);
      end

      // Operand selects come straight from flops to keep the adder path short
      fold_add <= fold_step == 3'd2;
      add_keep <= (fold_step == 3'd2) ? fold_root_sums : p1_sums;
      p3_valid <= p2_valid | fold_add;
      p3_addr  <= fold_add ? fold_root : p2_addr;
      p3_data  <= add_sums(add_keep ? mem_rdata_in[121:0] : '0,
                           {p2_iy, p2_ix, p2_i});
    end
  end

  function automatic logic [121:0] add_sums(input logic [121:0] a, input logic [121:0] b);
    logic [33:0] sum_i;
    logic [42:0] sum_ix;
    logic [44:0] sum_iy;
    sum_i  = a[33:0] + b[33:0];
    sum_ix = a[76:34] + b[76:34];
    sum_iy = a[121:77] + b[121:77];
    return {sum_iy, sum_ix, sum_i};
  endfunction

  // ---------------------------------------------------------------------------
  // Fold: read member, read root, write root
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_step      <= '0;
      fold_root      <= NONE;
      fold_root_sums <= 1'b0;
    end else begin
      if (issue_fold) begin
        fold_step      <= 3'd1;
        fold_root      <= fold_root_in;
        fold_root_sums <= fold_root_has_sums_in;
      end else if (fold_busy) begin
        fold_step <= (fold_step == 3'd4) ? 3'd0 : fold_step + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------
  logic [7:0] ring_base;
  assign ring_base = 8'(LIVE_LABELS);

  always_comb begin
    mem_en_out    = 1'b0;
    mem_write_out = 1'b0;
    mem_addr_out  = '0;
    mem_wdata_out = '0;
    if (p3_valid) begin
      mem_en_out    = 1'b1;
      mem_write_out = 1'b1;
      mem_addr_out  = p3_addr;
      mem_wdata_out = {6'd0, p3_data};
    end else if (issue_fold) begin
      mem_en_out    = 1'b1;
      mem_addr_out  = fold_member_in;
    end else if (fold_step == 3'd1) begin
      mem_en_out    = 1'b1;
      mem_addr_out  = fold_root;
    end else if (issue_update) begin
      mem_en_out    = 1'b1;
      mem_addr_out  = update_label_out;
    end else if (gather_grant_out) begin
      mem_en_out    = 1'b1;
      mem_addr_out  = gather_label_in;
    end else if (ring_wr_grant_out) begin
      mem_en_out    = 1'b1;
      mem_write_out = 1'b1;
      mem_addr_out  = ring_base + ring_wr_addr_in;
      mem_wdata_out = ring_wr_data_in;
    end else if (ring_rd_grant_out) begin
      mem_en_out    = 1'b1;
      mem_addr_out  = ring_base + ring_rd_addr_in;
    end
  end

  assign sums_written_out = p3_valid;
  assign sums_label_out   = p3_addr;

  // Read data returns two cycles after the request
  logic gather_d1;
  logic ring_d1;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_d1             <= 1'b0;
      gather_data_valid_out <= 1'b0;
      ring_d1               <= 1'b0;
      ring_data_valid_out   <= 1'b0;
    end else begin
      gather_d1             <= gather_grant_out;
      gather_data_valid_out <= gather_d1;
      ring_d1               <= ring_rd_grant_out;
      ring_data_valid_out   <= ring_d1;
    end
  end
  assign mem_data_out = mem_rdata_in[124:0];

  // Spare bits above the ring flags are written as zero
  logic unused_spare;
  assign unused_spare = ^mem_rdata_in[127:125];

endmodule
