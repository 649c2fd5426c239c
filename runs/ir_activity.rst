.. ---------------------------------------------------------------------------
.. ir_activity.rst    Workload activity of the clock gates in the IR estimate
.. ---------------------------------------------------------------------------

======================================================
Workload activity of the clock gates in the IR estimate
======================================================

Design review finding K2 found that the clock gates copied by region at
legal placement (``flow/clone_gates.tcl``) take no workload activity in the
flow's own IR estimate (``make ir``), because ``flow/activity.py`` names the
pins of the synthesized netlist, which has no copies. Reading the workload
file for this fix showed a second cause that the review had not seen: no
clock gate and no macro pin had a signal in it at all, copies or not.

Causes
======

- ``flow/activity.py`` writes the pins of a cell kept from the RTL (the
  clock gates and the delay-line macros) from the cell's scope in the
  Verilator model, and took as pins the variables that have a direction.
  The installed Verilator (5.046) gives the ports of an inner module no
  direction (``VLVD_NODIR``), so every such variable was skipped: the
  workload of run release_a's flow held 30,925 signals and none of the
  344 clock gate pins or 2,116 macro pins. Section 11.3 of the
  specification states that the workload gives the activity of every
  clock gate and macro pin.
- A copy ``<gate>_region_<k>`` is not in the synthesized netlist, so no
  signal of the workload names it.

Changes
=======

- ``flow/activity.py``: the netlist map lists each port that the netlist
  connects on a kept cell as a key of its own, and the bench main takes a
  variable of a cell's scope as a pin when the map lists its name.
- ``flow/ir.tcl``: before the workload is read, each copy's CLK, ENA, SE
  and GCLK pins are added to it (``workload_copies.vcd``) as signals of
  their own that repeat every change of the gate's pin. The timer's VCD
  reader keeps only one name for an identifier, so a second name on the
  gate's identifier was not read (seen: 33,385 pins annotated either way).
  ``set_power_activity`` on the copies' pins was tried before that: on
  some gate outputs the timer kept its propagated rate and changed only
  the duty. The stage fails when a copy has no gate, when the workload has
  no signal for a gate pin, or when a copy's ENA, SE or GCLK pin does not
  read an activity from the workload; it failed in that way on the first
  workload (no gate pin in it) and on the first version of the added
  signals (written after the scope's end, so none was read).

Runs
====

All three read the legal placement of back_192q (``legal.odb`` of the
present flow) at 2 to 4 threads, outside the stage's own folder except
ir_t2, which is ``make ir`` itself.

===========================================  ===========  ===========  ===========
Figure                                       ir_t0        ir_t1        ir_t2
===========================================  ===========  ===========  ===========
``flow/activity.py``                         committed    changed      changed
``flow/ir.tcl``                              committed    committed    changed
Pins annotated from the workload             30,925       33,385       34,233
Power, timer's report (SS, all groups)       125 mW       126 mW       134 mW
of which sequential                          22.5 mW      23.0 mW      29.3 mW
Power in the IR solve                        89.5 mW      90.1 mW      97.7 mW
Worst drop VDD / VSS                         1.87 / 1.93  1.87 / 1.93  1.90 / 1.95
===========================================  ===========  ===========  ===========

``make ir`` (ir_t2) prints::

    ir: 212 clock gate copies read with their gates' workload signals, 848 pins added, 848 annotated
    ir: activity from build/flow/workload.vcd, 34233 of 626085 pins annotated (5.5 %)

With the copies read from the workload the sequential power rises by
6.3 mW and the estimated drop by 0.02 to 0.03 points; the rise was not
split by register or gate. The estimate stays
under the 2.4 percent that section 5.2 of the integration notes allows at
the workload power. Sign-off's power and IR checks simulate the final
netlist with their own activity and do not read this file.

Not done or not checked
=======================

- In ir_t2, 16 of the 212 copies' GCLK pins read a rate other than their
  gate's, though the two signals carry the same changes, for example lane
  0's pair gate 8.78e8 transitions a second and its copy region_3 1.37e9;
  the rates read look like other gates' rates. Every ENA pin reads the
  same rate as its gate's. The cause in the timer was not traced, so the
  stage checks that each copy pin is annotated, not that its rate equals
  the gate's.
- The power of the macros (65.9 mW in all three runs) does not change with
  their pins' activity in this estimate, since the model is typical-only
  and each macro draws the fixed 3 mW that the stage sets.
