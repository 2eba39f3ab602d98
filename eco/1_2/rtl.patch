--- a/rtl/tile/trsv_axi_regs.sv
+++ b/rtl/tile/trsv_axi_regs.sv
@@ -76,6 +76,8 @@
 
   logic        mode_q;
   logic        irq_enable_q;
+  logic        error_irq_enable_q;
+  logic        error_any;
   logic        request_q;
   logic        done_q;
   logic        refused_q;
@@ -187,22 +189,27 @@
     end
   end
 
+  // Any bit of ERROR set
+  assign error_any = |core_errors_q || refused_q;
+
   // Control, status and error registers
   always_ff @(posedge clk_axi) begin
     if (!rst_n) begin
       mode_q <= 1'b0;
       irq_enable_q <= 1'b0;
+      error_irq_enable_q <= 1'b0;
       request_q <= 1'b0;
       done_q <= 1'b0;
       refused_q <= 1'b0;
       irq <= 1'b0;
     end else begin
-      irq <= done_q && irq_enable_q;
+      irq <= (done_q && irq_enable_q) || (error_any && error_irq_enable_q);
 
       // Control
       if (write && write_mapped && write_address[11:2] == CTRL && write_strobe[0]) begin
         mode_q <= write_data[0];
         irq_enable_q <= write_data[1];
+        error_irq_enable_q <= write_data[2];
       end
 
       // Start request, dropped once the core has taken it or is reset
@@ -241,7 +248,7 @@
   always_comb begin
     read_value = '0;
     case (axi_araddr[11:2])
-      CTRL: read_value = {30'd0, irq_enable_q, mode_q};
+      CTRL: read_value = {29'd0, error_irq_enable_q, irq_enable_q, mode_q};
       STATUS: read_value = {29'd0, core_reset_q, done_q, busy};
       ERROR: read_value = {23'd0, refused_q, core_errors_q};
       NNZ_COUNT: read_value = nnz_count_q;
