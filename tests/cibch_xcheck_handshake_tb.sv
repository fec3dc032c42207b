`timescale 1ns/1ps

module cibch_xcheck_handshake_tb;

  localparam int DEFINED_CYCLES = 4;
  localparam int ACCESS_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam logic [11:0] ROWCOUNT = 12'h010;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] ERRINJ = 12'h00C;

  // shortest power-up reset (specification, section Core-bound handshake), both resets low together
  localparam int RESET_CLK_CYCLES = 7;
  localparam int RESET_HCLK_CYCLES = 3;

  // clock pair from plusargs
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_phase = 0.37;
  int reset_clk_cycles = RESET_CLK_CYCLES;
  int reset_hclk_cycles = RESET_HCLK_CYCLES;
  int core_release_clk_cycles = 0;
  string first_access = "rowcount";
  int payload_first_cycles = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic [705:0] pl_data;
  logic pl_valid;
  wire pl_ready;
  wire [767:0] row_data;
  wire row_valid;
  wire row_period_start;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [11:0] scan_out;

  cibch_tx dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .pl_data          (pl_data),
    .pl_valid         (pl_valid),
    .pl_ready         (pl_ready),
    .row_data         (row_data),
    .row_valid        (row_valid),
    .row_period_start (row_period_start),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .scan_en          (1'b0),
    .scan_in          (12'b0),
    .scan_out         (scan_out)
  );

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    void'($value$plusargs("reset_clk_cycles=%d", reset_clk_cycles));
    void'($value$plusargs("reset_hclk_cycles=%d", reset_hclk_cycles));
    void'($value$plusargs("core_release_clk_cycles=%d", core_release_clk_cycles));
    void'($value$plusargs("first_access=%s", first_access));
    void'($value$plusargs("payload_first_cycles=%d", payload_first_cycles));
  end

  initial begin
    #(0.001);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(0.001 + hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  int errors = 0;
  int rows = 0;
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  bit core_defined = 1'b0;
  bit fabric_defined = 1'b0;

  function automatic void report(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("%0.2f ns: %s", $realtime, text);
  endfunction

  // first time and count of each output seen unknown
  realtime unknown_from [string];
  int unknown_edges [string];

  function automatic void list_unknown();
    foreach (unknown_edges[name])
      $display("four-state check: %s unknown at %0d edges from %0.2f ns", name, unknown_edges[name],
               unknown_from[name]);
  endfunction

  function automatic void unknown(string name);
    if (!unknown_edges.exists(name)) begin
      unknown_from[name] = $realtime;
      unknown_edges[name] = 0;
    end
    unknown_edges[name]++;
    report($sformatf("%s unknown", name));
  endfunction

  // outputs are defined once each reset has been asserted for four cycles of its clock, and are
  // sampled at an edge with the values that the previous edge gave them
  always @(posedge clk) begin
    if (core_low_edges >= DEFINED_CYCLES)
      core_defined = 1'b1;
    if (rst_n === 1'b0)
      core_low_edges++;
    if (core_defined) begin
      if ($isunknown(pl_ready))
        unknown("pl_ready");
      if ($isunknown(row_valid))
        unknown("row_valid");
      if ($isunknown(row_period_start))
        unknown("row_period_start");
      if (row_valid === 1'b1) begin
        rows++;
        if ($isunknown(row_data))
          unknown("row_data of a valid row");
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_low_edges >= DEFINED_CYCLES)
      fabric_defined = 1'b1;
    if (hresetn === 1'b0)
      fabric_low_edges++;
    if (fabric_defined) begin
      if ($isunknown(hreadyout))
        unknown("hreadyout");
      if ($isunknown(hresp))
        unknown("hresp");
      if ($isunknown(hrdata))
        unknown("hrdata");
    end
  end

  // payload offered with random gaps
  bit traffic = 1'b0;

  always @(posedge clk) begin
    #(0.2);
    pl_valid = traffic && ($urandom_range(0, 9) != 0);
    for (int i = 0; i < 706; i += 32)
      pl_data[i +: 32] = $urandom;
  end

  // rows, then the next hclk edge, from which a transfer can start
  task automatic wait_rows(int count);
    int target;
    target = rows + count;
    wait (rows >= target);
    @(posedge hclk);
    #(0.3);
  endtask

  logic [31:0] read_data;
  logic read_response;
  int core_okay = 0;

  // Every output can stay known while the handshake never closes, so each run must also see a
  // core-bound access end with OKAY.
  function automatic void check_core_okay();
    if (core_okay == 0) begin
      errors++;
      $display("four-state check: no core-bound access ended with OKAY");
    end
  endfunction

  // one bus transfer, called just after an hclk edge, with its address phase in that cycle
  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] data, string name);
    int cycles;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    @(posedge hclk);
    #(0.3);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    for (cycles = 1; cycles < ACCESS_LIMIT && hreadyout !== 1'b1; cycles++) begin
      @(posedge hclk);
      #(0.3);
    end
    if (hreadyout !== 1'b1)
      report($sformatf("%s did not end in %0d hclk cycles", name, ACCESS_LIMIT));
    else if ($isunknown(hresp) || (!write && $isunknown(hrdata)))
      report($sformatf("%s ended with hresp %b and hrdata %h", name, hresp, hrdata));
    read_data = hrdata;
    read_response = hresp;
    if (hreadyout === 1'b1 && hresp === 1'b0 && address == (write ? ERRINJ : ROWCOUNT))
      core_okay++;
    $display("four-state check: %s ended after %0d hclk cycles with %s%s", name, cycles,
             hresp === 1'b0 ? "OKAY" : hresp === 1'b1 ? "ERROR" : "an unknown response",
             write ? "" : $sformatf(", hrdata %h", hrdata));
    @(posedge hclk);
    #(0.3);
  endtask

  // both resets from power-up
  // hresetn rises just after an hclk edge, as AMBA has it, and rst_n with it
  task automatic power_up();
    realtime shortest;
    shortest = reset_clk_cycles * clk_period + reset_hclk_cycles * hclk_period;
    #(shortest - $realtime);
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    if (core_release_clk_cycles == 0)
      rst_n = 1'b1;
    else
      fork
        begin
          repeat (core_release_clk_cycles) @(posedge clk);
          #(0.2 * clk_period);
          rst_n = 1'b1;
          $display("four-state check: rst_n released at %0.2f ns", $realtime);
        end
      join_none
    $display("four-state check: hresetn released at %0.2f ns, %0d clk and %0d hclk cycles asked for (%0.2f ns)",
             $realtime, reset_clk_cycles, reset_hclk_cycles, shortest);
  endtask

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    pl_valid = 1'b0;
    pl_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    #(0.01);
    $display("four-state check: clk %0.3f ns, hclk %0.3f ns", clk_period, hclk_period);

    // power-up, then a core-bound access in the first cycle after the fabric reset, or after some
    // cycles of payload
    power_up();
    if (payload_first_cycles > 0) begin
      traffic = 1'b1;
      repeat (payload_first_cycles) @(posedge clk);
      @(posedge hclk);
      #(0.3);
    end
    if (first_access == "errinj")
      bus_transfer(1'b1, ERRINJ, 32'd5, "first ERRINJ write after power-up");
    else if (first_access == "rowcount")
      bus_transfer(1'b0, ROWCOUNT, 32'd0, "first ROWCOUNT read after power-up");
    else
      report($sformatf("unknown first access %s", first_access));
    wait (rst_n === 1'b1);
    @(posedge hclk);
    #(0.3);
    bus_transfer(1'b0, ROWCOUNT, 32'd0, "ROWCOUNT read after power-up");
    bus_transfer(1'b0, STATUS, 32'd0, "STATUS read after power-up");

    // the first ROWCOUNT read that reaches the core, once STATUS no longer shows the core reset
    for (int poll = 0; poll < 100 && (read_response !== 1'b0 || read_data[0] !== 1'b0); poll++)
      bus_transfer(1'b0, STATUS, 32'd0, "STATUS read");
    bus_transfer(1'b0, ROWCOUNT, 32'd0, "first ROWCOUNT read after the core reset flag");

    // rows through every line, with the macros still unknown behind the zeroing
    traffic = 1'b1;
    wait_rows(300);
    bus_transfer(1'b1, ERRINJ, 32'd77, "ERRINJ write");
    bus_transfer(1'b0, ROWCOUNT, 32'd0, "ROWCOUNT read in traffic");
    bus_transfer(1'b0, STATUS, 32'd0, "STATUS read in traffic");
    wait_rows(300);

    // core reset alone in mid-traffic, then a ROWCOUNT read
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    @(posedge hclk);
    #(0.3);
    bus_transfer(1'b0, ROWCOUNT, 32'd0, "ROWCOUNT read after a core reset");
    wait_rows(300);

    // fabric reset alone in mid-traffic, then a ROWCOUNT read in the first cycle after it
    bus_transfer(1'b1, CTRL, 32'd0, "CTRL write");
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    bus_transfer(1'b0, ROWCOUNT, 32'd0, "ROWCOUNT read after a fabric reset");
    bus_transfer(1'b0, CTRL, 32'd0, "CTRL read after a fabric reset");
    wait_rows(100);
    bus_transfer(1'b0, ROWCOUNT, 32'd0, "last ROWCOUNT read");

    traffic = 1'b0;
    repeat (20) @(posedge clk);
    $display("four-state check: %0d rows, %0d unknown outputs", rows, errors);
    list_unknown();
    check_core_okay();
    if (rows < 1000)
      report($sformatf("only %0d rows sent", rows));
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(0.01);
    #(2000 * clk_period + 3000 * hclk_period);
    list_unknown();
    check_core_okay();
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
