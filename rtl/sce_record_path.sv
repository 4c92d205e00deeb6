// ---------------------------------------------------------------------------
// sce_record_path.sv : record landing, seam merge, centroids and star list
// ---------------------------------------------------------------------------
module sce_record_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Partition record ports
  input  logic [3:0]       rec_valid_in,
  input  logic [3:0]       rec_last_in,
  input  logic [3:0][95:0] rec_data_in,
  output logic [3:0]       rec_credit_out,
  output logic [3:0]       rec_seam_credit_out,
  input  logic             frame_start_in,
  input  logic [3:0][3:0]       frame_lanes_in,
  input  logic [3:0]            frame_forming_in,
  input  logic [3:0][3:0][1:0]  lane_frame_tags_in,
  output logic                  frames_full_out,

  // Star stream
  output logic [63:0]      star_data_out,
  output logic             star_valid_out,
  output logic             star_last_out,
  input  logic             star_ready_in,

  // List status
  output logic             list_done_out,
  output logic [1:0]       list_tag_out,
  output logic [8:0]       list_star_count_out,
  output logic             list_error_out,
  output logic [15:0]      list_drop_count_out,
  output logic             list_lost_out,
  output logic             seam_error_out,
  output logic             draining_out
);

  // =========================================================================
  // Lanes
  // =========================================================================
  logic [3:0]             head_valid;
  logic [3:0]             head_end;
  logic [3:0][1:0]        head_tag;
  logic [3:0]             head_error;
  logic [3:0][33:0]       head_sum_i;
  logic [3:0][42:0]       head_sum_ix;
  logic [3:0][44:0]       head_sum_iy;
  logic [3:0]             head_pop;

  logic [3:0]             slot_valid;
  logic [3:0][2:0]        slot_type;
  logic [3:0][1:0]        slot_tag;
  logic [3:0]             slot_error;
  logic [3:0][33:0]       slot_sum_i;
  logic [3:0][42:0]       slot_sum_ix;
  logic [3:0][44:0]       slot_sum_iy;
  logic [3:0][3:0][13:0]  slot_keys;
  logic [3:0]             slot_release;
  logic [3:0]             slot_take;
  logic [3:0]             slot_direct;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    sce_closure_queue #(
      .LEFT_SEAM  (k != 0),
      .RIGHT_SEAM (k != 3)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .rec_valid_in        (rec_valid_in[k]),
      .rec_last_in         (rec_last_in[k]),
      .rec_data_in         (rec_data_in[k]),
      .rec_credit_out      (rec_credit_out[k]),
      .rec_seam_credit_out (rec_seam_credit_out[k]),
      .frame_tags_in       (lane_frame_tags_in[k]),
      .head_valid_out      (head_valid[k]),
      .head_end_out        (head_end[k]),
      .head_tag_out        (head_tag[k]),
      .head_error_out      (head_error[k]),
      .head_sum_i_out      (head_sum_i[k]),
      .head_sum_ix_out     (head_sum_ix[k]),
      .head_sum_iy_out     (head_sum_iy[k]),
      .head_pop_in         (head_pop[k]),
      .slot_valid_out      (slot_valid[k]),
      .slot_type_out       (slot_type[k]),
      .slot_tag_out        (slot_tag[k]),
      .slot_error_out      (slot_error[k]),
      .slot_sum_i_out      (slot_sum_i[k]),
      .slot_sum_ix_out     (slot_sum_ix[k]),
      .slot_sum_iy_out     (slot_sum_iy[k]),
      .slot_keys_out       (slot_keys[k]),
      .slot_release_in     (slot_release[k] | slot_take[k])
    );
  end

  // =========================================================================
  // Seam merge
  // =========================================================================
  logic        cur_valid;
  logic [1:0]  cur_tag;
  logic        cur_lost;
  logic        frame_advance;
  logic        flush;
  logic        union_valid;
  logic        union_error;
  logic        union_empty;
  logic        union_take;
  logic        port_read;
  logic        port_union;
  logic [3:0]  port_slot;
  logic [35:0] port_sum_i;
  logic [46:0] port_sum_ix;
  logic [46:0] port_sum_iy;
  logic        cur_unions;
  logic        flush_error;
  logic        overflow;
  logic [1:0]  overflow_tag;

  sce_seam_merge u_seam_merge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .slot_valid_in       (slot_valid),
    .slot_type_in        (slot_type),
    .slot_tag_in         (slot_tag),
    .slot_error_in       (slot_error),
    .slot_sum_i_in       (slot_sum_i),
    .slot_sum_ix_in      (slot_sum_ix),
    .slot_sum_iy_in      (slot_sum_iy),
    .slot_keys_in        (slot_keys),
    .slot_release_out    (slot_release),
    .slot_direct_out     (slot_direct),
    .cur_valid_in        (cur_valid),
    .cur_tag_in          (cur_tag),
    .flush_in            (flush),
    .union_valid_out     (union_valid),
    .union_error_out     (union_error),
    .union_empty_out     (union_empty),
    .union_take_in       (union_take),
    .port_read_in        (port_read),
    .port_union_in       (port_union),
    .port_slot_in        (port_slot),
    .port_sum_i_out      (port_sum_i),
    .port_sum_ix_out     (port_sum_ix),
    .port_sum_iy_out     (port_sum_iy),
    .cur_unions_out      (cur_unions),
    .flush_error_out     (flush_error),
    .overflow_out        (overflow),
    .overflow_tag_out    (overflow_tag)
  );

  // =========================================================================
  // Dispatch
  // =========================================================================
  logic        divider_idle;
  logic        divider_load;
  logic [35:0] divider_sum_i;
  logic [46:0] divider_sum_ix;
  logic [46:0] divider_sum_iy;
  logic [1:0]  divider_lane;
  logic        divider_urgent;
  logic        urgent_done;
  logic        ends_done;
  logic        first_clear;
  logic        frame_error;
  logic        dispatch_idle;
  logic [3:0]  cur_lanes;
  logic        cur_closed;

  assign cur_lanes  = frame_lanes_in[cur_tag];
  assign cur_closed = ~frame_forming_in[cur_tag];

  sce_record_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid_in      (head_valid),
    .head_end_in        (head_end),
    .head_tag_in        (head_tag),
    .head_error_in      (head_error),
    .head_sum_i_in      (head_sum_i),
    .head_sum_ix_in     (head_sum_ix),
    .head_sum_iy_in     (head_sum_iy),
    .head_pop_out       (head_pop),
    .slot_valid_in      (slot_valid),
    .slot_type_in       (slot_type),
    .slot_tag_in        (slot_tag),
    .slot_direct_in     (slot_direct),
    .slot_sum_i_in      (slot_sum_i),
    .slot_take_out      (slot_take),
    .union_valid_in     (union_valid),
    .union_error_in     (union_error),
    .union_empty_in     (union_empty),
    .union_take_out     (union_take),
    .port_read_out      (port_read),
    .port_union_out     (port_union),
    .port_slot_out      (port_slot),
    .port_sum_i_in      (port_sum_i),
    .port_sum_ix_in     (port_sum_ix),
    .port_sum_iy_in     (port_sum_iy),
    .cur_valid_in       (cur_valid),
    .cur_tag_in         (cur_tag),
    .cur_lost_in        (cur_lost),
    .cur_lanes_in       (cur_lanes),
    .cur_closed_in      (cur_closed),
    .frame_advance_in   (frame_advance),
    .divider_idle_in    (divider_idle),
    .divider_load_out   (divider_load),
    .divider_sum_i_out  (divider_sum_i),
    .divider_sum_ix_out (divider_sum_ix),
    .divider_sum_iy_out (divider_sum_iy),
    .divider_lane_out   (divider_lane),
    .divider_urgent_out (divider_urgent),
    .urgent_done_in     (urgent_done),
    .flush_out          (flush),
    .ends_done_out      (ends_done),
    .first_clear_out    (first_clear),
    .frame_error_out    (frame_error),
    .idle_out           (dispatch_idle)
  );

  // =========================================================================
  // Centroid
  // =========================================================================
  logic        star_valid;
  logic [63:0] star;
  logic        star_urgent;
  logic        star_take;

  sce_centroid u_centroid (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .load_in    (divider_load),
    .sum_i_in   (divider_sum_i),
    .sum_ix_in  (divider_sum_ix),
    .sum_iy_in  (divider_sum_iy),
    .lane_in    (divider_lane),
    .urgent_in  (divider_urgent),
    .idle_out   (divider_idle),
    .done_out   (star_valid),
    .star_out   (star),
    .urgent_out (star_urgent),
    .take_in    (star_take)
  );

  // =========================================================================
  // Star list
  // =========================================================================
  sce_star_list u_star_list (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .frame_start_in      (frame_start_in),
    .star_valid_in       (star_valid),
    .star_in             (star),
    .star_urgent_in      (star_urgent),
    .star_take_out       (star_take),
    .urgent_done_out     (urgent_done),
    .divider_idle_in     (divider_idle),
    .dispatch_idle_in    (dispatch_idle),
    .ends_done_in        (ends_done),
    .first_clear_in      (first_clear),
    .frame_error_in      (frame_error),
    .cur_unions_in       (cur_unions),
    .flush_error_in      (flush_error),
    .overflow_in         (overflow),
    .overflow_tag_in     (overflow_tag),
    .cur_valid_out       (cur_valid),
    .cur_tag_out         (cur_tag),
    .cur_lost_out        (cur_lost),
    .frame_advance_out   (frame_advance),
    .frames_full_out     (frames_full_out),
    .star_data_out       (star_data_out),
    .star_valid_out      (star_valid_out),
    .star_last_out       (star_last_out),
    .star_ready_in       (star_ready_in),
    .list_done_out       (list_done_out),
    .list_tag_out        (list_tag_out),
    .list_star_count_out (list_star_count_out),
    .list_error_out      (list_error_out),
    .list_drop_count_out (list_drop_count_out),
    .list_lost_out       (list_lost_out),
    .draining_out        (draining_out)
  );

  // Seam errors reach the status as one pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_error_out <= 1'b0;
    end else begin
      seam_error_out <= flush_error | overflow;
    end
  end

endmodule
