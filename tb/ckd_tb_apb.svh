  // APB MASTER
  int  apb_wait_limit = 400;      // pclk cycles; a histogram clear can hold an access for 256 core cycles
  int  apb_reset_count = 0;
  real apb_done_time = 0.0;

  always @(apb_pre)
    if (models_on && !apb_presetn && apb_pready === 1'b1)
      fail("apb_pready high while apb_presetn is low");

  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endfunction

  // One process drives the bus; tasks hand it their access and wait for the answer
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int          apb_request_number = 0;
  int          apb_answer_number = 0;
  logic [31:0] apb_answer_data = '0;
  bit          apb_answer_error = 1'b0;
  bit          apb_answer_aborted = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int number;
    wait (!apb_request);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_number++;
    number = apb_request_number;
    apb_request = 1'b1;
    wait (apb_answer_number == number);
    rdata = apb_answer_data;
    error = apb_answer_error;
    aborted = apb_answer_aborted;
  endtask

  // Aborted when an APB reset comes first; the master drops the bus when it is reset
  task automatic apb_serve();
    int waited;
    int resets;
    apb_answer_data = '0;
    apb_answer_error = 1'b0;
    apb_answer_aborted = 1'b0;
    resets = apb_reset_count;
    @(posedge apb_pclk);
    #1.0;
    if (!apb_presetn || resets != apb_reset_count) begin
      apb_answer_aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(posedge apb_pclk);
    #1.0;
    if (!apb_presetn || resets != apb_reset_count) begin
      apb_answer_aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(apb_pre);
      if (!apb_presetn || resets != apb_reset_count) begin
        apb_answer_aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        apb_answer_data = apb_prdata;
        apb_answer_error = (apb_pslverr === 1'b1);
        apb_done_time = $realtime;
        break;
      end
      waited++;
      if (waited > apb_wait_limit) begin
        fail($sformatf("APB access to %h never completed", apb_request_address));
        apb_answer_aborted = 1'b1;
        break;
      end
    end
    @(posedge apb_pclk);
    #1.0;
    if (resets == apb_reset_count)
      apb_idle();
  endtask

  initial begin
    forever begin
      wait (apb_request);
      apb_serve();
      apb_request = 1'b0;
      apb_answer_number = apb_request_number;
    end
  end

  task automatic apb_reset_assert();
    apb_presetn = 1'b0;
    apb_reset_count++;
    apb_idle();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_access(1'b1, address, data, rdata, error, aborted);
    if (aborted)
      fail($sformatf("APB write of %h to %h had no answer", data, address));
    else if (error)
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, error, aborted);
    if (aborted)
      fail($sformatf("APB read of %h had no answer", address));
    else if (error)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_access(write, address, data, rdata, error, aborted);
    if (!error && write)
      fail($sformatf("%s: write of %h ended without pslverr", what, address));
    else if (!error)
      fail($sformatf("%s: read of %h ended without pslverr", what, address));
  endtask

  // CONFIGURATION HELPERS
  task automatic set_offsets(int offsets [10]);
    logic [31:0] value;
    value = '0;
    for (int d = 0; d < 10; d++) begin
      value[2*d +: 2] = 2'(offsets[d]);
      device_offset[d] = offsets[d];
    end
    reg_write(REG_LANE_OFFSET, value);
  endtask

  task automatic random_offsets();
    int offsets [10];
    for (int d = 0; d < 10; d++)
      offsets[d] = $urandom_range(0, 3);
    set_offsets(offsets);
  endtask

  // The mask view changes before the write, so groups during the access may use either mask
  task automatic set_override(logic [9:0] mask, bit enable);
    override_enabled = enable;
    override_mask = mask;
    update_mask(150);
    reg_write(REG_ERASE_OVERRIDE, {15'b0, enable, 6'b0, mask});
    update_mask(80);
  endtask

  function automatic logic [31:0] erase_mask_expected();
    return override_enabled ? {15'b0, 1'b1, 6'b0, override_mask} : {22'b0, classifier_mask};
  endfunction

  function automatic logic [31:0] device_state_expected();
    logic [31:0] value;
    value = '0;
    for (int d = 0; d < 10; d++)
      value[2*d +: 2] = device_state_model[d];
    return value;
  endfunction

  task automatic set_probe_region(int bank, int first, int last, int columns);
    probe_bank = bank;
    probe_first = first;
    probe_last = last;
    probe_columns = (columns == 0) ? 128 : columns;
    reg_write(REG_PROBE_FIRST, {13'b0, 3'(bank), 16'(first)});
    reg_write(REG_PROBE_LAST, {16'b0, 16'(last)});
    reg_write(REG_PROBE_COLUMNS, {25'b0, 7'(columns)});
  endtask

  task automatic hist_read(int bank, logic [7:0] word, output logic [31:0] value);
    reg_write(REG_HIST_INDEX, {22'b0, 2'(bank), word});
    reg_read(REG_HIST_DATA, value);
  endtask

  task automatic hist_expect(int bank, logic [7:0] word, string what);
    logic [31:0] value;
    hist_read(bank, word, value);
    if (64'(value) != hist_count[bank][word])
      fail($sformatf("%s: histogram bank %0d word %h reads %0d, expected %0d", what, bank, word, value, hist_count[bank][word]));
  endtask

  task automatic wait_hist_clear();
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_SCRUB_STATUS, status);
      if (!status[4])
        break;
    end
    if (status[4])
      fail("histogram clear never ended");
    while (cycle < hist_clear_end + 4)
      @(posedge core_clk);
  endtask

  task automatic log_read(int index, output logic [63:0] entry, output bit error);
    logic [31:0] low;
    logic [31:0] high;
    bit          aborted;
    bit          error_high;
    reg_write(REG_LOG_INDEX, 32'(index));
    apb_access(1'b0, REG_LOG_DATA_LOW, 32'h0, low, error, aborted);
    apb_access(1'b0, REG_LOG_DATA_HIGH, 32'h0, high, error_high, aborted);
    error |= error_high;
    entry = {high, low};
  endtask

  task automatic log_expect(int index, string what);
    logic [63:0] entry;
    bit          error;
    longint      low;
    longint      high;
    longint      stamp;
    log_read(index, entry, error);
    if (error) begin
      fail($sformatf("%s: log entry %0d read with pslverr", what, index));
      return;
    end
    if (index >= log_entries.size()) begin
      fail($sformatf("%s: log entry %0d is not in the model", what, index));
      return;
    end
    if (entry[63:14] != log_entries[index].entry[63:14])
      fail($sformatf("%s: log entry %0d is %h, expected %h with any time", what, index, entry, log_entries[index].entry));
    low = log_entries[index].time_low / 256 - 1;
    high = log_entries[index].time_high / 256 + 1;
    if (low < 0)
      low = 0;
    stamp = longint'(entry[13:0]);
    if (stamp < low || stamp > high)
      fail($sformatf("%s: log entry %0d time %0d outside %0d to %0d", what, index, stamp, low, high));
  endtask
