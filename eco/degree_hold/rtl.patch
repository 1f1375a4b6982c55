--- a/rtl/pfe_regs.sv
+++ b/rtl/pfe_regs.sv
@@ -17,6 +17,7 @@
   output logic                                  stride_en,
   output logic                                  pointer_en,
   output logic                                  issue_en,
+  output logic                                  degree_hold,
   output logic [DEGREE_W-1:0]                   max_degree,
   output logic [23:0]                           filter_window,
   output logic                                  filter_window_write,
@@ -124,6 +125,7 @@
       stride_en <= 1'b1;
       pointer_en <= 1'b1;
       issue_en <= 1'b1;
+      degree_hold <= 1'b0;
       max_degree <= DEGREE_W'(NUM_SLOTS);
       filter_window <= 24'h010000;
       credit_limit <= 8'hFF;
@@ -132,6 +134,7 @@
         stride_en <= hold_wdata[0];
         pointer_en <= hold_wdata[1];
         issue_en <= hold_wdata[2];
+        degree_hold <= hold_wdata[3];
       end
       if (word_addr == WORD_MAX_DEGREE) begin
         max_degree <= degree_written;
@@ -175,7 +178,7 @@
       read_value = counter_value;
     end else begin
       case (word_addr)
-        WORD_CTRL: read_value = {29'b0, issue_en, pointer_en, stride_en};
+        WORD_CTRL: read_value = {28'b0, degree_hold, issue_en, pointer_en, stride_en};
         WORD_MAX_DEGREE: read_value = 32'(max_degree);
         WORD_FILTER_WINDOW: read_value = 32'(filter_window);
         WORD_CREDIT_LIMIT: read_value = 32'(credit_limit);
--- a/rtl/pfe_stride.sv
+++ b/rtl/pfe_stride.sv
@@ -8,6 +8,7 @@
   input  logic [ROW_W-1:0]                   init_row,
   input  logic                               stride_en,
   input  logic [DEGREE_W-1:0]                max_degree,
+  input  logic                               degree_hold,
   input  logic                               d1_valid,
   input  logic [LINE_W-1:0]                  d1_line,
   input  logic [STREAM_W-1:0]                d1_stream,
@@ -180,15 +181,16 @@
   // degree adjustments
   logic signed [3:0] take_sum;
 
+  // a held adjustment is dropped here, after the tracker has counted it
   pfe_degree_table u_degree_table (
     .clk         (clk),
     .reset       (reset),
     .take_valid  (c2_valid),
     .take_stream (c2_stream),
     .take_sum    (take_sum),
-    .up_valid    (adjust_up_valid),
+    .up_valid    (adjust_up_valid & ~degree_hold),
     .up_stream   (adjust_up_stream),
-    .down_valid  (adjust_down_valid),
+    .down_valid  (adjust_down_valid & ~degree_hold),
     .down_stream (adjust_down_stream),
     .drop        (adjust_drop)
   );
--- a/rtl/opuwo_pfe.sv
+++ b/rtl/opuwo_pfe.sv
@@ -97,6 +97,7 @@
   logic                stride_en;
   logic                pointer_en;
   logic                issue_en;
+  logic                degree_hold;
   logic [DEGREE_W-1:0] max_degree;
   logic [23:0]         filter_window;
   logic                filter_window_write;
@@ -131,6 +132,7 @@
     .stride_en          (stride_en),
     .pointer_en         (pointer_en),
     .issue_en           (issue_en),
+    .degree_hold        (degree_hold),
     .max_degree         (max_degree),
     .filter_window      (filter_window),
     .filter_window_write(filter_window_write),
@@ -195,6 +197,7 @@
     .init_row           (init_row),
     .stride_en          (stride_en),
     .max_degree         (max_degree),
+    .degree_hold        (degree_hold),
     .d1_valid           (d1_valid),
     .d1_line            (d1_line),
     .d1_stream          (d1_stream),
