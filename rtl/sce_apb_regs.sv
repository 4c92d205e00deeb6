// ---------------------------------------------------------------------------
// sce_apb_regs.sv : APB3 slave, register file and interrupt
// ---------------------------------------------------------------------------
module sce_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // APB3
  // PENABLE, the byte offset and the undefined data bits are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic        psel_in,
  input  logic        penable_in,
  input  logic        pwrite_in,
  input  logic [11:0] paddr_in,
  input  logic [31:0] pwdata_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata_out,
  output logic        pready_out,
  output logic        pslverr_out,
  output logic        irq_out,

  // Configuration registers
  output logic        cfg_write_out,
  output logic        cfg_enable_out,
  output logic [2:0]  cfg_bin_shift_out,
  output logic [5:0]  cfg_frame_rows_out,
  output logic [11:0] cfg_offset_out,
  output logic [11:0] cfg_bg_init_out,

  // Status from the synchroniser
  input  logic        config_busy_in,
  input  logic        pix_reset_in,
  input  logic [8:0]  list_star_count_in,
  input  logic        list_valid_in,
  input  logic [7:0]  list_frame_number_in,
  input  logic [15:0] list_drop_count_in,
  input  logic [15:0] frame_count_in,
  input  logic [15:0] lost_count_in,
  input  logic [31:0] pixel_count_in,
  input  logic        frame_open_in,
  input  logic        draining_in,
  input  logic        list_done_event_in,
  input  logic        list_lost_event_in,
  input  logic [5:0]  error_event_in
);

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_FRAME_ROWS  = 10'h002;
  localparam logic [9:0] ADDR_OFFSET      = 10'h003;
  localparam logic [9:0] ADDR_BG_INIT     = 10'h004;
  localparam logic [9:0] ADDR_STATUS      = 10'h005;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h007;
  localparam logic [9:0] ADDR_ERRORS      = 10'h008;
  localparam logic [9:0] ADDR_LIST_STATUS = 10'h009;
  localparam logic [9:0] ADDR_DROP_COUNT  = 10'h00A;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_LOST_COUNT  = 10'h00C;
  localparam logic [9:0] ADDR_PIXEL_COUNT = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  logic [9:0]  word;
  logic        respond;
  logic        write;
  logic        read;
  logic        known;
  logic        writable;
  logic        rows_legal;
  logic        write_error;
  logic        cfg_write;
  logic        cfg_clk;
  logic [31:0] read_data;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [5:0]  errors;
  logic [2:0]  irq_events;

  // =========================================================================
  // Transfer
  // =========================================================================
  // Every transfer is answered in the cycle after it is first seen, so the
  // access phase carries PREADY with no wait state. A transfer caught in its
  // access phase by the end of a reset is answered one cycle late.
  assign word    = paddr_in[11:2];
  assign respond = psel_in & ~pready_out;
  assign write   = respond & pwrite_in;
  assign read    = respond & ~pwrite_in;

  always_comb begin
    case (word)
      ADDR_ID, ADDR_CTRL, ADDR_FRAME_ROWS, ADDR_OFFSET, ADDR_BG_INIT, ADDR_STATUS,
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ERRORS, ADDR_LIST_STATUS, ADDR_DROP_COUNT,
      ADDR_FRAME_COUNT, ADDR_LOST_COUNT, ADDR_PIXEL_COUNT: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  always_comb begin
    case (word)
      ADDR_CTRL, ADDR_FRAME_ROWS, ADDR_OFFSET, ADDR_BG_INIT,
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_ERRORS: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  assign rows_legal  = (pwdata_in[5:0] >= 6'd2) & (pwdata_in[5:0] <= 6'd32);
  assign write_error = ~writable | ((word == ADDR_FRAME_ROWS) & ~rows_legal);

  assign cfg_write = write & ~write_error & ((word == ADDR_CTRL) | (word == ADDR_FRAME_ROWS) |
                                             (word == ADDR_OFFSET) | (word == ADDR_BG_INIT));

  always_comb begin
    read_data = '0;
    case (word)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {25'd0, cfg_bin_shift_out, 3'd0, cfg_enable_out};
      ADDR_FRAME_ROWS:  read_data = {26'd0, cfg_frame_rows_out};
      ADDR_OFFSET:      read_data = {20'd0, cfg_offset_out};
      ADDR_BG_INIT:     read_data = {20'd0, cfg_bg_init_out};
      ADDR_STATUS:      read_data = {28'd0, draining_in, frame_open_in, config_busy_in, pix_reset_in};
      ADDR_IRQ_STATUS:  read_data = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
      ADDR_ERRORS:      read_data = {26'd0, errors};
      ADDR_LIST_STATUS: read_data = {list_frame_number_in, 7'd0, list_valid_in, 7'd0, list_star_count_in};
      ADDR_DROP_COUNT:  read_data = {16'd0, list_drop_count_in};
      ADDR_FRAME_COUNT: read_data = {16'd0, frame_count_in};
      ADDR_LOST_COUNT:  read_data = {16'd0, lost_count_in};
      ADDR_PIXEL_COUNT: read_data = pixel_count_in;
      default:          read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_out  <= 1'b0;
      pslverr_out <= 1'b0;
      prdata_out  <= '0;
    end else begin
      pready_out  <= respond;
      pslverr_out <= (read & ~known) | (write & write_error);
      prdata_out  <= read ? read_data : 32'd0;
    end
  end

  // =========================================================================
  // Configuration registers
  // =========================================================================
  // Kept open during reset, so that the group is cleared in simulation even
  // when the reset net starts low and never falls
  sce_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable_in (cfg_write | ~rst_n),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable_out     <= 1'b0;
      cfg_bin_shift_out  <= 3'd0;
      cfg_frame_rows_out <= 6'd32;
      cfg_offset_out     <= 12'd16;
      cfg_bg_init_out    <= 12'd0;
    end else begin
      if (word == ADDR_CTRL) begin
        cfg_enable_out    <= pwdata_in[0];
        cfg_bin_shift_out <= pwdata_in[6:4];
      end
      if (word == ADDR_FRAME_ROWS) begin
        cfg_frame_rows_out <= pwdata_in[5:0];
      end
      if (word == ADDR_OFFSET) begin
        cfg_offset_out <= pwdata_in[11:0];
      end
      if (word == ADDR_BG_INIT) begin
        cfg_bg_init_out <= pwdata_in[11:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write_out <= 1'b0;
    end else begin
      cfg_write_out <= cfg_write;
    end
  end

  // =========================================================================
  // Interrupt and error registers
  // =========================================================================
  // An event in the cycle of a clearing write wins, so no event is lost
  assign irq_events = {list_lost_event_in, |error_event_in, list_done_event_in};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      errors     <= '0;
      irq_out    <= 1'b0;
    end else begin
      if (write & (word == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~pwdata_in[2:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end

      if (write & (word == ADDR_IRQ_ENABLE)) begin
        irq_enable <= pwdata_in[2:0];
      end

      if (write & (word == ADDR_ERRORS)) begin
        errors <= (errors & ~pwdata_in[5:0]) | error_event_in;
      end else begin
        errors <= errors | error_event_in;
      end

      irq_out <= |(irq_status & irq_enable);
    end
  end

endmodule
