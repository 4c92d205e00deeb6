// ---------------------------------------------------------------------------
// sce_star_list.sv : star banks, brightest register and star stream
// ---------------------------------------------------------------------------
module sce_star_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        frame_start_in,

  // Divider result
  input  logic        star_valid_in,
  input  logic [63:0] star_in,
  input  logic        star_urgent_in,
  output logic        star_take_out,
  output logic        urgent_done_out,
  input  logic        divider_idle_in,

  // Frame progress
  input  logic        dispatch_idle_in,
  input  logic        ends_done_in,
  input  logic        first_clear_in,
  input  logic        frame_error_in,
  input  logic        cur_unions_in,
  input  logic        flush_error_in,
  input  logic        overflow_in,
  input  logic [1:0]  overflow_tag_in,
  output logic        cur_valid_out,
  output logic [1:0]  cur_tag_out,
  output logic        cur_lost_out,
  output logic        frame_advance_out,
  output logic        frames_full_out,

  // Star stream
  output logic [63:0] star_data_out,
  output logic        star_valid_out,
  output logic        star_last_out,
  input  logic        star_ready_in,

  // List status
  output logic        list_done_out,
  output logic [1:0]  list_tag_out,
  output logic [8:0]  list_star_count_out,
  output logic        list_error_out,
  output logic [15:0] list_drop_count_out,
  output logic        list_lost_out,
  output logic        draining_out
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILL,
    BANK_SORT,
    BANK_READY
  } bank_state_t;

  // =========================================================================
  // Heap engine and star memory
  // =========================================================================
  logic [1:0]       bank_clear;
  logic [1:0]       sort_start;
  logic [1:0]       sorting;
  logic [1:0][7:0]  heap_count;
  logic [15:0]      heap_drop;
  logic [19:0]      heap_root_flux;
  logic             heap_busy;
  logic             heap_busy_bank;
  logic             insert_valid;
  logic [63:0]      insert_data;
  logic             insert_brighter;
  logic             insert_take;
  logic             store_needed;
  logic             store_done;
  logic             bright_bank;
  logic             read_valid;
  logic [7:0]       read_index;
  logic [7:0]       read_address;
  logic             read_grant;
  logic             read_return;
  logic [63:0]      read_data;
  logic             ram_enable;
  logic             ram_write;
  logic [8:0]       ram_address;
  logic [63:0]      ram_data;
  logic [63:0]      ram_q;

  logic             cur_valid;
  logic [1:0]       cur_tag;
  logic             cur_lost;
  logic             cur_bank;
  logic             head_bank;

  sce_record_heap u_heap (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_clear_in      (bank_clear),
    .sort_start_in      (sort_start),
    .sorting_out        (sorting),
    .count_out          (heap_count),
    .drop_out           (heap_drop),
    .busy_out           (heap_busy),
    .busy_bank_out      (heap_busy_bank),
    .root_flux_out      (heap_root_flux),
    .insert_valid_in    (insert_valid),
    .insert_bank_in     (cur_bank),
    .insert_data_in     (insert_data),
    .insert_brighter_in (insert_brighter),
    .insert_take_out    (insert_take),
    .store_valid_in     (store_needed),
    .store_bank_in      (bright_bank),
    .store_done_out     (store_done),
    .read_valid_in      (read_valid),
    .read_bank_in       (head_bank),
    .read_index_in      (read_address),
    .read_grant_out     (read_grant),
    .read_return_out    (read_return),
    .read_data_out      (read_data),
    .ram_enable_out     (ram_enable),
    .ram_write_out      (ram_write),
    .ram_address_out    (ram_address),
    .ram_data_out       (ram_data),
    .ram_q_in           (ram_q)
  );

  sce_sram_1p512x64 u_star_ram (
    .clk      (clk),
    .scan_en  (scan_en),
    .en_in    (ram_enable),
    .write_in (ram_write),
    .addr_in  (ram_address),
    .data_in  (ram_data),
    .mask_in  ('1),
    .data_out (ram_q)
  );

  // =========================================================================
  // Brightest register
  // =========================================================================
  logic [63:0]      bright;
  logic [1:0]       bright_valid;
  logic [1:0]       bright_sent;
  logic [1:0]       bright_stored;
  logic             bright_clk;
  logic             bright_load;

  logic             replace;
  logic             compare_now;

  // A star that meets a valid brightest register is compared only when the
  // heap engine takes the fainter of the two in the same cycle. The divider
  // holds its result until then, so the heap needs no queue of its own.
  assign insert_valid    = star_valid_in & bright_valid[cur_bank];
  assign compare_now     = star_valid_in & (bright_valid[cur_bank] ? insert_take : ~store_needed);
  assign star_take_out   = compare_now;
  assign urgent_done_out = compare_now & star_urgent_in;

  // The brightest star stays outside the heap until it is sent
  assign replace     = bright_valid[cur_bank] & ~bright_sent[cur_bank]
                     & (star_in[63:44] > bright[63:44]);
  assign insert_data = (replace | store_needed) ? bright : star_in;

  // Both candidates meet the heap's root side by side, to keep the two flux
  // comparisons out of one series path
  assign insert_brighter = replace ? (bright[63:44] > heap_root_flux)
                                   : (star_in[63:44] > heap_root_flux);

  // One register serves the filling bank. A completed bank's unsent
  // brightest star moves to word 255 of its bank, which the heap never uses,
  // before the next frame's first star may take the register.
  assign bright_load = compare_now & (~bright_valid[cur_bank] | replace);

  sce_clock_gate u_bright_gate (
    .clk       (clk),
    .enable_in (bright_load),
    .test_mode (test_mode),
    .clk_out   (bright_clk)
  );

  always_ff @(posedge bright_clk) begin
    bright <= star_in;
  end

  // =========================================================================
  // Frame completion
  // =========================================================================
  bank_state_t [1:0] bank_state;
  bank_state_t [1:0] bank_state_next;
  logic [3:0]        error_seen;
  logic [1:0]        start_tag;
  logic [1:0]        pend_count;
  logic              complete;
  logic              list_empty;
  logic              list_finish;

  assign complete = cur_valid & ends_done_in & ~cur_unions_in & dispatch_idle_in
                  & (cur_lost | (divider_idle_in & ~(heap_busy & (heap_busy_bank == cur_bank))));

  assign list_empty = (heap_count[cur_bank] == 8'd0) & ~bright_valid[cur_bank];

  assign store_needed = ((bank_state[bright_bank] == BANK_SORT) | (bank_state[bright_bank] == BANK_READY))
                      & bright_valid[bright_bank] & ~bright_sent[bright_bank] & ~bright_stored[bright_bank];

  assign frame_advance_out = complete;

  // Bank states after completion and drain in this cycle
  always_comb begin
    bank_state_next = bank_state;
    sort_start      = '0;
    if (complete && !cur_lost) begin
      if (list_empty) begin
        bank_state_next[cur_bank] = BANK_FREE;
      end else if (heap_count[cur_bank] >= 8'd2) begin
        bank_state_next[cur_bank] = BANK_SORT;
        sort_start[cur_bank]      = 1'b1;
      end else begin
        bank_state_next[cur_bank] = BANK_READY;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_state[b] == BANK_SORT && !sorting[b] && !(heap_busy && heap_busy_bank == 1'(b))) begin
        bank_state_next[b] = BANK_READY;
      end
    end
    if (list_finish) begin
      bank_state_next[head_bank] = BANK_FREE;
    end
  end

  // =========================================================================
  // Frame sequence
  // =========================================================================
  // Frames open in start order, each as the previous one completes, and take
  // a free bank then. With no free bank the list is discarded and its records
  // are consumed unused. Up to three started frames wait behind the one being
  // filled, and the control unit keeps the partitions from taking a fifth.
  logic       open_frame;
  logic [1:0] open_tag;
  logic       head_after;
  logic       claim_bank;
  logic       claim_ok;

  always_comb begin
    open_frame = 1'b0;
    open_tag   = start_tag;
    if (complete && pend_count != 2'd0) begin
      open_frame = 1'b1;
      open_tag   = cur_tag + 2'd1;
    end else if (frame_start_in && (!cur_valid || complete)) begin
      open_frame = 1'b1;
      open_tag   = start_tag;
    end
    // The head bank holds the oldest list, so it is free only when both are
    head_after = list_finish ? ~head_bank : head_bank;
    claim_bank = (bank_state_next[head_after] == BANK_FREE) ? head_after : ~head_after;
    claim_ok   = (bank_state_next[claim_bank] == BANK_FREE);
    bank_clear = '0;
    if (open_frame && claim_ok) begin
      bank_clear[claim_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid       <= 1'b0;
      cur_tag         <= 2'd0;
      cur_lost        <= 1'b0;
      cur_bank        <= 1'b0;
      pend_count      <= 2'd0;
      start_tag       <= 2'd0;
      head_bank       <= 1'b0;
      bank_state      <= {BANK_FREE, BANK_FREE};
      bright_valid    <= '0;
      bright_bank     <= 1'b0;
      error_seen      <= '0;
      list_lost_out   <= 1'b0;
      frames_full_out <= 1'b0;
    end else begin
      bank_state <= bank_state_next;

      if (frame_start_in) begin
        start_tag <= start_tag + 2'd1;
      end

      if (complete && pend_count != 2'd0) begin
        pend_count <= pend_count - 2'd1 + 2'(frame_start_in);
      end else if (frame_start_in && cur_valid && !complete) begin
        pend_count <= pend_count + 2'd1;
      end

      if (open_frame) begin
        cur_valid <= 1'b1;
        cur_tag   <= open_tag;
        cur_lost  <= ~claim_ok;
        if (claim_ok) begin
          cur_bank                 <= claim_bank;
          bank_state[claim_bank]   <= BANK_FILL;
          bright_valid[claim_bank] <= 1'b0;
        end
      end else if (complete) begin
        cur_valid <= 1'b0;
      end

      list_lost_out <= open_frame & ~claim_ok;

      // The frame being filled and three waiting
      frames_full_out <= cur_valid & (pend_count == 2'd3);

      head_bank <= head_after;

      if (compare_now && !bright_valid[cur_bank]) begin
        bright_valid[cur_bank] <= 1'b1;
        bright_bank            <= cur_bank;
      end

      // Errors are kept per frame tag, for a frame that is still waiting
      if (frame_error_in || flush_error_in) begin
        error_seen[cur_tag] <= 1'b1;
      end
      if (overflow_in) begin
        error_seen[overflow_tag_in] <= 1'b1;
      end
      if (complete) begin
        error_seen[cur_tag] <= 1'b0;
      end
    end
  end

  // List status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_done_out       <= 1'b0;
      list_tag_out        <= '0;
      list_star_count_out <= '0;
      list_error_out      <= 1'b0;
      list_drop_count_out <= '0;
    end else begin
      list_done_out <= complete & ~cur_lost;
      if (complete && !cur_lost) begin
        list_tag_out        <= cur_tag;
        list_star_count_out <= 9'(heap_count[cur_bank]) + 9'(bright_valid[cur_bank]);
        list_drop_count_out <= heap_drop;
        list_error_out      <= error_seen[cur_tag] | frame_error_in | flush_error_in
                             | (overflow_in & (overflow_tag_in == cur_tag));
      end
    end
  end

  assign cur_valid_out  = cur_valid;
  assign cur_tag_out    = cur_tag;
  assign cur_lost_out   = cur_lost;

  // =========================================================================
  // Drain reads
  // =========================================================================
  // A read is granted only while the output and skid registers will have room
  // for its data, which is loaded as it returns from the memory's registered
  // port. A completed list whose brightest star was stored reads word 255
  // first, and its heap reads follow once that star has gone.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [1:0]  reads_out;
  logic [7:0]  returned;
  logic [2:0]  reserved;
  logic        room;
  logic        head_ready;
  logic        head_complete;
  logic        stored_read;
  logic        stored_pending;

  assign head_ready    = (bank_state[head_bank] == BANK_READY);
  assign head_complete = (bank_state[head_bank] == BANK_SORT) | head_ready;
  assign reserved      = 3'(reads_out) + 3'(star_valid_out) + 3'(skid_valid);
  assign room          = (reserved < 3'd2);
  assign stored_read   = head_complete & bright_stored[head_bank] & ~bright_sent[head_bank]
                       & ~stored_pending & room;
  assign read_valid    = stored_read
                       | (head_ready & (~bright_valid[head_bank] | bright_sent[head_bank])
                          & (read_index < heap_count[head_bank]) & room);
  assign read_address  = stored_read ? 8'hFF : read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_out      <= '0;
      read_index     <= '0;
      returned       <= '0;
      stored_pending <= 1'b0;
    end else if (list_finish) begin
      reads_out      <= '0;
      read_index     <= '0;
      returned       <= '0;
      stored_pending <= 1'b0;
    end else begin
      if (read_grant && stored_read) begin
        stored_pending <= 1'b1;
      end else if (read_grant) begin
        read_index <= read_index + 8'd1;
      end
      if (read_return && stored_pending) begin
        stored_pending <= 1'b0;
      end else if (read_return) begin
        returned <= returned + 8'd1;
      end
      reads_out <= reads_out + 2'(read_grant) - 2'(read_return);
    end
  end

  // =========================================================================
  // Star stream
  // =========================================================================
  // The output register and a skid register form the stream's last stage.
  // Only their load enables see star_ready_in. The list logic sees the skid
  // register's state, which comes from a flop, so a beat once shown stays
  // until it is taken and the stream still moves one beat per cycle.
  logic        other_held;
  logic        first_allowed;
  logic        send_first;
  logic        load;
  logic [63:0] load_data;
  logic        load_last;
  logic        advance;

  assign other_held = (heap_count[head_bank] != 8'd0) | (heap_busy & (heap_busy_bank == head_bank));

  // The register sends the brightest star of the bank being filled only.
  // A completed bank's brightest star comes from its word 255.
  assign first_allowed = (bank_state[head_bank] == BANK_FILL) & cur_valid & ~cur_lost
                       & (cur_bank == head_bank) & first_clear_in & other_held;

  assign send_first  = bright_valid[head_bank] & ~bright_sent[head_bank] & first_allowed & room;
  assign load        = send_first | read_return;
  assign load_data   = send_first ? bright : read_data;
  assign load_last   = (send_first | stored_pending) ? (head_complete & (heap_count[head_bank] == 8'd0))
                                                     : (returned == heap_count[head_bank] - 8'd1);

  // The bank is free once its last beat has left it for the output stage
  assign list_finish = load & load_last;
  assign advance     = ~star_valid_out | star_ready_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      star_valid_out <= 1'b0;
      star_last_out  <= 1'b0;
      star_data_out  <= '0;
      skid_valid     <= 1'b0;
      skid_last      <= 1'b0;
      skid_data      <= '0;
    end else begin
      if (advance) begin
        if (skid_valid) begin
          star_valid_out <= 1'b1;
          star_last_out  <= skid_last;
          star_data_out  <= skid_data;
          skid_valid     <= 1'b0;
        end else if (load) begin
          star_valid_out <= 1'b1;
          star_last_out  <= load_last;
          star_data_out  <= load_data;
        end else begin
          star_valid_out <= 1'b0;
        end
      end else if (load) begin
        skid_valid <= 1'b1;
        skid_last  <= load_last;
        skid_data  <= load_data;
      end
    end
  end

  // A list drains from its first beat until its last beat is taken
  logic list_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bright_sent   <= '0;
      bright_stored <= '0;
      list_open     <= 1'b0;
    end else begin
      if (load && (send_first || stored_pending)) begin
        bright_sent[head_bank] <= 1'b1;
      end
      if (store_done) begin
        bright_stored[bright_bank] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_clear[b]) begin
          bright_sent[b]   <= 1'b0;
          bright_stored[b] <= 1'b0;
        end
      end
      if (load && !load_last) begin
        list_open <= 1'b1;
      end else if (list_finish) begin
        list_open <= 1'b0;
      end
    end
  end

  assign draining_out = list_open | star_valid_out | skid_valid;

  // ---------------------------------------------------------------------------
  // Frame count rule
  // ---------------------------------------------------------------------------
  // The top tells four frames apart by their tags, so a start must never find
  // three frames waiting behind the one being filled. The control unit keeps
  // the partitions from taking a marker while four are held. The rule is
  // armed by the first reset, since the bench may start the flops in a random
  // state before it.
  logic rule_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_armed <= 1'b1;
    end else begin
      rule_armed <= rule_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rule_armed) begin
      assert (!(frame_start_in && cur_valid && !complete && pend_count == 2'd3))
        else $error("FRAME RULE count: a frame started with four frames held");
    end
  end

endmodule
