// Refinement and mutant side by side

module refine_pair #(
  parameter int MUTANT = 94
) (
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic [7:0]  peak_bin,
  input logic [63:0] ram_read_data_a,
  input logic [63:0] ram_read_data_b
);
  logic        gold_enable_a;
  logic        gold_enable_b;
  logic [5:0]  gold_address;
  logic        gold_done;
  logic [17:0] gold_increment;
  logic        mutant_enable_a;
  logic        mutant_enable_b;
  logic [5:0]  mutant_address;
  logic        mutant_done;
  logic [17:0] mutant_increment;
  logic        first = 1'b1;

  cfo_refine #(.POINTS(64)) gold (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .peak_bin          (peak_bin),
    .ram_read_enable_a (gold_enable_a),
    .ram_read_enable_b (gold_enable_b),
    .ram_read_address  (gold_address),
    .ram_read_data_a   (ram_read_data_a),
    .ram_read_data_b   (ram_read_data_b),
    .done              (gold_done),
    .increment         (gold_increment)
  );

  cfo_refine_mutant #(.POINTS(64)) mutant (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .peak_bin          (peak_bin),
    .ram_read_enable_a (mutant_enable_a),
    .ram_read_enable_b (mutant_enable_b),
    .ram_read_address  (mutant_address),
    .ram_read_data_a   (ram_read_data_a),
    .ram_read_data_b   (ram_read_data_b),
    .done              (mutant_done),
    .increment         (mutant_increment)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Start both from one power-up state, in reset
  always_comb begin
    if (first) begin
      assume (rst);
      assume (gold.running == mutant.running);
      assume (gold.step == mutant.step);
      assume (gold.done == mutant.done);
      assume (gold.bin == mutant.bin);
      assume (gold.ram_read_enable_a == mutant.ram_read_enable_a);
      assume (gold.ram_read_enable_b == mutant.ram_read_enable_b);
      assume (gold.ram_read_address == mutant.ram_read_address);
      assume (gold.select_line[0] == mutant.select_line[0]);
      assume (gold.select_line[1] == mutant.select_line[1]);
      assume (gold.bin_re[0] == mutant.bin_re[0]);
      assume (gold.bin_re[1] == mutant.bin_re[1]);
      assume (gold.bin_re[2] == mutant.bin_re[2]);
      assume (gold.bin_im[0] == mutant.bin_im[0]);
      assume (gold.bin_im[1] == mutant.bin_im[1]);
      assume (gold.bin_im[2] == mutant.bin_im[2]);
      assume (gold.a_re == mutant.a_re);
      assume (gold.a_im == mutant.a_im);
      assume (gold.b_re == mutant.b_re);
      assume (gold.b_im == mutant.b_im);
      assume (gold.operand == mutant.operand);
      assume (gold.operand_digits == mutant.operand_digits);
      assume (gold.product_low == mutant.product_low);
      assume (gold.product_high == mutant.product_high);
      assume (gold.product == mutant.product);
      assume (gold.numerator == mutant.numerator);
      assume (gold.denominator == mutant.denominator);
      assume (gold.negative == mutant.negative);
      assume (gold.denominator_zero == mutant.denominator_zero);
      assume (gold.clamp == mutant.clamp);
      assume (gold.remainder == mutant.remainder);
      assume (gold.quotient == mutant.quotient);
      assume (gold.offset == mutant.offset);
      assume (gold.increment == mutant.increment);
    end
  end

  // Let the Booth modules give any value, the same in both designs for the same inputs
  // The proof then holds for any product logic, which keeps the multipliers out of the solver.
  always_comb begin
    if (gold.u_digits.value == mutant.u_digits.value)
      assume (gold.u_digits.digits == mutant.u_digits.digits);
    if (gold.u_low.data == mutant.u_low.data && gold.u_low.digits == mutant.u_low.digits)
      assume (gold.u_low.sum == mutant.u_low.sum);
    if (gold.u_high.data == mutant.u_high.data && gold.u_high.digits == mutant.u_high.digits)
      assume (gold.u_high.sum == mutant.u_high.sum);
  end

  // Compare every output after the first edge
  always_comb begin
    if (!first) begin
      assert (gold_enable_a == mutant_enable_a);
      assert (gold_enable_b == mutant_enable_b);
      assert (gold_address == mutant_address);
      assert (gold_done == mutant_done);
      assert (gold_increment == mutant_increment);
    end
  end

  // Show that a whole refinement can run under these assumptions
  always_comb begin
    if (!first)
      cover (gold_done && mutant_done);
  end

  // Bound the step, which runs to 27 and rests at 0 after a reset or at 28 after a refinement
  always_comb begin
    if (!first && gold.running)
      assert (gold.step <= 5'd27);
    if (!first && !gold.running)
      assert (gold.step == 5'd0 || gold.step == 5'd28);
  end

  // Keep every register equal but the one that the mutant changes
  always_comb begin
    assert (gold.running == mutant.running);
    assert (gold.step == mutant.step);
    assert (gold.done == mutant.done);
    assert (gold.bin == mutant.bin);
    assert (gold.ram_read_enable_a == mutant.ram_read_enable_a);
    if (MUTANT != 105)
      assert (gold.ram_read_enable_b == mutant.ram_read_enable_b);
    assert (gold.ram_read_address == mutant.ram_read_address);
    assert (gold.select_line[0] == mutant.select_line[0]);
    assert (gold.select_line[1] == mutant.select_line[1]);
    assert (gold.bin_re[0] == mutant.bin_re[0]);
    assert (gold.bin_re[1] == mutant.bin_re[1]);
    assert (gold.bin_re[2] == mutant.bin_re[2]);
    assert (gold.bin_im[0] == mutant.bin_im[0]);
    assert (gold.bin_im[1] == mutant.bin_im[1]);
    assert (gold.bin_im[2] == mutant.bin_im[2]);
    assert (gold.a_re == mutant.a_re);
    assert (gold.a_im == mutant.a_im);
    if (MUTANT != 94)
      assert (gold.b_re == mutant.b_re);
    assert (gold.b_im == mutant.b_im);
    assert (gold.operand == mutant.operand);
    assert (gold.operand_digits == mutant.operand_digits);
    assert (gold.product_low == mutant.product_low);
    assert (gold.product_high == mutant.product_high);
    assert (gold.product == mutant.product);
    assert (gold.numerator == mutant.numerator);
    assert (gold.denominator == mutant.denominator);
    assert (gold.negative == mutant.negative);
    if (MUTANT != 103)
      assert (gold.denominator_zero == mutant.denominator_zero);
    assert (gold.clamp == mutant.clamp);
    assert (gold.remainder == mutant.remainder);
    assert (gold.quotient == mutant.quotient);
    assert (gold.offset == mutant.offset);
    assert (gold.increment == mutant.increment);
  end

  // Hold B from step 5 to its last use in step 8, in both designs
  if (MUTANT == 94) begin : g_b_re
    always_comb begin
      if (!first && gold.step >= 5'd6 && gold.step <= 5'd8) begin
        assert (gold.b_re == (18'(gold.bin_re[1]) <<< 1) - 18'(gold.bin_re[0]) - 18'(gold.bin_re[2]));
        assert (mutant.b_re == (18'(mutant.bin_re[1]) <<< 1) - 18'(mutant.bin_re[0]) - 18'(mutant.bin_re[2]));
      end
    end
  end

  // Hold the zero flag of den from step 13 to its use in step 26, in both designs
  if (MUTANT == 103) begin : g_denominator_zero
    always_comb begin
      if (!first && gold.step >= 5'd14 && gold.step <= 5'd26) begin
        assert (gold.denominator_zero == (gold.denominator == '0));
        assert (mutant.denominator_zero == (mutant.denominator == '0));
      end
    end
  end
endmodule
