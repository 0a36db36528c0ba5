// Interpolator. After each pass it reads the two phase sums of one lane per cycle and forms
// Sa * 2^16 + (Sb - Sa) * a, then rounds, shifts right by the table's output shift and saturates to
// 24 bits. The difference, the product and the final add each take a pipeline stage.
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

  // stage 2: product
  logic                 valid_2;
  logic [41:0]          product_2;
  logic [23:0]          first_2;
  logic                 zero_2;
  logic                 odd_2;
  logic                 last_2;

  // stage 3: blend, round and saturate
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
    if (drain_start) begin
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
    if (drain_start) begin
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
    if (valid_0) begin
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

  always_ff @(posedge clk) begin
    if (valid_1) begin
      product_2 <= 42'($signed(difference_1) * $signed({1'b0, fraction_1}));
      first_2 <= first_1;
      zero_2 <= zero_1;
      odd_2 <= odd_1;
      last_2 <= last_1;
    end
  end

  // Stage 3
  assign rounded = {{3{first_2[23]}}, first_2, ROUNDING} + {product_2[41], product_2};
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
      sample_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      sample <= zero_2 ? 24'd0 : limited;
      sample_odd <= odd_2;
      sample_last <= last_2;
    end
  end

endmodule
