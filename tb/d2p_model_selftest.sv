`timescale 1ns/1ps

// Checks of the reference model against direct evaluation
module d2p_model_selftest;

  import d2p_model_pkg::*;
  import d2p_filter_pkg::OUTPUT_SHIFT;

  d2p_model model;
  int       taps [8192];
  int       failures;
  longint unsigned rng_state;

  function automatic bit [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("SELFTEST FAIL %s", message);
    end
  endfunction

  // convolution of one phase of the prototype with the +1/-1 history
  function automatic int direct_sum(bit [2047:0] bits, int phase, int index);
    int sum;
    sum = 0;
    for (int t = 0; t < 1024; t++) begin
      sum += bits[(index - t) & 2047] ? taps[8 * t + phase] : -taps[8 * t + phase];
    end
    return int'($signed(24'(sum)));
  endfunction

  function automatic int direct_sample(bit [2047:0] bits, bit [47:0] position);
    int n;
    int p;
    longint a;
    longint sum_a;
    longint sum_b;
    longint blend;
    longint rounded;
    n = int'(position[47:32]);
    p = int'(position[31:29]);
    a = longint'(position[28:13]);
    sum_a = direct_sum(bits, p, n);
    sum_b = (p == 7) ? direct_sum(bits, 0, n + 1) : direct_sum(bits, p + 1, n);
    blend = sum_a * 65536 + (sum_b - sum_a) * a + (longint'(1) << (OUTPUT_SHIFT - 1));
    // floor division, independent of the shift operator
    rounded = blend / (longint'(1) << OUTPUT_SHIFT);
    if (blend < 0 && rounded * (longint'(1) << OUTPUT_SHIFT) != blend) rounded = rounded - 1;
    if (rounded > 8388607) rounded = 8388607;
    if (rounded < -8388608) rounded = -8388608;
    return int'(rounded);
  endfunction

  // beat helpers
  function automatic void send(bit [63:0] data, bit last);
    model.ingress_beat(data, last, 1000);
  endfunction

  function automatic void load_synthetic_tables();
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 256; g++) begin
        bit [127:0] word;
        for (int e = 0; e < 8; e++) begin
          int entry;
          entry = 0;
          for (int k = 0; k < 4; k++) begin
            bit bit_k;
            bit_k = (k == 3) ? 1'b1 : e[k];
            entry += bit_k ? taps[8 * (4 * g + k) + s] : -taps[8 * (4 * g + k) + s];
          end
          word[16 * e +: 16] = 16'(entry);
        end
        model.table_word[256 * s + g] = word;
        model.table_known[256 * s + g] = 1'b1;
      end
    end
  endfunction

  initial begin
    bit [127:0] file_words [0:1023];
    bit [2047:0] bits;

    failures = 0;
    rng_state = 64'h1234_5678_9abc_def1;
    model = new();

    // symmetric integer prototype, so every group sum is exact
    for (int u = 0; u < 4096; u++) begin
      int value;
      value = int'(random32() % 2001) - 1000;
      taps[u] = value;
      taps[8191 - u] = value;
    end
    load_synthetic_tables();

    // phase sums, folded phases included, against the convolution
    for (int trial = 0; trial < 64; trial++) begin
      int q;
      int m;
      for (int w = 0; w < 64; w++) bits[32 * w +: 32] = random32();
      q = trial % 8;
      m = int'(random32() % 65536);
      check(model.phase_sum(bits, q, m) == direct_sum(bits, q, m),
            $sformatf("phase sum q=%0d m=%0d: %0d against %0d", q, m, model.phase_sum(bits, q, m), direct_sum(bits, q, m)));
    end

    // samples, p = 7 and the index wrap included
    for (int channel = 0; channel < 16; channel++) begin
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < 8; i++) model.slot[channel][w][32 * i +: 32] = random32();
        model.slot_known[channel][w] = 1'b1;
      end
    end
    for (int trial = 0; trial < 200; trial++) begin
      bit [47:0] position;
      int channel;
      channel = trial % 16;
      position = {random32(), random32()};
      if (trial % 4 == 0) position[31:29] = 3'd7;
      if (trial % 25 == 0) position[47:32] = 16'hFFFF;
      model.position[0] = position;
      model.anchored[0] = 1'b1;
      model.enable[0] = 16'hFFFF;
      bits = model.history(channel);
      check(model.sample(channel) == direct_sample(bits, position),
            $sformatf("sample at %012h: %0d against %0d", position, model.sample(channel), direct_sample(bits, position)));
    end

    // disabled and unanchored channels give 0
    model.enable[0] = 16'hFFFE;
    check(model.sample(0) == 0, "disabled channel");
    model.anchored[0] = 1'b0;
    check(model.sample(1) == 0, "unanchored stream");

    // committed tables: DC gain, full scale and saturation
    $readmemh("tests/cases/partial_sums.hex", file_words);
    for (int a = 0; a < 1024; a++) begin
      model.table_word[a] = file_words[a];
      model.table_known[a] = 1'b1;
    end
    bits = '1;
    for (int q = 0; q < 8; q++) begin
      int sum;
      sum = model.phase_sum(bits, q, 1000);
      check(sum > 262144 - 300 && sum < 262144 + 300, $sformatf("DC gain of phase %0d is %0d", q, sum));
    end
    check(model.pcm_value(262144, 262144, 0) == 8388607, "level 1 saturates");
    check(model.pcm_value(-262144, -262144, 0) == -8388608, "level -1 saturates");
    check(model.pcm_value(131072, 131072, 40000) == 8388607, "level 0.5 rounds to full scale");
    check(model.pcm_value(131071, 131071, 0) == 8388544, "just under full scale");

    // time base
    model = new();
    for (int a = 0; a < 1024; a++) begin
      model.table_word[a] = file_words[a];
      model.table_known[a] = 1'b1;
    end
    send(64'h0, 1'b1);
    check(model.parse_state == PARSE_HEADER, "flush after reset ends the drop");
    send({4'h3, 1'b0, 3'd0, 24'h0, 32'h8000_1234}, 1'b1);
    send({4'h2, 1'b0, 3'd0, 8'h0, 16'd1000, 32'd5000}, 1'b1);
    send({4'h2, 1'b0, 3'd1, 8'h0, 16'd2000, 32'd5000 - 32'd255}, 1'b1);
    send({4'h2, 1'b0, 3'd2, 8'h0, 16'd3000, 32'd5000 - 32'd256}, 1'b1);
    send({4'h2, 1'b0, 3'd3, 8'h0, 16'd4000, 32'd5001}, 1'b1);
    send({4'h2, 1'b0, 3'd4, 8'h0, 16'd7, 32'd4990}, 1'b1);
    send({4'h2, 1'b0, 3'd4, 8'h0, 16'd9, 32'd4980}, 1'b1);
    model.update_time_base(32'd5000);
    check(model.position[0] == {16'd1000, 32'h0}, "stamp d = 0");
    check(model.position[1] == {16'd2000, 32'h0} + 48'(64'd255 * 64'h8000_0000), "stamp d = 255");
    check(!model.anchored[2] && !model.stamp_pending[2] && model.rejected == 1, "stale stamp");
    check(!model.anchored[3] && model.stamp_pending[3], "future stamp stays pending");
    check(model.position[4] == {16'd9, 32'h0} + 48'(64'd20 * 64'h8000_0000), "later stamp used");
    model.update_time_base(32'd5000 + 32'd255);
    check(model.position[0] == {16'd1000, 32'h0} + 48'(64'd255 * 64'h8000_1234), "step of 255");
    check(model.anchored[3] && model.position[3] == {16'd4000, 32'h0} + 48'(64'd254 * 64'h8000_0000), "pending stamp applied");
    model.update_time_base(32'd5000);
    check(model.anchored[0] && model.position[0] == {16'd1000, 32'h0}, "step back of 255");
    model.update_time_base(32'd5000 - 32'd256);
    check(!model.anchored[0] && !model.anchored[1], "step of 256 loses the anchor");
    check(model.anchored_mask() == 8'h00, "anchored mask");

    // malformed packets and their counts
    model = new();
    send(64'h0, 1'b1);
    send({4'h1, 12'h0, 1'b0, 7'd5, 32'h0, 8'd3}, 1'b0);
    send(64'h1111, 1'b0);
    send(64'h2222, 1'b1);
    check(model.rejected == 1 && !model.slot_known[5][3], "cut payload");
    send({4'h1, 12'h0, 1'b0, 7'd5, 32'h0, 8'd11}, 1'b0);
    for (int i = 0; i < 4; i++) send(64'h5555 + i, 1'b0);
    send(64'h0, 1'b0);
    send(64'h0, 1'b1);
    check(model.rejected == 2 && !model.slot_known[5][3], "long payload");
    send({4'h1, 12'h0, 1'b0, 7'd5, 32'h0, 8'd11}, 1'b0);
    for (int i = 0; i < 4; i++) send(64'h5555 + i, i == 3);
    check(model.rejected == 2 && model.slot_known[5][3] && model.slot[5][3][191:128] == 64'h5557, "good payload");
    send({4'h3, 1'b0, 3'd2, 24'h0, 32'h1234}, 1'b0);
    send(64'h0, 1'b1);
    check(model.rejected == 3 && model.rate[2] == 32'h8000_0000, "long rate");
    for (int i = 0; i < 260; i++) send({4'h6 + 4'(i % 10), 60'h0}, 1'b1);
    check(model.rejected == 8'(263), "count wraps");
    send({4'h5, 18'h0, 10'd1022, 22'h0, 10'd3}, 1'b0);
    send(64'hA0, 1'b0);
    send(64'hA1, 1'b0);
    send(64'hB0, 1'b0);
    send(64'hB1, 1'b0);
    send(64'hC0, 1'b1);
    check(model.table_known[1022] && model.table_word[1023] == {64'hB1, 64'hB0} && !model.table_known[0],
          "cut table load keeps its first words");
    check(model.rejected == 8'(264), "cut table load counted");

    if (failures == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL %0d checks", failures);
    $finish;
  end

endmodule
