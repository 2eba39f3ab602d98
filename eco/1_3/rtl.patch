--- a/rtl/tile/trsv_axi_regs.sv
+++ b/rtl/tile/trsv_axi_regs.sv
@@ -198,7 +198,8 @@
       mode_q <= 1'b0;
       irq_enable_q <= 1'b0;
       error_irq_enable_q <= 1'b0;
-      request_q <= 1'b0;
+      // Keep a start that the core has not yet taken, which it may take during the reset
+      request_q <= request_q && !core_ack_q && !core_reset_q;
       done_q <= 1'b0;
       refused_q <= 1'b0;
       irq <= 1'b0;
