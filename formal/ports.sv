// Port lists of the modules that the proofs read as Verilog or leave as boxes
module proof_clock #(
  parameter int RESET_CYCLES = 1
) (
  input  logic       clk,
  input  logic       reset,
  output logic [2:0] reset_edges
);
endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
