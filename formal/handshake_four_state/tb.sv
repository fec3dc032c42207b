`timescale 1ns/1ps

// Four-state start-up of the handshake part's generic-gate netlist: both resets low from time 0 for
// the shortest power-up reset, then core-bound accesses from the first hclk edge after release.
module tb;

  localparam int CYCLES = 600;

  real tc = 1.0;
  real th = 9.756;
  int crel = 0;
  int first_read = 0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'h00c;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b1;
  wire hreadyout;
  wire hresp;
  wire request;
  wire acknowledge;
  wire core_reset;

  handshake_part dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hwdata       (32'd5),
    .hready       (hreadyout),
    .row_loaded   (1'b0),
    .period_start (1'b0),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .request      (request),
    .acknowledge  (acknowledge),
    .core_reset   (core_reset)
  );

  flopcheck u_check ();

  initial begin
    void'($value$plusargs("tc=%f", tc));
    void'($value$plusargs("th=%f", th));
    void'($value$plusargs("crel=%d", crel));
    void'($value$plusargs("read=%d", first_read));
  end

  always #(tc / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(th / 2.0) hclk = ~hclk;
  end

  int clk_edges = 0;
  int hclk_edges = 0;
  int okays = 0;
  int errors = 0;
  int accesses = 0;
  int unknown_flops;
  real first_unknown = -1.0;
  reg released = 1'b0;
  reg in_data = 1'b0;

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  // 7 clk edges after the third hclk edge and 3 hclk edges after the seventh clk edge
  initial begin
    int clk_at_third_hclk;
    int hclk_at_seventh_clk;
    fork
      begin
        wait (hclk_edges >= 3);
        clk_at_third_hclk = clk_edges;
        wait (clk_edges >= clk_at_third_hclk + 7);
      end
      begin
        wait (clk_edges >= 7);
        hclk_at_seventh_clk = hclk_edges;
        wait (hclk_edges >= hclk_at_seventh_clk + 3);
      end
    join
    @(posedge hclk);
    #0.01 hresetn = 1'b1;
    released = 1'b1;
    repeat (crel) @(posedge clk);
    #0.01 rst_n = 1'b1;
  end

  // bus master: back-to-back core-bound accesses, ERRINJ writes and ROWCOUNT reads in turn
  always @(posedge hclk)
    if (released) begin
      if (in_data && hreadyout === 1'b1) begin
        if (hresp === 1'b0)
          okays++;
        else if (hresp === 1'b1)
          errors++;
      end
      if (hreadyout === 1'b1) begin
        in_data <= htrans[1];
        hsel <= 1'b1;
        htrans <= 2'b10;
        accesses++;
        hwrite <= accesses[0] ^ first_read[0];
        haddr <= (accesses[0] ^ first_read[0]) ? 12'h00c : 12'h010;
      end
    end

  always @(posedge hclk or posedge clk)
    if (released && first_unknown < 0.0 &&
        ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(request) || $isunknown(acknowledge))) begin
      first_unknown = $realtime;
      $display("unknown at %0.2f ns: hreadyout %b hresp %b request %b acknowledge %b", $realtime,
               hreadyout, hresp, request, acknowledge);
    end

  initial begin
    wait (released);
    repeat (CYCLES) @(posedge hclk);
    u_check.report(unknown_flops);
    $display("RESULT clk %0.3f ns hclk %0.3f ns rst_n +%0d clk read_first %0d: unknown_flops %0d first_unknown_output %0.2f okays %0d errors %0d %s",
             tc, th, crel, first_read, unknown_flops, first_unknown, okays, errors,
             (unknown_flops == 0 && first_unknown < 0.0 && okays > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
