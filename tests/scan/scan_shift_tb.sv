// Scan shift testbench for the stitched dsd2pcm netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int MEDIA_CHAIN = 15;
  localparam real PERIOD = 10.0;

  // Every chain sees its whole length of fresh bits at least once
  localparam int CYCLES = 2 * LONGEST_CHAIN + 16;

  logic        clk = 1'b0;
  logic        clk_media = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;

  dsd2pcm dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .clk_media     (clk_media),
    .rst_media_n   (1'b1),
    .media_time    (32'd0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, media offset by 3 ns
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.0;
    forever #(PERIOD / 2) clk_media = ~clk_media;
  end

  // Bits shifted in and results, per chain
  bit history [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int core_cycle = 0;
  int media_cycle = 0;
  bit core_done = 0;
  bit media_done = 0;

  // Compare what leaves a chain with what entered it, then drive the next bit
  task automatic shift(input int chain, input int cycle);
    bit expected;
    if (cycle >= chain_length(chain)) begin
      expected = history[chain][cycle - chain_length(chain)] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < 3) begin
          $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                   scan_out[chain], expected);
        end
        mismatches[chain]++;
      end
    end
    history[chain][cycle] = 1'($urandom);
    scan_in[chain] = history[chain][cycle];
  endtask

  // Both edges fall between the rising edges, away from every capture
  always @(negedge clk) begin
    if (!core_done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != MEDIA_CHAIN) begin
          shift(chain, core_cycle);
        end
      end
      core_cycle++;
      core_done = core_cycle == CYCLES;
    end
  end

  always @(negedge clk_media) begin
    if (!media_done) begin
      shift(MEDIA_CHAIN, media_cycle);
      media_cycle++;
      media_done = media_cycle == CYCLES;
    end
  end

  initial begin
    int failed;
    wait (core_done && media_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d %s %5d flops %s %5d bits %5d mismatches %s", chain,
               chain == MEDIA_CHAIN ? "clk_media" : "clk      ", chain_length(chain),
               CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", checked[chain],
               mismatches[chain], mismatches[chain] == 0 && checked[chain] > chain_length(chain)
               ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] <= chain_length(chain)) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
