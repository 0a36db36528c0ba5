// Time base. Instants cross from the media domain as a toggling flag and a held time; one can wait
// while another is in progress. At the start of an instant one shared examination checks a stream
// per cycle in two stages (stamp range, then the stream's update), which gives each stream a step
// count of at most 255 media cycles and a direction. The eight 48-bit accumulators then add or
// subtract rate * 2^i for each set bit i of their count, all in parallel and one bit per cycle, so
// a position depends only on media times.
module d2p_time_base (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         media_flag,
  input  logic         media_alive,
  input  logic [31:0]  media_held_time,

  input  logic         stamp_write,
  input  logic         rate_write,
  input  logic         mask_write,
  input  logic [2:0]   config_stream,
  input  logic [47:0]  config_data,
  input  logic         ingress_reject,
  output logic         config_hold,
  output logic         instant_busy,

  input  logic         table_request,
  output logic         table_grant,
  input  logic         instant_done,

  output logic         update_done,
  output logic [63:0]  header_word,
  output logic [383:0] positions,
  output logic [7:0]   anchored,
  output logic [127:0] enable_masks
);

  localparam logic [31:0] RATE_AT_RESET = 32'h8000_0000;
  localparam logic [15:0] MASK_AT_RESET = 16'hffff;

  // crossing
  logic        flag_synced;
  logic        alive_synced;
  logic        alive_settled;
  logic        flag_reference;
  logic        toggle;
  logic        toggle_seen;
  logic        arrival;
  logic [31:0] arrival_time;

  // instant queue
  logic        waiting;
  logic [31:0] waiting_time;
  logic        running;
  logic        start;
  logic        drop;
  logic        table_request_delayed;
  logic [31:0] current_time;
  logic [31:0] last_time;
  logic [7:0]  dropped_count;
  logic [7:0]  rejected_count;
  logic [7:0]  header_rejected;

  // update sequence
  logic        settling;
  logic        examining;
  logic [2:0]  exam_stream;
  logic        exam_first;
  logic        exam_last;
  logic        deciding;
  logic [2:0]  decide_stream;
  logic        decide_last;
  logic        accumulating;
  logic        steps_done;

  // configuration
  logic        active_clk;
  logic        step_clk;
  wire  [7:0][31:0] staged_rate;
  wire  [7:0][15:0] staged_mask;
  wire  [7:0][15:0] stamp_bit;
  wire  [7:0][31:0] stamp_time;
  logic [7:0]  stamp_valid;
  logic [15:0] active_mask [8];

  // accumulators
  logic [47:0] position [8];
  logic [7:0]  steps_left [8];
  logic [39:0] rate_step [8];
  logic [7:0]  step_down;

  // examination of one stream
  logic [31:0] since_stamp;
  logic        stamp_pending;
  logic        stamp_use;
  logic        stamp_stale;
  logic        decide_use;
  logic        decide_stale;
  logic [7:0]  decide_steps;

  // step from the last instant, common to every stream
  logic [31:0] since_last;
  logic        last_forward;
  logic        last_backward;
  logic        last_in_range;
  logic        last_down;
  logic [7:0]  last_steps;

  // Instant arrival
  d2p_sync u_flag_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (media_flag),
    .data_out (flag_synced)
  );

  d2p_sync u_alive_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (media_alive),
    .data_out (alive_synced)
  );

  // The reference follows the flag in every cycle, so a change seen while alive is low is
  // absorbed. Both synchronizers refill together after a core reset, so a toggle also needs
  // alive to have been high in the cycle before.
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_reference <= 1'b0;
      alive_settled <= 1'b0;
      toggle_seen <= 1'b0;
      arrival <= 1'b0;
    end else begin
      flag_reference <= flag_synced;
      alive_settled <= alive_synced;
      toggle_seen <= toggle;
      arrival <= toggle_seen;
    end
  end

  assign toggle = alive_synced & alive_settled & (flag_synced ^ flag_reference);

  // The held time is stable for a media cycle after the flag changes
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_time <= 32'd0;
    end else if (toggle_seen) begin
      arrival_time <= media_held_time;
    end
  end

  // One instant runs and one waits. A table load packet holds the start, and so does the cycle
  // after it, in which the parser decodes the header of the next packet.
  assign start = waiting & ~running & ~table_request & ~table_request_delayed;
  assign drop = arrival & waiting & ~start;

  // The parser paces its ready while an instant runs or may start in the next cycle
  assign instant_busy = running | ((waiting | arrival) & ~table_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      running <= 1'b0;
      table_grant <= 1'b0;
      table_request_delayed <= 1'b0;
      dropped_count <= 8'd0;
    end else begin
      waiting <= arrival | (waiting & ~start);
      if (start) begin
        running <= 1'b1;
      end else if (instant_done) begin
        running <= 1'b0;
      end
      table_grant <= table_request & ~running;
      table_request_delayed <= table_request;
      if (drop) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_time <= 32'd0;
      current_time <= 32'd0;
    end else begin
      if (arrival && (!waiting || start)) begin
        waiting_time <= arrival_time;
      end
      if (start) begin
        current_time <= waiting_time;
      end
    end
  end

  // Update sequence: one settling cycle, eight examination cycles, each followed by its decision,
  // then the accumulation. Writes from the parser are held from the settling cycle on, so every
  // stream is examined against the staged values of the first examination cycle.
  assign exam_first = examining & (exam_stream == 3'd0);
  assign exam_last = examining & (exam_stream == 3'd7);
  assign decide_last = deciding & (decide_stream == 3'd7);
  assign config_hold = settling | examining;

  always_ff @(posedge clk) begin
    if (reset) begin
      settling <= 1'b0;
      examining <= 1'b0;
      exam_stream <= 3'd0;
      deciding <= 1'b0;
      decide_stream <= 3'd0;
      accumulating <= 1'b0;
      update_done <= 1'b0;
      last_time <= 32'd0;
    end else begin
      settling <= start;
      if (settling) begin
        examining <= 1'b1;
        exam_stream <= 3'd0;
      end else if (examining) begin
        exam_stream <= exam_stream + 3'd1;
        if (exam_last) begin
          examining <= 1'b0;
        end
      end
      deciding <= examining;
      decide_stream <= exam_stream;
      if (decide_last) begin
        accumulating <= 1'b1;
        last_time <= current_time;
      end else if (accumulating && steps_done) begin
        accumulating <= 1'b0;
      end
      update_done <= accumulating & steps_done;
    end
  end

  // Header fields, final once every stamp has been examined
  always_ff @(posedge clk) begin
    if (reset) begin
      header_word <= 64'd0;
    end else if (accumulating && steps_done) begin
      header_word <= {4'h1, anchored, 4'h0, dropped_count, header_rejected, current_time};
    end
  end

  // Configuration staging, one gate per stream and kind, so no register needs a hold path
  for (genvar stream = 0; stream < 8; stream++) begin : g_stream
    logic        rate_gated_clk;
    logic        mask_gated_clk;
    logic        stamp_gated_clk;
    logic [31:0] rate;
    logic [15:0] mask;
    logic [47:0] stamp;

    assign staged_rate[stream] = rate;
    assign staged_mask[stream] = mask;
    assign stamp_bit[stream] = stamp[47:32];
    assign stamp_time[stream] = stamp[31:0];

    d2p_clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (rate_write & (config_stream == stream)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (rate_gated_clk)
    );

    d2p_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (mask_write & (config_stream == stream)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (mask_gated_clk)
    );

    d2p_clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (stamp_write & (config_stream == stream)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (stamp_gated_clk)
    );

    always_ff @(posedge rate_gated_clk) begin
      if (reset) begin
        rate <= RATE_AT_RESET;
      end else begin
        rate <= config_data[31:0];
      end
    end

    always_ff @(posedge mask_gated_clk) begin
      if (reset) begin
        mask <= MASK_AT_RESET;
      end else begin
        mask <= config_data[15:0];
      end
    end

    always_ff @(posedge stamp_gated_clk) begin
      if (reset) begin
        stamp <= 48'd0;
      end else begin
        stamp <= config_data;
      end
    end

  end

  // Masks in use, copied in the first examination cycle
  d2p_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (exam_first),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        active_mask[s] <= MASK_AT_RESET;
      end else begin
        active_mask[s] <= staged_mask[s];
      end
    end
  end

  // Rate times 2^i for bit i of the count, loaded with the masks and doubled in every step
  d2p_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (exam_first | accumulating),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        rate_step[s] <= 40'd0;
      end else if (exam_first) begin
        rate_step[s] <= {8'd0, staged_rate[s]};
      end else begin
        rate_step[s] <= rate_step[s] << 1;
      end
    end
  end

  // Stamp examination: 0 <= T - T0 <= 255 anchors, larger is stale, negative waits
  assign since_stamp = current_time - stamp_time[exam_stream];
  assign stamp_pending = stamp_valid[exam_stream];
  assign stamp_use = stamp_pending & ~since_stamp[31] & ~(|since_stamp[30:8]);
  assign stamp_stale = stamp_pending & ~since_stamp[31] & (|since_stamp[30:8]);

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_use <= 1'b0;
      decide_stale <= 1'b0;
      decide_steps <= 8'd0;
    end else begin
      decide_use <= stamp_use;
      decide_stale <= stamp_stale;
      decide_steps <= since_stamp[7:0];
    end
  end

  // Step from the last instant, -255 <= T - T_last <= 255, taken in the settling cycle
  assign since_last = current_time - last_time;
  assign last_forward = ~since_last[31] & ~(|since_last[30:8]);
  assign last_backward = since_last[31] & (&since_last[30:8]) & (|since_last[7:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_in_range <= 1'b0;
      last_down <= 1'b0;
      last_steps <= 8'd0;
    end else if (settling) begin
      last_in_range <= last_forward | last_backward;
      last_down <= since_last[31];
      last_steps <= since_last[31] ? 8'd0 - since_last[7:0] : since_last[7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        stamp_valid[s] <= 1'b0;
      end else if (stamp_write && config_stream == s[2:0]) begin
        stamp_valid[s] <= 1'b1;
      end else if (deciding && decide_stream == s[2:0] && (decide_use || decide_stale)) begin
        stamp_valid[s] <= 1'b0;
      end
    end
  end

  // Position accumulators, one 48-bit add or subtract per cycle for each set bit of the count
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        position[s] <= 48'd0;
        anchored[s] <= 1'b0;
        steps_left[s] <= 8'd0;
        step_down[s] <= 1'b0;
      end else if (deciding && decide_stream == s[2:0]) begin
        if (decide_use) begin
          position[s] <= {stamp_bit[s], 32'd0};
          anchored[s] <= 1'b1;
          steps_left[s] <= decide_steps;
          step_down[s] <= 1'b0;
        end else if (anchored[s] && last_in_range) begin
          steps_left[s] <= last_steps;
          step_down[s] <= last_down;
        end else begin
          anchored[s] <= 1'b0;
          steps_left[s] <= 8'd0;
        end
      end else if (accumulating) begin
        if (steps_left[s][0]) begin
          position[s] <= position[s] + ({8'd0, rate_step[s]} ^ {48{step_down[s]}}) + {47'd0, step_down[s]};
        end
        steps_left[s] <= steps_left[s] >> 1;
      end
    end
  end

  always_comb begin
    steps_done = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (steps_left[s] != 8'd0) begin
        steps_done = 1'b0;
      end
    end
  end

  // Rejected packets and stale stamps. The header takes the count of the first examination cycle,
  // the same reference as the staged values, plus the stale stamps of its own instant.
  always_ff @(posedge clk) begin
    if (reset) begin
      rejected_count <= 8'd0;
      header_rejected <= 8'd0;
    end else begin
      rejected_count <= rejected_count + {7'd0, deciding & decide_stale} + {7'd0, ingress_reject};
      if (exam_first) begin
        header_rejected <= rejected_count;
      end else if (deciding) begin
        header_rejected <= header_rejected + {7'd0, decide_stale};
      end
    end
  end

  // Outputs to the sequencer
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      positions[48 * s +: 48] = position[s];
      enable_masks[16 * s +: 16] = active_mask[s];
    end
  end

endmodule
