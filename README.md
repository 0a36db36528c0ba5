# dsd2pcm

dsd2pcm is a 128-channel time-stamped DSD-to-PCM converter for ASAP7 at 1.1 GHz. It takes DSD256 payload, time stamps and configuration from the network engine over a 64-bit AXI4-Stream, and at every 352.8 kHz output instant of the media clock it sends 24-bit PCM for all 128 channels over a second stream. A 1,024-tap polyphase FIR per channel is evaluated by table lookup from four 256x128 SRAMs, over a 2,048-bit bit history per channel held in four 256x256 SRAMs. The block is one flat level with eight lookup lanes.

![placed dsd2pcm](runs/02-trial-place.png)

The picture is the placed netlist of run 02: the eight macros in facing pairs along the north edge (window SRAMs W0 to W3, then table SRAMs T0 to T3), the logic band below.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 909 ps | placed WNS +49.0 ps, ideal clocks | run 02, 34a3242 |
| Instants per second | at least 352,800 | 494,900 (instant_cycles 2,223) | bench workload, 34a3242 |
| Outline | 3:2 at 53% | 281.88 x 187.92 um core, 52.9% | run 02, 34a3242 |
| SLVT share | at most 35% | 20.6% placed | run 02, 34a3242 |
| Kit-update census | reported | 1,267 banned gates (1.4%), no banned sequential cell | run 02, 34a3242 |
| Size | about 92,000 cells (corrected from 50,000) | 91,829 synthesized, 81,060 placed | run 02, 34a3242 |
| Sign-off | SIGNOFF PASS | not run yet | |

## State

Figures in this file come from the commits named in the table; the layout picture and placed figures from run 02.

Closed: specification, interface and design review table; table generator; full-size RTL at `LANES = 8`; reference model and self-checking testbench (twelve runs, bench passes); four-state simulation; mutation check (29 of 30 and 17 of 20 caught, run 03); coverage (99.5% of lines and 99.2% of branches, `signoff run --only coverage` on commit 34a3242); constraints by mode; flow through placement on the planned floorplan with setup met at the slow corner (ideal clocks); flow check; scan stitching by location and the scan shift simulation (the stitching runs in the flow ahead of the tree, and the simulation passed on a stitched copy of the run-01 placement); kit-update census on the placed database (1,252 of 81,060 instances, 1.54%, `make eco-census` on the run-02 placement); crossing entries (sign-off's crossings check passed on the placed database).

Open: clock tree, routing, GDS and the whole sign-off run, so nothing of timing with propagated clocks, layout or decks has been signed off. A trial of the later stages on the run-01 netlist routed with no global-route overflow and no router violation (run 05), and it is only a trial. The tree hook hangs the SRAM clock pins on the register tree after the tree is built, and on the run-02 netlist it stops with `no register tree net within 200 um is early enough for clksram_3` (the T2/T3 pair), so the flow does not yet pass the clock tree stage. RTL freeze, the outline at freeze, the pending list of a whole sign-off run, and the kit-update ECO are open. Four mutant survivors are argued unobservable but not proved (run 03).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Test command

    make ci

It regenerates the tables and compares them, runs the four-state simulation, runs `signoff run signoff/dsd2pcm.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement with the flow check, and runs `signoff run --early` on the placed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | reference model and top-level testbench |
| tests/ | generated test inputs and the four-state simulation |
| flow/ | flow settings, constraints and hook scripts |
| scripts/ | table generator, flow check and layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | run table and records |
