# dsd2pcm

dsd2pcm is a 128-channel time-stamped DSD-to-PCM converter for ASAP7 at 1.1 GHz. It takes DSD256 payload, time stamps and configuration from the network engine over a 64-bit AXI4-Stream, and at every 352.8 kHz output instant of the media clock it sends 24-bit PCM for all 128 channels over a second stream. A 1,024-tap polyphase FIR per channel is evaluated by table lookup from four 256x128 SRAMs, over a 2,048-bit bit history per channel held in four 256x256 SRAMs. The block is one flat level with eight lookup lanes.

![routed dsd2pcm, first closure of release 1.2](runs/27-margin-record-routing.png)

The picture is the routed first closure of run 27, whose final database the release run 28 rebuilt byte for byte: the eight macros in facing pairs along the north edge (window SRAMs W0 to W3, then table SRAMs T0 to T3), the logic band below them, the stream pins at the middle of the west edge and the lower east edge.

## Targets and results

The block exists in two configurations, and release 1.3 adds a third. The first closure is the flow's own result (variant `base`). The kit-update ECO (variant `kit_eco`) is a script on that signed-off database: the late kit release bans SLVT sequential cells and every AOI or OAI gate of four or more inputs, and raises the capacitance of M2 to M7 by 10% (specification, section Kit-update ECO). Revision 1 (variant `metal_eco`) is a functional change made on the kit-update ECO's database in the metal layers alone, from spare cells that the first closure carries: samples go out MSB-justified and the egress header carries the block's revision (interface, section Revisions; specification, sections Spare cells and Metal-only ECO). Release 1.3 is not yet declared, and the table below is release 1.2's, which has no spare cells and no revision 1.

The figures below are run 28's: the release run of release 1.2, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 68ff2bb with an empty build folder, which gave SIGNOFF PASS with the release bars for both configurations with every own check passing (runs/28-release.rst). Every figure that it measured equals run 27's record in runs/signoff.csv (runs/27-margin-record.rst, with the full before-and-after tables against release 1.1). Release 1.1's figures are in runs/23-release.rst. Figures of the SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | First closure (run 28) | Kit-update ECO (run 28) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 909 ps, setup and hold met in both modes at SS, TT and FF | setup +53.2 ps at SS, hold +4.6 ps at FF | setup +30.8 ps at SS, hold +8.9 ps at FF, at the raised capacitance |
| Port registers | within 20 um of their pins | 4.3 to 15.9 um, median 9.6 um (all 133 stream ports) | 4.3 to 15.9 um, median 9.6 um |
| Ingress | 292 ps from pin to capture register | +57.8 ps at the slow corner (port check); +49.0 ps at global route | +34.8 ps at the slow corner (port check) |
| `m_axis_tready` | 472 ps from pin | 370.1 ps used at SS | 414.0 ps used at SS |
| Instants per second | at least 352,800 | 494,876 (instant_cycles 2,223) | 494,876 |
| Outline | die at most 55,019.1 um2, core aspect 1.49 to 1.51 | core 281.88 x 187.92 um (aspect 1.50), die 286.20 x 192.24 um (55,019.1 um2), utilization 55.4% | unchanged, utilization 55.6% |
| Power (`power_mw`) | recovery goal: at most 76.5 and 77.0 mW, 5% under release 1.1 | 62.293 mW (estimate) | 62.803 mW (estimate) |
| Cell area | recovery goal: at most release 1.1's 12,715.4 and 12,812.5 um2 | 12,393.0 um2 | 12,506.5 um2 |
| SLVT share | at most 35% | 2.00% | 2.05% |
| IR drop | at most 2.5% | VSS 1.16%, VDD 0.83% (estimates) | VSS 1.16%, VDD 0.85% (estimates) |
| Slew | Liberty's 320 ps | no pin over, worst 304.5 ps at SS | no pin over, worst 301.0 ps at SS |
| Clock `clk` at SS | insertion at most 400 ps, skew at most 70 ps, the recovery's limits in the clock report (its own 450 and 100 ps apply at TT and FF) | registers 322.6 to 386.1 ps, skew 63.4 ps | registers 329.7 to 395.0 ps, skew 65.4 ps |
| SRAM clock pins | ahead of their first capturing register | at SS, TT and FF | at SS, TT and FF |
| Hold buffers on scan hops | recovery goal: at most half of release 1.1's 4,017 and 4,140 | 248 | 257 |
| Banned cells (kit update) | none after the ECO | 1,308 counted by the census (1.49%, at most 8%) | 0 |
| Changed cells (ECO) | at most 10%, no macro or pin moved |  | 2,942 of 87,639 (3.36%), no cell of the first closure moved |
| Size | about 92,000 cells (corrected from 50,000) | 94,001 synthesized, 87,639 routed | 89,231 placed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 passed), run 28 | SIGNOFF PASS with the release bars (30 passed), run 28 |

## State

RTL freeze: the RTL of commit 34a3242 is frozen, with the outline above fixed in the flow settings (specification, sections Floorplan and RTL freeze). Two changes came after it, each with its reason from a report: each lane keeps eight copies of its byte index, from the kit-update forecast (commit 46567a2), and each SRAM has a clock gate of its own, from the power by group of release 1.1, where the SRAM clock pins drew 23.7 mW of 80.5 mW (commit afad256, runs/24-power-groups.rst). The testbench is locked at release 1.1's content, and the second change passed it unchanged, with coverage, the mutation check and `make formal`.

Closed: specification, interface and design review table; table generator; full-size RTL at `LANES = 8`; reference model and self-checking testbench (twelve runs); four-state simulation of the RTL and, in each configuration's checks, of the final netlist; coverage (99.5% of lines, 99.2% of branches); constraints by mode; floorplan; the stream port registers placed by their pins before global placement, with the ingress ones on clock branches of their own, and a layout check of their distance (runs 16 and 18); scan stitching after the clock tree, with the scan shift simulation of the final netlist; clock tree built to the plan, SRAM clock pins ahead of their capturing registers at every corner; routing to GDS with no router violation and no global-route overflow; the whole sign-off of the first closure (run 18, figures recorded). The kit-update ECO on that first closure (run 20) and its sign-off with figures recorded (run 21): the nets that it leaves alone are timed on the raised extraction of their signed-off wires and keep their signed-off global routes, so 46,606 of 94,109 nets keep their wires exactly, and its worst slew fell from run 14's 309.8 ps to 256.9 ps; hold is repaired with the flow's margins by class, and the ECO's worst hold slack at FF rose from +4.1 ps to +10.5 ps. Router violations that sign-off's routing check finds in an ECO's final database are repaired by a scripted stage that routes their nets again with every other wire held (runs 20 and 21). `make kit-eco` reruns when the content of an input or a setting changes, not on dates (run 20). Both ECOs share one routing and fill tail (`flow/eco_route.tcl`); the list of changed instances counts the nets whose wires changed. The closure ECO stage (`make eco`) ran once to GDS on run 16's signed-off database (run 22). Release 1.1 (run 23): one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty build folder, through both configurations, SIGNOFF PASS for both with every own check passing; its first closure is byte for byte run 16's, routed on the figures judged at run 16's global route (no overflow, ingress +49.4 ps against run 10's +38.5 ps, the same on run 23's own global-route database), and `make kit-eco` ran whole in it for the first time, its routing check finding and its repair stage clearing one M3 corner spacing with no step by hand. Hand-off views of both configurations (`make handoff`, run 23); the integration notes (doc/integration.rst) give the figures of run 23, with the pin-to-register distances by port. The mutation survivors: all five of run 10 named, four proved equivalent at the block's ports (`make formal`, run 17). The flow's default thread count is the 12 that the times below are given for. signoff/pending is empty.

Power and area recovery after release 1.1, in release 1.2: sign-off's power figure split by group on its own workload (`make power-groups`, run 24), which put 23.7 mW of release 1.1's 80.5 mW on the SRAM clock pins and 7.9 mW on the clock tree with its delay chains and dummy loads; a clock gate ahead of each SRAM (RTL, commit afad256); the SRAM gates sized to ICGx4 by their macro pins and hung where the macro pins hung, the register clock gates at their registers' centroids, no dummy loads, and the tree builder's late delay buffers bypassed; scan chains that take whole groups of clock leaves below one parent buffer, with a hold margin of 10 ps for the hops between leaves of one parent sized from run 23's change of hold slack between global route and sign-off, where the other hops keep 15 ps; SLVT cells swapped for their LVT twins and cells one size down on the global routes wherever setup keeps its 45 ps margin (`flow/power_recovery.tcl`); the recovery's power and cell-area goals in both sign-off files and its clock targets in the clock report at SS. Trial tr3 at global route (run 25): 248 hold buffers on scan hops (release 1.1: 4,017), SLVT 1.92% (17.89%), 12,435 um2 of cells (12,715.4), setup +45.0 ps at SS, hold +7.4 ps at FF, ingress +49.0 ps. Since run 26: a setup step on the routed layout in the final step (`flow/setup_margin.tcl`), which extracts a copy of the database in a session of its own and puts every combinational cell of a path under release 1.1's setup figure on its SLVT twin of the same footprint, with no wire or place changed (69 cells in the first closure, 33 in the ECO, run 27); and in the kit-update ECO every start cell keeps its place, a cell that repair made wider going back to its start footprint where it does not fit. Run 27 recorded both configurations with SIGNOFF PASS and every own check passing: power 62.293 and 62.803 mW, cell area 12,393.0 and 12,506.5 um2, setup +53.2 and +30.8 ps at SS, hold +4.6 and +8.9 ps at FF, SLVT 2.00% and 2.05%, `clk` at SS up to 386.1 and 395.0 ps with 63.4 and 65.4 ps of skew, 248 and 257 hold buffers on scan hops (release 1.1: 4,017 and 4,140), clock network power 18.3 and 18.5 mW at TT against 35.5 and 35.7 mW (runs/27-margin-record.rst). Release 1.2 (run 28): `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 68ff2bb gave SIGNOFF PASS with the release bars for both configurations with every own check passing and every figure equal to run 27's, and `make handoff` built the views of both from its databases (runs/28-release.rst); the integration notes give run 28's figures.

Release 1.3 work since release 1.2 (not released; main from commit 7709e0f on):
- Spare cells: `flow/spare_cells.tcl` places 48 groups of 19 cells (40 on a grid over the logic band, two in each macro channel) after the taps, tied to their group's TIELO, FIRM and dont-touch; the mix, with its reasons, is in the specification. The flow check holds their count, mix, ties, the kit update's bans, their share (912 spares, 1.07% of the standard cells other than taps) and their reach (every standard cell within 22.8 um of a group on run 30's placement, limit 25 um), and was seen failing on a copy with a group removed and an input untied (runs/30-spare-cells.rst).
- Revision 1: `eco/revision1_rtl.patch` and `eco/revision1_bench.patch` (reference model and testbench, written from the interface by a different author), applied by `make metal-sources` to a copy under build/metal; `make metal-bench` runs the patched testbench on the patched RTL in CI beside the frozen one (all twelve runs pass; each bench fails all twelve runs on the other revision's RTL). `signoff/dsd2pcm_metal.toml` is its sign-off configuration, frozen against the kit-update ECO's final database on `base_layers`, ports, pins, pin order, outline, clock tree and the layers V7 to M9.
- The mapping script `eco/metal_eco.tcl` (`make metal-eco`) finds the FIFO write logic by query, rewires it onto the nearest free spares (16 copies of the two gates that synthesis shares among the sign bits) and routes only the changed nets with every other wire held. On a development copy of run 28's kit-update ECO with spares put in after routing it reconnected 130 pins with 19 spares, and sign-off's equivalence check against the patched RTL as synthesized again (`make metal-synth`) passed on the mapped netlist and failed on the unmapped one (run 30). With the step that hangs the copies' shared inputs on a spare BUFx4f and the repair of hold and slew with spare buffers on the global routes (worst changed load there: setup +181.0 ps, hold +17.5 ps, slew 308.2 ps on a net with its own driver), the copy took 21 spares and 150 connections, and equivalence passed again. On run 32's kit-update ECO database it mapped the change and failed sign-off's routing check (below, under Open).
- The design review of both plans (doc/design_review.rst, section Spare cells and revision 1) found five faults, each fixed as listed there.
- Placement without the placer's routability mode (flow/config.mk, with the reason).
- The tree step brings each SRAM pair in 20 ps ahead of its earliest capturing register at both SS and FF on the placement estimate, the rule that the clock report holds on the routed database with no margin; the margin covers the estimate's error on a pair against its registers, up to 15.6 ps at SS and 11.9 ps at FF in runs 33 and 34, where the register paths into the macros had at least 258 ps of setup slack at SS (run 34). When no net of the register tree does, it delays the early leaves of the pair's capturing registers, up to three rounds, and undoes a delayed leaf that would come in after the latest register. It aims the ingress port registers no earlier than the latest register less the clock report's skew limit at SS, with 30 ps to spare, and gives every leaf with a register earlier than that floor up to three stages ahead of its buffer (runs 30 to 33). Since the placement estimate reads the clock's spread narrower than the routes, the end of the global-route stage takes the early leaves again on the global routes, against the latest register less the limit plus 15 ps, each net's early registers on a buffer of their own; the hold that these stages cost is left to the closure ECO stage (commit 841714c, run 34).
- `make handoff` builds the views of revision 1 too; the integration notes say what revision 1 changes at the ports.

Open:
- Release 1.3 is not declared. Run 35 (runs/35-release.rst) is `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 97bcc00, with the tree step's SRAM margin of 20 ps: the own layout checks of its first closure and of its closure ECO (the signed-off first closure), run by hand on its databases, passed with every SRAM clock pin ahead of its earliest capturing register at SS, TT and FF (closest W2, by 38.7, 25.6 and 18.3 ps on the closure ECO) and `clk` at SS up to 392.3 ps with 64.0 ps of skew; the first closure's closure check had setup +53.1 ps at SS, hold +0.06 ps at FF and four pins over the slew limit, which the closure ECO took with 36 slew and 320 hold buffers. On its kit-update ECO the own layout checks fail on `clk` insertion at SS, 404.1 ps against 400 (the egress entry group 1 latest, 12 ps later than on the closure ECO, from the raised capacitance), with every SRAM clock pin still ahead at all three corners (closest W2 by 17.1 ps at FF) and skew 65.2 ps. Its sign-off checks had not finished when this README was written, so no figure of it is signed off and runs/signoff.csv has no row of it; revision 1's routing check fails as below. Run 32 (record run, runs/32-sram-rule-record.rst): every SRAM clock pin ahead of its earliest capturing register at SS, TT and FF in the first closure, the signed-off first closure (closure ECO) and the kit-update ECO, both of which gave SIGNOFF PASS (27 and 28 passed; setup +49.7 and +31.1 ps at SS, hold +9.7 and +8.3 ps at FF, 62.063 and 62.531 mW, 12,365.5 and 12,453.6 um2, estimates), but `clk` skew at SS of 84.4 and 88.4 ps failed their own layout checks. Run 33 (runs/33-release-attempt.rst) is `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit e1ad26f, whose tree step takes early leaves: its first closure's final database had every SRAM clock pin ahead at SS, TT and FF (closest W3, by 10.0, 4.7 and 1.7 ps), setup +47.7 ps at SS and hold +8.4 ps at FF, seven pins over the slew limit (worst 348.1 ps), and `clk` skew at SS of 74.1 ps against 70, so the run was stopped in its closure ECO. Run 34 (runs/34-grt-early-leaves.rst) takes run 33's clock tree database through the early leaves on the global routes (commit 841714c) to a routed first closure, a development run: `clk` skew at SS 61.2 ps, inside 70, but the window pair W2, W3 comes in after its earliest capturing register at TT (by up to 2.0 ps) and FF (by up to 4.5 ps), since the extracted capacitance of the pair's clock branch up the channel rose from 15.0 to 20.2 fF on the same wire, coupling to the signal routes beside it, which the tree step's placement estimate does not see (run 35's record; the likely cause that run 34's record gave, the split leaves, is not borne out); hold -0.4 ps at FF on one SRAM input and four pins over the slew limit, for the closure ECO stage, which was not run. The records were not committed to runs/signoff.csv, and the spare cells' cost against run 28 is not yet worked out.
- Revision 1 is not built. `make metal-eco` read the spare cells by a name pattern of its development copy and found none of the flow's (fixed in commit d0a06c6). Tried again on run 32's kit-update ECO database, it mapped revision 1 onto 20 spares with 149 pins reconnected and 88 nets to route (worst changed load on the global routes: setup +180.4 ps, hold +17.5 ps, slew 188.9 ps), but detailed routing of the changed nets with every other wire held ended with two M2 shorts at the pins of two spare BUFx4f (`metal_spare_b7_1_BUFx4f_13` and `metal_spare_b8_0_BUFx4f_13`), which routing those nets again does not clear, so sign-off's routing check fails (2 shorts, 25 corner spacings). The cause is not looked into.
- Hold and slew of the metal-only change are repaired with spare buffers on the global routes only; after detailed routing the change is judged by sign-off alone, with no second round of spare buffers.
- `clk` skew at SS against the recovery's 70 ps. The tree step judges the skew on the placement estimate, which reads the clock's spread narrower than the routes: in run 33 the step brought every leaf within 40 ps of the latest register, the global routes gave 70.5 ps and the routed first closure 74.1 ps, with the egress entry group 1 latest at +34.9 ps against the mean, 11.1 ps after the next group, and lane 0's groups earliest. The early leaves on the global routes (run 34) brought the skew to 60.3 ps on the global routes and 61.2 ps routed; run 34's late W2, W3 pair came from coupling on its clock branch up the channel (15.0 fF in run 33, 20.2 fF in run 34 on the same wire), not from the pass; with the tree step's SRAM margin given above, run 35 had 62.7 ps of skew on the first closure and 64.0 ps on the closure ECO, every SRAM pin ahead. The late egress group itself is not acted on: the tree step delays early groups and never brings a late one in, and on run 35's kit-update ECO it sets the insertion delay at SS at 404.1 ps, over the 400 ps limit. The hold that the stages on the global routes cost is left to the closure ECO stage, since the resizer's hold repair stopped on an inconsistent parasitics state (EST-0104) after the pass; the cause in the resizer is not looked into.
- The kit-update ECO's clock slew at TT (59.8 ps of 60 in release 1.2): the cause is the wire of one stamp leaf net, 86% from the raised capacitance (runs/30-spare-cells.rst); on the placement without the routability mode that pin reads 18.8 ps in the trial, and the fix that the analysis gives (leaf buffers at their registers' centroid) is not built.
- The kit-update ECO routes every signal net again in detail (about 50 minutes). Three attempts to route only the nets that it changed failed, each for the cause given in runs/19-eco-routing.rst; the full route stays, with the untouched nets on their signed-off global routes.
- Mutant 90 (bit 2 of the sequencer's shift byte inverted) survives, argued but not proved, and the proof of mutant 94 rests on resets of two cycles or more (runs/17-mutation-survivors.rst). The assumption of mutant 3's proof, that `instant_done` comes once an instant and after the update, is now proved on the unmodified RTL (`make formal`, proof `instant_done_once`). Sign-off's own mutation check counts mutants 3, 90, 91 and 94 as survivors on the RTL with the SRAM gates (its own proof settles mutant 106 there).
- The netlist four-state simulation does not judge `scan_out`: some time-base position flops stay unknown there after reset, since their next state is computed as q & ~q, which is 0 in silicon.
- Clock tree by structure: the recovery's clock targets at SS are met at sign-off (run 28, above), but the tree still comes from the tree builder with the register gates at their registers' centroids, the SRAM gates at their macro pins and no dummy loads. The trunk of equal delay from the `clk` pin to the gates and leaf clusters that the recovery asked for was tried once, by hanging every gate on a register-tree net near it, and dropped (158.7 ps of skew; runs/25-tree-and-chain-trials.rst); 46 delay buffers remain: 21 one-stage chains of the tree step ahead of register gates that the tree builder brings in 12 to 25 ps early, and 25 of the tree builder's own delay buffers in 10 chains that the bypass of late buffers keeps; runs/28-release.rst lists each chain with its reason.
- The chain ends lie further from their scan ports since the chains take whole groups of clock leaves (9 to 183 um, median about 60 um, against 15 to 60 um), for 57.7 mm of chain wire against 45.0 mm.
- The insertion delay of `clk_media` grew from 78.9 ps to 116.7 ps at SS and its skew from 3.4 to 15.8 ps, routed wire from 640,139 to 735,895 um (+15%) and routing usage at global route from 17.6% to 20.2%, and worst slew from 286.8 to 304.5 ps at SS (limit 320 ps), all against release 1.1. The cause is in the global placement (runs/29-routability-trial.rst): on release 1.2's netlist the placer's routability mode ran 13 rounds instead of 4 and ended with a wire estimate 13.9% higher (551,117 against 483,838 um), with the time base in the south-west corner and the media capture's registers up the west edge to y = 72 um. A trial with the mode off (run 29, to global route only) gave 9.8% less global-route wire, 17.90% routing usage with no overflow, the media registers back by their pins (y = 3.0 to 9.4 um), 1.19% SLVT and 12,288.9 um2 of cells at the same setup figure and +47.7 ps of ingress slack, but the flow's clock tree on that placement came out worse on the global routes (`clk` at SS up to 461.5 ps with 94.3 ps of skew, against 428.3 and 69.8 ps on release 1.2's placement at the same stage), so the change needs the tree reworked and is not in release 1.2. The worst slew pins are long nets of that placement: `u_ingress/_3583_` (NAND2x1) drives one pin over 75.8 um of wire against 47.5 um in release 1.1, and `u_egress/_4570_` (INVx1, LVT since the recovery) drives 18 pins over 68.3 um where release 1.1 had two repair buffers between an SLVT inverter and its pins. The recovery keeps a smaller cell's output slew under the repair target on the global routes; whether that estimate reads these nets lower than sign-off's extraction was not checked.
- Of release 1.1's registers, 3,246 hang on no clock gate and change in fewer than 5% of the workload's cycles, 1,024 of them the window SRAMs' read data registers (about 1.2 mW at their clock pins in all, runs/24-power-groups.rst). They were not gated in this round: an RTL change would need the locked testbench, coverage, mutation and formal runs and a new record, and the power goal is met with 14 mW to spare without it.
- Between global route and sign-off an SRAM input's hold slack fell by up to 40.8 ps at FF in run 23, more than the 15 ps functional margin; sign-off found no hold miss there, and the margin was not changed.
- The closure ECO on the signed-off first closure put 219 hold buffers and 6 slew buffers where sign-off finds no miss, since it repairs to the flow's margins (run 22); it runs only when the closure check finds a miss. Of sign-off, only its routing and closure checks were run on the final database, and both passed.
- The kit-update ECO's detailed routing took 65 minutes in run 23 against 51 minutes in run 20, on the same passes and with nothing else running; the cause was not looked into.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `make formal` also needs SymbiYosys (`sby`) with Yosys's ABC and the z3 solver. ImageMagick's `convert` shrinks the flow's pictures for the run records (`scripts/record_pictures.sh`, `scripts/ir_picture.py`); nothing else uses it.

## Test command

    make ci

It regenerates the tables and compares them, runs the four-state simulation, runs `signoff run signoff/dsd2pcm.toml --only lock,design,bench,coverage,mutants`, runs the patched testbench on the patched RTL of revision 1 (`make metal-bench`), takes the flow through placement with the flow check, and runs `signoff run --early` on the placed database.

## Whole sign-off

    make signoff

It builds dsd2pcm from synthesis to GDS (variant `base` under build/flow); the final step of each configuration first puts the combinational cells of paths under the setup target on their SLVT twins of the same footprint, chosen on an extraction of a copy of the routed database in a session of its own (`flow/setup_margin.tcl`, 53 ps in the first closure and 26 ps in the kit-update ECO, release 1.1's figures). Then it runs `signoff run --only slack,electrical` on it (the closure check). Where that finds a miss, the closure ECO stage (`make eco`, `flow/eco_repair.tcl`) buffers unbuffered ports and repairs slew and hold on the routed database, routes it again and finishes it as the variant `eco`, which is then the signed-off database. The kit-update ECO (`make kit-eco`, `eco/kit_eco.tcl`) starts from the signed-off database and writes the variant `kit_eco`. Each ECO stage ends with sign-off's routing check of its final database (`signoff run --only routing`); where it finds a rule violation, `flow/routing_nets.py` takes the violating nets from its report, `flow/route_repair.tcl` routes them again with every other wire held, and the stage is finished and checked again, at most twice. Then both configurations get, side by side, the project's own layout checks (core utilization, SLVT share, the stream port registers' distance from their pins with the `m_axis_tready` path, clock insertion delay and skew at the registers and SRAM clock pins at SS, TT and FF), the scan shift simulation of the final netlist, the four-state simulation of the RTL and of the final netlist, the kit-update census and their sign-off, `signoff run signoff/dsd2pcm.toml` and `signoff run signoff/dsd2pcm_eco.toml`. The metal-only ECO of revision 1 (`make metal-eco`, `eco/metal_eco.tcl`) then starts from the kit-update ECO's final database, after `make metal-synth` has synthesized the patched RTL for its equivalence check, and gets the same routing check and repair; its checks run beside the other two, with the four-state simulation on the patched RTL and its own sign-off, `signoff run signoff/dsd2pcm_metal.toml`, and `make metal-eco-changes` lists the connections that it changed. The ECO also gets the list of changed instances (`make kit-eco-changes`), which fails above 10% of the signed-off database's standard cells or when a macro moved, and its census fails on any banned cell. Every part runs, and the target fails if any does. `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs. The thread counts default to `FLOW_CORES=12` and `KIT_ECO_CORES=12`. The first closure took 1 h 38 min to GDS at 12 threads (run 10), 2 h 57 min at 8 threads with the port placement (run 16, detailed routing 114 minutes at 38 GB) and 1 h 33 min at 12 threads in the release run (run 23, detailed routing 53 minutes at 40.4 GB); the databases do not depend on the thread count. The kit-update ECO took 64 minutes to its routed database at 12 threads (run 20, detailed routing 51 minutes at 44.4 GB), 7 minutes to finish, and the route repair of run 21 under a minute of routing and a second finish; in the release run the whole stage, with its two routing checks, the repair and two finishes, took 1 h 57 min (run 23, detailed routing 65 minutes at 43.5 GB); the closure ECO took 53 minutes to GDS (run 22). One configuration's own checks and sign-off take about 45 minutes on 8 cores (runs 18 and 21), and both side by side on 7 cores each took 47 minutes (run 23); the whole `make signoff` from a fresh clone took 4 h 21 min (run 23) and 3 h 58 min (run 28, detailed routing 62 minutes at 41.5 GB in the first closure and 60 minutes at 44.1 GB in the kit-update ECO, the two configurations' checks and sign-off side by side 36 minutes); sign-off's routing check alone takes 8 minutes on 4 cores (run 22).

Beside it:
- `make kit-forecast` times the routed database with the kit's extraction rules and with M2 to M7 capacitance raised by 10%, derived from the kit by `scripts/kit_capacitance.py`.
- `make hold-buffers` counts the hold buffers of the final database by the pin their chain feeds.
- `make stage-timing STAGE=5_1_grt` reports setup and hold of a saved stage at both corners.
- `make formal` proves four of the mutation survivors equivalent at the block's ports, and the assumption on `instant_done` that one of those proofs rests on (SBY; runs/17-mutation-survivors.rst).
- `make power-groups POWER_RUN=build/signoff/NAME` splits the power figure of a sign-off run into the clock network, registers, combinational logic by unit, buffers and macros, on that run's own workload, extraction and port loads, with leakage by Vt class at SS and TT; it fails when the groups miss sign-off's `power_mw` by more than 1%.

## Hand-off

    make handoff

It builds, for `base`, `kit_eco` and `metal_eco` under build/handoff/VARIANT: the GDS, a LEF abstract, Liberty timing models at SS, TT and FF (one corner per session, functional mode), the Verilog netlist, SPEF for each corner, the SDC of the modes `func` and `shift`, and for the ECOs the list of changed instances or connections. It checks every view against its database and fails if one is missing. The integration notes (doc/integration.rst) say how the views were made and what the chip needs.

## Releases

Release 1.2 of dsd2pcm is commit 68ff2bb, both configurations, and stays buildable from that commit (`git checkout 68ff2bb && make signoff`). In run 28, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit with an empty build folder built the first closure from synthesis to GDS, ran the kit-update ECO on it and gave SIGNOFF PASS with the release bars for the first closure (29 passed) and for the kit-update ECO (30 passed), with every own check passing, from 19:36 to 23:35 on 2026-12-28 at the default thread counts (runs/28-release.rst). `make handoff` then built the views of both configurations from that run's databases at commit 052d86b, which changes only the hand-off views script: it sets the resistance of M8 and M9 itself instead of sourcing the final step's hook, which since the setup step also extracted the database again and rewrote that step's files beside it. Later commits change only documents and run records.

Changes since 1.1, the block's power and area recovery: each SRAM is clocked through a clock gate of its own (RTL, commit afad256), from the power by group of release 1.1 (`make power-groups`), where the SRAM clock pins drew 23.7 of 80.5 mW; the clock tree has the SRAM gates sized to ICGx4 and hung where the macro pins hung, the register clock gates at their registers' centroids, no dummy loads and the tree builder's late delay buffers bypassed, with the recovery's limits of 400 and 70 ps at SS in the clock report; the scan chains take whole groups of clock leaves below one parent buffer, whose hops get a hold margin of 10 ps sized from release 1.1's change of hold slack between global route and sign-off; SLVT cells go to their LVT twins and cells one size down on the global routes wherever setup keeps the flow's 45 ps margin; a setup step on the routed layout puts the cells of paths under release 1.1's setup figure on their SLVT twins of the same footprint; the kit-update ECO keeps every cell of the first closure in place; `make formal` proves that `instant_done` comes once an instant, after the update. Against release 1.1 (runs 23 and 28): power 80.54 to 62.29 mW and 81.03 to 62.80 mW, clock network power at TT 35.5 to 18.3 mW, cell area 12,715.4 to 12,393.0 um2 and 12,812.5 to 12,506.5 um2, SLVT share 17.9% to 2.0%, `clk` at SS up to 433.9 to 386.1 ps with 91.8 to 63.4 ps of skew (ECO 439.7 to 395.0 ps, 88.2 to 65.4 ps), scan-hop hold buffers 4,017 to 248 and 4,140 to 257, setup at SS +52.8 to +53.2 ps and +25.7 to +30.8 ps, hold at FF +4.7 to +4.6 ps and +10.5 to +8.9 ps. Worse than 1.1: routed wire (+15%), `clk_media` insertion (78.9 to 116.7 ps) and worst slew (286.8 to 304.5 ps, limit 320), whose cause in the global placement is given under Open.

Release 1.1 of dsd2pcm is commit ae4d685, both configurations, and stays buildable from that commit (`git checkout ae4d685 && make signoff`). In run 23, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit with an empty build folder built the first closure from synthesis to GDS, ran the kit-update ECO on it and gave SIGNOFF PASS with the release bars for the first closure (29 passed) and for the kit-update ECO (30 passed), with every own check passing, from 20:37 on 2026-12-27 to 00:58 on 2026-12-28 at the default thread counts (runs/23-release.rst). `make handoff` then built the views of both configurations from that run's databases. The commits after it up to 4bee1ec changed only documents and run records.

Changes since 1.0: the stream port registers are placed by their pins (4.3 to 15.3 um, against 24.6 to 127.2 um in 1.0), the ingress ones on clock branches of their own, with a layout check of their distance; the kit-update ECO keeps the untouched nets' signed-off global routes and repairs hold with the flow's margins by class (worst slew 256.9 ps against 309.8 ps, hold +10.5 ps against +4.1 ps at FF, 48,216 nets routed again against 53,922); router violations found by sign-off's routing check after an ECO are repaired by a scripted stage; `make kit-eco` reruns on the content of its inputs; the four-state simulation runs on each final netlist too; four mutation survivors are proved equivalent at the block's ports; the flow's default is 12 threads.

Release 1.0 of dsd2pcm is commit e8f1bdc, both configurations, and stays buildable from that commit (`git checkout e8f1bdc && make signoff`). In run 15, `make signoff SIGNOFF_FLAGS=--release` at that commit gave SIGNOFF PASS with the release bars for the first closure (29 passed) and for the kit-update ECO (30 passed), with every own check passing (runs/15-release-bars.rst). The flow and ECO stages it judged were built by runs 11 and 14 in the same clone from the same inputs. The commits after it up to release 1.1's work changed only documents and run records.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | generated test inputs, the four-state simulations of the RTL and of a final netlist, and the scan shift simulation |
| formal/ | equivalence proofs of the mutation survivors |
| flow/ | flow settings, constraints, hook scripts, the closure ECO stage and the hand-off targets |
| scripts/ | table generator, flow check, layout checks, hand-off views and pictures |
| eco/ | kit-update ECO (banned cells, census, the ECO stage, the list of changed instances) and revision 1 (the RTL and testbench patches, the metal-only ECO and its lists) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and records |
