// Side ring

module cfo_side_ring (
  input  logic       clk_adc,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       write_enable,
  input  logic [1:0] write_bank,
  input  logic [6:0] write_word,
  input  logic       write_valid,
  input  logic       write_start,
  input  logic [1:0] write_burst,

  input  logic       clk_dsp,
  input  logic       rst_dsp,
  input  logic [1:0] read_bank,
  input  logic [6:0] read_word,
  input  logic       read_live,
  input  logic       read_fresh,

  output logic       word_valid,
  output logic       word_start,
  output logic [1:0] word_burst,
  output logic       word_live,
  output logic       word_fresh
);

  // Store three banks of 128 entries, addressed like the macros
  logic [3:0] bank_entry [3];

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    logic [127:0] entry_valid;
    logic [127:0] entry_start;
    logic [127:0][1:0] entry_burst;
    logic         selected;
    logic [127:0] word_written;

    assign selected = write_enable && (write_bank == 2'(bank));

    // Decode the written word once for all of its flags
    for (genvar word = 0; word < 128; word++) begin : g_select
      assign word_written[word] = selected && write_word == 7'(word);
    end

    // Clock each group of 8 words only when it is written or cleared
    // Each flag keeps its own load condition behind the gate.
    for (genvar group = 0; group < 16; group++) begin : g_group
      logic group_clk;

      cfo_clock_gate u_clock_gate (
        .clk         (clk_adc),
        .enable      (clear || (selected && write_word[6:3] == 4'(group))),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      // Write the flags, clearing valid and start during the write-side reset
      for (genvar word = 8 * group; word < 8 * group + 8; word++) begin : g_word
        always_ff @(posedge group_clk) begin
          if (clear) begin
            entry_valid[word] <= 1'b0;
            entry_start[word] <= 1'b0;
          end else if (word_written[word]) begin
            entry_valid[word] <= write_valid;
            entry_start[word] <= write_start;
          end
          if (word_written[word]) begin
            entry_burst[word] <= write_burst;
          end
        end
      end
    end

    assign bank_entry[bank] = {entry_valid[read_word], entry_start[read_word], entry_burst[read_word]};
  end

  // Read in step with the macro read, bank mux and transport registers
  logic [3:0] read_entry;
  logic [3:0] mux_entry;

  always_ff @(posedge clk_dsp) begin
    case (read_bank)
      2'd1:    read_entry <= bank_entry[1];
      2'd2:    read_entry <= bank_entry[2];
      default: read_entry <= bank_entry[0];
    endcase
    mux_entry <= read_entry;
    {word_valid, word_start, word_burst} <= mux_entry;
  end

  // Carry the alignment flags of each read address
  logic [1:0] live_stages;
  logic [1:0] fresh_stages;

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      live_stages  <= '0;
      fresh_stages <= '0;
      word_live    <= 1'b0;
      word_fresh   <= 1'b0;
    end else begin
      live_stages  <= {live_stages[0], read_live};
      fresh_stages <= {fresh_stages[0], read_fresh};
      word_live    <= live_stages[1];
      word_fresh   <= fresh_stages[1];
    end
  end

endmodule
