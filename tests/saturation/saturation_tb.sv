// Saturating counter testbench

`timescale 1ns / 1ps

module saturation_tb;

  localparam real ADC_HALF_NS = 0.357;
  localparam real DSP_HALF_NS = 0.357;
  localparam real DSP_OFFSET_NS = 0.23;
  localparam real CFG_HALF_NS = 5.0;
  localparam real CFG_OFFSET_NS = 1.7;

  localparam int ACK_TIMEOUT = 64;
  localparam int STATUS_TRIES = 40;
  localparam int RUN_LIMIT_NS = 200000;

  // Register map
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] COUNTER_ADDRESS [5] = '{8'h14, 8'h18, 8'h1C, 8'h28, 8'h2C};
  localparam string COUNTER_NAME [5] = '{"ADC_BURSTS", "ADC_MISSING", "ADC_SPACING", "DSP_BURSTS", "DSP_SLIPS"};
  localparam int ADC_BURSTS = 0;
  localparam int ADC_MISSING = 1;
  localparam int ADC_SPACING = 2;
  localparam int DSP_BURSTS = 3;
  localparam int DSP_SLIPS = 4;

  // STATUS bits
  localparam logic [31:0] ADC_RUNNING = 32'h01;
  localparam logic [31:0] DSP_ALIGNED = 32'h04;
  localparam logic [31:0] ADC_IN_RESET = 32'h08;
  localparam logic [31:0] DSP_IN_RESET = 32'h10;

  // Start spacing in clk_adc cycles
  // Starts CLOSE apart are spacing errors, and the estimator refuses them. The second
  // start of a missing trial comes ACCEPTED after the first, so the estimator takes
  // it, and the third comes while the first result lands.
  localparam int CLOSE = 16;
  localparam int ACCEPTED = 84;
  localparam int QUIET = 300;

  // Window for two missing completions in one cycle
  // An accepted start's result reaches the burst table EST_LATENCY (114 cycles at 64
  // points) plus the ingress and table registers after it. A refused start completes a
  // few register stages after it enters. The third start is tried at every cycle of the
  // window, so one trial completes it together with the first start's result.
  localparam int LAND_FIRST = 110;
  localparam int LAND_LAST = 124;

  // Each clk_dsp stop lasts STEP_CYCLES periods, and the read side realigns within SETTLE
  localparam int STEP_CYCLES = 3;
  localparam int SETTLE = 64;
  localparam int LATENCY_LIMIT = 600;

  // Ports
  logic clk_adc = 1'b0;
  logic rst_adc_n = 1'b0;
  logic adc_valid = 1'b0;
  logic adc_start = 1'b0;
  logic [7:0] adc_tag = '0;
  logic [191:0] adc_data = '0;
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic dsp_valid;
  logic dsp_start;
  logic [7:0] dsp_tag;
  logic [191:0] dsp_data;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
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

  // Loads a counter's register directly, on RTL or on the netlist's flip-flops
  saturation_presets presets ();

  // Clocks, clk_dsp with a stop on request
  int dsp_stop = 0;

  always #(ADC_HALF_NS) clk_adc = ~clk_adc;

  initial begin
    #(DSP_OFFSET_NS);
    forever begin
      #(DSP_HALF_NS) clk_dsp = 1'b1;
      #(DSP_HALF_NS) clk_dsp = 1'b0;
      if (dsp_stop > 0) begin
        #(dsp_stop * 2.0 * DSP_HALF_NS);
        dsp_stop = 0;
      end
    end
  end

  initial begin
    #(CFG_OFFSET_NS);
    forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
  end

  // Failure log
  int failures = 0;
  int checks = 0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL at %.3f ns: %s", $realtime, what);
  endtask

  // One four-phase register read
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d clk_cfg cycles for a read of %02h", ACK_TIMEOUT, address));
      data = 'x;
    end
    cfg_req = 1'b0;
    cfg_addr = '0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  task automatic expect_counter(input int counter, input logic [15:0] value, input string what);
    logic [31:0] data;
    register_read(COUNTER_ADDRESS[counter], data);
    checks++;
    if (data !== {16'h0, value})
      fail($sformatf("%s reads %h, expected %h (%s)", COUNTER_NAME[counter], data, {16'h0, value}, what));
    else
      $display("%s reads %h (%s)", COUNTER_NAME[counter], data[15:0], what);
  endtask

  // Poll STATUS until the masked bits hold the value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < STATUS_TRIES; tries++) begin
      register_read(ADDR_STATUS, data);
      if ((data & mask) === value)
        return;
    end
    fail($sformatf("STATUS reads %h after %0d reads, waiting for %s", data, STATUS_TRIES, what));
  endtask

  // Preset a counter between the edges of its own clock
  task automatic preset(input int counter, input logic [15:0] value);
    if (counter == DSP_BURSTS || counter == DSP_SLIPS)
      @(negedge clk_dsp);
    else
      @(negedge clk_adc);
    #(DSP_HALF_NS / 4.0);
    presets.preset(counter, value);
    $display("%s preset to %h", COUNTER_NAME[counter], value);
  endtask

  // West traffic: single-word bursts, valid only on the start word, with zero data
  task automatic idle(input int cycles);
    repeat (cycles)
      @(negedge clk_adc);
  endtask

  task automatic send_start(input logic [7:0] tag);
    @(negedge clk_adc);
    adc_valid = 1'b1;
    adc_start = 1'b1;
    adc_tag = tag;
    @(negedge clk_adc);
    adc_valid = 1'b0;
    adc_start = 1'b0;
    adc_tag = '0;
  endtask

  // Starts at the given cycles from the first, each taking one cycle
  task automatic send_starts(input int first, input int second, input int third, input logic [7:0] tag);
    for (int cycle = 0; cycle <= third; cycle++) begin
      @(negedge clk_adc);
      adc_valid = (cycle == first || cycle == second || cycle == third);
      adc_start = adc_valid;
      adc_tag = adc_valid ? tag + 8'(cycle) : '0;
    end
    @(negedge clk_adc);
    adc_valid = 1'b0;
    adc_start = 1'b0;
    adc_tag = '0;
  endtask

  // Stop clk_dsp, which puts the read side out of step with the write pointer
  task automatic step_dsp();
    @(negedge clk_dsp);
    dsp_stop = STEP_CYCLES;
    wait (dsp_stop == 0);
    repeat (SETTLE)
      @(posedge clk_dsp);
  endtask

  // East starts seen
  int east_starts = 0;

  always @(posedge clk_dsp)
    if (dsp_valid === 1'b1 && dsp_start === 1'b1)
      east_starts++;

  // Stop a run that hangs
  initial begin
    #(RUN_LIMIT_NS);
    $display("saturation: FAIL (no verdict after %0d ns)", RUN_LIMIT_NS);
    $finish;
  end

  initial begin
    int seen;

    // Reset every domain, then release clk_cfg last
    $display("all resets asserted");
    repeat (8)
      @(posedge clk_cfg);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    wait_status(ADC_RUNNING | DSP_ALIGNED | ADC_IN_RESET | DSP_IN_RESET, ADC_RUNNING | DSP_ALIGNED,
                "both fast domains out of reset, running and aligned");
    presets.note_reset_state();
    for (int counter = 0; counter < 5; counter++)
      expect_counter(counter, 16'h0000, "after reset");

    // Spacing errors up to saturation and past it
    $display("spacing errors from FFFD");
    preset(ADC_SPACING, 16'hFFFD);
    preset(ADC_BURSTS, 16'hFFFE);
    for (int index = 0; index < 4; index++) begin
      send_start(8'h10 + 8'(index));
      idle(CLOSE - 2);
    end
    idle(QUIET);
    expect_counter(ADC_SPACING, 16'hFFFF, "three spacing errors after FFFD");
    expect_counter(ADC_BURSTS, 16'h0002, "four starts after FFFE wrap");
    expect_counter(ADC_MISSING, 16'h0004, "one missing result and three refused starts");
    send_start(8'h20);
    idle(CLOSE - 2);
    send_start(8'h21);
    idle(QUIET);
    expect_counter(ADC_SPACING, 16'hFFFF, "held over a later spacing error");

    // Missing completions, two at once in one of the trials
    for (int third = LAND_FIRST; third <= LAND_LAST; third++) begin
      $display("missing trial: starts at 0, %0d and %0d", ACCEPTED, third);
      idle(QUIET);
      preset(ADC_MISSING, 16'hFFFE);
      send_starts(0, ACCEPTED, third, 8'h40);
      idle(QUIET);
      expect_counter(ADC_MISSING, 16'hFFFF, $sformatf("three missing completions after FFFE, third start at %0d", third));
    end

    // A clk_adc reset clears the saturated counters
    expect_counter(ADC_SPACING, 16'hFFFF, "before rst_adc_n");
    $display("rst_adc_n pulse");
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    idle(8);
    rst_adc_n = 1'b1;
    wait_status(ADC_RUNNING | DSP_ALIGNED | ADC_IN_RESET, ADC_RUNNING | DSP_ALIGNED, "clk_adc running after its reset");
    expect_counter(ADC_MISSING, 16'h0000, "after rst_adc_n");
    expect_counter(ADC_SPACING, 16'h0000, "after rst_adc_n");
    expect_counter(ADC_BURSTS, 16'h0000, "after rst_adc_n");

    // Slips up to saturation and past it
    $display("slips from FFFD, clk_dsp stopping for %0d cycles each", STEP_CYCLES);
    preset(DSP_SLIPS, 16'hFFFD);
    step_dsp();
    expect_counter(DSP_SLIPS, 16'hFFFE, "one slip after FFFD");
    step_dsp();
    step_dsp();
    expect_counter(DSP_SLIPS, 16'hFFFF, "two more slips");
    step_dsp();
    expect_counter(DSP_SLIPS, 16'hFFFF, "held over a later slip");

    // East bursts wrap
    wait_status(DSP_ALIGNED, DSP_ALIGNED, "clk_dsp aligned after the slips");
    preset(DSP_BURSTS, 16'hFFFF);
    seen = east_starts;
    send_start(8'h60);
    for (int cycle = 0; cycle < LATENCY_LIMIT && east_starts == seen; cycle++)
      @(posedge clk_dsp);
    if (east_starts == seen)
      fail($sformatf("no start word on dsp_* within %0d clk_dsp cycles", LATENCY_LIMIT));
    idle(4);
    expect_counter(DSP_BURSTS, 16'h0000, "one start after FFFF wraps");

    // A clk_dsp reset clears the saturated counter
    $display("rst_dsp_n pulse");
    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    repeat (8)
      @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    wait_status(DSP_ALIGNED | DSP_IN_RESET, DSP_ALIGNED, "clk_dsp aligned after its reset");
    expect_counter(DSP_SLIPS, 16'h0000, "after rst_dsp_n");
    expect_counter(DSP_BURSTS, 16'h0000, "after rst_dsp_n");

    // The RTL run must have met 0xFFFE with two completions at once in one trial
    if (presets.double_completions() == 0)
      fail("no cycle completed two missing descriptors at ADC_MISSING = 0xFFFE");
    else if (presets.double_completions() > 0)
      $display("two missing completions met ADC_MISSING = 0xFFFE in %0d cycles", presets.double_completions());

    $display("%0d counter reads, %0d wrong", checks, failures);
    if (failures == 0)
      $display("saturation: PASS");
    else
      $display("saturation: FAIL (%0d of %0d counter reads wrong)", failures, checks);
    $finish;
  end

endmodule
