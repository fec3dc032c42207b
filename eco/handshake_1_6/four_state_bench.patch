--- a/tb/cibch_sync_late.sv
+++ b3/tb/cibch_sync_late.sv
@@ -51,3 +51,67 @@
   end
 
 endmodule
+
+// the same model for a synchronizer that the handshake's joint reset sets to RESET_VALUE
+module cibch_sync_async_late #(
+  parameter logic RESET_VALUE = 1'b0
+) (
+  input  logic clk,
+  input  logic reset,
+  input  logic data,
+  output logic synced
+);
+  import cibch_late_pkg::*;
+
+  logic stage1;
+  logic held;
+  int unsigned late_percent;
+  longint unsigned random_state;
+  string path;
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state[63:32];
+  endfunction
+
+  function automatic bit hold_change();
+    if (steered)
+      return late_change(path, data);
+    return random_word() % 100 < late_percent;
+  endfunction
+
+  // each instance draws from the run's seed and its own path
+  initial begin
+    int unsigned seed;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("late_percent=%d", late_percent))
+      late_percent = 50;
+    path = $sformatf("%m");
+    late_register(path);
+    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 20);
+    for (int i = 0; i < path.len(); i++)
+      random_state = (random_state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
+    void'(random_word());
+  end
+
+  // a change seen by the first stage may stay out of it for one more edge, never two; the reset
+  // sets both stages at once
+  always @(posedge clk or posedge reset) begin
+    if (reset) begin
+      stage1 <= RESET_VALUE;
+      held <= 1'b0;
+      synced <= RESET_VALUE;
+    end else if (data !== stage1 && held !== 1'b1 && hold_change()) begin
+      held <= 1'b1;
+    end else begin
+      stage1 <= data;
+      held <= 1'b0;
+    end
+    if (!reset)
+      synced <= stage1;
+  end
+
+endmodule
