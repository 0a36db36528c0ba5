# Sign-off limits of the DSD-to-PCM converter, from its statement of work.
kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed cells in the statement of work, corrected at
# the first synthesis of the full RTL to about 92,000 synthesized cells (78,000
# without buffers and ties). The setting stays at 100,000.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x128 = 3.0 }

# Core clock, 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Media clock from the PTP servo, 22.5792 MHz
[[timing.clock]]
name = "clk_media"
modes = ["func"]
period_ns = 44.289
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Ingress stream from the network engine, 65% of the period outside
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Egress stream to the audio packetizer, 45% of the period outside
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Media-clock pins, 50% of their period
[[timing.port]]
name = "media_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan pins in functional mode, where they carry no data
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# 352,800 output instants per second for all 128 channels
[[goal]]
figure = "instants_per_second"
value = "1000000000.0 / (period_ns * bench_instant_cycles)"
min = 352800

# Outline fixed at RTL freeze: core 281.88 x 187.92 um (3:2) at 53% starting
# utilization, die 286.20 x 192.24 um
[[goal]]
figure = "die_area_um2"
max = 55019.1

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.49
max = 1.51
