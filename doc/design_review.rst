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
the plan, and the plan was fixed. Findings R1 to R17 come from that review.
The revised design was reviewed in the same way, and its findings are C1 to
C4. The changed floorplan, scan and clock structure (seeded parse-lane
stripes, scan columns with paired pins on the south edge, the late-branch
move, the measured wire RC with its repair margins, and the clock budget of
section 11.2.1 of the specification) was then worked through in the same way,
and its findings F1 to F9 are still open. Chain lengths and ends, the scan
port budgets in shift and capture, the ingress-to-lane wire (at most about 290
um, about 175 to 290 ps buffered at SS, estimate) and the effect of the
late-branch move on hold and slew were also worked through, without a fault
that could be shown. A split of the egress window's clock gates by word,
proposed after RTL freeze, was reviewed in the same way (G1 and G2) and
withdrawn, and the flow's cloning of clock gates by placed region that
replaced it was then reviewed (section 6). Faults found after layout are
listed in section 7. A serious finding breaks the function or a target in
ordinary use, and a minor one breaks a narrower case.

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

4  Findings of the floorplan and clock review
=============================================

The findings of the review of the changed floorplan, scan and clock structure
are listed below. Positions are in um from the south-west corner of the die,
and figures marked as estimates are calculations of this review, not runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock-tree stage takes the last flip-flop of each chain from the
       fanin of ``scan_out*``, in a session that has read the func SDC, where
       ``test_mode`` is held at 0 by case analysis until after this step. By
       default the timer traces through no constant pin and no arc without
       a timing sense, so every fanin stops at ``u_scan_out_i`` and none of
       the twelve last flip-flops joins the 30 ps balance. Only the first
       flip-flops do. In capture ``test_mode`` is 1, and sign-off checks each
       last flip-flop as a port register against 41.65 ps. The ``scan_in``
       port registers of run back_192h lay up to 61.9 ps after the mean.
     - Serious
     - Fixed in commit d52cfdb: the fanin and fanout are traced through all
       arcs. The stage then balanced 1,337 registers against 1,324 before
       (runs back_192i and back_192j).
     - sign-off timing (port-register skew in capture) sees the result. The
       selection itself is not covered.
   * - F2
     - The budget of section 11.2.1 is missed by the tree it was derived
       from. ``make clock_report_tree`` on run back_192h reads a ``clk``
       register insertion delay of 480.8 to 580.3 ps and a skew of 99.5 ps
       at SS, and 350.1 ps and 51.9 ps at FF, against 450, 83, 280 and
       50 ps. ``make clock_report_route`` on run eco_192h reads 610.0 and
       110.7 ps at SS, 394.8 and 82.1 ps at FF, a ``ring_clk`` skew of
       93.5 ps at SS and a macro 59.4 ps early at FF. The earliest register
       is already later than the cap, and every branch is then delayed to
       the upper quartile, so moving late branches up cannot meet it. With
       ``clk`` moved from x = 181.74 to 105.52, the farthest register comes
       about 76 um nearer (443 to 367 um), about 1.3 buffer spacings of
       60 um (estimate).
     - Serious
     - Open. Either the tree is made shallower by a measured amount, or the
       insertion cap, the skew and the logic share of section 11.2.1 are
       derived again from a measured tree.
     - ``make clock_report_tree``, ``make clock_report_route`` (both fail
       on these databases), run by ``make signoff``
   * - F3
     - The hold figures of section 11.2.1 leave out the 5 percent derates of
       the SDC, which apply at FF too. A shift path from a register under a
       clock gate to an ungated neighbour in the same scan column has clock
       paths that part near the root, because the clock gates have a tree of
       their own. Early launch and late capture then take 2 x 5 percent of
       280 ps, 28 ps, so the allowance of 10 to 23 ps without a buffer
       becomes -18 to -5 ps. A skew of 50 ps needs 55 to 68 ps of hold
       delay, about four or five 14 ps delay buffers rather than one or
       two. Run signoff_h missed hold by 10.0 ps at FF on 91 endpoints, on
       scan shift paths.
     - Minor
     - Open. The derate on the part of the clock path that two registers do
       not share is added to the hold figures.
     - sign-off timing (hold at FF in every mode)
   * - F4
     - Each lane stripe is 78.81 um by 45.87 um (3,615 um2). A lane has
       16,314 to 16,505 cells of 2,152 to 2,175 um2 (cells by unit of run
       synth_192h), 60 percent of its stripe, and about 2,630 um2 with the
       placer's padding of one site on each side, 73 percent against the
       placement density of 0.64. At that density the five lanes need about
       20,600 um2 against 18,075 um2 for all stripes, and with padding the
       lanes, the ingress, the result table, the order checker, the core
       registers and the ring node fill 69 percent of the whole region west
       of the macro halo. The lanes therefore leave their stripes. In run
       place_i the option scanner of lane 1 lies at y = 4.8 to 48.3, in the
       stripe of lane 0, and that of lane 4 reaches y = 257.8, in the north
       band. No area is kept for repair and hold buffers (5,989 hold buffers
       after the tree in run back_192h).
     - Minor
     - Open. The lane region must be sized from the padded lane area at the
       placement density, or the padding reduced inside it.
     - not covered (run place_i records the lane spread)
   * - F5
     - The placement seeds five lanes, a count written in the script.
       Section 5.6 gives ``LANES`` = 6 at 216, 248 and 256 bytes, all inside
       the accepted window. The cells of ``g_lane[5]`` are then left where
       the first placement put them, over the five stripes, and nothing
       reports it. Six stripes of 38.23 um would give 3,013 um2 for a lane
       of at least 2,152 um2.
     - Minor
     - Fixed in commit d52cfdb: the lane count comes from the ``g_lane``
       instances of the netlist, and the stripe pitch from the count.
     - not covered (``WINDOW_BYTES`` is 192 since RTL freeze)
   * - F6
     - The ``ring_clk`` flip-flops include the synchronizer of ``rst_n``
       into the ring domain (``u_core_reset_ring``), which stands by the
       ``rst_n`` pin at the south edge (y = 2.2 to 2.7 in run eco_192h, and
       the pin is now at x = 123.13). The ring segment of the last chain is
       ordered from the south, so the lockup latch at the north end of the
       easternmost column (x = 192.0 to 201.6 in run eco_192h) drives a scan
       input about 330 um away, and the segment then climbs about 240 um to
       the ring node in the north band. Not every ``ring_clk`` flip-flop is
       at the north end, and the last chain carries about 570 um more scan
       wire than the plan (estimate).
     - Minor
     - Open.
     - not covered (``make check_scan`` checks lengths, lockup latches and
       chain ends, not wire)
   * - F7
     - The repair margins are not those of the run that is given as their
       reason. Run rc_192h found that hold repair on global-route parasitics
       needs about 25 ps more than its 15 ps margin, 40 ps, and the flow sets
       35 ps. The slew margin of 20 ps was not measured in that run. Its
       sessions kept ``set_wire_rc -clock -layer M5`` ahead of the measured
       values, which the flow now leaves out (about 7 ps of clock latency at
       SS), and it measured the placement of run route_192h, which the lane
       seeds and the new pin order replace.
     - Minor
     - Open. The hold margin at global route went back to 15 ps (commit
       0d2c1b5), because 35 ps left 31,511 endpoints to repair (run
       groute_192j). The margins are to be measured again on the route of
       run back_192j, with the stages' own settings.
     - not covered until estimate and extraction are compared again on a new
       route, as in run rc_192h
   * - F8
     - Section 9.4 lists a hold margin of 10 ps at FF and SS, and section
       11.2.1 counts the flow's 10 ps margin, while the repair after the tree
       now uses 15 ps and the repair on global-route parasitics 35 ps.
     - Minor
     - Fixed in commit 1e02981 (section 9.4 and 11.2.1 give the flow's
       margins and the derates).
     - not covered
   * - F9
     - The integration notes (section 2.1) give the south pins as ``tck`` to
       ``scan_en``, ``scan_in[11]`` to ``[0]``, ``scan_out[11]`` to ``[0]``,
       ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, with ``clk`` at
       x = 181.74 and ``ring_clk`` at x = 193.45. The floorplan now places
       ``scan_in[0]`` at x = 5.87, ``clk`` at 105.52, ``rst_n`` at 123.13,
       ``ring_clk`` at 158.32 and ``scan_out[11]`` at 199.36, so the next
       abstract differs from the notes. Their open items still list the
       fixed coordinates of the gather-band blockage. The interface document
       gives no positions and is not affected.
     - Minor
     - Fixed in commit 1e02981 from the floorplan of run place_i, with the
       gather-band entry.
     - not covered

5  Findings of the egress clock gate review
===========================================

After RTL freeze the clock gates of the egress window's beat registers were
split by 64-bit word (section 5.3 of the specification). The rotation
register, each of the eight history entries and the four-beat head-window
bank had one ``ICGx1_ASAP7_75t_R`` each, clocking 523 to 2,048 flip-flops.
Word i of each register now has a gate of its own on the register's enable,
and the control bits of the rotation register and of each history entry keep
one more, 89 gates in place of 10 at 192 bytes. The change was reviewed
against the specification, the RTL, the flow scripts and the placed
registers of run eco_192n, whose placement run release_a repeats. Positions
are in um from the south-west corner of the die, and figures marked as
estimates are calculations of this review, not runs.

After finding G1 the split by word was not taken, and the RTL keeps one
gate for each register. The flow clones each clock gate by placed region
instead (section 9.4 of the specification), which the review of section 6
covers.

The cases below were worked through without a fault that could be shown.
The bench runs were built with Verilator from the changed RTL for this
review. Synthesis, the tree and sign-off were not run on the split netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Case
     - Result
     - Covered by
   * - Beat through rotation, history and bank
     - Every word gate of a register takes the register's enable net,
       ``scan_en`` and ``clk``, so all words load in the same cycle as
       before. All eleven runs and the burst run pass on the changed RTL. A
       copy in which bank word 5 is gated by ``build_valid`` alone fails
       workload, directed and random (28, 40 and 35 word errors).
     - workload, random, directed; sign-off timing in every mode for the
       gating check of each gate
   * - Scan shift and capture
     - Every new gate has its SE pin on ``scan_en``, which the tester
       holds at 1 in shift, so every gated clock runs in shift. In capture
       ``scan_en`` is 0 and the functional enables apply. All word gates
       are on ``clk``, so no lockup latch is needed between them, and a
       shift path between two word trees is a hold path of one clock, as
       between any two gated trees (F3). Stitching, the chain description
       and the chain check trace clocks through any ICG cell by type, and
       the chain lengths do not change.
     - ``make check_scan``, ``make scan_shift``; sign-off timing in every
       mode (hold at FF in shift)
   * - Enable setup at the farthest word gate (estimate)
     - In the tree of run back_192j the bank gate's clock pin is at
       278.0 ps and the enable's launch register (``build_valid``) at
       640.3 ps at SS, with 66.2 ps of gate setup, and the path missed by
       262.2 ps before repair. The enable sources lie at y = 157
       (``read_valid``) and y = 214 to 254 (``history_valid``,
       ``build_valid``, ``build_first``, ``build_pass``), so a gate at the
       height of word 0 is up to about 258 um away. Clock to QN (115 ps),
       the AND (60 ps) and 258 um of buffered wire at 1.0 to 1.4 ps per um
       (four ``BUFx3`` stages took 43 to 53 ps each over 136 um in that
       path) give 435 to 535 ps against 833 ps less 25 ps of uncertainty,
       66 ps of setup and about 40 ps of derates. The path meets if the gate
       is clocked at most 170 to 270 ps ahead of the launch register. The
       present egress gates are about 360 ps ahead, so the margin rests on
       shallower word trees (G1).
     - sign-off timing in every mode (gating checks at SS)
   * - Hold into the gated registers
     - Every data path into a word register comes from the same word of
       another gated register (history shift, bank copy) or from the
       macros (rotation). Each of these paths already ran into a gated
       branch from another branch of the tree before the split, so no new
       kind of path appears.
     - sign-off timing in every mode (hold at FF)
   * - Power and area (estimate)
     - The 79 added ``ICGx1`` cells take 20.7 um2, 0.04 percent of the
       core. Each takes about 2.5 fJ a cycle at TT (internal energy from
       the kit's Liberty and 2.19 fF on CLK at 0.7 V), about 0.24 mW in all
       at 1.2 GHz, 0.14 percent of the 170.5 mW of run signoff_p. In the
       workload a beat moves in nearly every cycle, so the gates are open
       in most cycles and the split changes little of the gated share.
     - sign-off power and IR checks on the rebuilt layout
   * - Names in the flow, constraints and proofs
     - No SDC, flow script or sign-off setting names the old gates or their
       clock nets. The tree, scan and report scripts find gates by cell
       type, and the activity dump maps each gate by its instance path. The
       scope ``proof_bist_rule`` reads
       ``u_egress_window.u_rotate_gate.enable``, which still exists and is
       ``read_valid``, the enable of the eight word gates as well, so it
       still marks the cycles in which the rotation register samples the
       read data.
     - ``make mutant_proofs`` (not run again); the activity dump in
       ``make signoff``
   * - Lint and elaboration
     - ``read_slang`` elaborates the module without a warning, with 122
       clock gates at 192 bytes (33 outside the three registers).
       Verilator with all warnings on reports 10 MULTIDRIVEN warnings
       (``rotate_data``, each ``slot_data`` and ``bank_data``, driven by one
       block per word) where the unchanged module gives none.
     - sign-off design and bench checks

The findings of the review of the split are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Section 5.3 places word i of a beat register at the height of input
       and output word i, so that each word's gated clock spans one eighth
       of the die height. Section 10.3 arranges the egress window by bit
       slice, which is the fix of R8, and no step of the flow places its
       registers by word. In run eco_192n the 64 registers of one word of a
       history entry span 118 to 185 um of height for words 0 to 3. In
       entries 0 to 6 words 4 to 7 span 22 to 76 um but lie at y = 162 to
       263, above their pins (word 4 has its pins at y = 106.6 to 132.3),
       and in entry 7 they span 78 to 105 um. Bank word 0 spans 202.5 um
       (y = 2.4 to 204.9) and rotation words 0 to 2 span 161 to 167 um,
       while the pins of one word take 25.6 um. Trials cts_b0 to cts_b4
       found the floor of 448.5 ps in trees of 89 to 99 um by 258 um, and
       most word trees
       keep most of that height, so the split takes sinks from the trees
       but little of their span. A word tree over 200 um still needs about
       two buffers in series each way from a centred gate at the 60 um
       buffer spacing of section 9.4 (estimate). No tree has been built on
       the split netlist.
     - Serious
     - Fixed by splitting the gates by placed region rather than by word.
       The split by word was withdrawn, section 5.3 keeps its earlier text,
       and ``flow/clone_gates.tcl`` clones each gate whose registers spread
       over more than 80 um of width plus height before the electrical
       repair at legal placement.
     - ``make clock_report_tree`` on the cloned gates
   * - G2
     - Section 5.3 gives 89 gates in place of 10, and 512 or 2,048
       registers on one old gate, without a window size, while sections 5.1
       and 5.2 describe the history at 256 bytes (ten entries). At 256 bytes
       the RTL builds 107 gates in place of 12 (elaborated with
       ``read_slang``), and the old bank gate clocked 2,560 registers. An
       old rotation or history gate clocked 523 registers, with the 11
       control bits. For the bank the text reads as one gate for each word
       of each beat register, while the RTL has one gate for word q of all
       four head beats (256 registers). One eighth of the die height is
       33 um, against 25.6 um for the pins of one word.
     - Minor
     - Withdrawn with the split by word, whose text was taken out of
       section 5.3.
     - not covered

6  Findings of the clock gate cloning review
============================================

Before the electrical repair at legal placement the flow clones every clock
gate whose registers spread over more than 80 um of width plus height
(section 9.4 of the specification). The registers are halved at the median
of the longer side until a box is within 80 um or a half would hold fewer
than 32 registers, and each region gets a copy of the gate with the gate's
clock, enable and scan enable. The RTL is unchanged. The change was reviewed
against the specification, the flow scripts, the SDC and the sign-off
settings, and worked through on copies of the databases of the rebuild of
``build/flow`` with this change: its placement, which is that of run
back_192j, its legal placement and its tree after ``flow/cts.tcl``, before
the repair, and the log of the repair that followed. The tree of the
previous build (the figures of back_192j, up to 614.4 ps at SS) was read in
the same way for comparison. These reads ran at 2 threads in
``build/review_k``. Positions are in um from the south-west corner of the
die, and figures marked as estimates are calculations of this review, not
runs.

The cases below were worked through without a fault that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Case
     - Result
     - Covered by
   * - Split rule and counts
     - On the placement the script splits 57 of the 86 gates into 269 (212
       copies), as section 9.4 states: each history entry into 14 to 16
       regions of 32 to 65 registers, the bank into 23 of 64 to 128, the
       rotation register into 8 and the ingress gate into 9. All 24,475
       loads of the gates are ``SDFHx1`` clock pins. The largest box left is
       154.0 um (33 registers of history entry 7), and the 37 regions over
       80 um all hold fewer than 64 registers, as the rule allows, against
       258 um of height for one gate before.
     - the ``clone_gates:`` lines of the legalize log
   * - Register moved to a copy
     - Every copy has the gate's ``CLK``, ``ENA`` and ``SE`` nets (read on
       all 298 gates after cloning), so each register keeps its clock
       source, edge and enable. Sign-off's equiv and rtl prove clock gates
       as enables and hold ``scan_en`` at 0 for the inserted scan, and no
       sign-off setting names a gate.
     - sign-off equiv and rtl (not yet run on the cloned netlist)
   * - Order and repeatability
     - Gates are taken by name and sinks are sorted by name before the
       stable sort on the coordinate, so no database handle sets the order.
       Two review runs on a copy of the placement and the flow's own
       legalize run at 8 threads printed identical ``clone_gates:`` lines,
       and the two databases written by the review runs are byte for byte
       equal.
     - not covered by a flow run (a clean-checkout rebuild compares it)
   * - Gate without output net or loads
     - A gate with no ``GCLK`` net or no load stops the stage with an
       error, so it is not skipped silently. A load that is not a register
       clock pin (a nested gate, a data pin) would move with its region,
       which keeps its function. The lockup latches are added later by
       stitching, on the net of their flop, which may be a copy's.
     - legalize log check
   * - Scan shift and capture
     - Every copy has ``SE`` on ``scan_en``, so gated clocks run in shift
       and the functional enables apply in capture. Stitching, the chain
       check and the chain description trace clocks through any ``ICG``
       cell by type. After the tree of the rebuild the chain check passes
       (12 chains of 2,457 to 2,458 flops, 2 lockup latches, 29,487 of
       29,487 scan flops on chains), and 25,162 of 29,473 shift paths lie
       within one leaf net (25,334 before).
     - ``make check_scan`` (passed on the rebuild); ``make scan_shift``;
       sign-off timing in every mode (hold at FF in shift)
   * - Enable setup at a far copy
     - The bank's enable (``AND3x1`` at 115.1, 231.3) now reaches 23
       copies, the farthest 285.9 um away along the rows and columns. At
       legal placement with ideal clocks the copy at (143.8, 7.3) keeps
       +1.4 ps at SS, with the enable arriving at 739.6 ps through 12
       ``BUFx2`` and ``BUFx3`` stages. After the tree, before the repair,
       the worst bank copy misses by 159.4 ps and the worst gate of all
       (lane 0 store) by 179.7 ps, against 262.2 ps for the single bank
       gate and 214.7 ps for a lane 2 store gate in the previous tree,
       whose repair closed them. The bank copies are clocked at 370.9 to
       413.6 ps at SS against 296.8 ps for the single gate, which more
       than pays for the longer enable wire. The ingress copies take
       ``s_axis_tvalid`` from its port and keep +186.0 to +387.7 ps with
       ideal clocks. The repair after the tree of the rebuild started from
       the lane 0 store gate at -179.7 ps and ended at -28.8 ps at SS
       (back_192j: -36.3 ps), with a BIST register as its worst endpoint.
     - repair after the tree (run in the rebuild); sign-off timing in every
       mode (gating checks at SS)
   * - Hold between registers of different copies
     - A path between two registers of one gate now parts above the
       copies instead of inside the gate's tree. In trial cts_b3 the bank
       gate's own tree took 227 ps at SS below the gate, and the copies'
       trees are shallower, so the unshared part and its derates do not
       grow. Shift paths are kept on one leaf net by the reorder after the
       tree (see scan above). The hold repair of the rebuild ended at
       +19.1 ps at SS and +5.3 ps at FF with 18 hold buffers, short of its
       15 ps margin at FF as in back_192j (+15.1 and +9.1 ps with 9).
     - sign-off timing in every mode (hold at FF); hold repair after the
       tree (run in the rebuild)
   * - Tree builder and branch balance with 298 gates
     - The tool takes the 298 gate clock pins as a tree of their own
       (``CTS-0011``, 298 sinks), with 3,636 tree buffers (3,631 before)
       and 73 delay buffers (39). ``is_gate``, ``gate_of`` and the delay
       ahead of a gate find copies by cell type. The late-branch move took
       34 gate branches up (12), and the balance added 971 buffers (1,218).
     - ``make clock_report_tree`` (not yet run on the rebuild)
   * - Area and utilization
     - The copies add 55.6 um2. The legal placement of the rebuild holds
       26,682.8 um2 of cells and macros in a core of 52,502.0 um2, 50.8
       percent by the formula of the floorplan check (review read, against
       51.3 percent before the change), 0.18 percent of the core (about
       95 um2) under the top of the window.
     - floorplan check (not yet run on the rebuild)
   * - Power of the added gates (estimate)
     - At about 2.5 fJ a cycle at TT on the always running ``CLK`` pin
       (section 5), the 212 copies take about 0.64 mW at 1.2 GHz, 0.4
       percent of the 170.5 mW of run signoff_p. Every copy takes the
       gate's enable, so the gated share of the registers does not change.
     - sign-off power on the rebuilt layout
   * - Names in the flow and hand-off views
     - Copies are named ``<gate>_region_<k>`` and their nets
       ``<net>_region_<k>``, unique in the netlist. No SDC, integration
       note or sign-off setting names a gate instance, the hand-off SDC is
       written from the mode constraints, and the chain description lists
       flops, lockup latches and scan-out gates only, with the clock port
       of each.
     - ``make handoff`` (not yet run on the rebuild)
   * - Section 9.4 paragraph
     - The rule matches the script, which measures the instance centres of
       all loads of the gate's output net and keeps the gate itself for
       the first region, moved to its centre. The reason matches the
       trials, in which the branch target did not fall below 448.5 ps at
       SS, and the counts match the placement of back_192j.
     - not covered

The findings of the review of the cloning are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Cloning does not bring the ``clk`` tree within the budget of section
       11.2.1, whose miss section 9.4 and G1 give as its reason. In the
       stage log of the rebuild the branch target, the upper quartile of
       the register arrivals before the balance, is 489.8 ps at SS and
       297.4 ps at FF (570.6 and 349.1 ps before). The balance only adds
       delay, so the largest insertion delay stays above the 450 and
       280 ps caps. A review read of the tree gives register arrivals of
       368.0 to 525.2 ps at SS (468.2 to 614.4 ps before). The latest
       registers are still egress history registers, now behind copies
       whose clock pins are reached at about 421 ps at SS, so the floor
       lies in the tree from the ``clk`` pin to the gates. Fault 1 of the
       trial record remains: the first root buffer (99.7, 132.6) takes
       its input at 87.5 ps with 197.8 ps of slew over the bare wire from
       the pin and drives at 152.5 ps (158.6 ps before).
     - Serious
     - Open. The fix of G1 holds for the span of the gated trees only.
       The tree from the ``clk`` pin to the gate clock pins must become at
       least 40 ps shorter at SS and 17 ps at FF (the branch targets
       against the caps), about 75 ps at SS for the latest register
       (estimate), or the cap and the skew of section 11.2.1 are derived
       again from a measured tree (F2). ``make clock_report_tree`` must
       be run on the rebuild before a gain is stated.
     - ``make clock_report_tree``, ``make clock_report_route`` (not yet
       run on the rebuild); the branch target in the tree stage log
   * - K2
     - The copies get no workload activity in the flow's IR estimate.
       ``flow/activity.py`` maps the bench's signals to pins of the
       synthesized netlist, which has no copies, while ``flow/ir.tcl``
       reads the legal placement, which has them. Section 11.3 states that
       the workload gives the activity of every clock gate. 212 of the 298
       gates and 13,835 of the 24,475 gated registers then take activity
       propagated by the timer instead. In a review read with a short VCD
       that sets the clock of history entry 0's gate to 2.40e8 transitions
       a second,
       a register under that gate took 2.40e8 and a register under its
       copy 1.02e9, propagated through the copy from its enable pin.
     - Minor
     - Fixed. ``flow/ir.tcl`` adds each copy's pins to the workload as
       signals that repeat its gate's pins, and fails when a copy pin reads
       no workload activity. The fix found that no gate and no macro pin
       had a signal in the workload at all (``flow/activity.py`` skipped
       the ports of kept cells, which the installed Verilator gives no
       direction); that is fixed too. 34,233 pins are annotated against
       30,925, and 16 of the 212 copy outputs read a rate other than
       their gate's in the timer, cause not traced (runs/ir_activity.rst).
       Sign-off's power and IR checks simulate the final netlist, which
       holds the copies, and are not affected.
     - ``make ir`` (run ir_t2); runs ir_t0 and ir_t1 for the figures
       before
   * - K3
     - The records do not hold the runs that the change cites. The
       legalize script gives 312 um2 less from trial legal_w, which has no
       record and no row in runs/. Section 9.4 gives 57 of 86 gates into
       269 from the placement of back_192j, whose record predates the
       change. G1 was set to fixed with ``make clock_report_tree`` on the
       cloned gates as its cover, and no run of it is recorded.
     - Minor
     - Fixed in commit 00cabce: runs/gate_cloning.rst records trials
       legal_v, legal_w, legal_x and clone_y, and run back_192q with its
       clock report after the tree, each with a row in the table of runs.
     - not covered

Routing, ``make clock_report_tree``, the zero-delay and delayed scan shift
simulations and every sign-off check had not run on the cloned netlist when
this review was written. The tree figures above come from the stage logs
and from review reads on placement parasitics before the repair.

7  Faults found in the laid-out design
======================================

The faults below were found in the design of release 1.0 after layout, each
with a failing case, and were repaired in the RTL, the constraints or the
project's checks. The repaired design needs a new layout. Each fault has a
test that fails on the design before the repair and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A jumbogram (payload length 0) with a padding-only Destination
       Options header was normalized, and its Jumbo Payload option still
       counted the removed 32 bytes (RFC 2675 section 2).
     - Serious
     - Fixed. A packet with payload length 0 that gets no other pass
       reason passes unchanged with reason JUMBO (specification sections
       3.1 and 3.2).
     - directed (65,744-byte jumbogram), random, the model's self-check
   * - L2
     - The TAP loaded its instruction register, the BIST start level and
       ``test_mode`` on the rising edge of ``tck`` that leaves Update-IR,
       Update-DR or Test-Logic-Reset. With ``tck`` stopped low after five
       ``tms`` ones, ``test_mode`` stayed 1 and the reset synchronizers
       stayed bypassed in functional operation.
     - Serious
     - Fixed. They load on the falling edge of ``tck`` in those states
       (specification section 8.1).
     - mbist (start and Test-Logic-Reset with ``tck`` stopped)
   * - L3
     - MBIST_STATUS could read done 1 with the fail bits of another run: a
       done of one cycle before a waiting run, caught by the TAP's
       synchronizer, or the two ``tck`` edges after a core reset.
     - Serious
     - Fixed. Done and the fail bits cross together and are held only when
       two successive synchronized samples agree (interface section 4.2).
     - ``make tap_mbist_rtl`` and ``make tap_mbist`` runs mbist_restart and
       mbist_reset
   * - L4
     - The macro's setup and hold checks were timed at the library's 50 ps,
       because ``-cell_delay`` derates delay arcs only.
     - Serious
     - Fixed. ``-cell_check`` derates them to 55 ps in every mode.
     - sign-off timing in every mode on the new layout
   * - L5
     - ``scan_en`` was held by case analysis in every mode, so its paths to
       the SE pins were timed in none.
     - Minor
     - Fixed. The shift SDC leaves it free and times it against its 5.0 ns
       budget.
     - sign-off timing in shift on the new layout
   * - L6
     - A row of ``signoff/pending`` excused more than its item: any
       ``check_floorplan`` row passed every floorplan miss, and a clock
       budget row passed any figure.
     - Minor
     - Fixed. Each row is matched to its item, and a measured figure worse
       than the row's fails.
     - ``make floorplan_pending_case``, ``make clock_pending_case``
