// ---------------------------------------------------------------------------
// sce_labeller.sv : 8-connected run labelling against the previous line
// ---------------------------------------------------------------------------
module sce_labeller #(
  parameter int LIVE_LABELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Pixel stream
  input  logic        px_valid_in,
  input  logic        px_fg_in,
  input  logic [11:0] px_weight_in,
  input  logic [9:0]  px_col_in,
  input  logic [11:0] px_line_in,
  input  logic        px_first_in,
  input  logic        px_last_in,
  input  logic        frame_start_in,
  input  logic        frame_end_in,

  // Label memory (previous line, two labels per word)
  output logic        lram_rd_en_out,
  output logic [8:0]  lram_rd_addr_out,
  input  logic [15:0] lram_rd_data_in,
  output logic        lram_wr_en_out,
  output logic [8:0]  lram_wr_addr_out,
  output logic [15:0] lram_wr_data_out,

  // Run accumulation control
  output logic        acc_add_out,
  output logic        acc_restart_out,
  output logic        acc_flush_out,
  output logic [11:0] acc_weight_out,
  output logic [21:0] acc_product_out,
  output logic [11:0] acc_line_out,

  // Class events
  output logic        merge_valid_out,
  output logic [7:0]  merge_keep_out,
  output logic [7:0]  merge_lose_out,

  // Line and frame events
  output logic        line_done_out,
  output logic [11:0] line_number_out,
  output logic        line_left_fg_out,
  output logic        line_right_fg_out,
  output logic [7:0]  line_left_label_out,
  output logic [7:0]  line_right_label_out,
  output logic        frame_start_out,
  output logic        frame_done_out,
  output logic        frame_parity_out,
  output logic        edge_valid_out,
  output logic        edge_left_fg_out,
  output logic        edge_right_fg_out,

  // Table lookups
  output logic [7:0]  acc_root_out,
  input  logic [7:0]  update_label_in,
  output logic        update_has_sums_out,
  input  logic        key_busy_in,
  input  logic [7:0]  key_label_in,
  output logic [7:0]  key_root_out,
  input  logic [7:0]  scan_label_in,
  output logic        scan_closing_out,
  output logic        scan_has_sums_out,
  output logic        any_closing_out,
  output logic        folds_pending_out,

  // Table commands
  input  logic        sums_written_in,
  input  logic [7:0]  sums_label_in,
  input  logic        free_in,
  input  logic [7:0]  free_label_in,
  input  logic        snap_release_in,
  input  logic        keys_idle_in,
  input  logic        flush_mark_in,
  input  logic        flush_parity_in,

  // Fold of a member into its root
  output logic        fold_req_out,
  output logic [7:0]  fold_member_out,
  output logic [7:0]  fold_root_out,
  output logic        fold_member_has_sums_out,
  output logic        fold_root_has_sums_out,
  input  logic        fold_ack_in,

  output logic        overflow_out
);

  localparam int          N    = LIVE_LABELS;
  localparam logic [7:0]  NONE = 8'hFF;

  // ---------------------------------------------------------------------------
  // Label tables
  // ---------------------------------------------------------------------------
  logic [$clog2(N)-1:0] root [N];
  logic [N-1:0] frame_of;
  logic [N-1:0] is_root;
  logic [N-1:0] touched;
  logic [N-1:0] several;
  logic [N-1:0] single_prev;
  logic [N-1:0] has_sums;
  logic [N-1:0] needs_fold;

  // Closing state of each root as a two-bit code: 00 open, 01 closed early
  // and waiting for the seam keys, 10 closed at the line end and waiting for
  // the neighbour bits of that line, 11 closing
  logic [N-1:0] close_high;
  logic [N-1:0] close_low;
  logic [N-1:0] closing;
  logic [N-1:0] snap;
  logic [N-1:0] early;

  // Use state of each label as a two-bit code: 11 in use, 10 withheld for
  // two more line ends, 01 for one more, 00 free. A line end counts the
  // withheld codes down.
  logic [N-1:0] use_high;
  logic [N-1:0] use_low;
  logic [N-1:0] free_vec;
  logic         pick_valid;
  logic [7:0]   pick_label;

  // Label events, one-hot
  logic [N-1:0] lose_hot;
  logic [N-1:0] keep_hot;
  logic [N-1:0] alloc_hot;
  logic [N-1:0] label_hot;
  logic [N-1:0] passed_hot;
  logic [N-1:0] written_hot;
  logic [N-1:0] free_hot;
  logic [N-1:0] fold_hot;

  function automatic logic valid_label(input logic [7:0] label);
    return label < 8'(N);
  endfunction

  function automatic logic [$clog2(N)-1:0] lidx(input logic [7:0] label);
    return (label < 8'(N)) ? $clog2(N)'(label) : '0;
  endfunction

  function automatic logic [7:0] root_of(input logic [7:0] label);
    return valid_label(label) ? 8'(root[lidx(label)]) : NONE;
  endfunction

  function automatic logic bit_of(input logic [N-1:0] flags, input logic [7:0] label);
    return valid_label(label) ? flags[label[$clog2(N)-1:0]] : 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 0: input registers and label memory read
  // ---------------------------------------------------------------------------
  logic        frame_open;
  logic        frame_parity;
  logic        v0, fg0, first0, last0, fs0, fe0;
  logic [11:0] w0;
  logic [9:0]  col0;
  logic [11:0] line0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v0     <= 1'b0;
      fg0    <= 1'b0;
      first0 <= 1'b0;
      last0  <= 1'b0;
      fs0    <= 1'b0;
      fe0    <= 1'b0;
      w0     <= '0;
      col0   <= '0;
      line0  <= '0;
    end else begin
      v0     <= px_valid_in & (frame_open | frame_start_in);
      fg0    <= px_fg_in;
      first0 <= px_first_in;
      last0  <= px_last_in;
      fs0    <= frame_start_in & px_valid_in;
      fe0    <= frame_end_in;
      w0     <= px_weight_in;
      col0   <= px_col_in;
      line0  <= px_line_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_end_in) begin
      frame_open <= 1'b0;
    end else if (frame_start_in & px_valid_in) begin
      frame_open <= 1'b1;
    end
  end

  // Column 1023 reads word 0 of its own line, the first label the next line needs
  assign lram_rd_en_out   = v0 & ((line0 != 12'd0) | (col0 == 10'd1023));
  assign lram_rd_addr_out = (col0 == 10'd1023) ? 9'd0 : 9'((col0 + 10'd1) >> 1);

  // ---------------------------------------------------------------------------
  // Stage 1: label memory read
  // ---------------------------------------------------------------------------
  logic        v1, fg1, first1, last1, fs1, fe1;
  logic [11:0] w1;
  logic [9:0]  col1;
  logic [11:0] line1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1       <= 1'b0;
      fg1      <= 1'b0;
      first1   <= 1'b0;
      last1    <= 1'b0;
      fs1      <= 1'b0;
      fe1      <= 1'b0;
      w1       <= '0;
      col1     <= '0;
      line1    <= '0;
    end else begin
      v1       <= v0;
      fg1      <= fg0;
      first1   <= first0;
      last1    <= last0;
      fs1      <= fs0;
      fe1      <= fe0;
      w1       <= w0;
      col1     <= col0;
      line1    <= line0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: neighbour labels resolved to roots
  // ---------------------------------------------------------------------------
  logic        v2, fg2, first2, last2, fs2, fe2;
  logic [11:0] w2;
  logic [9:0]  col2;
  logic [11:0] line2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2       <= 1'b0;
      fg2      <= 1'b0;
      first2   <= 1'b0;
      last2    <= 1'b0;
      fs2      <= 1'b0;
      fe2      <= 1'b0;
      w2       <= '0;
      col2     <= '0;
      line2    <= '0;
    end else begin
      v2       <= v1;
      fg2      <= fg1;
      first2   <= first1;
      last2    <= last1;
      fs2      <= fs1;
      fe2      <= fe1;
      w2       <= w1;
      col2     <= col1;
      line2    <= line1;
    end
  end

  // Merge decided in stage 3 this cycle
  logic       merge_now;
  logic [7:0] merge_keep;
  logic [7:0] merge_lose;

  function automatic logic [7:0] subst(input logic [7:0] label, input logic active,
                                       input logic [7:0] lose, input logic [7:0] keep);
    return (active && label == lose) ? keep : label;
  endfunction

  logic [7:0] raw_lookup;
  logic [7:0] root_lookup;
  logic [7:0] root_right;
  logic [7:0] next_middle;

  assign raw_lookup  = (col2 == 10'd1023) ? lram_rd_data_in[7:0] :
                       (line2 == 12'd0)   ? NONE :
                       (col2[0] ? lram_rd_data_in[7:0] : lram_rd_data_in[15:8]);
  assign root_lookup = root_of(raw_lookup);
  assign root_right  = (col2 == 10'd1023) ? NONE : root_lookup;

  // ---------------------------------------------------------------------------
  // Stage 3: label decision, merge and allocation
  // ---------------------------------------------------------------------------
  logic        v3, fg3, first3, last3, fs3, fe3;
  logic [11:0] w3;
  logic [9:0]  col3;
  logic [11:0] line3;
  logic [21:0] product3;
  logic [7:0]  win_left, win_middle, win_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3       <= 1'b0;
      fg3      <= 1'b0;
      first3   <= 1'b0;
      last3    <= 1'b0;
      fs3      <= 1'b0;
      fe3      <= 1'b0;
      w3       <= '0;
      col3     <= '0;
      line3    <= '0;
      product3 <= '0;
    end else begin
      v3       <= v2;
      fg3      <= fg2;
      first3   <= first2;
      last3    <= last2;
      fs3      <= fs2;
      fe3      <= fe2;
      w3       <= w2;
      col3     <= col2;
      line3    <= line2;
      product3 <= w2 * col2;
    end
  end

  // Window shifts with every pixel and follows every merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_left   <= NONE;
      win_middle <= NONE;
      win_right  <= NONE;
    end else if (v2 && first2) begin
      win_left   <= NONE;
      win_middle <= (line2 == 12'd0) ? NONE : subst(next_middle, merge_now, merge_lose, merge_keep);
      win_right  <= subst(root_right, merge_now, merge_lose, merge_keep);
    end else if (v2) begin
      win_left   <= subst(win_middle, merge_now, merge_lose, merge_keep);
      win_middle <= subst(win_right, merge_now, merge_lose, merge_keep);
      win_right  <= subst(root_right, merge_now, merge_lose, merge_keep);
    end else begin
      win_left   <= subst(win_left, merge_now, merge_lose, merge_keep);
      win_middle <= subst(win_middle, merge_now, merge_lose, merge_keep);
      win_right  <= subst(win_right, merge_now, merge_lose, merge_keep);
    end
  end

  // Root of the previous line's column 0, found at that line's column 1023
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_middle <= NONE;
    end else if (v2 && col2 == 10'd1023) begin
      next_middle <= subst(root_lookup, merge_now, merge_lose, merge_keep);
    end else begin
      next_middle <= subst(next_middle, merge_now, merge_lose, merge_keep);
    end
  end

  logic       in_run;
  logic [7:0] run_label;
  logic       acc_valid;
  logic [7:0] acc_root;

  logic       pixel_fg;
  logic       run_start;
  logic [7:0] candidate;
  logic [7:0] other;
  logic       alloc_now;
  logic       alloc_fail;
  logic [7:0] label3;

  assign pixel_fg  = v3 & fg3;
  assign run_start = pixel_fg & (~in_run | first3);

  always_comb begin
    candidate  = NONE;
    other      = NONE;
    alloc_now  = 1'b0;
    alloc_fail = 1'b0;
    merge_now  = 1'b0;
    merge_keep = NONE;
    merge_lose = NONE;
    label3     = NONE;
    if (run_start) begin
      if (win_left != NONE) begin
        candidate = win_left;
      end else if (win_middle != NONE) begin
        candidate = win_middle;
      end else begin
        candidate = win_right;
      end
      if (win_left != NONE && win_middle == NONE && win_right != NONE && win_right != win_left) begin
        other = win_right;
      end
      if (candidate == NONE) begin
        alloc_now  = pick_valid;
        alloc_fail = ~pick_valid;
        label3     = pick_valid ? pick_label : NONE;
      end else begin
        label3 = candidate;
        if (other != NONE) begin
          merge_now  = 1'b1;
          merge_keep = candidate;
          merge_lose = other;
        end
      end
    end else if (pixel_fg) begin
      label3 = run_label;
      if (run_label != NONE && win_right != NONE && win_right != run_label) begin
        merge_now  = 1'b1;
        merge_keep = run_label;
        merge_lose = win_right;
      end
    end
  end

  // Run state and accumulation control
  logic continue_acc;
  assign continue_acc = acc_valid & (acc_root == label3);

  assign acc_add_out     = pixel_fg & (label3 != NONE);
  assign acc_restart_out = run_start & (label3 != NONE) & ~continue_acc;
  assign acc_weight_out  = w3;
  assign acc_product_out = product3;
  assign acc_line_out    = line3;

  logic line_end3;
  logic frame_end3;
  assign line_end3  = v3 & last3;
  assign frame_end3 = fe3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run    <= 1'b0;
      run_label <= NONE;
      acc_valid <= 1'b0;
      acc_root  <= NONE;
    end else begin
      if (v3) begin
        in_run    <= fg3 & ~last3;
        run_label <= label3;
      end else if (frame_end3) begin
        in_run    <= 1'b0;
      end

      if (acc_restart_out) begin
        acc_valid <= 1'b1;
        acc_root  <= label3;
      end else begin
        acc_root  <= subst(acc_root, merge_now, merge_lose, merge_keep);
      end
      if (acc_flush_out) begin
        acc_valid <= 1'b0;
      end
    end
  end

  // Line end and frame end push the held sums one cycle later
  logic       line_end4;
  logic       frame_end4;
  logic       rotate;
  logic [1:0] release_count;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end4  <= 1'b0;
      frame_end4 <= 1'b0;
    end else begin
      line_end4  <= line_end3;
      frame_end4 <= frame_end3;
    end
  end
  assign acc_flush_out = (line_end4 | frame_end4) & acc_valid;

  // ---------------------------------------------------------------------------
  // Label memory write, two labels per word
  // ---------------------------------------------------------------------------
  logic [7:0] even_label;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_label       <= NONE;
      lram_wr_en_out   <= 1'b0;
      lram_wr_addr_out <= '0;
      lram_wr_data_out <= '0;
    end else begin
      lram_wr_en_out <= 1'b0;
      if (v3 && !col3[0]) begin
        even_label <= label3;
      end
      if (v3 && col3[0]) begin
        lram_wr_en_out   <= 1'b1;
        lram_wr_addr_out <= col3[9:1];
        lram_wr_data_out <= {label3, even_label};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge columns and line events
  // ---------------------------------------------------------------------------
  logic       left_fg;
  logic [7:0] left_label;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_fg              <= 1'b0;
      left_label           <= NONE;
      line_done_out        <= 1'b0;
      line_number_out      <= '0;
      line_left_fg_out     <= 1'b0;
      line_right_fg_out    <= 1'b0;
      line_left_label_out  <= NONE;
      line_right_label_out <= NONE;
      edge_valid_out       <= 1'b0;
      edge_left_fg_out     <= 1'b0;
      edge_right_fg_out    <= 1'b0;
      frame_start_out      <= 1'b0;
      frame_done_out       <= 1'b0;
    end else begin
      line_done_out     <= 1'b0;
      frame_start_out   <= v3 & fs3;
      frame_done_out    <= frame_end3;

      // Both edge bits high without valid mark the frame end to the top.
      // It follows the last line's bits, because the frame end trails the
      // last pixel through the threshold stage.
      edge_valid_out    <= 1'b0;
      edge_left_fg_out  <= frame_end3;
      edge_right_fg_out <= frame_end3;

      if (v3 && first3) begin
        left_fg    <= fg3;
        left_label <= label3;
      end
      if (line_end3) begin
        line_done_out        <= 1'b1;
        line_number_out      <= line3;
        line_left_fg_out     <= left_fg;
        line_right_fg_out    <= fg3;
        line_left_label_out  <= left_fg ? left_label : NONE;
        line_right_label_out <= fg3 ? label3 : NONE;
        edge_valid_out       <= 1'b1;
        edge_left_fg_out     <= left_fg;
        edge_right_fg_out    <= fg3;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity <= 1'b1;
    end else if (v3 && fs3) begin
      frame_parity <= ~frame_parity;
    end
  end
  assign frame_parity_out = frame_parity;

  // The first pixel of a frame allocates with the new parity
  logic parity_now;
  assign parity_now = (v3 & fs3) ? ~frame_parity : frame_parity;

  // ---------------------------------------------------------------------------
  // Free labels
  // ---------------------------------------------------------------------------
  // The search gives the lowest free label: the lowest of each group of
  // eight, then the lowest group
  localparam int GROUPS = (N + 7) / 8;

  logic [GROUPS*8-1:0] free_padded;
  logic [GROUPS-1:0]   group_any;
  logic [GROUPS*3-1:0] group_first;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    casez (bits)
      8'b???????1: return 3'd0;
      8'b??????10: return 3'd1;
      8'b?????100: return 3'd2;
      8'b????1000: return 3'd3;
      8'b???10000: return 3'd4;
      8'b??100000: return 3'd5;
      8'b?1000000: return 3'd6;
      default:     return 3'd7;
    endcase
  endfunction

  // A label in use is a root until it loses a merge
  assign free_vec    = ~use_high & ~use_low;
  assign is_root     = use_high & use_low & ~needs_fold;
  assign free_padded = (GROUPS*8)'(free_vec);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]          = |free_padded[g*8 +: 8];
      group_first[g*3 +: 3] = lowest(free_padded[g*8 +: 8]);
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_label = NONE;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_valid = 1'b1;
        pick_label = 8'(g * 8) + {5'd0, group_first[g*3 +: 3]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Folds
  // ---------------------------------------------------------------------------
  // Every label that loses a merge is folded into its root, so a class is a
  // single label with sums when it closes. A group of eight is searched per
  // cycle.
  logic [$clog2(GROUPS+1)-1:0] fold_group;
  logic [7:0]                  group_bits;
  logic                        fold_found;
  logic [7:0]                  fold_member;
  logic [7:0]                  fold_root;
  logic                        fold_member_sums;
  logic                        fold_root_sums;
  logic                        fold_commit;
  logic                        fold_withhold;

  always_comb begin
    group_bits = '0;
    for (int b = 0; b < 8; b++) begin
      if (int'(fold_group) * 8 + b < N) begin
        group_bits[b] = needs_fold[int'(fold_group) * 8 + b];
      end
    end
    fold_found  = 1'b0;
    fold_member = NONE;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        fold_found  = 1'b1;
        fold_member = 8'(int'(fold_group) * 8 + b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_group <= '0;
    end else if (!fold_found) begin
      fold_group <= (int'(fold_group) == GROUPS - 1) ? '0 : fold_group + 1'b1;
    end
  end

  // The fold shares the root lookup with the line-end key step. The member
  // and its root are registered before the fold is requested, and the root
  // follows any merge meanwhile.
  logic       cand_valid;
  logic [7:0] cand_member;
  logic [7:0] cand_root;
  logic       cand_load;

  assign fold_root = root_of(key_busy_in ? key_label_in : fold_member);
  assign cand_load = ~cand_valid & fold_found & ~key_busy_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_member <= NONE;
      cand_root   <= NONE;
    end else if (cand_load) begin
      cand_valid  <= 1'b1;
      cand_member <= fold_member;
      cand_root   <= subst(fold_root, merge_now, merge_lose, merge_keep);
    end else begin
      if (fold_commit) begin
        cand_valid <= 1'b0;
      end
      cand_root <= subst(cand_root, merge_now, merge_lose, merge_keep);
    end
  end

  assign fold_member_sums = bit_of(has_sums, cand_member);
  assign fold_root_sums   = bit_of(has_sums, cand_root);

  // Folding waits for a cycle without a merge, which could move the root
  assign fold_req_out             = cand_valid & ~merge_now;
  assign fold_member_out          = cand_member;
  assign fold_root_out            = cand_root;
  assign fold_member_has_sums_out = fold_member_sums;
  assign fold_root_has_sums_out   = fold_root_sums;
  assign fold_commit              = fold_req_out & fold_ack_in;

  // A member of the open frame may still sit in the label memory, so it waits
  // for two line ends before it returns to the free vector. The test counts
  // only at the commit, so the member's parity is read through the fold
  // decoder.
  assign fold_withhold = frame_open & ((|(frame_of & fold_hot)) == frame_parity);

  // ---------------------------------------------------------------------------
  // Withheld labels
  // ---------------------------------------------------------------------------
  assign rotate = line_end4 | (release_count != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (frame_end4) begin
      release_count <= 2'd2;
    end else if (release_count != 0) begin
      release_count <= release_count - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Early closure
  // ---------------------------------------------------------------------------
  // A class with no pixel on this line is final once the window has passed its
  // only run of the previous line. A class with several runs on a line, or one
  // that merged, waits for the line end. A run starting in column 0 may still
  // take a key from this line's contact and also waits.
  logic       passed;
  logic [7:0] passed_class;
  logic       passed_final;
  logic       edge_run;
  logic       release_early;

  assign passed       = v3 & ~first3 & (win_left != NONE) & (win_middle == NONE);
  assign passed_class = win_left;
  // The window holds roots of the previous line's runs, and the passed class
  // cannot be closing or closed at a line end (checked below)
  logic [N-1:0] final_ok;
  assign final_ok = ~touched & single_prev;

  assign passed_final = passed && !edge_run && (|(final_ok & passed_hot)) &&
                        label3 != passed_class &&
                        !(merge_now && (merge_keep == passed_class || merge_lose == passed_class));
  assign release_early = keys_idle_in & ~line_end4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_run <= 1'b0;
    end else if (v3 && first3) begin
      edge_run <= win_middle != NONE;
    end else if (passed) begin
      edge_run <= 1'b0;
    end
  end


  // ---------------------------------------------------------------------------
  // Table updates
  // ---------------------------------------------------------------------------
  // Single-label events as one-hot vectors
  function automatic logic [N-1:0] one_hot(input logic enable, input logic [7:0] label);
    return (enable && valid_label(label)) ? (N'(1) << lidx(label)) : '0;
  endfunction

  assign lose_hot    = one_hot(merge_now, merge_lose);
  assign label_hot   = one_hot(1'b1, label3);

  // The kept label of a merge is this pixel's label. The allocated label is
  // decoded from the search, away from the pixel label's multiplexer, to keep
  // the allocation's wide fan-out off that path.
  assign keep_hot    = merge_now ? label_hot : '0;
  assign alloc_hot   = one_hot(alloc_now, pick_label);
  assign passed_hot  = one_hot(1'b1, passed_class);
  assign written_hot = one_hot(sums_written_in, sums_label_in);
  assign free_hot    = one_hot(free_in, free_label_in);
  assign fold_hot    = one_hot(fold_commit, cand_member);

  logic [N-1:0] mark_mask;
  logic [N-1:0] snap_new;
  assign mark_mask = flush_mark_in ? (is_root & ~(frame_of ^ {N{flush_parity_in}})) : '0;
  // The pixel after a line's last pixel is always the first of a line, so no
  // class is passed in the cycle of a line end
  assign snap_new  = is_root & ~touched & ~(frame_of ^ {N{frame_parity}}) & ~closing & ~early;

  assign early   = ~close_high & close_low;
  assign snap    = close_high & ~close_low;
  assign closing = close_high & close_low;

  // Sums written into a label that lost a merge meanwhile must be folded too
  logic written_member;
  assign written_member = sums_written_in & ~(|(is_root & written_hot));

  // Next state of every flag; a later term overrides an earlier one
  // Allocation clears no flag. The closing, fold, sums and run count flags
  // are clear on every free label (checked below), and single_prev of a new
  // label is not read before the line end rewrites it, because the label is
  // touched on its first line. A frame that is cut short leaves its run
  // counts behind, so the first pixel of a frame clears them.
  logic frame_first;
  assign frame_first = v3 & fs3;

  logic [N-1:0] use_high_next, use_low_next;
  logic [N-1:0] fold_next, sums_next;
  logic [N-1:0] several_next, single_next;
  logic [N-1:0] close_high_next, close_low_next, touched_next;
  logic [N-1:0] runs_several, runs_single;

  always_comb begin
    use_high_next = rotate ? (use_high & use_low) : use_high;
    use_low_next  = rotate ? use_high : use_low;
    use_high_next = (use_high_next | alloc_hot) & ~free_hot & ~(fold_withhold ? '0 : fold_hot);
    use_low_next  = (use_low_next | alloc_hot) & ~free_hot & ~fold_hot;

    fold_next    = (needs_fold | lose_hot | (written_member ? written_hot : '0)) & ~fold_hot;
    sums_next    = (has_sums | written_hot) & ~free_hot & ~fold_hot;

    // Runs per class on this line and the previous one; a merged class counts
    // as several runs and waits for the line end
    runs_several = several | (run_start ? (label_hot & touched) : '0) | keep_hot;
    runs_single  = single_prev & ~(passed ? passed_hot : '0) & ~keep_hot;
    several_next = (line_end4 | frame_first) ? '0 : runs_several;
    single_next  = line_end4 ? (touched & ~several) : runs_single;

    // Closing classes
    close_high_next = close_high;
    close_low_next  = close_low | (passed_final ? passed_hot : '0);
    if (release_early) begin
      close_high_next = close_high_next | early;
    end
    if (line_end4) begin
      close_high_next = close_high_next | snap_new;
      touched_next    = '0;
    end else begin
      touched_next    = (frame_first ? '0 : touched) | (pixel_fg ? label_hot : '0);
    end
    if (snap_release_in) begin
      close_low_next = close_low_next | snap;
    end
    close_high_next = (close_high_next | mark_mask) & ~free_hot;
    close_low_next  = (close_low_next | mark_mask) & ~free_hot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      several      <= '0;
      single_prev  <= '0;
      touched      <= '0;
      has_sums     <= '0;
      close_high   <= '0;
      close_low    <= '0;
      use_high     <= '0;
      use_low      <= '0;
      needs_fold   <= '0;
    end else begin
      several      <= several_next;
      single_prev  <= single_next;
      touched      <= touched_next;
      has_sums     <= sums_next;
      close_high   <= close_high_next;
      close_low    <= close_low_next;
      use_high     <= use_high_next;
      use_low      <= use_low_next;
      needs_fold   <= fold_next;
    end
  end

  // Root table: one-cycle merge
  // Each entry loads under its own clock gate, so no entry needs a hold
  // multiplexer. Both a merge and an allocation write the pixel's label, which
  // is taken here straight from its sources, ahead of the label decision,
  // because the value fans out to every entry: the run's label within a run,
  // the left neighbour when a run starts with a merge, and the search's pick
  // when a run starts without neighbours.
  // The frame parity of a label loads with its root. A merge joins two
  // classes of the same frame, so it rewrites the parity with its own value.
  logic [$clog2(N)-1:0] root_write;
  assign root_write = !run_start         ? lidx(run_label) :
                      (win_left != NONE) ? lidx(win_left)  : lidx(pick_label);

  // Each parity bit is a scalar of its own entry, not an element of an
  // unpacked array. The sign-off reader flattens such an array with element 0
  // at the top bit, so its register names would pair with the wrong entries.
  for (genvar entry = 0; entry < N; entry++) begin : g_root
    logic root_load;
    logic root_clk;
    logic entry_parity;

    assign root_load = (merge_now & (root[entry] == lidx(merge_lose))) | alloc_hot[entry];

    sce_clock_gate u_root_gate (
      .clk       (clk),
      .enable_in (root_load),
      .test_mode (test_mode),
      .clk_out   (root_clk)
    );

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        root[entry]  <= $clog2(N)'(entry);
        entry_parity <= 1'b0;
      end else begin
        root[entry]  <= root_write;
        entry_parity <= parity_now;
      end
    end

    assign frame_of[entry] = entry_parity;
  end

  // ---------------------------------------------------------------------------
  // Lookup ports
  // ---------------------------------------------------------------------------
  assign acc_root_out        = acc_root;
  assign update_has_sums_out = bit_of(has_sums, update_label_in);
  assign key_root_out        = fold_root;
  assign scan_closing_out    = bit_of(closing, scan_label_in);
  assign scan_has_sums_out   = bit_of(has_sums, scan_label_in);
  assign any_closing_out     = |closing;
  assign folds_pending_out   = |needs_fold;

  // ---------------------------------------------------------------------------
  // Event outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_out <= 1'b0;
      merge_keep_out  <= NONE;
      merge_lose_out  <= NONE;
      overflow_out    <= 1'b0;
    end else begin
      merge_valid_out <= merge_now;
      merge_keep_out  <= merge_keep;
      merge_lose_out  <= merge_lose;
      overflow_out    <= alloc_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame parity rule
  // ---------------------------------------------------------------------------
  // A class closes only under the record parity of the frame it opened in.
  // Otherwise a class of the next frame, gathered before the flush ends,
  // would leave with the parity of the frame still being flushed.
  // The rule is armed by the first reset, since the bench may start the
  // flops in a random state before it
  logic         rule_armed = 1'b0;
  logic [N-1:0] wrong_parity;
  assign wrong_parity = closing & (frame_of ^ {N{flush_parity_in}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_armed <= 1'b1;
    end else begin
      rule_armed <= rule_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rule_armed) begin
      assert (wrong_parity == '0)
        else $error("RECORD RULE frame parity: labels %h closing under record parity %0d",
                    wrong_parity, flush_parity_in);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation rule
  // ---------------------------------------------------------------------------
  logic [N-1:0] stale_flags;
  assign stale_flags = alloc_hot & (needs_fold | has_sums | early | closing | snap |
                                    (frame_first ? '0 : (touched | several)));

  always_ff @(posedge clk) begin
    if (rst_n && rule_armed) begin
      assert (stale_flags == '0)
        else $error("LABEL RULE allocation: labels %h allocated with flags set", stale_flags);
    end
  end

  // ---------------------------------------------------------------------------
  // Passed class rule
  // ---------------------------------------------------------------------------
  logic passed_stale;
  assign passed_stale = passed && (!bit_of(is_root, passed_class) || bit_of(closing | snap, passed_class));

  always_ff @(posedge clk) begin
    if (rst_n && rule_armed) begin
      assert (!passed_stale)
        else $error("LABEL RULE window: passed class %0d is not an open root", passed_class);
    end
  end

endmodule
