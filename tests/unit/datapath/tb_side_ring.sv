// Side ring unit testbench

`timescale 1ns/1ps

module tb_side_ring;

  logic       clk_adc = 1'b0;
  logic       clk_dsp = 1'b0;
  logic       scan_en = 1'b0;
  logic       clear = 1'b0;
  logic       write_enable = 1'b0;
  logic [1:0] write_bank = '0;
  logic [6:0] write_word = '0;
  logic       write_valid = 1'b0;
  logic       write_start = 1'b0;
  logic [1:0] write_burst = '0;
  logic       rst_dsp = 1'b1;
  logic [1:0] read_bank = '0;
  logic [6:0] read_word = '0;
  logic       read_live = 1'b0;
  logic       read_fresh = 1'b0;
  logic       word_valid;
  logic       word_start;
  logic [1:0] word_burst;
  logic       word_live;
  logic       word_fresh;

  always #0.4 clk_adc = ~clk_adc;

  initial begin
    #0.23;
    forever #0.4 clk_dsp = ~clk_dsp;
  end

  cfo_side_ring u_dut (.*);

  int errors = 0;

  // Reference contents
  logic [3:0] model [384];

  function automatic logic [3:0] pattern(int address, int pass);
    return 4'((address * 7 + pass * 5 + (address >> 3)) ^ (address >> 5));
  endfunction

  task automatic write_all(int pass, logic enable);
    for (int address = 0; address < 384; address++) begin
      logic [3:0] value;
      value = pattern(address, pass);
      @(negedge clk_adc);
      write_enable = enable;
      write_bank   = 2'(address / 128);
      write_word   = 7'(address % 128);
      write_valid  = value[3];
      write_start  = value[2];
      write_burst  = value[1:0];
      if (enable) begin
        model[address] = value;
      end
    end
    @(negedge clk_adc);
    write_enable = 1'b0;
  endtask

  // Read every address in a scrambled order and compare three edges later
  task automatic read_all(string phase);
    logic [8:0] addresses [$];
    logic       lives [$];
    logic       freshes [$];
    int         checked;
    checked = 0;
    for (int step = 0; step < 384 + 3; step++) begin
      @(negedge clk_dsp);
      if (step >= 3) begin
        logic [8:0] address;
        logic       live;
        logic       fresh;
        address = addresses.pop_front();
        live    = lives.pop_front();
        fresh   = freshes.pop_front();
        if ({word_valid, word_start, word_burst} !== model[address]
            || word_live !== live || word_fresh !== fresh) begin
          $error("%s: address %0d read %b%b%02b live %b fresh %b, expected %04b live %b fresh %b",
                 phase, address, word_valid, word_start, word_burst, word_live, word_fresh,
                 model[address], live, fresh);
          errors++;
        end
        checked++;
      end
      if (step < 384) begin
        logic [8:0] address;
        address = 9'((step * 173) % 384);
        read_bank  = address[8:7];
        read_word  = address[6:0];
        read_live  = 1'(step % 3 != 0);
        read_fresh = 1'(step % 5 == 0);
        addresses.push_back(address);
        lives.push_back(read_live);
        freshes.push_back(read_fresh);
      end
    end
    $display("%s: %0d entries checked", phase, checked);
  endtask

  // Write one entry alone, then read back every entry of its group of 8
  task automatic write_one(int address, logic [3:0] value);
    @(negedge clk_adc);
    write_enable = 1'b1;
    write_bank   = 2'(address / 128);
    write_word   = 7'(address % 128);
    {write_valid, write_start, write_burst} = value;
    model[address] = value;
    @(negedge clk_adc);
    write_enable = 1'b0;
  endtask

  task automatic check_group(int address);
    int first;
    first = address - address % 8;
    for (int step = 0; step < 8 + 3; step++) begin
      @(negedge clk_dsp);
      if (step >= 3) begin
        if ({word_valid, word_start, word_burst} !== model[first + step - 3]) begin
          $error("single writes: address %0d read %b%b%02b after a write to %0d, expected %04b",
                 first + step - 3, word_valid, word_start, word_burst, address, model[first + step - 3]);
          errors++;
        end
      end
      if (step < 8) begin
        read_bank = 2'((first + step) / 128);
        read_word = 7'((first + step) % 128);
      end
    end
  endtask

  task automatic clear_ring();
    @(negedge clk_adc);
    clear = 1'b1;
    @(negedge clk_adc);
    clear = 1'b0;
    for (int address = 0; address < 384; address++) begin
      model[address][3:2] = 2'b00;
    end
  endtask

  initial begin
    $display("side ring: reset and clear");
    repeat (3) @(negedge clk_dsp);
    rst_dsp = 1'b0;
    write_all(0, 1'b1);
    clear_ring();
    read_all("after clear");

    $display("side ring: write every entry");
    write_all(1, 1'b1);
    read_all("first pass");

    $display("side ring: disabled writes leave the entries");
    write_all(2, 1'b0);
    read_all("disabled pass");

    $display("side ring: overwrite");
    write_all(3, 1'b1);
    read_all("second pass");

    $display("side ring: single writes leave the rest of their group");
    for (int address = 0; address < 384; address++) begin
      write_one(address, 4'b0000);
    end
    read_live = 1'b1;
    read_fresh = 1'b0;
    for (int step = 0; step < 384; step++) begin
      int address;
      address = (step * 173) % 384;
      write_one(address, 4'b1111);
      check_group(address);
      write_one(address, 4'b0000);
      check_group(address);
    end

    if (errors == 0) begin
      $display("PASS tb_side_ring");
    end else begin
      $fatal(1, "FAIL tb_side_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
