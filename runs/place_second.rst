.. ---------------------------------------------------------------------------
.. place_second.rst    Placement after the lane and control timing fixes
.. ---------------------------------------------------------------------------

=============================================
Placement after the first round of RTL fixes
=============================================

Two further runs took the 192-byte block to a legal placement with the same
floorplan, 8 threads, timing at the SS corner with ideal clocks, 5 percent
derates and 25 ps setup uncertainty.

Run place_192b (commit ff2afc7)
===============================

The walker and scanner loops were shortened, and the result table, ingress,
core registers and BIST were registered on their placed worst paths. The
scan-enable net was buffered for the first time. The worst slack moved only
from -793.7 to -712.8 ps, because the new worst path ran from the ingress's
``beat_first`` through 540 ps of buffering on the beat index into every
lane's fetch select:

.. code-block:: text

   u_ingress.beat_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        62.09
   ... five buffers and load_slew1627 (BUFx10)                 538.12
   g_lane[2].u_parse_lane.u_walker.word_span[25]$_DFF_P_/D    1491.66
   slack (VIOLATED)                                            -712.78

By unit, the worst slacks were: lane walker -712.8 ps, lane scanner
-677.2 ps, lane chunk registers -493.8 ps, order checker -73.9 ps, egress
window -12.3 ps, gather -1.9 ps; the result table, BIST, ingress, rewriter and
delay line met timing. The scanner's worst path was inside the lane (from
``table_bound`` to ``next_entry``) with weak x1 cells at fanouts of 7 to 10.

With the scan-enable net buffered, the power for the IR estimate fell from
568 mW to 139 mW (the 250 ns transition on the unbuffered net had dominated
the internal power), and the drop fell to 5.06 percent on VDD and 5.89 percent
on VSS.

Fixes that followed: the beat index is loaded into a flop from the framing
state at the pins (commit a56c8bc), and the legalize stage gained a bounded
setup repair (``repair_timing -setup -repair_tns 20 -max_passes 4``).
A timing-driven global placement was tried and stopped after 23 minutes at an
overflow of 0.92, still converging slowly; it is not in the flow.

Run place_192c (commit 145d566)
===============================

The figures of this run are listed below.

==============================  ==============================
Item                            Result
==============================  ==============================
Synthesized cells               134,207 (the run synthesized afresh)
Placed standard cells           140,730 (SLVT 27.4 percent)
Utilization                     48.4 percent after repair
Floorplan check                 54 items, 0 failed
Setup WNS / TNS, clk            -334.2 ps / -53.5 ns
Violating endpoints             919 after repair (2,466 before)
Hold WNS, ideal clocks          +31.2 ps
IR drop estimate, VDD / VSS     7.50 / 6.16 percent at 139 mW
Stage times                     place 321 s, legalize with repair 1,110 s, IR 507 s
==============================  ==============================

The setup repair resized 4,077 cells (3,531 of them by a Vt swap), inserted
257 buffers and ended on ``g_lane[0].u_parse_lane.u_scanner.next_word[0]``:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   EnTNS    | Viol
     0* |       0 |       0 |        0 | ... | -605.361 |  -482275.9 | 2466
  final |      17 |    4077 |      257 | ... | -333.927 |   -53236.6 |  919
   [WARNING RSZ-0062] Unable to repair all setup violations.

The block is still 40 percent of the period short at the worst endpoint, so
the placed target of about 5 percent is not met. The remaining misses are
the option scanner's loop and the walker inside each lane; the next step is a
deeper restructuring of the lane loop (one more lane cycle, which the map
deadline allows at 192 bytes) rather than more repair.

Not checked
===========

Hold at the FF corner, the clock trees, global routing and congestion were
not run. The IR estimate still uses a fixed switching activity of 0.2, not
the workload's.
