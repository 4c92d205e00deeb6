// ---------------------------------------------------------------------------
// sce_top_lists.svh : list reports, configuration and list comparison
// ---------------------------------------------------------------------------

  // =========================================================================
  // List reports
  // =========================================================================

  class list_report;
    int         count;
    bit         valid;
    int         frame_number;
    int         dropped;
    logic [5:0] errors;
    longint     seen_cycle;
  endclass

  list_report reports[$];
  bit         monitor_enabled;
  bit         monitor_active;
  int         lost_events;
  longint     first_lost_cycle;

  // LIST_STATUS with the ERRORS collected up to the report, cleared after it
  task automatic poll_lists();
    logic [31:0] irq_status;
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, irq_status);
    if (irq_status[0]) begin
      list_report entry;
      entry = new();
      entry.seen_cycle = cycle;
      apb_read(REG_LIST_STATUS, value);
      entry.count = int'(value[8:0]);
      entry.valid = value[16];
      entry.frame_number = int'(value[31:24]);
      apb_read(REG_DROP_COUNT, value);
      entry.dropped = int'(value[15:0]);
      repeat (20) @(posedge apb_clk);
      apb_read(REG_ERRORS, value);
      entry.errors = value[5:0];
      if (value[5:0] != 0) apb_write(REG_ERRORS, {26'h0, value[5:0]});
      reports.push_back(entry);
      $display("[%0t] cycle %0d: list %0d, STAR_COUNT %0d, VALID %0d, FRAME_NUMBER %0d, ERRORS 0x%02h", $time,
               entry.seen_cycle, reports.size() - 1, entry.count, entry.valid, entry.frame_number, entry.errors);
    end
    if (irq_status[2]) begin
      if (lost_events == 0) first_lost_cycle = cycle;
      lost_events++;
      $display("[%0t] cycle %0d: LIST_LOST", $time, cycle);
    end
    if (irq_status[2:0] != 0) apb_write(REG_IRQ_STATUS, {29'h0, irq_status[2:0]});
  endtask

  initial begin
    monitor_enabled = 0;
    monitor_active = 0;
    forever begin
      wait (monitor_enabled);
      monitor_active = 1;
      poll_lists();
      monitor_active = 0;
      repeat (50) @(posedge apb_clk);
    end
  end

  task automatic pause_monitor();
    monitor_enabled = 0;
    wait (!monitor_active);
  endtask

  // Sticky bits and a last poll, so that no report is missed
  task automatic read_errors(output logic [5:0] errors);
    logic [31:0] value;
    pause_monitor();
    poll_lists();
    repeat (20) @(posedge apb_clk);
    apb_read(REG_ERRORS, value);
    errors = value[5:0];
    if (value[5:0] != 0) apb_write(REG_ERRORS, {26'h0, value[5:0]});
    monitor_enabled = 1;
  endtask

  // =========================================================================
  // Reset and configuration
  // =========================================================================

  task automatic wait_config_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_STATUS, status);
      if (status[1:0] == 2'b00) return;
      repeat (5) @(posedge apb_clk);
    end
    fail($sformatf("STATUS stays 0x%08h after configuration", status));
  endtask

  task automatic reset_and_configure();
    pause_monitor();
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200.0;
    apb_rst_n = 1'b1;
    #7.1;
    pix_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
    apb_write(REG_FRAME_ROWS, 32'(scene.rows));
    apb_write(REG_OFFSET, 32'(scene.offset));
    apb_write(REG_BG_INIT, 32'(scene.bg_init));
    apb_write(REG_CTRL, 32'((scene.bin_shift << 4) | 1));
    wait_config_idle();
    wait_cycles(2500);
    apb_write(REG_ERRORS, 32'h3F);
    apb_write(REG_IRQ_STATUS, 32'h7);
    reports.delete();
    stream_lists.delete();
    frame_last_pixel.delete();
    stream_current = null;
    lost_events = 0;
    monitor_enabled = 1;
  endtask

  // =========================================================================
  // List comparison
  // =========================================================================

  expect_file expected;

  function automatic expected_list model_list(int frame);
    foreach (expected.lists[i]) if (expected.lists[i].frame == frame) return expected.lists[i];
    return null;
  endfunction

  function automatic string stripe_counts(longint x[$], int count);
    int per_stripe [4];
    for (int k = 0; k < 4; k++) per_stripe[k] = 0;
    for (int n = 0; n < count && n < x.size(); n++) per_stripe[int'(x[n] >> 20) % 4]++;
    return $sformatf("%0d %0d %0d %0d", per_stripe[0], per_stripe[1], per_stripe[2], per_stripe[3]);
  endfunction

  function automatic void compare_stars(string name, expected_list wanted, stream_list beats);
    int reported;
    reported = 0;
    if (beats.flux.size() != wanted.count)
      fail($sformatf("%s: %0d beats, %0d expected", name, beats.flux.size(), wanted.count));
    foreach (beats.flux[n]) begin
      if (n >= wanted.count) break;
      if (beats.flux[n] != wanted.flux[n] || beats.y[n] != wanted.y[n] || beats.x[n] != wanted.x[n]) begin
        reported++;
        if (reported <= 3)
          fail($sformatf("%s beat %0d: flux %0d y %0d x %0d, expected flux %0d y %0d x %0d", name, n,
                         beats.flux[n], beats.y[n], beats.x[n], wanted.flux[n], wanted.y[n], wanted.x[n]));
      end
    end
    for (int n = beats.flux.size(); n < wanted.count; n++) begin
      reported++;
      if (reported <= 3)
        fail($sformatf("%s: star flux %0d y %0d x %0d missing", name, wanted.flux[n], wanted.y[n], wanted.x[n]));
    end
    if (reported != 0)
      fail($sformatf("%s: beats by stripe %s, expected %s", name, stripe_counts(beats.x, beats.x.size()),
                     stripe_counts(wanted.x, wanted.count)));
  endfunction

  function automatic void check_error_bits(string what, logic [5:0] seen, logic [5:0] required, logic [5:0] allowed);
    if ((seen & required) != required || (seen & ~(allowed | required)) != 0)
      fail($sformatf("%s: ERRORS 0x%02h, 0x%02h required and 0x%02h allowed", what, seen, required,
                     allowed | required));
  endfunction
