--- a/rtl/dph_regs.sv
+++ b/rtl/dph_regs.sv
@@ -75,6 +75,7 @@
   logic [5:0]  flags_q;
   logic [5:0]  flags_next;
   logic [5:0]  flags_set;
+  logic        irq_q;
   logic [15:0] counter_q [6];
   logic [15:0] counter_next [6];
   logic [15:0] counter_base [6];
@@ -486,8 +487,14 @@
     end
   end
 
-  // Raise the interrupt
-  assign irq = |(flags_q & irq_mask_q);
+  // Raise the interrupt from a register on the free-running clock, since the flags and the mask change under
+  // different gates and their combined term can glitch. The register has no reset of its own: the AND with the
+  // domain's reset holds irq low in reset, while the register takes zeros.
+  always_ff @(posedge pclk) begin
+    irq_q <= |(flags_q & irq_mask_q);
+  end
+
+  assign irq = irq_q & rst_n;
 
   // Check the bus and the gate requests
   assign in_reset = !rst_n;
