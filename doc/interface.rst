dsd2pcm interface
=================

The converter receives DSD payload, time stamps and configuration over one 64-bit AXI4-Stream from the network engine, and sends one packet of 128 PCM samples per output instant over a second 64-bit AXI4-Stream to the audio packetizer. Output instants come from the media-clock count on ``media_time``. This document gives everything that is visible at the ports and in the configuration state. How the block is built is in the dsd2pcm specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - 1
     - in
     - clk (asynchronous assertion allowed)
     - Core reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - clk
     - Ingress data
   * - ``s_axis_tvalid``
     - 1
     - in
     - clk
     - Ingress valid
   * - ``s_axis_tlast``
     - 1
     - in
     - clk
     - Last beat of an ingress packet
   * - ``s_axis_tready``
     - 1
     - out
     - clk
     - Ingress ready, driven from a register
   * - ``m_axis_tdata``
     - 64
     - out
     - clk
     - Egress data, driven from a register
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - Egress valid, driven from a register
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - Last beat of an egress packet, driven from a register
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     - Egress ready, used in the same cycle
   * - ``clk_media``
     - 1
     - in
     -
     - Media clock, 22.5792 MHz, asynchronous to ``clk``
   * - ``rst_media_n``
     - 1
     - in
     - clk_media (asynchronous assertion allowed)
     - Media reset, active low
   * - ``media_time``
     - 32
     - in
     - clk_media
     - Media-clock count from the PTP servo
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     -
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     -
     - Scan chain outputs

Both streams follow AXI4-Stream: a beat is transferred in a cycle in which valid and ready are both high at the rising edge of ``clk``. The ingress source must hold ``s_axis_tdata`` and ``s_axis_tlast`` stable while ``s_axis_tvalid`` is high and ``s_axis_tready`` is low. The block does the same on the egress. ``scan_en`` must be 0 whenever the block is used functionally.

Channels, streams and DSD bits
------------------------------

The block converts 128 channels. Channel ``c`` belongs to stream ``c / 16`` (integer division), so there are eight streams of 16 channels. All channels of one stream share one time base.

Each channel has a DSD bit history indexed by a 16-bit bit index ``j`` that wraps at 65,536. A bit of value 1 stands for +1 and a bit of value 0 for -1. The block stores the most recent 2,048 bits of every channel, in eight slots of 256 bits. Bit ``j`` lives in slot ``(j / 256) mod 8`` at position ``j mod 256``. A slot holds whatever block was last written to it, so the network engine must write each block before an instant needs it and must not overwrite it while it is still needed (see Collisions).

Ingress packets
---------------

Every packet starts with a header beat. Bits 63 to 60 of the header give the packet type. Bits that the table below does not name are ignored and should be 0.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Beats after the header
   * - 0x0
     - flush
     - none
     - 0
   * - 0x1
     - payload
     - channel [46:40], block index [7:0]
     - 4
   * - 0x2
     - time stamp
     - stream [58:56], bit index [47:32], media time [31:0]
     - 0
   * - 0x3
     - rate
     - stream [58:56], rate [31:0]
     - 0
   * - 0x4
     - channel enable
     - stream [58:56], enable mask [15:0]
     - 0
   * - 0x5
     - table load
     - start address [41:32], word count minus one [9:0]
     - 2 per word

A packet is well formed when ``s_axis_tlast`` is set on exactly its last beat, as counted in the table. Types 0x6 to 0xF are unknown.

Payload. The four data beats carry the 256 bits of block ``b`` (the block index) of one channel, so bits ``256 b`` to ``256 b + 255`` of its history. Data beat ``i`` (0 to 3) carries bits ``256 b + 64 i`` (in bit 0) to ``256 b + 64 i + 63`` (in bit 63). The block is written to slot ``b mod 8`` of the channel. Bits 7 to 3 of the block index are not stored.

Time stamp. The stamp says that bit ``B0`` (the bit index field) of every channel of the stream lies exactly at media time ``T0``. It is held until an instant applies it (see Time base).

Rate. The rate ``R`` is the stream's speed in DSD bits per media cycle, as an unsigned binary fraction of 32 bits. DSD256 on a 22.5792 MHz media clock is 0x8000_0000 (0.5 bit per media cycle).

Channel enable. Bit ``i`` of the mask enables channel ``16 s + i`` of stream ``s``. A disabled channel's samples are 0.

Table load. Word ``k`` of the packet (from 0) is written to table address ``(A + k) mod 1024``, where ``A`` is the start address. The first beat of a word carries its bits 63 to 0 and the second its bits 127 to 64. The word count is the field plus one (1 to 1,024).

Flush. A flush packet does nothing. It exists for the rule after a core reset below.

Malformed and unknown packets
-----------------------------

A packet that ends early (``s_axis_tlast`` before its last beat), a packet that runs long (no ``s_axis_tlast`` on its last beat) and a packet of unknown type are rejected. Beats are accepted and dropped up to and including the next beat with ``s_axis_tlast``, and the rejected-packet count goes up by one when the beat that shows the fault is taken (the header of an unknown type, an early ``s_axis_tlast``, or a last beat without it).

What a rejected packet leaves behind depends on its type. A payload block, a time stamp, a rate word and a channel mask take effect only when their packet is well formed. A table load writes a word when its second beat is taken, also when that beat ends the packet early. A short table load therefore leaves its first words written, and a long one writes all its words.

Configuration state
-------------------

.. list-table::
   :header-rows: 1

   * - State
     - Per
     - Width
     - After a core reset
     - Set by
   * - Rate
     - stream
     - 32
     - 0x8000_0000
     - rate packet
   * - Enable mask
     - stream
     - 16
     - 0xFFFF
     - channel enable packet
   * - Pending time stamp
     - stream
     - 48 and a valid flag
     - none pending
     - time stamp packet
   * - Position and anchored flag
     - stream
     - 48 and 1
     - not anchored
     - instants (see Time base)
   * - Partial-sum tables
     - 1,024 words
     - 128
     - kept
     - table load packet
   * - DSD bit history
     - channel
     - 2,048
     - kept
     - payload packet
   * - Dropped-instant count
     - block
     - 8
     - 0
     - instants
   * - Rejected-packet count
     - block
     - 8
     - 0
     - ingress packets and stale time stamps

Counts wrap at 256. Rate words, enable masks and time stamps are taken by the time base at the start of each instant, so one that arrives during an instant applies from the next instant on.

Output instants
---------------

The media domain registers ``media_time`` and compares bits 31 to 6 of the count with those of the last instant. When they differ, an instant is raised at the ``clk_media`` edge after the one that samples the new count, and its time ``T`` is that count. A count that advances by one each media cycle gives an instant every 64 media cycles (352.8 kHz), with ``T`` at each multiple of 64. A count that stalls gives no instant, and a count that steps across a 64 boundary gives one instant at the new value, forward or backward. ``clk_media`` may stop and start again once the media domain has been reset. While it is stopped no instant is raised.

The count sampled at the first rising edge of ``clk_media`` after the media domain leaves reset only sets the reference. The first instant after that is not reported to the core. Instants are reported from the second one on. A second instant raised on the ``clk_media`` cycle right after the first may be lost as well, and instants are then reported from the third.

An instant starts at most 24 ``clk`` cycles after its toggle reaches the last synchronizer stage, unless another instant or a table load is in progress. The core processes instants one at a time, in order. An instant is in progress from its start until the last beat of its packet enters the egress buffer, which holds up to 19 beats. One more can wait while an instant is in progress. An instant that arrives while one is in progress and one is waiting is dropped, and the dropped-instant count goes up by one.

Time base
---------

Each stream has a 48-bit position in DSD bits, with 16 integer and 32 fraction bits, and a flag that says whether it is anchored. At the start of each instant of time ``T`` the time base updates every stream as follows, in this order.

1. A pending time stamp ``(B0, T0)`` is examined. Let ``d = T - T0`` as a signed 32-bit number. If ``0 <= d <= 255``, the position becomes ``B0 * 2^32 + d * R`` (modulo 2^48), the stream is anchored and the stamp is used up. If ``d > 255``, the stamp is stale. It is used up and the rejected-packet count goes up by one. If ``d < 0``, the stamp stays pending.
2. If step 1 did not set the position (no stamp pending, a stale stamp, or ``d < 0``) and the stream is anchored, let ``e = T - T_last`` as a signed 32-bit number, where ``T_last`` is the time of the previous instant that the core processed. If ``-255 <= e <= 255``, the position becomes ``position + e * R`` (modulo 2^48). Otherwise the stream stops being anchored.

``T_last`` becomes ``T`` after every instant. Two stamps for one stream before an instant leave the later one pending. A stamp for an instant already past by more than 255 media cycles is stale.

The position ``P`` of an anchored stream at instant ``T`` gives, for every channel of the stream:

- the bit index ``n = P[47:32]``,
- the filter phase ``p = P[31:29]``,
- the blend fraction ``a = P[28:13]`` (16 bits, unsigned).

Sample value
------------

The partial-sum table word at address ``{s, g}`` (stored phase ``s`` from 0 to 3, group ``g`` from 0 to 255) holds eight signed 16-bit entries, entry ``e`` in bits ``16 e + 15`` to ``16 e``. For a four-bit pattern ``b[3:0]`` the group value is

- ``+entry(b[2:0])`` if ``b[3]`` is 1,
- ``-entry(~b[2:0])`` if ``b[3]`` is 0.

For phase ``q`` (0 to 7) and bit index ``m``, the phase sum ``S(q, m)`` adds 256 group values, for ``i = 0`` to ``255``, computed modulo 2^24:

- for ``q < 4``: group ``{q, i}`` with ``b[k] = x(m - 4 i - k)``,
- for ``q >= 4``: group ``{7 - q, 255 - i}`` with ``b[k] = x(m - 4 i - 3 + k)``,

where ``x(j)`` is bit ``j`` of the channel's history and ``k`` runs from 0 to 3. The blend of an anchored, enabled channel is

``blend = Sa * 65536 + (Sb - Sa) * a``

with ``Sa = S(p, n)``, and ``Sb = S(p + 1, n)`` for ``p < 7`` or ``Sb = S(0, n + 1)`` for ``p = 7``. The sample is

``y = saturate24((blend + 2^(SHIFT - 1)) >> SHIFT)``

with an arithmetic shift and saturation to -2^23 to 2^23 - 1. ``SHIFT`` is the output shift of the partial-sum tables, given with the table contents (see the dsd2pcm specification). A channel that is disabled, or whose stream is not anchored, gives 0.

Egress packets
--------------

Each processed instant gives one packet of 65 beats. The header beat comes first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Type, 0x1 for an instant
   * - 59:52
     - Anchored mask, bit ``s`` set when stream ``s`` was anchored at this instant
   * - 51:48
     - Revision of the block (see Revisions)
   * - 47:40
     - Dropped-instant count
   * - 39:32
     - Rejected-packet count
   * - 31:0
     - Instant time ``T``

Sample beat ``k`` (1 to 64) carries channel ``2 k - 2`` in bits 31 to 0 and channel ``2 k - 1`` in bits 63 to 32, each 24-bit sample in a 32-bit slot in the format of the block's revision (see Revisions). ``m_axis_tlast`` is set on beat 64. The counts in the header are those reached when the instant's processing starts, after its time stamps are examined.

After every core reset the first beat sent is a single abort beat, type 0xF with all other bits 0 and ``m_axis_tlast`` set. The packetizer must discard the packet that this beat ends, because a reset can cut an instant's packet short.

Revisions
---------

The block exists in two revisions, which differ only in the sample slot format and in the revision field of the egress header. Revision 1 is made from revision 0 by a change in the metal layers alone, so software tells the two apart by the header.

.. list-table::
   :header-rows: 1

   * - Revision
     - Header bits 51:48
     - Sample slot (bits 31:0 of the slot)
     - Built as
   * - 0
     - 0
     - sample bits 23:0 in slot bits 23:0, slot bits 31:24 copies of sample bit 23 (sign-extended)
     - the first closure and its kit-update ECO
   * - 1
     - 1
     - sample bits 23:0 in slot bits 31:8, slot bits 7:0 zero (MSB-justified)
     - the metal-only ECO on the kit-update ECO

The slot of channel ``2 k - 2`` is bits 31:0 of sample beat ``k`` and that of channel ``2 k - 1`` is bits 63:32. As an example, the sample -2 (0xFF_FFFE) is sent as 0xFFFF_FFFE in revision 0 and as 0xFFFF_FE00 in revision 1, and the full-scale sample 0x7F_FFFF as 0x007F_FFFF and 0x7FFF_FF00. In revision 1 a slot read as a signed 32-bit number is the sample times 256. Every other header field, the abort beat, the beat counts, the handshake and its timing are the same in both revisions.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 4 ``clk`` cycles, and when ``rst_media_n`` is low too (always at power-up), until ``rst_media_n`` has been low for 4 rising edges of ``clk_media``
     - Clears all core state except the tables and the bit history. A payload block or table word whose last beat is taken in the 8 ``clk`` cycles before the fourth rising edge at which ``rst_n`` is sampled low may be lost, whole. Earlier ones are kept.
   * - ``rst_media_n`` low
     - 4 ``clk_media`` cycles
     - Clears the media domain, so no instant reaches the core

``rst_n`` is synchronised inside the block. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third rising edge of ``clk`` at which ``rst_n`` is sampled low, one cycle before the rest of the core is cleared, and stay low until the core has left reset. No beat is transferred at the fourth rising edge at which ``rst_n`` is sampled low, at any later edge while it stays low, or at the first three edges at which it is sampled high, so no beat is transferred in either direction while the logic behind the port is in reset. ``m_axis_tvalid`` can fall while a beat is offered and not yet taken, so a reset is the only case in which the block withdraws a beat.

After a core reset the parser drops every beat up to and including the first one with ``s_axis_tlast``. These beats are not counted as a rejected packet. The network engine must therefore end any packet that the reset interrupted and then send one flush packet before any other packet. Without the flush packet the first whole packet after the reset would be lost.

A media reset alone leaves the core running. An instant in progress is finished, and the core reports instants again from the second instant after ``rst_media_n`` rises, or from the third when the second follows the first on the next ``clk_media`` cycle and is lost (see Output instants). A core reset alone ignores any instant raised before the fourth rising edge of ``clk`` at which ``rst_n`` is sampled high, and reports instants raised after it.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table load while an instant is in progress
     - The table load packet is held (``s_axis_tready`` low on its first data beat) until the instant ends, and is written before a waiting instant starts. While a table load packet is being written, no instant starts, so every instant uses one table content. An instant that arrives meanwhile waits, and may be dropped if two arrive.
   * - Payload block for a slot that an instant reads, taken after the instant arrives at the core
     - The order is free. Each 256-bit slot is read whole, so each channel's sample uses the old or the new block, never a mix of the two.
   * - Time stamp for an instant already past
     - Stale when more than 255 media cycles past: counted and ignored. Within 255 it anchors the stream at the next instant.
   * - Two time stamps before one instant
     - The later one is used.
   * - Rate word changing during an instant
     - Used from the next instant on.
   * - Configuration packet or table load header whose last beat, or rejected packet whose faulty beat, is taken at the port within 16 ``clk`` cycles before an instant starts
     - The order is free. It applies to, or is counted in the header of, that instant or the next.
   * - Egress back-pressure that outlasts an instant
     - The running instant waits at the egress, the next instant waits, and any further instant is dropped and counted.
   * - Packet cut short by ``s_axis_tlast``, or too long
     - Rejected and counted (see Malformed and unknown packets).
   * - Unknown packet type
     - Rejected and counted.
   * - Media time stalled
     - No instant.
   * - Media time stepped forward or backward across a 64 boundary
     - One instant at the new time. Streams more than 255 media cycles from the last instant lose their anchor.

Throughput
----------

An instant that arrives while no other instant or table load is in progress takes at most 2,400 ``clk`` cycles from its arrival at the core (its toggle at the last synchronizer stage) to the last beat of its packet, with the egress always ready. This is below the 3,118 cycles between instants at 352.8 kHz, so no instant is dropped in steady operation.
