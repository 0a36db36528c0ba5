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
