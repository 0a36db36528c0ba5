`timescale 1ns/1ps

// Four-state run of dsd2pcm from an unknown start: no control output may be unknown once reset has acted
module d2p_fourstate_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real MEDIA_PERIOD_NS = 44.289;

  // every register starts unknown, the inputs start defined
  reg         clk = 1'b0;
  reg         clk_media = 1'b0;
  reg         rst_n = 1'b1;
  reg         rst_media_n = 1'b0;
  reg  [63:0] s_axis_tdata = 64'h0;
  reg         s_axis_tvalid = 1'b0;
  reg         s_axis_tlast = 1'b0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  reg         m_axis_tready = 1'b1;
  reg  [31:0] media_time = 32'h0000_1000 + 32'd20;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever #(MEDIA_PERIOD_NS / 2.0) clk_media = ~clk_media;
  end

  // control outputs, judged from the edge after the core reset has cleared every register
  integer cycle = 0;
  integer checked = 0;
  integer unknown = 0;
  integer beats_out = 0;
  integer beats_in = 0;
  integer judge_from = 1 << 30;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= judge_from) begin
      checked = checked + 1;
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("FOURSTATE unknown at cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) beats_out = beats_out + 1;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) beats_in = beats_in + 1;
  end

  // media count, with steps across boundaries to raise instants quickly
  reg        step_request = 1'b0;
  reg [31:0] step_value = 32'h0;

  always @(posedge clk_media) begin
    if (step_request) begin
      media_time <= step_value;
      step_request <= 1'b0;
    end
  end

  task media_step;
    begin
      @(negedge clk_media);
      step_value = {media_time[31:6] + 26'd1, 6'd10};
      step_request = 1'b1;
      @(posedge clk_media);
      @(posedge clk_media);
    end
  endtask

  // one ingress beat, held until taken
  task send_beat(input [63:0] data, input last);
    begin
      @(negedge clk);
      s_axis_tdata = data;
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) @(posedge clk);
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
  endtask

  // a handshake that never completes is a failure too
  initial begin
    #20000;
    $display("FOURSTATE %0d cycles checked, %0d with an unknown control output, time limit reached", checked, unknown);
    $display("FOURSTATE FAIL");
    $finish;
  end

  integer i;

  initial begin
    // media reset first, then the core reset, both at their minimum length
    repeat (4) @(posedge clk_media);
    @(negedge clk_media);
    rst_media_n = 1'b1;
    repeat (3) @(posedge clk_media);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    judge_from = cycle + 1;

    // a little traffic: flush, rate, stamp, enable, payload, a short table load
    send_beat(64'h0, 1'b1);
    send_beat({4'h3, 1'b0, 3'd0, 24'h0, 32'h8000_0000}, 1'b1);
    send_beat({4'h2, 1'b0, 3'd0, 8'h0, 16'd1000, 32'h0000_1080}, 1'b1);
    send_beat({4'h4, 1'b0, 3'd0, 40'h0, 16'h00FF}, 1'b1);
    send_beat({4'h1, 12'h0, 1'b0, 7'd3, 32'h0, 8'd4}, 1'b0);
    for (i = 0; i < 4; i = i + 1) send_beat({32'h1234_5678, i[31:0]}, i == 3);
    send_beat({4'h5, 18'h0, 10'd0, 22'h0, 10'd1}, 1'b0);
    for (i = 0; i < 4; i = i + 1) send_beat({16'h0100, 16'h0200, 16'h0300, 16'h0400}, i == 3);
    send_beat({4'h7, 60'h0}, 1'b1);

    // two instants after the media reset, the second of them reported
    media_step;
    repeat (4) @(posedge clk_media);
    media_step;

    // egress with some back-pressure
    for (i = 0; i < 600; i = i + 1) begin
      @(negedge clk);
      m_axis_tready = (i % 7) != 3;
    end
    m_axis_tready = 1'b1;
    repeat (100) @(posedge clk);

    $display("FOURSTATE %0d cycles checked, %0d beats in, %0d beats out, %0d with an unknown control output",
             checked, beats_in, beats_out, unknown);
    if (unknown == 0 && beats_out > 0 && beats_in > 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
