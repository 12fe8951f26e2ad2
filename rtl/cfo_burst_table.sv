// Burst table

module cfo_burst_table (
  input  logic        clk_adc,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        clear,

  input  logic        start,
  input  logic [1:0]  start_burst,
  input  logic [7:0]  start_tag,
  input  logic        accept,
  input  logic        fixed_enable,
  input  logic [17:0] fixed_inc,

  input  logic        result_valid,
  input  logic [1:0]  result_burst,
  input  logic [17:0] result_inc,
  input  logic [1:0]  result_status,
  input  logic [7:0]  result_peak_bin,
  input  logic [3:0]  result_exponent,
  input  logic [5:0]  result_valid_count,
  input  logic        result_share_low,

  output logic [15:0] missing_count,
  output logic [31:0] last_estimate,
  output logic [31:0] last_peak,

  input  logic [1:0]  read_burst,
  output logic [7:0]  read_tag,
  output logic [17:0] read_inc,
  output logic [1:0]  read_status
);

  localparam logic [1:0] PENDING   = 2'd0;
  localparam logic [1:0] ESTIMATED = 2'd1;
  localparam logic [1:0] MISSING   = 2'd2;
  localparam logic [1:0] FIXED     = 2'd3;

  // Register both events
  logic        start_event;
  logic [1:0]  start_number;
  logic [7:0]  start_tag_q;
  logic [1:0]  start_status;
  logic [17:0] start_inc;
  logic        result_event;
  logic [1:0]  result_number;
  logic [17:0] result_inc_q;
  logic [1:0]  result_status_q;
  logic [18:0] result_peak;

  always_ff @(posedge clk_adc) begin
    if (rst) begin
      start_event  <= 1'b0;
      result_event <= 1'b0;
    end else begin
      start_event  <= start;
      result_event <= result_valid;
    end
  end

  always_ff @(posedge clk_adc) begin
    start_number <= start_burst;
    start_tag_q  <= start_tag;
    if (fixed_enable) begin
      start_status <= FIXED;
      start_inc    <= fixed_inc;
    end else begin
      start_status <= accept ? PENDING : MISSING;
      start_inc    <= '0;
    end
    result_number   <= result_burst;
    result_inc_q    <= (result_status == ESTIMATED) ? result_inc : '0;
    result_status_q <= result_status;
    result_peak     <= {result_share_low, result_valid_count, result_exponent, result_peak_bin};
  end

  // Hold four descriptors
  logic [7:0]  tag      [4];
  logic [17:0] inc      [4];
  logic [1:0]  status   [4];
  logic [1:0]  in_flight[4];

  // Take a result only for the burst that the estimator accepted last on
  // this descriptor. A start that reuses a pending descriptor, which only
  // happens after spacing errors, leaves the older result in flight, and
  // that result must not land on the newer burst.
  logic result_lands;

  assign result_lands = result_event
                      && status[result_number] == PENDING
                      && in_flight[result_number] == 2'd1
                      && !(start_event && start_number == result_number);

  // Clock the descriptors only on events and the clear
  logic descriptor_clk;

  cfo_clock_gate u_descriptor_gate (
    .clk         (clk_adc),
    .enable      (clear || start_event || result_event),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic starts_here;
    logic result_here;
    logic accepted_here;

    assign starts_here   = start_event && start_number == 2'(entry);
    assign result_here   = result_event && result_number == 2'(entry);
    assign accepted_here = starts_here && start_status == PENDING;

    always_ff @(posedge descriptor_clk) begin
      if (clear) begin
        tag[entry]    <= '0;
        inc[entry]    <= '0;
        status[entry] <= MISSING;
      end else if (starts_here) begin
        tag[entry]    <= start_tag_q;
        inc[entry]    <= start_inc;
        status[entry] <= start_status;
      end else if (result_lands && result_here) begin
        inc[entry]    <= result_inc_q;
        status[entry] <= result_status_q;
      end
    end

    always_ff @(posedge descriptor_clk) begin
      if (clear) begin
        in_flight[entry] <= '0;
      end else if (accepted_here && !result_here) begin
        in_flight[entry] <= in_flight[entry] + 2'd1;
      end else if (result_here && !accepted_here && in_flight[entry] != 2'd0) begin
        in_flight[entry] <= in_flight[entry] - 2'd1;
      end
    end
  end

  // Record completions, the newer burst first when two complete together
  logic start_completes;

  assign start_completes = start_event && start_status != PENDING;

  // Clock the completion registers only on events and the reset
  logic completion_clk;

  cfo_clock_gate u_completion_gate (
    .clk         (clk_adc),
    .enable      (rst || start_event || result_event),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    if (rst) begin
      last_estimate <= '0;
      last_peak     <= '0;
    end else if (start_completes) begin
      last_estimate <= {4'd0, start_tag_q, start_status, start_inc};
      last_peak     <= '0;
    end else if (result_lands) begin
      last_estimate <= {4'd0, tag[result_number], result_status_q, result_inc_q};
      last_peak     <= {13'd0, result_peak};
    end
  end

  // Count missing completions
  logic [1:0] missing_now;

  assign missing_now = 2'(start_completes && start_status == MISSING)
                     + 2'(result_lands && result_status_q == MISSING);

  always_ff @(posedge completion_clk) begin
    if (rst) begin
      missing_count <= '0;
    end else begin
      missing_count <= missing_count + 16'(missing_now);
    end
  end

  // Read on clk_dsp. The descriptor is held from at least ten cycles
  // before the start word that selects it is read.
  assign read_tag    = tag[read_burst];
  assign read_inc    = inc[read_burst];
  assign read_status = status[read_burst];

endmodule
