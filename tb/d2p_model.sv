// Packet-level reference model of dsd2pcm
package d2p_model_pkg;

  import d2p_filter_pkg::OUTPUT_SHIFT;

  localparam int CHANNELS = 128;
  localparam int STREAMS = 8;
  localparam int SLOTS = 8;
  localparam int TABLE_WORDS = 1024;
  localparam int PACKET_BEATS = 65;

  localparam bit [63:0] ABORT_BEAT = 64'hF000_0000_0000_0000;

  // Arrivals closer than this to the last beat of the running instant may
  // have come before or after its internal end, so their fate is read back
  // from the next header. The bench keeps m_axis_tready high over the end of
  // any instant that has a waiting one behind it.
  localparam longint END_WINDOW = 300;

  // Writes this close before a core reset may or may not reach the SRAMs.
  localparam longint RESET_WRITE_WINDOW = 64;

  typedef enum {PARSE_HEADER, PARSE_BODY, PARSE_DROP} parse_state_e;

  typedef struct {
    bit [31:0] instant_time;
    longint    arrival;
  } arrival_t;

  // expected egress packet of one instant
  class d2p_packet;
    bit [31:0] instant_time;
    bit [63:0] beat [PACKET_BEATS];
    bit        optional;
    int        dropped_range;
    longint    start_cycle;
    longint    arrival_cycle;
  endclass

  class d2p_model;

    // configuration state
    bit [31:0] rate [STREAMS];
    bit [15:0] enable [STREAMS];
    bit        stamp_pending [STREAMS];
    bit [15:0] stamp_bit [STREAMS];
    bit [31:0] stamp_time [STREAMS];
    bit [47:0] position [STREAMS];
    bit        anchored [STREAMS];
    bit [31:0] last_time;
    bit [7:0]  dropped;
    bit [7:0]  rejected;

    // tables and bit history, kept over a reset
    bit [127:0] table_word [TABLE_WORDS];
    bit         table_known [TABLE_WORDS];
    longint     table_written [TABLE_WORDS];
    bit [255:0] slot [CHANNELS][SLOTS];
    bit         slot_known [CHANNELS][SLOTS];
    longint     slot_written [CHANNELS][SLOTS];

    // parser
    parse_state_e parse_state;
    bit [63:0]    header;
    bit [3:0]     kind;
    int           body_beats;
    int           body_index;
    bit [255:0]   block;
    bit [63:0]    word_low;

    // instant scheduling
    bit        busy;
    bit        waiting;
    arrival_t  waiting_instant;
    bit        load_active;
    arrival_t  contenders [$];
    arrival_t  unresolved [$];
    bit [7:0]  unresolved_base;
    int        instants_dropped;

    d2p_packet expected [$];
    string     errors [$];

    function new();
      for (int a = 0; a < TABLE_WORDS; a++) begin
        table_word[a] = '0;
        table_known[a] = 1'b0;
        table_written[a] = -1000;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot[c][s] = '0;
          slot_known[c][s] = 1'b0;
          slot_written[c][s] = -1000;
        end
      end
      instants_dropped = 0;
      core_reset(0);
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // core reset
    function void core_reset(longint now);
      for (int s = 0; s < STREAMS; s++) begin
        rate[s] = 32'h8000_0000;
        enable[s] = 16'hFFFF;
        stamp_pending[s] = 1'b0;
        stamp_bit[s] = '0;
        stamp_time[s] = '0;
        position[s] = '0;
        anchored[s] = 1'b0;
      end
      last_time = '0;
      dropped = '0;
      rejected = '0;
      parse_state = PARSE_DROP;
      busy = 1'b0;
      waiting = 1'b0;
      load_active = 1'b0;
      contenders.delete();
      unresolved.delete();
      expected.delete();

      // a write that completed just before the reset may be lost with the staging
      for (int a = 0; a < TABLE_WORDS; a++) begin
        if (now - table_written[a] < RESET_WRITE_WINDOW) table_known[a] = 1'b0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (now - slot_written[c][s] < RESET_WRITE_WINDOW) slot_known[c][s] = 1'b0;
        end
      end
    endfunction

    // ingress parser
    function void count_rejected();
      rejected = rejected + 8'd1;
    endfunction

    function void end_load(longint now);
      if (kind == 4'h5 && load_active) begin
        load_active = 1'b0;
        if (!busy && waiting) begin
          waiting = 1'b0;
          start_instant(waiting_instant, now);
        end
      end
    endfunction

    function void apply_packet(longint now);
      int s;
      s = int'(header[58:56]);
      case (kind)
        4'h1: begin
          int channel;
          int slot_index;
          channel = int'(header[46:40]);
          slot_index = int'(header[2:0]);
          slot[channel][slot_index] = block;
          slot_known[channel][slot_index] = 1'b1;
          slot_written[channel][slot_index] = now;
        end
        4'h2: begin
          stamp_pending[s] = 1'b1;
          stamp_bit[s] = header[47:32];
          stamp_time[s] = header[31:0];
        end
        4'h3: rate[s] = header[31:0];
        4'h4: enable[s] = header[15:0];
        default: ;
      endcase
    endfunction

    function void write_table(int word, bit [127:0] data, bit uncertain, longint now);
      int address;
      address = (int'(header[41:32]) + word) % TABLE_WORDS;
      table_word[address] = data;
      table_known[address] = !uncertain;
      table_written[address] = now;
    endfunction

    function void ingress_beat(bit [63:0] data, bit last, longint now);
      case (parse_state)
        PARSE_HEADER: begin
          header = data;
          kind = data[63:60];
          body_index = 0;
          case (kind)
            4'h0, 4'h2, 4'h3, 4'h4: body_beats = 0;
            4'h1: body_beats = 4;
            4'h5: body_beats = 2 * (int'(data[9:0]) + 1);
            default: begin
              count_rejected();
              parse_state = last ? PARSE_HEADER : PARSE_DROP;
              return;
            end
          endcase
          if (kind == 4'h5) load_active = 1'b1;
          if (body_beats == 0) begin
            if (last) begin
              apply_packet(now);
              parse_state = PARSE_HEADER;
            end else begin
              count_rejected();
              parse_state = PARSE_DROP;
            end
          end else if (last) begin
            count_rejected();
            parse_state = PARSE_HEADER;
            end_load(now);
          end else begin
            parse_state = PARSE_BODY;
          end
        end

        PARSE_BODY: begin
          if (kind == 4'h1) begin
            block[64 * body_index +: 64] = data;
          end else if (body_index % 2 == 0) begin
            word_low = data;
          end else begin
            // A cut on the second beat of a word leaves that word's write
            // open, so the bench must rewrite it before it is used.
            write_table(body_index / 2, {data, word_low}, last && body_index != body_beats - 1, now);
          end
          body_index++;
          if (body_index == body_beats) begin
            if (last) begin
              if (kind == 4'h1) apply_packet(now);
              parse_state = PARSE_HEADER;
            end else begin
              count_rejected();
              parse_state = PARSE_DROP;
            end
            end_load(now);
          end else if (last) begin
            count_rejected();
            parse_state = PARSE_HEADER;
            end_load(now);
          end
        end

        PARSE_DROP: begin
          if (last) parse_state = PARSE_HEADER;
        end
      endcase
    endfunction

    // bit history and phase sums
    function bit [2047:0] history(int channel);
      bit [2047:0] bits;
      for (int s = 0; s < SLOTS; s++) bits[256 * s +: 256] = slot[channel][s];
      return bits;
    endfunction

    function int group_value(int address, bit [3:0] pattern);
      bit [2:0]  index;
      bit [15:0] entry;
      index = pattern[3] ? pattern[2:0] : ~pattern[2:0];
      entry = table_word[address][16 * index +: 16];
      return pattern[3] ? int'($signed(entry)) : -int'($signed(entry));
    endfunction

    function int phase_sum(bit [2047:0] bits, int phase, int index);
      bit [23:0] sum;
      sum = '0;
      for (int i = 0; i < 256; i++) begin
        bit [3:0] pattern;
        int address;
        if (phase < 4) begin
          address = 256 * phase + i;
          for (int k = 0; k < 4; k++) pattern[k] = bits[(index - 4 * i - k) & 2047];
        end else begin
          address = 256 * (7 - phase) + 255 - i;
          for (int k = 0; k < 4; k++) pattern[k] = bits[(index - 4 * i - 3 + k) & 2047];
        end
        sum = sum + 24'(group_value(address, pattern));
      end
      return int'($signed(sum));
    endfunction

    function int pcm_value(int sum_a, int sum_b, int fraction);
      longint blend;
      longint value;
      blend = longint'(sum_a) * 65536 + longint'(sum_b - sum_a) * longint'(fraction);
      value = (blend + (longint'(1) << (OUTPUT_SHIFT - 1))) >>> OUTPUT_SHIFT;
      if (value > 8388607) value = 8388607;
      if (value < -8388608) value = -8388608;
      return int'(value);
    endfunction

    function int sample(int channel);
      int s;
      int n;
      int p;
      int a;
      int sum_a;
      int sum_b;
      bit [2047:0] bits;
      s = channel / 16;
      if (!anchored[s] || !enable[s][channel % 16]) return 0;
      n = int'(position[s][47:32]);
      p = int'(position[s][31:29]);
      a = int'(position[s][28:13]);
      for (int w = 0; w < SLOTS; w++) begin
        if (!slot_known[channel][w]) error($sformatf("channel %0d uses slot %0d of unknown content", channel, w));
      end
      bits = history(channel);
      sum_a = phase_sum(bits, p, n);
      sum_b = (p < 7) ? phase_sum(bits, p + 1, n) : phase_sum(bits, 0, n + 1);
      return pcm_value(sum_a, sum_b, a);
    endfunction

    // time base
    function void update_time_base(bit [31:0] instant_time);
      for (int s = 0; s < STREAMS; s++) begin
        bit used;
        bit [47:0] step;
        used = 1'b0;
        if (stamp_pending[s]) begin
          int d;
          d = int'(instant_time - stamp_time[s]);
          if (d >= 0 && d <= 255) begin
            position[s] = {stamp_bit[s], 32'h0} + 48'(longint'(d) * longint'(rate[s]));
            anchored[s] = 1'b1;
            stamp_pending[s] = 1'b0;
            used = 1'b1;
          end else if (d > 255) begin
            stamp_pending[s] = 1'b0;
            count_rejected();
          end
        end
        if (!used && anchored[s]) begin
          int e;
          e = int'(instant_time - last_time);
          if (e >= -255 && e <= 255) begin
            step = 48'(longint'(e < 0 ? -e : e) * longint'(rate[s]));
            position[s] = (e < 0) ? position[s] - step : position[s] + step;
          end else begin
            anchored[s] = 1'b0;
          end
        end
      end
      last_time = instant_time;
    endfunction

    function bit [7:0] anchored_mask();
      bit [7:0] mask;
      for (int s = 0; s < STREAMS; s++) mask[s] = anchored[s];
      return mask;
    endfunction

    function bit tables_needed();
      for (int s = 0; s < STREAMS; s++) begin
        if (anchored[s] && enable[s] != 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    function d2p_packet make_packet(bit [31:0] instant_time);
      d2p_packet packet;
      packet = new();
      packet.instant_time = instant_time;
      packet.beat[0] = {4'h1, anchored_mask(), 4'h0, dropped, rejected, instant_time};
      if (tables_needed()) begin
        for (int a = 0; a < TABLE_WORDS; a++) begin
          if (!table_known[a]) begin
            error($sformatf("instant at %08h uses table word %0d of unknown content", instant_time, a));
            break;
          end
        end
      end
      for (int k = 1; k <= 64; k++) begin
        int low;
        int high;
        low = sample(2 * k - 2);
        high = sample(2 * k - 1);
        packet.beat[k] = {32'(high), 32'(low)};
      end
      return packet;
    endfunction

    // instant scheduling
    function void start_instant(arrival_t instant, longint now);
      d2p_packet packet;
      update_time_base(instant.instant_time);
      packet = make_packet(instant.instant_time);
      packet.start_cycle = now;
      packet.arrival_cycle = instant.arrival;
      if (unresolved.size() > 0) packet.dropped_range = unresolved.size();
      busy = 1'b1;
      expected.push_back(packet);
    endfunction

    // An instant that the core may or may not report. It is allowed only
    // while it cannot change the model state (no stamp, no anchored stream).
    function void optional_instant(bit [31:0] instant_time, longint now);
      d2p_packet packet;
      for (int s = 0; s < STREAMS; s++) begin
        if (stamp_pending[s] || anchored[s]) error("optional instant while the time base is in use");
      end
      packet = make_packet(instant_time);
      packet.optional = 1'b1;
      packet.start_cycle = now;
      packet.arrival_cycle = now;
      expected.push_back(packet);
    endfunction

    function void instant_arrival(bit [31:0] instant_time, longint now);
      arrival_t instant;
      instant.instant_time = instant_time;
      instant.arrival = now;
      if (unresolved.size() > 0) begin
        unresolved.push_back(instant);
      end else if (busy || load_active) begin
        if (!waiting) begin
          waiting = 1'b1;
          waiting_instant = instant;
        end else if (busy) begin
          contenders.push_back(instant);
        end else begin
          dropped = dropped + 8'd1;
          instants_dropped++;
        end
      end else begin
        start_instant(instant, now);
      end
    endfunction

    // the last beat of the running instant has been sent
    function void instant_done(longint now);
      busy = 1'b0;
      unresolved.delete();
      foreach (contenders[i]) begin
        if (now - contenders[i].arrival > END_WINDOW) begin
          dropped = dropped + 8'd1;
          instants_dropped++;
        end else begin
          unresolved.push_back(contenders[i]);
        end
      end
      contenders.delete();
      unresolved_base = dropped;
      if (waiting && !load_active) begin
        waiting = 1'b0;
        start_instant(waiting_instant, now);
      end else if (unresolved.size() > 0) begin
        error("instants near the end of an instant with none waiting");
      end
    endfunction

    // The header of the instant that followed tells how many of the
    // unresolved arrivals came before the end of the one before it.
    function void resolve(bit [7:0] header_dropped, d2p_packet packet);
      int early;
      early = int'(8'(header_dropped - unresolved_base));
      dropped = header_dropped;
      instants_dropped += early;
      if (early < unresolved.size()) begin
        waiting = 1'b1;
        waiting_instant = unresolved[early];
        for (int i = early + 1; i < unresolved.size(); i++) begin
          dropped = dropped + 8'd1;
          instants_dropped++;
        end
      end
      unresolved.delete();
      packet.beat[0][47:40] = header_dropped;
    endfunction

  endclass

endpackage
