// Window store whose first read tag loads during reset, against the RTL, behind one sequencer
module window_store_read_tag (
  input  logic         clk,
  input  logic         reset,
  input  logic         update_done,
  input  logic [383:0] positions,
  input  logic [7:0]   anchored,
  input  logic [127:0] enable_masks,
  input  logic         fifo_pop,
  input  logic         write_valid,
  input  logic [6:0]   write_channel,
  input  logic [2:0]   write_slot,
  input  logic [255:0] write_data
);

  logic [2:0]    reset_edges;

  logic          read_valid;
  logic [4:0]    read_row;
  logic [2:0]    read_slot;
  logic          read_group;
  logic [1:0]    read_target;

  logic          write_ready [2];
  logic [1023:0] bus_words [2];
  logic          bus_valid [2];
  logic          bus_group [2];
  logic [1:0]    bus_target [2];

  // The synchronized core reset lasts as long as rst_n is sampled low, and the specification's
  // four cycles of rst_n leave at least three even when the first sample goes metastable. The
  // proof takes two.
  proof_clock #(
    .RESET_CYCLES (2)
  ) u_clock (
    .clk         (clk),
    .reset       (reset),
    .reset_edges (reset_edges)
  );

  d2p_sequencer #(
    .LANES (8)
  ) u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .update_done       (update_done),
    .positions         (positions),
    .anchored          (anchored),
    .enable_masks      (enable_masks),
    .fifo_pop          (fifo_pop),
    .header_push       (),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_slot         (read_slot),
    .read_group        (read_group),
    .read_target       (read_target),
    .table_read        (),
    .table_address     (),
    .table_select      (),
    .lane_pass_start   (),
    .lane_byte         (),
    .lane_bit          (),
    .lane_first_folded (),
    .lane_second_mode  (),
    .lane_step         (),
    .drain_start       (),
    .drain_fraction    (),
    .drain_zero        (),
    .drain_last        ()
  );

  d2p_window_store #(
    .GROUP_BITS (1)
  ) u_window_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_channel (write_channel),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_ready   (write_ready[0]),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_slot     (read_slot),
    .read_group    (read_group),
    .read_target   (read_target),
    .bus_words     (bus_words[0]),
    .bus_valid     (bus_valid[0]),
    .bus_group     (bus_group[0]),
    .bus_target    (bus_target[0])
  );

  d2p_window_store_mutant #(
    .GROUP_BITS (1)
  ) u_window_store_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_channel (write_channel),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_ready   (write_ready[1]),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_slot     (read_slot),
    .read_group    (read_group),
    .read_target   (read_target),
    .bus_words     (bus_words[1]),
    .bus_valid     (bus_valid[1]),
    .bus_group     (bus_group[1]),
    .bus_target    (bus_target[1])
  );

  // Ports, and the macro pins, whose read data both copies share
  always_comb begin
    assert (write_ready[0] == write_ready[1]);
    assert (bus_words[0] == bus_words[1]);
    assert (bus_valid[0] == bus_valid[1]);
    assert (bus_group[0] == bus_group[1]);
    assert (bus_target[0] == bus_target[1]);
    assert (u_window_store.bank_enable == u_window_store_mutant.bank_enable);
    assert (u_window_store.bank_write == u_window_store_mutant.bank_write);
    assert (u_window_store.staging_data == u_window_store_mutant.staging_data);
    for (int b = 0; b < 4; b++) begin
      assert (u_window_store.bank_address[b] == u_window_store_mutant.bank_address[b]);
    end
  end

  // The mutant takes the sequencer's group in the first reset cycle, and the cleared group in the
  // later ones, so the tags agree again when the reset ends.
  always_comb begin
    if (u_window_store.tag_group[0] != u_window_store_mutant.tag_group[0]) begin
      assert (reset_edges == 3'd1);
      assert (read_group == 1'b0);
    end
  end

endmodule
