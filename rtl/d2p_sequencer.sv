// Sequencer. Once the time base has updated the positions, it queues the instant's header and runs
// the passes, LANES channels of one stream each. Setup reads a stream's position and reserves room
// in the egress FIFO, fetch loads three window words into every lane (near the end of the previous
// pass), and the step engine issues 128 table reads and refills each lane's next word after its
// first two shifts.
module d2p_sequencer #(
  parameter int LANES = 8,
  localparam int GROUP_BITS = (LANES == 16) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  update_done,
  input  logic [383:0]          positions,
  input  logic [7:0]            anchored,
  input  logic [127:0]          enable_masks,
  input  logic                  fifo_pop,
  output logic                  header_push,

  output logic                  read_valid,
  output logic [4:0]            read_row,
  output logic [2:0]            read_slot,
  output logic [GROUP_BITS-1:0] read_group,
  output logic [1:0]            read_target,

  output logic                  table_read,
  output logic [31:0]           table_address,
  output logic [7:0]            table_select,

  output logic                  lane_pass_start,
  output logic [4:0]            lane_byte,
  output logic [2:0]            lane_bit,
  output logic                  lane_first_folded,
  output logic [1:0]            lane_second_mode,
  output logic                  lane_step,

  output logic                  drain_start,
  output logic [15:0]           drain_fraction,
  output logic [LANES-1:0]      drain_zero,
  output logic                  drain_last
);

  localparam int GROUPS = LANES / 4;
  localparam int PASSES = 128 / LANES;
  localparam int PASS_BITS = (LANES == 4) ? 5 : ((LANES == 8) ? 4 : 3);
  localparam int BEATS = LANES / 2;
  localparam int FIFO_DEPTH = 16;
  localparam logic [6:0] LAST_STEP = 7'd127;

  // Reads for the next pass may reach the lanes from this step on
  localparam logic [6:0] FETCH_STEP = 7'd125;

  localparam logic [1:0] TARGET_NEWER = 2'd0;
  localparam logic [1:0] TARGET_NEXT = 2'd2;

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_FOLDED = 2'd1;
  localparam logic [1:0] MODE_ONE_LATER = 2'd2;

  // instant
  logic                  instant_active;
  logic                  header_pending;
  logic                  header_go;
  logic [4:0]            credit;

  // setup
  logic [PASS_BITS-1:0]  setup_pass;
  logic                  setup_finished;
  logic                  setup_go;
  logic [6:0]            channel_base;
  logic [2:0]            setup_stream;
  logic [29:0]           setup_position;
  logic [10:0]           next_bit;

  logic                  prepared_valid;
  logic                  prepared_fetched;
  logic [4:0]            prepared_row;
  logic [2:0]            prepared_slot;
  logic [4:0]            prepared_byte;
  logic [2:0]            prepared_bit;
  logic [2:0]            prepared_phase;
  logic [15:0]           prepared_fraction;
  logic [LANES-1:0]      prepared_zero;
  logic                  prepared_last;

  // fetch
  logic                  fetch_active;
  logic                  fetch_go;
  logic                  fetch_issue;
  logic                  fetch_last;
  logic [1:0]            fetch_word;
  logic [GROUP_BITS-1:0] fetch_group;
  logic [1:0]            settle;

  // steps
  logic                  stepping;
  logic                  step_go;
  logic [6:0]            step_index;
  logic [2:0]            current_phase;
  logic [2:0]            second_phase;
  logic [4:0]            current_row;
  logic [2:0]            current_slot;
  logic [15:0]           current_fraction;
  logic [LANES-1:0]      current_zero;
  logic                  current_last;
  logic [4:0]            shift_byte;
  logic [1:0]            shift_count;
  logic                  refill_active;
  logic [2:0]            refill_word;
  logic [GROUP_BITS-1:0] refill_group;

  // drain
  logic [3:0]            drain_delay;
  logic [4:0]            drain_wait;

  // table addresses
  logic [2:0]            term_phase [4];
  logic                  term_folded [4];
  logic [1:0]            term_stored [4];
  logic [7:0]            term_group [4];
  logic [1:0]            term_bank [4];
  logic [7:0]            term_address [4];

  // Header and egress room
  assign header_go = header_pending & (credit != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= FIFO_DEPTH[4:0];
    end else begin
      credit <= credit + {4'd0, fifo_pop} - {4'd0, header_go} - (setup_go ? BEATS[4:0] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      header_push <= 1'b0;
    end else begin
      header_pending <= update_done | (header_pending & ~header_go);
      header_push <= header_go;
    end
  end

  // Pass setup
  assign setup_go = instant_active & ~header_pending & ~prepared_valid & ~setup_finished & (credit >= BEATS[4:0]);
  assign channel_base = 7'(setup_pass * LANES);
  assign setup_stream = channel_base[6:4];
  // bit index n, phase and fraction of the stream; only n + 1 below bit 11 is needed
  assign setup_position = positions[48 * setup_stream + 13 +: 30];
  assign next_bit = setup_position[29:19] + 11'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      instant_active <= 1'b0;
      setup_pass <= '0;
      setup_finished <= 1'b0;
    end else if (update_done) begin
      instant_active <= 1'b1;
      setup_pass <= '0;
      setup_finished <= 1'b0;
    end else begin
      if (stepping && step_index == LAST_STEP && current_last) begin
        instant_active <= 1'b0;
      end
      if (setup_go) begin
        setup_pass <= setup_pass + 1'b1;
        setup_finished <= setup_pass == PASS_BITS'(PASSES - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_row <= 5'd0;
      prepared_slot <= 3'd0;
      prepared_byte <= 5'd0;
      prepared_bit <= 3'd0;
      prepared_phase <= 3'd0;
      prepared_fraction <= 16'd0;
      prepared_last <= 1'b0;
      prepared_zero <= '0;
    end else if (setup_go) begin
      prepared_row <= channel_base[6:2];
      prepared_slot <= next_bit[10:8];
      prepared_byte <= next_bit[7:3];
      prepared_bit <= next_bit[2:0];
      prepared_phase <= setup_position[18:16];
      prepared_fraction <= setup_position[15:0];
      prepared_last <= setup_pass == PASS_BITS'(PASSES - 1);
      for (int l = 0; l < LANES; l++) begin
        prepared_zero[l] <= ~(anchored[setup_stream] & enable_masks[channel_base + 7'(l)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_valid <= 1'b0;
      prepared_fetched <= 1'b0;
    end else if (setup_go) begin
      prepared_valid <= 1'b1;
      prepared_fetched <= 1'b0;
    end else if (step_go) begin
      prepared_valid <= 1'b0;
      prepared_fetched <= 1'b0;
    end else if (fetch_issue && fetch_last) begin
      prepared_fetched <= 1'b1;
    end
  end

  // Window fetch: words 0 to 2 for every lane group, word-major
  assign fetch_go = prepared_valid & ~prepared_fetched & ~fetch_active & ~refill_active & (~stepping | step_index >= FETCH_STEP);
  assign fetch_issue = fetch_go | fetch_active;
  assign fetch_last = (fetch_word == 2'd2) & (fetch_group == GROUP_BITS'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      fetch_word <= 2'd0;
      fetch_group <= '0;
      settle <= 2'd0;
    end else begin
      if (fetch_issue) begin
        if (fetch_last) begin
          fetch_active <= 1'b0;
          fetch_word <= 2'd0;
          fetch_group <= '0;
        end else begin
          fetch_active <= 1'b1;
          if (fetch_group == GROUP_BITS'(GROUPS - 1)) begin
            fetch_group <= '0;
            fetch_word <= fetch_word + 2'd1;
          end else begin
            fetch_group <= fetch_group + 1'b1;
          end
        end
      end

      // The last word lands in the lanes three cycles after its read, before step 0 can shift
      if (fetch_issue && fetch_last) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Read requests to the window store
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_issue | refill_active;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= 5'd0;
      read_slot <= 3'd0;
      read_group <= '0;
      read_target <= 2'd0;
    end else if (refill_active) begin
      read_row <= current_row + 5'(refill_group);
      read_slot <= current_slot - refill_word;
      read_group <= refill_group;
      read_target <= TARGET_NEXT;
    end else begin
      read_row <= prepared_row + 5'(fetch_group);
      read_slot <= prepared_slot - {1'b0, fetch_word};
      read_group <= fetch_group;
      read_target <= TARGET_NEWER + fetch_word;
    end
  end

  // Steps
  assign step_go = prepared_valid & prepared_fetched & (settle == 2'd0) & ~stepping & (drain_wait == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      stepping <= 1'b0;
      step_index <= 7'd0;
      shift_byte <= 5'd0;
      shift_count <= 2'd0;
      refill_active <= 1'b0;
      refill_word <= 3'd0;
      refill_group <= '0;
    end else begin
      if (step_go) begin
        stepping <= 1'b1;
        step_index <= 7'd0;
        shift_byte <= prepared_byte;
        shift_count <= 2'd0;
      end else if (stepping) begin
        if (step_index == LAST_STEP) begin
          stepping <= 1'b0;
        end
        step_index <= step_index + 7'd1;
        shift_byte <= shift_byte - 5'd1;
        if (shift_byte == 5'd0 && shift_count != 2'd2) begin
          shift_count <= shift_count + 2'd1;
        end
      end

      // Words 3 and 4 go into the lanes' next register after the first and second shift
      if (stepping && shift_byte == 5'd0 && shift_count != 2'd2) begin
        refill_active <= 1'b1;
        refill_word <= {1'b0, shift_count} + 3'd3;
        refill_group <= '0;
      end else if (refill_active) begin
        if (refill_group == GROUP_BITS'(GROUPS - 1)) begin
          refill_active <= 1'b0;
        end
        refill_group <= refill_group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_phase <= 3'd0;
      current_row <= 5'd0;
      current_slot <= 3'd0;
      current_fraction <= 16'd0;
      current_zero <= '0;
      current_last <= 1'b0;
    end else if (step_go) begin
      current_phase <= prepared_phase;
      current_row <= prepared_row;
      current_slot <= prepared_slot;
      current_fraction <= prepared_fraction;
      current_zero <= prepared_zero;
      current_last <= prepared_last;
    end
  end

  // Lane controls, one cycle behind the table addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_pass_start <= 1'b0;
      lane_step <= 1'b0;
    end else begin
      lane_pass_start <= step_go;
      lane_step <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_byte <= 5'd0;
      lane_bit <= 3'd0;
      lane_first_folded <= 1'b0;
      lane_second_mode <= MODE_PLAIN;
    end else if (step_go) begin
      lane_byte <= prepared_byte;
      lane_bit <= prepared_bit;
      lane_first_folded <= prepared_phase[2];
      if (prepared_phase == 3'd7) begin
        lane_second_mode <= MODE_ONE_LATER;
      end else if (prepared_phase >= 3'd3) begin
        lane_second_mode <= MODE_FOLDED;
      end else begin
        lane_second_mode <= MODE_PLAIN;
      end
    end
  end

  // Table addresses of the step, terms in the order of the lane patterns
  assign second_phase = current_phase + 3'd1;

  always_comb begin
    table_address = 32'd0;
    for (int t = 0; t < 4; t++) begin
      term_phase[t] = (t < 2) ? current_phase : second_phase;
      term_folded[t] = term_phase[t][2];
      term_stored[t] = term_folded[t] ? ~term_phase[t][1:0] : term_phase[t][1:0];
      term_group[t] = term_folded[t] ? ~{step_index, t[0]} : {step_index, t[0]};
      term_bank[t] = {term_group[t][1] ^ term_stored[t][0], term_group[t][0]};
      term_address[t] = {term_stored[t], term_group[t][7:2]};
      table_select[2 * t +: 2] = term_bank[t];
      for (int b = 0; b < 4; b++) begin
        if (term_bank[t] == b[1:0]) begin
          table_address[8 * b +: 8] = table_address[8 * b +: 8] | term_address[t];
        end
      end
    end
  end

  assign table_read = stepping;

  // Drain: the accumulators are final five cycles after the last step, and the interpolator
  // reads one lane per cycle from then on, so the next pass's first step waits for it
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_delay <= 4'd0;
      drain_start <= 1'b0;
      drain_wait <= 5'd0;
    end else begin
      drain_delay <= {drain_delay[2:0], stepping & (step_index == LAST_STEP)};
      drain_start <= drain_delay[3];
      if (stepping && step_index == LAST_STEP) begin
        drain_wait <= 5'(LANES - 1);
      end else if (drain_wait != 5'd0) begin
        drain_wait <= drain_wait - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_fraction <= 16'd0;
      drain_zero <= '0;
      drain_last <= 1'b0;
    end else if (stepping && step_index == LAST_STEP) begin
      drain_fraction <= current_fraction;
      drain_zero <= current_zero;
      drain_last <= current_last;
    end
  end

endmodule
