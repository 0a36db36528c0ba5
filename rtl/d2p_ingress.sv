// Ingress parser. The port registers take every beat straight from the pins, and a two-entry skid
// buffer behind them lets s_axis_tready come from a flop whose next value depends only on internal
// state. The parser decodes one beat per cycle: payload blocks go to the window store's write
// staging, table words to the table store, and rate, mask and stamp packets to the time base.
// Malformed and unknown packets are dropped up to their TLAST and counted, as is everything up to
// the first TLAST after a reset. While an instant is in progress or about to start, ready is high at
// most every other cycle, so a table load header is decoded before its first data beat is taken.
module d2p_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         window_ready,
  output logic         window_write,
  output logic [6:0]   window_channel,
  output logic [2:0]   window_slot,
  output logic [255:0] window_data,

  output logic         table_request,
  input  logic         table_grant,
  output logic         table_write,
  output logic [9:0]   table_address,
  output logic [127:0] table_data,

  output logic         stamp_write,
  output logic         rate_write,
  output logic         mask_write,
  output logic [2:0]   config_stream,
  output logic [47:0]  config_data,
  output logic         reject,

  input  logic         instant_busy,
  input  logic         config_hold
);

  localparam logic [3:0] TYPE_FLUSH = 4'h0;
  localparam logic [3:0] TYPE_PAYLOAD = 4'h1;
  localparam logic [3:0] TYPE_STAMP = 4'h2;
  localparam logic [3:0] TYPE_RATE = 4'h3;
  localparam logic [3:0] TYPE_MASK = 4'h4;
  localparam logic [3:0] TYPE_TABLE = 4'h5;

  localparam logic [2:0] STATE_DROP = 3'd0;
  localparam logic [2:0] STATE_HEADER = 3'd1;
  localparam logic [2:0] STATE_PAYLOAD = 3'd2;
  localparam logic [2:0] STATE_TABLE_WAIT = 3'd3;
  localparam logic [2:0] STATE_TABLE = 3'd4;

  // port registers
  logic [63:0]  port_data;
  logic         port_last;
  logic         port_valid;
  logic         port_taken;
  logic         beat_valid;

  // skid buffer
  logic [63:0]  skid_data [2];
  logic         skid_last [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic         ready_next;

  // parser input
  logic         head_from_skid;
  logic         head_valid;
  logic [63:0]  head_data;
  logic         head_last;
  logic [3:0]   head_type;
  logic         consume;

  // parser state
  logic [2:0]   state;
  logic [2:0]   state_next;
  logic [1:0]   payload_beat;
  logic [63:0]  assembly [3];
  logic [9:0]   words_left;
  logic         table_high;
  logic [63:0]  table_low;

  // decisions of the cycle
  logic         reject_now;
  logic         stamp_now;
  logic         rate_now;
  logic         mask_now;
  logic         payload_open;
  logic         payload_store;
  logic         table_open;
  logic         table_store;

  // Port registers, loaded from the pins in every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      port_data <= 64'd0;
      port_last <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_data <= s_axis_tdata;
      port_last <= s_axis_tlast;
      port_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= s_axis_tready;
    end
  end

  assign beat_valid = port_valid & port_taken;

  // Skid buffer: the port beat bypasses it while it is empty and the parser takes the beat
  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | beat_valid;
  assign head_data = head_from_skid ? skid_data[skid_head] : port_data;
  assign head_last = head_from_skid ? skid_last[skid_head] : port_last;
  assign head_type = head_data[63:60];

  assign skid_pop = consume & head_from_skid;
  assign skid_push = beat_valid & (head_from_skid | ~consume);
  assign skid_tail = skid_head ^ skid_count[0];
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // Ready counts the beat that may still arrive while it falls. While an instant is busy, a beat is
  // taken only into an empty pipeline and ready then drops for a cycle, so the parser has seen every
  // header before the beat after it is offered.
  always_comb begin
    if (instant_busy) begin
      ready_next = ~s_axis_tready & (skid_count_next == 2'd0) & (state_next != STATE_TABLE_WAIT);
    end else begin
      ready_next = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~s_axis_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_data[0] <= 64'd0;
      skid_data[1] <= 64'd0;
      skid_last[0] <= 1'b0;
      skid_last[1] <= 1'b0;
    end else if (skid_push) begin
      skid_data[skid_tail] <= port_data;
      skid_last[skid_tail] <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Packet decode
  always_comb begin
    state_next = state;
    consume = 1'b0;
    reject_now = 1'b0;
    stamp_now = 1'b0;
    rate_now = 1'b0;
    mask_now = 1'b0;
    payload_open = 1'b0;
    payload_store = 1'b0;
    window_write = 1'b0;
    table_open = 1'b0;
    table_store = 1'b0;
    table_write = 1'b0;

    case (state)
      STATE_HEADER: begin
        consume = head_valid;
        if (head_valid) begin
          case (head_type)
            TYPE_FLUSH: begin
              if (!head_last) begin
                reject_now = 1'b1;
                state_next = STATE_DROP;
              end
            end
            TYPE_PAYLOAD: begin
              if (head_last) begin
                reject_now = 1'b1;
              end else begin
                payload_open = 1'b1;
                state_next = STATE_PAYLOAD;
              end
            end
            // Held while the time base examines the staged values
            TYPE_STAMP, TYPE_RATE, TYPE_MASK: begin
              if (head_last && config_hold) begin
                consume = 1'b0;
              end else if (head_last) begin
                stamp_now = head_type == TYPE_STAMP;
                rate_now = head_type == TYPE_RATE;
                mask_now = head_type == TYPE_MASK;
              end else begin
                reject_now = 1'b1;
                state_next = STATE_DROP;
              end
            end
            TYPE_TABLE: begin
              if (head_last) begin
                reject_now = 1'b1;
              end else begin
                table_open = 1'b1;
                state_next = STATE_TABLE_WAIT;
              end
            end
            default: begin
              reject_now = 1'b1;
              if (!head_last) begin
                state_next = STATE_DROP;
              end
            end
          endcase
        end
      end

      STATE_PAYLOAD: begin
        if (head_valid) begin
          if (payload_beat != 2'd3) begin
            consume = 1'b1;
            if (head_last) begin
              reject_now = 1'b1;
              state_next = STATE_HEADER;
            end else begin
              payload_store = 1'b1;
            end
          end else if (!head_last) begin
            consume = 1'b1;
            reject_now = 1'b1;
            state_next = STATE_DROP;
          end else if (window_ready) begin
            consume = 1'b1;
            window_write = 1'b1;
            state_next = STATE_HEADER;
          end
        end
      end

      // Held here until no instant is in progress
      STATE_TABLE_WAIT: begin
        if (table_grant) begin
          state_next = STATE_TABLE;
        end
      end

      STATE_TABLE: begin
        consume = head_valid;
        if (head_valid) begin
          if (!table_high) begin
            if (head_last) begin
              reject_now = 1'b1;
              state_next = STATE_HEADER;
            end else begin
              table_store = 1'b1;
            end
          end else begin
            table_write = 1'b1;
            if (words_left == 10'd0) begin
              if (head_last) begin
                state_next = STATE_HEADER;
              end else begin
                reject_now = 1'b1;
                state_next = STATE_DROP;
              end
            end else if (head_last) begin
              reject_now = 1'b1;
              state_next = STATE_HEADER;
            end
          end
        end
      end

      // STATE_DROP and any other code
      default: begin
        consume = head_valid;
        if (head_valid && head_last) begin
          state_next = STATE_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_DROP;
      payload_beat <= 2'd0;
      table_high <= 1'b0;
    end else begin
      state <= state_next;
      if (payload_open) begin
        payload_beat <= 2'd0;
      end else if (payload_store) begin
        payload_beat <= payload_beat + 2'd1;
      end
      if (table_open) begin
        table_high <= 1'b0;
      end else if (table_store || table_write) begin
        table_high <= ~table_high;
      end
    end
  end

  // Packet fields and data
  always_ff @(posedge clk) begin
    if (reset) begin
      window_channel <= 7'd0;
      window_slot <= 3'd0;
      assembly[0] <= 64'd0;
      assembly[1] <= 64'd0;
      assembly[2] <= 64'd0;
      table_address <= 10'd0;
      words_left <= 10'd0;
      table_low <= 64'd0;
    end else begin
      if (payload_open) begin
        window_channel <= head_data[46:40];
        window_slot <= head_data[2:0];
      end
      if (payload_store) begin
        assembly[payload_beat] <= head_data;
      end
      if (table_open) begin
        table_address <= head_data[41:32];
        words_left <= head_data[9:0];
      end else if (table_write) begin
        table_address <= table_address + 10'd1;
        words_left <= words_left - 10'd1;
      end
      if (table_store) begin
        table_low <= head_data;
      end
    end
  end

  assign window_data = {head_data, assembly[2], assembly[1], assembly[0]};
  assign table_data = {head_data, table_low};
  assign table_request = (state == STATE_TABLE_WAIT) | (state == STATE_TABLE);

  // Configuration writes and rejections, registered toward the time base
  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_write <= 1'b0;
      rate_write <= 1'b0;
      mask_write <= 1'b0;
      reject <= 1'b0;
    end else begin
      stamp_write <= stamp_now;
      rate_write <= rate_now;
      mask_write <= mask_now;
      reject <= reject_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_stream <= 3'd0;
      config_data <= 48'd0;
    end else if (stamp_now || rate_now || mask_now) begin
      config_stream <= head_data[58:56];
      config_data <= head_data[47:0];
    end
  end

endmodule
