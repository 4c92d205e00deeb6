// ---------------------------------------------------------------------------
// sce_region_path.sv : labelling, region sums, seam keys and records
// ---------------------------------------------------------------------------
module sce_region_path #(
  parameter int LIVE_LABELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        px_valid_in,
  input  logic        px_fg_in,
  input  logic [11:0] px_weight_in,
  input  logic [9:0]  px_col_in,
  input  logic [11:0] px_line_in,
  input  logic        px_first_in,
  input  logic        px_last_in,
  input  logic        frame_start_in,
  input  logic        frame_end_in,
  input  logic        frame_error_in,

  output logic        edge_valid_out,
  output logic        edge_left_fg_out,
  output logic        edge_right_fg_out,
  input  logic        edge_nbr_valid_in,
  input  logic        edge_left_nbr_in,
  input  logic        edge_right_nbr_in,

  output logic        rec_valid_out,
  output logic        rec_last_out,
  output logic [95:0] rec_data_out,
  input  logic        rec_credit_in,
  input  logic        rec_seam_credit_in,
  output logic        overflow_out,
  output logic        end_overflow_out
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic         lram_rd_en;
  logic [8:0]   lram_rd_addr;
  logic [15:0]  lram_rd_data;
  logic         lram_wr_en;
  logic [8:0]   lram_wr_addr;
  logic [15:0]  lram_wr_data;
  logic [15:0]  lram_unused_b;

  logic         acc_add;
  logic         acc_restart;
  logic         acc_flush;
  logic [7:0]   acc_root;
  logic [11:0]  acc_weight;
  logic [21:0]  acc_product;
  logic [11:0]  acc_line;

  logic         merge_valid;
  logic [7:0]   merge_keep;
  logic [7:0]   merge_lose;

  logic         line_done;
  logic [11:0]  line_number;
  logic         line_left_fg;
  logic         line_right_fg;
  logic [7:0]   line_left_label;
  logic [7:0]   line_right_label;
  logic         frame_started;
  logic         frame_done;
  logic         frame_parity;

  logic [7:0]   update_label;
  logic         update_has_sums;
  logic         key_busy;
  logic [7:0]   key_label;
  logic [7:0]   key_root;
  logic [7:0]   scan_label;
  logic         scan_closing;
  logic         scan_has_sums;
  logic         any_closing;
  logic         folds_pending;

  logic         sums_written;
  logic [7:0]   sums_label;
  logic         free_label_valid;
  logic [7:0]   free_label;
  logic         snap_release;
  logic         keys_idle;
  logic         flush_mark;
  logic         flush_parity;

  logic         fold_req;
  logic [7:0]   fold_member;
  logic [7:0]   fold_root;
  logic         fold_member_has_sums;
  logic         fold_root_has_sums;
  logic         fold_ack;

  logic         gather_req;
  logic [7:0]   gather_label;
  logic         gather_grant;
  logic         gather_data_valid;
  logic         ring_wr_req;
  logic [7:0]   ring_wr_addr;
  logic [127:0] ring_wr_data;
  logic         ring_wr_grant;
  logic         ring_rd_req;
  logic [7:0]   ring_rd_addr;
  logic         ring_rd_grant;
  logic         ring_data_valid;
  logic [124:0] mem_data;

  logic         mem_en;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;

  logic         keys_final;
  logic         flush_done;
  logic         close_req;
  logic [7:0]   close_root;
  logic         close_parity;
  logic [121:0] held_sums;
  logic         close_ack;
  logic         close_keyed;
  logic         max_req;
  logic         max_parity;
  logic         max_valid;
  logic         max_ack;
  logic         sums_held;

  logic         seam_push;
  logic [2:0]   seam_type;
  logic         seam_parity;
  logic         seam_side;
  logic [13:0]  seam_key_a;
  logic [13:0]  seam_key_b;
  logic         seam_space;
  logic         seam_sums_space;

  logic         record_req;
  logic         record_fetch;
  logic         record_valid;
  logic [124:0] record_data;

  logic         overflow_labels;
  logic         overflow_queue;
  logic         overflow_keys;
  logic         overflow_end;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  sce_labeller #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_labeller (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_mode                (test_mode),
    .px_valid_in              (px_valid_in),
    .px_fg_in                 (px_fg_in),
    .px_weight_in             (px_weight_in),
    .px_col_in                (px_col_in),
    .px_line_in               (px_line_in),
    .px_first_in              (px_first_in),
    .px_last_in               (px_last_in),
    .frame_start_in           (frame_start_in),
    .frame_end_in             (frame_end_in),
    .lram_rd_en_out           (lram_rd_en),
    .lram_rd_addr_out         (lram_rd_addr),
    .lram_rd_data_in          (lram_rd_data),
    .lram_wr_en_out           (lram_wr_en),
    .lram_wr_addr_out         (lram_wr_addr),
    .lram_wr_data_out         (lram_wr_data),
    .acc_add_out              (acc_add),
    .acc_restart_out          (acc_restart),
    .acc_flush_out            (acc_flush),
    .acc_weight_out           (acc_weight),
    .acc_product_out          (acc_product),
    .acc_line_out             (acc_line),
    .merge_valid_out          (merge_valid),
    .merge_keep_out           (merge_keep),
    .merge_lose_out           (merge_lose),
    .line_done_out            (line_done),
    .line_number_out          (line_number),
    .line_left_fg_out         (line_left_fg),
    .line_right_fg_out        (line_right_fg),
    .line_left_label_out      (line_left_label),
    .line_right_label_out     (line_right_label),
    .frame_start_out          (frame_started),
    .frame_done_out           (frame_done),
    .frame_parity_out         (frame_parity),
    .edge_valid_out           (edge_valid_out),
    .edge_left_fg_out         (edge_left_fg_out),
    .edge_right_fg_out        (edge_right_fg_out),
    .acc_root_out             (acc_root),
    .update_label_in          (update_label),
    .update_has_sums_out      (update_has_sums),
    .key_busy_in              (key_busy),
    .key_label_in             (key_label),
    .key_root_out             (key_root),
    .scan_label_in            (scan_label),
    .scan_closing_out         (scan_closing),
    .scan_has_sums_out        (scan_has_sums),
    .any_closing_out          (any_closing),
    .folds_pending_out        (folds_pending),
    .sums_written_in          (sums_written),
    .sums_label_in            (sums_label),
    .free_in                  (free_label_valid),
    .free_label_in            (free_label),
    .snap_release_in          (snap_release),
    .keys_idle_in             (keys_idle),
    .flush_mark_in            (flush_mark),
    .flush_parity_in          (flush_parity),
    .fold_req_out             (fold_req),
    .fold_member_out          (fold_member),
    .fold_root_out            (fold_root),
    .fold_member_has_sums_out (fold_member_has_sums),
    .fold_root_has_sums_out   (fold_root_has_sums),
    .fold_ack_in              (fold_ack),
    .overflow_out             (overflow_labels)
  );

  sce_run_accum #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_run_accum (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .acc_add_in              (acc_add),
    .acc_restart_in          (acc_restart),
    .acc_flush_in            (acc_flush),
    .acc_root_in             (acc_root),
    .acc_weight_in           (acc_weight),
    .acc_product_in          (acc_product),
    .acc_line_in             (acc_line),
    .update_label_out        (update_label),
    .update_has_sums_in      (update_has_sums),
    .sums_written_out        (sums_written),
    .sums_label_out          (sums_label),
    .fold_req_in             (fold_req),
    .fold_member_in          (fold_member),
    .fold_root_in            (fold_root),
    .fold_member_has_sums_in (fold_member_has_sums),
    .fold_root_has_sums_in   (fold_root_has_sums),
    .fold_ack_out            (fold_ack),
    .gather_req_in           (gather_req),
    .gather_label_in         (gather_label),
    .gather_grant_out        (gather_grant),
    .gather_data_valid_out   (gather_data_valid),
    .ring_wr_req_in          (ring_wr_req),
    .ring_wr_addr_in         (ring_wr_addr),
    .ring_wr_data_in         (ring_wr_data),
    .ring_wr_grant_out       (ring_wr_grant),
    .ring_rd_req_in          (ring_rd_req),
    .ring_rd_addr_in         (ring_rd_addr),
    .ring_rd_grant_out       (ring_rd_grant),
    .ring_data_valid_out     (ring_data_valid),
    .mem_data_out            (mem_data),
    .mem_en_out              (mem_en),
    .mem_write_out           (mem_write),
    .mem_addr_out            (mem_addr),
    .mem_wdata_out           (mem_wdata),
    .mem_rdata_in            (mem_rdata),
    .overflow_out            (overflow_queue)
  );

  sce_seam_keys #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_seam_keys (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .merge_valid_in      (merge_valid),
    .merge_keep_in       (merge_keep),
    .merge_lose_in       (merge_lose),
    .line_done_in        (line_done),
    .line_number_in      (line_number),
    .line_left_fg_in     (line_left_fg),
    .line_right_fg_in    (line_right_fg),
    .line_left_label_in  (line_left_label),
    .line_right_label_in (line_right_label),
    .frame_start_in      (frame_started),
    .frame_done_in       (frame_done),
    .frame_parity_in     (frame_parity),
    .edge_nbr_valid_in   (edge_nbr_valid_in),
    .edge_left_nbr_in    (edge_left_nbr_in),
    .edge_right_nbr_in   (edge_right_nbr_in),
    .key_busy_out        (key_busy),
    .key_label_out       (key_label),
    .key_root_in         (key_root),
    .snap_release_out    (snap_release),
    .keys_idle_out       (keys_idle),
    .keys_final_out      (keys_final),
    .flush_done_in       (flush_done),
    .close_req_in        (close_req),
    .close_root_in       (close_root),
    .close_parity_in     (close_parity),
    .close_ack_out       (close_ack),
    .close_keyed_out     (close_keyed),
    .max_req_in          (max_req),
    .max_parity_in       (max_parity),
    .max_ack_out         (max_ack),
    .seam_push_out       (seam_push),
    .seam_type_out       (seam_type),
    .seam_parity_out     (seam_parity),
    .seam_side_out       (seam_side),
    .seam_key_a_out      (seam_key_a),
    .seam_key_b_out      (seam_key_b),
    .seam_space_in       (seam_space),
    .seam_sums_space_in  (seam_sums_space),
    .overflow_out        (overflow_keys),
    .end_overflow_out    (overflow_end)
  );

  sce_closure #(
    .LIVE_LABELS (LIVE_LABELS)
  ) u_closure (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .frame_start_in       (frame_started),
    .frame_done_in        (frame_done),
    .frame_error_in       (frame_error_in),
    .overflow_in          (overflow_out),
    .end_overflow_in      (overflow_end),
    .keys_final_in        (keys_final),
    .flush_done_out       (flush_done),
    .scan_label_out       (scan_label),
    .scan_closing_in      (scan_closing),
    .scan_has_sums_in     (scan_has_sums),
    .any_closing_in       (any_closing),
    .folds_pending_in     (folds_pending),
    .free_out             (free_label_valid),
    .free_label_out       (free_label),
    .flush_mark_out       (flush_mark),
    .flush_parity_out     (flush_parity),
    .gather_req_out       (gather_req),
    .gather_label_out     (gather_label),
    .gather_grant_in      (gather_grant),
    .gather_data_valid_in (gather_data_valid),
    .ring_wr_req_out      (ring_wr_req),
    .ring_wr_addr_out     (ring_wr_addr),
    .ring_wr_data_out     (ring_wr_data),
    .ring_wr_grant_in     (ring_wr_grant),
    .ring_rd_req_out      (ring_rd_req),
    .ring_rd_addr_out     (ring_rd_addr),
    .ring_rd_grant_in     (ring_rd_grant),
    .ring_data_valid_in   (ring_data_valid),
    .mem_data_in          (mem_data),
    .close_req_out        (close_req),
    .close_root_out       (close_root),
    .close_parity_out     (close_parity),
    .close_ack_in         (close_ack),
    .close_keyed_in       (close_keyed),
    .max_req_out          (max_req),
    .max_parity_out       (max_parity),
    .max_valid_out        (max_valid),
    .max_ack_in           (max_ack),
    .sums_held_in         (sums_held),
    .held_sums_out        (held_sums),
    .record_req_in        (record_req),
    .record_fetch_out     (record_fetch),
    .record_valid_out     (record_valid),
    .record_data_out      (record_data)
  );

  sce_record_port u_record_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .seam_push_in       (seam_push),
    .seam_type_in       (seam_type),
    .seam_parity_in     (seam_parity),
    .seam_side_in       (seam_side),
    .seam_key_a_in      (seam_key_a),
    .seam_key_b_in      (seam_key_b),
    .seam_space_out     (seam_space),
    .seam_sums_space_out (seam_sums_space),
    .held_sums_in       (held_sums),
    .max_valid_in       (max_valid),
    .sums_held_out      (sums_held),
    .record_req_out     (record_req),
    .record_fetch_in    (record_fetch),
    .record_valid_in    (record_valid),
    .record_data_in     (record_data),
    .rec_valid_out      (rec_valid_out),
    .rec_last_out       (rec_last_out),
    .rec_data_out       (rec_data_out),
    .rec_credit_in      (rec_credit_in),
    .rec_seam_credit_in (rec_seam_credit_in)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_out     <= 1'b0;
      end_overflow_out <= 1'b0;
    end else begin
      overflow_out     <= overflow_labels | overflow_queue | overflow_keys;
      end_overflow_out <= overflow_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  sce_sram_2p512x16 u_label_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_en_in    (lram_rd_en),
    .a_write_in (1'b0),
    .a_addr_in  (lram_rd_addr),
    .a_data_in  (16'd0),
    .a_data_out (lram_rd_data),
    .b_en_in    (lram_wr_en),
    .b_write_in (1'b1),
    .b_addr_in  (lram_wr_addr),
    .b_data_in  (lram_wr_data),
    .b_data_out (lram_unused_b)
  );

  sce_sram_1p256x64 u_accum_ram0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .en_in    (mem_en),
    .write_in (mem_write),
    .addr_in  (mem_addr),
    .data_in  (mem_wdata[63:0]),
    .mask_in  ('1),
    .data_out (mem_rdata[63:0])
  );

  sce_sram_1p256x64 u_accum_ram1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .en_in    (mem_en),
    .write_in (mem_write),
    .addr_in  (mem_addr),
    .data_in  (mem_wdata[127:64]),
    .mask_in  ('1),
    .data_out (mem_rdata[127:64])
  );

  // The write port of the label memory returns no data
  logic unused;
  assign unused = ^lram_unused_b;

endmodule
