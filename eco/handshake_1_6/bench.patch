--- a/tb/cibch_tx_tb.sv
+++ b/tb/cibch_tx_tb.sv
@@ -3323,6 +3323,7 @@
   bit plan_late_on_clk [$];
   int plan_late_edge [$];
   bit plan_late_from [$];
+  bit plan_late_optional [int];
   bit plan_steered;
   bit plan_late_checked;
   int plan_rows_from;
@@ -3337,6 +3338,7 @@
     plan_late_on_clk.delete();
     plan_late_edge.delete();
     plan_late_from.delete();
+    plan_late_optional.delete();
     plan_steered = 1;
     plan_late_checked = 1;
     plan_rows = 1;
@@ -3422,6 +3424,12 @@
           else if (value != "none") begin
             // SYNCHRONIZER:fall:C25 holds the fall pending at C25, SYNCHRONIZER:fall:from:H86 the first
             // fall after H86
+            // An order that ends in :optional may find no change to hold, because a case can place it on a
+            // change that only a faulty handshake makes.
+            bit optional;
+            optional = fields.size() > 3 && fields[fields.size() - 1] == "optional";
+            if (optional)
+              void'(fields.pop_back());
             if (fields.size() < 3 || fields.size() > 4 || (fields[1] != "rise" && fields[1] != "fall")
                 || (fields.size() == 4 && fields[2] != "from")
                 || !parse_edge(fields[fields.size() - 1], on_clk, edge_number))
@@ -3432,6 +3440,8 @@
               plan_late_on_clk.push_back(on_clk);
               plan_late_edge.push_back(edge_number);
               plan_late_from.push_back(fields.size() == 4);
+              if (optional)
+                plan_late_optional[plan_late_from.size() - 1] = 1'b1;
             end
           end
         end
@@ -3578,7 +3588,7 @@
         EVENT_ORDER_CHECK: begin
           if (cibch_late_pkg::order_applied[plan_order_id[l]])
             orders_applied++;
-          else if (plan_late_checked)
+          else if (plan_late_checked && !plan_late_optional.exists(l))
             fail($sformatf("%s: no %s to hold", case_name, order_text(l)));
           cibch_late_pkg::order_applied[plan_order_id[l]] = 1'b1;
         end
@@ -3602,6 +3612,7 @@
     plan_late_on_clk.delete();
     plan_late_edge.delete();
     plan_late_from.delete();
+    plan_late_optional.delete();
     if (plan_notes)
       $display("%s: late model absent, order on %s not placed", case_name, dropped);
   endfunction
@@ -3627,7 +3638,7 @@
       if (plan_late_from[l] && plan_order_id[l] >= 0) begin
         if (cibch_late_pkg::order_applied[plan_order_id[l]])
           orders_applied++;
-        else if (plan_late_checked)
+        else if (plan_late_checked && !plan_late_optional.exists(l))
           fail($sformatf("%s: no %s to hold", case_name, order_text(l)));
       end
     cibch_late_pkg::steered = 0;
