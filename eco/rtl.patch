diff -ruN a/rtl/cfo_burst_table.sv b/rtl/cfo_burst_table.sv
--- a/rtl/cfo_burst_table.sv
+++ b/rtl/cfo_burst_table.sv
@@ -20,6 +20,7 @@
   input  logic [7:0]  result_peak_bin,
   input  logic [3:0]  result_exponent,
   input  logic [5:0]  result_valid_count,
+  input  logic        result_share_low,
 
   output logic [15:0] missing_count,
   output logic [31:0] last_estimate,
@@ -46,7 +47,7 @@
   logic [1:0]  result_number;
   logic [17:0] result_inc_q;
   logic [1:0]  result_status_q;
-  logic [17:0] result_peak;
+  logic [18:0] result_peak;
 
   always_ff @(posedge clk_adc) begin
     if (rst) begin
@@ -71,7 +72,7 @@
     result_number   <= result_burst;
     result_inc_q    <= (result_status == ESTIMATED) ? result_inc : '0;
     result_status_q <= result_status;
-    result_peak     <= {result_valid_count, result_exponent, result_peak_bin};
+    result_peak     <= {result_share_low, result_valid_count, result_exponent, result_peak_bin};
   end
 
   // Hold four descriptors
@@ -160,7 +161,7 @@
       last_peak     <= '0;
     end else if (result_lands) begin
       last_estimate <= {4'd0, tag[result_number], result_status_q, result_inc_q};
-      last_peak     <= {14'd0, result_peak};
+      last_peak     <= {13'd0, result_peak};
     end
   end
 
diff -ruN a/rtl/cfo_estimator.sv b/rtl/cfo_estimator.sv
--- a/rtl/cfo_estimator.sv
+++ b/rtl/cfo_estimator.sv
@@ -12,6 +12,7 @@
   input  logic [1:0]  in_burst_num,
   input  logic        est_enable,
   input  logic        fixed_enable,
+  input  logic [3:0]  share_ratio,
   output logic        accept,
   output logic        res_valid,
   output logic [1:0]  res_num,
@@ -20,6 +21,7 @@
   output logic [7:0]  res_peak_bin,
   output logic [3:0]  res_exponent,
   output logic [5:0]  res_valid_count,
+  output logic        res_share_low,
   output logic        busy
 );
   localparam int WORDS = FFT_POINTS / 8;
@@ -107,6 +109,8 @@
   logic                    peak_valid;
   logic [7:0]              peak_bin;
   logic                    peak_zero;
+  logic [3:0]              accept_ratio;
+  logic                    peak_share_low;
   logic                    refine_done;
   logic [17:0]             refine_increment;
   logic                    missing;
@@ -132,6 +136,13 @@
     .gated_clk   (clk_gated)
   );
 
+  // Take the peak-share ratio with the accepted start
+  // The peak search copies it at the first bin of the frame, which comes before
+  // the next start can be accepted.
+  always_ff @(posedge clk) begin
+    if (accept) accept_ratio <= share_ratio;
+  end
+
   // Follow the head window, N/8 words from the start word
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -249,6 +260,7 @@
     .in_a_im           (bin_a_im),
     .in_b_re           (bin_b_re),
     .in_b_im           (bin_b_im),
+    .share_ratio       (accept_ratio),
     .ram_write_enable  (ram_write_enable),
     .ram_write_address (ram_write_address),
     .ram_write_mask    (ram_write_mask),
@@ -256,7 +268,8 @@
     .ram_write_data_b  (ram_write_data_b),
     .peak_valid        (peak_valid),
     .peak_bin          (peak_bin),
-    .peak_zero         (peak_zero)
+    .peak_zero         (peak_zero),
+    .share_low         (peak_share_low)
   );
 
   // Store bins 0 .. N/2 - 1 in one memory and N/2 .. N - 1 in the other
@@ -314,11 +327,13 @@
   always_ff @(posedge clk) begin
     if (refine_done) begin
       res_num         <= slot_num[read_slot];
+      // A weak peak keeps its increment here, and the burst table writes 0 for it
       res_inc         <= missing ? '0 : refine_increment;
-      res_status      <= missing ? 2'd2 : 2'd1;
+      res_status      <= (missing || peak_share_low) ? 2'd2 : 2'd1;
       res_peak_bin    <= peak_bin;
       res_exponent    <= slot_exponent[read_slot];
       res_valid_count <= slot_count[read_slot];
+      res_share_low   <= peak_share_low;
     end
   end
 endmodule
diff -ruN a/rtl/cfo_peak_search.sv b/rtl/cfo_peak_search.sv
--- a/rtl/cfo_peak_search.sv
+++ b/rtl/cfo_peak_search.sv
@@ -10,6 +10,7 @@
   input  logic signed [15:0] in_a_im,
   input  logic signed [15:0] in_b_re,
   input  logic signed [15:0] in_b_im,
+  input  logic [3:0]         share_ratio,
   output logic               ram_write_enable,
   output logic [5:0]         ram_write_address,
   output logic [63:0]        ram_write_mask,
@@ -17,10 +18,15 @@
   output logic [63:0]        ram_write_data_b,
   output logic               peak_valid,
   output logic [7:0]         peak_bin,
-  output logic               peak_zero
+  output logic               peak_zero,
+  output logic               share_low
 );
   localparam int INDEX_BITS = $clog2(POINTS / 2);
   localparam int HALF = POINTS / 2;
+  // The FFT scales by 1/N, so the frame power stays below 2^29 at every N.
+  localparam int TOTAL_BITS = 29;
+  localparam int SHARE_STEPS = (TOTAL_BITS + 5) / 2;
+  localparam int TOP_STEP = TOTAL_BITS / 2;
 
   logic [INDEX_BITS - 1:0] count;
   logic [INDEX_BITS - 1:0] local_bin;
@@ -39,6 +45,33 @@
   logic [31:0]        candidate_power;
   logic [7:0]         candidate_bin;
   logic [31:0]        peak_power;
+  logic [3:0]              frame_ratio;
+  logic [TOTAL_BITS - 1:0] frame_sum;
+  logic [TOTAL_BITS - 1:0] frame_carry;
+  logic [TOTAL_BITS - 1:0] frame_half;
+  logic [TOTAL_BITS - 1:0] frame_first;
+  logic [TOTAL_BITS - 1:0] frame_second;
+  logic [TOTAL_BITS - 1:0] frame_next;
+  logic [1:0]              frame_bits;
+  logic [2:0]              frame_low;
+  logic [2:0]              frame_high;
+  logic                    frame_serial;
+  logic                    frame_top;
+  logic [1:0]              step_stage;
+  logic [1:0]              step_bits;
+  logic [1:0]              step_peak;
+  logic [2:0]              digit_low;
+  logic [2:0]              digit_high;
+  logic [1:0]              digit_peak;
+  logic [4:0]              share_count;
+  logic [4:0]              share_pair;
+  logic [1:0]              peak_bits;
+  logic [2:0]              share_history;
+  logic [1:0]              share_carry;
+  logic [2:0]              share_sum_0;
+  logic [2:0]              share_sum_1;
+  logic                    share_below;
+  logic                    share_test;
 
   // Number the bins: lane a carries bitrev(c), lane b N/2 + bitrev(c)
   always_ff @(posedge clk) begin
@@ -164,4 +197,105 @@
   end
 
   assign peak_zero = peak_power == '0;
+
+  // Add up the power of every bin of the frame, two bins a cycle
+  // The sum is kept in carry-save form, so a cycle adds both powers without a
+  // carry chain. From the cycle after the last bins both halves shift out two
+  // bits a cycle for the share test, which leaves them 0 for the next frame.
+  assign frame_half   = frame_sum ^ frame_carry ^ TOTAL_BITS'(power_a);
+  assign frame_first  = (frame_sum & frame_carry) | (frame_sum & TOTAL_BITS'(power_a))
+                      | (frame_carry & TOTAL_BITS'(power_a));
+  assign frame_second = frame_half ^ TOTAL_BITS'(power_b) ^ (frame_first << 1);
+  assign frame_next   = (frame_half & TOTAL_BITS'(power_b)) | (frame_half & (frame_first << 1))
+                      | (TOTAL_BITS'(power_b) & (frame_first << 1));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_sum   <= '0;
+      frame_carry <= '0;
+    end else if (valid_line[2]) begin
+      frame_sum   <= frame_second;
+      frame_carry <= frame_next << 1;
+    end else begin
+      frame_sum   <= frame_sum >> 2;
+      frame_carry <= frame_carry >> 2;
+    end
+  end
+
+  // Hold the frame's ratio from its first bin
+  always_ff @(posedge clk) begin
+    if (first_line[2]) frame_ratio <= share_ratio;
+  end
+
+  // Count the steps of the share test from the last bins
+  always_ff @(posedge clk) begin
+    if (rst)                    share_count <= '0;
+    else if (last_line[2])      share_count <= 5'(SHARE_STEPS);
+    else if (share_count != '0) share_count <= share_count - 1'b1;
+  end
+
+  // Read the sum out two bits a step, lowest first
+  // Adding the two halves bit by bit gives S. The carry out of the top bit is an
+  // artefact of the carry-save form, and its bit, due in step TOP_STEP, is masked.
+  assign frame_low  = 3'(frame_sum[0]) + 3'(frame_carry[0]) + 3'(frame_serial);
+  assign frame_high = 3'(frame_sum[1]) + 3'(frame_carry[1]) + 3'(frame_low[1]);
+  assign frame_bits = {frame_high[0], frame_low[0]} & ~(2'(frame_top) << (TOTAL_BITS % 2));
+
+  // Take 16 P two bits a step: P enters at product bit 4
+  assign share_pair = (share_count <= 5'(SHARE_STEPS - 2)) ? 5'(SHARE_STEPS - 2) - share_count : 5'd31;
+  assign peak_bits  = share_pair < 5'(TOTAL_BITS / 2 + 1) ? 2'(peak_power >> (2 * share_pair)) : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (last_line[2]) begin
+      frame_serial <= 1'b0;
+      frame_top    <= 1'b0;
+    end else if (share_count != '0) begin
+      frame_serial <= frame_high[1];
+      frame_top    <= share_count == 5'(SHARE_STEPS - TOP_STEP + 1);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step_stage <= '0;
+    end else begin
+      step_stage <= {step_stage[0], share_count != '0};
+    end
+  end
+
+  // Form the two product digits of r S, apart from the carry, one step behind
+  // Each digit adds the four ratio bits against the sum bit and the three before it.
+  always_ff @(posedge clk) begin
+    if (last_line[2]) begin
+      share_history <= '0;
+    end else if (share_count != '0) begin
+      step_bits   <= frame_bits;
+      step_peak   <= peak_bits;
+    end
+    if (step_stage[0]) begin
+      share_history <= {share_history[0], step_bits[0], step_bits[1]};
+      digit_low     <= 3'(frame_ratio[0] & step_bits[0]) + 3'(frame_ratio[1] & share_history[0])
+                     + 3'(frame_ratio[2] & share_history[1]) + 3'(frame_ratio[3] & share_history[2]);
+      digit_high    <= 3'(frame_ratio[0] & step_bits[1]) + 3'(frame_ratio[1] & step_bits[0])
+                     + 3'(frame_ratio[2] & share_history[0]) + 3'(frame_ratio[3] & share_history[1]);
+      digit_peak    <= step_peak;
+    end
+  end
+
+  // Add the carry and compare with 16 P, two steps behind the read-out
+  // The carry is at most 3, and the result holds from the last step until the next frame ends.
+  assign share_sum_0 = digit_low + 3'(share_carry);
+  assign share_sum_1 = digit_high + 3'(share_sum_0[2:1]);
+  assign share_below = (share_sum_0[0] & !digit_peak[0]) | (share_sum_0[0] == digit_peak[0] & share_low);
+  assign share_test  = (share_sum_1[0] & !digit_peak[1]) | (share_sum_1[0] == digit_peak[1] & share_below);
+
+  always_ff @(posedge clk) begin
+    if (last_line[2]) begin
+      share_carry <= '0;
+      share_low   <= 1'b0;
+    end else if (step_stage[1]) begin
+      share_carry <= share_sum_1[2:1];
+      share_low   <= share_test;
+    end
+  end
 endmodule
diff -ruN a/rtl/cfo_regfile.sv b/rtl/cfo_regfile.sv
--- a/rtl/cfo_regfile.sv
+++ b/rtl/cfo_regfile.sv
@@ -17,6 +17,7 @@
   output logic        adc_est_enable,
   output logic        adc_fixed_enable,
   output logic [17:0] adc_fixed_inc,
+  output logic [3:0]  adc_share_ratio,
   input  logic        adc_running,
   input  logic        adc_est_busy,
   input  logic [15:0] adc_bursts,
@@ -43,6 +44,7 @@
   localparam logic [5:0] ADDR_LAST_PEAK   = 6'd9;
   localparam logic [5:0] ADDR_DSP_BURSTS  = 6'd10;
   localparam logic [5:0] ADDR_DSP_SLIPS   = 6'd11;
+  localparam logic [5:0] ADDR_PEAK_SHARE  = 6'd13;
 
   localparam logic [31:0] ID_VALUE = 32'h43F0_0000 + 32'(FFT_POINTS);
 
@@ -61,6 +63,7 @@
   logic        is_dsp_word;
   logic        write_ctrl;
   logic        write_fixed_inc;
+  logic        write_peak_share;
   logic [31:0] local_rdata;
 
   logic        ctrl_est_enable;
@@ -68,6 +71,7 @@
   logic        ctrl_derotate_enable;
   logic [17:0] fixed_inc;
   logic [31:0] scratch;
+  logic [3:0]  peak_share;
 
   logic        adc_start;
   logic        adc_done;
@@ -95,6 +99,7 @@
 
   assign write_ctrl      = accept && cfg_write && (word == ADDR_CTRL);
   assign write_fixed_inc = accept && cfg_write && (word == ADDR_FIXED_INC);
+  assign write_peak_share = accept && cfg_write && (word == ADDR_PEAK_SHARE);
 
   assign adc_start = accept && !cfg_write && is_adc_word;
   assign dsp_start = accept && !cfg_write && is_dsp_word;
@@ -107,6 +112,7 @@
       ctrl_derotate_enable <= 1'b1;
       fixed_inc            <= '0;
       scratch              <= '0;
+      peak_share           <= '0;
     end else if (accept && cfg_write) begin
       case (word)
         ADDR_CTRL: begin
@@ -116,6 +122,7 @@
         end
         ADDR_FIXED_INC: fixed_inc <= cfg_wdata[17:0];
         ADDR_SCRATCH:   scratch   <= cfg_wdata;
+        ADDR_PEAK_SHARE: peak_share <= cfg_wdata[3:0];
         default: ;
       endcase
     end
@@ -129,6 +136,7 @@
       ADDR_FIXED_INC: local_rdata = {14'd0, fixed_inc};
       ADDR_SCRATCH:   local_rdata = scratch;
       ADDR_STATUS:    local_rdata = {27'd0, dsp_in_reset, adc_in_reset, dsp_level, adc_levels};
+      ADDR_PEAK_SHARE: local_rdata = {28'd0, peak_share};
       default:        local_rdata = 32'd0;
     endcase
   end
@@ -180,16 +188,16 @@
 
   // Copy the controls to clk_adc
   cfo_ctrl_crossing #(
-    .WIDTH       (20),
-    .RESET_VALUE (20'h00001)
+    .WIDTH       (24),
+    .RESET_VALUE (24'h000001)
   ) u_adc_ctrl (
     .clk_cfg     (clk_cfg_g),
     .rst_cfg     (rst_cfg),
-    .cfg_value   ({fixed_inc, ctrl_fixed_enable, ctrl_est_enable}),
-    .cfg_changed (write_ctrl || write_fixed_inc),
+    .cfg_value   ({peak_share, fixed_inc, ctrl_fixed_enable, ctrl_est_enable}),
+    .cfg_changed (write_ctrl || write_fixed_inc || write_peak_share),
     .clk_fast    (clk_adc_g),
     .rst_fast    (rst_adc),
-    .fast_value  ({adc_fixed_inc, adc_fixed_enable, adc_est_enable})
+    .fast_value  ({adc_share_ratio, adc_fixed_inc, adc_fixed_enable, adc_est_enable})
   );
 
   // Copy the controls to clk_dsp
@@ -215,7 +223,7 @@
       3'd1:    adc_snapshot_source = {12'd0, adc_missing};
       3'd2:    adc_snapshot_source = {12'd0, adc_spacing};
       3'd3:    adc_snapshot_source = adc_last_est[27:0];
-      3'd4:    adc_snapshot_source = {10'd0, adc_last_peak[17:0]};
+      3'd4:    adc_snapshot_source = {9'd0, adc_last_peak[18:0]};
       default: adc_snapshot_source = '0;
     endcase
   end
diff -ruN a/rtl/vologda_cfo.sv b/rtl/vologda_cfo.sv
--- a/rtl/vologda_cfo.sv
+++ b/rtl/vologda_cfo.sv
@@ -111,6 +111,7 @@
   logic        adc_est_enable;
   logic        adc_fixed_enable;
   logic [17:0] adc_fixed_inc;
+  logic [3:0]  adc_share_ratio;
   logic        dsp_derotate_enable;
   logic        est_busy;
   logic [15:0] adc_bursts;
@@ -136,6 +137,7 @@
     .adc_est_enable      (adc_est_enable),
     .adc_fixed_enable    (adc_fixed_enable),
     .adc_fixed_inc       (adc_fixed_inc),
+    .adc_share_ratio     (adc_share_ratio),
     .adc_running         (running),
     .adc_est_busy        (est_busy),
     .adc_bursts          (adc_bursts),
@@ -187,6 +189,7 @@
   logic [7:0]  est_peak_bin;
   logic [3:0]  est_exponent;
   logic [5:0]  est_valid_count;
+  logic        est_share_low;
 
   cfo_estimator #(.FFT_POINTS(FFT_POINTS)) u_estimator (
     .clk             (clk_adc_g),
@@ -198,6 +201,7 @@
     .in_burst_num    (word_burst),
     .est_enable      (adc_est_enable),
     .fixed_enable    (adc_fixed_enable),
+    .share_ratio     (adc_share_ratio),
     .accept          (est_accept),
     .res_valid       (est_result_valid),
     .res_num         (est_result_burst),
@@ -206,6 +210,7 @@
     .res_peak_bin    (est_peak_bin),
     .res_exponent    (est_exponent),
     .res_valid_count (est_valid_count),
+    .res_share_low   (est_share_low),
     .busy            (est_busy)
   );
 
@@ -233,6 +238,7 @@
     .result_peak_bin    (est_peak_bin),
     .result_exponent    (est_exponent),
     .result_valid_count (est_valid_count),
+    .result_share_low   (est_share_low),
     .missing_count      (adc_missing),
     .last_estimate      (adc_last_est),
     .last_peak          (adc_last_peak),
