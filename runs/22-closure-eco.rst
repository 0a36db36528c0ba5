Run 22: the closure ECO stage to GDS on the signed-off first closure
===================================================================

``make eco ECO_FROM=base ECO_VARIANT=eco`` ran on 2026-12-27 from 17:38 to 18:31 at 12 threads in the working build, on run 16's signed-off ``base`` database (recorded in run 18), with ``flow/eco_repair.tcl`` of commit 0f46c61. It is the branch that ``make signoff`` takes when sign-off's closure check finds a miss on the first closure; it had never run through detailed routing. Here the closure check has no miss to give it, so the stage repaired to the flow's own margins.

::

   eco: 0 port buffers added
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   hold repair: 11305 scan hops on one clock leaf, 2499 across leaves or from a port
   [INFO RSZ-0046] Found 239 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 217 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   eco: 445 nets to route again globally
   eco: 92345 nets given back their signed-off global routes
   eco: detailed routing took 45 min, 0 violations left

Every stream port already meets a buffer, so no port buffer was added. Slew repair at the ECO's 20% margin buffered six nets. Hold repair at the flow's margins by class put 219 hold buffers on paths that sign-off passes (run 18's worst hold slack is +4.7 ps at FF, inside the flow's 15 ps functional margin): 2 in the pass at 5 ps on every path, 217 in the pass at 15 ps off same-leaf scan hops, which left some functional paths under 15 ps (RSZ-0064); the last pass, at 5 ps, found no hold violation. The router's passes went 30,907, 3,907, 2,450, 46, 3, 3 and 0 violations, 43 min 10 s at 43.4 GB peak; then fill, the final report and the GDS.

Sign-off's routing check of the final database (``signoff run signoff/dsd2pcm.toml -D variant=eco --only routing``, 8 min on 4 cores) passed: 0 rule violations, 0 opens of 92,790 signal nets, 0 shorts. The stage's repair of router violations (commit ca41a34) came after this run, so the run did not call it; with no violation it would have ended at the check. Sign-off's closure check (``--only slack,electrical``, the check that decides the branch) passed on the final database too: setup +53.6 ps at SS (run 18: +52.8 ps), on ``u_table_store/select_read[2]`` to ``g_lane[0].u_lane/entry_r[1][14]``; hold +10.4 ps at FF (run 18: +4.7 ps), on a scan hop in the sequencer; no pin over the slew or capacitance limits, worst slew 259.6 ps at SS (run 18: 286.8 ps). The rest of sign-off was not run on it.

The branch is known to finish. Its result is not a configuration of the block: ``make signoff`` takes it only on a miss of the first closure, and then signs it off in full.
