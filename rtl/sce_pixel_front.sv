// ---------------------------------------------------------------------------
// sce_pixel_front.sv : pixel port flops, counters and frame acceptance
// ---------------------------------------------------------------------------
module sce_pixel_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [11:0] pix_data_in,
  input  logic        pix_valid_in,
  input  logic        pix_line_in,
  input  logic        pix_frame_in,
  input  logic        cfg_enable_in,
  input  logic [11:0] cfg_offset_in,
  input  logic [4:0]  cfg_rows_in,
  input  logic [2:0]  cfg_bin_shift_in,

  input  logic        hist_ready_in,
  input  logic        bg_ready_in,

  output logic        px_valid_out,
  output logic [11:0] px_data_out,
  output logic [9:0]  px_column_out,
  output logic [11:0] px_line_out,
  output logic        px_first_out,
  output logic        px_last_out,
  output logic        px_row_end_out,
  output logic        px_frame_start_out,
  output logic        px_frame_end_out,
  output logic        abort_out,

  output logic        frame_open_out,
  output logic        frame_accept_out,
  output logic        enable_out,
  output logic [11:0] offset_out,
  output logic [4:0]  rows_out,
  output logic [2:0]  bin_shift_out,

  output logic        sta_frame_start_out,
  output logic        sta_frame_end_out,
  output logic [2:0]  sta_error_out
);

  // -------------------------------------------------------------------------
  // Port flops
  // -------------------------------------------------------------------------
  logic        valid_q;
  logic        line_q;
  logic        frame_q;
  logic        enable_q;
  logic [11:0] data_q;
  logic [11:0] offset_q;
  logic [4:0]  rows_q;
  logic [2:0]  bin_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      line_q   <= 1'b0;
      frame_q  <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      valid_q  <= pix_valid_in;
      line_q   <= pix_line_in;
      frame_q  <= pix_frame_in;
      enable_q <= cfg_enable_in;
    end
  end

  always_ff @(posedge clk) begin
    data_q      <= pix_data_in;
    offset_q    <= cfg_offset_in;
    rows_q      <= cfg_rows_in;
    bin_shift_q <= cfg_bin_shift_in;
  end

  assign enable_out = enable_q;

  // -------------------------------------------------------------------------
  // Frame state
  // -------------------------------------------------------------------------
  logic        frame_open;
  logic [10:0] column_count;
  logic [11:0] line_count;
  logic        line_full;
  logic        column_is_last;
  logic        last_line;
  logic        accept_ready;

  assign line_full      = column_count[10];
  assign column_is_last = ~column_count[10] & (&column_count[9:0]);
  assign last_line      = (line_count[11:7] == rows_out) & (&line_count[6:0]);
  assign accept_ready   = enable_q & hist_ready_in & bg_ready_in & ~abort_out;

  assign frame_open_out = frame_open;

  // -------------------------------------------------------------------------
  // Marker decode
  // -------------------------------------------------------------------------
  logic        take;
  logic        start;
  logic        new_line;
  logic        abort;
  logic        length_error;
  logic        early_error;
  logic        stray;
  logic        frame_end;
  logic        row_end;
  logic [9:0]  column;
  logic [11:0] line;

  always_comb begin
    take         = 1'b0;
    start        = 1'b0;
    new_line     = 1'b0;
    abort        = 1'b0;
    length_error = 1'b0;
    early_error  = 1'b0;
    stray        = 1'b0;

    if (valid_q) begin
      if (frame_open) begin
        if (frame_q) begin
          abort        = 1'b1;
          length_error = ~line_full;
          early_error  = ~last_line;
        end else if (line_q) begin
          if (line_full) begin
            take     = 1'b1;
            new_line = 1'b1;
          end else begin
            abort        = 1'b1;
            length_error = 1'b1;
          end
        end else begin
          if (line_full) begin
            abort        = 1'b1;
            length_error = 1'b1;
          end else begin
            take = 1'b1;
          end
        end
      end else if (frame_q && accept_ready) begin
        take  = 1'b1;
        start = 1'b1;
      end else begin
        stray = 1'b1;
      end
    end
  end

  always_comb begin
    if (start) begin
      column = 10'd0;
      line   = 12'd0;
    end else if (new_line) begin
      column = 10'd0;
      line   = line_count + 12'd1;
    end else begin
      column = column_count[9:0];
      line   = line_count;
    end
  end

  // Only a plain pixel can be column 1023
  assign row_end   = take & ~start & ~new_line & column_is_last & (&line_count[6:0]);
  assign frame_end = row_end & last_line;

  // -------------------------------------------------------------------------
  // Counters and frame state
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      column_count <= 11'd0;
      line_count   <= 12'd0;
    end else begin
      if (start) begin
        frame_open <= 1'b1;
      end else if (abort || frame_end) begin
        frame_open <= 1'b0;
      end

      if (take) begin
        column_count <= {1'b0, column} + 11'd1;
        line_count   <= line;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pixel stage and status pulses
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid_out        <= 1'b0;
      px_row_end_out      <= 1'b0;
      px_frame_start_out  <= 1'b0;
      px_frame_end_out    <= 1'b0;
      abort_out           <= 1'b0;
      sta_frame_end_out   <= 1'b0;
      sta_error_out       <= 3'b000;
    end else begin
      px_valid_out        <= take;
      px_row_end_out      <= row_end;
      px_frame_start_out  <= start;
      px_frame_end_out    <= frame_end;
      abort_out           <= abort;
      sta_frame_end_out   <= frame_end | abort;
      sta_error_out       <= {stray, early_error, length_error};
    end
  end

  assign sta_frame_start_out = px_frame_start_out;
  assign frame_accept_out    = start;

  // The line counter takes the line of every pixel that leaves, so it serves
  // as the line of the pixel stage
  assign px_line_out = line_count;

  always_ff @(posedge clk) begin
    px_data_out   <= data_q;
    px_column_out <= column;
    px_first_out  <= (column == 10'd0);
    px_last_out   <= (&column);
  end

  // -------------------------------------------------------------------------
  // Configuration shadow
  // -------------------------------------------------------------------------
  logic shadow_clk;

  sce_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable_in (start),
    .test_mode (test_mode),
    .clk_out   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    offset_out    <= offset_q;
    rows_out      <= rows_q;
    bin_shift_out <= bin_shift_q;
  end

endmodule
