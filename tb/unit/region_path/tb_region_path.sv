// ---------------------------------------------------------------------------
// tb_region_path.sv : unit testbench of the partition region path
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_region_path;

  localparam int          N    = 128;
  localparam logic [7:0]  NONE = 8'hFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  always #4.35 clk = ~clk;

  logic        px_valid, px_fg, px_first, px_last;
  logic [11:0] px_weight;
  logic [9:0]  px_col;
  logic [11:0] px_line;
  logic        frame_start, frame_end, frame_error;
  logic        edge_valid, edge_left_fg, edge_right_fg;
  logic        nbr_valid, nbr_left, nbr_right;
  logic        rec_valid, rec_last;
  logic [95:0] rec_data;
  logic        credit, seam_credit;
  logic        overflow;

  sce_region_path dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .px_valid_in        (px_valid),
    .px_fg_in           (px_fg),
    .px_weight_in       (px_weight),
    .px_col_in          (px_col),
    .px_line_in         (px_line),
    .px_first_in        (px_first),
    .px_last_in         (px_last),
    .frame_start_in     (frame_start),
    .frame_end_in       (frame_end),
    .frame_error_in     (frame_error),
    .edge_valid_out     (edge_valid),
    .edge_left_fg_out   (edge_left_fg),
    .edge_right_fg_out  (edge_right_fg),
    .edge_nbr_valid_in  (nbr_valid),
    .edge_left_nbr_in   (nbr_left),
    .edge_right_nbr_in  (nbr_right),
    .rec_valid_out      (rec_valid),
    .rec_last_out       (rec_last),
    .rec_data_out       (rec_data),
    .rec_credit_in      (credit),
    .rec_seam_credit_in (seam_credit),
    .overflow_out       (overflow)
  );

  // ---------------------------------------------------------------------------
  // Log
  // ---------------------------------------------------------------------------
  int          log_fd;
  longint      cycle = 0;
  int          records = 0;
  longint      last_record = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [95:0] beat0;
  always @(posedge clk) begin
    if (rst_n && rec_valid && !rec_last) begin
      beat0 <= rec_data;
    end
    if (rst_n && rec_valid && rec_last) begin
      $fdisplay(log_fd, "REC %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                beat0[95:93], beat0[92], beat0[91], beat0[90:57], beat0[56:14], rec_data[95:51],
                beat0[13:0], rec_data[50:37], rec_data[36:23], rec_data[22:9], cycle);
      records     <= records + 1;
      last_record <= cycle;
    end
    if (rst_n && edge_valid) begin
      $fdisplay(log_fd, "EDGE %0d %0d", edge_left_fg, edge_right_fg);
    end
    if (rst_n && overflow) begin
      $fdisplay(log_fd, "OVF %0d", cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return: closure FIFO drains slowly, landing slot quickly
  // ---------------------------------------------------------------------------
  int closure_wait[$];
  int seam_wait[$];
  int credit_max;
  int credit_min;

  always @(posedge clk) begin
    if (rst_n && rec_valid && rec_last) begin
      if (beat0[95:93] == 3'd0 || beat0[95:93] == 3'd5) begin
        closure_wait.push_back(credit_min + int'($urandom_range(credit_max)));
      end else begin
        seam_wait.push_back(2 + int'($urandom_range(4)));
      end
    end
  end

  always @(negedge clk) begin
    credit      <= 1'b0;
    seam_credit <= 1'b0;
    if (closure_wait.size() > 0) begin
      if (closure_wait[0] == 0) begin
        void'(closure_wait.pop_front());
        credit <= 1'b1;
      end else begin
        closure_wait[0] = closure_wait[0] - 1;
      end
    end
    if (seam_wait.size() > 0) begin
      if (seam_wait[0] == 0) begin
        void'(seam_wait.pop_front());
        seam_credit <= 1'b1;
      end else begin
        seam_wait[0] = seam_wait[0] - 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour edge bits, sent relative to the own line end
  // ---------------------------------------------------------------------------
  longint nbr_due[$];
  logic   nbr_bits_l[$];
  logic   nbr_bits_r[$];

  always @(negedge clk) begin
    nbr_valid <= 1'b0;
    if (nbr_due.size() > 0 && nbr_due[0] <= cycle) begin
      void'(nbr_due.pop_front());
      nbr_left  <= nbr_bits_l.pop_front();
      nbr_right <= nbr_bits_r.pop_front();
      nbr_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int vec_fd;

  function automatic int next_word();
    int value;
    int count;
    count = $fscanf(vec_fd, "%d", value);
    if (count != 1) begin
      $fatal(1, "vector file ended early");
    end
    return value;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      px_valid    <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      frame_error <= 1'b0;
    end
  endtask

  int weights [1024];

  task automatic drive_line(input int y, input bit first_line, input int pixels_sent);
    int nstall;
    int stall_col [8];
    int stall_len [8];
    int nfg;
    int blank, nl, nr, delay, complete;
    int stall_index;
    blank    = next_word();
    nl       = next_word();
    nr       = next_word();
    delay    = next_word();
    complete = next_word();
    nstall   = next_word();
    for (int k = 0; k < nstall; k++) begin
      stall_col[k] = next_word();
      stall_len[k] = next_word();
    end
    nfg = next_word();
    for (int k = 0; k < 1024; k++) begin
      weights[k] = 0;
    end
    for (int k = 0; k < nfg; k++) begin
      int x;
      x = next_word();
      weights[x] = next_word();
    end
    if (!first_line) begin
      idle(blank);
    end
    stall_index = 0;
    for (int c = 0; c < pixels_sent; c++) begin
      if (stall_index < nstall && stall_col[stall_index] == c) begin
        idle(stall_len[stall_index]);
        stall_index++;
      end
      @(negedge clk);
      px_valid    <= 1'b1;
      px_fg       <= weights[c] != 0;
      px_weight   <= 12'(weights[c]);
      px_col      <= 10'(c);
      px_line     <= 12'(y);
      px_first    <= c == 0;
      px_last     <= c == 1023;
      frame_start <= first_line && c == 0;
      frame_end   <= 1'b0;
      frame_error <= 1'b0;
      if (complete != 0 && c == 1023 + (delay < 0 ? delay : 0)) begin
        nbr_due.push_back(cycle + longint'(delay < 0 ? 0 : delay));
        nbr_bits_l.push_back(nl != 0);
        nbr_bits_r.push_back(nr != 0);
      end
    end
  endtask

  string vec_name;
  string log_name;
  int    nframes;
  int    seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vec_name)) vec_name = "random.vec";
    if (!$value$plusargs("log=%s", log_name)) log_name = "random.log";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("credit=%d", credit_max)) credit_max = 60;
    if (!$value$plusargs("credit_min=%d", credit_min)) credit_min = 4;
    void'($urandom(seed));
    vec_fd = $fopen(vec_name, "r");
    log_fd = $fopen(log_name, "w");
    if (vec_fd == 0 || log_fd == 0) $fatal(1, "cannot open files");

    px_valid    = 1'b0;
    px_fg       = 1'b0;
    px_first    = 1'b0;
    px_last     = 1'b0;
    px_weight   = '0;
    px_col      = '0;
    px_line     = '0;
    frame_start = 1'b0;
    frame_end   = 1'b0;
    frame_error = 1'b0;
    nbr_valid   = 1'b0;
    nbr_left    = 1'b0;
    nbr_right   = 1'b0;
    credit      = 1'b0;
    seam_credit = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    nframes = next_word();
    for (int f = 0; f < nframes; f++) begin
      int lines, gap, abort_line, abort_col;
      lines      = next_word();
      gap        = next_word();
      abort_line = next_word();
      abort_col  = next_word();
      idle(gap);
      for (int y = 0; y < lines; y++) begin
        drive_line(y, y == 0, (y == abort_line) ? abort_col : 1024);
      end
      @(negedge clk);
      px_valid    <= 1'b0;
      frame_end   <= 1'b1;
      frame_error <= abort_line >= 0;
      $fdisplay(log_fd, "FRAME %0d %0d", f, cycle);
    end
    idle(1);

    // Drain
    idle(20000);
    while (cycle - last_record < 20000) begin
      idle(100);
    end
    check_labels();
    $fdisplay(log_fd, "DONE %0d", cycle);
    $fclose(log_fd);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Every label is free once the run is over
  // ---------------------------------------------------------------------------
  task automatic check_labels();
    $fdisplay(log_fd, "LABELS free %0d alive %0d pend %0d %0d", $countones(dut.u_labeller.free_vec),
              $countones(dut.u_labeller.is_root | dut.u_labeller.needs_fold), $countones(dut.u_labeller.use_high & ~dut.u_labeller.use_low),
              $countones(~dut.u_labeller.use_high & dut.u_labeller.use_low) + $countones(dut.u_labeller.needs_fold));
  endtask

  // ---------------------------------------------------------------------------
  // Activity counters
  // ---------------------------------------------------------------------------
  int merges = 0;
  int allocs = 0;
  int folds = 0;
  int fold_reads = 0;
  int peak_alive = 0;
  int peak_queue = 0;
  int links = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_labeller.merge_now) merges <= merges + 1;
      if (dut.u_labeller.alloc_now) allocs <= allocs + 1;
      if (dut.u_labeller.fold_commit) folds <= folds + 1;
      if (dut.u_run_accum.issue_fold) fold_reads <= fold_reads + 1;
      if ($countones(dut.u_labeller.is_root | dut.u_labeller.needs_fold) > peak_alive) peak_alive <= $countones(dut.u_labeller.is_root | dut.u_labeller.needs_fold);
      if (int'(dut.u_run_accum.queue_count) > peak_queue) peak_queue <= int'(dut.u_run_accum.queue_count);
    end
  end

  // Trace of one label
  int trace_label;
  initial if (!$value$plusargs("trace=%d", trace_label)) trace_label = -1;
  always @(posedge clk) begin
    if (trace_label >= 0 && rst_n) begin
      if (dut.u_labeller.merge_now && (dut.u_labeller.merge_lose == 8'(trace_label) || dut.u_labeller.merge_keep == 8'(trace_label)))
        $display("TRACE %0d merge keep %0d lose %0d", cycle, dut.u_labeller.merge_keep, dut.u_labeller.merge_lose);
      if (dut.u_labeller.alloc_now && dut.u_labeller.label3 == 8'(trace_label))
        $display("TRACE %0d alloc line %0d col %0d", cycle, dut.u_labeller.line3, dut.u_labeller.col3);
      if (dut.u_labeller.passed_final && dut.u_labeller.passed_class == 8'(trace_label))
        $display("TRACE %0d early line %0d col %0d", cycle, dut.u_labeller.line3, dut.u_labeller.col3);
      if (dut.u_labeller.early[trace_label] && dut.u_labeller.release_early)
        $display("TRACE %0d early release", cycle);
      if (dut.u_labeller.snap[trace_label] && dut.u_labeller.snap_release_in)
        $display("TRACE %0d snap release", cycle);
      if (dut.u_labeller.line_end4 && dut.u_labeller.snap_new[trace_label])
        $display("TRACE %0d snapshot", cycle);
      if (dut.u_labeller.flush_mark_in && dut.u_labeller.mark_mask[trace_label])
        $display("TRACE %0d flush mark", cycle);
      if ((dut.u_closure.g_state == 0 && dut.u_closure.scan_closing_in) && dut.u_closure.scan == 8'(trace_label))
        $display("TRACE %0d gather start", cycle);
      if (dut.u_closure.free_out && dut.u_closure.free_label_out == 8'(trace_label))
        $display("TRACE %0d free", cycle);
      if (dut.u_labeller.fold_commit && dut.u_labeller.fold_member == 8'(trace_label))
        $display("TRACE %0d folded into %0d", cycle, dut.u_labeller.fold_root);
      if (dut.u_labeller.alloc_now && !dut.u_labeller.free_vec[dut.u_labeller.label3])
        $display("ERROR %0d: label %0d allocated while not free", cycle, dut.u_labeller.label3);
      if (dut.u_labeller.frame_end3)
        $display("TRACE %0d frame end", cycle);
    end
  end

  // Table consistency
  always @(posedge clk) begin
    if (rst_n && dut.u_labeller.alloc_now && (dut.u_labeller.is_root[dut.u_labeller.label3] | dut.u_labeller.needs_fold[dut.u_labeller.label3])) begin
      $display("ERROR %0d: label %0d allocated while alive", cycle, dut.u_labeller.label3);
      $fdisplay(log_fd, "BADFREE %0d %0d", cycle, dut.u_labeller.label3);
    end
    if (rst_n && dut.u_closure.free_out &&
        !dut.u_labeller.is_root[dut.u_closure.free_label_out]) begin
      $display("ERROR %0d: label %0d freed while not a root", cycle, dut.u_closure.free_label_out);
      $fdisplay(log_fd, "BADFREE %0d %0d", cycle, dut.u_closure.free_label_out);
    end
    if (rst_n && (dut.u_closure.g_state == 0 && dut.u_closure.scan_closing_in) &&
        !dut.u_labeller.is_root[dut.u_closure.scan]) begin
      $display("ERROR %0d: gather of label %0d that is not a root", cycle, dut.u_closure.scan);
      $fdisplay(log_fd, "BADGATHER %0d %0d", cycle, dut.u_closure.scan);
    end
  end

  final begin
    $display("STAT merges %0d allocs %0d folds %0d fold_reads %0d peak_alive %0d peak_queue %0d records %0d",
             merges, allocs, folds, fold_reads, peak_alive, peak_queue, records);
  end

  // Watchdog
  initial begin
    #200ms;
    $fatal(1, "watchdog");
  end

endmodule
