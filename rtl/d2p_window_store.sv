// Window store. Channel c lives in SRAM c mod 4, at row 8 (c / 4) + slot. The sequencer reads the
// same row of all four SRAMs at once and each registered output is broadcast to the lanes of its
// SRAM, tagged with the lane group and the buffer word to load. Reads have priority, and a payload
// block waits in the write staging register for a cycle without a read.
module d2p_window_store #(
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [6:0]            write_channel,
  input  logic [2:0]            write_slot,
  input  logic [255:0]          write_data,
  output logic                  write_ready,

  input  logic                  read_valid,
  input  logic [4:0]            read_row,
  input  logic [2:0]            read_slot,
  input  logic [GROUP_BITS-1:0] read_group,
  input  logic [1:0]            read_target,

  output logic [1023:0]         bus_words,
  output logic                  bus_valid,
  output logic [GROUP_BITS-1:0] bus_group,
  output logic [1:0]            bus_target
);

  localparam logic [1:0] STAGING_EMPTY = 2'd0;
  localparam logic [1:0] STAGING_FULL = 2'd1;
  localparam logic [1:0] STAGING_WRITING = 2'd2;

  logic [1:0]            staging_state;
  logic [1:0]            staging_bank;
  logic [7:0]            staging_address;
  logic [255:0]          staging_data;
  logic                  staging_clk;
  logic                  write_now;

  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [7:0]            bank_address [4];

  logic                  tag_valid [2];
  logic [GROUP_BITS-1:0] tag_group [2];
  logic [1:0]            tag_target [2];

  // Write staging
  assign write_ready = (staging_state == STAGING_EMPTY) | (staging_state == STAGING_WRITING);
  assign write_now = (staging_state == STAGING_FULL) & ~read_valid;

  d2p_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (write_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  // The gate opens only for a new block or in reset, so no enable is needed here. The macro
  // samples the data one cycle after write_now, so the word stays until then.
  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staging_bank <= 2'd0;
      staging_address <= 8'd0;
      staging_data <= 256'd0;
    end else begin
      staging_bank <= write_channel[1:0];
      staging_address <= {write_channel[6:2], write_slot};
      staging_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_state <= STAGING_EMPTY;
    end else if (write_valid) begin
      staging_state <= STAGING_FULL;
    end else if (write_now) begin
      staging_state <= STAGING_WRITING;
    end else if (staging_state == STAGING_WRITING) begin
      staging_state <= STAGING_EMPTY;
    end
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end else if (read_valid) begin
      bank_enable <= 4'hf;
      bank_write <= 4'd0;
    end else if (write_now) begin
      bank_enable <= 4'd1 << staging_bank;
      bank_write <= 4'd1 << staging_bank;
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
        bank_address[b] <= {read_row, read_slot};
      end else if (write_now && staging_bank == b[1:0]) begin
        bank_address[b] <= staging_address;
      end
    end
  end

  // Read tags follow the data to the output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      tag_valid[0] <= read_valid;
      tag_valid[1] <= tag_valid[0];
      bus_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_group[0] <= '0;
      tag_group[1] <= '0;
      bus_group <= '0;
      tag_target[0] <= 2'd0;
      tag_target[1] <= 2'd0;
      bus_target <= 2'd0;
    end else begin
      tag_group[0] <= read_group;
      tag_group[1] <= tag_group[0];
      bus_group <= tag_group[1];
      tag_target[0] <= read_target;
      tag_target[1] <= tag_target[0];
      bus_target <= tag_target[1];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    d2p_sram_window u_sram (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (staging_data),
      .read_data    (bus_words[256 * b +: 256])
    );
  end

endmodule
