.. ---------------------------------------------------------------------------
.. place_first.rst    First placement at full size
.. ---------------------------------------------------------------------------

===========================
First placement, 192 bytes
===========================

The flow ran from the RTL to a legal placement at ``WINDOW_BYTES`` = 192 with
``make legalize NUM_THREADS=8``, from commit e876a77. The lane files of the
working tree may already have held the first of the timing edits recorded in
a later run. Timing is at the SS corner with ideal clocks, 5 percent derates,
25 ps setup uncertainty and placement parasitics. The stage times were 476 s
for synthesis, 19 s for the scan swap, 13 s for the floorplan, 207 s for the
power grid, 222 s for global placement and 338 s for repair and legal
placement.

Results
=======

The main figures of the run are listed below.

==============================  ==============================
Item                            Result
==============================  ==============================
Synthesized cells               134,552 (SLVT 27.8 percent)
Die                             198.72 x 257.04 um
Core                            194.40 x 252.72 um
Utilization                     47.8 percent (check 45.0 to 48.5)
Floorplan check                 54 items, 0 failed
Setup WNS / TNS, clk            -793.7 ps / -620.1 ns
Hold WNS, ideal clocks          +40.3 ps
IR drop estimate, VDD / VSS     12.13 / 14.93 percent
Power for the estimate          568 mW at a switching activity of 0.2
==============================  ==============================

Timing
======

All of the 400 worst endpoints lie in the parse lanes: 139 at the walker's
``word_end`` registers, 60 at the lane's chunk registers, and the rest at the
scanner's loop registers. The worst path runs from one lane's ``lane_busy``
flag through the ingress's lane choice into another lane's start logic and
walker tables:

.. code-block:: text

   Startpoint: g_lane[0].u_parse_lane.lane_busy$_SDFFE_PN0P_
   Endpoint: g_lane[3].u_parse_lane.u_walker.word_extension[2]$_DFF_P_
      0.00    0.00 ^ g_lane[0].u_parse_lane.lane_busy$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
              1566.56   data arrival time
               772.84   data required time
              -793.71   slack (VIOLATED)

The scanner's four-word loop is next, at about -770 ps. Paths outside the
lanes were not yet read from this run.

Fixes that followed: the ingress now takes the lane's busy flag from the
cycle before (the lane-reuse rule frees a lane a cycle early), and the walker
and scanner loops are being restructured.

The electrical report showed 27,227 slew violations, all on the scan-enable
pins of the scan flops. The mode's case analysis holds ``scan_en``
constant, so ``buffer_ports`` and ``repair_design`` left that net as one
unbuffered net. The legalize stage now lifts the case analysis on
``scan_en`` while it repairs.

IR drop
=======

The estimate fed each bump at every crossing of its rail's M8 and M9 straps
under a 16 um pad, with one 50 um bump array whose VDD and VSS bumps
alternate. The power is not the workload's: every net switches at 0.2 of the
clock, which puts the clock pins of all 27,229 flip-flops at full rate and
makes sequential internal power 83 percent of the total. The drop is five to
six times the 2.4 percent limit. The figure is an upper estimate, but even a
third of it would miss the limit, so the grid, the power of the register
banks and the macro spread of the design review's finding R10 are open.

Not checked
===========

The clock trees, scan stitching, hold at the FF corner, global routing and
congestion were not run. The IR estimate used no workload activity.
