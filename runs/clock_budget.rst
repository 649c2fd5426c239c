.. ---------------------------------------------------------------------------
.. clock_budget.rst    Clock tree trials against the clock budget
.. ---------------------------------------------------------------------------

==========================================
Clock tree trials against the clock budget
==========================================

The ``clk`` tree of the present layout misses the budget of specification
section 11.2.1 in insertion delay, skew at FF and the macro window
(runs/back_fourth.rst). Trials cts_b0 to cts_b4 ran ``flow/cts.tcl`` on the
stitched database of ``build/flow`` in a build folder of their own, at 4
threads (the flow pins 8 for the tree), and each tree was measured with
``flow/clock_report.tcl`` on placement parasitics at SS and FF directly
after the tree. cts_b0 is the unchanged script. It gave the figures of the
repaired tree of back_192j to within 0.5 ps (614.4 ps and 79.1 ps at SS).
The path lines below come from a trace of each tree's database, with the
arrival at the input and output of every cell on the clock path.

Cause
=====

Four faults set the depth of the tree, and a fifth set its skew. Path
figures are at SS from the cts_b0 tree unless noted.

1. The clk pin on the south edge drove the tree builder's two root buffers,
   placed at the die centre, over 155 um of bare wire. The first buffer saw
   231 ps of slew and had its output at 158.6 ps::

       clkbuf_0_clk  BUFx12_L  85,135  in 97.8  out 158.6 (cell 60.8)  slew 231.1

2. The tree builder hangs the 86 clock gates on a tree of their own and
   delays every gated tree and the ungated register tree to the mean
   arrival of its slowest gated tree. The slowest were the egress bank,
   history and rotate gates, whose registers span the full die height
   (89 to 99 um by 258 um), so the 4,711 ungated registers sat behind
   seven delay buffers from the pin (259.7 ps at the register tree root)
   and the lane gates behind up to eight. The tool takes the delay of a
   delay buffer from the buffer alone. With SLVT buffers (cts_b1) it
   inserted 146 of them and the branch target rose from 570.6 to 724.6 ps.

3. The tool moves each clock gate to the centre of its registers only for
   gates that sit on the clk pin's own net. Once the trunk for fault 1 stood
   in front of them (cts_b2), the gates stayed where placement had put them,
   next to their enable logic. The bank gate sat at (119, 232) um, 130 um
   from the root of its own tree, and took 181 ps::

       u_egress_window.u_bank_gate.u_icg  ICGx1_R  119,232  in 259.4  out 440.5 (cell 181.2)
       clkbuf_0_u_egress_window.bank_cloc BUFx12_SL 158,133 in 494.5  out 554.2  slew 460.1

4. Some branches of the tool's trees are 90 to 120 um long without a
   buffer. In cts_b3 the ungated leaf buffer at (200, 19) um was fed over
   86 um with 271 ps of slew and its registers were the latest of all::

       clkbuf_5_10_0_clknet_trunk_2_regs   148, 53  in 402.4  out 438.5
       clkbuf_leaf_392_clknet_trunk_2_reg  200, 19  in 514.4  out 559.1  slew 271.0
       sink  560.0 slow  403.8 fast

5. The branch balance counts its delay buffers at FF. Its LVT ``BUFx4``
   adds 24.5 ps at SS against 14.3 ps at FF (1.71 times), while the SLVT
   tree takes about 1.5 times (bank register of cts_b3: 508.3 ps at SS,
   344.6 ps at FF), so the most padded branches ended late at SS. It
   also delays each clock gate and the register tree by the mean of their
   registers, which pushes the late half of a wide branch past the
   target. In cts_b3 the target was 448.5 ps at SS and the register mean
   483.1 ps.

The macro taps were chosen for the fast corner alone. The SS figure then
fell between 47.8 and 110.2 ps early (window 50 to 100 ps), because the
ratio between the corners differs from tap to tap.

Changes
=======

Each trial kept the changes of the one before. The script of cts_b4 is
kept as runs/clock_budget_b4.patch (a ``git diff`` against commit 050ec2d).
It is not part of the flow, since its tree has more skew than that of
cts_b0 and its repair needs 7,046 hold buffers (see below).

=======  ==================================================================
Trial    Change to ``flow/cts.tcl``
=======  ==================================================================
cts_b0   none
cts_b1   trunk of three ``BUFx12`` every 45 um from the clk pin towards the
         sinks' centre; SLVT clock buffers (``BUFx12_ASAP7_75t_SL``); macro
         taps chosen for both corners (40 ps early at FF, 75 ps at SS)
cts_b2   the tool's delay buffers taken out, the register tree root padded
         as one branch by the balance; macro taps biased to early ones and
         padded with delay buffers
cts_b3   clock gates moved to the centre of their registers before the
         tree; a late macro tap moves up one level
cts_b4   clock wires over 60 um buffered after the tree
         (``repair_clock_nets``); SLVT ``BUFx4`` delay buffers; gates and the
         register tree root padded by their latest leaf net
=======  ==================================================================

Results
=======

The figures after the tree, from ``flow/clock_report.tcl`` on placement
parasitics, are listed below (budget: insertion 450 / 280 ps, skew 83 / 50
ps, macros 50 to 100 / 30 to 50 ps early, at SS / FF). Buffer counts are
from the stage log: the tool's tree buffers for all three clocks, its delay
buffers, and those of the branch balance.

=======================  ==============  ==============  ==============  ==============  ==============
Figure                   cts_b0          cts_b1          cts_b2          cts_b3          cts_b4
=======================  ==============  ==============  ==============  ==============  ==============
Insertion, SS (ps)       535.3-614.4     688.9-822.9     539.2-726.2     450.3-560.0     442.4-583.1
Register mean, SS        578.4           743.0           601.1           483.1           490.5
Skew, SS                 79.1            134.0           187.0           109.7           140.7
Macros early, SS         47.8-110.2      54.6-124.4      50.6-84.3       46.6-75.8       49.3-77.7
Insertion, FF (ps)       340.5-401.5     451.3-560.2     345.8-462.6     288.2-403.8     290.7-373.2
Register mean, FF        353.0           472.5           374.9           316.0           313.6
Skew, FF                 61.0            108.9           116.7           115.6           82.6
Macros early, FF         37.8-67.4       11.6-63.1       19.6-42.4       25.6-55.3       30.8-45.5
Branch target, SS / FF   570.6 / 349.1   724.6 / 466.9   567.4 / 353.8   448.5 / 306.6   459.6 / 301.5
Tree buffers (tool)      3,631           3,498           3,498           3,499           3,499
Tool delay buffers       39              146             146 removed     39 removed      39 removed
Long-wire buffers        3               3               3               3               55
Balance buffers          1,218           603             965             697             2,905
Macro delay buffers      0               0               8               9               6
Stage time, 4 threads    1,067 s         1,277 s         1,803 s         1,799 s         2,024 s
=======================  ==============  ==============  ==============  ==============  ==============

No trial meets the budget. cts_b3 has the lowest insertion delay at SS
(560.0 ps against 614.4 ps) and cts_b4 the lowest at FF (373.2 ps against
401.5 ps) and the only macro window met at FF, but both have more skew than
cts_b0 at both corners. In cts_b3 the registers ended above the branch
target (mean 483.1 ps at SS against a target of 448.5 ps), because of
fault 5. In cts_b4 the buffers that ``repair_clock_nets`` put on the long
branches made the egress bank, history and rotate trees slower at SS (bank
registers 540.8 ps mean against 499.5 ps in cts_b3). Those trees take no
delay buffer and are the latest registers of cts_b4 at SS (up to 583.1 ps),
while the ungated registers that fault 4 had made late are now the
earliest (442.4 ps).

The natural latency of the three egress gates sets the floor. Their
registers span the full die height from one clock gate each, and in cts_b3
the bank gate's own tree took 227 ps at SS from the gate's clock pin (one
gate and five buffer levels) after 281 ps to reach that pin. The upper
quartile of the register arrivals before the balance, the branch target,
did not fall below 448.5 ps at SS and 301.5 ps at FF in any trial, so the
budget of 450 / 280 ps cannot be met by delay matching alone.

cts_b1 was started with the trunk and the SLVT buffers, and the macro taps
for both corners were written into the script while it ran. OpenROAD reads
the script as it runs, so cts_b1 took them up partway and printed some
passes twice. Its tree figures stand, but its macro figures are not those
of one fixed script. The later trials ran from a copy of the script that
was not edited.

Repair after the tree
=====================

The repair after the tree (``flow/repair.tcl``, both corners, placement
parasitics) ran on cts_b4 at 4 threads in 569 s, and its log passed
``flow/check_log.py``. The repair was not run on cts_b0 at 4 threads, so
cts_b4 is compared below with run back_192j of runs/back_fourth.rst.

==================================  ==================  ==================
Item                                back_192j           cts_b4
==================================  ==================  ==================
Setup WNS / TNS, SS                 -36.3 / -197.9 ps   -28.8 / -97.4 ps
Hold WNS, SS / FF                   +15.1 / +9.1 ps     +31.5 / +11.5 ps
Hold buffers in the repair          9                   7,046 (+2.5 % area)
Worst clock-pin slew, TT            40.8 ps             37.0 ps
Macros early, SS / FF               47.9-110.3 /        48.3-78.1 /
                                    37.8-67.4 ps        30.2-45.7 ps
==================================  ==================  ==================

Hold is met at both corners and setup is near, but with 82.6 ps of skew
at FF the repair needed 7,046 hold buffers on 7,993 endpoints, against 9
in back_192j::

    [INFO RSZ-0046] Found 7993 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7046 hold buffers.

The clock report of the repaired tree gives the same register figures as
after the tree. ``flow/check_scan.tcl`` on the cts_b4 database passed (12
chains, 2,457 to 2,458 flops, every scan flop on a chain).

Not done or not checked
=======================

- Routing, extraction and the clock report on the routed tree were not run
  for any trial, nor was sign-off.
- The chain check after the tree was run on cts_b4 alone. Each trial's log
  reports about the same share of shift paths within one leaf net as
  cts_b0 (25,334 to 25,400 of 29,473).
- The repair was run on cts_b4 alone. Its port-register report has the
  first flops of the scan chains up to 37.3 ps late at SS and 25.9 ps at
  FF against the register mean, over the 30 ps of specification section 9.4
  (back_192j: 6.8 and 19.0 ps). The ``s_axis`` and ``m_axis`` registers
  stay within 29.4 ps. Its electrical report was not read.
- The trials ran at 4 threads, not at the flow's 8. cts_b0 matched the
  8-thread tree, but the others were not repeated at 8 threads.
- cts_b4 has 2,905 balance buffers against 1,218 in cts_b0, most of them
  at leaf nets, since its gates and register tree are padded only up to
  their latest leaf. Area, clock power and the SLVT share were not
  measured. The tree uses some 3,500 SLVT buffers in place of LVT ones.
- The late-branch moves of the balance kept none of the 10 gate moves in
  cts_b3 and cts_b4 (all went back for the 50 ps slew limit), and 2,000 leaf
  moves that went back took about 10 minutes of each stage.
- Not tried: more than one clock gate for the egress bank, history and
  rotate registers, which would be a netlist change; sink clustering
  settings for the gated trees; SLVT or larger clock gates; a dedicated
  feed from the trunk to the egress gates.
