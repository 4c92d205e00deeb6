// ---------------------------------------------------------------------------
// sce_median_table.sv : tile background table and background answers
// ---------------------------------------------------------------------------
module sce_median_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Medians, straight from the partition port flops
  input  logic [3:0]       med_valid_in,
  input  logic [3:0][4:0]  med_row_in,
  input  logic [3:0][2:0]  med_tile_in,
  input  logic [3:0][11:0] med_value_in,

  // Background requests and answers
  input  logic [3:0]       bg_req_in,
  input  logic [3:0][4:0]  bg_req_row_in,
  input  logic [11:0]      bg_init_in,
  output logic [3:0]       bg_valid_out,
  output logic [3:0][2:0]  bg_tile_out,
  output logic [3:0][11:0] bg_value_out
);

  localparam int REQUEST_DEPTH = 2;
  localparam int CLEAR_WORDS   = 256;
  localparam int LAST_STEP     = 10;

  // =========================================================================
  // Landing flops
  // =========================================================================
  logic [3:0]       med_valid;
  logic [3:0][19:0] med_entry;
  logic [3:0]       bg_req;
  logic [3:0][4:0]  bg_req_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      med_valid <= '0;
      bg_req    <= '0;
    end else begin
      med_valid <= med_valid_in;
      bg_req    <= bg_req_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      med_entry[k]  <= {med_row_in[k], med_tile_in[k], med_value_in[k]};
      bg_req_row[k] <= bg_req_row_in[k];
    end
  end

  // =========================================================================
  // Median slots, one per tile of each stripe
  // =========================================================================
  // A tile row's eight medians are gathered into the two table words of their
  // stripe, and a word is written with the mask of its pending tiles. A slot is
  // reused only by the next tile row of its stripe, at least 128 lines later,
  // so the row of the last median stands for every pending slot.
  logic [3:0][7:0][11:0] slot_value;
  logic [3:0][7:0]       slot_pending;
  logic [3:0][4:0]       slot_row;
  logic [3:0][1:0]       word_waiting;
  logic [3:0]            median_waiting;
  logic [3:0][7:0]       slot_written;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_waiting[k][0] = |slot_pending[k][3:0];
      word_waiting[k][1] = |slot_pending[k][7:4];
      median_waiting[k]  = |word_waiting[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 8; t++) begin
          if (med_valid[k] & (med_entry[k][14:12] == 3'(t))) begin
            slot_pending[k][t] <= 1'b1;
          end else if (slot_written[k][t]) begin
            slot_pending[k][t] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_median_stripe
    logic row_clk;

    sce_clock_gate u_row_gate (
      .clk       (clk),
      .enable_in (med_valid[k]),
      .test_mode (test_mode),
      .clk_out   (row_clk)
    );

    logic [4:0] row;

    always_ff @(posedge row_clk) begin
      row <= med_entry[k][19:15];
    end

    assign slot_row[k] = row;

    for (genvar t = 0; t < 8; t++) begin : g_median_slot
      logic slot_clk;

      sce_clock_gate u_slot_gate (
        .clk       (clk),
        .enable_in (med_valid[k] & (med_entry[k][14:12] == 3'(t))),
        .test_mode (test_mode),
        .clk_out   (slot_clk)
      );

      logic [11:0] value;

      always_ff @(posedge slot_clk) begin
        value <= med_entry[k][11:0];
      end

      assign slot_value[k][t] = value;
    end
  end

  // =========================================================================
  // Request queues, one per stripe
  // =========================================================================
  // Two entries hold the row 0 and row 1 requests that follow a reset or abort
  logic [3:0][REQUEST_DEPTH-1:0][4:0] request_queue;
  logic [3:0]                         request_head;
  logic [3:0]                         request_tail;
  logic [3:0][1:0]                    request_count;
  logic [3:0]                         request_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (bg_req[k] & (request_count[k] != 2'(REQUEST_DEPTH))) begin
          request_tail[k] <= ~request_tail[k];
        end
        if (request_pop[k]) begin
          request_head[k] <= ~request_head[k];
        end
        request_count[k] <= request_count[k]
                            + {1'b0, bg_req[k] & (request_count[k] != 2'(REQUEST_DEPTH))}
                            - {1'b0, request_pop[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (bg_req[k] & (request_count[k] != 2'(REQUEST_DEPTH))) begin
        request_queue[k][request_tail[k]] <= bg_req_row[k];
      end
    end
  end

  // =========================================================================
  // Clear after reset
  // =========================================================================
  logic [8:0] clear_address;
  logic       clearing;

  assign clearing = clear_address != 9'(CLEAR_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  // =========================================================================
  // Answer sequencer
  // =========================================================================
  // Word A (tiles 0 to 3) is read at step 0 and word B (tiles 4 to 7) at
  // step 5, and tiles leave one per cycle from step 3. The macro's output
  // changes only on a read, and median writes keep its read enable low, so
  // each word is taken straight from the wrapper's read register: A from
  // step 2 to 6, B from step 7 to 10.
  logic        answer_active;
  logic [3:0]  answer_step;
  logic [1:0]  answer_stripe;
  logic [4:0]  answer_row;
  logic [3:0]  eligible;
  logic [1:0]  answer_priority;
  logic        answer_start;
  logic [1:0]  answer_choice;
  logic        answer_read;
  logic [63:0] ram_data;
  logic [2:0]  send_tile;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] send_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic        send_known;
  logic [11:0] send_median;

  // A request waits until every median of its stripe is in the table
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = (request_count[k] != 2'd0) & ~median_waiting[k] & ~med_valid[k] & ~clearing;
    end
  end

  always_comb begin
    answer_choice = answer_priority;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(answer_priority + 2'(i))]) begin
        answer_choice = 2'(answer_priority + 2'(i));
      end
    end
  end

  assign answer_start = ~answer_active & (|eligible);
  assign answer_read  = answer_active & ((answer_step == 4'd0) | (answer_step == 4'd5));

  always_comb begin
    request_pop = '0;
    if (answer_start) begin
      request_pop[answer_choice] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_active   <= 1'b0;
      answer_step     <= '0;
      answer_stripe   <= '0;
      answer_priority <= '0;
    end else begin
      if (answer_start) begin
        answer_active   <= 1'b1;
        answer_step     <= '0;
        answer_stripe   <= answer_choice;
        answer_priority <= answer_choice + 2'd1;
      end else if (answer_active) begin
        answer_step <= answer_step + 4'd1;
        if (answer_step == 4'(LAST_STEP)) begin
          answer_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_start) begin
      answer_row <= request_queue[answer_choice][request_head[answer_choice]];
    end
  end

  assign send_tile = 3'(answer_step - 4'd3);

  always_comb begin
    case (send_tile[1:0])
      2'd0:    send_entry = ram_data[15:0];
      2'd1:    send_entry = ram_data[31:16];
      2'd2:    send_entry = ram_data[47:32];
      default: send_entry = ram_data[63:48];
    endcase
  end

  assign send_known  = send_entry[15];
  assign send_median = send_entry[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_valid_out <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bg_valid_out[k] <= answer_active & (answer_step >= 4'd3) & (answer_stripe == 2'(k));
      end
    end
  end

  // One register pair serves all four stripes, because each takes the
  // values only with its own bg_valid_out
  logic [2:0]  answer_tile;
  logic [11:0] answer_value;

  always_ff @(posedge clk) begin
    answer_tile  <= send_tile;
    answer_value <= send_known ? send_median : bg_init_in;
  end

  assign bg_tile_out  = {4{answer_tile}};
  assign bg_value_out = {4{answer_value}};

  // =========================================================================
  // Table RAM port
  // =========================================================================
  // One access per cycle: clear, then answer reads, then median words with
  // the stripes in rotating order.
  logic [1:0]  write_priority;
  logic [1:0]  write_choice;
  logic        write_half;
  logic        write_grant;
  logic [3:0]  write_lanes;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_mask;

  always_comb begin
    write_choice = write_priority;
    for (int i = 3; i >= 0; i--) begin
      if (median_waiting[2'(write_priority + 2'(i))]) begin
        write_choice = 2'(write_priority + 2'(i));
      end
    end
  end

  assign write_grant = ~clearing & ~answer_read & (|median_waiting);
  assign write_half  = ~word_waiting[write_choice][0];
  assign write_lanes = write_half ? slot_pending[write_choice][7:4] : slot_pending[write_choice][3:0];

  always_comb begin
    slot_written = '0;
    if (write_grant) begin
      slot_written[write_choice] = write_half ? 8'hF0 : 8'h0F;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_priority <= '0;
    end else if (write_grant) begin
      write_priority <= write_choice + 2'd1;
    end
  end

  // Entry {valid, 3'b0, value}; word = tile row * 8 + stripe * 2 + tile / 4
  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = '0;
    ram_write_data = '0;
    ram_mask       = '0;
    if (clearing) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = clear_address[7:0];
      ram_mask    = '1;
    end else if (answer_read) begin
      ram_enable  = 1'b1;
      ram_address = {answer_row, answer_stripe, answer_step[2]};
    end else if (write_grant) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = {slot_row[write_choice], write_choice, write_half};
      for (int lane = 0; lane < 4; lane++) begin
        ram_write_data[16*lane +: 16] = {4'b1000, slot_value[write_choice][{write_half, 2'(lane)}]};
        ram_mask[16*lane +: 16]       = {16{write_lanes[lane]}};
      end
    end
  end

  sce_sram_1p256x64 u_median_ram (
    .clk      (clk),
    .scan_en  (scan_en),
    .en_in    (ram_enable),
    .write_in (ram_write),
    .addr_in  (ram_address),
    .data_in  (ram_write_data),
    .mask_in  (ram_mask),
    .data_out (ram_data)
  );

endmodule
