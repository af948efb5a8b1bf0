package ckd_model_pkg;

  // Loops carry unroll_disable so that Verilator keeps them as loops; unrolled and inlined into
  // every caller they make the bench take several minutes to compile.

  // OUTCOMES
  localparam int BEAT_CLEAN         = 0;
  localparam int BEAT_CORRECTED     = 1;
  localparam int BEAT_FILLED        = 2;
  localparam int BEAT_UNCORRECTABLE = 3;

  localparam int KIND_CORRECTED     = 0;
  localparam int KIND_FILLED        = 1;
  localparam int KIND_UNCORRECTABLE = 2;
  localparam int KIND_PROBE         = 3;
  localparam int KIND_MISSING       = 4;

  localparam int OP_SCRUB_READ  = 0;
  localparam int OP_REWRITE     = 1;
  localparam int OP_PROBE_WRITE = 2;
  localparam int OP_PROBE_READ  = 3;
  localparam int OP_FRONT_END   = 4;

  localparam int LOG_DEPTH     = 512;
  localparam int REBUILD_DEPTH = 512;

  typedef struct {
    logic [79:0] word;            // corrected codeword, or as received
    logic [7:0]  s0;
    logic [7:0]  s1;
    int          outcome;
    int          device;          // corrected device
    logic [9:0]  filled_nonzero;  // erased devices that received a nonzero value
  } beat_result_t;

  typedef struct {
    beat_result_t beat [4];
    logic [7:0]   status;         // bits 3:0; the caller adds the half bit
    logic [255:0] data;
    logic [319:0] word;
    logic [3:0]   event_valid;
    int           event_kind [4];
    int           event_device [4];
    bit           log_valid;
    logic [23:0]  log_fields;     // {syndrome, device, beat, kind}
    bit           corrected;
    bit           uncorrectable;
  } group_result_t;

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha(int power);
    logic [7:0] value;
    value = 8'h01;
    /*verilator unroll_disable*/
    for (int i = 0; i < power % 255; i++)
      value = value[7] ? ((value << 1) ^ 8'h1D) : (value << 1);
    return value;
  endfunction

  // a^254 is the inverse of a nonzero a
  function automatic logic [7:0] gf_inv(logic [7:0] a);
    logic [7:0] value;
    logic [7:0] square;
    value = 8'h01;
    square = a;
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index != 0)
        value = gf_mul(value, square);
      square = gf_mul(square, square);
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    return gf_mul(a, gf_inv(b));
  endfunction

  function automatic logic [7:0] symbol(logic [79:0] beat, int device);
    return beat[8*device +: 8];
  endfunction

  // SYNDROMES AND ENCODER
  function automatic void syndromes(logic [79:0] beat, output logic [7:0] s0, output logic [7:0] s1);
    s0 = 8'h00;
    s1 = 8'h00;
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++) begin
      s0 ^= beat[8*d +: 8];
      s1 ^= gf_mul(beat[8*d +: 8], gf_alpha(d));
    end
  endfunction

  function automatic logic [79:0] encode_beat(logic [63:0] data);
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] check8;
    logic [7:0] check9;
    sum0 = 8'h00;
    sum1 = 8'h00;
    /*verilator unroll_disable*/
    for (int d = 0; d < 8; d++) begin
      sum0 ^= data[8*d +: 8];
      sum1 ^= gf_mul(data[8*d +: 8], gf_alpha(d));
    end
    // c8 + c9 = sum0 and a^8 c8 + a^9 c9 = sum1
    check9 = gf_div(sum1 ^ gf_mul(gf_alpha(8), sum0), gf_alpha(8) ^ gf_alpha(9));
    check8 = sum0 ^ check9;
    return {check9, check8, data};
  endfunction

  function automatic logic [319:0] encode_group(logic [255:0] data);
    logic [319:0] word;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      word[80*b +: 80] = encode_beat(data[64*b +: 64]);
    return word;
  endfunction

  // DECODER
  function automatic beat_result_t decode_beat(logic [79:0] received, logic [9:0] erased);
    beat_result_t result;
    logic [79:0] zeroed;
    logic [7:0]  s0;
    logic [7:0]  s1;
    int          count;
    int          first;
    int          second;

    zeroed = received;
    count = 0;
    first = -1;
    second = -1;
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++) begin
      if (erased[d]) begin
        zeroed[8*d +: 8] = 8'h00;
        if (first < 0)
          first = d;
        else if (second < 0)
          second = d;
        count++;
      end
    end
    syndromes(zeroed, s0, s1);

    result.word = received;
    result.s0 = s0;
    result.s1 = s1;
    result.outcome = BEAT_UNCORRECTABLE;
    result.device = 15;
    result.filled_nonzero = 10'b0;

    if (count == 0) begin
      if (s0 == 8'h00 && s1 == 8'h00) begin
        result.outcome = BEAT_CLEAN;
      end else if (s0 != 8'h00) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 10; j++) begin
          if (s1 == gf_mul(s0, gf_alpha(j))) begin
            result.outcome = BEAT_CORRECTED;
            result.device = j;
            result.word[8*j +: 8] = received[8*j +: 8] ^ s0;
          end
        end
      end
    end else if (count == 1) begin
      if (s0 == 8'h00 && s1 == 8'h00) begin
        result.outcome = BEAT_FILLED;
        result.word = zeroed;
      end else if (s0 != 8'h00 && s1 == gf_mul(s0, gf_alpha(first))) begin
        result.outcome = BEAT_FILLED;
        result.word = zeroed;
        result.word[8*first +: 8] = s0;
        result.filled_nonzero[first] = 1'b1;
      end
    end else if (count == 2) begin
      logic [7:0] factor;
      logic [7:0] value_first;
      logic [7:0] value_second;
      factor = gf_inv(gf_alpha(first) ^ gf_alpha(second));
      value_second = gf_mul(factor, s1 ^ gf_mul(gf_alpha(first), s0));
      value_first = s0 ^ value_second;
      result.outcome = BEAT_FILLED;
      result.word = zeroed;
      result.word[8*first +: 8] = value_first;
      result.word[8*second +: 8] = value_second;
      result.filled_nonzero[first] = (value_first != 8'h00);
      result.filled_nonzero[second] = (value_second != 8'h00);
    end
    return result;
  endfunction

  function automatic int lowest(logic [9:0] devices);
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++)
      if (devices[d])
        return d;
    return 15;
  endfunction

  function automatic int popcount10(logic [9:0] devices);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++)
      count += devices[d];
    return count;
  endfunction

  // GROUP OUTCOME, HISTOGRAM EVENTS AND LOG FIELDS
  // Missing lanes are part of erased; they also give the missing status and kind 4.
  function automatic group_result_t decode_group(logic [319:0] received, logic [9:0] erased, logic [9:0] missing);
    group_result_t group;
    group.status = 8'h00;
    group.event_valid = 4'b0;
    group.log_valid = 1'b0;
    group.log_fields = 24'b0;
    group.corrected = 1'b0;
    group.uncorrectable = 1'b0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      beat_result_t result;
      result = decode_beat(received[80*b +: 80], erased);
      group.beat[b] = result;
      group.word[80*b +: 80] = result.word;
      group.data[64*b +: 64] = result.word[63:0];
      group.event_kind[b] = 0;
      group.event_device[b] = 0;
      if (result.outcome == BEAT_UNCORRECTABLE) begin
        group.uncorrectable = 1'b1;
        group.event_valid[b] = 1'b1;
        group.event_kind[b] = KIND_UNCORRECTABLE;
        group.event_device[b] = 15;
      end else if (result.outcome == BEAT_CORRECTED) begin
        group.corrected = 1'b1;
        group.event_valid[b] = 1'b1;
        group.event_kind[b] = KIND_CORRECTED;
        group.event_device[b] = result.device;
      end else if (result.filled_nonzero != 10'b0) begin
        group.event_valid[b] = 1'b1;
        group.event_kind[b] = KIND_FILLED;
        group.event_device[b] = lowest(result.filled_nonzero);
      end else if (missing != 10'b0) begin
        group.event_valid[b] = 1'b1;
        group.event_kind[b] = KIND_MISSING;
        group.event_device[b] = lowest(missing);
      end
      if (!group.log_valid && (result.outcome == BEAT_CORRECTED || result.outcome == BEAT_UNCORRECTABLE)) begin
        group.log_valid = 1'b1;
        group.log_fields = {result.s1, result.s0, 4'(result.device), 2'(b),
                            (result.outcome == BEAT_CORRECTED) ? 2'd0 : 2'd1};
      end
    end
    group.status[0] = group.corrected;
    group.status[1] = group.uncorrectable;
    group.status[2] = ((erased & ~missing) != 10'b0);
    group.status[3] = (missing != 10'b0);
    return group;
  endfunction

  function automatic logic [7:0] histogram_word(int kind, int half, int device);
    return {3'(kind), 1'(half), 4'(device)};
  endfunction

  // Time is filled in by the caller from its own cycle count
  function automatic logic [63:0] log_entry(logic [25:0] address, logic [23:0] fields, logic [13:0] time_field);
    return {address, fields, time_field};
  endfunction

  // A front-end or patrol group with a corrected beat pushes its row, whatever its other beats
  function automatic bit rebuild_push(int op, bit rebuild_flag, group_result_t group);
    if (op == OP_FRONT_END || (op == OP_SCRUB_READ && !rebuild_flag))
      return group.corrected;
    return 1'b0;
  endfunction

  function automatic bit logs_entry(int op, group_result_t group);
    return (op == OP_FRONT_END || op == OP_SCRUB_READ) && group.log_valid;
  endfunction

  // The scrub rewrite is cancelled when a group is uncorrectable with a lane missing
  function automatic bit rewrite_cancelled(group_result_t group0, logic [9:0] missing0,
                                           group_result_t group1, logic [9:0] missing1);
    return (group0.uncorrectable && missing0 != 10'b0) || (group1.uncorrectable && missing1 != 10'b0);
  endfunction

  // PROBE PATTERN
  function automatic logic [63:0] probe_bits(logic [25:0] address, int device);
    logic [30:0] state;
    logic [63:0] bits;
    state = {1'b1, address, 4'(device)};
    /*verilator unroll_disable*/
    for (int n = 0; n < 128; n++) begin
      logic out;
      out = state[30];
      state = {state[29:0], state[30] ^ state[27]};
      if (n >= 64)
        bits[n-64] = out;
    end
    return bits;
  endfunction

  function automatic logic [319:0] probe_group(logic [25:0] address, int half);
    logic [319:0] word;
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++) begin
      logic [63:0] bits;
      bits = probe_bits(address, d);
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++)
        word[80*b + 8*d +: 8] = bits[8*(4*half + b) +: 8];
    end
    return word;
  endfunction

  // Lowest present device whose byte differs from the pattern, per beat; 15 when none
  function automatic int probe_mismatch_device(logic [319:0] received, logic [319:0] expected,
                                               logic [9:0] present, int beat);
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++)
      if (present[d] && received[80*beat + 8*d +: 8] != expected[80*beat + 8*d +: 8])
        return d;
    return 15;
  endfunction

  // WRITE ORDERING
  // Bursts enter in the order of the edges that start them, a front-end burst ahead of an
  // inserted one taken on the same edge, and the PHY write stream must follow that order.
  typedef struct {
    int           source;         // OP_FRONT_END, OP_REWRITE or OP_PROBE_WRITE
    logic [25:0]  address;
    logic [639:0] expected;
    logic [639:0] dont_care;      // bits that may take any value
    int           groups_written;
    longint       taken_cycle [2];
  } write_burst_t;

  class write_order_model;
    write_burst_t bursts [$];

    function void clear();
      bursts.delete();
    endfunction

    function void front_end_started(logic [25:0] address, logic [319:0] first_group, longint cycle);
      write_burst_t burst;
      burst.source = OP_FRONT_END;
      burst.address = address;
      burst.expected = {320'b0, first_group};
      burst.dont_care = 640'b0;
      burst.groups_written = 0;
      burst.taken_cycle[0] = cycle;
      burst.taken_cycle[1] = -1;
      bursts.push_back(burst);
    endfunction

    // The second group belongs to the youngest front-end burst
    function bit front_end_second(logic [319:0] second_group, longint cycle);
      /*verilator unroll_disable*/
      for (int i = bursts.size() - 1; i >= 0; i--) begin
        if (bursts[i].source == OP_FRONT_END) begin
          write_burst_t burst;
          burst = bursts[i];
          burst.expected[639:320] = second_group;
          burst.taken_cycle[1] = cycle;
          bursts[i] = burst;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void inserted(int source, logic [25:0] address, logic [639:0] expected, logic [639:0] dont_care);
      write_burst_t burst;
      burst.source = source;
      burst.address = address;
      burst.expected = expected;
      burst.dont_care = dont_care;
      burst.groups_written = 0;
      burst.taken_cycle[0] = -1;
      burst.taken_cycle[1] = -1;
      bursts.push_back(burst);
    endfunction

    function bit pending(logic [25:0] address);
      foreach (bursts[i])
        if (bursts[i].address == address)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // REBUILD QUEUE
  class rebuild_model;
    int          lost = 0;
    logic [18:0] last_row = '0;
    bit          last_valid = 1'b0;
    logic [18:0] rows [$];

    function void clear();
      lost = 0;
      last_valid = 1'b0;
      rows.delete();
    endfunction

    // Returns 1 when the row enters the queue
    function bit push(logic [18:0] row);
      if (last_valid && row == last_row)
        return 1'b0;
      if (rows.size() >= REBUILD_DEPTH) begin
        lost++;
        return 1'b0;
      end
      rows.push_back(row);
      last_row = row;
      last_valid = 1'b1;
      return 1'b1;
    endfunction

    // The filter opens again once the entry pushed last has left the queue
    function bit popped(logic [18:0] row);
      bit later;
      if (rows.size() == 0 || rows[0] != row)
        return 1'b0;
      void'(rows.pop_front());
      later = 1'b0;
      foreach (rows[i])
        if (rows[i] == row)
          later = 1'b1;
      if (last_valid && last_row == row && !later)
        last_valid = 1'b0;
      return 1'b1;
    endfunction
  endclass

  // SELF CHECK
  // Returns the number of disagreements between encoder and decoder
  function automatic int self_check(int rounds);
    int errors;
    errors = 0;
    /*verilator unroll_disable*/
    for (int a = 1; a < 256; a++)
      if (gf_mul(8'(a), gf_inv(8'(a))) != 8'h01)
        errors++;
    if (gf_alpha(255) != 8'h01 || gf_alpha(8) != 8'h1D)
      errors++;
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      logic [63:0] data;
      logic [79:0] word;
      logic [7:0]  s0;
      logic [7:0]  s1;
      beat_result_t result;
      data = {$urandom, $urandom};
      if (round == 0)
        data = 64'h0;
      word = encode_beat(data);
      syndromes(word, s0, s1);
      if (s0 != 0 || s1 != 0)
        errors++;
      result = decode_beat(word, 10'b0);
      if (result.outcome != BEAT_CLEAN || result.word != word)
        errors++;

      // one error at every position
      /*verilator unroll_disable*/
      for (int j = 0; j < 10; j++) begin
        logic [79:0] bad;
        logic [7:0]  flip;
        flip = 8'($urandom_range(1, 255));
        bad = word;
        bad[8*j +: 8] ^= flip;
        result = decode_beat(bad, 10'b0);
        if (result.outcome != BEAT_CORRECTED || result.device != j || result.word != word)
          errors++;
      end

      // every single erasure, alone and with an error elsewhere
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++) begin
        logic [79:0] bad;
        bad = word;
        bad[8*i +: 8] = 8'($urandom);
        result = decode_beat(bad, 10'(1) << i);
        if (result.outcome != BEAT_FILLED || result.word != word)
          errors++;
        if (result.filled_nonzero[i] != (word[8*i +: 8] != 8'h00))
          errors++;
        /*verilator unroll_disable*/
        for (int j = 0; j < 10; j++) begin
          if (j != i) begin
            logic [79:0] worse;
            worse = bad;
            worse[8*j +: 8] ^= 8'($urandom_range(1, 255));
            result = decode_beat(worse, 10'(1) << i);
            if (result.outcome != BEAT_UNCORRECTABLE || result.word != worse)
              errors++;
          end
        end
      end

      // every pair of erasures
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++) begin
        /*verilator unroll_disable*/
        for (int j = i + 1; j < 10; j++) begin
          logic [79:0] bad;
          bad = word;
          bad[8*i +: 8] = 8'($urandom);
          bad[8*j +: 8] = 8'($urandom);
          result = decode_beat(bad, (10'(1) << i) | (10'(1) << j));
          if (result.outcome != BEAT_FILLED || result.word != word)
            errors++;
        end
      end

      // three erasures
      begin
        logic [9:0] mask;
        mask = 10'b0;
        while (popcount10(mask) < 3)
          mask[$urandom_range(0, 9)] = 1'b1;
        result = decode_beat(word, mask);
        if (result.outcome != BEAT_UNCORRECTABLE || result.word != word)
          errors++;
      end
    end

    // pattern: the first state is all ones above the address, so a known prefix is not needed,
    // but two devices of one address must differ and one device must not repeat across addresses
    if (probe_bits(26'h0, 0) == probe_bits(26'h0, 1))
      errors++;
    if (probe_bits(26'h1, 0) == probe_bits(26'h0, 0))
      errors++;
    return errors;
  endfunction

endpackage
