# irq_register.patch
# Registered irq output on aclk

--- a/rtl/mxu_control.sv
+++ b/rtl/mxu_control.sv
@@ -430,7 +430,23 @@
     end
   end
 
-  assign irq = |(irq_status & irq_enable);
+  // Interrupt output
+  // irq leaves through a register, because the interrupt controller samples
+  // it on its own clock and an OR of changing terms can glitch
+  (* keep *) logic irq_pending;
+  logic irq_register;
+
+  assign irq_pending = |(irq_status & irq_enable);
+
+  always_ff @(posedge aclk) begin
+    if (!aclk_reset_n) begin
+      irq_register <= 1'b0;
+    end else begin
+      irq_register <= irq_pending;
+    end
+  end
+
+  assign irq = irq_register;
 
   // Busy, loading and bank state
   always_ff @(posedge aclk) begin
