// Phasor and derotator unit testbench

`timescale 1ns/1ps

module tb_derotation;

  localparam int PIPELINE = 7;
  localparam logic [1:0] PENDING   = 2'd0;
  localparam logic [1:0] ESTIMATED = 2'd1;
  localparam logic [1:0] MISSING   = 2'd2;
  localparam logic [1:0] FIXED     = 2'd3;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [191:0] word_data = '0;
  logic         word_valid = 1'b0;
  logic         word_start = 1'b0;
  logic         word_live = 1'b0;
  logic         word_fresh = 1'b0;
  logic [7:0]   burst_tag = '0;
  logic [17:0]  burst_inc = '0;
  logic [1:0]   burst_status = MISSING;
  logic         derotate_enable = 1'b1;
  logic         phasor_start;
  logic [63:0]  cos_magnitude;
  logic [63:0]  sin_magnitude;
  logic [7:0]   cos_negative;
  logic [7:0]   sin_negative;
  logic         dsp_valid;
  logic         dsp_start;
  logic [7:0]   dsp_tag;
  logic [191:0] dsp_data;
  logic [15:0]  burst_count;

  always #0.4 clk = ~clk;

  assign phasor_start = word_live & word_valid & word_start;

  cfo_phasor u_phasor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .start           (phasor_start),
    .burst_inc       (burst_inc),
    .burst_status    (burst_status),
    .derotate_enable (derotate_enable),
    .cos_magnitude   (cos_magnitude),
    .sin_magnitude   (sin_magnitude),
    .cos_negative    (cos_negative),
    .sin_negative    (sin_negative)
  );

  cfo_derotator u_derotator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .aligned       (1'b1),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .word_start    (word_start),
    .word_live     (word_live),
    .word_fresh    (word_fresh),
    .burst_tag     (burst_tag),
    .cos_magnitude (cos_magnitude),
    .sin_magnitude (sin_magnitude),
    .cos_negative  (cos_negative),
    .sin_negative  (sin_negative),
    .dsp_valid     (dsp_valid),
    .dsp_start     (dsp_start),
    .dsp_tag       (dsp_tag),
    .dsp_data      (dsp_data),
    .burst_count   (burst_count)
  );

  // Reference arithmetic, taken from the formulas rather than the quarter-wave symmetry
  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int saturate(int value);
    if (value > 31) return 31;
    if (value < -32) return -32;
    return value;
  endfunction

  function automatic logic [191:0] derotate(logic [191:0] data, logic [17:0] inc, int word_index);
    logic [191:0] result;
    result = '0;
    for (int lane = 0; lane < 8; lane++) begin
      longint phase;
      int     index;
      int     c;
      int     s;
      phase = (longint'($signed(inc)) * (longint'(8 * word_index) + longint'(lane))) & 64'hFFFFF;
      index = int'(((phase + 512) >> 10) & 1023);
      c = round_half_up(128.0 * $cos(2.0 * 3.141592653589793 * index / 1024.0));
      s = round_half_up(128.0 * $sin(2.0 * 3.141592653589793 * index / 1024.0));
      for (int pol = 0; pol < 2; pol++) begin
        logic [11:0] symbol;
        int          i_part;
        int          q_part;
        int          y_i;
        int          y_q;
        symbol = data[12 * (8 * pol + lane) +: 12];
        i_part = int'($signed(symbol[5:0]));
        q_part = int'($signed(symbol[11:6]));
        y_i = saturate((i_part * c + q_part * s + 64) >>> 7);
        y_q = saturate((q_part * c - i_part * s + 64) >>> 7);
        result[12 * (8 * pol + lane) +: 12] = {6'(y_q), 6'(y_i)};
      end
    end
    return result;
  endfunction

  // Expected east words, PIPELINE cycles behind the inputs
  typedef struct packed {
    logic         valid;
    logic         start;
    logic [7:0]   tag;
    logic [191:0] data;
  } east_word_t;

  east_word_t expected [$];
  int errors = 0;
  int words_checked = 0;
  int valid_checked = 0;
  int starts_sent = 0;

  always @(negedge clk) begin
    if (expected.size() > PIPELINE) begin
      east_word_t want;
      want = expected.pop_front();
      if ({dsp_valid, dsp_start, dsp_tag, dsp_data} !== want) begin
        if (errors < 10) begin
          $error("east word %0d: got %b %b %h %h, expected %b %b %h %h", words_checked,
                 dsp_valid, dsp_start, dsp_tag, dsp_data, want.valid, want.start, want.tag, want.data);
        end
        errors++;
      end
      words_checked++;
      valid_checked += int'(want.valid);
    end
  end

  function automatic logic [191:0] random_word(int style);
    logic [191:0] word;
    for (int symbol = 0; symbol < 16; symbol++) begin
      logic [5:0] i_part;
      logic [5:0] q_part;
      i_part = 6'($urandom);
      q_part = 6'($urandom);
      if (style == 1) begin
        i_part = ($urandom % 2 == 1) ? 6'h20 : 6'h1F;
        q_part = ($urandom % 2 == 1) ? 6'h20 : 6'h1F;
      end
      word[12 * symbol +: 12] = {q_part, i_part};
    end
    return word;
  endfunction

  // Send one burst at the stage the transport register feeds
  task automatic send_burst(logic [17:0] inc, logic [1:0] status, logic enable, logic [7:0] tag,
                            int length, int gap_every);
    logic [17:0] used_inc;
    used_inc = (enable && (status == ESTIMATED || status == FIXED)) ? inc : '0;
    $display("burst tag %h: inc %0d, status %0d, derotation %b, %0d words",
             tag, $signed(inc), status, enable, length);
    for (int word_index = 0; word_index < length; word_index++) begin
      east_word_t want;
      @(posedge clk);
      #0.1;
      word_live       = 1'b1;
      word_fresh      = 1'b0;
      word_start      = (word_index == 0);
      word_valid      = (word_index == 0) || gap_every == 0 || (word_index % gap_every != 0);
      word_data       = random_word(word_index % 11 == 3 ? 1 : 0);
      burst_tag       = word_index == 0 ? tag : 8'($urandom);
      burst_inc       = word_index == 0 ? inc : 18'($urandom);
      burst_status    = word_index == 0 ? status : 2'($urandom);
      derotate_enable = word_index == 0 ? enable : 1'($urandom);
      want.valid = word_valid;
      want.start = word_start;
      want.tag   = word_valid ? tag : '0;
      want.data  = word_valid ? derotate(word_data, used_inc, word_index) : '0;
      expected.push_back(want);
      starts_sent += int'(word_start);
    end
  endtask

  task automatic send_idle(int length);
    for (int cycle = 0; cycle < length; cycle++) begin
      @(posedge clk);
      #0.1;
      word_live  = 1'b1;
      word_fresh = 1'b0;
      word_start = 1'b0;
      word_valid = 1'b0;
      word_data  = random_word(0);
      expected.push_back('0);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    // A burst that was open before the stream starts must not leave
    word_live  = 1'b1;
    word_valid = 1'b1;
    expected.push_back('0);
    @(posedge clk);
    #0.1;
    expected.push_back('0);

    $display("derotation: increments at the edges of the range");
    send_burst(18'd0, FIXED, 1'b1, 8'h11, 40, 0);
    send_burst(18'd1, ESTIMATED, 1'b1, 8'h12, 100, 7);
    send_burst(-18'sd1, ESTIMATED, 1'b1, 8'h13, 100, 0);
    send_burst(18'd131071, ESTIMATED, 1'b1, 8'h14, 300, 0);
    send_burst(-18'sd131072, FIXED, 1'b1, 8'h15, 300, 5);
    send_idle(9);

    $display("derotation: every phasor phase");
    send_burst(18'd1024, ESTIMATED, 1'b1, 8'h21, 130, 0);
    send_burst(-18'sd1024, FIXED, 1'b1, 8'h22, 130, 0);
    send_burst(18'd1023, ESTIMATED, 1'b1, 8'h23, 130, 0);

    $display("derotation: increments that must not be used");
    send_burst(18'd12345, MISSING, 1'b1, 8'h31, 50, 0);
    send_burst(18'd54321, ESTIMATED, 1'b0, 8'h32, 50, 0);
    send_burst(-18'sd77777, PENDING, 1'b1, 8'h33, 50, 0);

    $display("derotation: random increments");
    for (int burst = 0; burst < 8; burst++) begin
      send_burst(18'($urandom), ESTIMATED, 1'b1, 8'(8'h40 + burst), 120, burst % 3 == 0 ? 4 : 0);
    end
    send_idle(PIPELINE + 2);
    @(negedge clk);

    $display("east words checked: %0d (%0d valid), bursts counted: %0d", words_checked, valid_checked, burst_count);
    if (burst_count != 16'(starts_sent)) begin
      $error("burst counter %0d, expected %0d", burst_count, starts_sent);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_derotation");
    end else begin
      $fatal(1, "FAIL tb_derotation: %0d errors", errors);
    end
    $finish;
  end

endmodule
