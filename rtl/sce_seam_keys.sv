// ---------------------------------------------------------------------------
// sce_seam_keys.sv : edge contacts, seam keys and seam records
// ---------------------------------------------------------------------------
module sce_seam_keys #(
  parameter int LIVE_LABELS = 128,
  parameter int KEY_SLOTS   = 8,
  parameter int HOLDERS     = 16,
  parameter int TIMEOUT     = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Class events
  input  logic         merge_valid_in,
  input  logic [7:0]   merge_keep_in,
  input  logic [7:0]   merge_lose_in,

  // Line and frame events
  input  logic         line_done_in,
  input  logic [11:0]  line_number_in,
  input  logic         line_left_fg_in,
  input  logic         line_right_fg_in,
  input  logic [7:0]   line_left_label_in,
  input  logic [7:0]   line_right_label_in,
  input  logic         frame_start_in,
  input  logic         frame_done_in,
  input  logic         frame_parity_in,

  // Neighbour edge bits
  input  logic         edge_nbr_valid_in,
  input  logic         edge_left_nbr_in,
  input  logic         edge_right_nbr_in,

  // Labeller
  output logic         key_busy_out,
  output logic [7:0]   key_label_out,
  input  logic [7:0]   key_root_in,
  output logic         snap_release_out,
  output logic         keys_idle_out,

  // Closure
  output logic         keys_final_out,
  input  logic         flush_done_in,
  input  logic         close_req_in,
  input  logic [7:0]   close_root_in,
  input  logic         close_parity_in,
  output logic         close_ack_out,
  output logic         close_keyed_out,
  input  logic         max_req_in,
  input  logic         max_parity_in,
  output logic         max_ack_out,

  // Seam record queue
  output logic         seam_push_out,
  output logic [2:0]   seam_type_out,
  output logic         seam_parity_out,
  output logic         seam_side_out,
  output logic [13:0]  seam_key_a_out,
  output logic [13:0]  seam_key_b_out,
  input  logic         seam_space_in,
  input  logic         seam_sums_space_in,

  output logic         overflow_out,
  output logic         end_overflow_out
);

  import sce_pkg::*;

  localparam int          N    = LIVE_LABELS;
  localparam int          KW   = $clog2(KEY_SLOTS);
  localparam logic [7:0]  NONE = 8'hFF;

  // ---------------------------------------------------------------------------
  // Key tables, one per side
  // ---------------------------------------------------------------------------
  logic [1:0][KEY_SLOTS-1:0]          key_valid;
  logic [1:0][KEY_SLOTS-1:0]          key_ended;
  logic [1:0][KEY_SLOTS-1:0][11:0]    key_line;

  // Classes holding a key: one entry per class and side
  localparam int HW = $clog2(HOLDERS);

  logic [HOLDERS-1:0]          holder_valid;
  logic [HOLDERS-1:0][7:0]     holder_label;
  logic [HOLDERS-1:0]          holder_side;
  logic [HOLDERS-1:0][KW-1:0]  holder_key;

  typedef struct packed {
    logic          found;
    logic [HW-1:0] entry;
    logic [KW-1:0] key;
  } holding_t;

  function automatic holding_t holding(input logic [7:0] label, input logic side);
    holding_t result;
    result = '0;
    for (int h = HOLDERS - 1; h >= 0; h--) begin
      if (holder_valid[h] && holder_label[h] == label && holder_side[h] == side) begin
        result.found = 1'b1;
        result.entry = HW'(h);
        result.key   = holder_key[h];
      end
    end
    return result;
  endfunction

  // Contact run in progress on each side
  logic [1:0]           run_active;
  logic [1:0][KW-1:0]   run_index;

  function automatic logic valid_label(input logic [7:0] label);
    return label < 8'(N);
  endfunction


  // ---------------------------------------------------------------------------
  // Line queue and neighbour bits
  // ---------------------------------------------------------------------------
  logic [1:0]             line_valid;
  logic [1:0][11:0]       line_number;
  logic [1:0][1:0]        line_fg;
  logic [1:0][1:0][7:0]   line_label;
  logic [1:0]             line_parity;
  logic                   le_parity;
  logic                   fe_parity;
  assign le_parity = line_parity[0];

  logic [3:0][1:0]        nbr_bits;
  logic [2:0]             nbr_count;
  logic [1:0]             nbr_rd;
  logic [1:0]             nbr_wr;
  logic                   nbr_accept;
  logic                   nbr_last_left;
  logic                   nbr_mark;
  logic                   nbr_gone;
  logic                   frame_open;

  // Previous processed line
  logic [1:0]             prev_fg;
  logic [1:0]             prev_nbr;
  logic [1:0][7:0]        prev_label;

  // Frame end handling
  typedef enum logic [1:0] {FE_IDLE, FE_LINES, FE_RUNS, FE_FLUSH} fe_state_t;
  fe_state_t   fe_state;
  logic [7:0]  fe_timer;
  logic        fe_side;

  // Line-end processing
  typedef enum logic [3:0] {LE_IDLE, LE_RUN, LE_NOW_LOOK, LE_NOW_HOLD, LE_NOW, LE_PREV_LOOK,
                            LE_PREV_HOLD, LE_PREV, LE_RELEASE} le_state_t;
  le_state_t   le_state;
  logic        le_side;
  logic        le_no_key;
  logic [1:0]  le_nbr;

  logic        le_start;
  logic        le_pop;
  logic        step_ok;
  logic        force_line;
  logic        nbr_pop;

  assign force_line = line_valid[1] || nbr_gone ||
                      (fe_state == FE_LINES && fe_timer == 8'd0);
  assign le_start   = le_state == LE_IDLE && line_valid[0] && fe_state != FE_FLUSH &&
                      (nbr_count != 0 || force_line);
  assign nbr_pop    = le_start && nbr_count != 0;
  assign le_pop     = le_state == LE_RELEASE && step_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        line_valid[q]    <= 1'b0;
        line_number[q]   <= '0;
        line_fg[q]       <= '0;
        line_label[q][0] <= NONE;
        line_label[q][1] <= NONE;
        line_parity[q]   <= 1'b0;
      end
    end else begin
      if (le_pop) begin
        line_valid[0]    <= line_valid[1];
        line_number[0]   <= line_number[1];
        line_fg[0]       <= line_fg[1];
        line_label[0][0] <= line_label[1][0];
        line_label[0][1] <= line_label[1][1];
        line_parity[0]   <= line_parity[1];
        line_valid[1]    <= 1'b0;
      end
      if (line_done_in) begin
        if (le_pop ? !line_valid[1] : !line_valid[0]) begin
          line_valid[0]    <= 1'b1;
          line_number[0]   <= line_number_in;
          line_fg[0]       <= {line_right_fg_in, line_left_fg_in};
          line_label[0][0] <= line_left_label_in;
          line_label[0][1] <= line_right_label_in;
          line_parity[0]   <= frame_parity_in;
        end else begin
          line_valid[1]    <= 1'b1;
          line_number[1]   <= line_number_in;
          line_fg[1]       <= {line_right_fg_in, line_left_fg_in};
          line_label[1][0] <= line_left_label_in;
          line_label[1][1] <= line_right_label_in;
          line_parity[1]   <= frame_parity_in;
        end
      end
    end
  end

  logic nbr_overflow;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_count     <= '0;
      nbr_rd        <= '0;
      nbr_wr        <= '0;
      nbr_accept    <= 1'b0;
      nbr_last_left <= 1'b0;
      nbr_gone      <= 1'b0;
      frame_open    <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        nbr_bits[q] <= '0;
      end
    end else begin
      if (frame_start_in) begin
        frame_open <= 1'b1;
      end else if (frame_done_in) begin
        frame_open <= 1'b0;
      end

      // A frame end that runs into its timeout can finish after the next frame
      // has started. Acceptance then stays on for the new frame, and the queue
      // is emptied because every line of the old frame has been processed.
      if (frame_start_in) begin
        nbr_accept <= 1'b1;
      end else if (keys_final_out && !frame_open) begin
        nbr_accept <= 1'b0;
      end

      // A neighbour that has gone sends no more bits for the lines of this
      // frame, so they are processed without them until the frame end
      nbr_last_left <= edge_left_nbr_in;
      if (keys_final_out) begin
        nbr_gone <= 1'b0;
      end else if (nbr_mark && nbr_accept) begin
        nbr_gone <= 1'b1;
      end

      if ((frame_start_in && fe_state == FE_IDLE) || keys_final_out) begin
        nbr_count <= '0;
        nbr_rd    <= '0;
        nbr_wr    <= '0;
      end else begin
        if (edge_nbr_valid_in && nbr_accept && nbr_count != 3'd4) begin
          nbr_bits[nbr_wr] <= {edge_right_nbr_in, edge_left_nbr_in};
          nbr_wr           <= nbr_wr + 2'd1;
        end
        if (nbr_pop) begin
          nbr_rd <= nbr_rd + 2'd1;
        end
        nbr_count <= nbr_count + {2'b00, edge_nbr_valid_in & nbr_accept & (nbr_count != 3'd4)}
                               - {2'b00, nbr_pop};
      end
    end
  end
  assign nbr_overflow = edge_nbr_valid_in & nbr_accept & (nbr_count == 3'd4);
  assign nbr_mark     = ~edge_nbr_valid_in & (edge_left_nbr_in ^ nbr_last_left);

  // ---------------------------------------------------------------------------
  // Contact of the current side
  // ---------------------------------------------------------------------------
  logic        cur_fg;
  logic        old_fg;
  logic        cur_nbr;
  logic        old_nbr;
  logic        contact;
  logic [7:0]  cur_label;
  logic [7:0]  old_label;
  logic        first_line;

  assign first_line = line_number[0] == 12'd0;
  assign cur_fg     = line_fg[0][le_side];
  assign old_fg     = first_line ? 1'b0 : prev_fg[le_side];
  assign cur_nbr    = le_nbr[le_side];
  assign old_nbr    = first_line ? 1'b0 : prev_nbr[le_side];
  assign contact    = (cur_fg & cur_nbr) | (cur_fg & old_nbr) | (old_fg & cur_nbr);
  assign cur_label  = line_label[0][le_side];
  assign old_label  = first_line ? NONE : prev_label[le_side];

  // The class root is looked up one cycle before it is used
  logic [7:0] le_root;
  assign key_label_out = (le_state == LE_PREV_LOOK) ? old_label : cur_label;
  assign key_busy_out  = le_state == LE_NOW_LOOK || le_state == LE_PREV_LOOK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      le_root <= NONE;
    end else if (key_busy_out) begin
      le_root <= key_root_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration of the tables and the seam queue
  // ---------------------------------------------------------------------------
  logic       merge_side_b;
  logic [7:0] merge_keep_b;
  logic [7:0] merge_lose_b;
  logic       merge_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_side_b <= 1'b0;
      merge_keep_b <= NONE;
      merge_lose_b <= NONE;
    end else begin
      merge_side_b <= merge_valid_in;
      merge_keep_b <= merge_keep_in;
      merge_lose_b <= merge_lose_in;
    end
  end

  // Side 0 of a merge is handled in its first cycle, side 1 in the second
  assign merge_active = merge_valid_in | merge_side_b;
  assign step_ok      = ~merge_active & seam_space_in;

  // ---------------------------------------------------------------------------
  // Shared lookups
  // ---------------------------------------------------------------------------
  // Merge, line-end step and closing class never act in the same cycle, so
  // they share two holder lookups and two key-table ports. The owner is chosen
  // from registered state.
  logic           m_side;
  logic [7:0]     m_keep;
  logic [7:0]     m_lose;
  logic [7:0]     le_class;
  logic           le_owner;
  logic           fe_owner;
  logic           close_owner;

  assign m_side      = merge_side_b;
  assign m_keep      = merge_side_b ? merge_keep_b : merge_keep_in;
  assign m_lose      = merge_side_b ? merge_lose_b : merge_lose_in;
  assign le_class    = le_root;
  assign le_owner    = !merge_active && le_state != LE_IDLE;
  assign fe_owner    = !merge_active && le_state == LE_IDLE && fe_state == FE_RUNS;
  assign close_owner = !merge_active && le_state == LE_IDLE && fe_state != FE_RUNS;

  logic [7:0] label_x;
  logic [7:0] label_y;
  logic       side_x;
  logic       side_y;
  holding_t   hold_x;
  holding_t   hold_y;
  assign label_x = merge_active ? m_keep : le_owner ? le_class : close_root_in;
  assign side_x  = merge_active ? m_side : le_owner ? le_side : 1'b0;
  assign label_y = merge_active ? m_lose : close_root_in;
  assign side_y  = merge_active ? m_side : 1'b1;
  assign hold_x  = holding(label_x, side_x);
  assign hold_y  = holding(label_y, side_y);

  // The line-end step reads its class's holder one cycle ahead
  holding_t le_hold;
  logic     le_hold_state;
  assign le_hold_state = le_state == LE_NOW_HOLD || le_state == LE_PREV_HOLD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      le_hold <= '0;
    end else if (le_hold_state && !merge_active) begin
      le_hold <= hold_x;
    end
  end

  logic           port_a_side;
  logic [KW-1:0]  port_a_index;
  logic           port_b_side;
  logic [KW-1:0]  port_b_index;
  logic [11:0]    a_line, b_line;
  logic           a_one, b_one, b_none;
  logic           a_ended, b_ended;

  always_comb begin
    port_a_side  = 1'b0;
    port_a_index = hold_x.key;
    port_b_side  = 1'b1;
    port_b_index = hold_y.key;
    if (merge_active) begin
      port_a_side = m_side;
      port_b_side = m_side;
    end else if (le_owner) begin
      port_a_side  = le_side;
      port_a_index = le_hold.key;
      port_b_side  = le_side;
      port_b_index = run_index[le_side];
    end else if (fe_owner) begin
      port_b_side  = fe_side;
      port_b_index = run_index[fe_side];
    end
  end

  assign a_line  = key_line[port_a_side][port_a_index];
  assign a_ended = key_ended[port_a_side][port_a_index];
  assign b_line  = key_line[port_b_side][port_b_index];
  assign b_ended = key_ended[port_b_side][port_b_index];

  // Key holder counts are not stored. Each port counts the valid holders that
  // name its key, which the holder updates keep exact in every cycle.
  logic [HOLDERS-1:0] a_holders;
  logic [HOLDERS-1:0] b_holders;
  always_comb begin
    for (int h = 0; h < HOLDERS; h++) begin
      a_holders[h] = holder_valid[h] && holder_side[h] == port_a_side && holder_key[h] == port_a_index;
      b_holders[h] = holder_valid[h] && holder_side[h] == port_b_side && holder_key[h] == port_b_index;
    end
  end

  function automatic logic just_one(input logic [HOLDERS-1:0] hits);
    logic seen;
    logic more;
    seen = 1'b0;
    more = 1'b0;
    for (int h = 0; h < HOLDERS; h++) begin
      more = more | (seen & hits[h]);
      seen = seen | hits[h];
    end
    return seen & ~more;
  endfunction

  assign a_one  = just_one(a_holders);
  assign b_one  = just_one(b_holders);
  assign b_none = ~|b_holders;

  // ---------------------------------------------------------------------------
  // Merge of two classes' keys
  // ---------------------------------------------------------------------------
  logic           m_same;
  logic           m_link;
  logic           m_take;
  logic           m_keep_newer;
  logic           m_last;

  assign m_same       = merge_active && hold_x.found && hold_y.found && hold_x.key == hold_y.key;
  assign m_link       = merge_active && hold_x.found && hold_y.found && hold_x.key != hold_y.key;
  assign m_take       = merge_active && !hold_x.found && hold_y.found;
  assign m_keep_newer = a_line > b_line;
  assign m_last       = m_keep_newer ? (b_one && b_ended) : (a_one && a_ended);

  // ---------------------------------------------------------------------------
  // Line-end step on one side
  // ---------------------------------------------------------------------------
  logic [KW-1:0] free_slot;
  logic          free_found;
  always_comb begin
    free_slot  = '0;
    free_found = 1'b0;
    for (int e = KEY_SLOTS - 1; e >= 0; e--) begin
      if (!key_valid[le_side][e]) begin
        free_slot  = KW'(e);
        free_found = 1'b1;
      end
    end
  end

  logic [HW-1:0] holder_free;
  logic          holder_free_found;
  always_comb begin
    holder_free       = '0;
    holder_free_found = 1'b0;
    for (int h = HOLDERS - 1; h >= 0; h--) begin
      if (!holder_valid[h]) begin
        holder_free       = HW'(h);
        holder_free_found = 1'b1;
      end
    end
  end

  logic          le_go;
  logic          le_alloc;
  logic          le_end;
  logic          le_end_last;
  logic          le_assign;
  logic          le_link;
  logic          le_link_last;
  logic          le_take;
  logic          le_no_holder;

  assign le_go          = step_ok && (le_state == LE_RUN || le_state == LE_NOW ||
                                      le_state == LE_PREV || le_state == LE_RELEASE);
  assign le_alloc       = le_go && le_state == LE_RUN && contact && !run_active[le_side];
  assign le_end         = le_go && le_state == LE_RUN && !contact && run_active[le_side];
  assign le_end_last    = le_end && b_none;
  assign le_assign      = le_go && !le_no_key && run_active[le_side] && valid_label(le_class) &&
                          ((le_state == LE_NOW  && cur_fg && (cur_nbr | old_nbr)) ||
                           (le_state == LE_PREV && old_fg && cur_nbr));
  assign le_take        = le_assign && !le_hold.found && holder_free_found;
  assign le_link        = le_assign && le_hold.found && le_hold.key != run_index[le_side];
  assign le_no_holder   = le_assign && !le_hold.found && !holder_free_found;
  assign le_link_last   = a_one && a_ended;

  // Frame end: contact runs still open end here
  logic fe_go;
  logic fe_end;
  logic fe_end_last;
  assign fe_go       = fe_owner && step_ok;
  assign fe_end      = fe_go && run_active[fe_side];
  assign fe_end_last = fe_end && b_none;

  // Closing class with keys
  logic          close_left;
  logic          close_right;
  logic          close_left_last;
  logic          close_right_last;
  logic          close_go;

  assign close_left        = hold_x.found;
  assign close_right       = hold_y.found;
  assign close_left_last   = a_one && a_ended;
  assign close_right_last  = b_one && b_ended;
  assign close_go          = close_req_in && close_owner && (close_left || close_right) && step_ok &&
                             seam_sums_space_in;
  assign close_ack_out     = close_req_in && close_owner && (!(close_left || close_right) || close_go);
  assign close_keyed_out   = close_left | close_right;

  assign max_ack_out = max_req_in && close_owner && step_ok && seam_sums_space_in && !close_go;

  // ---------------------------------------------------------------------------
  // Seam record selection
  // ---------------------------------------------------------------------------
  function automatic logic [13:0] slot(input logic last, input logic [11:0] line);
    return {1'b1, last, line};
  endfunction

  always_comb begin
    seam_push_out   = 1'b0;
    seam_type_out   = REC_LINK;
    seam_parity_out = frame_parity_in;
    seam_side_out   = 1'b0;
    seam_key_a_out  = '0;
    seam_key_b_out  = '0;
    if (m_link) begin
      seam_push_out  = 1'b1;
      seam_side_out  = m_side;
      seam_key_a_out = slot(m_last, m_keep_newer ? b_line : a_line);
      seam_key_b_out = slot(1'b0, m_keep_newer ? a_line : b_line);
    end else if (le_link) begin
      seam_push_out   = 1'b1;
      seam_parity_out = le_parity;
      seam_side_out   = le_side;
      seam_key_a_out  = slot(le_link_last, a_line);
      seam_key_b_out  = slot(1'b0, b_line);
    end else if (le_end_last) begin
      seam_push_out   = 1'b1;
      seam_type_out   = REC_KEY_END;
      seam_parity_out = le_parity;
      seam_side_out   = le_side;
      seam_key_a_out  = slot(1'b1, b_line);
    end else if (fe_end_last) begin
      seam_push_out   = 1'b1;
      seam_type_out   = REC_KEY_END;
      seam_parity_out = fe_parity;
      seam_side_out   = fe_side;
      seam_key_a_out  = slot(1'b1, b_line);
    end else if (close_go) begin
      seam_push_out   = 1'b1;
      seam_type_out   = REC_SEAM;
      seam_parity_out = close_parity_in;
      seam_key_a_out  = close_left ? slot(close_left_last, a_line) : 14'd0;
      seam_key_b_out  = close_right ? slot(close_right_last, b_line) : 14'd0;
    end else if (max_ack_out) begin
      seam_push_out   = 1'b1;
      seam_type_out   = REC_FRAME_MAX;
      seam_parity_out = max_parity_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Table updates
  // ---------------------------------------------------------------------------
  logic       clear_a;
  logic       clear_b;
  logic       end_b;

  assign clear_a      = (m_link && m_last && !m_keep_newer) || (le_link && le_link_last) ||
                        (close_go && close_left && close_left_last);
  assign clear_b      = (m_link && m_last && m_keep_newer) || le_end_last || fe_end_last ||
                        (close_go && close_right && close_right_last);
  assign end_b        = le_end || fe_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        key_valid[s]  <= '0;
        key_ended[s]  <= '0;
        run_index[s]  <= '0;
      end
      holder_valid <= '0;
      run_active   <= '0;
    end else begin
      // Key table entries
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < KEY_SLOTS; e++) begin
          if (clear_a && port_a_side == s[0] && port_a_index == KW'(e)) begin
            key_valid[s][e] <= 1'b0;
          end
          if (clear_b && port_b_side == s[0] && port_b_index == KW'(e)) begin
            key_valid[s][e] <= 1'b0;
          end
          if (end_b && port_b_side == s[0] && port_b_index == KW'(e)) begin
            key_ended[s][e] <= 1'b1;
          end
          if (le_alloc && free_found && le_side == s[0] && free_slot == KW'(e)) begin
            key_valid[s][e] <= 1'b1;
            key_ended[s][e] <= 1'b0;
          end
        end
      end

      // Contact run in progress
      if (le_alloc && free_found) begin
        run_active[le_side] <= 1'b1;
        run_index[le_side]  <= free_slot;
      end
      if (le_end) begin
        run_active[le_side] <= 1'b0;
      end
      if (fe_end) begin
        run_active[fe_side] <= 1'b0;
      end

      // Holders: the surviving class keeps one key per side
      if (m_same) begin
        holder_valid[hold_y.entry] <= 1'b0;
      end
      if (m_link) begin
        holder_valid[hold_y.entry] <= 1'b0;
      end
      if (le_take) begin
        holder_valid[holder_free] <= 1'b1;
      end
      if (close_go && close_left) begin
        holder_valid[hold_x.entry] <= 1'b0;
      end
      if (close_go && close_right) begin
        holder_valid[hold_y.entry] <= 1'b0;
      end

      // Every key is finished once the frame's flush is over
      if (flush_done_in) begin
        key_valid[0] <= '0;
        key_valid[1] <= '0;
        run_active   <= '0;
        holder_valid <= '0;
      end
    end
  end

  // Key lines, written when a contact run starts
  // Gates of the key lines and holders stay open during reset, so that they
  // clear in simulation even when the reset net starts low and never falls
  for (genvar s = 0; s < 2; s++) begin : g_key_side
    for (genvar e = 0; e < KEY_SLOTS; e++) begin : g_key_line
      logic line_clk;

      sce_clock_gate u_line_gate (
        .clk       (clk),
        .enable_in ((le_alloc & free_found & (le_side == s[0]) & (free_slot == KW'(e))) | ~rst_n),
        .test_mode (test_mode),
        .clk_out   (line_clk)
      );

      always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
          key_line[s][e] <= '0;
        end else begin
          key_line[s][e] <= line_number[0];
        end
      end
    end
  end

  // Holder labels and keys
  // A merge renames the losing class's holder on the merge side, and a
  // line-end step fills a free holder. The merge and the step never act in
  // the same cycle. A linking merge writes the kept holder's key only when
  // the losing class's key is the older one.
  logic [7:0]    name_label;
  logic          name_side;
  logic [KW-1:0] name_key;

  assign name_label = m_take ? m_keep : le_class;
  assign name_side  = m_take ? m_side : le_side;
  assign name_key   = merge_active ? hold_y.key : run_index[le_side];

  for (genvar h = 0; h < HOLDERS; h++) begin : g_holder
    logic name_clk;
    logic key_clk;

    sce_clock_gate u_name_gate (
      .clk       (clk),
      .enable_in ((m_take & (hold_y.entry == HW'(h))) | (le_take & (holder_free == HW'(h))) | ~rst_n),
      .test_mode (test_mode),
      .clk_out   (name_clk)
    );

    sce_clock_gate u_key_gate (
      .clk       (clk),
      .enable_in ((m_link & ~m_keep_newer & (hold_x.entry == HW'(h))) | (le_take & (holder_free == HW'(h))) |
                  (le_link & (le_hold.entry == HW'(h))) | ~rst_n),
      .test_mode (test_mode),
      .clk_out   (key_clk)
    );

    always_ff @(posedge name_clk or negedge rst_n) begin
      if (!rst_n) begin
        holder_label[h] <= NONE;
        holder_side[h]  <= 1'b0;
      end else begin
        holder_label[h] <= name_label;
        holder_side[h]  <= name_side;
      end
    end

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        holder_key[h] <= '0;
      end else begin
        holder_key[h] <= name_key;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line-end sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      le_state   <= LE_IDLE;
      le_side    <= 1'b0;
      le_no_key  <= 1'b0;
      le_nbr     <= '0;
      prev_fg    <= '0;
      prev_nbr   <= '0;
      prev_label[0] <= NONE;
      prev_label[1] <= NONE;
    end else begin
      case (le_state)
        LE_IDLE: begin
          if (le_start) begin
            le_state  <= LE_RUN;
            le_side   <= 1'b0;
            le_nbr    <= (nbr_count != 0) ? nbr_bits[nbr_rd] : 2'b00;
          end
        end
        LE_RUN: begin
          if (le_go) begin
            le_state  <= LE_NOW_LOOK;
            le_no_key <= le_alloc && !free_found;
          end
        end
        LE_NOW_LOOK: begin
          le_state <= LE_NOW_HOLD;
        end
        LE_NOW_HOLD: begin
          le_state <= merge_active ? LE_NOW_LOOK : LE_NOW;
        end
        LE_NOW: begin
          // A merge since the lookup may have moved the root or its holder
          if (merge_active) begin
            le_state <= LE_NOW_LOOK;
          end else if (le_go) begin
            le_state <= LE_PREV_LOOK;
          end
        end
        LE_PREV_LOOK: begin
          le_state <= LE_PREV_HOLD;
        end
        LE_PREV_HOLD: begin
          le_state <= merge_active ? LE_PREV_LOOK : LE_PREV;
        end
        LE_PREV: begin
          if (merge_active) begin
            le_state <= LE_PREV_LOOK;
          end else if (le_go) begin
            le_state <= le_side ? LE_RELEASE : LE_RUN;
            le_side  <= 1'b1;
          end
        end
        LE_RELEASE: begin
          if (le_go) begin
            le_state      <= LE_IDLE;
            le_side       <= 1'b0;
            prev_fg       <= line_fg[0];
            prev_nbr      <= le_nbr;
            prev_label[0] <= line_label[0][0];
            prev_label[1] <= line_label[0][1];
          end
        end
        default: le_state <= LE_IDLE;
      endcase
    end
  end

  assign snap_release_out = le_state == LE_RELEASE && le_go;
  assign keys_idle_out    = le_state == LE_IDLE && !line_valid[0];

  // ---------------------------------------------------------------------------
  // Frame end sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_state       <= FE_IDLE;
      fe_timer       <= '0;
      fe_side        <= 1'b0;
      fe_parity      <= 1'b0;
      keys_final_out <= 1'b0;
    end else begin
      keys_final_out <= 1'b0;
      case (fe_state)
        FE_IDLE: begin
          if (frame_done_in) begin
            fe_parity <= frame_parity_in;
            fe_state <= FE_LINES;
            fe_timer <= 8'(TIMEOUT);
          end
        end
        FE_LINES: begin
          if (fe_timer != 0 && frame_open) begin
            fe_timer <= fe_timer - 8'd1;
          end
          if (!line_valid[0] && le_state == LE_IDLE) begin
            fe_state <= FE_RUNS;
            fe_side  <= 1'b0;
          end
        end
        FE_RUNS: begin
          if (fe_go) begin
            fe_side <= 1'b1;
            if (fe_side) begin
              fe_state       <= FE_FLUSH;
              keys_final_out <= 1'b1;
            end
          end
        end
        FE_FLUSH: begin
          if (flush_done_in) begin
            fe_state <= FE_IDLE;
          end
        end
        default: fe_state <= FE_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow
  // ---------------------------------------------------------------------------
  logic ending;
  logic line_overflow;

  assign ending        = fe_state == FE_LINES || fe_state == FE_RUNS;
  assign line_overflow = (le_alloc & ~free_found) | nbr_overflow | le_no_holder |
                         (le_start & force_line & (nbr_count == 0));

  // Line-end overflow after the frame end belongs to the ending frame and
  // leaves on end_overflow_out alone. The partition's status stage decides
  // against the reported frame start whether it may still pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_out     <= 1'b0;
      end_overflow_out <= 1'b0;
    end else begin
      overflow_out     <= (m_link & ~seam_space_in) | (line_done_in & line_valid[1] & ~le_pop) |
                          (line_overflow & ~ending);
      end_overflow_out <= line_overflow & ending;
    end
  end

endmodule
