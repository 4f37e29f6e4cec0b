module ldpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // code and vector sizes
  localparam int input_beats = 576;
  localparam int output_beats = 512;
  localparam int codeword_bits = 36864;
  localparam int capacity = 64;
  localparam int set_count = 11;
  localparam int set_workload = 0;
  localparam int set_clean = 1;
  localparam int set_fail = 2;
  localparam int set_mixed = 3;
  localparam int set_limit_zero = 4;
  localparam int set_slow = 5;
  localparam int set_flip_all = 6;
  localparam int set_exact_first = 7;
  localparam int set_exact_last = 10;
  localparam logic [63:0] unread_word = 64'h0123_4567_89ab_cdef;
  localparam logic [31:0] unread_setting = 32'h8000_0000;

  // register map
  localparam logic [15:0] address_id = 16'h0000;
  localparam logic [15:0] address_config = 16'h0004;
  localparam logic [15:0] address_target = 16'h0008;
  localparam logic [15:0] address_status = 16'h000c;
  localparam logic [15:0] address_codewords = 16'h0010;
  localparam logic [15:0] address_failures = 16'h0014;
  localparam logic [15:0] address_framing = 16'h0018;
  localparam logic [15:0] address_passes = 16'h001c;
  localparam logic [31:0] identity = 32'h4c44_5043;
  localparam logic [31:0] config_default = 32'h0000_024c;
  localparam logic [31:0] target_default = 32'h0000_0002;
  localparam logic [31:0] config_mask = 32'h0000_077f;
  localparam logic [31:0] target_mask = 32'h0000_ffff;
  localparam logic [31:0] status_idle = 32'h0000_00f0;
  localparam logic [31:0] status_core_reset = 32'h0000_0003;

  // limits of the specification
  localparam int pass_limit_cycles = 584;
  localparam int interval_limit_cycles = 876;
  localparam int pass_cycles = 580;
  localparam int first_beat_cycles = 1106;
  localparam int last_beat_cycles = 1617;

  // bench timing
  localparam int grace_edges = 2;
  localparam int settle_edges = 4;
  localparam int ready_edges_limit = 35;
  localparam int guard_cycles = 64;
  localparam int history_depth = 4096;
  localparam int idle_lag_cycles = 48;
  localparam int status_lag_cycles = 16;

  localparam int shape_normal = 0;
  localparam int shape_short = 1;
  localparam int shape_long = 2;
  localparam int shape_unended = 3;

  localparam logic [1:0] kind_vector = 2'd0;
  localparam logic [1:0] kind_received = 2'd1;
  localparam logic [1:0] kind_framing = 2'd2;
  localparam logic [1:0] kind_unknown = 2'd3;

  typedef struct packed {
    logic [3:0] limit;
    logic [2:0] first;
    logic [2:0] floor;
    logic [15:0] target;
  } setting_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] passes;
    logic fail;
  } outcome_t;

  typedef struct packed {
    int serial;
    int set;
    int index;
    int engine;
    int count;
    outcome_t [3:0] options;
  } expectation_t;

  typedef struct packed {
    int set;
    int index;
    int shape;
    int length;
    int gap;
  } job_t;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rd_valid = 1'b0;
  logic rd_ready;
  logic [63:0] rd_data = '0;
  logic rd_last = 1'b0;
  logic cd_valid;
  logic cd_ready = 1'b0;
  logic [63:0] cd_data;
  logic cd_last;
  logic [3:0] cd_passes;
  logic cd_fail;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  ldpc_top dut (
    .core_clk (core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data),
    .rd_last  (rd_last),
    .cd_valid (cd_valid),
    .cd_ready (cd_ready),
    .cd_data  (cd_data),
    .cd_last  (cd_last),
    .cd_passes(cd_passes),
    .cd_fail  (cd_fail),
    .csr_req  (csr_req),
    .csr_we   (csr_we),
    .csr_addr (csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack  (csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // clocks
  // the bench samples just before each rising edge and drives just after it, so it never races the design's own updates
  real core_period = 0.937;
  real core_high = 0.468;
  real core_low = 0.469;
  real reg_half = 2.0;
  real reg_offset = 1.3;
  real skew = 0.05;
  event core_sample;
  event core_drive;
  event reg_sample;
  event reg_drive;

  initial begin
    int picoseconds;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.937;
    picoseconds = $rtoi(core_period * 1000.0 + 0.5);
    core_high = (picoseconds / 2) / 1000.0;
    core_low = (picoseconds - picoseconds / 2) / 1000.0;
    forever begin
      #(core_low - skew);
      -> core_sample;
      #(skew);
      core_clk = 1'b1;
      #(skew);
      -> core_drive;
      #(core_high - skew);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(reg_offset - skew);
    forever begin
      -> reg_sample;
      #(skew);
      reg_clk = 1'b1;
      #(skew);
      -> reg_drive;
      #(reg_half - skew);
      reg_clk = 1'b0;
      #(reg_half - skew);
    end
  end

  // verdict
  int errors = 0;
  bit finished = 1'b0;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  function automatic void conclude();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endfunction

  function automatic void report(input string message);
    if (finished)
      return;
    errors++;
    $display("error at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 10)
      conclude();
  endfunction

  // random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int random_below(input int bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % bound);
  endfunction

  // test vectors
  string set_names [set_count] = '{"workload", "clean", "fail", "mixed", "limit0", "slow", "flipall", "exact4_2", "exact4_3", "exact3_3", "floor3"};
  logic [63:0] input_words [set_count * capacity * input_beats];
  logic [63:0] output_words [set_count * capacity * output_beats];
  logic [7:0] result_codes [set_count * capacity];
  setting_t set_settings [set_count];
  int set_sizes [set_count] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  logic [63:0] load_words [capacity * input_beats];
  logic [7:0] load_codes [capacity];
  logic [31:0] load_settings [2];

  function automatic setting_t setting_of(input logic [31:0] config_value, input logic [31:0] target_value);
    setting_t setting;
    setting.limit = config_value[3:0];
    setting.first = config_value[6:4];
    setting.floor = config_value[10:8];
    setting.target = target_value[15:0];
    return setting;
  endfunction

  task automatic load_set(input int set);
    string prefix;
    int size;
    int limit;
    logic [7:0] code;
    prefix = {"tests/cases/", set_names[set]};

    foreach (load_codes[n])
      load_codes[n] = 8'hff;
    $readmemh({prefix, "_res.hex"}, load_codes);
    size = 0;
    while (size < capacity && load_codes[size] !== 8'hff)
      size++;
    set_sizes[set] = size;
    if (size == 0) begin
      report($sformatf("no codewords read from %s_res.hex", prefix));
      return;
    end

    foreach (load_words[n])
      load_words[n] = unread_word;
    $readmemh({prefix, "_in.hex"}, load_words);
    if (load_words[size * input_beats - 1] === unread_word || (size < capacity && load_words[size * input_beats] !== unread_word))
      report($sformatf("%s_in.hex does not hold %0d codewords", prefix, size));
    for (int n = 0; n < size * input_beats; n++)
      input_words[set * capacity * input_beats + n] = load_words[n];

    foreach (load_words[n])
      load_words[n] = unread_word;
    $readmemh({prefix, "_out.hex"}, load_words);
    if (load_words[size * output_beats - 1] === unread_word || (size < capacity && load_words[size * output_beats] !== unread_word))
      report($sformatf("%s_out.hex does not hold %0d codewords", prefix, size));
    for (int n = 0; n < size * output_beats; n++)
      output_words[set * capacity * output_beats + n] = load_words[n];

    load_settings[0] = unread_setting;
    load_settings[1] = unread_setting;
    $readmemh({prefix, "_cfg.hex"}, load_settings);
    if (load_settings[0] === unread_setting || load_settings[1] === unread_setting)
      report($sformatf("%s_cfg.hex does not hold two values", prefix));
    set_settings[set] = setting_of(load_settings[0], load_settings[1]);

    // vector set rules
    limit = set_settings[set].limit == 0 ? 1 : int'(set_settings[set].limit);
    if (set == set_workload && (load_settings[0] !== config_default || load_settings[1] !== target_default))
      report("the workload set was not generated at the reset configuration");
    for (int n = 0; n < size; n++) begin
      code = load_codes[n];
      result_codes[set * capacity + n] = code;
      if (code[7:5] != 3'b000 || code[3:0] == 4'd0 || code[3:0] > limit || (code[4] && code[3:0] != limit))
        report($sformatf("%s_res.hex line %0d holds an impossible result %h", prefix, n, code));
      if (set == set_workload && code !== 8'h06)
        report($sformatf("workload codeword %0d does not take six passes", n));
      if (set == set_clean && code !== 8'h01)
        report($sformatf("clean codeword %0d does not stop after its syndrome pass", n));
      if (set == set_fail && code[4] !== 1'b1)
        report($sformatf("fail codeword %0d does not reach the pass limit", n));
      if (set == set_clean)
        for (int beat = 0; beat < output_beats; beat++)
          if (output_words[(set * capacity + n) * output_beats + beat] !== input_words[(set * capacity + n) * input_beats + beat]) begin
            report($sformatf("clean codeword %0d is not delivered as received", n));
            break;
          end
    end
    $display("read %0d codewords of set %s", size, set_names[set]);
  endtask

  // expected outcomes
  function automatic outcome_t outcome(input int set, input int index, input setting_t setting);
    outcome_t result;
    logic [7:0] code;
    int limit;
    code = result_codes[set * capacity + index];
    limit = setting.limit == 0 ? 1 : int'(setting.limit);
    result.kind = kind_unknown;
    result.passes = 4'd0;
    result.fail = 1'b0;
    if (setting == set_settings[set]) begin
      result.kind = kind_vector;
      result.passes = code[3:0];
      result.fail = code[4];
    end else if (code == 8'h01) begin
      result.kind = kind_received;
      result.passes = 4'd1;
    end else if (limit == 1) begin
      result.kind = kind_received;
      result.passes = 4'd1;
      result.fail = 1'b1;
    end else if (setting.first >= 3'd6 && (limit == 2 || (setting.floor >= 3'd6 && int'(setting.target) > codeword_bits))) begin
      // a threshold of 6 or 7 flips nothing, so every pass up to the limit leaves the received bits
      result.kind = kind_received;
      result.passes = limit[3:0];
      result.fail = 1'b1;
    end
    return result;
  endfunction

  function automatic outcome_t framing_outcome();
    outcome_t result;
    result.kind = kind_framing;
    result.passes = 4'd0;
    result.fail = 1'b1;
    return result;
  endfunction

  function automatic expectation_t with_option(input expectation_t entry, input outcome_t option);
    for (int k = 0; k < entry.count; k++)
      if (entry.options[k] == option)
        return entry;
    if (entry.count == 4) begin
      report($sformatf("bench fault: codeword %0d has too many possible outcomes", entry.serial));
      return entry;
    end
    entry.options[entry.count] = option;
    entry.count++;
    return entry;
  endfunction

  function automatic logic [63:0] expected_word(input expectation_t entry, input outcome_t option, input int beat);
    if (option.kind == kind_vector)
      return output_words[(entry.set * capacity + entry.index) * output_beats + beat];
    if (option.kind == kind_received)
      return input_words[(entry.set * capacity + entry.index) * input_beats + beat];
    return 64'h0;
  endfunction

  function automatic string describe(input outcome_t option);
    if (option.kind == kind_vector)
      return "the vector file's result";
    if (option.kind == kind_received)
      return "the received bits";
    if (option.kind == kind_framing)
      return "a framing error";
    return "an outcome the bench cannot predict";
  endfunction

  // configuration model
  setting_t history [$];
  logic [31:0] config_register = config_default;
  logic [31:0] target_register = target_default;
  logic [31:0] statistic_codewords = '0;
  logic [31:0] statistic_failures = '0;
  logic [31:0] statistic_framing = '0;
  logic [31:0] statistic_passes = '0;
  int sealed_below = 0;
  int latest_from = 32'h7fff_ffff;

  // stream state
  job_t jobs [$];
  bit sender_busy = 1'b0;
  int rd_gap_percent = 0;
  int cd_stall_percent = 0;
  bit cd_guard = 1'b0;
  bit cd_hold = 1'b0;
  int job_number = 0;
  int offer_number = -1;
  int offer_beat = 0;
  int offer_set = 0;
  int offer_index = 0;
  int offer_shape = 0;

  // monitor state
  expectation_t expected [$];
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_judged = 1'b0;
  int rd_count = 0;
  int rd_number = -1;
  bit rd_intact = 1'b0;
  int rd_epoch = 0;
  int rd_set = 0;
  int rd_index = 0;
  int serial_count = 0;
  int decodable_count = 0;
  int delivered_count = 0;
  longint accepted_beats = 0;
  longint ready_edges = 0;
  int cd_beat = 0;
  bit [3:0] cd_match = '0;
  int mismatch_beat [4];
  logic [63:0] mismatch_data [4];
  logic [4:0] mismatch_result [4];
  bit cd_waiting = 1'b0;
  logic [69:0] cd_held = '0;
  longint reg_edge_cycle = -100000;
  longint delivery_cycle = -100000;
  bit ready_window = 1'b0;
  bit ready_seen = 1'b0;
  bit offer_check = 1'b0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_judged = 1'b0;
  bit csr_sampled = 1'b0;
  bit csr_settled = 1'b0;
  longint last_ack_cycle = 0;
  longint last_in_cycle [history_depth];
  longint first_out_cycle [history_depth];
  longint last_out_cycle [history_depth];
  realtime last_out_time [history_depth];
  logic [3:0] out_passes [history_depth];

  function automatic void change_setting();
    setting_t next;
    expectation_t entry;
    next = setting_of(config_register, target_register);
    if (history.size() != 0 && history[history.size() - 1] == next)
      return;
    history.push_back(next);
    for (int k = 0; k < expected.size(); k++) begin
      entry = expected[k];
      if ((k == 0 && cd_beat != 0) || entry.engine < 0 || entry.serial < sealed_below)
        continue;
      if (entry.serial >= latest_from)
        entry.count = 0;
      expected[k] = with_option(entry, outcome(entry.set, entry.index, next));
    end
  endfunction

  function automatic void register_defaults();
    config_register = config_default;
    target_register = target_default;
    statistic_codewords = '0;
    statistic_failures = '0;
    statistic_framing = '0;
    statistic_passes = '0;
  endfunction

  function automatic void apply_write(input logic [15:0] address, input logic [31:0] data);
    if (address[15:2] == address_config[15:2])
      config_register = data & config_mask;
    if (address[15:2] == address_target[15:2])
      target_register = data & target_mask;
    change_setting();
  endfunction

  // read data stream
  task automatic send(input job_t job);
    int length;
    length = job.shape == shape_normal ? input_beats : job.length;
    repeat (job.gap)
      @(core_drive);
    for (int beat = 0; beat < length; beat++) begin
      while (rd_gap_percent != 0 && random_below(100) < rd_gap_percent)
        @(core_drive);
      rd_valid = 1'b1;
      rd_data = input_words[(job.set * capacity + job.index) * input_beats + beat % input_beats];
      rd_last = job.shape != shape_unended && beat == length - 1;
      offer_number = job_number;
      offer_beat = beat;
      offer_set = job.set;
      offer_index = job.index;
      offer_shape = job.shape;
      @(core_sample);
      while (!(rd_ready === 1'b1 && core_rst_n === 1'b1))
        @(core_sample);
      @(core_drive);
      rd_valid = 1'b0;
      rd_last = 1'b0;
    end
    job_number++;
  endtask

  initial begin
    job_t job;
    forever begin
      while (jobs.size() == 0)
        @(core_drive);
      job = jobs.pop_front();
      sender_busy = 1'b1;
      send(job);
      sender_busy = 1'b0;
    end
  end

  task automatic queue_shape(input int set, input int index, input int shape, input int length, input int gap);
    job_t job;
    job.set = set;
    job.index = index % set_sizes[set];
    job.shape = shape;
    job.length = length;
    job.gap = gap;
    jobs.push_back(job);
  endtask

  task automatic queue_codeword(input int set, input int index, input int gap);
    queue_shape(set, index, shape_normal, input_beats, gap);
  endtask

  // corrected data stream
  always @(core_drive)
    cd_ready = !cd_guard && !cd_hold && random_below(100) >= cd_stall_percent;

  // read data monitor
  function automatic void receive();
    expectation_t entry;
    if (rd_count == 0) begin
      rd_number = offer_number;
      rd_intact = offer_beat == 0 && offer_shape == shape_normal;
      rd_epoch = history.size() - 1;
      rd_set = offer_set;
      rd_index = offer_index;
    end else if (offer_number != rd_number || offer_beat != rd_count) begin
      rd_intact = 1'b0;
    end
    accepted_beats++;
    rd_count++;
    if (rd_last !== 1'b1)
      return;
    entry.serial = serial_count;
    entry.set = rd_set;
    entry.index = rd_index;
    entry.count = 0;
    entry.options = '0;
    if (rd_count == input_beats && rd_intact) begin
      entry.engine = decodable_count % 4;
      decodable_count++;
      for (int epoch = rd_epoch; epoch < history.size(); epoch++)
        if (epoch == history.size() - 1 || entry.serial < latest_from)
          entry = with_option(entry, outcome(rd_set, rd_index, history[epoch]));
    end else begin
      if (rd_count == input_beats)
        report("bench fault: a codeword of 576 beats came from more than one job");
      entry.engine = -1;
      entry = with_option(entry, framing_outcome());
    end
    expected.push_back(entry);
    last_in_cycle[entry.serial % history_depth] = core_cycle;
    serial_count++;
    rd_count = 0;
  endfunction

  // corrected data monitor
  function automatic void complete(input expectation_t entry);
    int slot;
    slot = entry.serial % history_depth;
    last_out_cycle[slot] = core_cycle;
    last_out_time[slot] = $realtime;
    out_passes[slot] = cd_passes;
    delivery_cycle = core_cycle;
    delivered_count++;
    if (core_cycle - reg_edge_cycle < guard_cycles)
      report("bench fault: a delivery within the guard of a reset edge");
    if (reg_rst_n === 1'b1) begin
      statistic_codewords = statistic_codewords + 1;
      statistic_failures = statistic_failures + cd_fail;
      statistic_framing = statistic_framing + (cd_passes == 4'd0);
      statistic_passes = statistic_passes + cd_passes;
    end
  endfunction

  function automatic void deliver();
    expectation_t entry;
    logic [63:0] want;
    if (expected.size() == 0) begin
      report("cd_ beat delivered with no codeword outstanding");
      return;
    end
    entry = expected[0];
    if (cd_beat == 0) begin
      cd_match = '0;
      for (int k = 0; k < entry.count; k++)
        cd_match[k] = entry.options[k].kind != kind_unknown;
      first_out_cycle[entry.serial % history_depth] = core_cycle;
    end
    for (int k = 0; k < entry.count; k++) begin
      want = expected_word(entry, entry.options[k], cd_beat);
      if (cd_match[k] && (cd_data !== want || cd_passes !== entry.options[k].passes || cd_fail !== entry.options[k].fail)) begin
        cd_match[k] = 1'b0;
        mismatch_beat[k] = cd_beat;
        mismatch_data[k] = cd_data;
        mismatch_result[k] = {cd_fail, cd_passes};
      end
    end
    if (cd_last !== (cd_beat == output_beats - 1))
      report($sformatf("cd_last is %b on beat %0d of codeword %0d", cd_last, cd_beat, entry.serial));
    cd_beat++;
    if (cd_last !== 1'b1 && cd_beat != output_beats)
      return;
    if (cd_match == '0) begin
      for (int k = 0; k < entry.count; k++)
        if (entry.options[k].kind == kind_unknown)
          report($sformatf("bench fault: codeword %0d (%s %0d) has an outcome the bench cannot predict", entry.serial, set_names[entry.set], entry.index));
        else
          report($sformatf("mismatch on codeword %0d (%s %0d) against %s: beat %0d gave data %h passes %0d fail %b, expected data %h passes %0d fail %b",
                           entry.serial, entry.engine < 0 ? "framing error" : set_names[entry.set], entry.index, describe(entry.options[k]),
                           mismatch_beat[k], mismatch_data[k], mismatch_result[k][3:0], mismatch_result[k][4],
                           expected_word(entry, entry.options[k], mismatch_beat[k]), entry.options[k].passes, entry.options[k].fail));
    end
    complete(entry);
    void'(expected.pop_front());
    cd_beat = 0;
  endfunction

  function automatic void check_held();
    if (cd_waiting && (cd_valid !== 1'b1 || {cd_data, cd_last, cd_passes, cd_fail} !== cd_held))
      report("cd_ beat withdrawn or changed while cd_ready was low");
    cd_waiting = cd_valid === 1'b1 && cd_ready !== 1'b1;
    cd_held = {cd_data, cd_last, cd_passes, cd_fail};
  endfunction

  // core port monitor
  always @(core_sample) begin
    core_cycle++;
    if (offer_check && rd_valid !== 1'b1)
      report("bench fault: no rd_ beat offered in the first cycle after the reset");
    offer_check = 1'b0;
    if (core_rst_n !== 1'b1) begin
      core_high_edges = 0;
      core_low_edges++;
      cd_waiting = 1'b0;
      if (core_low_edges == 1) begin
        expected.delete();
        rd_count = 0;
        cd_beat = 0;
        decodable_count = 0;
      end
      if (core_low_edges > grace_edges)
        core_judged = 1'b1;
      if (core_low_edges > grace_edges && (rd_ready !== 1'b0 || cd_valid !== 1'b0))
        report($sformatf("rd_ready %b and cd_valid %b while the core domain is in reset", rd_ready, cd_valid));
      if (core_low_edges > grace_edges && {cd_last, cd_passes, cd_fail} !== 6'b0)
        report($sformatf("cd_last %b, cd_passes %h, cd_fail %b while the core domain is in reset", cd_last, cd_passes, cd_fail));
    end else if (core_judged) begin
      core_low_edges = 0;
      core_high_edges++;
      if ($isunknown({rd_ready, cd_valid, cd_last, cd_passes, cd_fail}))
        report("rd_ready, cd_valid, cd_last, cd_passes or cd_fail unknown out of reset");

      // rd_ready waits for a configuration from the register domain
      if (core_high_edges <= grace_edges + 2 && rd_ready !== 1'b0)
        report("rd_ready high in the first cycles after the core reset, before a configuration can have arrived");
      if (core_high_edges == 1) begin
        ready_window = reg_rst_n === 1'b1 && reg_high_edges >= settle_edges;
        ready_seen = 1'b0;
      end
      if (reg_rst_n !== 1'b1)
        ready_window = 1'b0;
      if (rd_ready === 1'b1) begin
        ready_edges++;
        ready_seen = 1'b1;
      end
      if (core_high_edges == ready_edges_limit && ready_window && !ready_seen)
        report("rd_ready not high within 32 cycles after the core domain left reset");
      check_held();
      if (rd_valid === 1'b1 && rd_ready === 1'b1)
        receive();
      if (cd_valid === 1'b1 && cd_ready === 1'b1)
        deliver();
    end
  end

  // register port monitor
  always @(reg_sample) begin
    reg_cycle++;
    if (reg_rst_n !== 1'b1) begin
      reg_high_edges = 0;
      reg_low_edges++;
      if (reg_low_edges > grace_edges)
        reg_judged = 1'b1;
      if (reg_low_edges > grace_edges && csr_ack !== 1'b0)
        report("csr_ack not low while the register domain is in reset");
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
      if (reg_judged && $isunknown(csr_ack))
        report("csr_ack unknown out of reset");
    end
    if (csr_ack === 1'b1)
      last_ack_cycle = reg_cycle;
    // a read taken as the reset begins leaves its data for the first cycle in reset
    if (reg_judged && (reg_rst_n === 1'b1 || reg_low_edges > grace_edges + 1) && csr_ack !== 1'b1 && csr_rdata !== 32'h0)
      report($sformatf("csr_rdata is %h outside an acknowledge cycle", csr_rdata));
    if (reg_judged && csr_ack === 1'b1 && !csr_sampled)
      report("csr_ack high without a request sampled at the edge before");
    if (reg_judged && csr_sampled && csr_settled && csr_ack !== 1'b1)
      report("csr_ack missing in the cycle after a request was sampled");
    csr_sampled = csr_req === 1'b1 && csr_ack === 1'b0;
    csr_settled = reg_rst_n === 1'b1 && reg_high_edges >= settle_edges;
  end

  // register port driver
  bit csr_busy = 1'b0;

  task automatic access(input bit now, input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    bit acknowledged;
    if (csr_busy)
      report("bench fault: overlapping register requests");
    csr_busy = 1'b1;
    if (!now)
      @(reg_drive);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(reg_sample);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 4000);
    result = csr_rdata;
    acknowledged = csr_ack === 1'b1;
    @(reg_drive);
    csr_req = 1'b0;
    csr_busy = 1'b0;
    if (!acknowledged) begin
      report($sformatf("register request to address %h not acknowledged", address));
      return;
    end
    if (write && result !== 32'h0)
      report($sformatf("csr_rdata is %h for a write, not zero", result));
    if (write)
      apply_write(address, data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b0, 1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, 1'b0, address, 32'h0, data);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      report($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // back-to-back requests
  task automatic access_chain(input int count, input logic [3:0] writes, input logic [15:0] addresses [4], input logic [31:0] values [4], output logic [31:0] results [4]);
    int waited;
    csr_busy = 1'b1;
    @(reg_drive);
    for (int k = 0; k < count; k++) begin
      csr_req = 1'b1;
      csr_we = writes[k];
      csr_addr = addresses[k];
      csr_wdata = values[k];
      waited = 0;
      do begin
        @(reg_sample);
        waited++;
      end while (csr_ack !== 1'b1 && waited < 100);
      results[k] = csr_rdata;
      if (csr_ack !== 1'b1)
        report($sformatf("chained register request to address %h not acknowledged", addresses[k]));
      else if (writes[k])
        apply_write(addresses[k], values[k]);
      @(reg_drive);
    end
    csr_req = 1'b0;
    csr_busy = 1'b0;
  endtask

  task automatic check_statistics();
    read_expect(address_codewords, statistic_codewords);
    read_expect(address_failures, statistic_failures);
    read_expect(address_framing, statistic_framing);
    read_expect(address_passes, statistic_passes);
  endtask

  // resets
  function automatic void check_guard();
    if (core_cycle - delivery_cycle < guard_cycles)
      report("bench fault: a delivery within the guard of a reset edge");
  endfunction

  task automatic core_reset_begin(input bit guarded);
    cd_guard = 1'b1;
    if (guarded)
      repeat (guard_cycles)
        @(posedge core_clk);
    reset_instant();
    core_rst_n = 1'b0;
    check_guard();
  endtask

  task automatic core_reset_end();
    reset_instant();
    core_rst_n = 1'b1;
    cd_guard = 1'b0;
  endtask

  task automatic register_reset_begin(input bit guarded);
    cd_guard = 1'b1;
    if (guarded)
      repeat (guard_cycles)
        @(posedge core_clk);
    reset_instant();
    reg_rst_n = 1'b0;
    reg_edge_cycle = core_cycle;
    register_defaults();
    check_guard();
  endtask

  task automatic register_reset_end();
    cd_guard = 1'b1;
    reset_instant();
    reg_rst_n = 1'b1;
    reg_edge_cycle = core_cycle;
    check_guard();
    change_setting();
  endtask

  task automatic register_reset_settle();
    repeat (guard_cycles)
      @(posedge core_clk);
    cd_guard = 1'b0;
  endtask

  task automatic power_on_reset();
    repeat (40)
      @(negedge core_clk);
    reset_instant();
    reg_rst_n = 1'b1;
    reg_edge_cycle = core_cycle;
    repeat (40)
      @(negedge core_clk);
    reset_instant();
    core_rst_n = 1'b1;
    $asserton;
  endtask

  // offer at reset release
  task automatic prepare_offer();
    rd_gap_percent = 0;
    if (jobs.size() == 0 && !sender_busy)
      queue_codeword(set_workload, 0, 0);
  endtask

  function automatic void expect_offer();
    offer_check = 1'b1;
  endfunction

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_done();
    do
      @(posedge core_clk);
    while (jobs.size() != 0 || sender_busy || expected.size() != 0 || rd_count != 0);
  endtask

  task automatic wait_serial(input int serial);
    while (serial_count <= serial)
      @(posedge core_clk);
  endtask

  task automatic wait_delivered(input int count);
    while (delivered_count < count)
      @(posedge core_clk);
  endtask

  task automatic check_quiet();
    logic [31:0] status;
    wait_done();
    wait_cycles(guard_cycles);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(address_status, status);
      if (status === status_idle)
        break;
      wait_cycles(50);
    end
    if (status !== status_idle)
      report($sformatf("STATUS reads %h with every codeword delivered, expected %h", status, status_idle));
    read_expect(address_config, config_register);
    read_expect(address_target, target_register);
    check_statistics();
  endtask

  // status in core reset
  task automatic check_status_in_reset();
    read_expect(address_status, status_core_reset);
  endtask

  // status after core reset
  task automatic check_status_any(input bit now);
    logic [31:0] status;
    access(now, 1'b0, address_status, 32'h0, status);
    if (status[0] === 1'b1 ? status !== status_core_reset : (status[31:8] !== '0 || status[3:2] !== '0 || $isunknown(status)))
      report($sformatf("STATUS reads %h in the first cycle after the core reset", status));
  endtask

  // busy engines in STATUS, csr_req held
  // Codewords sent one after the other are each loaded as soon as the last beat is taken, and
  // the engine then holds one at least for its load and one pass over the 576 columns. A read
  // shows st_idle from up to status_lag_cycles before its acknowledge.
  task automatic watch_idle();
    longint taken;
    csr_busy = 1'b1;
    @(reg_drive);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = address_status;
    csr_wdata = '0;
    while (jobs.size() != 0 || sender_busy || expected.size() != 0) begin
      @(reg_sample);
      if (csr_ack !== 1'b1)
        continue;
      if (csr_rdata[0] !== 1'b0 || csr_rdata[3:2] !== 2'b00 || csr_rdata[31:8] !== '0)
        report($sformatf("STATUS reads %h while codewords are decoded", csr_rdata));
      for (int k = 0; k < expected.size(); k++) begin
        taken = last_in_cycle[expected[k].serial % history_depth];
        if (expected[k].engine >= 0 && core_cycle - status_lag_cycles - taken >= idle_lag_cycles && core_cycle - taken <= 2 * input_beats
            && csr_rdata[4 + expected[k].engine] !== 1'b0)
          report($sformatf("STATUS reads %h, with engine %0d idle %0d cycles after it was sent codeword %0d", csr_rdata, expected[k].engine, core_cycle - taken, expected[k].serial));
      end
    end
    @(reg_drive);
    csr_req = 1'b0;
    csr_busy = 1'b0;
  endtask

  // first request after register reset
  task automatic check_first_access(input longint release_cycle);
    if (reg_rst_n !== 1'b1 || last_ack_cycle <= release_cycle)
      report("request held through the register reset acknowledged before the reset ended");
    else if (last_ack_cycle - release_cycle < 4 || last_ack_cycle - release_cycle > 5)
      report($sformatf("request held from the end of the register reset acknowledged %0d cycles after it, not 4", last_ack_cycle - release_cycle));
  endtask

  // reset edges clear of reg_clk edges
  task automatic reset_instant();
    real phase;
    forever begin
      @(negedge core_clk);
      phase = $realtime - reg_offset;
      phase = phase - reg_half * $floor(phase / reg_half);
      if (phase > 0.2 && phase < reg_half - 0.2)
        break;
    end
  endtask

  // tests
  task automatic test_workload();
    int total;
    int first;
    int last;
    int span;
    real interval;
    if (!$value$plusargs("codewords=%d", total))
      total = 24;
    first = serial_count;
    for (int n = 0; n < total; n++)
      queue_codeword(set_workload, n, 0);
    wait_done();

    // mean over whole rounds of the four engines once each has started
    last = first + total - 1;
    span = 4 * ((total - 4) / 4);
    first = last - span;
    interval = real'(last_out_cycle[last % history_depth] - last_out_cycle[first % history_depth]) / span;
    $display("FIGURE codeword_interval_cycles %0.1f", interval);
    $display("FIGURE workload_start_ns %0.1f", last_out_time[first % history_depth]);
    $display("FIGURE workload_end_ns %0.1f", last_out_time[last % history_depth]);
    if (interval > interval_limit_cycles)
      report($sformatf("codeword interval of %0.1f cycles exceeds the specification's %0d", interval, interval_limit_cycles));
    check_quiet();
  endtask

  task automatic single(input int set, input int index, output longint latency, output longint whole);
    int serial;
    logic [31:0] status;
    logic [31:0] busy;
    serial = serial_count;
    queue_codeword(set, index, 0);
    wait_serial(serial);

    // busy engine in STATUS
    if (expected.size() == 1) begin
      busy = status_idle & ~(32'h10 << expected[0].engine);
      wait_cycles(300);
      read_register(address_status, status);
      if (status !== busy)
        report($sformatf("STATUS reads %h while engine %0d loads alone, expected %h", status, expected[0].engine, busy));
      if (expected.size() == 1 && expected[0].options[0].passes >= 4) begin
        wait_cycles(900);
        read_register(address_status, status);
        if (status !== busy)
          report($sformatf("STATUS reads %h while engine %0d decodes alone, expected %h", status, expected[0].engine, busy));
      end
    end
    wait_done();
    latency = first_out_cycle[serial % history_depth] - last_in_cycle[serial % history_depth];
    whole = last_out_cycle[serial % history_depth] - last_in_cycle[serial % history_depth];
    check_latency(serial, latency, whole);
    wait_cycles(guard_cycles);
  endtask

  // an isolated codeword of P passes takes exactly 580P + 1,106 cycles to its first cd_ beat
  function automatic void check_latency(input int serial, input longint latency, input longint whole);
    int passes;
    passes = int'(out_passes[serial % history_depth]);
    if (passes == 0)
      return;
    $display("LATENCY codeword %0d passes %0d first %0d last %0d", serial, passes, latency, whole);
    if (latency != pass_cycles * passes + first_beat_cycles)
      report($sformatf("codeword %0d of %0d passes: first cd_ beat after %0d cycles, specified %0d",
                       serial, passes, latency, pass_cycles * passes + first_beat_cycles));
    if (whole != pass_cycles * passes + last_beat_cycles)
      report($sformatf("codeword %0d of %0d passes: last cd_ beat after %0d cycles, specified %0d",
                       serial, passes, whole, pass_cycles * passes + last_beat_cycles));
  endfunction

  task automatic write_setting(input setting_t setting);
    if (setting.target != target_register[15:0])
      write_register(address_target, {16'h0, setting.target});
    if (setting != setting_of(config_register, target_register))
      write_register(address_config, {21'h0, setting.floor, 1'b0, setting.first, setting.limit});
  endtask

  task automatic test_passes();
    longint six_whole;
    longint ignored;
    longint ladder_latency [16];
    longint longest;

    // single codewords, design idle
    write_setting(set_settings[set_workload]);
    single(set_clean, 0, ignored, ignored);
    single(set_workload, 0, ignored, six_whole);
    write_setting(set_settings[set_fail]);
    single(set_fail, 0, ignored, ignored);
    write_setting(set_settings[set_limit_zero]);
    single(set_limit_zero, 0, ignored, ignored);
    single(set_limit_zero, 1, ignored, ignored);
    single(set_fail, 1, ignored, ignored);
    write_setting(set_settings[set_slow]);
    single(set_slow, 0, ignored, ignored);
    single(set_slow, 1, ignored, ignored);
    write_setting(set_settings[set_flip_all]);
    single(set_flip_all, 0, ignored, ignored);

    // special configurations, every engine
    for (int n = 0; n < 4; n++)
      queue_codeword(set_flip_all, 0, 0);
    wait_done();
    write_setting(set_settings[set_slow]);
    for (int n = 0; n < 4; n++)
      queue_codeword(set_slow, n, 0);
    wait_done();
    write_setting(set_settings[set_limit_zero]);
    for (int n = 0; n < 4; n++)
      queue_codeword(set_limit_zero, n, 0);
    wait_done();

    // pass limits of 1 to 15 with thresholds that flip nothing, so each codeword takes exactly its limit
    write_register(address_target, 32'h0000_ffff);
    for (int limit = 1; limit <= 15; limit++) begin
      write_register(address_config, 32'h0000_0770 | limit);
      single(set_fail, 0, ladder_latency[limit], ignored);
      if (out_passes[(serial_count - 1) % history_depth] != limit[3:0])
        report($sformatf("a pass limit of %0d gave %0d passes", limit, out_passes[(serial_count - 1) % history_depth]));
    end

    // a pass is the latency difference of two codewords whose pass counts differ by one
    longest = 0;
    for (int limit = 2; limit <= 15; limit++)
      if (ladder_latency[limit] - ladder_latency[limit - 1] > longest)
        longest = ladder_latency[limit] - ladder_latency[limit - 1];
    $display("FIGURE pass_cycles %0d", longest);
    $display("FIGURE codeword_latency_cycles %0d", six_whole);
    if (longest > pass_limit_cycles)
      report($sformatf("a pass takes %0d cycles, over the specification's %0d", longest, pass_limit_cycles));

    // exact counts and floors, every engine
    for (int set = set_exact_first; set <= set_exact_last; set++) begin
      write_setting(set_settings[set]);
      for (int n = 0; n < 4 * set_sizes[set]; n++)
        queue_codeword(set, n / 4, 0);
      wait_done();
    end

    // engine status during loads
    // the staging writes of the next codeword leave gaps in each load
    write_setting(set_settings[set_clean]);
    rd_gap_percent = 30;
    for (int n = 0; n < 12; n++)
      queue_codeword(set_clean, n, 0);
    watch_idle();
    rd_gap_percent = 0;

    // core reset, engines idle
    write_register(address_config, config_default);
    write_register(address_target, target_default);
    check_quiet();
    core_reset_begin(1'b1);
    wait_cycles(20);
    core_reset_end();
    single(set_workload, 2, ignored, ignored);

    // register reset, engines idle
    write_register(address_config, 32'h0000_0072);
    single(set_workload, 3, ignored, ignored);
    check_quiet();
    register_reset_begin(1'b1);
    repeat (5)
      @(posedge reg_clk);
    register_reset_end();
    register_reset_settle();
    read_expect(address_config, config_default);
    read_expect(address_target, target_default);
    single(set_workload, 4, ignored, ignored);

    // both resets, engines idle
    check_quiet();
    register_reset_begin(1'b1);
    core_reset_begin(1'b0);
    wait_cycles(30);
    register_reset_end();
    core_reset_end();
    register_reset_settle();
    single(set_workload, 5, ignored, ignored);
    check_quiet();
  endtask

  task automatic test_reuse();
    write_setting(set_settings[set_fail]);
    for (int n = 0; n < 8; n++)
      queue_codeword(set_fail, n, 0);
    for (int n = 0; n < 8; n++)
      queue_codeword(set_clean, n, 0);
    wait_done();
    write_setting(set_settings[set_mixed]);
    for (int n = 0; n < set_sizes[set_mixed]; n++)
      queue_codeword(set_mixed, n, 0);
    check_quiet();
  endtask

  task automatic test_phases();
    // each burst gives every engine two codewords, so each load meets the other context decoding; the gaps step its bank phase
    for (int burst = 1; burst <= 3; burst++) begin
      for (int n = 0; n < 8; n++)
        queue_codeword(set_workload, burst * 8 + n, 24 + burst * n);
      wait_done();
    end
    rd_gap_percent = 10;
    for (int n = 0; n < 8; n++)
      queue_codeword(set_workload, n, random_below(40));
    check_quiet();
  endtask

  task automatic test_backpressure();
    longint accepted_before;
    int total;
    write_setting(set_settings[set_mixed]);
    rd_gap_percent = 20;
    cd_stall_percent = 40;
    total = set_sizes[set_mixed] < 12 ? 24 : 2 * set_sizes[set_mixed];
    for (int n = 0; n < total; n++)
      queue_codeword(set_mixed, n, random_below(3) == 0 ? random_below(600) : 0);
    wait_delivered(delivered_count + 2);

    // long cd_ stall
    cd_hold = 1'b1;
    rd_gap_percent = 0;
    wait_cycles(13000);
    accepted_before = accepted_beats;
    wait_cycles(2000);
    if (!sender_busy)
      report("bench fault: the read stream ran dry during the stall");
    else if (accepted_beats != accepted_before)
      report("rd_ beats still accepted after 13,000 cycles of cd_ready low");
    cd_hold = 1'b0;
    rd_gap_percent = 20;
    check_quiet();
  endtask

  task automatic test_framing();
    rd_gap_percent = 5;
    cd_stall_percent = 10;
    queue_codeword(set_workload, 0, 0);
    queue_shape(set_workload, 1, shape_short, 1, 0);
    queue_codeword(set_workload, 1, 0);
    queue_shape(set_workload, 2, shape_short, 575, 0);
    queue_codeword(set_workload, 2, 0);
    queue_shape(set_workload, 3, shape_short, 2 + random_below(570), 0);
    queue_shape(set_workload, 3, shape_long, 586, 0);
    queue_codeword(set_workload, 3, 0);
    queue_shape(set_workload, 4, shape_unended, input_beats, 0);
    queue_codeword(set_workload, 5, 0);
    queue_codeword(set_workload, 6, 0);
    queue_shape(set_workload, 7, shape_long, 577, 0);
    queue_shape(set_workload, 0, shape_short, 1, 0);
    queue_shape(set_workload, 1, shape_short, 1, 0);
    queue_shape(set_workload, 7, shape_unended, input_beats, 0);
    queue_shape(set_workload, 2, shape_short, 3, 0);
    queue_codeword(set_workload, 0, 0);
    queue_codeword(set_clean, 0, 0);
    check_quiet();
    if (statistic_framing != 9)
      report($sformatf("%0d framing errors delivered, expected 9", statistic_framing));
  endtask

  task automatic test_config();
    logic [15:0] addresses [4];
    logic [31:0] values [4];
    logic [31:0] results [4];
    int base;
    int delivered;

    // register map
    wait_cycles(100);
    read_expect(address_id, identity);
    read_expect(address_config, config_default);
    read_expect(address_target, target_default);
    read_expect(address_status, status_idle);
    check_statistics();
    read_expect(16'h0020, 32'h0);
    read_expect(16'h0024, 32'h0);
    read_expect(16'h0100, 32'h0);
    read_expect(16'h1004, 32'h0);
    read_expect(16'h8008, 32'h0);
    read_expect(16'hfffc, 32'h0);
    read_expect(16'h0003, identity);
    read_expect(16'h0006, config_default);
    read_expect(16'h0009, target_default);
    write_register(address_id, 32'hffff_ffff);
    write_register(address_status, 32'hffff_ffff);
    write_register(address_codewords, 32'hffff_ffff);
    write_register(address_failures, 32'hffff_ffff);
    write_register(address_framing, 32'hffff_ffff);
    write_register(address_passes, 32'hffff_ffff);
    write_register(16'h0020, 32'hffff_ffff);
    write_register(16'h1004, 32'h0000_0001);
    write_register(16'h8008, 32'h0000_0001);
    read_expect(address_id, identity);
    read_expect(16'h0020, 32'h0);
    check_quiet();
    write_register(address_config, 32'hffff_ffff);
    read_expect(address_config, config_mask);
    write_register(address_target, 32'hffff_ffff);
    read_expect(address_target, target_mask);
    write_register(16'h0007, 32'h0000_0123);
    read_expect(address_config, 32'h0000_0123);

    // back-to-back requests
    addresses = '{address_config, address_target, address_config, address_id};
    values = '{config_default, target_default, 32'h0, 32'h0};
    access_chain(4, 4'b0011, addresses, values, results);
    if (results[0] !== 32'h0 || results[1] !== 32'h0 || results[2] !== config_default || results[3] !== identity)
      report($sformatf("back-to-back requests gave %h %h %h %h", results[0], results[1], results[2], results[3]));
    check_quiet();

    // write during decoding
    base = serial_count;
    delivered = delivered_count;
    for (int n = 0; n < 8; n++)
      queue_codeword(set_workload, n, 0);
    wait_serial(base + 3);
    wait_cycles(1000);
    sealed_below = base + 4;
    latest_from = base + 4;
    write_register(address_config, 32'h0000_0072);
    if (delivered_count != delivered || cd_beat != 0)
      report("bench fault: a codeword was delivered before the configuration write");
    wait_done();

    // write back during decoding
    sealed_below = 0;
    latest_from = 32'h7fff_ffff;
    write_register(address_target, 32'h0000_ffff);
    write_register(address_config, 32'h0000_077c);
    base = serial_count;
    delivered = delivered_count;
    for (int n = 0; n < 8; n++)
      queue_codeword(set_workload, n + 8, 0);
    wait_serial(base + 3);
    wait_cycles(1000);
    sealed_below = base + 4;
    latest_from = base + 4;
    addresses = '{address_config, address_target, address_status, address_config};
    values = '{config_default, target_default, 32'h0, 32'h0};
    access_chain(4, 4'b0011, addresses, values, results);
    if (results[2][1] !== 1'b1 || results[3] !== config_default)
      report($sformatf("STATUS reads %h and CONFIG %h right after back-to-back writes", results[2], results[3]));
    if (delivered_count != delivered || cd_beat != 0)
      report("bench fault: a codeword was delivered before the configuration write");
    wait_done();
    sealed_below = 0;
    latest_from = 32'h7fff_ffff;
    check_quiet();
  endtask

  task automatic test_core_reset();
    int base;
    int delivered;
    longint ready_before;
    longint release_cycle;
    logic [31:0] data;
    cd_stall_percent = 20;

    // after one configuration write
    rd_gap_percent = 5;
    write_register(address_config, 32'h0000_0072);
    base = serial_count;
    for (int n = 0; n < 6; n++)
      queue_codeword(set_workload, n, 0);
    wait_serial(base + 1);
    while (rd_count < 300)
      @(posedge core_clk);
    core_reset_begin(1'b1);
    prepare_offer();
    wait_cycles(24);
    core_reset_end();
    expect_offer();
    check_status_any(1'b1);
    check_quiet();

    // after two configuration writes
    rd_gap_percent = 5;
    write_register(address_target, 32'h0000_ffff);
    write_register(address_config, 32'h0000_0773);
    delivered = delivered_count;
    for (int n = 0; n < 8; n++)
      queue_codeword(set_workload, n + 6, 0);
    wait_delivered(delivered + 2);
    while (cd_beat < 200)
      @(posedge core_clk);
    core_reset_begin(1'b1);
    prepare_offer();
    wait_cycles(40);
    core_reset_end();
    expect_offer();
    access(1'b1, 1'b1, address_config, config_default, data);
    write_register(address_target, target_default);
    check_quiet();

    // during a pending transfer
    rd_gap_percent = 5;
    base = serial_count;
    for (int n = 0; n < 6; n++)
      queue_codeword(set_workload, n + 14, 0);
    wait_serial(base + 1);
    cd_guard = 1'b1;
    wait_cycles(guard_cycles);
    write_register(address_config, 32'h0000_0241);
    core_reset_begin(1'b0);
    prepare_offer();
    wait_cycles(30);
    core_reset_end();
    expect_offer();
    access(1'b1, 1'b0, address_config, 32'h0, data);
    if (data !== 32'h0000_0241)
      report($sformatf("CONFIG reads %h after a core reset during its transfer", data));
    check_quiet();

    // write during core reset
    rd_gap_percent = 5;
    base = serial_count;
    for (int n = 0; n < 4; n++)
      queue_codeword(set_workload, n + 20, 0);
    wait_serial(base + 1);
    core_reset_begin(1'b1);
    wait_cycles(60);
    check_status_in_reset();
    write_register(address_config, config_default);
    check_status_in_reset();
    check_statistics();
    wait_cycles(100);
    prepare_offer();
    core_reset_end();
    expect_offer();
    check_status_any(1'b1);
    check_quiet();

    // reset with full output slots
    rd_gap_percent = 0;
    for (int n = 0; n < 12; n++)
      queue_codeword(set_workload, n, 0);
    delivered = delivered_count;
    wait_delivered(delivered + 1);
    cd_hold = 1'b1;
    wait_cycles(9000);
    core_reset_begin(1'b1);
    prepare_offer();
    wait_cycles(20);
    core_reset_end();
    expect_offer();
    cd_hold = 1'b0;
    check_status_any(1'b1);
    check_quiet();

    // reset while the collector fills a slot
    cd_hold = 1'b1;
    base = serial_count;
    queue_codeword(set_clean, 0, 0);
    wait_serial(base);
    wait_cycles(2 * input_beats + 200);
    core_reset_begin(1'b0);
    cd_hold = 1'b0;
    queue_codeword(set_clean, 1, 0);
    prepare_offer();
    wait_cycles(30);
    core_reset_end();
    expect_offer();
    check_quiet();

    // core released before register domain
    queue_codeword(set_workload, 25, 0);
    queue_codeword(set_workload, 26, 0);
    register_reset_begin(1'b1);
    core_reset_begin(1'b0);
    prepare_offer();
    wait_cycles(30);
    core_reset_end();
    expect_offer();
    cd_guard = 1'b1;
    ready_before = ready_edges;
    wait_cycles(300);
    if (ready_edges != ready_before)
      report("rd_ready rose after the core reset while the register domain was still in reset");
    register_reset_end();
    release_cycle = reg_cycle;
    access(1'b1, 1'b0, address_config, 32'h0, data);
    if (data !== config_default)
      report($sformatf("CONFIG reads %h in the first cycle after the register reset", data));
    check_first_access(release_cycle);
    register_reset_settle();
    check_quiet();
  endtask

  task automatic test_reg_reset();
    int delivered;
    int delivered_inside;
    longint release_cycle;
    logic [31:0] data;
    cd_stall_percent = 10;

    // after one delivery
    rd_gap_percent = 5;
    write_register(address_config, 32'h0000_0072);
    for (int n = 0; n < 16; n++)
      queue_codeword(set_workload, n, 0);
    wait_delivered(1);
    register_reset_begin(1'b1);
    fork
      begin
        repeat (grace_edges + 2)
          @(reg_drive);
        access(1'b1, 1'b0, address_codewords, 32'h0, data);
        if (data !== 32'h0)
          report($sformatf("CODEWORDS reads %h right after the register reset, expected 0", data));
        check_first_access(release_cycle);
      end
      begin
        wait_cycles(guard_cycles);
        cd_guard = 1'b0;
        delivered = delivered_count;
        wait_cycles(1200);
        delivered_inside = delivered_count - delivered;
        if (delivered_inside == 0)
          report("bench fault: no codeword delivered during the register reset");
        cd_guard = 1'b1;
        wait_cycles(guard_cycles);
        prepare_offer();
        register_reset_end();
        release_cycle = reg_cycle;
        expect_offer();
      end
    join
    register_reset_settle();

    // after two deliveries
    rd_gap_percent = 5;
    delivered = delivered_count;
    wait_delivered(delivered + 2);
    write_register(address_config, 32'h0000_0071);
    register_reset_begin(1'b1);
    @(reg_drive);
    fork
      begin
        access(1'b1, 1'b0, address_id, 32'h0, data);
        if (data !== identity)
          report($sformatf("ID reads %h across the register reset", data));
        check_first_access(release_cycle);
      end
      begin
        repeat (6)
          @(posedge reg_clk);
        prepare_offer();
        register_reset_end();
        release_cycle = reg_cycle;
        expect_offer();
      end
    join
    access(1'b0, 1'b0, address_status, 32'h0, data);
    if (data[1] !== 1'b1 || data[0] !== 1'b0 || data[31:8] !== '0 || data[3:2] !== '0)
      report($sformatf("STATUS reads %h right after the register reset, before the core can have taken the reset configuration", data));
    read_expect(address_config, config_default);
    register_reset_settle();
    check_quiet();

    // during a pending transfer
    rd_gap_percent = 5;
    for (int n = 0; n < 6; n++)
      queue_codeword(set_workload, n + 16, 0);
    wait_serial(serial_count + 1);
    cd_guard = 1'b1;
    wait_cycles(guard_cycles);
    write_register(address_config, 32'h0000_0072);
    register_reset_begin(1'b0);
    prepare_offer();
    repeat (10)
      @(posedge reg_clk);
    register_reset_end();
    release_cycle = reg_cycle;
    expect_offer();
    access(1'b1, 1'b0, address_config, 32'h0, data);
    if (data !== config_default)
      report($sformatf("CONFIG reads %h in the first cycle after the register reset", data));
    check_first_access(release_cycle);
    register_reset_settle();
    check_quiet();

    // register reset inside core reset
    for (int n = 0; n < 3; n++)
      queue_codeword(set_workload, n + 22, 0);
    core_reset_begin(1'b1);
    wait_cycles(40);
    write_register(address_config, 32'h0000_0071);
    check_status_in_reset();
    register_reset_begin(1'b0);
    prepare_offer();
    wait_cycles(20);
    register_reset_end();
    release_cycle = reg_cycle;
    access(1'b1, 1'b0, address_config, 32'h0, data);
    if (data !== config_default)
      report($sformatf("CONFIG reads %h in the first cycle after the register reset", data));
    check_first_access(release_cycle);
    wait_cycles(30);
    core_reset_end();
    expect_offer();
    register_reset_settle();
    check_quiet();

    // reset while a result crosses
    for (int offset = 0; offset <= 5; offset += 5) begin
      delivered = delivered_count;
      for (int n = 0; n < 3; n++)
        queue_codeword(set_workload, n + offset, 0);
      wait_delivered(delivered + 1);
      cd_guard = 1'b1;
      wait_cycles(offset);
      reset_instant();
      reg_rst_n = 1'b0;
      reg_edge_cycle = core_cycle;
      register_defaults();
      prepare_offer();
      repeat (24)
        @(posedge reg_clk);
      register_reset_end();
      expect_offer();
      register_reset_settle();
      check_quiet();
    end
  endtask

  // run
  initial begin
    string test;
    int seed;
    int limit;
    // the design's own assertions hold only once a reset has acted on a random start
    $assertoff;
    history.push_back(setting_of(config_register, target_register));
    for (int slot = 0; slot < history_depth; slot++) begin
      last_in_cycle[slot] = 0;
      first_out_cycle[slot] = 0;
      last_out_cycle[slot] = 0;
      last_out_time[slot] = 0.0;
      out_passes[slot] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      mismatch_beat[k] = 0;
      mismatch_data[k] = '0;
      mismatch_result[k] = '0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    for (int set = 0; set < set_count; set++)
      load_set(set);
    if (errors != 0)
      conclude();

    // watchdog
    case (test)
      "workload": limit = 40;
      "passes": limit = 280;
      "reuse": limit = 60;
      "phases": limit = 70;
      "backpressure": limit = 80;
      "framing": limit = 30;
      "config": limit = 45;
      "core_reset": limit = 90;
      "reg_reset": limit = 75;
      default: limit = 10;
    endcase
    void'($value$plusargs("watchdog_us=%d", limit));
    fork
      begin
        #(limit * 1000.0);
        report($sformatf("watchdog time-out after %0d us with %0d codewords outstanding", limit, expected.size()));
        conclude();
      end
    join_none

    power_on_reset();
    case (test)
      "workload": test_workload();
      "passes": test_passes();
      "reuse": test_reuse();
      "phases": test_phases();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "config": test_config();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      default: report($sformatf("unknown test %s", test));
    endcase
    if (!finished)
      $display("%0d codewords delivered in %0.1f us, %0d errors", delivered_count, $realtime / 1000.0, errors);
    conclude();
  end

endmodule
