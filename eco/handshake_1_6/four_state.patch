--- a/rtl/cibch_ahb_slave.sv
+++ b3/rtl/cibch_ahb_slave.sv
@@ -1,6 +1,8 @@
 module cibch_ahb_slave import cibch_pkg::*; (
   input  logic                     hclk,
   input  logic                     hresetn,
+  input  logic                     core_reset,
+  output logic                     joint_reset,
   input  logic                     scan_en,
   input  logic                     hsel,
   input  logic [11:0]              haddr,
@@ -48,6 +50,7 @@
   logic                     core_flag_synced;
   logic                     fabric_flag_return_synced;
   logic                     reset_absorbed;
+  logic                     fabric_reset_seen;
   logic                     pending_synced;
   logic [2:0]               word;
   logic                     transfer;
@@ -65,15 +68,31 @@
   logic                     bank_write;
   logic                     bank_clk;
 
+  // joint reset of the handshake
+  // While the core reset is on and an hclk edge has seen hresetn low, every register of the two
+  // flag loops and of the request and acknowledge crossings is forced at once, in both domains,
+  // to the state that a long reset of both leaves: both flags raised and seen, the fabric flag
+  // returned, the core flag not yet returned, no request and no acknowledge. The force is
+  // asynchronous, so it defines these registers from power-up, where the synchronous rules,
+  // which read the loops' own state, cannot. Each register is forced to the value that its own
+  // domain's reset rules hold in that state, so the release at an edge of either clock changes
+  // no register's input. Scan shift holds it off.
+  always_ff @(posedge hclk)
+    fabric_reset_seen <= ~hresetn;
+
+  assign joint_reset = core_reset & fabric_reset_seen & ~scan_en;
+
   // crossings from the core
-  cibch_sync u_acknowledge_sync (
+  cibch_sync_async u_acknowledge_sync (
     .clk    (hclk),
+    .reset  (joint_reset),
     .data   (acknowledge),
     .synced (acknowledge_synced)
   );
 
-  cibch_sync u_flag_sync (
+  cibch_sync_async #(.RESET_VALUE(1'b1)) u_flag_sync (
     .clk    (hclk),
+    .reset  (joint_reset),
     .data   (core_flag),
     .synced (core_flag_synced)
   );
@@ -84,8 +103,9 @@
     .synced (pending_synced)
   );
 
-  cibch_sync u_fabric_flag_return_sync (
+  cibch_sync_async #(.RESET_VALUE(1'b1)) u_fabric_flag_return_sync (
     .clk    (hclk),
+    .reset  (joint_reset),
     .data   (fabric_flag_return),
     .synced (fabric_flag_return_synced)
   );
@@ -131,8 +151,10 @@
   // fabric reset flag
   // the flag holds requests back after a fabric reset until the core has returned it, which
   // the core does only once a request that the reset cut short is gone on its side
-  always_ff @(posedge hclk)
-    if (reset_absorbed)
+  always_ff @(posedge hclk or posedge joint_reset)
+    if (joint_reset)
+      fabric_flag <= 1'b1;
+    else if (reset_absorbed)
       fabric_flag <= 1'b0;
     else if (!hresetn)
       fabric_flag <= 1'b1;
@@ -144,8 +166,10 @@
   // fabric reset clears it, and it stays low until the fabric flag has fallen, because until
   // then the flag synchronizer can still show a core flag that fell before the reset. An
   // absorbed reset lets it fall but not rise.
-  always_ff @(posedge hclk)
-    if (reset_absorbed)
+  always_ff @(posedge hclk or posedge joint_reset)
+    if (joint_reset)
+      core_flag_return <= 1'b0;
+    else if (reset_absorbed)
       core_flag_return <= core_flag_return & core_flag_synced;
     else if (!hresetn)
       core_flag_return <= 1'b0;
--- a/rtl/cibch_core_control.sv
+++ b3/rtl/cibch_core_control.sv
@@ -2,6 +2,7 @@
   input  logic                     clk,
   input  logic                     scan_en,
   input  logic                     core_reset,
+  input  logic                     joint_reset,
   input  logic                     request,
   input  logic                     held_write,
   input  logic [POSITION_BITS-1:0] held_position,
@@ -27,21 +28,25 @@
   logic        position_clk;
   logic        snapshot_clk;
 
-  // crossings from the fabric, none of them reset by the core
-  cibch_sync u_request_sync (
+  // crossings from the fabric, none of them reset by the core reset; the handshake's joint reset
+  // sets those of the request and of the two flags
+  cibch_sync_async u_request_sync (
     .clk    (clk),
+    .reset  (joint_reset),
     .data   (request),
     .synced (request_synced)
   );
 
-  cibch_sync u_flag_sync (
+  cibch_sync_async u_flag_sync (
     .clk    (clk),
+    .reset  (joint_reset),
     .data   (flag_returned),
     .synced (flag_returned_synced)
   );
 
-  cibch_sync u_fabric_flag_sync (
+  cibch_sync_async #(.RESET_VALUE(1'b1)) u_fabric_flag_sync (
     .clk    (clk),
+    .reset  (joint_reset),
     .data   (fabric_flag),
     .synced (fabric_flag_synced)
   );
@@ -56,8 +61,11 @@
   // The flag rises only while its return reads 0, so a return left high by an earlier flag
   // cannot clear it, and only while the acknowledge is 0, so a request that the core has
   // already taken ends with OKAY. A core reset that finds either high is recorded.
-  always_ff @(posedge clk)
-    if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin
+  always_ff @(posedge clk or posedge joint_reset)
+    if (joint_reset) begin
+      core_flag <= 1'b1;
+      core_reset_recorded <= 1'b0;
+    end else if ((core_reset | core_reset_recorded) & ~flag_returned_synced & ~acknowledge) begin
       core_flag <= 1'b1;
       core_reset_recorded <= 1'b0;
     end else if (core_reset & ~core_flag) begin
@@ -67,16 +75,22 @@
     end
 
   // fabric reset flag return
-  always_ff @(posedge clk)
-    fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge;
+  always_ff @(posedge clk or posedge joint_reset)
+    if (joint_reset)
+      fabric_flag_return <= 1'b1;
+    else
+      fabric_flag_return <= fabric_flag_synced & ~request_synced & ~acknowledge;
 
   // handshake
   assign take = request_synced & ~acknowledge & ~core_flag & ~core_reset_recorded;
 
   // no core reset here, because an acknowledge that a reset cleared before the fabric saw it
-  // would let the fabric end an access with ERROR that the core has carried out
-  always_ff @(posedge clk)
-    if (~request_synced)
+  // would let the fabric end an access with ERROR that the core has carried out; the joint
+  // reset clears it, because the fabric reset has then cut the access short
+  always_ff @(posedge clk or posedge joint_reset)
+    if (joint_reset)
+      acknowledge <= 1'b0;
+    else if (~request_synced)
       acknowledge <= 1'b0;
     else if (take)
       acknowledge <= 1'b1;
--- a/rtl/cibch_sync.sv
+++ b3/rtl/cibch_sync.sv
@@ -22,3 +22,39 @@
 `endif
 
 endmodule
+
+// a two-flop synchronizer whose stages the handshake's joint reset sets to RESET_VALUE at once
+module cibch_sync_async #(
+  parameter logic RESET_VALUE = 1'b0
+) (
+  input  logic clk,
+  input  logic reset,
+  input  logic data,
+  output logic synced
+);
+
+`ifdef CIBCH_LATE_SYNC
+  // testbench model of a first stage that resolves a change one cycle late at random
+  cibch_sync_async_late #(.RESET_VALUE(RESET_VALUE)) u_late (
+    .clk    (clk),
+    .reset  (reset),
+    .data   (data),
+    .synced (synced)
+  );
+`else
+  logic stage1;
+
+  always_ff @(posedge clk or posedge reset)
+    if (reset)
+      stage1 <= RESET_VALUE;
+    else
+      stage1 <= data;
+
+  always_ff @(posedge clk or posedge reset)
+    if (reset)
+      synced <= RESET_VALUE;
+    else
+      synced <= stage1;
+`endif
+
+endmodule
--- a/rtl/cibch_tx.sv
+++ b3/rtl/cibch_tx.sv
@@ -32,6 +32,7 @@
   logic                                         reset_release;
   logic                                         reset_synced;
   logic                                         core_reset;
+  logic                                         joint_reset;
   logic                                         hold;
   logic [PAYLOAD_BITS-1:0]                      payload;
   logic [PARITY_STAGES:0]                       stage_valid;
@@ -154,6 +155,7 @@
     .clk                (clk),
     .scan_en            (scan_en),
     .core_reset         (core_reset),
+    .joint_reset        (joint_reset),
     .request            (request),
     .held_write         (held_write),
     .held_position      (held_position),
@@ -173,6 +175,8 @@
   cibch_ahb_slave u_ahb (
     .hclk               (hclk),
     .hresetn            (hresetn),
+    .core_reset         (core_reset),
+    .joint_reset        (joint_reset),
     .scan_en            (scan_en),
     .hsel               (hsel),
     .haddr              (haddr),
