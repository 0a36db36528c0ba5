Run 18: sign-off of the first closure with its port registers by their pins
===========================================================================

``make signoff-checks CHECK_VARIANT=base SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on 2026-12-27 from 10:53 to 11:36 in the working build, at commit b370b7f, on the first closure that run 16 built (flow of commit 060b46f; commit 822103e only moved the branch search of the clock tree step into a shared procedure and gave the same branches on trial 1's database). Every own check passed: utilization, SLVT share, the port registers by their pins, the clock tree at SS, TT and FF, the scan shift simulation of all 16 chains, the four-state simulation of the RTL and of the final netlist, and the kit-update census. Sign-off passed and wrote its figures to runs/signoff.csv::

   SIGNOFF PASS dsd2pcm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 18
   * - Setup at SS (worst path)
     - +45.5 ps, ``s_axis_tdata[38]`` into ``u_ingress/port_data[38]``
     - +52.8 ps, ``u_table_store/select_read[2]`` into ``g_lane[0].u_lane/entry_r[1][14]``
   * - Hold at FF (worst path)
     - +6.9 ps, ``s_axis_tdata[41]`` into ``u_ingress/port_data[41]``
     - +4.7 ps, ``u_window_store/staging_data[80]`` into the write data of window SRAM 2
   * - Ingress setup at SS (own check)
     - +45.5 ps
     - +56.8 ps
   * - Port skew (sign-off)
     - 28.4 ps
     - 19.9 ps
   * - Clock skew (sign-off)
     - 61.0 ps
     - 86.8 ps
   * - Worst slew
     - 266.2 ps at SS
     - 286.8 ps at SS (``u_ingress/_3611_/B``)
   * - IR drop, VSS and VDD (estimates)
     - 1.46%, 1.02% at 80.15 mW
     - 1.46%, 1.02% at 80.54 mW
   * - Utilization, SLVT share
     - 55.9%, 18.03%
     - 56.0%, 17.89%
   * - Placed cells, cell area
     - 91,186, 12,656.1 um2
     - 91,867, 12,715.4 um2

The ingress no longer binds setup. The worst hold path is now a write-data input of a window SRAM, whose hold the typical-only SRAM view sets, so that figure is an estimate. The kit-update ECO was not run on this database in this run; its record in runs/signoff.csv is still run 14's, on the first closure of release 1.0.
