include = ["signoff/dsd2pcm.limits.toml", "signoff/dsd2pcm_sources.toml", "signoff/dsd2pcm_design.toml"]
design = "build/metal/design.json"
patience = 4

# Revision 1, the metal-only ECO (flow variant metal_eco) on the kit-update
# ECO's final database. Its RTL, model and testbench are the patched copy
# that make metal-sources writes.
[vars]
variant = "metal_eco"
start = "kit_eco"

# files.synth is the patched RTL as synthesized again.
[files]
synth = "build/flow/results/asap7/dsd2pcm/metal_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/dsd2pcm/$variant/6_final.odb"
gds = "build/flow/results/asap7/dsd2pcm/$variant/6_final.gds"

# M2 to M7 capacitance raised by 10% at every corner, as for the kit-update ECO
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# The same cells and fill in the same places, pins, outline, ports and the
# clock tree as the kit-update ECO left them, and the supply mesh above M7
# untouched
[frozen]
start = "build/flow/results/asap7/dsd2pcm/$start/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# Power and cell-area goals of the kit-update ECO
[[goal]]
figure = "power_mw"
max = 77.0

[[goal]]
figure = "cell_area_um2"
max = 12812.5
