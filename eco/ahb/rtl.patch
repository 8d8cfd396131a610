diff -ruN a/rtl/egr_ahb.sv b/rtl/egr_ahb.sv
--- a/rtl/egr_ahb.sv
+++ b/rtl/egr_ahb.sv
@@ -115,7 +115,9 @@
     ra_wdata <= hwdata;
   end
 
-  assign complete = state == WAIT && ack_sync;
+  // the core reset wins over an acknowledge seen on the same edge, because
+  // the reset undoes the access
+  assign complete = state == WAIT && ack_sync && !core_rst_sync;
   assign load_rdata = complete && !ra_write;
 
   // data phase
