// Time base. Instants cross from the media domain as a toggling flag and a held time; one can wait
// while another is in progress. At the start of an instant every stream examines its pending stamp
// and its last position, which gives a step count of at most 255 media cycles and a direction.
// The 48-bit accumulator then adds or subtracts rate * 2^i for each set bit i of the count, one
// bit per cycle, so the new position depends only on media times and is ready in eight cycles.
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
  logic [31:0] current_time;
  logic [31:0] last_time;
  logic [7:0]  dropped_count;
  logic [7:0]  rejected_count;

  // update sequence
  logic        examine;
  logic        tally;
  logic        snapshot;
  logic        accumulating;
  logic        steps_done;

  // configuration
  logic        config_enable;
  logic        config_clk;
  logic        active_clk;
  logic [31:0] staged_rate [8];
  logic [15:0] staged_mask [8];
  logic [15:0] stamp_bit [8];
  logic [31:0] stamp_time [8];
  logic [7:0]  stamp_valid;
  logic [31:0] active_rate [8];
  logic [15:0] active_mask [8];

  // accumulators
  logic [47:0] position [8];
  logic [7:0]  steps_left [8];
  logic [39:0] step_multiple [8];
  logic [7:0]  step_down;
  logic [7:0]  stale;

  // examination
  logic [31:0] since_stamp [8];
  logic [7:0]  stamp_use;
  logic [7:0]  stamp_stale;
  logic [31:0] since_last;
  logic        last_forward;
  logic        last_backward;
  logic [7:0]  last_steps;
  logic [3:0]  stale_total;

  // Instant arrival
  d2p_sync u_flag_sync (
    .clk      (clk),
    .data_in  (media_flag),
    .data_out (flag_synced)
  );

  d2p_sync u_alive_sync (
    .clk      (clk),
    .data_in  (media_alive),
    .data_out (alive_synced)
  );

  // The reference follows the flag in every cycle, in reset too, so a change seen while alive
  // is low (the first instant after a media reset, or one during a core reset) is absorbed
  always_ff @(posedge clk) begin
    flag_reference <= flag_synced;
  end

  assign toggle = alive_synced & (flag_synced ^ flag_reference);

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_seen <= 1'b0;
      arrival <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      arrival <= toggle_seen;
    end
  end

  // The held time is stable for a media cycle after the flag changes
  always_ff @(posedge clk) begin
    if (toggle_seen) begin
      arrival_time <= media_held_time;
    end
  end

  // One instant runs and one waits; a table load packet in progress holds the start
  assign start = waiting & ~running & ~table_request;
  assign drop = arrival & waiting & ~start;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      running <= 1'b0;
      table_grant <= 1'b0;
      dropped_count <= 8'd0;
    end else begin
      waiting <= arrival | (waiting & ~start);
      if (start) begin
        running <= 1'b1;
      end else if (instant_done) begin
        running <= 1'b0;
      end
      table_grant <= table_request & ~running;
      if (drop) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && (!waiting || start)) begin
      waiting_time <= arrival_time;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_time <= waiting_time;
    end
  end

  // Update sequence: examine, count stale stamps, take the header fields, then accumulate
  always_ff @(posedge clk) begin
    if (reset) begin
      examine <= 1'b0;
      tally <= 1'b0;
      snapshot <= 1'b0;
      accumulating <= 1'b0;
      update_done <= 1'b0;
      last_time <= 32'd0;
    end else begin
      examine <= start;
      tally <= examine;
      snapshot <= tally;
      update_done <= accumulating & steps_done & ~tally & ~snapshot;
      if (examine) begin
        accumulating <= 1'b1;
        last_time <= current_time;
      end else if (steps_done && !tally && !snapshot) begin
        accumulating <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      header_word <= {4'h1, anchored, 4'h0, dropped_count, rejected_count, current_time};
    end
  end

  // Configuration staging
  assign config_enable = stamp_write | rate_write | mask_write;

  d2p_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        staged_rate[s] <= RATE_AT_RESET;
        staged_mask[s] <= MASK_AT_RESET;
      end else if (config_stream == s[2:0]) begin
        if (rate_write) begin
          staged_rate[s] <= config_data[31:0];
        end
        if (mask_write) begin
          staged_mask[s] <= config_data[15:0];
        end
        if (stamp_write) begin
          stamp_bit[s] <= config_data[47:32];
          stamp_time[s] <= config_data[31:0];
        end
      end
    end
  end

  // Rates and masks in use, copied at the start of each instant
  d2p_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        active_rate[s] <= RATE_AT_RESET;
        active_mask[s] <= MASK_AT_RESET;
      end else begin
        active_rate[s] <= staged_rate[s];
        active_mask[s] <= staged_mask[s];
      end
    end
  end

  // Stamp examination: 0 <= T - T0 <= 255 anchors, larger is stale, negative waits
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      since_stamp[s] = current_time - stamp_time[s];
      stamp_use[s] = stamp_valid[s] & ~since_stamp[s][31] & ~(|since_stamp[s][30:8]);
      stamp_stale[s] = stamp_valid[s] & ~since_stamp[s][31] & (|since_stamp[s][30:8]);
    end
  end

  // Step from the last instant, -255 <= T - T_last <= 255
  assign since_last = current_time - last_time;
  assign last_forward = ~since_last[31] & ~(|since_last[30:8]);
  assign last_backward = since_last[31] & (&since_last[30:8]) & (|since_last[7:0]);
  assign last_steps = since_last[31] ? 8'd0 - since_last[7:0] : since_last[7:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset) begin
        stamp_valid[s] <= 1'b0;
      end else if (stamp_write && config_stream == s[2:0]) begin
        stamp_valid[s] <= 1'b1;
      end else if (examine && (stamp_use[s] || stamp_stale[s])) begin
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
      end else if (examine) begin
        if (stamp_use[s]) begin
          position[s] <= {stamp_bit[s], 32'd0};
          anchored[s] <= 1'b1;
          steps_left[s] <= since_stamp[s][7:0];
          step_down[s] <= 1'b0;
        end else if (anchored[s] && (last_forward || last_backward)) begin
          steps_left[s] <= last_steps;
          step_down[s] <= since_last[31];
        end else begin
          anchored[s] <= 1'b0;
          steps_left[s] <= 8'd0;
        end
      end else if (steps_left[s] != 8'd0) begin
        if (steps_left[s][0]) begin
          position[s] <= position[s] + ({8'd0, step_multiple[s]} ^ {48{step_down[s]}}) + {47'd0, step_down[s]};
        end
        steps_left[s] <= steps_left[s] >> 1;
      end
    end
  end

  // Rate times 2^i for bit i of the count
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (examine) begin
        step_multiple[s] <= {8'd0, active_rate[s]};
      end else if (steps_left[s] != 8'd0) begin
        step_multiple[s] <= step_multiple[s] << 1;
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

  // Rejected packets and stale stamps
  always_ff @(posedge clk) begin
    if (reset) begin
      stale <= 8'd0;
    end else if (examine) begin
      stale <= stamp_stale;
    end else begin
      stale <= 8'd0;
    end
  end

  always_comb begin
    stale_total = 4'd0;
    for (int s = 0; s < 8; s++) begin
      stale_total = stale_total + {3'd0, stale[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rejected_count <= 8'd0;
    end else begin
      rejected_count <= rejected_count + {4'd0, stale_total} + {7'd0, ingress_reject};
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
