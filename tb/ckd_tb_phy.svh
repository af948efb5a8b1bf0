  // MEMORY
  logic [639:0] memory [logic [25:0]];
  logic [639:0] hard_fault [logic [25:0]];
  bit           memory_unknown [logic [25:0]];
  bit           landed [logic [25:0]];
  logic [7:0]   stuck_mask [10] = '{default: 8'h00};
  logic [7:0]   stuck_value [10] = '{default: 8'h00};
  int           random_error_per_mille = 0;

  // Data bytes are never zero, so a filled erasure always gives an event
  function automatic logic [639:0] default_burst(logic [25:0] address);
    logic [63:0]  state;
    logic [639:0] burst;
    state = ({38'h0, address} + 64'h2545F4914F6CDD1D) * 64'h9E3779B97F4A7C15;
    for (int n = 0; n < 8; n++) begin
      logic [63:0] data;
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      data = state;
      for (int d = 0; d < 8; d++)
        if (data[8*d +: 8] == 8'h00)
          data[8*d +: 8] = 8'h5A;
      burst[80*n +: 80] = encode_beat(data);
    end
    return burst;
  endfunction

  function automatic logic [639:0] stored_burst(logic [25:0] address);
    if (memory.exists(address))
      return memory[address];
    return default_burst(address);
  endfunction

  function automatic logic [639:0] read_faults(logic [25:0] address, logic [639:0] stored);
    logic [639:0] raw;
    raw = stored;
    if (hard_fault.exists(address))
      raw ^= hard_fault[address];
    for (int n = 0; n < 8; n++)
      for (int d = 0; d < 10; d++)
        raw[80*n + 8*d +: 8] = (raw[80*n + 8*d +: 8] & ~stuck_mask[d]) | (stuck_value[d] & stuck_mask[d]);
    return raw;
  endfunction

  function automatic logic [639:0] symbol_error(int half, int beat, int device, logic [7:0] value);
    logic [639:0] mask;
    mask = '0;
    mask[320*half + 80*beat + 8*device +: 8] = value;
    return mask;
  endfunction

  // Some value pairs of a double error look like one error at a third device and are miscorrected.
  // Values are drawn until S1 is not S0 times any locator, so the beat reads as uncorrectable.
  function automatic logic [639:0] double_error(int half, int beat, int first, int second);
    for (int attempt = 0; attempt < 256; attempt++) begin
      logic [7:0] value_first;
      logic [7:0] value_second;
      logic [7:0] s0;
      logic [7:0] s1;
      bit         locatable;
      value_first = 8'($urandom_range(1, 255));
      value_second = 8'($urandom_range(1, 255));
      s0 = value_first ^ value_second;
      s1 = gf_mul(value_first, gf_alpha(first)) ^ gf_mul(value_second, gf_alpha(second));
      locatable = 1'b0;
      for (int j = 0; j < 10; j++)
        if (s0 != 8'h00 && s1 == gf_mul(s0, gf_alpha(j)))
          locatable = 1'b1;
      if (!locatable)
        return symbol_error(half, beat, first, value_first) | symbol_error(half, beat, second, value_second);
    end
    return '0;
  endfunction

  // READ RECORDS
  typedef struct {
    logic [15:0]  tag;
    logic [25:0]  address;
    int           op;
    bit           rebuild;
    logic [639:0] raw;
    logic [639:0] truth;
    longint       issue_cycle;
  } read_t;

  read_t      reads [int];
  logic [9:0] group_delivered [int];
  real        group_capture [int];
  int         next_read_id = 0;

  // PHY DEVICES
  // Fixed arrays, not an array of queues, hold each device's bursts: Verilator 5.046 returned
  // wrong elements from an array of queues of structures.
  localparam int DEVICE_QUEUE_DEPTH = 64;

  int          queue_id [10][DEVICE_QUEUE_DEPTH];
  real         queue_ready [10][DEVICE_QUEUE_DEPTH];
  logic [63:0] queue_bytes [10][DEVICE_QUEUE_DEPTH];
  int          queue_head [10] = '{default: 0};
  int          queue_count [10] = '{default: 0};
  int          current_id [10] = '{default: -1};
  logic [63:0] current_bytes [10] = '{default: 64'h0};
  bit          device_second [10] = '{default: 1'b0};
  bit          device_tail [10] = '{default: 1'b0};
  int          device_offset [10] = '{default: 0};
  bit          device_chaos = 1'b0;
  bit          strobe_stop [10] = '{default: 1'b0};
  bit          strobe_stopped [10] = '{default: 1'b0};
  real         strobe_phase [10] = '{default: 0.0};
  real         strobe_walk [10] = '{default: 0.0};
  real         strobe_delay [10] = '{default: 0.0};
  real         strobe_edge_time [10] = '{default: 0.0};
  real         launch_ns [10] = '{default: 2.0};
  real         burst_lag_ns [10] = '{default: 0.0};   // later start of every burst on this device
  real         drift_limit_ns = 0.5;
  real         drift_step_ns = 0.004;
  int          pins_start [10] = '{default: -1};
  int          pins_done [10][2] = '{default: '{default: -1}};

  function automatic void device_capture(int d);
    strobe_edge_time[d] = $realtime;
    if (verbose && (pins_start[d] >= 0 || pins_done[d][0] >= 0 || pins_done[d][1] >= 0))
      $display("%0.1f: device %0d captures valid %b data %h, starts %0d, completes %0d %0d", $realtime, d,
               slice_valid[d], slice_data[d], pins_start[d], pins_done[d][0], pins_done[d][1]);
    if (pins_start[d] >= 0 && !group_capture.exists(pins_start[d]))
      group_capture[pins_start[d]] = $realtime;
    for (int i = 0; i < 2; i++)
      if (pins_done[d][i] >= 0)
        group_delivered[pins_done[d][i]] |= 10'(1) << d;
  endfunction

  function automatic int group_key(int id, int half);
    return (id < 0) ? -1 : 2 * id + half;
  endfunction

  // Forms the slice captured on the next strobe edge. A burst starts at position k of a slice,
  // so it spans three slices when k is not zero, and the next burst may share the third.
  function automatic void device_push(int d, int id, real ready, logic [63:0] bytes);
    int slot;
    if (queue_count[d] >= DEVICE_QUEUE_DEPTH) begin
      fail($sformatf("device %0d model holds too many bursts", d));
      return;
    end
    slot = (queue_head[d] + queue_count[d]) % DEVICE_QUEUE_DEPTH;
    queue_id[d][slot] = id;
    queue_ready[d][slot] = ready;
    queue_bytes[d][slot] = bytes;
    queue_count[d]++;
  endfunction

  function automatic void device_drive(int d);
    logic [31:0] data;
    bit          valid;
    int          k;
    real         capture_at;
    logic [63:0] bytes;
    int          id;

    data = $urandom;
    valid = 1'b0;
    k = device_offset[d];
    pins_start[d] = -1;
    pins_done[d][0] = -1;
    pins_done[d][1] = -1;
    capture_at = $realtime - launch_ns[d] + period_ns;

    if (device_chaos) begin
      slice_data[d] = data;
      slice_valid[d] = 1'($urandom_range(0, 1));
      return;
    end

    if (device_tail[d]) begin
      bytes = current_bytes[d];
      for (int p = 0; p < k; p++)
        data[8*p +: 8] = bytes[8*(8-k+p) +: 8];
      pins_done[d][0] = group_key(current_id[d], 1);
      device_tail[d] = 1'b0;
    end

    if (device_second[d]) begin
      bytes = current_bytes[d];
      id = current_id[d];
      for (int p = 0; p < k; p++)
        data[8*p +: 8] = bytes[8*(4-k+p) +: 8];
      for (int p = k; p < 4; p++)
        data[8*p +: 8] = bytes[8*(4+p-k) +: 8];
      valid = 1'b1;
      pins_start[d] = group_key(id, 1);
      if (k > 0) begin
        pins_done[d][0] = group_key(id, 0);
        device_tail[d] = 1'b1;
      end else begin
        pins_done[d][0] = group_key(id, 1);
      end
      device_second[d] = 1'b0;
    end else if (queue_count[d] > 0 && queue_ready[d][queue_head[d]] <= capture_at + 2.0) begin
      id = queue_id[d][queue_head[d]];
      bytes = queue_bytes[d][queue_head[d]];
      queue_head[d] = (queue_head[d] + 1) % DEVICE_QUEUE_DEPTH;
      queue_count[d]--;
      current_id[d] = id;
      current_bytes[d] = bytes;
      for (int p = k; p < 4; p++)
        data[8*p +: 8] = bytes[8*(p-k) +: 8];
      valid = 1'b1;
      pins_start[d] = group_key(id, 0);
      if (k == 0)
        pins_done[d][1] = group_key(id, 0);
      device_second[d] = 1'b1;
    end

    slice_data[d] = data;
    slice_valid[d] = valid;
  endfunction

  function automatic void device_stop(int d);
    strobe_stopped[d] = 1'b1;
    queue_count[d] = 0;
    device_second[d] = 1'b0;
    device_tail[d] = 1'b0;
    slice_valid[d] = 1'b0;
    pins_start[d] = -1;
    pins_done[d][0] = -1;
    pins_done[d][1] = -1;
  endfunction

  // Bounded random walk of the strobe phase, plus any phase move asked for
  function automatic real strobe_adjust(int d);
    real step;
    int  direction;
    step = 0.0;
    direction = $urandom_range(0, 2);
    step = (direction - 1) * drift_step_ns;
    if (strobe_walk[d] + step > drift_limit_ns || strobe_walk[d] + step < -drift_limit_ns)
      step = -step;
    strobe_walk[d] += step;
    if (strobe_delay[d] > 0.0) begin
      real extra;
      extra = (strobe_delay[d] > 2.0) ? 2.0 : strobe_delay[d];
      strobe_delay[d] -= extra;
      step += extra;
    end
    return step;
  endfunction

  for (genvar gd = 0; gd < 10; gd++) begin : device
    initial begin
      strobe[gd] = 1'b0;
      slice_valid[gd] = 1'b0;
      slice_data[gd] = '0;
      pins_start[gd] = -1;
      pins_done[gd][0] = -1;
      pins_done[gd][1] = -1;
      #2.0;
      strobe_phase[gd] = 5.0 + period_ns * $urandom_range(0, 999) / 1000.0;
      launch_ns[gd] = 1.5 + 0.001 * $urandom_range(0, 2500);
      if (launch_ns[gd] > period_ns / 2.0 - 0.5)
        launch_ns[gd] = period_ns / 2.0 - 0.5;
      #(strobe_phase[gd]);
      forever begin
        if (strobe_stop[gd]) begin
          device_stop(gd);
          wait (!strobe_stop[gd]);
          strobe_stopped[gd] = 1'b0;
          #(period_ns * $urandom_range(1, 999) / 1000.0);
        end
        strobe[gd] = 1'b1;
        device_capture(gd);
        #(launch_ns[gd]);
        device_drive(gd);
        #(period_ns / 2.0 - launch_ns[gd]);
        strobe[gd] = 1'b0;
        #(period_ns / 2.0 + strobe_adjust(gd));
      end
    end
  end

  // Phase of a strobe against the core clock, 0 to one period
  function automatic real strobe_phase_now(int d);
    real phase;
    phase = strobe_edge_time[d] - core_edge_time;
    while (phase < 0.0)
      phase += period_ns;
    while (phase >= period_ns)
      phase -= period_ns;
    return phase;
  endfunction

  // Moves every strobe by delaying edges only; call with no read in flight
  task automatic set_phases(real phases [10]);
    for (int d = 0; d < 10; d++) begin
      real move;
      move = phases[d] - strobe_phase_now(d);
      while (move < 0.0)
        move += period_ns;
      strobe_delay[d] += move;
    end
    repeat (12) @(posedge core_clk);
  endtask

  // Skew spread evenly over one cycle, rotated by a fraction of the period
  task automatic spread_phases(real rotation);
    real phases [10];
    int  order [10];
    for (int d = 0; d < 10; d++)
      order[d] = d;
    order.shuffle();
    for (int d = 0; d < 10; d++) begin
      phases[d] = period_ns * (order[d] / 10.0 + rotation);
      while (phases[d] >= period_ns)
        phases[d] -= period_ns;
    end
    set_phases(phases);
  endtask

  // READ ISSUE
  typedef struct {
    logic [15:0]  tag;
    logic [25:0]  address;
    int           op;
    bit           rebuild;
    logic [639:0] inject;
    bit           no_data;
  } issue_t;

  issue_t issue_queue [$];
  int     latency_min = 4;
  int     latency_max = 8;
  int     latency_fixed = -1;
  real    last_ready_time = 0.0;
  int     front_end_tag_next = 0;
  int     scrub_read_id = -1;

  function automatic logic [15:0] next_front_end_tag();
    logic [15:0] tag;
    tag = 16'(front_end_tag_next);
    front_end_tag_next = (front_end_tag_next + 1) % 16'hF000;
    return tag;
  endfunction

  function automatic void queue_read(logic [25:0] address, logic [639:0] inject);
    issue_t item;
    item.tag = next_front_end_tag();
    item.address = address;
    item.op = OP_FRONT_END;
    item.rebuild = 1'b0;
    item.inject = inject;
    item.no_data = 1'b0;
    issue_queue.push_back(item);
  endfunction

  int fe_expect [$];
  int stats_queue [$];

  // Called at the edge that takes the issue report
  function automatic void issue_read(issue_t item, real edge_time);
    read_t record;
    int    id;
    real   ready;
    int    latency;

    id = next_read_id++;
    record.tag = item.tag;
    record.address = item.address;
    record.op = item.op;
    record.rebuild = item.rebuild;
    record.truth = stored_burst(item.address);
    record.raw = read_faults(item.address, record.truth) ^ item.inject;
    if (random_error_per_mille > 0) begin
      for (int half = 0; half < 2; half++)
        if ($urandom_range(0, 999) < random_error_per_mille)
          record.raw ^= symbol_error(half, $urandom_range(0, 3), $urandom_range(0, 9), 8'($urandom_range(1, 255)));
    end
    record.issue_cycle = cycle + 1;
    if (verbose)
      $display("%0d: read %0d of %h tag %h issued", cycle + 1, id, item.address, item.tag);
    reads[id] = record;
    group_delivered[2*id] = 10'b0;
    group_delivered[2*id+1] = 10'b0;

    if (!item.no_data) begin
      latency = (latency_fixed >= 0) ? latency_fixed : $urandom_range(latency_min, latency_max);
      ready = edge_time + latency * period_ns + 2.0;
      if (ready < last_ready_time + 2.0 * period_ns)
        ready = last_ready_time + 2.0 * period_ns;
      last_ready_time = ready;
      for (int d = 0; d < 10; d++) begin
        if (!strobe_stop[d] && !strobe_stopped[d]) begin
          logic [63:0] bytes;
          for (int n = 0; n < 8; n++)
            bytes[8*n +: 8] = record.raw[80*n + 8*d +: 8];
          device_push(d, id, ready + burst_lag_ns[d], bytes);
        end
      end
    end

    if (item.op == OP_FRONT_END) begin
      fe_expect.push_back(2*id);
      fe_expect.push_back(2*id+1);
    end
    if (item.op == OP_SCRUB_READ)
      scrub_read_id = id;
    if (item.op >= 0) begin
      stats_queue.push_back(2*id);
      stats_queue.push_back(2*id+1);
    end
  endfunction

  // A burst on the pins that no issue report announced
  function automatic void phy_unannounced(logic [639:0] raw);
    real ready;
    ready = core_edge_time + 5.0 * period_ns;
    if (ready < last_ready_time + 2.0 * period_ns)
      ready = last_ready_time + 2.0 * period_ns;
    last_ready_time = ready;
    for (int d = 0; d < 10; d++) begin
      logic [63:0] bytes;
      for (int n = 0; n < 8; n++)
        bytes[8*n +: 8] = raw[80*n + 8*d +: 8];
      device_push(d, -1, ready, bytes);
    end
  endfunction

  function automatic bit devices_idle();
    for (int d = 0; d < 10; d++)
      if (queue_count[d] > 0 || device_second[d] || device_tail[d])
        return 1'b0;
    return 1'b1;
  endfunction
