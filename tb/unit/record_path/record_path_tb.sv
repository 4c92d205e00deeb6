// ---------------------------------------------------------------------------
// record_path_tb.sv : unit testbench for the top's record path
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module record_path_tb;

  import sce_pkg::*;

  // =========================================================================
  // Clock, reset and unit under test
  // =========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.35 clk = ~clk;

  logic [3:0]       rec_valid;
  logic [3:0]       rec_last;
  logic [3:0][95:0] rec_data;
  logic [3:0]       rec_credit;
  logic [3:0]       rec_seam_credit;
  logic             frame_start;
  logic [63:0]      star_data;
  logic             star_valid;
  logic             star_last;
  logic             star_ready;
  logic             list_done;
  logic [8:0]       list_star_count;
  logic             list_error;
  logic [15:0]      list_drop_count;
  logic             list_lost;
  logic             seam_error;
  logic             draining;

  sce_record_path dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .rec_valid_in        (rec_valid),
    .rec_last_in         (rec_last),
    .rec_data_in         (rec_data),
    .rec_credit_out      (rec_credit),
    .rec_seam_credit_out (rec_seam_credit),
    .frame_start_in      (frame_start),
    .frame_lanes_in      ({4{4'hF}}),
    .frame_forming_in    (4'b0000),
    .lane_frame_tags_in  ({4{8'b11_10_01_00}}),
    .frames_full_out     (),
    .star_data_out       (star_data),
    .star_valid_out      (star_valid),
    .star_last_out       (star_last),
    .star_ready_in       (star_ready),
    .list_done_out       (list_done),
    .list_tag_out        (),
    .list_star_count_out (list_star_count),
    .list_error_out      (list_error),
    .list_drop_count_out (list_drop_count),
    .list_lost_out       (list_lost),
    .seam_error_out      (seam_error),
    .draining_out        (draining)
  );

  // =========================================================================
  // Records
  // =========================================================================
  typedef struct {
    logic [95:0] beat0;
    logic [95:0] beat1;
    bit          closure_credit;
    int          frame;
    bit          frame_max;
    bit          ahead;
    longint      send_after;
  } record_t;

  typedef struct {
    longint unsigned sum_i;
    longint unsigned sum_ix;
    longint unsigned sum_iy;
  } sums_t;

  record_t lane_queue [4][$];

  function automatic logic [13:0] key(input bit last, input int line);
    return {1'b1, last, 12'(line)};
  endfunction

  function automatic record_t make_record(input int kind, input int frame, input bit error,
                                          input sums_t sums, input logic [13:0] left0,
                                          input logic [13:0] left1, input logic [13:0] right0,
                                          input logic [13:0] right1);
    record_t record;
    record.beat0 = {3'(kind), 1'(frame), error, sums.sum_i[33:0], sums.sum_ix[42:0], left0};
    record.beat1 = {sums.sum_iy[44:0], left1, right0, right1, 9'd0};
    record.closure_credit = (kind == REC_CLOSURE) || (kind == REC_FRAME_END);
    record.frame = frame;
    record.frame_max = (kind == REC_FRAME_MAX);
    record.ahead = 1'b0;
    record.send_after = 0;
    return record;
  endfunction

  // Sums of a part with a centroid inside the stripe
  function automatic sums_t make_sums(input longint unsigned weight, input int column, input int line);
    sums_t sums;
    sums.sum_i  = weight;
    sums.sum_ix = weight * longint'(column) + longint'($urandom_range(0, 32'(weight - 1)));
    sums.sum_iy = weight * longint'(line) + longint'($urandom_range(0, 32'(weight - 1)));
    return sums;
  endfunction

  function automatic logic [63:0] star_of(input sums_t sums);
    longint unsigned flux;
    longint unsigned x;
    longint unsigned y;
    flux = (sums.sum_i > 64'hFFFFF) ? 64'hFFFFF : sums.sum_i;
    x    = (sums.sum_ix << 10) / sums.sum_i;
    y    = (sums.sum_iy << 10) / sums.sum_i;
    return {flux[19:0], y[21:0], x[21:0]};
  endfunction

  // =========================================================================
  // Lane drivers
  // =========================================================================
  int  closure_credits [4];
  int  seam_credits [4];
  bit  beat_pending [4];
  logic [3:0] seam_beat;
  bit  frame_started [64];
  int  beat_gap = 0;
  record_t sending [4];
  longint cycle = 0;
  longint frame_max_cycle [64];
  int     fifo_at_frame_max;
  longint compare_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && dut.star_take) begin
      compare_cycles.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rec_credit[k]) begin
        closure_credits[k]++;
      end
      if (rec_seam_credit[k]) begin
        seam_credits[k]++;
      end
      if (closure_credits[k] > CLOSURE_CREDITS || seam_credits[k] > SEAM_CREDITS) begin
        $error("CHECK FAIL lane %0d credit over its start value", k);
      end
    end
  end

  // Seam-credit records marked ahead leave from their own queue in the
  // partition, so once released they pass the closures queued before them.
  function automatic int pick_record(input int k);
    if (lane_queue[k].size() == 0 || !frame_started[lane_queue[k][0].frame]) begin
      return -1;
    end
    if (seam_credits[k] > 0) begin
      foreach (lane_queue[k][i]) begin
        if (!lane_queue[k][i].closure_credit) begin
          if (lane_queue[k][i].ahead && lane_queue[k][i].send_after <= cycle
              && frame_started[lane_queue[k][i].frame]) begin
            return i;
          end
          break;
        end
      end
    end
    if (lane_queue[k][0].ahead && lane_queue[k][0].send_after > cycle) begin
      return -1;
    end
    if (lane_queue[k][0].closure_credit ? closure_credits[k] > 0 : seam_credits[k] > 0) begin
      return 0;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_last  <= '0;
      for (int k = 0; k < 4; k++) begin
        beat_pending[k]    = 1'b0;
        closure_credits[k] = CLOSURE_CREDITS;
        seam_credits[k]    = SEAM_CREDITS;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        int pick;
        rec_valid[k] <= 1'b0;
        rec_last[k]  <= 1'b0;
        if (beat_pending[k]) begin
          if (beat_gap == 0 || $urandom_range(0, beat_gap) == 0) begin
            rec_valid[k]    <= 1'b1;
            rec_last[k]     <= 1'b1;
            rec_data[k]     <= sending[k].beat1;
            seam_beat[k]    <= ~sending[k].closure_credit;
            beat_pending[k] = 1'b0;
            if (sending[k].frame_max) begin
              frame_max_cycle[sending[k].frame] = cycle;
              // Closure records held at the top: sent and not yet credited back
              fifo_at_frame_max = 4 * CLOSURE_CREDITS - closure_credits[0] - closure_credits[1]
                                - closure_credits[2] - closure_credits[3];
            end
          end
        end else begin
          pick = pick_record(k);
          if (pick >= 0) begin
            sending[k] = lane_queue[k][pick];
            lane_queue[k].delete(pick);
            if (sending[k].closure_credit) begin
              closure_credits[k]--;
            end else begin
              seam_credits[k]--;
            end
            rec_valid[k]    <= 1'b1;
            rec_last[k]     <= 1'b0;
            rec_data[k]     <= sending[k].beat0;
            beat_pending[k] = 1'b1;
          end
        end
      end
    end
  end

  // =========================================================================
  // Frame content
  // =========================================================================
  // A unit is a group of records of one lane that must keep their order.
  typedef struct {
    record_t records [$];
  } unit_t;

  typedef struct {
    sums_t           sums;
    longint unsigned flux;
  } closure_t;

  unit_t     early_units [4][$];
  closure_t  flush_closures [4][$];
  sums_t     expected_regions [$];
  logic [63:0] expected [64][$];
  bit        frame_error [64];
  int        seam_line [3];

  task automatic clear_frame();
    for (int k = 0; k < 4; k++) begin
      early_units[k].delete();
      flush_closures[k].delete();
    end
    expected_regions.delete();
    for (int s = 0; s < 3; s++) begin
      seam_line[s] = 4 + s;
    end
  endtask

  function automatic sums_t add_part(input sums_t total, input sums_t part, input int lane);
    sums_t sum;
    sum.sum_i  = total.sum_i + part.sum_i;
    sum.sum_ix = total.sum_ix + part.sum_ix + longint'(lane) * 1024 * part.sum_i;
    sum.sum_iy = total.sum_iy + part.sum_iy;
    return sum;
  endfunction

  // Closed during the frame, or left open for the frame-end flush
  task automatic add_closure(input int frame, input int lane, input sums_t sums, input bit at_flush);
    sums_t zero;
    zero = '{0, 0, 0};
    if (at_flush) begin
      flush_closures[lane].push_back('{sums, sums.sum_i});
    end else begin
      unit_t unit;
      unit.records.push_back(make_record(REC_CLOSURE, frame, 1'b0, sums, '0, '0, '0, '0));
      early_units[lane].push_back(unit);
    end
    expected_regions.push_back(add_part(zero, sums, lane));
  endtask

  // A region across lanes first..last. Style 0 is one record per part, 1 splits
  // the left part in two classes, 2 ends the right key of the first part with
  // KEY_END, 3 gives the first seam two contact runs joined by LINK.
  task automatic add_seam_region(input int frame, input int first, input int last, input int style,
                                 input longint unsigned weight);
    sums_t total;
    int    line [3];
    int    extra_line;
    total = '{0, 0, 0};
    for (int s = first; s < last; s++) begin
      line[s] = seam_line[s];
      seam_line[s] += 8;
    end
    extra_line = seam_line[first];
    seam_line[first] += 8;

    for (int lane = first; lane <= last; lane++) begin
      unit_t       unit;
      sums_t       part;
      logic [13:0] left;
      logic [13:0] right;
      part  = make_sums(weight + 64'($urandom_range(0, 200)), $urandom_range(0, 1020), $urandom_range(0, 4000));
      total = add_part(total, part, lane);
      left  = (lane > first) ? key(1'b1, line[lane-1]) : '0;
      right = (lane < last) ? key(1'b1, line[lane]) : '0;

      if (lane == first && style == 1) begin
        sums_t half;
        half = make_sums(64'($urandom_range(1, 300)), $urandom_range(0, 1020), $urandom_range(0, 4000));
        total = add_part(total, half, lane);
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, half, left, '0, key(1'b0, line[lane]), '0));
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, part, left, '0, right, '0));
      end else if (lane == first && style == 2) begin
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, part, left, '0, key(1'b0, line[lane]), '0));
        unit.records.push_back(make_record(REC_KEY_END, frame, 1'b0, '{0, 0, 0}, '0, '0, right, '0));
      end else if (lane == first && style == 3) begin
        unit.records.push_back(make_record(REC_LINK, frame, 1'b0, '{0, 0, 0}, '0, '0,
                                           key(1'b1, line[lane]), key(1'b0, extra_line)));
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, part, left, '0, key(1'b1, extra_line), '0));
      end else if (lane == first + 1 && style == 3) begin
        sums_t other;
        other = make_sums(64'($urandom_range(1, 300)), $urandom_range(0, 1020), $urandom_range(0, 4000));
        total = add_part(total, other, lane);
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, part, left, '0, right, '0));
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, other, key(1'b1, extra_line), '0, '0, '0));
      end else begin
        unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, part, left, '0, right, '0));
      end
      early_units[lane].push_back(unit);
    end
    expected_regions.push_back(total);
  endtask

  function automatic record_t retype(input record_t record, input int kind);
    record_t result;
    result = record;
    result.beat0[B0_TYPE_MSB:B0_TYPE_LSB] = 3'(kind);
    result.closure_credit = (kind == REC_CLOSURE) || (kind == REC_FRAME_END);
    result.frame_max      = (kind == REC_FRAME_MAX);
    return result;
  endfunction

  // Frame maximum register of the partition. A closing class without keys is
  // compared with it on I, and the fainter of the two is sent.
  function automatic bit hold_brighter(inout record_t held, inout bit held_valid, inout record_t record);
    record_t fainter;
    if (!held_valid) begin
      held       = record;
      held_valid = 1'b1;
      return 1'b0;
    end
    if (record.beat0[B0_SUM_I_MSB:B0_SUM_I_LSB] > held.beat0[B0_SUM_I_MSB:B0_SUM_I_LSB]) begin
      fainter = held;
      held    = record;
      record  = fainter;
    end
    return 1'b1;
  endfunction

  // Lane streams: shuffled units, frame maximum, flush closures, frame end
  task automatic emit_frame(input int frame, input bit error, input bit shuffle);
    for (int k = 0; k < 4; k++) begin
      record_t held;
      bit      held_valid;
      record_t ring [$];
      held_valid = 1'b0;
      if (shuffle) begin
        early_units[k].shuffle();
        flush_closures[k].shuffle();
      end
      foreach (early_units[k][u]) begin
        foreach (early_units[k][u].records[r]) begin
          record_t record;
          record = early_units[k][u].records[r];
          if (!record.closure_credit || hold_brighter(held, held_valid, record)) begin
            lane_queue[k].push_back(record);
          end
        end
      end
      foreach (flush_closures[k][c]) begin
        record_t record;
        record = make_record(REC_CLOSURE, frame, 1'b0, flush_closures[k][c].sums, '0, '0, '0, '0);
        if (hold_brighter(held, held_valid, record)) begin
          ring.push_back(record);
        end
      end
      if (held_valid) begin
        lane_queue[k].push_back(retype(held, REC_FRAME_MAX));
      end else begin
        lane_queue[k].push_back(make_record(REC_FRAME_MAX, frame, 1'b0, '{0, 0, 0}, '0, '0, '0, '0));
      end
      foreach (ring[c]) begin
        lane_queue[k].push_back(ring[c]);
      end
      lane_queue[k].push_back(make_record(REC_FRAME_END, frame, error && k == 2, '{0, 0, 0},
                                          '0, '0, '0, '0));
    end
    expected[frame].delete();
    foreach (expected_regions[r]) begin
      expected[frame].push_back(star_of(expected_regions[r]));
    end
    frame_error[frame]   = error;
  endtask

  // =========================================================================
  // Star stream and status
  // =========================================================================
  logic [63:0] received [$];
  logic [63:0] lists [64][$];
  int          lists_done = 0;
  int          done_count = 0;
  int          lost_count = 0;
  int          seam_errors = 0;
  int          done_stars [64];
  int          done_drops [64];
  bit          done_error [64];
  longint      first_beat_cycle [64];
  int          ready_mode = 0;
  int          failures = 0;
  bit          stall = 1'b0;

  always @(posedge clk) begin
    case (ready_mode)
      0: star_ready <= ~stall;
      default: star_ready <= ~stall & ($urandom_range(0, 3) != 0);
    endcase
  end

  // A beat once shown stays, unchanged, until it is taken
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;
  int          protocol_errors = 0;

  always @(posedge clk) begin
    if (rst_n && held_valid && (!star_valid || {star_last, star_data} != held_beat)) begin
      protocol_errors++;
      if (protocol_errors == 1) begin
        $display("CHECK FAIL star beat %h withdrawn before it was taken", held_beat);
      end
    end
    held_valid <= rst_n & star_valid & ~star_ready;
    held_beat  <= {star_last, star_data};
  end

  always @(posedge clk) begin
    if (rst_n && star_valid && received.size() == 0) begin
      if (first_beat_cycle[lists_done] < 0) begin
        first_beat_cycle[lists_done] = cycle;
      end
    end
    if (rst_n && star_valid && star_ready) begin
      received.push_back(star_data);
      if (star_last) begin
        lists[lists_done] = received;
        received.delete();
        lists_done++;
      end
    end
    if (rst_n && list_done) begin
      done_stars[done_count] = int'(list_star_count);
      done_drops[done_count] = int'(list_drop_count);
      done_error[done_count] = list_error;
      done_count++;
    end
    if (rst_n && list_lost) begin
      lost_count++;
    end
    if (rst_n && seam_error) begin
      seam_errors++;
    end
  end

  // =========================================================================
  // Engine figures, read from inside the unit
  // =========================================================================
  int     op_cycles = 0;
  bit     op_insert = 1'b0;
  int     insert_max = 0;
  int     insert_ops = 0;
  longint insert_total = 0;
  longint done_cycle = 0;
  longint ready_cycle = 0;
  longint last_cycle = 0;

  longint load_cycle = 0;
  int     load_gap_min = 1000;
  int     slot_wait [4];
  int     slot_wait_max = 0;
  longint beat_cycle [4];
  int     landing_max = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (rec_valid[k] && rec_last[k] && seam_beat[k]) begin
          beat_cycle[k] = cycle;
        end
        if (dut.slot_valid[k] && !dut.slot_direct[k] && dut.slot_type[k] != REC_FRAME_MAX) begin
          if (slot_wait[k] == 0 && cycle - beat_cycle[k] > landing_max) begin
            landing_max = int'(cycle - beat_cycle[k]);
          end
          slot_wait[k]++;
          if (slot_wait[k] > slot_wait_max) begin
            slot_wait_max = slot_wait[k];
          end
        end else begin
          slot_wait[k] = 0;
        end
      end
      if (dut.divider_load) begin
        if (load_cycle != 0 && cycle - load_cycle < load_gap_min) begin
          load_gap_min = int'(cycle - load_cycle);
        end
        load_cycle = cycle;
      end
      if (dut.u_star_list.u_heap.start_insert) begin
        op_insert = 1'b1;
        op_cycles = 1;
      end else if (dut.u_star_list.u_heap.state != 0) begin
        op_cycles++;
      end else if (op_insert) begin
        op_insert = 1'b0;
        insert_ops++;
        insert_total += op_cycles;
        if (op_cycles > insert_max) begin
          insert_max = op_cycles;
        end
      end
      if (list_done) begin
        done_cycle = cycle;
      end
      if (dut.u_star_list.bank_state[dut.u_star_list.head_bank] == 2'd3 && ready_cycle < done_cycle) begin
        ready_cycle = cycle;
      end
      if (star_valid && star_ready && star_last) begin
        last_cycle = cycle;
      end
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================
  task automatic fail(input string message);
    $display("CHECK FAIL %s", message);
    failures++;
  endtask

  // Flux order must match exactly; each star must take one unused expected
  // record of its flux, so equal-flux stars are checked as a multiset
  task automatic check_list(input int frame, input int index);
    logic [63:0] sorted [$];
    logic [63:0] unused [$];
    int          keep;
    sorted = expected[frame];
    sorted.rsort() with (item[63:44]);
    unused = sorted;
    keep = (sorted.size() > STAR_LIST_SIZE) ? STAR_LIST_SIZE : sorted.size();
    if (lists[index].size() != keep) begin
      fail($sformatf("frame %0d list has %0d stars, expected %0d", frame, lists[index].size(), keep));
      return;
    end
    for (int i = 0; i < keep; i++) begin
      logic [63:0] star;
      int          found [$];
      star = lists[index][i];
      if (star[63:44] != sorted[i][63:44]) begin
        fail($sformatf("frame %0d star %0d flux %0d, expected %0d", frame, i, star[63:44], sorted[i][63:44]));
        return;
      end
      found = unused.find_first_index(x) with (x == star);
      if (found.size() == 0) begin
        fail($sformatf("frame %0d star %0d record %h not expected or sent twice", frame, i, star));
        return;
      end
      unused.delete(found[0]);
    end
  endtask

  task automatic check_status(input int frame, input int index);
    int regions;
    int keep;
    regions = expected[frame].size();
    keep    = (regions > STAR_LIST_SIZE) ? STAR_LIST_SIZE : regions;
    if (done_stars[index] != keep) begin
      fail($sformatf("frame %0d STAR_COUNT %0d, expected %0d", frame, done_stars[index], keep));
    end
    if (done_drops[index] != regions - keep) begin
      fail($sformatf("frame %0d DROP_COUNT %0d, expected %0d", frame, done_drops[index], regions - keep));
    end
    if (done_error[index] != frame_error[frame]) begin
      fail($sformatf("frame %0d error %0d, expected %0d", frame, done_error[index], frame_error[frame]));
    end
  endtask

  // =========================================================================
  // Sequencing helpers
  // =========================================================================
  task automatic reset_unit();
    rst_n = 1'b0;
    frame_start = 1'b0;
    stall = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_queue[k].delete();
    end
    foreach (frame_started[f]) begin
      frame_started[f]    = 1'b0;
      frame_error[f]      = 1'b0;
      first_beat_cycle[f] = -1;
      frame_max_cycle[f]  = -1;
      lists[f].delete();
      expected[f].delete();
    end
    received.delete();
    lists_done  = 0;
    done_count  = 0;
    lost_count  = 0;
    seam_errors = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic start_frame(input int frame);
    @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    frame_started[frame] = 1'b1;
  endtask

  task automatic wait_frame_sent(input int frame);
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (beat_pending[k] || (lane_queue[k].size() != 0 && lane_queue[k][0].frame <= frame)) begin
          busy = 1'b1;
        end
      end
    end
  endtask

  task automatic wait_lists(input int count, input int limit);
    int waited;
    waited = 0;
    while (lists_done < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (lists_done < count) begin
      fail($sformatf("only %0d of %0d lists after %0d cycles", lists_done, count, limit));
    end
  endtask

  task automatic wait_done(input int count, input int limit);
    int waited;
    waited = 0;
    while (done_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_count < count) begin
      fail($sformatf("only %0d of %0d lists complete after %0d cycles", done_count, count, limit));
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  // Closures only, early and at the flush
  task automatic test_basic();
    reset_unit();
    clear_frame();
    for (int r = 0; r < 24; r++) begin
      add_closure(0, r % 4, make_sums(64'($urandom_range(1, 5000)), $urandom_range(0, 1022),
                  $urandom_range(0, 255)), r % 3 == 0);
    end
    emit_frame(0, 1'b0, 1'b1);
    start_frame(0);
    wait_lists(1, 20000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
  endtask

  // Seam regions of every style across one, two and three seams
  task automatic test_seams();
    reset_unit();
    clear_frame();
    add_seam_region(0, 0, 1, 0, 900);
    add_seam_region(0, 0, 1, 1, 800);
    add_seam_region(0, 1, 2, 2, 700);
    add_seam_region(0, 2, 3, 3, 600);
    add_seam_region(0, 0, 3, 0, 500);
    add_seam_region(0, 1, 3, 1, 400);
    add_seam_region(0, 0, 2, 3, 300);
    for (int r = 0; r < 6; r++) begin
      add_closure(0, r % 4, make_sums(64'($urandom_range(1, 1000)), $urandom_range(0, 1022),
                  $urandom_range(0, 255)), r % 2 == 0);
    end
    // Parts of a region leave their partitions close together, as they do in
    // a frame; the random test shuffles fewer regions over the whole frame.
    emit_frame(0, 1'b0, 1'b0);
    start_frame(0);
    wait_lists(1, 20000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
    if (seam_errors != 0) begin
      fail($sformatf("%0d seam errors on complete unions", seam_errors));
    end
    $display("FIGURE seam_landing_cycles %0d", landing_max);
    $display("FIGURE seam_slot_cycles_max %0d", slot_wait_max);
  endtask

  // DR-8: 300 regions closing in raster order, the brightest last
  task automatic test_many();
    reset_unit();
    clear_frame();
    for (int r = 0; r < 300; r++) begin
      add_closure(0, r % 4, make_sums(64'(1000 + $urandom_range(0, 3000)), $urandom_range(0, 1022),
                  r * 13), 1'b0);
    end
    add_closure(0, 3, make_sums(64'd90000, 500, 4000), 1'b0);
    emit_frame(0, 1'b0, 1'b0);
    start_frame(0);
    wait_lists(1, 200000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
    $display("FIGURE divider_interval_cycles %0d", load_gap_min);
    $display("FIGURE insert_cycles_max %0d", insert_max);
    $display("FIGURE insert_cycles_mean %0.1f", real'(insert_total) / insert_ops);
    $display("FIGURE sort_cycles %0d", ready_cycle - done_cycle);
    $display("FIGURE drain_cycles %0d", last_cycle - ready_cycle);
  endtask

  // DR-1: 256 regions open at the last line, ascending flux
  task automatic test_first_star();
    longint latency;
    reset_unit();
    clear_frame();
    for (int r = 0; r < 256; r++) begin
      add_closure(0, r % 4, make_sums(64'(100 + r * 10), $urandom_range(0, 1022), 4000), 1'b1);
    end
    add_seam_region(0, 1, 2, 0, 3000);
    emit_frame(0, 1'b0, 1'b0);
    start_frame(0);
    wait_lists(1, 200000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
    latency = first_beat_cycle[0] - frame_max_cycle[0];
    $display("FIGURE first_star_cycles_after_frame_max %0d", latency);
    if (latency > 2000) begin
      fail($sformatf("first star %0d cycles after the last frame maximum", latency));
    end
  endtask

  // Closures brighter than the heap root wait in the FIFOs behind the frame
  // maxima and must follow the first star in order. Each frame maximum is the
  // brightest record of its lane, as the partition guarantees.
  task automatic test_overtake();
    reset_unit();
    clear_frame();
    for (int r = 0; r < 280; r++) begin
      add_closure(0, r % 4, make_sums(64'(50 + r), $urandom_range(0, 1022), 10), 1'b0);
    end
    emit_frame(0, 1'b0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      record_t held;
      void'(lane_queue[k].pop_back());
      held = lane_queue[k].pop_back();
      lane_queue[k].push_back(retype(held, REC_CLOSURE));
    end
    for (int r = 0; r < 16; r++) begin
      sums_t sums;
      sums = make_sums(64'(20000 + r * 100), $urandom_range(0, 1022), 120);
      lane_queue[r % 4].push_back(make_record(REC_CLOSURE, 0, 1'b0, sums, '0, '0, '0, '0));
      expected_regions.push_back(add_part('{0, 0, 0}, sums, r % 4));
    end
    for (int k = 0; k < 4; k++) begin
      sums_t sums;
      sums = make_sums(64'(40000 + k), $urandom_range(0, 1022), 126);
      lane_queue[k].push_back(make_record(REC_FRAME_MAX, 0, 1'b0, sums, '0, '0, '0, '0));
      expected_regions.push_back(add_part('{0, 0, 0}, sums, k));
      lane_queue[k].push_back(make_record(REC_FRAME_END, 0, 1'b0, '{0, 0, 0}, '0, '0, '0, '0));
    end
    expected[0].delete();
    foreach (expected_regions[r]) begin
      expected[0].push_back(star_of(expected_regions[r]));
    end
    start_frame(0);
    wait_lists(1, 400000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
    $display("FIGURE overtake_first_star_cycles_after_frame_max %0d", first_beat_cycle[0] - frame_max_cycle[0]);
  endtask

  // First star in the worst case: a full heap, the four closure FIFOs full of
  // closures brighter than its root, 8 unions, and all four frame maxima
  // arriving together at the end of a 128-class flush
  localparam int FLUSH_CYCLES     = 1000;
  localparam int TOP_SHARE_CYCLES = 525;

  task automatic test_worst_first_star();
    longint last_pixel;
    longint latency;
    longint top_share;
    int     seam_lead;
    int     compared;
    if (!$value$plusargs("seam_lead=%d", seam_lead)) begin
      seam_lead = 150;
    end
    reset_unit();
    compare_cycles.delete();
    clear_frame();
    for (int r = 0; r < 280; r++) begin
      add_closure(0, r % 4, make_sums(64'(1000 + r), $urandom_range(0, 1022), $urandom_range(0, 3000)), 1'b0);
    end
    for (int r = 0; r < 96; r++) begin
      add_closure(0, r % 4, make_sums(64'(20000 + 10 * r), $urandom_range(0, 1022), 3500), 1'b0);
    end
    for (int u = 0; u < 8; u++) begin
      add_seam_region(0, u % 3, u % 3 + 1, 0, 64'(8000 + 100 * u));
    end
    for (int k = 0; k < 4; k++) begin
      add_closure(0, k, make_sums(64'(90000 + 1000 * k), $urandom_range(0, 1022), 4090), 1'b1);
    end
    emit_frame(0, 1'b0, 1'b0);

    for (int k = 0; k < 4; k++) begin
      foreach (lane_queue[k][i]) begin
        if (!lane_queue[k][i].closure_credit) begin
          lane_queue[k][i].ahead      = 1'b1;
          lane_queue[k][i].send_after = 64'hFFFF_FFFF;
        end
      end
    end
    start_frame(0);

    // The frame ends once the heap is full and the FIFOs hold bright closures
    while (dut.u_star_list.heap_count[dut.u_star_list.cur_bank] != 8'd255 || dut.head_valid != 4'hF
           || dut.head_sum_i[0] < 20000) begin
      @(posedge clk);
    end
    last_pixel = cycle;
    for (int k = 0; k < 4; k++) begin
      foreach (lane_queue[k][i]) begin
        if (lane_queue[k][i].ahead) begin
          lane_queue[k][i].send_after = last_pixel + FLUSH_CYCLES
                                      - (lane_queue[k][i].frame_max ? 0 : seam_lead);
        end
      end
    end

    wait_lists(1, 400000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
    latency   = first_beat_cycle[0] - last_pixel;
    top_share = first_beat_cycle[0] - frame_max_cycle[0];
    compared  = 0;
    foreach (compare_cycles[i]) begin
      if (compare_cycles[i] >= frame_max_cycle[0] && compare_cycles[i] < first_beat_cycle[0]) begin
        compared++;
      end
    end
    $display("FIGURE worst_first_star_fifo_records_at_frame_max %0d", fifo_at_frame_max);
    $display("FIGURE worst_first_star_compares_after_frame_max %0d", compared);
    $display("FIGURE worst_first_star_cycles_after_frame_max %0d", top_share);
    $display("FIGURE worst_first_star_cycles %0d", latency);
    if (top_share > TOP_SHARE_CYCLES) begin
      fail($sformatf("first star %0d cycles after the last frame maximum, bound %0d", top_share,
                     TOP_SHARE_CYCLES));
    end
    if (latency > 2000) begin
      fail($sformatf("first star %0d cycles after the last pixel", latency));
    end
  endtask

  // No region, then a single region
  task automatic test_small();
    reset_unit();
    clear_frame();
    emit_frame(0, 1'b0, 1'b0);
    clear_frame();
    add_closure(1, 2, make_sums(64'd77, 10, 20), 1'b1);
    emit_frame(1, 1'b0, 1'b0);
    clear_frame();
    add_closure(2, 1, make_sums(64'd78, 11, 21), 1'b0);
    add_closure(2, 0, make_sums(64'd5, 12, 22), 1'b1);
    emit_frame(2, 1'b0, 1'b0);
    start_frame(0);
    wait_done(1, 5000);
    start_frame(1);
    wait_lists(1, 5000);
    start_frame(2);
    wait_lists(2, 5000);
    wait_done(3, 100);
    if (done_stars[0] != 0) begin
      fail("empty frame reports stars");
    end
    check_list(1, 0);
    check_list(2, 1);
    check_status(2, 2);
    if (lists[0].size() != 1) begin
      fail("single-star list is not one beat");
    end
  endtask

  // Lists lost while both banks are held, stream held not ready
  // Two full frames back to back: the second fills its heap and replaces its
  // root while the first one's bank is still sorted and drained, and each
  // frame reports its own drops
  task automatic test_full_overlap();
    reset_unit();
    clear_frame();
    for (int r = 0; r < 300; r++) begin
      add_closure(0, r % 4, make_sums(64'(60000 + $urandom_range(0, 3000)), $urandom_range(0, 1022),
                  r * 13), 1'b0);
    end
    emit_frame(0, 1'b0, 1'b0);
    clear_frame();
    for (int r = 0; r < 600; r++) begin
      add_closure(1, r % 4, make_sums(64'(100 + $urandom_range(0, 3000)), $urandom_range(0, 1022),
                  r * 6), 1'b0);
    end
    emit_frame(1, 1'b0, 1'b0);
    start_frame(0);
    repeat (20) @(posedge clk);
    start_frame(1);
    wait_lists(2, 400000);
    wait_done(2, 100);
    for (int frame = 0; frame < 2; frame++) begin
      check_list(frame, frame);
      check_status(frame, frame);
    end
  endtask

  // Stream held from the start: list 0 leaves into the output and skid
  // registers, so its bank is free, while list 1 completes with its brightest
  // star unsent and frame 2 fills the freed bank. No list is lost.
  task automatic test_held();
    reset_unit();
    stall = 1'b1;
    for (int frame = 0; frame < 3; frame++) begin
      clear_frame();
      for (int r = 0; r < ((frame == 0) ? 2 : 12); r++) begin
        add_closure(frame, r % 4, make_sums(64'($urandom_range(1, 5000)), $urandom_range(0, 1022), r),
                    r % 2 == 0);
      end
      emit_frame(frame, 1'b0, 1'b0);
    end
    start_frame(0);
    wait_done(1, 20000);
    start_frame(1);
    wait_done(2, 20000);
    start_frame(2);
    wait_done(3, 20000);
    repeat (200) @(posedge clk);
    if (lost_count != 0) begin
      fail($sformatf("%0d lists lost, expected none", lost_count));
    end
    stall = 1'b0;
    wait_lists(3, 20000);
    for (int frame = 0; frame < 3; frame++) begin
      check_list(frame, frame);
      check_status(frame, frame);
    end
  endtask

  task automatic test_lost();
    reset_unit();
    stall = 1'b1;
    for (int frame = 0; frame < 5; frame++) begin
      clear_frame();
      for (int r = 0; r < 10; r++) begin
        add_closure(frame, r % 4, make_sums(64'($urandom_range(1, 5000)), $urandom_range(0, 1022), r),
                    r % 2 == 0);
      end
      add_seam_region(frame, 0, 2, 3, 64'(300 + frame));
      add_seam_region(frame, 1, 3, 1, 64'(200 + frame));
      emit_frame(frame, 1'b0, 1'b0);
    end
    start_frame(0);
    wait_done(1, 20000);
    start_frame(1);
    wait_done(2, 20000);
    start_frame(2);
    wait_frame_sent(2);
    start_frame(3);
    wait_frame_sent(3);
    repeat (200) @(posedge clk);
    if (lost_count != 2) begin
      fail($sformatf("%0d lists lost, expected 2", lost_count));
    end
    stall = 1'b0;
    wait_lists(2, 20000);
    start_frame(4);
    wait_lists(3, 20000);
    wait_done(3, 100);
    check_list(0, 0);
    check_list(1, 1);
    check_list(4, 2);
    check_status(4, 2);
    if (seam_errors != 0) begin
      fail($sformatf("%0d seam errors", seam_errors));
    end
  endtask

  // Random frames back to back with random ready
  task automatic test_random(input int frames);
    reset_unit();
    ready_mode = 1;
    beat_gap   = 2;
    for (int frame = 0; frame < frames; frame++) begin
      int regions;
      int seams;
      clear_frame();
      regions = $urandom_range(0, 120);
      seams   = $urandom_range(0, 3);
      for (int r = 0; r < regions; r++) begin
        add_closure(frame, $urandom_range(0, 3),
                    make_sums(64'($urandom_range(1, 2000)), $urandom_range(0, 1022), $urandom_range(0, 4000)),
                    $urandom_range(0, 1) == 1);
      end
      for (int s = 0; s < seams; s++) begin
        int first;
        first = $urandom_range(0, 2);
        add_seam_region(frame, first, $urandom_range(first + 1, 3), $urandom_range(0, 3),
                        64'($urandom_range(1, 3000)));
      end
      emit_frame(frame, $urandom_range(0, 5) == 0, 1'b1);
    end
    for (int frame = 0; frame < frames; frame++) begin
      // Keep a free bank: lists two frames back must have left
      if (frame >= 2) begin
        wait_lists(lists_index(frame - 1), 400000);
      end
      start_frame(frame);
      // The next frame starts while this one still flushes
      while (lane_queue[0].size() > 3 && lane_queue[0][0].frame == frame) begin
        @(posedge clk);
      end
      wait_done(frame, 400000);
    end
    wait_lists(lists_index(frames), 400000);
    wait_done(frames, 1000);
    for (int frame = 0; frame < frames; frame++) begin
      if (expected[frame].size() != 0) begin
        check_list(frame, lists_index(frame));
      end
      check_status(frame, frame);
    end
    $display("FIGURE random_regions %0d", total_regions(frames));
    ready_mode = 0;
    beat_gap   = 0;
  endtask

  function automatic int total_regions(input int frames);
    int total;
    total = 0;
    for (int frame = 0; frame < frames; frame++) begin
      total += expected[frame].size();
    end
    return total;
  endfunction

  function automatic int lists_index(input int frame);
    int index;
    index = 0;
    for (int f = 0; f < frame; f++) begin
      if (expected[f].size() != 0) begin
        index++;
      end
    end
    return index;
  endfunction

  // Incomplete unions at the frame end, and more unions than slots
  task automatic test_seam_errors();
    sums_t part;
    unit_t unit;
    reset_unit();
    clear_frame();
    part = make_sums(64'd500, 1000, 30);
    unit.records.push_back(make_record(REC_SEAM, 0, 1'b0, part, key(1'b1, 30), '0, '0, '0));
    early_units[1].push_back(unit);
    expected_regions.push_back(add_part('{0, 0, 0}, part, 1));
    emit_frame(0, 1'b0, 1'b0);
    frame_error[0] = 1'b1;
    start_frame(0);
    wait_lists(1, 20000);
    wait_done(1, 100);
    check_list(0, 0);
    check_status(0, 0);
    if (seam_errors != 1) begin
      fail($sformatf("%0d seam errors, expected 1", seam_errors));
    end

    clear_frame();
    for (int r = 0; r < 20; r++) begin
      part = make_sums(64'(600 + r), 1020, 40 + r);
      unit.records.delete();
      unit.records.push_back(make_record(REC_SEAM, 1, 1'b0, part, '0, '0, key(1'b1, 100 + r), '0));
      early_units[0].push_back(unit);
      expected_regions.push_back(add_part('{0, 0, 0}, part, 0));
    end
    emit_frame(1, 1'b0, 1'b0);
    frame_error[1] = 1'b1;
    start_frame(1);
    wait_lists(2, 40000);
    wait_done(2, 100);
    check_list(1, 1);
    check_status(1, 1);
    if (seam_errors < 5) begin
      fail($sformatf("%0d seam errors, expected overflow and flush", seam_errors));
    end
  endtask

  // Faint closures that hold back the records behind them on a lane
  task automatic push_faint(input int frame, input int lane, input int count);
    unit_t unit;
    sums_t faint;
    faint = '{1, 5, 5};
    for (int i = 0; i < count; i++) begin
      unit.records.delete();
      unit.records.push_back(make_record(REC_CLOSURE, frame, 1'b0, faint, '0, '0, '0, '0));
      early_units[lane].push_back(unit);
      expected_regions.push_back(add_part('{0, 0, 0}, faint, lane));
    end
  endtask

  task automatic push_seam(input int frame, input int lane, input sums_t sums, input logic [13:0] left,
                           input logic [13:0] right);
    unit_t unit;
    unit.records.push_back(make_record(REC_SEAM, frame, 1'b0, sums, left, '0, right, '0));
    early_units[lane].push_back(unit);
  endtask

  // DR-3: (1023,10) and (1023,12) are two left classes of one star with
  // (1024,11). Frame 0 sends the left parts first, frame 1 the right part
  // first, frame 2 the right part between the two left parts.
  task automatic test_dr3();
    sums_t left_first;
    sums_t left_second;
    sums_t right;
    reset_unit();
    left_first  = '{100, 100 * 1023, 100 * 10};
    left_second = '{50, 50 * 1023, 50 * 12};
    right       = '{200, 0, 200 * 11};
    for (int frame = 0; frame < 3; frame++) begin
      clear_frame();
      push_faint(frame, 0, (frame == 1) ? 8 : 0);
      push_faint(frame, 1, (frame == 0) ? 5 : (frame == 2) ? 3 : 0);
      push_seam(frame, 0, left_first, '0, key(1'b0, 10));
      push_faint(frame, 0, (frame == 2) ? 6 : 0);
      push_seam(frame, 0, left_second, '0, key(1'b1, 10));
      push_seam(frame, 1, right, key(1'b1, 10), '0);
      expected_regions.push_back(add_part(add_part(add_part('{0, 0, 0}, left_first, 0), left_second, 0),
                                          right, 1));
      emit_frame(frame, 1'b0, 1'b0);
    end
    for (int frame = 0; frame < 3; frame++) begin
      start_frame(frame);
      wait_lists(frame + 1, 20000);
    end
    wait_done(3, 100);
    for (int frame = 0; frame < 3; frame++) begin
      check_list(frame, frame);
      check_status(frame, frame);
    end
    if (seam_errors != 0) begin
      fail($sformatf("%0d seam errors", seam_errors));
    end
  endtask

  // Consecutive frames back to back, with the same seam keys in both frames
  task automatic test_overlap();
    reset_unit();
    beat_gap = 1;
    for (int frame = 0; frame < 3; frame++) begin
      clear_frame();
      for (int r = 0; r < 4; r++) begin
        add_seam_region(frame, r % 3, 3, r, 64'(400 + 100 * r + frame));
      end
      for (int r = 0; r < 30; r++) begin
        add_closure(frame, r % 4, make_sums(64'($urandom_range(1, 3000)), $urandom_range(0, 1022),
                    $urandom_range(0, 4000)), r % 2 == 0);
      end
      emit_frame(frame, 1'b0, 1'b1);
    end
    start_frame(0);
    repeat (20) @(posedge clk);
    start_frame(1);
    wait_lists(1, 40000);
    start_frame(2);
    wait_lists(3, 40000);
    wait_done(3, 100);
    for (int frame = 0; frame < 3; frame++) begin
      check_list(frame, frame);
      check_status(frame, frame);
    end
    if (seam_errors != 0) begin
      fail($sformatf("%0d seam errors", seam_errors));
    end
    beat_gap = 0;
  endtask

  // DR-4: a region filling a stripe, then one filling the frame
  task automatic test_wide();
    sums_t stripe;
    sums_t total;
    unit_t unit;
    reset_unit();
    stripe.sum_i  = 64'd4095 * 4096 * 1024;
    stripe.sum_ix = 64'd4095 * 4096 * (1023 * 1024 / 2);
    stripe.sum_iy = 64'd4095 * 1024 * (4095 * 4096 / 2);
    clear_frame();
    add_closure(0, 2, stripe, 1'b1);
    emit_frame(0, 1'b0, 1'b0);

    clear_frame();
    total = '{0, 0, 0};
    for (int lane = 0; lane < 4; lane++) begin
      unit.records.delete();
      unit.records.push_back(make_record(REC_SEAM, 1, 1'b0, stripe,
                                         (lane > 0) ? key(1'b1, 0) : '0, '0,
                                         (lane < 3) ? key(1'b1, 0) : '0, '0));
      early_units[lane].push_back(unit);
      total = add_part(total, stripe, lane);
    end
    expected_regions.push_back(total);
    emit_frame(1, 1'b0, 1'b0);

    start_frame(0);
    wait_lists(1, 20000);
    start_frame(1);
    wait_lists(2, 20000);
    wait_done(2, 100);
    check_list(0, 0);
    check_list(1, 1);
    check_status(1, 1);
    $display("FIGURE frame_region_star %h", lists[1][0]);
  endtask

  initial begin
    string test;
    rec_valid  = '0;
    rec_last   = '0;
    rec_data   = '0;
    frame_start = 1'b0;
    star_ready = 1'b1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "basic" || test == "all") test_basic();
    if (test == "seams" || test == "all") test_seams();
    if (test == "dr3" || test == "all") test_dr3();
    if (test == "many" || test == "all") test_many();
    if (test == "first_star" || test == "all") test_first_star();
    if (test == "overtake" || test == "all") test_overtake();
    if (test == "worst_first_star" || test == "all") test_worst_first_star();
    if (test == "small" || test == "all") test_small();
    if (test == "lost" || test == "all") test_lost();
    if (test == "held" || test == "all") test_held();
    if (test == "seam_errors" || test == "all") test_seam_errors();
    if (test == "wide" || test == "all") test_wide();
    if (test == "overlap" || test == "all") test_overlap();
    if (test == "full_overlap" || test == "all") test_full_overlap();
    if (test == "random" || test == "all") test_random(12);
    failures += protocol_errors;
    if (failures == 0) begin
      $display("UNIT PASS %s", test);
    end else begin
      $display("UNIT FAIL %s (%0d failures)", test, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("records left %0d %0d %0d %0d, lists %0d, complete %0d", lane_queue[0].size(), lane_queue[1].size(),
             lane_queue[2].size(), lane_queue[3].size(), lists_done, done_count);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
