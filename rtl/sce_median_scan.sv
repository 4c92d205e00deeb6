// ---------------------------------------------------------------------------
// sce_median_scan.sv : tile medians from a finished histogram bank
// ---------------------------------------------------------------------------
module sce_median_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        row_end_in,
  output logic [2:0]  row_tile_out,
  input  logic [11:0] row_bg_in,
  input  logic [4:0]  row_number_in,
  input  logic [4:0]  rows_in,
  input  logic [2:0]  bin_shift_in,

  input  logic        row_written_in,
  input  logic        row_bank_in,
  input  logic        read_free_in,
  input  logic        write_free_in,
  input  logic [31:0] read_data_in,

  output logic        read_out,
  output logic [8:0]  read_addr_out,
  output logic        write_out,
  output logic [8:0]  write_addr_out,

  output logic        busy_out,
  output logic        done_out,
  output logic [4:0]  next_row_out,

  output logic        med_valid_out,
  output logic [4:0]  med_row_out,
  output logic [2:0]  med_tile_out,
  output logic [11:0] med_value_out
);

  // -------------------------------------------------------------------------
  // Row latch
  // -------------------------------------------------------------------------
  logic        latch_clk;
  logic [2:0]  row_shift;
  logic [4:0]  row_number;
  logic [5:0]  row_after_next;

  assign row_after_next = {1'b0, row_number_in} + 6'd2;

  sce_clock_gate u_latch_gate (
    .clk       (clk),
    .enable_in (row_end_in),
    .test_mode (test_mode),
    .clk_out   (latch_clk)
  );

  // The freed threshold bank is reloaded with the row after next, which wraps
  // into the next frame for the last two rows
  always_ff @(posedge latch_clk) begin
    row_shift  <= bin_shift_in;
    row_number <= row_number_in;
    if (row_after_next > {1'b0, rows_in}) begin
      next_row_out <= 5'(row_after_next - {1'b0, rows_in} - 6'd1);
    end else begin
      next_row_out <= row_after_next[4:0];
    end
  end

  // -------------------------------------------------------------------------
  // Scan control
  // -------------------------------------------------------------------------
  logic       active;
  logic       bank;
  logic [8:0] read_count;
  logic [8:0] clear_count;
  logic [3:0] sent_count;

  assign read_out       = active & read_free_in & ~read_count[8];
  assign read_addr_out  = {bank, read_count[7:0]};
  assign write_out      = active & write_free_in & (clear_count < read_count);
  assign write_addr_out = {bank, clear_count[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_out    <= 1'b0;
      active      <= 1'b0;
      bank        <= 1'b0;
      read_count  <= 9'd0;
      clear_count <= 9'd0;
      sent_count  <= 4'd0;
      done_out    <= 1'b0;
    end else begin
      done_out <= 1'b0;

      if (row_end_in) begin
        busy_out <= 1'b1;
      end

      if (row_written_in) begin
        active      <= 1'b1;
        bank        <= row_bank_in;
        read_count  <= 9'd0;
        clear_count <= 9'd0;
        sent_count  <= 4'd0;
      end else if (active) begin
        if (read_out) begin
          read_count <= read_count + 9'd1;
        end
        if (write_out) begin
          clear_count <= clear_count + 9'd1;
        end
        if (med_valid_out) begin
          sent_count <= sent_count + 4'd1;
        end
        if (sent_count[3] && clear_count[8]) begin
          active   <= 1'b0;
          busy_out <= 1'b0;
          done_out <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Cumulative count
  // -------------------------------------------------------------------------
  logic       tag1_valid;
  logic [7:0] tag1_index;
  logic       tag2_valid;
  logic [7:0] tag2_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= read_out;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_index <= read_count[7:0];
    tag2_index <= tag1_index;
  end

  logic        tile_start;
  logic [12:0] running;
  logic        found;
  logic [12:0] running_base;
  logic        found_base;
  logic [17:0] sum_low;
  logic [17:0] sum_both;
  logic        hit_low;
  logic        hit_both;
  logic [5:0]  median_bin;

  assign tile_start   = (tag2_index[4:0] == 5'd0);
  assign running_base = tile_start ? 13'd0 : running;
  assign found_base   = tile_start ? 1'b0 : found;
  assign sum_low      = {5'd0, running_base} + {2'd0, read_data_in[15:0]};
  assign sum_both     = sum_low + {2'd0, read_data_in[31:16]};
  assign hit_low      = |sum_low[17:13];
  assign hit_both     = |sum_both[17:13];

  // A tile always holds 16384 counts, so the search ends inside the tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 13'd0;
      found      <= 1'b0;
      median_bin <= 6'd63;
    end else if (tag2_valid) begin
      running <= sum_both[12:0];
      found   <= found_base | hit_both;
      if (!found_base && hit_low) begin
        median_bin <= {tag2_index[4:0], 1'b0};
      end else if (!found_base && hit_both) begin
        median_bin <= {tag2_index[4:0], 1'b1};
      end else if (tile_start) begin
        median_bin <= 6'd63;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Conversion to DN
  // -------------------------------------------------------------------------
  logic        tile_done;
  logic [2:0]  tile_index;
  logic        convert_valid;
  logic [2:0]  convert_tile;
  logic [11:0] convert_bg;
  logic signed [12:0] convert_step;
  logic signed [12:0] bin_offset;
  logic [12:0]        half_bin;
  logic signed [12:0] centre_offset;
  logic signed [13:0] median_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= tag2_valid & (&tag2_index[4:0]);
    end
  end

  always_ff @(posedge clk) begin
    tile_index <= tag2_index[7:5];
  end

  // The low bits of the shifted bin offset are zero, so the half bin is ORed in
  assign bin_offset    = 13'(signed'({~median_bin[5], median_bin[4:0]})) <<< row_shift;
  assign half_bin      = (13'd1 << row_shift) >> 1;
  assign centre_offset = bin_offset | signed'(half_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= tile_done;
    end
  end

  always_ff @(posedge clk) begin
    convert_tile <= tile_index;
    convert_bg   <= row_bg_in;
    convert_step <= centre_offset;
  end

  assign row_tile_out = tile_index;

  assign median_sum = signed'({2'b00, convert_bg}) + {convert_step[12], convert_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      med_valid_out <= 1'b0;
      med_row_out   <= 5'd0;
      med_tile_out  <= 3'd0;
      med_value_out <= 12'd0;
    end else begin
      med_valid_out <= convert_valid;
      if (convert_valid) begin
        med_row_out  <= row_number;
        med_tile_out <= convert_tile;
        if (median_sum[13]) begin
          med_value_out <= 12'd0;
        end else if (median_sum[12]) begin
          med_value_out <= 12'd4095;
        end else begin
          med_value_out <= median_sum[11:0];
        end
      end
    end
  end

endmodule
