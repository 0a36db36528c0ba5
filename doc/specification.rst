dsd2pcm specification
=====================

dsd2pcm converts 128 channels of DSD256 (11.2896 Mbit/s each), received from the network engine, into 24-bit PCM at 352.8 kHz. An output instant is raised every 64 cycles of the 22.5792 MHz media clock. At each instant every stream's time base gives the point in the stream's DSD bit history that the instant stands for, and the block evaluates a 1,024-tap polyphase FIR there for every channel. Behaviour at the ports, packet formats and the bit-exact sample value are in the dsd2pcm interface document. This document says how the block is built.

The FIR is done by table lookup. The prototype has 8,192 taps in eight phases of 1,024 and is symmetric, so four phases are stored. DSD bits count as +1 and -1, so a group of four taps contributes one of 16 sums, and because a complemented pattern gives the negated sum only eight are stored. The tables therefore hold 4 stored phases x 256 groups x 8 sums x 16 bits = 131,072 bits, which is exactly four 256x128 SRAMs.

The block is one flat level, ``dsd2pcm``, clocked by ``clk`` (909 ps) and ``clk_media`` (44.289 ns).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress parser
     - ``d2p_ingress``
     - AXI4-Stream slave, packet decode, payload and table word assembly, configuration writes
   * - Window store
     - ``d2p_window_store``
     - Four fakeram7_256x256 behind ``d2p_sram_window``, write staging, read arbiter, read buses to the lanes
   * - Media capture
     - ``d2p_media_capture``
     - ``media_time`` register, instant detection, held time, toggle flag and media alive
   * - Time base
     - ``d2p_time_base``
     - Instant arrival, pending instant, rate and stamp registers, eight 48-bit position accumulators
   * - Sequencer
     - ``d2p_sequencer``
     - Instant and pass control, table addresses, crossbar select, window fetch schedule
   * - Partial-sum tables
     - ``d2p_table_store``
     - Four fakeram_256x128 behind ``d2p_sram_table``, write port, 4x4 word crossbar
   * - Lookup lane (x ``LANES``)
     - ``d2p_lane``
     - Window buffer, pattern extraction, four 8:1 sum selects, two accumulators
   * - Interpolator
     - ``d2p_interpolator``
     - Blend, round and saturate to 24 bits
   * - Egress formatter
     - ``d2p_egress``
     - Header and sample packing, output FIFO, skid buffer and AXI4-Stream master
   * - Clock and reset
     - ``d2p_clock_gate``, ``d2p_sync``, ``d2p_reset_sync``
     - Clock-gate, synchronizer and reset wrappers

``LANES`` is 8. Eight lanes serve a stream's 16 channels in two passes, so an instant takes 16 passes. Six or seven lanes would need 24 passes (3,072 cycles of the 3,118 available), and nine to twelve lanes would idle in every second pass.

Size
----

The architecture plan, "DSD-to-PCM converter: architecture" (section Units), estimated 50,000 placed cells. The first synthesis of the full RTL at 909 ps gave 84,476 cells, and with a synchronous reset on every data register 91,829 (run 02). The planned size of the block is therefore about 92,000 synthesized cells, or about 95,000 placed, and the design was neither cut nor padded to meet the earlier estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized (run 02)
   * - Lookup lanes (8)
     - 28,000
     - 52,898
   * - Time base
     - 5,000
     - 13,556
   * - Window store with its SRAM wrappers
     - 3,000
     - 6,590
   * - Interpolator
     - 3,000
     - 4,836
   * - Partial-sum tables
     - 2,000
     - 4,498
   * - Egress formatter
     - 3,000
     - 4,217
   * - Ingress parser
     - 3,000
     - 2,958
   * - Sequencer
     - 1,500
     - 1,716
   * - Clock and reset, media capture
     - 300
     - about 560
   * - Total
     - 50,000
     - 91,829

The lanes are most of the difference. Each holds three 256-bit window words, so 768 flip-flops with their load multiplexers and resets, against the architecture plan's estimate of a few hundred cells for the window buffer. The kit has no flip-flop with a reset or an enable, so each such flip-flop costs two or three cells.

Data flow
---------

The ingress parser writes payload blocks into the window store and table words into the partial-sum tables, and hands rate words, enable masks and time stamps to the time base. The media capture unit raises instants in the media domain. Each instant crosses into the core, where the time base updates the eight stream positions. The sequencer then runs 16 passes. In a pass, lane ``l`` converts channel ``16 s + 8 h + l`` of stream ``s`` (``h`` is 0 for the first pass of the stream and 1 for the second). The lanes fetch their windows from the window store, step through 128 table reads, and hand their two phase sums to the interpolator. The interpolator blends and rounds eight samples per pass and passes them to the egress formatter, which sends the instant's packet.

Time base
---------

Positions are 48 bits, 16 integer and 32 fraction bits of a DSD bit index. The rate ``R`` is the stream's speed in DSD bits per media cycle (0.32 unsigned). At the start of an instant of time ``T`` the time base computes every stream's new position from ``T`` exactly, as the interface document gives it: from a pending stamp, ``B0 * 2^32 + (T - T0) * R``, or from the last instant, ``position + (T - T_last) * R``. Positions therefore depend only on media times, never on the core cycle in which an instant crossed, so synchronizer jitter does not reach the samples.

The products are formed by the position accumulator, which is one 48-bit register per stream with a one-cycle add loop. When an instant starts, each stream loads a step count (``T - T0`` or ``|T - T_last|``, at most 255) and a direction. A stream anchored by a stamp first loads ``B0 * 2^32``. The accumulator then adds or subtracts ``R * 2^i`` for each set bit ``i`` of the count, one bit per core cycle, so every position is final within eight cycles of the examination. All eight streams run in parallel. The add is 48 bits wide with the shifted ``R`` zero-extended, and it cannot be pipelined because it feeds itself every cycle. We use a parallel-prefix adder and keep the load mux behind it.

The accumulator holds the instant's position while the instant's passes run. The next instant, which may already be waiting, is applied only when the running instant has finished, from its own held ``T``. A waiting instant therefore never disturbs the positions of the running one.

Rates, enable masks and stamps are written by the parser into staging registers, one clock-gated group per stream and kind. At the start of an instant the time base copies the staged rate and mask into the active registers and examines the eight staged stamps, one stream per cycle with one shared pair of 32-bit subtractors, and then runs the eight accumulators in parallel. The parser holds further configuration packets while the stamps are examined, so every stream is judged against the staged values of the first examination cycle. The rejected-packet count in the header is the count at that cycle plus the instant's stale stamps.

Passes and throughput
---------------------

A pass has three parts: the window fetch, 128 steps, and the drain of the pipeline into the interpolator. The fetch of the next pass starts three steps before the end of the current one. Its first step waits until the interpolator has taken every lane's sums, ``LANES + 1`` cycles after the last step, so a pass takes 136 cycles. The instant as a whole adds the crossing, the time-base update, the egress header and the final drain.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Count per instant
     - Total
   * - Crossing of the toggle, examination and time-base update
     - 24
     - 1
     - 24
   * - First window fetch
     - 10
     - 1
     - 10
   * - Passes
     - 136
     - 16
     - 2,176
   * - Last drain, interpolator and egress
     - 13
     - 1
     - 13
   * - Total
     -
     -
     - 2,223

The requirement is 352,800 instants per second, 3,118 core cycles each, so the margin is about 900 cycles. The bench measured 2,223 cycles. The sustained workload of the testbench measures the figure ``instant_cycles``, from the cycle in which the instant's toggle is detected in the core to the last beat of its packet, and sign-off computes ``instants_per_second = 10^9 / (0.909 * instant_cycles)`` against its minimum of 352,800.

Window store
------------

Channel ``c`` lives in SRAM ``c mod 4``, at words ``8 (c / 4)`` to ``8 (c / 4) + 7``. Word ``8 (c / 4) + slot`` holds slot ``slot`` (bits ``256 k + 0`` to ``256 k + 255`` for any block ``k`` with ``k mod 8 = slot``). Bit ``i`` of the word is bit ``i`` of the block. The SRAMs have no bit mask, so a payload block is written as one whole word.

Each SRAM has one port. Reads have priority, and a write waits in the write staging register until its SRAM has a free cycle. The staging register holds one word and its address, so the parser can assemble the next block while one waits. The parser stops accepting data beats while the staging register is full.

The read side of each SRAM is its registered 256-bit output, broadcast to the two lanes that use that SRAM (lanes ``l`` and ``l + 4`` for SRAM ``l mod 4``), with a lane select. The SRAM's data output is only defined in the cycle after a read with ``ce_in`` high, so every lane takes it in exactly that cycle.

Lane window buffer
------------------

Step ``k`` of a pass consumes bits ``n + 1 - 8 k`` down to ``n - 8 k - 7`` of the channel, a 9-bit view, because phase 7 pairs with phase 0 one bit later. A pass therefore reads bits ``n + 1`` down to ``n - 1023``, which always fall in exactly five 256-bit words. We call them ``w0`` (holding bit ``n + 1``) to ``w4``.

Each lane holds three words: ``A`` (the newer of the two in use), ``B`` (the older) and ``N`` (the next older, loaded ahead). The view's top bit is at position ``t`` of the 512-bit concatenation ``{A, B}``. A pass starts with ``A = w0``, ``B = w1``, ``N = w2`` and ``t = 256 + ((n + 1) mod 256)``. After each step ``t`` falls by 8, and when it falls below 256 the lane shifts (``A`` takes ``B``, ``B`` takes ``N``, ``t`` rises by 256) and the sequencer reads the next word into ``N``, which it has 32 steps to do. The low three bits of ``t`` are fixed for the pass, so the view is a 32:1 select of 16 bits followed by an 8:1 select of 9 bits.

All lanes of a pass share ``n``, so they shift in the same step. The sequencer reads the two lanes of one SRAM in consecutive cycles. The fetch at the start of a pass reads three words for each lane, six reads per SRAM, and takes 10 cycles to the first step.

Partial-sum tables
------------------

The stored phase of phase ``p`` is ``s = p`` for ``p < 4`` and ``s = 7 - p`` for ``p >= 4``. Group ``g`` of stored phase ``s`` lies in bank ``(g + 2 s) mod 4`` at address ``{s, g[7:2]}``. The table address ``{s, g}`` of the interface is the logical address, and the table store maps it.

Step ``k`` reads four words: groups ``2 k`` and ``2 k + 1`` of phase ``p`` and of the second phase (``p + 1``, or phase 0 one bit later when ``p = 7``). A folded phase reads groups ``255 - 2 k`` and ``254 - 2 k`` instead. For an unfolded phase the two groups fall in the bank pair ``(k + s) mod 2`` (banks 0 and 1, or 2 and 3), and for a folded phase in the pair ``(k + 1 + s) mod 2``. Every pair of adjacent phases, including the folded pairs (3, 4) and (7, next 0), then takes the two different bank pairs, so the four words always fall in four different banks and all four are read in one cycle. Plain phase-parity banking would put two reads in one bank for (3, 4).

The word crossbar after the macros puts the four bank outputs in term order (first phase group ``2k``, first phase group ``2k + 1``, second phase group ``2k``, second phase group ``2k + 1``). Its select is common to all lanes.

A table load writes one bank per word. Table writes are applied only while no instant is in progress (see the interface document), so they never meet a table read.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - The sequencer registers the four table addresses into the SRAMs and the crossbar select. Each lane takes its 9-bit view, forms four 4-bit patterns (reversed for a folded phase, shifted by one bit for phase 0 one bit later), and registers four 3-bit indexes and four negate flags.
   * - R
     - The tables are read (218 ps). The crossbar puts the four words in term order and they are broadcast to every lane. Each lane selects four 16-bit entries by index and registers them with their negate flags.
   * - S1
     - Each lane adds the two terms of each phase, each negated by its flag, into two 18-bit sums. Two negated entries of -32,768 give +65,536, so 17 bits are not enough.
   * - S2
     - Each lane adds the two sums into its two 24-bit accumulators.

The pattern of phase ``p`` for group ``2 k`` of an unfolded phase has bit ``j`` from view bit ``7 - j``, and group ``2 k + 1`` from view bit ``3 - j``. A folded phase takes group ``2 k`` from view bit ``4 + j`` and group ``2 k + 1`` from view bit ``j``. Phase 0 one bit later takes view bit ``8 - j`` and ``4 - j``. A pattern with bit 3 clear is complemented to form the index, and its negate flag is set.

The accumulators are 24 bits. The largest possible phase sum of the generated tables is 464,887, below 2^19, so they never wrap. Stage R is the path that the floorplan is built around. Its select inputs are registered in stage A, so only the table data arrives late.

Interpolator and output scaling
-------------------------------

The interpolator takes the two sums ``Sa`` and ``Sb`` of each lane, in lane order, over eight cycles after each pass. It forms ``blend = Sa * 2^16 + (Sb - Sa) * a``, a 25 x 16-bit signed-by-unsigned product added to ``Sa`` shifted. The product is a carry-save tree of 16 rows with a sign correction, registered as sum and carry, and the carry-propagate add follows in the next stage, because the whole multiply missed 909 ps by 16 ps at placement. The pipeline then adds ``2^(SHIFT - 1)``, shifts right by ``SHIFT`` and saturates to 24 bits. A disabled channel or an unanchored stream gives 0.

The table scaling fixes ``SHIFT``. The generator normalises the prototype to a DC gain of 1 in each phase and scales it by the largest power of two, ``2^G``, for which the largest group sum fits a signed 16-bit entry. For the committed prototype ``G = 18`` (largest entry 25,651). Full-scale DSD (50% modulation) is a level of 0.5, which gives a phase sum of ``0.5 * 2^18`` and is scaled to ``2^23``, so the sample is the phase sum times ``2^(24 - G)``. The blend carries 16 fraction bits, so ``SHIFT = 16 + G - 24 = 10``. Positive full scale therefore saturates at ``2^23 - 1``, and any level above 0.5 clips, up to an all-ones DSD input (a level of 1, 6 dB over full scale).

The prototype is a Kaiser-windowed sinc of 8,192 taps with a cutoff of 138.6 kHz at the prototype rate of 90.3168 MHz and a beta of 9, symmetric about its centre. ``scripts/gen_tables.py`` writes the table contents (``tests/cases/partial_sums.hex``) and ``SHIFT`` (``rtl/d2p_filter_pkg.sv``).

Egress formatter
----------------

The formatter sends the header beat when an instant's time-base update is done, then four beats per pass as the interpolator delivers each pair of samples. A 16-entry FIFO decouples the passes from back-pressure. The sequencer starts a pass only when the FIFO has room for its four beats, counting the beats of passes still in flight, so the FIFO never overflows and back-pressure simply stalls the passes.

The output register drives ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``. It loads when it is empty or when ``m_axis_tready`` is high, using ``m_axis_tready`` directly in the same cycle. A registered copy of ``m_axis_tready`` would send a beat twice when ready rises and lose one when it falls. A two-entry skid buffer sits between the FIFO and the output register, so ``m_axis_tready`` drives only the output register's enable and the skid buffer's select. The input budget of ``m_axis_tready`` is 909 - 410 - 27 = 472 ps, enough for the enable of 66 flops behind a buffer tree.

After every core reset the formatter sends the abort beat before anything else.

Ingress parser
--------------

The parser registers ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast`` in port registers near the west pins and decodes from the registered copy. ``s_axis_tready`` is a register. Its next value depends only on internal state (the staging register's occupancy, a table load waiting for the end of an instant, and the reset), so the 292 ps budget from pin to capture (909 - 590 - 27) holds only the input flops' setup, and ``s_axis_tready`` leaves straight from a flop. Because ready is registered, the parser keeps a two-entry skid buffer after the port registers and lowers ready when one entry is in use. While an instant is in progress or about to start, ready is high at most every other cycle and only into an empty skid buffer, so a held table load or configuration packet never has a beat in flight. The payload needs about 3% of the cycles, so half rate costs nothing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 909 ps
     - core clock pin, south edge
   * - ``clk_media``
     - 44.289 ns (22.5792 MHz)
     - PTP servo, asynchronous to ``clk``

Both clocks run at 10 ns in scan shift. The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). Capture is timed in ``func``.

Media to core crossing. The media domain registers ``media_time`` and raises an instant whenever bits 31 to 6 differ from those of the last instant. In that cycle it stores the 32-bit time in the held-time register and toggles the flag. The flag goes through a three-stage synchronizer into ``clk``, and the held time is read as qualified data in the cycle after the synchronized flag is seen to change. The held time is stable by then, because it changes again only at the next instant, at least one media cycle (48 core cycles) later. The media-alive level crosses beside the flag through its own three-stage synchronizer. Alive falls one media cycle before a media reset clears the flag and rises one media cycle after the first instant that follows the reset. The core takes a toggle only while the synchronized alive is high. After its own reset, and whenever the synchronized alive rises, it loads the synchronized flag as its reference instead. Nothing crosses from core to media.

Resets. Every register has a synchronous reset, because the kit's scan flops have no other. ``rst_n`` and ``rst_media_n`` each pass through ``d2p_reset_sync`` in their own domain, three stages. The port handshake registers (``s_axis_tready``, ``m_axis_tvalid``) are cleared from the second stage and the rest of the domain from the third, so they are cleared one cycle before the logic behind them and released with it. In the media domain the alive register is cleared from the second stage, one cycle before the flag. The minimum reset length is four cycles of the domain's clock: two cover the synchronizer's first stage, which may go metastable, and one clears every register, because all of them reset synchronously in one cycle. When ``rst_media_n`` is low too (always at power-up), ``rst_n`` must stay low until ``rst_media_n`` has been low for four rising edges of ``clk_media``. Otherwise the core can take a flag change from the media domain's random start state and send a packet. A reset does not clear the SRAMs.

Clock gating. Clock gates are ICG cells behind ``d2p_clock_gate``, with ``scan_en`` on the test enable. The wrapper opens the gate while its domain is in reset, so gated registers see the synchronous reset. Gated groups are each lane's pipeline, each of a lane's three window words, each stream's staged rate, mask and stamp, the write staging register and each entry of the egress FIFO, 75 gates in all. Each SRAM has a gate of its own in its wrapper, enabled by the macro's ``ce_in``, so that it sees a clock edge only in the cycles in which it is read or written. The kit's SRAM views charge the same energy on every clock edge whether the macro is enabled or not, and on the sustained workload the window SRAMs are enabled in 4.8% of cycles and the table SRAMs in 53%. These gates never open in reset, since the macros have no reset. A macro keeps its last read data while its clock is stopped, where the kit's model makes it unknown on an edge with ``ce_in`` low, and no reader uses the data outside the cycle after a read.

Scan. Full scan has 16 chains, 15 on ``clk`` and one on ``clk_media``, stitched once the clock tree is built. Each chain takes whole groups of the clock leaves below one parent buffer, in wedges around the scan pins, and enters each leaf once, so that a shift hop between two flops sees the skew of two clock leaves only where the chain moves on to the next leaf, and mostly between leaves of one parent buffer. The kit's SDFH flop has only an inverted output, so the chains invert. ``scan_in`` and ``scan_out`` stand in the RTL as ports, with ``scan_out`` tied low until the chains are stitched. No chain ends on a synchronizer's first stage.

Floorplan
---------

The core is a 3:2 rectangle at 53% starting utilization, computed from the synthesized area. With 11,239 um2 of standard cells and 16,790 um2 of macros, as the outline step measures the synthesized netlist (run 06; Yosys's synthesis report gives 10,961 um2 for the same netlist, and the difference between the two counts was not traced. The 10,550 um2 of the run-02 record is not reproduced by either), it is 281.88 x 187.92 um (52,971 um2), on a die of 286.20 x 192.24 um with a 2.16 um margin. The outline was fixed at RTL freeze (see RTL freeze below) and stands in the flow settings as the core and die areas, so later netlists no longer resize it.

.. list-table:: Outline at RTL freeze (run 06)
   :header-rows: 1

   * -
     - Width
     - Height
     - Area
     - Lower left
   * - Die
     - 286.20 um
     - 192.24 um
     - 55,019.1 um2
     - (0, 0)
   * - Core
     - 281.88 um
     - 187.92 um
     - 52,970.9 um2
     - (2.16, 2.16)

The core's aspect is 281.88 / 187.92 = 1.5 (3:2), and standard cells and macros of the synthesized netlist fill 52.9% of it.

All eight macros stand in one row flush with the north core edge, in facing pairs: W0 W1, W2 W3, T0 T1, T2 T3, where W are the window SRAMs and T the table SRAMs. The left macro of each pair is mirrored (MY), so both pin faces open into a shared channel, and the backs of neighbouring pairs abut. The macros take 199.9 um of the row. The four channels share the rest of the core width in proportion to the wires that each carries, with at least 15 um for a window channel (about 800 wires) and 10 um for a table channel (about 410 wires), so the row fits any core of 250 um or wider. Run 02 gave channels of 25.448, 25.448, 15.356 and 15.680 um. Read pins lie on the lower 37 um of each macro face, next to the logic band. Channels get a soft placement blockage, apart from a strip at their mouth for the first register stage. A partial blockage of 30% left 1,124 cells that detailed placement could not legalize (run 01).

The logic band below the macros keeps the data flow west to east: ingress by the west pins, window store logic under the window pairs, sequencer and time base in the middle, lanes under the table pairs within about 100 um of both table channels, and interpolator and egress by the east pins. Media and scan pins are on the south edge, media in the west half and scan in the east half, with ``clk`` and ``rst_n`` at the centre.

Port registers. The pin placer packs each stream's 67 pins into about 16 um of its edge, ``s_axis_*`` on the west at y = 66 to 82 um and ``m_axis_*`` on the east at y = 4 to 26 um. The placer alone left the stream registers 25 to 127 um from their pins (first closure, run 14), so the flow places them. Before global placement a hook finds each stream pin's register from the port (the register that captures ``s_axis_tdata``, ``s_axis_tvalid`` or ``s_axis_tlast`` at its data pin, or the one that drives ``s_axis_tready`` or an ``m_axis`` output through buffers), puts it on the row nearest its pin in one of three columns 2, 6.5 and 11 um in from the core edge, puts the gates between it and the pin beside it, buffers apart, and locks them. The hook after global placement frees them, so repair may resize them and legalization moves them a few sites at most. The layout checks measure the distance from each pin to its register's data pin on every final database, against the 20 um of the ingress budget below. ``m_axis_tready`` has no port register, and the checks time its path against its own budget instead.

By the pins, the ingress port registers hang on the tree's far leaves and come in about 16 ps after the mean clock arrival at both corners. Their input delays count from the mean, so a late capture clock asks for hold delay on paths that hold only an input buffer and the reset gate, and the first trial stopped 2.3 ps short of hold at FF to keep the setup margin (run 16). The clock tree step therefore gives them three branches of their own, from a net higher up their subtree, that bring them in about 25 ps before the mean at the slow corner, well inside sign-off's port skew limit of 5% of the period.

Power grid. M1 rails with M2 follow-pins, M5 and M6 straps at a 5.4 um pitch, M5 also over the macros to their M4 supply pins, M7 straps at 10.8 um, and an M8/M9 mesh at 5.4 um that forms the block's supply pins (10.8 um until run 06, whose VSS drop at table SRAM T3 by the east edge missed the 2.5% limit; run 10 read 1.46%). Signals use M1 to M7. The chip grid feeds the M9 straps at a pitch of 50 um in both directions, and that is what sign-off is given as the supply sources.

Spare cells
-----------

The first closure carries groups of spare cells, so that a later functional change can be made in the metal layers alone. A hook at the end of tap insertion, before global placement, places the groups and fixes them. The spares are placed FIRM and marked dont-touch, and so is each group's tie net, so global and detailed placement, repair, the tree builder and both ECOs leave them as placed.

The groups stand on a grid over the logic band, which the hook finds from the core and the macros' halos (281.88 x 102.60 um), and in the macro channels. The grid has 10 columns and 4 rows, 28.19 um apart across and 25.65 um apart up the band, with a group at the centre of each grid cell, so a point of the band is at most 19.1 um from a group's centre. Each of the four channels between facing macros gets two more groups, at a quarter and at three quarters of its height, since the cells at the macros' pins (the SRAM clock gates among them) sit up to 96 um above the band. A group's cells stand side by side in the row nearest its centre, and in the rows next to it where a tap is in the way.

Every input of a group is tied to the group's TIELO cell and every output is left open. A group holds 19 cells, so the 48 groups take 912 cells, about 1.1% of the first closure's standard cells other than taps, against a limit of 1.5%. The mix follows what this block's own ECOs inserted, counted on release 1.2's kit-update ECO (run 28) and its first closure, and what revision 1 needs (see Metal-only ECO).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Reason
   * - TIELOx1 (RVT)
     - 1
     - ties the group's inputs, and gives a change a constant 0
   * - TIEHIx1 (RVT)
     - 1
     - a constant 1 for a change
   * - INVx1 (RVT)
     - 2
     - polarity
   * - BUFx2 (RVT)
     - 2
     - hold delay, the cell that hold repair inserts (474 in the first closure)
   * - BUFx4f (LVT)
     - 1
     - drive for a long or loaded net (40 inserted by the kit-update ECO)
   * - NAND2x1, NOR2x1 (RVT)
     - 2 each
     - general logic, and the copies of shared gates that revision 1 needs
   * - AND2x2, OR2x2 (RVT)
     - 2 each
     - the second gates of the kit-update ECO's split (995 AND2x2 and 229 OR2x2)
   * - AO21x1 (RVT)
     - 1
     - AND-OR, as the split used 75 times
   * - AO22x1 (RVT)
     - 1
     - a two-way select, with an inverter for the select
   * - XOR2x1 (RVT)
     - 1
     - a conditional inversion or a compare bit
   * - DFFHQNx1 (LVT)
     - 1
     - one new state bit

Every spare is clean under the kit update: there is no SLVT cell, no latch or clock gate, and no AOI or OAI gate, since AO22 is an AND-OR gate with four inputs and no inversion. Gates are RVT, since spares never switch and the slower flavour leaks less. The flop is LVT like every flop of the block. The kit's drive-0.5 and smaller cells are left out, as the flow bans them everywhere.

A used spare flop is clocked from the nearest leaf net of its domain's tree, which adds one sink to the tree. Sign-off's frozen clock tree of the change then lists the flop as an exception with that reason. A spare flop has no scan input and stays off the scan chains, since the stitching takes only scan flops, so a change that uses one must list it as a register that scan does not reach. Unused, its clock and data pins are tied low, so timing sees an unclocked register with no path to or from it.

The flow check holds the groups on the placed database: their count (the grid that the settings give, and two in each channel), the mix of every group, the ties, the kit update's bans and the share of spares. It also measures the worst distance from the centre of every standard cell other than spares and taps to the nearest group's bounding box, which must stay within 25 um. The distance counts groups of any mix, so it says nothing about the cells that a particular change needs. Revision 1's needs were counted against the groups near the egress (see Metal-only ECO).

Budgets at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Stage R
     - 240 ps access (218 ps plus the 10% derate of a typical-only view), 50 ps crossbar, 100 ps broadcast over up to 150 um, 90 ps 8:1 select, 30 ps setup, 27 ps uncertainty: about 540 of 909 ps
   * - Position accumulator
     - one-cycle 48-bit parallel-prefix add and load mux, about 400 ps
   * - Ingress
     - 909 - 590 - 27 = 292 ps from pin to capture and from register to ``s_axis_tready``. Port registers sit within 20 um of their pins.
   * - Egress
     - 909 - 410 - 27 = 472 ps, with registered outputs and ``m_axis_tready`` used directly
   * - Media pins
     - 50% of 44.289 ns
   * - IR drop
     - 2.5% per rail at TT (17.5 mV). The grid is designed for about 57 mW of macros (the stated 5 mW and 3 mW on top of the SRAM views' own power) and 40 mW of logic.

Flip-flops and clock cells are LVT. SLVT comes in only through timing repair, and stays at or below 35% of cells.

RTL freeze
----------

The RTL was frozen at commit 34a3242. The first full pass (run 06) took that RTL from synthesis to GDS and through the whole sign-off, and asked for no RTL change: timing at global route met both corners with propagated clocks, and the failures of the sign-off run lay in the flow and the layout, and were closed there (run 10). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

One change followed, in commit 46567a2. Timed with the kit update's 10% higher wire capacitance, run 06's database failed setup at SS by 12.7 ps on lane 6's stage A, where the byte index reaches the 32:1 chunk select's 256 mux inputs through two buffer levels (run 09). Each lane now keeps eight copies of the byte index, each counting on its own and selecting two bits of the chunk, so that synthesis keeps them apart. The function is unchanged, and the RTL bench, the four-state simulation, coverage and the mutation check pass on the changed RTL. Synthesis grows from 91,821 to 93,977 cells. The outline stays as fixed at freeze.

A second change gives each SRAM a clock gate of its own (commit afad256, section Clocks, resets and modes). Sign-off's power figure of release 1.1, split by group on its own workload (``make power-groups``), put 23.7 mW of 80.5 mW on the SRAM clock pins, since the kit's SRAM views charge every clock edge, enabled or not. The function is unchanged: the twelve bench runs pass on the changed RTL, with the testbench as released, and so do coverage (99.5% of lines, 99.2% of branches), the mutation check (29 of 30 caught over all modules, 17 of 20 in the control logic) and ``make formal``. Synthesis grows from 93,977 to 94,001 cells. The outline stays as fixed at freeze.

Kit-update ECO
--------------

The late kit release bans SLVT flip-flops, latches and clock gates, and every AOI or OAI cell of four or more inputs (A2O1A1I and O2A1O1I included), and raises the unit capacitance of M2 to M7 by 10%. Two scripts derive the change from the installed kit and write it under ``build/kit``. The banned list comes from the Liberty, whose input pins are counted there (181 cells over the four flavours, in runs 13 and 14). The raised RC comes from the kit's extraction rules and its layer RC settings, with every capacitance table of M2 to M7 scaled by 1.1. The flow's estimates during the ECO, its final extraction and sign-off's extraction at every corner all use the raised files, and the kit's DRC and LVS decks apply unchanged.

The frozen design's RTL and flow scripts stay as they are, so ``make`` still rebuilds the signed-off database, and the ECO is a script on that database (``eco/kit_eco.tcl``, flow variant ``kit_eco``). The first closure uses no SLVT sequential cell, so the census finds only gates: 863 AOI211, 236 AOI22, 125 OAI22 and 84 AOI221, all of drive x1 (1,308 of 91,186 cells, run 10). The kit has no allowed twin for them, so each gate is split in two. The main gate keeps the instance's name, flavour and origin and is narrower than the gate it replaces, so it stays where it was. A second gate next to it combines the remaining inputs.

.. list-table::
   :header-rows: 1

   * - Banned gate
     - Main gate
     - Second gate
     - Inputs kept on the main gate
   * - AOI211
     - AOI21x1, or NOR3x1
     - OR2x2 of B and C, or AND2x2 of A1 and A2
     - A1 and A2, or B and C
   * - AOI22
     - AOI21x1
     - AND2x2 of the other pair
     - either pair
   * - OAI22
     - OAI21x1
     - OR2x2 of the other pair
     - either pair
   * - AOI221
     - AOI21x1, or NOR2x1
     - AO21x1 of the other pair and C, or AO22x1 of both pairs
     - either pair, or C

For each gate we choose the option that keeps its input with the least setup slack on the main gate, so that input still passes one stage. An SLVT flip-flop, latch or clock gate would be swapped in place for its LVT twin.

The timing of the split layout is judged on two kinds of parasitics. The nets that the split rewired, and those that the legalization of the new gates moved a pin of, get a new global route. Every other net keeps the raised extraction of its signed-off wires. Timing the whole layout on the signed-off extraction left 66 setup misses on the core reset's buffer tree (run 13), since it no longer fits the rewired nets; timing it all on a new global route judged nets that the ECO never touched on routes that the router did not keep. The ECO then repairs at the raised capacitance: slew and capacitance with the flow's margins, setup with a margin of 20 ps, and hold with the flow's margins by class: 5 ps on every path, 10 ps on the scan hops between leaves of one parent buffer, and 15 ps on every other path but the scan hops within one clock leaf. In both legalizations every cell of the signed-off database that keeps its place and is no wider than before is locked, so only new and enlarged cells can move, and sign-off's frozen placement fails if an enlarged one did.

Detailed routing is not incremental: every signal net is routed again in detail, which takes about an hour. Three ways of routing only the nets that the ECO changed were tried and failed (runs 12 and 19): with the kept wires in place, the router laid a second route over them or worked every window of the die; with the kept wires held as fixed wiring, it needed a session for each part of the die and left violations against held wires that it may not move. A net that the ECO did not change gets its signed-off global route back before detailed routing, so the router lays it on the layers of its signed-off wires and the raised extraction on which repair timed it still fits. In run 14 a new global route of the whole block moved one such net from M3 to M5 and its slew from 210.6 ps to 309.8 ps, against the 320 ps limit. Fill, the final report and the GDS follow as in the flow.

The ECO's own checks are the census (no banned cell may remain), the list of changed instances against the signed-off database (at most 10% of its standard-cell instances, and no macro moved), and the checks of the first closure. Sign-off of the ECO has its own configuration with the same limits, the raised rules at every corner, and a frozen table that keeps the ports, pins, pin order, outline, clock tree and the place of every cell of the signed-off database.

Metal-only ECO
--------------

Revision 1 of the block sends samples MSB-justified and carries its revision in the egress header (see the dsd2pcm interface, section Revisions). It is made on the kit-update ECO's signed-off database, the one that goes to the foundry, in the metal layers alone: only spare cells and new wires, with no cell added, removed, resized or moved, fill in place, and M8, M9 and the power grid unchanged. Release 1.2 has no spare cells, so revision 1 starts from release 1.3's kit-update ECO. The frozen RTL, reference model and testbench stay as they are. The change to them is a patch in ``eco/``, which ``make`` applies to a copy under ``build/``, and the patched testbench checks every sample slot and every header's revision.

The change falls on the egress formatter's FIFO write word. Each of the 16 FIFO entries stores the word through its own clock gate, so each bit of the word is one net that drives the D pins of all 16 entry flops. The mapping script (flow variant ``metal_eco``) reads the kit-update ECO's final database and finds, for each bit, that net from the entry flops by query. It walks the net's driving logic back to the sample register that revision 0 takes for the bit (``even_sample`` for bits 31:0, the interpolator's ``sample`` for bits 63:32) and rewires the pin that reads it.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Revision 0 reads
     - Revision 1 reads
     - Change
   * - 7:0
     - sample bits 7:0
     - 0
     - the pin moves to the nearest group's tie cell that gives the value of a 0 sample bit on that pin
   * - 22:8
     - sample bits 22:8
     - sample bits 14:0
     - the pin moves to the output of the register eight bits down, taken in the same polarity
   * - 30:23
     - sample bit 23, through one gate shared by slot bits 23 to 31
     - sample bits 22:15
     - the shared gate is copied onto the nearest free spare of the same function, the copy reads the new bit, and this bit's next gate moves to the copy
   * - 31
     - sample bit 23
     - sample bit 23
     - none
   * - header 48
     - a tie cell's 0
     - 1
     - the pin moves to the nearest group's TIEHI

Synthesis shares one gate among the nine slot bits that carry sample bit 23 in revision 0, an OR2 for the even slot and a NAND2 for the odd one, in the synthesized netlist as in release 1.2's layout. Revision 1 therefore needs 16 copies, eight of each, which is why a group holds two NAND2 and two OR2 cells. A copy may be of any flavour, since only the function must match. A gate that serves one bit alone, with no load outside that bit's logic, is rewired in place.

A copy takes the same nets as its original on its other inputs, and those nets (the inverted ``header_push`` on an INVx1 with 18 loads, among them) already drive their own loads. Where a net gains several copies, the copies hang on the nearest spare BUFx4f to their centroid instead, so the net gains one load.

The nets whose pins changed, and only those, lose their wires and get new global routes. On these routes, at the raised capacitance and at both corners, the script times every load of a changed net. A load whose hold slack is under the flow's hold margin gets the nearest spare BUFx2 in front of it, and a load that a spare drives with a slew over the flow's slew target gets a spare BUFx4f halfway from its driver, for up to two rounds. A net with its own driver gains one load at most, and its slew is left to sign-off. Release 1.2's kit-update ECO shows at least +39.9 ps of hold at FF and +226 ps of setup at SS on the sample side of the FIFO write path, so the longer wires to spares leave room. The changed nets are then routed in detail while every other net keeps its wires as fixed wiring, as the route repair stage does, and the final database is timed at the raised capacitance, with the banned cells banned.

Revision 1 has its own sign-off configuration with the locked limits. Its frozen table is taken against the kit-update ECO's final database and keeps the cells and fill in their places, the ports, pins, pin order, outline and clock tree, and every wire and via on M8, M9 and the vias from M7 up. Equivalence is proved against the patched RTL as synthesized again, and the patched testbench runs on the patched RTL and on the final netlist. The scan shift simulation of all 16 chains and the four-state simulations run on the final netlist, and ``make metal-eco-changes`` lists the spares used, the instances and nets whose connections changed and the nets routed again.
