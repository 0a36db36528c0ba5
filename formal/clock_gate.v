// Clock-gate cell for the proofs: the enable is latched while the clock is low, as in the cell
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  // A global-clock register stands in for the latch, which keeps the gated clock free of loops
  reg enable_latch = 1'b0;

  always @($global_clock) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
