dsd2pcm design review
=====================

The plan was reviewed twice before the RTL was written, by readings that worked concrete cases through it. The first review looked at area and pins against the floorplan, timing budgets, clocks, power and the design's own hazards. The second looked again at the time base, the crossing, the egress handshake and the resets. Each row gives the failing case, its severity, what the design does about it, and the test or run that would fail if the fault came back. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The macro row (199.9 um of macros plus channels of 22 and 15 um) overhangs a 3:2 core at 53% when the cells come to less than about 9,700 um2.
     - serious
     - Channel widths are derived from the core width, with minimums of 15 um (window) and 10 um (table). The row fits any core of 250 um or wider.
     - The floorplan script stops when the row does not fit, and the flow check fails on a narrowed core. The first placed run.
   * - Six or seven lanes need 24 passes, 3,072 of the 3,118 cycles, and miss the instant rate. Nine to twelve lanes idle in every second pass.
     - serious
     - ``LANES`` is 8.
     - The ``workload`` run prints ``instant_cycles``, and sign-off's ``instants_per_second`` goal checks it. The synthesized cell count by unit in runs/.
   * - A media reset clears the toggle flag and the core sees a false instant with time 0. A core reset clears the synchronizer and the core takes a held time up to 63 media cycles old.
     - serious
     - A media-alive level crosses beside the flag. The core takes toggles only while it is high, and loads the flag as its reference after its own reset and when alive rises.
     - ``core_reset`` and ``media_reset``, each with the flag at 1 and at 0.
   * - Instants detected from the low six bits of ``media_time``: a stalled count raises an instant every media cycle, and a step loses or doubles one.
     - moderate
     - An instant is raised when bits 31 to 6 change. One instant can wait in the core, and a further one is dropped and counted.
     - ``time_base``, with a stalled, a forward-stepping and a backward-stepping ``media_time``.
   * - With synchronous resets ``s_axis_tready`` is still high at the edge at which the reset first acts, so a beat is taken by logic in reset.
     - moderate
     - The port handshake registers clear one cycle before the rest of the core. The parser drops beats up to the first TLAST after a reset.
     - ``ingress_reset``, which asserts ``rst_n`` in each cycle of an ingress packet.
   * - Gated registers whose enable is low during reset never see the synchronous reset, so rate words stay unknown.
     - moderate
     - The clock-gate wrapper opens its gate while its domain is in reset.
     - The four-state simulation, and the reset runs.
   * - Group sums scaled to 16 bits give a phase sum of about 2^19, so a 24-bit output taken directly peaks near -24 dBFS.
     - moderate
     - 24-bit accumulators, tables scaled by a power of two, and an output shift derived from that scale.
     - ``full_scale``, with full-scale and overdriven DSD against the model's peak and saturation.
   * - The first pass of an instant cannot be fetched ahead, because the offset is only known once the instant has arrived.
     - minor
     - The fetch is counted in the instant's cycles.
     - The ``instant_cycles`` figure of the ``workload`` run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A position accumulator read when the instant arrives steps by 3,118 or 3,119 cycles' worth, an error of up to 950 LSB on a 20 kHz full-scale tone.
     - serious
     - Positions are computed at each instant from its held media time, the stream's stamp and its rate in bits per media cycle, so the arrival cycle never enters.
     - The model computes positions from media times alone, and every run compares samples bit-exactly. ``time_base`` varies the crossing phase.
   * - A pending instant with no stored positions makes the running instant use the next one's positions, or makes the pending one use late ones.
     - serious
     - The pending instant keeps only its held time. Positions are updated from it when it starts, after the running instant has finished.
     - ``backpressure``, whose stall makes an instant wait while another runs.
   * - A registered copy of ``m_axis_tready`` makes the output register send a beat twice when ready rises and lose one when it falls.
     - serious
     - The output register loads on ``m_axis_tready`` directly, behind a two-entry skid buffer.
     - ``backpressure`` with random ready, checking every beat once and in order.
   * - A core reset in the middle of an egress packet merges the cut packet with the next one at the packetizer.
     - serious
     - After every core reset the egress sends one abort beat with TLAST, and the packetizer discards the packet that it ends.
     - ``core_reset``, which resets during an egress packet and checks the abort beat.
   * - The parser drops beats up to the first TLAST after a reset, so when the reset falls between packets the first whole packet is lost.
     - moderate
     - The interface requires the network engine to send a flush packet after every core reset, after ending any interrupted packet.
     - ``core_reset`` and ``ingress_reset``, which send the flush packet and check the configuration that follows it.

Power recovery
--------------

After release 1.1 the RTL was read again against sign-off's power figure, split by group on the sign-off workload (``make power-groups``). Each row names the report that gave the case.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Every SRAM is clocked in every cycle, and the kit's SRAM views charge 1.345 pJ on each clock edge whether ``ce_in`` is high or not. The eight clock pins draw 23.7 mW of release 1.1's 80.5 mW, while the workload enables the window SRAMs in 4.8% of cycles and the table SRAMs in 53% (power by group of run 23, first closure).
     - moderate
     - Each SRAM wrapper puts a clock gate ahead of its macro, enabled by the macro's chip enable. The gate never opens in reset, and the macro keeps its last read data while its clock is stopped.
     - The twelve bench runs with the released testbench, coverage, the mutation check, ``make formal``, and the power by group of the next sign-off run.

Spare cells and revision 1
--------------------------

The plans of the spare-cell groups and of the metal-only ECO (specification, sections Spare cells and Metal-only ECO) were read before either was built, against the statement of work, the specification and release 1.2's databases (run 28). The reading traced the FIFO write cones in the kit-update ECO's netlist, ran the group placement on a placed database, timed the write path, and ran the tree builder with the spare flops in.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Synthesis shares one gate among the slot bits that carry sample bit 23 in revision 0: an OR2 (``u_egress/_4327_``) reads ``even_sample[23]`` for slot bits 23 to 31, and a NAND2 (``u_egress/_4225_``) reads the interpolator's ``sample[23]`` for slot bits 55 to 63. The plan's table moved the pin of slot bit 23 in place, which also moves slot bit 31 to sample bit 15, so full scale 0x7F_FFFF would go out as 0xFFFF_FF00. The shared gates are LVT and the spares RVT, so a copy of the same cell does not exist.
     - serious
     - The table gives slot bits 23 to 30 and 55 to 62 a copy of the shared gate, 16 copies in all. Copies match the gate's function, of any flavour. A gate is rewired in place only when no other bit's logic and no load outside its bit's logic uses it.
     - Equivalence of revision 1 against the patched RTL as synthesized again. The patched testbench's ``full_scale`` run with 0x7F_FFFF and 0x80_0000 in both slots.
   * - With one NAND2 in a group, the eight NAND2 copies come from eight groups, 16 to 48 um from the gates that they feed, and four of the eight OR2 copies from 26 to 40 um. The 25 um measure passes, since it asks for a group of any mix.
     - serious
     - Two NAND2 and two NOR2 in every group, beside the two AND2 and two OR2. The specification states the mix against revision 1's needs. The mapping script prints each spare that it takes and its distance.
     - The mapping script's log in the metal-only ECO's run.
   * - 3,064 cells stand in the macro channels above the logic band, 567 of them more than 25 um from it, the eight SRAM clock gates among them at 96 um from the nearest group. A change to an SRAM enable has no spare in reach.
     - moderate
     - Two groups in each channel, at a quarter and three quarters of its height, and the reach is measured over every standard cell.
     - The flow check's spare items on the placed database.
   * - Release 1.2's databases hold no spare cell, so revision 1 cannot be made on them in metal alone.
     - moderate
     - Revision 1 starts from release 1.3's kit-update ECO, whose first closure carries the groups. The specification says so.
     - The release run of release 1.3 with all three configurations.
   * - The frozen table of revision 1 keeps cells, fill, ports, pins, outline and the clock tree, but no layer, so a changed supply strap or via above M7 would pass.
     - minor
     - The frozen table also keeps every shape on V7, M8, V8 and M9, which carry only the supply.
     - Sign-off's frozen check of revision 1.

Items that the reading could not settle were left to the first runs: whether sign-off accepts the unclocked spare flops (their clock and data pins are tied low, and OpenSTA lists them as unclocked), routing some 80 changed nets with every other net held, equivalence on a real revision 1 netlist, and the slew on the two control nets that gain eight loads each.
