// Write pointer, reset sequence and read alignment unit testbench

`timescale 1ns/1ps

module tb_read_align;

  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_dsp_n = 1'b0;
  real  dsp_half_period = 0.4;

  always #0.4 clk_adc = ~clk_adc;

  initial begin
    #0.29;
    forever #(dsp_half_period) clk_dsp = ~clk_dsp;
  end

  logic        rst_adc_sync;
  logic        rst_dsp;
  logic        running;
  logic        write_reset;
  logic        clear;
  logic [1:0]  write_bank;
  logic [6:0]  write_word;
  logic [1:0]  read_bank;
  logic [6:0]  read_word;
  logic        read_fresh;
  logic        aligned;
  logic [15:0] slip_count;

  cfo_reset_sync u_adc_reset_sync (.clk(clk_adc), .rst_n(rst_adc_n), .rst(rst_adc_sync));
  cfo_reset_sync u_dsp_reset_sync (.clk(clk_dsp), .rst_n(rst_dsp_n), .rst(rst_dsp));

  cfo_write_reset u_write_reset (
    .clk         (clk_adc),
    .rst         (rst_adc_sync),
    .running     (running),
    .write_reset (write_reset),
    .clear       (clear)
  );

  cfo_read_align u_dut (
    .clk_adc    (clk_adc),
    .running    (running),
    .clear      (clear),
    .write_bank (write_bank),
    .write_word (write_word),
    .clk_dsp    (clk_dsp),
    .rst_dsp    (rst_dsp),
    .read_bank  (read_bank),
    .read_word  (read_word),
    .read_fresh (read_fresh),
    .aligned    (aligned),
    .slip_count (slip_count)
  );

  int errors = 0;

  // Write side: record the address after every clk_adc edge
  localparam int HISTORY = 8192;
  localparam int ALIGN_EDGES = 379;

  int         adc_count = 0;
  logic [8:0] write_history [HISTORY];
  logic [8:0] last_gray;
  int         wraps = 0;
  int         gray_checks = 0;
  int         running_since = HISTORY;

  always @(posedge clk_adc) begin
    #0.01;
    adc_count++;
    write_history[adc_count % HISTORY] = {write_bank, write_word};
    if (!running) begin
      running_since = adc_count + 1;
    end
    if (running) begin
      logic [8:0] pointer;
      pointer = u_dut.write_pointer;
      if (pointer < 9'd64 || pointer > 9'd447) begin
        $error("write pointer %0d outside 64..447", pointer);
        errors++;
      end
      if (u_dut.write_gray !== (pointer ^ (pointer >> 1))) begin
        $error("Gray code %b does not encode pointer %0d", u_dut.write_gray, pointer);
        errors++;
      end
      if ($countones(u_dut.write_gray ^ last_gray) > 1) begin
        $error("Gray code %b follows %b with more than one bit changed", u_dut.write_gray, last_gray);
        errors++;
      end
      if (pointer == 9'd64 && last_gray == (9'd447 ^ (9'd447 >> 1))) begin
        wraps++;
      end
      gray_checks++;
    end
    last_gray = u_dut.write_gray;
  end

  // Read side: the address after the clk_dsp edge that follows clk_adc edge m
  // must be the write address recorded after edge m - 379, once the write
  // side has run since then
  int tolerance = 0;
  int align_checks = 0;
  logic checking = 1'b0;

  always @(posedge clk_dsp) begin
    #0.01;
    if (checking && aligned && adc_count - ALIGN_EDGES >= running_since) begin
      logic [8:0] expected;
      int         difference;
      expected   = write_history[(adc_count - ALIGN_EDGES) % HISTORY];
      difference = (int'({read_bank, read_word}) - int'(expected) + 384) % 384;
      if (difference > 192) begin
        difference -= 384;
      end
      if (difference > tolerance || difference < -tolerance) begin
        $error("read address %0d, expected %0d (difference %0d)", {read_bank, read_word}, expected, difference);
        errors++;
      end
      align_checks++;
    end
  end

  // Check the write-side release sequence, edges counted from the release
  task automatic check_release();
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge clk_adc);
      #0.02;
      if (clear !== (edge_number >= 5 && edge_number <= 8)) begin
        $error("clear is %b after edge %0d of the release", clear, edge_number);
        errors++;
      end
      if (running !== (edge_number >= 10)) begin
        $error("running is %b after edge %0d of the release", running, edge_number);
        errors++;
      end
    end
  endtask

  task automatic wait_aligned(string phase);
    int cycles;
    cycles = 0;
    while (!aligned && cycles < 40) begin
      @(posedge clk_dsp);
      cycles++;
    end
    #0.02;
    if (!aligned) begin
      $error("%s: read side did not align", phase);
      errors++;
    end else begin
      $display("%s: aligned %0d clk_dsp cycles after the wait began", phase, cycles);
    end
  endtask

  initial begin
    logic [15:0] slips_before;

    $display("read align: reset both sides");
    repeat (4) @(posedge clk_adc);
    #0.3;
    rst_dsp_n = 1'b1;
    rst_adc_n = 1'b1;
    check_release();
    wait_aligned("first alignment");
    checking = 1'b1;
    repeat (1500) @(posedge clk_adc);
    if (slip_count != 0) begin
      $error("slips counted with equal clocks: %0d", slip_count);
      errors++;
    end

    $display("read align: rst_dsp_n alone");
    #0.13;
    rst_dsp_n = 1'b0;
    repeat (5) @(posedge clk_dsp);
    #0.2;
    if (aligned) begin
      $error("aligned during rst_dsp_n");
      errors++;
    end
    rst_dsp_n = 1'b1;
    wait_aligned("after rst_dsp_n");
    repeat (600) @(posedge clk_adc);

    $display("read align: rst_adc_n alone");
    slips_before = slip_count;
    #0.21;
    rst_adc_n = 1'b0;
    @(posedge clk_adc);
    #0.02;
    if (running) begin
      $error("running still high after the first clk_adc edge of the reset");
      errors++;
    end
    repeat (4) @(posedge clk_dsp);
    #0.02;
    if (aligned) begin
      $error("read side still aligned four clk_dsp cycles after running fell");
      errors++;
    end
    repeat (6) @(posedge clk_adc);
    #0.3;
    rst_adc_n = 1'b1;
    check_release();
    wait_aligned("after rst_adc_n");
    repeat (900) @(posedge clk_adc);
    if (slip_count != slips_before) begin
      $error("the write-side reset counted %0d slips", slip_count - slips_before);
      errors++;
    end

    $display("read align: clk_dsp 2.5%% slow, slips expected");
    checking = 1'b0;
    slips_before = slip_count;
    dsp_half_period = 0.41;
    repeat (600) @(posedge clk_dsp);
    $display("slips counted: %0d", slip_count - slips_before);
    if (slip_count - slips_before < 3) begin
      $error("too few slips with drifting clocks");
      errors++;
    end
    if (!aligned) begin
      $error("not aligned after slips");
      errors++;
    end
    dsp_half_period = 0.4;
    repeat (50) @(posedge clk_dsp);
    tolerance = 1;
    checking = 1'b1;
    slips_before = slip_count;
    repeat (800) @(posedge clk_dsp);
    if (slip_count != slips_before) begin
      $error("slips after the clocks matched again");
      errors++;
    end

    $display("Gray steps checked: %0d, wraps: %0d, alignment checks: %0d", gray_checks, wraps, align_checks);
    if (wraps < 4 || align_checks < 3000) begin
      $error("too little coverage");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_read_align");
    end else begin
      $fatal(1, "FAIL tb_read_align: %0d errors", errors);
    end
    $finish;
  end

endmodule
