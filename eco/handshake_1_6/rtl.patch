--- a/rtl/cibch_ahb_slave.sv
+++ b/rtl/cibch_ahb_slave.sv
@@ -47,6 +47,7 @@
   logic                     acknowledge_synced;
   logic                     core_flag_synced;
   logic                     fabric_flag_return_synced;
+  logic                     reset_absorbed;
   logic                     pending_synced;
   logic [2:0]               word;
   logic                     transfer;
@@ -122,23 +123,34 @@
                        & ~fabric_flag_return_synced
                        & ~(core_write & position_too_large);
 
+  // A fabric reset that finds the flag down and its return still up cuts no request, because
+  // none is raised until that return falls, so it leaves the flag and the core flag return as
+  // they are. A flag raised there would fall at once on the old return, before the core saw it.
+  assign reset_absorbed = ~hresetn & ~fabric_flag & fabric_flag_return_synced;
+
   // fabric reset flag
   // the flag holds requests back after a fabric reset until the core has returned it, which
   // the core does only once a request that the reset cut short is gone on its side
   always_ff @(posedge hclk)
-    if (!hresetn)
+    if (reset_absorbed)
+      fabric_flag <= 1'b0;
+    else if (!hresetn)
       fabric_flag <= 1'b1;
     else if (fabric_flag_return_synced & ~acknowledge_synced)
       fabric_flag <= 1'b0;
 
   // core reset flag return
-  // Returned from a flop of its own, so that it rises only after the request has fallen. The
-  // fabric reset clears it because the core flag loop would otherwise stay unknown from power-up.
+  // Returned from a flop of its own, so that it rises only after the request has fallen. A
+  // fabric reset clears it, and it stays low until the fabric flag has fallen, because until
+  // then the flag synchronizer can still show a core flag that fell before the reset. An
+  // absorbed reset lets it fall but not rise.
   always_ff @(posedge hclk)
-    if (!hresetn)
+    if (reset_absorbed)
+      core_flag_return <= core_flag_return & core_flag_synced;
+    else if (!hresetn)
       core_flag_return <= 1'b0;
     else
-      core_flag_return <= core_flag_synced & ~request;
+      core_flag_return <= core_flag_synced & ~request & ~fabric_flag;
 
   // transfer state
   always_ff @(posedge hclk)
