// Clock and resets of the proofs, on the solver's global clock
module proof_clock #(
  parameter RESET_CYCLES = 1
) (
  input        clk,
  input        reset,
  output [2:0] reset_edges
);

  reg       clock_last = 1'b1;
  reg       reset_last = 1'b0;
  reg [2:0] reset_run = 3'd0;
  reg [1:0] edges = 2'd0;

  // A flip-flop loads at a rising step the inputs of the step before
  wire rising = clk & ~clock_last;

  always @($global_clock) begin
    clock_last <= clk;
    reset_last <= reset;
    if (rising) begin
      if (!reset_last) begin
        reset_run <= 3'd0;
      end else if (reset_run != 3'd7) begin
        reset_run <= reset_run + 3'd1;
      end
      if (!edges[1]) begin
        edges <= edges + 2'd1;
      end
    end
  end

  // Rising edges that sampled the reset high, counted from the rising step on as the flip-flops see them
  assign reset_edges = !rising ? reset_run : !reset_last ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;

  // clock, first reset, shortest reset
  always @* begin
    assume (clk != clock_last);
    if (!clk && !edges[1]) begin
      assume (reset);
    end
    if (!clk && reset_run != 3'd0 && reset_run < RESET_CYCLES) begin
      assume (reset);
    end
  end

endmodule
