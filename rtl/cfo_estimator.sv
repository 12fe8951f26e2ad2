// Frequency-offset estimator

module cfo_estimator #(
  parameter int FFT_POINTS = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [95:0] in_x,
  input  logic [1:0]  in_burst_num,
  input  logic        est_enable,
  input  logic        fixed_enable,
  input  logic [3:0]  share_ratio,
  output logic        accept,
  output logic        res_valid,
  output logic [1:0]  res_num,
  output logic [17:0] res_inc,
  output logic [1:0]  res_status,
  output logic [7:0]  res_peak_bin,
  output logic [3:0]  res_exponent,
  output logic [5:0]  res_valid_count,
  output logic        res_share_low,
  output logic        busy
);
  localparam int WORDS = FFT_POINTS / 8;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int HALF = FFT_POINTS / 2;
  localparam int INDEX_BITS = $clog2(HALF);
  localparam int FRACTION = 18 - $clog2(FFT_POINTS);
  localparam int MINIMUM_VALID = FFT_POINTS / 16;
  localparam int ACCEPT_SPACING = (FFT_POINTS == 64) ? 80 : (FFT_POINTS == 128) ? 128 : 192;

  // Add up the stage latencies of the FFT
  function automatic int fft_latency(int points);
    int total;
    total = 0;
    for (int span = points; span >= 2; span = span / 2) begin
      if (span != points) total += span / 2;
      total += 1;
    end
    return total;
  endfunction

  // Latency budget in clk cycles from the accepted start word
  // The feed starts once word N/16 (symbol N/2) is stored and the block exponent
  // is final by the time the first fourth power reaches the scaling stage.
  localparam int FEED_START = (WORDS - 5 > FFT_POINTS / 16 + 1) ? WORDS - 5 : FFT_POINTS / 16 + 1;
  localparam int FOURTH_POWER_LATENCY = 6;
  localparam int FFT_LATENCY = fft_latency(FFT_POINTS);
  localparam int PEAK_LATENCY = HALF - 1 + 5;
  localparam int REFINE_LATENCY = 17 + FRACTION;
  localparam int EST_LATENCY = FEED_START + FOURTH_POWER_LATENCY + FFT_LATENCY + PEAK_LATENCY
                               + REFINE_LATENCY + 1;
  localparam int BUSY_CYCLES = EST_LATENCY + 4;
  localparam int COUNT_LIMIT = (BUSY_CYCLES > ACCEPT_SPACING) ? BUSY_CYCLES : ACCEPT_SPACING;

  logic                    clk_gated;
  logic [8:0]              since_accept;
  logic                    window_active;
  logic [WORD_BITS - 1:0]  window_word;
  logic                    burst_open;
  logic                    window_done;
  logic                    word_in_burst;
  logic                    head_write;
  logic [WORD_BITS - 1:0]  head_word;
  logic                    head_valid;
  logic [5:0]              valid_count;
  logic                    feed_go;
  logic [4:0]              magnitude_flags;
  logic [3:0]              exponent;

  logic                    write_slot;
  logic                    read_slot;
  logic [1:0]              slot_num      [2];
  logic [5:0]              slot_count    [2];
  logic [3:0]              slot_exponent [2];

  logic                    feed_valid;
  logic [INDEX_BITS - 1:0] feed_index;
  logic                    symbol_valid;
  logic [11:0]             symbol_low;
  logic [11:0]             symbol_high;

  logic                    z_valid;
  logic signed [15:0]      z_low_re;
  logic signed [15:0]      z_low_im;
  logic signed [15:0]      z_high_re;
  logic signed [15:0]      z_high_im;

  logic                    bins_valid;
  logic signed [15:0]      bin_a_re;
  logic signed [15:0]      bin_a_im;
  logic signed [15:0]      bin_b_re;
  logic signed [15:0]      bin_b_im;

  logic                    ram_write_enable;
  logic [5:0]              ram_write_address;
  logic [63:0]             ram_write_mask;
  logic [63:0]             ram_write_data_a;
  logic [63:0]             ram_write_data_b;
  logic                    ram_read_enable_a;
  logic                    ram_read_enable_b;
  logic [5:0]              ram_read_address;
  logic [63:0]             ram_read_data_a;
  logic [63:0]             ram_read_data_b;

  logic                    peak_valid;
  logic [7:0]              peak_bin;
  logic                    peak_zero;
  logic [3:0]              accept_ratio;
  logic                    peak_share_low;
  logic                    refine_done;
  logic [17:0]             refine_increment;
  logic                    missing;

  // Accept a start once the spacing since the last accepted start has passed
  assign accept = in_valid && in_start && est_enable && !fixed_enable
                  && since_accept >= 9'(ACCEPT_SPACING);

  always_ff @(posedge clk) begin
    if (rst)                              since_accept <= 9'(COUNT_LIMIT);
    else if (accept)                      since_accept <= 9'd1;
    else if (since_accept < 9'(COUNT_LIMIT)) since_accept <= since_accept + 1'b1;
  end

  // Keep the clock running from the accepted start until the result has left
  // The gate also opens during reset so that the gated control flops are cleared.
  assign busy = since_accept < 9'(BUSY_CYCLES);

  cfo_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // Take the peak-share ratio with the accepted start
  // The peak search copies it at the first bin of the frame, which comes before
  // the next start can be accepted.
  always_ff @(posedge clk) begin
    if (accept) accept_ratio <= share_ratio;
  end

  // Follow the head window, N/8 words from the start word
  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_word   <= '0;
      burst_open    <= 1'b0;
      window_done   <= 1'b0;
    end else begin
      window_done <= window_active && window_word == WORD_BITS'(WORDS - 1);
      if (accept) begin
        window_active <= 1'b1;
        window_word   <= WORD_BITS'(1);
        burst_open    <= 1'b1;
      end else if (window_active) begin
        window_word <= window_word + 1'b1;
        burst_open  <= word_in_burst;
        if (window_word == WORD_BITS'(WORDS - 1)) window_active <= 1'b0;
      end
    end
  end

  // Zero invalid words and every word from the next start on
  assign word_in_burst = burst_open && !(in_valid && in_start);
  assign head_write    = accept || window_active;
  assign head_word     = accept ? '0 : window_word;
  assign head_valid    = accept || (in_valid && word_in_burst);

  always_ff @(posedge clk) begin
    if (head_write) valid_count <= accept ? 6'd1 : valid_count + 6'(head_valid);
  end

  cfo_head_buffer #(.POINTS(FFT_POINTS)) u_head_buffer (
    .clk_write       (clk),
    .scan_en         (scan_en),
    .write_enable    (head_write),
    .write_word      (head_word),
    .write_valid     (head_valid),
    .write_data      (in_x),
    .magnitude_flags (magnitude_flags),
    .clk_read        (clk_gated),
    .read_index      (feed_index),
    .read_low        (symbol_low),
    .read_high       (symbol_high)
  );

  // Hold burst number, count and exponent of up to two bursts in flight
  always_ff @(posedge clk) begin
    if (rst) write_slot <= 1'b0;
    else if (window_done) write_slot <= !write_slot;
  end

  always_ff @(posedge clk) begin
    if (accept) slot_num[write_slot] <= in_burst_num;
    if (window_done) begin
      slot_count[write_slot]    <= valid_count;
      slot_exponent[write_slot] <= exponent;
    end
  end

  // Feed pairs n and n + N/2, one pair a cycle
  assign feed_go = window_active && window_word == WORD_BITS'(FEED_START - 1);

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      feed_valid   <= 1'b0;
      feed_index   <= '0;
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= feed_valid;
      if (feed_go) begin
        feed_valid <= 1'b1;
        feed_index <= '0;
      end else if (feed_valid) begin
        feed_index <= feed_index + 1'b1;
        if (feed_index == INDEX_BITS'(HALF - 1)) feed_valid <= 1'b0;
      end
    end
  end

  cfo_fourth_power u_fourth_power (
    .clk             (clk_gated),
    .rst             (rst),
    .in_valid        (symbol_valid),
    .in_low          (symbol_low),
    .in_high         (symbol_high),
    .magnitude_flags (magnitude_flags),
    .exponent        (exponent),
    .out_valid       (z_valid),
    .out_low_re      (z_low_re),
    .out_low_im      (z_low_im),
    .out_high_re     (z_high_re),
    .out_high_im     (z_high_im)
  );

  cfo_fft #(.POINTS(FFT_POINTS)) u_fft (
    .clk       (clk_gated),
    .rst       (rst),
    .in_valid  (z_valid),
    .in_a_re   (z_low_re),
    .in_a_im   (z_low_im),
    .in_b_re   (z_high_re),
    .in_b_im   (z_high_im),
    .out_valid (bins_valid),
    .out_a_re  (bin_a_re),
    .out_a_im  (bin_a_im),
    .out_b_re  (bin_b_re),
    .out_b_im  (bin_b_im)
  );

  cfo_peak_search #(.POINTS(FFT_POINTS)) u_peak_search (
    .clk               (clk_gated),
    .rst               (rst),
    .in_valid          (bins_valid),
    .in_a_re           (bin_a_re),
    .in_a_im           (bin_a_im),
    .in_b_re           (bin_b_re),
    .in_b_im           (bin_b_im),
    .share_ratio       (accept_ratio),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_mask    (ram_write_mask),
    .ram_write_data_a  (ram_write_data_a),
    .ram_write_data_b  (ram_write_data_b),
    .peak_valid        (peak_valid),
    .peak_bin          (peak_bin),
    .peak_zero         (peak_zero),
    .share_low         (peak_share_low)
  );

  // Store bins 0 .. N/2 - 1 in one memory and N/2 .. N - 1 in the other
  cfo_bin_ram u_bin_ram_low (
    .clk           (clk_gated),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data_a),
    .write_mask    (ram_write_mask),
    .read_enable   (ram_read_enable_a),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data_a)
  );

  cfo_bin_ram u_bin_ram_high (
    .clk           (clk_gated),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data_b),
    .write_mask    (ram_write_mask),
    .read_enable   (ram_read_enable_b),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data_b)
  );

  cfo_refine #(.POINTS(FFT_POINTS)) u_refine (
    .clk               (clk_gated),
    .rst               (rst),
    .start             (peak_valid),
    .peak_bin          (peak_bin),
    .ram_read_enable_a (ram_read_enable_a),
    .ram_read_enable_b (ram_read_enable_b),
    .ram_read_address  (ram_read_address),
    .ram_read_data_a   (ram_read_data_a),
    .ram_read_data_b   (ram_read_data_b),
    .done              (refine_done),
    .increment         (refine_increment)
  );

  // Mark the estimate missing for a sparse head or an all-zero spectrum
  // The peak registers hold until the next frame reaches the peak search, long
  // after the refinement of this one is done.
  assign missing = slot_count[read_slot] < 6'(MINIMUM_VALID) || peak_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      res_valid <= refine_done;
      if (refine_done) read_slot <= !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (refine_done) begin
      res_num         <= slot_num[read_slot];
      // A weak peak keeps its increment here, and the burst table writes 0 for it
      res_inc         <= missing ? '0 : refine_increment;
      res_status      <= (missing || peak_share_low) ? 2'd2 : 2'd1;
      res_peak_bin    <= peak_bin;
      res_exponent    <= slot_exponent[read_slot];
      res_valid_count <= slot_count[read_slot];
      res_share_low   <= peak_share_low;
    end
  end
endmodule
