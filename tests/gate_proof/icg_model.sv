// Clock gate cell for the gate proofs

// The enable is taken by a falling-edge flop in place of the cell's latch, so that the
// proof holds flops alone. Both give the same rising edges here, because the enable
// changes only after a rising edge of CLK: it is decoded from registers on CLK, and the
// proof's wrapper changes the unit's inputs only at rising edges.
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic sampled;

  always_ff @(negedge CLK) begin
    sampled <= ENA | SE;
  end

  assign GCLK = CLK & sampled;

endmodule
