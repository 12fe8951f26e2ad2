// Pointer crossing and read alignment

module cfo_read_align (
  input  logic        clk_adc,
  input  logic        running,
  input  logic        clear,
  output logic [1:0]  write_bank,
  output logic [6:0]  write_word,

  input  logic        clk_dsp,
  input  logic        rst_dsp,
  output logic [1:0]  read_bank,
  output logic [6:0]  read_word,
  output logic        read_fresh,
  output logic        read_live,
  output logic        aligned,
  output logic [15:0] slip_count
);

  localparam logic [8:0] FIRST_CODE = 9'd64;
  localparam logic [8:0] LAST_CODE  = 9'd447;
  localparam logic [8:0] LAST_ADDRESS = 9'd383;

  // Set the read offset from the synchronized write address. The word that
  // clk_adc edge A0 samples at the ingress is written at A1 to address a, and
  // the pointer holds a + k after edge A(k). That value passes the two
  // synchronizer flops and the binary register on the first three clk_dsp
  // edges after A(k), and a reload on the fourth sets the read address to
  // a + k - READ_OFFSET. Counting on, the read address holds a after clk_dsp
  // edge 4 + READ_OFFSET after A0, which must be edge 2 + 378 = 380, so
  // READ_OFFSET = 376. The macro read, bank mux and transport registers (3),
  // the phasor and multiply stages (6) and the output register (1) then launch
  // the word on edge 390. A late synchronizer sample adds one edge.
  localparam logic [8:0] READ_OFFSET = 9'd376;

  // Step the write pointer over codes 64 to 447, held in reset
  logic [8:0] write_pointer;
  logic [8:0] pointer_next;
  logic [8:0] address_next;
  logic [8:0] write_gray;

  always_comb begin
    if (clear) begin
      pointer_next = FIRST_CODE;
    end else if (!running) begin
      pointer_next = write_pointer;
    end else if (write_pointer == LAST_CODE) begin
      pointer_next = FIRST_CODE;
    end else begin
      pointer_next = write_pointer + 9'd1;
    end
  end

  assign address_next = pointer_next - FIRST_CODE;

  // Register the Gray code so that one bit changes per step, the wrap included
  always_ff @(posedge clk_adc) begin
    write_pointer <= pointer_next;
    write_gray    <= pointer_next ^ (pointer_next >> 1);
    write_bank    <= address_next[8:7];
    write_word    <= address_next[6:0];
  end

  // Synchronize the pointer and the running level
  logic [8:0] gray_sync;
  logic       running_sync;

  cfo_sync #(.WIDTH(9)) u_pointer_sync (
    .clk (clk_dsp),
    .d   (write_gray),
    .q   (gray_sync)
  );

  cfo_sync #(.WIDTH(1)) u_running_sync (
    .clk (clk_dsp),
    .d   (running),
    .q   (running_sync)
  );

  // Convert to a binary write address
  logic [8:0] gray_binary;
  logic [8:0] write_position;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      gray_binary[bit_index] = ^(gray_sync >> bit_index);
    end
  end

  always_ff @(posedge clk_dsp) begin
    write_position <= gray_binary - FIRST_CODE;
  end

  // Load one cycle after running is seen, when the pointer is already moving
  logic running_seen;
  logic load;
  logic slip;
  logic reload;

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      running_seen <= 1'b0;
    end else begin
      running_seen <= running_sync;
    end
  end

  assign load   = running_sync & running_seen & ~aligned;
  assign reload = load | slip;

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp || !running_sync) begin
      aligned <= 1'b0;
    end else if (load) begin
      aligned <= 1'b1;
    end
  end

  // Count the read address freely between reloads
  logic [8:0] read_address;
  logic [8:0] reload_address;
  logic [8:0] expected_position;

  always_comb begin
    if (write_position >= READ_OFFSET) begin
      reload_address = write_position - READ_OFFSET;
    end else begin
      reload_address = write_position + (LAST_ADDRESS + 9'd1 - READ_OFFSET);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      read_address <= '0;
    end else if (reload) begin
      read_address <= reload_address;
    end else if (read_address == LAST_ADDRESS) begin
      read_address <= '0;
    end else begin
      read_address <= read_address + 9'd1;
    end
  end

  // Read each entry live once. A reload after clk_dsp gained on clk_adc sets the
  // read address behind entries already read, and those entries are read again
  // with the live flag low, so that a start word among them opens no burst a
  // second time. first_unread holds the entry after the last one read live, and
  // an address up to half the ring behind it has been read. A reload after
  // clk_adc gained skips entries instead, and the address runs on from there.
  logic [8:0] first_unread;
  logic [8:0] unread_distance;
  logic       read_again;

  always_comb begin
    if (first_unread >= read_address) begin
      unread_distance = first_unread - read_address;
    end else begin
      unread_distance = first_unread + (LAST_ADDRESS + 9'd1) - read_address;
    end
  end

  assign read_again = unread_distance != 9'd0 && unread_distance < 9'd192;
  assign read_live  = aligned & ~read_again;

  always_ff @(posedge clk_dsp) begin
    if (load) begin
      first_unread <= reload_address;
    end else if (!read_again) begin
      first_unread <= (read_address == LAST_ADDRESS) ? 9'd0 : read_address + 9'd1;
    end
  end

  assign read_bank = read_address[8:7];
  assign read_word = read_address[6:0];

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= reload;
    end
  end

  // Track where the synchronized pointer should be
  always_ff @(posedge clk_dsp) begin
    if (reload) begin
      if (write_position == LAST_ADDRESS) begin
        expected_position <= '0;
      end else begin
        expected_position <= write_position + 9'd1;
      end
    end else if (expected_position == LAST_ADDRESS) begin
      expected_position <= '0;
    end else begin
      expected_position <= expected_position + 9'd1;
    end
  end

  // Flag a difference beyond one address, modulo 384
  logic [8:0] difference;
  logic       in_step;

  assign difference = write_position - expected_position;

  always_comb begin
    case (difference)
      9'd0, 9'd1, 9'd511, 9'd383, 9'd129: in_step = 1'b1;
      default:                            in_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      slip <= 1'b0;
    end else begin
      slip <= aligned & running_sync & ~slip & ~in_step;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp) begin
      slip_count <= '0;
    end else if (slip) begin
      slip_count <= slip_count + 16'd1;
    end
  end

endmodule
