Run 16: stream port registers by their pins
===========================================

The specification keeps the port registers within 20 um of their pins (section Budgets at the slow corner). In the first closure of runs 10 to 15 nothing placed them there, and the new layout check (``scripts/port_registers.tcl``, part of ``make layout-checks``) fails on run 14's ECO database: all 133 stream ports are over, their registers 24.6 to 127.2 um from their pins (median 45.1 um), with ``s_axis_tready`` the farthest. On 2026-12-27 the first closure was built again from placement, in the flow variant ``ports`` of the working build, with the stream port registers placed by their pins (``flow/port_placement.tcl`` before global placement, ``flow/post_global_place.tcl`` after it), at 8 threads. Synthesis and floorplan were rebuilt too, since the new checkout gave every file a new date, and gave the same databases.

The pin placer packs the 67 ``s_axis`` pins into y = 65.8 to 81.5 um of the west edge and the 66 ``m_axis`` pins into y = 4.2 to 25.5 um of the east edge. The hook found one register for each of the 133 ports and one gate between each register and its pin other than buffers (the synchronous reset gate or the load enable), and locked all 266 on the rows next to their pins in three columns 2, 6.5 and 11 um in from the core edge.

Two trials were judged at global route against run 10's database at the same stage, all at SS from the check's own session with one corner loaded.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 10
     - Trial 1, placement only
     - Trial 2, with the ingress clock branches
   * - Port registers from their pins
     - 24.6 to 127.2 um, median 45.1
     - 4.3 to 15.3 um, median 9.3
     - 4.3 to 15.3 um, median 9.3
   * - Ingress inputs to registers, setup
     - +38.5 ps
     - +42.6 ps
     - +49.4 ps
   * - Register to ``s_axis_tready``
     - +77.9 ps
     - +136.1 ps
     - +164.6 ps
   * - Egress registers to outputs
     - +287.6 ps
     - +302.2 ps
     - +300.5 ps
   * - ``m_axis_tready`` to registers
     - +47.4 ps (424.6 of its 472 ps)
     - +59.4 ps (412.6 ps)
     - +61.9 ps (410.1 ps)
   * - Hold buffers between stream pins and registers
     - 62
     - 197
     - 132
   * - Hold at FF, whole block
     - met
     - -2.3 ps, 7 endpoints (``port_data``)
     - met
   * - Global-route overflow
     - 0
     - 0
     - 0

Trial 1 placed the registers as intended and improved every stream path, but the stage's hold repair stopped 2.3 ps short on seven ``port_data`` inputs. The registers hang on the tree's far leaves, at about +16 ps against the mean clock arrival, while the input delays count from the mean: a capture clock that is late against the launch asks for hold delay, and on a path of an input buffer, the reset gate and hold buffers that delay grows 2.6 times from FF to SS. Repair kept its 45 ps setup margin and gave up on hold::

   ports v1 5_1_grt: fast hold WNS -2.3 ps, TNS -8.1 ps, 7 failing endpoints
   s_axis_tdata[23] -> hold16144 -> hold13952 -> input74 -> u_ingress/hold13953 -> _3258_ (AND2) -> hold13954 -> port_data[23]/D

For trial 2 the clock tree step gives the 67 ingress port registers three branches of their own, chosen among the nets above their leaves as for the far registers, that bring them in 25 to 27 ps before the mean at SS (they were 3.5 to 4.0 ps after it at that step). Setup loses about 0.95 ps for each picosecond, hold gains the room of 1.6 ps of hold buffer. Both corners then met hold with fewer hold buffers on the stream inputs, and the ingress setup slack rose above run 10's. The search for the branches takes about 8 minutes of the tree step (28 minutes in all at 8 threads).

The clock tree at SS reads 382.7 to 472.2 ps at global route (skew 89.6 ps) against run 10's 365.7 to 432.0 ps (66.3 ps), the same in both trials. The latest registers are one gated group, the 16 ``u_time_base/g_stream[2].mask`` flops, about 50 ps after the mean. The tree step balances gated groups that come in early, not late ones. The own clock check's limits (450 ps insertion, 100 ps skew) apply to the final database.

Trial 2 went on to detailed routing and finish at 8 threads: detailed routing took 114 minutes at 38 GB (run 10's took 57 minutes at 12 threads) and ended with no violation, and the whole flow from synthesis to GDS took 2 h 57 min at 8 threads. The variant was then renamed ``base`` in the working build. Run 18 signed it off. Its layout checks, against run 10's final database:

.. list-table::
   :header-rows: 1

   * - Final database, SS
     - Run 10
     - Run 16
   * - Port registers from their pins
     - 24.6 to 127.2 um, median 45.1
     - 4.3 to 15.3 um, median 9.3
   * - Ingress inputs to registers, setup
     - +45.5 ps
     - +56.8 ps
   * - Register to ``s_axis_tready``
     - +87.5 ps
     - +164.8 ps
   * - Egress registers to outputs
     - +295.9 ps
     - +317.4 ps
   * - ``m_axis_tready`` to registers
     - +85.3 ps (386.7 of 472 ps)
     - +93.8 ps (378.2 ps)
   * - Hold buffers between stream pins and registers
     - 62
     - 132
   * - ``clk`` at the registers
     - 322.3 to 388.4 ps, skew 66.1 ps
     - 342.1 to 433.9 ps, skew 91.8 ps

The port registers stay where the hook put them through repair and legalization. The tree is later and wider than run 10's, within the own check's 450 ps and 100 ps, because of the late gated group named above.

.. image:: 16-port-registers-routing.png

The picture is the flow's own view of the routed block, shrunk (``scripts/record_pictures.sh base 16-port-registers``): the stream pins sit at the middle of the west edge and the lower east edge, with the port registers beside them.
