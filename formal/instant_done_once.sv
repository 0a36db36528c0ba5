// instant_done once per instant and after the time-base update, in the block's control path
module instant_done_once (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         media_flag,
  input  logic         media_alive,
  input  logic [31:0]  media_held_time,
  input  logic         stamp_write,
  input  logic         rate_write,
  input  logic         mask_write,
  input  logic [2:0]   config_stream,
  input  logic [47:0]  config_data,
  input  logic         ingress_reject,
  input  logic         table_request,
  input  logic [383:0] lane_sums,
  input  logic         m_axis_tready
);

  logic         update_done;
  logic [63:0]  header_word;
  logic [383:0] positions;
  logic [7:0]   anchored;
  logic [127:0] enable_masks;

  logic         header_push;
  logic         drain_start;
  logic [15:0]  drain_fraction;
  logic [7:0]   drain_zero;
  logic         drain_last;

  logic         sample_valid;
  logic [23:0]  sample;
  logic         sample_odd;
  logic         sample_last;
  logic         fifo_pop;
  logic         instant_done;

  logic         updated;

  logic         update_busy;
  logic         last_drain;
  logic         last_reading;
  logic [3:0]   last_stage;
  logic         last_sample;
  logic [8:0]   holders;

  // The ingress, media capture, lanes and reset synchronizer are cut at their ports, so every
  // input here is free in every cycle, reset_early included.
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
    .config_hold     (),
    .instant_busy    (),
    .table_request   (table_request),
    .table_grant     (),
    .instant_done    (instant_done),
    .update_done     (update_done),
    .header_word     (header_word),
    .positions       (positions),
    .anchored        (anchored),
    .enable_masks    (enable_masks)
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
    .header_push       (header_push),
    .read_valid        (),
    .read_row          (),
    .read_slot         (),
    .read_group        (),
    .read_target       (),
    .table_read        (),
    .table_address     (),
    .table_select      (),
    .lane_pass_start   (),
    .lane_byte         (),
    .lane_bit          (),
    .lane_first_folded (),
    .lane_second_mode  (),
    .lane_step         (),
    .drain_start       (drain_start),
    .drain_fraction    (drain_fraction),
    .drain_zero        (drain_zero),
    .drain_last        (drain_last)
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
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_odd     (sample_odd),
    .sample_last    (sample_last)
  );

  d2p_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .reset_early   (reset_early),
    .scan_en       (1'b0),
    .header_push   (header_push),
    .header_word   (header_word),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .sample_odd    (sample_odd),
    .sample_last   (sample_last),
    .fifo_pop      (fifo_pop),
    .instant_done  (instant_done),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (m_axis_tready)
  );

  // Update seen since the last instant_done, kept as the time-base proof of mutant 3 keeps it
  always_ff @(posedge clk) begin
    if (reset) begin
      updated <= 1'b0;
    end else if (update_done) begin
      updated <= 1'b1;
    end else if (instant_done) begin
      updated <= 1'b0;
    end
  end

  // What that proof assumes
  always_comb begin
    assert (!instant_done || updated);
  end

  // Time-base update, once per instant start, and the instant running until instant_done
  assign update_busy = u_time_base.settling || u_time_base.examining || u_time_base.deciding
                       || u_time_base.accumulating || u_time_base.update_done;

  always_comb begin
    if (update_busy) begin
      assert (u_time_base.running && !updated);
    end
    if (updated) begin
      assert (u_time_base.running);
    end
    if (u_time_base.running) begin
      assert (update_busy || updated);
    end
    if (u_time_base.settling) begin
      assert (!u_time_base.examining && !u_time_base.deciding && !u_time_base.accumulating && !u_time_base.update_done);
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
    if (u_time_base.accumulating || u_time_base.update_done) begin
      assert (!u_time_base.examining && !u_time_base.deciding);
    end
    if (u_time_base.update_done) begin
      assert (!u_time_base.accumulating);
    end
  end

  // From the update to instant_done exactly one place holds the instant: the sequencer's active
  // instant, the last pass's drain, the interpolator's read of the last pass, its stages with the
  // sample of lane 7, and instant_done itself. Outside that span none does.
  assign last_drain = (u_sequencer.drain_delay != 4'd0 || u_sequencer.drain_start) && u_sequencer.drain_last;
  assign last_reading = u_interpolator.reading && u_interpolator.last;
  assign last_stage[0] = u_interpolator.valid_0 && u_interpolator.last_0;
  assign last_stage[1] = u_interpolator.valid_1 && u_interpolator.last_1;
  assign last_stage[2] = u_interpolator.valid_2 && u_interpolator.last_2;
  assign last_stage[3] = u_interpolator.valid_3 && u_interpolator.last_3;
  assign last_sample = sample_valid && sample_odd && sample_last;
  assign holders = {u_sequencer.instant_active, last_drain, last_reading, last_stage, last_sample, instant_done};

  always_comb begin
    assert (updated == (holders != 9'd0));
    assert ((holders & (holders - 9'd1)) == 9'd0);
    if (last_stage[0]) begin
      assert (u_interpolator.odd_0);
    end
    if (last_stage[1]) begin
      assert (u_interpolator.odd_1);
    end
    if (last_stage[2]) begin
      assert (u_interpolator.odd_2);
    end
    if (last_stage[3]) begin
      assert (u_interpolator.odd_3);
    end
  end

  // Passes of the active instant: only the sixteenth is the last, and it ends the instant
  always_comb begin
    if (!u_sequencer.instant_active) begin
      assert (!u_sequencer.prepared_valid && !u_sequencer.stepping);
    end
    if (u_sequencer.prepared_valid) begin
      assert (u_sequencer.prepared_last == u_sequencer.setup_finished);
    end
    if (u_sequencer.stepping && !u_sequencer.setup_finished) begin
      assert (!u_sequencer.current_last);
    end
    if (u_sequencer.stepping && u_sequencer.setup_finished) begin
      assert (u_sequencer.current_last != u_sequencer.prepared_valid);
    end
    if (u_sequencer.instant_active && u_sequencer.setup_finished) begin
      assert (u_sequencer.prepared_valid || u_sequencer.stepping);
    end
  end

  // A drain runs to the end of the interpolator's read before the next pass can reach its last
  // step, so drain_last and the interpolator's last flag are never overwritten in flight.
  always_comb begin
    if (u_sequencer.drain_wait != 5'd0) begin
      assert (!u_sequencer.stepping);
    end
    for (int i = 0; i < 4; i++) begin
      if (u_sequencer.drain_delay[i]) begin
        assert (u_sequencer.drain_wait == 5'(7 - i));
      end
    end
    if (u_sequencer.drain_start) begin
      assert (u_sequencer.drain_wait == 5'd3);
    end
    if (u_interpolator.reading) begin
      assert (u_interpolator.read_lane != 3'd0);
      assert (u_sequencer.drain_wait == ((u_interpolator.read_lane < 3'd3) ? 5'(3 - u_interpolator.read_lane) : 5'd0));
      assert (!u_sequencer.stepping || 8'(u_sequencer.step_index) + 8'd4 <= 8'(u_interpolator.read_lane));
    end
  end

endmodule
