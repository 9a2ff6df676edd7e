diff -ru a/rtl/gci_mbist.sv b/rtl/gci_mbist.sv
--- a/rtl/gci_mbist.sv
+++ b/rtl/gci_mbist.sv
@@ -37,6 +37,9 @@
   logic [1:0]  run_settle;
   logic        run_previous;
   logic        run_start;
+  logic        run_busy;
+  logic        run_done;
+  logic [9:0]  run_fail;
   bist_state_t state;
   logic [9:0]  select;
   logic [9:0]  last;
@@ -86,8 +89,7 @@
     end
   end
 
-  assign run_start     = run_sync && !run_previous;
-  assign bist_run_core = run_sync;
+  assign run_start = run_sync && !run_previous;
 
   // March C- sequence
   // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
@@ -121,8 +123,8 @@
       address        <= '0;
       march_complete <= 1'b0;
       bist_request   <= 1'b0;
-      bist_busy      <= 1'b0;
-      bist_done      <= 1'b0;
+      run_busy       <= 1'b0;
+      run_done       <= 1'b0;
       bist_en        <= 1'b0;
       bist_men       <= '0;
       bist_wen       <= 1'b0;
@@ -144,8 +146,8 @@
             address        <= '0;
             march_complete <= 1'b0;
             bist_request   <= 1'b1;
-            bist_busy      <= 1'b1;
-            bist_done      <= 1'b0;
+            run_busy       <= 1'b1;
+            run_done       <= 1'b0;
           end
         end
 
@@ -153,7 +155,7 @@
           if (!run_sync) begin
             state        <= IDLE;
             bist_request <= 1'b0;
-            bist_busy    <= 1'b0;
+            run_busy     <= 1'b0;
           end else if (bist_grant) begin
             state <= ENTRY_IDLE;
           end
@@ -163,7 +165,7 @@
           if (!run_sync) begin
             state        <= IDLE;
             bist_request <= 1'b0;
-            bist_busy    <= 1'b0;
+            run_busy     <= 1'b0;
           end else begin
             state   <= ENABLE_IDLE;
             bist_en <= 1'b1;
@@ -209,9 +211,9 @@
         end
 
         FINISH: begin
-          state     <= IDLE;
-          bist_busy <= 1'b0;
-          bist_done <= march_complete;
+          state    <= IDLE;
+          run_busy <= 1'b0;
+          run_done <= march_complete;
         end
       endcase
     end
@@ -253,16 +255,48 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      mismatch  <= '0;
-      bist_fail <= '0;
+      mismatch <= '0;
+      run_fail <= '0;
     end else begin
       mismatch <= read_differs;
       if (state == IDLE && run_start) begin
-        bist_fail <= '0;
+        run_fail <= '0;
       end else begin
-        bist_fail <= bist_fail | mismatch;
+        run_fail <= run_fail | mismatch;
       end
     end
   end
 
+  // Status for the TAP
+  // The TAP passes each status bit through a synchronizer of its own, so the bits change one at a time, at least
+  // a cycle apart, and in an order where every state between reads true. Busy rises before done clears and before
+  // run shows, and done rises, once the fail flags are copied, before busy falls.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_run_core <= 1'b0;
+      bist_busy     <= 1'b0;
+      bist_done     <= 1'b0;
+    end else if (run_busy && !bist_busy) begin
+      bist_busy <= 1'b1;
+    end else if (bist_done && !run_done && (bist_busy || !bist_run_core)) begin
+      bist_done <= 1'b0;
+    end else if (run_done && !bist_done && bist_fail == run_fail) begin
+      bist_done <= 1'b1;
+    end else if (bist_run_core && !run_sync) begin
+      bist_run_core <= 1'b0;
+    end else if (!bist_run_core && run_sync && !run_start && bist_busy == run_busy && bist_done == run_done) begin
+      bist_run_core <= 1'b1;
+    end else if (bist_busy && !run_busy && !(run_done && !bist_done) && !(bist_run_core && !run_sync)) begin
+      bist_busy <= 1'b0;
+    end
+  end
+
+  // Copy the fail flags while done is low
+  // The copy has no reset, so a capture that still reads done as rst_n clears it reads the fail flags of that run.
+  always_ff @(posedge clk) begin
+    if (!bist_done) begin
+      bist_fail <= run_fail;
+    end
+  end
+
 endmodule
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
@@ -48,8 +48,7 @@
   logic        run_core_sync;
   logic        busy_sync;
   logic        done_sync;
-  logic        done_seen;
-  logic [9:0]  fail_hold;
+  logic [9:0]  fail_sync;
   logic [15:0] bist_status;
 
   // Reset with synchronized release
@@ -91,54 +90,51 @@
   end
 
   // Instruction register
+  // The shift stage captures and shifts on the rising tck edge. The instruction takes its new value on the falling
+  // edge in Update-IR, and IDCODE on the falling edge in Test-Logic-Reset, as IEEE 1149.1 has it.
   always_ff @(posedge tck or negedge tap_rst_n) begin
     if (!tap_rst_n) begin
-      instruction       <= INSTRUCTION_IDCODE;
       instruction_shift <= '0;
     end else begin
       case (state)
-        TEST_LOGIC_RESET: instruction       <= INSTRUCTION_IDCODE;
-        CAPTURE_IR:       instruction_shift <= 4'b0001;
-        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
-        UPDATE_IR:        instruction       <= instruction_shift;
+        CAPTURE_IR: instruction_shift <= 4'b0001;
+        SHIFT_IR:   instruction_shift <= {tdi, instruction_shift[3:1]};
+        default:    ;
+      endcase
+    end
+  end
+
+  always_ff @(negedge tck or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      instruction <= INSTRUCTION_IDCODE;
+    end else begin
+      case (state)
+        TEST_LOGIC_RESET: instruction <= INSTRUCTION_IDCODE;
+        UPDATE_IR:        instruction <= instruction_shift;
         default:          ;
       endcase
     end
   end
 
   // Status from the core domain
-  // Fail flags are copied once when done rises, so they are stable whenever done reads 1.
-  gci_sync #(.WIDTH(3)) u_status_sync (
+  // The core changes one status bit at a time, so the status is read from the synchronizer's last stage alone.
+  gci_sync #(.WIDTH(13)) u_status_sync (
     .clk   (tck),
     .rst_n (tap_rst_n),
-    .d     ({bist_run_core, bist_busy, bist_done}),
-    .q     ({run_core_sync, busy_sync, done_sync})
+    .d     ({bist_run_core, bist_busy, bist_done, bist_fail}),
+    .q     ({run_core_sync, busy_sync, done_sync, fail_sync})
   );
 
-  always_ff @(posedge tck or negedge tap_rst_n) begin
-    if (!tap_rst_n) begin
-      done_seen <= 1'b0;
-      fail_hold <= '0;
-    end else begin
-      done_seen <= done_sync;
-      if (done_sync && !done_seen) begin
-        fail_hold <= bist_fail;
-      end
-    end
-  end
-
-  assign bist_status = {3'b000, run_core_sync, busy_sync, done_seen, done_seen ? fail_hold : 10'd0};
+  assign bist_status = {3'b000, run_core_sync, busy_sync, done_sync, done_sync ? fail_sync : 10'd0};
 
   // Data registers
+  // The shift stage captures and shifts on the rising tck edge. BIST_CTRL takes its new value on the falling edge in
+  // Update-DR, and is cleared on the falling edge in Test-Logic-Reset, so a run starts or stops with no further edge.
   always_ff @(posedge tck or negedge tap_rst_n) begin
     if (!tap_rst_n) begin
-      data_shift   <= '0;
-      bist_control <= '0;
+      data_shift <= '0;
     end else begin
       case (state)
-        TEST_LOGIC_RESET: begin
-          bist_control <= '0;
-        end
         CAPTURE_DR: begin
           case (instruction)
             INSTRUCTION_IDCODE:      data_shift <= IDCODE;
@@ -155,16 +151,21 @@
             default:                 data_shift[0]     <= tdi;
           endcase
         end
-        UPDATE_DR: begin
-          if (instruction == INSTRUCTION_BIST_CTRL) begin
-            bist_control <= data_shift[20:0];
-          end
-        end
         default: ;
       endcase
     end
   end
 
+  always_ff @(negedge tck or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      bist_control <= '0;
+    end else if (state == TEST_LOGIC_RESET) begin
+      bist_control <= '0;
+    end else if (state == UPDATE_DR && instruction == INSTRUCTION_BIST_CTRL) begin
+      bist_control <= data_shift[20:0];
+    end
+  end
+
   assign bist_select = bist_control[9:0];
   assign bist_last   = bist_control[19:10];
   assign bist_run    = bist_control[20];
