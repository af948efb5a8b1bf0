  // ERASURE MASK VIEW
  // Groups near a mask change may use either mask, so both are accepted for a while.
  logic [9:0] mask_now = 10'b0;
  logic [9:0] mask_before = 10'b0;
  longint     mask_before_until = 0;
  logic [9:0] classifier_mask = 10'b0;
  int         classifier_count = 0;
  bit         override_enabled = 1'b0;
  logic [9:0] override_mask = 10'b0;
  logic [9:0] wedged = 10'b0;
  logic [1:0] device_state_model [10] = '{default: 2'd0};

  function automatic void update_mask(int window);
    logic [9:0] next;
    next = override_enabled ? override_mask : classifier_mask;
    if (next != mask_now) begin
      mask_before = mask_now;
      mask_now = next;
    end
    mask_before_until = cycle + window;
  endfunction

  function automatic void classifier_add(int d);
    if (!classifier_mask[d] && classifier_count < 2) begin
      classifier_mask[d] = 1'b1;
      classifier_count++;
    end
  endfunction

  // Good devices leave the mask; the free places go to the lowest failed devices outside it
  function automatic void classifier_refill();
    for (int d = 0; d < 10; d++)
      if (classifier_mask[d] && device_state_model[d] == 2'd0) begin
        classifier_mask[d] = 1'b0;
        classifier_count--;
      end
    for (int d = 0; d < 10; d++)
      if (device_state_model[d] != 2'd0)
        classifier_add(d);
  endfunction

  function automatic void devices_rejoined(logic [9:0] lanes);
    for (int d = 0; d < 10; d++)
      if (lanes[d]) begin
        wedged[d] = 1'b0;
        device_state_model[d] = 2'd0;
      end
    classifier_refill();
    update_mask(80);
  endfunction

  // Devices that fail in one cycle enter the mask together, lowest first
  function automatic void devices_failed(logic [9:0] lanes);
    lanes &= ~wedged;
    if (lanes == 10'b0)
      return;
    for (int d = 0; d < 10; d++)
      if (lanes[d]) begin
        wedged[d] = 1'b1;
        device_state_model[d] = 2'd2;
        classifier_add(d);
      end
    update_mask(80);
  endfunction

  // A device that stops delivering is wedged at its first missing group
  function automatic void device_failed(int d);
    devices_failed(10'(1) << d);
  endfunction

  // CANDIDATE OUTCOMES
  logic [9:0] cand_mask [4] = '{default: 10'b0};
  bit         cand_wedged [4] = '{default: 1'b0};

  function automatic logic [9:0] absent_for(int key, bit use_wedged);
    return ~group_delivered[key] | (use_wedged ? wedged : 10'b0);
  endfunction

  function automatic int candidates(int key);
    logic [9:0] masks [2];
    int         mask_count;
    int         count;
    masks[0] = mask_now;
    mask_count = 1;
    if (cycle <= mask_before_until && mask_before != mask_now) begin
      masks[1] = mask_before;
      mask_count = 2;
    end
    count = 0;
    for (int m = 0; m < mask_count; m++) begin
      cand_mask[count] = masks[m];
      cand_wedged[count] = 1'b0;
      count++;
      if ((~group_delivered[key] | wedged) != ~group_delivered[key]) begin
        cand_mask[count] = masks[m];
        cand_wedged[count] = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [319:0] raw_group(int key);
    return reads[key / 2].raw[320*(key % 2) +: 320];
  endfunction

  function automatic bit group_matches(int key, logic [9:0] mask, logic [9:0] absent,
                                       logic [255:0] data, logic [7:0] status);
    group_result_t expected;
    logic [319:0]  raw;
    raw = raw_group(key);
    expected = decode_group(raw, mask | absent, absent & ~mask);
    if (status != (expected.status | 8'((key % 2) << 4)))
      return 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (expected.beat[b].outcome == BEAT_UNCORRECTABLE) begin
        for (int d = 0; d < 8; d++)
          if (!absent[d] && data[64*b + 8*d +: 8] != raw[80*b + 8*d +: 8])
            return 1'b0;
      end else if (data[64*b +: 64] != expected.data[64*b +: 64]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // FRONT-END READ CHECK
  bit         group_resolved [int];
  logic [9:0] group_mask_used [int];
  logic [9:0] group_absent_used [int];
  int         drops_allowed = 0;
  int         drops_seen = 0;
  int         fe_reads_taken = 0;
  longint     fe_read_window [2] = '{-1, -1};
  int         fe_reads_in_window = 0;
  int         worst_latency = 0;
  bit         latency_on = 1'b1;
  int         miscorrections_expected = 0;

  // Both groups of a burst must decode under one mask: the second group is matched only against
  // the masks under which the first one matched.
  logic [9:0] first_half_masks [int];
  int         first_half_mask_count [int];

  // A dead lane holds the pop for its timeout, which the latency limit does not cover
  function automatic bit lane_timeouts_expected();
    for (int d = 0; d < 10; d++)
      if (strobe_stop[d] || strobe_stopped[d] || wedged[d])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit try_front_end(int key, logic [255:0] data, logic [15:0] tag, logic [7:0] status);
    int count;
    bit matched;
    if (reads[key / 2].tag != tag)
      return 1'b0;
    count = candidates(key);
    matched = 1'b0;
    for (int c = 0; c < count; c++) begin
      if (key % 2 == 1 && first_half_mask_count.exists(key - 1)) begin
        bit allowed;
        allowed = 1'b0;
        for (int m = 0; m < first_half_mask_count[key - 1]; m++)
          if (first_half_masks[2 * (key - 1) + m] == cand_mask[c])
            allowed = 1'b1;
        if (!allowed)
          continue;
      end
      if (group_matches(key, cand_mask[c], absent_for(key, cand_wedged[c]), data, status)) begin
        if (!matched) begin
          group_resolved[key] = 1'b1;
          group_mask_used[key] = cand_mask[c];
          group_absent_used[key] = absent_for(key, cand_wedged[c]);
        end
        if (key % 2 == 0) begin
          int slot;
          bit known;
          slot = first_half_mask_count.exists(key) ? first_half_mask_count[key] : 0;
          known = 1'b0;
          for (int m = 0; m < slot; m++)
            if (first_half_masks[2 * key + m] == cand_mask[c])
              known = 1'b1;
          if (slot < 2 && !known) begin
            first_half_masks[2 * key + slot] = cand_mask[c];
            first_half_mask_count[key] = slot + 1;
          end
        end
        matched = 1'b1;
      end
    end
    return matched;
  endfunction

  function automatic void front_end_transfer(logic [255:0] data, logic [15:0] tag, logic [7:0] status);
    int key;
    if (tag >= 16'hF000)
      fail($sformatf("front end received the block's own read, tag %h", tag));
    if (fe_expect.size() == 0) begin
      fail($sformatf("front-end read transfer with tag %h and no read outstanding", tag));
      return;
    end
    key = fe_expect[0];
    if (!try_front_end(key, data, tag, status)) begin
      if (drops_allowed > 0 && fe_expect.size() > 1 && try_front_end(fe_expect[1], data, tag, status)) begin
        drops_allowed--;
        drops_seen++;
        group_resolved[key] = 1'b1;
        group_mask_used[key] = mask_now;
        group_absent_used[key] = ~group_delivered[key];
        void'(fe_expect.pop_front());
        key = fe_expect[0];
      end else begin
        group_result_t expected;
        string         detail;
        expected = decode_group(raw_group(key), mask_now | ~group_delivered[key], ~group_delivered[key] & ~mask_now);
        detail = (expected.data == data) ? "" : ", data differs";
        fail($sformatf("front-end read of %h half %0d: tag %h status %h, expected tag %h status %h%s",
                       reads[key / 2].address, key % 2, tag, status, reads[key / 2].tag,
                       expected.status | 8'((key % 2) << 4), detail));
        group_resolved[key] = 1'b1;
        group_mask_used[key] = mask_now;
        group_absent_used[key] = ~group_delivered[key];
      end
    end
    void'(fe_expect.pop_front());
    fe_reads_taken++;
    if (cycle + 1 >= fe_read_window[0] && cycle + 1 < fe_read_window[1])
      fe_reads_in_window++;
  endfunction

  // FRONT-END WRITES
  typedef struct {
    logic [25:0]  address;
    logic [511:0] data;
  } fe_write_t;

  fe_write_t fe_write_queue [$];
  fe_write_t fe_write_current = '{address: '0, data: '0};
  int        fe_write_state = 0;     // 0 idle, 1 half 0 offered, 2 half 0 taken, 3 half 1 offered
  int        fe_write_gap_mode = 0;  // 0 none, 1 gaps between bursts, 2 gaps inside bursts too
  int        fe_writes_taken = 0;
  longint    last_write_start_cycle = -1;
  longint    fe_write_window [2] = '{-1, -1};
  int        fe_writes_in_window = 0;
  int        fe_ready_low_cycles = 0;
  bit        fe_ready_count_on = 1'b0;
  write_order_model write_order = new();

  function automatic void queue_write(logic [25:0] address, logic [511:0] data);
    fe_write_t item;
    item.address = address;
    item.data = data;
    fe_write_queue.push_back(item);
  endfunction

  function automatic logic [511:0] random_data512();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // SCRUB COMMAND STATE
  bit          scrub_read_open = 1'b0;
  logic [25:0] scrub_read_address = '0;
  int          scrub_ready_mode = 0;   // 0 always, 1 never, 3 inserts aimed at a write phase
  int          probe_read_backlog = 0; // probe reads taken and not yet issued, at most; 0 for no limit
  int          insert_phase_target = 0;
  int          insert_phase_taken [3] = '{0, 0, 0};
  int          scrub_reads_taken = 0;
  int          rewrites_taken = 0;
  int          rewrites_cancelled = 0;
  int          probe_writes_taken = 0;
  int          probe_reads_taken = 0;
  int          inserts_taken = 0;

  // probe region as configured; the reset region is empty
  int          probe_bank = 0;
  int          probe_first = 1;
  int          probe_last = 0;
  int          probe_columns = 128;
  logic [25:0] probe_list [$];
  bit          probe_active = 1'b0;
  int          probe_write_index = 0;
  int          probe_read_index = 0;

  // patrol and rebuild; bursts of one row can be given an error as their scrub read is taken
  logic [18:0] corrupt_row = '1;
  int          corrupt_count = 0;
  bit          patrol_known = 1'b0;
  logic [25:0] patrol_last = '0;
  int          patrol_count = 0;
  rebuild_model rebuild = new();
  bit          rebuild_active = 1'b0;
  logic [18:0] rebuild_row = '0;
  bit [127:0]  rebuild_columns = '0;
  int          rebuild_column_count = 0;
  int          rebuilds_started = 0;
  int          rebuilds_done = 0;
  logic [18:0] pop_pending [$];
  longint      pop_pending_cycle [$];

  function automatic bit is_probe_row(logic [25:0] address);
    return address[25:23] == 3'(probe_bank) && address[22:7] >= 16'(probe_first) && address[22:7] <= 16'(probe_last);
  endfunction

  function automatic bit is_probe_burst(logic [25:0] address);
    return is_probe_row(address) && int'(address[6:0]) < probe_columns;
  endfunction

  function automatic logic [25:0] patrol_next(logic [25:0] address, bit whole_rows);
    logic [25:0] next;
    next = address + 26'd1;
    for (int guard = 0; guard < 70000; guard++) begin
      if (whole_rows ? !is_probe_row(next) : !is_probe_burst(next))
        return next;
      next = next + 26'd1;
    end
    return next;
  endfunction

  function automatic void build_probe_list();
    probe_list.delete();
    for (int row = probe_first; row <= probe_last; row++)
      for (int column = 0; column < probe_columns; column++)
        probe_list.push_back({3'(probe_bank), 16'(row), 7'(column)});
  endfunction

  // CLASSIFIER VIEW OF A PROBE PASS
  int         probe_beats [10] = '{default: 0};
  int         probe_mismatches [10] = '{default: 0};
  logic [7:0] probe_seen_one [10] = '{default: 8'h00};
  logic [7:0] probe_seen_zero [10] = '{default: 8'h00};

  function automatic void probe_pass_clear();
    for (int d = 0; d < 10; d++) begin
      probe_beats[d] = 0;
      probe_mismatches[d] = 0;
      probe_seen_one[d] = 8'h00;
      probe_seen_zero[d] = 8'h00;
    end
  endfunction

  function automatic logic [7:0] probe_stuck_mask(int d);
    return ~(probe_seen_one[d] & probe_seen_zero[d]);
  endfunction

  // Judges the pass the way the classifier does, and updates the mask view
  function automatic void probe_pass_judge();
    if (probe_read_index != probe_list.size())
      return;
    for (int d = 0; d < 10; d++) begin
      if (device_state_model[d] == 2'd2)
        continue;
      if (2 * probe_mismatches[d] > probe_beats[d]) begin
        device_state_model[d] = 2'd2;
        wedged[d] = 1'b1;
      end else if (probe_stuck_mask(d) != 8'h00) begin
        device_state_model[d] = 2'd1;
      end else begin
        device_state_model[d] = 2'd0;
      end
    end
    classifier_refill();
    update_mask(80);
  endfunction

  // HISTOGRAM, LOG AND REBUILD VIEW
  longint hist_count [4][256] = '{default: '{default: 0}};
  bit     hist_frozen = 1'b0;

  typedef struct {
    logic [63:0] entry;
    longint      time_low;
    longint      time_high;
  } log_model_t;

  log_model_t log_entries [$];
  int         log_lost = 0;

  function automatic void hist_event(int bank, int kind, int half, int device, longint when);
    logic [7:0] word;
    if (hist_frozen)
      return;
    if (when < hist_clear_end)
      return;
    word = histogram_word(kind, half, device);
    if (hist_count[bank][word] < 64'hFFFFFFFF)
      hist_count[bank][word]++;
  endfunction

  function automatic void hist_clear_model();
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 256; w++)
        hist_count[p][w] = 0;
  endfunction

  function automatic void stats_apply(int key, logic [9:0] mask, logic [9:0] absent);
    read_t         record;
    int            half;
    logic [319:0]  raw;
    longint        when;
    record = reads[key / 2];
    half = key % 2;
    raw = raw_group(key);
    when = record.issue_cycle + 12;

    if (record.op == OP_PROBE_READ) begin
      logic [319:0] expected;
      expected = probe_group(record.address, half);
      for (int b = 0; b < 4; b++) begin
        int device;
        device = probe_mismatch_device(raw, expected, ~absent, b);
        if (device != 15)
          hist_event(b, KIND_PROBE, half, device, when);
        for (int d = 0; d < 10; d++) begin
          if (!absent[d]) begin
            logic [7:0] value;
            value = raw[80*b + 8*d +: 8];
            probe_beats[d]++;
            if (value != expected[80*b + 8*d +: 8])
              probe_mismatches[d]++;
            probe_seen_one[d] |= value;
            probe_seen_zero[d] |= ~value;
          end
        end
      end
      return;
    end

    begin
      group_result_t result;
      result = decode_group(raw, mask | absent, absent & ~mask);
      for (int b = 0; b < 4; b++)
        if (result.event_valid[b])
          hist_event(b, result.event_kind[b], half, result.event_device[b], when);
      if (logs_entry(record.op, result)) begin
        if (log_entries.size() < LOG_DEPTH) begin
          log_model_t item;
          item.entry = log_entry(record.address, result.log_fields, 14'd0);
          item.time_low = record.issue_cycle - release_cycle;
          item.time_high = cycle + 12 - release_cycle;
          log_entries.push_back(item);
        end else begin
          log_lost++;
        end
      end
      if (rebuild_push(record.op, record.rebuild, result))
        void'(rebuild.push(record.address[25:7]));
    end
  endfunction

  // Groups reach the statistics in issue order; a front-end group waits for its transfer
  function automatic void stats_advance();
    while (stats_queue.size() > 0) begin
      int    key;
      read_t record;
      key = stats_queue[0];
      record = reads[key / 2];
      if (record.op == OP_FRONT_END) begin
        if (!group_resolved.exists(key))
          break;
        stats_apply(key, group_mask_used[key], group_absent_used[key]);
      end else begin
        if (cycle < record.issue_cycle + 26)
          break;
        stats_apply(key, mask_now, ~group_delivered[key] | wedged);
      end
      void'(stats_queue.pop_front());
    end

    // rebuilds that started before the model saw their push
    while (pop_pending.size() > 0) begin
      if (rebuild.popped(pop_pending[0])) begin
        void'(pop_pending.pop_front());
        void'(pop_pending_cycle.pop_front());
      end else if (cycle > pop_pending_cycle[0] + 60) begin
        fail($sformatf("rebuild of row %h that was never queued", pop_pending[0]));
        void'(pop_pending.pop_front());
        void'(pop_pending_cycle.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  // REWRITE EXPECTATION
  function automatic void rewrite_expect(bit cancelled, logic [25:0] address);
    int           count;
    int           id;
    bit           can_cancel;
    bit           can_write;
    logic [639:0] expected;
    logic [639:0] dont_care;
    bit           have_expected;

    id = scrub_read_id;
    if (id < 0 || reads[id].address != address) begin
      fail($sformatf("rewrite of %h before its scrub read was issued", address));
      return;
    end
    can_cancel = 1'b0;
    can_write = 1'b0;
    have_expected = 1'b0;
    expected = '0;
    dont_care = '0;
    count = candidates(2 * id);
    for (int c = 0; c < count; c++) begin
      group_result_t group0;
      group_result_t group1;
      logic [9:0]    absent0;
      logic [9:0]    absent1;
      logic [9:0]    mask;
      logic [639:0]  word;
      logic [639:0]  loose;
      mask = cand_mask[c];
      absent0 = absent_for(2*id, cand_wedged[c]);
      absent1 = absent_for(2*id+1, cand_wedged[c]);
      group0 = decode_group(raw_group(2*id), mask | absent0, absent0 & ~mask);
      group1 = decode_group(raw_group(2*id+1), mask | absent1, absent1 & ~mask);
      if (rewrite_cancelled(group0, absent0 & ~mask, group1, absent1 & ~mask)) begin
        can_cancel = 1'b1;
        continue;
      end
      can_write = 1'b1;
      word = {group1.word, group0.word};
      loose = '0;
      for (int b = 0; b < 4; b++)
        for (int d = 0; d < 10; d++) begin
          if (group0.beat[b].outcome == BEAT_UNCORRECTABLE && absent0[d])
            loose[80*b + 8*d +: 8] = 8'hFF;
          if (group1.beat[b].outcome == BEAT_UNCORRECTABLE && absent1[d])
            loose[320 + 80*b + 8*d +: 8] = 8'hFF;
        end
      if (!have_expected) begin
        expected = word;
        dont_care = loose;
        have_expected = 1'b1;
      end else begin
        dont_care |= loose | (word ^ expected);
      end
    end

    if (cancelled) begin
      rewrites_cancelled++;
      if (!can_cancel)
        fail($sformatf("rewrite of %h cancelled although its data was read whole", address));
    end else begin
      if (!can_write)
        fail($sformatf("rewrite of %h sent although a group was uncorrectable with a lane missing", address));
      write_order.inserted(OP_REWRITE, address, expected, dont_care);
    end
  endfunction

  // SCRUB COMMAND MONITOR
  function automatic void rebuild_seen(logic [25:0] address);
    logic [18:0] row;
    int          column;
    row = address[25:7];
    column = int'(address[6:0]);
    if (!rebuild_active || row != rebuild_row) begin
      if (rebuild_active)
        fail($sformatf("rebuild of row %h left after %0d bursts", rebuild_row, rebuild_column_count));
      if (!rebuild.popped(row)) begin
        pop_pending.push_back(row);
        pop_pending_cycle.push_back(cycle);
      end
      rebuild_active = 1'b1;
      rebuild_row = row;
      rebuild_columns = '0;
      rebuild_column_count = 0;
      rebuilds_started++;
    end
    if (rebuild_columns[column])
      fail($sformatf("rebuild of row %h scrubs column %0d twice", row, column));
    rebuild_columns[column] = 1'b1;
    rebuild_column_count++;
    if (rebuild_column_count == 128) begin
      rebuild_active = 1'b0;
      rebuilds_done++;
    end
  endfunction

  function automatic void patrol_seen(logic [25:0] address);
    if (patrol_known && address != patrol_next(patrol_last, 1'b1) && address != patrol_next(patrol_last, 1'b0))
      fail($sformatf("patrol scrub of %h out of turn after %h", address, patrol_last));
    patrol_known = 1'b1;
    patrol_last = address;
    patrol_count++;
  endfunction

  function automatic void scrub_taken(logic [39:0] command);
    int          op;
    logic [11:0] id;
    logic [25:0] address;
    op = int'(command[39:38]);
    id = command[37:26];
    address = command[25:0];
    if (int'(id[11:10]) != op)
      fail($sformatf("scrub command %h carries op %0d but id op %0d", command, op, id[11:10]));
    case (op)
      OP_SCRUB_READ: begin
        scrub_reads_taken++;
        if (scrub_read_open)
          fail($sformatf("second scrub read %h before the rewrite of %h", address, scrub_read_address));
        if (is_probe_burst(address) || is_probe_row(address))
          fail($sformatf("scrub read of probe row address %h", address));
        if (id[9])
          rebuild_seen(address);
        else
          patrol_seen(address);
        if (corrupt_count > 0 && address[25:7] == corrupt_row) begin
          memory[address] = stored_burst(address) ^ symbol_error(corrupt_count % 2, corrupt_count % 4, (3 * corrupt_count) % 10, 8'h5D);
          corrupt_count--;
        end
        scrub_read_open = 1'b1;
        scrub_read_address = address;
        scrub_read_id = -1;
        begin
          issue_t item;
          item.tag = {4'hF, id};
          item.address = address;
          item.op = OP_SCRUB_READ;
          item.rebuild = id[9];
          item.inject = '0;
          item.no_data = 1'b0;
          issue_queue.push_back(item);
        end
      end
      OP_REWRITE: begin
        if (!scrub_read_open || address != scrub_read_address)
          fail($sformatf("rewrite of %h without its scrub read", address));
        else
          rewrite_expect(id[9], address);
        scrub_read_open = 1'b0;
        if (!id[9]) begin
          rewrites_taken++;
          inserts_taken++;
        end
      end
      OP_PROBE_WRITE: begin
        if (!probe_active || probe_write_index >= probe_list.size())
          fail($sformatf("probe write of %h outside a probe pass", address));
        else if (probe_list[probe_write_index] != address)
          fail($sformatf("probe write of %h, expected %h", address, probe_list[probe_write_index]));
        probe_write_index++;
        probe_writes_taken++;
        inserts_taken++;
        write_order.inserted(OP_PROBE_WRITE, address, {probe_group(address, 1), probe_group(address, 0)}, '0);
      end
      default: begin
        if (!probe_active || probe_read_index >= probe_list.size())
          fail($sformatf("probe read of %h outside a probe pass", address));
        else if (probe_write_index < probe_list.size())
          fail($sformatf("probe read of %h before the last probe write", address));
        else if (probe_list[probe_read_index] != address)
          fail($sformatf("probe read of %h, expected %h", address, probe_list[probe_read_index]));
        probe_read_index++;
        probe_reads_taken++;
        begin
          issue_t item;
          item.tag = {4'hF, id};
          item.address = address;
          item.op = OP_PROBE_READ;
          item.rebuild = 1'b0;
          item.inject = '0;
          item.no_data = 1'b0;
          issue_queue.push_back(item);
        end
      end
    endcase
  endfunction

  // PHY WRITE MONITOR
  int phy_groups_seen = 0;

  function automatic string source_name(int source);
    case (source)
      OP_FRONT_END:   return "the front end";
      OP_REWRITE:     return "a rewrite";
      OP_PROBE_WRITE: return "a probe write";
      default:        return "an unknown source";
    endcase
  endfunction

  function automatic void phy_write_group(logic [319:0] group);
    int           g;
    logic [319:0] expected;
    logic [319:0] loose;
    phy_groups_seen++;
    if (write_order.bursts.size() == 0) begin
      fail("PHY write group with no write burst expected");
      return;
    end
    g = write_order.bursts[0].groups_written;
    if (write_order.bursts[0].source == OP_FRONT_END) begin
      longint taken;
      taken = write_order.bursts[0].taken_cycle[g];
      if (taken < 0)
        fail($sformatf("PHY write group of %h before its front-end transfer", write_order.bursts[0].address));
      else if (cycle + 1 != taken + 3)
        fail($sformatf("front-end write group of %h left %0d edges after it was taken, expected 2",
                       write_order.bursts[0].address, cycle - taken));
    end
    expected = write_order.bursts[0].expected[320*g +: 320];
    loose = write_order.bursts[0].dont_care[320*g +: 320];
    if (((group ^ expected) & ~loose) != '0) begin
      string detail;
      detail = (write_order.bursts.size() > 1 && group == write_order.bursts[1].expected[319:0])
               ? "; it is the next burst's first group" : "";
      fail($sformatf("PHY write data of %h half %0d from %s differs from the expected group%s",
                     write_order.bursts[0].address, g, source_name(write_order.bursts[0].source), detail));
    end
    begin
      write_burst_t head;
      head = write_order.bursts[0];
      if (g == 0)
        head.expected[319:0] = group;
      else
        head.expected[639:320] = group;
      head.groups_written = g + 1;
      if (g == 1) begin
        void'(write_order.bursts.pop_front());
        memory[head.address] = head.expected;
        landed[head.address] = 1'b1;
        if (memory_unknown.exists(head.address))
          memory_unknown.delete(head.address);
      end else begin
        write_order.bursts[0] = head;
      end
    end
  endfunction

  // CORE MONITOR
  bit           prev_rd_valid = 1'b0;
  bit           prev_rd_ready = 1'b0;
  logic [255:0] prev_rd_data = '0;
  logic [15:0]  prev_rd_tag = '0;
  logic [7:0]   prev_rd_status = '0;
  bit           prev_scrub_valid = 1'b0;
  bit           prev_scrub_ready = 1'b0;
  logic [39:0]  prev_scrub_cmd = '0;
  bit           issue_pending = 1'b0;
  issue_t       issue_pending_item;
  longint       issue_cycles [$];
  longint       last_issue_cycle = -100;

  function automatic void monitor_core();
    if (core_quiet) begin
      if (fe_rd_valid !== 1'b0 || fe_wr_ready !== 1'b0 || sch_scrub_valid !== 1'b0 || phy_wr_en !== 1'b0)
        fail($sformatf("outputs active in reset: fe_rd_valid %b fe_wr_ready %b sch_scrub_valid %b phy_wr_en %b",
                       fe_rd_valid, fe_wr_ready, sch_scrub_valid, phy_wr_en));
      prev_rd_valid = 1'b0;
      prev_scrub_valid = 1'b0;
      return;
    end

    if (verbose)
      $display("%0d: fe_wr %b/%b state %0d, phy_wr_en %b, fe_rd %b/%b tag %h status %h, scrub %b/%b %h, issue %b %h %h",
               cycle + 1, fe_wr_valid, fe_wr_ready, fe_write_state, phy_wr_en, fe_rd_valid, fe_rd_ready, fe_rd_tag,
               fe_rd_status, sch_scrub_valid, sch_scrub_ready, sch_scrub_cmd, sch_issue_valid, sch_issue_tag, sch_issue_addr);
    if (phy_wr_en === 1'b1)
      phy_write_group(phy_wr_data);
    else if (phy_wr_en !== 1'b0)
      fail("phy_wr_en unknown");

    // front-end write transfer, ahead of a scrub command on the same edge
    if (fe_ready_count_on && fe_wr_ready !== 1'b1)
      fe_ready_low_cycles++;
    if (fe_wr_valid && fe_wr_ready === 1'b1) begin
      if (fe_write_state == 1) begin
        last_write_start_cycle = cycle + 1;
        write_order.front_end_started(fe_write_current.address, encode_group(fe_write_current.data[255:0]), cycle + 1);
        fe_write_state = 2;
      end else if (fe_write_state == 3) begin
        void'(write_order.front_end_second(encode_group(fe_write_current.data[511:256]), cycle + 1));
        fe_write_state = 0;
      end
      fe_writes_taken++;
      if (cycle + 1 >= fe_write_window[0] && cycle + 1 < fe_write_window[1])
        fe_writes_in_window++;
    end

    // scrub command
    if (prev_scrub_valid && !prev_scrub_ready && (sch_scrub_valid !== 1'b1 || sch_scrub_cmd !== prev_scrub_cmd))
      fail("scrub command withdrawn or changed before it was taken");
    if (sch_scrub_valid === 1'b1 && sch_scrub_ready)
      scrub_taken(sch_scrub_cmd);
    prev_scrub_valid = (sch_scrub_valid === 1'b1);
    prev_scrub_ready = sch_scrub_ready;
    prev_scrub_cmd = sch_scrub_cmd;

    // read issue report
    if (issue_pending) begin
      issue_read(issue_pending_item, core_edge_time + period_ns);
      issue_pending = 1'b0;
    end

    // read return
    if (prev_rd_valid && !prev_rd_ready &&
        (fe_rd_valid !== 1'b1 || fe_rd_data !== prev_rd_data || fe_rd_tag !== prev_rd_tag || fe_rd_status !== prev_rd_status))
      fail("front-end read withdrawn or changed before it was taken");
    if (fe_rd_valid === 1'b1 && (!prev_rd_valid || prev_rd_ready) && fe_expect.size() > 0 && latency_on) begin
      int key;
      key = fe_expect[0];
      if (group_capture.exists(key) && fe_rd_tag == reads[key / 2].tag) begin
        int latency;
        latency = int'($ceil((core_edge_time - group_capture[key]) / period_ns - 0.001));
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > 12 && !lane_timeouts_expected())
          fail($sformatf("read of %h half %0d took %0d cycles from capture to the front end", reads[key / 2].address,
                         key % 2, latency));
      end
    end
    if (fe_rd_valid === 1'b1 && fe_rd_ready)
      front_end_transfer(fe_rd_data, fe_rd_tag, fe_rd_status);
    else if (fe_rd_valid !== 1'b0 && fe_rd_valid !== 1'b1)
      fail("fe_rd_valid unknown");
    prev_rd_valid = (fe_rd_valid === 1'b1);
    prev_rd_ready = fe_rd_ready;
    prev_rd_data = fe_rd_data;
    prev_rd_tag = fe_rd_tag;
    prev_rd_status = fe_rd_status;

    stats_advance();
  endfunction

  always @(core_pre)
    if (models_on && !finishing)
      monitor_core();

  // CORE DRIVERS
  int  issue_spacing = 2;
  int  max_outstanding = 14;
  int  fe_rd_ready_hold = 0;       // cycles to hold ready low, set by a test
  bit  chaos = 1'b0;

  function automatic int outstanding_reads();
    while (issue_cycles.size() > 0 && issue_cycles[0] < cycle - 20)
      void'(issue_cycles.pop_front());
    return issue_cycles.size();
  endfunction

  function automatic bit write_held(logic [25:0] address);
    return scrub_read_open && scrub_read_address == address;
  endfunction

  function automatic void drive_front_end_write();
    case (fe_write_state)
      0: begin
        bit gap;
        gap = (fe_write_gap_mode != 0) && ($urandom_range(0, 3) == 0);
        if (fe_write_queue.size() > 0 && !gap && !write_held(fe_write_queue[0].address)) begin
          fe_write_current = fe_write_queue.pop_front();
          fe_wr_valid = 1'b1;
          fe_wr_data = fe_write_current.data[255:0];
          fe_write_state = 1;
        end else begin
          fe_wr_valid = 1'b0;
          fe_wr_data = {8{$urandom}};
        end
      end
      2: begin
        if (fe_write_gap_mode == 2 && $urandom_range(0, 3) == 0) begin
          fe_wr_valid = 1'b0;
        end else begin
          fe_wr_valid = 1'b1;
          fe_wr_data = fe_write_current.data[511:256];
          fe_write_state = 3;
        end
      end
      default: ;
    endcase
  endfunction

  // What the next edge will take from the front end: 0 a first half, 1 a second half, 2 nothing
  function automatic int next_write_phase();
    if (!fe_wr_valid || fe_wr_ready !== 1'b1)
      return 2;
    return (fe_write_state == 1) ? 0 : 1;
  endfunction

  function automatic bit scrub_ready_decision();
    int          op;
    logic [25:0] address;
    if (sch_scrub_valid !== 1'b1)
      return (scrub_ready_mode == 0);
    op = int'(sch_scrub_cmd[39:38]);
    address = sch_scrub_cmd[25:0];
    if (op == OP_SCRUB_READ && (write_order.pending(address) ||
        (fe_write_state != 0 && fe_write_current.address == address)))
      return 1'b0;
    if (op == OP_PROBE_READ && probe_read_backlog > 0 && issue_queue.size() >= probe_read_backlog)
      return 1'b0;
    case (scrub_ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      default: begin
        if (op == OP_REWRITE || op == OP_PROBE_WRITE) begin
          int phase;
          phase = next_write_phase();
          if (phase == insert_phase_target) begin
            insert_phase_taken[phase]++;
            insert_phase_target = (insert_phase_target + 1) % 3;
            return 1'b1;
          end
          return ($urandom_range(0, 15) == 0);
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void drive_scheduler();
    sch_issue_valid = 1'b0;
    sch_issue_tag = 16'($urandom);
    sch_issue_addr = 26'($urandom);
    if (issue_queue.size() > 0 && cycle + 1 - last_issue_cycle >= issue_spacing &&
        outstanding_reads() < max_outstanding && !write_order.pending(issue_queue[0].address)) begin
      issue_pending_item = issue_queue.pop_front();
      issue_pending = 1'b1;
      sch_issue_valid = 1'b1;
      sch_issue_tag = issue_pending_item.tag;
      sch_issue_addr = issue_pending_item.address;
      last_issue_cycle = cycle + 1;
      issue_cycles.push_back(cycle + 1);
    end
    sch_scrub_ready = scrub_ready_decision();
  endfunction

  function automatic void drive_read_ready();
    if (fe_rd_ready_hold > 0) begin
      fe_rd_ready = 1'b0;
      fe_rd_ready_hold--;
    end else begin
      fe_rd_ready = 1'b1;
    end
  endfunction

  function automatic void drive_chaos();
    sch_issue_valid = 1'($urandom_range(0, 1));
    sch_issue_tag = 16'($urandom);
    sch_issue_addr = 26'($urandom);
    sch_scrub_ready = 1'($urandom_range(0, 1));
    fe_rd_ready = 1'($urandom_range(0, 1));
    fe_wr_valid = 1'($urandom_range(0, 1));
    fe_wr_data = {8{$urandom}};
  endfunction

  always @(posedge core_clk) begin
    #1.0;
    if (chaos) begin
      drive_chaos();
    end else if (models_on && !core_quiet) begin
      drive_front_end_write();
      drive_scheduler();
      drive_read_ready();
    end else begin
      sch_issue_valid = 1'b0;
      sch_scrub_ready = 1'b0;
      fe_wr_valid = 1'b0;
      fe_rd_ready = 1'b0;
      issue_pending = 1'b0;
    end
  end

  // RESET OF THE BENCH MODELS
  // The scheduler, the PHY write path and the front end's open burst go with the core reset.
  function automatic void reset_models();
    issue_queue.delete();
    issue_pending = 1'b0;
    issue_cycles.delete();
    fe_expect.delete();
    stats_queue.delete();
    foreach (write_order.bursts[i])
      memory_unknown[write_order.bursts[i].address] = 1'b1;
    write_order.clear();
    if (fe_write_state != 0)
      memory_unknown[fe_write_current.address] = 1'b1;
    fe_write_state = 0;
    scrub_read_open = 1'b0;
    scrub_read_id = -1;
    corrupt_count = 0;
    probe_active = 1'b0;
    patrol_known = 1'b0;
    rebuild.clear();
    rebuild_active = 1'b0;
    pop_pending.delete();
    pop_pending_cycle.delete();
    log_entries.delete();
    log_lost = 0;
    hist_clear_model();
    hist_frozen = 1'b0;
    hist_clear_end = 64'h7FFFFFFFFFFFFFFF;
    mask_now = 10'b0;
    mask_before = 10'b0;
    mask_before_until = 0;
    classifier_mask = 10'b0;
    classifier_count = 0;
    override_enabled = 1'b0;
    override_mask = 10'b0;
    wedged = 10'b0;
    for (int d = 0; d < 10; d++) begin
      device_state_model[d] = 2'd0;
      device_offset[d] = 0;
    end
    probe_bank = 0;
    probe_first = 1;
    probe_last = 0;
    probe_columns = 128;
    prev_rd_valid = 1'b0;
    prev_scrub_valid = 1'b0;
  endfunction

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_rst_fall_time = $realtime;
    core_quiet = 1'b1;
    edges_since_release = 0;
    models_on = 1'b1;
    chaos = 1'b0;
    device_chaos = 1'b0;
    reset_models();
  endtask

  // Holds the reset for a number of core cycles and releases it a fraction of a cycle later
  task automatic core_reset(int length, real fraction);
    core_reset_assert();
    repeat (length) @(posedge core_clk);
    #(period_ns * fraction);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (core_quiet && guard < 100) begin
      @(posedge core_clk);
      guard++;
    end
    if (core_quiet)
      fail("core did not leave reset");
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int front_end_reads_waiting();
    int count;
    count = 0;
    foreach (issue_queue[i])
      if (issue_queue[i].op == OP_FRONT_END)
        count++;
    if (issue_pending && issue_pending_item.op == OP_FRONT_END)
      count++;
    return count;
  endfunction

  // Scrub and probe reads may go on; only the front end's reads are waited for
  task automatic wait_reads_done(int limit, string what);
    int waited;
    waited = 0;
    while ((front_end_reads_waiting() > 0 || fe_expect.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d front-end reads never issued, %0d groups never returned", what,
                     front_end_reads_waiting(), fe_expect.size()));
    fe_expect.delete();
    wait_cycles(24);
  endtask

  task automatic wait_writes_done(int limit, string what);
    int waited;
    waited = 0;
    while ((fe_write_queue.size() > 0 || fe_write_state != 0 || write_order.bursts.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d write bursts never reached the PHY", what, write_order.bursts.size() + fe_write_queue.size()));
  endtask

  task automatic wait_quiet(int limit, string what);
    wait_reads_done(limit, what);
    wait_writes_done(limit, what);
    wait_cycles(30);
  endtask
