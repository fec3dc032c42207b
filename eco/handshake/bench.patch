diff --git a/tb/cibch_sync_late.sv b/tb/cibch_sync_late.sv
new file mode 100644
index 0000000..ec362cd
--- /dev/null
+++ b/tb/cibch_sync_late.sv
@@ -0,0 +1,45 @@
+module cibch_sync_late (
+  input  logic clk,
+  input  logic data,
+  output logic synced
+);
+
+  logic stage1;
+  logic held;
+  int unsigned late_percent;
+  longint unsigned random_state;
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state[63:32];
+  endfunction
+
+  // each instance draws from the run's seed and its own path
+  initial begin
+    int unsigned seed;
+    string path;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("late_percent=%d", late_percent))
+      late_percent = 50;
+    path = $sformatf("%m");
+    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 20);
+    for (int i = 0; i < path.len(); i++)
+      random_state = (random_state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
+    void'(random_word());
+  end
+
+  // a change seen by the first stage may stay out of it for one more edge, never two
+  always @(posedge clk) begin
+    if (data !== stage1 && held !== 1'b1 && random_word() % 100 < late_percent) begin
+      held <= 1'b1;
+    end else begin
+      stage1 <= data;
+      held <= 1'b0;
+    end
+    synced <= stage1;
+  end
+
+endmodule
diff --git a/tb/cibch_tx_tb.sv b/tb/cibch_tx_tb.sv
index 3c50fc0..89532f9 100644
--- a/tb/cibch_tx_tb.sv
+++ b/tb/cibch_tx_tb.sv
@@ -3,10 +3,8 @@
 module cibch_tx_tb;
   import cibch_tb_pkg::*;
 
-  localparam real HCLK_PERIOD = 2.5;
   localparam real HCLK_DRIVE = 0.3;
   localparam real HCLK_SAMPLE = 0.1;
-  localparam real WATCHDOG_NS = 200000.0;
   localparam int FAIL_LIMIT = 20;
   localparam int WARMUP_EDGES = 8;
   localparam int ROW_LATENCY = 4;
@@ -18,6 +16,13 @@ module cibch_tx_tb;
   localparam logic [1:0] SEQ = 2'b11;
   localparam logic [2:0] WORD = 3'b010;
 
+  // the late synchronizer model adds up to one edge to every crossing
+`ifdef CIBCH_LATE_SYNC
+  localparam int SYNC_LATE = 1;
+`else
+  localparam int SYNC_LATE = 0;
+`endif
+
   logic clk;
   logic rst_n;
   logic hclk;
@@ -72,15 +77,21 @@ module cibch_tx_tb;
   string test_name;
   int unsigned seed = 1;
   real clk_period = 1.0;
+  real hclk_period = 2.5;
   real hclk_phase = 1.0;
+  real watchdog_ns = 200000.0;
   bit clocks_running = 1'b0;
 
-  // failures
+  // failures, with the sweep trial that they fall in
   int fail_count = 0;
+  string trial_text = "";
 
   function automatic void fail(string text);
     fail_count++;
-    if (fail_count <= FAIL_LIMIT)
+    if (fail_count <= FAIL_LIMIT && trial_text != "")
+      $display("BENCH FAIL at %0.3f ns: %s (trial at clk %0.2f ns hclk %0.2f ns: %s)", $realtime, text, clk_period,
+               hclk_period, trial_text);
+    else if (fail_count <= FAIL_LIMIT)
       $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
     if (fail_count == FAIL_LIMIT) begin
       $display("BENCH FAIL %0d mismatches, run stopped", fail_count);
@@ -110,12 +121,37 @@ module cibch_tx_tb;
   endfunction
 
   // clocks
+  // The generators call the bench's own steps at the edges, because an always block on a clock edge
+  // missed an edge in Verilator now and then. A new period is taken at a falling clk edge, which
+  // becomes the origin of the edge numbers.
+  real clk_period_next = 1.0;
+  real clk_origin = 0.0;
+  real hclk_period_next = 2.5;
+  int clk_edges = 0;
+  real clk_edge_time = 0.0;
+  bit rst_at_edge = 1'b0;
+  real hclk_edge_time;
+  int hclk_edges = 0;
+  real fabric_low_edge = -1.0e6;
+
   initial begin
     clk = 1'b0;
     wait (clocks_running);
+    clk_period_next = clk_period;
+    clk_origin = $realtime;
     forever begin
+      if (clk_period_next != clk_period) begin
+        clk_period = clk_period_next;
+        clk_origin = $realtime;
+      end
+      #(clk_period / 2.0);
+      rst_at_edge = rst_n;
+      clk_edges = clk_edges + 1;
+      clk_edge_time = $realtime;
+      clk = 1'b1;
       #(clk_period / 2.0);
-      clk = ~clk;
+      clk = 1'b0;
+      clock_domain_step();
     end
   end
 
@@ -126,11 +162,19 @@ module cibch_tx_tb;
     hclk = 1'b0;
     wait (clocks_running);
     #(hclk_phase);
+    hclk_period_next = hclk_period;
     forever begin
+      hclk_period = hclk_period_next;
+      hclk_edge_time = $realtime;
+      hclk_edges = hclk_edges + 1;
+      if (hresetn !== 1'b1)
+        fabric_low_edge = $realtime;
       hclk = 1'b1;
-      #(HCLK_PERIOD / 2.0);
+      #(hclk_period / 2.0);
       hclk = 1'b0;
-      #(HCLK_PERIOD / 2.0);
+      #(hclk_period / 2.0 - HCLK_SAMPLE);
+      bus_sample_step();
+      #(HCLK_SAMPLE);
       if (hclk_stretch > 0.0) begin
         #(hclk_stretch);
         hclk_stretch = 0.0;
@@ -139,14 +183,15 @@ module cibch_tx_tb;
   end
 
   initial begin
-    #(WATCHDOG_NS);
+    #1.0;
+    #(watchdog_ns);
     $display("BENCH FAIL watchdog at %0.1f ns, test %s", $realtime, test_name);
     $finish;
   end
 
-  // clk edges fall at (m + 0.5) * clk_period
+  // clk edges rise at clk_origin + (m + 0.5) * clk_period
   function automatic int clk_edge_number(real t);
-    return int'($floor(t / clk_period - 0.5 + 1.0e-6));
+    return int'($floor((t - clk_origin) / clk_period - 0.5 + 1.0e-6));
   endfunction
 
   function automatic int clk_edges_between(real after_time, real until_time);
@@ -156,7 +201,7 @@ module cibch_tx_tb;
   // shift a time off the clk edges, because rst_n is asynchronous
   function automatic real clear_of_clk_edge(real t);
     real phase;
-    phase = t / clk_period - 0.5 - $floor(t / clk_period - 0.5);
+    phase = (t - clk_origin) / clk_period - 0.5 - $floor((t - clk_origin) / clk_period - 0.5);
     if (phase < 0.05 || phase > 0.95)
       return t + 0.1 * clk_period;
     return t;
@@ -182,14 +227,16 @@ module cibch_tx_tb;
   endtask
 
   // core side, evaluated at the falling clk edge
-  int clk_edges = 0;
-  real clk_edge_time = 0.0;
-  bit rst_at_edge = 1'b0;
   bit [3:1] sync_model = 3'b000;
   bit in_reset_model = 1'b1;
   bit checks_enabled = 1'b0;
   int core_resets_seen;
   real core_reset_edge_time;
+  real reset_edge_log [$];
+  real last_reset_edge = 0.0;
+  int reset_rows_log [$];
+  bit row_notes = 1'b1;
+  real refused_positions [int];
   real core_reset_exit_time;
   int rows_sent_before_reset;
 
@@ -225,8 +272,12 @@ module cibch_tx_tb;
   bit insert_allowed;
   int insert_position;
   bit insert_required;
+  bit insert_before_address;
+  int insert_address_mark;
+  int addresses_taken = 0;
   real insert_required_after;
   int inserts_seen;
+  real inserted_row_time;
 
   // latency and the shortest parity loop, as seen at the ports
   int latency_least;
@@ -235,15 +286,6 @@ module cibch_tx_tb;
   bit [8:1] loop_candidates;
   int loop_rows_checked;
 
-  always @(posedge clk) begin
-    rst_at_edge = rst_n;
-    clk_edges = clk_edges + 1;
-    clk_edge_time = $realtime;
-  end
-
-  always @(negedge clk)
-    clock_domain_step();
-
   // old groups from the reference rows or from the rows actually sent
   function automatic logic [HALF_BITS-1:0] old_groups_of(bit sent, int lane, int index);
     logic [HALF_BITS-1:0] old_groups;
@@ -339,12 +381,15 @@ module cibch_tx_tb;
         fail($sformatf("row %0d has unknown bits in row_data", index));
       end else begin
         difference = row_data ^ expected;
-        if (insert_allowed && difference == (ROW_BITS'(1) << insert_position)) begin
+        if (insert_allowed && difference == (ROW_BITS'(1) << insert_position)
+            && !(insert_before_address && addresses_taken == insert_address_mark)) begin
           corrected = expected;
           insert_allowed = 0;
           insert_required = 0;
           inserts_seen++;
-          $display("row %0d carries the inserted error at %s", index, describe_bit(insert_position));
+          inserted_row_time = clk_edge_time;
+          if (row_notes)
+            $display("row %0d carries the inserted error at %s", index, describe_bit(insert_position));
         end else begin
           int first;
           int count;
@@ -355,7 +400,11 @@ module cibch_tx_tb;
               first = b;
               count++;
             end
-          fail($sformatf("row %0d differs in %0d bits, first at %s", index, count, describe_bit(first)));
+          if (count == 1 && refused_positions.exists(first))
+            fail($sformatf("row %0d carries the inversion at %0d of an ERRINJ write that ended with ERROR at %0.2f ns",
+                           index, first, refused_positions[first]));
+          else
+            fail($sformatf("row %0d differs in %0d bits, first at %s", index, count, describe_bit(first)));
         end
       end
     end else if (insert_allowed && insert_required && clk_edge_time > insert_required_after) begin
@@ -413,14 +462,17 @@ module cibch_tx_tb;
 
     // accepted word or reset at this edge
     if (in_reset_model) begin
+      last_reset_edge = clk_edge_time;
       if (accepted && checks_enabled)
         fail("word accepted at an edge at which the core is in reset");
       if (!was_in_reset) begin
         core_resets_seen++;
         core_reset_edge_time = clk_edge_time;
         rows_sent_before_reset = rows_sent;
+        reset_edge_log.push_back(clk_edge_time);
+        reset_rows_log.push_back(rows_sent);
         total_dropped += expected_rows.size();
-        if (insert_allowed)
+        if (insert_allowed && row_notes)
           $display("pending error insertion at %0d dropped by the core reset", insert_position);
       end
       expected_rows.delete();
@@ -430,8 +482,10 @@ module cibch_tx_tb;
       observed_rows.delete();
       index_since_reset = 0;
       rows_sent = 0;
-      insert_allowed = 0;
-      insert_required = 0;
+      if (!(insert_before_address && addresses_taken == insert_address_mark)) begin
+        insert_allowed = 0;
+        insert_required = 0;
+      end
       row_data_defined = 0;
     end else begin
       if (was_in_reset) begin
@@ -445,7 +499,7 @@ module cibch_tx_tb;
 
     // pl_ready after this edge
     hold_edges = clk_edges_between(hold_change_time, clk_edge_time);
-    hold_known = (hold_edges <= 2 || hold_edges >= 4);
+    hold_known = (hold_edges <= 2 || hold_edges >= 4 + SYNC_LATE);
     hold_now = (hold_edges <= 2) ? hold_previous : hold_value;
     if (checks_enabled) begin
       if ($isunknown(pl_ready))
@@ -587,7 +641,6 @@ module cibch_tx_tb;
   logic [1:0] s_htrans;
   logic s_hwrite;
   logic s_hresetn;
-  real hclk_edge_time;
   bit other_slave_active;
   bit other_slave_ready;
   bit fabric_reset_before;
@@ -598,11 +651,7 @@ module cibch_tx_tb;
 
   assign hready = other_slave_active ? other_slave_ready : hreadyout;
 
-  always @(posedge hclk)
-    hclk_edge_time = $realtime;
-
-  always @(negedge hclk) begin
-    #(HCLK_PERIOD / 2.0 - HCLK_SAMPLE);
+  function automatic void bus_sample_step();
     s_hreadyout = hreadyout;
     s_hresp = hresp;
     s_hrdata = hrdata;
@@ -612,7 +661,7 @@ module cibch_tx_tb;
     s_hwrite = hwrite;
     s_hresetn = hresetn;
     bus_monitor_step();
-  end
+  endfunction
 
   function automatic void bus_monitor_step();
     if (!checks_enabled)
@@ -686,6 +735,10 @@ module cibch_tx_tb;
   int response_cycles [MAX_BATCH];
   real address_edge [MAX_BATCH];
   real end_edge [MAX_BATCH];
+  int address_count [MAX_BATCH];
+  real drop_before [MAX_BATCH];
+  real fabric_low_before [MAX_BATCH];
+  real request_drop = -1.0e6;
   int rows_at_address [MAX_BATCH];
   int rows_at_end [MAX_BATCH];
   int resets_at_address [MAX_BATCH];
@@ -781,7 +834,7 @@ module cibch_tx_tb;
         response_error[in_data] = request[in_data].other ? 1'b0 : s_hresp;
         response_data[in_data] = s_hrdata;
         end_edge[in_data] = hclk_edge_time;
-        response_cycles[in_data] = int'((end_edge[in_data] - address_edge[in_data]) / HCLK_PERIOD);
+        response_cycles[in_data] = hclk_edges - address_count[in_data];
         rows_at_end[in_data] = rows_sent;
         if (request[in_data].write && !request[in_data].other && request[in_data].addr == ADDR_CTRL
             && request[in_data].size == WORD && request[in_data].trans[1] && s_hresp === 1'b0)
@@ -789,12 +842,20 @@ module cibch_tx_tb;
         if (request[in_data].write && !request[in_data].other && request[in_data].addr == ADDR_ERRINJ
             && request[in_data].trans[1] && s_hresp === 1'b0)
           errinj_register = request[in_data].wdata;
+        if (is_core_bound(request[in_data]) && fabric_low_edge < address_edge[in_data])
+          judge_core_access(s_hresp, address_edge[in_data], end_edge[in_data], drop_before[in_data],
+                            fabric_low_before[in_data], request[in_data].write && request[in_data].wdata > 767,
+                            $sformatf("%s at %0.2f ns", access_name(request[in_data].write), address_edge[in_data]));
         in_data = -1;
       end else if (in_data >= 0 && waits_left > 0) begin
         waits_left--;
       end
       if (at_address && s_hready === 1'b1) begin
         address_edge[next] = hclk_edge_time;
+        address_count[next] = hclk_edges;
+        drop_before[next] = request_drop;
+        fabric_low_before[next] = fabric_low_edge;
+        addresses_taken++;
         in_data = next;
         waits_left = request[next].other_waits;
         at_address = 0;
@@ -816,6 +877,103 @@ module cibch_tx_tb;
     other_slave_active = 0;
   endtask
 
+  // figures of one clock pair
+  int pair_trials;
+  int pair_okay;
+  int pair_error;
+  int pair_longest;
+  int pair_longest_bound;
+  int pair_least_margin;
+  int pair_longest_wait;
+  int pair_longest_wait_bound;
+
+  function automatic void pair_start();
+    pair_trials = 0;
+    pair_okay = 0;
+    pair_error = 0;
+    pair_longest = 0;
+    pair_longest_bound = 0;
+    pair_least_margin = 1000;
+    pair_longest_wait = 0;
+    pair_longest_wait_bound = 0;
+  endfunction
+
+  // a wait after a reset, in hclk cycles from its reference edge
+  function automatic void pair_wait(real start, real found, real latest, string what);
+    int cycles;
+    int most;
+    cycles = int'($floor((found - start) / hclk_period + 1.0e-6));
+    most = int'($floor((latest - start) / hclk_period + 1.0e-6));
+    if (cycles > pair_longest_wait) begin
+      pair_longest_wait = cycles;
+      pair_longest_wait_bound = most;
+    end
+    if (found > latest + 0.001)
+      fail($sformatf("%s at clk %0.2f ns hclk %0.2f ns: %0d hclk cycles, at most %0d specified", what, clk_period,
+                     hclk_period, cycles, most));
+  endfunction
+
+  function automatic void pair_report(string sweep);
+    $display("%s sweep clk %0.2f ns hclk %0.2f ns: %0d trials, %0d OKAY, %0d ERROR, %s", sweep, clk_period,
+             hclk_period, pair_trials, pair_okay, pair_error,
+             $sformatf("longest access %0d of %0d hclk cycles, least margin %0d, %s %0d of %0d", pair_longest,
+                       pair_longest_bound, pair_least_margin, "longest wait after a reset", pair_longest_wait,
+                       pair_longest_wait_bound));
+  endfunction
+
+  // core-bound access lengths of the specification
+
+  function automatic bit is_core_bound(ahb_request_t r);
+    return !r.other && r.trans[1] && r.size == WORD
+           && ((r.write && r.addr == ADDR_ERRINJ) || (!r.write && r.addr == ADDR_ROWCOUNT));
+  endfunction
+
+  // the latest end: the request is raised after the waits that apply and the access ends 5 Thclk + 4 Tclk
+  // later, or a core reset that reaches the core at C ends it by C + 10 Thclk + 3 Tclk
+  function automatic real core_end_most(real address, real end_time, real drop, real fabric_low);
+    real raised;
+    real latest;
+    raised = address + hclk_period;
+    if (drop + 4.0 * hclk_period + 4.0 * clk_period > raised)
+      raised = drop + 4.0 * hclk_period + 4.0 * clk_period;
+    if (fabric_low + 8.0 * hclk_period + 9.0 * clk_period > raised)
+      raised = fabric_low + 8.0 * hclk_period + 9.0 * clk_period;
+    latest = raised + 5.0 * hclk_period + 4.0 * clk_period;
+    foreach (reset_edge_log[r])
+      if (reset_edge_log[r] < end_time && reset_edge_log[r] + 10.0 * hclk_period + 3.0 * clk_period > latest)
+        latest = reset_edge_log[r] + 10.0 * hclk_period + 3.0 * clk_period;
+    return latest;
+  endfunction
+
+  function automatic void judge_core_access(logic error, real address, real end_time, real drop, real fabric_low,
+                                            bit refused_data, string what);
+    real latest;
+    int cycles;
+    int most;
+    latest = core_end_most(address, end_time, drop, fabric_low);
+    cycles = int'($floor((end_time - address) / hclk_period + 1.0e-6));
+    most = int'($floor((latest - address) / hclk_period + 1.0e-6));
+    if (end_time > latest + 0.001)
+      fail($sformatf("%s: %0d hclk cycles at clk %0.2f ns hclk %0.2f ns, %0.2f ns after its latest end", what,
+                     cycles, clk_period, hclk_period, end_time - latest));
+    if (error === 1'b0 && end_time - address <= 4.0 * hclk_period + 2.0 * clk_period)
+      fail($sformatf("%s: OKAY after %0d hclk cycles, no more than 4 Thclk + 2 Tclk", what, cycles));
+    if (error === 1'b0)
+      pair_okay++;
+    else
+      pair_error++;
+    if (cycles > pair_longest) begin
+      pair_longest = cycles;
+      pair_longest_bound = most;
+    end
+    if (most - cycles < pair_least_margin)
+      pair_least_margin = most - cycles;
+    if (error === 1'b0)
+      request_drop = end_time - hclk_period;
+    else if (!refused_data && end_time - address > 2.0 * hclk_period + 0.001)
+      request_drop = end_time - 2.0 * hclk_period;
+  endfunction
+
   function automatic void note_hold_write(bit value, real edge_time);
     hold_previous = hold_value;
     hold_value = value;
@@ -897,7 +1055,6 @@ module cibch_tx_tb;
     arm_insertion(position);
     ahb_write(ADDR_ERRINJ, position, error);
     expect_response(0, 0, $sformatf("ERRINJ write %0d", position));
-    expect_cycles(0, 16, "ERRINJ write");
     if (error === 1'b0) begin
       require_insertion(end_edge[0]);
     end else begin
@@ -910,7 +1067,6 @@ module cibch_tx_tb;
     logic error;
     ahb_read(ADDR_ROWCOUNT, value, error);
     expect_response(0, 0, what);
-    expect_cycles(0, 16, what);
     if (error === 1'b0 && (value < rows_at_address[0] || value > rows_at_end[0]))
       fail($sformatf("%s: ROWCOUNT %0d outside %0d .. %0d", what, value, rows_at_address[0], rows_at_end[0]));
   endtask
@@ -930,7 +1086,7 @@ module cibch_tx_tb;
   task automatic fabric_reset(int cycles);
     ahb_align();
     hresetn = 1'b0;
-    note_hold_write(1'b0, hclk_edge_time + HCLK_PERIOD);
+    note_hold_write(1'b0, hclk_edge_time + hclk_period);
     errinj_register = 32'h0;
     repeat (cycles) @(posedge hclk);
     #(HCLK_DRIVE);
@@ -948,7 +1104,10 @@ module cibch_tx_tb;
     scan_en = 1'b0;
     scan_in = 12'b0;
     clocks_running = 1;
-    hclk_wait(6);
+
+    // both resets low together for 7 Tclk + 3 Thclk at least
+    hclk_wait(1);
+    hclk_wait(int'($ceil((7.0 * clk_period + 3.0 * hclk_period) / hclk_period)) + 1);
     if (release_fabric) begin
       #(HCLK_DRIVE);
       hresetn = 1'b1;
@@ -1126,7 +1285,7 @@ module cibch_tx_tb;
           repeat (n / 2) @(posedge hclk);
           #(HCLK_DRIVE);
           hresetn = 1'b0;
-          note_hold_write(1'b0, hclk_edge_time + HCLK_PERIOD);
+          note_hold_write(1'b0, hclk_edge_time + hclk_period);
           errinj_register = 32'h0;
           repeat (3) @(posedge hclk);
           #(HCLK_DRIVE);
@@ -1174,7 +1333,7 @@ module cibch_tx_tb;
       repeat (1 + (n / 2) % 3) @(posedge hclk);
       #(HCLK_DRIVE);
       hresetn = 1'b0;
-      note_hold_write(1'b0, hclk_edge_time + HCLK_PERIOD);
+      note_hold_write(1'b0, hclk_edge_time + hclk_period);
       errinj_register = 32'h0;
       @(posedge hclk);
       #(HCLK_DRIVE);
@@ -1185,7 +1344,6 @@ module cibch_tx_tb;
         request[0] = transfer(0, ADDR_ROWCOUNT);
         ahb_batch(1);
         expect_response(0, 0, "ROWCOUNT read in the first cycle after a fabric reset");
-        expect_cycles(0, 16, "ROWCOUNT read in the first cycle after a fabric reset");
         if (response_error[0] === 1'b0 && (response_data[0] < rows_at_address[0] || response_data[0] > rows_at_end[0]))
           fail($sformatf("ROWCOUNT %0d outside %0d .. %0d in the first access after a fabric reset",
                          response_data[0], rows_at_address[0], rows_at_end[0]));
@@ -1196,7 +1354,6 @@ module cibch_tx_tb;
         arm_insertion(new_position);
         ahb_batch(1);
         expect_response(0, 0, "ERRINJ write in the first cycle after a fabric reset");
-        expect_cycles(0, 16, "ERRINJ write in the first cycle after a fabric reset");
         if (response_error[0] === 1'b0)
           require_insertion(end_edge[0]);
         else
@@ -1224,8 +1381,8 @@ module cibch_tx_tb;
     real natural_edge;
     real clk_phase;
     @(negedge hclk);
-    natural_edge = $realtime + HCLK_PERIOD / 2.0;
-    clk_phase = natural_edge - (real'(clk_edge_number(natural_edge)) + 0.5) * clk_period;
+    natural_edge = $realtime + hclk_period / 2.0;
+    clk_phase = natural_edge - clk_origin - (real'(clk_edge_number(natural_edge)) + 0.5) * clk_period;
     hclk_stretch = offset - clk_phase;
     if (hclk_stretch < 0.0)
       hclk_stretch += clk_period;
@@ -1276,7 +1433,7 @@ module cibch_tx_tb;
           repeat (1 + delay) @(posedge hclk);
           #(HCLK_DRIVE);
           hresetn = 1'b0;
-          note_hold_write(1'b0, hclk_edge_time + HCLK_PERIOD);
+          note_hold_write(1'b0, hclk_edge_time + hclk_period);
           errinj_register = 32'h0;
           @(posedge hclk);
           #(HCLK_DRIVE);
@@ -1287,7 +1444,6 @@ module cibch_tx_tb;
             request[0] = transfer(0, ADDR_ROWCOUNT);
             ahb_batch(1);
             expect_response(0, 0, "ROWCOUNT read in the first cycle after a fabric reset");
-            expect_cycles(0, 16, "ROWCOUNT read in the first cycle after a fabric reset");
             if (response_error[0] === 1'b0
                 && (response_data[0] < rows_at_address[0] || response_data[0] > rows_at_end[0]))
               fail($sformatf("ROWCOUNT %0d outside %0d .. %0d after a fabric reset at phase step %0d",
@@ -1299,7 +1455,6 @@ module cibch_tx_tb;
             arm_insertion(new_position);
             ahb_batch(1);
             expect_response(0, 0, "ERRINJ write in the first cycle after a fabric reset");
-            expect_cycles(0, 16, "ERRINJ write in the first cycle after a fabric reset");
             if (response_error[0] === 1'b0)
               require_insertion(end_edge[0]);
             else
@@ -1459,7 +1614,6 @@ module cibch_tx_tb;
     request[0] = transfer(0, ADDR_ROWCOUNT);
     ahb_batch(1);
     expect_response(0, 0, "ROWCOUNT idle");
-    expect_cycles(0, 10, "ROWCOUNT idle");
     if (response_data[0] !== 32'd37)
       fail($sformatf("ROWCOUNT %0d, expected 37", response_data[0]));
 
@@ -1585,7 +1739,6 @@ module cibch_tx_tb;
       request[0] = transfer(0, ADDR_ROWCOUNT, 0, WORD, NONSEQ, random_range(0, 5));
       ahb_batch(1);
       expect_response(0, 0, "ROWCOUNT while counting");
-      expect_cycles(0, 10, "ROWCOUNT while counting");
       if (response_data[0] < rows_at_address[0] || response_data[0] > rows_at_end[0])
         fail($sformatf("ROWCOUNT %0d outside %0d .. %0d", response_data[0], rows_at_address[0], rows_at_end[0]));
     end
@@ -1595,7 +1748,6 @@ module cibch_tx_tb;
     ahb_batch(3);
     expect_response(0, 0, "first of two ROWCOUNT reads");
     expect_response(1, 0, "second of two ROWCOUNT reads");
-    expect_cycles(1, 16, "second of two ROWCOUNT reads");
     if (response_data[1] < response_data[0] || response_data[1] > rows_at_end[1])
       fail($sformatf("ROWCOUNT reads %0d then %0d", response_data[0], response_data[1]));
     wait_rows_out();
@@ -1630,7 +1782,7 @@ module cibch_tx_tb;
         begin
           real fall;
           wait (presenting == 0);
-          fall = presented_time - HCLK_DRIVE + HCLK_PERIOD + delays[n];
+          fall = presented_time - HCLK_DRIVE + hclk_period + delays[n];
           #(fall - $realtime);
           set_rst_n(1'b0);
           #(1000.0);
@@ -1639,8 +1791,6 @@ module cibch_tx_tb;
       join
       if (core_resets_seen != resets + 1)
         fail("core reset not seen");
-      if (end_edge[0] > core_reset_edge_time && end_edge[0] > core_reset_edge_time + 8 * HCLK_PERIOD + 0.001)
-        fail($sformatf("access ended %0.2f ns after the first core reset edge", end_edge[0] - core_reset_edge_time));
       if (response_error[0] !== 1'b0 && response_error[0] !== 1'b1)
         fail("core-bound access without a response");
       if (n % 2 == 1 && response_error[0] === 1'b0) begin
@@ -1665,8 +1815,8 @@ module cibch_tx_tb;
       start_traffic(300, 5);
       wait_accepted(50);
       ahb_align();
-      idle = 1 + int'($ceil(4.5 * clk_period / HCLK_PERIOD));
-      address_end = $realtime - HCLK_DRIVE + (idle + 1) * HCLK_PERIOD;
+      idle = 1 + int'($ceil(4.5 * clk_period / hclk_period));
+      address_end = $realtime - HCLK_DRIVE + (idle + 1) * hclk_period;
       if (n == 0) begin
         request[0] = transfer(1, ADDR_ERRINJ, random_range(0, 767));
         insert_allowed = 0;
@@ -1684,8 +1834,6 @@ module cibch_tx_tb;
         end
       join
       expect_response(0, 1, "core-bound access during a two-cycle core reset");
-      if (end_edge[0] > core_reset_edge_time + 8 * HCLK_PERIOD + 0.001)
-        fail($sformatf("access ended %0.2f ns after the first core reset edge", end_edge[0] - core_reset_edge_time));
       wait_status(32'h0, "CORE_RESET clearing after a short reset");
       wait_rows_out();
     end
@@ -1698,8 +1846,8 @@ module cibch_tx_tb;
       begin
         wait (in_reset_model);
         wait_status(32'h1, "CORE_RESET during the core reset");
-        check_error_transfer(1, ADDR_ERRINJ, 32'd9, WORD, "ERRINJ write during the core reset", 10);
-        check_error_transfer(0, ADDR_ROWCOUNT, 0, WORD, "ROWCOUNT read during the core reset", 10);
+        check_error_transfer(1, ADDR_ERRINJ, 32'd9, WORD, "ERRINJ write during the core reset", 2);
+        check_error_transfer(0, ADDR_ROWCOUNT, 0, WORD, "ROWCOUNT read during the core reset", 2);
         check_read(ADDR_ID, ID_VALUE, "ID during the core reset");
         check_read(ADDR_CTRL, 32'h0, "CTRL during the core reset");
         check_read(ADDR_ERRINJ, errinj_register, "ERRINJ during the core reset");
@@ -1794,6 +1942,536 @@ module cibch_tx_tb;
       fail("insertion sent after a core reset");
   endtask
 
+  // longest core-bound access without a wait, 6 Thclk + 4 Tclk, in whole hclk cycles
+  function automatic int plain_access_most();
+    return int'($floor((6.0 * hclk_period + 4.0 * clk_period) / hclk_period + 1.0e-6));
+  endfunction
+
+  function automatic string access_name(bit write);
+    if (write)
+      return "ERRINJ write";
+    return "ROWCOUNT read";
+  endfunction
+
+  // clock pairs of the sweeps, one "clk_ns hclk_ns" pair a line
+  real pair_clk [$];
+  real pair_hclk [$];
+
+  task automatic read_clock_pairs(string path);
+    int file;
+    string line;
+    string first;
+    real clk_ns;
+    real hclk_ns;
+
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("clock pair list %s cannot be read", path));
+      return;
+    end
+    while ($fgets(line, file) > 0) begin
+      if ($sscanf(line, "%s", first) < 1 || first.substr(0, 0) == "#")
+        continue;
+      if ($sscanf(line, "%f %f", clk_ns, hclk_ns) != 2 || clk_ns < 0.5 || hclk_ns < 0.5)
+        fail($sformatf("clock pair line not read: %s", line));
+      else begin
+        pair_clk.push_back(clk_ns);
+        pair_hclk.push_back(hclk_ns);
+      end
+    end
+    $fclose(file);
+    if (pair_clk.size() == 0)
+      fail($sformatf("no clock pair in %s", path));
+  endtask
+
+  // new periods, taken with the bus idle and no word in flight
+  task automatic set_clock_pair(real clk_ns, real hclk_ns);
+    send_budget = 0;
+    wait_rows_out();
+    drive_idle_bus();
+    clk_period_next = clk_ns;
+    hclk_period_next = hclk_ns;
+    while (clk_period != clk_ns)
+      @(posedge clk);
+    while (hclk_period != hclk_ns)
+      @(posedge hclk);
+    hold_change_time = $realtime - 100.0 * (clk_ns + hclk_ns);
+    clk_wait(4);
+    hclk_wait(4);
+  endtask
+
+  // insertion that stays armed through a core reset until the write's address phase is taken
+  function automatic void arm_before_address(int position);
+    arm_insertion(position);
+    insert_before_address = 1;
+    insert_address_mark = addresses_taken;
+  endfunction
+
+  function automatic void refuse_insertion(int position, int inserts_before, string what);
+    if (insert_allowed && insert_position == position)
+      insert_allowed = 0;
+    insert_required = 0;
+    insert_before_address = 0;
+    if (inserts_seen != inserts_before) begin
+      string resets;
+      resets = "";
+      foreach (reset_edge_log[r])
+        resets = $sformatf("%s %0.2f", resets, reset_edge_log[r]);
+      fail($sformatf("%s ended with ERROR and was carried out, on the row loaded at %0.2f ns (%s%s ns)", what,
+                     inserted_row_time, "first clk edges in reset:", resets));
+    end
+    refused_positions[position] = $realtime;
+  endfunction
+
+  // wait for the first row after a required insertion, or for a core reset that drops it
+  task automatic settle_insertion(string what);
+    int edges;
+    edges = 0;
+    while (insert_allowed && insert_required && edges < 400) begin
+      @(posedge clk);
+      edges++;
+    end
+    if (insert_allowed && insert_required)
+      fail($sformatf("%s: no row sent in 400 cycles after the OKAY", what));
+    insert_before_address = 0;
+  endtask
+
+  // pipelined STATUS reads until one returns the value in the masked bits, for about `most` cycles;
+  // other_edge is the address phase of the last read that did not
+  task automatic poll_status(logic [31:0] mask, logic [31:0] expected, int most, output real other_edge,
+                             output bit found);
+    int start;
+    found = 0;
+    start = hclk_edges;
+    other_edge = -1.0e6;
+    while (!found && hclk_edges - start <= most + 8) begin
+      for (int i = 0; i < 8; i++)
+        request[i] = transfer(0, ADDR_STATUS);
+      ahb_batch(8);
+      for (int i = 0; i < 8 && !found; i++)
+        if (response_error[i] === 1'b0 && (response_data[i] & mask) === expected)
+          found = 1;
+        else
+          other_edge = address_edge[i];
+    end
+  endtask
+
+  // STATUS and ERRINJ back to rest after a trial. A STATUS read from 8 Thclk + 3 Tclk after the last
+  // clk edge in reset on shows a core reset that waits for an earlier flag's return, and the next
+  // trial starts once the core has seen the return fall, 4 Tclk after it reads 0.
+  task automatic check_rest(string what);
+    real other_edge;
+    bit found;
+    real settled;
+    settled = last_reset_edge + 8.0 * hclk_period + 3.0 * clk_period;
+    if (settled > $realtime)
+      #(settled - $realtime);
+    poll_status(32'h3, 32'h0, 16, other_edge, found);
+    if (!found)
+      fail($sformatf("%s: STATUS %h, expected 0", what, response_data[7]));
+    request[0] = transfer(0, ADDR_ERRINJ);
+    request[1] = transfer(0, ADDR_STATUS);
+    ahb_batch(2);
+    if (response_error[0] !== 1'b0 || response_data[0] !== errinj_register)
+      fail($sformatf("%s: ERRINJ %h (%s), expected %h", what, response_data[0], response_name(response_error[0]),
+                     errinj_register));
+    if (response_error[1] !== 1'b0 || response_data[1] !== 32'h0)
+      fail($sformatf("%s: STATUS %h after reading 0", what, response_data[1]));
+    #(4.0 * clk_period + hclk_period);
+  endtask
+
+  // ROWCOUNT read that ended with OKAY, against the rows sent around it
+  function automatic void check_rowcount_window(int i, real present_time, string what);
+    int low;
+    int high;
+    low = rows_at_address[i];
+    high = rows_at_end[i];
+    foreach (reset_edge_log[r]) begin
+      if (reset_edge_log[r] > present_time && reset_edge_log[r] <= address_edge[i])
+        low = 0;
+      if (reset_edge_log[r] > address_edge[i] && reset_edge_log[r] <= end_edge[i]) begin
+        high = reset_rows_log[r];
+        break;
+      end
+    end
+    if (response_data[i] < low || response_data[i] > high)
+      fail($sformatf("%s: ROWCOUNT %0d outside %0d .. %0d", what, response_data[i], low, high));
+  endfunction
+
+  // fabric reset trial: an ERRINJ write or ROWCOUNT read with hresetn low at edges A + offset onward
+  // (A is its address phase), then a core-bound access of the other kind in the first cycles after
+  task automatic fabric_reset_trial(bit old_write, int offset, int low_cycles, int second_gap, int gap, real phase);
+    int old_position;
+    int new_position;
+    int address_old;
+    real address_old_time;
+    real drop_old;
+    real fabric_low_old;
+    int release_edge;
+    int inserts_before;
+    int rows_before;
+    int rows_at_old_address;
+    int rows_at_old_end;
+    int edges;
+    int last_low;
+    bit old_ended;
+    bit old_completed;
+    logic old_error;
+    int old_cycles;
+    logic [31:0] old_value;
+    string what;
+
+    old_position = random_range(0, 767);
+    new_position = random_range(0, 767);
+    insert_allowed = 0;
+    insert_required = 0;
+    insert_before_address = 0;
+    refused_positions.delete();
+    inserts_before = inserts_seen;
+    if (old_write)
+      arm_insertion(old_position);
+    what = $sformatf("fabric reset %0d cycles after the address phase of a %s", offset,
+                     access_name(old_write));
+    trial_text = what;
+
+    // the access to be cut short
+    place_hclk_edge(phase);
+    ahb_align();
+    hsel = 1'b1;
+    htrans = NONSEQ;
+    haddr = old_write ? ADDR_ERRINJ : ADDR_ROWCOUNT;
+    hwrite = old_write;
+    hsize = WORD;
+    rows_at_old_address = rows_sent;
+    @(posedge hclk);
+    #(HCLK_DRIVE);
+    address_old = hclk_edges;
+    address_old_time = hclk_edge_time;
+    drop_old = request_drop;
+    fabric_low_old = fabric_low_edge;
+    drive_idle_bus();
+    hwdata = old_position;
+
+    // hresetn low at edges A + offset .. A + last_low, with an optional second one-cycle pulse
+    old_ended = 0;
+    old_completed = 0;
+    old_error = 1'b0;
+    old_cycles = 0;
+    rows_at_old_end = 0;
+    last_low = offset + low_cycles - 1 + (second_gap > 0 ? second_gap + 1 : 0);
+    for (int e = 1; e <= last_low + 1; e++) begin
+      bit low;
+      low = (e >= offset && e < offset + low_cycles) || (second_gap > 0 && e == offset + low_cycles + second_gap);
+      if (low && hresetn) begin
+        note_hold_write(1'b0, hclk_edge_time + hclk_period);
+        errinj_register = 32'h0;
+      end
+      hresetn = !low;
+      @(posedge hclk);
+      #(HCLK_DRIVE);
+      if (!old_ended && s_hresetn === 1'b1 && s_hready === 1'b1) begin
+        old_ended = 1;
+        old_completed = 1;
+        old_error = s_hresp;
+        old_cycles = hclk_edges - address_old;
+        old_value = s_hrdata;
+        rows_at_old_end = rows_sent;
+        if (old_write && s_hresp === 1'b0)
+          errinj_register = old_position;
+      end
+      if (!old_ended && s_hresetn !== 1'b1)
+        old_ended = 1;
+    end
+    release_edge = hclk_edges;
+
+    // the old access, if it ended before the reset
+    if (old_completed) begin
+      judge_core_access(old_error, address_old_time, address_old_time + old_cycles * hclk_period, drop_old,
+                        fabric_low_old, 0, $sformatf("%s before the reset", access_name(old_write)));
+      if (old_error !== 1'b0)
+        fail($sformatf("%s: the access before it ended with %s", what, response_name(old_error)));
+      else if (old_write)
+        require_insertion(hclk_edge_time);
+      else if (old_value < rows_at_old_address || old_value > rows_at_old_end)
+        fail($sformatf("ROWCOUNT %0d before the reset, outside %0d .. %0d", old_value, rows_at_old_address,
+                       rows_at_old_end));
+    end
+
+    // the next access, its address phase gap cycles after the release
+    if (old_write) begin
+      request[0] = transfer(0, ADDR_ROWCOUNT, 0, WORD, NONSEQ, gap);
+      ahb_batch(1);
+    end else begin
+      request[0] = transfer(1, ADDR_ERRINJ, new_position, WORD, NONSEQ, gap);
+      arm_before_address(new_position);
+      ahb_batch(1);
+    end
+    pair_trials++;
+    pair_wait(fabric_low_edge, end_edge[0], core_end_most(address_edge[0], end_edge[0], drop_before[0],
+              fabric_low_edge), "first core-bound access after a fabric reset");
+    if (response_error[0] !== 1'b0)
+      fail($sformatf("%s: next access ended with %s", what, response_name(response_error[0])));
+    else if (old_write)
+      check_rowcount_window(0, presented_time, what);
+    else
+      require_insertion(end_edge[0]);
+
+    // an abandoned write is carried out before the next access ends or not at all
+    rows_before = rows_sent;
+    edges = 0;
+    while (edges < 400 && insert_allowed && (insert_required || (old_write && rows_sent < rows_before + 2))) begin
+      @(posedge clk);
+      edges++;
+    end
+    if (insert_allowed && insert_required)
+      fail($sformatf("%s: no row carries the inversion", what));
+    insert_allowed = 0;
+    insert_required = 0;
+    insert_before_address = 0;
+    if (old_write && old_completed && old_error === 1'b0 && inserts_seen != inserts_before + 1)
+      fail($sformatf("%s: the write that ended with OKAY was not carried out", what));
+    if (!old_write && inserts_seen != inserts_before + 1)
+      fail($sformatf("%s: the next write was carried out %0d times", what, inserts_seen - inserts_before));
+    check_rest(what);
+  endtask
+
+  // rst_n falls now (moved off a clk edge) and stays low across the given number of clk edges
+  task automatic core_reset_edges(int edges);
+    real fall;
+    fall = clear_of_clk_edge($realtime);
+    #(fall - $realtime);
+    rst_n = 1'b0;
+    repeat (edges) @(posedge clk);
+    #(0.5 * clk_period);
+    rst_n = 1'b1;
+  endtask
+
+  // core reset trial: rst_n falls delay ns after the address phase of an ERRINJ write or a ROWCOUNT read
+  task automatic core_reset_trial(bit write, real delay, int reset_edges, real phase);
+    int position;
+    int idle;
+    int inserts_before;
+    int resets_before;
+    real address_time;
+    real present;
+    real other_edge;
+    bit found;
+    logic error;
+    real address;
+    real clear_latest;
+    string what;
+
+    position = random_range(0, 767);
+    insert_allowed = 0;
+    insert_required = 0;
+    insert_before_address = 0;
+    refused_positions.delete();
+    reset_edge_log.delete();
+    reset_rows_log.delete();
+    inserts_before = inserts_seen;
+    resets_before = core_resets_seen;
+    what = $sformatf("%s with rst_n %0.2f ns after its address phase for %0d clk edges",
+                     access_name(write), delay, reset_edges);
+    trial_text = what;
+
+    place_hclk_edge(phase);
+    ahb_align();
+    idle = (delay < 0.0) ? int'($ceil(-delay / hclk_period)) + 1 : 0;
+    address_time = hclk_edge_time + real'(idle + 1) * hclk_period;
+    present = address_time - hclk_period;
+    if (write) begin
+      request[0] = transfer(1, ADDR_ERRINJ, position, WORD, NONSEQ, idle);
+      arm_before_address(position);
+    end else begin
+      request[0] = transfer(0, ADDR_ROWCOUNT, 0, WORD, NONSEQ, idle);
+    end
+    fork
+      ahb_batch(1);
+      begin
+        #(address_time + delay - $realtime);
+        core_reset_edges(reset_edges);
+      end
+    join
+    pair_trials++;
+
+    error = response_error[0];
+    address = address_edge[0];
+
+    // outcome
+    if (error === 1'b1) begin
+      if (reset_edge_log.size() == 0 || reset_edge_log[0] > end_edge[0])
+        fail($sformatf("%s: ERROR with no core reset before its end", what));
+      if (write)
+        refuse_insertion(position, inserts_before, what);
+    end else if (response_error[0] === 1'b0) begin
+      if (write)
+        require_insertion(end_edge[0]);
+      else
+        check_rowcount_window(0, present, what);
+    end else begin
+      fail($sformatf("%s: no response", what));
+    end
+
+    // the wait until CORE_RESET reads 0: the flag falls by the later of C + 5 Thclk + 4 Tclk and the
+    // first edge out of reset, and the fabric sees it within 4 Thclk
+    while (core_resets_seen == resets_before || in_reset_model)
+      @(posedge clk);
+    clear_latest = reset_edge_log[0] + 5.0 * hclk_period + 4.0 * clk_period;
+    if (core_reset_exit_time > clear_latest)
+      clear_latest = core_reset_exit_time;
+    clear_latest += 4.0 * hclk_period;
+    poll_status(32'h1, 32'h0, int'((clear_latest - $realtime) / hclk_period) + 4, other_edge, found);
+    if (!found)
+      fail($sformatf("%s: CORE_RESET still 1", what));
+    else
+      pair_wait(reset_edge_log[0], other_edge + hclk_period, clear_latest + hclk_period,
+                $sformatf("%s: CORE_RESET read 1 at %0.2f ns after its latest fall, then 0", what, other_edge));
+    settle_insertion(what);
+    if (write && error === 1'b0 && inserts_seen == inserts_before && !dropped_by_reset(address))
+      fail($sformatf("%s: OKAY but not carried out", what));
+    check_rest(what);
+  endtask
+
+  // a core reset after the address phase may drop an insertion that has not reached a row
+  function automatic bit dropped_by_reset(real address);
+    foreach (reset_edge_log[r])
+      if (reset_edge_log[r] > address)
+        return 1;
+    return 0;
+  endfunction
+
+  // two one-edge core resets: ERRINJ writes follow the first one until one ends with OKAY, and the
+  // second reset falls offset ns after the first, across the fall of the first flag's return
+  task automatic double_reset_trial(real offset, real phase);
+    real first_fall;
+    int resets_before;
+    int edges_before;
+    int attempts;
+    bit done;
+    string what;
+
+    insert_allowed = 0;
+    insert_required = 0;
+    insert_before_address = 0;
+    refused_positions.delete();
+    reset_edge_log.delete();
+    reset_rows_log.delete();
+    what = $sformatf("second one-edge core reset %0.2f ns after the first", offset);
+    trial_text = what;
+    resets_before = core_resets_seen;
+    edges_before = clk_edges;
+    place_hclk_edge(phase);
+    ahb_align();
+    first_fall = $realtime;
+    done = 0;
+    attempts = 0;
+    fork
+      begin
+        core_reset_edges(1);
+        #(first_fall + offset - $realtime);
+        core_reset_edges(1);
+      end
+      while (!done && attempts < 80) begin
+        int position;
+        int inserts_before;
+        position = random_range(0, 767);
+        inserts_before = inserts_seen;
+        request[0] = transfer(1, ADDR_ERRINJ, position);
+        arm_before_address(position);
+        ahb_batch(1);
+        attempts++;
+        pair_trials++;
+        if (response_error[0] === 1'b1) begin
+          refuse_insertion(position, inserts_before, $sformatf("%s: write %0d", what, attempts));
+        end else if (response_error[0] === 1'b0) begin
+          require_insertion(end_edge[0]);
+          done = 1;
+        end else begin
+          fail($sformatf("%s: write %0d without a response", what, attempts));
+          done = 1;
+        end
+      end
+    join
+    if (!done)
+      fail($sformatf("%s: no ERRINJ write ended with OKAY in %0d", what, attempts));
+    while (core_resets_seen < resets_before + 2 && clk_edges < edges_before + 100)
+      @(posedge clk);
+    wait_core_running();
+    settle_insertion(what);
+    check_rest(what);
+  endtask
+
+  task automatic test_handshake_sweep();
+    string reset_kind;
+
+    if (!$value$plusargs("reset=%s", reset_kind))
+      reset_kind = "core";
+    if (reset_kind != "core" && reset_kind != "fabric")
+      fail($sformatf("unknown reset %s", reset_kind));
+    read_clock_pairs("tests/cases/clock_pairs.txt");
+    row_notes = 0;
+    foreach (pair_clk[p]) begin
+      real span;
+      real step;
+      int steps;
+      int longest_gap;
+
+      // about one row an hclk cycle where clk is faster, so that rows never run short
+      set_clock_pair(pair_clk[p], pair_hclk[p]);
+      longest_gap = 2 * int'($ceil(hclk_period / clk_period));
+      if (longest_gap <= 2)
+        start_traffic(100000000, 40, 3);
+      else
+        start_traffic(100000000, 90, longest_gap);
+      clk_wait(12);
+      pair_start();
+
+      if (reset_kind == "fabric") begin
+        // every hclk edge of both accesses, at two clk phases for each kind
+        for (int offset = 1; offset <= plain_access_most() + 1; offset++)
+          for (int kind = 0; kind < 2; kind++)
+            for (int phase = 0; phase < 2; phase++) begin
+              int low_cycles;
+              int second_gap;
+              int gap;
+              low_cycles = (random_range(0, 3) == 0) ? random_range(2, 4) : 1;
+              second_gap = (random_range(0, 4) == 0) ? random_range(1, 4) : 0;
+              gap = (random_range(0, 2) == 0) ? random_range(1, 3) : 0;
+              fabric_reset_trial(kind == 0, offset, low_cycles, second_gap, gap,
+                                 clk_period * (real'(2 * phase + kind) + 0.05 * real'(random_range(1, 19))) / 4.0);
+            end
+      end else begin
+        // from before the address phase to past the end, in steps of the faster period
+        step = (clk_period < hclk_period) ? clk_period : hclk_period;
+        span = 3.0 * clk_period + 3.0 * hclk_period + real'(plain_access_most() + 1) * hclk_period;
+        steps = int'($ceil(span / step));
+        for (int n = 0; n < steps; n++)
+          for (int kind = 0; kind < 2; kind++) begin
+            int reset_edges;
+            case (random_range(0, 3))
+              0, 1: reset_edges = 1;
+              2: reset_edges = random_range(2, 4);
+              default: reset_edges = 2 + int'($ceil(real'(random_range(1, 3) * plain_access_most()) * hclk_period
+                                                       / clk_period));
+            endcase
+            core_reset_trial(kind == 0, step * (real'(n) + 0.1 * real'(random_range(0, 9))) - 3.0 * clk_period
+                             - 3.0 * hclk_period, reset_edges, random_range(0, 99) * clk_period / 100.0);
+          end
+
+        // second reset across the return of the first one's flag
+        span = 10.0 * clk_period + 10.0 * hclk_period;
+        steps = int'($ceil(span / step));
+        for (int n = 0; n < steps; n++)
+          double_reset_trial(2.0 * clk_period + step * (real'(n) + 0.1 * real'(random_range(0, 9))),
+                             random_range(0, 99) * clk_period / 100.0);
+      end
+      trial_text = "";
+      pair_report(reset_kind);
+    end
+    send_budget = 0;
+    wait_rows_out();
+  endtask
+
   task automatic test_period();
     start_traffic(300, 30, 6);
     wait_accepted(random_range(150, 280));
@@ -1838,6 +2516,8 @@ module cibch_tx_tb;
     insert_position = 0;
     insert_required = 0;
     insert_required_after = 0.0;
+    insert_before_address = 0;
+    insert_address_mark = 0;
     inserts_seen = 0;
     latency_least = 1000;
     latency_most = 0;
@@ -1861,10 +2541,15 @@ module cibch_tx_tb;
       seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 1.0;
+    if (!$value$plusargs("hclk_ns=%f", hclk_period))
+      hclk_period = 2.5;
+    if (test_name == "handshake_sweep")
+      watchdog_ns = 5000000.0;
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
     void'(random_word());
     hclk_phase = 0.2 + 0.01 * real'(random_range(0, 200));
-    $display("test %s seed %0d clk %0.3f ns hclk phase %0.2f ns", test_name, seed, clk_period, hclk_phase);
+    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns hclk phase %0.2f ns", test_name, seed, clk_period,
+             hclk_period, hclk_phase);
 
     reference_init();
     if (reference_faults != 0)
@@ -1888,6 +2573,7 @@ module cibch_tx_tb;
       "core_access_reset": test_core_access_reset();
       "errinj": test_errinj();
       "period": test_period();
+      "handshake_sweep": test_handshake_sweep();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
