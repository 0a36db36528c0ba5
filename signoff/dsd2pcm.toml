include = ["signoff/dsd2pcm.limits.toml", "signoff/dsd2pcm_sources.toml", "signoff/dsd2pcm_design.toml"]
design = "design.json"
patience = 4

# The flow variant whose results are judged: base for the full pass.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/dsd2pcm/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/dsd2pcm/$variant/6_final.odb"
gds = "build/flow/results/asap7/dsd2pcm/$variant/6_final.gds"

# Power and area recovery after release 1.1 (80.535 mW, 12,715.4 um2):
# power at least 5% lower, no more standard-cell area
[[goal]]
figure = "power_mw"
max = 76.5

[[goal]]
figure = "cell_area_um2"
max = 12715.4
