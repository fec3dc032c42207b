module safety_check (
  input clk,
  input hclk,
  input rst_n,
  input hresetn,
  input start,
  input read,
  input row_loaded,
  input period_start
);

  wire hreadyout;
  wire hresp;
  wire request;
  wire acknowledge;
  wire core_reset;

  // bus master with core-bound accesses only
  // The address phase is held while hreadyout is 0, as AHB-Lite requires.
  reg        hsel = 1'b0;
  reg [11:0] haddr = 12'h00c;
  reg [1:0]  htrans = 2'b00;
  reg        hwrite = 1'b1;

  always @(posedge hclk)
    if (hreadyout) begin
      hsel <= 1'b1;
      htrans <= start ? 2'b10 : 2'b00;
      haddr <= read ? 12'h010 : 12'h00c;
      hwrite <= ~read;
    end

  handshake_part u_part (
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
    .row_loaded   (row_loaded),
    .period_start (period_start),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .request      (request),
    .acknowledge  (acknowledge),
    .core_reset   (core_reset)
  );

  // power-up reset
  // Both resets are held from power-up for at least 7 Tclk + 3 Thclk: 7 clk edges after the
  // third hclk edge and 3 hclk edges after the seventh clk edge.
  reg [2:0] clk_edges = 3'd0;
  reg [1:0] hclk_edges = 2'd0;
  reg [2:0] clk_edges_after = 3'd0;
  reg [1:0] hclk_edges_after = 2'd0;
  wire reset_length_met = (clk_edges_after == 3'd7) & (hclk_edges_after == 2'd3);
  wire powered_up;

`ifdef POWER_UP_ROUNDS
  // trial restriction: a longer power-up reset, in rounds of a clk edge with an hclk edge since
  // the round before
  reg       hclk_toggle = 1'b0;
  reg       hclk_toggle_seen = 1'b0;
  reg [5:0] power_up_rounds = 6'd0;

  always @(posedge hclk)
    hclk_toggle <= ~hclk_toggle;

  always @(posedge clk)
    if (reset_length_met) begin
      hclk_toggle_seen <= hclk_toggle;
      if ((hclk_toggle != hclk_toggle_seen) & (power_up_rounds != `POWER_UP_ROUNDS))
        power_up_rounds <= power_up_rounds + 6'd1;
    end

  assign powered_up = (power_up_rounds == `POWER_UP_ROUNDS);
`else
  assign powered_up = reset_length_met;
`endif

  always @(posedge clk)
    if (clk_edges != 3'd7)
      clk_edges <= clk_edges + 3'd1;

  always @(posedge hclk)
    if (hclk_edges != 2'd3)
      hclk_edges <= hclk_edges + 2'd1;

  always @(posedge clk)
    if ((hclk_edges == 2'd3) & (clk_edges_after != 3'd7))
      clk_edges_after <= clk_edges_after + 3'd1;

  always @(posedge hclk)
    if ((clk_edges == 3'd7) & (hclk_edges_after != 2'd3))
      hclk_edges_after <= hclk_edges_after + 2'd1;

  always @*
    if (~powered_up)
      assume (~rst_n & ~hresetn);

`ifdef MIN_FABRIC_RESET
  // trial restriction: a fabric reset held for at least this many edges of each clock
  reg [3:0] fabric_reset_clk_edges = 4'd0;
  reg [3:0] fabric_reset_hclk_edges = 4'd0;
  reg       in_fabric_reset = 1'b0;
  reg       clk_prev = 1'b0;
  reg       hclk_prev = 1'b0;

  always @($global_clock) begin
    clk_prev <= clk;
    hclk_prev <= hclk;
    if (~hresetn & ~in_fabric_reset) begin
      in_fabric_reset <= 1'b1;
      fabric_reset_clk_edges <= 4'd0;
      fabric_reset_hclk_edges <= 4'd0;
    end else if (in_fabric_reset) begin
      if (clk & ~clk_prev & (fabric_reset_clk_edges != 4'd15))
        fabric_reset_clk_edges <= fabric_reset_clk_edges + 4'd1;
      if (hclk & ~hclk_prev & (fabric_reset_hclk_edges != 4'd15))
        fabric_reset_hclk_edges <= fabric_reset_hclk_edges + 4'd1;
      if (hresetn)
        in_fabric_reset <= 1'b0;
    end
  end

  always @*
    if (powered_up & in_fabric_reset & ((fabric_reset_clk_edges < `MIN_FABRIC_RESET)
                                        | (fabric_reset_hclk_edges < `MIN_FABRIC_RESET)))
      assume (~hresetn);
`endif

`ifdef RESET_LIMIT
  // trial restriction: a bounded number of resets after power-up
  reg [3:0] fabric_resets = 4'd0;
  reg [3:0] core_resets = 4'd0;
  reg       hresetn_last = 1'b0;
  reg       rst_n_last = 1'b0;

  always @($global_clock) begin
    hresetn_last <= hresetn;
    rst_n_last <= rst_n;
    if (powered_up & hresetn_last & ~hresetn & (fabric_resets != 4'd15))
      fabric_resets <= fabric_resets + 4'd1;
    if (powered_up & rst_n_last & ~rst_n & (core_resets != 4'd15))
      core_resets <= core_resets + 4'd1;
  end

  always @*
    if (powered_up) begin
      assume (hresetn | hresetn_last | (fabric_resets < `RESET_LIMIT));
      assume (rst_n | rst_n_last | (core_resets < `RESET_LIMIT));
    end
`endif

  // data phase of a core-bound access, sampled at hclk edges
  // An access that a fabric reset cuts short has no end, and its request may still be taken.
  reg in_data = 1'b0;
  reg raised = 1'b0;
  reg ended_okay = 1'b0;
  reg ended_error = 1'b0;
  reg ended_raised = 1'b0;
  reg fabric_reset_edge = 1'b0;

  always @(posedge hclk) begin
    ended_okay <= 1'b0;
    ended_error <= 1'b0;
    ended_raised <= raised;
    fabric_reset_edge <= ~hresetn;
    if (~hresetn) begin
      in_data <= 1'b0;
      raised <= 1'b0;
    end else begin
      if (in_data & hreadyout) begin
        ended_okay <= ~hresp;
        ended_error <= hresp;
        in_data <= 1'b0;
        raised <= 1'b0;
      end
      if (hsel & hreadyout & htrans[1])
        in_data <= 1'b1;
      if (in_data & ~hreadyout & request)
        raised <= 1'b1;
    end
  end

  // first core reset edge, as the core's flops see it
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= core_reset;

  // events on the global step
  reg clk_last = 1'b0;
  reg hclk_last = 1'b0;
  reg acknowledge_last = 1'b0;
  reg request_last = 1'b0;
  reg reset_seen_last = 1'b0;

  always @($global_clock) begin
    clk_last <= clk;
    hclk_last <= hclk;
    acknowledge_last <= acknowledge;
    request_last <= request;
    reset_seen_last <= reset_seen;
  end

  wire clk_edge = clk & ~clk_last;
  wire hclk_edge = hclk & ~hclk_last;
  wire take = clk_edge & acknowledge & ~acknowledge_last;
  wire reset_begins = clk_edge & reset_seen & ~reset_seen_last;
  wire raise = hclk_edge & request & ~request_last;
  wire end_okay = hclk_edge & ended_okay;
  wire end_error = hclk_edge & ended_error & ended_raised;

  // requests and their effects
  // open: a request was raised and its access has not ended; takes: takes since the raise;
  // live: the last take's effect was not dropped by a core reset that began at or after it
  reg       open = 1'b0;
  reg [1:0] takes = 2'd0;
  reg       live = 1'b0;
  wire [1:0] takes_now = take ? ((takes == 2'd0) ? 2'd1 : 2'd2) : takes;
  wire       live_now = (live | take) & ~reset_begins;

  always @($global_clock)
    if (~powered_up) begin
      open <= 1'b0;
      takes <= 2'd0;
      live <= 1'b0;
    end else if (raise) begin
      open <= 1'b1;
      takes <= 2'd0;
      live <= 1'b0;
    end else begin
      takes <= takes_now;
      live <= live_now;
      if (end_okay | end_error)
        open <= 1'b0;
    end

  // an ERROR end, with no raise and no core reset since
  reg after_error = 1'b0;

  always @($global_clock)
    if (~powered_up | raise | reset_begins)
      after_error <= 1'b0;
    else if (end_error)
      after_error <= 1'b1;
    else if (end_okay)
      after_error <= 1'b0;

  // safety
  // A take at the first edge of a core reset has no effect, so it is allowed anywhere. Each
  // property can be checked alone (PROPERTY_name), so that a trace of that kind is returned.
  always @*
    if (powered_up) begin
`ifdef PROPERTY_taken_after_error
      taken_after_error: assert (~take | reset_begins | ~after_error);
`endif
`ifdef PROPERTY_taken_without_request
      taken_without_request: assert (~take | reset_begins | open);
`endif
`ifdef PROPERTY_okay_not_once
      okay_not_once: assert (~end_okay | (takes_now == 2'd1));
`endif
`ifdef PROPERTY_error_with_effect
      error_with_effect: assert (~end_error | ~live_now);
`endif
    end

  // every access ends while both clocks run and no reset is held
  // The count starts again at every end, because back to back accesses keep in_data at 1.
  wire      access_done = hclk_edge & (ended_okay | ended_error);
  // A round is a step by which both clocks have had an edge since the last round.
  reg       clk_since = 1'b0;
  reg       hclk_since = 1'b0;
  reg [5:0] rounds = 6'd0;
  wire      round = (clk_since | clk_edge) & (hclk_since | hclk_edge);

  always @($global_clock)
    if (~powered_up | ~in_data | ~rst_n | ~hresetn | access_done) begin
      clk_since <= 1'b0;
      hclk_since <= 1'b0;
      rounds <= 6'd0;
    end else if (round) begin
      clk_since <= 1'b0;
      hclk_since <= 1'b0;
      if (rounds != 6'd63)
        rounds <= rounds + 6'd1;
    end else begin
      clk_since <= clk_since | clk_edge;
      hclk_since <= hclk_since | hclk_edge;
    end

`ifdef PROPERTY_access_ends
  always @*
    if (powered_up)
      access_ends: assert (rounds < `ROUND_BOUND);
`endif

endmodule
