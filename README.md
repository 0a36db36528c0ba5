# dsd2pcm

dsd2pcm is a 128-channel time-stamped DSD-to-PCM converter for ASAP7 at 1.1 GHz. It takes DSD256 payload, time stamps and configuration from the network engine over a 64-bit AXI4-Stream, and at every 352.8 kHz output instant of the media clock it sends 24-bit PCM for all 128 channels over a second stream. A 1,024-tap polyphase FIR per channel is evaluated by table lookup from four 256x128 SRAMs, over a 2,048-bit bit history per channel held in four 256x256 SRAMs. The block is one flat level with eight lookup lanes.

![routed dsd2pcm](runs/06-full-pass-routing.png)

The picture is the routed block of run 06: the eight macros in facing pairs along the north edge (window SRAMs W0 to W3, then table SRAMs T0 to T3), the logic band below them.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 909 ps | setup slack +14.2 ps at SS, hold slack +3.4 ps at FF, routed and extracted, both modes | run 06, c11f214 |
| Instants per second | at least 352,800 | 494,876 (instant_cycles 2,223) | run 06, c11f214 |
| Outline | 3:2 at 53% | core 281.88 x 187.92 um (52,970.9 um2), die 286.20 x 192.24 um (55,019.1 um2), 52.9% | run 06, c11f214 |
| SLVT share | at most 35% | 17.45% of routed cells | run 06, c11f214 |
| IR drop | at most 2.5% | VSS 2.62%, VDD 1.73% (estimate: SRAM power from typical-only views) | run 06, c11f214 |
| Slew | Liberty's 320 ps | 151 pins over at SS, worst 406 ps | run 06, c11f214 |
| Kit-update census | reported | 1,252 of 99,327 routed instances banned (1.26%), no banned sequential cell | run 06, c11f214 |
| Size | about 92,000 cells (corrected from 50,000) | 91,821 synthesized, 99,327 placed and routed (14,701 hold buffers) | run 06, c11f214 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical (slew, scan_out port buffers), ir (VSS), record | run 06, c11f214 |

## State

RTL freeze: the RTL of commit 34a3242 is frozen, with the outline above fixed in the flow settings (specification, sections Floorplan and RTL freeze). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Figures in this file come from run 06 unless another run is named. Run 06 ran `make signoff` on a clean checkout of commit c11f214 (runs/06-full-pass.rst); the earlier runs are in runs/.

Closed: specification, interface and design review table; table generator; full-size RTL at `LANES = 8`; reference model and self-checking testbench (twelve runs); four-state simulation; mutation check (29 of 30 and 17 of 20 caught, run 03; four survivors argued unobservable, not proved); coverage (99.5% of lines, 99.2% of branches, run 06); constraints by mode; floorplan; scan stitching by location with the scan shift simulation of the final netlist (all 16 chains pass, run 06); clock tree built to the plan, SRAM clock pins hung on the register tree ahead of their capturing registers at every corner (run 06); routing to GDS with no router violation and no global-route overflow; the whole sign-off run of both modes at the three corners (run 06); the project's own layout checks (utilization, SLVT share, clock insertion and skew, SRAM clock arrival); kit-update census on the routed database.

Open: the three rows of signoff/pending, with their figures from run 06, and the record check:
- electrical, slew: 151 pins over 320 ps at SS (222 at FF), worst 406 ps, on select nets of the table store and the lanes. The flow now repairs with slew and capacitance margins (commit 0fd6441), not yet through a full run. `make eco` repairs the routed database of run 06 with the same margins; its first attempt (run 07) buffered 48 nets but stopped in detailed routing with DRT-1231 (a scan-enable pin without access point), so it gave no database.
- electrical, port buffers: 15 `scan_out` ports driven straight by a flop. The stitching now buffers them (commit 0fd6441; the scan shift simulation of the run-02 placement stitched so passes), and `make eco` adds the same buffers; neither has reached sign-off (run 07 stopped).
- ir, VSS drop: 2.62% at table SRAM T3 by the east edge, 41 um from the nearest VSS feed. Needs a stronger grid there; not started.
- record: run 06 found no recorded row. A second `signoff run --record` on the same build wrote runs/signoff.csv with the same figures and the same verdict otherwise (electrical and ir failing); the file is committed, and no run has compared against it yet.

A run of the current flow through global route (run 08) had no overflow and +37.9 ps of setup at the slow corner with no failing endpoint at either corner; its detailed route and sign-off have not been run.

Also open: the kit-update ECO itself; the 14,701 hold buffers, nearly one per scan hop, which reordering the chains by clock leaf after the tree might remove (not tried); the thin hold margin (+3.4 ps at FF on an ingress port register) and setup margin (+14.2 ps at SS in lane stage A) for the kit update's higher wire capacitance.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. ImageMagick's `convert` shrinks the flow's pictures for the run records (`scripts/record_pictures.sh`); nothing else uses it.

## Test command

    make ci

It regenerates the tables and compares them, runs the four-state simulation, runs `signoff run signoff/dsd2pcm.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement with the flow check, and runs `signoff run --early` on the placed database.

## Whole sign-off

    make signoff

It builds dsd2pcm from synthesis to GDS (variant `base` under build/flow), runs the project's own layout checks on the final database (core utilization, SLVT share, clock insertion delay and skew at the registers and SRAM clock pins at SS, TT and FF), the scan shift simulation of the final netlist, the four-state simulation and the kit-update census, and then `signoff run signoff/dsd2pcm.toml`. Every part runs, and the target fails if any does. On eight cores it takes about three hours, most of it detailed routing (38 GB). `make eco` then takes the routed database through the ECO stage (`flow/eco_repair.tcl`) into the variant `eco`, and `signoff run signoff/dsd2pcm.toml -D variant=eco` judges it. Its first attempt stopped in detailed routing (run 07), so the stage does not yet work.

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
