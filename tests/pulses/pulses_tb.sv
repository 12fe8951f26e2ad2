// Capture pulse check

`timescale 1ns / 1ps

module pulses_tb;

  localparam real FAST_PERIOD_NS = 0.714;
  localparam real SLOW_PERIOD_NS = 10.0;
  localparam real DSP_OFFSET_NS = 0.29;

  // A full pulse lasts 40 to 60 percent of its period, high and low alike
  localparam real MIN_SHARE = 0.4;
  localparam real MAX_SHARE = 0.6;

  localparam int PROBES = 3;
  localparam int ADC = 0;
  localparam int DSP = 1;
  localparam int CFG = 2;

  localparam int FAULT_PRINT_LIMIT = 20;

  // Ports
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture = 1'b0;

  vologda_cfo dut (
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_valid    (1'b0),
    .adc_start    (1'b0),
    .adc_tag      ('0),
    .adc_data     ('0),
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (rst_dsp_n),
    .dsp_valid    (),
    .dsp_start    (),
    .dsp_tag      (),
    .dsp_data     (),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Free-running fast clocks
  always #(FAST_PERIOD_NS / 2) clk_adc = ~clk_adc;

  initial begin
    #(DSP_OFFSET_NS);
    forever #(FAST_PERIOD_NS / 2) clk_dsp = ~clk_dsp;
  end

  // Run clk_cfg in whole pulses while the tester lets it run
  bit cfg_running = 1'b1;

  initial begin
    #1.3;
    forever begin
      wait (cfg_running);
      clk_cfg = 1'b1;
      #(SLOW_PERIOD_NS / 2);
      clk_cfg = 1'b0;
      #(SLOW_PERIOD_NS / 2);
    end
  end

  // Fault log
  int faults = 0;

  task automatic fault(input string what);
    faults++;
    if (faults <= FAULT_PRINT_LIMIT)
      $display("FAULT at %.3f ns: %s", $realtime, what);
  endtask

  // Measure every pulse at the three clock outputs
  string probe_names [PROBES] = '{"clk_adc controller", "clk_dsp controller", "clk_cfg mux"};
  wire [PROBES-1:0] probes = {`CFG_CLOCK_NET, `DSP_CLOCK_NET, `ADC_CLOCK_NET};

  bit monitor_on = 1'b0;
  int fast_pulses [PROBES];
  int slow_pulses [PROBES];
  int all_fast_pulses [PROBES];
  int all_slow_pulses [PROBES];

  function automatic bit full_width(input real width, input real period);
    return width >= MIN_SHARE * period && width <= MAX_SHARE * period;
  endfunction

  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    real last_rise = 0.0;
    real last_fall = 0.0;

    always @(probes[probe]) begin
      real width;
      if (monitor_on && $isunknown(probes[probe]))
        fault($sformatf("%s output is %b", probe_names[probe], probes[probe]));
      if (probes[probe] === 1'b1) begin
        width = $realtime - last_fall;
        if (monitor_on && width < MIN_SHARE * (probe == CFG || scan_en ? SLOW_PERIOD_NS : FAST_PERIOD_NS))
          fault($sformatf("%s low for %.3f ns", probe_names[probe], width));
        last_rise = $realtime;
      end else if (probes[probe] === 1'b0) begin
        width = $realtime - last_rise;
        if (monitor_on) begin
          if (probe != CFG && full_width(width, FAST_PERIOD_NS))
            fast_pulses[probe]++;
          else if (full_width(width, SLOW_PERIOD_NS))
            slow_pulses[probe]++;
          else
            fault($sformatf("%s high for %.3f ns", probe_names[probe], width));
        end
        last_fall = $realtime;
      end
    end
  end

  // Count the falling edges at the clock pins, for the functional steps
  int adc_falls = 0;
  int dsp_falls = 0;
  int cfg_falls = 0;
  int window_adc = 0;
  int window_dsp = 0;
  int window_cfg = 0;

  always @(negedge clk_adc) adc_falls++;
  always @(negedge clk_dsp) dsp_falls++;
  always @(negedge clk_cfg) cfg_falls++;

  // Clear the counts at the start of a step
  task automatic start_step();
    for (int probe = 0; probe < PROBES; probe++) begin
      all_fast_pulses[probe] += fast_pulses[probe];
      all_slow_pulses[probe] += slow_pulses[probe];
      fast_pulses[probe] = 0;
      slow_pulses[probe] = 0;
    end
    window_adc = adc_falls;
    window_dsp = dsp_falls;
    window_cfg = cfg_falls;
  endtask

  // Compare the pulses of one step with what it must give, then start the next step
  task automatic expect_pulses(input string step, input int adc_fast, input int dsp_fast,
                               input int slow, input int cfg_slow, input int tolerance = 0);
    int fast_wanted [PROBES];
    int slow_wanted [PROBES];
    fast_wanted = '{adc_fast, dsp_fast, 0};
    slow_wanted = '{slow, slow, cfg_slow};
    for (int probe = 0; probe < PROBES; probe++) begin
      if (fast_pulses[probe] < fast_wanted[probe] - tolerance ||
          fast_pulses[probe] > fast_wanted[probe] + tolerance ||
          slow_pulses[probe] < slow_wanted[probe] - tolerance ||
          slow_pulses[probe] > slow_wanted[probe] + tolerance)
        fault($sformatf("%s: %s gave %0d fast and %0d slow pulses, expected %0d and %0d",
                        step, probe_names[probe], fast_pulses[probe], slow_pulses[probe],
                        fast_wanted[probe], slow_wanted[probe]));
    end
    start_step();
  endtask

  // Expect every pin pulse up to the mode change to pass, give or take the
  // one in flight at either end of the step
  int pin_adc = 0;
  int pin_dsp = 0;
  int pin_cfg = 0;

  task automatic mark_pins();
    pin_adc = adc_falls - window_adc;
    pin_dsp = dsp_falls - window_dsp;
    pin_cfg = cfg_falls - window_cfg;
  endtask

  task automatic expect_functional(input string step);
    $display("%s: %0d clk_adc, %0d clk_dsp and %0d clk_cfg pulses at the pins", step,
             pin_adc, pin_dsp, pin_cfg);
    expect_pulses(step, pin_adc, pin_dsp, 0, pin_cfg, 1);
  endtask

  // Wait for a given phase after a clk_adc rising edge
  task automatic at_phase(input real phase_ns);
    @(posedge clk_adc);
    #(phase_ns);
  endtask

  // Shift with scan_en changed only while scan_clk and clk_cfg are low
  task automatic shift(input int pulses, input real phase_ns);
    $display("shift, %0d scan_clk pulses, scan_en at %.2f ns after clk_adc", pulses, phase_ns);
    at_phase(phase_ns);
    scan_en = 1'b1;
    #3.0;
    repeat (pulses) begin
      scan_clk = 1'b1;
      #(SLOW_PERIOD_NS / 2);
      scan_clk = 1'b0;
      #(SLOW_PERIOD_NS / 2);
    end
    at_phase(FAST_PERIOD_NS - phase_ns);
    scan_en = 1'b0;
    #3.0;
    expect_pulses("shift", 0, 0, pulses, pulses);
  endtask

  // Request one capture, then give the tester's clk_cfg pulse
  task automatic capture(input real phase_ns);
    $display("capture, test_capture rises %.2f ns after clk_adc, %.2f ns after clk_dsp",
             phase_ns, phase_ns >= DSP_OFFSET_NS ? phase_ns - DSP_OFFSET_NS
                                                 : phase_ns - DSP_OFFSET_NS + FAST_PERIOD_NS);
    at_phase(phase_ns);
    test_capture = 1'b1;
    #20.0;
    if (fast_pulses[ADC] != 2 || fast_pulses[DSP] != 2)
      fault("the fast pulses were not over before the clk_cfg pulse");
    clk_cfg = 1'b1;
    #(SLOW_PERIOD_NS / 2);
    clk_cfg = 1'b0;
    #(SLOW_PERIOD_NS / 2);
    test_capture = 1'b0;
    #20.0;
    expect_pulses("capture", 2, 2, 0, 1);
  endtask

  initial begin
    $display("resets released, functional mode");
    #2.1;
    rst_adc_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    #20.0;
    monitor_on = 1'b1;
    start_step();
    #40.0;

    // Stop clk_cfg low, then enter test mode between clock edges
    cfg_running = 1'b0;
    #(SLOW_PERIOD_NS + 1.0);
    at_phase(0.21);
    test_mode = 1'b1;
    mark_pins();
    $display("test mode entered");
    #2.0;
    expect_functional("functional mode");
    #30.0;
    expect_pulses("capture mode without a request", 0, 0, 0, 0);

    // Shift, capture at several phases, shift again
    shift(3, 0.13);
    capture(0.05);
    capture(0.18);
    shift(2, 0.37);
    capture(0.31);
    shift(4, 0.52);
    capture(0.44);
    capture(0.57);
    capture(0.70);
    shift(3, 0.66);

    // Leave test mode and let clk_cfg run again
    at_phase(0.47);
    expect_pulses("test mode before leaving", 0, 0, 0, 0);
    test_mode = 1'b0;
    cfg_running = 1'b1;
    $display("functional mode again");
    #40.0;
    mark_pins();
    expect_functional("functional mode after test mode");

    $display("totals: clk_adc controller %0d fast, %0d slow; clk_dsp controller %0d fast, %0d slow; clk_cfg mux %0d",
             all_fast_pulses[ADC], all_slow_pulses[ADC], all_fast_pulses[DSP], all_slow_pulses[DSP],
             all_slow_pulses[CFG]);
    if (faults == 0)
      $display("pulses: PASS");
    else
      $display("pulses: FAIL (%0d faults)", faults);
    $finish;
  end

endmodule
