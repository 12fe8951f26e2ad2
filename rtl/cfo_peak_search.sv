// FFT peak search

module cfo_peak_search #(
  parameter int POINTS = 128
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [15:0] in_b_re,
  input  logic signed [15:0] in_b_im,
  input  logic [3:0]         share_ratio,
  output logic               ram_write_enable,
  output logic [5:0]         ram_write_address,
  output logic [63:0]        ram_write_mask,
  output logic [63:0]        ram_write_data_a,
  output logic [63:0]        ram_write_data_b,
  output logic               peak_valid,
  output logic [7:0]         peak_bin,
  output logic               peak_zero,
  output logic               share_low
);
  localparam int INDEX_BITS = $clog2(POINTS / 2);
  localparam int HALF = POINTS / 2;
  // The FFT scales by 1/N, so the frame power stays below 2^29 at every N.
  localparam int TOTAL_BITS = 29;
  localparam int SHARE_STEPS = (TOTAL_BITS + 5) / 2;
  localparam int TOP_STEP = TOTAL_BITS / 2;

  logic [INDEX_BITS - 1:0] count;
  logic [INDEX_BITS - 1:0] local_bin;
  logic [7:0]              bin_a;
  logic [7:0]              bin_b;
  logic [3:0]              valid_line;
  logic [3:0]              first_line;
  logic [3:0]              last_line;

  logic signed [15:0] component [4];
  logic [31:0]        square    [4];
  logic [7:0]         bin_line_a [3];
  logic [7:0]         bin_line_b [3];
  logic [31:0]        power_a;
  logic [31:0]        power_b;
  logic [31:0]        candidate_power;
  logic [7:0]         candidate_bin;
  logic [31:0]        peak_power;
  logic [3:0]              frame_ratio;
  logic [TOTAL_BITS - 1:0] frame_sum;
  logic [TOTAL_BITS - 1:0] frame_carry;
  logic [TOTAL_BITS - 1:0] frame_half;
  logic [TOTAL_BITS - 1:0] frame_first;
  logic [TOTAL_BITS - 1:0] frame_second;
  logic [TOTAL_BITS - 1:0] frame_next;
  logic [1:0]              frame_bits;
  logic [2:0]              frame_low;
  logic [2:0]              frame_high;
  logic                    frame_serial;
  logic                    frame_top;
  logic [1:0]              step_stage;
  logic [1:0]              step_bits;
  logic [1:0]              step_peak;
  logic [2:0]              digit_low;
  logic [2:0]              digit_high;
  logic [1:0]              digit_peak;
  logic [4:0]              share_count;
  logic [4:0]              share_pair;
  logic [1:0]              peak_bits;
  logic [2:0]              share_history;
  logic [1:0]              share_carry;
  logic [2:0]              share_sum_0;
  logic [2:0]              share_sum_1;
  logic                    share_below;
  logic                    share_test;

  // Number the bins: lane a carries bitrev(c), lane b N/2 + bitrev(c)
  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else     count <= in_valid ? count + 1'b1 : '0;
  end

  always_comb begin
    for (int b = 0; b < INDEX_BITS; b++) local_bin[b] = count[INDEX_BITS - 1 - b];
  end

  assign bin_a = 8'(local_bin);
  assign bin_b = 8'(local_bin) + 8'(HALF);

  // Write the bins straight from the FFT output registers
  // At 256 points two bins share a word, so the lowest bin bit picks the half.
  assign ram_write_enable = in_valid;
  if (POINTS > 128) begin : g_packed
    assign ram_write_address = 6'(local_bin >> 1);
    assign ram_write_mask    = local_bin[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    assign ram_write_data_a  = {2{in_a_im, in_a_re}};
    assign ram_write_data_b  = {2{in_b_im, in_b_re}};
  end else begin : g_single
    assign ram_write_address = 6'(local_bin);
    assign ram_write_mask    = '1;
    assign ram_write_data_a  = {32'b0, in_a_im, in_a_re};
    assign ram_write_data_b  = {32'b0, in_b_im, in_b_re};
  end

  // Mark the valid, first and last bins of a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      first_line <= '0;
      last_line  <= '0;
    end else begin
      valid_line <= {valid_line[2:0], in_valid};
      first_line <= {first_line[2:0], in_valid && count == '0};
      last_line  <= {last_line[2:0], in_valid && count == INDEX_BITS'(HALF - 1)};
    end
  end

  assign component[0] = in_a_re;
  assign component[1] = in_a_im;
  assign component[2] = in_b_re;
  assign component[3] = in_b_im;

  // Square each component: recode, two half sums, then add
  for (genvar c = 0; c < 4; c++) begin : g_square
    logic [23:0]        encoded;
    logic [23:0]        digits;
    logic signed [15:0] value;
    logic signed [23:0] sum_low;
    logic signed [23:0] sum_high;
    logic signed [23:0] low;
    logic signed [23:0] high;

    cfo_booth_digits #(.WIDTH(16)) u_digits (
      .value  (component[c]),
      .digits (encoded)
    );

    always_ff @(posedge clk) begin
      digits <= encoded;
      value  <= component[c];
    end

    cfo_booth_sum #(.DATA_WIDTH(16), .COUNT(4), .SUM_WIDTH(24)) u_low (
      .data   (value),
      .digits (digits[11:0]),
      .sum    (sum_low)
    );

    cfo_booth_sum #(.DATA_WIDTH(16), .COUNT(4), .SUM_WIDTH(24)) u_high (
      .data   (value),
      .digits (digits[23:12]),
      .sum    (sum_high)
    );

    always_ff @(posedge clk) begin
      low  <= sum_low;
      high <= sum_high;
    end

    assign square[c] = 32'((34'(high) <<< 8) + 34'(low));
  end

  // Add the squares into re^2 + im^2
  always_ff @(posedge clk) begin
    power_a       <= square[0] + square[1];
    power_b       <= square[2] + square[3];
    bin_line_a[0] <= bin_a;
    bin_line_b[0] <= bin_b;
    bin_line_a[1] <= bin_line_a[0];
    bin_line_b[1] <= bin_line_b[0];
    bin_line_a[2] <= bin_line_a[1];
    bin_line_b[2] <= bin_line_b[1];
  end

  // Pick the larger lane, lane a on a tie since its bin is lower
  always_ff @(posedge clk) begin
    if (power_b > power_a) begin
      candidate_power <= power_b;
      candidate_bin   <= bin_line_b[2];
    end else begin
      candidate_power <= power_a;
      candidate_bin   <= bin_line_a[2];
    end
  end

  // Keep the running maximum, the smaller bin on a tie
  always_ff @(posedge clk) begin
    if (valid_line[3] && (first_line[3] || candidate_power > peak_power
        || (candidate_power == peak_power && candidate_bin < peak_bin))) begin
      peak_power <= candidate_power;
      peak_bin   <= candidate_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) peak_valid <= 1'b0;
    else     peak_valid <= last_line[3];
  end

  assign peak_zero = peak_power == '0;

  // Add up the power of every bin of the frame, two bins a cycle
  // The sum is kept in carry-save form, so a cycle adds both powers without a
  // carry chain. From the cycle after the last bins both halves shift out two
  // bits a cycle for the share test, which leaves them 0 for the next frame.
  assign frame_half   = frame_sum ^ frame_carry ^ TOTAL_BITS'(power_a);
  assign frame_first  = (frame_sum & frame_carry) | (frame_sum & TOTAL_BITS'(power_a))
                      | (frame_carry & TOTAL_BITS'(power_a));
  assign frame_second = frame_half ^ TOTAL_BITS'(power_b) ^ (frame_first << 1);
  assign frame_next   = (frame_half & TOTAL_BITS'(power_b)) | (frame_half & (frame_first << 1))
                      | (TOTAL_BITS'(power_b) & (frame_first << 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sum   <= '0;
      frame_carry <= '0;
    end else if (valid_line[2]) begin
      frame_sum   <= frame_second;
      frame_carry <= frame_next << 1;
    end else begin
      frame_sum   <= frame_sum >> 2;
      frame_carry <= frame_carry >> 2;
    end
  end

  // Hold the frame's ratio from its first bin
  always_ff @(posedge clk) begin
    if (first_line[2]) frame_ratio <= share_ratio;
  end

  // Count the steps of the share test from the last bins
  always_ff @(posedge clk) begin
    if (rst)                    share_count <= '0;
    else if (last_line[2])      share_count <= 5'(SHARE_STEPS);
    else if (share_count != '0) share_count <= share_count - 1'b1;
  end

  // Read the sum out two bits a step, lowest first
  // Adding the two halves bit by bit gives S. The carry out of the top bit is an
  // artefact of the carry-save form, and its bit, due in step TOP_STEP, is masked.
  assign frame_low  = 3'(frame_sum[0]) + 3'(frame_carry[0]) + 3'(frame_serial);
  assign frame_high = 3'(frame_sum[1]) + 3'(frame_carry[1]) + 3'(frame_low[1]);
  assign frame_bits = {frame_high[0], frame_low[0]} & ~(2'(frame_top) << (TOTAL_BITS % 2));

  // Take 16 P two bits a step: P enters at product bit 4
  assign share_pair = (share_count <= 5'(SHARE_STEPS - 2)) ? 5'(SHARE_STEPS - 2) - share_count : 5'd31;
  assign peak_bits  = share_pair < 5'(TOTAL_BITS / 2 + 1) ? 2'(peak_power >> (2 * share_pair)) : 2'b00;

  always_ff @(posedge clk) begin
    if (last_line[2]) begin
      frame_serial <= 1'b0;
      frame_top    <= 1'b0;
    end else if (share_count != '0) begin
      frame_serial <= frame_high[1];
      frame_top    <= share_count == 5'(SHARE_STEPS - TOP_STEP + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_stage <= '0;
    end else begin
      step_stage <= {step_stage[0], share_count != '0};
    end
  end

  // Form the two product digits of r S, apart from the carry, one step behind
  // Each digit adds the four ratio bits against the sum bit and the three before it.
  always_ff @(posedge clk) begin
    if (last_line[2]) begin
      share_history <= '0;
    end else if (share_count != '0) begin
      step_bits   <= frame_bits;
      step_peak   <= peak_bits;
    end
    if (step_stage[0]) begin
      share_history <= {share_history[0], step_bits[0], step_bits[1]};
      digit_low     <= 3'(frame_ratio[0] & step_bits[0]) + 3'(frame_ratio[1] & share_history[0])
                     + 3'(frame_ratio[2] & share_history[1]) + 3'(frame_ratio[3] & share_history[2]);
      digit_high    <= 3'(frame_ratio[0] & step_bits[1]) + 3'(frame_ratio[1] & step_bits[0])
                     + 3'(frame_ratio[2] & share_history[0]) + 3'(frame_ratio[3] & share_history[1]);
      digit_peak    <= step_peak;
    end
  end

  // Add the carry and compare with 16 P, two steps behind the read-out
  // The carry is at most 3, and the result holds from the last step until the next frame ends.
  assign share_sum_0 = digit_low + 3'(share_carry);
  assign share_sum_1 = digit_high + 3'(share_sum_0[2:1]);
  assign share_below = (share_sum_0[0] & !digit_peak[0]) | (share_sum_0[0] == digit_peak[0] & share_low);
  assign share_test  = (share_sum_1[0] & !digit_peak[1]) | (share_sum_1[0] == digit_peak[1] & share_below);

  always_ff @(posedge clk) begin
    if (last_line[2]) begin
      share_carry <= '0;
      share_low   <= 1'b0;
    end else if (step_stage[1]) begin
      share_carry <= share_sum_1[2:1];
      share_low   <= share_test;
    end
  end
endmodule
