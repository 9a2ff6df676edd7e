diff -ru a/rtl/gci_out_port.sv b/rtl/gci_out_port.sv
--- a/rtl/gci_out_port.sv
+++ b/rtl/gci_out_port.sv
@@ -49,7 +49,7 @@
       word_toggle   <= 1'b0;
       buffer_toggle <= 1'b0;
     end else begin
-      out_irq <= drain_ready || (drain_active && !buffer_end);
+      out_irq <= !buffer_end && (drain_ready || drain_active);
       if (!drain_active) begin
         out_valid <= 1'b0;
         out_last  <= 1'b0;
diff -ru a/rtl/gci_tap.sv b/rtl/gci_tap.sv
--- a/rtl/gci_tap.sv
+++ b/rtl/gci_tap.sv
@@ -36,7 +36,7 @@
   localparam logic [3:0]  INSTRUCTION_IDCODE      = 4'b0001;
   localparam logic [3:0]  INSTRUCTION_BIST_CTRL   = 4'b1000;
   localparam logic [3:0]  INSTRUCTION_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE                  = 32'h16C1_B001;
+  localparam logic [31:0] IDCODE                  = 32'h26C1_B001;
 
   logic        tap_rst_n;
   logic [3:0]  state;
