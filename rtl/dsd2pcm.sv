// dsd2pcm: 128-channel time-stamped DSD-to-PCM converter
module dsd2pcm #(
  // 4, 8 or 16: a multiple of 4 that divides the 16 channels of a stream
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        clk_media,
  input  logic        rst_media_n,
  input  logic [31:0] media_time,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int GROUP_BITS = (LANES == 16) ? 2 : 1;

  // resets
  logic                  core_reset_early;
  logic                  core_reset;
  logic                  media_reset_early;
  logic                  media_reset;

  // ingress
  logic                  window_ready;
  logic                  window_write;
  logic [6:0]            window_channel;
  logic [2:0]            window_slot;
  logic [255:0]          window_data;
  logic                  table_request;
  logic                  table_grant;
  logic                  table_write;
  logic [9:0]            table_write_address;
  logic [127:0]          table_write_data;
  logic                  stamp_write;
  logic                  rate_write;
  logic                  mask_write;
  logic [2:0]            config_stream;
  logic [47:0]           config_data;
  logic                  ingress_reject;
  logic                  config_hold;
  logic                  instant_busy;

  // media
  logic [31:0]           media_held_time;
  logic                  media_flag;
  logic                  media_alive;

  // time base
  logic                  update_done;
  logic [63:0]           header_word;
  logic [383:0]          positions;
  logic [7:0]            anchored;
  logic [127:0]          enable_masks;

  // sequencer
  logic                  header_push;
  logic                  read_valid;
  logic [4:0]            read_row;
  logic [2:0]            read_slot;
  logic [GROUP_BITS-1:0] read_group;
  logic [1:0]            read_target;
  logic                  table_read;
  logic [31:0]           table_read_address;
  logic [7:0]            table_select;
  logic                  lane_pass_start;
  logic [4:0]            lane_byte;
  logic [2:0]            lane_bit;
  logic                  lane_first_folded;
  logic [1:0]            lane_second_mode;
  logic                  lane_step;
  logic                  drain_start;
  logic [15:0]           drain_fraction;
  logic [LANES-1:0]      drain_zero;
  logic                  drain_last;

  // window and table data
  logic [1023:0]         bus_words;
  logic                  bus_valid;
  logic [GROUP_BITS-1:0] bus_group;
  logic [1:0]            bus_target;
  logic [511:0]          term_words;
  logic [48*LANES-1:0]   lane_sums;

  // interpolator and egress
  logic                  sample_valid;
  logic [23:0]           sample;
  logic                  sample_odd;
  logic                  sample_last;
  logic                  fifo_pop;
  logic                  instant_done;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  d2p_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  d2p_reset_sync u_media_reset (
    .clk         (clk_media),
    .reset_n     (rst_media_n),
    .reset_early (media_reset_early),
    .reset       (media_reset)
  );

  d2p_ingress u_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .reset_early    (core_reset_early),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .window_ready   (window_ready),
    .window_write   (window_write),
    .window_channel (window_channel),
    .window_slot    (window_slot),
    .window_data    (window_data),
    .table_request  (table_request),
    .table_grant    (table_grant),
    .table_write    (table_write),
    .table_address  (table_write_address),
    .table_data     (table_write_data),
    .stamp_write    (stamp_write),
    .rate_write     (rate_write),
    .mask_write     (mask_write),
    .config_stream  (config_stream),
    .config_data    (config_data),
    .reject         (ingress_reject),
    .instant_busy   (instant_busy),
    .config_hold    (config_hold)
  );

  d2p_window_store #(
    .GROUP_BITS (GROUP_BITS)
  ) u_window_store (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_valid   (window_write),
    .write_channel (window_channel),
    .write_slot    (window_slot),
    .write_data    (window_data),
    .write_ready   (window_ready),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_slot     (read_slot),
    .read_group    (read_group),
    .read_target   (read_target),
    .bus_words     (bus_words),
    .bus_valid     (bus_valid),
    .bus_group     (bus_group),
    .bus_target    (bus_target)
  );

  d2p_media_capture u_media_capture (
    .clk_media    (clk_media),
    .reset        (media_reset),
    .reset_early  (media_reset_early),
    .media_time   (media_time),
    .held_time    (media_held_time),
    .instant_flag (media_flag),
    .alive        (media_alive)
  );

  d2p_time_base u_time_base (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .media_flag      (media_flag),
    .media_alive     (media_alive),
    .media_held_time (media_held_time),
    .stamp_write     (stamp_write),
    .rate_write      (rate_write),
    .mask_write      (mask_write),
    .config_stream   (config_stream),
    .config_data     (config_data),
    .ingress_reject  (ingress_reject),
    .config_hold     (config_hold),
    .instant_busy    (instant_busy),
    .table_request   (table_request),
    .table_grant     (table_grant),
    .instant_done    (instant_done),
    .update_done     (update_done),
    .header_word     (header_word),
    .positions       (positions),
    .anchored        (anchored),
    .enable_masks    (enable_masks)
  );

  d2p_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .reset             (core_reset),
    .update_done       (update_done),
    .positions         (positions),
    .anchored          (anchored),
    .enable_masks      (enable_masks),
    .fifo_pop          (fifo_pop),
    .header_push       (header_push),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_slot         (read_slot),
    .read_group        (read_group),
    .read_target       (read_target),
    .table_read        (table_read),
    .table_address     (table_read_address),
    .table_select      (table_select),
    .lane_pass_start   (lane_pass_start),
    .lane_byte         (lane_byte),
    .lane_bit          (lane_bit),
    .lane_first_folded (lane_first_folded),
    .lane_second_mode  (lane_second_mode),
    .lane_step         (lane_step),
    .drain_start       (drain_start),
    .drain_fraction    (drain_fraction),
    .drain_zero        (drain_zero),
    .drain_last        (drain_last)
  );

  d2p_table_store u_table_store (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_valid   (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .read_valid    (table_read),
    .read_address  (table_read_address),
    .read_select   (table_select),
    .term_words    (term_words)
  );

  // Lane l takes its window words from SRAM l mod 4
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    d2p_lane #(
      .LANE_INDEX (i),
      .GROUP_BITS (GROUP_BITS)
    ) u_lane (
      .clk               (clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .load_valid        (bus_valid),
      .load_group        (bus_group),
      .load_target       (bus_target),
      .load_word         (bus_words[256 * (i % 4) +: 256]),
      .pass_start        (lane_pass_start),
      .pass_byte         (lane_byte),
      .pass_bit          (lane_bit),
      .pass_first_folded (lane_first_folded),
      .pass_second_mode  (lane_second_mode),
      .step              (lane_step),
      .term_words        (term_words),
      .sum_first         (lane_sums[48 * i +: 24]),
      .sum_second        (lane_sums[48 * i + 24 +: 24])
    );
  end

  d2p_interpolator #(
    .LANES (LANES)
  ) u_interpolator (
    .clk            (clk),
    .reset          (core_reset),
    .drain_start    (drain_start),
    .drain_fraction (drain_fraction),
    .drain_zero     (drain_zero),
    .drain_last     (drain_last),
    .lane_sums      (lane_sums),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_odd     (sample_odd),
    .sample_last    (sample_last)
  );

  d2p_egress u_egress (
    .clk           (clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .scan_en       (scan_en),
    .header_push   (header_push),
    .header_word   (header_word),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .sample_odd    (sample_odd),
    .sample_last   (sample_last),
    .fifo_pop      (fifo_pop),
    .instant_done  (instant_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
