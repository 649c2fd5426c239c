.. ---------------------------------------------------------------------------
.. groute_first.rst    Global route of the balanced-tree database
.. ---------------------------------------------------------------------------

=========================================
Global route of the balanced-tree database
=========================================

Run groute_192d routed the repaired database of run back_192d globally with
``flow/groute.tcl`` of commit 84ccc38 (M2 to M7, adjustments 0.25, 0.20 and
0.10, after ``pin_access``), at 8 threads. The first route finished without
overflow in about 15 minutes, pin access included.

On global-route parasitics, before the stage's own repair, timing is worse
than the placement estimate of run back_192d:

==============================  ==================  ==================
Item                            back_192d (placed)  groute_192d (raw)
==============================  ==================  ==================
Setup WNS, SS                   -49.0 ps            -215.8 ps
Hold WNS, FF                    +9.6 ps             -129.2 ps
==============================  ==================  ==================

The worst setup paths run from the egress window's ``bank_select`` registers
to the gather's ``gather_data`` registers, across the east half of the die.
The worst hold paths are shifts between history slots
(``history_words[2519]`` to ``history_words[2007]``), where one clock buffer
of the capturing slot's gated tree reads 171 ps on routed estimates against
56 ps for the same level of the launching slot:

.. code-block:: text

   clkbuf_3_5_0_u_egress_window.g_history[4].slot_clock/Y      56.15   269.11
   clkbuf_3_4_0_u_egress_window.g_history[3].slot_clock/Y     170.95   413.41
   u_egress_window.history_words[2007]$_DFF_P_/CLK                     486.77
   slack (VIOLATED)                                                    -129.22

The tree of each history slot is built behind its own clock gate, and a
branch whose net is long on the routed estimate is not seen by the balancing
of the clock stage, which works on placement estimates. The next clock-tree
run should balance on global-route parasitics, or route the clock nets
first.

Not checked
===========

The stage's repair on global-route parasitics was still running when this
record was written, so its result, the detailed route and sign-off are not
recorded here.
