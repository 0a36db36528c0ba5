// Reset synchronizer, three stages, active-high outputs
module d2p_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_early,
  output logic reset
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~reset_n};
  end

  // Stage 2 clears the port handshake registers one cycle ahead of the rest
  assign reset_early = stage[1];
  assign reset = stage[2];

endmodule
