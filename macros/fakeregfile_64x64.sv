// Bin register file model

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  logic        ports_settled = 1'b0;

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read, holding the output while disabled
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Stop on a read of the word being written
  // Both ports share one clock in this design. The check starts at the first edge with
  // both ports idle, because the enables hold power-up values until the reset reaches them.
  // A scan shift moves arbitrary values through the port registers, so the shift check
  // turns it off with +shift_only.
  logic ports_checked;

  initial ports_checked = !$test$plusargs("shift_only");

  always_ff @(posedge rclk) begin
    if (!ren_in && !wen_in)
      ports_settled <= 1'b1;
    if (ports_checked && ports_settled && ren_in && wen_in && raddr_in == waddr_in)
      $error("read and write of word %0d in the same cycle", raddr_in);
  end

endmodule
