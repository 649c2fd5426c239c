.. ---------------------------------------------------------------------------
.. integration.rst    Vireo-EHN notes for chip integration
.. ---------------------------------------------------------------------------

==============================
Vireo-EHN integration notes
==============================

1  Block
========

Vireo-EHN is handed to the chip as a hard block of 205.20 um by 265.68 um in
ASAP7. Signals are routed on M1 to M7, and M8 and M9 carry only the power
grid. The packet path runs on ``clk``, the register ring on ``ring_clk`` and
the TAP on ``tck``. What is seen at the ports and registers is specified in the
Vireo-EHN interface, and the function in the Vireo-EHN specification. These
notes give what the chip must provide around the block.

The block is not signed off (section 8.2): sign-off's verdict on the
present layout is SIGNOFF FAIL on its record check alone, and three targets
of the ``clk`` budget are missed and listed. Every figure below names the run that made it, and the runs are listed in the
run table of the repository.

The hand-off views are written by ``make handoff`` from the final database and
are listed below. They are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the block with its macros
   * - Abstract (LEF)
     - outline, signal pins, the M9 supply straps as supply pins, obstructions
   * - Netlist
     - the final netlist with the scan chains stitched
   * - Timing model (Liberty)
     - mode func at each hand-off corner, with ideal drive at the clock pins
   * - Parasitics (SPEF)
     - extracted from the final database with the kit's RC rules
   * - Constraints (SDC)
     - each mode (func, shift, capture, bist), clocks propagated
   * - Scan chains
     - every chain's cells in order (section 7.2)

2  Pins
=======

2.1  Placement
--------------

The pins are placed on the die edge by ``flow/floorplan.tcl``, one layer to an
edge. West and east pins are 0.192 um by 0.024 um on M4, and north and south
pins 0.024 um by 0.192 um on M5, all on routing tracks. The positions below
are taken from the abstract of the final database (run eco_192h), except the
south edge, whose order and positions are those of the floorplan of run
place_i, in which each chain's scan pins stand together.

.. list-table::
   :header-rows: 1
   :widths: 9 8 43 40

   * - Edge
     - Layer
     - Pins, in order
     - Position
   * - West
     - M4
     - ``s_axis_tdata[0]`` to ``[511]``, ``s_axis_tkeep[0]`` to ``[63]``,
       ``s_axis_tuser[0]`` to ``[63]``, ``s_axis_tlast``, ``s_axis_tvalid``,
       from south to north (642 pins)
     - y = 2.364 um to 263.340 um, 0.384 um or 0.432 um apart
   * - East
     - M4
     - the ``m_axis`` pins in the same order, each at the height of the
       matching ``s_axis`` pin (642 pins)
     - as the west edge
   * - North
     - M5
     - ``ring_in_data[0]`` to ``[47]``, ``ring_in_valid``,
       ``ring_out_data[0]`` to ``[47]``, ``ring_out_valid``, from west to
       east (98 pins)
     - x = 2.076 um to 203.148 um, about 2.07 um apart
   * - South
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, chain 0 at the west
       end, with ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``clk``,
       ``rst_n``, ``scan_en``, ``ring_clk`` and ``ring_rst_n`` in that order
       after pairs 0 to 9, from west to east (34 pins)
     - x = 5.868 um to 199.356 um, about 5.86 um apart

The ring therefore enters on the west half of the north edge and leaves on the
east half. ``clk`` is at x = 105.516 um, the middle of the south edge, and
``ring_clk`` at x = 158.316 um. ``scan_in[0]`` is at x = 5.868 um and
``scan_out[11]`` at x = 199.356 um. The supply pins are the M9 straps of section 5.1.

2.2  Timing budgets
-------------------

The budgets below are set in the SDC of every mode and checked by sign-off.
Each is the largest delay allowed outside the block, counted from the clock
arrival at the block's register nearest the mean arrival of that clock. The
minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - Ports
     - Clock
     - Direction
     - Delay allowed outside the block
   * - ``s_axis_*``
     - ``clk``
     - in
     - 300 ps
   * - ``m_axis_*``
     - ``clk``
     - out
     - 415 ps
   * - ``ring_in_*``
     - ``ring_clk``
     - in
     - 45 percent of the ``ring_clk`` period, 1.8 ns in func, capture and
       bist and 4.5 ns in shift
   * - ``ring_out_*``
     - ``ring_clk``
     - out
     - 45 percent of the ``ring_clk`` period, as ``ring_in``
   * - ``scan_in``
     - ``clk``
     - in
     - half the ``clk`` period, 416.5 ps in func, capture and bist and
       5.0 ns in shift
   * - ``scan_en``
     - ``clk``
     - in
     - 5.0 ns in shift (half the shift period), to the SE pins of the scan
       flip-flops and clock gates. Held at 0 by case analysis in func,
       capture and bist and not timed there
   * - ``scan_out``
     - ``clk``
     - out
     - half the ``clk`` period, as ``scan_in``
   * - ``tdi``, ``tms``
     - ``tck`` rising
     - in
     - 20 ns
   * - ``tdo``
     - ``tck`` falling
     - out
     - 20 ns from the falling edge, so the next device samples it on the
       following rising edge
   * - ``trst_n``
     - ``tck``
     - in
     - 10 ns (25 percent of the period), with recovery and removal checked
   * - ``rst_n``, ``ring_rst_n``
     - none
     - in
     - asynchronous, bounded at 833 ps (10 ns in shift) to the reset
       synchronizers, with no hold check; held at 1 through at-speed
       capture (section 7.2)

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
with a load of 4.0 fF. A weaker driver, a longer wire or a larger load at the
chip uses part of the budget and must be checked with the hand-off timing
model.

Because the budgets are counted from the block's own register clock arrival,
the chip must balance its clock at the neighbouring registers against that
arrival. The mean arrival from each clock pin was measured by sign-off's
clocks check in run signoff_w on the final database of eco_192w, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 477 ps
     - 355 ps
     - 287 ps
   * - ``ring_clk``
     - 304 ps
     - 243 ps
     - 209 ps
   * - ``tck``
     - 201 ps
     - 154 ps
     - 128 ps

3  Clocks
=========

The block has three clock pins and generates no clock of its own. Each clock
is created at its pin in the SDC of every mode, and the chip supplies it there.
Inside the block, ``ICGx1_ASAP7_75t_R`` clock gates stop idle branches of
``clk``, and their SE pins are on ``scan_en``. The clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 20 28

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Clocks
   * - ``clk``
     - 1.2 GHz (833 ps)
     - 100 MHz (10 ns)
     - 25 ps, 300 ps in shift
     - core, delay-line macros, memory BIST
   * - ``ring_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns)
     - 120 ps, 300 ps in shift
     - ring node, policy registers, transfer engine
   * - ``tck``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - 1,200 ps
     - TAP

Hold uncertainty is 8 ps on every clock. The three clocks are asynchronous to
each other in every mode except shift, and every signal between them passes a
synchronizer or a handshake (Vireo-EHN specification, section 9.3). The block
therefore needs no phase or frequency relation between them, and the chip may
take ``ring_clk`` and ``tck`` from any source at their stated frequencies. The
chip's clock sources themselves are not specified in this repository.

In shift the tester drives ``clk`` and ``ring_clk`` from one 100 MHz clock,
and the two lockup latches of chain 11 cover the skew between the two trees.
Scan capture runs both at their functional periods. Memory BIST runs on
``clk`` at 1.2 GHz.

4  Resets
=========

4.1  Synchronizers and minimum lengths
--------------------------------------

Core and ring flip-flops have synchronous resets. Each reset pin reaches its
logic through a three-flop ``ehn_reset_sync``, which synchronizes assertion
and release alike, so a reset takes effect only while its clock runs. Each pin
also has a synchronizer in the other domain, which clears the handshakes
between the core and the ring. The four instances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - Instance
     - Pin
     - Clock
     - Resets
   * - ``u_core_reset``
     - ``rst_n``
     - ``clk``
     - the core, counters included
   * - ``u_ring_reset``
     - ``ring_rst_n``
     - ``ring_clk``
     - the ring node and the policy registers
   * - ``u_core_reset_ring``
     - ``rst_n``
     - ``ring_clk``
     - the ring's view of the core reset
   * - ``u_ring_reset_core``
     - ``ring_rst_n``
     - ``clk``
     - the core end of the policy and snapshot handshakes

``trst_n`` resets the TAP asynchronously. In test mode the four synchronizers
are bypassed and the reset pins act directly. Each reset must be held for the
minimum length below (Vireo-EHN specification, section 6.1), with the clocks
named in the last column running.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum
     - Clocks running
   * - ``rst_n``
     - 20 ``clk`` cycles and 16 ns
     - ``clk`` and ``ring_clk``
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns)
     - ``ring_clk`` and ``clk``
   * - ``trst_n``
     - 40 ns
     - none

4.2  Sequence
-------------

The block is brought up in the steps below.

#. Before ``rst_n`` and ``ring_rst_n`` are released, reset the TAP with
   ``trst_n``, or with ``tms`` high for five rising edges of ``tck`` and the
   falling edge that follows the fifth. Test-Logic-Reset then holds
   ``test_mode`` and the BIST start level at 0 and IDCODE in the instruction
   register. ``test_mode`` comes up unknown, and while it is 1 it bypasses the
   reset synchronizers and enables ``scan_out``.
#. With ``clk`` and ``ring_clk`` running, assert ``rst_n`` and ``ring_rst_n``
   in any order and with any overlap, each for at least its minimum length.
#. Release them in either order. The block ends in the same state either way
   (Vireo-EHN specification, section 6.4).
#. After the later release the core loads its policy copy from the ring
   registers and sets core ready, bit 0 of the ring register ``status``
   (0x08). This takes at most 64 ``ring_clk`` cycles from the later of the
   two releases. Packets that start before it are dropped whole and not
   counted, and so is every packet that starts within 4 ``clk`` cycles of the
   release of ``rst_n``.
#. Start traffic once core ready reads 1. Policy may be written over the ring
   at any time after the ring reset, and a write applies to packets that start
   after its response.

Either reset may also be used alone at any time. Its effect on traffic, the
ring and the counters is given in the Vireo-EHN specification, sections 6.2
to 6.5, and at the ports in the Vireo-EHN interface, section 5.

5  Power grid and bumps
=======================

5.1  Bumps
----------

The block expects one bump array of 50 um pitch above it, with VDD and VSS
alternating along every row and every column (Vireo-EHN specification,
section 10.4). One column runs on the block's vertical centre line at
x = 102.6 um, and the rows lie 25 um south of its horizontal centre line, at
y = 107.84 um and every 50 um from there. On the fixed outline this gives five
columns and six rows, 15 bumps for each rail, as listed below. Positions are
in um from the south-west corner of the block and follow from
``flow/ir.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Row y
     - x = 2.6
     - x = 52.6
     - x = 102.6
     - x = 152.6
     - x = 202.6
   * - 257.84
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 207.84
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 157.84
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 107.84
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 57.84
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 7.84
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The bumps reach the block through its M9 straps, which are its supply pins in
the abstract. VDD straps lie at x = 7.1 um and every 6 um up to 199.1 um (33
straps), and VSS straps at x = 4.1 um and every 6 um up to 202.1 um (34
straps). Each is 2 um wide and runs from y = 2.151 um to 263.529 um. A bump
feeds every crossing of its rail's M8 and M9 straps under its 16 um pad,
which gives 70 feed points for VDD and 96 for VSS
(``signoff/vireo_ehn.power.toml``).

The outer columns lie 2.6 um inside the west and east edges and the outer rows
7.84 um inside the south and north edges, so the pads of the outer bumps reach
past the outline and may be shared with a neighbour. The drop of section 5.2
counts all 30 bumps. Where the chip's bump map places the block otherwise, or
leaves out any of these bumps, ``flow/ir.tcl`` must write the feed points
again from the real positions and the drop must be checked again. In one
chip-wide array every instance sees this pattern only if the instance origins
differ by m times 50 um in x and n times 50 um in y, with m + n even.

5.2  Share of the IR-drop budget
--------------------------------

The static drop must stay within 3 percent per rail at 1.25 times the workload
power, which is 2.4 percent at the workload power (sign-off limit
``ir_drop_pct``). Sign-off measures the drop inside the block with ideal
supplies at the feed points of section 5.1. The drops of the package, the
bumps and any chip wiring above M9 are in series with it, so they add to the
block's drop and must come out of the same budget. The block's share,
measured in run signoff_w at 168.4 mW, is listed below. The column at 1.25
times the power scales the drop with current.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 18 30

   * - Rail
     - Drop at 168.4 mW
     - At 1.25 times
     - Share of 3 percent
     - Left for the levels above
   * - VDD
     - 10.8 mV, 1.54 percent
     - 1.92 percent
     - 64 percent
     - 1.08 percent
   * - VSS
     - 11.9 mV, 1.70 percent
     - 2.13 percent
     - 71 percent
     - 0.87 percent

The worst VDD drop is at the ``tkeep`` macro (macro 8) and the worst VSS drop
at macro 6. The percentages are those of the sign-off check, which gives
11.9 mV as 1.70 percent of a 0.70 V supply. The drop follows from the power of
section 6, whose macro part is an estimate, so the drop figures are estimates
too. How the chip shares its own budget between its levels is not stated in
this repository. If the 3 percent is the whole budget per rail, the levels
above the block have 0.87 percent on VSS and 1.08 percent on VDD at 1.25 times
the workload power.

6  Power
========

Run signoff_w, the sign-off of the present layout (eco_192w), computed
168.4 mW at the TT corner in mode func, with the
activity of the testbench workload run (back-to-back packets, each with
eight extension headers that need reordering). Its parts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power
   * - Clock network
     - 23.6 mW
   * - Registers
     - 24.5 mW
   * - Combinational logic
     - 23.8 mW
   * - Delay-line macros (estimate)
     - 96.5 mW
   * - Total (estimate)
     - 168.4 mW

Leakage, 1.9 mW in all, is contained in the parts. The macro part is 66.5 mW
from the macro's own model, which is typical-only, at the workload activity,
plus 3 mW for each of the ten macros from the sign-off power setting, which
the run adds to the model's figure. Both rest on estimates, so the total is
an estimate. The activity comes from a simulation without cell delays, so
glitch power is left out. The parts are the run's figures by group.

7  Test access
==============

7.1  TAP and identification code
--------------------------------

The block contains a TAP on its own pins (Vireo-EHN interface, section 4).
Its state machine, instruction register, BYPASS and IDCODE follow IEEE
1149.1. It has no boundary-scan register and no EXTEST, SAMPLE or PRELOAD
instruction. ``tdo`` changes on the falling edge of ``tck`` and is
driven to 0 outside Shift-IR and Shift-DR. It has no output enable, so the
``tdo`` pins of several instances cannot share one wire. The chip either
connects the instances in series, with ``tdo`` of one instance to ``tdi`` of
the next and ``tck``, ``tms`` and ``trst_n`` shared, or selects one
instance's ``tdo`` in its own logic. In a series connection each instance
adds a 4-bit instruction register, which captures 0001, and one bit in
BYPASS.

The identification code is 0x14E48001, with version 1, part number 0x4E48,
manufacturer field 0x000 and bit 0 set. The manufacturer field, bits [11:1],
is the parameter ``MANUFACTURER`` of ``ehn_tap`` (instance ``u_tap``), which
the top module ``vireo_ehn`` does not pass on. The netlist and layout of this
hand-off therefore carry 0x000. A chip that needs its own manufacturer code in
the field must have the block synthesized and laid out again with the
parameter set on ``u_tap``, and nothing in the repository does that.

7.2  Scan
---------

Twelve chains are stitched in placement order. Chain i starts at
``scan_in[i]`` and ends at ``scan_out[i]`` through an ``AND2x2_ASAP7_75t_R``
gated by ``test_mode``, so ``scan_out`` is 0 outside test mode. The TAP
flip-flops are not on the chains, so ``test_mode`` holds through shift and
capture. The chains of the final database are listed below, from
``flow/check_scan.tcl`` (``make check_scan`` in run signoff_w).

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 20 22

   * - Chains
     - Flops
     - Clock
     - Lockup latches
     - Polarity
   * - 0 to 2
     - 2,458
     - ``clk``
     - none
     - not inverting
   * - 3 to 10
     - 2,457
     - ``clk``
     - none
     - inverting
   * - 11
     - 2,457
     - ``clk``, with a ``ring_clk`` segment in the middle
     - two ``DLLx1_ASAP7_75t_R``
     - inverting

The flow writes the chain description once the chains have their final
order, with every chain's cells, length and polarity. The shift simulation
flushed every chain on the final netlist of run eco_192w, without delays
and with 100 ps on every register output (``make scan_shift`` and ``make
scan_shift_qdelay`` in run signoff_w). For shift and capture the chip and the
tester must do the following.

* Set ``test_mode`` to 1 through the TAP before the first shift (SCAN_CTRL,
  instruction 1010, data bit 1) and keep the TAP out of Test-Logic-Reset
  until the test ends, because a TAP reset clears ``test_mode``.
* Drive ``scan_en`` high for shift and low for capture. It is also the SE pin
  of every clock gate, so gated clocks run in shift. Its paths are timed only
  in shift, against the budget of section 2.2.
* Drive ``clk`` and ``ring_clk`` from one 100 MHz clock in shift.
* Hold ``rst_n`` and ``ring_rst_n`` high through the load and the capture
  pulses of every at-speed pattern. In test mode they reach every synchronous
  reset directly, and the capture constraints time the block with ``rst_n``
  at 1. A pattern that asserts a reset pin must run its capture pulses at the
  shift rate of 100 MHz, where the reset paths are timed against 10 ns.

A full load takes 2,458 shift cycles, 24.6 us at 100 MHz.

7.3  Memory BIST
----------------

The BIST tests the ten delay-line macros in parallel with March C- on a solid
and on a checkerboard background and a write-mask pass, 1,792 operations in
all (Vireo-EHN specification, section 8.2). It is started and read through
the TAP with ``test_mode`` at 0. Instruction and data bits shift least
significant bit first. The procedure is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - TAP action
     - Effect
   * - 1
     - Reset the TAP with ``trst_n``, or with ``tms`` high for five rising
       edges of ``tck`` and the falling edge that follows the fifth, then go
       to Run-Test/Idle.
     - IDCODE is selected, and the start level and ``test_mode`` are 0.
   * - 2
     - Shift 1000 (MBIST_CTRL) into the instruction register, then shift 1
       into the 1-bit data register and pass Update-DR.
     - The start level is 1. The core starts one run if it has seen the level
       at 0 since its last reset.
   * - 3
     - Wait.
     - The ingress closes at the next packet start, the pipeline empties and
       the run follows. Packets that start meanwhile are dropped whole.
   * - 4
     - Shift 1001 (MBIST_STATUS) into the instruction register, then capture
       and shift the 13-bit data register. Repeat until done reads 1.
     - Pass is done 1, fail 0, running 0 and bits [12:3] all 0, which reads
       0x0001. A 1 in bit 3 + i marks macro i as failed (0 to 7 the
       ``tdata`` words, 8 ``tkeep``, 9 ``tuser``).
   * - 5
     - Shift 1000 into the instruction register and 0 into the data register.
     - The start level is 0, which arms the core for the next run.

The first bit out of ``tdo`` in step 4 is done. Poll done rather than running,
because running reaches the TAP before done, so one capture at the end of a
run can read both as 0. A capture that reads done 1 reads the fail bits of
that run, and the fail bits read 0 until then (Vireo-EHN interface, section
4.2). Bit 1 of the ring register ``status`` shows the same running state to
software. A core reset during a run stops it and clears its status.

The limit of 4,000 ``clk`` cycles counts from the end of the wait for an empty
pipeline, when the controller takes the macros, to done, and a run takes 1,796
of them (Vireo-EHN specification, section 8.2). The wait lasts until the
packet in progress has left the block, plus eight cycles. The benches measure
the spans below, which include more than the limit counts. The bench run mbist
and the TAP and MBIST runs each fail if their span exceeds 4,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - ``clk`` cycles
     - From
     - To
     - Run
   * - 1,792
     - first operation at macro 0
     - last operation at macro 0, inclusive
     - TAP and MBIST runs (``sim/tap_mbist.py``) on the final netlist of
       eco_192w, signoff_w
   * - 1,830
     - first ring read of ``status`` with BIST running 1, started with
       traffic running
     - first ring read with BIST running 0
     - bench run mbist on the RTL and on the final netlist of eco_192w,
       signoff_w
   * - 1,801
     - the falling edge of ``tck`` in Update-DR that loads the start level 1
     - the last MBIST_STATUS capture that reads done 0, at the rising edge
       of ``tck`` that leaves Capture-DR
     - TAP and MBIST runs (``sim/tap_mbist.py``) on the final netlist of
       eco_192w, signoff_w
   * - 2,185
     - the same edge
     - the first MBIST_STATUS capture that reads done 1, at the rising edge
       of ``tck`` that leaves Capture-DR
     - TAP and MBIST runs (``sim/tap_mbist.py``) on the final netlist of
       eco_192w, signoff_w

8  Known limits
===============

8.1  Idle cycles in the stream
------------------------------

At most one idle cycle may separate two beats of a packet. Two or more idle
cycles in a row inside a packet end it as a protocol error. The block then
takes the last received beat as the packet's last, sets ``m_axis_tlast`` on
it with the protocol-error bit, counts the error in ``protocol_errors`` and
starts a new packet at the next valid beat (Vireo-EHN specification, sections
2.2 and 4). A source that bunches its idle cycles is therefore not served, and
the parser ahead of the block must send each beat as soon as it holds one. A
new packet must also start at least two cycles after the previous start.

8.2  Known limits
-----------------

The present layout is the RTL of commit 35cc3ed with the flow and
constraints of commit 53055c8, which equal this commit's (runs back_192v,
groute_192w, route_192w and eco_192w, built from an empty build folder).
The block is not signed off. ``make signoff`` on this layout (run
signoff_w) ran to its end with SIGNOFF FAIL: every check of sign-off passed
but the record check, whose figures in ``runs/signoff.csv`` are those of the
layout before the repairs (timed endpoints 274,966 against 244,950,
exceptions 15 against 17, excepted endpoints 5,350 against 5,358, moved by
the repaired constraints, which time ``scan_en`` in shift mode and no longer
carry the two exceptions of the BIST status crossing). Every project check
of ``make signoff`` passed. The layout built again from an empty folder
has the same final netlist byte for byte; ``make signoff
SIGNOFF_FLAGS=--record`` on it (run signoff_y), which would write the
record, was stopped before its end. ``signoff/pending`` lists three targets
of the ``clk`` budget that the layout misses, given in the first row below. The known limits of the block and of its flow are listed with the
figure and the run that measured each. The runs are in the run table of the
repository, and each run's record in its ``runs/`` folder.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Item
     - Figure
     - Run
   * - Clock budget
     - ``clk`` registers, routed: insertion delay up to 507.0 ps at SS and
       305.2 ps at FF against 450 / 280 ps (specification section 11.2.1),
       skew 69.2 / 35.8 ps against 83 / 50 ps, macros 54.5 to 81.3 ps early
       at SS and 27.3 to 49.8 ps at FF against 50 to 100 and 30 to 50 ps.
       After the tree: insertion 525.1 / 325.7 ps, skew 59.3 / 36.8 ps,
       macros 57.5 to 78.9 / 29.0 to 46.5 ps. The insertion at both corners
       and the earliest macro at FF miss, and are listed in
       ``signoff/pending``. The insertion is the path from the ``clk`` pin
       on the south edge to the centre (about 150 ps at SS) and six levels
       of the register tree; a root trunk did not shorten it. The latest
       registers after the tree, those of the egress queue 4 header gate,
       hang below the tree net of two macro taps, which the taps load after
       the balance; this is not mended. The tree stage hangs each macro on
       the tree net nearest to an arrival 40 ps early at FF and 72 ps at SS,
       and the routed arrivals move the taps; the ECO moves no macro
       earlier. Design review finding K1 stays open
     - signoff_w (``make clock_report_tree`` on back_192v, ``make
       clock_report_route`` on eco_192w); runs/tree_repair.rst,
       runs/clock_budget.rst
   * - Port-register offset
     - ``clk`` port registers lie within 26.8 ps of the mean arrival at SS
       and 13.3 ps at FF in modes func, capture and bist, against the
       30 ps of specification section 9.4. Sign-off's clocks check holds
       them to 41.65 ps; no check of the project holds the 30 ps. The ECO
       stage moves port-register clock branches by flavor swaps only
     - signoff_w
   * - Hold margin
     - met in every mode and corner, by 5.00 ps at FF, from
       ``g_lane[1].u_parse_lane.u_scanner.last_start[17]`` to the scan
       input of ``jump_exit[117]``, with the macro's hold check derated to
       55 ps; the macro pins' own margin was not read in this run. A chip's
       flat timing usually reads hold inside a block 4 to 6 ps worse than
       the block's own sign-off, so the chip may see hold misses inside the
       block that the block's views do not show. No flat timing with a top
       was run
     - signoff_w
   * - Clock-pin slew
     - 45.7 ps at TT at ``u_egress_window.active_plen[6]``, within
       sign-off's 60 ps. The flow holds clock nets to 65 ps at SS at the
       tree stage only, on estimated wires, and does not check clock slew
       after routing
     - signoff_w
   * - Data-pin slew
     - 305.6 ps at SS at the worst pin, within the 320 ps limit by 14.4 ps.
       The flow repairs slew at global route twice, the second time after
       timing repair, and its ECO checks slew on its own timing; routed
       slews of long nets on M2 and M3 read up to 43 percent over the
       global-route estimate
     - signoff_w; tree_repair.rst
   * - Worst setup path
     - met by 7.27 ps at SS in modes func, capture and bist, from
       ``u_egress_window.bank_select[16]`` to ``u_gather.gather_data[61]``.
       The detailed route read -17.7 ps on this path before the ECO, whose
       flavor swaps mended it; the path was not read further
     - signoff_w; route_192w, eco_192w
   * - Scan shift simulation
     - every chain flushes on the final netlist in the zero-delay Icarus
       simulation and with 100 ps on every register output. The zero-delay
       run depends on races between clock tree branches in the simulator,
       so another layout can fail it while the chain check and sign-off's
       shift hold pass (four of 12 chains did on the layout of release 1.0)
     - signoff_w; signoff_p
   * - Scan-enable margin
     - the global-route repair splits scan-enable nets from a margin of
       130 ps measured on the extraction of route_192j, where the wire
       resistance of these nets, not their capacitance, exceeds the
       estimate. The cause is not traced
     - route_192j
   * - Capture mode
     - the capture SDC holds ``rst_n`` at 1, so the reset bypass is not
       timed at speed; patterns that assert a reset pin must capture at the
       shift rate (specification section 8.3)
     - signoff_n
   * - Utilization
     - the legal placement is 50.8 percent full, 0.2 points under the top
       of the floorplan check's window of 45 to 51 percent
     - signoff_w (``make check_floorplan``)
   * - Lane stripes
     - a lane padded for placement needs more than its stripe at the
       placement density, so lanes overlap their neighbours' stripes
       (design review F4), and the ring-domain reset synchronizer at the
       south edge lengthens the last chain (F6)
     - place_f (runs/lane_placement.rst); design review F4, F6
   * - Flow IR estimate
     - ``make ir`` reads the workload activity of every clock gate, macro
       pin and gate copy, but 16 of the 212 copies' outputs read a rate
       other than their gate's in the timer though their signals are
       equal; the cause is not traced. Sign-off's power and IR checks
       simulate the final netlist and do not depend on it
     - ir_t2
   * - ECO stage
     - swaps threshold-voltage flavors only, which changes no wire; a
       routed ECO that adds cells (``ECO_REPAIR=route``) has run only on
       the kit's example design and would cost this block about two hours
       at 12 threads
     - eco_192n, eco_192r
   * - Repeatability
     - the present flow was built twice from empty folders, at the pinned
       thread counts, on two machines. The second build gave the figures of
       the first at the tree, global-route repair, detailed route (the same
       violations in each of its ten passes) and ECO, and a final netlist
       byte for byte the same; the GDS and databases of the first build
       were not kept for comparison. Two builds of an earlier flow gave
       byte-identical databases from synthesis to the global-route repair
       (runs/empty_build.rst)
     - route_192w, eco_192w; signoff_y; empty_a, empty_b
   * - Global-route repair
     - its incremental routes see only the nets that it changed, so its
       overflow check counts those nets alone. No figure measured
     - none
   * - Size
     - 151,873 synthesized cells, 8 percent over the 140,000 that
       specification section 11.1 plans, and 140,215 without buffers and
       ties, within the size limit of 210,000
     - signoff_w
   * - Mutants
     - four survive the bench: ``look_position[4]`` stuck at 0 in the egress
       is proved equivalent; the ingress cut-path length compare and the
       walker's over-limit compare with no chunk decoded are settled by
       proofs under stated conditions (``make mutant_proofs``; the walker's
       on lane 0 alone, with the result table's queue taken as never
       overflowing, and the four rules chained by argument, not by one
       proof), as is the BIST read enable stuck at 1, which the TAP and
       MBIST bench also catches on the RTL (``make tap_mbist_read_held``).
       Sign-off's own bench does not see it and counts all four as
       survivors, within its limit (27 of 30 and 19 of 20 control caught)
     - signoff_w; function_h, signoff_k
   * - RTL comparison
     - passes, but only with ``scan_en`` at 0 and without the scan outputs,
       and 117 of 91,086 compare points rest on 20,000 random cycles
     - signoff_w
   * - Map queue
     - free of overflow for a burst of 300 early starts, not proved for every
       mix of traffic
     - bench run burst
   * - DRC coverage
     - 114 of the die's 567 windows, which sign-off draws at random, are
       checked, the others not
     - signoff_w
   * - Idle cycles
     - two idle cycles inside a packet end it (section 8.1)
     - design rule
