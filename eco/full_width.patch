# full_width.patch
# LOAD.FULL_WIDTH: loads stored at width 8

--- a/rtl/mxu_control.sv
+++ b/rtl/mxu_control.sv
@@ -42,6 +42,7 @@
   output logic        load_start,
   output logic        load_bank,
   output logic [5:0]  load_groups,
+  output logic        load_full_width,
   output logic        abort,
   input  logic        job_done,
   input  logic        load_done,
@@ -250,6 +251,7 @@
   logic [15:0] pixel_sets;
   logic        load_bank_register;
   logic [5:0]  load_groups_register;
+  logic        load_full_width_register;
   logic        busy;
   logic        loading;
   logic        draining;
@@ -276,7 +278,8 @@
   assign status_value      = {27'd0, engine_reset, bank_ready[1], bank_ready[0], loading, busy};
   assign job_value         = {18'd0, job_drain_register, job_clear_register, 3'd0, job_bank_register,
                               2'd0, job_channel_groups_minus_one, 1'b0, job_k_blocks_minus_one};
-  assign load_value        = {18'd0, load_groups_register, 7'd0, load_bank_register};
+  assign load_value        = {16'd0, load_full_width_register, 1'b0, load_groups_register, 7'd0,
+                              load_bank_register};
   assign bank_groups_value = {18'd0, bank1_groups_shown, 2'd0, bank0_groups_shown};
 
   // Write decode
@@ -384,6 +387,7 @@
       pixel_sets                   <= 16'd1;
       load_bank_register           <= 1'b0;
       load_groups_register         <= 6'd0;
+      load_full_width_register     <= 1'b0;
     end else begin
       if (irq_enable_write) begin
         irq_enable <= write_data[3:0];
@@ -399,8 +403,9 @@
         pixel_sets <= write_data[15:0];
       end
       if (load_accept) begin
-        load_bank_register   <= new_load_bank;
-        load_groups_register <= new_load_groups;
+        load_bank_register       <= new_load_bank;
+        load_groups_register     <= new_load_groups;
+        load_full_width_register <= write_data[15];
       end
     end
   end
@@ -578,8 +583,9 @@
       job_pixel_sets     <= pixel_sets;
     end
     if (load_take) begin
-      load_bank   <= load_bank_register;
-      load_groups <= load_groups_register;
+      load_bank       <= load_bank_register;
+      load_groups     <= load_groups_register;
+      load_full_width <= load_full_width_register;
     end
   end
 
--- a/rtl/mxu_loader.sv
+++ b/rtl/mxu_loader.sv
@@ -13,6 +13,7 @@
   input  logic         load_start,
   input  logic         load_bank,
   input  logic [5:0]   load_groups,
+  input  logic         load_full_width,
 
   // Weight stream
   input  logic         wt_valid,
@@ -134,11 +135,14 @@
 
   assign group_differs = differs | beat_differs_q;
 
+  // A full-width load keeps bit 6 of differs set from its start, so every
+  // group of it is stored at w - 1 = 7 whatever its weights. The control's
+  // copy of the bit is already valid in the cycle of load_start.
   always_ff @(posedge clk) begin
     if (load_start || state == WIDTH) begin
-      differs <= 7'd0;
+      differs <= {load_full_width, 6'd0};
     end else begin
-      differs <= group_differs;
+      differs <= group_differs | {load_full_width, 6'd0};
     end
   end
 
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -92,6 +92,7 @@
   logic        load_start;
   logic        load_bank;
   logic [5:0]  load_groups;
+  logic        load_full_width;
   logic        load_done;
   logic        abort;
 
@@ -131,6 +132,7 @@
     .load_start         (load_start),
     .load_bank          (load_bank),
     .load_groups        (load_groups),
+    .load_full_width    (load_full_width),
     .abort              (abort),
     .job_done           (job_done),
     .load_done          (load_done),
@@ -149,22 +151,23 @@
   logic [2*BANK_GROUPS*3-1:0] widths;
 
   mxu_loader u_loader (
-    .clk           (clk),
-    .reset_n       (clk_reset_n),
-    .scan_en       (scan_en),
-    .abort         (abort),
-    .load_start    (load_start),
-    .load_bank     (load_bank),
-    .load_groups   (load_groups),
-    .wt_valid      (wt_valid),
-    .wt_data       (wt_data),
-    .loader_ready  (loader_ready),
-    .wsram_enable  (wsram_enable),
-    .wsram_bank    (wsram_bank),
-    .wsram_address (wsram_address),
-    .wsram_data    (wsram_data),
-    .widths        (widths),
-    .load_done     (load_done)
+    .clk             (clk),
+    .reset_n         (clk_reset_n),
+    .scan_en         (scan_en),
+    .abort           (abort),
+    .load_start      (load_start),
+    .load_bank       (load_bank),
+    .load_groups     (load_groups),
+    .load_full_width (load_full_width),
+    .wt_valid        (wt_valid),
+    .wt_data         (wt_data),
+    .loader_ready    (loader_ready),
+    .wsram_enable    (wsram_enable),
+    .wsram_bank      (wsram_bank),
+    .wsram_address   (wsram_address),
+    .wsram_data      (wsram_data),
+    .widths          (widths),
+    .load_done       (load_done)
   );
 
   // -------------------------------------------------------------------------
