.. ---------------------------------------------------------------------------
.. back_first.rst    First scan, clock-tree, repair and routing run
.. ---------------------------------------------------------------------------

=============================================
First scan, clock-tree, repair and route run
=============================================

Run back_first took the legal placement of commit 8d5be0a (run place_192c,
setup WNS -334.2 ps) through the stages of commit eb9c204: scan stitching,
clock trees, repair at SS and FF together, then global and detailed routing.
The run was made to measure each class of violation early, before the lane
fix of commit 160be74. CTS and repair ran at 8 threads.

Scan stitching
==============

27,499 flops (27,197 on ``clk``, 302 on ``ring_clk``) form twelve chains of
2,291 or 2,292 flops, 0.04 percent apart. One serpentine over the die orders
the ``clk`` flops first and the ``ring_clk`` flops last, so the chains cross
between the clocks once, in chain 11, behind one ``DLLx1_ASAP7_75t_R`` lockup
latch. No chain ends on a synchronizer's first stage and no TAP flop is on a
chain. ``flow/check_scan.tcl`` traces the chains in the database; it failed,
as it must, on a copy with one scan input tied back to its own flop and on a
copy without the lockup latch. ``sim/scan_shift.py`` shifted a random
pattern, ones and zeros through all twelve chains of the stitched netlist in
Icarus (6,956 shift cycles, 21 minutes) and passed; it failed on chain 2 of
the broken copy.

Clock trees and repair
======================

The trees use BUFx12 buffers on M5 with a buffer every 60 um. The macros'
clock pins are taken off the tree and hung on taps chosen to be 40 ps early
at FF. The results after repair are listed below.

==============================  ==============================
Item                            Result
==============================  ==============================
Setup WNS / TNS, SS             -312.4 ps / -97.1 ns
Setup WNS, FF                   +86.7 ps
Hold WNS / TNS, SS              -35.3 ps / -0.16 ns
Hold WNS / TNS, FF              -55.7 ps / -1.62 ns
Mean clk arrival, SS / FF       453.5 ps / 287.2 ps
``s_axis`` registers to mean    -25.8 / +56.4 ps at SS
``m_axis`` registers to mean    -9.9 / +33.6 ps at SS
Macro clock early, FF           21.7 to 55.7 ps (target 40)
Worst clock-pin slew, SS        91.8 ps
Cells, utilization              172,576, 56 percent
Buffers added                   26,329 hold, 2,901 clock
Stage times                     CTS 423 s, repair 1,739 s
==============================  ==============================

The gated subtrees (behind the ``ICGx1`` clock gates) arrive 110 ps (FF) to
230 ps (SS) before the ungated register tree. Scan neighbours sit on
different subtrees, and the scan-in hold check of the SDFH flop holds
whatever the scan enable is, so about 31,000 endpoints violated hold and the
repair added the buffers above before it stopped (RSZ-0064). The clock-gate
clock pins arrive 250 to 300 ps early, which shortens their enable paths.

Routing
=======

Global routing of the repaired database (M2 to M7, adjustments 0.25, 0.20 and
0.10) finished without overflow; on its parasitics setup read -283.1 ps and
hold -55.4 ps. The repair on global-route parasitics was stopped, because
the setup misses belong to the earlier lane RTL, and detailed routing was
started from the global route alone, at 8 threads. Its first passes are
listed below; the run was stopped in its third pass, once the RTL and the
clock-tree scripts it was built from had been replaced.

.. code-block:: text

   pass 0   91,591 violations   30 min   26.3 GB
   pass 1   50,213 violations   33 min
   pass 2   52,201 at 40 percent of the pass

At about half an hour a pass on this machine, under load, a detailed route of
this size needs several hours, so it is started only on a database whose
clock trees and hold are settled.

Not checked
===========

Clock-pin slew at the typical corner, the ``scan_out`` and ``tdo`` port
registers, and the synchronizer-end rule of ``check_scan`` on a bad input
were not measured. No sign-off run was made on these databases.
