Run 07: first ECO attempt on the run-06 routed database (stopped)
================================================================

``make eco`` (commit 0ad5cb6's ``flow/eco_repair.tcl``, six threads) read the routed database of run 06 with the flow's own extraction at both corners, to clear the two electrical items of the pending list: the slew misses and the 15 unbuffered ``scan_out`` ports. It stopped in detailed routing, so it gave no database, no GDS and no sign-off figure.

What it did before it stopped:

- It added a buffer beside each of the 16 ``scan_out`` pins, between the last flop of the chain and the pin.
- The flow's timer, with the run-06 extraction, listed 226 slew and capacitance misses over both corners before repair, worst 425.4 ps at ``u_table_store/_5027_/B`` (sign-off read 425.4 ps there at FF). ``repair_design`` with 20% slew and 10% capacitance margin found 50 nets with slew misses, inserted 59 buffers on 48 nets and resized 3 cells. No timing was read after the repair.
- Detailed placement with every unchanged cell locked moved only the new and resized cells (72.8 um in all, at most 10.2 um).
- 143 nets lost their wires and were routed again. The router's passes over the whole die left 2,452 violations after the first pass and 886 after the second, at 37.7 GB.

Where it stopped, 1 h 25 min in (06:12 to 07:37), in the router's third pass::

   [ERROR DRT-1231] Pin u_time_base/g_stream\[0\].stamp\[5\]$_DFF_P_/SE does not have access point
   Error: eco_repair.tcl, 127 DRT-1231

The pin's cell was locked and did not move. The pin is on the scan-enable distribution; the repair log does not name the nets it buffered, so whether that net lost its wire and had to reach the pin again between the kept wires of its neighbours is not confirmed. The next attempt will take the wires off the nets of every cell on a touched net as well, or route every net again from the kept global routes, and then run the flow's fill, final report, GDS and sign-off.

Not run: fill, the final report, GDS, the own layout checks and sign-off of the ECO database.
