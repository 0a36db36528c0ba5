// Egress formatter. Header beats from the sequencer and sample pairs from the interpolator go into a
// 16-entry FIFO, whose room the sequencer reserves before each pass. A two-entry skid buffer sits in
// front of the output register, so m_axis_tready only enables that register and moves the skid
// head. After every core reset the abort beat is sent first.
module d2p_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        scan_en,

  input  logic        header_push,
  input  logic [63:0] header_word,

  input  logic        sample_valid,
  input  logic [23:0] sample,
  input  logic        sample_odd,
  input  logic        sample_last,

  output logic        fifo_pop,
  output logic        instant_done,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam logic [63:0] ABORT_BEAT = {4'hf, 60'd0};

  // packing
  logic [23:0] even_sample;
  logic        pair_push;
  logic        push;
  logic [64:0] push_word;

  // FIFO
  wire  [15:0][64:0] storage;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;

  // skid buffer
  logic [64:0] skid_word [2];
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        skid_tail;
  logic        skid_pop;

  // output register
  logic        out_load;
  logic        abort_pending;

  // Sample pairs
  always_ff @(posedge clk) begin
    if (reset) begin
      even_sample <= 24'd0;
    end else if (sample_valid && !sample_odd) begin
      even_sample <= sample;
    end
  end

  assign pair_push = sample_valid & sample_odd;
  assign push = header_push | pair_push;

  always_comb begin
    if (header_push) begin
      push_word = {1'b0, header_word};
    end else begin
      push_word = {sample_last, {8{sample[23]}}, sample, {8{even_sample[23]}}, even_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      instant_done <= 1'b0;
    end else begin
      instant_done <= pair_push & sample_last;
    end
  end

  // FIFO entries, each behind its own gate, so a write needs no hold path
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [64:0] word;

    assign storage[entry] = word;

    d2p_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == entry)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        word <= 65'd0;
      end else begin
        word <= push_word;
      end
    end
  end

  assign fifo_pop = (fifo_count != 5'd0) & (skid_count != 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + {4'd0, push} - {4'd0, fifo_pop};
    end
  end

  // Skid buffer
  assign skid_tail = skid_head ^ skid_count[0];
  assign skid_pop = out_load & (skid_count != 2'd0) & ~abort_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_word[0] <= 65'd0;
      skid_word[1] <= 65'd0;
    end else if (fifo_pop) begin
      skid_word[skid_tail] <= storage[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, fifo_pop} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  // Output register, loaded with m_axis_tready of the same cycle
  assign out_load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= abort_pending | (skid_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tdata <= 64'd0;
      m_axis_tlast <= 1'b0;
      abort_pending <= 1'b1;
    end else if (out_load) begin
      abort_pending <= 1'b0;
      if (abort_pending) begin
        m_axis_tdata <= ABORT_BEAT;
        m_axis_tlast <= 1'b1;
      end else if (skid_count != 2'd0) begin
        m_axis_tdata <= skid_word[skid_head][63:0];
        m_axis_tlast <= skid_word[skid_head][64];
      end
    end
  end

endmodule
