// Three-flop synchronizer for a level from another clock domain
module d2p_sync (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= 3'd0;
    end else begin
      stage <= {stage[1:0], data_in};
    end
  end

  assign data_out = stage[2];

endmodule
