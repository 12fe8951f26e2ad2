// Vologda-CFO top-level testbench

`timescale 1ns / 1ps

module vologda_cfo_tb;

  // Design constants and limits
  localparam int POINTS = 64;
  localparam logic [31:0] ID_VALUE = 32'h43F0_0000 + POINTS;
  localparam int LATENCY_LIMIT = 392;
  localparam int LATENCY_GUESS = 390;
  localparam int ESTIMATE_LIMIT = 360;
  localparam int SPACING_LEGAL = 256;

  // Vector storage
  localparam int WORDS_MAX = 65536;
  localparam int BURSTS_MAX = 1024;
  localparam int PLANS_MAX = 2 * BURSTS_MAX + 16;
  localparam int DRAIN_WORDS = 520;

  // Matching windows in clk_dsp cycles from the start word's clk_adc edge
  localparam int MATCH_LOW = 300;
  localparam int MATCH_HIGH = 460;
  localparam int LATENCY_LOW = 386;
  localparam int LATENCY_HIGH = 394;

  // Control timing in clk_adc cycles after a start word enters
  localparam int ADC_LATE = 4;
  localparam int READ_EARLY = 372;
  localparam int READ_LATE = 392;
  localparam int WRITE_CYCLES = 50;
  localparam int SECOND_WRITE = 45;

  // Control transfer and reload times in clk_cfg cycles
  localparam int TRANSFER_CFG_CYCLES = 12;
  localparam int RECOVERY_CFG_CYCLES = 16;

  localparam int ACK_TIMEOUT = 64;
  localparam int FAIL_PRINT_LIMIT = 30;

  // Snapshot window in fast-clock edges after the clk_cfg edge that follows the request.
  // A change on SNAPSHOT_SURE or earlier is always read, one after SNAPSHOT_LAST never.
  localparam int SNAPSHOT_SURE = 2;
  localparam int SNAPSHOT_LAST = 3;
  localparam int ADC_COUNT_DELAY = 1;

  // Aimed counter reads, lead in clk_cfg periods, setup and gap in stimulus cycles
  localparam real AIM_LEAD_CFG = 3.5;
  localparam int AIM_SETUP = 250;
  localparam int AIM_GAP = 320;

  // Phase steps of clk_dsp, placed this far into a burst's output
  localparam int STEP_INTO_BURST = 100;
  localparam int STEP_CYCLES = 3;
  localparam int STEPS_MAX = 4;

  // Tester timing in test mode
  localparam real TESTER_WAIT_NS = 24.0;
  localparam logic [7:0] CAPTURE_TAG = 8'hC5;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FIXED_INC = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ADC_BURSTS = 8'h14;
  localparam logic [7:0] ADDR_ADC_MISSING = 8'h18;
  localparam logic [7:0] ADDR_ADC_SPACING = 8'h1C;
  localparam logic [7:0] ADDR_LAST_EST = 8'h20;
  localparam logic [7:0] ADDR_LAST_PEAK = 8'h24;
  localparam logic [7:0] ADDR_DSP_BURSTS = 8'h28;
  localparam logic [7:0] ADDR_DSP_SLIPS = 8'h2C;

  // STATUS bits
  localparam int ADC_RUNNING = 0;
  localparam int DSP_ALIGNED = 2;
  localparam int ADC_IN_RESET = 3;
  localparam int DSP_IN_RESET = 4;

  // Burst classes, from strictest to loosest
  localparam int MUST = 0;
  localparam int OPTIONAL = 1;
  localparam int MAY_CUT = 2;
  localparam int ABSENT = 3;

  // Expected output variants of a burst
  localparam int MODEL = 1;
  localparam int PASS = 2;

  // Register polling while traffic runs
  localparam int POLL_NONE = 0;
  localparam int POLL_ESTIMATE = 1;
  localparam int POLL_COUNTERS = 2;
  localparam int POLL_REUSE = 3;

  // Ports
  logic clk_adc = 1'b0;
  logic rst_adc_n = 1'b1;
  logic adc_valid = 1'b0;
  logic adc_start = 1'b0;
  logic [7:0] adc_tag = '0;
  logic [191:0] adc_data = '0;
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b1;
  logic dsp_valid;
  logic dsp_start;
  logic [7:0] dsp_tag;
  logic [191:0] dsp_data;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture = 1'b0;

  vologda_cfo dut (
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_valid    (adc_valid),
    .adc_start    (adc_start),
    .adc_tag      (adc_tag),
    .adc_data     (adc_data),
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (rst_dsp_n),
    .dsp_valid    (dsp_valid),
    .dsp_start    (dsp_start),
    .dsp_tag      (dsp_tag),
    .dsp_data     (dsp_data),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 0.8;
  real phase_ns = 0.3;
  real cfg_period_ns = 10.0;
  real cfg_offset_ns = 1.37;
  int verbose = 0;
  int poll_kind = POLL_NONE;
  int transfer_margin = 150;
  int control_lead = 200;
  int recovery = 200;

  // Vectors
  logic [207:0] stimulus [WORDS_MAX];
  logic [207:0] expected [WORDS_MAX];
  int word_burst [WORDS_MAX];
  int word_count = 0;
  int burst_count = 0;
  int burst_start [BURSTS_MAX];
  int burst_end [BURSTS_MAX];
  int burst_tag [BURSTS_MAX];
  int burst_inc [BURSTS_MAX];
  int burst_status [BURSTS_MAX];
  int burst_peak [BURSTS_MAX];
  int burst_exponent [BURSTS_MAX];
  int burst_valid_count [BURSTS_MAX];
  int burst_mode [BURSTS_MAX];
  int burst_fixed_inc [BURSTS_MAX];
  int burst_leave_tag [BURSTS_MAX];
  int burst_leave_inc [BURSTS_MAX];

  // Test plan per burst
  int burst_override [BURSTS_MAX];
  int burst_class [BURSTS_MAX];
  int burst_variants [BURSTS_MAX];
  bit burst_adc_certain [BURSTS_MAX];

  // Observed per burst
  bit burst_sampled [BURSTS_MAX];
  int burst_edge [BURSTS_MAX];
  bit burst_seen [BURSTS_MAX];
  bit burst_cut [BURSTS_MAX];
  bit burst_estimate_seen [BURSTS_MAX];
  int burst_launch [BURSTS_MAX];

  // Reset plan in stimulus cycles, -1 where the run has none
  int adc_reset_at = -1;
  int adc_release_at = -1;
  real adc_release_fraction = 0.0;
  int adc_release_effective = -1;
  int dsp_reset_at = -1;
  int dsp_release_at = -1;
  real dsp_release_fraction = 0.0;
  int cfg_reset_at = -1;
  int cfg_release_at = -1;

  // Phase steps of clk_dsp in clk_dsp cycles after the first stimulus word.
  // A positive step holds clk_dsp low for that many periods, a negative one
  // squeezes that many extra cycles into the same time.
  int step_count = 0;
  int step_next = 0;
  int step_at [STEPS_MAX];
  int step_cycles [STEPS_MAX];
  int step_burst [STEPS_MAX];
  int slips_expected = 0;

  // clk_cfg is held low while the test-mode script runs the tester protocol
  logic cfg_free = 1'b0;
  bit cfg_hold = 1'b0;

  // Uncertain control windows (domain bit 0 adc, bit 1 dsp)
  int window_count = 0;
  int window_low [8];
  int window_high [8];
  int window_domains [8];

  // Control values set by the scripts, holding from action_time on
  int action_count = 0;
  int action_time [8];
  int action_control [8];
  int action_fixed [8];

  // Planned control writes
  int plan_count = 0;
  int plan_next = 0;
  int plan_not_before [PLANS_MAX];
  int plan_deadline [PLANS_MAX];
  logic [7:0] plan_address [PLANS_MAX];
  logic [31:0] plan_data [PLANS_MAX];
  int plan_burst [PLANS_MAX];
  int final_control = 5;
  int final_fixed = 0;
  logic [31:0] scratch_value = '0;

  // Decision points of the planner
  int point_count = 0;
  int point_low [2 * BURSTS_MAX];
  int point_high [2 * BURSTS_MAX];
  int point_burst [2 * BURSTS_MAX];
  int point_domain [2 * BURSTS_MAX];

  // Progress and results
  int failures = 0;
  bit vectors_loaded = 1'b0;
  bit stimulus_go = 1'b0;
  bit drive_done = 1'b0;
  bit monitor_on = 1'b0;
  bit cfg_monitor_on = 1'b0;
  bit run_finished = 1'b0;
  int drive_index = -1;
  int stim_now = -1;
  int dsp_edges = 0;
  int dsp_origin = 0;
  bit origin_known = 1'b0;
  int reset_edges = 0;
  int bursts_out = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_reference = -1;
  longint valid_words = 0;
  int first_valid_edge = -1;
  int last_valid_edge = -1;
  int estimate_ready_low = -(1 << 30);
  int estimate_ready_high = 1 << 30;
  int estimates_timed = 0;
  int reuse_expected = 0;
  int reuse_seen = 0;

  // Reset event times
  bit adc_released = 1'b0;
  real adc_release_time = 0.0;
  bit dsp_released = 1'b0;
  real dsp_release_time = 0.0;
  int dsp_reset_edge = -1;
  int dsp_start_edges [$];

  // Output checker state
  int current_burst = -1;
  int current_index = 0;
  int current_mask = 0;
  int expiry_next = 0;

  // Register port state
  int access_request_cycle = 0;
  int access_ack_cycle = 0;
  int access_request_dsp = 0;
  int access_ack_dsp = 0;
  bit access_ok = 1'b0;
  logic [31:0] last_estimate_value = '0;
  int previous_poll_cycle = 0;
  int poll_turn = 0;
  bit request_at_edge = 1'b0;
  bit cfg_reset_at_edge = 1'b0;
  bit previous_ack = 1'b0;
  int request_edges = 0;
  int request_next_dsp = 0;
  int request_next_adc = 0;
  int ack_rise_dsp = 0;
  int ack_rise_adc = 0;
  int aimed_adc = 0;
  int aimed_dsp = 0;

  // Report one failure
  function automatic void fail(input string message);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL test=%s time %0.3f ns: %s", test_name, $realtime, message);
    else if (failures == FAIL_PRINT_LIMIT + 1)
      $display("BENCH FAIL test=%s: further failures are counted only", test_name);
  endfunction

  function automatic string word_text(input logic [207:0] word);
    return $sformatf("valid %b start %b tag %02h data %048h", word[201], word[200], word[199:192], word[191:0]);
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // Control bits {derotate_enable, fixed_enable, est_enable} of a burst mode
  function automatic logic [2:0] mode_control(input int mode);
    case (mode)
      1: return 3'b100;
      2: return 3'b111;
      3: return 3'b001;
      default: return 3'b101;
    endcase
  endfunction

  function automatic int effective_mode(input int burst);
    return (burst_override[burst] >= 0) ? burst_override[burst] : burst_mode[burst];
  endfunction

  // LAST_EST and LAST_PEAK of a burst under the controls it really gets
  function automatic logic [31:0] estimate_value(input int burst);
    logic [2:0] model_bits;
    logic [2:0] bits;
    model_bits = mode_control(burst_mode[burst]);
    bits = mode_control(effective_mode(burst));
    if (bits[1:0] == model_bits[1:0])
      return {4'b0, burst_tag[burst][7:0], burst_status[burst][1:0], burst_inc[burst][17:0]};
    return {4'b0, burst_tag[burst][7:0], 2'd2, 18'd0};
  endfunction

  function automatic logic [31:0] peak_value(input int burst);
    logic [2:0] model_bits;
    logic [2:0] bits;
    model_bits = mode_control(burst_mode[burst]);
    bits = mode_control(effective_mode(burst));
    if (bits[1:0] == model_bits[1:0])
      return {14'b0, burst_valid_count[burst][5:0], burst_exponent[burst][3:0], burst_peak[burst][7:0]};
    return '0;
  endfunction

  function automatic bit estimate_missing(input int burst);
    logic [31:0] value;
    value = estimate_value(burst);
    return value[19:18] == 2'd2;
  endfunction

  // Expected east word of stimulus word index inside a burst
  function automatic logic [207:0] expected_word(input int burst, input int index, input int variant);
    logic [207:0] word;
    if (index >= word_count)
      return '0;
    if (variant == MODEL)
      return expected[index];
    word = stimulus[index];
    if (word[201] !== 1'b1)
      return '0;
    return {6'b0, 1'b1, word[200], burst_leave_tag[burst][7:0], word[191:0]};
  endfunction

  // Load one run's vectors
  task automatic load_vectors();
    string base;
    string line;
    int file;
    int declared;
    int listed;
    int fields;
    int length;
    int values [11];
    int current;
    base = {cases_dir, "/", test_name};

    file = $fopen({base, ".stim"}, "r");
    if (file == 0) begin
      fail({"cannot open ", base, ".stim"});
      finish_run();
    end
    $fclose(file);
    file = $fopen({base, ".out"}, "r");
    if (file == 0) begin
      fail({"cannot open ", base, ".out"});
      finish_run();
    end
    $fclose(file);

    // Mark unread words so that the length can be found
    for (int index = 0; index < WORDS_MAX; index++) begin
      stimulus[index] = '1;
      expected[index] = '1;
    end
    $readmemh({base, ".stim"}, stimulus);
    $readmemh({base, ".out"}, expected);
    word_count = 0;
    while (word_count < WORDS_MAX && stimulus[word_count][207:202] == 6'b0)
      word_count++;
    for (int index = 0; index < word_count; index++)
      if (expected[index][207:202] != 6'b0) begin
        fail($sformatf("%s.out is shorter than %s.stim (%0d words)", base, base, word_count));
        break;
      end

    // Check the stated length
    file = $fopen({base, ".len"}, "r");
    if (file == 0)
      fail({"cannot open ", base, ".len"});
    else begin
      if ($fscanf(file, "%d", length) != 1 || length != word_count)
        fail($sformatf("%s.len does not give the %0d words of the stimulus", base, word_count));
      $fclose(file);
    end

    // Number the bursts from the stimulus
    current = -1;
    for (int index = 0; index < word_count; index++) begin
      if (stimulus[index][201] && stimulus[index][200]) begin
        current++;
        if (current >= BURSTS_MAX) begin
          fail("too many bursts for the bench");
          finish_run();
        end
        burst_start[current] = index;
        if (current > 0)
          burst_end[current - 1] = index;
      end
      word_burst[index] = current;
    end
    burst_count = current + 1;
    if (burst_count > 0)
      burst_end[burst_count - 1] = word_count;

    // Read the burst list
    file = $fopen({base, ".bursts"}, "r");
    if (file == 0) begin
      fail({"cannot open ", base, ".bursts"});
      finish_run();
    end
    declared = -1;
    listed = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (declared < 0) begin
        if ($sscanf(line, "count %d", declared) != 1) begin
          fail({base, ".bursts does not begin with a count line"});
          declared = 0;
        end
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6], values[7], values[8], values[9], values[10]);
      if (fields <= 0)
        continue;
      if (fields != 11) begin
        fail($sformatf("%s.bursts line %0d has %0d fields", base, listed + 2, fields));
        continue;
      end
      if (listed < BURSTS_MAX) begin
        if (listed >= burst_count || values[0] != burst_start[listed])
          fail($sformatf("%s.bursts burst %0d starts at %0d, the stimulus has no start word there",
                         base, listed, values[0]));
        burst_tag[listed] = values[1];
        burst_inc[listed] = values[2];
        burst_status[listed] = values[3];
        burst_peak[listed] = values[4];
        burst_exponent[listed] = values[5];
        burst_valid_count[listed] = values[6];
        burst_mode[listed] = values[7];
        burst_fixed_inc[listed] = values[8];
        burst_leave_tag[listed] = values[9];
        burst_leave_inc[listed] = values[10];
      end
      listed++;
    end
    $fclose(file);
    if (listed != burst_count || declared != burst_count)
      fail($sformatf("%s.bursts lists %0d bursts (count %0d), the stimulus has %0d start words",
                     base, listed, declared, burst_count));

    for (int burst = 0; burst < burst_count; burst++) begin
      burst_override[burst] = -1;
      burst_class[burst] = MUST;
      burst_variants[burst] = MODEL;
      burst_adc_certain[burst] = 1'b1;
      burst_sampled[burst] = 1'b0;
      burst_edge[burst] = 0;
      burst_seen[burst] = 1'b0;
      burst_cut[burst] = 1'b0;
      burst_estimate_seen[burst] = 1'b0;
      burst_launch[burst] = -1;
      if (burst_tag[burst] != int'(stimulus[burst_start[burst]][199:192]))
        fail($sformatf("burst %0d: tag %02h in the burst list, %02h on the start word", burst,
                       burst_tag[burst], stimulus[burst_start[burst]][199:192]));
      if (burst_leave_tag[burst] != int'(expected[burst_start[burst]][199:192]))
        fail($sformatf("burst %0d: leaves with tag %02h in the burst list, %02h in %s.out", burst,
                       burst_leave_tag[burst], expected[burst_start[burst]][199:192], test_name));
    end
  endtask

  // Choose resets, overrides and register activity for the run
  task automatic plan_test();
    int key;
    int second;
    key = burst_count / 3;
    second = 0;
    transfer_margin = int'($ceil(TRANSFER_CFG_CYCLES * cfg_period_ns / period_ns));
    control_lead = transfer_margin + WRITE_CYCLES;
    recovery = int'($ceil(RECOVERY_CFG_CYCLES * cfg_period_ns / period_ns));
    case (test_name)
      "workload", "gaps", "edges": begin
        poll_kind = POLL_ESTIMATE;
      end
      "regs": begin
        poll_kind = POLL_COUNTERS;
      end
      "reset_adc": begin
        need_bursts(key + 5);
        adc_reset_at = burst_start[key] + 60;
        adc_release_at = burst_start[key + 1];
        for (int burst = key + 1; burst <= key + 3; burst++)
          burst_override[burst] = 1;
      end
      "reset_dsp": begin
        need_bursts(key + 5);
        dsp_reset_at = burst_start[key] + LATENCY_GUESS + 60;
        dsp_release_at = burst_start[key + 1] + LATENCY_GUESS - 9;
        for (int burst = key + 1; burst <= key + 3; burst++)
          burst_override[burst] = 3;
      end
      "reset_cfg": begin
        if (key < 4)
          key = 4;
        need_bursts(key + 3);
        cfg_reset_at = burst_start[key] + 100;
        cfg_release_at = cfg_reset_at + 150;
        for (int burst = key - 3; burst <= key - 1; burst++)
          burst_override[burst] = 3;
      end
      "phase_a": begin
        key = burst_count / 4;
        second = (2 * burst_count) / 3;
        need_bursts(second + 2);
        adc_reset_at = burst_start[key] + 50;
        adc_release_at = burst_start[key + 1];
        adc_release_fraction = 0.3;
        dsp_reset_at = burst_start[second] + LATENCY_GUESS + 30;
        dsp_release_at = burst_start[second] + LATENCY_GUESS + 170;
        dsp_release_fraction = 0.15;
      end
      "phase_b": begin
        key = burst_count / 4;
        second = (2 * burst_count) / 3;
        need_bursts(second + 3);
        adc_reset_at = burst_start[key] + 180;
        adc_release_at = burst_start[key + 1] - 16;
        adc_release_fraction = 0.7;
        dsp_reset_at = burst_start[second] + LATENCY_GUESS + 200;
        dsp_release_at = burst_start[second + 1] + LATENCY_GUESS + 40;
        dsp_release_fraction = 0.6;
      end
      "slip": begin
        key = burst_count / 3;
        second = (2 * burst_count) / 3;
        need_bursts(second + 3);
        poll_kind = POLL_COUNTERS;
        add_step(key, -STEP_CYCLES);
        add_step(second, STEP_CYCLES);
      end
      "test_modes": begin
        poll_kind = POLL_COUNTERS;
      end
      "reuse": begin
        poll_kind = POLL_REUSE;
        check_reuse_plan();
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    // A release after the clk_adc rising edge takes effect one cycle later
    if (adc_release_at >= 0)
      adc_release_effective = adc_release_at + ((adc_release_fraction > 0.5) ? 1 : 0);

    // Control windows and script writes
    if (adc_reset_at >= 0) begin
      add_window(adc_reset_at, adc_release_effective + recovery, 1);
      if (test_name == "reset_adc")
        add_action(adc_release_effective + recovery, int'(3'b100), -1);
    end
    if (dsp_reset_at >= 0) begin
      add_window(dsp_reset_at, dsp_release_at + recovery, 2);
      if (test_name == "reset_dsp")
        add_action(dsp_release_at + recovery, int'(3'b001), -1);
    end
    // Only derotate_enable differs from its default before rst_cfg_n, so only clk_dsp is uncertain after it
    if (cfg_reset_at >= 0) begin
      add_action(cfg_reset_at - 150 + recovery, -1, 'h1FFFF);
      add_window(cfg_release_at, cfg_release_at + recovery + 13, 2);
      add_action(cfg_release_at + recovery + 13, int'(3'b101), 0);
    end

    classify_bursts();
    plan_controls();

    // List the bursts that a reset or a control change touches
    for (int burst = 0; burst < burst_count; burst++)
      if (verbose > 0 && (burst_class[burst] != MUST || burst_variants[burst] != MODEL))
        $display("burst %0d at cycle %0d: %s, %s", burst, burst_start[burst], class_name(burst_class[burst]),
                 variant_name(burst_variants[burst]));
  endtask

  function automatic string variant_name(input int variants);
    case (variants)
      MODEL: return "as the model gives";
      PASS: return "zero increment";
      default: return "as the model gives or zero increment";
    endcase
  endfunction

  function automatic string class_name(input int class_code);
    case (class_code)
      MUST: return "exact";
      OPTIONAL: return "whole or absent";
      MAY_CUT: return "may be cut";
      default: return "absent";
    endcase
  endfunction

  function automatic void need_bursts(input int count);
    if (burst_count < count) begin
      fail($sformatf("test %s needs at least %0d bursts, the vectors have %0d", test_name, count, burst_count));
      finish_run();
    end
  endfunction

  // Count the bursts that leave on a later burst's descriptor, and hold every start at
  // the legal spacing after a spacing error to its own tag and estimate
  function automatic void check_reuse_plan();
    int clean;
    clean = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_leave_tag[burst] != burst_tag[burst])
        reuse_expected++;
      if (burst < 2 || burst_start[burst] - burst_start[burst - 1] < SPACING_LEGAL
          || burst_start[burst - 1] - burst_start[burst - 2] >= SPACING_LEGAL)
        continue;
      clean++;
      if (burst_status[burst] != 1 || burst_leave_tag[burst] != burst_tag[burst]
          || burst_leave_inc[burst] != burst_inc[burst])
        fail($sformatf("burst %0d: starts at the legal spacing after a spacing error, but the burst list has it leave with tag %02h and increment %05h, status %0d",
                       burst, burst_leave_tag[burst], burst_leave_inc[burst], burst_status[burst]));
    end
    $display("%0d bursts leave on a later burst's descriptor, %0d starts at the legal spacing follow a spacing error",
             reuse_expected, clean);
    if (reuse_expected == 0 || clean == 0)
      fail("the vectors reuse no descriptor before its read, or have no legal start after a spacing error");
  endfunction

  // Step clk_dsp in mid-burst, where the realignment must cut the burst
  function automatic void add_step(input int burst, input int cycles);
    step_at[step_count] = burst_start[burst] + LATENCY_GUESS + STEP_INTO_BURST;
    step_cycles[step_count] = cycles;
    step_burst[step_count] = burst;
    step_count++;
    slips_expected++;
  endfunction

  function automatic void add_window(input int low, input int high, input int domains);
    window_low[window_count] = low;
    window_high[window_count] = high;
    window_domains[window_count] = domains;
    window_count++;
  endfunction

  function automatic void add_action(input int time_from, input int control, input int fixed);
    action_time[action_count] = time_from;
    action_control[action_count] = control;
    action_fixed[action_count] = fixed;
    action_count++;
  endfunction

  function automatic bit uncertain(input int low, input int high, input int domain);
    for (int window = 0; window < window_count; window++)
      if (window_domains[window][domain] && low <= window_high[window] && high >= window_low[window])
        return 1'b1;
    return 1'b0;
  endfunction

  // Sort the bursts into what a reset lets them do
  function automatic void classify_bursts();
    int first;
    int last;
    int class_here;
    logic [2:0] bits;
    logic [2:0] model_bits;
    bit adc_open;
    bit dsp_open;
    for (int burst = 0; burst < burst_count; burst++) begin
      first = burst_start[burst];
      last = burst_end[burst] - 1;
      class_here = MUST;
      if (adc_reset_at >= 0) begin
        if (first < adc_reset_at) begin
          if (last + LATENCY_HIGH > adc_reset_at)
            class_here = MAY_CUT;
        end else if (first < adc_release_effective + 9)
          class_here = ABSENT;
        else if (first < adc_release_effective + 13)
          class_here = OPTIONAL;
      end
      if (dsp_reset_at >= 0 && class_here != ABSENT) begin
        if (last + LATENCY_HIGH <= dsp_reset_at)
          ;
        else if (first + LATENCY_LOW <= dsp_reset_at)
          class_here = max_int(class_here, MAY_CUT);
        else if (first + LATENCY_LOW <= dsp_release_at + 20)
          class_here = max_int(class_here, OPTIONAL);
      end
      for (int step = 0; step < step_count; step++)
        if (step_burst[step] == burst)
          class_here = max_int(class_here, MAY_CUT);
      burst_class[burst] = class_here;

      adc_open = uncertain(first, first + ADC_LATE, 0);
      dsp_open = uncertain(first + READ_EARLY, first + READ_LATE, 1);
      burst_adc_certain[burst] = !adc_open;
      bits = mode_control(effective_mode(burst));
      model_bits = mode_control(burst_mode[burst]);
      if (adc_open || dsp_open)
        burst_variants[burst] = MODEL | PASS;
      else if (bits == model_bits)
        burst_variants[burst] = MODEL;
      else if (bits[0] == 1'b0 && bits[1] == 1'b0 || bits[2] == 1'b0)
        burst_variants[burst] = PASS;
      else
        fail($sformatf("burst %0d: the vectors have no output for mode %0d", burst, effective_mode(burst)));
    end
  endfunction

  // Plan the control writes that each burst's mode needs
  function automatic void plan_controls();
    logic [2:0] control;
    logic [2:0] wanted;
    int fixed;
    int previous_high [2];
    int action;
    int burst;
    int low;
    int gap_writes;
    int gap_start;
    point_count = 0;
    for (int index = 0; index < burst_count; index++) begin
      if (burst_class[index] == ABSENT)
        continue;
      point_low[point_count] = burst_start[index];
      point_high[point_count] = burst_start[index] + ADC_LATE;
      point_burst[point_count] = index;
      point_domain[point_count] = 0;
      point_count++;
      point_low[point_count] = burst_start[index] + READ_EARLY;
      point_high[point_count] = burst_start[index] + READ_LATE;
      point_burst[point_count] = index;
      point_domain[point_count] = 1;
      point_count++;
    end
    for (int outer = 1; outer < point_count; outer++)
      for (int inner = outer; inner > 0 && point_low[inner] < point_low[inner - 1]; inner--) begin
        swap_points(inner, inner - 1);
      end

    control = 3'b101;
    fixed = 0;
    previous_high[0] = -(control_lead + 100);
    previous_high[1] = -(control_lead + 100);
    action = 0;
    gap_start = -1000000;
    gap_writes = 0;
    for (int point = 0; point < point_count; point++) begin
      burst = point_burst[point];
      low = point_low[point];
      while (action < action_count && action_time[action] <= low) begin
        if (action_control[action] >= 0)
          control = action_control[action][2:0];
        if (action_fixed[action] >= 0)
          fixed = action_fixed[action];
        action++;
      end
      if (!uncertain(low, point_high[point], point_domain[point])) begin
        wanted = mode_control(effective_mode(burst));
        if (previous_high[point_domain[point]] + 2 != gap_start) begin
          gap_start = previous_high[point_domain[point]] + 2;
          gap_writes = 0;
        end
        if (point_domain[point] == 0) begin
          if (wanted[1] && fixed != burst_fixed_inc[burst]) begin
            fixed = burst_fixed_inc[burst];
            add_plan(gap_start, low, gap_writes, ADDR_FIXED_INC, fixed, burst);
            gap_writes++;
          end
          if (control[1:0] != wanted[1:0]) begin
            control[1:0] = wanted[1:0];
            add_plan(gap_start, low, gap_writes, ADDR_CTRL, {29'b0, control}, burst);
            gap_writes++;
          end
        end else if (control[2] != wanted[2]) begin
          control[2] = wanted[2];
          add_plan(gap_start, low, gap_writes, ADDR_CTRL, {29'b0, control}, burst);
          gap_writes++;
        end
      end
      previous_high[point_domain[point]] = max_int(previous_high[point_domain[point]], point_high[point]);
    end
    while (action < action_count) begin
      if (action_control[action] >= 0)
        control = action_control[action][2:0];
      if (action_fixed[action] >= 0)
        fixed = action_fixed[action];
      action++;
    end
    final_control = int'(control);
    final_fixed = fixed;
  endfunction

  function automatic void swap_points(input int a, input int b);
    int low;
    int high;
    int burst;
    int domain;
    low = point_low[a];
    high = point_high[a];
    burst = point_burst[a];
    domain = point_domain[a];
    point_low[a] = point_low[b];
    point_high[a] = point_high[b];
    point_burst[a] = point_burst[b];
    point_domain[a] = point_domain[b];
    point_low[b] = low;
    point_high[b] = high;
    point_burst[b] = burst;
    point_domain[b] = domain;
  endfunction

  function automatic void add_plan(input int not_before, input int needed_by, input int earlier_writes,
                                   input logic [7:0] address, input logic [31:0] data, input int burst);
    if (not_before + control_lead + earlier_writes * SECOND_WRITE > needed_by)
      fail($sformatf("burst %0d: no time to write register %02h between cycles %0d and %0d", burst, address,
                     not_before, needed_by));
    if (cfg_reset_at >= 0 && not_before > cfg_reset_at - 200 && not_before < cfg_release_at + 40)
      fail($sformatf("burst %0d: control write at cycle %0d falls into the register port reset", burst,
                     not_before));
    plan_not_before[plan_count] = not_before;
    plan_deadline[plan_count] = needed_by - transfer_margin;
    plan_address[plan_count] = address;
    plan_data[plan_count] = data;
    plan_burst[plan_count] = burst;
    plan_count++;
  endfunction

  // Clocks
  initial begin
    int phase_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("verbose=%d", verbose));
    if (test_name == "phase_a")
      phase_ns = 0.1;
    if (test_name == "phase_b")
      phase_ns = 0.65;
    if ($value$plusargs("phase_ps=%d", phase_ps))
      phase_ns = phase_ps / 1000.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (phase_ns <= 0.0 || phase_ns >= period_ns) begin
      $display("BENCH FAIL phase_ps must lie strictly inside one clk_dsp period");
      $finish;
    end
    fork
      forever #(period_ns / 2.0) clk_adc = ~clk_adc;
      begin
        #(phase_ns);
        forever begin
          #(period_ns / 2.0) clk_dsp = 1'b1;
          #(period_ns / 2.0) clk_dsp = 1'b0;
          if (step_next < step_count && origin_known && dsp_edges - dsp_origin >= step_at[step_next])
            step_dsp_phase();
        end
      end
      begin
        #(cfg_offset_ns);
        forever begin
          #(cfg_period_ns / 2.0) cfg_free = ~cfg_free;
          if (!cfg_hold)
            clk_cfg = cfg_free;
        end
      end
    join_none
  end

  // Step the phase of clk_dsp by whole periods, gaining cycles with pulses at twice the rate.
  // dsp_edges then goes on counting periods of the steady clock, so that latencies keep their meaning.
  task automatic step_dsp_phase();
    int cycles;
    cycles = step_cycles[step_next];
    $display("clk_dsp %s %0d cycles after clk_dsp cycle %0d, in burst %0d", (cycles > 0) ? "stops for" : "gains",
             (cycles > 0) ? cycles : -cycles, dsp_edges - dsp_origin, step_burst[step_next]);
    if (cycles > 0)
      #(cycles * period_ns);
    else
      repeat (-2 * cycles) begin
        #(period_ns / 4.0) clk_dsp = 1'b1;
        #(period_ns / 4.0) clk_dsp = 1'b0;
      end
    dsp_edges += cycles;
    step_next++;
  endtask

  // Stop clk_cfg low after its next falling edge
  task automatic hold_cfg_clock();
    @(negedge clk_cfg);
    cfg_hold = 1'b1;
  endtask

  // Restart clk_cfg on its own grid, beginning with a full high phase
  task automatic release_cfg_clock();
    @(negedge cfg_free);
    cfg_hold = 1'b0;
  endtask

  // Give one clk_cfg pulse on the grid while the clock is held
  task automatic pulse_cfg_clock();
    @(posedge cfg_free);
    clk_cfg = 1'b1;
    @(negedge cfg_free);
    clk_cfg = 1'b0;
  endtask

  // Drive the west port
  initial begin
    wait (stimulus_go);
    for (int index = 0; index < word_count + DRAIN_WORDS; index++) begin
      @(negedge clk_adc);
      if (index == adc_reset_at) begin
        rst_adc_n = 1'b0;
        $display("rst_adc_n asserted before stimulus cycle %0d", index);
      end
      if (index == adc_release_at)
        fork
          release_adc();
        join_none
      drive_index = index;
      if (index < word_count) begin
        adc_valid = stimulus[index][201];
        adc_start = stimulus[index][200];
        adc_tag = stimulus[index][199:192];
        adc_data = stimulus[index][191:0];
      end else begin
        adc_valid = 1'b0;
        adc_start = 1'b0;
        adc_tag = '0;
        adc_data = '0;
      end
    end
    drive_done = 1'b1;
  end

  task automatic release_adc();
    #(adc_release_fraction * period_ns);
    rst_adc_n = 1'b1;
    adc_release_time = $realtime;
    adc_released = 1'b1;
    $display("rst_adc_n released before stimulus cycle %0d", adc_release_effective);
  endtask

  // Reset the east side
  initial begin
    wait (stimulus_go);
    if (dsp_reset_at >= 0) begin
      wait (origin_known && dsp_edges - dsp_origin >= dsp_reset_at);
      @(negedge clk_dsp);
      rst_dsp_n = 1'b0;
      dsp_reset_edge = dsp_edges - dsp_origin;
      $display("rst_dsp_n asserted after clk_dsp cycle %0d", dsp_reset_edge);
      wait (dsp_edges - dsp_origin >= dsp_release_at);
      @(negedge clk_dsp);
      #(dsp_release_fraction * period_ns);
      rst_dsp_n = 1'b1;
      dsp_release_time = $realtime;
      dsp_released = 1'b1;
      $display("rst_dsp_n released after clk_dsp cycle %0d", dsp_edges - dsp_origin);
    end
  end

  // Sample the west port as the design does
  always @(posedge clk_adc) begin
    int burst;
    stim_now = drive_index;
    if (drive_index == 0 && !origin_known) begin
      dsp_origin = dsp_edges;
      origin_known = 1'b1;
    end
    if (drive_index >= 0 && drive_index < word_count && adc_valid === 1'b1 && adc_start === 1'b1) begin
      burst = word_burst[drive_index];
      burst_edge[burst] = dsp_edges;
      burst_sampled[burst] = 1'b1;
    end
  end

  always @(posedge clk_dsp) begin
    dsp_edges++;
    if (rst_dsp_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
  end

  // Check the east port once a cycle, between clk_dsp edges
  always @(negedge clk_dsp)
    if (monitor_on)
      check_output();

  function automatic void check_output();
    logic [207:0] got;
    int edge_now;
    int relative;
    got = {6'b0, dsp_valid, dsp_start, dsp_tag, dsp_data};
    edge_now = dsp_edges;
    relative = edge_now - dsp_origin;

    // Idle word rules
    if ($isunknown({dsp_valid, dsp_start})) begin
      fail($sformatf("clk_dsp cycle %0d: dsp_valid or dsp_start unknown", relative));
      return;
    end
    if (dsp_valid !== 1'b1 && (dsp_start !== 1'b0 || dsp_tag !== '0 || dsp_data !== '0)) begin
      fail($sformatf("clk_dsp cycle %0d: dsp_valid is 0 but %s", relative, word_text(got)));
      return;
    end
    if (reset_edges >= 2 && dsp_valid === 1'b1)
      fail($sformatf("clk_dsp cycle %0d: dsp_valid high during rst_dsp_n", relative));
    if (origin_known && adc_reset_at >= 0 && relative >= adc_reset_at + 16
        && relative <= adc_release_effective + 380 && dsp_valid === 1'b1)
      fail($sformatf("clk_dsp cycle %0d: dsp_valid high while the write side is in reset", relative));

    if (dsp_valid === 1'b1) begin
      valid_words++;
      if (first_valid_edge < 0)
        first_valid_edge = edge_now;
      last_valid_edge = edge_now;
    end

    expire_bursts(edge_now);

    if (dsp_start === 1'b1) begin
      begin_burst(edge_now, got);
      return;
    end
    if (current_burst >= 0) begin
      current_index++;
      if (current_index >= burst_end[current_burst])
        current_burst = -1;
      else begin
        compare_word(got, relative);
        return;
      end
    end
    if (got !== '0)
      fail($sformatf("clk_dsp cycle %0d: valid word without a start word before it, %s", relative,
                     word_text(got)));
  endfunction

  // Match a start word to its burst by latency
  function automatic void begin_burst(input int edge_now, input logic [207:0] got);
    int relative;
    int chosen;
    int latency;
    int target;
    int distance;
    int best;
    relative = edge_now - dsp_origin;
    dsp_start_edges.push_back(relative);
    if (current_burst >= 0 && current_index + 1 < burst_end[current_burst]
        && burst_class[current_burst] != MAY_CUT)
      fail($sformatf("clk_dsp cycle %0d: start word cuts burst %0d after %0d of its %0d words", relative,
                     current_burst, current_index + 1 - burst_start[current_burst],
                     burst_end[current_burst] - burst_start[current_burst]));
    if (current_burst >= 0 && current_index + 1 < burst_end[current_burst])
      burst_cut[current_burst] = 1'b1;
    current_burst = -1;

    target = (latency_reference >= 0) ? latency_reference : LATENCY_GUESS;
    chosen = -1;
    best = 1 << 30;
    for (int burst = expiry_next; burst < burst_count; burst++) begin
      if (!burst_sampled[burst])
        break;
      if (burst_seen[burst])
        continue;
      latency = edge_now - burst_edge[burst];
      if (latency < MATCH_LOW || latency > MATCH_HIGH)
        continue;
      distance = (latency > target) ? latency - target : target - latency;
      if (distance < best) begin
        best = distance;
        chosen = burst;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("clk_dsp cycle %0d: start word with tag %02h matches no burst that entered %0d to %0d cycles before",
                     relative, got[199:192], MATCH_HIGH, MATCH_LOW));
      return;
    end

    latency = edge_now - burst_edge[chosen];
    burst_seen[chosen] = 1'b1;
    burst_launch[chosen] = relative;
    if (latency_reference < 0)
      latency_reference = latency;
    latency_min = min_int(latency_min, latency);
    latency_max = max_int(latency_max, latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("burst %0d: latency %0d clk_dsp cycles, above %0d", chosen, latency, LATENCY_LIMIT));
    if (burst_class[chosen] == ABSENT)
      fail($sformatf("burst %0d: start word entered while the write side was in reset, yet it left at clk_dsp cycle %0d",
                     chosen, relative));
    current_burst = chosen;
    current_index = burst_start[chosen];
    current_mask = burst_variants[chosen];
    bursts_out++;
    if (got[199:192] !== burst_tag[chosen][7:0])
      reuse_seen++;
    if (got[199:192] !== burst_leave_tag[chosen][7:0])
      fail($sformatf("burst %0d left with tag %02h, expected %02h (its own is %02h)", chosen, got[199:192],
                     burst_leave_tag[chosen], burst_tag[chosen]));
    if (bursts_out % 8 == 0 || verbose > 0)
      $display("burst %0d (tag %02h) left at clk_dsp cycle %0d, latency %0d, %0d bursts out", chosen,
               burst_tag[chosen], relative, latency, bursts_out);
    if (burst_leave_tag[chosen] != burst_tag[chosen])
      $display("burst %0d (tag %02h) left on a later burst's descriptor, with tag %02h and increment %05h", chosen,
               burst_tag[chosen], burst_leave_tag[chosen], burst_leave_inc[chosen]);
    compare_word(got, relative);
  endfunction

  // Compare one east word with the burst's expected variants
  function automatic void compare_word(input logic [207:0] got, input int relative);
    int still;
    logic [207:0] want;
    still = 0;
    if ((current_mask & MODEL) != 0 && got === expected_word(current_burst, current_index, MODEL))
      still |= MODEL;
    if ((current_mask & PASS) != 0 && got === expected_word(current_burst, current_index, PASS))
      still |= PASS;
    if (still != 0) begin
      current_mask = still;
      return;
    end
    if (got === '0 && burst_class[current_burst] == MAY_CUT) begin
      burst_cut[current_burst] = 1'b1;
      if (verbose > 0)
        $display("burst %0d cut after %0d words", current_burst, current_index - burst_start[current_burst]);
      current_burst = -1;
      return;
    end
    want = expected_word(current_burst, current_index, ((current_mask & MODEL) != 0) ? MODEL : PASS);
    fail($sformatf("clk_dsp cycle %0d, burst %0d word %0d (stimulus cycle %0d): expected %s, got %s",
                   relative, current_burst, current_index - burst_start[current_burst], current_index,
                   word_text(want), word_text(got)));
  endfunction

  // Flag bursts that should have left by now
  function automatic void expire_bursts(input int edge_now);
    while (expiry_next < burst_count && burst_sampled[expiry_next]
           && edge_now - burst_edge[expiry_next] > MATCH_HIGH) begin
      if (!burst_seen[expiry_next] && burst_class[expiry_next] == MUST)
        fail($sformatf("burst %0d (tag %02h, stimulus cycle %0d) never left on the east port", expiry_next,
                       burst_tag[expiry_next], burst_start[expiry_next]));
      expiry_next++;
    end
  endfunction

  // Register port protocol checks
  always @(posedge clk_cfg) begin
    request_at_edge <= cfg_req;
    cfg_reset_at_edge <= !rst_cfg_n;
  end

  always @(negedge clk_cfg) begin
    if (cfg_monitor_on) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_reset_at_edge && !rst_cfg_n && cfg_ack !== 1'b0)
        fail("cfg_ack high during rst_cfg_n");
      if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %08h while cfg_ack is low", cfg_rdata));
      if (cfg_ack === 1'b1 && !previous_ack && !request_at_edge)
        fail("cfg_ack rose without a request");
    end
    previous_ack = (cfg_ack === 1'b1);
  end

  // Note the fast edge counts at the clk_cfg edge after the one that first samples a request, and at cfg_ack
  always @(posedge clk_cfg) begin
    if (cfg_req !== 1'b1)
      request_edges = 0;
    else begin
      request_edges++;
      if (request_edges == 2) begin
        request_next_dsp = dsp_edges - dsp_origin;
        request_next_adc = stim_now;
      end
    end
  end

  always @(posedge cfg_ack) begin
    ack_rise_dsp = dsp_edges - dsp_origin;
    ack_rise_adc = stim_now;
  end

  // One four-phase register access
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0);
    int waited;
    if (!immediate)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    access_request_cycle = stim_now;
    access_request_dsp = dsp_edges - dsp_origin;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d clk_cfg cycles for %s of %02h", ACK_TIMEOUT,
                     write ? "a write" : "a read", address));
      cfg_req = 1'b0;
      read_data = 'x;
      access_ok = 1'b0;
      return;
    end
    read_data = cfg_rdata;
    if (!immediate && address[7:2] <= ADDR_SCRATCH[7:2] && waited != 1)
      fail($sformatf("cfg_ack for register %02h came %0d clk_cfg cycles after the request, not on the first edge",
                     address, waited));
    if (write && cfg_rdata !== '0)
      fail($sformatf("cfg_rdata %08h during the acknowledge of a write to %02h", cfg_rdata, address));
    access_ack_cycle = stim_now;
    access_ack_dsp = dsp_edges - dsp_origin;
    access_ok = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(negedge clk_cfg);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack still high one clk_cfg cycle after cfg_req fell (address %02h)", address));
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
        @(negedge clk_cfg);
        waited++;
      end
    end
    if (verbose > 1)
      $display("register %s %02h %08h", write ? "write" : "read", address, write ? data : read_data);
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data, input bit immediate = 1'b0);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored, immediate);
  endtask

  task automatic cfg_read_register(input logic [7:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    cfg_access(1'b0, address, '0, data, immediate);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what, input bit immediate = 1'b0);
    logic [31:0] data;
    cfg_read_register(address, data, immediate);
    if (access_ok && (data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h read %08h, expected %08h (mask %08h)", what, address, data, value, mask));
  endtask

  // Counter models for reads taken while traffic runs
  function automatic int adc_count_at(input int cycle);
    int epoch;
    int count;
    epoch = -(1 << 30);
    if (adc_reset_at >= 0 && cycle >= adc_reset_at)
      epoch = adc_reset_at;
    count = 0;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_class[burst] != ABSENT && burst_start[burst] >= epoch && burst_start[burst] <= cycle)
        count++;
    return count;
  endfunction

  function automatic int dsp_count_at(input int relative);
    int epoch;
    int count;
    epoch = -(1 << 30);
    if (dsp_reset_edge >= 0 && relative > dsp_reset_edge)
      epoch = dsp_reset_edge;
    count = 0;
    foreach (dsp_start_edges[index])
      if (dsp_start_edges[index] > epoch && dsp_start_edges[index] <= relative)
        count++;
    return count;
  endfunction

  task automatic check_adc_bursts(input string what, input bit immediate = 1'b0);
    logic [31:0] data;
    int low;
    int high;
    cfg_read_register(ADDR_ADC_BURSTS, data, immediate);
    if (!access_ok)
      return;
    low = adc_count_at(access_request_cycle - 4);
    high = adc_count_at(access_ack_cycle);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] !== '0)
      fail($sformatf("%s: ADC_BURSTS read %08h, expected %0d to %0d", what, data, low, high));
  endtask

  task automatic check_dsp_bursts(input string what, input bit immediate = 1'b0);
    logic [31:0] data;
    int low;
    int high;
    int request;
    int ack;
    cfg_read_register(ADDR_DSP_BURSTS, data, immediate);
    if (!access_ok)
      return;
    request = access_request_dsp;
    ack = access_ack_dsp;

    // Judge the value a few clk_dsp cycles later, once every start word up to the acknowledge is seen
    fork
      begin
        repeat (6) @(negedge clk_dsp);
        low = dsp_count_at(request - 4);
        high = dsp_count_at(ack + 4);
        if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] !== '0)
          fail($sformatf("%s: DSP_BURSTS read %08h, expected %0d to %0d", what, data, low, high));
      end
    join_none
  endtask

  // Poll LAST_EST and match each new value to a burst
  task automatic poll_estimate();
    logic [31:0] value;
    int request;
    int ack;
    int found;
    int oldest;
    cfg_read_register(ADDR_LAST_EST, value);
    if (!access_ok)
      return;
    request = access_request_cycle;
    ack = access_ack_cycle;
    if (value !== last_estimate_value) begin
      found = -1;
      oldest = -1;
      for (int burst = 0; burst < burst_count; burst++) begin
        if (!burst_sampled[burst] || burst_start[burst] > ack)
          break;
        if (burst_class[burst] == ABSENT)
          continue;
        if (oldest < 0 && !burst_estimate_seen[burst] && burst_adc_certain[burst])
          oldest = burst;
        if (!burst_estimate_seen[burst] && burst_adc_certain[burst] && estimate_value(burst) === value) begin
          found = burst;
          break;
        end
      end
      if (found < 0) begin
        if (oldest >= 0)
          fail($sformatf("LAST_EST read %08h at stimulus cycle %0d matches no burst; the oldest one without a result, %0d, expects %08h",
                         value, ack, oldest, estimate_value(oldest)));
        else
          fail($sformatf("LAST_EST read %08h before any burst entered", value));
      end else begin
        burst_estimate_seen[found] = 1'b1;
        if (verbose > 0)
          $display("LAST_EST %08h for burst %0d between cycles %0d and %0d after its start", value, found,
                   previous_poll_cycle - burst_start[found], ack - burst_start[found]);
        if (value[19:18] == 2'd1 && burst_mode[found] == 0 && test_name == "workload") begin
          estimate_ready_low = max_int(estimate_ready_low, previous_poll_cycle - burst_start[found]);
          estimate_ready_high = min_int(estimate_ready_high, ack - burst_start[found]);
          estimates_timed++;
        end
        last_estimate_value = value;
        previous_poll_cycle = request;
        check_peak(found);
        return;
      end
      last_estimate_value = value;
    end
    previous_poll_cycle = request;
  endtask

  // LAST_PEAK may already belong to another burst whose result arrived after the LAST_EST read
  task automatic check_peak(input int found);
    logic [31:0] peak;
    bit matched;
    cfg_read_register(ADDR_LAST_PEAK, peak);
    if (!access_ok)
      return;
    matched = (peak === peak_value(found));
    for (int burst = 0; burst < burst_count && !matched; burst++) begin
      if (!burst_sampled[burst] || burst_start[burst] > access_ack_cycle)
        break;
      if (burst != found && !burst_estimate_seen[burst] && burst_class[burst] != ABSENT
          && burst_adc_certain[burst] && peak === peak_value(burst))
        matched = 1'b1;
    end
    if (!matched)
      fail($sformatf("burst %0d: LAST_PEAK read %08h, expected %08h", found, peak, peak_value(found)));
  endtask

  // Read DSP_BURSTS or ADC_BURSTS so that a burst's start word passes its port after the snapshot window
  // and before cfg_ack rises, then check the value against the start words on either side of the window
  task automatic aimed_read(input bit dsp_side, input int burst);
    logic [31:0] data;
    string name;
    int lead;
    int remaining;
    int latency;
    int next_edge;
    int passed;
    int change;
    int ack;
    int low;
    int high;
    name = dsp_side ? "DSP_BURSTS" : "ADC_BURSTS";
    lead = int'($floor(AIM_LEAD_CFG * cfg_period_ns / period_ns));
    latency = (latency_reference >= 0) ? latency_reference : LATENCY_GUESS;

    // Raise the request 2.5 to 3.5 clk_cfg periods before the start word passes
    do begin
      @(negedge clk_cfg);
      if (dsp_side)
        remaining = (burst_sampled[burst] ? burst_edge[burst] - dsp_origin : burst_start[burst]) + latency
                    - (dsp_edges - dsp_origin);
      else
        remaining = burst_start[burst] - stim_now;
    end while (remaining > lead);
    cfg_read_register(dsp_side ? ADDR_DSP_BURSTS : ADDR_ADC_BURSTS, data, 1'b1);
    if (!access_ok)
      return;

    // Count fast edges from the clk_cfg edge after the request was first sampled
    if (dsp_side) begin
      next_edge = request_next_dsp;
      passed = burst_launch[burst];
      change = passed - next_edge;
      ack = ack_rise_dsp;
      low = dsp_count_at(next_edge + SNAPSHOT_SURE);
      high = dsp_count_at(next_edge + SNAPSHOT_LAST);
    end else begin
      next_edge = request_next_adc;
      passed = burst_start[burst];
      change = passed + ADC_COUNT_DELAY - next_edge;
      ack = ack_rise_adc;
      low = adc_count_at(next_edge + SNAPSHOT_SURE - ADC_COUNT_DELAY);
      high = adc_count_at(next_edge + SNAPSHOT_LAST - ADC_COUNT_DELAY);
    end
    if (verbose > 0)
      $display("%s read %0d with the start word of burst %0d counted on fast edge %0d after the request", name,
               data, burst, change);
    if (passed < 0 || change <= SNAPSHOT_LAST || passed > ack) begin
      fail($sformatf("aimed %s read missed: burst %0d passed its port at fast edge %0d, not after edge %0d and before cfg_ack",
                     name, burst, (passed < 0) ? -1 : change, SNAPSHOT_LAST));
      return;
    end
    if (dsp_side)
      aimed_dsp++;
    else
      aimed_adc++;
    if (int'(data[15:0]) > high && data[31:16] === '0)
      fail($sformatf("%s read %0d counts the start word of burst %0d from fast edge %0d, after the snapshot window (at most %0d)",
                     name, data, burst, change, high));
    else if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] !== '0)
      fail($sformatf("%s read %08h with a start word after the snapshot window, expected %0d to %0d", name, data,
                     low, high));
  endtask

  // Aim one counter read at each start word on the west port and on the east port
  task automatic script_snapshots();
    int count;
    int times [2 * BURSTS_MAX];
    int sides [2 * BURSTS_MAX];
    int bursts [2 * BURSTS_MAX];
    int swap;
    int previous;
    count = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_class[burst] != MUST)
        continue;
      for (int side = 0; side < 2; side++) begin
        times[count] = burst_start[burst] + ((side == 1) ? LATENCY_GUESS : 0);
        sides[count] = side;
        bursts[count] = burst;
        count++;
      end
    end

    // Sort by time
    for (int outer = 1; outer < count; outer++)
      for (int inner = outer; inner > 0 && times[inner] < times[inner - 1]; inner--) begin
        swap = times[inner];
        times[inner] = times[inner - 1];
        times[inner - 1] = swap;
        swap = sides[inner];
        sides[inner] = sides[inner - 1];
        sides[inner - 1] = swap;
        swap = bursts[inner];
        bursts[inner] = bursts[inner - 1];
        bursts[inner - 1] = swap;
      end

    // Skip a start word too close to the run's start or to the previous aimed read
    previous = -(1 << 30);
    for (int index = 0; index < count; index++) begin
      if (times[index] - stim_now < AIM_SETUP || times[index] - previous < AIM_GAP)
        continue;
      cfg_run_until(times[index] - AIM_SETUP);
      aimed_read(sides[index] == 1, bursts[index]);
      previous = times[index];
    end
    $display("aimed counter reads with a start word after the snapshot window: %0d of ADC_BURSTS, %0d of DSP_BURSTS",
             aimed_adc, aimed_dsp);
    if (aimed_adc == 0 || aimed_dsp == 0)
      fail("the aimed counter reads did not cover both fast domains");
  endtask

  // ADC_SPACING or ADC_MISSING events up to a stimulus cycle, each counted at its earliest or latest time
  function automatic int adc_events_at(input logic [7:0] address, input int cycle, input bit latest);
    int count;
    int delay;
    count = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (address == ADDR_ADC_SPACING) begin
        if (burst == 0 || burst_start[burst] - burst_start[burst - 1] >= SPACING_LEGAL)
          continue;
        delay = ADC_LATE;
      end else begin
        if (!estimate_missing(burst))
          continue;
        delay = (burst_valid_count[burst] > 0) ? ESTIMATE_LIMIT : ADC_LATE;
      end
      if (burst_start[burst] + (latest ? delay : 0) <= cycle)
        count++;
    end
    return count;
  endfunction

  task automatic check_adc_events(input logic [7:0] address, input string name);
    logic [31:0] data;
    int low;
    int high;
    cfg_read_register(address, data);
    if (!access_ok)
      return;
    low = adc_events_at(address, access_request_cycle - 4, 1'b1);
    high = adc_events_at(address, access_ack_cycle, 1'b0);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] !== '0)
      fail($sformatf("%s read %08h at stimulus cycle %0d, expected %0d to %0d", name, data, access_ack_cycle, low, high));
  endtask

  // Poll LAST_EST and the spacing and missing counts while close starts come in
  task automatic poll_reuse();
    case (poll_turn % 3)
      0: poll_estimate();
      1: check_adc_events(ADDR_ADC_SPACING, "ADC_SPACING");
      default: check_adc_events(ADDR_ADC_MISSING, "ADC_MISSING");
    endcase
    poll_turn++;
  endtask

  // Poll counters and status while traffic runs
  task automatic poll_counters();
    logic [31:0] data;
    case (poll_turn % 4)
      0: check_adc_bursts("while counting");
      1: check_dsp_bursts("while counting");
      2: poll_estimate();
      default: begin
        cfg_read_register(ADDR_STATUS, data);
        if (access_ok && (data[ADC_RUNNING] !== 1'b1 || data[DSP_ALIGNED] !== 1'b1 || data[ADC_IN_RESET] !== 1'b0
                          || data[DSP_IN_RESET] !== 1'b0 || data[31:5] !== '0))
          fail($sformatf("STATUS read %08h during traffic", data));
      end
    endcase
    poll_turn++;
  endtask

  // Serve planned control writes and polls up to a stimulus cycle
  task automatic cfg_run_until(input int until_cycle);
    int due;
    while (1) begin
      if (plan_next < plan_count && stim_now >= plan_not_before[plan_next]) begin
        do_planned_write();
        continue;
      end
      if (stim_now >= until_cycle)
        break;
      due = (plan_next < plan_count) ? plan_not_before[plan_next] : (1 << 30);
      if (poll_kind != POLL_NONE && due - stim_now > 60 && until_cycle - stim_now > 60) begin
        if (poll_kind == POLL_ESTIMATE)
          poll_estimate();
        else if (poll_kind == POLL_REUSE)
          poll_reuse();
        else
          poll_counters();
      end else
        @(negedge clk_cfg);
    end
  endtask

  task automatic do_planned_write();
    int index;
    index = plan_next;
    plan_next++;
    cfg_write_register(plan_address[index], plan_data[index]);
    $display("register %02h set to %08h for burst %0d at stimulus cycle %0d", plan_address[index], plan_data[index],
             plan_burst[index], access_ack_cycle);
    if (access_ok && access_ack_cycle > plan_deadline[index])
      fail($sformatf("control write for burst %0d acknowledged at cycle %0d, after cycle %0d", plan_burst[index],
                     access_ack_cycle, plan_deadline[index]));
  endtask

  // Register map, defaults and access rules
  task automatic check_register_map();
    $display("checking the register map");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    expect_register(8'h01, ID_VALUE, '1, "ID at byte offset 1");
    expect_register(8'h03, ID_VALUE, '1, "ID at byte offset 3");
    expect_register(ADDR_CTRL, 32'h5, '1, "CTRL default");
    expect_register(ADDR_FIXED_INC, '0, '1, "FIXED_INC default");
    expect_register(ADDR_SCRATCH, '0, '1, "SCRATCH default");
    expect_register(ADDR_STATUS, 32'h5, '1, "STATUS idle");
    for (int address = int'(ADDR_ADC_BURSTS); address <= int'(ADDR_DSP_SLIPS); address += 4)
      expect_register(address[7:0], '0, '1, "counter default");

    // Unmapped addresses
    expect_register(8'h30, '0, '1, "unmapped");
    expect_register(8'h3C, '0, '1, "unmapped");
    expect_register(8'h80, '0, '1, "unmapped");
    expect_register(8'hFC, '0, '1, "unmapped");

    // SCRATCH patterns
    cfg_write_register(ADDR_SCRATCH, 32'hA5A5_5A5A);
    expect_register(ADDR_SCRATCH, 32'hA5A5_5A5A, '1, "SCRATCH");
    cfg_write_register(ADDR_SCRATCH, 32'hFFFF_FFFF);
    expect_register(ADDR_SCRATCH, 32'hFFFF_FFFF, '1, "SCRATCH");
    cfg_write_register(ADDR_SCRATCH, 32'h0000_0000);
    expect_register(ADDR_SCRATCH, 32'h0000_0000, '1, "SCRATCH");
    cfg_write_register(ADDR_SCRATCH | 8'h3, 32'h1357_9BDF);
    expect_register(ADDR_SCRATCH, 32'h1357_9BDF, '1, "SCRATCH written at byte offset 3");
    scratch_value = 32'h1357_9BDF;

    // Read-only and unmapped writes are ignored
    cfg_write_register(ADDR_ID, 32'hFFFF_FFFF);
    cfg_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int address = int'(ADDR_ADC_BURSTS); address <= int'(ADDR_DSP_SLIPS); address += 4)
      cfg_write_register(address[7:0], 32'hFFFF_FFFF);
    cfg_write_register(8'h30, 32'hFFFF_FFFF);
    cfg_write_register(8'hFC, 32'h2468_ACE0);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
    expect_register(ADDR_STATUS, 32'h5, '1, "STATUS after a write");
    for (int address = int'(ADDR_ADC_BURSTS); address <= int'(ADDR_DSP_SLIPS); address += 4)
      expect_register(address[7:0], '0, '1, "counter after a write");
    expect_register(8'h30, '0, '1, "unmapped after a write");
    expect_register(8'hFC, '0, '1, "unmapped after a write");
    expect_register(ADDR_SCRATCH, scratch_value, '1, "SCRATCH after unmapped writes");
    expect_register(ADDR_CTRL, 32'h5, '1, "CTRL after unmapped writes");
    expect_register(ADDR_FIXED_INC, '0, '1, "FIXED_INC after unmapped writes");

    // Control registers
    cfg_write_register(ADDR_CTRL, 32'hFFFF_FFFA);
    expect_register(ADDR_CTRL, 32'h2, '1, "CTRL");
    cfg_write_register(ADDR_FIXED_INC, 32'hFFFE_0001);
    expect_register(ADDR_FIXED_INC, 32'h0002_0001, '1, "FIXED_INC");
    cfg_write_register(ADDR_FIXED_INC, 32'h0001_FFFF);
    expect_register(ADDR_FIXED_INC, 32'h0001_FFFF, '1, "FIXED_INC");
    cfg_write_register(ADDR_FIXED_INC, 32'h0);
    cfg_write_register(ADDR_CTRL, 32'h5);
    expect_register(ADDR_CTRL, 32'h5, '1, "CTRL restored");
    expect_register(ADDR_FIXED_INC, 32'h0, '1, "FIXED_INC restored");
  endtask

  // Reset scripts on the register port
  task automatic script_reset_adc();
    logic [31:0] data;
    cfg_run_until(adc_reset_at - 120);
    check_adc_bursts("before rst_adc_n");
    cfg_run_until(adc_reset_at + 10);
    cfg_write_register(ADDR_CTRL, 32'h4);
    check_adc_bursts("during rst_adc_n");
    cfg_read_register(ADDR_STATUS, data);
    if (access_ok && (data[ADC_IN_RESET] !== 1'b1 || data[ADC_RUNNING] !== 1'b0))
      fail($sformatf("STATUS read %08h during rst_adc_n", data));
    wait (adc_released);
    if ($realtime - adc_release_time > 0.01)
      fail("register access after rst_adc_n came too late for its first clk_cfg cycle");
    check_adc_bursts("first clk_cfg cycle after rst_adc_n", 1'b1);
    expect_register(ADDR_LAST_EST, '0, '1, "LAST_EST after rst_adc_n");
    expect_register(ADDR_CTRL, 32'h4, '1, "CTRL written during rst_adc_n");
    cfg_run_until(adc_release_effective + 120);
    cfg_read_register(ADDR_STATUS, data);
    if (access_ok && (data[ADC_IN_RESET] !== 1'b0 || data[ADC_RUNNING] !== 1'b1))
      fail($sformatf("STATUS read %08h after rst_adc_n", data));
  endtask

  task automatic script_reset_dsp();
    logic [31:0] data;
    cfg_run_until(dsp_reset_at - 240);
    check_dsp_bursts("before rst_dsp_n");
    check_dsp_bursts("before rst_dsp_n");
    cfg_run_until(dsp_reset_at + 10);
    cfg_write_register(ADDR_CTRL, 32'h1);
    cfg_read_register(ADDR_STATUS, data);
    if (access_ok && (data[DSP_IN_RESET] !== 1'b1 || data[DSP_ALIGNED] !== 1'b0))
      fail($sformatf("STATUS read %08h during rst_dsp_n", data));
    check_dsp_bursts("during rst_dsp_n");
    wait (dsp_released);
    if ($realtime - dsp_release_time > 0.01)
      fail("register access after rst_dsp_n came too late for its first clk_cfg cycle");
    check_dsp_bursts("first clk_cfg cycle after rst_dsp_n", 1'b1);
    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL written during rst_dsp_n");
    expect_register(ADDR_DSP_SLIPS, '0, '1, "DSP_SLIPS after rst_dsp_n");
    cfg_run_until(dsp_release_at + 120);
    cfg_read_register(ADDR_STATUS, data);
    if (access_ok && (data[DSP_IN_RESET] !== 1'b0 || data[DSP_ALIGNED] !== 1'b1))
      fail($sformatf("STATUS read %08h after rst_dsp_n", data));
  endtask

  task automatic script_reset_cfg();
    cfg_run_until(cfg_reset_at - 150);
    cfg_write_register(ADDR_SCRATCH, 32'h5A5A_A5A5);
    cfg_write_register(ADDR_FIXED_INC, 32'h0001_FFFF);
    expect_register(ADDR_SCRATCH, 32'h5A5A_A5A5, '1, "SCRATCH before rst_cfg_n");
    cfg_run_until(cfg_reset_at);

    // Assert the reset between accesses, then request during it
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    $display("rst_cfg_n asserted at stimulus cycle %0d", stim_now);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = ADDR_SCRATCH;
    cfg_wdata = 32'h2468_ACE0;
    repeat (6) @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    wait (stim_now >= cfg_release_at);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("rst_cfg_n released at stimulus cycle %0d", stim_now);
    expect_register(ADDR_SCRATCH, '0, '1, "SCRATCH in the first clk_cfg cycle after rst_cfg_n", 1'b1);
    expect_register(ADDR_CTRL, 32'h5, '1, "CTRL after rst_cfg_n");
    expect_register(ADDR_FIXED_INC, '0, '1, "FIXED_INC after rst_cfg_n");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after rst_cfg_n");
    scratch_value = '0;
  endtask

  // Read DSP_SLIPS on both sides of each phase step of clk_dsp
  task automatic script_slip();
    logic [31:0] data;
    for (int step = 0; step < step_count; step++) begin
      cfg_run_until(step_at[step] - 150);
      expect_register(ADDR_DSP_SLIPS, step, '1, "DSP_SLIPS before a phase step of clk_dsp");
      cfg_run_until(step_at[step] + 40);
      expect_register(ADDR_DSP_SLIPS, step + 1, '1, "DSP_SLIPS after a phase step of clk_dsp");
      cfg_read_register(ADDR_STATUS, data);
      if (access_ok && (data[DSP_ALIGNED] !== 1'b1 || data[ADC_RUNNING] !== 1'b1 || data[ADC_IN_RESET] !== 1'b0
                        || data[DSP_IN_RESET] !== 1'b0 || data[31:5] !== '0))
        fail($sformatf("STATUS read %08h after a phase step of clk_dsp", data));
    end
  endtask

  // The burst leaving at a phase step must stop at the realignment
  task automatic check_steps();
    for (int step = 0; step < step_count; step++) begin
      if (step >= step_next)
        fail($sformatf("clk_dsp phase step %0d was never made", step));
      else if (!burst_seen[step_burst[step]])
        fail($sformatf("burst %0d never left, so the phase step in it was not seen", step_burst[step]));
      else if (!burst_cut[step_burst[step]])
        fail($sformatf("burst %0d left whole across a phase step of clk_dsp, though the slip must realign and cut it",
                       step_burst[step]));
    end
  endtask

  // Stop clk_cfg, release rst_cfg_n, optionally give one scan_clk pulse in shift,
  // then restart clk_cfg with a read of ID waiting and count the edges to cfg_ack
  task automatic count_release_edges(input bit shift, output int edges);
    hold_cfg_clock();
    rst_cfg_n = 1'b0;
    if (shift) begin
      rst_adc_n = 1'b0;
      rst_dsp_n = 1'b0;
    end
    #(TESTER_WAIT_NS);
    if (shift) begin
      test_mode = 1'b1;
      #(1.0);
      scan_en = 1'b1;
      #(1.0);
    end
    rst_cfg_n = 1'b1;
    #(1.0);
    if (shift) begin
      scan_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      scan_clk = 1'b0;
      #(cfg_period_ns / 2.0);
      scan_en = 1'b0;
      #(1.0);
      test_mode = 1'b0;
    end
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_ID;
    release_cfg_clock();
    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack within %0d clk_cfg cycles after rst_cfg_n", ACK_TIMEOUT));
    else if (cfg_rdata !== ID_VALUE)
      fail($sformatf("ID read %08h after rst_cfg_n", cfg_rdata));
    cfg_req = 1'b0;
    cfg_addr = '0;
    @(negedge clk_cfg);
    if (shift) begin
      @(negedge clk_adc);
      rst_adc_n = 1'b1;
      @(negedge clk_dsp);
      rst_dsp_n = 1'b1;
    end
  endtask

  // Capture and shift, following the tester protocol, before the traffic
  task automatic script_test_modes();
    int func_edges;
    int shift_edges;
    monitor_on = 1'b0;

    // Capture one start word: each clk_adc pulse samples it, so the ingress takes two
    $display("capture: one request with a start word held at the west port");
    hold_cfg_clock();
    test_mode = 1'b1;
    @(negedge clk_adc);
    adc_valid = 1'b1;
    adc_start = 1'b1;
    adc_tag = CAPTURE_TAG;
    adc_data = '0;
    #(TESTER_WAIT_NS);
    test_capture = 1'b1;
    #(TESTER_WAIT_NS);
    pulse_cfg_clock();
    test_capture = 1'b0;
    #(TESTER_WAIT_NS);
    @(negedge clk_adc);
    adc_valid = 1'b0;
    adc_start = 1'b0;
    adc_tag = '0;
    #(TESTER_WAIT_NS);
    test_mode = 1'b0;
    release_cfg_clock();

    // The first start was accepted with one valid head word, the second refused
    expect_register(ADDR_ADC_BURSTS, 32'd2, '1, "ADC_BURSTS after one capture");
    expect_register(ADDR_ADC_SPACING, 32'd1, '1, "ADC_SPACING after one capture");
    repeat (40) @(negedge clk_cfg);
    expect_register(ADDR_ADC_MISSING, 32'd2, '1, "ADC_MISSING after one capture");
    expect_register(ADDR_LAST_EST, {4'b0, CAPTURE_TAG, 2'd2, 18'd0}, '1, "LAST_EST after one capture");
    expect_register(ADDR_LAST_PEAK, 32'h0000_1000, '1, "LAST_PEAK after one capture");

    // The reset synchronizer of clk_cfg counts a scan_clk edge in shift as one of its two
    $display("shift: rst_cfg_n released before one scan_clk pulse");
    count_release_edges(1'b0, func_edges);
    count_release_edges(1'b1, shift_edges);
    $display("cfg_ack came %0d clk_cfg edges after rst_cfg_n in func, %0d after a release in shift",
             func_edges, shift_edges);
    if (shift_edges != func_edges - 1)
      fail($sformatf("cfg_ack came %0d clk_cfg edges after a release in shift with one scan_clk pulse, expected %0d",
                     shift_edges, func_edges - 1));

    // Back in func after all three resets
    repeat (30) @(negedge clk_cfg);
    expect_register(ADDR_STATUS, 32'h5, '1, "STATUS after the test modes");
    for (int address = int'(ADDR_ADC_BURSTS); address <= int'(ADDR_DSP_SLIPS); address += 4)
      expect_register(address[7:0], '0, '1, "counter after the test modes");
    monitor_on = 1'b1;
  endtask

  // Registers after the traffic has drained
  task automatic final_registers();
    int last;
    int previous;
    int taken;
    int spacing;
    int missing_low;
    int missing_high;
    int epoch;
    int previous_start;
    logic [31:0] data;
    logic [31:0] peak;
    epoch = (adc_reset_at >= 0) ? adc_reset_at : -(1 << 30);
    taken = 0;
    spacing = 0;
    missing_low = 0;
    missing_high = 0;
    previous_start = -1;
    last = -1;
    previous = -1;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_class[burst] == ABSENT || burst_start[burst] < epoch)
        continue;
      taken++;
      if (previous_start >= 0 && burst_start[burst] - previous_start < SPACING_LEGAL)
        spacing++;
      previous_start = burst_start[burst];
      if (!burst_adc_certain[burst])
        missing_high++;
      else if (estimate_missing(burst)) begin
        missing_low++;
        missing_high++;
      end
      previous = last;
      last = burst;
    end

    expect_register(ADDR_STATUS, 32'h5, '1, "STATUS after the traffic");
    expect_register(ADDR_ADC_BURSTS, taken, '1, "ADC_BURSTS after the traffic");
    expect_register(ADDR_ADC_SPACING, spacing, '1, "ADC_SPACING after the traffic");
    cfg_read_register(ADDR_ADC_MISSING, data);
    if (access_ok && (int'(data) < missing_low || int'(data) > missing_high))
      fail($sformatf("ADC_MISSING read %08h, expected %0d to %0d", data, missing_low, missing_high));
    expect_register(ADDR_DSP_BURSTS, dsp_count_at(1 << 30), '1, "DSP_BURSTS after the traffic");
    expect_register(ADDR_DSP_SLIPS, slips_expected, '1, "DSP_SLIPS after the traffic");

    // The last descriptor to complete is one of the last two bursts taken
    cfg_read_register(ADDR_LAST_EST, data);
    cfg_read_register(ADDR_LAST_PEAK, peak);
    if (last >= 0 && burst_adc_certain[last]) begin
      if (data === estimate_value(last)) begin
        if (peak !== peak_value(last))
          fail($sformatf("LAST_PEAK read %08h after the traffic, expected %08h", peak, peak_value(last)));
      end else if (previous >= 0 && burst_start[last] - burst_start[previous] < SPACING_LEGAL
                   && data === estimate_value(previous)) begin
        if (peak !== peak_value(previous))
          fail($sformatf("LAST_PEAK read %08h after the traffic, expected %08h", peak, peak_value(previous)));
      end else
        fail($sformatf("LAST_EST read %08h after the traffic, expected %08h (burst %0d)", data,
                       estimate_value(last), last));
    end

    expect_register(ADDR_CTRL, final_control, '1, "CTRL after the traffic");
    expect_register(ADDR_FIXED_INC, final_fixed, '1, "FIXED_INC after the traffic");
    expect_register(ADDR_SCRATCH, scratch_value, '1, "SCRATCH after the traffic");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after the traffic");
  endtask

  // Print the results and end the run
  function automatic void finish_run();
    real samples_per_cycle;
    int cut;
    int absent;
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (bursts_out > 0)
      $display("latency %0d to %0d clk_dsp cycles over %0d bursts", latency_min, latency_max, bursts_out);
    cut = 0;
    absent = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_seen[burst] && burst_cut[burst])
        cut++;
      if (!burst_seen[burst])
        absent++;
    end
    if (cut + absent > 0)
      $display("%0d bursts cut short and %0d never sent", cut, absent);
    if (latency_max >= 0 && latency_max - latency_min > 1)
      fail($sformatf("latency spread %0d clk_dsp cycles, above 1", latency_max - latency_min));
    if (estimates_timed > 0) begin
      $display("estimate ready between %0d and %0d clk_adc cycles after the start word (%0d bursts)",
               estimate_ready_low, estimate_ready_high, estimates_timed);
      if (estimate_ready_low > estimate_ready_high)
        fail("estimate ready time differs between bursts");
      if (estimate_ready_low >= ESTIMATE_LIMIT)
        fail($sformatf("estimate ready after cycle %0d, limit %0d", estimate_ready_low, ESTIMATE_LIMIT));
    end
    if (test_name == "reuse") begin
      $display("%0d bursts left on a later burst's descriptor, %0d expected", reuse_seen, reuse_expected);
      if (reuse_seen != reuse_expected)
        fail($sformatf("%0d bursts left with another burst's tag, the vectors give %0d", reuse_seen, reuse_expected));
    end
    if (test_name == "workload") begin
      samples_per_cycle = (last_valid_edge >= first_valid_edge && first_valid_edge >= 0)
                          ? 16.0 * valid_words / (last_valid_edge - first_valid_edge + 1) : 0.0;
      $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
    $finish;
  endfunction

  // Watchdog
  initial begin
    real limit_ns;
    wait (vectors_loaded);
    limit_ns = (word_count + 4000) * period_ns + 40000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  end

  // Main sequence
  initial begin
    #(0.001);
    if (test_name == "") begin
      fail("no +test=NAME given");
      finish_run();
    end
    load_vectors();
    plan_test();
    vectors_loaded = 1'b1;
    $display("test %s: %0d bursts, %0d cycles, clk_adc and clk_dsp %0.3f ns, clk_dsp phase %0.0f ps, %0d control writes",
             test_name, burst_count, word_count, period_ns, phase_ns * 1000.0, plan_count);

    // Reset every domain, then release
    rst_adc_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge clk_dsp);
    monitor_on = 1'b1;
    repeat (3) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_monitor_on = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, '1, "ID in the first clk_cfg cycle after reset", 1'b1);
    repeat (30) @(negedge clk_cfg);
    expect_register(ADDR_STATUS, 32'h5, '1, "STATUS after reset");
    if (test_name == "regs")
      check_register_map();
    if (test_name == "test_modes")
      script_test_modes();

    // Controls needed by the first bursts
    while (plan_next < plan_count && plan_not_before[plan_next] < 0)
      do_planned_write();
    repeat (10) @(negedge clk_cfg);
    stimulus_go = 1'b1;
    wait (stim_now >= 0);

    case (test_name)
      "reset_adc": script_reset_adc();
      "reset_dsp": script_reset_dsp();
      "reset_cfg": script_reset_cfg();
      "slip": script_slip();
      "regs": script_snapshots();
      default: ;
    endcase
    cfg_run_until(word_count);
    while (plan_next < plan_count)
      do_planned_write();
    wait (drive_done);
    check_steps();
    repeat (4) @(negedge clk_cfg);
    final_registers();
    finish_run();
  end

endmodule
