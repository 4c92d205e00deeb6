// ---------------------------------------------------------------------------
// sce_record_port.sv : record beats, credits and seam record queue
// ---------------------------------------------------------------------------
module sce_record_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Seam records
  input  logic         seam_push_in,
  input  logic [2:0]   seam_type_in,
  input  logic         seam_parity_in,
  input  logic         seam_side_in,
  input  logic [13:0]  seam_key_a_in,
  input  logic [13:0]  seam_key_b_in,
  output logic         seam_space_out,
  output logic         seam_sums_space_out,

  // Sums of a SEAM or FRAME_MAX record, held by the closure unit until sent
  input  logic [121:0] held_sums_in,
  input  logic         max_valid_in,
  output logic         sums_held_out,

  // Closure records from the ring
  output logic         record_req_out,
  input  logic         record_fetch_in,
  input  logic         record_valid_in,
  input  logic [124:0] record_data_in,

  // Partition record port
  output logic         rec_valid_out,
  output logic         rec_last_out,
  output logic [95:0]  rec_data_out,
  input  logic         rec_credit_in,
  input  logic         rec_seam_credit_in
);

  import sce_pkg::*;

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Seam record queue
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][2:0]  queue_type;
  logic [DEPTH-1:0]       queue_parity;
  logic [DEPTH-1:0]       queue_side;
  logic [DEPTH-1:0][13:0] queue_key_a;
  logic [DEPTH-1:0][13:0] queue_key_b;
  logic [DEPTH-1:0]       queue_has_sums;
  logic [1:0]             queue_rd;
  logic [1:0]             queue_wr;
  logic [2:0]             queue_count;
  logic                   queue_pop;
  logic [2:0]             maxima_ahead;

  // Only one queued record at a time carries sums. They stay in the closure
  // unit's registers, which it leaves alone until the record has been sent.
  logic                   push_sums;

  assign seam_space_out      = queue_count != 3'(DEPTH);
  assign seam_sums_space_out = seam_space_out & ~sums_held_out;
  assign push_sums           = seam_type_in == REC_SEAM || (seam_type_in == REC_FRAME_MAX && max_valid_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd    <= '0;
      queue_wr    <= '0;
      queue_count <= '0;
    end else begin
      if (seam_push_in && seam_space_out) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'b00, seam_push_in & seam_space_out} - {2'b00, queue_pop};
    end
  end

  // Gates of the queue entries and the beat data stay open during reset, so
  // that they clear in simulation even when the reset net starts low and
  // never falls
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue_entry
    logic entry_clk;

    sce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable_in ((seam_push_in & seam_space_out & (queue_wr == 2'(entry))) | ~rst_n),
      .test_mode (test_mode),
      .clk_out   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_type[entry]     <= '0;
        queue_parity[entry]   <= 1'b0;
        queue_side[entry]     <= 1'b0;
        queue_key_a[entry]    <= '0;
        queue_key_b[entry]    <= '0;
        queue_has_sums[entry] <= 1'b0;
      end else begin
        queue_type[entry]     <= seam_type_in;
        queue_parity[entry]   <= seam_parity_in;
        queue_side[entry]     <= seam_side_in;
        queue_key_a[entry]    <= seam_key_a_in;
        queue_key_b[entry]    <= seam_key_b_in;
        queue_has_sums[entry] <= push_sums;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Closure records from the ring
  // ---------------------------------------------------------------------------
  // A ring word is read only with a closure credit in hand, and its first beat
  // leaves in the cycle it arrives, two cycles after the read. No seam record
  // may start in the cycle between, so the port is free on arrival. Only Iy
  // is kept for the second beat. A FRAME_END keeps only its two flags and
  // leaves from them once its frame's FRAME_MAX record has left.
  logic [2:0]   closure_credits;
  logic         fetch_wait;
  logic         word_is_end;
  logic         word_send;
  logic         end_valid;
  logic         end_parity;
  logic         end_error;
  logic         send_end;
  logic [44:0]  stage_iy;

  assign record_req_out = (closure_credits != 0) & ~end_valid;
  assign word_is_end    = record_data_in[122];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 1'b0;
      end_valid  <= 1'b0;
      end_parity <= 1'b0;
      end_error  <= 1'b0;
    end else begin
      fetch_wait <= record_fetch_in;
      if (record_valid_in && word_is_end) begin
        end_valid  <= 1'b1;
        end_parity <= record_data_in[123];
        end_error  <= record_data_in[124];
      end else if (send_end) begin
        end_valid  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_iy <= record_data_in[121:77];
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic       seam_credit;
  logic       send_seam;
  logic       send_closure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closure_credits <= 3'(CLOSURE_CREDITS);
      seam_credit     <= 1'b1;
    end else begin
      closure_credits <= closure_credits + {2'b00, rec_credit_in} - {2'b00, send_closure};
      seam_credit     <= (seam_credit & ~send_seam) | rec_seam_credit_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------
  // A frame-end record waits for the frame maximum of its own frame to leave
  // first. The FRAME_MAX records that have left ahead of their FRAME_END are
  // counted, because a later frame's FRAME_MAX can wait for the seam credit
  // while the top holds an earlier one in its landing slot.
  logic busy;
  logic beat_seam;
  logic beat_end;

  assign word_send    = record_valid_in & ~word_is_end;
  assign send_seam    = ~busy & (queue_count != 0) & seam_credit & ~fetch_wait & ~record_valid_in;
  assign send_end     = ~busy & ~send_seam & end_valid & (closure_credits != 0) &
                        (maxima_ahead != 3'd0);
  assign send_closure = word_send | send_end;

  logic [2:0]   head_type;
  logic [13:0]  left0, left1, right0, right1;
  logic [121:0] head_sums;

  assign head_type = queue_type[queue_rd];
  assign head_sums = queue_has_sums[queue_rd] ? held_sums_in : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_held_out <= 1'b0;
    end else if (seam_push_in && seam_sums_space_out && push_sums) begin
      sums_held_out <= 1'b1;
    end else if (queue_pop && queue_has_sums[queue_rd]) begin
      sums_held_out <= 1'b0;
    end
  end

  always_comb begin
    left0  = '0;
    left1  = '0;
    right0 = '0;
    right1 = '0;
    if (head_type == REC_SEAM) begin
      left0  = queue_key_a[queue_rd];
      right0 = queue_key_b[queue_rd];
    end else if (!queue_side[queue_rd]) begin
      left0  = queue_key_a[queue_rd];
      left1  = queue_key_b[queue_rd];
    end else begin
      right0 = queue_key_a[queue_rd];
      right1 = queue_key_b[queue_rd];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      beat_seam     <= 1'b0;
      beat_end      <= 1'b0;
      maxima_ahead  <= 3'd0;
      rec_valid_out <= 1'b0;
      rec_last_out  <= 1'b0;
    end else begin
      rec_valid_out <= 1'b0;
      rec_last_out  <= 1'b0;
      maxima_ahead <= maxima_ahead + 3'(send_seam && head_type == REC_FRAME_MAX) - 3'(send_end);
      if (send_seam) begin
        busy          <= 1'b1;
        beat_seam     <= 1'b1;
        rec_valid_out <= 1'b1;
      end else if (word_send) begin
        busy          <= 1'b1;
        beat_seam     <= 1'b0;
        beat_end      <= 1'b0;
        rec_valid_out <= 1'b1;
      end else if (send_end) begin
        busy          <= 1'b1;
        beat_seam     <= 1'b0;
        beat_end      <= 1'b1;
        rec_valid_out <= 1'b1;
      end else if (busy) begin
        busy          <= 1'b0;
        rec_valid_out <= 1'b1;
        rec_last_out  <= 1'b1;
      end
    end
  end

  // Beat data
  logic beat_clk;

  sce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable_in (send_seam | word_send | send_end | busy | ~rst_n),
    .test_mode (test_mode),
    .clk_out   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data_out <= '0;
    end else if (send_seam) begin
      rec_data_out <= {head_type, queue_parity[queue_rd], 1'b0,
                       head_sums[33:0], head_sums[76:34], left0};
    end else if (word_send) begin
      rec_data_out <= {REC_CLOSURE, record_data_in[123], record_data_in[124],
                       record_data_in[33:0], record_data_in[76:34], 14'd0};
    end else if (send_end) begin
      rec_data_out <= {REC_FRAME_END, end_parity, end_error, 91'd0};
    end else begin
      rec_data_out <= beat_seam ? {head_sums[121:77], left1, right0, right1, 9'd0} :
                      beat_end  ? 96'd0 :
                                  {stage_iy, 51'd0};
    end
  end

  assign queue_pop = busy & beat_seam;

  // ---------------------------------------------------------------------------
  // Frame maximum rule
  // ---------------------------------------------------------------------------
  // The top sends the first star without waiting for queued closures, so no
  // CLOSURE record may be brighter than the FRAME_MAX record of its parity,
  // whichever leaves first. These registers feed only the assertions, and
  // synthesis removes them. The first reset arms the rule, since the bench
  // may start the flops in a random state before it.
  logic             rule_armed = 1'b0;
  logic             first_beat;
  logic [2:0]       beat_type;
  logic             beat_parity;
  logic [33:0]      beat_sum;
  logic [1:0]       rule_max_sent;
  logic [1:0][33:0] rule_max_sum;
  logic [1:0][33:0] rule_closure_sum;

  assign first_beat  = rule_armed && rec_valid_out && !rec_last_out;
  assign beat_type   = rec_data_out[95:93];
  assign beat_parity = rec_data_out[92];
  assign beat_sum    = rec_data_out[90:57];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_armed       <= 1'b1;
      rule_max_sent    <= '0;
      rule_max_sum     <= '0;
      rule_closure_sum <= '0;
    end else if (first_beat) begin
      if (beat_type == REC_CLOSURE) begin
        assert (!rule_max_sent[beat_parity] || beat_sum <= rule_max_sum[beat_parity])
          else $error("RECORD RULE frame maximum: CLOSURE sum_i %0d above FRAME_MAX %0d, parity %0d",
                      beat_sum, rule_max_sum[beat_parity], beat_parity);
        if (beat_sum > rule_closure_sum[beat_parity]) begin
          rule_closure_sum[beat_parity] <= beat_sum;
        end
      end
      if (beat_type == REC_FRAME_MAX) begin
        assert (!rule_max_sent[beat_parity] && beat_sum >= rule_closure_sum[beat_parity])
          else $error("RECORD RULE frame maximum: FRAME_MAX sum_i %0d below CLOSURE %0d or repeated, parity %0d",
                      beat_sum, rule_closure_sum[beat_parity], beat_parity);
        rule_max_sent[beat_parity] <= 1'b1;
        rule_max_sum[beat_parity]  <= beat_sum;
      end
      if (beat_type == REC_FRAME_END) begin
        rule_max_sent[beat_parity]    <= 1'b0;
        rule_closure_sum[beat_parity] <= '0;
      end
    end
  end

endmodule
