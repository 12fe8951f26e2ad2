// Register file unit testbench

module regfile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          FFT_POINTS   = 128;
  localparam logic [31:0] ID_VALUE     = 32'h43F0_0080;
  localparam int          ACCESS_LIMIT = 100;
  localparam int          COPY_LIMIT   = 40;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_FIXED_INC   = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h0C;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_ADC_BURSTS  = 8'h14;
  localparam logic [7:0] ADDR_ADC_MISSING = 8'h18;
  localparam logic [7:0] ADDR_ADC_SPACING = 8'h1C;
  localparam logic [7:0] ADDR_LAST_EST    = 8'h20;
  localparam logic [7:0] ADDR_LAST_PEAK   = 8'h24;
  localparam logic [7:0] ADDR_DSP_BURSTS  = 8'h28;
  localparam logic [7:0] ADDR_DSP_SLIPS   = 8'h2C;

  // Clocks and reset pins
  real  cfg_half_ns = 5.0;
  real  adc_half_ns = 0.4;
  real  dsp_half_ns = 0.4;
  real  dsp_phase_ns = 0.13;
  logic clk_cfg = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_cfg;
  logic rst_adc;
  logic rst_dsp;

  // Register port
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Fast-domain registers
  logic        adc_est_enable;
  logic        adc_fixed_enable;
  logic [17:0] adc_fixed_inc;
  logic        adc_running;
  logic        adc_est_busy;
  logic [15:0] adc_bursts;
  logic [15:0] adc_missing;
  logic [15:0] adc_spacing;
  logic [31:0] adc_last_est;
  logic [31:0] adc_last_peak;
  logic        dsp_derotate_enable;
  logic        dsp_aligned;
  logic [15:0] dsp_bursts;
  logic [15:0] dsp_slips;

  // Values that the fast domains load
  logic        adc_counting = 1'b0;
  logic        dsp_counting = 1'b0;
  logic        running_value = 1'b0;
  logic        busy_value = 1'b0;
  logic        aligned_value = 1'b0;
  logic [15:0] missing_value = 16'd0;
  logic [15:0] spacing_value = 16'd0;
  logic [31:0] last_est_value = 32'd0;
  logic [31:0] last_peak_value = 32'd0;
  logic [15:0] slips_value = 16'd0;

  // Expected clk_cfg registers
  logic [2:0]  model_ctrl = 3'b101;
  logic [17:0] model_fixed_inc = 18'd0;
  bit          legal_adc [logic [19:0]];
  bit          legal_dsp [logic [0:0]];

  bit monitors_on = 1'b0;
  int checks = 0;
  int failures = 0;
  int accesses = 0;
  int longest_access = 0;
  int longest_copy = 0;
  int aborted_reads = 0;

  always #(cfg_half_ns) clk_cfg = ~clk_cfg;
  always #(adc_half_ns) clk_adc = ~clk_adc;

  initial begin
    #(dsp_phase_ns);
    forever #(dsp_half_ns) clk_dsp = ~clk_dsp;
  end

  cfo_reset_sync u_cfg_reset (.clk(clk_cfg), .rst_n(rst_cfg_n), .rst(rst_cfg));
  cfo_reset_sync u_adc_reset (.clk(clk_adc), .rst_n(rst_adc_n), .rst(rst_adc));
  cfo_reset_sync u_dsp_reset (.clk(clk_dsp), .rst_n(rst_dsp_n), .rst(rst_dsp));

  cfo_regfile #(.FFT_POINTS(FFT_POINTS)) dut (
    .clk_cfg_g           (clk_cfg),
    .rst_cfg             (rst_cfg),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clk_adc_g           (clk_adc),
    .rst_adc             (rst_adc),
    .adc_est_enable      (adc_est_enable),
    .adc_fixed_enable    (adc_fixed_enable),
    .adc_fixed_inc       (adc_fixed_inc),
    .adc_running         (adc_running),
    .adc_est_busy        (adc_est_busy),
    .adc_bursts          (adc_bursts),
    .adc_missing         (adc_missing),
    .adc_spacing         (adc_spacing),
    .adc_last_est        (adc_last_est),
    .adc_last_peak       (adc_last_peak),
    .clk_dsp_g           (clk_dsp),
    .rst_dsp             (rst_dsp),
    .dsp_derotate_enable (dsp_derotate_enable),
    .dsp_aligned         (dsp_aligned),
    .dsp_bursts          (dsp_bursts),
    .dsp_slips           (dsp_slips)
  );

  // Model the clk_adc status registers
  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      adc_bursts    <= '0;
      adc_missing   <= '0;
      adc_spacing   <= '0;
      adc_last_est  <= '0;
      adc_last_peak <= '0;
      adc_running   <= 1'b0;
      adc_est_busy  <= 1'b0;
    end else begin
      if (adc_counting)
        adc_bursts <= adc_bursts + 16'd1;
      adc_missing   <= missing_value;
      adc_spacing   <= spacing_value;
      adc_last_est  <= last_est_value;
      adc_last_peak <= last_peak_value;
      adc_running   <= running_value;
      adc_est_busy  <= busy_value;
    end
  end

  // Model the clk_dsp status registers
  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      dsp_bursts  <= '0;
      dsp_slips   <= '0;
      dsp_aligned <= 1'b0;
    end else begin
      if (dsp_counting)
        dsp_bursts <= dsp_bursts + 16'd1;
      dsp_slips   <= slips_value;
      dsp_aligned <= aligned_value;
    end
  end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL at %.3f ns: %s", $realtime, what);
    end
  endtask

  function automatic logic [19:0] adc_expected();
    return {model_fixed_inc, model_ctrl[1:0]};
  endfunction

  function automatic logic [31:0] ctrl_word(input int value);
    return {29'd0, value[2:0]};
  endfunction

  function automatic logic [31:0] increment_word(input int value);
    return {14'd0, value[17:0]};
  endfunction

  // Check the port rules every cycle
  logic last_req = 1'b0;
  logic last_ack = 1'b0;

  always @(negedge clk_cfg) begin
    if (!cfg_ack && cfg_rdata != 32'd0)
      check(1'b0, "cfg_rdata is not zero while cfg_ack is low");
    if (cfg_ack && !last_ack && !last_req)
      check(1'b0, "cfg_ack rose without a request");
    if (last_ack && !last_req && cfg_ack)
      check(1'b0, "cfg_ack stayed high after the request fell");
    if (rst_cfg && cfg_ack)
      check(1'b0, "cfg_ack is high during rst_cfg_n");
    last_req = cfg_req;
    last_ack = cfg_ack;
  end

  // Check that the copies only take whole values
  logic adc_was_reset = 1'b0;
  logic dsp_was_reset = 1'b0;

  always @(posedge clk_adc)
    adc_was_reset = rst_adc;

  always @(posedge clk_dsp)
    dsp_was_reset = rst_dsp;

  always @(negedge clk_adc) begin
    if (monitors_on && !legal_adc.exists({adc_fixed_inc, adc_fixed_enable, adc_est_enable}))
      check(1'b0, $sformatf("clk_adc copy %h was never programmed",
                            {adc_fixed_inc, adc_fixed_enable, adc_est_enable}));
    if (monitors_on && adc_was_reset && {adc_fixed_inc, adc_fixed_enable, adc_est_enable} != 20'h00001)
      check(1'b0, "clk_adc copy is not the default during rst_adc_n");
  end

  always @(negedge clk_dsp) begin
    if (monitors_on && !legal_dsp.exists(dsp_derotate_enable))
      check(1'b0, "clk_dsp copy was never programmed");
    if (monitors_on && dsp_was_reset && !dsp_derotate_enable)
      check(1'b0, "clk_dsp copy is not the default during rst_dsp_n");
  end

  // Run one register access
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(posedge clk_cfg);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles    = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < ACCESS_LIMIT);
    check(cfg_ack, $sformatf("no cfg_ack for address %h", addr));
    rdata = cfg_rdata;
    if (write)
      check(rdata == 32'd0, "cfg_rdata is not zero on a write");
    if (cycles > longest_access)
      longest_access = cycles;
    accesses++;
    @(posedge clk_cfg);
    #1;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = 8'hFF;
    cfg_wdata = 32'hDEAD_BEEF;
    @(negedge clk_cfg);
    @(negedge clk_cfg);
    check(!cfg_ack, "cfg_ack did not fall after the request");
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    case (addr[7:2])
      6'd1: model_ctrl = data[2:0];
      6'd2: model_fixed_inc = data[17:0];
      default: ;
    endcase
    legal_adc[adc_expected()] = 1'b1;
    legal_dsp[model_ctrl[2]] = 1'b1;
    access(1'b1, addr, data, unused);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, addr, 32'd0, data);
    check(data == expected, $sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  // Wait for both copies to match the clk_cfg registers
  task automatic expect_copies(input string what);
    int cycles;
    cycles = 0;
    while (cycles < COPY_LIMIT &&
           ({adc_fixed_inc, adc_fixed_enable, adc_est_enable} != adc_expected() ||
            dsp_derotate_enable != model_ctrl[2])) begin
      @(posedge clk_cfg);
      cycles++;
    end
    check({adc_fixed_inc, adc_fixed_enable, adc_est_enable} == adc_expected(),
          $sformatf("%s: clk_adc copy %h, expected %h", what,
                    {adc_fixed_inc, adc_fixed_enable, adc_est_enable}, adc_expected()));
    check(dsp_derotate_enable == model_ctrl[2],
          $sformatf("%s: clk_dsp copy %b, expected %b", what, dsp_derotate_enable, model_ctrl[2]));
    if (cycles > longest_copy)
      longest_copy = cycles;
  endtask

  // Read a running counter and check the snapshot time
  task automatic expect_counter(input logic [7:0] addr, input bit dsp, input string what);
    logic [15:0] at_request;
    logic [15:0] at_ack;
    logic [31:0] data;
    int          cycles;
    @(posedge clk_cfg);
    #1;
    at_request = dsp ? dsp_bursts : adc_bursts;
    cfg_req    = 1'b1;
    cfg_write  = 1'b0;
    cfg_addr   = addr;
    cycles     = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < ACCESS_LIMIT);
    at_ack = dsp ? dsp_bursts : adc_bursts;
    data   = cfg_rdata;
    check(cfg_ack, $sformatf("%s: no cfg_ack", what));
    check(data[31:16] == 16'd0 && 16'(data[15:0] - at_request) <= 16'(at_ack - at_request),
          $sformatf("%s: read %h, counter went from %h to %h", what, data, at_request, at_ack));
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    @(negedge clk_cfg);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic hold_reset(input int domain, input bit level);
    case (domain)
      0: rst_cfg_n = level;
      1: rst_adc_n = level;
      default: rst_dsp_n = level;
    endcase
  endtask

  task automatic read_all_defaults(input string what);
    expect_read(ADDR_ID, ID_VALUE, what);
    expect_read(ADDR_CTRL, 32'h5, what);
    expect_read(ADDR_FIXED_INC, 32'h0, what);
    expect_read(ADDR_SCRATCH, 32'h0, what);
  endtask

  // Test sequence
  initial begin
    logic [31:0] data;
    legal_adc[20'h00001] = 1'b1;
    legal_dsp[1'b1] = 1'b1;
    if ($value$plusargs("dsp_phase_ns=%f", dsp_phase_ns))
      $display("clk_dsp phase %.3f ns", dsp_phase_ns);
    if ($value$plusargs("dsp_half_ns=%f", dsp_half_ns))
      $display("clk_dsp half period %.4f ns", dsp_half_ns);

    // Release all resets
    $display("reset values");
    #33;
    monitors_on = 1'b1;
    rst_cfg_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_dsp_n = 1'b1;
    wait_cfg(4);
    read_all_defaults("reset value");
    expect_read(ADDR_STATUS, 32'h0, "reset value");
    expect_read(ADDR_ADC_BURSTS, 32'h0, "reset value");
    expect_read(ADDR_ADC_MISSING, 32'h0, "reset value");
    expect_read(ADDR_ADC_SPACING, 32'h0, "reset value");
    expect_read(ADDR_LAST_EST, 32'h0, "reset value");
    expect_read(ADDR_LAST_PEAK, 32'h0, "reset value");
    expect_read(ADDR_DSP_BURSTS, 32'h0, "reset value");
    expect_read(ADDR_DSP_SLIPS, 32'h0, "reset value");
    expect_copies("reset value");

    // Read and write every register
    $display("register map");
    write_register(ADDR_SCRATCH, 32'hA5A5_5A5A);
    expect_read(ADDR_SCRATCH, 32'hA5A5_5A5A, "scratch");
    write_register(ADDR_SCRATCH, 32'h5A5A_A5A5);
    expect_read(ADDR_SCRATCH + 8'd3, 32'h5A5A_A5A5, "scratch, low address bits ignored");
    write_register(ADDR_CTRL, 32'hFFFF_FFFA);
    expect_read(ADDR_CTRL, 32'h2, "ctrl");
    expect_copies("ctrl 2");
    write_register(ADDR_FIXED_INC, 32'hFFFF_FFFF);
    expect_read(ADDR_FIXED_INC, 32'h3_FFFF, "fixed_inc");
    expect_copies("fixed_inc all ones");
    write_register(ADDR_FIXED_INC, 32'h0002_A5C3);
    expect_read(ADDR_FIXED_INC + 8'd1, 32'h2_A5C3, "fixed_inc, low address bits ignored");
    expect_copies("fixed_inc pattern");
    write_register(ADDR_CTRL, 32'h1);
    expect_copies("ctrl 1");
    write_register(ADDR_CTRL, 32'h4);
    expect_copies("ctrl 4");

    // Ignore writes to read-only and unmapped words
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_ADC_BURSTS, 32'hFFFF_FFFF);
    write_register(ADDR_LAST_EST, 32'hFFFF_FFFF);
    write_register(ADDR_DSP_SLIPS, 32'hFFFF_FFFF);
    write_register(8'h30, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "id after write");
    expect_read(ADDR_CTRL, 32'h4, "ctrl after read-only writes");
    expect_read(ADDR_FIXED_INC, 32'h2_A5C3, "fixed_inc after read-only writes");
    expect_read(ADDR_SCRATCH, 32'h5A5A_A5A5, "scratch after read-only writes");
    expect_read(8'h30, 32'h0, "unmapped");
    expect_read(8'h80, 32'h0, "unmapped");
    expect_read(8'hFC, 32'h0, "unmapped");
    expect_copies("after read-only writes");

    // Read the fast-domain registers
    missing_value   = 16'hC001;
    spacing_value   = 16'h00FE;
    last_est_value  = 32'hFFFF_FFFF;
    last_peak_value = 32'hFFFF_FFFF;
    slips_value     = 16'h8421;
    wait_cfg(1);
    expect_read(ADDR_ADC_MISSING, 32'hC001, "adc_missing");
    expect_read(ADDR_ADC_SPACING, 32'h00FE, "adc_spacing");
    expect_read(ADDR_LAST_EST, 32'h0FFF_FFFF, "last_est masked");
    expect_read(ADDR_LAST_PEAK, 32'h0007_FFFF, "last_peak masked");
    expect_read(ADDR_DSP_SLIPS, 32'h8421, "dsp_slips");
    last_est_value  = 32'h0A5C_3A96;
    last_peak_value = 32'h0001_2345;
    wait_cfg(1);
    expect_read(ADDR_LAST_EST, 32'h0A5C_3A96, "last_est");
    expect_read(ADDR_LAST_PEAK, 32'h0001_2345, "last_peak");

    // Read each status bit alone
    running_value = 1'b1;
    wait_cfg(4);
    expect_read(ADDR_STATUS, 32'h1, "status adc_running");
    running_value = 1'b0;
    busy_value = 1'b1;
    wait_cfg(4);
    expect_read(ADDR_STATUS, 32'h2, "status est_busy");
    busy_value = 1'b0;
    aligned_value = 1'b1;
    wait_cfg(4);
    expect_read(ADDR_STATUS, 32'h4, "status dsp_aligned");
    running_value = 1'b1;
    busy_value = 1'b1;
    wait_cfg(4);
    expect_read(ADDR_STATUS, 32'h7, "status all");

    // Snapshot counters while they count
    $display("status snapshots");
    adc_counting = 1'b1;
    dsp_counting = 1'b1;
    repeat (8) begin
      expect_counter(ADDR_ADC_BURSTS, 1'b0, "adc_bursts while counting");
      expect_counter(ADDR_DSP_BURSTS, 1'b1, "dsp_bursts while counting");
    end
    adc_counting = 1'b0;
    dsp_counting = 1'b0;
    wait_cfg(1);
    expect_read(ADDR_ADC_BURSTS, {16'd0, adc_bursts}, "adc_bursts stopped");
    expect_read(ADDR_DSP_BURSTS, {16'd0, dsp_bursts}, "dsp_bursts stopped");

    // Reset each fast domain after odd and even transfer counts
    for (int domain = 1; domain <= 2; domain++) begin
      for (int count = 1; count <= 4; count++) begin
        $display("%s reset after %0d transfers each way", domain == 1 ? "clk_adc" : "clk_dsp", count);
        for (int n = 0; n < count; n++) begin
          write_register(ADDR_CTRL, ctrl_word(n + count + domain));
          expect_copies("before fast reset");
          expect_read(domain == 1 ? ADDR_ADC_MISSING : ADDR_DSP_SLIPS,
                      domain == 1 ? 32'hC001 : 32'h8421, "before fast reset");
        end
        adc_counting = 1'b1;
        dsp_counting = 1'b1;
        hold_reset(domain, 1'b0);
        wait_cfg(3);

        // Access the domain while it is in reset
        check(domain == 1 ? adc_bursts == 16'd0 : dsp_bursts == 16'd0, "counter held in reset");
        expect_read(domain == 1 ? ADDR_ADC_BURSTS : ADDR_DSP_BURSTS, 32'h0, "counter in reset");
        expect_read(domain == 1 ? ADDR_ADC_MISSING : ADDR_DSP_SLIPS, 32'h0, "register in reset");
        expect_read(ADDR_STATUS, domain == 1 ? 32'h0C : 32'h13, "status in reset");
        write_register(ADDR_CTRL, ctrl_word(count + 5));
        write_register(ADDR_FIXED_INC, increment_word(count * 771));
        expect_read(ADDR_CTRL, ctrl_word(count + 5), "ctrl written in reset");
        expect_read(domain == 1 ? ADDR_DSP_SLIPS : ADDR_ADC_MISSING,
                    domain == 1 ? 32'h8421 : 32'hC001, "other domain during reset");

        // Access in the first cycle after the reset ends
        fork
          begin
            @(posedge clk_cfg);
            #1;
            hold_reset(domain, 1'b1);
          end
          begin
            if (count[0]) begin
              access(1'b0, domain == 1 ? ADDR_ADC_MISSING : ADDR_DSP_SLIPS, 32'd0, data);
              check(data == 32'h0 || data == (domain == 1 ? 32'hC001 : 32'h8421),
                    $sformatf("first cycle after reset: read %h", data));
            end else begin
              write_register(ADDR_CTRL, ctrl_word(count + 2));
            end
          end
        join
        expect_copies("reload after fast reset");
        expect_read(domain == 1 ? ADDR_ADC_MISSING : ADDR_DSP_SLIPS,
                    domain == 1 ? 32'hC001 : 32'h8421, "after fast reset");
        expect_read(ADDR_STATUS, 32'h7, "status after reset");
        expect_counter(domain == 1 ? ADDR_ADC_BURSTS : ADDR_DSP_BURSTS, domain == 2,
                       "counter after reset");
        adc_counting = 1'b0;
        dsp_counting = 1'b0;
      end
    end

    // Reset a fast domain for less than one clock
    $display("short fast resets");
    for (int domain = 1; domain <= 2; domain++) begin
      write_register(ADDR_CTRL, 32'h2);
      write_register(ADDR_FIXED_INC, 32'h1_1111);
      expect_copies("before short reset");
      #0.3;
      hold_reset(domain, 1'b0);
      #0.3;
      hold_reset(domain, 1'b1);
      #3;
      check(domain == 1 ? adc_est_enable : dsp_derotate_enable, "short reset reached the copy");
      expect_copies("reload after short reset");
    end

    // Abort a clk_adc read before the far side answers
    $display("aborted handshakes");
    fork
      begin
        access(1'b0, ADDR_ADC_MISSING, 32'd0, data);
      end
      begin
        @(posedge cfg_req);
        #19;
        rst_adc_n = 1'b0;
        #30;
        rst_adc_n = 1'b1;
      end
    join
    check(data == 32'h0, $sformatf("aborted clk_adc read returned %h", data));
    expect_read(ADDR_ADC_MISSING, 32'hC001, "clk_adc read after abort");

    // Sweep a clk_adc reset across a read and a transfer
    for (int step = 0; step < 24; step++) begin
      write_register(ADDR_CTRL, 32'h2);
      expect_copies("before abort");
      fork
        begin
          access(1'b0, ADDR_ADC_MISSING, 32'd0, data);
        end
        begin
          @(posedge cfg_req);
          #(1.0 + 1.7 * step);
          rst_adc_n = 1'b0;
          #(3.1 + 2.3 * step);
          rst_adc_n = 1'b1;
        end
      join
      check(data == 32'h0 || data == 32'hC001,
            $sformatf("aborted read %0d returned %h", step, data));
      if (data == 32'h0)
        aborted_reads++;
      write_register(ADDR_CTRL, 32'h5);
      fork
        begin
          write_register(ADDR_FIXED_INC, increment_word(step * 3001));
        end
        begin
          @(posedge cfg_req);
          #(9.0 + 3.3 * step);
          rst_adc_n = 1'b0;
          #(2.2 + 1.9 * step);
          rst_adc_n = 1'b1;
        end
      join
      wait_cfg(2);
      expect_copies("transfer with a clk_adc reset");
    end

    $display("%0d of 24 reads aborted", aborted_reads);
    check(aborted_reads > 0 && aborted_reads < 24, "the sweep missed one side of the acknowledge");

    // Abort a clk_dsp read
    fork
      begin
        access(1'b0, ADDR_DSP_SLIPS, 32'd0, data);
      end
      begin
        @(posedge cfg_req);
        #19;
        rst_dsp_n = 1'b0;
        #30;
        rst_dsp_n = 1'b1;
      end
    join
    check(data == 32'h0, $sformatf("aborted clk_dsp read returned %h", data));
    expect_read(ADDR_DSP_SLIPS, 32'h8421, "clk_dsp read after abort");

    // Reset clk_cfg alone
    $display("clk_cfg reset");
    write_register(ADDR_CTRL, 32'h2);
    write_register(ADDR_FIXED_INC, 32'h2_0001);
    write_register(ADDR_SCRATCH, 32'h1234_5678);
    expect_copies("before clk_cfg reset");
    adc_counting = 1'b1;
    dsp_counting = 1'b1;
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    model_ctrl = 3'b101;
    model_fixed_inc = 18'd0;

    // Hold a request through the reset
    cfg_req  = 1'b1;
    cfg_addr = ADDR_SCRATCH;
    wait_cfg(6);
    check(!cfg_ack, "request served during rst_cfg_n");
    check(adc_est_enable == 1'b0 && dsp_derotate_enable == 1'b0, "copies changed during rst_cfg_n");
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    for (int cycles = 0; cycles < ACCESS_LIMIT && !cfg_ack; cycles++)
      @(negedge clk_cfg);
    check(cfg_ack && cfg_rdata == 32'd0, "request held through rst_cfg_n");
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    wait_cfg(2);
    read_all_defaults("after clk_cfg reset");
    expect_copies("reload after clk_cfg reset");
    expect_read(ADDR_ADC_MISSING, 32'hC001, "fast register after clk_cfg reset");
    expect_read(ADDR_DSP_SLIPS, 32'h8421, "fast register after clk_cfg reset");
    expect_counter(ADDR_ADC_BURSTS, 1'b0, "adc_bursts after clk_cfg reset");
    expect_counter(ADDR_DSP_BURSTS, 1'b1, "dsp_bursts after clk_cfg reset");
    check(adc_bursts > 16'd100 && dsp_bursts > 16'd100, "fast counters ran through rst_cfg_n");

    // Reset clk_cfg in the middle of a snapshot
    @(posedge clk_cfg);
    #1;
    cfg_req  = 1'b1;
    cfg_addr = ADDR_ADC_MISSING;
    wait_cfg(2);
    #1;
    rst_cfg_n = 1'b0;
    wait_cfg(1);
    #1;
    cfg_req = 1'b0;
    wait_cfg(3);
    check(!cfg_ack, "snapshot finished during rst_cfg_n");
    rst_cfg_n = 1'b1;
    expect_read(ADDR_ADC_MISSING, 32'hC001, "snapshot after clk_cfg reset");
    expect_read(ADDR_DSP_SLIPS, 32'h8421, "snapshot after clk_cfg reset");

    // Reset clk_cfg in the middle of a transfer
    write_register(ADDR_CTRL, 32'h3);
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    model_ctrl = 3'b101;
    model_fixed_inc = 18'd0;
    wait_cfg(3);
    rst_cfg_n = 1'b1;
    wait_cfg(2);
    expect_copies("reload after clk_cfg reset in a transfer");
    expect_read(ADDR_CTRL, 32'h5, "ctrl after clk_cfg reset in a transfer");

    $display("%0d accesses, longest %0d clk_cfg cycles; longest copy update %0d clk_cfg cycles",
             accesses, longest_access, longest_copy);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
