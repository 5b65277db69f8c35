--- a/rtl/praia_rx_clock_ctrl.sv
+++ b/rtl/praia_rx_clock_ctrl.sv
@@ -87,7 +87,9 @@
     .data_out(raw_reset_sync_n)
   );
 
-  assign raw_rst_n = raw_reset_sync_n | test_mode;
+  // in test mode the tester's core reset reaches the raw side directly, as it
+  // reaches every core-domain flop
+  assign raw_rst_n = test_mode ? core_rst_n : raw_reset_sync_n;
 
   // raw clock synchronizers
   praia_sync #(.WIDTH(3)) u_raw_sync (
@@ -272,6 +274,6 @@
     .data_out(rx_reset_sync_n)
   );
 
-  assign rx_rst_n = rx_reset_sync_n | test_mode;
+  assign rx_rst_n = test_mode ? core_rst_n : rx_reset_sync_n;
 
 endmodule
