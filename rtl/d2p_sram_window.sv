// Window SRAM wrapper with its read data register
module d2p_sram_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;
  logic         macro_clk;
  logic         reading;

  // The macro draws its clock power on every edge, enabled or not, so it
  // is clocked only in the cycles that it is enabled.
  d2p_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else begin
      reading <= chip_enable & ~write_enable;
    end
  end

  // The macro output is defined only in the cycle after a read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= 256'd0;
    end else if (reading) begin
      read_data <= macro_data;
    end
  end

endmodule
