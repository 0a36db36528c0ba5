`timescale 1ns/1ps

// Four-state run of a final dsd2pcm netlist, judged after every reset it applies
module d2p_fourstate_netlist_tb;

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

  // Control outputs, judged in every cycle from the end of the first core reset
  // scan_out is not judged. In functional mode it shows the last flop of each
  // chain, and some time-base position flops stay unknown in a netlist
  // simulation although they do reset, because their next state during reset
  // is computed as q & ~q, which is 0 in silicon and x here.
  integer phase = 0;
  integer cycle = 0;
  integer checked [1:3];
  integer unknown [1:3];
  integer beats_out [1:3];
  integer beats_in = 0;
  integer i;
  integer p;
  integer failed;

  initial begin
    for (p = 1; p <= 3; p = p + 1) begin
      checked[p] = 0;
      unknown[p] = 0;
      beats_out[p] = 0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (phase > 0) begin
      checked[phase] = checked[phase] + 1;
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        unknown[phase] = unknown[phase] + 1;
        if (unknown[phase] <= 10) begin
          $display("FOURSTATE unknown at cycle %0d after the %0s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                   cycle, reset_name(phase), s_axis_tready, m_axis_tvalid, m_axis_tlast);
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) beats_out[phase] = beats_out[phase] + 1;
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

  // two instants after a media reset, the second of them reported
  task media_instant;
    begin
      media_step;
      repeat (4) @(posedge clk_media);
      media_step;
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

  // flush, rate, stamp and enable for stream 0
  task configure;
    begin
      send_beat(64'h0, 1'b1);
      send_beat({4'h3, 1'b0, 3'd0, 24'h0, 32'h8000_0000}, 1'b1);
      send_beat({4'h2, 1'b0, 3'd0, 8'h0, 16'd1000, 32'h0000_1080}, 1'b1);
      send_beat({4'h4, 1'b0, 3'd0, 40'h0, 16'h00FF}, 1'b1);
    end
  endtask

  task egress(input integer cycles);
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(negedge clk);
        m_axis_tready = (i % 7) != 3;
      end
      m_axis_tready = 1'b1;
      repeat (100) @(posedge clk);
    end
  endtask

  function [8*24:1] reset_name(input integer number);
    case (number)
      1: reset_name = "media and core reset";
      2: reset_name = "core reset alone";
      default: reset_name = "media reset alone";
    endcase
  endfunction

  // core reset at its minimum length
  task core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task finish_run(input timed_out);
    begin
      failed = timed_out || beats_in == 0;
      for (p = 1; p <= 3; p = p + 1) begin
        $display("FOURSTATE %0s: %0d cycles checked, %0d beats out, %0d with an unknown control output",
                 reset_name(p), checked[p], beats_out[p], unknown[p]);
        if (unknown[p] != 0 || beats_out[p] == 0) failed = 1;
      end
      $display("FOURSTATE %0d beats in, scan_out %b (not judged)", beats_in, scan_out);
      if (failed) $display("FOURSTATE FAIL");
      else $display("FOURSTATE PASS");
      $finish;
    end
  endtask

  // a handshake that never completes is a failure too
  initial begin
    #6000;
    $display("FOURSTATE time limit reached after the %0s", reset_name(phase));
    finish_run(1'b1);
  end

  initial begin
    // media reset, then core reset, from an unknown start
    repeat (4) @(posedge clk_media);
    @(negedge clk_media);
    rst_media_n = 1'b1;
    repeat (3) @(posedge clk_media);
    core_reset;
    phase = 1;

    configure;
    send_beat({4'h1, 12'h0, 1'b0, 7'd3, 32'h0, 8'd4}, 1'b0);
    for (i = 0; i < 4; i = i + 1) send_beat({32'h1234_5678, i[31:0]}, i == 3);
    send_beat({4'h5, 18'h0, 10'd0, 22'h0, 10'd1}, 1'b0);
    for (i = 0; i < 4; i = i + 1) send_beat({16'h0100, 16'h0200, 16'h0300, 16'h0400}, i == 3);
    send_beat({4'h7, 60'h0}, 1'b1);
    media_instant;
    egress(600);

    // core reset alone while the instant's packet is half sent
    core_reset;
    phase = 2;
    configure;
    repeat (100) @(posedge clk);

    // media reset alone, then an instant
    @(negedge clk_media);
    rst_media_n = 1'b0;
    repeat (4) @(posedge clk_media);
    @(negedge clk_media);
    rst_media_n = 1'b1;
    phase = 3;
    repeat (3) @(posedge clk_media);
    media_instant;
    egress(600);

    finish_run(1'b0);
  end

endmodule
