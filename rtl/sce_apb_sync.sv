// ---------------------------------------------------------------------------
// sce_apb_sync.sv : configuration and status handshakes between clock domains
// ---------------------------------------------------------------------------
module sce_apb_sync (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        test_mode,

  // APB side: configuration registers
  input  logic        cfg_write_in,
  input  logic        cfg_enable_in,
  input  logic [2:0]  cfg_bin_shift_in,
  input  logic [5:0]  cfg_frame_rows_in,
  input  logic [11:0] cfg_offset_in,
  input  logic [11:0] cfg_bg_init_in,
  output logic        config_busy_out,
  output logic        pix_reset_out,

  // APB side: last transferred status
  output logic [8:0]  list_star_count_out,
  output logic        list_valid_out,
  output logic [7:0]  list_frame_number_out,
  output logic [15:0] list_drop_count_out,
  output logic [15:0] frame_count_out,
  output logic [15:0] lost_count_out,
  output logic [31:0] pixel_count_out,
  output logic        frame_open_out,
  output logic        draining_out,
  output logic        list_done_event_out,
  output logic        list_lost_event_out,
  output logic [5:0]  error_event_out,

  // Pixel side: configuration
  output logic        pix_cfg_update_out,
  output logic        pix_cfg_enable_out,
  output logic [2:0]  pix_cfg_bin_shift_out,
  output logic [5:0]  pix_cfg_frame_rows_out,
  output logic [11:0] pix_cfg_offset_out,
  output logic [11:0] pix_cfg_bg_init_out,

  // Pixel side: status
  input  logic [8:0]  pix_list_star_count_in,
  input  logic        pix_list_valid_in,
  input  logic [7:0]  pix_list_frame_number_in,
  input  logic [15:0] pix_list_drop_count_in,
  input  logic [15:0] pix_frame_count_in,
  input  logic [15:0] pix_lost_count_in,
  input  logic [31:0] pix_pixel_count_in,
  input  logic        pix_frame_open_in,
  input  logic        pix_draining_in,
  input  logic        pix_list_done_in,
  input  logic        pix_list_lost_in,
  input  logic [5:0]  pix_error_in
);

  localparam int CONFIG_BITS = 34;
  localparam int STATUS_BITS = 100;
  localparam int EVENT_BITS  = 8;

  // Reset values of CTRL, FRAME_ROWS, OFFSET and BG_INIT
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 3'd0, 6'd32, 12'd16, 12'd0};

  // =========================================================================
  // Configuration, APB side (source)
  // =========================================================================
  logic                   pixel_active;
  logic                   cfg_seen;
  logic                   status_seen;
  logic                   cfg_request;
  logic                   cfg_acknowledge_apb;
  logic                   cfg_dirty;
  logic                   cfg_resend;
  logic [1:0]             link_settle;
  logic                   link_ready;
  logic                   cfg_busy;
  logic                   cfg_launch;
  logic                   cfg_hold_clk;
  logic [CONFIG_BITS-1:0] cfg_hold;

  // Pixel domain out of reset, seen from the APB side.
  // Both stages clear asynchronously with the pixel reset, so a reset of any length is seen.
  sce_sync_bit u_pixel_active_sync (
    .clk      (apb_clk),
    .rst_n    (pix_rst_n),
    .data_in  (1'b1),
    .data_out (pixel_active)
  );

  sce_sync_bit u_cfg_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (cfg_seen),
    .data_out (cfg_acknowledge_apb)
  );

  // After an APB reset the request is held low for three more cycles, so the
  // pixel side sees it fall before the reset values are sent whatever the
  // clock ratio.
  assign link_ready = &link_settle;
  assign cfg_busy   = cfg_request != cfg_acknowledge_apb;
  assign cfg_launch = (cfg_dirty | cfg_resend) & ~cfg_busy & pixel_active & link_ready;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      link_settle <= 2'd0;
      cfg_request <= 1'b0;
      cfg_dirty   <= 1'b0;
      cfg_resend  <= 1'b1;
    end else begin
      if (!link_ready) begin
        link_settle <= link_settle + 2'd1;
      end

      if (cfg_launch) begin
        cfg_request <= ~cfg_request;
      end

      if (cfg_write_in) begin
        cfg_dirty <= 1'b1;
      end else if (cfg_launch) begin
        cfg_dirty <= 1'b0;
      end

      // A pixel reset loses the pixel copy, so it is sent again
      if (!pixel_active) begin
        cfg_resend <= 1'b1;
      end else if (cfg_launch) begin
        cfg_resend <= 1'b0;
      end
    end
  end

  // The pixel reset itself marks the configuration busy, because cfg_resend
  // is set only at the next edge and PIX_RESET must not be seen without it.
  assign config_busy_out = cfg_dirty | cfg_resend | cfg_busy | ~pixel_active;
  assign pix_reset_out   = ~pixel_active;

  // Held data, stable while the request is outstanding. It has no reset and
  // its gate stays closed during reset, because it is loaded at the edge that
  // toggles the request and the pixel side may be capturing it at any time.
  sce_clock_gate u_cfg_hold_gate (
    .clk       (apb_clk),
    .enable_in (cfg_launch),
    .test_mode (test_mode),
    .clk_out   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold <= {cfg_enable_in, cfg_bin_shift_in, cfg_frame_rows_in, cfg_offset_in, cfg_bg_init_in};
  end

  // =========================================================================
  // Configuration, pixel side (destination)
  // =========================================================================
  logic                   cfg_request_pix;
  logic                   cfg_capture;
  logic                   cfg_capture_clk;
  logic [CONFIG_BITS-1:0] cfg_pix;

  sce_sync_bit u_cfg_request_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .data_in  (cfg_request),
    .data_out (cfg_request_pix)
  );

  assign cfg_capture = cfg_request_pix != cfg_seen;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_seen           <= 1'b0;
      pix_cfg_update_out <= 1'b0;
    end else begin
      cfg_seen           <= cfg_request_pix;
      pix_cfg_update_out <= cfg_capture;
    end
  end

  sce_clock_gate u_cfg_capture_gate (
    .clk       (pix_clk),
    .enable_in (cfg_capture | ~pix_rst_n),
    .test_mode (test_mode),
    .clk_out   (cfg_capture_clk)
  );

  // Qualified capture of the APB held data
  always_ff @(posedge cfg_capture_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_pix <= CONFIG_RESET;
    end else begin
      cfg_pix <= cfg_hold;
    end
  end

  assign pix_cfg_enable_out     = cfg_pix[33];
  assign pix_cfg_bin_shift_out  = cfg_pix[32:30];
  assign pix_cfg_frame_rows_out = cfg_pix[29:24];
  assign pix_cfg_offset_out     = cfg_pix[23:12];
  assign pix_cfg_bg_init_out    = cfg_pix[11:0];

  // =========================================================================
  // Status, pixel side (source)
  // =========================================================================
  logic                   status_request;
  logic                   status_acknowledge_pix;
  logic [3:0]             status_settle;
  logic                   status_launch;
  logic                   status_hold_clk;
  logic [EVENT_BITS-1:0]  event_new;
  logic [EVENT_BITS-1:0]  event_pending;
  logic [STATUS_BITS-1:0] status_hold;
  logic [EVENT_BITS-1:0]  event_hold;

  sce_sync_bit u_status_acknowledge_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .data_in  (status_seen),
    .data_out (status_acknowledge_pix)
  );

  assign event_new = {pix_list_done_in, pix_list_lost_in, pix_error_in};

  // After a pixel reset the request stays low for 16 cycles, longer than the
  // APB side takes to notice the reset, so the first snapshot is not missed.
  assign status_launch = (status_request == status_acknowledge_pix) & (&status_settle);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status_settle  <= 4'd0;
      status_request <= 1'b0;
      event_pending  <= '0;
    end else begin
      if (!(&status_settle)) begin
        status_settle <= status_settle + 4'd1;
      end

      if (status_launch) begin
        status_request <= ~status_request;
        event_pending  <= '0;
      end else begin
        event_pending  <= event_pending | event_new;
      end
    end
  end

  // Held snapshot without a reset, for the same reason as the configuration
  sce_clock_gate u_status_hold_gate (
    .clk       (pix_clk),
    .enable_in (status_launch),
    .test_mode (test_mode),
    .clk_out   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= {pix_list_star_count_in, pix_list_valid_in, pix_list_frame_number_in,
                    pix_list_drop_count_in, pix_frame_count_in, pix_lost_count_in,
                    pix_pixel_count_in, pix_frame_open_in, pix_draining_in};
    event_hold  <= event_pending | event_new;
  end

  // =========================================================================
  // Status, APB side (destination)
  // =========================================================================
  logic                   status_request_apb;
  logic                   status_capture;
  logic                   status_capture_clk;
  logic [STATUS_BITS-1:0] status_apb;

  sce_sync_bit u_status_request_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (status_request),
    .data_out (status_request_apb)
  );

  // No capture while the pixel domain is in reset, so reads keep the last values
  assign status_capture = (status_request_apb != status_seen) & pixel_active;

  // A pixel reset drops the status request to 0. The acknowledge follows it
  // during the reset, so the snapshot held from before the reset is never
  // captured again and its events are not delivered twice.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_seen <= 1'b0;
    end else if (!pixel_active) begin
      status_seen <= 1'b0;
    end else if (status_capture) begin
      status_seen <= status_request_apb;
    end
  end

  sce_clock_gate u_status_capture_gate (
    .clk       (apb_clk),
    .enable_in (status_capture | ~apb_rst_n),
    .test_mode (test_mode),
    .clk_out   (status_capture_clk)
  );

  // Qualified capture of the pixel held data
  always_ff @(posedge status_capture_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_apb <= '0;
    end else begin
      status_apb <= status_hold;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      list_done_event_out <= 1'b0;
      list_lost_event_out <= 1'b0;
      error_event_out     <= '0;
    end else if (status_capture) begin
      {list_done_event_out, list_lost_event_out, error_event_out} <= event_hold;
    end else begin
      list_done_event_out <= 1'b0;
      list_lost_event_out <= 1'b0;
      error_event_out     <= '0;
    end
  end

  assign list_star_count_out   = status_apb[99:91];
  assign list_valid_out        = status_apb[90];
  assign list_frame_number_out = status_apb[89:82];
  assign list_drop_count_out   = status_apb[81:66];
  assign frame_count_out       = status_apb[65:50];
  assign lost_count_out        = status_apb[49:34];
  assign pixel_count_out       = status_apb[33:2];
  assign frame_open_out        = status_apb[1];
  assign draining_out          = status_apb[0];

endmodule
