// Phasor lane

module cfo_phasor_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        step_clk,
  input  logic [19:0] base_phase,
  input  logic [17:0] phase_step,

  output logic [7:0]  cos_magnitude,
  output logic [7:0]  sin_magnitude,
  output logic        cos_negative,
  output logic        sin_negative
);

  // Register the broadcast phase
  logic [19:0] lane_base;
  logic [17:0] lane_step;

  always_ff @(posedge clk) begin
    lane_base <= base_phase;
  end

  always_ff @(posedge step_clk) begin
    lane_step <= phase_step;
  end

  // Add the lane offset, keeping the rounded 10-bit phase
  logic [19:0] lane_offset;
  logic [9:0]  lane_phase;
  logic [9:0]  phase;

  assign lane_offset = {{2{lane_step[17]}}, lane_step} * 20'(LANE);
  assign lane_phase  = 10'((lane_base + lane_offset) >> 10);

  always_ff @(posedge clk) begin
    phase <= lane_phase;
  end

  // Look up the quarter wave at the offset and at its mirror
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [7:0] mirror_index;
  logic [7:0] direct;
  logic [7:0] mirror_raw;
  logic [7:0] mirror;

  assign quadrant     = phase[9:8];
  assign offset       = phase[7:0];
  assign mirror_index = 8'd0 - offset;

  cfo_phasor_rom u_rom_direct (
    .index     (offset),
    .magnitude (direct)
  );

  cfo_phasor_rom u_rom_mirror (
    .index     (mirror_index),
    .magnitude (mirror_raw)
  );

  // Use the implied zero at a mirror of 256
  assign mirror = (offset == 8'd0) ? 8'd0 : mirror_raw;

  // Fold the quadrant into magnitudes and signs
  always_ff @(posedge clk) begin
    cos_magnitude <= quadrant[0] ? mirror : direct;
    sin_magnitude <= quadrant[0] ? direct : mirror;
    cos_negative  <= quadrant[1] ^ quadrant[0];
    sin_negative  <= quadrant[1];
  end

endmodule
