# dsd2pcm

dsd2pcm is a 128-channel time-stamped DSD-to-PCM converter for ASAP7 at 1.1 GHz. It takes DSD256 payload, time stamps and configuration from the network engine over a 64-bit AXI4-Stream, and at every 352.8 kHz output instant of the media clock it sends 24-bit PCM for all 128 channels over a second stream. A 1,024-tap polyphase FIR per channel is evaluated by table lookup from four 256x128 SRAMs, over a 2,048-bit bit history per channel held in four 256x256 SRAMs. The block is one flat level with eight lookup lanes.

![routed dsd2pcm](runs/10-closure-routing.png)

The picture is the routed block of run 10: the eight macros in facing pairs along the north edge (window SRAMs W0 to W3, then table SRAMs T0 to T3), the logic band below them.

## Targets and results

Run 10 ran the flow from a clean clone of commit 0685f6e and the checks and sign-off at commit fea56ea, whose changes after 0685f6e touch no flow stage (runs/10-closure.rst). Every figure below is from run 10; run 11, `make signoff` from a new clone (runs/11-repeat.rst), gave the same figures and SIGNOFF PASS against those that run 10 recorded.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 909 ps | setup slack +45.5 ps at SS, hold slack +6.9 ps at FF, routed and extracted, both modes | run 10, fea56ea |
| Instants per second | at least 352,800 | 494,876 (instant_cycles 2,223) | run 10, fea56ea |
| Outline | die at most 55,019.1 um2, core aspect 1.49 to 1.51 | core 281.88 x 187.92 um (52,970.9 um2, aspect 1.50), die 286.20 x 192.24 um (55,019.1 um2), utilization 55.9% | run 10, fea56ea |
| SLVT share | at most 35% | 18.03% of routed cells | run 10, fea56ea |
| IR drop | at most 2.5% | VSS 1.46% (10.2 mV), VDD 1.02% at 80.15 mW (estimates: SRAM power from typical-only views) | run 10, fea56ea |
| Slew | Liberty's 320 ps | no pin over at any corner, worst 266.2 ps at SS | run 10, fea56ea |
| Clock `clk` at SS | insertion at most 450 ps, skew at most 100 ps | latest register 388.4 ps, skew 66.1 ps; every SRAM clock pin ahead of its capturing registers at SS, TT and FF | run 10, fea56ea |
| Kit-update forecast | every target holds with M2 to M7 capacitance +10% | setup +37.7 ps at SS, hold +7.1 ps at FF (flow's extraction, functional mode) | run 10, fea56ea |
| Kit-update census | reported | 1,308 of 91,186 routed standard-cell instances banned (1.43%), no banned sequential cell | run 10, fea56ea |
| Size | about 92,000 cells (corrected from 50,000) | 93,977 synthesized, 91,186 standard cells routed (4,086 hold buffers) | run 10, fea56ea |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from `make signoff` on a clean clone, against the recorded figures (29 passed; frozen, antenna, rebuilt, levels, faults not applicable) | run 11, d9d2f9f (flow stages built at fea56ea) |

## State

RTL freeze: the RTL of commit 34a3242 is frozen, with the outline above fixed in the flow settings (specification, sections Floorplan and RTL freeze). One change came after it, with its reason from the kit-update forecast: each lane keeps eight copies of its byte index (commit 46567a2).

Closed: specification, interface and design review table; table generator; full-size RTL at `LANES = 8`; reference model and self-checking testbench (twelve runs); four-state simulation; coverage (99.5% of lines, 99.2% of branches, run 10); constraints by mode; floorplan; scan stitching after the clock tree, each clock leaf's flops together, with the scan shift simulation of the final netlist (all 16 chains pass, run 10); clock tree built to the plan, SRAM clock pins ahead of their capturing registers at every corner; routing to GDS with no router violation and no global-route overflow; the closure of run 06's failing classes (slew, port buffers, VSS drop, hold buffers from 14,701 to 4,086, setup margin for the kit update; runs/10-closure.rst); the whole sign-off of both modes at the three corners on the database of run 10, with runs/signoff.csv recorded from it, and `make signoff` from a new clone passing against it (run 11); the project's own layout checks; kit-update census and forecast on the routed database. signoff/pending is empty.

Open:
- The ECO stage (`make eco`, `flow/eco_repair.tcl`) has not yet run through detailed routing. `make signoff` runs it only when the closure check finds a miss, and run 10 left none. Its fix for run 07's stop (DRT-1231) is in place but unproved.
- Mutation check: 29 of 30 and 16 of 20 mutants caught (run 10); the survivor was argued unobservable, not proved equivalent.
- Cross-leaf scan hops carry one or two hold buffers each (3,816 of the 4,086); a margin between 5 and 15 ps for them was not tried.
- The kit-update ECO itself.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. ImageMagick's `convert` shrinks the flow's pictures for the run records (`scripts/record_pictures.sh`, `scripts/ir_picture.py`); nothing else uses it.

## Test command

    make ci

It regenerates the tables and compares them, runs the four-state simulation, runs `signoff run signoff/dsd2pcm.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement with the flow check, and runs `signoff run --early` on the placed database.

## Whole sign-off

    make signoff

It builds dsd2pcm from synthesis to GDS (variant `base` under build/flow), then runs `signoff run --only slack,electrical` on it (the closure check). Where that finds a miss, the ECO stage (`make eco`, `flow/eco_repair.tcl`) buffers unbuffered ports and repairs slew and hold on the routed database, routes it again and finishes it as the variant `eco`, and everything after runs on that variant. Then come the project's own layout checks (core utilization, SLVT share, clock insertion delay and skew at the registers and SRAM clock pins at SS, TT and FF), the scan shift simulation of the final netlist, the four-state simulation, the kit-update census and `signoff run signoff/dsd2pcm.toml`. Every part runs, and the target fails if any does. Run 10 took 1 h 38 min to GDS with `FLOW_CORES=12` (detailed routing 59 min at 40.5 GB) and about 35 minutes for the sign-off run at `SIGNOFF_CORES=8`.

Beside it:
- `make kit-forecast` times the routed database with the kit's extraction rules and with M2 to M7 capacitance raised by 10%, derived from the kit by `scripts/kit_capacitance.py`.
- `make hold-buffers` counts the hold buffers of the final database by the pin their chain feeds.
- `make stage-timing STAGE=5_1_grt` reports setup and hold of a saved stage at both corners.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | generated test inputs, the four-state simulation and the scan shift simulation |
| flow/ | flow settings, constraints, hook scripts and the ECO stage |
| scripts/ | table generator, flow check, layout checks and pictures |
| eco/ | kit-update census |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table and records |
