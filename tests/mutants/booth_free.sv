// Free Booth modules for the mutant proofs

module cfo_booth_digits #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH - 1:0]                 value,
  output logic [3 * ((WIDTH + 1) / 2) - 1:0] digits
);
endmodule

module cfo_booth_sum #(
  parameter int DATA_WIDTH = 16,
  parameter int COUNT      = 4,
  parameter int SUM_WIDTH  = 24
) (
  input  logic signed [DATA_WIDTH - 1:0] data,
  input  logic [3 * COUNT - 1:0]         digits,
  output logic signed [SUM_WIDTH - 1:0]  sum
);
endmodule
