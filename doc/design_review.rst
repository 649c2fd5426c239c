.. ---------------------------------------------------------------------------
.. design_review.rst    Findings of the design reviews and their fixes
.. ---------------------------------------------------------------------------

=========================
Vireo-EHN design review
=========================

1  Scope
========

The architecture plan was reviewed before design work by working concrete
cases through it and recomputing its budgets. Each finding was checked against
the plan, and the plan was fixed. Findings R1 to R17 come from that review. The
revised design was reviewed in the same way, and its findings are C1 to C4. A
serious finding breaks the function or a target in ordinary use, and a minor
one breaks a narrower case.

Each finding names the testbench run or the flow run that covers it. The
testbench runs are workload, random, directed, protocol, policy, reset_core,
reset_ring, reset_both, ring, tap and mbist. The flow runs are the first
synthesis cell count, the placement congestion map, the IR estimate at the
first placement, sign-off timing in every mode, and the floorplan check in CI,
and their results are recorded in runs/.

2  Findings of the plan review
==============================

The findings of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A first fragment (offset 0, M set) holds a Fragment header, an 8-byte
       padding-only Destination Options header and TCP. Removing the header
       shortens the fragmentable part by 8 bytes while the next fragment keeps
       its offset, so reassembly never completes. A Routing header behind the
       Fragment header, sorted ahead of it, fails the same way.
     - Serious
     - With M set, only the headers ahead of the first Fragment header are
       normalized. The Fragment header and every later header stay in place,
       and a later Hop-by-Hop or Routing header passes the packet with
       FRAG_ORDER. Atomic fragments are normalized whole.
     - directed (each of these packets), reference model
   * - R2
     - A 6-beat packet with 32 words removed has one idle cycle between beats
       3 and 4. Output beat 0 needs a word of beat 4, which is read a cycle
       after the gather, so stale data leaves. A one-beat packet followed at
       once by another start can also be given to a busy lane.
     - Serious
     - Framing follows ``tlast`` and is tracked at all times. Two idle cycles
       cut the packet, and an early start passes with PROTOCOL. A cut in the
       head window passes with PROTOCOL, and a later cut keeps the decision
       and sets the error bit. A packet that finds its lane busy passes with
       PROTOCOL. A counter counts each gap and early start. Single idle
       cycles are legal since C1.
     - protocol (gap in and after the head window, early start on a busy
       lane, missing ``tlast``), checking the status, the counter and every
       following packet
   * - R3
     - A history of WINDOW_BYTES / 64 + 1 beats is one beat short at 224 and
       288 bytes. At 320 bytes a lane is still walking 40 words at t0 + 13
       when its next packet arrives, and the order checker's fixed cycle is
       missed.
     - Serious
     - The history depth and the read age follow from the window, and the
       lane count from the lane-reuse rule. The fixed latency holds up to 256
       bytes, so the window is set within 192 to 256 bytes.
     - elaboration check of the rule, directed (window-filling packet, then
       two-beat packets at minimum spacing, lane-busy assertion on)
   * - R4
     - At three words a cycle a 32-word walk keeps its lane until t0 + 14,
       and with five lanes the next packet on that lane arrives at t0 + 13.
     - Serious
     - The fallback is six lanes at three words a cycle.
     - directed, the same sequence at the lane count built
   * - R5
     - ``rst_n`` is released while a 4-beat packet is arriving. The ingress
       opens two cycles later and takes beat 3 as a packet start, reading
       payload as a fixed header.
     - Serious
     - Framing is tracked during reset too, and the beats of a packet that
       started before the release are dropped. An idle cycle during the reset
       ends the framed packet, and its remaining beats then form a packet
       that starts before the reload completes, which is dropped whole. While ``rst_n`` is asserted no
       beat is accepted and ``m_axis_tvalid`` is low, so a leaving packet ends
       without ``tlast``.
     - reset_core (released in each beat of a packet, a packet in the first
       cycle after release)
   * - R6
     - A ring reset alone clears the ring's toggle. After an odd number of
       writes the core loads the reset value, after an even number it keeps
       the written policy. A write made during a core reset is acknowledged
       but lost.
     - Serious
     - Every handshake is cleared at both ends while either reset is
       asserted. The core reloads its policy after either reset through one
       transfer engine, and a ring access to core state during a core reset
       returns ERROR.
     - reset_ring, reset_both, ring (each reset during writes and counter
       reads, in each cycle of a handshake, from a random start state)
   * - R7
     - Without rotation each output word selects from 32 bank words and up to
       33 history words, about 15,900 cells against 8,000 planned. At 0.28
       hold buffers a flip-flop, 21,900 flip-flops need about 6,000 buffers
       against 5,000 for all repair.
     - Serious
     - Each read beat is rotated by its packet's removed words modulo 8, so
       the tail of an output word comes from one position of the history.
       The estimate is 66,100 cells at 256 bytes and 57,000 at 192. The first
       synthesis sets the window, and the planned size is corrected if the
       count is still off.
     - first synthesis cell count by unit
   * - R8
     - In word bands every source bit feeds all eight bands, about 136 um of
       vertical wire each, 0.56 m in all against 0.78 m of vertical track in
       the gather band before straps and selects.
     - Serious
     - The egress window and the gather are arranged by bit slice, and only
       the outputs return to their word bands at the east edge.
     - placement congestion map and global-route overflow
   * - R9
     - ``tdo`` launches on the falling edge at 20 ns and the next device
       samples at 40 ns. An output delay of 20 ns and 1.2 ns of uncertainty
       leave negative slack whatever the layout.
     - Serious
     - The output budget of ``tdo`` is counted from the falling edge of
       ``tck``, with a written reason in the SDC.
     - sign-off timing in every mode, tap on the final netlist
   * - R10
     - At 1.25 times 3 W/mm2 a uniform load gives about 3 percent of drop,
       and the macro columns at about 9 W/mm2 about 5 percent locally.
     - Serious
     - The macro columns stand under a bump column, the grid is dense over
       the macros' M4 stripes, the M8 and M9 straps are wide, and the large
       register banks are clock gated. The drop is estimated with the real
       bumps before the outline is frozen, and the macros are spread if it
       fails.
     - IR estimate at the first placement
   * - R11
     - A Destination Options header over words 5 to 35 and a Hop-by-Hop
       header at word 36, which sorts to output word 5, let the bank be
       copied before beat 4 was read.
     - Minor
     - The bank is copied when the history holds every head beat.
     - directed (that packet)
   * - R12
     - A 16-byte Destination Options header with Pad1 in bytes 2 to 6, a PadN
       type in byte 7, length 6 in byte 8 and Pad1 in byte 15 left the
       scanner's ninth state ambiguous.
     - Minor
     - The ninth state is a PadN type in the last byte of a word whose length
       byte opens the next word.
     - directed (that header)
   * - R13
     - A padding-only Hop-by-Hop header followed by a Hop-by-Hop header with
       Router Alert had both removed.
     - Minor
     - Padding-only headers are removed before slots are given out.
     - directed (that packet)
   * - R14
     - With ``tms`` low on the first edge after ``trst_n`` is released, a
       compliant TAP enters Run-Test/Idle, but a synchronized reset keeps it
       in reset and the next instruction scan is lost.
     - Minor
     - The TAP takes ``trst_n`` as an asynchronous reset, with recovery and
       removal timed.
     - tap (instruction scan right after release)
   * - R15
     - A one-beat 64-byte packet with payload length 8 holds two padding-only
       Destination Options headers inside its ``tkeep``. Removing 16 bytes
       makes the payload length underflow.
     - Minor
     - Header ends are checked against 40 plus the payload length as well as
       the packet end.
     - directed (that packet)
   * - R16
     - Two macros and a 12 um channel need 28.7 um, 19 percent of the width,
       against the 15 percent planned.
     - Minor
     - The macro band lies between 40 and 60 percent of the width, and the
       channel is narrowed if the outline is narrower.
     - floorplan check in CI
   * - R17
     - An early macro clock of 40 ps set at SS is about 20 ps at FF, which
       leaves 38 ps of the macros' 50 ps hold plus 8 ps of uncertainty to the
       data path.
     - Minor
     - The early clock is sized at FF, and one hold buffer is budgeted for
       each macro input.
     - sign-off timing in every mode (hold at FF on the macro pins)

3  Findings of the design review
================================

The findings of the review of the revised design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 400 Gb/s port on a 614 Gb/s bus leaves an idle cycle between many
       beats of a packet. With consecutive beats required, most packets of
       more than one beat would be cut as protocol errors.
     - Serious
     - At most one idle cycle between two beats of a packet is legal. The
       delay line is read at a fixed age and the history spans
       2 ``HEAD_BEATS`` cycles, so output beat k leaves 32 cycles after input
       beat k. Two idle cycles are a gap cut.
     - random and directed (single idle cycles in and after the head
       window, long removals with idle cycles), protocol (gap cuts)
   * - C2
     - The BIST start is a level in the ``tck`` domain. If it is still high
       after a core reset, the core sees a rising level and starts a run by
       itself, closing the ingress in traffic.
     - Serious
     - ``trst_n`` clears the level, and the core is armed only after it sees
       the level low after its reset. The ingress is closed while the BIST
       runs.
     - mbist (restart after a core reset), reset_core
   * - C3
     - After a core reset the ingress opens while the core still holds the
       policy reset values, so the first packets are normalized with a policy
       that the ring registers no longer hold.
     - Serious
     - The ingress stays closed until the policy reload completes and opens
       at the next packet start. The reload waits for the ring if it is in
       reset.
     - reset_core, reset_both, policy
   * - C4
     - Bumps of each rail on a 50 um pitch with the rails offset by 25 um
       double the bump count against one 50 um array, so the IR estimate
       would rest on bumps the chip does not have.
     - Serious
     - One 50 um array with VDD and VSS alternating, unless the chip's bump
       map says otherwise. The IR estimate uses those sources.
     - IR estimate at the first placement
