# dsd2pcm

dsd2pcm is a 128-channel time-stamped DSD-to-PCM converter for ASAP7 at 1.1 GHz. It takes DSD256 payload, time stamps and configuration from the network engine over a 64-bit AXI4-Stream, and at every 352.8 kHz output instant of the media clock it sends 24-bit PCM for all 128 channels over a second stream. A 1,024-tap polyphase FIR per channel is evaluated by table lookup from four 256x128 SRAMs, over a 2,048-bit bit history per channel held in four 256x256 SRAMs. The block is one flat level with eight lookup lanes.

![routed dsd2pcm after the kit-update ECO](runs/14-release-routing.png)

The picture is the routed block after the kit-update ECO (run 14): the eight macros in facing pairs along the north edge (window SRAMs W0 to W3, then table SRAMs T0 to T3), the logic band below them.

## Targets and results

The block exists in two configurations. The first closure is the flow's own result (variant `base`), signed off in run 10 and repeated in run 11. The kit-update ECO (variant `kit_eco`) is a script on that signed-off database: the late kit release bans SLVT sequential cells and every AOI or OAI gate of four or more inputs, and raises the capacitance of M2 to M7 by 10% (specification, section Kit-update ECO). Both were built and judged by `make signoff` in run 14 (commit c6546c0, with the first closure's flow stages built at commit fea56ea by run 11 in the same clone and unchanged since) and judged again with the release bars in run 15 (commit e8f1bdc). Every figure below is from run 14, and run 15 gave the same. The first closure's figures equal those of runs 10 and 11. Figures of the SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | First closure | Kit-update ECO |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 909 ps, setup and hold met in both modes at SS, TT and FF | setup +45.5 ps at SS, hold +6.9 ps at FF | setup +24.6 ps at SS, hold +4.1 ps at FF, at the raised capacitance |
| Instants per second | at least 352,800 | 494,876 (instant_cycles 2,223) | 494,876 |
| Outline | die at most 55,019.1 um2, core aspect 1.49 to 1.51 | core 281.88 x 187.92 um (aspect 1.50), die 286.20 x 192.24 um (55,019.1 um2), utilization 55.9% | unchanged, utilization 56.0% |
| SLVT share | at most 35% | 18.03% | 18.05% |
| IR drop | at most 2.5% | VSS 1.46%, VDD 1.02% at 80.15 mW (estimates) | VSS 1.46%, VDD 1.02% at 80.61 mW (estimates) |
| Slew | Liberty's 320 ps | no pin over, worst 266.2 ps at SS | no pin over, worst 309.8 ps at SS |
| Clock `clk` at SS | insertion at most 450 ps, skew at most 100 ps | registers 322.3 to 388.4 ps, skew 66.1 ps | registers 329.6 to 396.5 ps, skew 67.0 ps |
| SRAM clock pins | ahead of their first capturing register | at SS, TT and FF | at SS, TT and FF |
| Banned cells (kit update) | none after the ECO | 1,308 of 91,186 (1.43%) | 0 of 92,502 |
| Changed cells (ECO) | at most 10%, no macro or pin moved |  | 2,635 of 91,186 (2.89%), no macro or pin moved |
| Size | about 92,000 cells (corrected from 50,000) | 93,977 synthesized, 91,186 routed | 92,502 routed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 passed) in `make signoff SIGNOFF_FLAGS=--release`, run 15 at e8f1bdc | SIGNOFF PASS with the release bars (30 passed), same run |

## State

RTL freeze: the RTL of commit 34a3242 is frozen, with the outline above fixed in the flow settings (specification, sections Floorplan and RTL freeze). One change came after it, with its reason from the kit-update forecast: each lane keeps eight copies of its byte index (commit 46567a2). The kit-update ECO changes no RTL.

Closed: specification, interface and design review table; table generator; full-size RTL at `LANES = 8`; reference model and self-checking testbench (twelve runs); four-state simulation; coverage (99.5% of lines, 99.2% of branches, run 10); constraints by mode; floorplan; scan stitching after the clock tree, each clock leaf's flops together, with the scan shift simulation of the final netlist; clock tree built to the plan, SRAM clock pins ahead of their capturing registers at every corner; routing to GDS with no router violation and no global-route overflow; the closure of run 06's failing classes (runs/10-closure.rst); the whole sign-off of the first closure (runs 10, 11 and 14). The kit-update ECO: banned cells and raised RC derived from the installed kit (`eco/banned_cells.py`, `scripts/kit_capacitance.py`), every banned gate split into allowed cells, repair at the raised capacitance, routing, fill and GDS as a script on the signed-off database (`eco/kit_eco.tcl`); its own checks (census, list of changed instances, layout checks, scan shift simulation of the ECO netlist, four-state simulation); its sign-off configuration with the raised rules at every corner, a frozen table and a goal on the changed cells (signoff/dsd2pcm_eco.toml); the hand-off views of both configurations (`make handoff`) and the integration notes (doc/integration.rst). signoff/pending is empty.

Open:
- Run 14's `make signoff`, the first to build the ECO, failed it on `record` (no figures of the new configuration were recorded yet) and on `frozen`, on one cell that the ECO's setup repair enlarged and the legalizer moved one site (`place11889`, now excepted with its reason). Both were closed before run 15 (runs/14-release.rst).
- Runs 14 and 15 ran in the clone of run 11, whose first-closure stages were built at commit fea56ea before the pulls, and run 15 reused the ECO that run 14 built. No single run has gone from a fresh clone through both configurations (about 3 h 50 min).
- The ECO's detailed routing is not incremental: every signal net is routed again, about an hour (runs/12-kit-eco-incremental.rst).
- The ECO's hold repair gives every path 5 ps of margin. The flow's 15 ps for scan hops between clock leaves is not applied, and the ECO's hold slack at FF is +4.1 ps against +6.9 ps before it. Its worst slew is 309.8 ps at SS, 10 ps under the limit.
- The four-state simulation runs on the RTL, which the ECO leaves unchanged. It was not run on the ECO's netlist, whose function sign-off's equivalence, RTL comparison and gate-level bench cover.
- `make kit-eco` reruns the ECO when the signed-off database or one of the ECO's scripts is newer than its GDS, but not when only `KIT_ECO_FROM` or a margin given on the command line changes. The ECO script repeats the flow's closure ECO's closing routing and fill steps instead of sharing them, and one of its comments says the second gate feeds the main gate's last input, which for the NOR2 and NOR3 options is the first.
- The closure ECO stage (`make eco`, `flow/eco_repair.tcl`) has not run through detailed routing, since no closure check has found a miss since run 06.
- Mutation check: 29 of 30 and 16 of 20 mutants caught (run 10); the survivor was argued unobservable, not proved equivalent.
- Cross-leaf scan hops of the first closure carry one or two hold buffers each (3,816 of its 4,086); a margin between 5 and 15 ps for them was not tried.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. ImageMagick's `convert` shrinks the flow's pictures for the run records (`scripts/record_pictures.sh`, `scripts/ir_picture.py`); nothing else uses it.

## Test command

    make ci

It regenerates the tables and compares them, runs the four-state simulation, runs `signoff run signoff/dsd2pcm.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement with the flow check, and runs `signoff run --early` on the placed database.

## Whole sign-off

    make signoff

It builds dsd2pcm from synthesis to GDS (variant `base` under build/flow), then runs `signoff run --only slack,electrical` on it (the closure check). Where that finds a miss, the closure ECO stage (`make eco`, `flow/eco_repair.tcl`) buffers unbuffered ports and repairs slew and hold on the routed database, routes it again and finishes it as the variant `eco`, which is then the signed-off database. The kit-update ECO (`make kit-eco`, `eco/kit_eco.tcl`) starts from the signed-off database and writes the variant `kit_eco`. Then both configurations get, side by side, the project's own layout checks (core utilization, SLVT share, clock insertion delay and skew at the registers and SRAM clock pins at SS, TT and FF), the scan shift simulation of the final netlist, the four-state simulation, the kit-update census and their sign-off, `signoff run signoff/dsd2pcm.toml` and `signoff run signoff/dsd2pcm_eco.toml`. The ECO also gets the list of changed instances (`make kit-eco-changes`), which fails above 10% of the signed-off database's standard cells or when a macro moved, and its census fails on any banned cell. Every part runs, and the target fails if any does. `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs. Run 14 took 2 h 10 min with the first closure already built: the ECO 1 h 23 min at `KIT_ECO_CORES=12` (detailed routing 66 min at 42 GB), then both sign-offs side by side for 41 minutes. The first closure takes 1 h 38 min to GDS at `FLOW_CORES=12` (run 10).

Beside it:
- `make kit-forecast` times the routed database with the kit's extraction rules and with M2 to M7 capacitance raised by 10%, derived from the kit by `scripts/kit_capacitance.py`.
- `make hold-buffers` counts the hold buffers of the final database by the pin their chain feeds.
- `make stage-timing STAGE=5_1_grt` reports setup and hold of a saved stage at both corners.

## Hand-off

    make handoff

It builds, for `base` and `kit_eco` under build/handoff/VARIANT: the GDS, a LEF abstract, Liberty timing models at SS, TT and FF (one corner per session, functional mode), the Verilog netlist, SPEF for each corner, the SDC of the modes `func` and `shift`, and for the ECO the list of changed instances. It checks every view against its database and fails if one is missing. The integration notes (doc/integration.rst) say how the views were made and what the chip needs.

## Release 1.0

Release 1.0 of dsd2pcm is commit e8f1bdc, both configurations. In run 15, `make signoff SIGNOFF_FLAGS=--release` at that commit gave SIGNOFF PASS with the release bars for the first closure (29 passed) and for the kit-update ECO (30 passed), with every own check passing (runs/15-release-bars.rst). The flow and ECO stages it judged were built by runs 11 and 14 in the same clone from the same inputs. Later commits change only documents and run records.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | generated test inputs, the four-state simulation and the scan shift simulation |
| flow/ | flow settings, constraints, hook scripts, the closure ECO stage and the hand-off targets |
| scripts/ | table generator, flow check, layout checks, hand-off views and pictures |
| eco/ | kit-update ECO: banned cells, census, the ECO stage and the list of changed instances |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and records |
