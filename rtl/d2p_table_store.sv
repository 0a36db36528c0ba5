// Partial-sum tables. Group g of stored phase s lives in bank (g + 2 s) mod 4 at row {s, g[7:2]},
// so the four words of a step always fall in four different banks. The crossbar after the macros
// puts the bank outputs back in term order, with one select shared by every lane.
module d2p_table_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [9:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic [31:0]  read_address,
  input  logic [7:0]   read_select,

  output logic [511:0] term_words
);

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] write_word;
  logic [7:0]   select_address;
  logic [7:0]   select_read;
  logic [127:0] bank_data [4];
  logic [1:0]   write_bank;
  logic [7:0]   write_row;

  // Logical address {s, g} to bank and row
  assign write_bank = {write_address[1] ^ write_address[8], write_address[0]};
  assign write_row = {write_address[9:8], write_address[7:2]};

  // Macro input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end else if (read_valid) begin
      bank_enable <= 4'hf;
      bank_write <= 4'd0;
    end else if (write_valid) begin
      bank_enable <= 4'd1 << write_bank;
      bank_write <= 4'd1 << write_bank;
    end else begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset) begin
        bank_address[b] <= 8'd0;
      end else if (read_valid) begin
        bank_address[b] <= read_address[8 * b +: 8];
      end else if (write_valid && write_bank == b[1:0]) begin
        bank_address[b] <= write_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_word <= 128'd0;
    end else if (write_valid) begin
      write_word <= write_data;
    end
  end

  // Crossbar select, aligned with the macro output
  always_ff @(posedge clk) begin
    if (reset) begin
      select_address <= 8'd0;
      select_read <= 8'd0;
    end else begin
      select_address <= read_select;
      select_read <= select_address;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    d2p_sram_table u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_word),
      .read_data    (bank_data[b])
    );
  end

  // Word crossbar
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      term_words[128 * t +: 128] = bank_data[select_read[2 * t +: 2]];
    end
  end

endmodule
