// Lookup lane. It holds three 256-bit words of one channel's bit history and walks a 9-bit view
// down them, eight bits per step. Stage A forms the four 4-bit patterns of the step and registers
// their table indexes and negate flags, stage R picks the four 16-bit entries out of the broadcast
// table words, and stages S1 and S2 add them into the sums of the two adjacent phases.
module d2p_lane #(
  parameter int LANE_INDEX = 0,
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  logic [GROUP_BITS-1:0] load_group,
  input  logic [1:0]            load_target,
  input  logic [255:0]          load_word,

  input  logic                  pass_start,
  input  logic [4:0]            pass_byte,
  input  logic [2:0]            pass_bit,
  input  logic                  pass_first_folded,
  input  logic [1:0]            pass_second_mode,
  input  logic                  step,

  input  logic [511:0]          term_words,

  output logic [23:0]           sum_first,
  output logic [23:0]           sum_second
);

  localparam logic [1:0] TARGET_NEWER = 2'd0;
  localparam logic [1:0] TARGET_OLDER = 2'd1;
  localparam logic [1:0] TARGET_NEXT = 2'd2;

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_FOLDED = 2'd1;

  localparam int GROUP_INDEX = LANE_INDEX / 4;

  // window buffer
  logic [255:0] word_newer;
  logic [255:0] word_older;
  logic [255:0] word_next;
  logic         load_mine;
  logic         load_newer;
  logic         load_older;
  logic         load_next;
  logic         shift;
  logic         newer_clk;
  logic         older_clk;
  logic         next_clk;

  // pass state
  logic [4:0]   byte_index;
  logic [4:0]   byte_select [8];
  logic [2:0]   bit_offset;
  logic         first_folded;
  logic [1:0]   second_mode;
  logic         starting;

  // pipeline
  logic         lane_enable;
  logic         lane_clk;
  logic         valid_a;
  logic         valid_r;
  logic         valid_s1;
  logic         first_a;
  logic         first_r;
  logic         first_s1;

  logic [263:0] window_bits;
  logic [15:0]  chunks [32];
  logic [15:0]  chunk;
  logic [8:0]   views [8];
  logic [8:0]   view;
  logic [3:0]   pattern [4];
  logic [2:0]   index_next [4];
  logic         negate_next [4];

  logic [2:0]   index_a [4];
  logic         negate_a [4];
  logic [15:0]  entries [4][8];
  logic [15:0]  entry_r [4];
  logic         negate_r [4];
  logic [17:0]  term_value [4];
  logic [17:0]  pair_first;
  logic [17:0]  pair_second;
  logic [23:0]  accumulator_first;
  logic [23:0]  accumulator_second;

  // Window buffer loads and shifts, one gate per word so that no word needs a hold path
  assign load_mine = load_valid & (load_group == GROUP_INDEX[GROUP_BITS-1:0]);
  assign load_newer = load_mine & (load_target == TARGET_NEWER);
  assign load_older = load_mine & (load_target == TARGET_OLDER);
  assign load_next = load_mine & (load_target == TARGET_NEXT);
  assign shift = step & (byte_index == 5'd0);

  d2p_clock_gate u_newer_gate (
    .clk       (clk),
    .enable    (load_newer | shift),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (newer_clk)
  );

  d2p_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (load_older | shift),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  d2p_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (load_next),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  // A load wins over a shift in the same cycle, which happens only at the end of a pass
  always_ff @(posedge newer_clk) begin
    if (reset) begin
      word_newer <= 256'd0;
    end else if (load_newer) begin
      word_newer <= load_word;
    end else begin
      word_newer <= word_older;
    end
  end

  always_ff @(posedge older_clk) begin
    if (reset) begin
      word_older <= 256'd0;
    end else if (load_older) begin
      word_older <= load_word;
    end else begin
      word_older <= word_next;
    end
  end

  always_ff @(posedge next_clk) begin
    if (reset) begin
      word_next <= 256'd0;
    end else begin
      word_next <= load_word;
    end
  end

  // Lane pipeline clock
  assign lane_enable = pass_start | step | valid_a | valid_r | valid_s1;

  d2p_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Pass state and stage valids
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      byte_index <= 5'd0;
      for (int c = 0; c < 8; c++) begin
        byte_select[c] <= 5'd0;
      end
      bit_offset <= 3'd0;
      first_folded <= 1'b0;
      second_mode <= MODE_PLAIN;
      starting <= 1'b0;
      valid_a <= 1'b0;
      valid_r <= 1'b0;
      valid_s1 <= 1'b0;
      first_a <= 1'b0;
      first_r <= 1'b0;
      first_s1 <= 1'b0;
    end else begin
      if (pass_start) begin
        byte_index <= pass_byte;
        for (int c = 0; c < 8; c++) begin
          byte_select[c] <= pass_byte;
        end
        bit_offset <= pass_bit;
        first_folded <= pass_first_folded;
        second_mode <= pass_second_mode;
        starting <= 1'b1;
      end else if (step) begin
        byte_index <= byte_index - 5'd1;
        for (int c = 0; c < 8; c++) begin
          byte_select[c] <= byte_select[c] - 5'd1;
        end
        starting <= 1'b0;
      end
      valid_a <= step;
      valid_r <= valid_a;
      valid_s1 <= valid_r;
      first_a <= step & starting;
      first_r <= first_a;
      first_s1 <= first_r;
    end
  end

  // Stage A: 9-bit view, top bit at 256 + 8 byte_index + bit_offset of {newer, older}
  assign window_bits = {word_newer, word_older[255:248]};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      chunks[i] = window_bits[8 * i +: 16];
    end
  end

  // The chunk select puts 256 mux inputs on the byte index, which took two
  // buffer levels and set the worst setup path. Eight copies of the index
  // select two chunk bits each. Each copy counts from its own value, so that
  // synthesis does not merge them.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      chunk[2 * c +: 2] = chunks[byte_select[c]][2 * c +: 2];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      views[i] = chunk[i +: 9];
    end
  end

  assign view = views[bit_offset];

  // Patterns, bit 3 first in time order of the taps
  always_comb begin
    if (first_folded) begin
      pattern[0] = view[7:4];
      pattern[1] = view[3:0];
    end else begin
      pattern[0] = {view[4], view[5], view[6], view[7]};
      pattern[1] = {view[0], view[1], view[2], view[3]};
    end

    if (second_mode == MODE_PLAIN) begin
      pattern[2] = {view[4], view[5], view[6], view[7]};
      pattern[3] = {view[0], view[1], view[2], view[3]};
    end else if (second_mode == MODE_FOLDED) begin
      pattern[2] = view[7:4];
      pattern[3] = view[3:0];
    end else begin
      pattern[2] = {view[5], view[6], view[7], view[8]};
      pattern[3] = {view[1], view[2], view[3], view[4]};
    end
  end

  // A pattern with bit 3 clear is complemented and its entry negated
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      negate_next[t] = ~pattern[t][3];
      index_next[t] = pattern[t][2:0] ^ {3{negate_next[t]}};
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (reset) begin
        index_a[t] <= 3'd0;
        negate_a[t] <= 1'b0;
      end else if (step) begin
        index_a[t] <= index_next[t];
        negate_a[t] <= negate_next[t];
      end
    end
  end

  // Stage R: entry select out of the broadcast words
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int e = 0; e < 8; e++) begin
        entries[t][e] = term_words[128 * t + 16 * e +: 16];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (reset) begin
        entry_r[t] <= 16'd0;
        negate_r[t] <= 1'b0;
      end else if (valid_a) begin
        entry_r[t] <= entries[t][index_a[t]];
        negate_r[t] <= negate_a[t];
      end
    end
  end

  // Stage S1: signed terms added in pairs
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (negate_r[t]) begin
        term_value[t] = 18'd0 - {{2{entry_r[t][15]}}, entry_r[t]};
      end else begin
        term_value[t] = {{2{entry_r[t][15]}}, entry_r[t]};
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      pair_first <= 18'd0;
      pair_second <= 18'd0;
    end else if (valid_r) begin
      pair_first <= term_value[0] + term_value[1];
      pair_second <= term_value[2] + term_value[3];
    end
  end

  // Stage S2: accumulators, loaded on the first step of a pass
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      accumulator_first <= 24'd0;
      accumulator_second <= 24'd0;
    end else if (valid_s1) begin
      if (first_s1) begin
        accumulator_first <= {{6{pair_first[17]}}, pair_first};
        accumulator_second <= {{6{pair_second[17]}}, pair_second};
      end else begin
        accumulator_first <= accumulator_first + {{6{pair_first[17]}}, pair_first};
        accumulator_second <= accumulator_second + {{6{pair_second[17]}}, pair_second};
      end
    end
  end

  assign sum_first = accumulator_first;
  assign sum_second = accumulator_second;

endmodule
