// Media capture. An instant is raised whenever bits 31 to 6 of the registered media time differ
// from those of the last instant. Its time is held for the core and the flag toggles. Alive rises
// one media cycle after the first instant that follows a reset, so the core ignores that one.
module d2p_media_capture (
  input  logic        clk_media,
  input  logic        reset,
  input  logic        reset_early,
  input  logic [31:0] media_time,

  output logic [31:0] held_time,
  output logic        instant_flag,
  output logic        alive
);

  logic [31:0] time_sample;
  logic        sampled;
  logic        primed;
  logic [25:0] reference;
  logic        armed;
  logic        instant;

  assign instant = sampled & primed & (time_sample[31:6] != reference);

  always_ff @(posedge clk_media) begin
    if (reset) begin
      time_sample <= 32'd0;
      sampled <= 1'b0;
      primed <= 1'b0;
      reference <= 26'd0;
      held_time <= 32'd0;
      instant_flag <= 1'b0;
      armed <= 1'b0;
    end else begin
      time_sample <= media_time;
      sampled <= 1'b1;

      // The first count after reset only sets the reference
      if (sampled && !primed) begin
        primed <= 1'b1;
        reference <= time_sample[31:6];
      end

      if (instant) begin
        reference <= time_sample[31:6];
        held_time <= time_sample;
        instant_flag <= ~instant_flag;
        armed <= 1'b1;
      end
    end
  end

  // Cleared one cycle ahead of the flag, so the core never takes the reset's flag change
  always_ff @(posedge clk_media) begin
    if (reset_early) begin
      alive <= 1'b0;
    end else begin
      alive <= armed;
    end
  end

endmodule
