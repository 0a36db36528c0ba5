// Lane whose stage A valid is set by reset, against the RTL, between one sequencer and one interpolator
module lane_first_valid (
  input  logic         clk,
  input  logic         reset,
  input  logic         update_done,
  input  logic [383:0] positions,
  input  logic [7:0]   anchored,
  input  logic [127:0] enable_masks,
  input  logic         fifo_pop,
  input  logic         load_valid,
  input  logic         load_group,
  input  logic [1:0]   load_target,
  input  logic [255:0] load_word,
  input  logic [511:0] term_words,
  input  logic [335:0] other_sums
);

  logic         pass_start;
  logic [4:0]   pass_byte;
  logic [2:0]   pass_bit;
  logic         pass_first_folded;
  logic [1:0]   pass_second_mode;
  logic         step;
  logic         drain_start;
  logic [15:0]  drain_fraction;
  logic [7:0]   drain_zero;
  logic         drain_last;

  logic [23:0]  sum_first [2];
  logic [23:0]  sum_second [2];

  logic         sample_valid;
  logic [23:0]  sample;
  logic         sample_odd;
  logic         sample_last;

  logic         passed;
  logic         pipeline_differs;
  logic         terms_differ;
  logic         pairs_differ;
  logic         sums_differ;

  proof_clock u_clock (
    .clk         (clk),
    .reset       (reset),
    .reset_edges ()
  );

  d2p_sequencer #(
    .LANES (8)
  ) u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .update_done       (update_done),
    .positions         (positions),
    .anchored          (anchored),
    .enable_masks      (enable_masks),
    .fifo_pop          (fifo_pop),
    .header_push       (),
    .read_valid        (),
    .read_row          (),
    .read_slot         (),
    .read_group        (),
    .read_target       (),
    .table_read        (),
    .table_address     (),
    .table_select      (),
    .lane_pass_start   (pass_start),
    .lane_byte         (pass_byte),
    .lane_bit          (pass_bit),
    .lane_first_folded (pass_first_folded),
    .lane_second_mode  (pass_second_mode),
    .lane_step         (step),
    .drain_start       (drain_start),
    .drain_fraction    (drain_fraction),
    .drain_zero        (drain_zero),
    .drain_last        (drain_last)
  );

  d2p_lane #(
    .LANE_INDEX (0),
    .GROUP_BITS (1)
  ) u_lane (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .load_valid        (load_valid),
    .load_group        (load_group),
    .load_target       (load_target),
    .load_word         (load_word),
    .pass_start        (pass_start),
    .pass_byte         (pass_byte),
    .pass_bit          (pass_bit),
    .pass_first_folded (pass_first_folded),
    .pass_second_mode  (pass_second_mode),
    .step              (step),
    .term_words        (term_words),
    .sum_first         (sum_first[0]),
    .sum_second        (sum_second[0])
  );

  d2p_lane_mutant #(
    .LANE_INDEX (0),
    .GROUP_BITS (1)
  ) u_lane_mutant (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .load_valid        (load_valid),
    .load_group        (load_group),
    .load_target       (load_target),
    .load_word         (load_word),
    .pass_start        (pass_start),
    .pass_byte         (pass_byte),
    .pass_bit          (pass_bit),
    .pass_first_folded (pass_first_folded),
    .pass_second_mode  (pass_second_mode),
    .step              (step),
    .term_words        (term_words),
    .sum_first         (sum_first[1]),
    .sum_second        (sum_second[1])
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
    .lane_sums      ({other_sums, sum_second[0], sum_first[0]}),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_odd     (sample_odd),
    .sample_last    (sample_last)
  );

  // The interpolator takes lane 0's sums in the cycle of drain_start and, while reading, when its
  // lane count is 0. The mutant's sums agree in every such cycle, so it would send the same samples.
  always_comb begin
    if (drain_start || (u_interpolator.reading && u_interpolator.read_lane == 3'd0)) begin
      assert (sum_first[0] == sum_first[1]);
      assert (sum_second[0] == sum_second[1]);
    end
  end

  // The mutant's empty step after reset adds into the accumulators. The first step of the next
  // pass loads them afresh, and the interpolator reads lane 0 only at the drain after a pass.
  // passed: a first step has reached the accumulators since the reset
  always_ff @(posedge clk) begin
    if (reset) begin
      passed <= 1'b0;
    end else if (u_lane.valid_s1 && u_lane.first_s1) begin
      passed <= 1'b1;
    end
  end

  assign pipeline_differs = u_lane.valid_a != u_lane_mutant.valid_a
                            || u_lane.valid_r != u_lane_mutant.valid_r
                            || u_lane.valid_s1 != u_lane_mutant.valid_s1;
  assign terms_differ = u_lane.entry_r[0] != u_lane_mutant.entry_r[0] || u_lane.entry_r[1] != u_lane_mutant.entry_r[1]
                        || u_lane.entry_r[2] != u_lane_mutant.entry_r[2] || u_lane.entry_r[3] != u_lane_mutant.entry_r[3]
                        || u_lane.negate_r[0] != u_lane_mutant.negate_r[0] || u_lane.negate_r[1] != u_lane_mutant.negate_r[1]
                        || u_lane.negate_r[2] != u_lane_mutant.negate_r[2] || u_lane.negate_r[3] != u_lane_mutant.negate_r[3];
  assign pairs_differ = u_lane.pair_first != u_lane_mutant.pair_first || u_lane.pair_second != u_lane_mutant.pair_second;
  assign sums_differ = sum_first[0] != sum_first[1] || sum_second[0] != sum_second[1];

  // first steps of a pass in the sequencer and in the lane
  always_comb begin
    if (u_sequencer.stepping && u_sequencer.step_index == 7'd0) begin
      assert (pass_start);
    end
    if (u_sequencer.stepping && u_sequencer.step_index == 7'd1) begin
      assert (u_lane.starting && step);
    end
    if (u_sequencer.stepping && u_sequencer.step_index == 7'd2) begin
      assert (u_lane.first_a && u_lane.valid_a);
    end
    if (u_sequencer.stepping && u_sequencer.step_index == 7'd3) begin
      assert (u_lane.first_r && u_lane.valid_r);
    end
    if (u_sequencer.stepping && u_sequencer.step_index == 7'd4) begin
      assert (u_lane.first_s1 && u_lane.valid_s1);
    end
    if (u_sequencer.stepping && u_sequencer.step_index > 7'd4) begin
      assert (passed);
    end
    if (u_sequencer.drain_delay != 4'd0 || u_sequencer.drain_start || u_sequencer.drain_wait != 5'd0) begin
      assert (passed);
    end
    if (u_interpolator.reading) begin
      assert (passed);
    end
  end

  // the differences, all before the first pass after a reset
  always_comb begin
    if (pipeline_differs) begin
      assert (!u_lane.valid_a && !u_lane.valid_r && !u_lane.valid_s1);
      assert (!u_lane.starting && !u_sequencer.stepping && !pass_start && !passed);
      assert (!u_sequencer.prepared_valid && !u_sequencer.fetch_active && u_sequencer.settle == 2'd0);
    end
    if (u_lane.valid_a != u_lane_mutant.valid_a) begin
      assert (!u_sequencer.instant_active && !u_sequencer.header_pending);
    end
    if (u_lane.valid_r != u_lane_mutant.valid_r) begin
      assert (!u_sequencer.instant_active || u_sequencer.header_pending);
    end
    if (terms_differ) begin
      assert (!u_lane.valid_r && !passed);
    end
    if (pairs_differ) begin
      assert (!u_lane.valid_s1 && !passed);
    end
    if (sums_differ) begin
      assert (!passed);
    end
  end

  // Registers that agree in every cycle
  `define SAME(name) assert (u_lane.name == u_lane_mutant.name);
  always_comb begin
    `SAME(word_newer) `SAME(word_older) `SAME(word_next) `SAME(byte_index) `SAME(bit_offset)
    `SAME(first_folded) `SAME(second_mode) `SAME(starting) `SAME(first_a) `SAME(first_r) `SAME(first_s1)
    for (int c = 0; c < 8; c++) begin
      `SAME(byte_select[c])
    end
    for (int t = 0; t < 4; t++) begin
      `SAME(index_a[t]) `SAME(negate_a[t])
    end
  end
  `undef SAME

endmodule
