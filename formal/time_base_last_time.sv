// Time base whose last instant time keeps its value through reset, against the RTL
module time_base_last_time (
  input  logic        clk,
  input  logic        reset,
  input  logic        media_flag,
  input  logic        media_alive,
  input  logic [31:0] media_held_time,
  input  logic        stamp_write,
  input  logic        rate_write,
  input  logic        mask_write,
  input  logic [2:0]  config_stream,
  input  logic [47:0] config_data,
  input  logic        ingress_reject,
  input  logic        table_request,
  input  logic        instant_done
);

  logic         config_hold [2];
  logic         instant_busy [2];
  logic         table_grant [2];
  logic         update_done [2];
  logic [63:0]  header_word [2];
  logic [383:0] positions [2];
  logic [7:0]   anchored [2];
  logic [127:0] enable_masks [2];
  logic         updated;

  proof_clock u_clock (
    .clk         (clk),
    .reset       (reset),
    .reset_edges ()
  );

  d2p_time_base u_time_base (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .media_flag      (media_flag),
    .media_alive     (media_alive),
    .media_held_time (media_held_time),
    .stamp_write     (stamp_write),
    .rate_write      (rate_write),
    .mask_write      (mask_write),
    .config_stream   (config_stream),
    .config_data     (config_data),
    .ingress_reject  (ingress_reject),
    .config_hold     (config_hold[0]),
    .instant_busy    (instant_busy[0]),
    .table_request   (table_request),
    .table_grant     (table_grant[0]),
    .instant_done    (instant_done),
    .update_done     (update_done[0]),
    .header_word     (header_word[0]),
    .positions       (positions[0]),
    .anchored        (anchored[0]),
    .enable_masks    (enable_masks[0])
  );

  d2p_time_base_mutant u_time_base_mutant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .media_flag      (media_flag),
    .media_alive     (media_alive),
    .media_held_time (media_held_time),
    .stamp_write     (stamp_write),
    .rate_write      (rate_write),
    .mask_write      (mask_write),
    .config_stream   (config_stream),
    .config_data     (config_data),
    .ingress_reject  (ingress_reject),
    .config_hold     (config_hold[1]),
    .instant_busy    (instant_busy[1]),
    .table_request   (table_request),
    .table_grant     (table_grant[1]),
    .instant_done    (instant_done),
    .update_done     (update_done[1]),
    .header_word     (header_word[1]),
    .positions       (positions[1]),
    .anchored        (anchored[1]),
    .enable_masks    (enable_masks[1])
  );

  // In the block the egress ends an instant with the last sample pair of its last pass, which the
  // sequencer starts only after the update, so instant_done comes once per instant and after it.
  // The proof instant_done_once shows this on the time base, sequencer, interpolator and egress.
  always_ff @(posedge clk) begin
    if (reset) begin
      updated <= 1'b0;
    end else if (update_done[0]) begin
      updated <= 1'b1;
    end else if (instant_done) begin
      updated <= 1'b0;
    end
  end

  always_comb begin
    assume (!instant_done || updated);
  end

  // Ports
  always_comb begin
    assert (config_hold[0] == config_hold[1]);
    assert (instant_busy[0] == instant_busy[1]);
    assert (table_grant[0] == table_grant[1]);
    assert (update_done[0] == update_done[1]);
    assert (header_word[0] == header_word[1]);
    assert (positions[0] == positions[1]);
    assert (anchored[0] == anchored[1]);
    assert (enable_masks[0] == enable_masks[1]);
  end

  // The update sequence runs once per instant, with the instant held as running
  always_comb begin
    if (u_time_base.settling || u_time_base.examining || u_time_base.deciding || u_time_base.accumulating) begin
      assert (u_time_base.running && !updated);
    end
    if (u_time_base.update_done) begin
      assert (u_time_base.running && !updated);
    end
    if (updated) begin
      assert (u_time_base.running);
    end
    if (u_time_base.settling) begin
      assert (!u_time_base.examining && !u_time_base.deciding && !u_time_base.accumulating);
    end
    if (u_time_base.examining && !u_time_base.deciding) begin
      assert (u_time_base.exam_stream == 3'd0);
    end
    if (u_time_base.examining && u_time_base.deciding) begin
      assert (u_time_base.exam_stream == u_time_base.decide_stream + 3'd1);
    end
    if (u_time_base.deciding && !u_time_base.examining) begin
      assert (u_time_base.decide_stream == 3'd7);
    end
    if (u_time_base.accumulating) begin
      assert (!u_time_base.examining && !u_time_base.deciding);
    end
  end

  // Until the first instant after a reset has examined every stream, only streams that it has
  // already examined are anchored, so the step from the last instant is never used.
  always_comb begin
    if (u_time_base.last_time != u_time_base_mutant.last_time) begin
      assert (!u_time_base.accumulating);
      for (int s = 0; s < 8; s++) begin
        if (u_time_base.anchored[s]) begin
          assert (u_time_base.deciding && u_time_base.decide_stream > 3'(s));
        end
      end
    end
    if (u_time_base.last_in_range != u_time_base_mutant.last_in_range
        || u_time_base.last_down != u_time_base_mutant.last_down
        || u_time_base.last_steps != u_time_base_mutant.last_steps) begin
      if (u_time_base.last_time == u_time_base_mutant.last_time) begin
        assert (!u_time_base.examining && !u_time_base.deciding);
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (u_time_base.anchored[s]) begin
            assert (u_time_base.deciding && u_time_base.decide_stream > 3'(s));
          end
        end
      end
    end
  end

  // Registers that agree in every cycle
  `define SAME(name) assert (u_time_base.name == u_time_base_mutant.name);
  always_comb begin
    `SAME(flag_reference) `SAME(alive_settled) `SAME(toggle_seen) `SAME(arrival) `SAME(arrival_time)
    `SAME(waiting) `SAME(waiting_time) `SAME(running) `SAME(table_grant) `SAME(table_request_delayed)
    `SAME(dropped_count) `SAME(current_time) `SAME(settling) `SAME(examining) `SAME(exam_stream)
    `SAME(deciding) `SAME(decide_stream) `SAME(accumulating) `SAME(update_done) `SAME(header_word)
    `SAME(decide_use) `SAME(decide_stale) `SAME(decide_steps) `SAME(stamp_valid) `SAME(anchored)
    `SAME(step_down) `SAME(rejected_count) `SAME(header_rejected)
    `SAME(u_flag_sync.stage) `SAME(u_alive_sync.stage)
    for (int s = 0; s < 8; s++) begin
      `SAME(active_mask[s]) `SAME(rate_step[s]) `SAME(position[s]) `SAME(steps_left[s])
    end
  end
  `undef SAME

  for (genvar s = 0; s < 8; s++) begin : g_stream
    always_comb begin
      assert (u_time_base.g_stream[s].rate == u_time_base_mutant.g_stream[s].rate);
      assert (u_time_base.g_stream[s].mask == u_time_base_mutant.g_stream[s].mask);
      assert (u_time_base.g_stream[s].stamp == u_time_base_mutant.g_stream[s].stamp);
    end
  end

endmodule

