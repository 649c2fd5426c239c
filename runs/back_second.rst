.. ---------------------------------------------------------------------------
.. back_second.rst    Balanced clock trees on the pipelined-lane placement
.. ---------------------------------------------------------------------------

==============================================
Balanced clock trees on the pipelined lane
==============================================

Run back_192d took the legal placement of run place_192d (RTL of commit
160be74) through scan stitching, the clock trees and the repair at SS and FF
of commit 5cc780c, at 8 threads. It is the first run of those stages on the
current RTL.

Cause and fix
=============

In run back_first the tree builder had placed the 86 clock gates on a tree
of their own and balanced it against the ungated registers by its mean only,
so whole gated branches were 110 to 230 ps early. Scan neighbours on
different branches also lost 20 to 45 ps of hold slack to the 5 percent
derates on the clock paths they do not share. The clock stage now delays
early clock gates and early leaf nets to the upper quartile of the register
arrivals (575 delay buffers in this run), splits clock nets over 65 ps of
slew at SS, and re-orders each chain segment by clock leaf after the tree;
24,970 of the 28,896 shift paths lie within one leaf net.

Results
=======

The figures before and after are listed below.

==================================  ====================  ====================
Item                                back_first            back_192d
==================================  ====================  ====================
RTL, stage scripts                  8d5be0a, eb9c204      160be74, 5cc780c
Scan chains                         12 x 2,291..2,292     12 x 2,409..2,410
Lockup latches                      1                     1
Hold buffers                        26,329                5,329
Utilization after repair            56 percent            52 percent
Setup WNS / TNS, SS                 -312.4 ps / -97.1 ns  -49.0 ps / -0.05 ns
Setup WNS, FF                       +86.7 ps              +150.3 ps
Hold WNS, SS / FF                   -35.3 / -55.7 ps      +16.9 / +9.6 ps
``s_axis`` registers to mean, SS    -25.8 / +56.4 ps      -27.5 / 0.0 ps
``m_axis`` registers to mean, SS    -9.9 / +33.6 ps       -26.1 / +7.7 ps
Ring port registers to mean         within 10.3 ps        within 3.7 ps
Macro clock early at FF, target 40  21.7 to 55.7 ps       28.0 to 60.7 ps
Worst clock-pin slew                91.8 ps at SS         51.7 ps at TT
Stage times, CTS and repair         423 s, 1,739 s        981 s, 559 s
==================================  ====================  ====================

The one setup miss is a clock-gating check: the enable of a lane walker's
record clock gate (``u_walker.u_cg_record``) comes from ``position_ahead``
through 13 gates, and the gate's clock pin is on a 1,236 ps branch against
526 ps at the launching flop, less the gate's 72 ps setup:

.. code-block:: text

   g_lane[4].u_parse_lane.u_walker.position_ahead[2]$_SDFF_PP0_/CLK   525.94
   ... 13 gates ...
   g_lane[4].u_parse_lane.u_walker.u_cg_record.u_icg/ENA             1197.45
   library setup time                                                 -72.24
   slack (VIOLATED)                                                   -48.98

The fix belongs in the RTL (the enable a cycle earlier, or a plain load
enable on the record registers) and is left for the next change. The hold
margin at FF ends at 9.6 ps, under the 10 ps the repair aims for.

Not checked
===========

The macro clocks still miss the 40 ps target by up to 21 ps either way.
Timing here uses placement parasitics; no sign-off run was made on these
databases, and the shift simulation was not repeated on the re-ordered
chains.
