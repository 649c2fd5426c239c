.. ---------------------------------------------------------------------------
.. synth_first.rst    First synthesis and the choice of WINDOW_BYTES
.. ---------------------------------------------------------------------------

=====================================
First synthesis and the window size
=====================================

The whole RTL was synthesized with the project's Yosys script (``flow/synth.tcl``,
LVT, RVT and SLVT at the SS corner, hierarchy kept for counting) at
``WINDOW_BYTES`` = 256 and again at 192. The cells by unit come from
``flow/count_cells.py`` on the Yosys statistics. Both runs were made on the RTL
of commit 26832e1 (the 192-byte run set the parameter on the command line).

The count by unit at both sizes is listed below.

=========================  ===========  ===========  ==========  ==========
Unit                       Cells 256    Cells 192    Flops 256   Flops 192
=========================  ===========  ===========  ==========  ==========
Egress window              42,412       36,799       12,826      11,279
Gather                     18,815       14,345       512         512
Parse lanes (five)         71,447       68,223       14,630      12,405
Order checker              4,125        4,236        413         413
Delay line and wrappers    2,845        2,903        181         204
Rewriter                   2,570        2,727        753         811
Ingress                    2,652        2,449        716         716
Result table               2,313        2,313        109         109
Ring node, core registers  3,112        3,098        640         640
MBIST, TAP, resets         1,293        1,281        140         140
Total                      151,584      138,378      30,920      27,229
=========================  ===========  ===========  ==========  ==========

The standard-cell area was 22,969 um2 at 256 bytes and 20,917 um2 at 192 bytes.
SLVT cells were 23.0 and 27.9 percent of all cells, under the limit of 35.

Diagnosis
=========

The count is 2.7 times the planned 51,000 cells at the smallest window. The
window size moves it by only 9 percent, because most of the area does not
scale with the window:

- Each parse lane is about 13,600 cells, against 4,300 planned. About 2,000 of
  them are the lane's word store, and most of the rest are the four-word chunk
  fetch multiplexer and the option scanner's exit tables for nine entry states
  on four words.
- The egress window holds 11,000 flops: a history of eight to ten beats, which
  idle cycles inside packets require, the head-window bank, and a map queue of
  16 entries of about 205 bits.
- The gather has 40 sources a bit at 192 bytes.

Decision
========

``WINDOW_BYTES`` is set to 192, the value in the accepted range that comes
nearest the planned size. The planned size in the specification is corrected
to about 140,000 synthesized cells (section 11). The locked ceiling on
synthesized cells (1.5 times 102,000) is met at 138,378. The units named above
are the candidates for a later area reduction: option-scanner tables shared
in the ingress rather than built in every lane, a map queue of eight entries
for legal traffic, and a narrower lane word store.

Not checked
===========

Timing was not judged at this step. The synthesis netlist of the 192-byte run
was not taken further; placement at 192 bytes follows in its own record.
