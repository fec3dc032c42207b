module handshake_check (
  input logic        clk,
  input logic        hclk,
  input logic        rst_n,
  input logic        hresetn,
  input logic        scan_en,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic [3:0]  stage_valid
);

  logic        gold_hreadyout;
  logic        gate_hreadyout;
  logic        gold_hresp;
  logic        gate_hresp;
  logic [31:0] gold_hrdata;
  logic [31:0] gate_hrdata;
  logic        gold_reset_release;
  logic        gate_reset_release;
  logic        gold_core_reset;
  logic        gate_core_reset;
  logic        gold_hold;
  logic        gate_hold;
  logic        gold_insert_pending;
  logic        gate_insert_pending;
  logic [9:0]  gold_insert_position;
  logic [9:0]  gate_insert_position;
  logic [2:0]  clk_edges = '0;
  logic [1:0]  hclk_edges = '0;
  logic [2:0]  clk_edges_after = '0;
  logic [1:0]  hclk_edges_after = '0;
  logic        powered_up;

  handshake_miter u_miter (
    .in_clk         (clk),
    .in_hclk        (hclk),
    .in_rst_n       (rst_n),
    .in_hresetn     (hresetn),
    .in_scan_en     (scan_en),
    .in_hsel        (hsel),
    .in_haddr       (haddr),
    .in_htrans      (htrans),
    .in_hwrite      (hwrite),
    .in_hsize       (hsize),
    .in_hwdata      (hwdata),
    .in_hready      (hready),
    .in_stage_valid (stage_valid),
    .gold_hreadyout         (gold_hreadyout),
    .gate_hreadyout         (gate_hreadyout),
    .gold_hresp             (gold_hresp),
    .gate_hresp             (gate_hresp),
    .gold_hrdata            (gold_hrdata),
    .gate_hrdata            (gate_hrdata),
    .gold_reset_release     (gold_reset_release),
    .gate_reset_release     (gate_reset_release),
    .gold_core_reset        (gold_core_reset),
    .gate_core_reset        (gate_core_reset),
    .gold_hold              (gold_hold),
    .gate_hold              (gate_hold),
    .gold_insert_pending    (gold_insert_pending),
    .gate_insert_pending    (gate_insert_pending),
    .gold_insert_position   (gold_insert_position),
    .gate_insert_position   (gate_insert_position)
  );

  // power-up reset
  // Both resets are held from power-up for at least 7 Tclk + 3 Thclk. Counted in edges, that
  // gives at least 7 clk edges after the third hclk edge and at least 3 hclk edges after the
  // seventh clk edge, and the resets are held until both counts are reached.
  always_ff @(posedge clk)
    if (clk_edges != 3'd7)
      clk_edges <= clk_edges + 3'd1;

  always_ff @(posedge hclk)
    if (hclk_edges != 2'd3)
      hclk_edges <= hclk_edges + 2'd1;

  always_ff @(posedge clk)
    if ((hclk_edges == 2'd3) & (clk_edges_after != 3'd7))
      clk_edges_after <= clk_edges_after + 3'd1;

  always_ff @(posedge hclk)
    if ((clk_edges == 3'd7) & (hclk_edges_after != 2'd3))
      hclk_edges_after <= hclk_edges_after + 2'd1;

`ifdef LONG_POWER_UP
  // A round is a clk edge with an hclk edge since the round before. The long power-up reset
  // holds both resets for 24 more rounds, which lets every flag loop settle.
  logic       hclk_toggle = 1'b0;
  logic       hclk_toggle_seen = 1'b0;
  logic [4:0] rounds = '0;

  always_ff @(posedge hclk)
    hclk_toggle <= ~hclk_toggle;

  always_ff @(posedge clk)
    if ((clk_edges_after == 3'd7) & (hclk_edges_after == 2'd3)) begin
      hclk_toggle_seen <= hclk_toggle;
      if ((hclk_toggle != hclk_toggle_seen) & (rounds != 5'd24))
        rounds <= rounds + 5'd1;
    end

  assign powered_up = (rounds == 5'd24);
`else
  assign powered_up = (clk_edges_after == 3'd7) & (hclk_edges_after == 2'd3);
`endif

  always_comb
    if (~powered_up)
      assume (~rst_n & ~hresetn);

  // functional mode
  // The RTL has no scan path, and scan_en only opens the clock gates, so shift mode is left out.
  always_comb
    assume (~scan_en);

  // outputs from the end of the power-up reset
  // The output stage reads the position only through insert_pending, so it is compared only
  // while an insertion is pending.
  always_comb
    if (powered_up) begin
      assert (gold_hreadyout == gate_hreadyout);
      assert (gold_hresp == gate_hresp);
      assert (gold_hrdata == gate_hrdata);
      assert (gold_reset_release == gate_reset_release);
      assert (gold_core_reset == gate_core_reset);
      assert (gold_hold == gate_hold);
      assert (gold_insert_pending == gate_insert_pending);
      assert (~gold_insert_pending | (gold_insert_position == gate_insert_position));
    end

endmodule
