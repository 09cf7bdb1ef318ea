--- a/tests/scan/reset_x_tb.sv
+++ b/tests/scan/reset_x_tb.sv
@@ -99,7 +99,7 @@
   // delay lines and the reset-free synchronizers settle from clocked inputs.
   // Every other flop must be known as soon as its reset is asserted.
   string unreset [$] = '{"u_regs.g_staged[", "u_regs.reset_age[", "u_regs.u_sync_pix_reset.",
-                         "u_flow.snap_knee[", "u_flow.snap_recheck[", "u_flow.snap_fields[",
+                         "u_flow.snap_knee[", "u_flow.snap_recheck[", "u_flow.snap_fields[", "u_flow.snap_clip[",
                          "u_flow.reset_age[", "u_flow.clear_toggle_delayed", "u_flow.clear_toggle_previous",
                          "u_flow.u_sync_status_clear.", "u_flow.u_sync_fab_reset."};
 
