`timescale 1ns/1ps

// Self-checking top-level testbench of dsd2pcm
module dsd2pcm_tb;

  import d2p_model_pkg::*;
  import d2p_bench_pkg::*;

  localparam real MEDIA_PERIOD_NS = 44.289;

  localparam int MEDIA_UNREPORTED = 0;
  localparam int MEDIA_REPORTED = 1;
  localparam int MEDIA_OPTIONAL = 2;

  typedef struct {
    bit [63:0] data;
    bit        last;
    int        gap;
  } ingress_entry_t;

  typedef struct {
    bit [31:0] instant_time;
    int        media_class;
    int        edges_left;
  } toggle_t;

  // clocks
  real  period_ns;
  real  clk_high_ns;
  real  clk_low_ns;
  logic clk = 1'b0;
  logic clk_media = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // media posedges at 0.3 ns + k * 44.289 ns
  initial begin
    #0.3;
    forever begin
      clk_media = 1'b1;
      #22.144 clk_media = 1'b0;
      #22.145;
    end
  end

  // device under test
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        rst_media_n = 1'b0;
  logic [31:0] media_time = '0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  dsd2pcm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .clk_media     (clk_media),
    .rst_media_n   (rst_media_n),
    .media_time    (media_time),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state
  string     test_name = "";
  d2p_stimulus stim;
  longint    cycle = 0;
  d2p_model  model;

  bit [7:0]  rst_samples = '1;
  bit        judging = 1'b0;
  bit        in_core_reset = 1'b0;
  longint    release_cycle = -1000;
  int        core_resets = 0;

  ingress_entry_t ingress_queue [$];
  longint    ingress_beats = 0;
  int        gap_percent = 0;
  int        gap_max = 0;

  d2p_packet current = null;
  bit        current_spurious = 1'b0;
  int        egress_index = 0;
  bit        expect_abort = 1'b0;
  int        aborts = 0;
  int        packets_done = 0;
  int        spurious_packets = 0;
  longint    spurious_until = -1;
  bit        offer_held = 1'b0;
  bit [63:0] held_data = '0;
  bit        held_last = 1'b0;
  int        stall_count = 0;
  int        ready_percent = 100;
  bit        ready_stall = 1'b0;
  int        stall_at_beat = -1;
  longint    last_done_cycle = 0;

  bit        measure = 1'b0;
  longint    instant_cycles_max = 0;

  toggle_t   toggles [$];
  int        arrivals = 0;
  int        optional_arrivals = 0;
  int        ignored_arrivals = 0;
  longint    last_arrival_cycle = -1000;

  // media domain as the bench sees it
  bit        media_counting = 1'b1;
  bit        media_step_request = 1'b0;
  bit [31:0] media_step_value = '0;
  bit        media_stall_armed = 1'b0;
  bit [31:0] media_stall_value = '0;
  bit [7:0]  media_rst_samples = '0;
  bit [31:0] media_register = '0;
  bit        media_register_valid = 1'b0;
  bit        media_reference_valid = 1'b0;
  bit [25:0] media_reference = '0;
  bit [31:0] media_pin_previous = '0;
  bit [31:0] media_pin_older = '0;
  int        media_raises = 0;
  longint    media_first_raise = 0;
  longint    media_edge = 0;
  bit        media_flag = 1'b0;
  int        media_unreported = 0;

  // failures
  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // media capture as the interface describes it, evaluated at each media edge
  always @(posedge clk_media) begin
    bit in_reset;
    bit alive_clearing;
    in_reset = (media_rst_samples[2] == 1'b0);
    alive_clearing = (media_rst_samples[1] == 1'b0);
    if (in_reset) begin
      media_register_valid = 1'b0;
      media_reference_valid = 1'b0;
      media_raises = 0;
      media_flag = 1'b0;
    end else begin
      if (media_register_valid) begin
        if (!media_reference_valid) begin
          // the first count seen sets the reference, so keep it off a boundary
          if (media_pin_older[31:6] != media_register[31:6] || media_time[31:6] != media_register[31:6]) begin
            fail("bench: media_time crossed a boundary while the media domain left reset");
          end
          media_reference = media_register[31:6];
          media_reference_valid = 1'b1;
        end else if (media_register[31:6] != media_reference) begin
          toggle_t toggle;
          toggle.instant_time = media_register;
          toggle.edges_left = 3;
          if (media_raises == 0) toggle.media_class = MEDIA_UNREPORTED;
          else if (alive_clearing) toggle.media_class = MEDIA_OPTIONAL;
          else if (media_edge - media_first_raise == 1) toggle.media_class = MEDIA_OPTIONAL;
          else toggle.media_class = MEDIA_REPORTED;
          if (media_raises == 0) media_first_raise = media_edge;
          media_raises++;
          media_flag = !media_flag;
          media_reference = media_register[31:6];
          if (toggle.media_class == MEDIA_UNREPORTED) media_unreported++;
          else toggles.push_back(toggle);
        end
      end
      media_register = media_time;
      media_register_valid = 1'b1;
    end
    media_pin_older = media_pin_previous;
    media_pin_previous = media_time;
    media_rst_samples <= {media_rst_samples[6:0], rst_media_n};
    media_edge++;

    // media_time for the next cycle
    if (media_step_request) begin
      media_time <= media_step_value;
      media_step_request = 1'b0;
    end else if (media_counting) begin
      if (media_stall_armed && media_time == media_stall_value) begin
        media_counting = 1'b0;
        media_stall_armed = 1'b0;
      end else begin
        media_time <= media_time + 32'd1;
      end
    end
  end

  // An instant arrives at the third clk edge after the media edge that
  // toggles its flag, when the last synchronizer stage holds the new value.
  // instant_cycles runs from there to the edge that takes the packet's last beat.
  function automatic void instant_arrives(toggle_t toggle);
    int core_class;
    bit in_reset;
    in_reset = (rst_samples[2] == 1'b0);
    if (!judging) core_class = 0;
    else if (in_reset) core_class = ({rst_n, rst_samples[1:0]} != 3'b000) ? 2 : 0;
    else if (cycle - release_cycle < 4) core_class = 2;
    else core_class = 1;

    if (core_class == 0) begin
      ignored_arrivals++;
    end else if (core_class == 2 || toggle.media_class == MEDIA_OPTIONAL) begin
      optional_arrivals++;
      model.optional_instant(toggle.instant_time, cycle);
    end else begin
      if ($test$plusargs("trace")) begin
        note($sformatf("arrival %08h busy %0d waiting %0d load %0d rejected %0d", toggle.instant_time, model.busy,
                       model.waiting, model.load_active, model.rejected));
      end
      arrivals++;
      last_arrival_cycle = cycle;
      model.instant_arrival(toggle.instant_time, cycle);
    end
  endfunction

  // start of a core reset: the running and waiting instants are gone
  function automatic void core_reset_entered();
    foreach (model.expected[i]) begin
      if (!model.expected[i].optional && model.expected[i] != current &&
          cycle - model.expected[i].start_cycle > 3000) begin
        fail($sformatf("instant %08h started at cycle %0d was never sent", model.expected[i].instant_time,
                       model.expected[i].start_cycle));
      end
    end
    current = null;
    current_spurious = 1'b0;
    egress_index = 0;
    model.core_reset(cycle);
    expect_abort = 1'b1;
    judging = 1'b1;
    in_core_reset = 1'b1;
    core_resets++;
  endfunction

  // egress beat checker
  function automatic void packet_finished();
    if (!current_spurious && $test$plusargs("trace")) begin
      note($sformatf("packet %08h header %016h beats 1 and 40: %016h %016h", current.instant_time, current.beat[0],
                     current.beat[1], current.beat[40]));
    end
    if (!current_spurious) begin
      if (!current.optional) begin
        packets_done++;
        if (measure) begin
          longint taken;
          taken = cycle - current.arrival_cycle;
          if (taken > instant_cycles_max) instant_cycles_max = taken;
          if (taken > 2400) fail($sformatf("instant %08h took %0d cycles", current.instant_time, taken));
        end
        model.instant_done(cycle);
      end
    end else begin
      spurious_packets++;
    end
    last_done_cycle = cycle;
    current = null;
    current_spurious = 1'b0;
    egress_index = 0;
  endfunction

  function automatic void egress_beat(bit [63:0] data, bit last);
    if (expect_abort) begin
      if (data != ABORT_BEAT || !last) begin
        fail($sformatf("expected the abort beat after the reset, got %016h last %0d", data, last));
      end
      expect_abort = 1'b0;
      aborts++;
      return;
    end

    if (egress_index == 0) begin
      bit [31:0] header_time;
      header_time = data[31:0];
      if (data[63:60] != 4'h1) fail($sformatf("header type %h in %016h", data[63:60], data));
      while (model.expected.size() > 0 && model.expected[0].optional &&
             model.expected[0].instant_time != header_time) begin
        void'(model.expected.pop_front());
      end
      if (model.expected.size() > 0 && model.expected[0].instant_time == header_time) begin
        current = model.expected.pop_front();
        current_spurious = 1'b0;
        if (current.dropped_range > 0) begin
          int early;
          early = int'(8'(data[47:40] - current.beat[0][47:40]));
          if (early > current.dropped_range) begin
            fail($sformatf("header %016h: dropped count out of range, expected %016h plus up to %0d",
                           data, current.beat[0], current.dropped_range));
          end
          model.resolve(data[47:40], current);
        end
        if (data != current.beat[0]) begin
          fail($sformatf("header mismatch: expected %016h got %016h", current.beat[0], data));
        end
      end else if (cycle < spurious_until) begin
        // from a random start the media domain runs free until its reset acts
        current = null;
        current_spurious = 1'b1;
        if (data[59:52] != 8'h00) fail($sformatf("spurious header %016h has anchored streams", data));
      end else if (model.expected.size() > 0) begin
        fail($sformatf("header mismatch: expected %016h got %016h", model.expected[0].beat[0], data));
      end else begin
        fail($sformatf("unexpected packet with header %016h", data));
      end
      if ($test$plusargs("trace") && current != null) begin
        note($sformatf("header %016h, %0d cycles after arrival", data, cycle - current.arrival_cycle));
      end
      if (last) fail("m_axis_tlast set on a header beat");
      egress_index = 1;
      return;
    end

    if (current_spurious) begin
      if (data != 64'h0) fail($sformatf("spurious packet beat %0d is %016h", egress_index, data));
    end else if (data != current.beat[egress_index]) begin
      int k;
      k = egress_index;
      fail($sformatf("instant %08h beat %0d (channels %0d and %0d): expected %016h got %016h",
                     current.instant_time, k, 2 * k - 2, 2 * k - 1, current.beat[k], data));
    end
    if (last != (egress_index == 64)) fail($sformatf("m_axis_tlast %0d on beat %0d", last, egress_index));
    egress_index++;
    if (egress_index == PACKET_BEATS) packet_finished();
  endfunction

  // core clock: resets, arrivals, ingress driver, egress monitor
  always @(posedge clk) begin
    bit in_reset;
    bit withdraw_allowed;
    bit pending;
    in_reset = (rst_samples[2] == 1'b0);
    withdraw_allowed = (rst_samples[2] == 1'b0) || (rst_samples[3] == 1'b0);

    if (in_reset && !in_core_reset) core_reset_entered();
    if (!in_reset && in_core_reset) begin
      in_core_reset = 1'b0;
      release_cycle = cycle;
    end

    // instants crossing into the core
    for (int i = 0; i < toggles.size(); i++) begin
      toggles[i].edges_left--;
    end
    while (toggles.size() > 0 && toggles[0].edges_left <= 0) begin
      instant_arrives(toggles.pop_front());
    end

    // ingress
    if (s_axis_tvalid && s_axis_tready) begin
      if (judging && in_reset) fail("ingress beat accepted while the core is in reset");
      model.ingress_beat(s_axis_tdata, s_axis_tlast, cycle);
      ingress_beats++;
      if (ingress_queue.size() > 0) void'(ingress_queue.pop_front());
    end
    if (judging && in_reset && s_axis_tready) fail("s_axis_tready high while the core is in reset");

    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (ingress_queue.size() > 0 && ingress_queue[0].gap > 0) begin
        ingress_queue[0].gap--;
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {stim.random32(), stim.random32()};
        s_axis_tlast <= stim.random32() % 2 == 0;
      end else if (ingress_queue.size() > 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= ingress_queue[0].data;
        s_axis_tlast <= ingress_queue[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {stim.random32(), stim.random32()};
        s_axis_tlast <= stim.random32() % 2 == 0;
      end
    end

    // egress
    if (judging) begin
      if (in_reset && m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
      if (m_axis_tvalid && m_axis_tready) begin
        egress_beat(m_axis_tdata, m_axis_tlast);
        // ready falls in the next cycle, so exactly this many beats of the packet are taken
        if (current != null && !current_spurious && egress_index == stall_at_beat) begin
          ready_stall = 1'b1;
          stall_at_beat = -1;
        end
      end
      if (offer_held && !withdraw_allowed) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was taken");
        if (m_axis_tdata != held_data || m_axis_tlast != held_last) fail("egress beat changed while stalled");
      end
      offer_held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;

      // a started instant must keep the egress moving while it is ready
      pending = (current != null && !current_spurious);
      foreach (model.expected[i]) if (!model.expected[i].optional) pending = 1'b1;
      if (pending && !in_reset && m_axis_tready && !(m_axis_tvalid && m_axis_tready)) stall_count++;
      else stall_count = 0;
      if (stall_count > 2500) fail("no egress beat for 2500 ready cycles while an instant is pending");
    end

    if (model.errors.size() > 0) fail({"model: ", model.errors[0]});

    if (ready_stall) m_axis_tready <= 1'b0;
    else m_axis_tready <= (int'(stim.random32() % 100) < ready_percent);

    rst_samples <= {rst_samples[6:0], rst_n};
    cycle <= cycle + 1;
  end

  // ingress
  task automatic send(packet_t packet);
    foreach (packet[i]) begin
      ingress_entry_t entry;
      entry.data = packet[i].data;
      entry.last = packet[i].last;
      entry.gap = (gap_percent > 0 && stim.random_range(0, 99) < gap_percent) ? stim.random_range(1, gap_max) : 0;
      ingress_queue.push_back(entry);
    end
  endtask

  task automatic wait_ingress_idle();
    longint start;
    start = cycle;
    while (ingress_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 100000) fail("ingress stalled");
    end
  endtask

  task automatic send_wait(packet_t packet);
    send(packet);
    wait_ingress_idle();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // instant timing
  function automatic real media_ratio();
    return MEDIA_PERIOD_NS / period_ns;
  endfunction

  // a lower bound on the core cycles to the next instant arrival
  function automatic longint cycles_to_next_arrival();
    int edges;
    if (toggles.size() > 0 || media_step_request) return 0;
    if (media_reference_valid &&
        (media_time[31:6] != media_reference || media_register[31:6] != media_reference)) return 0;
    if (!media_counting) return 1000000;
    edges = (64 - int'(media_time[5:0])) % 64;
    return longint'(real'(edges) * media_ratio()) - 60;
  endfunction

  function automatic bit config_window_open(int length);
    return !model.waiting && model.unresolved.size() == 0 && !model.load_active && !in_core_reset &&
           cycle - last_arrival_cycle > 40 && cycles_to_next_arrival() > length + 60;
  endfunction

  // configuration away from instant starts, where the interface leaves the order free
  task automatic send_config(packet_t packet);
    longint start;
    start = cycle;
    while (!config_window_open(4 * packet.size())) begin
      @(posedge clk);
      if (cycle - start > 200000) fail("bench: no window for a configuration packet");
    end
    send_wait(packet);
    if (cycle - last_arrival_cycle <= 20 || model.waiting) fail("bench: configuration packet met an instant");
  endtask

  task automatic wait_packets(int count, int limit = 40000);
    longint start;
    start = cycle;
    while (packets_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("only %0d of %0d packets arrived", packets_done, count));
    end
  endtask

  task automatic wait_arrivals(int count, int limit = 40000);
    longint start;
    start = cycle;
    while (arrivals < count) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("only %0d of %0d instants arrived", arrivals, count));
    end
  endtask

  // all started instants have been sent and nothing else comes
  task automatic wait_egress_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (current != null || model.busy || model.waiting || model.expected.size() > 0 ||
           toggles.size() > 0 || model.unresolved.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        if (model.expected.size() > 0) fail($sformatf("instant %08h was never sent", model.expected[0].instant_time));
        fail("egress never went idle");
      end
    end
  endtask

  // media control
  task automatic media_step(bit [31:0] value);
    @(negedge clk_media);
    media_step_value = value;
    media_step_request = 1'b1;
    @(posedge clk_media);
    #1;
  endtask

  // stop the count well inside a 64 block
  task automatic media_stall();
    if (!media_counting) return;
    while (!(media_time[5:0] >= 6'd4 && media_time[5:0] <= 6'd50)) @(posedge clk);
    @(negedge clk_media);
    media_counting = 1'b0;
    media_stall_armed = 1'b0;
  endtask

  task automatic media_resume();
    @(negedge clk_media);
    media_counting = 1'b1;
  endtask

  // the next instant time while media_time is stalled off a boundary
  function automatic bit [31:0] next_instant_time();
    return {media_time[31:6] + 26'd1, 6'd0};
  endfunction

  // Resets and other inputs driven from test code change away from the
  // sampling edge, so the number of edges that see them does not depend on
  // the simulator's order of events within a time step.
  task automatic core_reset(int length, bit asynchronous = 1'b0);
    if (asynchronous) begin
      @(posedge clk);
      #(0.3 * period_ns);
    end else begin
      @(negedge clk);
    end
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic media_reset(int length);
    @(negedge clk_media);
    rst_media_n <= 1'b0;
    repeat (length) @(posedge clk_media);
    @(negedge clk_media);
    rst_media_n <= 1'b1;
  endtask

  // first reset: media domain quiet before the core leaves reset
  // The first instant after the media reset is not reported, so the count
  // runs past one boundary and then stalls until the test starts it again.
  task automatic startup(bit [31:0] media_base);
    media_time = {media_base[31:6], 6'd40};
    media_stall_value = {media_base[31:6] + 26'd1, 6'd8};
    media_stall_armed = 1'b1;
    media_counting = 1'b1;
    repeat (6) @(posedge clk_media);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk_media);
    @(negedge clk_media);
    rst_media_n <= 1'b1;
    send_wait(stim.flush_packet());
    while (media_counting) @(posedge clk);
  endtask

  // table contents
  bit [127:0] table_file [0:1023];

  task automatic load_table_file(int start = 0, int count = 1024);
    send_wait(stim.table_packet(start, stim.file_words(start, count)));
  endtask

  task automatic load_table_random(int start, int count);
    send_wait(stim.table_packet(start, stim.random_words(count)));
  endtask

  // rewrite the table words that a reset left open
  task automatic repair_table();
    for (int a = 0; a < 1024; a++) begin
      if (!model.table_known[a]) begin
        int count;
        count = 0;
        while (a + count < 1024 && !model.table_known[a + count]) count++;
        load_table_file(a, count);
      end
    end
  endtask

  // the eight blocks around bit n, so every slot holds a block near the window
  task automatic fill_channel(int channel, int n, bit [2047:0] bits, bit random_content);
    send(stim.fill_packets(channel, n, bits, random_content));
  endtask

  task automatic fill_stream(int stream, int n);
    for (int i = 0; i < 16; i++) send(stim.fill_packets(16 * stream + i, n, '0, 1'b1));
  endtask

  // stamps placing stream s at bit index near base at the next instant
  task automatic stamp_stream(int stream, bit [15:0] base, int distance);
    longint start;
    start = cycle;
    while (!config_window_open(8)) begin
      @(posedge clk);
      if (cycle - start > 200000) fail("bench: no window for a time stamp");
    end
    send_wait(stim.stamp_packet(stream, base, next_instant_time() - 32'(distance)));
    if (cycle - last_arrival_cycle <= 20 || model.waiting) fail("bench: time stamp met an instant");
  endtask

  // workload: all channels converted, payload written ahead of the instants
  int next_block [8];

  // Blocks up to three ahead of the newest one read fall in slots that
  // neither this instant nor the next one reads. They are written one block
  // of every stream at a time, nearest first, so each is in place before an
  // instant can reach it.
  task automatic write_ahead();
    bit more;
    do begin
      more = 1'b0;
      for (int s = 0; s < 8; s++) begin
        int newest;
        int ahead;
        if (!model.anchored[s]) continue;
        newest = ((int'(model.position[s][47:32]) + 1) >> 8) & 255;
        ahead = int'($signed(8'(next_block[s] - newest)));
        if (ahead < 0 || ahead > 3) continue;
        for (int i = 0; i < 16; i++) send(stim.payload_packet(16 * s + i, next_block[s], stim.random_block()));
        next_block[s] = (next_block[s] + 1) & 255;
        more = 1'b1;
      end
    end while (more);
  endtask

  task automatic restamp(int stream);
    bit [47:0] ahead;
    ahead = model.position[stream] + 48'(64'd20 * 64'(model.rate[stream]));
    send_config(stim.stamp_packet(stream, ahead[47:32], model.last_time + 32'd20));
  endtask

  task automatic test_workload(int instants, bit always_ready);
    int base [8];
    int first_n [8];
    bit [31:0] rates [8];

    measure = always_ready;
    gap_percent = 10;
    gap_max = 3;
    ready_percent = always_ready ? 100 : 60;
    startup(32'h4000_0000 + 32'(stim.random_range(0, 63) << 6));
    load_table_file();

    for (int s = 0; s < 8; s++) begin
      int distance;
      rates[s] = stim.near_half_rate();
      base[s] = stim.random_range(0, 65535);
      if (s == 3) base[s] = 65535 - 40;
      distance = stim.random_range(0, 255);
      first_n[s] = (base[s] + int'((longint'(distance) * longint'(rates[s])) >> 32)) & 65535;
      send_config(stim.rate_packet(s, rates[s]));
      stamp_stream(s, 16'(base[s]), distance);
    end
    for (int s = 0; s < 8; s++) begin
      fill_stream(s, first_n[s]);
      // the first instant rewrites the three blocks ahead while its passes
      // read the window store, and later instants read them
      next_block[s] = ((((first_n[s] + 1) >> 8) + 1) & 255);
    end
    wait_ingress_idle();
    media_resume();

    for (int k = 1; k <= instants; k++) begin
      wait_arrivals(k);
      write_ahead();
      if (k % 3 == 0) restamp(stim.random_range(0, 7));
    end
    wait_egress_idle();
    if (measure) $display("FIGURE instant_cycles %0d", instant_cycles_max);
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    bit parity_seen [2];
    int base;

    startup(32'h0100_0000);
    load_table_file();
    foreach (parity_seen[i]) parity_seen[i] = 1'b0;
    base = stim.random_range(0, 65535);
    for (int s = 0; s < 8; s++) begin
      if (s != 0 && s != 1 && s != 6) continue;
      fill_stream(s, base + 100);
      send_config(stim.rate_packet(s, stim.near_half_rate()));
      stamp_stream(s, 16'(base), stim.random_range(0, 200));
    end
    send_config(stim.enable_packet(6, 16'(stim.random32())));
    wait_ingress_idle();
    media_resume();
    wait_packets(1);

    // reset during an egress packet and an ingress payload packet, with counts to clear
    for (int round = 0; round < 2; round++) begin
      int target;
      target = packets_done + 1;
      send_config(stim.single({4'hB, 60'h0}));
      send_config(stim.single({4'hC, 60'h0}));
      wait_packets(target);
      target = packets_done + 1;
      if (model.rejected == 0) fail("bench: no rejected packets before the core reset");
      while (!(current != null && egress_index >= 20 + 10 * round)) @(posedge clk);
      parity_seen[media_flag] = 1'b1;
      gap_percent = 0;
      send(stim.payload_packet(17, 5, stim.random_block()));
      while (ingress_queue.size() > 3) @(posedge clk);
      core_reset(round == 0 ? 6 : 4, round == 1);

      // the interrupted packet ends on its own beats, then the flush
      send(stim.flush_packet());
      send(stim.payload_packet(17, 5, stim.random_block()));
      send_config(stim.rate_packet(1, stim.near_half_rate()));
      send_config(stim.enable_packet(6, 16'(stim.random32())));
      for (int s = 0; s < 8; s++) begin
        if (s == 0 || s == 1 || s == 6) stamp_stream(s, 16'(base + 64 * round), stim.random_range(0, 255));
      end
      wait_packets(target);
    end

    // reset during a table load while no instant runs
    wait_egress_idle();
    media_stall();
    parity_seen[media_flag] = 1'b1;
    begin
      bit [127:0] words [$];
      for (int i = 0; i < 1024; i++) words.push_back(stim.random_word());
      send(stim.table_packet(0, words));
    end
    while (ingress_queue.size() > 1400) @(posedge clk);
    core_reset(4);
    wait_ingress_idle();
    send_wait(stim.flush_packet());
    repair_table();
    for (int s = 0; s < 8; s++) begin
      if (s == 0 || s == 1 || s == 6) stamp_stream(s, 16'(base + 500), stim.random_range(0, 255));
    end
    media_resume();
    wait_packets(packets_done + 2);
    wait_egress_idle();
    if (!parity_seen[0] || !parity_seen[1]) fail("bench: core resets did not meet both flag values");
    if (aborts != core_resets) fail($sformatf("%0d abort beats after %0d resets", aborts, core_resets));
  endtask

  // media reset in mid-traffic
  task automatic test_media_reset();
    bit parity_first;
    int done;

    startup(32'h7FFF_F000);
    load_table_file();
    for (int s = 2; s <= 3; s++) begin
      fill_stream(s, 3000 * s + 100);
      send_config(stim.rate_packet(s, stim.near_half_rate()));
      stamp_stream(s, 16'(3000 * s), stim.random_range(0, 200));
    end
    wait_ingress_idle();
    media_resume();
    wait_packets(1);

    // short media reset while an instant runs, which is finished
    wait_arrivals(arrivals + 1);
    done = packets_done;
    wait_cycles(400);
    parity_first = media_flag;
    media_reset(5);

    // a step in the first cycle after the reset only moves the reference
    @(negedge clk_media);
    media_step_value = {media_time[31:6] + 26'd1, 6'd5};
    media_step_request = 1'b1;
    send_config(stim.rate_packet(2, stim.near_half_rate()));
    wait_packets(done + 1);
    if (media_raises != 0) fail("bench: an instant was raised too early after the media reset");

    // instant 128 cycles on is not reported, 192 cycles on is, and keeps the anchor
    wait_packets(done + 2, 20000);
    if (media_unreported < 2) fail("bench: no unreported instant after the media reset");
    if (!model.anchored[2]) fail("bench: stream 2 lost its anchor over the short media reset");

    // reset while idle with the other flag value, and a jump so the anchor is lost
    wait_egress_idle();
    while (media_flag == parity_first) begin
      wait_packets(packets_done + 1);
      wait_egress_idle();
    end
    media_stall();
    fork
      media_reset(6);
      begin
        repeat (4) @(posedge clk_media);
        #1;
        media_step_value = {media_time[31:6] + 26'd16, 6'd3};
        media_step_request = 1'b1;
      end
    join
    repeat (8) @(posedge clk_media);
    media_resume();
    wait_packets(packets_done + 1, 20000);
    if (model.anchored[2] || model.anchored[3]) fail("bench: streams kept their anchor over the jump");
    stamp_stream(2, 16'd9000, 30);
    wait_packets(packets_done + 2, 20000);
    wait_egress_idle();
  endtask

  // resets at their minimum length, swept across an instant's crossing
  task automatic sweep_core_reset(int offset, int length = 4);
    real toggle_ns;
    longint arrival;
    longint assert_cycle;

    @(negedge clk_media);
    media_step_value = {media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))};
    media_step_request = 1'b1;

    // the step lands on the next media edge, the toggle one edge later
    toggle_ns = $realtime + 22.145 + 2.0 * MEDIA_PERIOD_NS;
    arrival = longint'($floor((toggle_ns - clk_low_ns) / period_ns)) + 3;
    assert_cycle = arrival + offset - length - 4;
    while (cycle < assert_cycle) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    send(stim.flush_packet());
    wait_cycles(700);
  endtask

  // The step reaches the pin at media edge 5, so the media domain raises the
  // instant at edge 7. The reset is first sampled low at edge 5 + offset.
  task automatic sweep_media_reset(int offset);
    for (int edge_index = 0; edge_index <= 14; edge_index++) begin
      @(posedge clk_media);
      #1;
      if (edge_index == 4 + offset) rst_media_n <= 1'b0;
      if (edge_index == 8 + offset) rst_media_n <= 1'b1;
      if (edge_index == 4) begin
        media_step_value = {media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))};
        media_step_request = 1'b1;
      end
    end

    // first instant after the reset is not reported, the second is
    repeat (4) @(posedge clk_media);
    media_step({media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))});
    repeat (4) @(posedge clk_media);
    media_step({media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))});
    wait_cycles(800);
    core_reset(4);
    send(stim.flush_packet());
    wait_cycles(300);
  endtask

  task automatic test_reset_sweep();
    // both resets at their minimum length from whatever state the run starts in
    media_time = 32'h00AB_CD00 + 32'd10;
    media_counting = 1'b0;
    spurious_until = 6000;
    fork
      begin
        while (cycle < 3) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge clk_media);
        @(negedge clk_media);
        rst_media_n <= 1'b1;
      end
    join
    send(stim.flush_packet());
    wait_cycles(6500);
    if (aborts != 1) fail("no abort beat after the first reset");

    // core reset alone, released across the crossing
    for (int offset = -16; offset <= 14; offset++) sweep_core_reset(offset);
    for (int offset = -120; offset < -16; offset += 13) sweep_core_reset(offset);

    // longer resets with the crossing well inside them
    for (int offset = 6; offset <= 36; offset += 10) sweep_core_reset(offset, 40);
    if (ignored_arrivals < 4) fail("bench: too few instants fell inside a reset");

    // media reset alone, around the edge that raises the instant
    for (int offset = -4; offset <= 3; offset++) sweep_media_reset(offset);

    // both together
    for (int round = 0; round < 3; round++) begin
      @(negedge clk_media);
      media_step_value = {media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))};
      media_step_request = 1'b1;
      repeat (round + 1) @(posedge clk_media);
      fork
        core_reset(4);
        media_reset(4);
      join
      send(stim.flush_packet());
      repeat (6) @(posedge clk_media);
      media_step({media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))});
      repeat (4) @(posedge clk_media);
      media_step({media_time[31:6] + 26'd1, 6'(stim.random_range(0, 40))});
      wait_cycles(3000);
    end
    wait_egress_idle();
    if (aborts != core_resets) fail($sformatf("%0d abort beats after %0d resets", aborts, core_resets));
    note($sformatf("%0d instants reported, %0d optional, %0d ignored in reset, %0d unreported after a media reset",
                   arrivals, optional_arrivals, ignored_arrivals, media_unreported));
  endtask

  // rst_n asserted in each cycle of an ingress packet
  task automatic test_ingress_reset();
    int base;
    startup(32'h0000_1000);
    load_table_file();
    base = stim.random_range(0, 65535);
    fill_stream(0, base + 200);
    wait_ingress_idle();
    wait_cycles(400);
    gap_percent = 0;

    for (int kind = 0; kind < 2; kind++) begin
      for (int taken = 0; taken <= 6; taken++) begin
        packet_t packet;
        bit [31:0] instant_time;
        longint start;
        longint first;
        longint assert_at;

        // At a falling edge, cycle is the index of the next rising edge. The
        // packet is offered from edge first - 1, so its first beat can be taken
        // at edge first, and the logic is in reset from the fourth edge that
        // samples rst_n low. With ready high that leaves `taken` beats taken.
        if (kind == 0) packet = stim.payload_packet(127, stim.random_range(0, 255), stim.random_block());
        else packet = stim.rate_packet(0, stim.near_half_rate());
        @(negedge clk);
        first = cycle + 4;
        assert_at = first + taken - 3;
        start = ingress_beats;
        while (cycle <= first - 1 || cycle <= assert_at) begin
          if (cycle == first - 1) send(packet);
          if (cycle == assert_at) rst_n <= 1'b0;
          @(negedge clk);
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
        if ($test$plusargs("trace")) note($sformatf("%0d beats taken before the reset", ingress_beats - start));
        start = cycle;

        // remainder, flush, then the packets that must be parsed
        send(stim.flush_packet());
        instant_time = next_instant_time();
        send(stim.stamp_packet(0, 16'(base), instant_time - 32'(stim.random_range(0, 200))));
        send(stim.enable_packet(0, 16'(stim.random32())));
        send(stim.rate_packet(0, stim.near_half_rate()));
        wait_ingress_idle();
        wait_cycles(20);
        media_step(instant_time + 32'(stim.random_range(0, 40)));
        while (!(current != null && egress_index > 12)) begin
          @(posedge clk);
          if (cycle - start > 3000) fail("no packet after the reset");
        end
        if (current.beat[0][59:52] != 8'h01) fail("bench: the stamp did not anchor stream 0");
        core_reset(4);
        send_wait(stim.flush_packet());
        wait_cycles(40);
      end
    end

    // and one whole instant after the last reset
    stamp_stream(0, 16'(base), 10);
    media_step(next_instant_time());
    wait_packets(1, 6000);
    wait_egress_idle();
  endtask

  // egress back-pressure
  task automatic test_backpressure();
    int dropped_before;
    startup(32'h2222_0000);
    load_table_file();
    for (int s = 4; s <= 5; s++) begin
      fill_stream(s, 20000 + 100);
      send_config(stim.rate_packet(s, stim.near_half_rate()));
      stamp_stream(s, 16'd20000, stim.random_range(0, 255));
    end
    wait_ingress_idle();
    media_resume();

    // random ready at several rates
    for (int i = 0; i < 4; i++) begin
      ready_percent = (i == 0) ? 50 : (i == 1) ? 25 : (i == 2) ? 90 : 35;
      wait_packets(i + 1);
    end
    ready_percent = 100;
    wait_egress_idle();

    // A stall after a given number of beats, with a second instant waiting.
    // The running instant's last beats fill the egress while the waiting one
    // starts, so its header must queue behind them. At 46 beats the rest of
    // the packet just fits the specification's FIFO, skid buffer and output
    // register, and the counts around it cover a change of those depths.
    media_stall();
    for (int beats = 43; beats <= 50; beats++) begin
      int count;
      longint start;
      count = arrivals;
      media_step(next_instant_time());
      wait_arrivals(count + 1, 5000);
      start = cycle;
      stall_at_beat = beats;
      if ($test$plusargs("trace")) note($sformatf("egress stalls after %0d beats", beats));
      wait_cycles(1000);
      media_step(next_instant_time());
      wait_arrivals(count + 2, 5000);
      if (!model.busy || !model.waiting) fail("bench: the second instant did not arrive during the first");
      while (cycle < start + 2800) @(posedge clk);
      if (!ready_stall) fail("bench: the stall point was never reached");
      ready_stall = 1'b0;
      wait_egress_idle();
    end
    media_resume();

    // a stall that outlasts instants: one waits, the rest are dropped
    wait_arrivals(arrivals + 1);
    while (!(current != null && egress_index >= 6)) @(posedge clk);
    ready_stall = 1'b1;
    media_stall();
    dropped_before = model.instants_dropped;
    media_step(media_time + 32'd64);
    repeat (3) @(posedge clk_media);
    media_step(media_time + 32'd64);
    repeat (3) @(posedge clk_media);
    // one instant each media cycle, enough to wrap the dropped count
    for (int i = 0; i < 260; i++) begin
      @(negedge clk_media);
      media_step_value = media_time + 32'd64;
      media_step_request = 1'b1;
    end
    repeat (4) @(posedge clk_media);
    wait_cycles(400);
    ready_stall = 1'b0;
    wait_egress_idle();
    if (model.instants_dropped - dropped_before != 261) begin
      fail($sformatf("bench: %0d instants dropped, planned 261", model.instants_dropped - dropped_before));
    end

    // a core reset clears the dropped count
    if (model.dropped == 0) fail("bench: no dropped count before the core reset");
    core_reset(4);
    send_wait(stim.flush_packet());

    // the streams lost their anchor in the jump, so stamp them again
    for (int s = 4; s <= 5; s++) stamp_stream(s, 16'd30000, stim.random_range(0, 255));
    fill_stream(4, 30100);
    fill_stream(5, 30100);
    wait_ingress_idle();
    ready_percent = 70;
    media_resume();
    wait_packets(packets_done + 3);
    ready_percent = 100;
    wait_egress_idle();
  endtask

  // table loads
  task automatic test_table_load();
    longint held_from;
    longint first_data;
    int done;
    startup(32'h1357_9000);
    load_table_file();
    for (int s = 0; s < 8; s += 5) begin
      fill_stream(s, 12000 + 100);
      send_config(stim.rate_packet(s, stim.near_half_rate()));
      stamp_stream(s, 16'd12000, stim.random_range(0, 255));
    end
    wait_ingress_idle();
    media_resume();
    wait_packets(1);

    // load during an instant: held until it ends, the next instant waits for it
    wait_arrivals(arrivals + 1);
    done = packets_done;
    wait_cycles(300);
    held_from = ingress_beats;
    send(stim.table_packet(0, stim.random_words(1024)));
    while (ingress_beats < held_from + 2) @(posedge clk);
    first_data = cycle;
    while (packets_done == done) @(posedge clk);
    if (first_data < last_done_cycle - END_WINDOW) begin
      fail($sformatf("table data taken at cycle %0d while the instant ran to cycle %0d, %0d beats before its end",
                     first_data, last_done_cycle, ingress_beats - held_from));
    end
    wait_ingress_idle();
    wait_packets(done + 3, 20000);
    wait_egress_idle();

    // short and cut loads, away from instant starts; an instant in progress holds them
    while (!config_window_open(1500)) @(posedge clk);
    begin
      packet_t packet;
      bit [127:0] words [$];
      int phase_start;
      phase_start = 256 * stim.random_range(0, 3) + stim.random_range(0, 200);
      for (int i = 0; i < 8; i++) words.push_back(stim.random_word());
      packet = stim.table_packet(phase_start, words);
      packet = packet[0:7];
      packet[7].last = 1'b1;
      send_wait(packet);
      packet = stim.table_packet(phase_start + 40, words);
      packet = packet[0:0];
      packet[0].last = 1'b1;
      send_wait(packet);
      packet = stim.table_packet(1000, words);
      packet[16].last = 1'b0;
      packet.push_back({1'b0, 64'h5});
      packet.push_back({1'b1, 64'h6});
      send_wait(packet);
      words.delete();
      for (int i = 0; i < 48; i++) words.push_back(stim.random_word());
      send_wait(stim.table_packet(1000, words));
    end
    wait_packets(packets_done + 2);
    wait_egress_idle();

    // and back to the real tables
    media_stall();
    load_table_file();
    media_resume();
    wait_packets(packets_done + 1);
    wait_egress_idle();
  endtask

  // time stamps, rates and media_time steps
  task automatic instant_at(bit [31:0] instant_time);
    int count;
    count = arrivals;
    media_stall();
    media_step(instant_time);
    wait_arrivals(count + 1, 5000);
  endtask

  task automatic test_time_base();
    bit [31:0] t;
    int count;
    startup(32'hFFFF_FD00);
    load_table_file();
    for (int s = 0; s < 4; s++) fill_stream(s, 4000 * s + 300);
    fill_stream(6, 65500);
    wait_ingress_idle();

    // stamps of every kind ahead of the first instant
    t = next_instant_time();
    for (int s = 0; s < 6; s++) send_config(stim.rate_packet(s, stim.near_half_rate()));
    send_config(stim.rate_packet(6, 32'hE38E_38E4));
    send_config(stim.rate_packet(7, 32'h1234_5678));
    send_config(stim.stamp_packet(0, 16'd300, t));
    send_config(stim.stamp_packet(1, 16'd4000, t - 32'd255));
    send_config(stim.stamp_packet(2, 16'd8000, t - 32'd256));
    send_config(stim.stamp_packet(3, 16'd12000, t + 32'd1));
    send_config(stim.stamp_packet(4, 16'd100, t - 32'd10));
    send_config(stim.stamp_packet(4, 16'd5000, t - 32'd20));
    send_config(stim.stamp_packet(6, 16'd65500, t - 32'd40));
    send_config(stim.stamp_packet(7, 16'd700, t + 32'h8000_0000));
    send_config(stim.enable_packet(0, 16'hA5F0));
    send_config(stim.enable_packet(4, 16'h0000));
    send_config(stim.enable_packet(7, 16'h0000));
    media_resume();
    wait_packets(1);

    // rate change between instants, and a stale stamp for an anchored stream
    send_config(stim.rate_packet(0, 32'h7FF0_1234));
    send_config(stim.rate_packet(1, 32'h8123_4567));
    send_config(stim.stamp_packet(1, 16'd9999, model.last_time - 32'd300));
    send_config(stim.stamp_packet(2, 16'd8000, model.last_time + 32'd10));
    wait_packets(2);
    send_config(stim.rate_packet(6, 32'h8000_0000));
    send_config(stim.stamp_packet(7, 16'd700, model.last_time + 32'd70));
    wait_packets(3);
    wait_egress_idle();

    // stalled between boundaries, then stalled on the last instant's own value
    media_stall();
    wait_cycles(4000);
    media_step({media_time[31:6], 6'd0});
    wait_cycles(3000);
    if (arrivals != 3) fail("bench: an instant came from a stalled count");
    media_resume();
    wait_packets(4);
    wait_egress_idle();

    // forward steps of 200, 255 and 256 media cycles, across the wrap of media_time
    wait_cycles(1000);
    t = model.last_time;
    instant_at(t + 32'd200);
    wait_egress_idle();
    instant_at(t + 32'd455);
    wait_egress_idle();
    if (!model.anchored[0]) fail("bench: a step of 255 lost the anchor");
    send_config(stim.stamp_packet(3, 16'd20000, t + 32'd500));
    instant_at(t + 32'd711);
    wait_egress_idle();
    if (model.anchored[0] || !model.anchored[3]) fail("bench: a step of 256 kept the anchor");

    // backward steps: within 255 the position moves back, beyond it the anchor is lost
    for (int s = 0; s < 4; s++) send_config(stim.stamp_packet(s, 16'(4000 * s + 300), model.last_time - 32'd3));
    instant_at(model.last_time + 32'd64);
    wait_egress_idle();
    instant_at(model.last_time - 32'd200);
    wait_egress_idle();
    instant_at(model.last_time - 32'd255);
    wait_egress_idle();
    if (!model.anchored[1]) fail("bench: a step back of 255 lost the anchor");

    // two instants close together: the second waits and uses its own time
    media_stall();
    count = arrivals;
    media_step({model.last_time[31:6] + 26'd1, 6'd50});
    repeat (20) @(posedge clk_media);
    media_step(media_time + 32'd20);
    wait_arrivals(count + 2, 5000);
    wait_egress_idle(20000);
    instant_at(model.last_time - 32'd256);
    wait_egress_idle();
    if (model.anchored[1]) fail("bench: a step back of 256 kept the anchor");

    // and counting again
    for (int s = 0; s < 4; s++) send_config(stim.stamp_packet(s, 16'(4000 * s + 300), model.last_time - 32'd3));
    media_resume();
    wait_packets(packets_done + 3);
    wait_egress_idle();
  endtask

  // malformed and unknown packets
  task automatic test_malformed();
    packet_t packet;
    startup(32'h5555_0000);
    load_table_file();
    fill_stream(0, 2000 + 100);
    send_config(stim.rate_packet(0, stim.near_half_rate()));
    stamp_stream(0, 16'd2000, 100);
    wait_ingress_idle();
    media_resume();
    wait_packets(1);

    // payload cut at every beat, and one too long, for slots in use
    for (int cut = 0; cut <= 4; cut++) begin
      while (!config_window_open(40)) @(posedge clk);
      packet = stim.payload_packet(stim.random_range(0, 15), ((int'(model.position[0][47:32]) >> 8) - stim.random_range(0, 3)) & 255,
                              stim.random_block());
      if (cut < 4) begin
        packet = packet[0:cut];
        packet[cut].last = 1'b1;
      end else begin
        packet[4].last = 1'b0;
        packet.push_back({1'b0, 64'h1});
        packet.push_back({1'b1, 64'h2});
      end
      send_wait(packet);
    end

    // configuration packets run long
    while (!config_window_open(40)) @(posedge clk);
    packet = stim.rate_packet(0, 32'h1234_5678);
    packet[0].last = 1'b0;
    packet.push_back({1'b1, 64'h0});
    send_wait(packet);
    packet = stim.stamp_packet(0, 16'd1, model.last_time);
    packet[0].last = 1'b0;
    packet.push_back({1'b0, 64'h0});
    packet.push_back({1'b1, 64'h0});
    send_wait(packet);
    packet = stim.enable_packet(0, 16'h0000);
    packet[0].last = 1'b0;
    packet.push_back({1'b1, 64'h0});
    send_wait(packet);
    packet = stim.flush_packet();
    packet[0].last = 1'b0;
    packet.push_back({1'b1, 64'h0});
    send_wait(packet);
    wait_packets(packets_done + 1);

    // unknown types with and without beats after the header
    for (int kind = 6; kind < 16; kind++) begin
      while (!config_window_open(40)) @(posedge clk);
      packet = stim.single({4'(kind), 60'h0} | {4'h0, stim.random32(), 28'h0});
      if (kind % 2 == 0) begin
        packet[0].last = 1'b0;
        for (int i = 0; i < kind - 5; i++) packet.push_back({i == kind - 6, stim.random32(), stim.random32()});
      end
      send_wait(packet);
    end

    // good packets with the unnamed header bits set
    while (!config_window_open(200)) @(posedge clk);
    packet = stim.rate_packet(0, stim.near_half_rate());
    packet[0].data[59] = 1'b1;
    packet[0].data[55:32] = 24'(stim.random32());
    send_wait(packet);
    packet = stim.enable_packet(0, 16'hFF7E);
    packet[0].data[55:16] = 40'({stim.random32(), stim.random32()});
    send_wait(packet);
    packet = stim.flush_packet();
    packet[0].data[59:0] = 60'({stim.random32(), stim.random32()});
    send_wait(packet);
    packet = stim.payload_packet(3, ((int'(model.position[0][47:32]) >> 8) + 2) & 255, stim.random_block());
    packet[0].data[59:47] = 13'(stim.random32());
    packet[0].data[39:8] = stim.random32();
    send_wait(packet);
    wait_packets(packets_done + 1);

    // enough rejected packets to wrap the count
    while (!config_window_open(1200)) @(posedge clk);
    for (int i = 0; i < 260; i++) send(stim.single({4'(stim.random_range(6, 15)), 60'(stim.random32())}));
    wait_ingress_idle();
    packet = stim.stamp_packet(0, 16'd2000, model.last_time - 32'd300);
    while (!config_window_open(40)) @(posedge clk);
    send_wait(packet);
    wait_packets(packets_done + 2);
    wait_egress_idle();
  endtask

  // full-scale and overdriven DSD
  task automatic test_full_scale();
    int peak;
    int low;
    int saturated;
    int tone_samples;
    real correlation;
    real energy;
    real error_energy;
    int base;
    startup(32'h0F0F_0000);
    load_table_file();
    base = stim.random_range(0, 65535);

    // channel kinds: tones at half scale, overdriven tones, DC, all ones and all zeros
    for (int c = 0; c < 128; c++) begin
      bit [2047:0] bits;
      int kind;
      kind = c % 16;
      if (kind < 8) bits = stim.modulated(0.0, 0.5, 2.0 * 3.14159265358979 * real'(c) / 128.0);
      else if (kind < 11) bits = stim.modulated(0.0, 0.45, 2.0 * 3.14159265358979 * real'(c) / 128.0);
      else if (kind == 11) bits = stim.modulated(0.0, 0.9, real'(c));
      else if (kind == 12) bits = stim.modulated(0.5, 0.0, 0.0);
      else if (kind == 13) bits = '1;
      else if (kind == 14) bits = '0;
      else bits = stim.modulated(-0.5, 0.0, 0.0);
      fill_channel(c, base, bits, 1'b0);
    end
    for (int s = 0; s < 8; s++) begin
      send_config(stim.rate_packet(s, stim.near_half_rate()));
      stamp_stream(s, 16'(base + 100 * s), stim.random_range(0, 255));
    end
    wait_ingress_idle();
    media_resume();

    saturated = 0;
    tone_samples = 0;
    correlation = 0.0;
    energy = 0.0;
    error_energy = 0.0;
    for (int k = 1; k <= 4; k++) begin
      wait_arrivals(k);
      for (int c = 0; c < 128; c++) begin
        int value;
        value = model.sample(c);
        if (c % 16 >= 8 && c % 16 < 11) begin
          // the phase filters are centred 511.9375 bits behind the position
          real place;
          real ideal;
          place = real'(model.position[c / 16]) / 4294967296.0 - 511.9375;
          ideal = 0.45 * 16777216.0 * $sin(2.0 * 3.14159265358979 * place / 2048.0 +
                                           2.0 * 3.14159265358979 * real'(c) / 128.0);
          correlation += real'(value) * ideal;
          energy += ideal * ideal;
          error_energy += (real'(value) - ideal) * (real'(value) - ideal);
          tone_samples++;
        end
        if (c % 16 == 13 && value != 8388607) fail($sformatf("model: all ones on channel %0d gives %0d", c, value));
        if (c % 16 == 14 && value != -8388608) fail($sformatf("model: all zeros on channel %0d gives %0d", c, value));
        if (c % 16 == 11 && (value == 8388607 || value == -8388608)) saturated++;
      end
    end
    wait_egress_idle();

    // the model's own peak, over one period of the half-scale tone on channel 0
    begin
      bit [47:0] kept;
      kept = model.position[0];
      peak = 0;
      low = 0;
      for (int k = 0; k < 512; k++) begin
        int value;
        model.position[0] = kept + {16'd4 * 16'(k), 32'h0};
        value = model.sample(0);
        if (value > peak) peak = value;
        if (value < low) low = value;
      end
      model.position[0] = kept;
    end
    note($sformatf("tone peaks %0d and %0d at half scale, %0d saturated samples of overdriven tones", peak, low, saturated));
    note($sformatf("0.45 tone: gain %f, error %f of the amplitude over %0d samples", correlation / energy,
                   $sqrt(error_energy / energy), tone_samples));
    if (correlation / energy < 0.99 || correlation / energy > 1.01) fail("model: the tone gain is off by more than 1%");
    if (error_energy / energy > 0.0004) fail("model: the tone is more than 2% off the ideal sine");
    if (peak < 8220836 || low > -8220836) fail("model: half-scale tone does not come within 2% of full scale");
    if (saturated == 0) fail("model: the overdriven tone never saturates");
  endtask

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 400000;
    while (cycle < limit) @(posedge clk);
    fail("watchdog");
  end

  // run selection
  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    stim = new();
    if ($value$plusargs("seed=%d", seed)) stim.seed(seed);
    $readmemh("tests/cases/partial_sums.hex", table_file);
    for (int a = 0; a < 1024; a++) stim.table_file[a] = table_file[a];

    case (test_name)
      "workload": test_workload(16, 1'b1);
      "traffic": test_workload(10, 1'b0);
      "core_reset": test_core_reset();
      "media_reset": test_media_reset();
      "reset_sweep": test_reset_sweep();
      "ingress_reset": test_ingress_reset();
      "backpressure": test_backpressure();
      "table_load": test_table_load();
      "time_base": test_time_base();
      "malformed": test_malformed();
      "full_scale": test_full_scale();
      default: fail("unknown test");
    endcase

    wait_cycles(50);
    if (ingress_queue.size() != 0) fail("ingress beats left over");
    if (current != null || model.expected.size() > 0 && !model.expected[0].optional) fail("egress packets left over");
    if (expect_abort) fail("no abort beat after the last reset");
    note($sformatf("%0d instants checked, %0d spurious, %0d ingress beats, %0d core resets", packets_done,
                   spurious_packets, ingress_beats, core_resets));
    $display("BENCH PASS");
    $finish;
  end

endmodule
