diff -ru a/tb/thebe_fbc_tb.sv b/tb/thebe_fbc_tb.sv
--- a/tb/thebe_fbc_tb.sv
+++ b/tb/thebe_fbc_tb.sv
@@ -12,7 +12,7 @@
   // Constants
   // ==========================================================================
 
-  localparam int  FRAME_WORDS  = 162000;
+  localparam int  FRAME_WORDS  = 170100;
   localparam int  MAX_WIDTH    = 1080;
   localparam real HCLK_PERIOD  = 20.0;
   localparam real RESET_NS     = 80.0;
@@ -292,7 +292,7 @@
   endfunction
 
   function automatic bit legal_height(input int height);
-    return height >= 2 && height <= 2400 && height % 2 == 0;
+    return height >= 2 && height <= 2520 && height % 2 == 0;
   endfunction
 
   // ==========================================================================
@@ -1017,6 +1017,9 @@
   sink_stop_t   sink_stops [$];
   longint       beats_accepted   = 0;
   longint       last_beat_cycles [$];
+  int           tall_illegal [3] = '{2522, 2524, 4094};
+  logic [17:0]  last_beat_addr   = '0;
+  logic         last_beat_last   = 1'b0;
 
   bit           beat_waiting     = 1'b0;
   longint       beat_first_cycle = 0;
@@ -1055,6 +1058,8 @@
 
     if (fm_last === 1'b1)
       last_beat_cycles.push_back(accept_cycle);
+    last_beat_addr = fm_addr;
+    last_beat_last = fm_last;
     beats_accepted++;
     if (sink_stops.size() != 0 && beats_accepted == sink_stops[0].after_beat) begin
       sink_stop_cycles = sink_stops[0].cycles;
@@ -2564,6 +2569,48 @@
     check_settled_status();
   endtask
 
+  // Heights from 2,402 to 2,520 rows, legal from release 2.1 on. The tallest
+  // frame ends at row pair 1,259, column 134, and an 8-pixel frame of 2,400
+  // rows at row pair 1,199, column 0.
+  task automatic run_tall();
+    int unsigned frames_before;
+    logic [31:0] status;
+
+    frames_before = event_total[EVENT_DONE];
+    configure(1'b1, 1080, 2520);
+    queue_frame(1080, 2520, 240);
+    wait_pixels_sent(1400000);
+    read_register(ADDR_STATUS, status);
+    if (status[8])
+      fail("the 1080 x 2520 frame was discarded with the size error");
+    wait_drained(1400000);
+    check_settled_status();
+    if (last_beat_addr !== 18'd170099 || last_beat_last !== 1'b1)
+      fail($sformatf("last beat of the 1080 x 2520 frame at fm_addr %0d with fm_last %b, expected 170099 with 1",
+                     last_beat_addr, last_beat_last));
+    if (event_total[EVENT_DONE] != frames_before + 1)
+      fail("the 1080 x 2520 frame was not counted once in FRAME_COUNT");
+
+    frame_and_check(8, 2402, 241);
+    frame_and_check(8, 2518, 242);
+    frame_and_check(8, 2400, 243);
+    check_settled_status();
+    if (last_beat_addr !== 18'd161865 || last_beat_last !== 1'b1)
+      fail($sformatf("last beat of the 8 x 2400 frame at fm_addr %0d with fm_last %b, expected 161865 with 1",
+                     last_beat_addr, last_beat_last));
+
+    // Heights beyond the limit, each discarded with the size error
+    foreach (tall_illegal[i]) begin
+      configure(1'b1, 8, tall_illegal[i]);
+      queue_frame(8, 4, 244 + i);
+      wait_drained();
+      check_settled_status();
+      clear_errors();
+    end
+    frame_and_check(8, 2, 250);
+    check_settled_status();
+  endtask
+
   // One event at a time against reads of STATUS or FRAME_COUNT in every
   // hclk cycle. Trials start a multiple of 24 clk cycles (10 hclk cycles)
   // after the base plus the offset, so the 12 offsets give the 12 phases of
@@ -3388,6 +3435,7 @@
       "phases":       run_phases();
       "rate166":      run_rate166();
       "height":       run_height();
+      "tall":         run_tall();
       "stall":        run_stall();
       "stall_quiet":  run_stall_quiet();
       "stall_clear":  run_stall_clear();
