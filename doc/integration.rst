dsd2pcm integration notes
=========================

dsd2pcm is a 128-channel time-stamped DSD-to-PCM converter, hardened as one flat block in ASAP7 for a 1.1 GHz core clock. It takes DSD payload, time stamps and configuration from the network engine over a 64-bit AXI4-Stream and sends 24-bit PCM to the audio packetizer over a second one, at output instants set by the media clock. Its function and port behaviour are given in the dsd2pcm specification and the dsd2pcm interface. The figures here come from run 28, the release run of release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 68ff2bb with an empty build folder, which built the first closure and the kit-update ECO and signed both off with the release bars. Every figure that it measured equals the record of run 27, the earlier sign-off of both configurations. Each figure names its run.

Block
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 286.20 x 192.24 um (55,019.1 um2), lower left at (0, 0)
   * - Core
     - 281.88 x 187.92 um (52,970.9 um2, aspect 1.50), lower left at (2.16, 2.16)
   * - Macros
     - four fakeram7_256x256 (window store, W0 to W3) and four fakeram_256x128 (partial-sum tables, T0 to T3)
   * - Standard cells
     - 87,639 routed, 12,393.0 um2 of cell area, 55.4% core utilization (run 28)
   * - Signal layers
     - M2 to M7 (M1 carries the cell pins and rails)
   * - Supply layers
     - M1 and M2 rails, M5 to M7 straps, and the M8/M9 mesh. The top supply layer is M9.
   * - Power
     - 62.29 mW with the testbench workload's activity (run 28, estimate)

The outline was fixed at RTL freeze and stands in the flow settings (the specification, section Floorplan). The eight macros stand in one row flush with the north core edge, from west to east W0 W1 W2 W3 T0 T1 T2 T3, in facing pairs whose west macro is mirrored (MY). The logic fills the band below the row, with the ingress by the west edge and the egress by the east edge. Signals use M2 to M7 across the whole core and the supply mesh covers M8 and M9, so no layer is set aside for chip wiring over the block. The LEF abstract gives the obstructions layer by layer.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Region
     - Layer
   * - West
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast`` (in), ``s_axis_tready`` (out)
     - 67
     - from the south core edge to 2 um below the macro row
     - M4
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` (out), ``m_axis_tready`` (in)
     - 67
     - from the south core edge to 2 um below the macro row
     - M4
   * - South, centre
     - ``clk``, ``rst_n``
     - 2
     - within 5 um of the core's centre line (x = 143.10 um)
     - M5
   * - South, west half
     - ``clk_media``, ``rst_media_n``, ``media_time[31:0]``
     - 34
     - from the west core edge to 10 um west of the centre line
     - M5
   * - South, east half
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - from 10 um east of the centre line to the east core edge
     - M5
   * - North
     - none (macro row)
     - 0
     -
     -

The regions are set by pin constraints ahead of pin placement. The pin placer then puts the pins inside them on the asap7 platform's pin layers, which the flow keeps: M4 on the west and east edges and M5 on the south edge, as the LEF abstract of ``make handoff`` shows. The flow sets no pin pitch and no run records one, so the exact pin positions must be taken from the LEF abstract. The supply pins are the VDD and VSS straps of the M8/M9 mesh (see Supply and IR drop).

The stream port registers stand by their pins, as the specification's ingress budget asks (section Budgets at the slow corner): the register that captures each ``s_axis`` input and the one that drives ``s_axis_tready`` and each ``m_axis`` output. The layout check ``port_registers`` of run 28 measured each distance from the pin's centre to the register's data pin, against the limit of 20 um. The figures are the same in both configurations, since the kit-update ECO moved no cell; the hold buffers between each pin and its register differ.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pin to register
     - Hold buffers, first closure / ECO
   * - ``s_axis_tdata[63:0]``
     - 4.9 to 15.3 um, median 9.9 um
     - 135 / 160
   * - ``s_axis_tvalid``
     - 6.3 um
     - 2 / 3
   * - ``s_axis_tlast``
     - 5.5 um
     - 2 / 3
   * - ``s_axis_tready``
     - 15.9 um
     - 0 / 0
   * - ``m_axis_tdata[63:0]``
     - 4.3 to 14.2 um, median 9.2 um
     - 0 / 0
   * - ``m_axis_tvalid``
     - 5.9 um
     - 0 / 0
   * - ``m_axis_tlast``
     - 4.5 um
     - 0 / 0

Over all 133 ports the registers stand 4.3 to 15.9 um from their pins (median 9.6 um). The first closure of release 1.0 had them 24.6 to 127.2 um away. ``m_axis_tready`` is used in the same cycle and has no port register; its path to the output registers' enables uses 370.1 ps of its 472 ps budget at SS in the first closure and 414.0 ps in the ECO (run 28). In run 28 sign-off's port check found every port meeting the logic through a buffer, and each ``scan_in`` and ``scan_out`` pin has a buffer of its own beside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
     - Source
   * - ``clk``
     - 909 ps at SS, 0.63 V, 100 C
     - 10 ns
     - 27 ps, 8 ps
     - core clock, south pin
   * - ``clk_media``
     - 44.289 ns (22.5792 MHz)
     - 10 ns
     - 27 ps, 8 ps
     - PTP servo, asynchronous to ``clk``

The constraints add an on-chip variation derate of 5% on cells and nets, and 10% on the SRAMs because their views are typical only. The only crossing runs from media to core, through three-stage synchronizers (the specification, section Clocks, resets and modes). It is bounded to one core period and has no hold check. Nothing crosses from core to media, so the chip needs no phase or frequency relation between the two clocks.

Port budgets
~~~~~~~~~~~~

The table gives the part of each period that is spent outside the block in the functional mode, as the maximum input and output delay. The minimum delay is 0 on every port. Inputs are driven by a BUFx2_ASAP7_75t_L and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside the block
   * - ``s_axis_*``
     - ``clk``
     - 590 ps (65%)
     - 292 ps after uncertainty, from pin to port register and from register to ``s_axis_tready``
   * - ``m_axis_*``
     - ``clk``
     - 410 ps (45%)
     - 472 ps, outputs from registers, ``m_axis_tready`` used in the same cycle
   * - ``media_time``
     - ``clk_media``
     - 22.144 ns (50%)
     - the rest of the media period
   * - ``rst_n``, ``rst_media_n``
     - own domain
     - 0
     - one period of the domain's clock to its reset synchronizer, no hold check
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 454.5 ps (50%)
     - 454.5 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_media``
     - 22.144 ns (50%)
     - 22.144 ns

In scan shift every port gets 50% of the 10 ns period, on ``clk_media`` for the media ports, ``rst_media_n`` and chain 15, and on ``clk`` for the rest.

The input and output delays count from the mean arrival of the clock at the block's registers, not from the ``clk`` pin. The chip's clock tree must therefore be balanced to the block's registers, taking the insertion delay below as part of the block. In run 28 the worst setup slack at SS was +53.2 ps, inside the block (``u_table_store/select_read[0]`` to a lane's ``entry_r`` register), and +57.8 ps on the stream inputs into their port registers; the worst hold slack at FF was +4.6 ps, inside the time base (``u_time_base/g_stream[5].rate[0]`` to ``u_time_base/rate_step[1][40]``). The skew of ``clk`` at the port registers was 26.1 ps at SS, against sign-off's limit of 45.5 ps.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The project's clock report measures the arrival at every register from the clock pin. These are the figures of the routed first closure of run 28.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, earliest to latest
     - Mean
     - Skew
   * - SS
     - 322.6 to 386.1 ps
     - 351.8 ps
     - 63.4 ps
   * - TT
     - 238.3 to 297.7 ps
     - 263.5 ps
     - 59.4 ps
   * - FF
     - 191.7 to 249.6 ps
     - 215.2 ps
     - 57.9 ps

The clock report's own limits of 450 ps of insertion and 100 ps of skew apply at TT and FF. At SS it holds the power and area recovery's 400 ps and 70 ps instead. ``clk_media`` has 116.7 ps of insertion and 15.8 ps of skew at SS (run 28). The ECO configuration's figures are given in the section Kit-update ECO.

Resets
------

Both resets are active low. They may be asserted asynchronously, and each passes through a three-stage reset synchronizer in its own domain, so the chip needs no reset sequencing for the block beyond the rules below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles, and when ``rst_media_n`` is low too (always at power-up), until ``rst_media_n`` has been low for 4 rising edges of ``clk_media``
     - clears all core state except the partial-sum tables and the DSD bit history
   * - ``rst_media_n``
     - 4 ``clk_media`` cycles
     - clears the media domain, so no instant reaches the core

A core reset closes both stream ports before the logic behind them is cleared. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third rising edge of ``clk`` at which ``rst_n`` is sampled low, and no beat is transferred from the fourth edge at which ``rst_n`` is sampled low until after the third edge at which it is sampled high. ``m_axis_tvalid`` can therefore fall while a beat is offered, which happens only at a reset. The first egress beat after every core reset is an abort beat (type 0xF, with ``m_axis_tlast`` set), and the packetizer must discard the packet that it ends.

After a core reset the parser drops every ingress beat up to and including the first one with ``s_axis_tlast``. The network engine must therefore finish any packet that the reset cut and then send one flush packet (a single header beat of type 0x0 with ``s_axis_tlast`` set) before any other packet. Without it the first whole packet after the reset is lost.

A media reset alone leaves the core running. The instant in progress finishes, and instants are reported again from the second instant after ``rst_media_n`` rises. A second instant raised on the ``clk_media`` cycle right after the first may be lost as well, and instants are then reported from the third. A core reset alone ignores any instant raised before the fourth rising edge of ``clk`` at which ``rst_n`` is sampled high, and reports instants raised after it. These rules are given in the dsd2pcm interface, section Resets, and the dsd2pcm specification, section Clocks, resets and modes.

Supply and IR drop
------------------

The block has two supply nets, VDD and VSS. Their pins are the straps of an M8/M9 mesh over the whole core, with a VDD and a VSS strap, each 1.6 um wide, every 5.4 um on each layer. Below it are M7 straps at 10.8 um, M5 and M6 straps at 5.4 um, and M1 rails with M2 follow-pins. The M5 straps also run over the macros and land on their M4 supply pins.

Sign-off assumes that the chip's bumps feed the M9 straps at a 50 um pitch in both directions, with the VSS points half a pitch off the VDD ones. Each point sits on the nearest M9 strap of its net, which gives 24 VDD and 20 VSS points over the core. If the chip feeds the block more sparsely than this, the block's drop has to be analysed again.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit at TT
     - Run 28
     - Worst point
   * - VSS
     - 2.5% (17.5 mV)
     - 1.16% (8.09 mV)
     - supply pin of table SRAM T3, by the east edge
   * - VDD
     - 2.5% (17.5 mV)
     - 0.83% (5.83 mV)
     - clock leaf buffer ``clkbuf_leaf_88_clk_regs``

The run-28 figures are at 62.29 mW. They are estimates, because the SRAM power comes from typical-only views. Sign-off adds 5 mW for each fakeram7_256x256 and 3 mW for each fakeram_256x128 on top of that power.

The drops of the block and of the chip grid add. The block's 2.5% per rail is counted from the M9 feed points to the cell and macro supply pins, so the chip grid, from its supply down to those points, gets whatever the chip's total budget leaves above 2.5%. The chip's total budget is not given here. Of the block's own share, run 28 left 1.34 points unused on VSS, and that margin is kept for the kit update's higher switching power rather than given to the chip grid.

Scan and test modes
-------------------

The block has two modes. In ``func`` (``scan_en`` = 0) it runs normally, and capture is timed in this mode. In ``shift`` (``scan_en`` = 1) both clocks run at 10 ns. ``scan_en`` must be 0 whenever the block is used functionally. Sign-off holds ``scan_en`` by case analysis in both modes, and the flow bounds its paths from the pin to 5 ns, half a shift cycle, so it should change at least 5 ns ahead of the next clock edge.

Full scan has 16 chains. Chains 0 to 14 hold the ``clk`` flops, and chain 15 holds every ``clk_media`` flop. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched by location after the clock tree is built: each chain takes whole groups of the clock leaves below one parent buffer and enters each leaf once, so that few hops cross between leaves. The stages of each synchronizer stay together and in order, and none of them ends a chain. The order is written beside the flow's results as ``scan_chains.txt``.

The kit's scan flop SDFH has only an inverted output (QN), and the chains are stitched from QN, so every flop inverts the bit that it passes on. Whether a chain as a whole inverts depends on the parity of its length, which the test patterns must take from the netlist. The scan shift simulation (``tests/scan/``) traces each chain in the netlist, works out its polarity, and shifts random bits through all 16 chains at 10 ns on both clocks. It passed on the final netlist of each configuration with 0 mismatches in run 28, as in runs 10, 11 and 23.

The 83 clock gates, 75 for registers and one ahead of each SRAM, are ICG cells with ``scan_en`` on their test enable, so every gate is open during shift. The repository holds no test patterns.

Hand-off views
--------------

``make handoff`` builds the views of each configuration under ``build/handoff/<variant>/``, where the variant is ``base`` for the first closure and ``kit_eco`` for the kit-update ECO.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - GDS
     - the finished layout of the variant
   * - LEF abstract
     - OpenROAD's ``write_abstract_lef``
   * - Liberty timing models at SS, TT and FF
     - OpenROAD's ``write_timing_model``, one corner per session, from the functional-mode constraints without a driving cell on the clock ports
   * - Verilog netlist
     - the final netlist of the variant, with the scan chains stitched
   * - SPEF at SS, TT and FF
     - OpenRCX, with the kit's extraction rules for ``base`` and with M2 to M7 capacitance raised by 10% for ``kit_eco``
   * - SDC
     - one file for each of the modes ``func`` and ``shift``
   * - Changed instances
     - for ``kit_eco`` only, the list of instances that the ECO changed

The abstract blocks every layer from M1 to M9 over the whole block, pins and supply straps included (``write_abstract_lef -bloat_occupied_layers``), so chip wiring must not cross the block. A router that refuses pins under a blockage needs an abstract with cut-outs, which the flow does not write.

The kit has one set of extraction rules for every corner, so the SPEF files of the three corners come from the same extraction. The Liberty models describe the functional mode only, with ``scan_en`` held at 0. Shift timing at the chip level is taken from the netlist, the SPEF and the ``shift`` SDC. ``make handoff`` at commit 052d86b built every view of both configurations from run 28's databases, from 00:01 to 00:13 on 2026-12-29, and the check of the views against each database passed. The figures in these notes come from the sign-off runs, not from the hand-off views.

Kit-update ECO
--------------

After the first sign-off, the late kit release bans SLVT flip-flops, latches and clock gates and every AOI or OAI gate of four or more inputs, and it raises the unit capacitance of M2 to M7 by 10%. The ECO works on the signed-off routed database. It splits each of the 1,308 banned gates into two allowed ones and repairs timing at the raised capacitance, and it moves no macro, no pin and no cell of the first closure, so the pins, the macro row, the supply mesh and the port registers' places stay as above. Every signal net is routed again in detail; the nets that the ECO left alone keep their signed-off global routes, and 42,823 of its 90,887 signal nets keep their wires exactly (run 28). The ECO's parasitics, clock arrivals and timing models still differ slightly from the first closure's, and the chip must take them from the ``kit_eco`` views. The figures below are from run 28, at the raised capacitance.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers, earliest to latest
     - Mean
     - Skew
   * - SS
     - 329.7 to 395.0 ps
     - 359.5 ps
     - 65.4 ps
   * - TT
     - 243.5 to 304.2 ps
     - 268.8 ps
     - 60.7 ps
   * - FF
     - 195.7 to 255.0 ps
     - 219.2 ps
     - 59.3 ps

The worst setup slack at SS is +30.8 ps, inside the block (``u_core_reset/stage[2]`` to a lane's ``entry_r`` register), and +34.8 ps on the stream inputs into their port registers; the worst hold slack at FF is +8.9 ps, on a scan hop in lane 5. The skew of ``clk`` at the port registers is 26.0 ps at SS. The port registers stand 4.3 to 15.9 um from their pins, and ``m_axis_tready`` uses 414.0 ps of its 472 ps budget at SS. ``clk_media`` has 121.9 ps of insertion and 17.7 ps of skew at SS. The static drop is 1.16% on VSS and 0.85% on VDD at 62.80 mW (estimates). The clock slew at TT reaches 59.8 ps on one time-base register, against sign-off's 60 ps. The README gives the ECO's other results.

Revision 1
----------

Revision 1 is a change in the metal layers alone, made on the kit-update ECO's database (the specification, section Metal-only ECO). The pins, their layers and places, the outline, the supply mesh, the macro row and every cell's place are those of the kit-update ECO, so the LEF abstract and the floorplan above stand for it too. What changes at the ports is the content of the egress stream: each sample is sent MSB-justified in its 32-bit slot (sample bits 23:0 in slot bits 31:8, zeros in bits 7:0), and bits 51:48 of every header beat carry the revision, 1, where revision 0 sends 0 (the dsd2pcm interface, section Revisions). The beat counts, the abort beat, the handshake and its timing are unchanged, so the port budgets above hold. The packetizer must take the sample format from the header's revision field. The chip takes timing models, parasitics and netlist from the ``metal_eco`` views, since the rewired nets differ from the kit-update ECO's.

Estimates
---------

The SRAM views of the kit are typical only. The flow uses the same view at every corner, with twice the usual derate. The following figures rest on these views and are therefore estimates:

- SRAM timing at SS and FF, including the SRAM arcs inside the SS and FF timing models,
- the power of the block (62.29 mW for the first closure and 62.80 mW for the ECO in run 28),
- the IR drop (VSS 1.16% and VDD 0.83% for the first closure, VSS 1.16% and VDD 0.85% for the ECO, in run 28).
