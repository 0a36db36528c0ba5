Run 03: mutation check of the bench
===================================

Sign-off's mutation check was run on the RTL of commit 34a3242 with the bench before and after the survivors were answered (``signoff run signoff/dsd2pcm.toml --only mutants -j 4``, same draw both times).

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Before
     - 27 of 30 caught
     - 15 of 20 caught
   * - After
     - 29 of 30 caught, 5 proved equivalent
     - 17 of 20 caught, 5 proved equivalent

Three survivors were caught by new stimulus. Mutant 7 (the egress header sent without FIFO room) and mutant 34 (the clock gate of FIFO entry 8 always open) needed the FIFO exactly full when a waiting instant's header is due, so ``backpressure`` now stalls the egress after 43 to 50 beats of a packet while a second instant waits. Mutant 95 (a staged payload write lost when it meets a window read) needed a write in the cycle before a read of the same SRAM, so ``workload`` and ``traffic`` rewrite the three blocks just ahead of the window while the first instant's passes run.

Four survivors remain. We argue that none changes a port, but no tool proved it:

- Mutant 3, ``last_time`` without its reset. It is read only for an anchored stream, every anchor is cleared by a core reset, and the examination that sets an anchor always writes ``last_time`` first.
- Mutant 90, bit 2 of the sequencer's shift byte inverted. It moves the next window word's fetch four steps late or early. Four steps early lands the word on exactly the edge of the lane shift, which still takes the old word. A scratch variant that fetched five steps early failed four runs.
- Mutant 91, the interpolator's first valid resetting to 1. The one empty sample it sends after reset is 0 and only rewrites the egress's even-sample register with the 0 it already holds.
- Mutant 94, a window read tag loaded during reset. Its source is reset too, and a tag is only used while its valid bit, which is reset, is high.

The bench's twelve runs take 4.05 s of simulation together. Hand-made copies of the four mutants pass every run, which fits the arguments and does not prove them. Catching mutant 95 depends on the write landing in the cycle before a read, which a later timing change in the RTL could move.
