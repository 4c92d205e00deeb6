// ---------------------------------------------------------------------------
// sce_seam_merge.sv : seam key table, union slots and union completion
// ---------------------------------------------------------------------------
module sce_seam_merge #(
  parameter int UNIONS = 8,
  parameter int KEYS   = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Landing slots
  input  logic [3:0]               slot_valid_in,
  input  logic [3:0][2:0]          slot_type_in,
  input  logic [3:0][1:0]          slot_tag_in,
  input  logic [3:0]               slot_error_in,
  input  logic [3:0][33:0]         slot_sum_i_in,
  input  logic [3:0][42:0]         slot_sum_ix_in,
  input  logic [3:0][44:0]         slot_sum_iy_in,
  input  logic [3:0][3:0][13:0]    slot_keys_in,
  output logic [3:0]               slot_release_out,
  output logic [3:0]               slot_direct_out,

  // Frame being filled
  input  logic                     cur_valid_in,
  input  logic [1:0]               cur_tag_in,
  input  logic                     flush_in,

  // Completed union towards the divider
  output logic                     union_valid_out,
  output logic                     union_error_out,
  output logic                     union_empty_out,
  input  logic                     union_take_in,

  // Sum read port, shared by the dispatch and the merge engine
  input  logic                     port_read_in,
  input  logic                     port_union_in,
  input  logic [3:0]               port_slot_in,
  output logic [35:0]              port_sum_i_out,
  output logic [46:0]              port_sum_ix_out,
  output logic [46:0]              port_sum_iy_out,

  // Status
  output logic                     cur_unions_out,
  output logic                     flush_error_out,
  output logic                     overflow_out,
  output logic [1:0]               overflow_tag_out
);

  import sce_pkg::*;

  localparam int UB = $clog2(UNIONS);
  localparam int KB = $clog2(KEYS);
  localparam int OB = $clog2(KEYS + 1);

  typedef enum logic [3:0] {
    M_IDLE,
    M_CHECK,
    M_LOOK,
    M_UPDATE,
    M_MERGE,
    M_SUM,
    M_OFFSET,
    M_END
  } merge_state_t;

  // =========================================================================
  // Tables
  // =========================================================================
  logic [UNIONS-1:0]             union_used;
  logic [UNIONS-1:0][1:0]       union_tag;
  logic [UNIONS-1:0]             union_complete;
  logic [UNIONS-1:0]             union_error;
  logic [UNIONS-1:0]             union_empty;
  logic [UNIONS-1:0][OB-1:0]     union_open;
  logic [UNIONS-1:0][35:0]       union_sum_i;
  logic [UNIONS-1:0][46:0]       union_sum_ix;
  logic [UNIONS-1:0][46:0]       union_sum_iy;
  logic [35:0]                   work_sum_i;
  logic [46:0]                   work_sum_ix;
  logic [46:0]                   work_sum_iy;

  logic [KEYS-1:0]               key_used;
  logic [KEYS-1:0][1:0]          key_seam;
  logic [KEYS-1:0][1:0]         key_tag;
  logic [KEYS-1:0][11:0]         key_line;
  logic [KEYS-1:0][UB-1:0]       key_union;
  logic [KEYS-1:0]               key_done_left;
  logic [KEYS-1:0]               key_done_right;

  logic                          pick_valid;
  logic [UB-1:0]                 pick_index;
  logic [UNIONS-1:0]             pick_select;

  // =========================================================================
  // Merge engine state
  // =========================================================================
  merge_state_t        state;
  logic [1:0]          lane;
  logic [1:0]          lane_next;
  logic [3:0]          todo;
  logic [1:0]          offset_todo;
  logic                work_valid;
  logic                work_fresh;
  logic [UB-1:0]       work_union;
  logic [3:0]          engine_slot_select;
  logic [UNIONS-1:0]   engine_union_select;
  logic [UB-1:0]       merge_source;
  logic                look_hit;
  logic [KB-1:0]       look_key;
  logic [UB-1:0]       look_union;
  logic [KB:0]         free_keys;
  logic                checking;
  logic                short_if_new;
  logic                short_if_held;
  logic                opens_if_new;

  // Current record
  logic [2:0]      record_type;
  logic [1:0]      record_tag;
  logic            record_error;
  logic [3:0]      record_keys;
  logic [2:0]      record_key_count;
  logic [3:0]      next_keys;
  logic [1:0]      key_lane;

  assign record_type   = slot_type_in[lane];
  assign record_tag    = slot_tag_in[lane];
  assign record_error  = slot_error_in[lane];

  // The idle step already reads the keys of the lane that it selects
  assign key_lane = (state == M_IDLE) ? lane_next : lane;

  // A record of an unused type is handed back at once, so its lane keeps its credit
  logic known_type;

  assign known_type = (record_type == REC_SEAM) | (record_type == REC_LINK) | (record_type == REC_KEY_END);

  // The lanes of stripes 0 and 3 hold no key of the block's outer edges
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      record_keys[slot] = slot_keys_in[lane][slot][13];
      next_keys[slot]   = slot_keys_in[lane_next][slot][13];
    end
    record_key_count = 3'(record_keys[0]) + 3'(record_keys[1]) + 3'(record_keys[2]) + 3'(record_keys[3]);
  end

  // Merge candidates
  logic [3:0] eligible;
  logic       any_eligible;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = slot_valid_in[k] & ~slot_direct_out[k] & (slot_type_in[k] != REC_FRAME_MAX);
    end
    any_eligible = |eligible;
    lane_next    = lane;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(lane + 2'(step))]) begin
        lane_next = 2'(lane + 2'(step));
      end
    end
  end

  // Next key of the record, registered one cycle ahead of its lookup. It is
  // held until the end of the update step, which writes the key table from it.
  // The idle step registers the record's second key instead, for the
  // lookup of the check step.
  logic [3:0]  pick_from;
  logic [1:0]  first_slot;
  logic [1:0]  last_slot;
  logic [1:0]  slot_pick;
  logic [12:0] pick_key;
  logic        pick_right;
  logic [1:0]  pick_tag;
  logic        pick_ready;
  logic        pick_right_q;
  logic        pick_last_q;
  logic [1:0]  pick_seam_q;
  logic [11:0] pick_line_q;
  logic [1:0]  pick_tag_q;

  always_comb begin
    case (state)
      M_IDLE:  pick_from = next_keys;
      M_CHECK: pick_from = record_keys;
      default: pick_from = todo;
    endcase
    first_slot = 2'd0;
    last_slot  = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (pick_from[slot]) begin
        first_slot = 2'(slot);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (pick_from[slot]) begin
        last_slot = 2'(slot);
      end
    end
    slot_pick = (state == M_IDLE) ? last_slot : first_slot;
  end

  assign pick_key    = slot_keys_in[key_lane][slot_pick][12:0];
  assign pick_right  = ~slot_pick[1];
  assign pick_tag    = slot_tag_in[key_lane];

  // Key lookup
  logic [KEYS-1:0] key_match;
  logic            lookup_hit;
  logic [KB-1:0]   lookup_key;

  always_comb begin
    lookup_hit = 1'b0;
    lookup_key = '0;
    for (int entry = 0; entry < KEYS; entry++) begin
      key_match[entry] = key_used[entry] & (key_seam[entry] == pick_seam_q)
                       & (key_tag[entry] == pick_tag_q) & (key_line[entry] == pick_line_q);
    end
    for (int entry = KEYS - 1; entry >= 0; entry--) begin
      if (key_match[entry]) begin
        lookup_hit = 1'b1;
        lookup_key = KB'(entry);
      end
    end
  end

  // Free entries
  logic            union_free;
  logic [UB-1:0]   union_first_free;
  logic [KB-1:0]   key_first_free;

  always_comb begin
    union_free       = ~&union_used;
    union_first_free = '0;
    for (int entry = UNIONS - 1; entry >= 0; entry--) begin
      if (!union_used[entry]) begin
        union_first_free = UB'(entry);
      end
    end
    key_first_free = '0;
    for (int entry = KEYS - 1; entry >= 0; entry--) begin
      if (!key_used[entry]) begin
        key_first_free = KB'(entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_keys <= '0;
    end else begin
      free_keys <= (KB + 1)'($countones(~key_used));
    end
  end

  // =========================================================================
  // Engine sequence
  // =========================================================================
  // The steps that read sums wait while the dispatch holds the read port
  logic step;
  logic merging;
  logic summing;
  logic ending;

  assign step    = ~port_read_in;
  assign merging = (state == M_MERGE) & step;
  assign summing = (state == M_SUM) & step;
  assign ending  = (state == M_END) & step;

  logic finished;
  logic overflow;
  logic [UB-1:0] alloc_union;

  assign finished    = look_hit & pick_last_q
                     & (pick_right_q ? key_done_left[look_key] : key_done_right[look_key]);
  assign alloc_union = union_first_free;

  // Resource check. A record needs a key entry for each key that the table
  // does not hold, and a union slot only when it opens a union (no key held,
  // or a SEAM record without keys). The check step prepares both outcomes of
  // the first key's lookup, and that lookup selects one.
  logic       second_held;
  logic [2:0] keys_unheld;
  logic       first_look;
  logic       first_hit;

  assign second_held = lookup_hit & (record_key_count > 3'd1);
  assign keys_unheld = record_key_count - 3'(second_held);
  assign first_look  = (state == M_LOOK) & checking;
  assign first_hit   = pick_ready & lookup_hit;
  assign overflow    = first_hit ? short_if_held : (short_if_new | (opens_if_new & ~union_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= M_IDLE;
      lane         <= '0;
      todo         <= '0;
      offset_todo  <= '0;
      work_valid   <= 1'b0;
      work_fresh   <= 1'b0;
      work_union   <= '0;
      engine_slot_select  <= '0;
      engine_union_select <= '0;
      merge_source <= '0;
      look_hit     <= 1'b0;
      look_key     <= '0;
      look_union   <= '0;
      checking      <= 1'b0;
      short_if_new  <= 1'b0;
      short_if_held <= 1'b0;
      opens_if_new  <= 1'b0;
    end else begin
      case (state)
        M_IDLE: begin
          if (any_eligible) begin
            lane  <= lane_next;
            state <= M_CHECK;
          end
        end

        M_CHECK: begin
          todo            <= record_keys;
          todo[slot_pick] <= 1'b0;
          work_fresh      <= 1'b0;
          checking        <= 1'b1;
          short_if_new    <= free_keys < (KB + 1)'(keys_unheld);
          short_if_held   <= free_keys < (KB + 1)'(keys_unheld - 3'd1);
          opens_if_new    <= ~second_held & ((record_keys != 4'd0) | (record_type == REC_SEAM));
          state           <= known_type ? M_LOOK : M_IDLE;

          // The record joins the union of a held second key before its first
          // key is looked up, so a new first key takes no union slot.
          work_valid <= second_held;
          if (second_held) begin
            work_union <= key_union[lookup_key];
          end
        end

        M_LOOK: begin
          checking <= 1'b0;
          if (first_look && overflow) begin
            state <= M_IDLE;
          end else if (!pick_ready) begin
            engine_slot_select <= (record_type == REC_SEAM) ? 4'd1 << lane : 4'd0;
            state              <= M_SUM;
          end else begin
            look_hit   <= lookup_hit;
            look_key   <= lookup_hit ? lookup_key : key_first_free;
            look_union <= key_union[lookup_key];
            state      <= M_UPDATE;
          end
        end

        M_UPDATE: begin
          todo[slot_pick] <= 1'b0;
          state           <= M_LOOK;
          if (look_hit) begin
            if (!work_valid) begin
              work_valid <= 1'b1;
              work_union <= look_union;
            end else if (look_union != work_union) begin
              merge_source        <= look_union;
              engine_union_select <= UNIONS'(1) << look_union;
              state               <= M_MERGE;
            end
          end else if (!work_valid) begin
            work_valid <= 1'b1;
            work_fresh <= 1'b1;
            work_union <= alloc_union;
          end
        end

        M_MERGE: begin
          if (step) begin
            engine_union_select <= '0;
            state               <= M_LOOK;
          end
        end

        M_SUM: begin
          if (step) begin
            if (record_type == REC_SEAM && !work_valid) begin
              work_valid <= 1'b1;
              work_fresh <= 1'b1;
              work_union <= alloc_union;
            end
            if (record_type == REC_SEAM && lane != 2'd0) begin
              offset_todo <= lane;
              state       <= M_OFFSET;
            end else begin
              engine_slot_select  <= '0;
              engine_union_select <= (work_valid && !work_fresh) ? UNIONS'(1) << work_union : '0;
              state               <= M_END;
            end
          end
        end

        // Stripe k sums local columns: add k * 1024 * I to Ix in up to two
        // steps. The offset steps left are zero outside this state.
        M_OFFSET: begin
          if (step) begin
            if (offset_todo[0]) begin
              offset_todo[0] <= 1'b0;
            end else begin
              offset_todo[1] <= 1'b0;
            end
            if (offset_todo == 2'b01 || offset_todo == 2'b10) begin
              engine_slot_select  <= '0;
              engine_union_select <= work_fresh ? '0 : UNIONS'(1) << work_union;
              state               <= M_END;
            end
          end
        end

        default: begin
          if (step) begin
            engine_union_select <= '0;
            state               <= M_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_ready    <= 1'b0;
      pick_right_q  <= 1'b0;
      pick_last_q   <= 1'b0;
      pick_seam_q   <= '0;
      pick_line_q   <= '0;
      pick_tag_q    <= 2'd0;
    end else if ((state == M_IDLE && any_eligible) || state == M_CHECK || state == M_UPDATE) begin
      pick_ready    <= |pick_from;
      pick_right_q  <= pick_right;
      pick_last_q   <= pick_key[12];
      pick_seam_q   <= pick_right ? 2'(key_lane - 2'd1) : key_lane;
      pick_line_q   <= pick_key[11:0];
      pick_tag_q    <= pick_tag;
    end
  end

  // Slot hand-back and overflow
  logic check_overflow;

  assign check_overflow = first_look & overflow;

  // The release is seen by the lane in this cycle, so the slot is empty when the
  // engine next looks for work.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_release_out[k] = (lane == 2'(k))
                          & (ending | (check_overflow & (record_type != REC_SEAM))
                             | ((state == M_CHECK) & ~known_type));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_direct_out     <= '0;
      overflow_out        <= 1'b0;
      overflow_tag_out    <= 2'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!slot_valid_in[k]) begin
          slot_direct_out[k] <= 1'b0;
        end else if (check_overflow && lane == 2'(k) && record_type == REC_SEAM) begin
          slot_direct_out[k] <= 1'b1;
        end
      end
      overflow_out        <= check_overflow;
      overflow_tag_out    <= record_tag;
    end
  end

  // =========================================================================
  // Key table
  // =========================================================================
  logic [KEYS-1:0] key_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_used       <= '0;
      key_union      <= '0;
      key_done_left  <= '0;
      key_done_right <= '0;
    end else begin
      for (int entry = 0; entry < KEYS; entry++) begin
        if (flush_in && key_used[entry] && key_tag[entry] == cur_tag_in) begin
          key_used[entry] <= 1'b0;
        end

        if (state == M_UPDATE && look_key == KB'(entry)) begin
          if (look_hit) begin
            if (pick_last_q && pick_right_q) begin
              key_done_right[entry] <= 1'b1;
            end
            if (pick_last_q && !pick_right_q) begin
              key_done_left[entry] <= 1'b1;
            end
            if (finished) begin
              key_used[entry] <= 1'b0;
            end
          end else begin
            key_used[entry]       <= 1'b1;
            key_union[entry]      <= work_valid ? work_union : alloc_union;
            key_done_left[entry]  <= pick_last_q & ~pick_right_q;
            key_done_right[entry] <= pick_last_q & pick_right_q;
          end
        end

        if (merging && key_used[entry] && key_union[entry] == merge_source) begin
          key_union[entry] <= work_union;
        end
      end
    end
  end

  // A key's name is written once, when the key enters the table
  for (genvar entry = 0; entry < KEYS; entry++) begin : g_key
    logic        name_clk;
    logic [1:0]  seam;
    logic [1:0]  tag;
    logic [11:0] line;

    assign key_fill[entry] = (state == M_UPDATE) & ~look_hit & (look_key == KB'(entry));

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable_in (key_fill[entry]),
      .test_mode (test_mode),
      .clk_out   (name_clk)
    );

    always_ff @(posedge name_clk) begin
      seam   <= pick_seam_q;
      tag    <= record_tag;
      line   <= pick_line_q;
    end

    assign key_seam[entry]   = seam;
    assign key_tag[entry]    = tag;
    assign key_line[entry]   = line;
  end

  // =========================================================================
  // Union slots
  // =========================================================================
  logic            pick_found;
  logic [UB-1:0]   pick_next;
  logic [UNIONS-1:0] flush_hit;

  always_comb begin
    pick_found = 1'b0;
    pick_next  = '0;
    for (int entry = UNIONS - 1; entry >= 0; entry--) begin
      if (union_used[entry] && union_complete[entry] && cur_valid_in
          && union_tag[entry] == cur_tag_in) begin
        pick_found = 1'b1;
        pick_next  = UB'(entry);
      end
    end
    for (int entry = 0; entry < UNIONS; entry++) begin
      flush_hit[entry] = flush_in & union_used[entry] & ~union_complete[entry]
                       & (union_tag[entry] == cur_tag_in);
    end
  end

  // New union for a key miss or for a record without keys
  logic alloc_now;
  logic alloc_with_sums;
  logic write_back;

  assign alloc_now       = ((state == M_UPDATE) & ~look_hit & ~work_valid)
                         | alloc_with_sums;
  assign alloc_with_sums = summing & (record_type == REC_SEAM) & ~work_valid;

  // Open keys of the one union that a step changes: a finished key, a new
  // key of the work union, or the keys of a merged union
  logic          open_write;
  logic [UB-1:0] open_target;
  logic [OB-1:0] open_change;
  logic [OB-1:0] open_next;

  always_comb begin
    open_write  = merging | ((state == M_UPDATE) & ((look_hit & finished) | (~look_hit & work_valid)));
    open_target = ((state == M_UPDATE) && look_hit) ? look_union : work_union;
    if (merging) begin
      open_change = union_open[merge_source];
    end else if (look_hit) begin
      open_change = '1;
    end else begin
      open_change = OB'(1);
    end
    open_next = union_open[open_target] + open_change;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      union_used      <= '0;
      union_tag       <= '0;
      union_complete  <= '0;
      union_error     <= '0;
      union_empty     <= '0;
      union_open      <= '0;
      pick_valid      <= 1'b0;
      pick_index      <= '0;
      pick_select     <= '0;
      flush_error_out <= 1'b0;
    end else begin
      for (int entry = 0; entry < UNIONS; entry++) begin
        if (flush_hit[entry]) begin
          union_complete[entry] <= 1'b1;
          union_error[entry]    <= 1'b1;
        end

        if (alloc_now && alloc_union == UB'(entry)) begin
          union_used[entry]     <= 1'b1;
          union_tag[entry]      <= record_tag;
          union_complete[entry] <= 1'b0;
          union_error[entry]    <= record_error & alloc_with_sums;
          union_open[entry]     <= alloc_with_sums ? OB'(0) : OB'(1);
        end

        if (open_write && UB'(entry) == open_target) begin
          union_open[entry] <= open_next;
        end

        if (merging && UB'(entry) == work_union) begin
          union_error[entry] <= union_error[entry] | union_error[merge_source];
        end
        if (merging && UB'(entry) == merge_source) begin
          union_used[entry] <= 1'b0;
        end

        if (summing && work_valid && UB'(entry) == work_union && record_type == REC_SEAM) begin
          union_error[entry] <= union_error[entry] | record_error;
        end

        if (write_back && UB'(entry) == work_union) begin
          union_empty[entry] <= (work_sum_i == '0);
          if (union_open[entry] == OB'(0)) begin
            union_complete[entry] <= 1'b1;
          end
        end

        if (union_take_in && pick_valid && pick_index == UB'(entry)) begin
          union_used[entry] <= 1'b0;
        end
      end

      if (union_take_in) begin
        pick_valid <= 1'b0;
      end else if (!pick_valid && pick_found) begin
        pick_valid  <= 1'b1;
        pick_index  <= pick_next;
        pick_select <= UNIONS'(1) << pick_next;
      end

      flush_error_out <= |flush_hit;
    end
  end

  // =========================================================================
  // Sum read port
  // =========================================================================
  // The selects come from registers, and a port with no select reads zero,
  // which the end step of a new union uses in place of its stored sums.
  logic [3:0]        port_slot_select;
  logic [UNIONS-1:0] port_union_select;

  always_comb begin
    port_slot_select = port_slot_in | (engine_slot_select & {4{~port_read_in}});
    for (int entry = 0; entry < UNIONS; entry++) begin
      port_union_select[entry] = (port_union_in & pick_select[entry])
                               | (engine_union_select[entry] & ~port_read_in);
    end

    port_sum_i_out  = '0;
    port_sum_ix_out = '0;
    port_sum_iy_out = '0;
    for (int k = 0; k < 4; k++) begin
      port_sum_i_out  |= {36{port_slot_select[k]}} & 36'(slot_sum_i_in[k]);
      port_sum_ix_out |= {47{port_slot_select[k]}} & 47'(slot_sum_ix_in[k]);
      port_sum_iy_out |= {47{port_slot_select[k]}} & 47'(slot_sum_iy_in[k]);
    end
    for (int entry = 0; entry < UNIONS; entry++) begin
      port_sum_i_out  |= {36{port_union_select[entry]}} & union_sum_i[entry];
      port_sum_ix_out |= {47{port_union_select[entry]}} & union_sum_ix[entry];
      port_sum_iy_out |= {47{port_union_select[entry]}} & union_sum_iy[entry];
    end
  end

  // =========================================================================
  // Union sums
  // =========================================================================
  // A record's sums and the unions that it joins add up in the work register,
  // and the end step adds the work union's stored sums, so the table needs one
  // read port only. The work register is written back in the next cycle,
  // which the idle step of the engine always is.
  logic            work_load;
  logic            work_sums_valid;
  logic            work_clk;

  logic [35:0]     base_i;
  logic [46:0]     base_ix;
  logic [46:0]     base_iy;
  logic [35:0]     addend_i;
  logic [46:0]     addend_ix;
  logic [46:0]     addend_iy;
  logic [35:0]     next_i;
  logic [46:0]     next_ix;
  logic [46:0]     next_iy;

  assign work_load = merging | (summing & (record_type == REC_SEAM)) | ((offset_todo != 2'd0) & step)
                   | (ending & work_valid);

  always_comb begin
    if (work_sums_valid) begin
      base_i  = work_sum_i;
      base_ix = work_sum_ix;
      base_iy = work_sum_iy;
    end else begin
      base_i  = '0;
      base_ix = '0;
      base_iy = '0;
    end

    if (offset_todo != 2'd0) begin
      addend_i  = '0;
      addend_ix = offset_todo[0] ? 47'({port_sum_i_out, 10'd0}) : {port_sum_i_out, 11'd0};
      addend_iy = '0;
    end else begin
      addend_i  = port_sum_i_out;
      addend_ix = port_sum_ix_out;
      addend_iy = port_sum_iy_out;
    end

    next_i  = base_i + addend_i;
    next_ix = base_ix + addend_ix;
    next_iy = base_iy + addend_iy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_sums_valid <= 1'b0;
      write_back      <= 1'b0;
    end else begin
      if (state == M_CHECK) begin
        work_sums_valid <= 1'b0;
      end else if (work_load) begin
        work_sums_valid <= 1'b1;
      end
      write_back <= ending & work_valid;
    end
  end

  sce_clock_gate u_work_gate (
    .clk       (clk),
    .enable_in (work_load),
    .test_mode (test_mode),
    .clk_out   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_sum_i  <= next_i;
    work_sum_ix <= next_ix;
    work_sum_iy <= next_iy;
  end

  for (genvar entry = 0; entry < UNIONS; entry++) begin : g_union
    logic        load;
    logic        sum_clk;
    logic [35:0] sum_i;
    logic [46:0] sum_ix;
    logic [46:0] sum_iy;

    assign load = write_back & (work_union == UB'(entry));

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable_in (load),
      .test_mode (test_mode),
      .clk_out   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_i  <= work_sum_i;
      sum_ix <= work_sum_ix;
      sum_iy <= work_sum_iy;
    end

    assign union_sum_i[entry]  = sum_i;
    assign union_sum_ix[entry] = sum_ix;
    assign union_sum_iy[entry] = sum_iy;
  end

  // =========================================================================
  // Outputs
  // =========================================================================
  assign union_valid_out = pick_valid;
  assign union_error_out = union_error[pick_index];
  assign union_empty_out = union_empty[pick_index];

  always_comb begin
    cur_unions_out = 1'b0;
    for (int entry = 0; entry < UNIONS; entry++) begin
      if (union_used[entry] && union_tag[entry] == cur_tag_in) begin
        cur_unions_out = 1'b1;
      end
    end
  end

endmodule
