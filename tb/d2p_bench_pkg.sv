// Stimulus helpers of the dsd2pcm testbench
package d2p_bench_pkg;

  typedef struct packed {
    bit        last;
    bit [63:0] data;
  } beat_t;

  typedef beat_t packet_t [$];

  typedef bit [127:0] words_t [$];

  // Kept in a class so that Verilator calls these rather than inlining them
  // at every call site.
  class d2p_stimulus;

    longint unsigned state;
    bit [127:0]      table_file [1024];

    function new();
      state = 64'h0123_4567_89AB_CDEF;
    endfunction

    function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 * longint'(value + 1);
      if (state == 0) state = 1;
    endfunction

    // xorshift64
    function bit [31:0] random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit [255:0] random_block();
      bit [255:0] bits;
      for (int i = 0; i < 8; i++) bits[32 * i +: 32] = random32();
      return bits;
    endfunction

    function bit [127:0] random_word();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function bit [31:0] near_half_rate();
      return 32'h8000_0000 + 32'(random_range(-4194304, 4194304));
    endfunction

    // packets
    function packet_t single(bit [63:0] header);
      packet_t packet;
      packet.push_back({1'b1, header});
      return packet;
    endfunction

    function packet_t flush_packet();
      return single(64'h0);
    endfunction

    function packet_t stamp_packet(int stream, bit [15:0] bit_index, bit [31:0] stamp_time);
      return single({4'h2, 1'b0, 3'(stream), 8'h0, bit_index, stamp_time});
    endfunction

    function packet_t rate_packet(int stream, bit [31:0] rate);
      return single({4'h3, 1'b0, 3'(stream), 24'h0, rate});
    endfunction

    function packet_t enable_packet(int stream, bit [15:0] mask);
      return single({4'h4, 1'b0, 3'(stream), 40'h0, mask});
    endfunction

    function packet_t payload_packet(int channel, int block, bit [255:0] bits);
      packet_t packet;
      packet.push_back({1'b0, 4'h1, 12'h0, 1'b0, 7'(channel), 32'h0, 8'(block)});
      for (int i = 0; i < 4; i++) packet.push_back({i == 3, bits[64 * i +: 64]});
      return packet;
    endfunction

    function packet_t table_packet(int start, words_t words);
      packet_t packet;
      packet.push_back({1'b0, 4'h5, 18'h0, 10'(start), 22'h0, 10'(words.size() - 1)});
      foreach (words[i]) begin
        packet.push_back({1'b0, words[i][63:0]});
        packet.push_back({i == words.size() - 1, words[i][127:64]});
      end
      return packet;
    endfunction

    function words_t file_words(int start, int count);
      words_t words;
      for (int i = 0; i < count; i++) words.push_back(table_file[(start + i) % 1024]);
      return words;
    endfunction

    function words_t random_words(int count);
      words_t words;
      for (int i = 0; i < count; i++) words.push_back(random_word());
      return words;
    endfunction

    // first-order modulator; the tone repeats every 2048 bits like the history
    function bit [2047:0] modulated(real level, real amplitude, real phase);
      real integral;
      real output_level;
      bit [2047:0] bits;
      integral = 0.0;
      output_level = 1.0;
      for (int j = 0; j < 6144; j++) begin
        real x;
        x = level + amplitude * $sin(2.0 * 3.14159265358979 * real'(j) / 2048.0 + phase);
        integral = integral + x - output_level;
        output_level = (integral >= 0.0) ? 1.0 : -1.0;
        if (j >= 4096) bits[j - 4096] = (output_level > 0.0);
      end
      return bits;
    endfunction

    // the eight blocks around bit n, so every slot holds a block near the window
    function packet_t fill_packets(int channel, int n, bit [2047:0] bits, bit random_content);
      packet_t packets;
      int newest;
      newest = ((n + 1) >> 8) + 3;
      for (int b = newest - 7; b <= newest; b++) begin
        int block;
        packet_t packet;
        block = b & 255;
        packet = payload_packet(channel, block, random_content ? random_block() : bits[256 * (block % 8) +: 256]);
        foreach (packet[i]) packets.push_back(packet[i]);
      end
      return packets;
    endfunction

  endclass

endpackage
