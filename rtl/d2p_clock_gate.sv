// Clock gate around the kit's integrated clock-gating cell
module d2p_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Open while in reset, so the gated registers see their synchronous reset
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
