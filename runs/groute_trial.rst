.. ---------------------------------------------------------------------------
.. groute_trial.rst    Global-route trial on the legal placement
.. ---------------------------------------------------------------------------

=====================================
Global-route trial on legal placement
=====================================

Before the clock trees were built, the legal placement of run place_192c
(commit 8d5be0a, the same database as commit 145d566) was routed globally to
judge the layer settings and the congestion of the floorplan. Both trials ran
OpenROAD's global router on M2 to M7 for signals and M4 to M7 for clocks,
after ``pin_access``, at 4 and 6 threads.

Run groute_trial_a
==================

With layer adjustments of 0.45 on M2, 0.35 on M3 and 0.20 on M4 to M7, the
router took 12 minutes for pin access and was still removing overflow after
27 extra passes, about two minutes each. It was stopped.

Run groute_trial_b
==================

With 0.25 on M2 and M3 and 0.15 on M4 to M7, and five extra passes, the route
finished in 2 minutes 22 seconds after pin access. The final congestion report
is listed below.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1179787    533947    45.26%      2 / 0 / 11
   M3      1686790    982628    58.25%      0 / 1 /  2
   M4      1442007    486610    33.75%      1 / 0 / 13
   M5      1406958    536375    38.12%      0 / 0 /  0
   M6       950232    181731    19.12%      1 / 0 /  8
   M7       963497    166714    17.30%      0 / 0 /  0
   Total   7629271   2888005    37.85%      4 / 1 / 34
   Total wirelength: 1973923 um

The 34 overflowing edges lie in a few columns at x = 137 um and x = 169 to
175 um, on nets of the egress window's bank and history and the gather's
selects, beside the macro columns. With an average usage of 38 percent the
block is routable; the hot spots follow the east edge of the egress window.
Setup at the slow corner on global-route parasitics, with ideal clocks, read
-317.5 ps WNS and -73.2 ns TNS.

Decision
========

``flow/groute.tcl`` uses 0.25 on M2, 0.20 on M3 and 0.10 on M4 to M7, with
up to 30 extra passes, and the make rule fails on any overflow left.

Not checked
===========

Detailed routing was not run on this trial, and the clock trees were not
built, so the clock nets were routed as ideal nets.
