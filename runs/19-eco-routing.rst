Run 19: kit-update ECO routing only the nets that it changed (three attempts, stopped)
======================================================================================

The kit-update ECO of runs 13 and 14 removes every signal wire and routes the whole block again: 53,922 nets in 66 minutes at 42 GB (run 14), so the wiring of the nets that the ECO never touched changes too. On 2026-12-27 a version of ``eco/kit_eco.tcl`` that routes only the nets that the ECO changed, with the wires of every other net kept, was tried seven times in a build of its own, at 12 threads, from run 14's ``base`` database (the release 1.0 first closure). Up to routing every trial ran the same ECO: 1,308 banned gates split in two, no SLVT flop to swap, 6,104 nets rewired by the split, 2,763 to 2,768 instances new, resized or moved after repair. None finished, and the ECO keeps the full detailed route. The three attempts, with run 12 as the first, and the cause that each found:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was kept
     - What happened
     - Cause
   * - 1 (run 12)
     - Wires of the untouched nets in place, incremental global route before and after the edits
     - First pass of the detailed router at 2,328,371 violations at 80%, 45 GB; stopped after 17 min
     - The incremental global route gave guides to every net, and the router laid a second route over the kept wires.
   * - 2 (trials 1 and 2)
     - Wires of the untouched nets in place, guides on the changed nets only
     - Trial 1 stopped in repair with RSZ-0074 (``u_time_base/_06043_``: found route to 1 pins, expected 2). Trial 2, with every wire set aside during repair and put back afterwards, routed 6,377 nets against 86,991 kept: 8 min of pin access, then the first pass reached 21 GB at 20% of the die after 1 min 52 s and still grew; stopped.
     - The global router leaves out a net that has wires, so the resizer finds no route for such a net once repair changes it. With the kept wires in place the router still works every window of the die in its first passes, so the route costs the memory and time of a full route and replaces wires in the windows it works.
   * - 3 (trials 5 to 7)
     - Wires of the untouched nets copied into fixed special wiring, the changed nets routed by vertical quarters of the die
     - Trial 5: DRT-0218 (guide not connected to design) on the nets of the second quarter, routed in the same session as the first. Trials 6 and 7, one quarter a session: the first quarter's 596 nets went from 324 violations in the first pass to 12 (trial 6) and 5 (trial 7), which no later pass cleared; the other 5,775 nets would have needed three more sessions, each with 5 to 6 min of pin access. Stopped.
     - The router reads the design once a session and takes in only moved and new instances afterwards, so a second route in one session meets the first one's nets as they were. It cannot move held wiring, so a violation between a changed net and a held neighbour stays until the neighbour is freed in a further session; a whole-die route of only the changed nets, tried in between, took about 25 GB at 5 threads for 6,400 nets.

Trials 3 and 4 stopped before routing: the one by hand, the other killed (exit 137) while the first closure's detailed route of run 16 ran beside it.

What the ECO does now
---------------------

It keeps the full detailed route, as in run 14, with one change that follows from item 3 of the same review (slew): the nets that the ECO leaves alone get back their signed-off global routes before detailed routing, so the router lays them on the layers of their signed-off wires, and the raised extraction of those wires, on which repair times them, still fits after routing. In run 14 the whole block took a new global route. The net behind the ECO's worst slew, ``u_window_store/_0203_`` (an SDFHx1 output, 87 um to ``u_window_store/_1000_/A`` near the bank 0 macro and a scan hop beside it), was not changed by that ECO: in the signed-off layout its 62 um vertical run lay on M3, with 13.6 fF of wire and 210.6 ps of slew at SS; the new global route put 59 um of it on M5 (guides on M5 and M6), where extraction gave 21.4 fF of wire against 16.8 fF by the layers' estimate that repair used: 309.8 ps at sign-off against the 320 ps limit, inside the 20% margin that repair keeps. A read of the signed-off database of run 14's base with ``global_route`` confirms what the ECO relies on: with its wires in place a net keeps its signed-off guides (the global router routes none of them), and a fresh global route of the net above gives guides on M2 to M6.

The ECO's own record (run 20) gives the number of nets whose wires changed, the router's figures and its time.
