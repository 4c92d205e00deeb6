// ---------------------------------------------------------------------------
// top_control_tests.svh : directed tests of the top's control units
// ---------------------------------------------------------------------------

  localparam real MIN_PIX_RESET_NS = 8.7;
  localparam real MIN_APB_RESET_NS = 20.0;

  // =========================================================================
  // Common steps
  // =========================================================================
  task automatic configure(input logic [31:0] ctrl, input logic [31:0] rows,
                           input logic [31:0] offset, input logic [31:0] background);
    apb_write(CTRL, ctrl);
    apb_write(FRAME_ROWS, rows);
    apb_write(OFFSET, offset);
    apb_write(BG_INIT, background);
    wait_config_idle();
    pix_cycles(4);
  endtask

  // The pixel copy must match the APB registers once no transfer is in flight
  task automatic check_config_match(input string context_name);
    check(cfg_enable == apb_cfg_enable, {context_name, ": cfg_enable differs from CTRL"});
    check(cfg_bin_shift == apb_cfg_bin_shift, {context_name, ": cfg_bin_shift differs from CTRL"});
    check(cfg_rows == 5'(apb_cfg_frame_rows - 6'd1), {context_name, ": cfg_rows differs from FRAME_ROWS - 1"});
    check(cfg_offset == apb_cfg_offset, {context_name, ": cfg_offset differs from OFFSET"});
    check(bg_init == apb_cfg_bg_init, {context_name, ": bg_init differs from BG_INIT"});
  endtask

  task automatic check_config_reset_values(input string context_name);
    check(cfg_enable == 1'b0 && cfg_bin_shift == 3'd0 && cfg_rows == 5'd31 &&
          cfg_offset == 12'd16 && bg_init == 12'd0,
          $sformatf("%s: pixel configuration not at reset values (%0d %0d %0d %0d %0d)",
                    context_name, cfg_enable, cfg_bin_shift, cfg_rows, cfg_offset, bg_init));
  endtask

  task automatic stripe_start(input logic [3:0] stripes);
    pix_drive_edge();
    sta_frame_start = stripes;
    pix_drive_edge();
    sta_frame_start = '0;
  endtask

  // One line end of the given stripes, with their column 0 and 1023 bits
  task automatic edge_line(input logic [3:0] stripes, input logic [3:0] left, input logic [3:0] right);
    pix_drive_edge();
    edge_valid    = stripes;
    edge_left_fg  = left & stripes;
    edge_right_fg = right & stripes;
    pix_drive_edge();
    edge_valid    = '0;
    edge_left_fg  = '0;
    edge_right_fg = '0;
  endtask

  // Frame-end mark: both edge bits high without valid
  task automatic edge_mark(input logic [3:0] stripes);
    pix_drive_edge();
    edge_left_fg  = stripes;
    edge_right_fg = stripes;
    pix_drive_edge();
    edge_left_fg  = '0;
    edge_right_fg = '0;
  endtask

  task automatic stripe_end(input logic [3:0] stripes);
    pix_drive_edge();
    sta_frame_end = stripes;
    pix_drive_edge();
    sta_frame_end = '0;
  endtask

  task automatic stripe_error(input int stripe, input int bit_index);
    pix_drive_edge();
    sta_error[stripe][bit_index] = 1'b1;
    pix_drive_edge();
    sta_error = '0;
  endtask

  task automatic record_list(input int count, input logic error, input int drops);
    pix_drive_edge();
    list_done       = 1'b1;
    list_star_count = 9'(count);
    list_error      = error;
    list_drop_count = 16'(drops);
    pix_drive_edge();
    list_done = 1'b0;
    list_tag  = list_tag + 2'd1;
  endtask

  // Lists complete or are lost in frame order, so each takes the next tag
  task automatic lose_list();
    pix_drive_edge();
    list_lost = 1'b1;
    pix_drive_edge();
    list_lost = 1'b0;
    list_tag  = list_tag + 2'd1;
  endtask

  // Status reaches the APB side within one snapshot round trip
  task automatic wait_status();
    pix_cycles(40);
  endtask

  // =========================================================================
  // Register map
  // =========================================================================
  task automatic test_registers();
    logic [31:0] data;
    $display("TEST registers");

    // Reset values
    wait_config_idle();
    apb_expect(ID, 32'h5CE0_0100);
    apb_expect(CTRL, 32'h0);
    apb_expect(FRAME_ROWS, 32'd32);
    apb_expect(OFFSET, 32'd16);
    apb_expect(BG_INIT, 32'h0);
    apb_expect(STATUS, 32'h0);
    apb_expect(IRQ_STATUS, 32'h0);
    apb_expect(IRQ_ENABLE, 32'h0);
    apb_expect(ERRORS, 32'h0);
    apb_expect(LIST_STATUS, 32'h0);
    apb_expect(DROP_COUNT, 32'h0);
    apb_expect(FRAME_COUNT, 32'h0);
    apb_expect(LOST_COUNT, 32'h0);
    apb_expect(PIXEL_COUNT, 32'h0);
    check(irq == 1'b0, "irq_out high after reset");

    // Read-write fields and unused bits
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'h71);
    apb_write(CTRL, 32'h0000_0050);
    apb_expect(CTRL, 32'h50);
    apb_write(OFFSET, 32'hFFFF_FABC);
    apb_expect(OFFSET, 32'hABC);
    apb_write(BG_INIT, 32'h1234_5678);
    apb_expect(BG_INIT, 32'h678);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(IRQ_ENABLE, 32'h7);
    apb_write(IRQ_ENABLE, 32'h0);

    // FRAME_ROWS range
    apb_write(FRAME_ROWS, 32'd2);
    apb_expect(FRAME_ROWS, 32'd2);
    apb_write(FRAME_ROWS, 32'd32);
    apb_expect(FRAME_ROWS, 32'd32);
    apb_write(FRAME_ROWS, 32'd17);
    apb_write(FRAME_ROWS, 32'd0, 1'b1);
    apb_write(FRAME_ROWS, 32'd1, 1'b1);
    apb_write(FRAME_ROWS, 32'd33, 1'b1);
    apb_write(FRAME_ROWS, 32'd63, 1'b1);
    apb_expect(FRAME_ROWS, 32'd17);

    // Read-only registers
    apb_write(ID, 32'h0, 1'b1);
    apb_write(STATUS, 32'hF, 1'b1);
    apb_write(LIST_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(DROP_COUNT, 32'hFFFF, 1'b1);
    apb_write(FRAME_COUNT, 32'hFFFF, 1'b1);
    apb_write(LOST_COUNT, 32'hFFFF, 1'b1);
    apb_write(PIXEL_COUNT, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ID, 32'h5CE0_0100);
    apb_expect(PIXEL_COUNT, 32'h0);

    // Unmapped addresses
    apb_read(12'h038, data, 1'b1);
    check(data == 32'h0, "unmapped read not zero");
    apb_read(12'h100, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    check(data == 32'h0, "unmapped read not zero");
    apb_write(12'h038, 32'h1, 1'b1);
    apb_write(12'hFFC, 32'h1, 1'b1);

    wait_config_idle();
    check_config_match("registers");
  endtask

  // =========================================================================
  // Configuration transfer and its latency
  // =========================================================================
  task automatic test_config();
    logic [31:0] unused;
    logic        error;
    realtime     written;
    int          cycles;
    $display("TEST config");

    configure(32'h31, 32'd8, 32'd100, 32'd555);
    check(cfg_enable == 1'b1 && cfg_bin_shift == 3'd3 && cfg_rows == 5'd7 &&
          cfg_offset == 12'd100 && bg_init == 12'd555, "configuration not transferred");

    // Latency from the end of the write to the partition configuration
    apb_transfer(1'b1, OFFSET, 32'd321, unused, error);
    written = $realtime;
    cycles  = 0;
    while (cfg_offset != 12'd321 && cycles < 200) begin
      @(posedge pix_clk);
      cycles++;
    end
    check(cfg_offset == 12'd321, "OFFSET never reached the partitions");
    $display("FIGURE config_latency_pix_cycles %0d", cycles);
    $display("FIGURE config_latency_ns %0.1f", $realtime - written);

    // Writes during a transfer: the last value wins
    apb_write(OFFSET, 32'd1);
    apb_write(OFFSET, 32'd2);
    apb_write(BG_INIT, 32'd77);
    apb_write(OFFSET, 32'd3);
    wait_config_idle();
    pix_cycles(4);
    check(cfg_offset == 12'd3 && bg_init == 12'd77, "last write of a burst lost");
    check_config_match("burst");
  endtask

  // =========================================================================
  // Status, interrupt and errors
  // =========================================================================
  task automatic test_status();
    logic [31:0] data;
    $display("TEST status");

    configure(32'h01, 32'd2, 32'd16, 32'd0);

    // Frame start on all stripes
    stripe_start(4'hF);
    wait_status();
    apb_expect(FRAME_COUNT, 32'd1);
    apb_expect(STATUS, 32'h4, 32'h4);
    check(frame_start == 1'b0, "frame_start_out stuck");

    // Ten lines on each stripe
    repeat (10) begin
      pix_drive_edge();
      edge_valid = 4'hF;
      pix_drive_edge();
      edge_valid = 4'h0;
      pix_cycles(3);
    end
    wait_status();
    apb_expect(PIXEL_COUNT, 32'd40960);

    stripe_end(4'hF);
    wait_status();
    apb_expect(STATUS, 32'h0, 32'h4);

    // List of frame 0
    record_list(123, 1'b0, 7);
    wait_status();
    apb_expect(LIST_STATUS, {8'd0, 7'd0, 1'b1, 7'd0, 9'd123});
    apb_expect(DROP_COUNT, 32'd7);
    apb_expect(IRQ_STATUS, 32'h1);
    check(irq == 1'b0, "irq_out without enable");
    apb_write(IRQ_ENABLE, 32'h1);
    pix_cycles(8);
    check(irq == 1'b1, "irq_out low with LIST_DONE enabled");
    apb_write(IRQ_STATUS, 32'h1);
    pix_cycles(8);
    check(irq == 1'b0, "irq_out high after W1C");
    apb_expect(IRQ_STATUS, 32'h0);

    // Frame 1: LENGTH on stripe 2 makes the list invalid
    stripe_start(4'hF);
    pix_cycles(20);
    stripe_error(2, ERR_LENGTH);
    stripe_end(4'hF);
    record_list(5, 1'b0, 0);
    wait_status();
    apb_expect(ERRORS, 32'h1);
    apb_expect(IRQ_STATUS, 32'h3);
    apb_expect(LIST_STATUS, {8'd1, 7'd0, 1'b0, 7'd0, 9'd5});
    apb_write(ERRORS, 32'h1);
    apb_write(IRQ_STATUS, 32'h7);
    apb_expect(ERRORS, 32'h0);

    // Frame 2: stripe 3 starts 32 cycles after the others, still aligned
    stripe_start(4'h7);
    pix_cycles(31);
    stripe_start(4'h8);
    pix_cycles(60);
    stripe_end(4'hF);
    record_list(9, 1'b0, 0);
    wait_status();
    apb_expect(ERRORS, 32'h0);
    apb_expect(LIST_STATUS, {8'd2, 7'd0, 1'b1, 7'd0, 9'd9});

    // Frame 3: stripe 0 starts 33 cycles late, ALIGN
    stripe_start(4'hE);
    pix_cycles(32);
    stripe_start(4'h1);
    pix_cycles(40);
    stripe_end(4'hF);
    record_list(9, 1'b0, 0);
    wait_status();
    apb_expect(ERRORS, 32'h10);
    apb_expect(LIST_STATUS, {8'd3, 7'd0, 1'b0, 7'd0, 9'd9});
    apb_expect(FRAME_COUNT, 32'd4);

    // Frame 4: list error from the record path, a SEAM flush and a lost list
    stripe_start(4'hF);
    stripe_end(4'hF);
    pix_drive_edge();
    seam_error = 1'b1;
    pix_drive_edge();
    seam_error = 1'b0;
    record_list(0, 1'b1, 3);
    stripe_start(4'hF);
    lose_list();
    stripe_end(4'hF);
    wait_status();
    apb_expect(ERRORS, 32'h30);
    apb_expect(LIST_STATUS, {8'd4, 7'd0, 1'b0, 7'd0, 9'd0});
    apb_expect(LOST_COUNT, 32'd1);
    apb_expect(IRQ_STATUS, 32'h7);

    // Frame 6 follows the lost frame 5
    stripe_start(4'hF);
    stripe_end(4'hF);
    record_list(1, 1'b0, 0);
    wait_status();
    apb_expect(LIST_STATUS, {8'd6, 7'd0, 1'b1, 7'd0, 9'd1});

    // Frames 7, 8 and 9 wait for their lists, frame 8 has LENGTH, and frame 9
    // is lost when it opens after frame 8
    stripe_start(4'hF);
    stripe_end(4'hF);
    stripe_start(4'hF);
    stripe_error(0, ERR_LENGTH);
    stripe_end(4'hF);
    stripe_start(4'hF);
    stripe_end(4'hF);
    record_list(3, 1'b0, 0);
    wait_status();
    apb_expect(LIST_STATUS, {8'd7, 7'd0, 1'b1, 7'd0, 9'd3});
    record_list(4, 1'b0, 0);
    lose_list();
    wait_status();
    apb_expect(LIST_STATUS, {8'd8, 7'd0, 1'b0, 7'd0, 9'd4});
    apb_expect(LOST_COUNT, 32'd2);
    apb_write(ERRORS, 32'h3F);

    // STRAY outside a frame sets ERRORS but taints no list
    stripe_error(1, ERR_STRAY);
    stripe_start(4'hF);
    stripe_end(4'hF);
    record_list(2, 1'b0, 0);
    wait_status();
    apb_read(ERRORS, data);
    check(data[ERR_STRAY] == 1'b1, "STRAY not recorded");
    apb_expect(LIST_STATUS, {8'd10, 7'd0, 1'b1, 7'd0, 9'd2});
    apb_write(ERRORS, 32'h3F);
    apb_write(IRQ_STATUS, 32'h7);
    apb_write(IRQ_ENABLE, 32'h0);
  endtask

  // =========================================================================
  // Configuration held while the stripes take a frame marker
  // =========================================================================
  task automatic test_shadow();
    $display("TEST shadow");

    configure(32'h01, 32'd2, 32'd40, 32'd0);

    // A write that lands inside the start window waits for the last stripe
    stripe_start(4'h1);
    apb_write(OFFSET, 32'd41);
    do @(posedge pix_clk); while (!(pix_cfg_offset == 12'd41));
    pix_cycles(3);
    check(cfg_offset == 12'd40, "configuration applied inside the start window");
    stripe_start(4'hE);
    pix_cycles(4);
    check(cfg_offset == 12'd41, "configuration not applied after the last start");
    stripe_end(4'hF);
    record_list(1, 1'b0, 0);
    wait_status();
    apb_expect(LIST_STATUS, 32'h0001_0000, 32'h0001_0000);

    // A write that lands just before a skewed start is flagged
    apb_write(OFFSET, 32'd42);
    do @(posedge pix_clk); while (!(cfg_offset == 12'd42));
    pix_drive_edge();
    sta_frame_start = 4'h1;
    pix_drive_edge();
    sta_frame_start = 4'h0;
    pix_cycles(3);
    stripe_start(4'hE);
    stripe_end(4'hF);
    record_list(1, 1'b0, 0);
    wait_status();
    apb_expect(LIST_STATUS, 32'h0, 32'h0001_0000);
    apb_expect(ERRORS, 32'h10);
    apb_write(ERRORS, 32'h3F);
    apb_write(IRQ_STATUS, 32'h7);
  endtask

  // =========================================================================
  // Median table
  // =========================================================================
  task automatic send_medians(input logic [3:0] stripes, input int row, input int base);
    for (int tile = 0; tile < 8; tile++) begin
      pix_drive_edge();
      med_valid = stripes;
      for (int k = 0; k < 4; k++) begin
        med_row[k]   = 5'(row);
        med_tile[k]  = 3'(tile);
        med_value[k] = 12'(base + 100 * k + tile);
      end
    end
    pix_drive_edge();
    med_valid = '0;
  endtask

  task automatic request(input int stripe, input int row);
    pix_drive_edge();
    bg_req[stripe]     = 1'b1;
    bg_req_row[stripe] = 5'(row);
    pix_drive_edge();
    bg_req = '0;
  endtask

  task automatic expect_answer(input int stripe, input logic [7:0][11:0] expected,
                               input string context_name);
    int waited;
    waited = 0;
    while (bg_answers[stripe].size() < 8 && waited < 600) begin
      @(posedge pix_clk);
      waited++;
    end
    check(bg_answers[stripe].size() == 8,
          $sformatf("%s: stripe %0d got %0d answers", context_name, stripe, bg_answers[stripe].size()));
    for (int tile = 0; tile < 8 && bg_answers[stripe].size() > 0; tile++) begin
      int          got_tile;
      logic [11:0] got_value;
      got_tile  = bg_answers[stripe].pop_front();
      got_value = bg_values[stripe].pop_front();
      check(got_tile == tile && got_value == expected[tile],
            $sformatf("%s: stripe %0d answer %0d is tile %0d value %0d, expected %0d",
                      context_name, stripe, tile, got_tile, got_value, expected[tile]));
    end
  endtask

  function automatic logic [7:0][11:0] all_values(input logic [11:0] value);
    for (int tile = 0; tile < 8; tile++) begin
      all_values[tile] = value;
    end
  endfunction

  function automatic logic [7:0][11:0] median_values(input int stripe, input int base);
    for (int tile = 0; tile < 8; tile++) begin
      median_values[tile] = 12'(base + 100 * stripe + tile);
    end
  endfunction

  task automatic test_median();
    logic [7:0][11:0] expected;
    int               latency;
    $display("TEST median");

    configure(32'h00, 32'd32, 32'd16, 32'h123);

    // Requests made while the table clears are answered afterwards
    pulse_pix_reset(100.0);
    pix_cycles(4);
    request(0, 0);
    request(0, 1);
    request(3, 0);
    wait_config_idle();
    expect_answer(0, all_values(12'h123), "after reset row 0");
    expect_answer(0, all_values(12'h123), "after reset row 1");
    expect_answer(3, all_values(12'h123), "after reset stripe 3");

    // Answer latency on an idle table
    request(2, 9);
    latency = 0;
    while (bg_answers[2].size() == 0 && latency < 100) begin
      @(posedge pix_clk);
      latency++;
    end
    $display("FIGURE background_answer_cycles %0d", latency);
    expect_answer(2, all_values(12'h123), "idle row 9");

    // A request right behind its stripe's medians sees every one of them
    send_medians(4'h2, 3, 1000);
    request(1, 3);
    expect_answer(1, median_values(1, 1000), "request behind medians");

    // Four stripes in one cycle, then all four ask at once
    send_medians(4'hF, 5, 2000);
    pix_drive_edge();
    for (int k = 0; k < 4; k++) begin
      bg_req[k]     = 1'b1;
      bg_req_row[k] = 5'd5;
    end
    pix_drive_edge();
    bg_req = '0;
    for (int k = 0; k < 4; k++) begin
      expect_answer(k, median_values(k, 2000), $sformatf("four stripes, stripe %0d", k));
    end

    // A median and a request of the same stripe in one cycle
    pix_drive_edge();
    med_valid = 4'h1;
    med_row[0] = 5'd7;
    med_tile[0] = 3'd5;
    med_value[0] = 12'd4000;
    bg_req[0] = 1'b1;
    bg_req_row[0] = 5'd7;
    pix_drive_edge();
    med_valid = '0;
    bg_req = '0;
    expected = all_values(12'h123);
    expected[5] = 12'd4000;
    expect_answer(0, expected, "partial row");

    // Other stripes and rows are untouched
    request(0, 5);
    expect_answer(0, median_values(0, 2000), "row 5 kept");
    request(2, 31);
    expect_answer(2, all_values(12'h123), "row 31 empty");

    // A new BG_INIT applies to tiles without a median only
    apb_write(BG_INIT, 32'h456);
    wait_config_idle();
    pix_cycles(4);
    request(0, 7);
    expected = all_values(12'h456);
    expected[5] = 12'd4000;
    expect_answer(0, expected, "new BG_INIT");

    // A pixel reset clears the table
    pulse_pix_reset(MIN_PIX_RESET_NS);
    wait_table_ready();
    request(0, 5);
    expect_answer(0, all_values(12'h456), "table cleared by reset");
  endtask

  // =========================================================================
  // Edge exchange
  // =========================================================================
  task automatic test_edge();
    logic [3:0] left_bits[8];
    logic [3:0] right_bits[8];
    int         skew[4];
    $display("TEST edge");

    configure(32'h01, 32'd2, 32'd16, 32'd0);

    // After reset every source counts as ended until its first frame start
    stripe_start(4'hF);
    pix_cycles(4);
    for (int k = 0; k < 4; k++) begin
      nbr_seen[k].delete();
      nbr_marks[k] = 0;
    end

    // Eight lines, stripes out of step by up to 30 cycles
    for (int line = 0; line < 8; line++) begin
      left_bits[line]  = 4'($urandom);
      right_bits[line] = 4'($urandom);
    end
    for (int line = 0; line < 8; line++) begin
      for (int k = 0; k < 4; k++) begin
        skew[k] = (line % 2 == 0) ? 10 * k : 30 - 10 * k;
      end
      for (int cycle = 0; cycle <= 30; cycle++) begin
        pix_drive_edge();
        for (int k = 0; k < 4; k++) begin
          edge_valid[k]    = cycle == skew[k];
          edge_left_fg[k]  = edge_valid[k] & left_bits[line][k];
          edge_right_fg[k] = edge_valid[k] & right_bits[line][k];
        end
      end
      pix_drive_edge();
      edge_valid    = '0;
      edge_left_fg  = '0;
      edge_right_fg = '0;
      pix_cycles(20);
    end
    pix_cycles(10);

    for (int k = 0; k < 4; k++) begin
      check(nbr_seen[k].size() == 8,
            $sformatf("stripe %0d got %0d neighbour pulses", k, nbr_seen[k].size()));
      check(nbr_marks[k] == 0, $sformatf("stripe %0d got %0d gone reports from lines", k, nbr_marks[k]));
      for (int line = 0; line < 8 && nbr_seen[k].size() > 0; line++) begin
        logic [1:0] expected;
        logic [1:0] got;
        expected[1] = (k == 0) ? 1'b0 : right_bits[line][k-1];
        expected[0] = (k == 3) ? 1'b0 : left_bits[line][k+1];
        got = nbr_seen[k].pop_front();
        check(got == expected, $sformatf("stripe %0d line %0d neighbour bits %b, expected %b",
                                         k, line, got, expected));
      end
    end

    // A held bit stays over its own source's frame start
    edge_line(4'h2, 4'h2, 4'h2);
    pix_cycles(4);
    check(nbr_seen[1].size() == 0 && nbr_seen[2].size() == 0, "neighbour pulse without both bits");
    check(nbr_seen[0].size() == 1, $sformatf("stripe 0 needs only its right neighbour (%0d %0d %0d %0d)",
                                             nbr_seen[0].size(), nbr_seen[1].size(), nbr_seen[2].size(), nbr_seen[3].size()));
    nbr_seen[0].delete();
    stripe_start(4'h2);
    pix_cycles(4);
    edge_line(4'h8, 4'h0, 4'h0);
    pix_cycles(4);
    check(nbr_seen[2].size() == 1, "stripe 2 lost the bit held over stripe 1's frame start");
    if (nbr_seen[2].size() == 1) begin
      check(nbr_seen[2][0] == 2'b10, $sformatf("stripe 2 neighbour bits %b, expected 10", nbr_seen[2][0]));
    end
    nbr_seen[2].delete();

    // A source that ends its frame with an empty register has gone
    edge_mark(4'h2);
    pix_cycles(6);
    check(nbr_marks[0] == 1 && nbr_marks[2] == 1 && nbr_marks[1] == 0 && nbr_marks[3] == 0,
          $sformatf("gone reports %0d %0d %0d %0d, expected 1 0 1 0",
                    nbr_marks[0], nbr_marks[1], nbr_marks[2], nbr_marks[3]));
    edge_line(4'h8, 4'h8, 4'h0);
    pix_cycles(4);
    check(nbr_seen[2].size() == 0, "stripe 2 paired a bit with a source that has gone");
    check(nbr_marks[2] == 1, "stripe 2 got the gone report more than once");

    // The source is back from its next frame start
    stripe_start(4'h2);
    pix_cycles(4);
    edge_line(4'hA, 4'h0, 4'hA);
    pix_cycles(4);
    check(nbr_seen[2].size() == 1, "stripe 2 missing its pulse after stripe 1's frame start");
    if (nbr_seen[2].size() == 1) begin
      check(nbr_seen[2][0] == 2'b10, $sformatf("stripe 2 neighbour bits %b, expected 10", nbr_seen[2][0]));
    end
    check(nbr_seen[0].size() == 1, "stripe 0 missing its pulse after stripe 1's frame start");

    // A neighbour that refuses the next frame stays gone from its last frame
    // end, and stripe 2 is told again after its own line end
    for (int k = 0; k < 4; k++) begin
      nbr_seen[k].delete();
      nbr_marks[k] = 0;
    end
    edge_mark(4'h2);
    pix_cycles(6);
    check(nbr_marks[2] == 1, $sformatf("stripe 2 got %0d gone reports at stripe 1's end", nbr_marks[2]));
    stripe_start(4'hD);
    pix_cycles(4);
    check(nbr_marks[2] == 1, "stripe 2 told again before its own line end");
    edge_line(4'h4, 4'h0, 4'h0);
    pix_cycles(4);
    check(nbr_marks[2] == 2, $sformatf("stripe 2 got %0d gone reports after its line end, expected 2",
                                       nbr_marks[2]));
    stripe_end(4'hF);
    for (int k = 0; k < 4; k++) begin
      nbr_seen[k].delete();
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  // An APB reset at every phase of a configuration write and its handshake
  task automatic test_apb_reset();
    logic [31:0] unused;
    logic        error;
    $display("TEST apb_reset");

    for (int phase = 0; phase < 60; phase++) begin
      configure(32'h21, 32'd4, 32'd60, 32'd9);
      fork
        apb_transfer(1'b1, OFFSET, 32'(200 + phase), unused, error);
        begin
          #(3.1 * phase);
          pulse_apb_reset(MIN_APB_RESET_NS);
        end
      join
      wait_config_idle();
      pix_cycles(4);
      check_config_match($sformatf("APB reset at %0.1f ns", 3.1 * phase));
      check(apb_cfg_enable == 1'b0, "CTRL not reset by the APB reset");
    end

    // During the reset no transfer is accepted and the pixel domain runs on
    configure(32'h01, 32'd4, 32'd60, 32'd9);
    apb_rst_n_pin = 1'b0;
    fork
      apb_transfer(1'b0, ID, 32'd0, unused, error);
      begin
        repeat (6) @(posedge apb_clk);
        check(pready == 1'b0, "PREADY during the APB reset");
        check((cfg_enable == 1'b1 && cfg_offset == 12'd60) || (cfg_enable == 1'b0 && cfg_offset == 12'd16),
              "pixel configuration mixed during APB reset");
        #1;
        apb_rst_n_pin = 1'b1;
      end
    join
    check(unused == 32'h5CE0_0100 && !error, "transfer held over the APB reset");

    // An access in the first cycle after the reset ends
    apb_rst_n_pin = 1'b0;
    #(MIN_APB_RESET_NS);
    @(posedge apb_clk);
    #1;
    apb_rst_n_pin = 1'b1;
    apb_expect(ID, 32'h5CE0_0100);
    wait_config_idle();
    pix_cycles(4);
    check_config_reset_values("after APB reset");
  endtask

  // A pixel reset at every phase of a configuration write and its handshake
  task automatic test_pix_reset();
    logic [31:0] unused;
    logic [31:0] data;
    logic        error;
    $display("TEST pix_reset");

    for (int phase = 0; phase < 60; phase++) begin
      configure(32'h41, 32'd6, 32'd70, 32'd11);
      fork
        apb_transfer(1'b1, OFFSET, 32'(300 + phase), unused, error);
        begin
          #(3.1 * phase);
          pulse_pix_reset(MIN_PIX_RESET_NS);
          #1;
          check(cfg_enable == 1'b0 || pix_rst_n == 1'b1, "enable during pixel reset");
        end
      join
      wait_config_idle();
      pix_cycles(4);
      check_config_match($sformatf("pixel reset at %0.1f ns", 3.1 * phase));
      check(apb_cfg_enable == 1'b1, "CTRL changed by the pixel reset");
    end

    // Status during a pixel reset: last values with PIX_RESET
    stripe_start(4'hF);
    stripe_end(4'hF);
    wait_status();
    apb_read(FRAME_COUNT, data);
    check(data != 32'd0, "no frame counted");
    pix_rst_n_pin = 1'b0;
    pix_cycles(2);
    apb_expect(STATUS, 32'h3, 32'h3);
    apb_expect(FRAME_COUNT, data);
    check(cfg_enable == 1'b0, "cfg_enable during pixel reset");
    apb_write(OFFSET, 32'd71);
    apb_expect(OFFSET, 32'd71);
    pix_rst_n_pin = 1'b1;

    // The partitions see enable only after the configuration is sent again
    do @(posedge pix_clk); while (!(pix_rst_n));
    check(cfg_enable == 1'b0, "cfg_enable before the configuration arrived");
    wait_config_idle();
    pix_cycles(4);
    check_config_match("after pixel reset");
    wait_status();
    apb_expect(FRAME_COUNT, 32'd0);
    apb_expect(STATUS, 32'h0, 32'h3);
  endtask

  // Both resets together and overlapping, at the minimum lengths
  task automatic test_both_resets();
    logic [31:0] unused;
    logic        error;
    $display("TEST both_resets");

    for (int phase = 0; phase < 40; phase++) begin
      configure(32'h11, 32'd3, 32'd80, 32'd13);
      fork
        apb_transfer(1'b1, BG_INIT, 32'(400 + phase), unused, error);
        begin
          #(2.3 * phase);
          pulse_pix_reset(MIN_PIX_RESET_NS);
        end
        begin
          #(4.7 * phase);
          pulse_apb_reset(MIN_APB_RESET_NS);
        end
      join
      wait_config_idle();
      pix_cycles(4);
      check_config_match($sformatf("both resets at phase %0d", phase));
    end
    reset_both(MIN_APB_RESET_NS);
    apb_expect(ID, 32'h5CE0_0100);
    wait_config_idle();
    pix_cycles(4);
    check_config_reset_values("after both resets");
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    #1;
    reset_both(100.0);
    pix_cycles(300);
    for (int k = 0; k < 4; k++) begin
      bg_answers[k].delete();
      bg_values[k].delete();
      nbr_seen[k].delete();
    end

    if (test_name == "all" || test_name == "registers")   test_registers();
    if (test_name == "all" || test_name == "config")      test_config();
    if (test_name == "all" || test_name == "status")      test_status();
    if (test_name == "all" || test_name == "shadow")      test_shadow();
    if (test_name == "all" || test_name == "median")      test_median();
    if (test_name == "all" || test_name == "edge")        test_edge();
    if (test_name == "all" || test_name == "apb_reset")   test_apb_reset();
    if (test_name == "all" || test_name == "pix_reset")   test_pix_reset();
    if (test_name == "all" || test_name == "both_resets") test_both_resets();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d checks)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL (timeout)");
    $finish;
  end
