Run 17: mutation survivors
==========================

Sign-off's mutation check left five survivors in run 10, not the one that the README named: mutant 3 in the draw over all modules, and mutants 90, 91, 94 and 106 in the draw over the control logic. ``signoff run signoff/dsd2pcm.toml --only mutants -j 4`` on 2026-12-27, at the RTL and bench of run 10 (neither has changed since), gave the same five. None of them changes anything that the specification fixes at the ports, so no bench stimulus written from the specification can catch them, and the twelve bench runs are unchanged.

Four survivors are proved equivalent with SBY (``make formal``, ``formal/prove.py``). Each proof compares the RTL with a mutated copy of its unit, written from rtl/ at run time by one text substitution that must match exactly once, together with the neighbours that decide whether the difference can be seen, and asserts that their outputs agree in every cycle. Both copies start from zeros with the reset applied. The window SRAMs are left out and both copies read the same free data, since their macro pins are asserted equal, and the clock gate is a model of the kit cell on the solver's clock (``formal/clock_gate.v``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Change
     - Disposition
     - Engine, time
   * - 3
     - ``d2p_time_base``
     - ``last_time`` keeps its value through a core reset
     - proved equivalent, assuming ``instant_done`` comes once an instant after the update (proved since, see below)
     - smtbmc with z3, k-induction, 166 s
   * - 90
     - ``d2p_sequencer``
     - bit 2 of ``shift_byte`` inverted
     - survivor, argued below
     - not proved
   * - 91
     - ``d2p_interpolator``
     - ``valid_1`` resets to 1
     - proved equivalent, with an egress behind each copy
     - abc pdr, 32 s
   * - 94
     - ``d2p_window_store``
     - ``tag_group[0]`` loads ``read_group`` during reset
     - proved equivalent for resets of two cycles or more (``rst_n`` is held at least four), driven by the sequencer
     - abc pdr, 14 s
   * - 106
     - ``d2p_lane`` (lane 0)
     - ``valid_a`` resets to 1
     - proved equivalent between the sequencer and one interpolator, on the lane sums in every cycle that the interpolator takes them
     - smtbmc with z3, k-induction, 44 s

The runner passes only on a full proof: FAIL, UNKNOWN, a time-out and ERROR all fail it. It failed as intended on a non-equivalent change in each harness (``odd_1`` set by reset in the interpolator, a counterexample at step 7; ``current_time`` with one bit flipped in the time base, induction failed; ``tag_group[1]`` loaded during reset, failed; ``valid_r`` cleared in the lane, induction failed), and on a missing ``sby`` and on a mutation text that is not found. Under a load average of about 8 the lane proof once timed out on abc pdr after 30 minutes, having passed in 83 s before; it now uses k-induction. The abc engines' time limits make the run time depend on the machine's load.

Mutant 90 moves the two window-word refill reads of a pass by four steps, in passes whose start byte has bit 1 clear. Early, the word lands exactly on the step where the lane shifts, and the shift still takes the old word; late, it still lands long before the next shift, and a scratch variant five steps early failed four bench runs (run 03). It is not equivalent at the sequencer's ports. At the block's ports it can change only whether a staged payload write lands before or after that refill read, which the interface leaves free (section Collisions), and the cycle in which ``s_axis_tready`` falls, which the specification does not fix cycle by cycle. No block-level proof was tried.

Sign-off's own check still counts the four proved mutants as survivors, since its bounded proof gives up after about a minute on the flat design. Caught counts stay 29 of 30 (all modules) and 16 of 20 (control logic); ``--only lock,design,bench,mutants`` passed every part it ran.

Not covered by the proofs: the time base's assumption on ``instant_done``, resets shorter than two cycles for the window store, states not reachable from reset, and the real clock-gate cell.

The assumption on ``instant_done``
----------------------------------

Added after release 1.1: the mutant-3 proof assumes that ``instant_done`` comes once per instant, after the time base's update, and ``make formal`` now proves this on the unchanged RTL as ``instant_done_once``. The harness holds the real time base, sequencer, interpolator and egress, which together produce ``update_done`` and ``instant_done``. The ingress, media capture, lanes and reset synchronizer are cut at their ports, so their outputs, ``reset_early`` and ``m_axis_tready`` are free in every cycle. It keeps the monitor of the time-base harness (set by ``update_done``, cleared by ``instant_done`` and by the core reset) and asserts ``!instant_done || updated`` in every cycle. The only condition is the one all the proofs share: the logic starts from zeros with the reset applied in the first cycle. Resets of any length at any later time, any instant rate and any back-pressure are covered. The proof is k-induction with smtbmc and z3 at depth 4, helped by invariants written in the harness: the time base runs one update per instant start and stays running until ``instant_done``, and from the update to ``instant_done`` exactly one place holds the instant. It took 10 s, and the five proofs passed together in 2 min 23 s at 4 jobs on the RTL with the SRAM clock gates (commit afad256). abc pdr without those invariants gave no result within a few minutes and was stopped.

The runner failed the proof as intended on two changed copies of the RTL. With ``instant_done`` set by the core reset in the egress, the base case gave a counterexample one clock after the reset, with ``instant_done`` high and no update. With the interpolator's last flag set for every odd lane, which gives four ``instant_done`` pulses per instant, induction failed; that case was not run from reset to a trace. States not reachable from reset, the real clock-gate cell and metastability in the synchronizers are not covered.

On the RTL with the SRAM gates, sign-off's mutation check (``--only coverage,mutants``) caught 29 of 30 mutants over all modules and 17 of 20 in the control logic, with mutants 3, 90, 91 and 94 left as survivors; sign-off's own bounded proof now settles mutant 106 as equivalent.
