// Interpolator. After each pass it reads the two phase sums of one lane per cycle and forms
// Sa * 2^16 + (Sb - Sa) * a, then rounds, shifts right by the table's output shift and saturates to
// 24 bits. The difference, the product in carry-save form, the product's carry-propagate add and the
// final add each take a pipeline stage.
module d2p_interpolator
  import d2p_filter_pkg::OUTPUT_SHIFT;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                drain_start,
  input  logic [15:0]         drain_fraction,
  input  logic [LANES-1:0]    drain_zero,
  input  logic                drain_last,
  input  logic [48*LANES-1:0] lane_sums,

  output logic                sample_valid,
  output logic [23:0]         sample,
  output logic                sample_odd,
  output logic                sample_last
);

  localparam int LANE_BITS = (LANES == 4) ? 2 : ((LANES == 8) ? 3 : 4);
  localparam int SHIFTED_BITS = 43 - OUTPUT_SHIFT;

  // The rounding constant sits below bit 16, so it fills the low half of Sa * 2^16
  localparam logic [15:0] ROUNDING = 16'd1 << (OUTPUT_SHIFT - 1);

  // 16 product rows and the sign correction take six levels of 3:2 compression to reach two
  localparam int LEVELS = 6;

  // Each row's sign bit is inverted, which leaves -(2^40 - 2^24) to add modulo 2^42
  localparam logic [41:0] SIGN_CORRECTION = (42'd3 << 40) | (42'd1 << 24);

  // Rows at the input of a compression level
  function automatic int rows_at(int level);
    int count;
    count = 17;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic                 reading;
  logic [LANE_BITS-1:0] read_lane;
  logic [15:0]          fraction;
  logic [LANES-1:0]     zero;
  logic                 last;
  logic [23:0]          sum_first [LANES];
  logic [23:0]          sum_second [LANES];

  // stage 0: lane read
  logic                 valid_0;
  logic [23:0]          first_0;
  logic [23:0]          second_0;
  logic [15:0]          fraction_0;
  logic                 zero_0;
  logic                 odd_0;
  logic                 last_0;

  // stage 1: difference
  logic                 valid_1;
  logic [24:0]          difference_1;
  logic [23:0]          first_1;
  logic [15:0]          fraction_1;
  logic                 zero_1;
  logic                 odd_1;
  logic                 last_1;

  // stage 2: product in carry-save form
  logic [41:0]          tree [LEVELS + 1][17];
  logic                 valid_2;
  logic [41:0]          sum_2;
  logic [41:0]          carry_2;
  logic [23:0]          first_2;
  logic                 zero_2;
  logic                 odd_2;
  logic                 last_2;

  // stage 3: product
  logic                 valid_3;
  logic [41:0]          product_3;
  logic [23:0]          first_3;
  logic                 zero_3;
  logic                 odd_3;
  logic                 last_3;

  // stage 4: blend, round and saturate
  logic [42:0]          rounded;
  logic [SHIFTED_BITS-1:0] shifted;
  logic                 over;
  logic                 under;
  logic [23:0]          limited;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum_first[l] = lane_sums[48 * l +: 24];
      sum_second[l] = lane_sums[48 * l + 24 +: 24];
    end
  end

  // Lane read sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_lane <= '0;
    end else if (drain_start) begin
      reading <= 1'b1;
      read_lane <= LANE_BITS'(1);
    end else if (reading) begin
      if (read_lane == LANE_BITS'(LANES - 1)) begin
        reading <= 1'b0;
      end
      read_lane <= read_lane + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fraction <= 16'd0;
      zero <= '0;
      last <= 1'b0;
    end else if (drain_start) begin
      fraction <= drain_fraction;
      zero <= drain_zero;
      last <= drain_last;
    end
  end

  // Lane 0 is read in the cycle of drain_start, the others while reading
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= drain_start | reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_0 <= 24'd0;
      second_0 <= 24'd0;
      fraction_0 <= 16'd0;
      zero_0 <= 1'b0;
      odd_0 <= 1'b0;
      last_0 <= 1'b0;
    end else if (drain_start) begin
      first_0 <= sum_first[0];
      second_0 <= sum_second[0];
      fraction_0 <= drain_fraction;
      zero_0 <= drain_zero[0];
      odd_0 <= 1'b0;
      last_0 <= 1'b0;
    end else if (reading) begin
      first_0 <= sum_first[read_lane];
      second_0 <= sum_second[read_lane];
      fraction_0 <= fraction;
      zero_0 <= zero[read_lane];
      odd_0 <= read_lane[0];
      last_0 <= last & (read_lane == LANE_BITS'(LANES - 1));
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_1 <= 25'd0;
      first_1 <= 24'd0;
      fraction_1 <= 16'd0;
      zero_1 <= 1'b0;
      odd_1 <= 1'b0;
      last_1 <= 1'b0;
    end else if (valid_0) begin
      difference_1 <= {second_0[23], second_0} - {first_0[23], first_0};
      first_1 <= first_0;
      fraction_1 <= fraction_0;
      zero_1 <= zero_0;
      odd_1 <= odd_0;
      last_1 <= last_0;
    end
  end

  // Stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  // The 25 x 16 multiply does not fit one cycle with its carry-propagate add, so stage 2 stops
  // at sum and carry. Row i is difference * a[i] * 2^i with its sign bit inverted.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < 17; row++) begin
        tree[level][row] = 42'd0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      tree[0][i] = 42'({~(fraction_1[i] & difference_1[24]), {24{fraction_1[i]}} & difference_1[23:0]}) << i;
    end
    tree[0][16] = SIGN_CORRECTION;

    // Groups of three rows become sum and carry, and the one or two rows left over pass through
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < 5; group++) begin
        if (group < rows_at(level) / 3) begin
          tree[level + 1][2 * group] = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
          tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                            | (tree[level][3 * group] & tree[level][3 * group + 2])
                                            | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
        end
      end
      for (int row = 0; row < 17; row++) begin
        if (row >= 3 * (rows_at(level) / 3) && row < rows_at(level)) begin
          tree[level + 1][row - rows_at(level) / 3] = tree[level][row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_2 <= 42'd0;
      carry_2 <= 42'd0;
      first_2 <= 24'd0;
      zero_2 <= 1'b0;
      odd_2 <= 1'b0;
      last_2 <= 1'b0;
    end else if (valid_1) begin
      sum_2 <= tree[LEVELS][0];
      carry_2 <= tree[LEVELS][1];
      first_2 <= first_1;
      zero_2 <= zero_1;
      odd_2 <= odd_1;
      last_2 <= last_1;
    end
  end

  // Stage 3
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_3 <= 42'd0;
      first_3 <= 24'd0;
      zero_3 <= 1'b0;
      odd_3 <= 1'b0;
      last_3 <= 1'b0;
    end else if (valid_2) begin
      product_3 <= sum_2 + carry_2;
      first_3 <= first_2;
      zero_3 <= zero_2;
      odd_3 <= odd_2;
      last_3 <= last_2;
    end
  end

  // Stage 4
  assign rounded = {{3{first_3[23]}}, first_3, ROUNDING} + {product_3[41], product_3};
  assign shifted = rounded[42:OUTPUT_SHIFT];
  assign over = ~shifted[SHIFTED_BITS-1] & (|shifted[SHIFTED_BITS-2:23]);
  assign under = shifted[SHIFTED_BITS-1] & ~(&shifted[SHIFTED_BITS-2:23]);

  always_comb begin
    if (over) begin
      limited = 24'h7fffff;
    end else if (under) begin
      limited = 24'h800000;
    end else begin
      limited = shifted[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample <= 24'd0;
      sample_odd <= 1'b0;
      sample_last <= 1'b0;
    end else if (valid_3) begin
      sample <= zero_3 ? 24'd0 : limited;
      sample_odd <= odd_3;
      sample_last <= last_3;
    end
  end

endmodule
