// Derotator

module cfo_derotator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         aligned,

  input  logic [191:0] word_data,
  input  logic         word_valid,
  input  logic         word_start,
  input  logic         word_live,
  input  logic         word_fresh,
  input  logic [7:0]   burst_tag,

  input  logic [63:0]  cos_magnitude,
  input  logic [63:0]  sin_magnitude,
  input  logic [7:0]   cos_negative,
  input  logic [7:0]   sin_negative,

  output logic         dsp_valid,
  output logic         dsp_start,
  output logic [7:0]   dsp_tag,
  output logic [191:0] dsp_data,
  output logic [15:0]  burst_count
);

  // Open a burst at its start word. After a reset, a stop or a reload the
  // burst stays closed until the next start word, so that a burst cut there
  // never resumes with a phasor and tag that were not loaded.
  logic start_word;
  logic burst_open;

  assign start_word = word_live & word_valid & word_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
    end else if (start_word) begin
      burst_open <= 1'b1;
    end else if (!word_live || word_fresh) begin
      burst_open <= 1'b0;
    end
  end

  // Pipeline the word flags beside the phasor and multiply stages
  logic [4:0] valid_stages;
  logic [4:0] start_stages;
  logic [7:0] tag_stages [5];
  logic       send_valid;
  logic       send_start;
  logic [7:0] send_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stages <= '0;
      send_valid   <= 1'b0;
    end else begin
      valid_stages <= {valid_stages[3:0], word_live & word_valid & (word_start | (burst_open & ~word_fresh))};
      send_valid   <= valid_stages[4] & aligned;
    end
  end

  always_ff @(posedge clk) begin
    start_stages <= {start_stages[3:0], start_word};
    send_start   <= start_stages[4];
    send_tag     <= tag_stages[4];
  end

  // Clock the tag stages from a start word until its tag reaches the last stage,
  // and during reset. In other cycles each stage already holds the tag of the one
  // before it, except for power-up values ahead of the first start, which are never sent.
  logic tag_clk;

  cfo_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (rst || start_word || start_stages[3:0] != '0),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_stages[0] <= start_word ? burst_tag : tag_stages[0];
    for (int stage = 1; stage < 5; stage++) begin
      tag_stages[stage] <= tag_stages[stage-1];
    end
  end

  // Drive the east outputs, zero while no valid word leaves. The reset clears
  // send_valid on the edge where it is first seen, so it also holds the outputs
  // at zero from that edge.
  logic send_now;

  assign send_now = send_valid & ~rst;

  always_ff @(posedge clk) begin
    dsp_valid <= send_now;
    dsp_start <= send_now & send_start;
    dsp_tag   <= send_now ? send_tag : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_count <= '0;
    end else if (send_valid && send_start) begin
      burst_count <= burst_count + 16'd1;
    end
  end

  // Rotate both polarizations of each lane with the lane phasor
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cfo_derotator_lane u_lane (
      .clk           (clk),
      .x_symbol      (word_data[12*lane +: 12]),
      .y_symbol      (word_data[96 + 12*lane +: 12]),
      .cos_magnitude (cos_magnitude[8*lane +: 8]),
      .sin_magnitude (sin_magnitude[8*lane +: 8]),
      .cos_negative  (cos_negative[lane]),
      .sin_negative  (sin_negative[lane]),
      .send          (send_now),
      .x_out         (dsp_data[12*lane +: 12]),
      .y_out         (dsp_data[96 + 12*lane +: 12])
    );
  end

endmodule
