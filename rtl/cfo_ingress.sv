// West ingress

module cfo_ingress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         running,

  input  logic         adc_valid,
  input  logic         adc_start,
  input  logic [7:0]   adc_tag,
  input  logic [191:0] adc_data,

  output logic         write_enable,
  output logic         word_valid,
  output logic         word_start,
  output logic [1:0]   word_burst,
  output logic [7:0]   word_tag,
  output logic [191:0] word_data,

  output logic [15:0]  burst_count,
  output logic [15:0]  spacing_errors
);

  logic       port_valid;
  logic       port_start;
  logic       burst_open;
  logic [1:0] burst_number;
  logic [8:0] since_start;

  // Register the west inputs
  always_ff @(posedge clk) begin
    port_valid <= adc_valid;
    port_start <= adc_start;
    word_tag   <= adc_tag;
    word_data  <= adc_data;
  end

  // Drop words after a reset until a start word
  assign word_start   = running & port_valid & port_start;
  assign word_valid   = running & port_valid & (port_start | burst_open);
  assign write_enable = running;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
    end else if (word_start) begin
      burst_open <= 1'b1;
    end
  end

  // Number the bursts
  assign word_burst = word_start ? burst_number + 2'd1 : burst_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_number <= '0;
    end else begin
      burst_number <= word_burst;
    end
  end

  // Count cycles since the last start, saturating at 256.
  // The reset value of 256 keeps the first start after a reset from
  // counting as a spacing error.
  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= 9'd256;
    end else if (word_start) begin
      since_start <= 9'd1;
    end else if (!since_start[8]) begin
      since_start <= since_start + 9'd1;
    end
  end

  // Count starts and spacing errors on a clock that runs only at start words
  logic count_clk;

  cfo_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || word_start),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      burst_count <= '0;
    end else if (word_start) begin
      burst_count <= burst_count + 16'd1;
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      spacing_errors <= '0;
    end else if (word_start && !since_start[8]) begin
      spacing_errors <= spacing_errors + 16'd1;
    end
  end

endmodule
