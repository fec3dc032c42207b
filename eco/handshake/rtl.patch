diff --git a/rtl/cibch_ahb_slave.sv b/rtl/cibch_ahb_slave.sv
index 49fbf7d..d69d69f 100644
--- a/rtl/cibch_ahb_slave.sv
+++ b/rtl/cibch_ahb_slave.sv
@@ -19,9 +19,11 @@ module cibch_ahb_slave import cibch_pkg::*; (
   output logic                     held_write,
   output logic [POSITION_BITS-1:0] held_position,
   output logic                     hold,
-  output logic                     core_flag_synced,
+  output logic                     fabric_flag,
+  output logic                     core_flag_return,
   input  logic                     acknowledge,
   input  logic                     core_flag,
+  input  logic                     fabric_flag_return,
   input  logic                     insert_pending,
   input  logic [31:0]              row_count_snapshot
 );
@@ -43,6 +45,8 @@ module cibch_ahb_slave import cibch_pkg::*; (
 
   state_t                   state;
   logic                     acknowledge_synced;
+  logic                     core_flag_synced;
+  logic                     fabric_flag_return_synced;
   logic                     pending_synced;
   logic [2:0]               word;
   logic                     transfer;
@@ -56,7 +60,6 @@ module cibch_ahb_slave import cibch_pkg::*; (
   logic                     position_too_large;
   logic                     raise_request;
   logic                     core_done;
-  logic [2:0]               settle;
   logic [POSITION_BITS-1:0] errinj_value;
   logic                     bank_write;
   logic                     bank_clk;
@@ -80,6 +83,12 @@ module cibch_ahb_slave import cibch_pkg::*; (
     .synced (pending_synced)
   );
 
+  cibch_sync u_fabric_flag_return_sync (
+    .clk    (hclk),
+    .data   (fabric_flag_return),
+    .synced (fabric_flag_return_synced)
+  );
+
   // address phase decode
   assign transfer = hsel & hready & htrans[1];
   assign word = haddr[4:2];
@@ -109,16 +118,27 @@ module cibch_ahb_slave import cibch_pkg::*; (
                        & ~request
                        & ~acknowledge_synced
                        & ~core_flag_synced
-                       & ~(core_write & position_too_large)
-                       & (settle == 3'd0);
+                       & ~fabric_flag
+                       & ~fabric_flag_return_synced
+                       & ~(core_write & position_too_large);
+
+  // fabric reset flag
+  // the flag holds requests back after a fabric reset until the core has returned it, which
+  // the core does only once a request that the reset cut short is gone on its side
+  always_ff @(posedge hclk)
+    if (!hresetn)
+      fabric_flag <= 1'b1;
+    else if (fabric_flag_return_synced & ~acknowledge_synced)
+      fabric_flag <= 1'b0;
 
-  // hold the first request after a fabric reset back until an acknowledge to a request
-  // that the reset cut short has come and gone
+  // core reset flag return
+  // Returned from a flop of its own, so that it rises only after the request has fallen. The
+  // fabric reset clears it because the core flag loop would otherwise stay unknown from power-up.
   always_ff @(posedge hclk)
     if (!hresetn)
-      settle <= 3'd4;
-    else if (settle != 3'd0)
-      settle <= settle - 3'd1;
+      core_flag_return <= 1'b0;
+    else
+      core_flag_return <= core_flag_synced & ~request;
 
   // transfer state
   always_ff @(posedge hclk)
diff --git a/rtl/cibch_core_control.sv b/rtl/cibch_core_control.sv
index 6cbaa7a..7edf174 100644
--- a/rtl/cibch_core_control.sv
+++ b/rtl/cibch_core_control.sv
@@ -6,10 +6,12 @@ module cibch_core_control import cibch_pkg::*; (
   input  logic                     held_write,
   input  logic [POSITION_BITS-1:0] held_position,
   input  logic                     flag_returned,
+  input  logic                     fabric_flag,
   input  logic                     hold_setting,
   input  logic                     row_loaded,
   output logic                     acknowledge,
   output logic                     core_flag,
+  output logic                     fabric_flag_return,
   output logic                     hold,
   output logic                     insert_pending,
   output logic [POSITION_BITS-1:0] insert_position,
@@ -18,6 +20,8 @@ module cibch_core_control import cibch_pkg::*; (
 
   logic        request_synced;
   logic        flag_returned_synced;
+  logic        fabric_flag_synced;
+  logic        core_reset_recorded;
   logic        take;
   logic [31:0] rows_sent;
   logic        position_clk;
@@ -36,6 +40,12 @@ module cibch_core_control import cibch_pkg::*; (
     .synced (flag_returned_synced)
   );
 
+  cibch_sync u_fabric_flag_sync (
+    .clk    (clk),
+    .data   (fabric_flag),
+    .synced (fabric_flag_synced)
+  );
+
   cibch_sync u_hold_sync (
     .clk    (clk),
     .data   (hold_setting),
@@ -43,21 +53,30 @@ module cibch_core_control import cibch_pkg::*; (
   );
 
   // core reset flag
-  // the flag stays set after a core reset until the fabric has returned it with its
-  // request low, so no request from before the reset is carried out after it
+  // The flag rises only while its return reads 0, so a return left high by an earlier flag
+  // cannot clear it, and only while the acknowledge is 0, so a request that the core has
+  // already taken ends with OKAY. A core reset that finds either high is recorded.
   always_ff @(posedge clk)
-    if (core_reset)
+    if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin
       core_flag <= 1'b1;
-    else if (flag_returned_synced & ~request_synced)
+      core_reset_recorded <= 1'b0;
+    end else if (core_reset & ~core_flag) begin
+      core_reset_recorded <= 1'b1;
+    end else if (~core_reset & ~core_reset_recorded & flag_returned_synced & ~request_synced) begin
       core_flag <= 1'b0;
+    end
+
+  // fabric reset flag return
+  always_ff @(posedge clk)
+    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge;
 
   // handshake
-  assign take = request_synced & ~acknowledge & ~core_flag;
+  assign take = request_synced & ~acknowledge & ~core_flag & ~core_reset_recorded;
 
+  // no core reset here, because an acknowledge that a reset cleared before the fabric saw it
+  // would let the fabric end an access with ERROR that the core has carried out
   always_ff @(posedge clk)
-    if (core_reset)
-      acknowledge <= 1'b0;
-    else if (~request_synced)
+    if (~request_synced)
       acknowledge <= 1'b0;
     else if (take)
       acknowledge <= 1'b1;
diff --git a/rtl/cibch_sync.sv b/rtl/cibch_sync.sv
index 0719c6e..82c3fd1 100644
--- a/rtl/cibch_sync.sv
+++ b/rtl/cibch_sync.sv
@@ -4,6 +4,14 @@ module cibch_sync (
   output logic synced
 );
 
+`ifdef CIBCH_LATE_SYNC
+  // testbench model of a first stage that resolves a change one cycle late at random
+  cibch_sync_late u_late (
+    .clk    (clk),
+    .data   (data),
+    .synced (synced)
+  );
+`else
   logic stage1;
 
   always_ff @(posedge clk)
@@ -11,5 +19,6 @@ module cibch_sync (
 
   always_ff @(posedge clk)
     synced <= stage1;
+`endif
 
 endmodule
diff --git a/rtl/cibch_tx.sv b/rtl/cibch_tx.sv
index f49d1a7..54e837d 100644
--- a/rtl/cibch_tx.sv
+++ b/rtl/cibch_tx.sv
@@ -52,9 +52,11 @@ module cibch_tx import cibch_pkg::*; #(
   logic                                         held_write;
   logic [POSITION_BITS-1:0]                     held_position;
   logic                                         hold_setting;
-  logic                                         core_flag_synced;
+  logic                                         fabric_flag;
+  logic                                         core_flag_return;
   logic                                         acknowledge;
   logic                                         core_flag;
+  logic                                         fabric_flag_return;
   logic                                         insert_pending;
   logic [POSITION_BITS-1:0]                     insert_position;
   logic [31:0]                                  row_count_snapshot;
@@ -155,11 +157,13 @@ module cibch_tx import cibch_pkg::*; #(
     .request            (request),
     .held_write         (held_write),
     .held_position      (held_position),
-    .flag_returned      (core_flag_synced),
+    .flag_returned      (core_flag_return),
+    .fabric_flag        (fabric_flag),
     .hold_setting       (hold_setting),
     .row_loaded         (stage_valid[PARITY_STAGES]),
     .acknowledge        (acknowledge),
     .core_flag          (core_flag),
+    .fabric_flag_return (fabric_flag_return),
     .hold               (hold),
     .insert_pending     (insert_pending),
     .insert_position    (insert_position),
@@ -184,9 +188,11 @@ module cibch_tx import cibch_pkg::*; #(
     .held_write         (held_write),
     .held_position      (held_position),
     .hold               (hold_setting),
-    .core_flag_synced   (core_flag_synced),
+    .fabric_flag        (fabric_flag),
+    .core_flag_return   (core_flag_return),
     .acknowledge        (acknowledge),
     .core_flag          (core_flag),
+    .fabric_flag_return (fabric_flag_return),
     .insert_pending     (insert_pending),
     .row_count_snapshot (row_count_snapshot)
   );
