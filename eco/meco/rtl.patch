diff -ruN a/rtl/cfo_burst_table.sv b/rtl/cfo_burst_table.sv
--- a/rtl/cfo_burst_table.sv
+++ b/rtl/cfo_burst_table.sv
@@ -165,17 +165,21 @@
     end
   end
 
-  // Count missing completions
-  logic [1:0] missing_now;
+  // Count missing completions up to all ones
+  logic [1:0]  missing_now;
+  logic [16:0] missing_sum;
 
   assign missing_now = 2'(start_completes && start_status == MISSING)
                      + 2'(result_lands && result_status_q == MISSING);
+  assign missing_sum = {1'b0, missing_count} + 17'(missing_now);
 
   always_ff @(posedge completion_clk) begin
     if (rst) begin
       missing_count <= '0;
+    end else if (missing_sum[16]) begin
+      missing_count <= '1;
     end else begin
-      missing_count <= missing_count + 16'(missing_now);
+      missing_count <= missing_sum[15:0];
     end
   end
 
diff -ruN a/rtl/cfo_ingress.sv b/rtl/cfo_ingress.sv
--- a/rtl/cfo_ingress.sv
+++ b/rtl/cfo_ingress.sv
@@ -91,10 +91,11 @@
     end
   end
 
+  // Hold the spacing count at all ones
   always_ff @(posedge count_clk) begin
     if (rst) begin
       spacing_errors <= '0;
-    end else if (word_start && !since_start[8]) begin
+    end else if (word_start && !since_start[8] && spacing_errors != '1) begin
       spacing_errors <= spacing_errors + 16'd1;
     end
   end
diff -ruN a/rtl/cfo_read_align.sv b/rtl/cfo_read_align.sv
--- a/rtl/cfo_read_align.sv
+++ b/rtl/cfo_read_align.sv
@@ -182,10 +182,11 @@
     end
   end
 
+  // Hold the slip count at all ones
   always_ff @(posedge clk_dsp) begin
     if (rst_dsp) begin
       slip_count <= '0;
-    end else if (slip) begin
+    end else if (slip && slip_count != '1) begin
       slip_count <= slip_count + 16'd1;
     end
   end
