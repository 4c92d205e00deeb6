// ---------------------------------------------------------------------------
// sce_histogram.sv : per-tile 64-bin histograms in two SRAM banks
// ---------------------------------------------------------------------------
module sce_histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        px_valid_in,
  input  logic [12:0] px_diff_in,
  input  logic [2:0]  px_tile_in,
  input  logic        px_row_end_in,
  input  logic        abort_token_in,
  input  logic        abort_in,
  input  logic [2:0]  bin_shift_in,

  input  logic        scan_busy_in,
  input  logic        scan_read_in,
  input  logic [8:0]  scan_read_addr_in,
  input  logic        scan_write_in,
  input  logic [8:0]  scan_write_addr_in,

  output logic        hist_ready_out,
  output logic        read_free_out,
  output logic        write_free_out,
  output logic [31:0] read_data_out,
  output logic        row_written_out,
  output logic        row_bank_out
);

  // -------------------------------------------------------------------------
  // Bin select
  // -------------------------------------------------------------------------
  logic signed [12:0] shifted;
  logic               in_window;
  logic [5:0]         bin;

  assign shifted   = $signed(px_diff_in) >>> bin_shift_in;
  assign in_window = (&shifted[12:5]) | ~(|shifted[12:5]);

  always_comb begin
    if (in_window) begin
      bin = {~shifted[5], shifted[4:0]};
    end else if (shifted[12]) begin
      bin = 6'd0;
    end else begin
      bin = 6'd63;
    end
  end

  // -------------------------------------------------------------------------
  // Stage A: read issue
  // -------------------------------------------------------------------------
  logic       count_bank;
  logic       a_valid;
  logic       a_row_end;
  logic       a_abort;
  logic [8:0] a_addr;
  logic       a_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_bank <= 1'b0;
      a_valid    <= 1'b0;
      a_row_end  <= 1'b0;
      a_abort    <= 1'b0;
    end else begin
      if (px_valid_in && px_row_end_in) begin
        count_bank <= ~count_bank;
      end
      a_valid   <= px_valid_in;
      a_row_end <= px_valid_in & px_row_end_in;
      a_abort   <= abort_token_in;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= {count_bank, px_tile_in, bin[5:1]};
    a_half <= bin[0];
  end

  // -------------------------------------------------------------------------
  // Stage B: match against updates in flight
  // -------------------------------------------------------------------------
  logic       b_valid;
  logic       b_row_end;
  logic       b_abort;
  logic [8:0] b_addr;
  logic       b_half;

  logic        c_valid;
  logic        c_row_end;
  logic        c_abort;
  logic [8:0]  c_addr;
  logic        c_half;
  logic        c_forward1;
  logic        c_forward2;
  logic        c_forward3;

  logic        w_valid;
  logic        w_row_end;
  logic        w_abort;
  logic [8:0]  w_addr;
  logic [31:0] w_data;
  logic        w2_valid;
  logic [8:0]  w2_addr;
  logic [31:0] w2_data;
  logic [31:0] w3_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid    <= 1'b0;
      b_row_end  <= 1'b0;
      b_abort    <= 1'b0;
      c_valid    <= 1'b0;
      c_row_end  <= 1'b0;
      c_abort    <= 1'b0;
      c_forward1 <= 1'b0;
      c_forward2 <= 1'b0;
      c_forward3 <= 1'b0;
    end else begin
      b_valid    <= a_valid;
      b_row_end  <= a_row_end;
      b_abort    <= a_abort;
      c_valid    <= b_valid;
      c_row_end  <= b_row_end;
      c_abort    <= b_abort;
      c_forward1 <= b_valid & c_valid & (b_addr == c_addr);
      c_forward2 <= b_valid & w_valid & (b_addr == w_addr);
      c_forward3 <= b_valid & w2_valid & (b_addr == w2_addr);
    end
  end

  always_ff @(posedge clk) begin
    b_addr <= a_addr;
    b_half <= a_half;
    c_addr <= b_addr;
    c_half <= b_half;
  end

  // -------------------------------------------------------------------------
  // Stage C: increment
  // -------------------------------------------------------------------------
  // The three updates before this one are not yet readable: two are still in
  // the pipeline and the third is written on the same edge as this read.
  logic [31:0] base;
  logic [15:0] count;
  logic [15:0] count_next;

  always_comb begin
    if (c_forward1) begin
      base = w_data;
    end else if (c_forward2) begin
      base = w2_data;
    end else if (c_forward3) begin
      base = w3_data;
    end else begin
      base = read_data_out;
    end
  end

  assign count      = c_half ? base[31:16] : base[15:0];
  assign count_next = count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid   <= 1'b0;
      w_row_end <= 1'b0;
      w_abort   <= 1'b0;
      w2_valid  <= 1'b0;
    end else begin
      w_valid   <= c_valid;
      w_row_end <= c_row_end;
      w_abort   <= c_abort;
      w2_valid  <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_addr  <= c_addr;
    w_data  <= c_half ? {count_next, base[15:0]} : {base[31:16], count_next};
    w2_addr <= w_addr;
    w2_data <= w_data;
    w3_data <= w2_data;
  end

  assign row_written_out = w_valid & w_row_end;
  assign row_bank_out    = w_addr[8];

  // -------------------------------------------------------------------------
  // Bank clear after reset and abort
  // -------------------------------------------------------------------------
  localparam logic [1:0] CLEAR_IDLE  = 2'd0;
  localparam logic [1:0] CLEAR_DRAIN = 2'd1;
  localparam logic [1:0] CLEAR_WAIT  = 2'd2;
  localparam logic [1:0] CLEAR_RUN   = 2'd3;

  logic [1:0] clear_state;
  logic [8:0] clear_addr;
  logic       clear_write;

  assign clear_write = (clear_state == CLEAR_RUN) & ~w_valid;

  // Wait for the aborted frame's last update, then for the median scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_WAIT;
      clear_addr  <= 9'd0;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (abort_in) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        CLEAR_DRAIN: begin
          if (w_abort) begin
            clear_state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (!scan_busy_in) begin
            clear_state <= CLEAR_RUN;
            clear_addr  <= 9'd0;
          end
        end
        default: begin
          if (clear_write) begin
            clear_addr <= clear_addr + 9'd1;
            if (&clear_addr) begin
              clear_state <= CLEAR_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign hist_ready_out = (clear_state == CLEAR_IDLE);

  // -------------------------------------------------------------------------
  // Histogram memory
  // -------------------------------------------------------------------------
  logic       port_a_enable;
  logic [8:0] port_a_addr;
  logic       port_b_enable;
  logic [8:0] port_b_addr;
  logic [31:0] port_b_data;
  logic [31:0] port_b_unused;

  assign read_free_out  = ~a_valid;
  assign write_free_out = ~w_valid & (clear_state != CLEAR_RUN);

  assign port_a_enable = a_valid | scan_read_in;
  assign port_a_addr   = a_valid ? a_addr : scan_read_addr_in;

  assign port_b_enable = w_valid | clear_write | scan_write_in;
  assign port_b_addr   = w_valid ? w_addr : (clear_write ? clear_addr : scan_write_addr_in);
  assign port_b_data   = w_valid ? w_data : 32'd0;

  sce_sram_2p512x32 u_hist_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_en_in    (port_a_enable),
    .a_write_in (1'b0),
    .a_addr_in  (port_a_addr),
    .a_data_in  (32'd0),
    .a_data_out (read_data_out),
    .b_en_in    (port_b_enable),
    .b_write_in (1'b1),
    .b_addr_in  (port_b_addr),
    .b_data_in  (port_b_data),
    .b_data_out (port_b_unused)
  );

endmodule
