// Whole-block datapath testbench with a zero increment
//
// +case=basic (the default) sends two bursts and checks each east word against its
// west word one fixed latency later. The east-port cases follow every burst with a
// monitor instead: +case=slip_forward and +case=slip_backward sweep a clock drift
// that makes the read side realign at every distance from the read of a start
// word, and +case=dsp_reset pulls rst_dsp_n low at points across a clk_dsp cycle
// while a burst leaves.

`timescale 1ns/1ps

module tb_top;

  localparam int LATENCY = 390;

  logic         clk_adc = 1'b0;
  logic         clk_dsp = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         adc_valid = 1'b0;
  logic         adc_start = 1'b0;
  logic [7:0]   adc_tag = '0;
  logic [191:0] adc_data = '0;
  logic         dsp_valid;
  logic         dsp_start;
  logic [7:0]   dsp_tag;
  logic [191:0] dsp_data;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [39:0]  scan_out;
  real          dsp_phase = 0.37;

  // +case=basic (the default) runs both fast clocks at 800 ps. The east-port
  // cases run them at 714 ps, the rated clock of the 1.4 GHz grade, and the
  // slip cases stretch or shorten clk_adc for a while (adc_half).
  string        test_case = "basic";
  real          adc_half = 0.4;
  real          dsp_half = 0.4;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    if (test_case != "basic") begin
      adc_half = 0.357;
    end
    forever #(adc_half) clk_adc = ~clk_adc;
  end

  always #5.0 clk_cfg = ~clk_cfg;

  initial begin
    string dsp_case = "basic";
    void'($value$plusargs("case=%s", dsp_case));
    void'($value$plusargs("dsp_phase=%f", dsp_phase));
    if (dsp_case != "basic") begin
      dsp_half = 0.357;
    end
    #(dsp_phase);
    forever #(dsp_half) clk_dsp = ~clk_dsp;
  end

  vologda_cfo #(.FFT_POINTS(128)) u_dut (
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
    .scan_out     (scan_out)
  );

  int errors = 0;

  // Register port, four-phase handshake
  task automatic cfg_access(logic write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    while (!cfg_ack) @(negedge clk_cfg);
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge clk_cfg);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    $display("%s = %h", name, value);
    if (value !== expected) begin
      $error("%s reads %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  // Count clk_dsp edges and note the count at every clk_adc edge
  localparam int SLOTS = 4096;

  int           dsp_count = 0;
  int           adc_count = 0;
  logic         expect_known [SLOTS];
  logic [201:0] expect_word [SLOTS];

  always @(posedge clk_dsp) begin
    dsp_count++;
  end

  // Expected east word of each sampled west word, LATENCY clk_dsp edges later
  logic burst_open = 1'b0;
  logic [7:0] burst_tag = '0;

  always @(posedge clk_adc) begin
    int slot;
    adc_count++;
    slot = (dsp_count + LATENCY) % SLOTS;
    if (adc_valid && adc_start) begin
      burst_open = 1'b1;
      burst_tag  = adc_tag;
    end
    expect_known[slot] = u_dut.running;
    if (adc_valid && burst_open) begin
      expect_word[slot] = {1'b1, adc_start, burst_tag, adc_data};
    end else begin
      expect_word[slot] = '0;
    end
  end

  // Compare each east word with its west word. The outputs settle in the
  // first three clk_dsp edges of the power-up reset.
  int words_checked = 0;
  int valid_seen = 0;
  int first_start_latency = -1;
  int start_adc_count = -1;
  int start_dsp_count = 0;

  always @(posedge clk_dsp) begin
    int slot;
    #0.05;
    slot = dsp_count % SLOTS;
    if (test_case != "basic") begin
      // the east-port cases check with the burst monitor below
    end else if (expect_known[slot] === 1'b1) begin
      if ({dsp_valid, dsp_start, dsp_tag, dsp_data} !== expect_word[slot]) begin
        if (errors < 10) begin
          $error("east word at clk_dsp edge %0d: %b %b %h %h, expected %h", dsp_count,
                 dsp_valid, dsp_start, dsp_tag, dsp_data, expect_word[slot]);
        end
        errors++;
      end
      words_checked++;
    end else if (dsp_count > 3
                 && (dsp_valid !== 1'b0 || dsp_start !== 1'b0 || dsp_tag !== '0 || dsp_data !== '0)) begin
      $error("east port not idle at clk_dsp edge %0d", dsp_count);
      errors++;
    end
    if (dsp_valid && dsp_start && first_start_latency < 0) begin
      first_start_latency = dsp_count - start_dsp_count;
    end
    valid_seen += int'(dsp_valid === 1'b1);
  end

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int part = 0; part < 6; part++) begin
      word[32 * part +: 32] = $urandom;
    end
    return word;
  endfunction

  // Drive one burst, with invalid words where gap_every divides the index
  task automatic send_burst(logic [7:0] tag, int length, int gap_every, logic measure);
    for (int word_index = 0; word_index < length; word_index++) begin
      @(negedge clk_adc);
      adc_valid = (word_index == 0) || (word_index % gap_every != 0);
      adc_start = (word_index == 0);
      adc_tag   = tag;
      adc_data  = random_word();
      if (word_index == 0 && measure) begin
        @(posedge clk_adc);
        start_dsp_count = dsp_count;
      end
    end
    @(negedge clk_adc);
    adc_valid = 1'b0;
    adc_start = 1'b0;
    adc_data  = random_word();
  endtask

  // Burst monitor of the east-port cases. It keeps each west burst's cycles,
  // valid or not, from its start word until the next start word, and follows
  // each east burst through them. An east burst must be a prefix of its west
  // burst, cycle for cycle; each start word leaves once; a burst that stopped
  // never resumes; an idle east cycle is all zeros; and from the first clk_dsp
  // edge after rst_dsp_n falls until it rises, nothing leaves. Each burst has a
  // tag of its own.
  bit           monitor_on = 1'b0;
  logic [192:0] west_cycles [256][$];
  int           west_valid [256];
  int           west_start_dsp [256];
  bit           west_seen [256];
  int           west_tag = -1;

  always @(posedge clk_adc) begin
    if (monitor_on) begin
      if (adc_valid && adc_start) begin
        west_tag = adc_tag;
        if (west_seen[west_tag]) begin
          $error("the bench sent tag %h twice", adc_tag);
          errors++;
        end
        west_seen[west_tag]      = 1'b1;
        west_start_dsp[west_tag] = dsp_count;
      end
      if (west_tag >= 0) begin
        west_cycles[west_tag].push_back({adc_valid, adc_data});
        west_valid[west_tag] += int'(adc_valid);
      end
    end
  end

  int  east_tag = -1;
  int  east_index = 0;
  bit  east_open = 1'b0;
  bit  east_started [256];
  int  east_sent [256];
  int  east_latency [256];
  int  east_starts = 0;
  bit  reset_check = 1'b0;
  int  reset_fall_edge = 0;
  int  monitor_errors = 0;

  task automatic monitor_error(string text);
    if (monitor_errors < 12) begin
      $display("ERROR clk_dsp edge %0d (probe %0d): %s", dsp_count, probe_edge, text);
    end
    monitor_errors++;
    errors++;
  endtask

  always @(posedge clk_dsp) begin
    #0.05;
    if (monitor_on) begin
      if (dsp_valid !== 1'b1 && {dsp_valid, dsp_start, dsp_tag, dsp_data} !== '0) begin
        monitor_error("idle east cycle not all zeros");
      end
      if (reset_check && dsp_count > reset_fall_edge && dsp_valid !== 1'b0) begin
        monitor_error($sformatf("word sent %0d edges after rst_dsp_n fell, tag %h start %b",
                                dsp_count - reset_fall_edge, dsp_tag, dsp_start));
      end
      if (dsp_valid === 1'b1 && dsp_start === 1'b1) begin
        east_tag = dsp_tag;
        if (!west_seen[east_tag]) begin
          monitor_error($sformatf("start word with tag %h, which no burst had", dsp_tag));
        end else if (east_started[east_tag]) begin
          monitor_error($sformatf("burst %h sent twice", dsp_tag));
        end
        east_started[east_tag] = 1'b1;
        east_latency[east_tag] = dsp_count - west_start_dsp[east_tag];
        east_starts++;
        east_index = 0;
        east_open  = 1'b1;
        east_sent[east_tag] = 1;
        if (west_cycles[east_tag].size() == 0 || dsp_data !== west_cycles[east_tag][0][191:0]) begin
          monitor_error($sformatf("start word of burst %h with the wrong data", dsp_tag));
        end
      end else if (east_open) begin
        east_index++;
        if (east_index >= west_cycles[east_tag].size()) begin
          east_open = 1'b0;
          if (dsp_valid !== 1'b0) begin
            monitor_error($sformatf("word after the end of burst %h", east_tag));
          end
        end else if (west_cycles[east_tag][east_index][192]) begin
          if (dsp_valid === 1'b1) begin
            east_sent[east_tag]++;
            if (dsp_tag !== 8'(east_tag) || dsp_data !== west_cycles[east_tag][east_index][191:0]) begin
              monitor_error($sformatf("word %0d of burst %h: tag %h, wrong data or tag", east_index, east_tag,
                                      dsp_tag));
            end
          end else begin
            east_open = 1'b0;
          end
        end else if (dsp_valid !== 1'b0) begin
          monitor_error($sformatf("valid word in a gap of burst %h, word %0d", east_tag, east_index));
        end
      end else if (dsp_valid !== 1'b0) begin
        monitor_error($sformatf("word of tag %h outside an open burst", dsp_tag));
      end
    end
  end

  // Read-side events, on an edge count of their own: the edge of each
  // realignment after a slip, where the read address is reloaded, and the edge
  // that set the read address to a start word's entry. The entry's flags reach
  // the derotator through the macro read, bank mux and transport registers, so
  // they are sampled four edges later. A start word read again after a
  // realignment is not counted a second time.
  int  probe_edge = 0;
  int  slips_seen = 0;
  int  reload_edges [$];
  int  start_reads [$];

  always @(posedge clk_dsp) begin
    probe_edge++;
    if (monitor_on) begin
      if (u_dut.u_read_align.slip === 1'b1) begin
        slips_seen++;
        reload_edges.push_back(probe_edge);
      end
      if (u_dut.ring_valid === 1'b1 && u_dut.ring_start === 1'b1
          && (start_reads.size() == 0 || probe_edge - 4 > start_reads[$] + 100)) begin
        start_reads.push_back(probe_edge - 4);
      end
    end
  end

  // Signed distance in clk_dsp edges from the read of the nearest start word
  // to each realignment, counted over the run
  function automatic void slip_distances(ref int seen [int]);
    foreach (reload_edges[index]) begin
      int best = 100000;
      foreach (start_reads[read]) begin
        if ((reload_edges[index] - start_reads[read]) ** 2 < best ** 2) begin
          best = reload_edges[index] - start_reads[read];
        end
      end
      seen[best]++;
    end
  endfunction

  // Drive a burst of a given length with a gap at every gap_every-th word
  task automatic drive_burst(logic [7:0] tag, int length, int gap_every);
    for (int word_index = 0; word_index < length; word_index++) begin
      @(negedge clk_adc);
      adc_valid = (word_index == 0) || (word_index % gap_every != 0);
      adc_start = (word_index == 0);
      adc_tag   = adc_valid ? tag : 8'h00;
      adc_data  = random_word();
    end
    @(negedge clk_adc);
    adc_valid = 1'b0;
    adc_start = 1'b0;
    adc_tag   = '0;
    adc_data  = random_word();
  endtask

  // Judge the bursts once the last has left. A burst is whole when every valid
  // word left, cut when it stopped after its start word, and lost when its start
  // word never left. Only a burst whose stay in the line held a realignment or a
  // clk_dsp reset may be cut or, after a backward slip or a reset, lost. A whole
  // burst that entered after the last disturbance must leave 389 to 392 clk_dsp
  // cycles after it entered.
  task automatic judge_bursts(int bursts, bit may_lose, int quiet_from, int disturbed[$]);
    int whole = 0;
    int cut = 0;
    int lost = 0;
    for (int tag = 0; tag < bursts; tag++) begin
      bit near = 1'b0;
      foreach (disturbed[index]) begin
        if (disturbed[index] >= west_start_dsp[tag] + 300
            && disturbed[index] <= west_start_dsp[tag] + 400 + west_cycles[tag].size()) begin
          near = 1'b1;
        end
      end
      if (!west_seen[tag]) begin
        $error("burst %h was not driven", tag);
        errors++;
      end else if (east_started[tag] && east_sent[tag] == west_valid[tag]) begin
        whole++;
        if (tag >= quiet_from && (east_latency[tag] < 389 || east_latency[tag] > 392)) begin
          $error("burst %h left after %0d clk_dsp cycles, expected 389 to 392", tag, east_latency[tag]);
          errors++;
        end
      end else if (east_started[tag]) begin
        cut++;
        if (!near) begin
          $error("burst %h cut after %0d of %0d words with no realignment or reset in its stay",
                 tag, east_sent[tag], west_valid[tag]);
          errors++;
        end
      end else begin
        lost++;
        if (!near || !may_lose) begin
          $error("burst %h lost", tag);
          errors++;
        end
      end
    end
    $display("bursts: %0d whole, %0d cut, %0d lost", whole, cut, lost);
  endtask

  // Slip sweep. Each trial sends a burst of 300 words and, some 230 to 330 clk_adc
  // cycles after its start word, runs clk_adc at 730 ps (forward: clk_dsp gains)
  // or 698 ps (backward) for 130 cycles, moving the drift one cycle a trial so
  // that the realignment falls at every distance from the read of the start word.
  localparam int SLIP_TRIALS = 38;
  localparam int QUIET_BURSTS = 2;

  task automatic slip_case(bit forward);
    logic [31:0] value;
    int          drift_from;
    int          distance_seen [int];
    $display("top: %s slips against the read of a start word, %0d trials",
             forward ? "forward" : "backward", SLIP_TRIALS);
    monitor_on = 1'b1;
    for (int trial = 0; trial < SLIP_TRIALS + QUIET_BURSTS; trial++) begin
      fork
        repeat (768) @(negedge clk_adc);
        drive_burst(8'(trial), 300, 13);
        if (trial < SLIP_TRIALS) begin
          drift_from = 266 + trial / 2;
          repeat (drift_from) @(posedge clk_adc);
          adc_half = forward ? 0.365 : 0.349;
          repeat (130) @(posedge clk_adc);
          adc_half = forward ? 0.388 : 0.326;
          @(posedge clk_adc);
          adc_half = 0.357;
        end
      join
    end
    repeat (LATENCY + 20) @(negedge clk_dsp);
    monitor_on = 1'b0;
    judge_bursts(SLIP_TRIALS + QUIET_BURSTS, !forward, SLIP_TRIALS, reload_edges);
    slip_distances(distance_seen);
    $display("slips: %0d; realignments by distance from the read of the nearest start word:", slips_seen);
    foreach (distance_seen[distance]) begin
      if (distance >= -8 && distance <= 16) begin
        $display("  %0d edges: %0d", distance, distance_seen[distance]);
      end
    end
    if (slips_seen < SLIP_TRIALS) begin
      $error("%0d slips in %0d trials", slips_seen, SLIP_TRIALS);
      errors++;
    end
    // A realignment 1 to 6 edges after the read of a start word can read its
    // entry again, and one just before the read can skip it
    for (int distance = 1; distance <= 6; distance++) begin
      if (!distance_seen.exists(distance)) begin
        $error("no realignment %0d clk_dsp edges after the read of a start word", distance);
        errors++;
      end
    end
    if (!distance_seen.exists(0) && !distance_seen.exists(-1) && !distance_seen.exists(-2)
        && !distance_seen.exists(-3)) begin
      $error("no realignment 0 to 3 clk_dsp edges before the read of a start word");
      errors++;
    end
    cfg_access(1'b0, 8'h28, '0, value);
    $display("DSP_BURSTS = %0d, east start words %0d", value, east_starts);
    if (value != 32'(east_starts)) begin
      $error("DSP_BURSTS reads %0d, %0d start words left", value, east_starts);
      errors++;
    end
  endtask

  // rst_dsp_n while a burst leaves: each trial pulls the pin low at another
  // point of a clk_dsp cycle (23 to 671 ps before the next edge), around the
  // launch of the start word or later in the burst, and holds it for 5 to 32
  // cycles, then releases it at another point of the cycle.
  localparam int RESET_TRIALS = 10;
  real reset_before [RESET_TRIALS] = '{0.023, 0.671, 0.350, 0.120, 0.210, 0.330, 0.410, 0.520, 0.600, 0.671};
  int  reset_at [RESET_TRIALS] = '{0, 1, 2, 3, 40, 63, 86, 109, 132, 155};

  task automatic reset_case();
    logic [31:0] value;
    int          resets [$];
    $display("top: rst_dsp_n at %0d points of a clk_dsp cycle while a burst leaves", RESET_TRIALS);
    monitor_on = 1'b1;
    for (int trial = 0; trial < RESET_TRIALS + QUIET_BURSTS; trial++) begin
      fork
        drive_burst(8'(trial), 300, 13);
        if (trial < RESET_TRIALS) begin
          repeat (LATENCY + reset_at[trial]) @(posedge clk_dsp);
          #(0.714 - reset_before[trial]);
          rst_dsp_n       = 1'b0;
          reset_fall_edge = dsp_count;
          reset_check     = 1'b1;
          resets.push_back(dsp_count + 1);
          repeat (5 + 3 * trial) @(posedge clk_dsp);
          #(0.09 * trial);
          rst_dsp_n   = 1'b1;
          reset_check = 1'b0;
          east_starts = 0;
        end
      join
      repeat (700 - 301) @(negedge clk_adc);
    end
    repeat (LATENCY + 20) @(negedge clk_dsp);
    monitor_on = 1'b0;
    judge_bursts(RESET_TRIALS + QUIET_BURSTS, 1'b1, RESET_TRIALS, resets);
    cfg_access(1'b0, 8'h28, '0, value);
    $display("DSP_BURSTS = %0d, east start words since the last clk_dsp reset %0d", value, east_starts);
    if (value != 32'(east_starts)) begin
      $error("DSP_BURSTS reads %0d, %0d start words left since the reset", value, east_starts);
      errors++;
    end
  endtask

  task automatic basic_case();
    logic [31:0] value;
    // Words before the first start are dropped
    @(negedge clk_adc);
    adc_valid = 1'b1;
    adc_data  = random_word();
    repeat (3) @(negedge clk_adc);

    $display("top: two bursts 300 cycles apart");
    send_burst(8'h5A, 48, 7, 1'b1);
    repeat (300 - 49) @(negedge clk_adc);
    send_burst(8'hA5, 30, 11, 1'b0);
    repeat (LATENCY + 20) @(negedge clk_adc);

    $display("start word latency: %0d clk_dsp cycles", first_start_latency);
    if (first_start_latency != LATENCY) begin
      $error("latency %0d, expected %0d", first_start_latency, LATENCY);
      errors++;
    end

    check_register(8'h10, 32'h0000_0005, "STATUS");
    check_register(8'h14, 32'h0000_0002, "ADC_BURSTS");
    check_register(8'h18, 32'h0000_0000, "ADC_MISSING");
    check_register(8'h1C, 32'h0000_0000, "ADC_SPACING");
    check_register(8'h20, 32'h0A5C_0000, "LAST_EST");
    check_register(8'h28, 32'h0000_0002, "DSP_BURSTS");
    check_register(8'h2C, 32'h0000_0000, "DSP_SLIPS");

    $display("east words checked: %0d, valid: %0d", words_checked, valid_seen);
    if (valid_seen != 48 - 6 + 30 - 2) begin
      $error("%0d valid east words, expected %0d", valid_seen, 48 - 6 + 30 - 2);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;

    $display("top: reset");
    repeat (5) @(posedge clk_cfg);
    #1.3;
    rst_adc_n = 1'b1;
    #0.5;
    rst_dsp_n = 1'b1;
    #2.1;
    rst_cfg_n = 1'b1;

    $display("top: fixed increment of zero");
    cfg_access(1'b1, 8'h08, 32'h0, value);
    cfg_access(1'b1, 8'h04, 32'h6, value);
    check_register(8'h00, 32'h43F0_0080, "ID");
    check_register(8'h04, 32'h0000_0006, "CTRL");
    while (!(u_dut.adc_fixed_enable && !u_dut.adc_est_enable)) @(posedge clk_cfg);
    repeat (4) @(posedge clk_cfg);

    if (test_case == "basic") begin
      basic_case();
    end else if (test_case == "slip_forward") begin
      slip_case(1'b1);
    end else if (test_case == "slip_backward") begin
      slip_case(1'b0);
    end else if (test_case == "dsp_reset") begin
      reset_case();
    end else begin
      $error("no case %s", test_case);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_top %s", test_case);
    end else begin
      $fatal(1, "FAIL tb_top %s: %0d errors", test_case, errors);
    end
    $finish;
  end

endmodule
