include = ["signoff/dsd2pcm.limits.toml", "signoff/dsd2pcm_sources.toml", "signoff/dsd2pcm_design.toml"]
design = "design.json"
patience = 4

# The kit update ECO (flow variant kit_eco) on the signed-off database of
# the variant named by start.
[vars]
variant = "kit_eco"
start = "base"

# The ECO leaves the RTL alone, so its synthesized netlist is the start's.
[files]
synth = "build/flow/results/asap7/dsd2pcm/$start/1_2_yosys.v"
odb = "build/flow/results/asap7/dsd2pcm/$variant/6_final.odb"
gds = "build/flow/results/asap7/dsd2pcm/$variant/6_final.gds"

# M2 to M7 capacitance raised by 10% at every corner, in rules that
# scripts/kit_capacitance.py derives from the kit's own
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# Pins, outline, ports and the clock tree stay as signed off, and no cell
# of the start moves.
[frozen]
start = "build/flow/results/asap7/dsd2pcm/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# At most 10% of the start's standard cells change.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 10.0

# Power and area recovery after release 1.1 (81.034 mW, 12,812.5 um2):
# power at least 5% lower, no more standard-cell area
[[goal]]
figure = "power_mw"
max = 77.0

[[goal]]
figure = "cell_area_um2"
max = 12812.5
