# rtl.patch : release 1.2 change, STATUS bit 10 (input stall), applied by make to a copy under build/eco/src
--- a/rtl/fbc_ahb_regs.sv
+++ b/rtl/fbc_ahb_regs.sv
@@ -22,6 +22,7 @@
   input  logic        evt_size_err,
   input  logic        evt_frame_err,
   input  logic        evt_frame_done,
+  input  logic        evt_input_stall,
   input  logic        busy
 );
 
@@ -87,6 +88,7 @@
   logic [11:0] frame_height_q;
   logic        size_err_q;
   logic        frame_err_q;
+  logic        input_stall_q;
   logic [15:0] frame_count_q;
 
   logic        ctrl_enable_d;
@@ -94,6 +96,7 @@
   logic [11:0] frame_height_d;
   logic        size_err_d;
   logic        frame_err_d;
+  logic        input_stall_d;
   logic [15:0] frame_count_d;
 
   assign ctrl_enable_d  = write_ctrl ? ahb_hwdata[0] : ctrl_enable_q;
@@ -103,6 +106,7 @@
   // A new error event in the same cycle as its W1C write keeps the bit set.
   assign size_err_d  = evt_size_err | (size_err_q & ~(write_status & ahb_hwdata[8]));
   assign frame_err_d = evt_frame_err | (frame_err_q & ~(write_status & ahb_hwdata[9]));
+  assign input_stall_d = evt_input_stall | (input_stall_q & ~(write_status & ahb_hwdata[10]));
 
   assign frame_count_d = frame_count_q + {15'd0, evt_frame_done};
 
@@ -116,6 +120,7 @@
       frame_height_q <= RESET_HEIGHT;
       size_err_q     <= 1'b0;
       frame_err_q    <= 1'b0;
+      input_stall_q  <= 1'b0;
       frame_count_q  <= '0;
       cfg_write      <= 1'b0;
     end else begin
@@ -124,6 +129,7 @@
       frame_height_q <= frame_height_d;
       size_err_q     <= size_err_d;
       frame_err_q    <= frame_err_d;
+      input_stall_q  <= input_stall_d;
       frame_count_q  <= frame_count_d;
       cfg_write      <= write_ctrl | write_width | write_height;
     end
@@ -153,6 +159,7 @@
         read_value[0] = busy;
         read_value[8] = size_err_d;
         read_value[9] = frame_err_d;
+        read_value[10] = input_stall_d;
       end
       WORD_FRAME_COUNT: begin
         read_value[15:0] = frame_count_d;
--- a/rtl/fbc_cdc.sv
+++ b/rtl/fbc_cdc.sv
@@ -15,6 +15,7 @@
   output logic        fab_evt_size_err,
   output logic        fab_evt_frame_err,
   output logic        fab_evt_frame_done,
+  output logic        fab_evt_input_stall,
   output logic        fab_busy,
   output logic        core_cfg_valid,
   output logic        core_cfg_enable,
@@ -23,6 +24,7 @@
   input  logic        core_evt_size_err,
   input  logic        core_evt_frame_err,
   input  logic        core_evt_frame_done,
+  input  logic        core_evt_input_stall,
   input  logic        core_busy
 );
 
@@ -73,6 +75,14 @@
   logic         frame_err_ack_q;
   logic         frame_done_ack_q;
 
+  // Input stall, core side (clk) and fabric side (hclk)
+  logic         input_stall_pending_q;
+  logic         input_stall_launch;
+  logic         input_stall_req_q;
+  logic         input_stall_ack_sync;
+  logic         input_stall_req_sync;
+  logic         input_stall_ack_q;
+
   // ==========================================================================
   // Configuration, fabric side (hclk)
   // ==========================================================================
@@ -199,6 +209,31 @@
 
   assign frame_done_waiting = (frame_done_pending_q != 8'd0) | core_evt_frame_done;
 
+  // The input stall crosses as the errors do: a fourth event with a pending
+  // flag that merges stalls while one crosses.
+  assign input_stall_launch = fabric_rst_n_core & (input_stall_pending_q | core_evt_input_stall)
+                            & ~input_stall_req_q & ~input_stall_ack_sync;
+
+  fbc_sync u_sync_input_stall_ack (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (input_stall_ack_q),
+    .q     (input_stall_ack_sync)
+  );
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      input_stall_req_q     <= 1'b0;
+      input_stall_pending_q <= 1'b0;
+    end else if (!fabric_rst_n_core) begin
+      input_stall_req_q     <= 1'b0;
+      input_stall_pending_q <= 1'b0;
+    end else begin
+      input_stall_req_q     <= input_stall_launch | (input_stall_req_q & ~input_stall_ack_sync);
+      input_stall_pending_q <= (input_stall_pending_q | core_evt_input_stall) & ~input_stall_launch;
+    end
+  end
+
   // Acknowledge synchronizers
   fbc_sync u_sync_size_err_ack (
     .clk   (clk),
@@ -325,9 +360,25 @@
     end
   end
 
+  fbc_sync u_sync_input_stall_req (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (input_stall_req_q),
+    .q     (input_stall_req_sync)
+  );
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      input_stall_ack_q <= 1'b0;
+    end else begin
+      input_stall_ack_q <= input_stall_req_sync;
+    end
+  end
+
   // One event per request edge
   assign fab_evt_size_err   = size_err_req_sync & ~size_err_ack_q;
   assign fab_evt_frame_err  = frame_err_req_sync & ~frame_err_ack_q;
   assign fab_evt_frame_done = frame_done_req_sync & ~frame_done_ack_q;
+  assign fab_evt_input_stall = input_stall_req_sync & ~input_stall_ack_q;
 
 endmodule
--- a/rtl/fbc_pixel_in.sv
+++ b/rtl/fbc_pixel_in.sv
@@ -33,6 +33,7 @@
 
   output logic                     evt_size_err,
   output logic                     evt_frame_err,
+  output logic                     evt_input_stall,
   output logic                     frame_active
 );
 
@@ -325,6 +326,25 @@
     end
   end
 
+  // ==========================================================================
+  // Input stall
+  // ==========================================================================
+
+  // After the core reset, ready_q is 0 until its first rise, and only then
+  // can it fall for back-pressure. A pair offered while back-pressure holds
+  // ready low raises one event in the next cycle (Specification, 4.4).
+  logic ready_seen_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ready_seen_q    <= 1'b0;
+      evt_input_stall <= 1'b0;
+    end else begin
+      ready_seen_q    <= ready_seen_q | ready_q;
+      evt_input_stall <= pix_valid && !ready_q && ready_seen_q;
+    end
+  end
+
   // ==========================================================================
   // Checks
   // ==========================================================================
--- a/rtl/thebe_fbc.sv
+++ b/rtl/thebe_fbc.sv
@@ -76,6 +76,7 @@
   logic                   fab_evt_size_err;
   logic                   fab_evt_frame_err;
   logic                   fab_evt_frame_done;
+  logic                   fab_evt_input_stall;
   logic                   fab_busy;
   logic                   core_cfg_valid;
   logic                   core_cfg_enable;
@@ -84,6 +85,7 @@
   logic                   core_evt_size_err;
   logic                   core_evt_frame_err;
   logic                   core_evt_frame_done;
+  logic                   core_evt_input_stall;
   logic                   core_busy;
 
   fbc_ahb_regs u_ahb_regs (
@@ -106,6 +108,7 @@
     .evt_size_err  (fab_evt_size_err),
     .evt_frame_err (fab_evt_frame_err),
     .evt_frame_done(fab_evt_frame_done),
+    .evt_input_stall(fab_evt_input_stall),
     .busy          (fab_busy)
   );
 
@@ -122,6 +125,7 @@
     .fab_evt_size_err   (fab_evt_size_err),
     .fab_evt_frame_err  (fab_evt_frame_err),
     .fab_evt_frame_done (fab_evt_frame_done),
+    .fab_evt_input_stall(fab_evt_input_stall),
     .fab_busy           (fab_busy),
     .core_cfg_valid     (core_cfg_valid),
     .core_cfg_enable    (core_cfg_enable),
@@ -130,6 +134,7 @@
     .core_evt_size_err  (core_evt_size_err),
     .core_evt_frame_err (core_evt_frame_err),
     .core_evt_frame_done(core_evt_frame_done),
+    .core_evt_input_stall(core_evt_input_stall),
     .core_busy          (core_busy)
   );
 
@@ -172,6 +177,7 @@
     .pair_done_last_in_frame(pair_done_last_in_frame),
     .evt_size_err           (core_evt_size_err),
     .evt_frame_err          (core_evt_frame_err),
+    .evt_input_stall        (core_evt_input_stall),
     .frame_active           (frame_active)
   );
 
