Run 04: clock tree on the run-02 netlist, stopped
=================================================

The placed database of run 02, placed again after the SI tie cell was renamed, was taken into the clock-tree stage with the hooks of commit 0ba1d11 on six threads. The scan stitching ran in the stage's first hook and built 16 chains (13,386 flip-flops on ``clk``, 98 on ``clk_media``, the four synchronizers kept whole). The tree was then built, and the step that hangs the SRAM clock pins on the register tree stopped::

   clock tree: u_table_store/g_bank\[0\].u_sram/u_macro and u_table_store/g_bank\[1\].u_sram/u_macro due by 336.1 ps (slow) and 169.3 ps (fast), 1024 registers take their data
   clock tree: u_table_store/g_bank\[2\].u_sram/u_macro and u_table_store/g_bank\[3\].u_sram/u_macro due by 336.1 ps (slow) and 169.3 ps (fast), 1024 registers take their data
   Error: cts.tcl, 90 clock tree: no register tree net within 200 um is early enough for clksram_3

Each facing pair of SRAMs shares one buffer at the top of its channel, and the hook looks for a free-running net of the register tree from which a branch with a buffer every 50 um brings that buffer's clock in ahead of the earliest register that takes the pair's read data, at both corners. For the east table pair (T2, T3) no net within 200 um was early enough. A second attempt with the search radius raised to 320 um, which takes in the trunk near the ``clk`` pin, stopped the same way, so distance alone is not the cause. The cause was not found in this session. A likely one is the fast-corner target (169.3 ps, the earliest capture register less 5 ps), which a branch of several 50 um stages from the trunk may not beat, but the arrivals of the probed candidates were not printed. The radius change was not kept.

The same hooks ran through the tree and global route on the run-01 netlist (slow setup WNS -41.2 ps, hold met at both corners after global route). Why the pair found a net there and not here was not examined.

Next step: print the probed candidates' arrivals, then give the hanging step a target that does not require the branch to beat the earliest capture register at the fast corner, which only limits hold into the SRAM's address and data pins, and take the SRAM read paths' setup, which needs the clock early at the slow corner, as the binding condition; or drive each table pair from a dedicated early tap of the trunk. Not run: global route, routing and sign-off on this netlist.
