.. ---------------------------------------------------------------------------
.. place_third.rst    Placement with the pipelined parse lane and new grid
.. ---------------------------------------------------------------------------

===============================================
Placement with the pipelined lane and new grid
===============================================

Run place_192d took commit 160be74 from synthesis to legal placement with the
same floorplan settings and the power grid of commit eee2ebd, at 4 threads,
with setup at the SS corner, ideal clocks, 5 percent derates and 25 ps setup
uncertainty. The IR estimate read the workload's activity
(``flow/activity.py``).

Cause and fix
=============

The misses of run place_192c were all in the parse lanes: the option
scanner's loop made four serial 9:1 selections a chunk, the walker decoded
and stepped in one cycle, and the lane-start select drove the 256-bit chunk
fetch. The lane now decodes in a stage of its own, the scanner joins its word
tables into word-pair tables ahead of the loop, and the chunk select is
registered in binary and one-hot form (specification section 5.5). A trial of
a whole-chunk transfer table cost 5,500 to 13,000 extra cells a lane and was
dropped. The lane gains one cycle (B from 7 to 8), which the lane-reuse rule
still meets with five lanes.

The drop of the old grid was mostly sideways current in M6 and M7 under the
macros and spreading in M8 and M9. The grid now has 2.0 um M8 and M9 straps at
a 6.0 um pitch, M7 at half its former pitch and wider M6 and macro M5 straps
(specification section 10.4).

Results
=======

The figures before and after are listed below.

==============================  ====================  ====================
Item                            place_192c (145d566)  place_192d (160be74)
==============================  ====================  ====================
Synthesized cells               134,207               146,376
Placed standard cells           140,730               152,363
SLVT share                      27.4 percent          22.8 percent
Core                            194.40 x 252.72 um    200.88 x 261.36 um
Utilization                     48.4 percent          48.5 percent
Setup WNS / TNS, SS             -334.2 ps / -53.5 ns  +2.7 ps / 0
Hold WNS, ideal clocks          +31.2 ps              +33.5 ps
Power for the IR estimate       139 mW (activity 0.2) 84.6 mW (workload)
IR drop VDD / VSS               7.50 / 6.16 percent   1.72 / 1.88 percent
Floorplan check                 54 items, 0 failed    54 items, 0 failed
==============================  ====================  ====================

Before the stage's bounded repair the worst path was -173 ps, from a lane's
``result_done`` through the result table to the lane's ``active`` flop; the
repair closed it. Several lane paths end with only 3 to 13 ps after repair,
because repair stops at zero slack. ``signoff run --early`` on this placement
passed every item it judges (lock, placement, exceptions, constrained, sdc).

Not checked
===========

The workload VCD annotates 5.1 percent of the pins (the registers, ports and
macro pins); the rest of the activity is propagated. The clock tree is ideal
here, so the IR estimate carries no clock-tree power. The grid's DRC was not
run at this step.
