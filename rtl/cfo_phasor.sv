// Phasor generator

module cfo_phasor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [17:0] burst_inc,
  input  logic [1:0]  burst_status,
  input  logic        derotate_enable,

  output logic [63:0] cos_magnitude,
  output logic [63:0] sin_magnitude,
  output logic [7:0]  cos_negative,
  output logic [7:0]  sin_negative
);

  localparam logic [1:0] ESTIMATED = 2'd1;
  localparam logic [1:0] FIXED     = 2'd3;

  // Use the descriptor increment only when it holds an estimate or a fixed value
  logic usable;

  assign usable = derotate_enable && (burst_status == ESTIMATED || burst_status == FIXED);

  // Accumulate the base phase of symbol 0, eight increments per word.
  // The base starts at 512, half a step of the 10-bit phasor phase, so that
  // the lanes round by truncation.
  logic [17:0] phase_step;
  logic [19:0] base_phase;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_step <= usable ? burst_inc : '0;
      base_phase <= 20'd512;
    end else begin
      base_phase <= base_phase + {phase_step[16:0], 3'b000};
    end
  end

  // Clock the lane copies of the step in the cycle after a start and during reset.
  // phase_step changes only at a start, so the copies then hold the value that the
  // free clock would load again.
  logic step_loaded;
  logic step_clk;

  always_ff @(posedge clk) begin
    step_loaded <= start;
  end

  cfo_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (rst || step_loaded),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Broadcast to the lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cfo_phasor_lane #(.LANE(lane)) u_lane (
      .clk           (clk),
      .step_clk      (step_clk),
      .base_phase    (base_phase),
      .phase_step    (phase_step),
      .cos_magnitude (cos_magnitude[8*lane +: 8]),
      .sin_magnitude (sin_magnitude[8*lane +: 8]),
      .cos_negative  (cos_negative[lane]),
      .sin_negative  (sin_negative[lane])
    );
  end

endmodule
