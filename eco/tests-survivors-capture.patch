--- a/tests/survivors/praia_survivors_tb.sv
+++ b/tests/survivors/praia_survivors_tb.sv
@@ -494,8 +494,8 @@
     int nonzero;
     int guard;
 
-    // Test mode holds the raw and receive sides of the phys released, so they
-    // are cleared first by a run and a stop in functional mode.
+    // The raw and receive sides of the phys are cleared first by a run and a
+    // stop in functional mode.
     reset_functional();
     phy_rx_lock = 16'hFFFF;
     reg_write(REG_RUN, 32'h0000_FFFF);
@@ -527,6 +527,15 @@
     // is counted. The last reset is released with router ACK events on the
     // pins, which every phy must take from the first edge.
     for (int quad = 0; quad < 4; quad++) begin
+      // a core reset in test mode clears the receive sides too, so the queues
+      // of each later partition are filled again
+      if (quad > 0) begin
+        for (int phy = 4 * quad; phy < 4 * quad + 4; phy++)
+          repeat (EVENT_DEPTH + 9)
+            rx_words[phy].push_back(primitive_word(PRIM_RRDY));
+        tile_cycles(60);
+      end
+
       reg_write(REG_RUN, 32'hF << (4 * quad));
       stop_phys = 16'hF << (4 * quad);
       for (guard = 0; guard < 400 && scan_running; guard++)
