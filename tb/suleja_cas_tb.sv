`timescale 1ns/1ps

module suleja_cas_tb;

  // SIZES
  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_BURSTS = 256;
  localparam int MAX_TAGS = 512;
  localparam int RECORD_SLOTS = 4;
  localparam int RECORD_WORDS = 4 * MAX_SYMBOLS;
  localparam int CASE_REGISTER_WORDS = 256;
  localparam int CASE_FEED_WORDS = 8192;
  localparam int CASE_EXPECT_WORDS = 16384;
  localparam int CASE_BURSTS = 64;
  localparam int ERRORS_SHOWN = 40;

  // TIMING
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real RESET_MINIMUM_NS = 100.0;
  localparam real CORE_DRIVE_NS = 1.0;      // inputs change this long after a rising edge
  localparam real CFG_DRIVE_NS = 2.0;
  localparam int REGISTER_TIMEOUT = 400;    // cfg_clk edges
  localparam real WATCHDOG_NS = 6.0e6;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_CARRIER = 8'h02;
  localparam logic [7:0] ADDRESS_LLR_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_DISCARD_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_BURST_COUNT = 8'h07;
  localparam logic [7:0] ADDRESS_OWED = 8'h08;
  localparam logic [7:0] ADDRESS_TAU_PRIOR = 8'h10;
  localparam logic [7:0] ADDRESS_RHO_PRIOR = 8'h11;
  localparam logic [7:0] ADDRESS_THETA_PRIOR = 8'h12;
  localparam logic [7:0] ADDRESS_OMEGA_PRIOR = 8'h13;
  localparam logic [7:0] ADDRESS_LAST_VARIANCE = 8'h1D;
  localparam logic [15:0] ID_VALUE = 16'h5CA5;
  // variances PT00 to RP of the case files, in register float format
  localparam logic [15:0] NOMINAL_VARIANCES[10] = '{16'hBC00, 16'h7032, 16'hA91F, 16'h7032, 16'h62B6,
                                                   16'h2066, 16'h7032, 16'h2D7F, 16'hAE66, 16'h9C19};
  localparam logic [15:0] LLR_TIMEOUT_RESET = 16'h0100;

  localparam int STATUS_LLR_COUNT = 0;
  localparam int STATUS_LLR_TIMEOUT = 1;
  localparam int STATUS_DROP_BUSY = 2;
  localparam int STATUS_DROP_LENGTH = 3;
  localparam int STATUS_BURST_DONE = 4;

  // BURST STATES, REFERENCES AND DECODER FAULTS
  localparam int LOADING = 0;
  localparam int LOADED = 1;
  localparam int FINISHED = 2;
  localparam int DROPPED = 3;
  localparam int ABANDONED = 4;

  localparam int REFERENCE_NONE = 0;
  localparam int REFERENCE_CASE = 1;
  localparam int REFERENCE_RECORD = 2;
  localparam int REFERENCE_COMPARE = 3;

  localparam int CASE_TAG = -2;
  localparam int NO_TAG = -1;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_DROP = 1;           // one pair left out
  localparam int FAULT_EXTRA = 2;          // one extra pair before pair k
  localparam int FAULT_EXTRA_AFTER = 3;    // one extra pair after the last
  localparam int FAULT_SHORT = 4;          // last on pair k, nothing after
  localparam int FAULT_MUTE = 5;           // reply kept aside until released
  localparam int FAULT_LATE_LAST = 6;      // final pair at a chosen edge after the last symbol
  localparam int FAULT_EARLY = 7;          // whole reply from the recorded run, from symbol 0 on

  // PORTS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  bit   side_done;    // side task of a cut register access has ended
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic feed_in_valid;
  logic [35:0] feed_in_data;
  wire feed_in_ready;
  wire feed_out_valid;
  wire [35:0] feed_out_data;
  logic feed_out_ready;
  wire sym_out_valid;
  wire [23:0] sym_out_data;
  logic sym_out_ready;
  logic llr_in_valid;
  logic [12:0] llr_in_data;
  wire llr_in_ready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  wire reg_ack;
  wire [15:0] reg_rdata;

  suleja_cas dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .feed_in_valid(feed_in_valid),
    .feed_in_data(feed_in_data),
    .feed_in_ready(feed_in_ready),
    .feed_out_valid(feed_out_valid),
    .feed_out_data(feed_out_data),
    .feed_out_ready(feed_out_ready),
    .sym_out_valid(sym_out_valid),
    .sym_out_data(sym_out_data),
    .sym_out_ready(sym_out_ready),
    .llr_in_valid(llr_in_valid),
    .llr_in_data(llr_in_data),
    .llr_in_ready(llr_in_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // RUN SETTINGS
  string test_name;
  string then_names;
  string next_name;
  string case_folder;
  int seed;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real cfg_offset_ns;
  bit checks_on;

  // RESULTS
  int error_count;
  string first_error;
  int symbols_checked;
  int values_checked;
  int words_passed;
  int register_accesses;

  // Errors are queued and printed by one process, which keeps each call site small.
  string error_log[$];
  longint error_edges[$];

  function automatic void report_error(string message);
    error_log.push_back(message);
    error_edges.push_back(core_cycle);
  endfunction

  function automatic void print_errors();
    while (error_log.size() > 0) begin
      error_count++;
      if (error_count == 1)
        first_error = error_log[0];
      if (error_count <= ERRORS_SHOWN)
        $display("ERROR at core edge %0d: %s", error_edges[0], error_log[0]);
      void'(error_log.pop_front());
      void'(error_edges.pop_front());
    end
  endfunction

  initial begin
    forever begin
      wait (error_log.size() > 0);
      print_errors();
    end
  end

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    print_errors();
    $display("summary: %0d core edges, %0d words passed, %0d symbols checked, %0d against expected values, %0d register accesses",
             core_cycle, words_passed, symbols_checked, values_checked, register_accesses);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endfunction

  // A fatal error ends the run from one process, so the verdict is printed in one place.
  bit stop_requested;

  function automatic void fail_now(string message);
    report_error(message);
    stop_requested = 1;
  endfunction

  initial begin
    stop_requested = 0;
    wait (stop_requested);
    finish_run();
  end

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats exactly in every simulator.
  longint unsigned random_state;

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned result;
    result = value + 64'h9E3779B97F4A7C15;
    result = (result ^ (result >> 30)) * 64'hBF58476D1CE4E5B9;
    result = (result ^ (result >> 27)) * 64'h94D049BB133111EB;
    return result ^ (result >> 31);
  endfunction

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random_next() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_next() % 64'd1000000) / 1000000.0;
  endfunction

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    #2;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #2;
    #(cfg_offset_ns);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  longint core_cycle;          // rising edges of core_clk so far
  longint cfg_cycle;           // rising edges of cfg_clk so far
  int core_release_edges;      // core_clk edges since core_rst_n rose
  int core_reset_cfg_edges;    // cfg_clk edges since core_rst_n fell, while it is low
  real core_release_time;
  real cfg_release_time;

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    cfg_edge_moment = $realtime;
    if (reg_req === 1'b1 && !request_seen) begin
      request_seen = 1;
      request_e1_core = core_edge_after($realtime + CFG_PERIOD_NS);
    end else if (reg_req !== 1'b1) begin
      request_seen = 0;
    end
    if (core_rst_n === 1'b0)
      core_reset_cfg_edges = core_reset_cfg_edges + 1;
    else
      core_reset_cfg_edges = 0;
  end

  // FEED SOURCE
  logic [35:0] feed_words[$];
  int feed_tags[$];
  bit feed_presenting;
  int feed_gap;
  int feed_gap_percent;
  int feed_gap_longest;
  int feed_withdraw_percent;
  bit feed_hold;
  bit pacing;
  int words_taken_in;

  // FEED COPY SCOREBOARD
  logic [35:0] passed_words[$];
  longint passed_edges[$];
  int feed_out_ready_percent;
  bit feed_out_hold;
  int samples_since_east_stall;

  // SYMBOL SINK
  int symbol_ready_percent;
  bit symbol_hold;
  int symbol_gap_limit;        // largest edge distance between symbols of one pass, 0 for none
  bit soft_reset_window;       // sym_out_valid may fall without a transfer

  // SAMPLED HANDSHAKES
  // Everything is sampled at the falling edge and taken at the next rising edge, so the bench
  // never races the design's own flops, clock gates included.
  bit feed_in_pending;
  bit feed_out_pending;
  bit symbol_pending;
  bit llr_pending;
  logic [35:0] feed_in_sampled;
  logic [35:0] feed_out_sampled;
  logic [23:0] symbol_sampled;
  logic [12:0] llr_sampled;
  bit feed_out_waiting;
  logic [35:0] feed_out_waiting_data;
  bit symbol_waiting;
  logic [23:0] symbol_waiting_data;

  // TRAFFIC TAGS
  int tag_total;
  int tag_carrier[MAX_TAGS];
  int tag_length[MAX_TAGS];
  longint unsigned tag_seed[MAX_TAGS];
  real tag_phase[MAX_TAGS];
  real tag_frequency[MAX_TAGS];
  int tag_reference[MAX_TAGS];
  int tag_slot[MAX_TAGS];
  int tag_sent[MAX_TAGS];
  int tag_burst[MAX_TAGS];

  // BURSTS EXPECTED FROM THE COPY
  int burst_total;
  int burst_state[MAX_BURSTS];
  int burst_length[MAX_BURSTS];
  int burst_pass[MAX_BURSTS];
  int burst_index[MAX_BURSTS];
  int burst_passes[MAX_BURSTS];
  int burst_reference[MAX_BURSTS];
  int burst_slot[MAX_BURSTS];
  int burst_tag[MAX_BURSTS];
  bit burst_idle_start[MAX_BURSTS];
  longint burst_last_word[MAX_BURSTS];
  longint burst_previous_symbol[MAX_BURSTS];
  longint burst_pass_first[MAX_BURSTS][4];
  longint burst_pass_last[MAX_BURSTS][4];
  int expected_queue[$];
  longint last_burst_end;
  int bursts_finished;

  // MODEL OF THE COPY'S VISIBLE STATE
  bit model_capture;
  bit model_soft;
  int model_carrier;
  bit model_skip;
  int model_loading;           // burst being loaded, or -1
  int model_load_words;
  bit model_dropping;          // skipping the rest of a dropped burst
  int model_drop_count;
  int model_discard_count;
  int model_burst_count;
  logic [4:0] model_status;
  int model_owed;
  int model_timeout;
  logic [15:0] shadow[256];
  bit shadow_known[256];

  // LLR WAIT MODEL
  bit wait_open;
  int wait_count;
  int wait_burst;
  int wait_pass;
  longint wait_deadline;

  // TEST DECODER
  logic [12:0] pair_words[$];
  longint pair_due[$];
  longint pair_last_due;
  logic [12:0] late_words[$];
  bit llr_presenting;
  bit decoder_hold;
  int llr_withdraw_percent;
  int llr_gap;
  int decoder_delay_low;
  int decoder_delay_high;
  int pairs_sent;
  bit reply_open;
  int reply_index;
  int reply_fault;
  int fault_kind;
  int fault_iteration;
  int fault_index;
  int fault_value;
  bit fault_armed;

  // REGISTER MASTER
  bit register_cut;
  bit master_holds;
  int transfer_resets;
  real acknowledge_time;
  longint request_cfg_edge;
  int acknowledge_rises;
  bit acknowledge_before;

  // TIMED EVENTS
  // A race test holds one symbol, pair or word and lets it go at a chosen core edge against a
  // register access, then judges the outcome from the ports and registers.
  realtime core_edge_moment;   // time of the latest core_clk rising edge
  realtime cfg_edge_moment;    // time of the latest cfg_clk rising edge
  bit request_seen;
  longint request_e1_core;     // first core_clk edge after e1 of the latest access
  int symbol_transfers;
  int hold_symbols_after;      // the sink refuses the next symbol once this many have gone, -1 for never
  longint symbol_edge;
  longint pair_edge;
  longint word_edge;
  longint tag_first_edge[MAX_TAGS];
  bit observing;               // symbols and pairs are logged, not predicted
  logic [23:0] observed_symbols[$];

  // RECORDED REFERENCE BURSTS
  logic [23:0] record_words[RECORD_SLOTS * RECORD_WORDS];
  int record_length[RECORD_SLOTS];
  int record_passes[RECORD_SLOTS];
  int compare_passes;          // iterations of a repeated burst compared with its first run

  // CASE FILES
  logic [23:0] case_registers[CASE_REGISTER_WORDS];
  logic [39:0] case_feed[CASE_FEED_WORDS];
  logic [31:0] case_expect[CASE_EXPECT_WORDS];
  logic [15:0] case_lengths[CASE_BURSTS];
  int case_register_words;
  int case_feed_words;
  int case_expect_words;
  int case_burst_total;
  int case_burst_start[CASE_BURSTS];
  int case_burst_length[CASE_BURSTS];
  int case_taken;
  string case_name;

  function automatic void initialise();
    checks_on = 0;
    error_count = 0;
    first_error = "";
    symbols_checked = 0;
    values_checked = 0;
    words_passed = 0;
    register_accesses = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    core_release_edges = 0;
    core_reset_cfg_edges = 0;
    core_release_time = 0.0;
    cfg_release_time = 0.0;
    feed_words.delete();
    feed_tags.delete();
    feed_presenting = 0;
    feed_gap = 0;
    feed_gap_percent = 10;
    feed_gap_longest = 3;
    feed_withdraw_percent = 0;
    feed_hold = 0;
    pacing = 1;
    words_taken_in = 0;
    passed_words.delete();
    passed_edges.delete();
    feed_out_ready_percent = 100;
    feed_out_hold = 0;
    samples_since_east_stall = 1000;
    symbol_ready_percent = 100;
    symbol_hold = 0;
    symbol_gap_limit = 0;
    soft_reset_window = 0;
    feed_in_pending = 0;
    feed_out_pending = 0;
    symbol_pending = 0;
    llr_pending = 0;
    feed_in_sampled = '0;
    feed_out_sampled = '0;
    symbol_sampled = '0;
    llr_sampled = '0;
    feed_out_waiting = 0;
    feed_out_waiting_data = '0;
    symbol_waiting = 0;
    symbol_waiting_data = '0;
    tag_total = 0;
    for (int tag = 0; tag < MAX_TAGS; tag++) begin
      tag_carrier[tag] = 0;
      tag_length[tag] = 0;
      tag_seed[tag] = 0;
      tag_phase[tag] = 0.0;
      tag_frequency[tag] = 0.0;
      tag_reference[tag] = REFERENCE_NONE;
      tag_slot[tag] = 0;
      tag_sent[tag] = 0;
      tag_burst[tag] = -1;
    end
    burst_total = 0;
    for (int id = 0; id < MAX_BURSTS; id++) begin
      burst_state[id] = DROPPED;
      burst_length[id] = 0;
      burst_pass[id] = 0;
      burst_index[id] = 0;
      burst_passes[id] = 4;
      burst_reference[id] = REFERENCE_NONE;
      burst_slot[id] = 0;
      burst_tag[id] = NO_TAG;
      burst_idle_start[id] = 0;
      burst_last_word[id] = 0;
      burst_previous_symbol[id] = 0;
      for (int pass = 0; pass < 4; pass++) begin
        burst_pass_first[id][pass] = 0;
        burst_pass_last[id][pass] = 0;
      end
    end
    expected_queue.delete();
    last_burst_end = 0;
    bursts_finished = 0;
    model_reset();
    pair_words.delete();
    pair_due.delete();
    pair_last_due = 0;
    late_words.delete();
    llr_presenting = 0;
    decoder_hold = 0;
    llr_withdraw_percent = 0;
    llr_gap = 0;
    decoder_delay_low = 1;
    decoder_delay_high = 8;
    pairs_sent = 0;
    reply_open = 0;
    reply_index = 0;
    reply_fault = FAULT_NONE;
    fault_kind = FAULT_NONE;
    fault_iteration = 0;
    fault_index = 0;
    fault_value = 0;
    fault_armed = 0;
    register_cut = 0;
    master_holds = 0;
    transfer_resets = 0;
    acknowledge_time = 0.0;
    request_cfg_edge = 0;
    acknowledge_rises = 0;
    acknowledge_before = 0;
    compare_passes = 4;
    core_edge_moment = 0.0;
    cfg_edge_moment = 0.0;
    request_seen = 0;
    request_e1_core = 0;
    symbol_transfers = 0;
    hold_symbols_after = -1;
    symbol_edge = 0;
    pair_edge = 0;
    word_edge = 0;
    for (int tag = 0; tag < MAX_TAGS; tag++)
      tag_first_edge[tag] = -1;
    observing = 0;
    observed_symbols.delete();
    for (int slot = 0; slot < RECORD_SLOTS; slot++) begin
      record_length[slot] = 0;
      record_passes[slot] = 0;
    end
    for (int word = 0; word < RECORD_SLOTS * RECORD_WORDS; word++)
      record_words[word] = '0;
    case_register_words = 0;
    case_feed_words = 0;
    case_expect_words = 0;
    case_burst_total = 0;
    case_taken = 0;
    case_name = "";
  endfunction

  // Registers, counters and the LLR wait as a core reset leaves them
  function automatic void model_reset();
    model_capture = 0;
    model_soft = 0;
    model_carrier = 0;
    model_skip = 0;
    model_loading = -1;
    model_load_words = 0;
    model_dropping = 0;
    model_drop_count = 0;
    model_discard_count = 0;
    model_burst_count = 0;
    model_status = '0;
    model_owed = 0;
    model_timeout = LLR_TIMEOUT_RESET;
    wait_open = 0;
    wait_count = 0;
    wait_burst = -1;
    wait_pass = 0;
    wait_deadline = -1;
    for (int address = 0; address < 256; address++) begin
      shadow[address] = '0;
      shadow_known[address] = 1;
    end
    shadow[ADDRESS_ID] = ID_VALUE;
    shadow[ADDRESS_LLR_TIMEOUT] = LLR_TIMEOUT_RESET;
    for (int address = ADDRESS_TAU_PRIOR + 4; address <= ADDRESS_LAST_VARIANCE; address++)
      shadow_known[address] = 0;
  endfunction

  function automatic int saturate_count(int value);
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  // RESETS
  function automatic void forget_core_traffic();
    feed_in_pending = 0;
    feed_out_pending = 0;
    symbol_pending = 0;
    llr_pending = 0;
    feed_out_waiting = 0;
    symbol_waiting = 0;
    passed_words.delete();
    passed_edges.delete();
    for (int position = 0; position < expected_queue.size(); position++)
      burst_state[expected_queue[position]] = ABANDONED;
    expected_queue.delete();
    model_reset();
    pair_words.delete();
    pair_due.delete();
    late_words.delete();
    llr_presenting = 0;
    llr_in_valid = 1'b0;
    reply_open = 0;
    fault_armed = 0;
    last_burst_end = core_cycle;
  endfunction

  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    core_release_edges = 0;
    transfer_resets++;
    forget_core_traffic();
  endfunction

  function automatic void core_reset_release();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endfunction

  function automatic void cfg_reset_assert();
    cfg_rst_n = 1'b0;
    transfer_resets++;
    acknowledge_before = 0;
    // The host's register master is reset with the cfg side, so it lets go of its request.
    if (!master_holds) begin
      reg_req = 1'b0;
      register_cut = 1;
    end
  endfunction

  function automatic void cfg_reset_release();
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
  endfunction

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic cfg_reset_pulse(real length_ns);
    cfg_reset_assert();
    #(length_ns);
    cfg_reset_release();
  endtask

  task automatic both_resets_pulse(real length_ns);
    core_reset_assert();
    cfg_reset_assert();
    #(length_ns);
    core_reset_release();
    cfg_reset_release();
  endtask

  // Both resets from a quiet bench, then the port sides settle
  task automatic restart(real length_ns);
    @(posedge core_clk);
    #(random_real(0.5, core_period_ns - 0.5));
    both_resets_pulse(length_ns);
    repeat (6) @(posedge cfg_clk);
  endtask

  // CORE DOMAIN SAMPLING
  always @(negedge core_clk) begin
    if (checks_on)
      sample_core();
  end

  function automatic void sample_core();
    if (core_rst_n !== 1'b1) begin
      if (feed_in_ready !== 1'b0)
        report_error("feed_in_ready is not low during core reset");
      if (feed_out_valid !== 1'b0)
        report_error("feed_out_valid is not low during core reset");
      if (sym_out_valid !== 1'b0)
        report_error("sym_out_valid is not low during core reset");
      if (llr_in_ready !== 1'b0)
        report_error("llr_in_ready is not low during core reset");
      feed_out_waiting = 0;
      symbol_waiting = 0;
      feed_in_pending = 0;
      feed_out_pending = 0;
      symbol_pending = 0;
      llr_pending = 0;
      return;
    end
    if ($isunknown({feed_in_ready, feed_out_valid, sym_out_valid, llr_in_ready}))
      report_error("a valid or ready output is unknown with the core out of reset");

    // readies after reset
    if (core_release_edges >= 4) begin
      if (llr_in_ready !== 1'b1)
        report_error("llr_in_ready is low with the core out of reset");
      if (feed_in_ready !== 1'b1 && samples_since_east_stall > 4)
        report_error("feed_in_ready is low although the east side has taken every word offered");
    end

    // feed copy
    if (feed_out_waiting) begin
      if (feed_out_valid !== 1'b1)
        report_error("feed_out_valid fell before its transfer");
      else if (feed_out_data !== feed_out_waiting_data)
        report_error($sformatf("feed_out_data changed from %09h to %09h before its transfer", feed_out_waiting_data, feed_out_data));
    end
    if (passed_words.size() > 0 && passed_edges[0] < core_cycle) begin
      if (feed_out_valid !== 1'b1)
        report_error($sformatf("word %09h taken in at edge %0d is not offered on feed_out by edge %0d", passed_words[0], passed_edges[0], core_cycle));
      else if (feed_out_data !== passed_words[0])
        report_error($sformatf("feed_out offers %09h where the oldest word in the pass-through is %09h", feed_out_data, passed_words[0]));
    end else if (feed_out_valid === 1'b1) begin
      report_error($sformatf("feed_out offers %09h with no earlier word in the pass-through", feed_out_data));
    end
    if (feed_out_valid === 1'b1 && feed_out_ready !== 1'b1)
      samples_since_east_stall = 0;
    else if (samples_since_east_stall < 1000)
      samples_since_east_stall++;

    // symbols
    if (symbol_waiting && !soft_reset_window) begin
      if (sym_out_valid !== 1'b1)
        report_error("sym_out_valid fell before its transfer");
      else if (sym_out_data !== symbol_waiting_data)
        report_error($sformatf("sym_out_data changed from %06h to %06h before its transfer", symbol_waiting_data, sym_out_data));
    end
    if (model_soft && !soft_reset_window && sym_out_valid === 1'b1)
      report_error("sym_out_valid is high during a soft reset");

    // transfers at the coming edge
    feed_in_pending = feed_presenting && feed_in_valid === 1'b1 && feed_in_ready === 1'b1;
    feed_in_sampled = feed_in_data;
    feed_out_pending = feed_out_valid === 1'b1 && feed_out_ready === 1'b1;
    feed_out_sampled = feed_out_data;
    symbol_pending = sym_out_valid === 1'b1 && sym_out_ready === 1'b1;
    symbol_sampled = sym_out_data;
    llr_pending = llr_presenting && llr_in_valid === 1'b1 && llr_in_ready === 1'b1;
    llr_sampled = llr_in_data;
    feed_out_waiting = feed_out_valid === 1'b1 && feed_out_ready !== 1'b1;
    feed_out_waiting_data = feed_out_data;
    symbol_waiting = sym_out_valid === 1'b1 && sym_out_ready !== 1'b1;
    symbol_waiting_data = sym_out_data;
  endfunction

  // CORE DOMAIN TRANSFERS
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_edge_moment = $realtime;
    if (core_rst_n === 1'b1)
      core_release_edges = core_release_edges + 1;
    if (checks_on && core_rst_n === 1'b1) begin
      record_transfers();
      check_llr_timeout();
      if (llr_pending)
        take_pair(llr_sampled);
      if (symbol_pending)
        take_symbol(symbol_sampled);
      if (feed_out_pending)
        take_feed_out(feed_out_sampled);
      if (feed_in_pending)
        take_feed_in(feed_in_sampled);
    end
    feed_in_pending = 0;
    feed_out_pending = 0;
    symbol_pending = 0;
    llr_pending = 0;
  end

  function automatic void record_transfers();
    if (symbol_pending) begin
      symbol_transfers++;
      symbol_edge = core_cycle;
    end
    if (llr_pending)
      pair_edge = core_cycle;
    if (feed_in_pending)
      word_edge = core_cycle;
  endfunction

  // Index of the first core_clk edge later than the given moment
  function automatic longint core_edge_after(realtime moment);
    return core_cycle + longint'($floor((moment - core_edge_moment) / core_period_ns)) + 1;
  endfunction

  // CORE DOMAIN DRIVERS
  initial begin
    feed_in_valid = 1'b0;
    feed_in_data = '0;
    feed_out_ready = 1'b0;
    sym_out_ready = 1'b0;
    llr_in_valid = 1'b0;
    llr_in_data = '0;
    forever begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      drive_core();
    end
  end

  function automatic void drive_core();
    // feed source
    if (feed_presenting && feed_withdraw_percent > 0 && random_percent(feed_withdraw_percent)) begin
      feed_presenting = 0;
      feed_gap = 1;
    end
    if (!feed_presenting) begin
      if (feed_gap > 0)
        feed_gap--;
      else if (feed_words.size() > 0 && !feed_hold && may_start(feed_words[0]))
        feed_presenting = 1;
    end
    feed_in_valid = feed_presenting;
    feed_in_data = feed_presenting ? feed_words[0] : 36'(random_next());

    // sinks
    // sym_out_ready is the load enable of the symbol register, so valid does not rise while it is
    // low. A symbol to be held is refused once it is valid.
    if (hold_symbols_after >= 0 && symbol_transfers == hold_symbols_after && sym_out_valid === 1'b1) begin
      symbol_hold = 1;
      hold_symbols_after = -1;
    end
    feed_out_ready = !feed_out_hold && random_percent(feed_out_ready_percent);
    sym_out_ready = !symbol_hold && random_percent(symbol_ready_percent);

    // decoder
    if (llr_presenting && llr_withdraw_percent > 0 && random_percent(llr_withdraw_percent)) begin
      llr_presenting = 0;
      llr_gap = 1;
    end
    if (llr_gap > 0)
      llr_gap--;
    else if (!llr_presenting && !decoder_hold && pair_words.size() > 0 && pair_due[0] <= core_cycle + 1)
      llr_presenting = 1;
    llr_in_valid = llr_presenting;
    llr_in_data = llr_presenting ? pair_words[0] : 13'(random_next());
  endfunction

  // A new burst of the copy's carrier waits while both buffers are taken, as the model that
  // wrote the case files assumes.
  function automatic bit may_start(logic [35:0] word);
    if (!pacing)
      return 1;
    if (int'(word[34:32]) != model_carrier || !model_capture || model_soft || model_skip || model_loading >= 0 || model_dropping)
      return 1;
    return expected_queue.size() < 2 && core_cycle >= last_burst_end + 64;
  endfunction

  // FEED TRANSFERS
  function automatic void take_feed_in(logic [35:0] word);
    int tag;
    if (!feed_presenting || feed_words.size() == 0) begin
      report_error("feed_in transfer that the bench did not offer");
      return;
    end
    tag = feed_tags[0];
    void'(feed_words.pop_front());
    void'(feed_tags.pop_front());
    feed_presenting = 0;
    feed_gap = random_percent(feed_gap_percent) ? random_range(1, feed_gap_longest) : 0;
    passed_words.push_back(word);
    passed_edges.push_back(core_cycle);
    words_taken_in++;
    if (tag >= 0) begin
      tag_sent[tag]++;
      if (tag_sent[tag] == 1)
        tag_first_edge[tag] = core_cycle;
    end
    predict_word(word, tag);
  endfunction

  function automatic void take_feed_out(logic [35:0] word);
    if (passed_words.size() == 0) begin
      report_error($sformatf("feed_out transfer of %09h with nothing in the pass-through", word));
      return;
    end
    if (word !== passed_words[0])
      report_error($sformatf("feed_out passed %09h where %09h was due", word, passed_words[0]));
    void'(passed_words.pop_front());
    void'(passed_edges.pop_front());
    words_passed++;
  endfunction

  // BURST PREDICTION
  function automatic int open_burst(int tag);
    int id;
    if (burst_total >= MAX_BURSTS) begin
      report_error("more bursts than the bench can track");
      return -1;
    end
    id = burst_total;
    burst_total++;
    burst_state[id] = LOADING;
    burst_length[id] = 0;
    burst_pass[id] = 0;
    burst_index[id] = 0;
    burst_passes[id] = 4;
    burst_tag[id] = tag;
    burst_idle_start[id] = expected_queue.size() == 0;
    burst_reference[id] = REFERENCE_NONE;
    burst_slot[id] = 0;
    if (tag >= 0) begin
      burst_reference[id] = tag_reference[tag];
      burst_slot[id] = tag_slot[tag];
      tag_burst[tag] = id;
    end
    expected_queue.push_back(id);
    return id;
  endfunction

  function automatic void drop_loading(bit for_length);
    if (model_loading >= 0) begin
      burst_state[model_loading] = for_length ? DROPPED : ABANDONED;
      if (expected_queue.size() > 0 && expected_queue[expected_queue.size() - 1] == model_loading)
        void'(expected_queue.pop_back());
      else
        report_error("bench: the burst being loaded is not the newest one");
    end
    model_loading = -1;
  endfunction

  function automatic void predict_word(logic [35:0] word, int tag);
    bit last;
    last = word[35];
    if (observing)
      return;
    if (int'(word[34:32]) != model_carrier || !model_capture || model_soft)
      return;
    if (model_skip) begin
      if (last)
        model_skip = 0;
      return;
    end
    if (model_dropping) begin
      if (last)
        model_dropping = 0;
      return;
    end

    // first word of a burst
    if (model_loading < 0) begin
      model_load_words = 0;
      if (expected_queue.size() >= 2) begin
        model_drop_count = saturate_count(model_drop_count + 1);
        model_status[STATUS_DROP_BUSY] = 1'b1;
        model_dropping = !last;
        return;
      end
      model_loading = open_burst(tag);
      if (model_loading < 0)
        return;
    end
    model_load_words++;

    if (last && model_load_words == 1) begin
      drop_loading(1);
      model_drop_count = saturate_count(model_drop_count + 1);
      model_status[STATUS_DROP_LENGTH] = 1'b1;
    end else if (last) begin
      finish_loading();
    end else if (model_load_words == MAX_SYMBOLS) begin
      drop_loading(1);
      model_drop_count = saturate_count(model_drop_count + 1);
      model_status[STATUS_DROP_LENGTH] = 1'b1;
      model_dropping = 1;
    end
  endfunction

  function automatic void finish_loading();
    int id;
    id = model_loading;
    model_loading = -1;
    burst_state[id] = LOADED;
    burst_length[id] = model_load_words;
    burst_last_word[id] = core_cycle;
    if (burst_tag[id] == CASE_TAG) begin
      burst_reference[id] = REFERENCE_CASE;
      burst_slot[id] = case_taken;
      if (case_taken >= case_burst_total) begin
        report_error($sformatf("case %s: the feed gives burst %0d of %0d symbols, which the expected file does not hold", case_name, case_taken, model_load_words));
        burst_reference[id] = REFERENCE_NONE;
      end else if (case_burst_length[case_taken] != model_load_words) begin
        report_error($sformatf("case %s: burst %0d has %0d symbols in the feed and %0d in the expected file", case_name, case_taken, model_load_words, case_burst_length[case_taken]));
        burst_reference[id] = REFERENCE_NONE;
      end
      case_taken++;
    end
  endfunction

  function automatic void finish_burst(int id);
    burst_state[id] = FINISHED;
    if (expected_queue.size() > 0 && expected_queue[0] == id)
      void'(expected_queue.pop_front());
    else
      report_error("bench: the finished burst is not the oldest one");
    last_burst_end = core_cycle;
    bursts_finished++;
  endfunction

  // The wait of this burst failed, so the burst ends once its current output pass is out.
  function automatic void end_burst_early(int id, int pass);
    if (id < 0 || burst_state[id] != LOADED)
      return;
    burst_passes[id] = pass + 1;
    if (burst_pass[id] >= pass + 1)
      finish_burst(id);
  endfunction

  // SYMBOL CHECKER
  function automatic void take_symbol(logic [23:0] word);
    int id;
    int pass;
    int index;
    int iteration;
    bit first;
    bit last;
    decoder_take(word);
    symbols_checked++;
    if (observing) begin
      observed_symbols.push_back(word);
      return;
    end
    if ($isunknown(word)) begin
      report_error($sformatf("sym_out_data %06h has unknown bits", word));
      return;
    end
    first = word[22];
    last = word[23];
    iteration = int'(word[21:20]);
    if (expected_queue.size() == 0) begin
      report_error($sformatf("symbol %06h when no burst is expected", word));
      return;
    end
    id = expected_queue[0];
    if (burst_state[id] != LOADED) begin
      report_error($sformatf("symbol %06h before the last word of its burst was taken in", word));
      return;
    end
    pass = burst_pass[id];
    index = burst_index[id];
    if (iteration != pass || first != (index == 0) || last != (index == burst_length[id] - 1))
      report_error($sformatf("symbol %06h has iteration %0d first %0d last %0d where symbol %0d of %0d in iteration %0d was due",
                             word, iteration, first, last, index, burst_length[id], pass));
    compare_symbol(id, pass, index, word);

    // timing
    if (index == 0)
      burst_pass_first[id][pass] = core_cycle;
    else if (symbol_gap_limit > 0 && core_cycle - burst_previous_symbol[id] > symbol_gap_limit)
      report_error($sformatf("symbol %0d of iteration %0d came %0d edges after the one before, with the sink always ready",
                             index, pass, core_cycle - burst_previous_symbol[id]));
    burst_previous_symbol[id] = core_cycle;
    burst_pass_last[id][pass] = core_cycle;

    // LLR wait
    if (index == 0 && pass < 3) begin
      wait_open = 1;
      wait_count = 0;
      wait_burst = id;
      wait_pass = pass;
      wait_deadline = -1;
    end
    if (index == burst_length[id] - 1 && pass < 3 && wait_open && wait_burst == id && model_timeout != 0)
      wait_deadline = core_cycle + 16 * model_timeout;

    // next symbol
    burst_index[id] = index + 1;
    if (burst_index[id] == burst_length[id]) begin
      burst_index[id] = 0;
      burst_pass[id] = pass + 1;
      if (pass == 3) begin
        model_burst_count = saturate_count(model_burst_count + 1);
        model_status[STATUS_BURST_DONE] = 1'b1;
      end
      if (burst_pass[id] >= burst_passes[id])
        finish_burst(id);
    end
  endfunction

  function automatic void compare_symbol(int id, int pass, int index, logic [23:0] word);
    int position;
    logic [23:0] expected;
    case (burst_reference[id])
      REFERENCE_CASE: begin
        position = case_burst_start[burst_slot[id]] + pass * burst_length[id] + index;
        expected = case_expect[position][23:0];
        values_checked++;
        if (word !== expected)
          report_error($sformatf("case %s burst %0d iteration %0d symbol %0d: got %06h, expected %06h",
                                 case_name, burst_slot[id], pass, index, word, expected));
      end
      REFERENCE_RECORD: begin
        record_words[burst_slot[id] * RECORD_WORDS + pass * MAX_SYMBOLS + index] = word;
        record_length[burst_slot[id]] = burst_length[id];
        if (index == burst_length[id] - 1)
          record_passes[burst_slot[id]] = pass + 1;
      end
      REFERENCE_COMPARE: begin
        expected = record_words[burst_slot[id] * RECORD_WORDS + pass * MAX_SYMBOLS + index];
        if (pass < compare_passes)
          values_checked++;
        if (pass < compare_passes && (record_length[burst_slot[id]] != burst_length[id] || record_passes[burst_slot[id]] <= pass))
          report_error($sformatf("bench: no recorded iteration %0d of %0d symbols in slot %0d", pass, burst_length[id], burst_slot[id]));
        else if (pass < compare_passes && word !== expected)
          report_error($sformatf("repeated burst in slot %0d, iteration %0d symbol %0d: got %06h, the first run gave %06h",
                                 burst_slot[id], pass, index, word, expected));
      end
      default: ;
    endcase
  endfunction

  // LLR WAIT AND DISCARDS
  function automatic void check_llr_timeout();
    if (observing)
      return;
    if (wait_open && wait_deadline >= 0 && core_cycle > wait_deadline + 2) begin
      wait_open = 0;
      model_status[STATUS_LLR_TIMEOUT] = 1'b1;
      model_owed = model_owed < 15 ? model_owed + 1 : 15;
      model_burst_count = saturate_count(model_burst_count + 1);
      end_burst_early(wait_burst, wait_pass);
    end
  endfunction

  function automatic void take_pair(logic [12:0] pair);
    if (llr_presenting && pair_words.size() > 0) begin
      void'(pair_words.pop_front());
      void'(pair_due.pop_front());
    end else begin
      report_error("llr_in transfer that the bench did not offer");
    end
    llr_presenting = 0;
    pairs_sent++;
    if (observing)
      return;
    if (model_soft || !wait_open || model_owed > 0) begin
      model_discard_count = saturate_count(model_discard_count + 1);
      if (pair[12] && model_owed > 0)
        model_owed--;
      return;
    end
    if (wait_deadline >= 0 && core_cycle > wait_deadline)
      report_error("bench: an LLR pair fell in the two-edge window of the time-out, where either outcome is allowed");
    wait_count++;
    if (pair[12]) begin
      wait_open = 0;
      if (wait_count != burst_length[wait_burst]) begin
        model_status[STATUS_LLR_COUNT] = 1'b1;
        model_burst_count = saturate_count(model_burst_count + 1);
        end_burst_early(wait_burst, wait_pass);
      end
    end
  endfunction

  // TEST DECODER
  // Each LLR is the 10-bit symbol field divided by 16, rounded half up and saturated to 6 bits.
  function automatic logic [5:0] soft_value(logic [9:0] field);
    int value;
    int rounded;
    value = int'($signed(field));
    rounded = (value + 8) >>> 4;
    if (rounded > 31)
      rounded = 31;
    if (rounded < -32)
      rounded = -32;
    return 6'(rounded);
  endfunction

  function automatic void queue_pair(logic [12:0] pair, longint due);
    if (due <= pair_last_due)
      due = pair_last_due + 1;
    pair_last_due = due;
    pair_words.push_back(pair);
    pair_due.push_back(due);
  endfunction

  function automatic void decoder_take(logic [23:0] word);
    int iteration;
    bit last;
    logic [12:0] pair;
    longint due;
    iteration = int'(word[21:20]);
    last = word[23];
    if (word[22]) begin
      reply_open = iteration < 3;
      reply_index = 0;
      reply_fault = FAULT_NONE;
      if (fault_armed && iteration == fault_iteration && reply_open) begin
        reply_fault = fault_kind;
        fault_armed = 0;
      end
    end
    if (!reply_open)
      return;
    pair = {last, soft_value(word[19:10]), soft_value(word[9:0])};
    due = core_cycle + random_range(decoder_delay_low, decoder_delay_high);
    case (reply_fault)
      FAULT_DROP: begin
        if (reply_index != fault_index)
          queue_pair(pair, due);
      end
      FAULT_EXTRA: begin
        if (reply_index == fault_index)
          queue_pair({1'b0, pair[11:0]}, due);
        queue_pair(pair, due);
      end
      FAULT_EXTRA_AFTER: begin
        queue_pair(pair, due);
        if (last)
          queue_pair({fault_value[0], pair[11:0]}, due);
      end
      FAULT_SHORT: begin
        if (reply_index == fault_index) begin
          queue_pair({1'b1, pair[11:0]}, due);
          reply_open = 0;
        end else begin
          queue_pair(pair, due);
        end
      end
      FAULT_MUTE:
        late_words.push_back(pair);
      FAULT_LATE_LAST:
        queue_pair(pair, last ? core_cycle + longint'(fault_value) : due);
      FAULT_EARLY: begin
        if (reply_index == 0)
          queue_recorded_reply(iteration);
      end
      default:
        queue_pair(pair, due);
    endcase
    reply_index++;
    if (last)
      reply_open = 0;
  endfunction

  // The pairs of a repeated burst are known from its recorded run before its symbols come out.
  function automatic void queue_recorded_reply(int iteration);
    int id;
    int base;
    logic [23:0] word;
    id = expected_queue.size() > 0 ? expected_queue[0] : -1;
    if (id < 0 || burst_reference[id] != REFERENCE_COMPARE || record_length[burst_slot[id]] != burst_length[id]) begin
      report_error("bench: an early reply needs a repeated burst with a recorded run");
      return;
    end
    base = burst_slot[id] * RECORD_WORDS + iteration * MAX_SYMBOLS;
    for (int index = 0; index < burst_length[id]; index++) begin
      word = record_words[base + index];
      queue_pair({word[23], soft_value(word[19:10]), soft_value(word[9:0])}, core_cycle + 1);
    end
  endfunction

  function automatic void arm_fault(int kind, int iteration, int index, int value);
    fault_kind = kind;
    fault_iteration = iteration;
    fault_index = index;
    fault_value = value;
    fault_armed = 1;
  endfunction

  // Pairs kept aside by a muted reply go out now, ahead of anything queued.
  function automatic void release_late_pairs();
    longint due;
    due = core_cycle + 1;
    for (int position = late_words.size() - 1; position >= 0; position--) begin
      pair_words.push_front(late_words[position]);
      pair_due.push_front(due);
    end
    late_words.delete();
    if (pair_last_due < due)
      pair_last_due = due;
  endfunction

  function automatic void inject_pairs(int count, bit last_on_final);
    for (int number = 0; number < count; number++)
      queue_pair({last_on_final && number == count - 1, 12'(random_next())}, core_cycle + 1);
  endfunction

  // A decoder ends a reply that a soft reset cut with one pair marked last.
  function automatic void close_cut_reply();
    if (reply_open) begin
      queue_pair({1'b1, 12'(random_next())}, core_cycle + 1);
      reply_open = 0;
    end
  endfunction

  // REGISTER PORT MONITOR
  always @(negedge cfg_clk) begin
    if (checks_on)
      sample_register_port();
  end

  function automatic void sample_register_port();
    if (cfg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        report_error("reg_ack is not low during cfg reset");
      acknowledge_before = 0;
      acknowledge_rises = 0;
      return;
    end
    if ($isunknown(reg_ack)) begin
      report_error("reg_ack is unknown with the cfg side out of reset");
      return;
    end
    if (reg_ack === 1'b1 && !acknowledge_before) begin
      if (reg_req !== 1'b1)
        report_error("reg_ack rose with no request");
      if (acknowledge_rises > 0)
        report_error("reg_ack rose twice for one request");
      if (core_reset_cfg_edges >= 5)
        report_error($sformatf("reg_ack rose %0d cfg_clk edges into a core reset", core_reset_cfg_edges));
      acknowledge_rises++;
    end
    if (reg_ack === 1'b0 && acknowledge_before && reg_req === 1'b1)
      report_error("reg_ack fell while reg_req was held");
    acknowledge_before = reg_ack === 1'b1;
    if (reg_req !== 1'b1)
      acknowledge_rises = 0;
  endfunction

  // REGISTER MASTER
  // acknowledged tells whether reg_ack rose; a cfg reset can cut the access before.
  // The master runs as one process, so the handshake is written once; register_access hands it a request.
  bit request_pending;
  bit request_write;
  logic [7:0] request_address;
  logic [15:0] request_data;
  logic [15:0] reply_data;
  bit reply_acknowledged;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data, output bit acknowledged);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (!request_pending);
    read_data = reply_data;
    acknowledged = reply_acknowledged;
  endtask

  initial begin
    request_pending = 0;
    forever begin
      wait (request_pending);
      register_handshake(request_write, request_address, request_data, reply_data, reply_acknowledged);
      request_pending = 0;
    end
  end

  task automatic register_handshake(input bit write, input logic [7:0] address, input logic [15:0] data,
                                    output logic [15:0] read_data, output bit acknowledged);
    int samples;
    int before_resets;
    acknowledged = 0;
    read_data = '0;
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    if (cfg_rst_n !== 1'b1) begin
      report_error("bench: register access started during cfg reset");
      return;
    end
    register_cut = 0;
    before_resets = transfer_resets;
    // The handshake times hold once both sides have seen both resets end.
    if ($realtime < core_release_time + 8.0 * CFG_PERIOD_NS || $realtime < cfg_release_time + 8.0 * CFG_PERIOD_NS)
      before_resets = -1;
    if (write && address == ADDRESS_CONTROL && data[1] && !model_soft)
      soft_reset_window = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'(random_next());
    reg_req = 1'b1;
    request_cfg_edge = cfg_cycle;
    register_accesses++;

    // acknowledge
    samples = 0;
    forever begin
      @(negedge cfg_clk);
      if (register_cut)
        return;
      samples++;
      if (reg_ack === 1'b1 && cfg_rst_n === 1'b1)
        break;
      if (samples > REGISTER_TIMEOUT) begin
        report_error($sformatf("no reg_ack for %s of address %02h", write ? "a write" : "a read", address));
        reg_req = 1'b0;
        return;
      end
    end
    acknowledged = 1;
    acknowledge_time = $realtime;
    read_data = reg_rdata;
    if (!write && $isunknown(read_data))
      report_error($sformatf("reg_rdata %04h of address %02h has unknown bits", read_data, address));
    // e0 is the first edge after the request rose, seen at the second sample
    if (transfer_resets == before_resets && (samples - 2 < 5 || samples - 2 > 7))
      report_error($sformatf("reg_ack rose at edge e0+%0d, outside e0+5 to e0+7", samples - 2));
    if (write)
      note_write(address, data);

    // release
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    if (register_cut)
      return;
    reg_req = 1'b0;
    reg_write = 1'(random_next());
    reg_addr = 8'(random_next());
    reg_wdata = 16'(random_next());
    samples = 0;
    forever begin
      @(negedge cfg_clk);
      if (register_cut)
        return;
      samples++;
      if (reg_ack === 1'b0)
        break;
      if (samples > REGISTER_TIMEOUT) begin
        report_error($sformatf("reg_ack stays high after the request for address %02h fell", address));
        return;
      end
    end
    // reg_req is first sampled low at the edge after the drop, and reg_ack falls one edge later
    if (transfer_resets == before_resets && samples != 3)
      report_error($sformatf("reg_ack fell %0d edges after reg_req, where 2 are due", samples - 1));
    if (write && address == ADDRESS_CONTROL)
      soft_reset_window = 0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    bit acknowledged;
    register_access(1, address, data, ignored, acknowledged);
    if (!acknowledged)
      report_error($sformatf("write of %04h to address %02h was not acknowledged", data, address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] data);
    bit acknowledged;
    register_access(0, address, 16'h0, data, acknowledged);
    if (!acknowledged)
      report_error($sformatf("read of address %02h was not acknowledged", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: address %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  // Reads a register whose value the bench knows from its writes
  task automatic read_known(input logic [7:0] address, input string what);
    if (shadow_known[address])
      read_expect(address, shadow[address], what);
  endtask

  function automatic logic [15:0] writable_bits(logic [7:0] address);
    if (address == ADDRESS_CONTROL)
      return 16'h0003;
    if (address == ADDRESS_CARRIER)
      return 16'h0007;
    if (address == ADDRESS_LLR_TIMEOUT)
      return 16'hFFFF;
    if (address == ADDRESS_OWED)
      return 16'h000F;
    if (address >= ADDRESS_TAU_PRIOR && address <= ADDRESS_LAST_VARIANCE)
      return 16'hFFFF;
    return 16'h0000;
  endfunction

  // Model update when a write is acknowledged
  function automatic void note_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] kept;
    kept = data & writable_bits(address);
    if (writable_bits(address) != 16'h0000) begin
      shadow[address] = kept;
      shadow_known[address] = 1;
    end
    case (address)
      ADDRESS_CONTROL: begin
        if (data[1] && !model_soft) begin
          if (wait_open)
            model_owed = model_owed < 15 ? model_owed + 1 : 15;
          wait_open = 0;
          model_loading = -1;
          model_dropping = 0;
          for (int position = 0; position < expected_queue.size(); position++)
            burst_state[expected_queue[position]] = ABANDONED;
          expected_queue.delete();
          last_burst_end = core_cycle;
          model_soft = 1;
        end else if (!data[1] && model_soft) begin
          model_soft = 0;
          model_skip = 1;
        end
        if (!data[0] && model_capture)
          drop_loading(0);
        if (data[0] && !model_capture)
          model_skip = 1;
        model_capture = data[0];
      end
      ADDRESS_CARRIER: begin
        drop_loading(0);
        model_dropping = 0;
        model_carrier = int'(data[2:0]);
        model_skip = 1;
      end
      ADDRESS_LLR_TIMEOUT:
        model_timeout = int'(data);
      ADDRESS_STATUS:
        model_status = model_status & ~data[4:0];
      ADDRESS_DROP_COUNT:
        model_drop_count = 0;
      ADDRESS_DISCARD_COUNT:
        model_discard_count = 0;
      ADDRESS_BURST_COUNT:
        model_burst_count = 0;
      ADDRESS_OWED:
        model_owed = int'(data[3:0]);
      default: ;
    endcase
  endfunction

  // Status and counters against the model; live is the expected BUSY, LOADED and LLR_WAIT
  task automatic check_counters_live(input logic [2:0] live, input string where);
    logic [7:0] address[5];
    logic [15:0] expected[5];
    logic [15:0] value;
    address = '{ADDRESS_STATUS, ADDRESS_DROP_COUNT, ADDRESS_DISCARD_COUNT, ADDRESS_BURST_COUNT, ADDRESS_OWED};
    expected = '{{5'b0, live, 3'b0, model_status}, 16'(model_drop_count), 16'(model_discard_count), 16'(model_burst_count), 16'(model_owed)};
    for (int number = 0; number < 5; number++) begin
      register_read(address[number], value);
      if (value !== expected[number])
        report_error($sformatf("%s: address %02h reads %04h, expected %04h", where, address[number], value, expected[number]));
    end
  endtask

  // Status and counters against the model, with the copy quiet
  task automatic check_counters(input string where);
    check_counters_live(3'b000, where);
  endtask

  task automatic clear_counters();
    register_write(ADDRESS_STATUS, 16'h001F);
    register_write(ADDRESS_DROP_COUNT, 16'h0000);
    register_write(ADDRESS_DISCARD_COUNT, 16'h0000);
    register_write(ADDRESS_BURST_COUNT, 16'h0000);
  endtask

  // TRAFFIC
  function automatic int new_tag(int carrier, int length, longint unsigned burst_seed, real phase, real frequency,
                                 int reference, int slot);
    int tag;
    if (tag_total >= MAX_TAGS) begin
      report_error("more traffic bursts than the bench can track");
      return 0;
    end
    tag = tag_total;
    tag_total++;
    tag_carrier[tag] = carrier;
    tag_length[tag] = length;
    tag_seed[tag] = burst_seed;
    tag_phase[tag] = phase;
    tag_frequency[tag] = frequency;
    tag_reference[tag] = reference;
    tag_slot[tag] = slot;
    tag_sent[tag] = 0;
    tag_burst[tag] = -1;
    return tag;
  endfunction

  function automatic int burst(int carrier, int length, longint unsigned burst_seed);
    return new_tag(carrier, length, burst_seed, 0.02, 0.0001, REFERENCE_NONE, 0);
  endfunction

  function automatic int recorded_burst(int carrier, int length, longint unsigned burst_seed, int slot);
    return new_tag(carrier, length, burst_seed, 0.03, 0.0002, REFERENCE_RECORD, slot);
  endfunction

  function automatic int repeated_burst(int carrier, int length, longint unsigned burst_seed, int slot);
    return new_tag(carrier, length, burst_seed, 0.03, 0.0002, REFERENCE_COMPARE, slot);
  endfunction

  function automatic int saturate_sample(real value);
    int rounded;
    rounded = value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    if (rounded > 127)
      return 127;
    if (rounded < -128)
      return -128;
    return rounded;
  endfunction

  // QPSK at two samples a symbol: sample 2n on the symbol, 2n+1 halfway to the next,
  // turned by the tag's phase and frequency, with a little noise.
  function automatic logic [35:0] burst_word(int tag, int index);
    longint unsigned bits;
    longint unsigned next_bits;
    real amplitude;
    real in_phase0;
    real quadrature0;
    real in_phase1;
    real quadrature1;
    real angle0;
    real angle1;
    int sample[4];
    logic [35:0] word;
    amplitude = 40.0;
    bits = mix(tag_seed[tag] * 64'd1000003 + longint'(index));
    next_bits = mix(tag_seed[tag] * 64'd1000003 + longint'(index + 1));
    in_phase0 = bits[0] ? amplitude : -amplitude;
    quadrature0 = bits[1] ? amplitude : -amplitude;
    in_phase1 = (in_phase0 + (next_bits[0] ? amplitude : -amplitude)) / 2.0;
    quadrature1 = (quadrature0 + (next_bits[1] ? amplitude : -amplitude)) / 2.0;
    angle0 = 6.283185307179586 * (tag_phase[tag] + tag_frequency[tag] * index);
    angle1 = 6.283185307179586 * (tag_phase[tag] + tag_frequency[tag] * (index + 0.5));
    sample[0] = saturate_sample(in_phase0 * $cos(angle0) - quadrature0 * $sin(angle0) + real'(int'(bits[11:8]) - 8) / 3.0);
    sample[1] = saturate_sample(in_phase0 * $sin(angle0) + quadrature0 * $cos(angle0) + real'(int'(bits[15:12]) - 8) / 3.0);
    sample[2] = saturate_sample(in_phase1 * $cos(angle1) - quadrature1 * $sin(angle1) + real'(int'(bits[19:16]) - 8) / 3.0);
    sample[3] = saturate_sample(in_phase1 * $sin(angle1) + quadrature1 * $cos(angle1) + real'(int'(bits[23:20]) - 8) / 3.0);
    word[7:0] = 8'(sample[0]);
    word[15:8] = 8'(sample[1]);
    word[23:16] = 8'(sample[2]);
    word[31:24] = 8'(sample[3]);
    word[34:32] = 3'(tag_carrier[tag]);
    word[35] = index == tag_length[tag] - 1;
    return word;
  endfunction

  // Words of several bursts, interleaved word by word at random, each carrier's bursts in list order.
  // Bursts of the other carriers, about other_words long in all, are mixed in. The words are
  // built by one process, so that each call site stays small.
  int traffic_tags[$];
  int traffic_other_words;
  int traffic_avoid[2];
  bit traffic_pending;

  task automatic send_traffic(input int tags[$], input int other_words, input int avoid0, input int avoid1);
    traffic_tags = tags;
    traffic_other_words = other_words;
    traffic_avoid[0] = avoid0;
    traffic_avoid[1] = avoid1;
    traffic_pending = 1;
    wait (!traffic_pending);
  endtask

  task automatic send_one(input int tag);
    int tags[$];
    tags = {tag};
    send_traffic(tags, 0, 0, 0);
  endtask

  task automatic send_with_others(input int tag, input int carrier, input int other_words);
    int tags[$];
    tags = {tag};
    send_traffic(tags, other_words, carrier, carrier);
  endtask

  initial begin
    traffic_pending = 0;
    forever begin
      wait (traffic_pending);
      add_other_bursts(traffic_tags, traffic_other_words, traffic_avoid[0], traffic_avoid[1]);
      build_traffic(traffic_tags);
      traffic_pending = 0;
    end
  end

  function automatic void build_traffic(input int tags[$]);
    int position[$];
    int candidates[$];
    int remaining;
    int chosen;
    bit carrier_seen[8];
    remaining = 0;
    foreach (tags[number]) begin
      position.push_back(0);
      remaining += tag_length[tags[number]];
    end
    while (remaining > 0) begin
      candidates.delete();
      for (int carrier = 0; carrier < 8; carrier++)
        carrier_seen[carrier] = 0;
      foreach (tags[number]) begin
        if (position[number] < tag_length[tags[number]] && !carrier_seen[tag_carrier[tags[number]]]) begin
          carrier_seen[tag_carrier[tags[number]]] = 1;
          candidates.push_back(number);
        end
      end
      chosen = candidates[random_range(0, candidates.size() - 1)];
      feed_words.push_back(burst_word(tags[chosen], position[chosen]));
      feed_tags.push_back(tags[chosen]);
      position[chosen]++;
      remaining--;
    end
  endfunction

  // Bursts of the other carriers, with a one-word one now and then
  function automatic void add_other_bursts(inout int tags[$], input int words, input int avoid0, input int avoid1);
    int carrier;
    int length;
    while (words > 0) begin
      carrier = random_range(0, 7);
      if (carrier == avoid0 || carrier == avoid1)
        continue;
      length = random_range(2, 40);
      if (random_percent(5))
        length = 1;
      tags.push_back(burst(carrier, length, random_next()));
      words -= length;
    end
  endfunction

  // WAITING
  task automatic wait_core(input int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  task automatic wait_fed(input int limit);
    int waited;
    waited = 0;
    while (feed_words.size() > 0 || passed_words.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("feed not drained after %0d edges: %0d words to send, %0d in the pass-through",
                           limit, feed_words.size(), passed_words.size()));
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (feed_words.size() > 0 || passed_words.size() > 0 || expected_queue.size() > 0 || pair_words.size() > 0 || wait_open) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("not idle after %0d edges: %0d words to send, %0d bursts expected, %0d pairs to send",
                           limit, feed_words.size(), expected_queue.size(), pair_words.size()));
    end
    wait_core(64);
  endtask

  task automatic wait_tag_words(input int tag, input int count, input int limit);
    int waited;
    waited = 0;
    while (tag_sent[tag] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("bench: burst tag %0d sent %0d of %0d words", tag, tag_sent[tag], count));
    end
  endtask

  // Until the tag's burst has sent symbol index of iteration pass
  task automatic wait_symbol(input int tag, input int pass, input int index, input int limit);
    int waited;
    int id;
    waited = 0;
    forever begin
      id = tag_burst[tag];
      if (id >= 0 && (burst_pass[id] > pass || (burst_pass[id] == pass && burst_index[id] > index)))
        break;
      if (id >= 0 && burst_state[id] != LOADING && burst_state[id] != LOADED)
        fail_now($sformatf("burst tag %0d ended before symbol %0d of iteration %0d", tag, index, pass));
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("burst tag %0d did not reach symbol %0d of iteration %0d in %0d edges", tag, index, pass, limit));
    end
  endtask

  task automatic expect_taken(input int tag, input int passes, input string what);
    int id;
    id = tag_burst[tag];
    if (id < 0)
      report_error($sformatf("%s: the burst was not taken", what));
    else if (burst_state[id] != FINISHED || burst_pass[id] != passes)
      report_error($sformatf("%s: the burst ran %0d iterations, expected %0d", what, burst_pass[id], passes));
  endtask

  task automatic expect_not_taken(input int tag, input string what);
    if (tag_burst[tag] >= 0 && burst_state[tag_burst[tag]] != DROPPED && burst_state[tag_burst[tag]] != ABANDONED)
      report_error($sformatf("%s: the burst was taken", what));
  endtask

  // COPY SET-UP
  // After the carrier and capture are set the copy skips to the end of a burst, so a
  // one-word burst of the carrier goes first.
  task automatic setup_copy(input int carrier, input int timeout);
    register_write(ADDRESS_LLR_TIMEOUT, 16'(timeout));
    register_write(ADDRESS_CARRIER, 16'(carrier));
    if (!model_capture)
      register_write(ADDRESS_CONTROL, 16'h0001);
    send_one(burst(carrier, 1, random_next()));
    wait_fed(2000);
    if (model_skip)
      report_error("bench: the copy still skips after its boundary word");
  endtask

  // CASE FILES
  function automatic void load_case(input string name);
    string path;
    int first_last;
    case_name = name;
    case_taken = 0;
    for (int word = 0; word < CASE_REGISTER_WORDS; word++)
      case_registers[word] = 24'hFFFFFF;
    for (int word = 0; word < CASE_FEED_WORDS; word++)
      case_feed[word] = 40'hFF_FFFF_FFFF;
    for (int word = 0; word < CASE_EXPECT_WORDS; word++)
      case_expect[word] = 32'hFFFF_FFFF;
    for (int word = 0; word < CASE_BURSTS; word++)
      case_lengths[word] = 16'hFFFF;

    // A missing file leaves the sentinels, and the run fails below.
    path = {case_folder, "/", name, ".regs"};
    $readmemh(path, case_registers);
    path = {case_folder, "/", name, ".feed"};
    $readmemh(path, case_feed);
    path = {case_folder, "/", name, ".expect"};
    $readmemh(path, case_expect);
    path = {case_folder, "/", name, ".lengths"};
    $readmemh(path, case_lengths);

    case_register_words = 0;
    while (case_register_words < CASE_REGISTER_WORDS && case_registers[case_register_words] != 24'hFFFFFF)
      case_register_words++;
    case_feed_words = 0;
    while (case_feed_words < CASE_FEED_WORDS && case_feed[case_feed_words] != 40'hFF_FFFF_FFFF)
      case_feed_words++;
    case_expect_words = 0;
    while (case_expect_words < CASE_EXPECT_WORDS && case_expect[case_expect_words] != 32'hFFFF_FFFF)
      case_expect_words++;
    if (case_register_words == 0 || case_register_words % 2 != 0)
      fail_now($sformatf("case %s: %s/%s.regs is missing or not in address and data pairs", name, case_folder, name));
    if (case_feed_words == 0)
      fail_now($sformatf("case %s: %s/%s.feed is missing or empty", name, case_folder, name));
    if (case_expect_words == 0)
      fail_now($sformatf("case %s: %s/%s.expect is missing or empty", name, case_folder, name));

    // bursts of the expected file: each starts at a first symbol of iteration 0
    case_burst_total = 0;
    for (int word = 0; word < case_expect_words; word++) begin
      if (case_expect[word][22] && case_expect[word][21:20] == 2'd0) begin
        if (case_burst_total == CASE_BURSTS)
          fail_now($sformatf("case %s holds more than %0d bursts", name, CASE_BURSTS));
        case_burst_start[case_burst_total] = word;
        case_burst_total++;
      end
    end
    for (int number = 0; number < case_burst_total; number++) begin
      first_last = case_burst_start[number];
      while (first_last < case_expect_words && !case_expect[first_last][23])
        first_last++;
      case_burst_length[number] = first_last - case_burst_start[number] + 1;
      if ((number + 1 < case_burst_total ? case_burst_start[number + 1] : case_expect_words) - case_burst_start[number]
          != 4 * case_burst_length[number])
        fail_now($sformatf("case %s: burst %0d of the expected file does not hold four iterations", name, number));
      if (case_lengths[number] != 16'(case_burst_length[number]))
        fail_now($sformatf("case %s: burst %0d has %0d symbols in the expected file and %0d in the list of lengths",
                           name, number, case_burst_length[number], case_lengths[number]));
    end
    if (case_lengths[case_burst_total] != 16'hFFFF)
      fail_now($sformatf("case %s lists more burst lengths than its expected file holds", name));
    note($sformatf("case %s: %0d register writes, %0d feed words, %0d bursts, %0d expected symbols",
                   name, case_register_words / 2, case_feed_words, case_burst_total, case_expect_words));
  endfunction

  // Writes the case's registers, sends its feed and checks every symbol of its carrier
  task automatic run_case(input string name, input int limit);
    load_case(name);
    for (int line = 0; line < case_register_words; line += 2)
      register_write(case_registers[line][7:0], case_registers[line + 1][15:0]);
    for (int word = 0; word < case_feed_words; word++) begin
      feed_words.push_back(case_feed[word][35:0]);
      feed_tags.push_back(CASE_TAG);
    end
    wait_idle(limit);
    if (case_taken != case_burst_total)
      report_error($sformatf("case %s: the copy took %0d of the %0d bursts in the expected file", name, case_taken, case_burst_total));
    check_counters({"case ", name});
  endtask

  // ITERATION FIGURE
  // The ports cannot show the first forward-pass read, but each iteration runs its forward and
  // backward passes on a fixed schedule, so the first output symbol of an iteration follows its
  // first forward read by the same number of edges D every time. The span from the first symbol of
  // one output pass to the first of the next therefore equals the span between the first forward
  // reads. For the fourth iteration, D is added to the span from its first to its last symbol. D is
  // taken from a burst that arrived at an idle copy, as its first symbol minus the edge of its last
  // feed word, which is a few edges more than D, so the figure errs high.
  function automatic void report_iteration_cycles();
    longint lead;
    longint span;
    longint largest;
    int counted;
    lead = -1;
    largest = 0;
    counted = 0;
    for (int id = 0; id < burst_total; id++) begin
      if (burst_state[id] == FINISHED && burst_pass[id] == 4 && burst_idle_start[id] && lead < 0)
        lead = burst_pass_first[id][0] - burst_last_word[id];
    end
    if (lead < 0) begin
      report_error("no burst started on an idle copy, so iteration_cycles cannot be measured");
      return;
    end
    for (int id = 0; id < burst_total; id++) begin
      if (burst_state[id] != FINISHED || burst_pass[id] != 4 || burst_length[id] != MAX_SYMBOLS)
        continue;
      counted++;
      for (int pass = 0; pass < 3; pass++) begin
        span = burst_pass_first[id][pass + 1] - burst_pass_first[id][pass];
        note($sformatf("burst %0d iteration %0d: %0d edges", id, pass, span));
        if (span > largest)
          largest = span;
      end
      span = burst_pass_last[id][3] - burst_pass_first[id][3] + lead;
      note($sformatf("burst %0d iteration 3: %0d edges, of which %0d before the output pass", id, span, lead));
      if (span > largest)
        largest = span;
    end
    if (counted == 0)
      report_error("no 512-symbol burst ran four iterations, so iteration_cycles cannot be measured");
    else
      $display("FIGURE iteration_cycles %0d", largest);
  endfunction

  // RUNS
  // CASES OF EACH RUN AND THEIR STREAM SETTINGS
  string case_names[$];

  function automatic void configure_run();
    case_names.delete();
    case (test_name)
      "workload": begin
        // 512-symbol bursts at full rate: every sink ready, the decoder answering within 8 edges
        case_names = {"workload"};
        feed_gap_percent = 5;
        feed_gap_longest = 2;
        decoder_delay_low = 1;
        decoder_delay_high = 8;
        symbol_gap_limit = 2;
      end
      "stalls": begin
        case_names = {"stalls", "small"};
        feed_gap_percent = 40;
        feed_gap_longest = 6;
        feed_withdraw_percent = 10;
        feed_out_ready_percent = 40;
        symbol_ready_percent = 30;
        llr_withdraw_percent = 10;
        decoder_delay_low = 1;
        decoder_delay_high = 20;
      end
      "carriers": begin
        case_names = {"carriers", "small"};
        feed_gap_percent = 20;
        feed_gap_longest = 4;
        feed_out_ready_percent = 85;
      end
      "phase_wrap":
        case_names = {"dr1", "dr1_negative"};
      "wide_prior": begin
        case_names = {"dr2", "noiseless_phase"};
        feed_out_ready_percent = 80;
        symbol_ready_percent = 80;
      end
      default: ;
    endcase
  endfunction

  // WORKLOAD
  task automatic run_workload();
    report_iteration_cycles();
  endtask

  // CARRIERS
  task automatic run_carriers();
    int tags[$];
    int short_burst;
    int odd_burst;
    int one_word;
    int over_long;
    int after_drops;
    int first;
    int second;
    int third;
    int lowest;

    // the highest carrier number, with one-word and over-long bursts on every carrier
    setup_copy(7, 256);
    short_burst = burst(7, 2, 71);
    odd_burst = burst(7, 3, 72);
    one_word = burst(7, 1, 73);
    over_long = burst(7, 520, 74);
    after_drops = burst(7, 5, 75);
    tags = {short_burst, odd_burst, one_word, over_long, after_drops};
    tags.push_back(burst(2, 600, 76));
    send_traffic(tags, 400, 7, 7);
    wait_idle(100000);
    expect_taken(short_burst, 4, "2-symbol burst");
    expect_taken(odd_burst, 4, "3-symbol burst");
    expect_not_taken(one_word, "one-word burst");
    expect_not_taken(over_long, "520-word burst");
    expect_taken(after_drops, 4, "burst after two dropped ones");
    check_counters("carrier 7");

    // a burst that finds both buffers taken
    pacing = 0;
    first = burst(7, 64, 77);
    second = burst(7, 3, 78);
    third = burst(7, 4, 79);
    tags = {first, second, third};
    send_traffic(tags, 60, 7, 7);
    wait_idle(100000);
    pacing = 1;
    expect_taken(first, 4, "burst that iterates");
    expect_taken(second, 4, "burst loaded behind it");
    expect_not_taken(third, "burst with no free buffer");
    check_counters("drop for want of a buffer");

    // the lowest carrier number
    setup_copy(0, 256);
    lowest = burst(0, 6, 80);
    tags = {lowest};
    send_traffic(tags, 200, 0, 0);
    wait_idle(100000);
    expect_taken(lowest, 4, "carrier 0");
    check_counters("carrier 0");
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [7:0] writable[$];
    logic [15:0] patterns[$];
    logic [15:0] value;
    int plain;
    int faulty;
    int waiting;
    int loaded;
    int refused;

    // reset values
    read_expect(ADDRESS_ID, ID_VALUE, "reset value");
    read_expect(ADDRESS_CONTROL, 16'h0000, "reset value");
    read_expect(ADDRESS_CARRIER, 16'h0000, "reset value");
    read_expect(ADDRESS_LLR_TIMEOUT, LLR_TIMEOUT_RESET, "reset value");
    for (int address = ADDRESS_TAU_PRIOR; address <= ADDRESS_OMEGA_PRIOR; address++)
      read_expect(8'(address), 16'h0000, "reset value");
    check_counters("reset values");
    for (int address = ADDRESS_OMEGA_PRIOR + 1; address <= ADDRESS_LAST_VARIANCE; address++) begin
      register_read(8'(address), value);
      note($sformatf("variance register %02h resets to %04h", address, value));
    end

    // read and write registers, unused bits reading 0
    writable = {ADDRESS_CONTROL, ADDRESS_CARRIER, ADDRESS_LLR_TIMEOUT, ADDRESS_OWED};
    for (int address = ADDRESS_TAU_PRIOR; address <= ADDRESS_LAST_VARIANCE; address++)
      writable.push_back(8'(address));
    patterns = {16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    for (int bit_number = 0; bit_number < 16; bit_number++)
      patterns.push_back(16'h0001 << bit_number);
    foreach (writable[number]) begin
      foreach (patterns[pattern]) begin
        register_write(writable[number], patterns[pattern]);
        read_expect(writable[number], patterns[pattern] & writable_bits(writable[number]), "read back");
      end
    end
    register_write(ADDRESS_CONTROL, 16'h0000);
    register_write(ADDRESS_OWED, 16'h0000);

    // read-only registers and unlisted addresses
    register_write(ADDRESS_ID, 16'h0000);
    register_write(ADDRESS_STATUS, 16'hFF00);
    for (int address = 0; address < 256; address++)
      if (!(address >= ADDRESS_TAU_PRIOR && address <= ADDRESS_LAST_VARIANCE) && address > ADDRESS_OWED)
        register_write(8'(address), 16'hFFFF);
    for (int address = 0; address < 256; address++)
      read_known(8'(address), "after writes to read-only and unlisted addresses");

    // a noise register written in the forward pass of iteration 1 acts from iteration 2 on
    setup_copy(0, 16);
    for (int number = 0; number < 10; number++)
      register_write(8'(ADDRESS_OMEGA_PRIOR + 1 + number), NOMINAL_VARIANCES[number]);
    plain = recorded_burst(0, 40, 120, 0);
    send_one(plain);
    wait_idle(50000);
    expect_taken(plain, 4, "burst with nominal variances");
    plain = repeated_burst(0, 40, 120, 0);
    send_one(plain);
    wait_symbol(plain, 0, 39, 50000);
    while (wait_open)
      @(posedge core_clk);
    wait_core(100);
    compare_passes = 2;
    register_write(ADDRESS_LAST_VARIANCE, 16'hC000);
    if (burst_pass[tag_burst[plain]] != 1 || burst_index[tag_burst[plain]] != 0)
      report_error("bench: the noise register was written after iteration 1 had begun its output");
    wait_idle(50000);
    compare_passes = 4;
    expect_taken(plain, 4, "burst with RP written in iteration 1");
    register_write(ADDRESS_LAST_VARIANCE, NOMINAL_VARIANCES[9]);

    // sticky bits and counters from real events
    plain = burst(0, 24, 101);
    send_one(plain);
    wait_idle(50000);
    expect_taken(plain, 4, "plain burst");
    check_counters("a burst of four iterations");

    arm_fault(FAULT_DROP, 0, 5, 0);
    faulty = burst(0, 24, 102);
    send_one(faulty);
    wait_idle(50000);
    expect_taken(faulty, 1, "reply one pair short");
    check_counters("a reply one pair short");

    arm_fault(FAULT_MUTE, 0, 0, 0);
    faulty = burst(0, 24, 103);
    send_one(faulty);
    wait_idle(50000);
    expect_taken(faulty, 1, "reply never sent");
    check_counters("a time-out");
    release_late_pairs();
    wait_idle(5000);
    check_counters("the owed reply discarded");

    send_one(burst(0, 1, 104));
    wait_idle(5000);
    check_counters("a one-word burst");

    // live bits with the copy stuck in a wait, a burst loaded and the next one dropped
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0000);
    pacing = 0;
    arm_fault(FAULT_MUTE, 0, 0, 0);
    waiting = burst(0, 24, 105);
    loaded = burst(0, 24, 106);
    refused = burst(0, 6, 107);
    send_one(waiting);
    wait_symbol(waiting, 0, 23, 50000);
    send_one(loaded);
    send_one(refused);
    wait_fed(20000);
    wait_core(200);
    register_read(ADDRESS_STATUS, value);
    if (value[10:8] !== 3'b111)
      report_error($sformatf("STATUS live bits %03b with a burst in its wait and one loaded, expected 111", value[10:8]));
    if (value[4:0] !== model_status)
      report_error($sformatf("STATUS sticky bits %02h, expected %02h", value[4:0], model_status));
    read_expect(ADDRESS_DROP_COUNT, 16'(model_drop_count), "DROP_COUNT with both buffers taken");

    // recovery in the documented order, with the decoder flushing its reply
    register_write(ADDRESS_CONTROL, 16'h0003);
    late_words.delete();
    register_write(ADDRESS_OWED, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0010);
    pacing = 1;
    send_one(burst(0, 1, 108));
    wait_idle(20000);
    check_counters("after the soft reset");

    // write one to clear, one bit at a time
    register_write(ADDRESS_STATUS, 16'h0000);
    register_write(ADDRESS_STATUS, 16'hFFE0);
    check_counters("STATUS written with no sticky bit set");
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      register_write(ADDRESS_STATUS, 16'h0001 << bit_number);
      check_counters($sformatf("STATUS bit %0d cleared", bit_number));
    end

    // any write clears a counter
    register_write(ADDRESS_DROP_COUNT, 16'h1234);
    register_write(ADDRESS_DISCARD_COUNT, 16'h0000);
    register_write(ADDRESS_BURST_COUNT, 16'hFFFF);
    check_counters("counters written");

    // OWED keeps four bits and saturates at 15
    register_write(ADDRESS_OWED, 16'h00F3);
    read_expect(ADDRESS_OWED, 16'h0003, "OWED written with F3");
    register_write(ADDRESS_OWED, 16'h000F);
    arm_fault(FAULT_MUTE, 0, 0, 0);
    faulty = burst(0, 24, 109);
    send_one(faulty);
    wait_idle(50000);
    check_counters("a time-out with OWED at 15");
    late_words.delete();
    register_write(ADDRESS_CONTROL, 16'h0003);
    register_write(ADDRESS_OWED, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    inject_pairs(2, 1);
    wait_idle(5000);
    check_counters("pairs marked last with OWED at 0");
  endtask

  // RESETS
  task automatic run_resets();
    int tags[$];
    int reference;
    int cut;
    int again;
    longint deadline;
    logic [15:0] value;
    bit acknowledged;
    feed_gap_percent = 15;
    feed_out_ready_percent = 90;

    // after both resets at the minimum length from a random start
    read_expect(ADDRESS_ID, ID_VALUE, "after power-up reset");
    read_expect(ADDRESS_LLR_TIMEOUT, LLR_TIMEOUT_RESET, "after power-up reset");
    check_counters("after power-up reset");
    setup_copy(2, 16);
    reference = recorded_burst(2, 40, 1234, 0);
    tags = {reference};
    send_traffic(tags, 200, 2, 2);
    wait_idle(50000);
    expect_taken(reference, 4, "reference burst");

    // core reset alone in mid-traffic, cutting a register read, an LLR pair offered in its first cycle
    cut = burst(2, 40, 1235);
    tags = {cut};
    send_traffic(tags, 800, 2, 2);
    wait_symbol(cut, 1, 10, 50000);
    // The side task runs as join_none with a flag, since the simulator's split
    // functions lose the synchronisation variable of a fork-join here.
    side_done = 1'b0;
    fork
      begin
        repeat (3) @(posedge cfg_clk);
        #(random_real(0.5, 19.5));
        core_reset_pulse(RESET_MINIMUM_NS);
        inject_pairs(1, 0);
        side_done = 1'b1;
      end
    join_none
    register_access(0, ADDRESS_CARRIER, 16'h0000, value, acknowledged);
    wait (side_done);
    if (!acknowledged)
      report_error("a read held through a core reset was not completed");
    else if (acknowledge_time < core_release_time && value !== 16'h0002)
      report_error($sformatf("a read acknowledged before the core left reset returned %04h, not the value before reset", value));
    else if (acknowledge_time >= core_release_time && value !== 16'h0000)
      report_error($sformatf("a read completed after the core reset returned %04h, not the reset value", value));
    read_expect(ADDRESS_ID, ID_VALUE, "first access after the core reset");
    wait_idle(50000);
    read_expect(ADDRESS_CONTROL, 16'h0000, "after a core reset");
    read_expect(ADDRESS_CARRIER, 16'h0000, "after a core reset");
    read_expect(ADDRESS_LLR_TIMEOUT, LLR_TIMEOUT_RESET, "after a core reset");
    check_counters("after a core reset with one pair offered at its end");
    setup_copy(2, 16);
    again = repeated_burst(2, 40, 1234, 0);
    tags = {again};
    send_traffic(tags, 200, 2, 2);
    wait_idle(50000);
    expect_taken(again, 4, "reference burst after a core reset");

    // cfg reset alone in mid-traffic, cutting a read: the core carries on
    again = repeated_burst(2, 40, 1234, 0);
    tags = {again};
    send_traffic(tags, 800, 2, 2);
    wait_symbol(again, 1, 5, 50000);
    side_done = 1'b0;
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        #(random_real(0.5, 19.5));
        cfg_reset_pulse(RESET_MINIMUM_NS);
        side_done = 1'b1;
      end
    join_none
    register_access(0, ADDRESS_CARRIER, 16'h0000, value, acknowledged);
    wait (side_done);
    if (acknowledged && value !== 16'h0002)
      report_error($sformatf("a read acknowledged before a cfg reset returned %04h", value));
    read_expect(ADDRESS_CARRIER, 16'h0002, "first access after a cfg reset");
    wait_idle(50000);
    expect_taken(again, 4, "burst running through a cfg reset");
    check_counters("after a cfg reset");

    // both together in mid-traffic
    cut = burst(2, 40, 1236);
    tags = {cut};
    send_traffic(tags, 800, 2, 2);
    wait_symbol(cut, 0, 10, 50000);
    @(posedge core_clk);
    #(random_real(0.5, core_period_ns - 0.5));
    both_resets_pulse(RESET_MINIMUM_NS);
    read_expect(ADDRESS_ID, ID_VALUE, "first access after both resets");
    wait_idle(50000);
    read_expect(ADDRESS_CARRIER, 16'h0000, "after both resets");
    check_counters("after both resets");

    // both, overlapping and released in the other order
    setup_copy(2, 16);
    cut = burst(2, 40, 1237);
    tags = {cut};
    send_traffic(tags, 800, 2, 2);
    wait_symbol(cut, 0, 20, 50000);
    cfg_reset_assert();
    #(30.0);
    core_reset_assert();
    #(RESET_MINIMUM_NS);
    core_reset_release();
    #(40.0);
    cfg_reset_release();
    read_expect(ADDRESS_ID, ID_VALUE, "first access after overlapping resets");
    wait_idle(50000);
    check_counters("after overlapping resets");
    setup_copy(2, 16);
    again = repeated_burst(2, 40, 1234, 0);
    tags = {again};
    send_traffic(tags, 200, 2, 2);
    wait_idle(50000);
    expect_taken(again, 4, "reference burst after overlapping resets");

    // a core reset in each edge around an LLR time-out
    for (int offset = -1; offset <= 3; offset++) begin
      setup_copy(2, 16);
      arm_fault(FAULT_MUTE, 0, 0, 0);
      cut = burst(2, 12, 1240 + offset);
      send_one(cut);
      wait_symbol(cut, 0, 11, 50000);
      deadline = wait_deadline;
      while (core_cycle < deadline + offset)
        @(posedge core_clk);
      #(random_real(0.5, core_period_ns - 0.5));
      core_reset_pulse(RESET_MINIMUM_NS);
      check_counters($sformatf("core reset %0d edges after the LLR time-out is due", offset));
    end

    // a core reset in each edge of one forward step
    for (int offset = 0; offset < 12; offset++) begin
      setup_copy(2, 16);
      cut = burst(2, 12, 1250 + offset);
      send_one(cut);
      wait_fed(20000);
      wait_core(40 + offset);
      #(random_real(0.5, core_period_ns - 0.5));
      core_reset_pulse(RESET_MINIMUM_NS);
      check_counters($sformatf("core reset %0d edges into a forward pass", offset));
    end
    setup_copy(2, 16);
    again = repeated_burst(2, 40, 1234, 0);
    send_one(again);
    wait_idle(50000);
    expect_taken(again, 4, "reference burst after resets in a forward pass");
    check_counters("after resets in a forward pass");
  endtask

  // REGISTER ACCESSES CUT BY RESETS
  // kind 0: cfg reset, 1: core reset, 2: both, 3: cfg reset with the request held through it
  task automatic cut_access(input int kind, input bit write, input bit core_edges, input int offset);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] after;
    logic [15:0] later;
    bit acknowledged;
    bit before_e1;
    bit during_reset;
    string what;
    old_value = 16'(random_next());
    new_value = ~old_value;
    if (kind == 0)
      what = "cfg reset";
    else if (kind == 1)
      what = "core reset";
    else if (kind == 2)
      what = "both resets";
    else
      what = "cfg reset, request held";
    what = $sformatf("%s of TAU_PRIOR cut by %s at %0d edges of %s", write ? "write" : "read", what, offset, core_edges ? "core_clk" : "cfg_clk");
    register_write(ADDRESS_TAU_PRIOR, old_value);
    if (!shadow_known[ADDRESS_RHO_PRIOR] || shadow[ADDRESS_RHO_PRIOR] == 16'h0000)
      register_write(ADDRESS_RHO_PRIOR, 16'(random_next()));
    before_e1 = 0;
    master_holds = kind == 3;
    side_done = 1'b0;
    fork
      begin
        wait (reg_req === 1'b1);
        if (core_edges) begin
          repeat (offset) @(posedge core_clk);
          #(random_real(0.2, core_period_ns - 0.2));
        end else begin
          repeat (offset) @(posedge cfg_clk);
          #(random_real(0.2, CFG_PERIOD_NS - 0.2));
        end
        before_e1 = cfg_cycle - request_cfg_edge < 2;
        if (kind == 1) begin
          core_reset_pulse(RESET_MINIMUM_NS);
        end else if (kind == 2) begin
          both_resets_pulse(RESET_MINIMUM_NS);
        end else begin
          cfg_reset_pulse(RESET_MINIMUM_NS);
        end
        side_done = 1'b1;
      end
    join_none
    register_access(write, ADDRESS_TAU_PRIOR, new_value, value, acknowledged);
    wait (side_done);
    master_holds = 0;
    during_reset = acknowledged && acknowledge_time < core_release_time;

    // the next access starts in the first cfg_clk cycle after the reset
    register_read(ADDRESS_TAU_PRIOR, after);
    case (kind)
      0: begin
        if (write && acknowledged && after !== new_value)
          report_error($sformatf("%s: acknowledged, yet the register holds %04h", what, after));
        else if (write && before_e1 && after !== old_value)
          report_error($sformatf("%s: cut before e1, yet the register holds %04h, not %04h", what, after, old_value));
        else if (write && after !== old_value && after !== new_value)
          report_error($sformatf("%s: partly performed, %04h is neither %04h nor %04h", what, after, old_value, new_value));
        else if (!write && after !== old_value)
          report_error($sformatf("%s: the register changed to %04h", what, after));
        if (!write && acknowledged && value !== old_value)
          report_error($sformatf("%s: acknowledged read returned %04h, not %04h", what, value, old_value));
      end
      3: begin
        if (!acknowledged)
          report_error($sformatf("%s: the held request was not taken after the reset", what));
        if (write && after !== new_value)
          report_error($sformatf("%s: the register holds %04h, not %04h", what, after, new_value));
        if (!write && (after !== old_value || value !== old_value))
          report_error($sformatf("%s: read %04h, register %04h, expected %04h", what, value, after, old_value));
      end
      1: begin
        if (!acknowledged) begin
          report_error($sformatf("%s: the held request was never acknowledged", what));
        end else if (during_reset) begin
          if (after !== 16'h0000)
            report_error($sformatf("%s: acknowledged during the reset, yet the register holds %04h after it", what, after));
          if (!write && value !== old_value)
            report_error($sformatf("%s: acknowledged during the reset with %04h, not the value before it, %04h", what, value, old_value));
        end else begin
          if (write && after !== new_value)
            report_error($sformatf("%s: performed after the reset, yet the register holds %04h, not %04h", what, after, new_value));
          if (!write && (value !== 16'h0000 || after !== 16'h0000))
            report_error($sformatf("%s: read after the reset returned %04h, register %04h, expected the reset value", what, value, after));
        end
      end
      default: begin
        if (after !== 16'h0000)
          report_error($sformatf("%s: the register holds %04h after both resets", what, after));
        if (!write && acknowledged && value !== old_value)
          report_error($sformatf("%s: acknowledged read returned %04h, not %04h", what, value, old_value));
      end
    endcase
    shadow[ADDRESS_TAU_PRIOR] = after;
    shadow_known[ADDRESS_TAU_PRIOR] = 1;
    read_known(ADDRESS_RHO_PRIOR, {what, ", neighbouring register"});

    // nothing of the cut access is performed later
    repeat (12) @(posedge cfg_clk);
    register_read(ADDRESS_TAU_PRIOR, later);
    if (later !== after)
      report_error($sformatf("%s: the register changed from %04h to %04h after the access", what, after, later));
  endtask

  task automatic run_reset_cut();
    for (int kind = 0; kind < 4; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int offset = 0; offset < 14; offset++)
          cut_access(kind, write[0], 0, offset);
        if (kind != 3)
          for (int offset = 0; offset < 33; offset++)
            cut_access(kind, write[0], 1, offset);
      end
    end
  endtask

  // SOFT RESET
  task automatic run_soft_reset();
    int tags[$];
    int reference;
    int cut;
    int passing;
    int resumed;
    int taken;
    int loading;
    int forward;
    int waiting;
    int loaded;
    feed_gap_percent = 10;
    feed_out_ready_percent = 90;
    setup_copy(4, 16);
    reference = recorded_burst(4, 40, 555, 0);
    tags = {reference};
    send_traffic(tags, 200, 4, 4);
    wait_idle(50000);
    expect_taken(reference, 4, "reference burst");

    // cut in the output pass of iteration 1, with sym_out stalled so that valid must fall by itself
    cut = burst(4, 40, 556);
    tags = {cut};
    send_traffic(tags, 1500, 4, 4);
    wait_symbol(cut, 1, 10, 50000);
    symbol_hold = 1;
    wait_core(24);
    register_write(ADDRESS_CONTROL, 16'h0003);
    wait_core(4);
    symbol_hold = 0;
    close_cut_reply();

    // a whole burst of the carrier passes during the soft reset, the release comes in the middle of the next
    passing = burst(4, 12, 557);
    resumed = burst(4, 120, 558);
    taken = repeated_burst(4, 40, 555, 0);
    send_one(passing);
    tags = {resumed, taken};
    send_traffic(tags, 300, 4, 4);
    wait_tag_words(resumed, 20, 50000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    if (tag_sent[resumed] >= 120)
      report_error("bench: the soft reset ended after the burst it should cut");
    wait_idle(50000);
    expect_not_taken(passing, "burst during the soft reset");
    expect_not_taken(resumed, "burst under way when the soft reset ended");
    expect_taken(taken, 4, "next whole burst");
    read_known(ADDRESS_CARRIER, "kept through a soft reset");
    read_known(ADDRESS_LLR_TIMEOUT, "kept through a soft reset");
    check_counters("soft reset in an output pass");

    // cut during a load, then during the forward pass of iteration 0, with no wait open
    loading = burst(4, 300, 559);
    taken = burst(4, 20, 560);
    tags = {loading, taken};
    send_traffic(tags, 200, 4, 4);
    wait_tag_words(loading, 100, 50000);
    register_write(ADDRESS_CONTROL, 16'h0003);
    register_write(ADDRESS_CONTROL, 16'h0001);
    wait_idle(50000);
    expect_not_taken(loading, "burst loading at the soft reset");
    expect_taken(taken, 4, "burst after it");
    forward = burst(4, 64, 561);
    send_one(forward);
    wait_tag_words(forward, 64, 50000);
    wait_core(100);
    if (burst_pass[tag_burst[forward]] != 0 || burst_index[tag_burst[forward]] != 0)
      report_error("bench: the burst had started its output before the soft reset");
    register_write(ADDRESS_CONTROL, 16'h0003);
    register_write(ADDRESS_CONTROL, 16'h0001);
    send_one(burst(4, 1, 562));
    taken = repeated_burst(4, 40, 555, 0);
    send_one(taken);
    wait_idle(50000);
    expect_taken(taken, 4, "reference burst after two soft resets");
    check_counters("soft reset in a load and in a forward pass");

    // both buffers taken, one burst stuck in its wait; recovery with the decoder flushing its reply
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0000);
    arm_fault(FAULT_MUTE, 0, 0, 0);
    waiting = burst(4, 40, 563);
    loaded = burst(4, 20, 564);
    send_one(waiting);
    wait_symbol(waiting, 0, 39, 50000);
    send_one(loaded);
    wait_fed(20000);
    wait_core(100);
    register_write(ADDRESS_CONTROL, 16'h0003);
    late_words.delete();
    register_write(ADDRESS_OWED, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0010);
    send_one(burst(4, 1, 565));
    taken = repeated_burst(4, 40, 555, 0);
    send_one(taken);
    wait_idle(50000);
    expect_taken(taken, 4, "reference burst after a stuck wait");
    check_counters("soft reset with both buffers taken");

    // a core reset alone with the feed offered all through it
    tags.delete();
    send_traffic(tags, 600, 8, 8);
    wait_core(40);
    if (!feed_presenting)
      wait_core(4);
    core_reset_pulse(RESET_MINIMUM_NS);
    wait_idle(50000);
    check_counters("after a core reset alone");
  endtask

  // DECODER FAULTS
  task automatic run_decoder();
    int tags[$];
    int reference;
    int faulty;
    int waiting;
    int loaded;
    int refused;
    int taken;
    feed_gap_percent = 10;
    setup_copy(6, 16);
    reference = recorded_burst(6, 40, 777, 0);
    send_with_others(reference, 6, 200);
    wait_idle(50000);
    expect_taken(reference, 4, "reference burst");

    // N-1 pairs: count error, the burst ends after iteration 0
    arm_fault(FAULT_DROP, 0, 7, 0);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 1, "reply of N-1 pairs");
    check_counters("reply of N-1 pairs");

    // N+1 pairs in iteration 1; iteration 1 itself shows the previous reply left nothing behind
    arm_fault(FAULT_EXTRA, 1, 20, 0);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 2, "reply of N+1 pairs");
    check_counters("reply of N+1 pairs");

    // a reply marked last at pair 9 while the output pass runs on: the pass completes first
    arm_fault(FAULT_SHORT, 2, 9, 0);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 3, "reply cut short");
    check_counters("reply cut short");

    // an extra pair marked last after the reply: discarded, OWED stays 0
    arm_fault(FAULT_EXTRA_AFTER, 0, 0, 1);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 4, "extra pair after the reply");
    check_counters("extra pair after the reply");

    // the whole reply of iteration 1 ends halfway through its output pass, and iteration 2 still
    // waits for the pass to end
    arm_fault(FAULT_EARLY, 1, 0, 0);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_symbol(faulty, 1, 39, 50000);
    if (wait_open)
      report_error("bench: the early reply was still open at the end of its output pass");
    wait_idle(50000);
    expect_taken(faulty, 4, "reply ended before its output pass");
    check_counters("reply ended before its output pass");

    // stale pairs between bursts and between the waits of one burst
    inject_pairs(3, 1);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_symbol(faulty, 0, 39, 50000);
    while (wait_open)
      @(posedge core_clk);
    wait_core(50);
    inject_pairs(2, 0);
    wait_idle(50000);
    expect_taken(faulty, 4, "burst with stale pairs around it");
    check_counters("stale pairs");

    // the final pair at the last edge the time-out allows, then three edges later
    arm_fault(FAULT_LATE_LAST, 0, 0, 16 * 16);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 4, "final pair at the time-out edge");
    arm_fault(FAULT_LATE_LAST, 1, 0, 16 * 16 + 3);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 2, "final pair after the time-out");
    check_counters("final pair around the time-out");

    // a reply never sent: time-out, then the decoder finishes the owed reply
    arm_fault(FAULT_MUTE, 1, 0, 0);
    faulty = repeated_burst(6, 40, 777, 0);
    send_with_others(faulty, 6, 200);
    wait_idle(50000);
    expect_taken(faulty, 2, "reply never sent");
    check_counters("time-out");
    release_late_pairs();
    wait_idle(5000);
    check_counters("owed reply finished late");

    // no time-out: the copy waits for ever, both buffers fill, its next burst is dropped and the feed flows on
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0000);
    pacing = 0;
    arm_fault(FAULT_MUTE, 0, 0, 0);
    waiting = burst(6, 40, 778);
    loaded = burst(6, 24, 779);
    refused = burst(6, 10, 780);
    tags = {waiting, loaded, refused};
    send_traffic(tags, 2500, 6, 6);
    wait_fed(40000);
    check_counters_live(3'b111, "a wait with no time-out and both buffers taken");
    register_write(ADDRESS_CONTROL, 16'h0003);
    late_words.delete();
    register_write(ADDRESS_OWED, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0010);
    pacing = 1;
    send_one(burst(6, 1, 781));
    taken = repeated_burst(6, 40, 777, 0);
    send_with_others(taken, 6, 200);
    wait_idle(50000);
    expect_not_taken(refused, "burst with no free buffer");
    expect_taken(taken, 4, "reference burst after recovery");
    check_counters("after recovery");
  endtask


  // CAPTURE CHANGES
  task automatic run_capture();
    int tags[$];
    int under_way;
    int whole;
    int old_carrier;
    int abandoned;
    int iterating;
    int behind;
    int kept;
    feed_gap_percent = 10;
    register_write(ADDRESS_LLR_TIMEOUT, 16'h0010);
    register_write(ADDRESS_CARRIER, 16'h0005);

    // capture enabled in the middle of a burst
    under_way = burst(5, 150, 201);
    whole = burst(5, 33, 202);
    tags = {under_way, whole};
    send_traffic(tags, 300, 5, 3);
    wait_tag_words(under_way, 40, 50000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    if (tag_sent[under_way] >= 150)
      report_error("bench: capture was enabled after the burst it should cut");
    wait_idle(50000);
    expect_not_taken(under_way, "burst under way when capture was enabled");
    expect_taken(whole, 4, "next whole burst after capture was enabled");

    // CARRIER written in the middle of a burst of the new carrier
    under_way = burst(3, 150, 203);
    whole = burst(3, 17, 204);
    tags = {under_way, whole};
    send_traffic(tags, 300, 5, 3);
    wait_tag_words(under_way, 40, 50000);
    register_write(ADDRESS_CARRIER, 16'h0003);
    if (tag_sent[under_way] >= 150)
      report_error("bench: CARRIER was written after the burst it should cut");
    old_carrier = burst(5, 9, 205);
    tags = {old_carrier};
    tags.push_back(burst(3, 21, 206));
    send_traffic(tags, 100, 5, 3);
    wait_idle(50000);
    expect_not_taken(under_way, "burst under way when CARRIER was written");
    expect_taken(whole, 4, "next whole burst of the new carrier");
    expect_not_taken(old_carrier, "burst of the old carrier");
    expect_taken(tags[1], 4, "second burst of the new carrier");

    // the same carrier written again: the copy still skips to the next boundary
    under_way = burst(3, 150, 207);
    whole = burst(3, 9, 208);
    tags = {under_way, whole};
    send_traffic(tags, 300, 5, 3);
    wait_tag_words(under_way, 40, 50000);
    register_write(ADDRESS_CARRIER, 16'h0003);
    wait_idle(50000);
    expect_not_taken(under_way, "burst under way when CARRIER was rewritten");
    expect_taken(whole, 4, "next whole burst after CARRIER was rewritten");

    // CONTROL written with CAPTURE staying 1: no skip
    kept = burst(3, 150, 209);
    tags = {kept};
    send_traffic(tags, 300, 5, 3);
    wait_tag_words(kept, 40, 50000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    wait_idle(50000);
    expect_taken(kept, 4, "burst under way when CONTROL was rewritten");

    // capture enabled on an idle feed skips the next whole burst
    register_write(ADDRESS_CONTROL, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    under_way = burst(3, 11, 210);
    whole = burst(3, 13, 211);
    tags = {under_way, whole};
    send_traffic(tags, 100, 5, 3);
    wait_idle(50000);
    expect_not_taken(under_way, "first burst after capture was enabled on an idle feed");
    expect_taken(whole, 4, "second burst after capture was enabled on an idle feed");

    // CARRIER written during a load of the copy's carrier: the load is abandoned and its buffer freed
    pacing = 0;
    abandoned = burst(3, 200, 212);
    tags = {abandoned};
    send_traffic(tags, 300, 6, 3);
    wait_tag_words(abandoned, 60, 50000);
    register_write(ADDRESS_CARRIER, 16'h0006);
    iterating = burst(6, 64, 213);
    behind = burst(6, 10, 214);
    tags = {burst(6, 1, 215), iterating, behind};
    send_traffic(tags, 0, 0, 0);
    wait_idle(80000);
    expect_not_taken(abandoned, "burst loading when CARRIER was written");
    expect_taken(iterating, 4, "burst after the abandoned load");
    expect_taken(behind, 4, "burst loaded behind it");

    // CAPTURE cleared during a load: abandoned the same way
    abandoned = burst(6, 200, 216);
    tags = {abandoned};
    send_traffic(tags, 300, 6, 3);
    wait_tag_words(abandoned, 60, 50000);
    register_write(ADDRESS_CONTROL, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    if (tag_sent[abandoned] >= 200)
      report_error("bench: capture was enabled again after the abandoned burst ended");
    iterating = burst(6, 64, 217);
    behind = burst(6, 10, 218);
    tags = {iterating, behind};
    send_traffic(tags, 0, 0, 0);
    wait_idle(80000);
    pacing = 1;
    expect_not_taken(abandoned, "burst loading when CAPTURE was cleared");
    expect_taken(iterating, 4, "burst after the abandoned load");
    expect_taken(behind, 4, "burst loaded behind it");
    check_counters("capture changes");
  endtask

  // OWED REPLIES
  // Sends a repeat of the reference burst and, once its symbol 0 has opened the wait, lets the
  // decoder finish the replies it owes ahead of the new one.
  task automatic owed_then_burst(input string what);
    int taken;
    decoder_hold = 1;
    taken = repeated_burst(1, 40, 999, 0);
    send_with_others(taken, 1, 200);
    wait_symbol(taken, 0, 0, 50000);
    release_late_pairs();
    decoder_hold = 0;
    wait_idle(50000);
    expect_taken(taken, 4, what);
    check_counters(what);
  endtask

  task automatic run_owed();
    int reference;
    int faulty;
    int cut;
    feed_gap_percent = 10;
    setup_copy(1, 16);
    reference = recorded_burst(1, 40, 999, 0);
    send_with_others(reference, 1, 200);
    wait_idle(50000);
    expect_taken(reference, 4, "reference burst");

    // one reply owed after a time-out, finished during the next burst's wait
    arm_fault(FAULT_MUTE, 0, 0, 0);
    faulty = repeated_burst(1, 40, 999, 0);
    send_with_others(faulty, 1, 200);
    wait_idle(50000);
    expect_taken(faulty, 1, "burst timed out");
    check_counters("one reply owed");
    owed_then_burst("burst after one late reply");

    // two replies owed
    arm_fault(FAULT_MUTE, 0, 0, 0);
    faulty = repeated_burst(1, 40, 999, 0);
    send_with_others(faulty, 1, 200);
    wait_idle(50000);
    arm_fault(FAULT_MUTE, 0, 0, 0);
    faulty = repeated_burst(1, 40, 999, 0);
    send_with_others(faulty, 1, 200);
    wait_idle(50000);
    expect_taken(faulty, 1, "second burst timed out");
    check_counters("two replies owed");
    owed_then_burst("burst after two late replies");

    // a reply cut by a soft reset, closed late during the next burst's wait
    cut = repeated_burst(1, 40, 999, 0);
    send_with_others(cut, 1, 600);
    wait_symbol(cut, 1, 10, 50000);
    symbol_hold = 1;
    wait_core(24);
    register_write(ADDRESS_CONTROL, 16'h0003);
    wait_core(4);
    symbol_hold = 0;
    reply_open = 0;
    late_words.push_back(13'h1000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    wait_fed(20000);
    send_one(burst(1, 1, 1000));
    wait_fed(5000);
    check_counters("reply cut by a soft reset");
    owed_then_burst("burst after a reply closed late");

    // OWED saturates at 15
    register_write(ADDRESS_OWED, 16'h000F);
    arm_fault(FAULT_MUTE, 0, 0, 0);
    faulty = repeated_burst(1, 40, 999, 0);
    send_with_others(faulty, 1, 200);
    wait_idle(50000);
    check_counters("time-out with OWED at 15");
    register_write(ADDRESS_CONTROL, 16'h0003);
    late_words.delete();
    register_write(ADDRESS_OWED, 16'h0000);
    register_write(ADDRESS_CONTROL, 16'h0001);
    send_one(burst(1, 1, 1001));
    wait_fed(5000);
    inject_pairs(2, 1);
    wait_idle(5000);
    check_counters("pairs marked last with nothing owed");
    owed_then_burst("burst after OWED was cleared");
  endtask

  // TIMED ACCESSES
  localparam int RELEASE_SYMBOL = 0;
  localparam int RELEASE_PAIR = 1;
  localparam int RELEASE_WORD = 2;

  bit timed_done;
  bit timed_acknowledged;
  logic [15:0] timed_value;
  realtime timed_start;

  // Returns half a nanosecond after the core edge, once the bench has handled that edge
  task automatic reach_core_edge(input longint target);
    while (core_cycle < target) begin
      @(posedge core_clk);
      #0.5;
    end
  endtask

  function automatic longint released_edge(int kind);
    if (kind == RELEASE_SYMBOL)
      return symbol_edge;
    if (kind == RELEASE_PAIR)
      return pair_edge;
    return word_edge;
  endfunction

  // The access is posted just after cfg_clk edge c0, so reg_req rises after c0+1, e0 is c0+2 and
  // e1 is c0+3. The held symbol, pair or word is let go so that it passes at core edge
  // third - lag - lead, where third is the third core edge after e1. The third edge and the
  // event edge are returned as measured, the event edge with lead added.
  task automatic timed_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                              input int kind, input int lag, input int lead,
                              output logic [15:0] value, output longint third, output longint event_edge);
    longint release_edge;
    longint previous;
    int waited;
    @(posedge core_clk);
    #0.5;
    timed_start = cfg_edge_moment;
    do begin
      timed_start = timed_start + CFG_PERIOD_NS;
      release_edge = core_edge_after(timed_start + 3.0 * CFG_PERIOD_NS) + 2 - lag - lead;
    end while (timed_start < $realtime + 1.0 || release_edge < core_cycle + 2);
    timed_done = 0;
    fork
      begin
        while (cfg_edge_moment < timed_start - 0.001) begin
          @(posedge cfg_clk);
          #0.5;
        end
        register_access(write, address, data, timed_value, timed_acknowledged);
        timed_done = 1;
      end
    join_none

    // let the held item go
    reach_core_edge(release_edge - 1);
    previous = released_edge(kind);
    if (kind == RELEASE_SYMBOL)
      symbol_hold = 0;
    else if (kind == RELEASE_PAIR)
      decoder_hold = 0;
    else
      feed_hold = 0;
    waited = 0;
    do begin
      reach_core_edge(core_cycle + 1);
      waited++;
    end while (released_edge(kind) == previous && waited < 200);
    if (kind == RELEASE_PAIR)
      decoder_hold = 1;
    if (kind == RELEASE_WORD)
      feed_hold = 1;
    if (released_edge(kind) == previous)
      report_error("bench: the held item did not pass when let go");
    event_edge = released_edge(kind) + lead;

    wait (timed_done);
    if (!timed_acknowledged)
      report_error($sformatf("timed access of address %02h was not acknowledged", address));
    value = timed_value;
    third = request_e1_core + 2;
  endtask

  // RACE HELPERS
  function automatic void push_words(int tag, int first, int last);
    for (int index = first; index <= last; index++) begin
      feed_words.push_back(burst_word(tag, index));
      feed_tags.push_back(tag);
    end
  endfunction

  // Sinks, decoder and registers to a known state, the copy on the carrier and past a boundary
  task automatic resync_copy(input int carrier, input int timeout);
    symbol_hold = 0;
    hold_symbols_after = -1;
    feed_hold = 0;
    wait_fed(20000);
    decoder_hold = 1;
    wait_core(3);
    pair_words.delete();
    pair_due.delete();
    late_words.delete();
    pair_last_due = core_cycle;
    reply_open = 0;
    fault_armed = 0;
    register_write(ADDRESS_CONTROL, 16'h0003);
    register_write(ADDRESS_OWED, 16'h0000);
    clear_counters();
    register_write(ADDRESS_LLR_TIMEOUT, 16'(timeout));
    if (model_carrier != carrier)
      register_write(ADDRESS_CARRIER, 16'(carrier));
    register_write(ADDRESS_CONTROL, 16'h0001);
    observing = 0;
    decoder_hold = 0;
    send_one(burst(carrier, 1, random_next()));
    wait_fed(2000);
  endtask

  // Until the sink holds a symbol back
  task automatic wait_held_symbol(input int limit);
    int waited;
    waited = 0;
    while (!(symbol_hold && sym_out_valid === 1'b1)) begin
      reach_core_edge(core_cycle + 1);
      waited++;
      if (waited > limit)
        fail_now($sformatf("bench: no symbol held back after %0d edges", limit));
    end
  endtask

  // The sink stops before the tag's last symbol of iteration 3
  function automatic void hold_before_end(int tag);
    int id;
    int remaining;
    id = tag_burst[tag];
    remaining = (4 - burst_pass[id]) * burst_length[id] - burst_index[id];
    hold_symbols_after = symbol_transfers + remaining - 1;
  endfunction

  // The copy dropped a burst with DROP_BUSY that the model took, or took one that it dropped.
  function automatic void model_take_back(int tag);
    int id;
    id = tag_burst[tag];
    for (int position = 0; position < expected_queue.size(); position++)
      if (expected_queue[position] == id) begin
        expected_queue.delete(position);
        break;
      end
    burst_state[id] = DROPPED;
    model_drop_count = saturate_count(model_drop_count + 1);
    model_status[STATUS_DROP_BUSY] = 1'b1;
  endfunction

  function automatic void model_accept(int tag);
    int id;
    id = open_burst(tag);
    if (id < 0)
      return;
    burst_state[id] = LOADED;
    burst_length[id] = tag_length[tag];
    burst_last_word[id] = core_cycle;
    model_drop_count = model_drop_count - 1;
    model_status[STATUS_DROP_BUSY] = 1'b0;
  endfunction

  // LLR_TIMEOUT WRITTEN DURING A WAIT
  // The decoder holds the pair marked last of iteration 0 until edge t + last_pair.
  task automatic timeout_write_case(input int before_value, input int after_value, input int write_after,
                                    input int last_pair);
    int tag;
    longint t;
    longint deadline;
    logic [15:0] value;
    bit times_out;
    string what;
    string limit;
    times_out = before_value != 0 && 16 * before_value < last_pair;
    register_write(ADDRESS_LLR_TIMEOUT, 16'(before_value));
    arm_fault(FAULT_LATE_LAST, 0, 0, last_pair);
    tag = burst(3, 4, random_next());
    send_one(tag);
    wait_symbol(tag, 0, 3, 50000);
    t = burst_pass_last[tag_burst[tag]][0];
    deadline = t + 16 * before_value;
    if (before_value == 0)
      limit = "T = 0, no time-out";
    else
      limit = $sformatf("deadline t + 16T = %0d", deadline);
    what = $sformatf("LLR_TIMEOUT %04h at the last symbol of iteration 0 (edge t = %0d), written to %04h at t + %0d, pair marked last at t + %0d",
                     before_value, t, after_value, write_after, last_pair);
    note(what);
    reach_core_edge(t + write_after);
    register_write(ADDRESS_LLR_TIMEOUT, 16'(after_value));
    if (times_out) begin
      reach_core_edge(deadline + 3);
      register_read(ADDRESS_STATUS, value);
      if (value[STATUS_LLR_TIMEOUT] !== 1'b1 || value[10] !== 1'b0) begin
        report_error($sformatf("LLR wait, T is LLR_TIMEOUT at edge t: %s. STATUS reads %04h at core edge %0d, so the wait has not timed out by t + 16T + 2 = %0d",
                               what, value, request_e1_core + 2, deadline + 2));
        resync_copy(3, 16'h0100);
        return;
      end
    end else begin
      wait_core(16);
      register_read(ADDRESS_STATUS, value);
      if (value[STATUS_LLR_TIMEOUT] !== 1'b0 || value[10] !== 1'b1) begin
        report_error($sformatf("LLR wait, T is LLR_TIMEOUT at edge t: %s. STATUS reads %04h at core edge %0d, so the wait has ended, where it must stay open until its pair marked last (%s)",
                               what, value, request_e1_core + 2, limit));
        resync_copy(3, 16'h0100);
        return;
      end
    end
    wait_idle(50000);
    expect_taken(tag, times_out ? 1 : 4, what);
    check_counters(what);
    clear_counters();
  endtask

  task automatic run_llr_timeout_write();
    setup_copy(3, 16'h0100);
    timeout_write_case(16'h0100, 16'h0001, 80, 2000);
    timeout_write_case(16'h0000, 16'h0001, 80, 2000);
    timeout_write_case(16'h0040, 16'h0000, 80, 1064);
    timeout_write_case(16'h0010, 16'h1000, 20, 286);
    check_counters("after the four LLR_TIMEOUT writes");
  endtask

  // BUFFER FREED AT A BURST'S END
  localparam int END_NORMAL = 0;
  localparam int END_COUNT = 1;
  localparam int END_TIMEOUT = 2;
  localparam int END_TIMEOUT_VALUE = 2;

  // Burst A iterates and B is loaded. A ends at edge q, or times out with t + 16T = q, and the
  // first word of C of the same carrier passes at q + offset.
  task automatic end_buffer_trial(input int variant, input int offset);
    int first;
    int second;
    int third;
    longint q;
    longint arrival;
    longint last_action;
    int measured;
    bit must_drop;
    bit must_take;
    bit copy_dropped;
    bit model_dropped;
    logic [15:0] drops;
    logic [15:0] status;
    string ending;
    string freed;
    string what;
    first = burst(5, 2, random_next());
    second = burst(5, 2, random_next());
    if (variant == END_NORMAL) begin
      hold_symbols_after = symbol_transfers + 7;
    end else if (variant == END_COUNT) begin
      arm_fault(FAULT_SHORT, 0, 0, 0);
      decoder_hold = 1;
    end else begin
      arm_fault(FAULT_MUTE, 0, 0, 0);
    end
    send_one(first);
    send_one(second);
    wait_fed(5000);

    // where A ends
    if (variant == END_NORMAL) begin
      wait_held_symbol(20000);
      q = core_cycle + 6;
    end else begin
      wait_symbol(first, 0, 1, 20000);
      reach_core_edge(core_cycle + 1);
      if (variant == END_COUNT)
        q = core_cycle + 6;
      else
        q = burst_pass_last[tag_burst[first]][0] + 16 * END_TIMEOUT_VALUE;
    end
    if (burst_state[tag_burst[second]] != LOADED)
      report_error("bench: burst B is not loaded before A ends");

    // C's words wait for their edge
    third = burst(5, 2, random_next());
    feed_hold = 1;
    send_one(third);
    last_action = q + (offset > 4 ? offset : 4);
    for (longint target = core_cycle; target <= last_action; target++) begin
      reach_core_edge(target);
      if (target == q - 1 && variant == END_NORMAL)
        symbol_hold = 0;
      if (target == q - 1 && variant == END_COUNT)
        decoder_hold = 0;
      if (target == q && variant == END_COUNT && pair_edge != q)
        report_error("bench: the short reply's pair did not pass at its edge");
      if (target == q + offset - 1)
        feed_hold = 0;
      if (target == q + 4 && variant == END_TIMEOUT)
        release_late_pairs();
    end
    wait_fed(5000);
    if (variant == END_NORMAL)
      q = burst_pass_last[tag_burst[first]][3];
    arrival = tag_first_edge[third];
    measured = int'(arrival - q);

    if (variant == END_NORMAL) begin
      ending = "A's last symbol of iteration 3 passed";
      freed = "A's buffer is free from the edge after its end";
      must_drop = measured < 0;
      must_take = measured >= 1;
    end else if (variant == END_COUNT) begin
      ending = "the pair marked last of A's one-pair reply (count error) passed";
      freed = "A's buffer is free from the edge after its end";
      must_drop = measured < 0;
      must_take = measured >= 1;
    end else begin
      ending = "A's wait reached t + 16T with no pair marked last";
      freed = "the time-out has ended A by t + 16T + 2 and freed its buffer";
      must_drop = measured <= 0;
      must_take = measured >= 3;
    end
    what = $sformatf("%s at core edge %0d, burst C's first word %s it (edge %0d), with B loaded",
                     ending, q, lag_words(measured), arrival);

    // the copy's verdict on C
    register_read(ADDRESS_DROP_COUNT, drops);
    register_read(ADDRESS_STATUS, status);
    copy_dropped = drops != 16'h0000;
    model_dropped = tag_burst[third] < 0 || burst_state[tag_burst[third]] == DROPPED;
    if (drops > 16'h0001 || status[STATUS_DROP_BUSY] !== copy_dropped || status[STATUS_DROP_LENGTH] !== 1'b0)
      report_error($sformatf("Lengths and drops: %s. DROP_COUNT reads %04h with STATUS %04h, where C alone can be dropped, for want of a buffer",
                             what, drops, status));
    if (must_take && copy_dropped)
      report_error($sformatf("Buffers and order, a buffer is freed when its burst ends: %s. C was dropped with DROP_BUSY, where %s",
                             what, freed));
    if (must_drop && !copy_dropped)
      report_error($sformatf("Lengths and drops, no buffer free at the first word: %s. C was taken while A and B held both buffers",
                             what));
    if (copy_dropped && !model_dropped)
      model_take_back(third);
    else if (!copy_dropped && model_dropped)
      model_accept(third);

    wait_idle(60000);
    expect_taken(first, variant == END_NORMAL ? 4 : 1, {what, ", burst A"});
    expect_taken(second, 4, {what, ", burst B"});
    if (copy_dropped)
      expect_not_taken(third, {what, ", burst C"});
    else
      expect_taken(third, 4, {what, ", burst C"});
    check_counters(what);
    clear_counters();
  endtask

  task automatic run_burst_end_buffer();
    feed_gap_percent = 0;
    pacing = 0;
    setup_copy(5, END_TIMEOUT_VALUE);
    for (int variant = END_NORMAL; variant <= END_TIMEOUT; variant++)
      for (int offset = -3; offset <= 8; offset++)
        end_buffer_trial(variant, offset);
    check_counters("after the bursts around a burst's end");
  endtask

  // STATUS AROUND A BURST'S START AND END
  localparam int LAG_LOW = -3;
  localparam int LAG_HIGH = 7;

  int sweep_lags[$];
  longint sweep_events[$];
  logic [15:0] sweep_values[$];

  function automatic void sweep_clear();
    sweep_lags.delete();
    sweep_events.delete();
    sweep_values.delete();
  endfunction

  function automatic void sweep_add(longint third, longint event_edge, logic [15:0] value);
    sweep_lags.push_back(int'(third - event_edge));
    sweep_events.push_back(event_edge);
    sweep_values.push_back(value);
  endfunction

  // Each read returns the value before or after the event, the two change once, and the sweep
  // holds both. Returns the smallest lag that gave the value after.
  function automatic int judge_sweep(string what, string register_name, logic [15:0] old_value, logic [15:0] new_value);
    int switch_lag;
    int lowest;
    int highest;
    switch_lag = 1000;
    lowest = 0;
    highest = 0;
    foreach (sweep_lags[number]) begin
      if (sweep_lags[number] < sweep_lags[lowest])
        lowest = number;
      if (sweep_lags[number] > sweep_lags[highest])
        highest = number;
      if (sweep_values[number] !== old_value && sweep_values[number] !== new_value)
        report_error($sformatf("Other cases, a read while it changes returns the value before or after: %s at core edge %0d, %s taken by the core %s it reads %04h, neither %04h before nor %04h after",
                               what, sweep_events[number], register_name, lag_words(sweep_lags[number]), sweep_values[number], old_value, new_value));
      if (sweep_values[number] === new_value && sweep_lags[number] < switch_lag)
        switch_lag = sweep_lags[number];
    end
    foreach (sweep_lags[number])
      if (sweep_values[number] === old_value && sweep_lags[number] > switch_lag)
        report_error($sformatf("Other cases: %s at core edge %0d, %s taken by the core %s it reads %04h, the value before, where a read taken %s its own event had read %04h",
                               what, sweep_events[number], register_name, lag_words(sweep_lags[number]), sweep_values[number], lag_words(switch_lag), new_value));
    if (sweep_values[lowest] !== old_value || sweep_values[highest] !== new_value)
      report_error($sformatf("%s: the %s reads taken from %s to %s the event do not go from %04h to %04h",
                             what, register_name, lag_words(sweep_lags[lowest]), lag_words(sweep_lags[highest]), old_value, new_value));
    return switch_lag;
  endfunction

  task automatic run_status_events();
    int current;
    int behind;
    int status_switch;
    int count_switch;
    logic [7:0] address;
    logic [15:0] value;
    longint third;
    longint event_edge;
    string what;
    feed_gap_percent = 0;
    setup_copy(1, 16'h0100);
    clear_counters();

    // a load completing on an idle copy
    sweep_clear();
    for (int lag = LAG_LOW; lag <= LAG_HIGH; lag++) begin
      current = burst(1, 2, random_next());
      push_words(current, 0, 0);
      wait_fed(2000);
      feed_hold = 1;
      push_words(current, 1, 1);
      timed_access(0, ADDRESS_STATUS, 16'h0000, RELEASE_WORD, lag, 0, value, third, event_edge);
      feed_hold = 0;
      sweep_add(third, event_edge, value);
      wait_idle(20000);
      expect_taken(current, 4, "burst loaded on an idle copy");
      register_write(ADDRESS_STATUS, 16'h001F);
      register_write(ADDRESS_BURST_COUNT, 16'h0000);
    end
    what = "last word of a burst loaded while nothing iterates";
    void'(judge_sweep(what, "STATUS", 16'h0000, 16'h0100));

    // the last symbol of iteration 3 with one burst loaded, STATUS and then BURST_COUNT
    current = burst(1, 2, random_next());
    behind = burst(1, 2, random_next());
    hold_symbols_after = symbol_transfers + 7;
    send_one(current);
    send_one(behind);
    what = "last symbol of iteration 3 with one burst loaded";
    for (int round = 0; round < 2 * (LAG_HIGH - LAG_LOW + 1); round++) begin
      if (round == 0 || round == LAG_HIGH - LAG_LOW + 1)
        sweep_clear();
      address = round <= LAG_HIGH - LAG_LOW ? ADDRESS_STATUS : ADDRESS_BURST_COUNT;
      wait_fed(5000);
      wait_held_symbol(20000);
      if (burst_state[tag_burst[behind]] != LOADED || sym_out_data[23:20] !== 4'b1011)
        report_error("bench: the held symbol is not the last of iteration 3 with a burst loaded");
      timed_access(0, address, 16'h0000, RELEASE_SYMBOL, LAG_LOW + round % (LAG_HIGH - LAG_LOW + 1), 0,
                   value, third, event_edge);
      sweep_add(third, event_edge, value);
      current = behind;
      behind = burst(1, 2, random_next());
      hold_before_end(current);
      send_one(behind);
      register_write(ADDRESS_STATUS, 16'h001F);
      register_write(ADDRESS_BURST_COUNT, 16'h0000);
      if (round == LAG_HIGH - LAG_LOW)
        status_switch = judge_sweep(what, "STATUS", 16'h0300, 16'h0110);
    end
    count_switch = judge_sweep(what, "BURST_COUNT", 16'h0000, 16'h0001);
    if (status_switch != count_switch)
      report_error($sformatf("Iterations and symbols, a burst that ends after four iterations sets BURST_DONE and counts 1 in BURST_COUNT: %s, BURST_DONE reads 1 from %0d edges after the symbol, BURST_COUNT from %0d, so the two do not change at one edge",
                             what, status_switch, count_switch));
    hold_symbols_after = -1;
    symbol_hold = 0;
    wait_idle(50000);
    check_counters("after the bursts ending with one loaded");
    clear_counters();

    // a count error ending a burst with one loaded, STATUS and then BURST_COUNT
    current = burst(1, 2, random_next());
    behind = burst(1, 2, random_next());
    arm_fault(FAULT_SHORT, 0, 0, 0);
    decoder_hold = 1;
    send_one(current);
    send_one(behind);
    what = "pair marked last of a one-pair reply after the output pass, with one burst loaded";
    for (int round = 0; round < 2 * (LAG_HIGH - LAG_LOW + 1); round++) begin
      if (round == 0 || round == LAG_HIGH - LAG_LOW + 1)
        sweep_clear();
      address = round <= LAG_HIGH - LAG_LOW ? ADDRESS_STATUS : ADDRESS_BURST_COUNT;
      wait_fed(5000);
      wait_symbol(current, 0, 1, 20000);
      while (pair_words.size() == 0 || burst_state[tag_burst[behind]] != LOADED)
        reach_core_edge(core_cycle + 1);
      arm_fault(FAULT_SHORT, 0, 0, 0);
      timed_access(0, address, 16'h0000, RELEASE_PAIR, LAG_LOW + round % (LAG_HIGH - LAG_LOW + 1), 0,
                   value, third, event_edge);
      sweep_add(third, event_edge, value);
      current = behind;
      behind = burst(1, 2, random_next());
      send_one(behind);
      register_write(ADDRESS_STATUS, 16'h001F);
      register_write(ADDRESS_BURST_COUNT, 16'h0000);
      if (round == LAG_HIGH - LAG_LOW)
        status_switch = judge_sweep(what, "STATUS", 16'h0700, 16'h0101);
    end
    count_switch = judge_sweep(what, "BURST_COUNT", 16'h0000, 16'h0001);
    if (status_switch != count_switch)
      report_error($sformatf("Iterations and symbols, a burst ended by a count error counts 1 in BURST_COUNT: %s, LLR_COUNT reads 1 from %0d edges after the pair, BURST_COUNT from %0d, so the two do not change at one edge",
                             what, status_switch, count_switch));
    fault_armed = 0;
    decoder_hold = 0;
    wait_idle(50000);
    check_counters("after the count errors with one burst loaded");
  endtask

  // SOFT RESET AT A BURST'S END
  // Returns 1 when the burst ended first, 0 when the soft reset came first, -1 for neither.
  task automatic soft_reset_trial(input bit count_error, input int lag, output int outcome, output int measured);
    int tag;
    int base;
    longint third;
    longint event_edge;
    logic [15:0] ignored;
    logic [15:0] status;
    logic [15:0] bursts;
    logic [15:0] owed;
    logic [15:0] discards;
    bit ended_first;
    bit soft_first;
    string what;
    string ending;
    string abandoning;
    resync_copy(2, END_TIMEOUT_VALUE);
    observing = 1;
    tag = burst(2, 3, random_next());
    base = symbol_transfers;
    if (count_error) begin
      arm_fault(FAULT_SHORT, 0, 0, 0);
      decoder_hold = 1;
    end else begin
      arm_fault(FAULT_MUTE, 0, 0, 0);
      hold_symbols_after = base + 2;
    end
    send_one(tag);
    wait_fed(2000);
    if (count_error) begin
      while (symbol_transfers < base + 3)
        reach_core_edge(core_cycle + 1);
      if (pair_words.size() != 1)
        report_error("bench: the one-pair reply is not waiting");
    end else begin
      wait_held_symbol(20000);
    end
    timed_access(1, ADDRESS_CONTROL, 16'h0003, count_error ? RELEASE_PAIR : RELEASE_SYMBOL, lag,
                 count_error ? 0 : 16 * END_TIMEOUT_VALUE, ignored, third, event_edge);
    measured = int'(third - event_edge);
    wait_core(8);
    register_read(ADDRESS_STATUS, status);
    register_read(ADDRESS_BURST_COUNT, bursts);
    register_read(ADDRESS_OWED, owed);
    register_read(ADDRESS_DISCARD_COUNT, discards);
    status = status & 16'h071F;
    if (count_error) begin
      what = $sformatf("SOFT_RESET written so that the core takes it %s the pair marked last of a one-pair reply (core edge %0d)",
                       lag_words(measured), event_edge);
      ending = "LLR_COUNT set, BURST_COUNT 1, OWED 0, the pair in the wait";
      abandoning = "no error bit, BURST_COUNT 0, the pair discarded";
      ended_first = status == 16'h0001 && bursts == 16'h0001 && owed == 16'h0000 && discards == 16'h0000;
      soft_first = status == 16'h0000 && bursts == 16'h0000 && owed <= 16'h0001 && discards == 16'h0001;
    end else begin
      what = $sformatf("SOFT_RESET written so that the core takes it %s t + 16T (core edge %0d, T = %0d) of a wait with no reply",
                       lag_words(measured), event_edge, END_TIMEOUT_VALUE);
      ending = "LLR_TIMEOUT set, BURST_COUNT 1, OWED 1 from the time-out";
      abandoning = "no error bit, BURST_COUNT 0, OWED 1 from the cut wait";
      ended_first = status == 16'h0002 && bursts == 16'h0001 && owed == 16'h0001 && discards == 16'h0000;
      soft_first = status == 16'h0000 && bursts == 16'h0000 && owed == 16'h0001 && discards == 16'h0000;
    end
    note($sformatf("%s: STATUS %04h, BURST_COUNT %0d, OWED %0d, DISCARD_COUNT %0d", what, status, bursts, owed, discards));
    if (ended_first) begin
      outcome = 1;
    end else if (soft_first) begin
      outcome = 0;
    end else begin
      outcome = -1;
      report_error($sformatf("Soft reset at the edge a burst ends, each ended burst counts 1 in BURST_COUNT: %s. STATUS reads %04h, BURST_COUNT %0d, OWED %0d, DISCARD_COUNT %0d. Either the burst ends first (%s) or the soft reset abandons it (%s)",
                             what, status, bursts, owed, discards, ending, abandoning));
    end
  endtask

  // Where the core took an access, against the event
  function automatic string lag_words(int lag);
    if (lag == 0)
      return "at the same edge as";
    if (lag == 1)
      return "1 edge after";
    if (lag == -1)
      return "1 edge before";
    if (lag > 0)
      return $sformatf("%0d edges after", lag);
    return $sformatf("%0d edges before", -lag);
  endfunction

  // Outcome 0 is the write first and 1 the event first. Across the sweep the write must come
  // first while it is early and last while it is late, with no third outcome.
  function automatic void judge_order(string what, int lags[$], int outcomes[$], string write_first, string event_first);
    int lowest;
    int highest;
    lowest = 0;
    highest = 0;
    foreach (lags[number]) begin
      if (lags[number] < lags[lowest])
        lowest = number;
      if (lags[number] > lags[highest])
        highest = number;
    end
    if (outcomes[lowest] != 0 || outcomes[highest] != 1)
      report_error($sformatf("%s: the writes taken from %s to %s the event do not go from %s to %s",
                             what, lag_words(lags[lowest]), lag_words(lags[highest]), write_first, event_first));
    foreach (lags[number])
      foreach (lags[other])
        if (lags[number] < lags[other] && outcomes[number] == 1 && outcomes[other] == 0)
          report_error($sformatf("%s: with the write taken %s the event the outcome is %s, with the write taken %s it is %s",
                                 what, lag_words(lags[number]), event_first, lag_words(lags[other]), write_first));
  endfunction

  task automatic run_soft_reset_end();
    int outcome;
    int measured;
    int outcomes[$];
    int lags[$];
    string kind;
    feed_gap_percent = 0;
    pacing = 0;
    setup_copy(2, END_TIMEOUT_VALUE);
    for (int count_error = 0; count_error <= 1; count_error++) begin
      outcomes.delete();
      lags.delete();
      if (count_error)
        kind = "count error";
      else
        kind = "time-out";
      for (int lag = count_error ? -4 : -3; lag <= (count_error ? 6 : 7); lag++) begin
        soft_reset_trial(count_error[0], lag, outcome, measured);
        outcomes.push_back(outcome);
        lags.push_back(measured);
      end
      judge_order({"Soft reset at the edge a burst ends by ", kind}, lags, outcomes, "the soft reset first", "the burst ending first");
    end
    resync_copy(2, END_TIMEOUT_VALUE);
    check_counters("after the soft resets at a burst's end");
  endtask

  // CARRIER WRITE AGAINST A LAST WORD
  // Passes of the observed symbols, each as length:iteration
  function automatic string observed_passes();
    string passes;
    int length;
    passes = "";
    length = 0;
    foreach (observed_symbols[number]) begin
      if (observed_symbols[number][22])
        length = 0;
      length++;
      if (observed_symbols[number][23] && passes.len() > 0)
        passes = {passes, " "};
      if (observed_symbols[number][23])
        passes = {passes, $sformatf("%0d:%0d", length, observed_symbols[number][21:20])};
    end
    return passes;
  endfunction

  // Returns 1 when the last word came first, 0 when the write came first, -1 for neither.
  task automatic carrier_trial(input int lag, output int outcome, output int measured);
    int first;
    int second;
    int third_burst;
    int polls;
    longint third;
    longint event_edge;
    logic [15:0] ignored;
    logic [15:0] status;
    logic [15:0] drops;
    logic [15:0] bursts;
    string passes;
    string what;
    resync_copy(6, 16'h0100);
    observing = 1;
    observed_symbols.delete();
    first = burst(6, 2, random_next());
    second = burst(6, 3, random_next());
    third_burst = burst(6, 4, random_next());
    push_words(first, 0, 0);
    wait_fed(2000);
    feed_hold = 1;
    push_words(first, 1, 1);
    timed_access(1, ADDRESS_CARRIER, 16'h0006, RELEASE_WORD, lag, 0, ignored, third, event_edge);
    measured = int'(third - event_edge);
    wait_core(8);
    push_words(second, 0, 2);
    push_words(third_burst, 0, 3);
    feed_hold = 0;
    wait_fed(5000);

    // until nothing is loaded or iterating
    polls = 0;
    do begin
      wait_core(200);
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[10:8] != 3'b000 && polls < 100);
    register_read(ADDRESS_DROP_COUNT, drops);
    register_read(ADDRESS_BURST_COUNT, bursts);
    passes = observed_passes();
    if (passes.len() == 0)
      passes = "none";
    what = $sformatf("CARRIER written with its own value, the core taking the write %s the last word of loading burst A (core edge %0d), then bursts B and C",
                     lag_words(measured), event_edge);
    note($sformatf("%s: passes %s, DROP_COUNT %0d, BURST_COUNT %0d", what, passes, drops, bursts));
    if (passes == "2:0 2:1 2:2 2:3 4:0 4:1 4:2 4:3" && drops == 16'h0000 && bursts == 16'h0002) begin
      outcome = 1;
    end else if (passes == "3:0 3:1 3:2 3:3 4:0 4:1 4:2 4:3" && drops == 16'h0000 && bursts == 16'h0002) begin
      outcome = 0;
    end else begin
      outcome = -1;
      report_error($sformatf("Capture and Other cases, CARRIER written during a load: %s. The copy sent passes %s (symbols:iteration), DROP_COUNT %0d, BURST_COUNT %0d. The word first gives A then C (2:0 to 2:3, 4:0 to 4:3), the write first gives B then C (3:0 to 3:3, 4:0 to 4:3), each with no drop and two bursts counted",
                             what, passes, drops, bursts));
    end
  endtask

  task automatic run_carrier_last_word();
    int outcome;
    int measured;
    int outcomes[$];
    int lags[$];
    feed_gap_percent = 0;
    pacing = 0;
    setup_copy(6, 16'h0100);
    for (int lag = -5; lag <= 4; lag++) begin
      carrier_trial(lag, outcome, measured);
      outcomes.push_back(outcome);
      lags.push_back(measured);
    end
    judge_order("CARRIER written against a load's last word", lags, outcomes, "the write first", "the word first");
    resync_copy(6, 16'h0100);
    check_counters("after the CARRIER writes");
  endtask

  // RUN PROCESSES
  string run_names[14] = '{"workload", "carriers", "resets", "reset_cut", "registers", "soft_reset", "decoder", "capture", "owed",
                           "llr_timeout_write", "burst_end_buffer", "status_events", "soft_reset_end", "carrier_last_word"};
  // Each run is its own process, which keeps every compiled function small.
  bit run_started;
  bit run_finished;
  bit cases_done;
  int run_number;           // the run process to start, 0 for a run of cases alone

  initial begin
    run_started = 0;
    run_finished = 0;
    cases_done = 0;
    run_number = 0;
    wait (run_started);
    foreach (case_names[number]) begin
      if (number > 0)
        restart(RESET_MINIMUM_NS);
      run_case(case_names[number], 300000);
    end
    cases_done = 1;
    if (test_name == "stalls" || test_name == "phase_wrap" || test_name == "wide_prior")
      run_finished = 1;
    else if (run_number == 0)
      fail_now($sformatf("unknown test %s", test_name));
  end

  initial begin
    wait (run_started && run_number == 1);
    wait (case_names.size() == 0 || cases_done);
    run_workload();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 2);
    wait (case_names.size() == 0 || cases_done);
    run_carriers();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 3);
    wait (case_names.size() == 0 || cases_done);
    run_resets();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 4);
    wait (case_names.size() == 0 || cases_done);
    run_reset_cut();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 5);
    wait (case_names.size() == 0 || cases_done);
    run_registers();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 6);
    wait (case_names.size() == 0 || cases_done);
    run_soft_reset();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 7);
    wait (case_names.size() == 0 || cases_done);
    run_decoder();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 8);
    wait (case_names.size() == 0 || cases_done);
    run_capture();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 9);
    wait (case_names.size() == 0 || cases_done);
    run_owed();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 10);
    wait (case_names.size() == 0 || cases_done);
    run_llr_timeout_write();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 11);
    wait (case_names.size() == 0 || cases_done);
    run_burst_end_buffer();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 12);
    wait (case_names.size() == 0 || cases_done);
    run_status_events();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 13);
    wait (case_names.size() == 0 || cases_done);
    run_soft_reset_end();
    run_finished = 1;
  end

  initial begin
    wait (run_started && run_number == 14);
    wait (case_names.size() == 0 || cases_done);
    run_carrier_last_word();
    run_finished = 1;
  end

  // MAIN
  initial begin
    initialise();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    random_state = mix(longint'(seed) + 64'd7919);
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    cfg_offset_ns = random_real(0.0, CFG_PERIOD_NS);

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 16'h0000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1;
    core_reset_assert();
    cfg_reset_assert();
    checks_on = 1;
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns));
    fork
      begin
        #(WATCHDOG_NS);
        fail_now($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
      end
    join_none

    // The resets runs start from the minimum reset length, the others from a longer one.
    if (test_name == "resets" || test_name == "reset_cut")
      #(RESET_MINIMUM_NS);
    else
      #(2.0 * RESET_MINIMUM_NS);
    cfg_reset_release();
    #(random_real(0.0, 7.0));
    core_reset_release();
    repeat (6) @(posedge cfg_clk);

    configure_run();
    foreach (run_names[number])
      if (run_names[number] == test_name)
        run_number = number + 1;
    run_started = 1;
    wait (run_finished);

    // Further runs after a reset of both domains, so that the twelve runs of sign-off hold them all
    if ($value$plusargs("then=%s", then_names))
      foreach (then_names[position])
        if (then_names[position] != "," && (position == 0 || then_names[position - 1] == ",")) begin
          next_name = "";
          for (int last = position; last < then_names.len() && then_names[last] != ","; last++)
            next_name = {next_name, string'(then_names[last])};
          restart(RESET_MINIMUM_NS);
          test_name = next_name;
          configure_run();
          run_number = 0;
          foreach (run_names[number])
            if (run_names[number] == test_name)
              run_number = number + 1;
          if (run_number == 0)
            fail_now($sformatf("unknown test %s", test_name));
          note($sformatf("test %s follows", test_name));
          run_finished = 0;
          wait (run_finished);
        end
    finish_run();
  end

endmodule
