  // FIGURES
  int figure_read_bits = -1;
  int figure_write_bits = -1;
  int figure_latency = -1;

  function automatic void print_figures();
    if (figure_read_bits >= 0)
      $display("FIGURE read_bits_per_cycle %0d", figure_read_bits);
    if (figure_write_bits >= 0)
      $display("FIGURE write_bits_per_cycle %0d", figure_write_bits);
    if (figure_latency >= 0)
      $display("FIGURE read_latency_cycles %0d", figure_latency);
  endfunction

  function automatic void print_summary();
    $display("checked: %0d read groups, %0d dropped, %0d write groups, %0d scrub reads, %0d rewrites, %0d cancelled, %0d probe writes, %0d probe reads, %0d patrol, %0d rebuilds, inserts at %0d/%0d/%0d",
             fe_reads_taken, drops_seen, phy_groups_seen, scrub_reads_taken, rewrites_taken, rewrites_cancelled,
             probe_writes_taken, probe_reads_taken, patrol_count, rebuilds_started,
             insert_phase_taken[0], insert_phase_taken[1], insert_phase_taken[2]);
  endfunction

  // COMMON STEPS
  task automatic start_up(bit wait_clear);
    core_reset_assert();
    apb_reset_assert();
    wait_cycles(20);
    apb_presetn = 1'b1;
    #(period_ns * 0.37);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_bus_side();
    if (wait_clear)
      wait_hist_clear();
  endtask

  // The APB side sees the end of a core reset through its synchronizer and answers pslverr until then
  task automatic wait_bus_side();
    repeat (4) @(posedge apb_pclk);
  endtask

  task automatic restart_core(real fraction);
    core_reset(16, fraction);
    wait_core_ready();
    wait_bus_side();
  endtask

  task automatic final_checks(logic [31:0] error_expected, string what);
    wait_cycles(10);
    reg_expect(REG_ERROR, error_expected, 32'hF, {what, ": ERROR"});
  endtask

  function automatic logic [25:0] random_address(int bank);
    return {3'(bank), 16'($urandom), 7'($urandom)};
  endfunction

  function automatic logic [25:0] pick_landed(int bank);
    logic [25:0] address;
    address = random_address(bank);
    if (landed.size() > 8) begin
      int skip;
      skip = $urandom_range(0, landed.size() - 1);
      foreach (landed[key]) begin
        if (skip == 0) begin
          address = key;
          break;
        end
        skip--;
      end
    end
    if (write_order.pending(address) || memory_unknown.exists(address))
      address = random_address(bank);
    return address;
  endfunction

  task automatic wait_issued(int target, int limit, string what);
    int waited;
    waited = 0;
    while (next_read_id < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (next_read_id < target)
      fail($sformatf("%s: reads were not issued", what));
  endtask

  // The slice that starts a burst on device d is captured; the strobe stops before the next one
  task automatic stop_strobe_mid_burst(int d);
    for (int guard = 0; guard < 400; guard++) begin
      @(posedge strobe[d]);
      #0.1;
      if (device_second[d])
        break;
    end
    strobe_stop[d] = 1'b1;
    device_failed(d);
  endtask

  task automatic stop_strobe(int d);
    strobe_stop[d] = 1'b1;
    device_failed(d);
  endtask

  task automatic stop_strobes(logic [9:0] lanes);
    for (int d = 0; d < 10; d++)
      if (lanes[d])
        strobe_stop[d] = 1'b1;
    devices_failed(lanes);
  endtask

  // The mask in use changes at a burst boundary, so a few reads go ahead of the register reads
  task automatic settle_mask();
    for (int i = 0; i < 2; i++)
      queue_read(random_address(5), '0);
    wait_reads_done(300, "reads ahead of a mask check");
  endtask

  task automatic check_state(string what);
    settle_mask();
    reg_expect(REG_DEVICE_STATE, device_state_expected(), 32'hFFFFF, {what, ": DEVICE_STATE"});
    reg_expect(REG_ERASE_MASK, erase_mask_expected(), 32'h103FF, {what, ": ERASE_MASK"});
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint start;
    logic [31:0] value;
    start_up(1'b0);
    random_offsets();
    spread_phases(0.001 * $urandom_range(0, 999));
    scrub_ready_mode = 1;
    latency_fixed = $urandom_range(4, 8);
    random_error_per_mille = 15;
    start = cycle + 4;
    fe_read_window = '{start + 60, start + 1060};
    fe_write_window = '{start + 60, start + 1060};
    while (cycle < start + 1200) begin
      while (issue_queue.size() < 4)
        queue_read(($urandom_range(0, 3) == 0) ? pick_landed(2) : random_address(1), '0);
      while (fe_write_queue.size() < 4)
        queue_write(random_address(2), random_data512());
      @(posedge core_clk);
    end
    wait_quiet(400, "workload");
    figure_read_bits = 256 * fe_reads_in_window / 1000;
    figure_write_bits = 256 * fe_writes_in_window / 1000;
    figure_latency = worst_latency;
    if (figure_read_bits < 256)
      note($sformatf("read stream carried %0d groups in 1000 cycles", fe_reads_in_window));
    if (figure_write_bits < 256)
      note($sformatf("write stream took %0d groups in 1000 cycles", fe_writes_in_window));
    reg_expect(REG_LOG_COUNT, 32'(log_entries.size()), 32'h3FF, "workload: LOG_COUNT");
    reg_read(REG_REBUILD_COUNT, value);
    if (value > 32'(rebuild.rows.size()) || value + 2 < 32'(rebuild.rows.size()))
      fail($sformatf("workload: REBUILD_COUNT %0d, model has %0d rows queued", value, rebuild.rows.size()));
    final_checks(32'h0, "workload");
  endtask

  // ERASURES
  // Every pair of erased devices, on every beat position. The erased symbols are corrupted, and in one
  // read of three a third device has an error too, which two erasures leave no way to detect, so the
  // filled values are arbitrary. Patrol runs alongside, and its rewrites carry the filled check symbols.
  task automatic erasure_pairs();
    reg_write(REG_PATROL_INTERVAL, 32'd1);
    reg_write(REG_CTRL, 32'h2);
    for (int first = 0; first < 9; first++)
      for (int second = first + 1; second < 10; second++) begin
        logic [9:0] pair;
        pair = (10'd1 << first) | (10'd1 << second);
        set_override(pair, 1'b1);
        for (int i = 0; i < 3; i++) begin
          logic [639:0] inject;
          inject = '0;
          for (int n = 0; n < 8; n++) begin
            inject |= symbol_error(n / 4, n % 4, first, 8'($urandom_range(1, 255)));
            inject |= symbol_error(n / 4, n % 4, second, 8'($urandom_range(1, 255)));
          end
          if (i == 1)
            for (int half = 0; half < 2; half++) begin
              int third;
              third = $urandom_range(0, 9);
              while (pair[third])
                third = $urandom_range(0, 9);
              inject |= symbol_error(half, $urandom_range(0, 3), third, 8'($urandom_range(1, 255)));
            end
          queue_read(random_address(1), inject);
        end
        wait_reads_done(300, $sformatf("erasure pair %0d and %0d", first, second));
      end
    reg_write(REG_CTRL, 32'h0);
    for (int guard = 0; guard < 400 && scrub_read_open; guard++)
      @(posedge core_clk);
    if (scrub_read_open)
      fail("erasure pairs: the last patrol scrub never finished");
    reg_write(REG_PATROL_INTERVAL, 32'd4096);
  endtask

  task automatic test_erasures();
    int base;
    start_up(1'b0);
    random_offsets();
    spread_phases(0.001 * $urandom_range(0, 999));
    erasure_pairs();

    // one device erased: its corruption is filled over, an error elsewhere is detected
    set_override(10'b0000001000, 1'b1);
    check_state("one erased");
    for (int i = 0; i < 60; i++) begin
      logic [639:0] inject;
      inject = '0;
      if (i % 3 == 0)
        inject |= symbol_error(i % 2, $urandom_range(0, 3), 3, 8'($urandom_range(1, 255)));
      if (i % 5 == 0)
        inject |= symbol_error(1, $urandom_range(0, 3), 5, 8'($urandom_range(1, 255)));
      queue_read(random_address(1), inject);
    end
    wait_quiet(600, "one erased device");

    // two devices erased, both corrupted
    set_override(10'b0010001000, 1'b1);
    for (int i = 0; i < 60; i++)
      queue_read(random_address(1), symbol_error(0, i % 4, 3, 8'($urandom_range(1, 255))) |
                                     symbol_error(1, (i + 1) % 4, 7, 8'($urandom_range(1, 255))) |
                                     symbol_error(i % 2, 2, 7, 8'($urandom_range(1, 255))));
    wait_quiet(600, "two erased devices");

    // an override with three devices is refused
    reg_expect_error(1'b1, REG_ERASE_OVERRIDE, 32'h0001008A, "three-device override");
    reg_expect(REG_ERASE_OVERRIDE, 32'h00010088, 32'h103FF, "three-device override: ERASE_OVERRIDE unchanged");
    check_state("three-device override");

    // a lane goes missing while two are erased: uncorrectable, never silently wrong
    base = next_read_id;
    for (int i = 0; i < 40; i++)
      queue_read(random_address(1), '0);
    wait_issued(base + 10, 200, "missing lane");
    stop_strobe(5);
    wait_quiet(800, "missing lane with two erased");
    check_state("missing lane with two erased");

    // back to the classifier's own mask, which holds the dead device
    set_override(10'b0, 1'b0);
    for (int i = 0; i < 30; i++)
      queue_read(random_address(1), '0);
    wait_quiet(600, "automatic erasure");
    check_state("automatic erasure");

    // a second dead device joins the mask
    base = next_read_id;
    for (int i = 0; i < 40; i++)
      queue_read(random_address(1), '0);
    wait_issued(base + 10, 200, "second dead device");
    stop_strobe(2);
    wait_quiet(800, "second dead device");
    check_state("second dead device");

    // a third dead device is missing in every group: uncorrectable
    base = next_read_id;
    for (int i = 0; i < 40; i++)
      queue_read(random_address(1), '0);
    wait_issued(base + 10, 200, "third dead device");
    stop_strobe(8);
    wait_quiet(800, "third dead device");
    check_state("third dead device");
    final_checks(32'h0, "erasures");
  endtask

  // PROBE AND CLASSIFIER
  // With a cycle limit the bench first waits until it has issued every probe read of the pass, so that
  // a long pass is not polled over APB for its whole length
  task automatic probe_pass(string what, int cycle_limit = 0);
    logic [31:0] status;
    int          polls;
    probe_pass_clear();
    build_probe_list();
    probe_active = 1'b1;
    probe_write_index = 0;
    probe_read_index = 0;
    reg_write(REG_COMMAND, 32'h1);
    for (int guard = 0; guard < cycle_limit && (probe_read_index < probe_list.size() || issue_queue.size() > 0); guard++)
      @(posedge core_clk);
    polls = 0;
    do begin
      reg_read(REG_SCRUB_STATUS, status);
      polls++;
    end while (!status[1] && polls < 60);
    if (!status[1])
      fail($sformatf("%s: probe pass never reported done", what));
    if (probe_write_index != probe_list.size() || probe_read_index != probe_list.size())
      fail($sformatf("%s: probe pass took %0d writes and %0d reads of %0d bursts", what,
                     probe_write_index, probe_read_index, probe_list.size()));
    wait_cycles(40);
    probe_pass_judge();
    probe_active = 1'b0;
  endtask

  task automatic stuck_expect(string what);
    logic [31:0] stuck [3];
    logic [31:0] care [3];
    logic [11:0] addresses [3];
    stuck = '{32'h0, 32'h0, 32'h0};
    care = '{32'h0, 32'h0, 32'h0};
    for (int d = 0; d < 10; d++) begin
      if (device_state_model[d] != 2'd2) begin
        care[d / 4][8*(d % 4) +: 8] = 8'hFF;
        if (device_state_model[d] == 2'd1)
          stuck[d / 4][8*(d % 4) +: 8] = probe_stuck_mask(d);
      end
    end
    addresses = '{REG_STUCK_LOW, REG_STUCK_MID, REG_STUCK_HIGH};
    for (int i = 0; i < 3; i++)
      reg_expect(addresses[i], stuck[i], care[i], {what, ": stuck-bit mask"});
  endtask

  task automatic probe_results(string what);
    int reads_done;
    check_state(what);
    stuck_expect(what);
    reads_done = 0;
    for (int p = 0; p < 4; p++)
      for (int half = 0; half < 2; half++)
        for (int d = 0; d < 16; d++)
          if (hist_count[p][histogram_word(KIND_PROBE, half, d)] != 0 && reads_done < 8) begin
            hist_expect(p, histogram_word(KIND_PROBE, half, d), {what, ": probe mismatch count"});
            reads_done++;
          end
    hist_expect(0, histogram_word(KIND_PROBE, 0, 9), {what, ": probe mismatch count"});
    reg_expect(REG_LOG_COUNT, 32'h0, 32'h3FF, {what, ": LOG_COUNT"});
    reg_expect(REG_REBUILD_COUNT, 32'h0, 32'h3FF, {what, ": REBUILD_COUNT"});
  endtask

  // Every device mismatches on exactly half of its probe beats, which is not more than half, so one
  // mismatch more from a lane's compare wedges the device. The devices in over get one beat more.
  task automatic balanced_pass(int bank, int row, int columns, logic [9:0] over, string what);
    set_probe_region(bank, row, row, columns);
    build_probe_list();
    foreach (probe_list[i]) begin
      logic [639:0] fault;
      fault = '0;
      for (int d = 0; d < 10; d++) begin
        int order [8];
        int count;
        order = '{0, 1, 2, 3, 4, 5, 6, 7};
        order.shuffle();
        count = (over[d] && i == 0) ? 5 : 4;
        for (int n = 0; n < count; n++)
          fault[80*order[n] + 8*d +: 8] = 8'($urandom_range(1, 255));
      end
      hard_fault[probe_list[i]] = fault;
    end
    probe_pass(what);
    foreach (probe_list[i])
      hard_fault.delete(probe_list[i]);
    check_state(what);
    stuck_expect(what);
  endtask

  // A clean pass of 8,193 bursts gives each device 16,386 probe groups and 65,544 probe beats, more
  // than a 16-bit count of either holds, and must leave every device good. The scheduler keeps at
  // most eight probe reads waiting for issue, as a real command queue would. The strobes are put in
  // phase and their drift stopped for the pass, only to save simulation time.
  task automatic long_probe_pass();
    real    phases [10];
    longint start;
    if (fail_count != 0) begin
      note("long clean probe pass skipped, the run has already failed");
      return;
    end
    watchdog_us += 1500.0;
    drift_step_ns = 0.0;
    for (int d = 0; d < 10; d++) begin
      phases[d] = 3.0;
      launch_ns[d] = 2.0;
    end
    set_phases(phases);
    set_probe_region(3, 16'h1000, 16'h1000 + 2730, 3);
    probe_read_backlog = 8;
    start = cycle;
    probe_pass("long clean probe pass", 100000);
    probe_read_backlog = 0;
    note($sformatf("long clean probe pass: %0d bursts in %0d cycles", probe_list.size(), cycle - start));
    probe_results("long clean probe pass");
    final_checks(32'h0, "long clean probe pass");
  endtask

  task automatic test_probe();
    int count_one;
    int beats;
    start_up(1'b1);
    random_offsets();
    spread_phases(0.001 * $urandom_range(0, 999));
    scrub_ready_mode = 0;
    latency_min = 4;
    latency_max = 6;
    set_probe_region(0, 0, 1, 8);

    probe_pass("clean probe pass");
    probe_results("clean probe pass");

    // patrol from the start of bank 0 must step over the probe rows
    reg_write(REG_PATROL_INTERVAL, 32'd1);
    reg_write(REG_CTRL, 32'h2);
    for (int guard = 0; guard < 3000 && patrol_count < 30; guard++)
      @(posedge core_clk);
    if (patrol_count < 30)
      fail($sformatf("patrol made %0d scrubs", patrol_count));
    reg_write(REG_CTRL, 32'h0);
    for (int guard = 0; guard < 400 && scrub_read_open; guard++)
      @(posedge core_clk);
    wait_quiet(400, "patrol");
    reg_expect(REG_LOG_COUNT, 32'h0, 32'h3FF, "patrol: LOG_COUNT");
    reg_expect(REG_REBUILD_COUNT, 32'h0, 32'h3FF, "patrol: REBUILD_COUNT");

    probe_pass("second probe pass");
    probe_results("second probe pass");

    // a stuck DQ bit, at the value the pattern takes on most beats, so fewer than half mismatch
    count_one = 0;
    beats = 0;
    foreach (probe_list[i]) begin
      logic [63:0] bits;
      bits = probe_bits(probe_list[i], 4);
      for (int b = 0; b < 8; b++) begin
        count_one += bits[8*b + 6];
        beats++;
      end
    end
    stuck_mask[4] = 8'h40;
    stuck_value[4] = (2 * count_one >= beats) ? 8'h40 : 8'h00;
    probe_pass("stuck bit");
    probe_results("stuck bit");
    stuck_mask[4] = 8'h00;

    // the pattern of every lane at every step of its sequence: across these rows each feedback
    // step that reaches the burst takes both values
    balanced_pass(5, 16'h3347, 4, 10'b0, "half mismatched, bank 5");
    balanced_pass(2, 16'h087C, 4, 10'b0, "half mismatched, bank 2");
    balanced_pass(2, 16'hB985, 4, 10'b0, "half mismatched, bank 2 again");
    balanced_pass(7, 16'hD496, 0, 10'b0010000100, "half mismatched and two devices over");

    // a dead device during the probe reads
    restart_core(0.62);
    random_offsets();
    set_probe_region(0, 0, 1, 8);
    probe_pass_clear();
    build_probe_list();
    probe_active = 1'b1;
    probe_write_index = 0;
    probe_read_index = 0;
    fork
      begin
        for (int guard = 0; guard < 2000 && probe_write_index < probe_list.size(); guard++)
          @(posedge core_clk);
        stop_strobe(6);
      end
    join_none
    probe_pass_clear();
    begin
      logic [31:0] status;
      int          polls;
      reg_write(REG_COMMAND, 32'h1);
      polls = 0;
      do begin
        reg_read(REG_SCRUB_STATUS, status);
        polls++;
      end while (!status[1] && polls < 80);
      if (!status[1])
        fail("dead device: probe pass never reported done");
    end
    wait_cycles(40);
    probe_pass_judge();
    probe_active = 1'b0;
    probe_results("dead device in a probe pass");
    final_checks(32'h0, "probe");

    // last, because it takes most of the run
    strobe_stop[6] = 1'b0;
    restart_core(0.3);
    long_probe_pass();
  endtask

  // HISTOGRAM
  task automatic test_histogram();
    logic [7:0]  word_first;
    logic [7:0]  word_second;
    logic [31:0] value;
    logic [31:0] lost [4];
    int          base;
    start_up(1'b1);
    spread_phases(0.001 * $urandom_range(0, 999));
    latency_fixed = 5;
    scrub_ready_mode = 1;
    word_first = histogram_word(KIND_FILLED, 0, 6);
    word_second = histogram_word(KIND_FILLED, 1, 6);

    // a storm: device 6 erased, every beat fills a nonzero byte, each counter every other cycle
    set_override(10'b0001000000, 1'b1);
    wait_cycles(20);
    for (int i = 0; i < 60; i++)
      queue_read(random_address(1), '0);
    wait_quiet(600, "event storm");
    for (int p = 0; p < 4; p++) begin
      hist_expect(p, word_first, "event storm");
      hist_expect(p, word_second, "event storm");
    end

    // APB reads in a storm wait 16 cycles and displace one event each
    base = next_read_id;
    for (int i = 0; i < 260; i++)
      queue_read(random_address(1), '0);
    wait_issued(base + 20, 200, "storm with APB reads");
    wait_cycles(20);
    for (int i = 0; i < 3; i++)
      hist_read(1, word_first, value);
    for (int i = 0; i < 2; i++)
      hist_read(3, word_second, value);
    if (issue_queue.size() == 0)
      note("the storm ended before the APB reads did");
    wait_quiet(800, "storm with APB reads");
    for (int p = 0; p < 4; p++)
      reg_read(REG_HIST_LOST0 + 12'(4 * p), lost[p]);
    if (lost[0] != 0 || lost[1] != 3 || lost[2] != 0 || lost[3] != 2)
      fail($sformatf("HIST_LOST reads %0d %0d %0d %0d, expected 0 3 0 2", lost[0], lost[1], lost[2], lost[3]));
    for (int p = 0; p < 4; p++) begin
      logic [31:0] first;
      logic [31:0] second;
      hist_read(p, word_first, first);
      hist_read(p, word_second, second);
      if (64'(first) + 64'(second) + 64'(lost[p]) != hist_count[p][word_first] + hist_count[p][word_second])
        fail($sformatf("bank %0d counts %0d + %0d with %0d lost, expected %0d events", p, first, second, lost[p],
                       hist_count[p][word_first] + hist_count[p][word_second]));
      hist_count[p][word_first] = 64'(first);
      hist_count[p][word_second] = 64'(second);
    end

    // freeze
    reg_write(REG_CTRL, 32'h1);
    hist_frozen = 1'b1;
    for (int i = 0; i < 20; i++)
      queue_read(random_address(1), '0);
    wait_quiet(400, "frozen");
    for (int p = 0; p < 4; p++)
      hist_expect(p, word_first, "frozen");
    reg_write(REG_CTRL, 32'h0);
    hist_frozen = 1'b0;
    for (int i = 0; i < 20; i++)
      queue_read(random_address(1), '0);
    wait_quiet(400, "unfrozen");
    for (int p = 0; p < 4; p++)
      hist_expect(p, word_first, "unfrozen");

    // saturation, counting on top of a written value
    reg_write(REG_HIST_INDEX, {22'b0, 2'd2, word_first});
    reg_write(REG_HIST_DATA, 32'hFFFFFFFD);
    hist_count[2][word_first] = 64'hFFFFFFFD;
    for (int i = 0; i < 5; i++)
      queue_read(random_address(1), '0);
    wait_quiet(400, "saturation");
    hist_expect(2, word_first, "saturation");

    // corrected and uncorrectable kinds
    set_override(10'b0, 1'b0);
    wait_cycles(20);
    for (int i = 0; i < 30; i++) begin
      logic [639:0] inject;
      case (i % 3)
        0: inject = symbol_error(i % 2, i % 4, (i / 3) % 10, 8'($urandom_range(1, 255)));
        1: inject = double_error(i % 2, (i + 1) % 4, 1, 8);
        default: inject = '0;
      endcase
      queue_read(random_address(1), inject);
    end
    wait_quiet(400, "error kinds");
    base = 0;
    for (int p = 0; p < 4; p++)
      for (int half = 0; half < 2; half++)
        for (int d = 0; d < 16; d++) begin
          if (hist_count[p][histogram_word(KIND_CORRECTED, half, d)] != 0 && base < 10) begin
            hist_expect(p, histogram_word(KIND_CORRECTED, half, d), "corrected events");
            base++;
          end
          if (hist_count[p][histogram_word(KIND_UNCORRECTABLE, half, d)] != 0 && base < 16) begin
            hist_expect(p, histogram_word(KIND_UNCORRECTABLE, half, d), "uncorrectable events");
            base++;
          end
        end

    // clear
    reg_write(REG_COMMAND, 32'h2);
    hist_clear_model();
    hist_clear_end = cycle + 262;
    reg_expect(REG_SCRUB_STATUS, 32'h10, 32'h10, "histogram clear running");
    wait_hist_clear();
    hist_expect(2, word_first, "after clear");
    hist_expect(0, word_second, "after clear");
    hist_expect(1, histogram_word(KIND_UNCORRECTABLE, 0, 15), "after clear");
    final_checks(32'h0, "histogram");
  endtask

  // LOG AND REBUILD
  task automatic test_log();
    logic [31:0] count;
    logic [31:0] lost;
    logic [63:0] entry;
    bit          error;
    logic [25:0] row_one;
    int          queued;
    start_up(1'b0);
    spread_phases(0.001 * $urandom_range(0, 999));
    scrub_ready_mode = 1;
    latency_fixed = 4;

    // one entry, then reads past the end of the log
    queue_read({3'd3, 16'd1000, 7'd3}, symbol_error(0, 2, 7, 8'h4C));
    wait_reads_done(300, "first log entry");
    reg_expect(REG_LOG_COUNT, 32'd1, 32'h3FF, "first log entry: LOG_COUNT");
    log_expect(0, "first log entry");
    reg_write(REG_LOG_INDEX, 32'd1);
    reg_expect_error(1'b0, REG_LOG_DATA_LOW, 32'h0, "log index at LOG_COUNT");
    reg_expect_error(1'b0, REG_LOG_DATA_HIGH, 32'h0, "log index at LOG_COUNT");

    // fill: every group corrected, every read in its own row
    for (int i = 0; i < 530; i++)
      queue_read({3'd3, 16'(i), 7'($urandom)}, symbol_error(0, $urandom_range(0, 3), $urandom_range(0, 9), 8'($urandom_range(1, 255))) |
                                              symbol_error(1, $urandom_range(0, 3), $urandom_range(0, 9), 8'($urandom_range(1, 255))));
    wait_quiet(1600, "log fill");
    reg_expect(REG_LOG_COUNT, 32'd512, 32'h3FF, "log full: LOG_COUNT");
    reg_expect(REG_LOG_LOST, 32'(log_lost), 32'hFFFFFFFF, "log full: LOG_LOST");
    log_expect(0, "log full");
    log_expect(1, "log full");
    log_expect(2, "log full");
    log_expect(255, "log full");
    log_expect(510, "log full");
    log_expect(511, "log full");

    // a lost push leaves the last row as it was, so both groups of a burst are lost; every row
    // the sequencer took early lets one more burst in
    reg_read(REG_REBUILD_COUNT, count);
    reg_read(REG_REBUILD_LOST, lost);
    if (count != 32'd512 || lost > 32'(rebuild.lost) || 32'(rebuild.lost) - lost > 32'd4 || lost[0])
      fail($sformatf("rebuild queue after 531 rows: REBUILD_COUNT %0d REBUILD_LOST %0d, model %0d queued %0d lost",
                     count, lost, rebuild.rows.size(), rebuild.lost));
    reg_write(REG_COMMAND, 32'h4);
    log_entries.delete();
    log_lost = 0;
    reg_expect(REG_LOG_COUNT, 32'h0, 32'h3FF, "log clear: LOG_COUNT");
    reg_expect(REG_LOG_LOST, 32'h0, 32'hFFFFFFFF, "log clear: LOG_LOST");
    reg_write(REG_LOG_INDEX, 32'h0);
    reg_expect_error(1'b0, REG_LOG_DATA_LOW, 32'h0, "empty log");
    final_checks(32'h0, "log fill");

    // rebuilds with a fast scheduler
    restart_core(0.5);
    spread_phases(0.001 * $urandom_range(0, 999));
    scrub_ready_mode = 0;
    row_one = {3'd3, 16'd40, 7'd0};
    hard_fault[row_one | 26'd5] = symbol_error(0, 1, 2, 8'h5A);
    queue_read(row_one | 26'd5, '0);
    for (int guard = 0; guard < 400 && rebuilds_started < 1; guard++)
      @(posedge core_clk);
    if (rebuilds_started < 1)
      fail("no rebuild after a corrected front-end read");
    wait_reads_done(200, "rebuild start");
    log_expect(0, "rebuild start");
    for (int guard = 0; guard < 5000 && rebuilds_done < 1; guard++)
      @(posedge core_clk);
    if (rebuilds_done < 1)
      fail($sformatf("rebuild of a row did not finish: %0d bursts", rebuild_column_count));
    wait_cycles(150);
    if (rebuilds_started != 1)
      fail("a row with a hard fault was queued again by its own rebuild");
    reg_expect(REG_REBUILD_COUNT, 32'h0, 32'h3FF, "after a rebuild: REBUILD_COUNT");
    reg_expect(REG_LOG_COUNT, 32'(log_entries.size()), 32'h3FF, "after a rebuild: LOG_COUNT");
    if (log_entries.size() > 1)
      log_expect(1, "after a rebuild");

    // the same row again after it was popped, then the last-row filter
    queue_read(row_one | 26'd9, symbol_error(1, 2, 6, 8'h21));
    for (int guard = 0; guard < 400 && rebuilds_started < 2; guard++)
      @(posedge core_clk);
    if (rebuilds_started < 2)
      fail("a new error in a row rebuilt before was not queued");
    queue_read({3'd3, 16'd41, 7'd0}, symbol_error(0, 0, 4, 8'h11));
    queue_read({3'd3, 16'd41, 7'd3}, symbol_error(0, 1, 5, 8'h12));
    queue_read({3'd3, 16'd42, 7'd1}, symbol_error(1, 2, 0, 8'h13));
    queue_read({3'd3, 16'd42, 7'd2}, symbol_error(1, 3, 9, 8'h14));
    wait_reads_done(400, "last-row filter");
    wait_cycles(40);
    queued = rebuild.rows.size();
    reg_read(REG_REBUILD_COUNT, count);
    if (count != 32'(queued) && count + 1 != 32'(queued))
      fail($sformatf("last-row filter: REBUILD_COUNT %0d, expected %0d", count, queued));
    restart_core(0.21);
    rebuild_reset_sweep();
    final_checks(32'h0, "log and rebuild");
  endtask

  // A core reset empties the rebuild queue, also in the cycle after it has fetched a row into
  // its head. Two corrected reads push two rows, three cycles apart. The queue fetches a row
  // once it is stored and the head is free: here the first three cycles before the sequencer
  // offers that row's first scrub read, and the second in the cycle of that offer, after the
  // take. The reset lands a swept number of cycles after the first read is issued, from six
  // cycles before that offer to four after it. After each release no rebuild may start, and
  // REBUILD_COUNT reads 0. The first step whose reset comes after the offer must be step 4 or
  // later, so that the steps cover both fetches.
  localparam int REBUILD_RESET_FIRST = 13;
  localparam int REBUILD_RESET_STEPS = 11;

  task automatic rebuild_reset_sweep();
    int first_offered;
    first_offered = -1;
    for (int step = 0; step < REBUILD_RESET_STEPS; step++) begin
      int    marker;
      int    started;
      real   fraction;
      string what;
      what = $sformatf("core reset as the rebuild queue fetches, step %0d", step);
      fraction = 0.15 + 0.7 * ((step * 37) % 100) / 100.0;
      scrub_ready_mode = 0;
      started = rebuilds_started;
      marker = next_read_id;
      queue_read({3'd3, 16'(200 + 2 * step), 7'd1}, symbol_error(0, 1, 3, 8'h35));
      queue_read({3'd3, 16'(201 + 2 * step), 7'd2}, symbol_error(1, 2, 8, 8'h6B));
      wait_issued(marker + 1, 200, what);
      while (cycle < reads[marker].issue_cycle + REBUILD_RESET_FIRST + step)
        @(posedge core_clk);
      #(period_ns * fraction);
      core_reset_assert();
      if (rebuilds_started != started && first_offered < 0)
        first_offered = step;
      started = rebuilds_started;
      repeat (16) @(posedge core_clk);
      #(period_ns * (1.0 - fraction));
      core_rst_n = 1'b1;
      wait_core_ready();
      wait_bus_side();
      wait_cycles(60);
      if (rebuilds_started != started)
        fail($sformatf("%s: a rebuild started after the reset, with no row queued", what));
      reg_expect(REG_REBUILD_COUNT, 32'h0, 32'h3FF, {what, ": REBUILD_COUNT"});
    end
    if (first_offered < 4)
      fail($sformatf("core reset sweep of the rebuild queue: the first rebuild was offered before the reset in step %0d, not in step 4 to %0d",
                     first_offered, REBUILD_RESET_STEPS - 1));
  endtask

  // SCRUB AND WRITE ORDER
  task automatic test_scrub();
    logic [25:0]  targets [$];
    logic [511:0] new_data [logic [25:0]];
    logic [25:0]  readback [$];
    logic [25:0]  target;
    int           inserts_before;
    start_up(1'b0);
    random_offsets();
    spread_phases(0.001 * $urandom_range(0, 999));
    latency_min = 4;
    latency_max = 6;
    scrub_ready_mode = 3;
    set_probe_region(6, 10, 10, 6);
    reg_write(REG_PATROL_INTERVAL, 32'd1);
    fe_ready_count_on = 1'b1;
    fe_ready_low_cycles = 0;
    inserts_before = inserts_taken;
    reg_write(REG_CTRL, 32'h2);

    // writes with rewrites and probe writes taken on either half and on idle cycles
    for (int phase = 0; phase < 3; phase++) begin
      fe_write_gap_mode = phase;
      for (int step = 0; step < 350; step++) begin
        while (fe_write_queue.size() < 3) begin
          logic [25:0] address;
          address = random_address(1);
          queue_write(address, random_data512());
          if (readback.size() < 8 && $urandom_range(0, 20) == 0)
            readback.push_back(address);
        end
        if (phase == 1 && step == 20)
          begin
            probe_pass_clear();
            build_probe_list();
            probe_active = 1'b1;
            probe_write_index = 0;
            probe_read_index = 0;
            fork
              reg_write(REG_COMMAND, 32'h1);
            join_none
          end
        @(posedge core_clk);
      end
    end
    wait_writes_done(400, "writes with inserts");
    if (insert_phase_taken[0] < 2 || insert_phase_taken[1] < 2 || insert_phase_taken[2] < 2)
      fail($sformatf("inserts taken on first halves %0d, second halves %0d, idle cycles %0d",
                     insert_phase_taken[0], insert_phase_taken[1], insert_phase_taken[2]));
    if (probe_writes_taken != probe_list.size())
      fail($sformatf("%0d probe writes taken of %0d", probe_writes_taken, probe_list.size()));

    // every inserted burst made one two-cycle bubble
    reg_write(REG_CTRL, 32'h0);
    for (int guard = 0; guard < 400 && scrub_read_open; guard++)
      @(posedge core_clk);
    wait_quiet(400, "writes with inserts");
    fe_ready_count_on = 1'b0;
    if (fe_ready_low_cycles != 2 * (inserts_taken - inserts_before))
      fail($sformatf("fe_wr_ready was low for %0d cycles with %0d inserted bursts", fe_ready_low_cycles,
                     inserts_taken - inserts_before));

    // a front-end write to a burst under scrub waits for the rewrite and then wins; the bursts
    // are those of a row rebuild, each given a correctable error just before its scrub read
    scrub_ready_mode = 0;
    fe_write_gap_mode = 0;
    corrupt_row = {3'd4, 16'd7};
    corrupt_count = 6;
    queue_read({corrupt_row, 7'd0}, symbol_error(1, 3, 2, 8'h3C));
    while (targets.size() < 6) begin
      int guard;
      for (guard = 0; guard < 800; guard++) begin
        @(posedge core_clk);
        if (scrub_read_open && scrub_read_address[25:7] == corrupt_row && !new_data.exists(scrub_read_address))
          break;
      end
      if (guard >= 800) begin
        fail($sformatf("rebuild of row %h reached %0d bursts", corrupt_row, targets.size()));
        break;
      end
      target = scrub_read_address;
      targets.push_back(target);
      new_data[target] = random_data512();
      queue_write(target, new_data[target]);
      if (targets.size() == 3 && target[6:0] != 7'h7F && !new_data.exists(target + 26'd1)) begin
        new_data[target + 26'd1] = random_data512();
        targets.push_back(target + 26'd1);
        queue_write(target + 26'd1, new_data[target + 26'd1]);
      end
    end
    wait_writes_done(600, "writes under scrub");
    foreach (targets[i])
      if (memory[targets[i]] != {encode_group(new_data[targets[i]][511:256]), encode_group(new_data[targets[i]][255:0])})
        fail($sformatf("burst %h written under scrub does not hold the front-end data", targets[i]));

    // the rebuild goes on with a lane missing while two are erased: rewrites are cancelled
    set_override(10'b0000010010, 1'b1);
    stop_strobe(7);
    for (int guard = 0; guard < 1500 && rewrites_cancelled < 2; guard++)
      @(posedge core_clk);
    if (rewrites_cancelled < 2)
      fail($sformatf("%0d rewrites cancelled with a lane missing and two erased", rewrites_cancelled));
    strobe_stop[7] = 1'b0;
    restart_core(0.77);

    // the bursts read back with the front-end data
    foreach (targets[i])
      queue_read(targets[i], '0);
    foreach (readback[i])
      queue_read(readback[i], '0);
    wait_quiet(400, "read back after scrub");
    final_checks(32'h0, "scrub");
  endtask

  // BACK PRESSURE
  task automatic test_backpressure();
    start_up(1'b0);
    latency_on = 1'b0;
    spread_phases(0.001 * $urandom_range(0, 999));
    latency_fixed = 5;

    for (int i = 0; i < 60; i++)
      queue_read(random_address(1), '0);
    for (int guard = 0; guard < 300 && fe_reads_taken < 20; guard++)
      @(posedge core_clk);
    fe_rd_ready_hold = 4;
    wait_quiet(500, "ready low for four cycles");
    reg_expect(REG_ERROR, 32'h0, 32'h1, "ready low for four cycles: ERROR.read_drop");

    drops_allowed = 1;
    drops_seen = 0;
    for (int i = 0; i < 60; i++)
      queue_read(random_address(1), '0);
    for (int guard = 0; guard < 300 && fe_reads_taken < 140; guard++)
      @(posedge core_clk);
    fe_rd_ready_hold = 5;
    wait_quiet(500, "ready low for five cycles");
    if (drops_seen != 1)
      fail($sformatf("ready low for five cycles dropped %0d groups, expected 1", drops_seen));
    reg_expect(REG_ERROR, 32'h1, 32'hF, "ready low for five cycles: ERROR");
    reg_write(REG_ERROR, 32'h1);
    final_checks(32'h0, "backpressure");
  endtask

  // LANES
  task automatic test_lanes();
    int          base;
    int          offsets [10];
    logic [25:0] address;
    start_up(1'b0);
    offsets = '{0, 1, 2, 3, 3, 2, 1, 0, 1, 2};
    set_offsets(offsets);
    spread_phases(0.001 * $urandom_range(0, 999));

    // single reads with gaps of one to ten cycles
    for (int gap = 1; gap <= 10; gap++) begin
      issue_spacing = 2 + gap;
      for (int i = 0; i < 3; i++)
        queue_read(random_address(1), '0);
      wait_quiet(300, $sformatf("single reads, gap %0d", gap));
    end
    issue_spacing = 2;

    // read, write, read
    for (int i = 0; i < 5; i++) begin
      address = random_address(1);
      queue_read(address, '0);
      wait_reads_done(200, "read before write");
      queue_write(address, random_data512());
      wait_writes_done(200, "write between reads");
      queue_read(address, '0);
      queue_write(random_address(1), random_data512());
      queue_read(random_address(1), '0);
    end
    wait_quiet(400, "read-write-read");

    // long streams with the skew spread over one cycle in turn
    latency_fixed = 6;
    for (int turn = 0; turn < 3; turn++) begin
      spread_phases(turn / 3.0 + 0.05);
      for (int i = 0; i < 40; i++)
        queue_read(random_address(1), '0);
      wait_quiet(500, $sformatf("stream with skew turn %0d", turn));
    end
    offsets = '{3, 3, 3, 3, 0, 0, 0, 0, 2, 1};
    set_offsets(offsets);
    for (int i = 0; i < 40; i++)
      queue_read(random_address(1), '0);
    wait_quiet(500, "stream with other offsets");

    // a strobe stops in mid-burst
    base = next_read_id;
    for (int i = 0; i < 40; i++)
      queue_read(random_address(1), '0);
    wait_issued(base + 15, 200, "stopped strobe");
    stop_strobe_mid_burst(3);
    wait_quiet(600, "stopped strobe");
    check_state("stopped strobe");
    reg_expect(REG_ERROR, 32'h0, 32'h8, "stopped strobe: ERROR.lane_overflow");

    // the strobe returns and the lane rejoins
    strobe_stop[3] = 1'b0;
    wait_cycles(30);
    reg_write(REG_LANE_REJOIN, 32'h8);
    begin
      logic [31:0] pending;
      int          polls;
      polls = 0;
      do begin
        reg_read(REG_LANE_REJOIN, pending);
        polls++;
      end while (pending[3] && polls < 40);
      if (pending[3])
        fail("rejoin of lane 3 never completed");
    end
    wedged[3] = 1'b0;
    device_state_model[3] = 2'd0;
    classifier_mask[3] = 1'b0;
    classifier_count = 0;
    update_mask(80);
    check_state("rejoin");
    for (int i = 0; i < 30; i++)
      queue_read(random_address(1), '0);
    wait_quiet(400, "after rejoin");

    // an erased lane keeps in step and leaves the mask between bursts
    base = next_read_id;
    for (int i = 0; i < 70; i++)
      queue_read(random_address(1), '0);
    wait_issued(base + 10, 200, "override while running");
    set_override(10'b0000100000, 1'b1);
    wait_issued(base + 40, 300, "override while running");
    set_override(10'b0, 1'b0);
    wait_quiet(600, "override cleared while running");
    for (int i = 0; i < 40; i++)
      queue_read(random_address(1), symbol_error(i % 2, i % 4, (i % 2 == 0) ? 8 : 5, 8'($urandom_range(1, 255))));
    wait_quiet(400, "single errors after the override");
    final_checks(32'h0, "lanes");
  endtask

  // LANE SKEW
  bit    skew_watch = 1'b0;
  int    skew_faults = 0;
  string skew_case = "";

  // Sampled at the falling edge, ahead of the read checker, so that the first bad group is named here
  always @(negedge core_clk)
    if (skew_watch && fe_rd_valid === 1'b1 && fe_rd_ready === 1'b1 && (fe_rd_status & 8'hEF) != 8'h00) begin
      skew_faults++;
      if (skew_faults == 1)
        fail($sformatf("%s: read tag %h half %0d returned status %h, expected %h (bit 3 missing lane, bit 2 erased)",
                       skew_case, fe_rd_tag, fe_rd_status[4], fe_rd_status, fe_rd_status & 8'h10));
    end

  // Every strobe must keep its place against lane 0's, or the scenario has left the interface
  function automatic void skew_placement_check(int read);
    for (int d = 1; d < 10; d++) begin
      real error;
      error = strobe_edge_time[d] - strobe_edge_time[0] - (burst_lag_ns[d] - burst_lag_ns[0]);
      while (error > period_ns / 2.0)
        error -= period_ns;
      while (error <= -period_ns / 2.0)
        error += period_ns;
      if (error > 0.01 || error < -0.01)
        fail($sformatf("%s, read %0d: lane %0d strobe is %0.3f ns off its place", skew_case, read, d, error));
    end
  endfunction

  // The latest lane's valid slices reach the pins pin_lag cycles after the earliest lane's, and each
  // group is spread over 0.4 ns. The late lanes launch earlier in the slice window, so their strobe
  // edges lag by more than one cycle, and the model starts their bursts that much later.
  task automatic skew_sweep(logic [9:0] late, int late_offset, real pin_lag, real early_launch,
                            real late_launch, int reads);
    int          offsets [10];
    real         phases [10];
    real         edge_lag;
    real         start;
    logic [31:0] state;

    // PLACEMENT
    edge_lag = pin_lag * period_ns + early_launch - late_launch;
    skew_case = $sformatf("lane skew, lanes %b at offset %0d, slices %0.2f cycle late, edges %0.3f cycle late",
                          late, late_offset, pin_lag, edge_lag / period_ns);
    start = period_ns * $urandom_range(0, 999) / 1000.0;
    for (int d = 0; d < 10; d++) begin
      real spread;
      spread = 0.1 * (d % 5);
      offsets[d] = late[d] ? late_offset : 0;
      launch_ns[d] = late[d] ? late_launch : early_launch;
      burst_lag_ns[d] = late[d] ? edge_lag - 0.4 + spread : spread;
      phases[d] = start + burst_lag_ns[d];
      while (phases[d] >= period_ns)
        phases[d] -= period_ns;
    end
    set_offsets(offsets);
    wait_cycles(3);
    set_phases(phases);

    // SINGLE READS WHILE THE STROBES WALK
    // Every read starts on an idle bus, so the pop waits for the latest lane alone. Between reads every
    // strobe moves later by the same step, and the sweep takes lane 0 once around the core period.
    for (int i = 0; i < reads; i++) begin
      real phase;

      // The PHY model picks a burst's first strobe edge against a core edge, and there a picosecond
      // of rounding could start one lane a strobe cycle off the others, so that phase is stepped over.
      phase = strobe_phase_now(0);
      if (phase < 0.02 || phase > period_ns - 0.02) begin
        for (int d = 0; d < 10; d++)
          strobe_delay[d] += 0.05;
        wait_cycles(3);
      end

      skew_placement_check(i);
      queue_read(random_address(1), '0);
      wait_reads_done(200, $sformatf("%s, read %0d", skew_case, i));
      reg_read(REG_DEVICE_STATE, state);
      if (state[19:0] != 20'h0)
        fail($sformatf("%s: DEVICE_STATE %h after read %0d, lane 0 strobe phase %0.2f ns", skew_case,
                       state[19:0], i, strobe_phase_now(0)));
      if (fail_count != 0)
        return;
      for (int d = 0; d < 10; d++)
        strobe_delay[d] += period_ns / reads;
      wait_cycles(3);
    end

    for (int d = 0; d < 10; d++)
      burst_lag_ns[d] = 0.0;
  endtask

  task automatic test_lane_skew();
    start_up(1'b0);
    reg_write(REG_CTRL, 32'h0);

    // Random drift is off, because it would move the groups apart and could push a late lane's
    // burst onto its next strobe edge, beyond the interface's one cycle at the pins.
    drift_step_ns = 0.0;

    // Each launch time here gives a strobe period that rounds to the same picosecond as core_clk's.
    // Others do not (5.9 ns gives 1 ps less), and the groups would then drift apart during a sweep.
    skew_watch = 1'b1;
    skew_sweep(10'b1111100000, 3, 0.94, 5.0, 2.5, 48);
    if (fail_count == 0)
      skew_sweep(10'b0000011111, 1, 0.72, 6.0, 1.0, 48);
    skew_watch = 1'b0;
    if (fail_count != 0)
      return;

    reg_expect(REG_DEVICE_STATE, 32'h0, 32'hFFFFF, "lane skew: DEVICE_STATE");
    reg_expect(REG_ERASE_MASK, 32'h0, 32'h103FF, "lane skew: ERASE_MASK");
    final_checks(32'h0, "lane skew");
  endtask

  // REJOIN
  task automatic rejoin_lanes(logic [9:0] lanes, string what);
    logic [31:0] pending;
    int          polls;
    for (int d = 0; d < 10; d++)
      if (lanes[d])
        strobe_stop[d] = 1'b0;
    wait_cycles(20);
    reg_write(REG_LANE_REJOIN, {22'b0, lanes});
    polls = 0;
    do begin
      reg_read(REG_LANE_REJOIN, pending);
      polls++;
    end while ((pending[9:0] & lanes) != 10'b0 && polls < 40);
    if ((pending[9:0] & lanes) != 10'b0)
      fail($sformatf("%s: rejoin of lanes %b never completed", what, pending[9:0] & lanes));
    devices_rejoined(lanes);
  endtask

  // Half of the reads have one symbol error in every beat, on the given device in even beats
  task automatic checked_reads(int count, int device, string what);
    for (int i = 0; i < count; i++) begin
      logic [639:0] inject;
      inject = '0;
      if (i % 2 == 1)
        for (int n = 0; n < 8; n++)
          inject |= symbol_error(n / 4, n % 4, (n % 2 == 0) ? device : $urandom_range(0, 9), 8'($urandom_range(1, 255)));
      queue_read(random_address(1), inject);
    end
    wait_reads_done(400, what);
  endtask

  task automatic test_rejoin();
    int order [10];
    start_up(1'b0);
    random_offsets();
    spread_phases(0.001 * $urandom_range(0, 999));

    // A rejoin is asked for only while no reads are issued, so the scheduler holds back the rebuild
    // scrubs that the corrected reads queue
    scrub_ready_mode = 1;

    // An erased lane that dies is not waited for, so the common read pointer runs past its write
    // pointer until the occupancy reads as overflow. The lane is then wedged until it rejoins.
    order = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    order.shuffle();
    foreach (order[i]) begin
      int    d;
      string what;
      d = order[i];
      what = $sformatf("dead erased lane %0d", d);
      set_override(10'(1) << d, 1'b1);
      stop_strobe(d);
      for (int r = 0; r < 10; r++)
        queue_read(random_address(1), '0);
      wait_reads_done(400, what);
      reg_expect(REG_ERROR, 32'h8, 32'hF, {what, ": ERROR"});
      reg_write(REG_ERROR, 32'h8);
      reg_expect(REG_DEVICE_STATE, device_state_expected(), 32'hFFFFF, {what, ": DEVICE_STATE"});
      reg_expect(REG_ERASE_MASK, erase_mask_expected(), 32'h103FF, {what, ": ERASE_MASK"});
      set_override(10'b0, 1'b0);
      rejoin_lanes(10'(1) << d, what);
      checked_reads(8, d, $sformatf("lane %0d after its rejoin", d));
    end
    reg_expect(REG_ERROR, 32'h0, 32'hF, "after every lane rejoined: ERROR");
    check_state("after every lane rejoined");

    // Two devices at the ends of the die fail together and take both places at once. Two more fail
    // together and wait, missing in every group. The dead lanes' pointers pass the overflow
    // occupancy while they are wedged, which must not set ERROR.lane_overflow.
    stop_strobes(10'b1000000001);
    checked_reads(12, 4, "two devices failed together");
    check_state("two devices failed together");
    stop_strobes(10'b0000110000);
    checked_reads(12, 2, "four failed devices");
    check_state("four failed devices");
    reg_expect(REG_ERROR, 32'h0, 32'hF, "four failed devices: ERROR");

    // the two places free up together and the waiting devices take them
    rejoin_lanes(10'b1000000001, "rejoin at both ends of the die");
    check_state("rejoin at both ends of the die");
    checked_reads(8, 9, "after the rejoin at both ends");
    rejoin_lanes(10'b0000110000, "rejoin of the waiting devices");
    check_state("rejoin of the waiting devices");
    checked_reads(8, 5, "after every device rejoined");
    final_checks(32'h0, "rejoin");
  endtask

  // APB
  // An access and a reset of one domain, with the assertion placed at a swept distance from
  // the access. A write that ends OKAY must have taken effect, and nothing may repeat later.
  task automatic r8_case(int kind, int parity, int step, string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] final_value;
    logic [31:0] rdata;
    logic [31:0] later;
    bit          error;
    bit          aborted;
    real         assert_time;
    real         release_time;
    real         done_time;
    real         relative;
    real         access_delay;
    real         reset_delay;

    old_value = 32'(2000 + $urandom_range(0, 100000));
    new_value = old_value + 32'd77;
    reg_write(REG_PATROL_INTERVAL, old_value);
    for (int i = 0; i < parity; i++)
      reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, what);

    @(posedge apb_pclk);
    #1.0;
    relative = (-3.0 + 0.9 * step) * apb_period_ns + 0.37 * period_ns * (step % 3);
    access_delay = 0.0;
    reset_delay = relative + apb_period_ns - 1.0;
    if (reset_delay < 0.0) begin
      access_delay = -reset_delay;
      reset_delay = 0.0;
    end
    error = 1'b0;
    aborted = 1'b0;
    done_time = 0.0;
    assert_time = 0.0;
    fork
      begin
        #(access_delay);
        apb_access(1'b1, REG_PATROL_INTERVAL, new_value, rdata, error, aborted);
        done_time = apb_done_time;
      end
      begin
        #(reset_delay);
        assert_time = $realtime;
        if (kind == 0) begin
          core_reset(16, 0.3 + 0.05 * step);
          release_time = $realtime;
        end else begin
          apb_reset_assert();
          repeat (3) @(posedge apb_pclk);
          #(3.0 + step);
          apb_presetn = 1'b1;
        end
      end
    join
    wait_core_ready();
    repeat (6) @(posedge apb_pclk);
    reg_read(REG_PATROL_INTERVAL, final_value);

    // An OKAY that reaches the bus after the core reset was released must come from the core after
    // the release. An earlier OKAY may have been performed before the reset, which then cleared it.
    if (kind == 0) begin
      if (aborted)
        fail($sformatf("%s: access had no answer around a core reset", what));
      else if (error && final_value != 32'd4096)
        fail($sformatf("%s: write ended with pslverr but the register reads %0d after the core reset", what, final_value));
      else if (!error && done_time <= release_time && final_value != 32'd4096)
        fail($sformatf("%s: register reads %0d, not its reset value, after a core reset", what, final_value));
      else if (!error && done_time > release_time && final_value != new_value)
        fail($sformatf("%s: write ended OKAY after the core reset but the register reads %0d, not %0d",
                       what, final_value, new_value));
    end else begin
      if (!aborted && error)
        fail($sformatf("%s: write ended with pslverr around an APB reset", what));
      else if (!aborted && final_value != new_value)
        fail($sformatf("%s: write ended OKAY but the register reads %0d, not %0d", what, final_value, new_value));
      else if (aborted && final_value != new_value && final_value != old_value)
        fail($sformatf("%s: register reads %0d after an aborted write of %0d over %0d", what, final_value, new_value, old_value));
    end

    // nothing replays later
    reg_write(REG_PATROL_INTERVAL, old_value + 32'd5);
    repeat (20) @(posedge apb_pclk);
    reg_read(REG_PATROL_INTERVAL, later);
    if (later != old_value + 32'd5)
      fail($sformatf("%s: register changed to %0d after its last write, a repeated access", what, later));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    start_up(1'b1);

    // identity and reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(12'h001, ID_VALUE, 32'hFFFFFFFF, "ID with paddr[1:0] set");
    reg_expect(12'h003, ID_VALUE, 32'hFFFFFFFF, "ID with paddr[1:0] set");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL reset value");
    reg_expect(REG_COMMAND, 32'h0, 32'hFFFFFFFF, "COMMAND reads 0");
    reg_expect(REG_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR reset value");
    reg_expect(REG_LANE_OFFSET, 32'h0, 32'hFFFFFFFF, "LANE_OFFSET reset value");
    reg_expect(REG_ERASE_OVERRIDE, 32'h0, 32'hFFFFFFFF, "ERASE_OVERRIDE reset value");
    reg_expect(REG_ERASE_MASK, 32'h0, 32'hFFFFFFFF, "ERASE_MASK reset value");
    reg_expect(REG_DEVICE_STATE, 32'h0, 32'hFFFFFFFF, "DEVICE_STATE reset value");
    reg_expect(REG_LANE_REJOIN, 32'h0, 32'hFFFFFFFF, "LANE_REJOIN reset value");
    reg_expect(REG_STUCK_LOW, 32'h0, 32'hFFFFFFFF, "STUCK_LOW reset value");
    reg_expect(REG_STUCK_MID, 32'h0, 32'hFFFFFFFF, "STUCK_MID reset value");
    reg_expect(REG_STUCK_HIGH, 32'h0, 32'hFFFFFFFF, "STUCK_HIGH reset value");
    reg_expect(REG_PROBE_FIRST, 32'h1, 32'hFFFFFFFF, "PROBE_FIRST reset value");
    reg_expect(REG_PROBE_LAST, 32'h0, 32'hFFFFFFFF, "PROBE_LAST reset value");
    reg_expect(REG_PROBE_COLUMNS, 32'h0, 32'hFFFFFFFF, "PROBE_COLUMNS reset value");
    reg_expect(REG_PATROL_INTERVAL, 32'd4096, 32'hFFFFFFFF, "PATROL_INTERVAL reset value");
    reg_expect(REG_SCRUB_STATUS, 32'h0, 32'hFFFFFFFF, "SCRUB_STATUS after the clear");
    reg_expect(REG_LOG_COUNT, 32'h0, 32'hFFFFFFFF, "LOG_COUNT reset value");
    reg_expect(REG_LOG_LOST, 32'h0, 32'hFFFFFFFF, "LOG_LOST reset value");
    reg_expect(REG_LOG_INDEX, 32'h0, 32'hFFFFFFFF, "LOG_INDEX reset value");
    reg_expect(REG_REBUILD_COUNT, 32'h0, 32'hFFFFFFFF, "REBUILD_COUNT reset value");
    reg_expect(REG_REBUILD_LOST, 32'h0, 32'hFFFFFFFF, "REBUILD_LOST reset value");
    reg_expect(REG_HIST_INDEX, 32'h0, 32'hFFFFFFFF, "HIST_INDEX reset value");
    for (int p = 0; p < 4; p++)
      reg_expect(REG_HIST_LOST0 + 12'(4 * p), 32'h0, 32'hFFFFFFFF, "HIST_LOST reset value");

    // read-write fields
    reg_write(REG_CTRL, 32'hFFFFFFFE);
    reg_expect(REG_CTRL, 32'h2, 32'hFFFFFFFF, "CTRL fields");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL fields");
    reg_write(REG_CTRL, 32'h0);
    for (int guard = 0; guard < 600 && scrub_read_open; guard++)
      @(posedge core_clk);
    reg_write(REG_LANE_OFFSET, 32'hFFFFFFFF);
    reg_expect(REG_LANE_OFFSET, 32'h000FFFFF, 32'hFFFFFFFF, "LANE_OFFSET fields");
    reg_write(REG_LANE_OFFSET, 32'h0);
    reg_write(REG_ERASE_OVERRIDE, 32'h000003FF);
    reg_expect(REG_ERASE_OVERRIDE, 32'h000003FF, 32'hFFFFFFFF, "ERASE_OVERRIDE without enable");
    reg_expect(REG_ERASE_MASK, 32'h0, 32'hFFFFFFFF, "ERASE_MASK with the override off");
    reg_write(REG_ERASE_OVERRIDE, 32'hFFFF0201);
    reg_expect(REG_ERASE_OVERRIDE, 32'h00010201, 32'hFFFFFFFF, "ERASE_OVERRIDE fields");
    override_enabled = 1'b1;
    override_mask = 10'h201;
    update_mask(150);
    settle_mask();
    reg_expect(REG_ERASE_MASK, 32'h00010201, 32'hFFFFFFFF, "ERASE_MASK with the override on");
    reg_expect_error(1'b1, REG_ERASE_OVERRIDE, 32'h00010007, "ERASE_OVERRIDE with three devices");
    reg_expect(REG_ERASE_OVERRIDE, 32'h00010201, 32'hFFFFFFFF, "ERASE_OVERRIDE after a refused write");
    override_enabled = 1'b0;
    update_mask(150);
    reg_write(REG_ERASE_OVERRIDE, 32'h0);
    settle_mask();
    reg_write(REG_LANE_REJOIN, 32'h0);
    reg_expect(REG_LANE_REJOIN, 32'h0, 32'hFFFFFFFF, "LANE_REJOIN with nothing pending");
    reg_write(REG_PROBE_FIRST, 32'hFFFFFFFF);
    reg_expect(REG_PROBE_FIRST, 32'h0007FFFF, 32'hFFFFFFFF, "PROBE_FIRST fields");
    reg_write(REG_PROBE_LAST, 32'hFFFFFFFF);
    reg_expect(REG_PROBE_LAST, 32'h0000FFFF, 32'hFFFFFFFF, "PROBE_LAST fields");
    reg_write(REG_PROBE_COLUMNS, 32'hFFFFFFFF);
    reg_expect(REG_PROBE_COLUMNS, 32'h0000007F, 32'hFFFFFFFF, "PROBE_COLUMNS fields");
    reg_write(REG_PATROL_INTERVAL, 32'hFFFFFFFF);
    reg_expect(REG_PATROL_INTERVAL, 32'h00FFFFFF, 32'hFFFFFFFF, "PATROL_INTERVAL fields");
    reg_write(REG_LOG_INDEX, 32'hFFFFFFFF);
    reg_expect(REG_LOG_INDEX, 32'h000001FF, 32'hFFFFFFFF, "LOG_INDEX fields");
    reg_write(REG_HIST_INDEX, 32'hFFFFFFFF);
    reg_expect(REG_HIST_INDEX, 32'h000003FF, 32'hFFFFFFFF, "HIST_INDEX fields");
    set_probe_region(0, 1, 0, 0);
    reg_write(REG_PATROL_INTERVAL, 32'd4096);
    reg_write(REG_LOG_INDEX, 32'h0);
    reg_write(REG_HIST_INDEX, 32'h155);
    reg_write(REG_HIST_DATA, 32'h12345678);
    reg_expect(REG_HIST_DATA, 32'h12345678, 32'hFFFFFFFF, "HIST_DATA written");
    reg_write(REG_HIST_DATA, 32'h0);

    // read-only registers ignore writes and answer OKAY
    read_only = '{REG_ID, REG_ERASE_MASK, REG_DEVICE_STATE, REG_STUCK_LOW, REG_STUCK_MID, REG_STUCK_HIGH,
                  REG_SCRUB_STATUS, REG_LOG_COUNT, REG_LOG_LOST, REG_REBUILD_COUNT, REG_REBUILD_LOST,
                  12'h070, 12'h074, 12'h078, 12'h07C};
    foreach (read_only[i]) begin
      logic [31:0] previous;
      reg_read(read_only[i], previous);
      reg_write(read_only[i], ~previous);
      reg_expect(read_only[i], previous, 32'hFFFFFFFF, "read-only register after a write");
    end
    reg_write(REG_COMMAND, 32'h0);

    // unmapped addresses
    unmapped = '{12'h068, 12'h06C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], 32'h0, "unmapped read");
      reg_expect_error(1'b1, unmapped[i], 32'hFFFFFFFF, "unmapped write");
    end

    // sticky errors: a group with no read outstanding, then a seventeenth report
    phy_unannounced(default_burst(26'h0123456));
    wait_cycles(40);
    reg_expect(REG_ERROR, 32'h4, 32'hF, "group with no record: ERROR");
    issue_spacing = 1;
    max_outstanding = 100;
    for (int i = 0; i < 17; i++) begin
      issue_t item;
      item.tag = next_front_end_tag();
      item.address = random_address(1);
      item.op = -1;
      item.rebuild = 1'b0;
      item.inject = '0;
      item.no_data = 1'b1;
      issue_queue.push_back(item);
    end
    wait_cycles(40);
    reg_expect(REG_ERROR, 32'h6, 32'hF, "seventeen reports: ERROR");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h4, 32'hF, "ERROR after clearing tag_overflow");
    reg_write(REG_ERROR, 32'h9);
    reg_expect(REG_ERROR, 32'h4, 32'hF, "ERROR after clearing bits that were not set");
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing no_record");
    issue_spacing = 2;
    max_outstanding = 14;
    restart_core(0.45);

    // accesses around core and APB resets, after odd and even numbers of accesses
    for (int kind = 0; kind < 2; kind++)
      for (int parity = 0; parity < 2; parity++)
        for (int step = 0; step < 9; step++) begin
          string reset_name;
          string count_name;
          reset_name = "core";
          if (kind == 1)
            reset_name = "APB";
          count_name = "odd";
          if (parity == 1)
            count_name = "even";
          r8_case(kind, parity, step, $sformatf("%s reset, %s accesses, step %0d", reset_name, count_name, step));
        end
    final_checks(32'h0, "apb");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [25:0]  address;
    logic [511:0] data;
    // random start: no reset yet, traffic and strobes running
    chaos = 1'b1;
    device_chaos = 1'b1;
    apb_presetn = 1'b1;
    wait_cycles(40);
    start_up(1'b0);

    for (int step = 0; step < 14; step++) begin
      int  marker;
      real fraction;
      spread_phases(step / 14.0);
      latency_fixed = 4 + step % 5;
      fraction = 0.1 + 0.8 * ((step * 37) % 100) / 100.0;

      // traffic, then the reset lands a swept number of cycles after a marker read is issued
      marker = next_read_id + 6;
      for (int i = 0; i < 20; i++) begin
        queue_read(random_address(1), '0);
        queue_write(random_address(2), random_data512());
      end
      wait_issued(marker + 1, 200, "reset marker");
      while (cycle < reads[marker].issue_cycle + step)
        @(posedge core_clk);
      #(period_ns * fraction);
      core_reset_assert();

      // a read and a write ready for the first cycle after the reset
      address = random_address(1);
      data = random_data512();
      queue_read(address, '0);
      queue_write(address ^ 26'h1, data);
      repeat (16) @(posedge core_clk);
      #(period_ns * (1.0 - fraction));
      core_rst_n = 1'b1;
      wait_core_ready();
      @(posedge core_clk);
      #2.0;
      if (last_issue_cycle != release_cycle + 1)
        fail($sformatf("reset step %0d: no read issued in the first cycle after reset", step));
      if (last_write_start_cycle != release_cycle + 1)
        fail($sformatf("reset step %0d: front-end write not taken in the first cycle after reset", step));
      for (int i = 0; i < 10; i++) begin
        queue_read(random_address(1), '0);
        queue_write(random_address(2), random_data512());
      end
      wait_quiet(400, $sformatf("after reset step %0d", step));
      queue_read(address ^ 26'h1, '0);
      wait_quiet(200, $sformatf("read back after reset step %0d", step));
    end
    final_checks(32'h0, "reset_core");
  endtask

  // RESETS TOGETHER AND ALONE
  task automatic test_resets();
    logic [31:0] value;
    start_up(1'b0);
    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < 6; step++) begin
        logic [31:0] rdata;
        logic [31:0] new_value;
        bit          error;
        bit          aborted;
        real         release_time;
        string       what;
        what = "both resets";
        if (mode == 1)
          what = "core reset";
        else if (mode == 2)
          what = "APB reset";
        what = $sformatf("%s, step %0d", what, step);
        spread_phases(0.17 * step);
        latency_fixed = 4 + step % 4;
        for (int i = 0; i < 30; i++) begin
          queue_read(random_address(1), '0);
          if (i % 2 == 0)
            queue_write(random_address(2), random_data512());
        end
        wait_cycles(20);
        new_value = 32'(5000 + 11 * step + 1000 * mode);
        reg_write(REG_PATROL_INTERVAL, 32'd3000);
        error = 1'b0;
        aborted = 1'b0;

        fork
          begin
            if (mode != 1)
              apb_reset_assert();
            if (mode != 2)
              core_reset_assert();
            if (mode == 2) begin
              repeat (3) @(posedge apb_pclk);
              #(apb_period_ns * (0.1 + 0.15 * step));
              apb_presetn = 1'b1;
            end else begin
              if (mode == 0) begin
                repeat (3) @(posedge apb_pclk);
                #(3.0 * step);
                apb_presetn = 1'b1;
              end
              repeat (16) @(posedge core_clk);
              #(period_ns * (0.1 + 0.15 * step));
              core_rst_n = 1'b1;
            end
            release_time = $realtime;
          end
          begin
            // an access whose crossing overlaps the release
            if (mode == 2)
              #(3.0 * apb_period_ns + apb_period_ns * 0.5 * step);
            else
              #(16.0 * period_ns - 2.0 * apb_period_ns + apb_period_ns * 0.5 * step);
            apb_access(1'b1, REG_PATROL_INTERVAL, new_value, rdata, error, aborted);
          end
        join
        wait_core_ready();
        repeat (6) @(posedge apb_pclk);
        reg_read(REG_PATROL_INTERVAL, value);
        if (mode != 2) begin
          if (!error && !aborted && apb_done_time > release_time && value != new_value)
            fail($sformatf("%s: write ended OKAY after the core reset but the register reads %0d", what, value));
          if (value != 32'd4096 && value != new_value)
            fail($sformatf("%s: register reads %0d after the core reset", what, value));
        end else begin
          if (!aborted && !error && value != new_value)
            fail($sformatf("%s: write ended OKAY but the register reads %0d", what, value));
          if (!aborted && error)
            fail($sformatf("%s: write ended with pslverr after the APB reset", what));
          if (value != new_value && value != 32'd3000)
            fail($sformatf("%s: register reads %0d", what, value));
        end
        reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, what);

        // normal traffic afterwards
        for (int i = 0; i < 20; i++) begin
          queue_read(random_address(1), '0);
          if (i % 2 == 0)
            queue_write(random_address(2), random_data512());
        end
        wait_quiet(600, what);
      end
    end
    final_checks(32'h0, "resets");
  endtask
