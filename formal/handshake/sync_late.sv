module cibch_sync_late (
  input  logic clk,
  input  logic data,
  output logic synced
);

  logic stage1;
  logic held;

  // the two copies of the check share this choice, so both resolve alike
  (* anyseq *) wire late;

  // a change may stay out of the first stage for one more edge, never two
  always_ff @(posedge clk) begin
    if ((data != stage1) & ~held & late) begin
      held <= 1'b1;
    end else begin
      stage1 <= data;
      held <= 1'b0;
    end
    synced <= stage1;
  end

endmodule

// the same model for a synchronizer that the joint reset sets to RESET_VALUE
module cibch_sync_async_late #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data,
  output logic synced
);

  logic stage1;
  logic held;

  (* anyseq *) wire late;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage1 <= RESET_VALUE;
      held <= 1'b0;
      synced <= RESET_VALUE;
    end else begin
      if ((data != stage1) & ~held & late) begin
        held <= 1'b1;
      end else begin
        stage1 <= data;
        held <= 1'b0;
      end
      synced <= stage1;
    end

endmodule
