include = "signoff/dsd2pcm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dsd2pcm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dsd2pcm/base/6_final.odb"
gds = "build/flow/results/asap7/dsd2pcm/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Capture and functional timing
[[mode]]
name = "func"
sdc = ["flow/dsd2pcm.sdc"]

# Scan shift at 10 ns on both clocks
[[mode]]
name = "shift"
sdc = ["flow/dsd2pcm.sdc"]
