// Interpolator whose stage 1 valid is set by reset, against the RTL, each with an egress behind it
module interpolator_first_valid (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         drain_start,
  input  logic [15:0]  drain_fraction,
  input  logic [7:0]   drain_zero,
  input  logic         drain_last,
  input  logic [383:0] lane_sums,
  input  logic         header_push,
  input  logic [63:0]  header_word,
  input  logic         m_axis_tready
);

  logic        sample_valid [2];
  logic [23:0] sample [2];
  logic        sample_odd [2];
  logic        sample_last [2];
  logic        fifo_pop [2];
  logic        instant_done [2];
  logic [63:0] m_axis_tdata [2];
  logic        m_axis_tvalid [2];
  logic        m_axis_tlast [2];

  proof_clock u_clock (
    .clk         (clk),
    .reset       (reset),
    .reset_edges ()
  );

  d2p_interpolator #(
    .LANES (8)
  ) u_interpolator (
    .clk            (clk),
    .reset          (reset),
    .drain_start    (drain_start),
    .drain_fraction (drain_fraction),
    .drain_zero     (drain_zero),
    .drain_last     (drain_last),
    .lane_sums      (lane_sums),
    .sample_valid   (sample_valid[0]),
    .sample         (sample[0]),
    .sample_odd     (sample_odd[0]),
    .sample_last    (sample_last[0])
  );

  d2p_interpolator_mutant #(
    .LANES (8)
  ) u_interpolator_mutant (
    .clk            (clk),
    .reset          (reset),
    .drain_start    (drain_start),
    .drain_fraction (drain_fraction),
    .drain_zero     (drain_zero),
    .drain_last     (drain_last),
    .lane_sums      (lane_sums),
    .sample_valid   (sample_valid[1]),
    .sample         (sample[1]),
    .sample_odd     (sample_odd[1]),
    .sample_last    (sample_last[1])
  );

  for (genvar i = 0; i < 2; i++) begin : g_egress
    d2p_egress u_egress (
      .clk           (clk),
      .reset         (reset),
      .reset_early   (reset_early),
      .scan_en       (1'b0),
      .header_push   (header_push),
      .header_word   (header_word),
      .sample_valid  (sample_valid[i]),
      .sample        (sample[i]),
      .sample_odd    (sample_odd[i]),
      .sample_last   (sample_last[i]),
      .fifo_pop      (fifo_pop[i]),
      .instant_done  (instant_done[i]),
      .m_axis_tdata  (m_axis_tdata[i]),
      .m_axis_tvalid (m_axis_tvalid[i]),
      .m_axis_tlast  (m_axis_tlast[i]),
      .m_axis_tready (m_axis_tready)
    );
  end

  // Egress outputs
  always_comb begin
    assert (fifo_pop[0] == fifo_pop[1]);
    assert (instant_done[0] == instant_done[1]);
    assert (m_axis_tdata[0] == m_axis_tdata[1]);
    assert (m_axis_tvalid[0] == m_axis_tvalid[1]);
    assert (m_axis_tlast[0] == m_axis_tlast[1]);
  end

  // Registers that agree in every cycle
  `define SAME(name) assert (u_interpolator.name == u_interpolator_mutant.name);
  always_comb begin
    `SAME(reading) `SAME(read_lane) `SAME(fraction) `SAME(zero) `SAME(last)
    `SAME(valid_0) `SAME(first_0) `SAME(second_0) `SAME(fraction_0) `SAME(zero_0) `SAME(odd_0) `SAME(last_0)
    `SAME(difference_1) `SAME(first_1) `SAME(fraction_1) `SAME(zero_1) `SAME(odd_1) `SAME(last_1)
    `SAME(first_2) `SAME(zero_2) `SAME(odd_2) `SAME(last_2)
    `SAME(product_3) `SAME(first_3) `SAME(zero_3) `SAME(odd_3) `SAME(last_3)
    `SAME(sample) `SAME(sample_odd) `SAME(sample_last)
  end
  `undef SAME

  `define SAME(name) assert (g_egress[0].u_egress.name == g_egress[1].u_egress.name);
  always_comb begin
    `SAME(even_sample) `SAME(instant_done) `SAME(write_pointer) `SAME(read_pointer) `SAME(fifo_count)
    `SAME(skid_word[0]) `SAME(skid_word[1]) `SAME(skid_count) `SAME(skid_head)
    `SAME(m_axis_tdata) `SAME(m_axis_tvalid) `SAME(m_axis_tlast) `SAME(abort_pending)
  end
  `undef SAME

  for (genvar k = 0; k < 16; k++) begin : g_word
    always_comb begin
      assert (g_egress[0].u_egress.g_entry[k].word == g_egress[1].u_egress.g_entry[k].word);
    end
  end

  // The mutant's valid after reset carries an empty sample down the pipeline, one stage per
  // cycle. Its data registers still hold their reset zeros, so it reaches the egress as an even
  // sample of 0, and the egress's even sample still holds the 0 of its own reset.
  logic even_zero;
  assign even_zero = (g_egress[0].u_egress.even_sample == 24'd0);

  always_comb begin
    if (u_interpolator.valid_1 != u_interpolator_mutant.valid_1) begin
      assert (u_interpolator_mutant.valid_1 && !u_interpolator.valid_0);
      assert (!u_interpolator.valid_1 && !u_interpolator.valid_2 && !u_interpolator.valid_3 && !u_interpolator.sample_valid);
      assert (u_interpolator.difference_1 == 25'd0 && u_interpolator.first_1 == 24'd0 && u_interpolator.fraction_1 == 16'd0);
      assert (!u_interpolator.zero_1 && !u_interpolator.odd_1 && !u_interpolator.last_1);
      assert (u_interpolator.first_2 == 24'd0 && !u_interpolator.zero_2 && !u_interpolator.odd_2 && !u_interpolator.last_2);
      assert (u_interpolator.product_3 == 42'd0 && u_interpolator.first_3 == 24'd0);
      assert (!u_interpolator.zero_3 && !u_interpolator.odd_3 && !u_interpolator.last_3);
      assert (u_interpolator.sample == 24'd0 && !u_interpolator.sample_odd && !u_interpolator.sample_last);
      assert (even_zero);
    end

    if (u_interpolator.valid_2 != u_interpolator_mutant.valid_2) begin
      assert (u_interpolator_mutant.valid_2 && !u_interpolator.valid_1);
      assert (!u_interpolator.valid_2 && !u_interpolator.valid_3 && !u_interpolator.sample_valid);
      assert (u_interpolator.first_2 == 24'd0 && !u_interpolator.zero_2 && !u_interpolator.odd_2 && !u_interpolator.last_2);
      assert (u_interpolator.product_3 == 42'd0 && u_interpolator.first_3 == 24'd0);
      assert (!u_interpolator.zero_3 && !u_interpolator.odd_3 && !u_interpolator.last_3);
      assert (u_interpolator.sample == 24'd0 && !u_interpolator.sample_odd && !u_interpolator.sample_last);
      assert (even_zero);
    end

    if (u_interpolator.valid_3 != u_interpolator_mutant.valid_3) begin
      assert (u_interpolator_mutant.valid_3 && !u_interpolator.valid_2);
      assert (!u_interpolator.valid_3 && !u_interpolator.sample_valid);
      assert (u_interpolator.product_3 == 42'd0 && u_interpolator.first_3 == 24'd0);
      assert (!u_interpolator.zero_3 && !u_interpolator.odd_3 && !u_interpolator.last_3);
      assert (u_interpolator.sample == 24'd0 && !u_interpolator.sample_odd && !u_interpolator.sample_last);
      assert (even_zero);
    end

    if (u_interpolator.sample_valid != u_interpolator_mutant.sample_valid) begin
      assert (u_interpolator_mutant.sample_valid && !u_interpolator.valid_3);
      assert (!u_interpolator.sample_valid);
      assert (u_interpolator.sample == 24'd0 && !u_interpolator.sample_odd && !u_interpolator.sample_last);
      assert (even_zero);
    end

    // the empty sample's carry-save product stays until the next real sample
    if (u_interpolator.sum_2 != u_interpolator_mutant.sum_2 || u_interpolator.carry_2 != u_interpolator_mutant.carry_2) begin
      assert (!u_interpolator.valid_2);
      assert (u_interpolator.sum_2 == 42'd0 && u_interpolator.carry_2 == 42'd0);
      assert (u_interpolator_mutant.sum_2 + u_interpolator_mutant.carry_2 == 42'd0);
    end
  end

endmodule
