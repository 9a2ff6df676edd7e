--- a/tb/gci_tb.sv
+++ b/tb/gci_tb.sv
@@ -17,7 +17,7 @@
   localparam int BinLimitCycles = 330;
   localparam int BinScheduleCycles = 321;
   localparam int CommitCycles = 72;
-  localparam logic [31:0] IdCode = 32'h16C1_B001;
+  localparam logic [31:0] IdCode = 32'h26C1_B001;
   localparam logic [3:0] IrIdcode = 4'b0001;
   localparam logic [3:0] IrBypass = 4'b1111;
   localparam logic [3:0] IrBistCtrl = 4'b1000;
@@ -510,7 +510,13 @@
   logic sample_ready = 1'b0;
   logic sample_last = 1'b0;
   logic [7:0] sample_data = 8'h00;
+  logic sample_irq = 1'b0;
   int irq_alone = 0;
+  int irq_rises = 0;
+  int irq_low_cycles = 0;
+  int irq_gap = 0;
+  int irq_rises_at_start = 0;
+  int buffers_started = 0;
   int rx_position = 0;
   logic [63:0] rx_word = 64'h0;
   int rx_bins = 0;
@@ -660,6 +666,13 @@
     rx_word = {rx_word[55:0], data};
     if (rx_position == 0 && data != 8'hC5)
       fail($sformatf("buffer starts with %02h, not C5", data));
+    if (rx_position == 0) begin
+      buffers_started++;
+      if (irq_rises != irq_rises_at_start + 1)
+        fail($sformatf("buffer %0d since the reset starts after %0d new out_irq rises, not 1", buffers_started,
+                       irq_rises - irq_rises_at_start));
+      irq_rises_at_start = irq_rises;
+    end
     if (rx_position == 1)
       rx_bins = int'(data);
     expected_last = (rx_position >= 1) && (rx_position == 8 * (1 + 2 * rx_bins) - 1);
@@ -698,14 +711,35 @@
       fail("out_irq high for 24 link cycles with no byte on the port");
     if (quiet && (valid || irq))
       fail($sformatf("out_valid %0d out_irq %0d while the port must stay idle", valid, irq));
+
+    // One rise for each buffer, low for the link cycle after its last byte
+    if (irq && sample_valid && sample_ready && sample_last)
+      fail("out_irq high at the link edge after the one that took the last byte");
+    if (irq && !sample_irq) begin
+      irq_rises++;
+      irq_gap = irq_low_cycles;
+    end
+    irq_low_cycles = irq ? 0 : irq_low_cycles + 1;
+
     if (valid && ready)
       rx_byte(data, last);
+    sample_irq = irq;
     sample_valid = valid;
     sample_ready = ready;
     sample_last = last;
     sample_data = data;
   endfunction
 
+  // Rises against buffers since the reset, checked before each reset and at the end of the run
+  // One rise more is accepted while out_irq is high and no byte has been taken since the last buffer ended. That rise
+  // belongs to a buffer that is ready but whose first byte the host has not taken yet.
+  function automatic void irq_count_check(input string when);
+    if (irq_rises == buffers_started || (irq_rises == buffers_started + 1 && sample_irq && rx_position == 0))
+      note($sformatf("%0d out_irq rises for %0d buffers since the reset, %s", irq_rises, buffers_started, when));
+    else
+      fail($sformatf("%0d out_irq rises for %0d buffers since the reset, %s", irq_rises, buffers_started, when));
+  endfunction
+
   // Output timing and reset idle values
   logic [10:0] watch_previous = 11'h0;
   logic reset_acted = 1'b0;
@@ -1163,6 +1197,8 @@
     if (ring_busy)
       note("waiting for the ring frame to end before the reset");
     wait (!ring_busy);
+    if (check_on)
+      irq_count_check("before the reset");
     rst_n = 1'b0;
     phase_known = 1'b0;
     reset_epoch++;
@@ -1207,8 +1243,13 @@
     bist_expect = 0;
     quiet = 1'b0;
     hold_exempt = 1'b0;
+    sample_irq = 1'b0;
     sample_valid = 1'b0;
     irq_alone = 0;
+    irq_rises = 0;
+    irq_low_cycles = 0;
+    irq_rises_at_start = 0;
+    buffers_started = 0;
     rx_restart();
     note($sformatf("rst_n released, E0 is core edge %0d (%0d after the first release mod 4)", release_edge,
                    int'((release_edge - first_release_edge) % 4)));
@@ -1794,6 +1835,44 @@
     case_finish();
   endtask
 
+  // Two buffers drained back to back, after a core reset
+  // The host holds out_ready low from the first byte of each even search until the next search has finished, so
+  // that both buffers drain back to back with one out_irq rise each and one low link cycle between them. The short
+  // reset_after case keeps this part to two pairs.
+  task automatic test_back_to_back();
+    int rises;
+    note("back-to-back drain starts, rst_n asserted");
+    reset_assert();
+    repeat (12) @(posedge clk);
+    reset_release(0);
+
+    ready_mode = ReadyHeld;
+    case_start("reset_after", ClearLinkCycles);
+    for (int pair = 0; pair < case_searches / 2; pair++) begin
+      rises = irq_rises;
+      @(posedge out_valid);
+      note($sformatf("out_ready held low on search %0d", 2 * pair));
+      wait_search_running(0);
+      wait_link_cycles((CommitCycles + BinLimitCycles * case_max_bins) / 4 + 20);
+      ready_mode = ReadyAlways;
+      note($sformatf("out_ready released with search %0d ready", 2 * pair + 1));
+      wait (buffers_seen >= 2 * pair + 2);
+      ready_mode = ReadyHeld;
+      if (irq_rises - rises != 2)
+        fail($sformatf("searches %0d and %0d drained back to back with %0d out_irq rises, not 2", 2 * pair,
+                       2 * pair + 1, irq_rises - rises));
+      else if (irq_gap != 1)
+        fail($sformatf("out_irq low for %0d link cycles between searches %0d and %0d, not 1", irq_gap, 2 * pair,
+                       2 * pair + 1));
+      else
+        note($sformatf("searches %0d and %0d drained back to back, out_irq low for one link cycle between",
+                       2 * pair, 2 * pair + 1));
+    end
+    case_finish();
+    if (case_incomplete != 0 || case_overrun != 0 || case_lost != 0)
+      fail("a search was aborted, overwritten or lost between the held buffers");
+  endtask
+
   // Reset released on each core cycle of a link period
   task automatic test_phase();
     for (int offset = 0; offset < 4; offset++) begin
@@ -1832,7 +1911,10 @@
       "link_errors": test_link_errors();
       "off_on": test_plain("off_on", ReadyRandom, 50);
       "abort": test_abort();
-      "backpressure": test_backpressure();
+      "backpressure": begin
+        test_backpressure();
+        test_back_to_back();
+      end
       "bist": test_bist();
       "bist_fault": test_bist_fault();
       "reset_core": test_reset_core();
@@ -1841,6 +1923,7 @@
       "phase": test_phase();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    irq_count_check("at the end of the run");
     finish_run();
   end
 
