# constraints.patch : release 1.2 change, STATUS bit 10 (input stall), applied by make to a copy under build/eco/src
--- a/constraints/thebe_fbc_func.sdc
+++ b/constraints/thebe_fbc_func.sdc
@@ -161,12 +161,14 @@
         u_cdc.u_sync_size_err_req.stage1_q*/D
         u_cdc.u_sync_frame_err_req.stage1_q*/D
         u_cdc.u_sync_frame_done_req.stage1_q*/D
+        u_cdc.u_sync_input_stall_req.stage1_q*/D
     }]
     set clk_sync_inputs [get_pins {
         u_cdc.u_sync_cfg_req.stage1_q*/D
         u_cdc.u_sync_size_err_ack.stage1_q*/D
         u_cdc.u_sync_frame_err_ack.stage1_q*/D
         u_cdc.u_sync_frame_done_ack.stage1_q*/D
+        u_cdc.u_sync_input_stall_ack.stage1_q*/D
         u_cdc.copy_enable_q*/D
         u_cdc.copy_width_q*/D
         u_cdc.copy_height_q*/D
--- a/constraints/thebe_fbc_shift.sdc
+++ b/constraints/thebe_fbc_shift.sdc
@@ -94,12 +94,14 @@
     u_cdc.u_sync_size_err_req.stage1_q*/D
     u_cdc.u_sync_frame_err_req.stage1_q*/D
     u_cdc.u_sync_frame_done_req.stage1_q*/D
+    u_cdc.u_sync_input_stall_req.stage1_q*/D
 }]
 set clk_sync_inputs [get_pins {
     u_cdc.u_sync_cfg_req.stage1_q*/D
     u_cdc.u_sync_size_err_ack.stage1_q*/D
     u_cdc.u_sync_frame_err_ack.stage1_q*/D
     u_cdc.u_sync_frame_done_ack.stage1_q*/D
+    u_cdc.u_sync_input_stall_ack.stage1_q*/D
     u_cdc.copy_enable_q*/D
     u_cdc.copy_width_q*/D
     u_cdc.copy_height_q*/D
