.. ---------------------------------------------------------------------------
.. route_third.rst    Frozen RTL with every register kept by synthesis
.. ---------------------------------------------------------------------------

=====================================================
Frozen RTL with every register kept, synthesis to GDS
=====================================================

The RTL of commit c7a4fd7 was built again from synthesis in ``build/flow``
with the synthesis of commit 45d1f00, in which every optimization of the
generic steps runs with ``-keepdc`` and FSM extraction is left out, so that
the netlist keeps each register of the RTL. The stage scripts are otherwise
those of runs/route_second.rst. Stages ran at 8 threads up to the two-corner
repair and at 12 from global routing on.

Synthesis and the RTL comparison (runs synth_192h, rtl_legal)
=============================================================

==========================================  ===============  ===============
Item                                        back_192g        synth_192h
==========================================  ===============  ===============
Cells (synthesis, all)                      146,376          151,788
Flip-flops                                  about 28,900     29,565
Scan flops on the chains                    28,909           29,487
Cells counted by sign-off's size check      --               151,520
SLVT share (synthesis)                      22.8 %           23.0 %
Utilization at the fixed outline            46.2 %           47.4 %
Synthesis time                              --               321 s
==========================================  ===============  ===============

``signoff run --only rtl -D stage=legal`` (run rtl_legal, on the legal
placement of this netlist) matched every register and macro input of the
RTL. Its only failing item was the pending row of the rtl check, which had
nothing left to cover and was removed. Its notes: the comparison holds
scan_en at 0, the scan outputs are not compared, and 119 of 90,960 compare
points (``u_order_checker.map[10]`` and others) rest on 20,000 random
cycles rather than a proof.

Placement to global route (runs back_192h, groute_192h)
=======================================================

Slack comes from placement parasitics up to the repair, and from
global-route parasitics after it.

=======================================  ======================  ======================
Item                                     back_192g, groute_192g  back_192h, groute_192h
=======================================  ======================  ======================
Place, legalize, stitch, tree, repair    406, 356, 21, 1082,     298, 951, 13, 699,
(s)                                      527                     450
Setup WNS, legal placement, SS           +0.0 ps                 -218.2 ps
Setup WNS after the tree, before repair  -231.9 ps               -241.4 ps
Setup WNS / TNS after repair, SS         -5.6 ps / -0.01 ns      -184.8 ps / -1.64 ns
Hold WNS after repair, SS / FF           +10.2 / +7.3 ps         +11.5 / +9.3 ps
Hold buffers in the repair               198                     5,989
Worst clock-pin slew, TT                 48.2 ps                 76.2 ps
Global route, raw: setup / hold          -67.5 / -13.3 ps        -157.7 / -7.1 ps
After global-route repair: setup         -19.7 ps / -0.08 ns     -127.3 ps / -1.19 ns
After global-route repair: hold          +6.5 ps                 +10.6 ps
Global-route wire length                 2,533,926 um            2,653,049 um
Overflow                                 0                       0
Scan chains, lockup latches              12, 2                   12, 2
=======================================  ======================  ======================

Every setup miss above 60 ps lies in the option scanners of lanes 2 and 3
(``u_scanner.next_entry`` to ``u_scanner.next_here`` and
``u_scanner.next_word``), through wire buffers. The worst clock-pin slew is
at a lane-3 scanner register as well. The scanners' registers of lanes 0, 2
and 3 are spread over most of the core height in the legal placement (10th
to 90th percentile of y: lane 3 from 6 to 208 um, lane 2 from 46 to 222 um,
lane 4 from 39 to 128 um). The placement is not timing-driven. Why the
spread differs from run back_192g has not been found; the two netlists
differ in the 578 scan flops that synthesis no longer merges, some of them
in the scanners (jump and pair bits). A timing-driven global placement of the same netlist was started as
a trial (run place_td, below).

Timing-driven placement trial (run place_td)
============================================

The same floorplan was placed again in ``build/flow_td`` with
``global_placement -timing_driven`` added to the options of
``flow/place.tcl``, at 3 threads beside the detailed route. After 2,728 s
the placer ended its routability phase without reaching its target
(congestion 1.105 at best) and then stopped with signal 8, a floating-point
exception (make's exit status 136), at about 50 percent overflow. No
placement was written, and the option was not kept. Whether the timing
weights alone, without ``-routability_use_grt``, would run and would
gather the scanners is not known.

Detailed route (run route_192h)
===============================

Filler and decaps were placed and the router was started at 12 threads. It
ended after pass 9 with no violation and no net without wires, in 5,003 s in
all at a peak of 35.6 GB. Total wire length 2,311,317 um, 2,502,418 vias.

=====  ===================  ========  ===================
Pass   route_192h           Minutes   route_192g
=====  ===================  ========  ===================
0      123,898              21.8      114,118
1      32,992               20.9      28,431
2      29,987               17.7      25,828
3      1,943                9.0       1,457
4      163                  1.8       107
5      55                   0.5       18
6      12                   0.7       17
7      11                   0.6       15
8      11                   0.6       15
9      0                    1.3       3
10     --                   --        0
=====  ===================  ========  ===================

Extraction and the threshold-voltage ECO (run eco_192h)
=======================================================

``flow/extract.tcl`` extracted the routed database with the kit's RC rules
in a session that writes no database (117 s, 174,844 nets). The resizer's
repair on the routed database was tried first on the kit's small example
design (gcd, built by the flow scripts' own make file outside the
repository): with the global routes loaded from the database
(``global_route -start_incremental``) ``repair_timing`` stopped with
RSZ-0074, as on this block in runs/route_second.rst, and with the extracted
parasitics alone and no global routes it crashed with signal 11. The ECO
stage (``flow/eco.tcl`` with ``flow/eco_vt.tcl``) therefore swaps cells
between the L, R and SL flavors, which share outline and pin shapes, so no
wire changes and the router's patches stay.

On the extracted parasitics, before the swaps: setup -194.4 ps at SS (TNS
-11.60 ns), hold -10.0 ps (TNS -0.44 ns). The stage swapped 1,035 cells
faster on setup paths and 158 slower on hold paths (1,078 cells changed
flavor), and left 21.8 percent of all placed cells SLVT counted with filler and
decaps (377,414 cells), 21.5 percent of the 176,068 logic cells as
``flow/count_slvt.tcl`` now counts them on the final database. Within the session, the timing after the
swaps read a setup WNS of -1,215 ps after the first pass and -1,007.5 ps at
the end, while its own path reports kept the worst path at -194.4 ps; a new
session on the written database and the same parasitics read -194.4 ps
setup and -10.0 ps hold. The in-session figures after ``replace_cell`` are
therefore not reliable, and the stage's pass decisions rested on them. The
worst setup paths, in the lane-3 option scanner, are SLVT already and did
not move, nor did the worst hold miss. In the new session (``ECO_STEP=report``,
now part of the stage) setup TNS fell from -11.60 to -3.01 ns and hold TNS
from -0.44 to -0.28 ns.

The worst hold misses (-10.0 ps at FF) are scan shift paths in the
functional constraints, which leave scan_en free: a flop's output through a
hold buffer (HB4xp67, R already) to the next flop's scan input, whose clock
arrives 75 ps later. A slower flavor does not exist for those cells.

Finish, GDS, hand-off views and the netlist simulations
=======================================================

``flow/finish.tcl`` took 37 s, and the GDS is 319 MB. The hand-off views
(LEF, Liberty, SPEF and the SDC of every mode) were written for each corner
in a session of its own (``make handoff``). On the final netlist
(``build/flow/final.v``, 176,078 instances):

=====================================  =========================================
Check                                  Result
=====================================  =========================================
``make four_state``                    pass: no unknown control output after
                                       reset, 2 packets out
``make gate_bench``                    pass: 8 runs (TAP and MBIST from four
                                       starts each), MBIST in 1,834 cycles
``make scan_shift``                    pass: 12 chains, 29,487 flops, 7,454
                                       shift cycles, 2,042 s
``flow/check_scan.tcl`` on final.odb   pass: 12 chains of 2,457 or 2,458 flops
                                       (0.04 percent apart), 2 lockup latches
``flow/count_slvt.tcl`` on final.odb   21.5 percent of 176,068 logic cells
=====================================  =========================================

Sign-off's routing check on the routed database (run routing_h, ``--only
routing,antenna -D stage=route``, 2,096 s) passed every item; its only
failing item was the pending row of the routing check, which was removed.
The threshold-voltage swaps of the ECO change no wire.

Full sign-off (run signoff_h)
=============================

``signoff run signoff/vireo_ehn.toml --record`` ran on the final database
and GDS (commit ba5bd77 for the sign-off files, RTL of c7a4fd7) in all four
modes at every corner.

==========  =====================================================================
Check       Result
==========  =====================================================================
pass        lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
            structure, crossings, grid, macros, placement, power (168.5 mW), ir,
            drc (114 of 567 windows), lvs, parasitics, corners, sdc,
            constrained, exceptions, goals
routing     every layout item passed; failed only on its pending row
record      wrote ``runs/signoff.csv``; failed only on its pending row
N/A         rebuilt (no view listed), frozen (nothing frozen), antenna (the kit
            has no antenna rules), levels (no hardened block), faults (none
            listed)
slack       setup -194.4 ps at SS in func and bist (75 endpoints, -3.05 ns) and
            capture (401 endpoints, -11.46 ns), lane-3 option scanner;
            ``scan_out[7]`` output setup -69.0 ps in capture; hold -10.0 ps at
            FF in every mode (91 endpoints, -0.28 ns), scan shift paths
electrical  data-pin slew over 320 ps on 1,240 pins at SS (worst 478 ps), 38 at
            TT and 39 at FF, in every mode
clocks      clock-pin slew 72.3 ps at TT on 2 of 29,540 pins; one of 1,324 port
            registers 60.5 ps from the mean at SS (limit 41.65 ps)
==========  =====================================================================

The run took 7,064 s. Its verdict was SIGNOFF FAIL, because routing and
record failed only on their pending rows, which had nothing left to cover
and were removed, and clocks had no pending row yet; a row for clocks was
added. The run wrote ``runs/signoff.csv`` (setup -0.194 ns, hold -0.010
ns, 151,522 cells counted, 25,948.6 um2 of cells, 2,311,320 um of wire,
168.5 mW). The run was not repeated with the rows as committed.

Not checked
===========

The full sign-off was not run again after the pending rows changed. DRC
ran on 114 of the die's 567 windows. The timing-driven placement was tried
once, with the routability options of the flow, and not without them.
