// Peak-share testbench

`timescale 1ns / 1ps

module peak_share_tb;

  // Design constants
  localparam int POINTS = 64;
  localparam logic [31:0] ID_VALUE = 32'h43F0_0000 + POINTS;
  localparam int LATENCY_LIMIT = 392;
  localparam int LATENCY_GUESS = 390;

  // Vector storage
  localparam int WORDS_MAX = 32768;
  localparam int BURSTS_MAX = 256;
  localparam int DRAIN_WORDS = 520;

  // Matching window for start words in clk_dsp cycles after they entered
  localparam int MATCH_LOW = 300;
  localparam int MATCH_HIGH = 460;
  localparam int LATENCY_LOW = 386;

  // Register checkpoint of a burst, in clk_adc cycles after its start word.
  // The model's result lands EST_LATENCY + 10 = 124 cycles after the start word at 64 points.
  localparam int CHECK_AFTER = 150;

  // Control copy transfer, and the wait for a copy to land after the traffic start or a reset, in clk_cfg cycles
  localparam int TRANSFER_CFG_CYCLES = 12;
  localparam int SETTLE_CFG_CYCLES = 16;

  // Reset placement in clk_adc cycles from the start words of the reset runs
  localparam int CFG_RESET_BURST = 1;
  localparam int ADC_RESET_BURST = 1;
  localparam int CFG_RESET_AFTER = 20;
  localparam int CFG_RELEASE_AFTER = 10;
  localparam int ADC_RESET_AFTER = 60;
  localparam int ADC_RELEASE_BEFORE = 10;
  localparam int ADC_DEFAULTS_WINDOW = 16;

  // The first west word taken after rst_adc_n is sampled on the 10th clk_adc edge, or the 11th
  localparam int ADC_FIRST_TAKEN = 9;
  localparam logic [31:0] IGNORED_SHARE = 32'h7;

  localparam int ACK_TIMEOUT = 64;
  localparam int FAIL_PRINT_LIMIT = 30;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FIXED_INC = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ADC_BURSTS = 8'h14;
  localparam logic [7:0] ADDR_ADC_MISSING = 8'h18;
  localparam logic [7:0] ADDR_LAST_EST = 8'h20;
  localparam logic [7:0] ADDR_LAST_PEAK = 8'h24;
  localparam logic [7:0] ADDR_PEAK_SHARE = 8'h34;

  // STATUS bits
  localparam int ADC_RUNNING = 0;
  localparam int ADC_IN_RESET = 3;

  // Estimate status
  localparam int STATUS_ESTIMATED = 1;
  localparam int STATUS_MISSING = 2;

  // Burst classes
  localparam int MUST = 0;
  localparam int ABSENT = 1;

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
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .test_capture (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Run settings
  string test_name = "";
  string cases_dir = "tests/cases/peak_share";
  real period_ns = 0.8;
  real phase_ns = 0.3;
  real cfg_period_ns = 10.0;
  real cfg_offset_ns = 1.37;
  int verbose = 0;
  int transfer_margin = 150;
  int recovery = 200;

  // Vectors
  logic [207:0] stimulus [WORDS_MAX];
  logic [207:0] expected [WORDS_MAX];
  logic [11:0] share_plan [BURSTS_MAX];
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
  int burst_ratio [BURSTS_MAX];
  int burst_share_low [BURSTS_MAX];

  // Plan and observations per burst
  int burst_class [BURSTS_MAX];
  bit burst_checked [BURSTS_MAX];
  bit burst_sampled [BURSTS_MAX];
  int burst_edge [BURSTS_MAX];
  bit burst_seen [BURSTS_MAX];

  // Reset plan in stimulus cycles, -1 where the run has none
  int adc_reset_at = -1;
  int adc_release_at = -1;
  int cfg_reset_at = -1;
  int cfg_release_at = -1;

  // Register values that the bench has set
  logic [31:0] share_value = '0;
  logic [31:0] ctrl_value = 32'h5;
  logic [31:0] fixed_value = '0;
  logic [31:0] scratch_value = '0;

  // Progress and results
  int failures = 0;
  int checks = 0;
  bit vectors_loaded = 1'b0;
  bit stimulus_go = 1'b0;
  bit drive_done = 1'b0;
  bit monitor_on = 1'b0;
  bit cfg_monitor_on = 1'b0;
  bit run_finished = 1'b0;
  int drive_index = -1;
  int stim_now = -1;
  int dsp_edges = 0;
  int bursts_out = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_reference = -1;
  int marked_seen = 0;
  bit adc_released = 1'b0;
  real adc_release_time = 0.0;

  // Output checker state
  int current_burst = -1;
  int current_index = 0;
  bit current_failed = 1'b0;
  int expiry_next = 0;

  // Register port state
  bit access_ok = 1'b0;
  int access_ack_cycle = 0;
  bit request_at_edge = 1'b0;
  bit cfg_reset_at_edge = 1'b0;
  bit previous_ack = 1'b0;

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

  // Control bits {derotate_enable, fixed_enable, est_enable} of a burst mode
  function automatic logic [31:0] mode_control(input int mode);
    case (mode)
      1: return 32'h4;
      2: return 32'h7;
      default: return 32'h5;
    endcase
  endfunction

  // Expected LAST_EST and LAST_PEAK after a burst completes
  function automatic logic [31:0] estimate_value(input int burst);
    return {4'b0, burst_tag[burst][7:0], burst_status[burst][1:0], burst_inc[burst][17:0]};
  endfunction

  function automatic logic [31:0] peak_value(input int burst);
    return {13'b0, burst_share_low[burst][0], burst_valid_count[burst][5:0], burst_exponent[burst][3:0],
            burst_peak[burst][7:0]};
  endfunction

  // Count the space-separated fields of a line
  function automatic int count_fields(input string line);
    int count;
    bit in_field;
    count = 0;
    in_field = 1'b0;
    for (int index = 0; index < line.len(); index++)
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n" || line[index] == "\r")
        in_field = 1'b0;
      else if (!in_field) begin
        in_field = 1'b1;
        count++;
      end
    return count;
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
    int values [13];
    int current;
    base = {cases_dir, "/", test_name};
    foreach (values[index])
      values[index] = 0;

    file = $fopen({base, ".stim"}, "r");
    if (file == 0) begin
      fail({"cannot open ", base, ".stim"});
      finish_run();
    end
    $fclose(file);
    file = $fopen({base, ".share"}, "r");
    if (file == 0) begin
      fail({"cannot open ", base, ".share"});
      finish_run();
    end
    $fclose(file);

    // Mark unread words so that the length can be found
    for (int index = 0; index < WORDS_MAX; index++) begin
      stimulus[index] = '1;
      expected[index] = '1;
    end
    for (int index = 0; index < BURSTS_MAX; index++)
      share_plan[index] = '1;
    $readmemh({base, ".stim"}, stimulus);
    $readmemh({base, ".out"}, expected);
    $readmemh({base, ".share"}, share_plan);
    word_count = 0;
    while (word_count < WORDS_MAX && stimulus[word_count][207:202] == 6'b0)
      word_count++;
    for (int index = 0; index < word_count; index++)
      if (expected[index][207:202] != 6'b0) begin
        fail($sformatf("%s.out is shorter than %s.stim (%0d words)", base, base, word_count));
        break;
      end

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

    // Read the burst list, with or without the ratio fields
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
      values[11] = 0;
      values[12] = 0;
      if (count_fields(line) == 13)
        fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2],
                         values[3], values[4], values[5], values[6], values[7], values[8], values[9], values[10],
                         values[11], values[12]);
      else
        fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                         values[4], values[5], values[6], values[7], values[8], values[9], values[10]);
      if (fields <= 0)
        continue;
      if (fields != 11 && fields != 13) begin
        fail($sformatf("%s.bursts line %0d has %0d fields", base, listed + 2, fields));
        continue;
      end
      if (listed < BURSTS_MAX) begin
        if (listed >= burst_count || values[0] != burst_start[listed])
          fail($sformatf("%s.bursts burst %0d starts at %0d, the stimulus has no start word there", base,
                         listed, values[0]));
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
        burst_ratio[listed] = values[11];
        burst_share_low[listed] = values[12];
      end
      listed++;
    end
    $fclose(file);
    if (listed != burst_count || declared != burst_count)
      fail($sformatf("%s.bursts lists %0d bursts (count %0d), the stimulus has %0d start words", base, listed,
                     declared, burst_count));
    for (int burst = 0; burst < burst_count; burst++)
      if (share_plan[burst] === '1) begin
        fail($sformatf("%s.share has no line for burst %0d", base, burst));
        break;
      end
  endtask

  // Check that the vectors show what they claim, before any of them is driven
  task automatic check_vectors();
    logic [207:0] word;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_ratio[burst] > 15 || burst_share_low[burst] > 1)
        fail($sformatf("burst %0d: ratio %0d and share_low %0d out of range", burst, burst_ratio[burst],
                       burst_share_low[burst]));
      if (burst_mode[burst] > 2)
        fail($sformatf("burst %0d: mode %0d is not used by this bench", burst, burst_mode[burst]));
      if (burst_leave_tag[burst] != burst_tag[burst])
        fail($sformatf("burst %0d: leaves on another burst's descriptor, which this bench does not follow", burst));
      if (burst_share_low[burst] == 1) begin
        if (burst_status[burst] != STATUS_MISSING || burst_inc[burst] != 0 || burst_leave_inc[burst] != 0)
          fail($sformatf("burst %0d: share_low 1 but status %0d, inc %05h, leave_inc %05h", burst,
                         burst_status[burst], burst_inc[burst], burst_leave_inc[burst]));
        if (burst_ratio[burst] == 0)
          fail($sformatf("burst %0d: share_low 1 at r = 0", burst));
      end

      // A zero increment leaves every valid word unchanged, with the burst's tag
      if (burst_leave_inc[burst] == 0)
        for (int index = burst_start[burst]; index < burst_end[burst]; index++) begin
          word = stimulus[index];
          if (word[201] === 1'b1)
            word = {6'b0, 1'b1, word[200], burst_tag[burst][7:0], word[191:0]};
          else
            word = '0;
          if (expected[index] !== word) begin
            fail($sformatf("burst %0d: increment 0, yet %s.out changes stimulus word %0d", burst, test_name, index));
            break;
          end
        end
    end
  endtask

  // Place the resets and hold the vectors to the register plan of the run
  task automatic plan_run();
    logic [31:0] copy;
    logic [31:0] held;
    int plan_line;
    transfer_margin = int'($ceil(TRANSFER_CFG_CYCLES * cfg_period_ns / period_ns));
    recovery = int'($ceil((TRANSFER_CFG_CYCLES + SETTLE_CFG_CYCLES) * cfg_period_ns / period_ns));
    case (test_name)
      "noise", "worst_bin", "equality", "change", "regs", "ratio_off": ;
      "reset_cfg": begin
        need_bursts(CFG_RESET_BURST + 4);
        cfg_reset_at = burst_start[CFG_RESET_BURST] + CFG_RESET_AFTER;
        cfg_release_at = burst_start[CFG_RESET_BURST + 1] + CFG_RELEASE_AFTER;
      end
      "reset_adc": begin
        need_bursts(ADC_RESET_BURST + 4);
        adc_reset_at = burst_start[ADC_RESET_BURST] + ADC_RESET_AFTER;
        adc_release_at = burst_start[ADC_RESET_BURST + 1] - ADC_RELEASE_BEFORE;
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    // Classes: a burst whose start word is in the delay line at rst_adc_n, or that starts during it, never leaves
    for (int burst = 0; burst < burst_count; burst++) begin
      burst_class[burst] = MUST;
      burst_checked[burst] = 1'b1;
      burst_sampled[burst] = 1'b0;
      burst_seen[burst] = 1'b0;
      if (adc_reset_at >= 0) begin
        if (burst_start[burst] < adc_reset_at && burst_start[burst] + LATENCY_LOW > adc_reset_at)
          burst_class[burst] = ABSENT;
        if (burst_start[burst] >= adc_reset_at && burst_start[burst] < adc_release_at + ADC_FIRST_TAKEN)
          burst_class[burst] = ABSENT;
        if (burst_start[burst] == adc_release_at + ADC_FIRST_TAKEN)
          fail($sformatf("burst %0d starts on the word that rst_adc_n may or may not drop", burst));
        if (burst_start[burst] + LATENCY_LOW <= adc_reset_at)
          for (int index = burst_start[burst]; index < burst_end[burst]; index++)
            if (stimulus[index][201] && index + LATENCY_LIMIT + 8 > adc_reset_at) begin
              fail($sformatf("burst %0d is still leaving at rst_adc_n, which the run must avoid", burst));
              break;
            end
      end
      if (burst_class[burst] == ABSENT)
        burst_checked[burst] = 1'b0;
      if (cfg_reset_at >= 0 && burst_start[burst] + CHECK_AFTER >= cfg_reset_at
          && burst_start[burst] + CHECK_AFTER < cfg_release_at)
        burst_checked[burst] = 1'b0;
    end

    // Follow PEAK_SHARE and the clk_adc copy through the plan. A fast reset gives the copy
    // r = 0 until it is reloaded, and rst_cfg_n returns PEAK_SHARE itself to 0.
    held = '0;
    for (int burst = 0; burst < burst_count; burst++) begin
      plan_line = int'(share_plan[burst]);
      if (plan_line[3:0] > 2)
        fail($sformatf("%s.share line %0d asks for %0d writes", test_name, burst, plan_line[3:0]));
      if (plan_line[3:0] != 0) begin
        held = {28'b0, plan_line[7:4]};
        if (cfg_reset_at >= 0 && burst > 0 && burst_start[burst - 1] + 60 > cfg_reset_at
            && burst_start[burst - 1] < cfg_release_at)
          fail($sformatf("burst %0d: its PEAK_SHARE write would meet rst_cfg_n", burst));
      end
      copy = held;
      if (adc_reset_at >= 0 && burst_start[burst] >= adc_release_at) begin
        if (burst_start[burst] < adc_release_at + ADC_DEFAULTS_WINDOW)
          copy = '0;
        else if (burst_start[burst] < adc_release_at + recovery)
          fail($sformatf("burst %0d starts while the clk_adc copy may be reloading", burst));
      end
      if (cfg_reset_at >= 0 && burst_start[burst] >= cfg_release_at
          && burst_start[burst] < cfg_release_at + recovery)
        fail($sformatf("burst %0d starts while the copy of the reset values may be landing", burst));
      if (burst_class[burst] != ABSENT && int'(copy) != burst_ratio[burst])
        fail($sformatf("burst %0d: the vectors give r = %0d, the register plan %0d", burst, burst_ratio[burst],
                       copy));
      if (cfg_reset_at >= 0 && burst_start[burst] < cfg_release_at
          && (burst + 1 == burst_count || burst_start[burst + 1] >= cfg_release_at))
        held = '0;
    end
  endtask

  function automatic void need_bursts(input int count);
    if (burst_count < count) begin
      fail($sformatf("test %s needs at least %0d bursts, the vectors have %0d", test_name, count, burst_count));
      finish_run();
    end
  endfunction

  // Clocks
  initial begin
    int phase_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("verbose=%d", verbose));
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
        forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
      end
      begin
        #(cfg_offset_ns);
        forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // Drive the west port, with rst_adc_n at the planned cycles
  initial begin
    wait (stimulus_go);
    for (int index = 0; index < word_count + DRAIN_WORDS; index++) begin
      @(negedge clk_adc);
      if (index == adc_reset_at) begin
        rst_adc_n = 1'b0;
        $display("rst_adc_n asserted before stimulus cycle %0d, in burst %0d", index, word_burst[index]);
      end
      if (index == adc_release_at) begin
        rst_adc_n = 1'b1;
        adc_release_time = $realtime;
        adc_released = 1'b1;
        $display("rst_adc_n released before stimulus cycle %0d", index);
      end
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

  // Sample the west port as the design does
  always @(posedge clk_adc) begin
    int burst;
    stim_now = drive_index;
    if (drive_index >= 0 && drive_index < word_count && adc_valid === 1'b1 && adc_start === 1'b1) begin
      burst = word_burst[drive_index];
      burst_edge[burst] = dsp_edges;
      burst_sampled[burst] = 1'b1;
    end
  end

  always @(posedge clk_dsp)
    dsp_edges++;

  // Check the east port once a cycle, between clk_dsp edges
  always @(negedge clk_dsp)
    if (monitor_on)
      check_output();

  function automatic void check_output();
    logic [207:0] got;
    got = {6'b0, dsp_valid, dsp_start, dsp_tag, dsp_data};
    if ($isunknown({dsp_valid, dsp_start})) begin
      fail($sformatf("clk_dsp edge %0d: dsp_valid or dsp_start unknown", dsp_edges));
      return;
    end
    if (dsp_valid !== 1'b1 && (dsp_start !== 1'b0 || dsp_tag !== '0 || dsp_data !== '0)) begin
      fail($sformatf("clk_dsp edge %0d: dsp_valid is 0 but %s", dsp_edges, word_text(got)));
      return;
    end
    expire_bursts();
    if (dsp_start === 1'b1) begin
      begin_burst(got);
      return;
    end
    if (current_burst >= 0) begin
      current_index++;
      if (current_index >= burst_end[current_burst])
        current_burst = -1;
      else begin
        compare_word(got);
        return;
      end
    end
    if (got !== '0)
      fail($sformatf("clk_dsp edge %0d: valid word without a start word before it, %s", dsp_edges,
                     word_text(got)));
  endfunction

  // Match a start word to its burst by latency
  function automatic void begin_burst(input logic [207:0] got);
    int chosen;
    int latency;
    int target;
    int distance;
    int best;
    if (current_burst >= 0 && current_index + 1 < burst_end[current_burst])
      fail($sformatf("clk_dsp edge %0d: start word cuts burst %0d", dsp_edges, current_burst));
    current_burst = -1;
    target = (latency_reference >= 0) ? latency_reference : LATENCY_GUESS;
    chosen = -1;
    best = 1 << 30;
    for (int burst = expiry_next; burst < burst_count; burst++) begin
      if (!burst_sampled[burst])
        break;
      if (burst_seen[burst])
        continue;
      latency = dsp_edges - burst_edge[burst];
      if (latency < MATCH_LOW || latency > MATCH_HIGH)
        continue;
      distance = (latency > target) ? latency - target : target - latency;
      if (distance < best) begin
        best = distance;
        chosen = burst;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("clk_dsp edge %0d: start word with tag %02h matches no burst", dsp_edges, got[199:192]));
      return;
    end
    latency = dsp_edges - burst_edge[chosen];
    burst_seen[chosen] = 1'b1;
    if (latency_reference < 0)
      latency_reference = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("burst %0d: latency %0d clk_dsp cycles, above %0d", chosen, latency, LATENCY_LIMIT));
    if (burst_class[chosen] == ABSENT)
      fail($sformatf("burst %0d (tag %02h) was in the delay line or entered during rst_adc_n, yet it left",
                     chosen, burst_tag[chosen]));
    current_burst = chosen;
    current_index = burst_start[chosen];
    current_failed = 1'b0;
    bursts_out++;
    if (verbose > 0)
      $display("burst %0d (tag %02h, r %0d, share_low %0d) left with latency %0d", chosen, burst_tag[chosen],
               burst_ratio[chosen], burst_share_low[chosen], latency);
    compare_word(got);
  endfunction

  function automatic void compare_word(input logic [207:0] got);
    if (got !== expected[current_index] && !current_failed) begin
      current_failed = 1'b1;
      fail($sformatf("burst %0d (r %0d, share_low %0d, increment %05h) word %0d: expected %s, got %s",
                     current_burst, burst_ratio[current_burst], burst_share_low[current_burst],
                     burst_leave_inc[current_burst], current_index - burst_start[current_burst],
                     word_text(expected[current_index]), word_text(got)));
    end
  endfunction

  // Flag bursts that should have left by now
  function automatic void expire_bursts();
    while (expiry_next < burst_count && burst_sampled[expiry_next]
           && dsp_edges - burst_edge[expiry_next] > MATCH_HIGH) begin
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

  // One four-phase register access
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0);
    int waited;
    int waited_total;
    if (!immediate)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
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
    waited_total = waited;
    if (!immediate && (address[7:2] <= ADDR_SCRATCH[7:2] || address[7:2] == ADDR_PEAK_SHARE[7:2]) && waited != 1)
      fail($sformatf("cfg_ack for register %02h came %0d clk_cfg cycles after the request, not on the first edge",
                     address, waited));
    if (write && cfg_rdata !== '0)
      fail($sformatf("cfg_rdata %08h during the acknowledge of a write to %02h", cfg_rdata, address));
    access_ack_cycle = stim_now;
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
      $display("register %s %02h %08h, acknowledged at stimulus cycle %0d after %0d clk_cfg cycles",
               write ? "write" : "read", address, write ? data : read_data, access_ack_cycle, waited_total);
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data, input bit immediate = 1'b0);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored, immediate);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what,
                                 input bit immediate = 1'b0);
    logic [31:0] data;
    cfg_access(1'b0, address, '0, data, immediate);
    checks++;
    if (access_ok && data !== value)
      fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, data, value));
  endtask

  // Serve the register port until a stimulus cycle
  task automatic cfg_wait_until(input int cycle);
    while (stim_now < cycle)
      @(negedge clk_cfg);
  endtask

  // Write PEAK_SHARE and CTRL for a burst after the previous start word
  task automatic prepare_burst(input int burst, input bit before_traffic);
    int plan_line;
    logic [31:0] control;
    plan_line = int'(share_plan[burst]);
    if (plan_line[3:0] == 2) begin
      cfg_write_register(ADDR_PEAK_SHARE, {28'b0, plan_line[11:8]});
      share_value = {28'b0, plan_line[11:8]};
    end
    if (plan_line[3:0] != 0) begin
      cfg_write_register(ADDR_PEAK_SHARE, {28'hABCDEF0, plan_line[7:4]});
      share_value = {28'b0, plan_line[7:4]};
    end
    if (burst_mode[burst] == 2 && fixed_value != burst_fixed_inc[burst]) begin
      fixed_value = burst_fixed_inc[burst];
      cfg_write_register(ADDR_FIXED_INC, fixed_value);
    end
    control = mode_control(burst_mode[burst]);
    if (control != ctrl_value) begin
      ctrl_value = control;
      cfg_write_register(ADDR_CTRL, ctrl_value);
    end
    if (plan_line[3:0] != 0 && verbose > 0)
      $display("PEAK_SHARE set to %0d for burst %0d at stimulus cycle %0d", share_value, burst, access_ack_cycle);
    if (!before_traffic && access_ok && access_ack_cycle > burst_start[burst] - transfer_margin)
      fail($sformatf("controls for burst %0d acknowledged at cycle %0d, less than %0d cycles before its start word",
                     burst, access_ack_cycle, transfer_margin));
    if (plan_line[3:0] != 0)
      expect_register(ADDR_PEAK_SHARE, share_value, "PEAK_SHARE after a write");
  endtask

  // Missing results since the last rst_adc_n, up to and including a burst
  function automatic int missing_through(input int last);
    int count;
    int epoch;
    epoch = (adc_reset_at >= 0 && burst_start[last] >= adc_reset_at) ? adc_reset_at : -1;
    count = 0;
    for (int burst = 0; burst <= last; burst++)
      if (burst_class[burst] != ABSENT && burst_start[burst] >= epoch && burst_status[burst] == STATUS_MISSING)
        count++;
    return count;
  endfunction

  // Read the registers that a burst's completion sets
  task automatic checkpoint(input int burst);
    cfg_wait_until(burst_start[burst] + CHECK_AFTER);
    expect_register(ADDR_LAST_EST, estimate_value(burst), $sformatf("LAST_EST after burst %0d", burst));
    expect_register(ADDR_LAST_PEAK, peak_value(burst), $sformatf("LAST_PEAK after burst %0d (r %0d, share_low %0d)",
                                                                 burst, burst_ratio[burst], burst_share_low[burst]));
    expect_register(ADDR_ADC_MISSING, missing_through(burst), $sformatf("ADC_MISSING after burst %0d", burst));
    if (burst_share_low[burst] == 1)
      marked_seen++;
    if (burst + 1 < burst_count && access_ack_cycle >= burst_start[burst + 1])
      fail($sformatf("the reads after burst %0d ended at cycle %0d, after the next start word", burst,
                     access_ack_cycle));
  endtask

  // PEAK_SHARE fields, aliases and neighbours, before the traffic
  task automatic check_share_register();
    $display("checking PEAK_SHARE and its neighbours");
    expect_register(ADDR_PEAK_SHARE, '0, "PEAK_SHARE default");
    for (int offset = 1; offset < 4; offset++)
      expect_register(ADDR_PEAK_SHARE | offset[7:0], '0, "PEAK_SHARE default at a byte offset");
    cfg_write_register(ADDR_PEAK_SHARE, 32'hFFFF_FFFF);
    expect_register(ADDR_PEAK_SHARE, 32'hF, "PEAK_SHARE with every bit written");
    cfg_write_register(ADDR_PEAK_SHARE, 32'h5A5A_5A5A);
    expect_register(ADDR_PEAK_SHARE, 32'hA, "PEAK_SHARE");
    expect_register(ADDR_PEAK_SHARE | 8'h3, 32'hA, "PEAK_SHARE at byte offset 3");
    cfg_write_register(ADDR_PEAK_SHARE | 8'h2, 32'hFFFF_FFF3);
    expect_register(ADDR_PEAK_SHARE, 32'h3, "PEAK_SHARE written at byte offset 2");

    // Neighbours and other registers keep their own values
    cfg_write_register(8'h30, 32'hFFFF_FFFF);
    cfg_write_register(8'h38, 32'hFFFF_FFFF);
    cfg_write_register(ADDR_LAST_PEAK, 32'hFFFF_FFFF);
    cfg_write_register(ADDR_ADC_MISSING, 32'hFFFF_FFFF);
    expect_register(8'h30, '0, "unmapped 30 after a write");
    expect_register(8'h38, '0, "unmapped 38 after a write");
    expect_register(ADDR_LAST_PEAK, '0, "LAST_PEAK after a write");
    expect_register(ADDR_ADC_MISSING, '0, "ADC_MISSING after a write");
    expect_register(ADDR_PEAK_SHARE, 32'h3, "PEAK_SHARE after writes to other addresses");
    cfg_write_register(ADDR_SCRATCH, 32'hC);
    scratch_value = 32'hC;
    cfg_write_register(ADDR_FIXED_INC, 32'h0);
    expect_register(ADDR_PEAK_SHARE, 32'h3, "PEAK_SHARE after SCRATCH and FIXED_INC writes");
    expect_register(ADDR_CTRL, 32'h5, "CTRL after PEAK_SHARE writes");
    expect_register(ADDR_SCRATCH, 32'hC, "SCRATCH after PEAK_SHARE writes");
    expect_register(ADDR_FIXED_INC, 32'h0, "FIXED_INC after PEAK_SHARE writes");
    expect_register(ADDR_ID, ID_VALUE, "ID after PEAK_SHARE writes");
    cfg_write_register(ADDR_PEAK_SHARE, 32'h0);
    share_value = '0;
  endtask

  // rst_cfg_n alone while a burst is in flight and another starts
  task automatic script_reset_cfg();
    logic [31:0] ignored;
    cfg_wait_until(cfg_reset_at);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    $display("rst_cfg_n asserted at stimulus cycle %0d, in burst %0d", stim_now, word_burst[stim_now]);

    // A write of PEAK_SHARE during the reset must be ignored
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = ADDR_PEAK_SHARE;
    cfg_wdata = IGNORED_SHARE;
    repeat (6) @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    cfg_wait_until(cfg_release_at);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("rst_cfg_n released at stimulus cycle %0d, in burst %0d", stim_now, word_burst[stim_now]);
    share_value = '0;
    ctrl_value = 32'h5;
    fixed_value = '0;
    scratch_value = '0;
    expect_register(ADDR_PEAK_SHARE, '0, "PEAK_SHARE in the first clk_cfg cycle after rst_cfg_n", 1'b1);
    expect_register(ADDR_CTRL, 32'h5, "CTRL after rst_cfg_n");
    expect_register(ADDR_SCRATCH, '0, "SCRATCH after rst_cfg_n");
  endtask

  // Reads during rst_adc_n and in the first clk_cfg cycle after it
  task automatic script_reset_adc();
    logic [31:0] data;
    cfg_wait_until(adc_reset_at + 2);
    expect_register(ADDR_PEAK_SHARE, share_value, "PEAK_SHARE during rst_adc_n");
    repeat (4) @(negedge clk_cfg);
    cfg_access(1'b0, ADDR_STATUS, '0, data);
    if (access_ok && (data[ADC_IN_RESET] !== 1'b1 || data[ADC_RUNNING] !== 1'b0))
      fail($sformatf("STATUS read %08h during rst_adc_n", data));
    expect_register(ADDR_LAST_EST, '0, "LAST_EST during rst_adc_n");
    expect_register(ADDR_LAST_PEAK, '0, "LAST_PEAK during rst_adc_n");
    expect_register(ADDR_ADC_MISSING, '0, "ADC_MISSING during rst_adc_n");
    wait (adc_released);
    if ($realtime - adc_release_time > 0.01)
      fail("register access after rst_adc_n came too late for its first clk_cfg cycle");
    expect_register(ADDR_PEAK_SHARE, share_value, "PEAK_SHARE in the first clk_cfg cycle after rst_adc_n", 1'b1);
    expect_register(ADDR_ADC_MISSING, '0, "ADC_MISSING after rst_adc_n");
    expect_register(ADDR_CTRL, ctrl_value, "CTRL after rst_adc_n");
  endtask

  // Registers after the traffic has drained
  task automatic final_registers();
    int last;
    int taken;
    last = -1;
    taken = 0;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_class[burst] != ABSENT) begin
        last = burst;
        if (adc_reset_at < 0 || burst_start[burst] >= adc_reset_at)
          taken++;
      end
    expect_register(ADDR_STATUS, 32'h5, "STATUS after the traffic");
    expect_register(ADDR_ADC_BURSTS, taken, "ADC_BURSTS after the traffic");
    if (last >= 0) begin
      expect_register(ADDR_ADC_MISSING, missing_through(last), "ADC_MISSING after the traffic");
      expect_register(ADDR_LAST_EST, estimate_value(last), "LAST_EST after the traffic");
      expect_register(ADDR_LAST_PEAK, peak_value(last), "LAST_PEAK after the traffic");
    end
    expect_register(ADDR_PEAK_SHARE, share_value, "PEAK_SHARE after the traffic");
    expect_register(ADDR_CTRL, ctrl_value, "CTRL after the traffic");
    expect_register(ADDR_SCRATCH, scratch_value, "SCRATCH after the traffic");
  endtask

  // Print the results and end the run
  function automatic void finish_run();
    int estimated;
    int marked;
    if (run_finished)
      return;
    run_finished = 1'b1;
    estimated = 0;
    marked = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst_status[burst] == STATUS_ESTIMATED)
        estimated++;
      if (burst_share_low[burst] == 1)
        marked++;
    end
    if (bursts_out > 0)
      $display("%0d bursts out, latency %0d to %0d clk_dsp cycles", bursts_out, latency_min, latency_max);
    $display("%0d of %0d bursts estimated, %0d marked by the peak-share test, %0d of them read back in %0d register checks",
             estimated, burst_count, marked, marked_seen, checks);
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
    check_vectors();
    plan_run();
    vectors_loaded = 1'b1;
    $display("test %s: %0d bursts, %0d cycles, clk_adc and clk_dsp %0.3f ns, clk_dsp phase %0.0f ps", test_name,
             burst_count, word_count, period_ns, phase_ns * 1000.0);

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
    expect_register(ADDR_ID, ID_VALUE, "ID in the first clk_cfg cycle after reset", 1'b1);
    repeat (30) @(negedge clk_cfg);
    expect_register(ADDR_STATUS, 32'h5, "STATUS after reset");
    expect_register(ADDR_PEAK_SHARE, '0, "PEAK_SHARE after reset");
    expect_register(ADDR_LAST_PEAK, '0, "LAST_PEAK after reset");
    if (test_name == "regs")
      check_share_register();

    // Controls of the first burst, then wait for the copy to land
    if (burst_count > 0)
      prepare_burst(0, 1'b1);
    repeat (SETTLE_CFG_CYCLES) @(negedge clk_cfg);
    stimulus_go = 1'b1;
    wait (stim_now >= 0);

    // Per burst: the next burst's controls while this result is in flight, then its registers
    for (int burst = 0; burst < burst_count; burst++) begin
      cfg_wait_until(burst_start[burst] + 1);
      if (burst + 1 < burst_count)
        prepare_burst(burst + 1, 1'b0);
      if (test_name == "reset_cfg" && burst == CFG_RESET_BURST)
        script_reset_cfg();
      if (test_name == "reset_adc" && burst == ADC_RESET_BURST)
        script_reset_adc();
      if (burst_checked[burst])
        checkpoint(burst);
    end

    wait (drive_done);
    repeat (4) @(negedge clk_cfg);
    final_registers();
    finish_run();
  end

endmodule
