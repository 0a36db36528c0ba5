// Three-flop synchronizer for a level from another clock domain
module d2p_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The stages carry no reset, so nothing but the chain itself drives them.
  // Every user reloads its own reference from data_out while in reset.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], data_in};
  end

  assign data_out = stage[2];

endmodule
