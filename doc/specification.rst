.. ---------------------------------------------------------------------------
.. specification.rst    Vireo-EHN block specification
.. ---------------------------------------------------------------------------

==========================
Vireo-EHN specification
==========================

1  Design
=========

Vireo-EHN normalizes the IPv6 extension-header chain of every packet on one
400GbE port. Packets arrive on a 512-bit AXI4-Stream at 1.2 GHz, at most one
beat a cycle and without backpressure. Output beat k of a packet leaves on a
second stream exactly 32 cycles after input beat k. The block follows each packet's
chain of Hop-by-Hop, Destination Options, Routing and Fragment headers within a
window of ``WINDOW_BYTES`` after the fixed header. It removes padding-only and
repeated headers, sorts the others into the order recommended by RFC 8200
section 4.1, and rewrites the next-header fields and the payload length. A
packet that cannot be normalized safely leaves unchanged, with a pass reason in
``m_axis_tuser``.

Every beat is written into a delay line of ten 64 x 64 register-file macros in
the cycle after it arrives. Meanwhile a parse lane walks the packet's head
window, and the order checker turns the header list into a word map. The egress
reads each beat back at a fixed age, rotates it by the number of words removed
from its packet, and builds each output beat from a bank holding the packet's
head and a short history of read beats. Every extension header and the 40-byte
fixed header are whole multiples of 8 bytes, so every move is made in 8-byte
words. Per-type policy and five counters are reached over a register ring on
its own clock, and a test access port (TAP, section 8.1) controls memory BIST
and scan.

The main figures of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Throughput
     - one 512-bit beat a cycle, 614 Gb/s at 1.2 GHz
   * - Latency
     - 32 ``clk`` cycles for every beat
   * - Window
     - ``WINDOW_BYTES`` = 256 planned, set at first synthesis (section 11.1)
   * - Headers walked
     - up to eight extension headers
   * - Memories
     - ten ``fakeregfile_64x64`` (1R1W, 64 x 64, bit write mask)
   * - Size
     - about 51,000 placed cells (target)
   * - Technology
     - ASAP7, signal routing on M1 to M7

2  Stream
=========

2.1  Beats
----------

Byte j of a beat is ``tdata[8j+7:8j]``, and word w of a beat is
``tdata[64w+63:64w]``. Packet byte n is byte n mod 64 of beat n/64 (integer
division), and packet word s is word s mod 8 of beat s/8. Packet byte 0 is the
first byte on the wire and holds the IPv6 version in its upper four bits.
``tkeep`` is contiguous from bit 0. It is all ones on every beat except a
packet's last, which keeps bytes 0 to m-1 with m at least 1. Bits [55:0] of
``s_axis_tuser`` carry port metadata and bits [63:56] are ignored.

2.2  Packets and idle cycles
----------------------------

A packet is the sequence of valid beats up to and including the beat with
``tlast``. A packet starts with the first valid beat after a ``tlast`` beat or
after a gap cut (section 4). Framing is tracked from the pins at all times,
including while the core is in reset and while the ingress is closed.

The port carries 400 Gb/s on a bus of 614 Gb/s (512 bits at 1.2 GHz), so its
beats are 1.54 cycles apart on average. A source that sends each beat as soon
as it holds one leaves either no idle cycle or one idle cycle between two beats
of a packet, never two. The interface therefore allows at most one idle cycle
between consecutive beats of a packet, and any number between packets.

A new packet starts at least two cycles after the start of the previous one. A
65-byte packet, the shortest that takes two beats, occupies a 1.7 ns slot at
400 Gb/s, which is just over two cycles.

2.3  Output timing
------------------

Input beat k of a packet is at the pins in cycle t_k. Output beat k is at the
pins in cycle t_k + 32 for every k below the output beat count n_out, and input
beats from n_out on produce idle output cycles. The output therefore keeps the
idle pattern of the input, and an output packet never has an idle cycle that
its input did not have. ``m_axis_tlast`` is set on output beat n_out - 1. While
``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tuser`` and ``m_axis_tlast`` are zero.

3  Normalization
================

3.1  Chain walk
---------------

The walk runs on the received bytes B[0] to B[L-1] of a packet. For a packet of
n beats whose last beat keeps m bytes, L = 64 (n - 1) + m. The
payload length is plen = 256 B[4] + B[5]. The checks below are made in order,
and the first that applies ends the walk and gives the pass reason.

#. If L is below 40 or B[0] >> 4 is not 6, the packet passes with NOT_IPV6.
#. The walk limit is the smallest of L, 40 + ``WINDOW_BYTES`` and, when plen
   is not zero, 40 + plen. The walk starts with nh = B[6] at pos = 40.
#. While nh is 0 (Hop-by-Hop), 60 (Destination Options), 43 (Routing) or 44
   (Fragment), one header is walked as follows.

   a. If eight headers have been walked, the packet passes with TOO_MANY.
   b. If pos + 8 exceeds the limit, the packet passes with TRUNCATED.
   c. The header length hlen is 8 for a Fragment header and 8 (B[pos+1] + 1)
      otherwise. If pos + hlen exceeds the limit, the packet passes with
      TRUNCATED.
   d. For a Fragment header the offset is (B[pos+2] << 5) | (B[pos+3] >> 3)
      and M is bit 0 of B[pos+3]. A nonzero offset passes the packet with
      FRAG_NONFIRST.
   e. The header is recorded with its type, start, length and M. Then
      nh = B[pos] and pos = pos + hlen.

#. The final nh is the upper-layer value. The packet passes with AH if it is
   51 and with ESP if it is 50.
#. If any walked header's type has its policy bit ``pass`` set, the packet
   passes with POLICY.
#. If a Fragment header with M = 1 was walked, let f be the index of the first
   Fragment header. If any header after index f is a Hop-by-Hop or Routing
   header, the packet passes with FRAG_ORDER, because it would have to sort
   ahead of the Fragment header (RFC 8200 section 4.5).
#. If plen is zero, the packet passes with JUMBO, because the Jumbo Payload
   option of a jumbogram counts every extension header (RFC 2675 section 2)
   and would be wrong after a removal.

A packet with a protocol error in its head window passes with PROTOCOL, which
takes precedence over every reason above (section 4). A passed packet leaves
with its bytes, beats and ``tkeep`` unchanged.

3.2  Pass reasons
-----------------

The pass reason is carried in ``m_axis_tuser[59:56]`` with the codes below.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Reason
     - Cause
   * - 0
     - NONE
     - not passed
   * - 1
     - AH
     - upper-layer value 51
   * - 2
     - ESP
     - upper-layer value 50
   * - 3
     - FRAG_NONFIRST
     - Fragment header with a nonzero offset
   * - 4
     - TOO_MANY
     - a ninth extension header
   * - 5
     - TRUNCATED
     - a header crosses the walk limit
   * - 6
     - NOT_IPV6
     - shorter than 40 bytes, or version not 6
   * - 7
     - FRAG_ORDER
     - Hop-by-Hop or Routing header after the Fragment header of a first
       fragment
   * - 8
     - POLICY
     - a header type with policy bit ``pass`` set
   * - 9
     - PROTOCOL
     - protocol error in the head window, or a busy parse lane, which no
       traffic can cause (section 4)
   * - 10
     - JUMBO
     - payload length 0 (a jumbogram, RFC 2675)

3.3  Policy
-----------

Each of the four header types has three policy bits, listed below with their
reset values.

.. list-table::
   :header-rows: 1
   :widths: 8 20 44 14 14

   * - Bit
     - Name
     - Meaning
     - Reset, HBH and DST
     - Reset, RT and FRAG
   * - 0
     - ``remove_padding``
     - remove padding-only headers of this type (reads 0 for RT and FRAG)
     - 1
     - 0
   * - 1
     - ``remove_repeat``
     - remove repeats of this type
     - 1
     - 1
   * - 2
     - ``pass``
     - a packet holding this type passes with POLICY
     - 0
     - 0

The core holds its own copy of the twelve bits. A packet uses the copy that
the core holds when the packet's first beat is accepted, for all of its
headers. The copy changes in one core cycle, so a packet never sees a mix of
old and new bits.

3.4  Normalized set
-------------------

Without a first fragment, every walked header is in the normalized set. A first
fragment (a Fragment header with offset 0 and M = 1) limits the set to the
headers ahead of index f. The Fragment header and every header after it stay
unchanged and in place after the normalized headers, because the fragment
offsets of later fragments count the bytes that follow the Fragment header. An
atomic fragment (offset 0 and M = 0) is normalized whole, and its Fragment
header takes slot 4 like any other.

3.5  Padding-only headers
-------------------------

A Hop-by-Hop or Destination Options header is padding-only when its option area
(bytes pos+2 to pos+hlen-1) parses as Pad1 options (type 0, one byte) and PadN
options (type 1, a length byte n, then n bytes of any value) that end exactly at
the end of the header. Any other option type, or an option that runs past the
end of the header, makes the header not padding-only. Padding-only headers of
the normalized set whose type has ``remove_padding`` set are removed first,
before slots are given out.

3.6  Slots, repeats and order
-----------------------------

Each remaining header of the normalized set gets one of the five slots below,
which follow RFC 8200 section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Slot
     - Header
   * - 1
     - Hop-by-Hop
   * - 2
     - Destination Options with a Routing header anywhere later in the walked
       chain
   * - 3
     - Routing
   * - 4
     - Fragment
   * - 5
     - Destination Options with no Routing header later in the walked chain

The headers are visited in input order. A header whose slot is already taken by
an earlier kept header is a repeat, and it is removed if its type has
``remove_repeat`` set and kept otherwise. The kept headers are then sorted by
slot, and headers of one slot keep their input order.

3.7  Rewrite
------------

The output packet is the fixed header, then the sorted kept headers of the
normalized set, then the headers from index f on (if any), then everything
after the walked chain, unchanged. The following fields are rewritten.

* B[6] becomes the type of the first header of the output chain, or the
  upper-layer value if no header is left.
* Byte 0 of every sorted header becomes the type of the header that follows it
  in the output chain. The last sorted header gets 44 when the headers from
  index f follow, and the upper-layer value otherwise.
* Bytes 4 and 5 become plen less the removed bytes.

Headers from index f on are never changed. A packet is modified when its output
bytes differ from its input bytes, which happens exactly when a header was
removed or moved. A chain that is already in order with nothing removed leaves
with reason NONE and modified 0.

3.8  Output length, tkeep and tlast
-----------------------------------

A normalized packet of L bytes with removed bytes D has L' = L - D bytes and
n_out = ceil(L' / 64) output beats. Every output beat has ``tkeep`` all ones
except the last, which keeps L' - 64 (n_out - 1) bytes from bit 0. A passed
packet has n_out equal to its input beat count and its input ``tkeep`` on every
beat. ``m_axis_tuser[55:0]`` of output beat k is ``s_axis_tuser[55:0]`` of
input beat k of the same packet. The bytes of ``m_axis_tdata`` outside
``tkeep`` on a last beat are not specified.

3.9  Status field
-----------------

The upper byte of ``m_axis_tuser`` carries the packet's status on every output
beat as listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [59:56]
     - pass reason (section 3.2), the same on every beat of the packet
   * - [60]
     - modified, the same on every beat of the packet
   * - [61]
     - protocol error, set only on the beat with ``tlast`` of a packet that
       had a gap cut or an early start
   * - [63:62]
     - zero

3.10  Counters
--------------

The core keeps the five 32-bit counters below. They wrap, and a core reset
clears them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Increment
   * - ``packets``
     - every packet accepted by the ingress
   * - ``modified``
     - every packet with modified set
   * - ``passed``
     - every packet with a reason other than NONE
   * - ``headers_removed``
     - the number of padding-only headers and repeats removed from a packet
   * - ``protocol_errors``
     - every gap cut and every early start of an accepted packet

All counts of a packet are made no later than 32 cycles after its last input
beat. ``packets`` wraps after 2^32 packets, which takes about 7 s at one packet
every two cycles, so the counters must be read more often than that.

4  Protocol errors
==================

Two protocol errors are seen on the input stream, and each increments
``protocol_errors`` once.

* A gap is two consecutive idle cycles after a beat without ``tlast``. The
  packet is cut there. Its last received beat is taken as its last beat, the
  block sets ``tlast`` on the output at that point, and the next valid beat
  starts a new packet. A missing ``tlast`` followed by an idle gap is handled in
  the same way. A missing ``tlast`` followed at once by the next packet cannot
  be seen, and the two are handled as one packet.
* An early start is a packet start less than two cycles after the previous
  start, which occurs when a one-beat packet is followed at once by another
  valid beat. The early packet passes with PROTOCOL.

A cut packet whose received length is below 40 + ``WINDOW_BYTES`` bytes ended
before its head window was complete, and it passes with PROTOCOL. A cut packet
of at least that length keeps the decision made on its head window, normalized
or passed, and is cut at the same beat. Its beat count, ``tkeep``, ``tlast``
and status field follow sections 3.8 and 3.9 with L as received, but its
``tdata`` is not specified. In both cases the protocol-error bit is set on its
last output beat.

Every packet other than an early start finds its parse lane free, whatever
traffic came before, because such packets start at least two cycles apart and
the lane timing of section 5.5 releases every lane before its next turn. A
packet that found its lane busy would take no lane and pass with PROTOCOL,
without a count as a protocol error on that account. No traffic, legal or
not, can cause this. The outcome is a safeguard, and the lane-busy assertion
treats it as a fault. After every protocol error the block resumes cleanly at
the next packet start.

The block does not check ``tkeep``. For a packet whose ``tkeep`` is not
contiguous, or is zero on a last beat, the output in the packet's own output
cycles (data, ``tkeep``, ``tlast`` and status) and its counts other than
``packets`` are not specified. Framing and every later packet are unaffected.
Packets that the ingress does not accept (sections 6 and 8.2) are not counted,
and neither are their errors.

5  Pipeline
===========

5.1  Units and cycle budget
---------------------------

The table lists the units in data-flow order with the cycle in which each
works, for beat b of a packet whose first beat is at the pins in cycle t0.
t_b is the arrival of beat b, t_w the arrival of the last beat that a parse
lane needs (the last window beat or the last beat of the packet), and t_l the
cycle at whose end the packet's lane result is complete.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Cycle
     - Unit
     - Work
   * - t_b + 1
     - ``ehn_ingress``
     - input register, framing, delay-line write data
   * - t0 + 1 to t_l
     - ``ehn_parse_lane`` with ``ehn_chain_walker`` and
       ``ehn_option_scanner``
     - captures the head window and walks and scans it at four words a cycle
   * - t_b + 4
     - ``ehn_ingress``
     - control entry of beat b for the egress (valid, first, final last, kept
       bytes, error bit)
   * - t_l + 1
     - ``ehn_result_table``
     - lane result copied to the head entry register, lane released
   * - t_l + 2 to t_l + 4
     - ``ehn_order_checker``
     - header list, removal, slots, sort and word map, pushed by the end of
       t_l + 4
   * - t_b + 18
     - ``ehn_delay_line``
     - read address, age 17
   * - t_b + 19
     - ``ehn_delay_line``, ``ehn_egress_window``
     - read data, rotation by R mod 8
   * - t_b + 20
     - ``ehn_egress_window``
     - rotation register
   * - t_b + 21 to t_b + 30
     - ``ehn_egress_window``
     - history h[9] down to h[0]
   * - t0 + 29
     - ``ehn_egress_window``
     - bank copy of the head beats
   * - t_k + 29
     - ``ehn_egress_window``
     - select build for output beat k
   * - t_k + 30
     - ``ehn_gather``
     - output beat k from the bank and the history
   * - t_k + 31
     - ``ehn_rewriter``
     - next-header bytes, payload length, tkeep, tlast, status, output
       register
   * - t_k + 32
     - pins
     - output beat k on ``m_axis``

The parse side must finish within the deadlines of this table. A lane's result
is complete at the end of cycle t_l, no later than min(t0 + 11, t_w + 7) at
192 bytes (section 5.6), and the lane is free in the next cycle. The map of
every accepted packet, passed or not, is
pushed in packet order by the end of t0 + 17. A map that waits for no earlier
packet is pushed at the end of t_l + 4, so t_l must not come after t0 + 13
(section 5.6). A packet that takes no lane (an early start) is held eight
cycles in the result table, so its map is pushed no earlier than t0 + 14.

5.2  Delay line and read age
----------------------------

The ten macros are written at the end of cycle t_b + 1 at a 6-bit write
pointer that advances every cycle. Macros 0 to 7 hold ``tdata`` words 0 to 7,
macro 8 holds ``tkeep`` and macro 9 holds ``tuser``. The write mask is all ones
in functional operation. In cycle t_b + 18 the read address holds the write
pointer less 17, which is the entry written in t_b + 1, and the read is
enabled only for valid beats. Read data is valid in t_b + 19, 218 ps after the
clock edge (estimate).

The read age follows from the history. Output beat k must be in h[0] in cycle
t_k + 30, and at 256 bytes the history holds ten entries, so its oldest entry
h[9] is loaded in t_b + 21. The rotation register in t_b + 20, the rotation of
the read data in t_b + 19 and the read address in t_b + 18 come before it, so
the read age is 18 - 1 = 17 cycles. In general the read age is
27 - ``HIST_DEPTH``. An age of 17 in a 64-entry ring never reads the entry being
written.

5.3  Rotation, history and bank
-------------------------------

Let R be the number of words removed from the packet (0 for a passed packet),
Rq = R / 8 and Rr = R mod 8. Every read beat is rotated so that word i of the
rotated beat is word (i + Rr) mod 8 of the read beat. The realigned part of
output word i then comes from position i of a single rotated beat, so the
history needs no select between positions. The rotator takes R from the head
of the map queue for the packet whose beat 0 is at the rotator. The map is
pushed by the end of t0 + 17, so it is at the head of the queue in t0 + 18, one
cycle before the rotator needs it.

The history shifts one place a cycle, so h[d] in cycle c holds the beat that
arrived in cycle c - 30 + d, or an idle entry. Each entry carries its control
bits. The history and the rotation register are clock gated while all of them
are idle.

In cycle t0 + 29, beat 0 of the packet is in h[1], and the bank copies every
head beat j of the packet that exists: bank[8j + q] is loaded from
h[1 + t_j - t0][q]. Input word s is then at bank index
8 (s / 8) + ((s mod 8) - Rr) mod 8. One bank is enough, because every gather
that reads a packet's bank happens by cycle t0' + 29 of the next packet, whose
bank copy is registered at the end of that cycle.

5.4  Gather and rewrite
-----------------------

In cycle t_k + 30, output word i of beat k (output word p = 8k + i) is
selected as follows.

* For p below 5 (beat 0 of a normalized packet) it is input word p, taken
  from the bank.
* For p from 5 to 5 + K - 1, where K is the number of kept words of the
  normalized set, it comes from the run that covers p. The map holds up to
  eight runs of consecutive input words. Output word p is input word
  s = (start of the run) + (p - first output word of the run), taken from the
  bank.
* For p from 5 + K on, and for every word of a passed packet, it is input word
  p + R. That word is in rotated beat k + Rq when i + Rr is below 8, and in
  rotated beat k + Rq + 1 otherwise, at position i in both cases. That beat,
  k + m, is in h[d] with d = t_(k+m) - t_k, and d is at most 2 ``MAX_OFFSET``.

The selects are computed and registered in cycle t_k + 29, so the gather
itself is a multiplexer. In cycle t_k + 31 the rewriter writes bytes 4 to 6 of
word 0 of beat 0 and byte 0 of the first output word of each run whose next
header changes, sets ``tkeep`` from L' (or passes the input ``tkeep``), sets
``tlast`` on beat n_out - 1, adds the status field and registers the beat.
n_out and L' are known when the last input beat is read, at least two cycles
before the gather of output beat n_out - 1.

The map queue holds 16 entries, and a map stays in it from its push to the
bank copy at t0 + 29. Packets with a lane start at least two cycles apart and
push no earlier than t0 + 8, so they hold at most 11 entries. A packet without
a lane pushes no earlier than t0 + 14 and stays at most 15 cycles, so a burst
of early starts, one packet a cycle, fits the queue. The bench run burst sends
300 of them, and an assertion on the queue checks every run. A mix of lane
packets and early starts is bounded by the same two figures but has not been
proved free of overflow.

5.5  Parse lanes
----------------

Packets are given to the parse lanes in turn. A lane captures its packet's
extension words as they arrive and walks them in chunks of four words, one
chunk a cycle. Each chunk passes through the four stages below, and a new
chunk can enter every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work on chunk c, fetched in cycle f
   * - f
     - chunk taken from the beat register or the word store
   * - f + 1
     - walker decodes the header fields of the four words, scanner finds the
       option jumps of each word
   * - f + 2
     - walker steps through the chunk, scanner joins the word tables into
       two tables of word pairs
   * - f + 3
     - scanner follows the options through the chunk and closes the headers
       that end in it

The lane is released when its result leaves for the order checker. With
back-to-back head beats that is at the end of cycle t_w + B, where
B = ``HEAD_WORDS`` / 4 - ``HEAD_BEATS`` + 5, which is 8 at 192 bytes and 9 at
256 bytes. The number of lanes follows from the lane-reuse rule, which is
checked at elaboration.

The worst legal sequence is a packet whose last beat is its last head beat,
followed by packets that start every two cycles. The packet that next uses the
same lane is ``LANES`` packets later, so it arrives no earlier than
t_w + 1 + 2 (``LANES`` - 1) and is checked against the lane one cycle later.
It must find the lane released with one cycle to spare, which gives
2 (``LANES`` - 1) >= B. At 192 bytes B is 8 and ``LANES`` is 5, with no cycle
left over. At 256 bytes B would be 9 and ``LANES`` 6.

A lane-busy assertion fails if any packet other than an early start finds its
lane busy.

5.6  Sizes that follow from the window
--------------------------------------

The sizes below follow from ``WINDOW_BYTES``, with the values at the planned
256 bytes. Divisions round down unless marked ceil.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10

   * - Size
     - Rule
     - At 256
   * - ``WINDOW_WORDS``
     - ``WINDOW_BYTES`` / 8
     - 32
   * - ``HEAD_WORDS``
     - 5 + ``WINDOW_WORDS`` (fixed header and window)
     - 37
   * - ``HEAD_BEATS``
     - ceil(``HEAD_WORDS`` / 8)
     - 5
   * - ``MAX_OFFSET``
     - ceil(``WINDOW_WORDS`` / 8), the largest beat distance m of the tail
     - 4
   * - ``HIST_DEPTH``
     - max(2 ``HEAD_BEATS``, 2 ``MAX_OFFSET`` + 1)
     - 10
   * - Read age
     - 27 - ``HIST_DEPTH``
     - 17
   * - B
     - ``HEAD_WORDS`` / 4 - ``HEAD_BEATS`` + 5, lane cycles after the last
       head beat (section 5.5)
     - 9
   * - ``LANES``
     - smallest value with 2 (``LANES`` - 1) >= B (section 5.5)
     - 6

Head beat j of a packet arrives no later than t0 + 2j, because at most one idle
cycle separates two beats. The bank copy therefore reaches back to
h[1 + 2 (``HEAD_BEATS`` - 1)], which is h[2 ``HEAD_BEATS`` - 1], and the tail
reaches back to h[2 ``MAX_OFFSET``]. Both fit in 2 ``HEAD_BEATS`` entries except
at 200, 208 and 216 bytes, where ``MAX_OFFSET`` equals ``HEAD_BEATS`` and one
more entry is needed. At 192 bytes the history is 8 deep and the read age 19,
and at 200 to 216 bytes they are 9 and 18.

The same arrival bound sets the lane finish. Chunk c is fetched no later than
t0 + c + 1, because chunk 1 is fetched in t0 + 1 and chunks 2j and 2j + 1 of
head beat j can be fetched by t0 + 2j + 1 and t0 + 2j + 2. The last chunk,
c = ``HEAD_WORDS`` / 4, is scanned three cycles after its fetch, so t_l is at
most t0 + ``HEAD_WORDS`` / 4 + 4. This is t0 + 11 at 192 bytes and t0 + 13 at 256
bytes, so the map deadline of section 5.1 holds for every window up to 256
bytes. The elaboration check rejects a window whose lane could finish after
t0 + 13. With back-to-back head beats the fetch takes one chunk a cycle, and
t_l is at most t_w + B - 1.

Above 256 bytes the fixed latency no longer holds. At 264 to 280 bytes the tail
needs h[10], which would take the rotation register into the history, and from
280 bytes a lane could finish at t0 + 14, after the lane deadline.
``WINDOW_BYTES`` is therefore set within 192 to 256 bytes, and the elaboration
check rejects any other value or one that is not a multiple of 8.

6  Resets
=========

6.1  Synchronization and minimum lengths
----------------------------------------

Core and ring flip-flops use synchronous reset, and only control flip-flops
have one. Data flip-flops are qualified by valid bits. The core reset
``core_rst_n`` and the ring reset ``ring_rst_sync_n`` come from three-flop
synchronizers (``ehn_reset_sync``) that synchronize both assertion and release.
Each domain also receives the other domain's reset pin through a synchronizer
of its own, and every handshake between the core and the ring is cleared at
both ends while either reset is asserted. In test mode the synchronizers are
bypassed, so the reset pins act directly in scan capture. The TAP takes
``trst_n`` as an asynchronous reset.

Each reset must be held for the minimum length below, which is long enough for
every synchronizer that must see it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 20 ``clk`` cycles and 16 ns
     - The ring's synchronizer must capture it, which takes three
       ``ring_clk`` edges plus one period of phase, 16 ns or 19.2 ``clk``
       cycles.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns)
     - The ring's own synchronizer takes three edges plus one period. The
       core's sees it within 4 ``clk`` cycles.
   * - ``trst_n``
     - 40 ns
     - One ``tck`` period, with recovery and removal timed against ``tck``.

Every control flip-flop is reset, so the outcome of each reset below does not
depend on the state before it.

6.2  Core reset alone
---------------------

While ``core_rst_n`` is low the ingress accepts no beat and ``m_axis_tvalid``
is low, so a packet that is leaving at that moment ends without ``tlast``. The
counters are cleared. The snapshot registers that the ring reads sit in the
ring node and keep the last snapshot. An MBIST run in
progress stops, and its status is cleared. The ring registers keep their
values, and ring accesses to core state return ERROR (Vireo-EHN interface,
section 3.4).

Framing follows the pins through the reset, except that an idle cycle while
``core_rst_n`` is low ends the packet being framed, so the framing state is
known after any reset in which ``s_axis_tvalid`` is low for a cycle. After
release, the remaining beats of a packet that started before the release are
dropped. The core raises its reload
request, and the ingress stays closed until the core has loaded its policy copy
from the ring registers. It then opens at the next packet start. If the ring is
in reset, the reload waits for it and the ingress stays closed. The reload
completes within 64 ``ring_clk`` cycles of the later of the releases of
``rst_n`` and ``ring_rst_n``. A packet that starts before the reload completes
is dropped whole, which is always the case for a packet that starts within 4
``clk`` cycles of the release.

A BIST start level that is still high after a core reset does not start a run.
The core must first see the level low after its reset, and only then does a
rising level start a run.

6.3  Ring reset alone
---------------------

While ``ring_rst_sync_n`` is low the node takes no frame and
``ring_out_valid`` is low. A frame that arrives then is lost, as is a response
that was delayed. The policy registers return to their reset values, and the
snapshot registers are cleared to 0. The core keeps running on its policy
copy, and its counters keep their values.

After release the node takes frames from the fifth ``ring_clk`` rising edge
after ``ring_rst_n`` rises, and may take one at the fourth. The transfer engine
sends the reset values of the policy registers to the core, and packets that
start after the core has loaded them use them. The core loads them within 64
``ring_clk`` cycles of the release of ``ring_rst_n``.

6.4  Both resets together
-------------------------

With both resets asserted, with any overlap and in either order of release,
the block ends in one state. The counters are zero, the core's policy copy
holds the ring registers' reset values, and the ingress opens at the first
packet start after the reload that follows the later release. If ``rst_n`` is
released first the core waits for the ring, and if ``ring_rst_n`` is released
first the transfer at the end of the ring reset is held cleared by the core
reset and the core's reload request starts a new one.

6.5  TAP reset
--------------

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE in the instruction
register, and clears the BIST start level and ``test_mode``. The core and the
ring are not affected. A BIST run in progress completes, and its result stays
readable. The first ``tck`` rising edge after ``trst_n`` is released is
honoured, so a TAP that sees ``tms`` low on that edge enters Run-Test/Idle.

7  Register ring
================

7.1  Node
---------

The ring node on ``ring_clk`` registers every frame and sends it on
``ring_out`` one cycle later. A request with a nonzero hop count is forwarded
with the count decremented by one. A request with hop count 0 is executed and
replaced by its response, which has hop count 0, the response opcode, the
status, the request's address and the read data or the written data.
Responses are forwarded unchanged. A frame is taken in every cycle in which
``ring_in_valid`` is high.

The ring master keeps at most one request outstanding. A policy write or a
snapshot request is answered only when the core has acted on it. The core acts
on it within 64 ``ring_clk`` cycles of the edge that takes the request, and the
response then leaves in the first cycle in which no arriving frame is sent.
Frames that arrive while a response is delayed are forwarded, and a request
with hop count 0 among them is forwarded unchanged, because the node executes
one request at a time.

7.2  Frame
----------

A frame has 48 bits, laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [47:46]
     - opcode
     - 00 read request, 01 write request, 10 read response, 11 write response
   * - [45:44]
     - status
     - 00 OK, 01 ERROR, 0 in requests
   * - [43:40]
     - hop count
     - nodes to pass before the target
   * - [39:32]
     - address
     - register address
   * - [31:0]
     - data
     - write data or read data

7.3  Register map
-----------------

The registers of one node are listed below. Their fields, reset values and
responses are given in the Vireo-EHN interface, section 3.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 48

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ``policy_hbh``
     - RW
     - Hop-by-Hop policy bits
   * - 0x01
     - ``policy_dst``
     - RW
     - Destination Options policy bits
   * - 0x02
     - ``policy_rt``
     - RW
     - Routing policy bits
   * - 0x03
     - ``policy_frag``
     - RW
     - Fragment policy bits
   * - 0x08
     - ``status``
     - RO
     - core ready and BIST running
   * - 0x10 to 0x14
     - ``cnt_packets`` to ``cnt_protocol_errors``
     - RO
     - snapshot of the five counters in the order of section 3.10
   * - 0x1F
     - ``snapshot``
     - WO
     - any write takes a snapshot of the counters

7.4  Policy transfer and counter snapshot
-----------------------------------------

Policy moves from the ring registers to the core through one ring-side
transfer engine. The engine copies all twelve bits into a transfer register,
raises a request level and holds the register stable until the core's
acknowledge returns, in a four-phase handshake. A transfer starts on a policy
write, at the end of a ring reset, and on the core's reload request, which the
core raises after its reset and holds until a transfer completes. A request
that comes while a transfer is running starts one more transfer after it, with
the register values of that moment. The core therefore always ends with the
latest register values, and the response to a policy write is sent once the
core holds a copy that includes the write.

A write to ``snapshot`` raises a request level to the core. The core copies
all five counters into its snapshot registers in one cycle and raises its
acknowledge, and the ring then reads the held registers. A counter increment in
the cycle of the copy is not in the snapshot, and it appears in the next one.

8  Test access
==============

8.1  TAP
--------

The TAP's state machine, instruction register, BYPASS and IDCODE follow
IEEE 1149.1. The block has no boundary-scan register and no EXTEST, SAMPLE or
PRELOAD instruction, and it drives ``tdo`` to 0 outside Shift-IR and Shift-DR.
The instruction register has 4 bits and captures 0001. The instructions are
listed below, and any other code selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 12

   * - Code
     - Instruction
     - Data register
     - Length
   * - 1111
     - BYPASS
     - bypass
     - 1
   * - 0001
     - IDCODE
     - identification, the instruction after reset
     - 32
   * - 1000
     - MBIST_CTRL
     - [0] BIST start level
     - 1
   * - 1001
     - MBIST_STATUS
     - [0] done, [1] fail, [2] running, [12:3] fail of macros 0 to 9
     - 13
   * - 1010
     - SCAN_CTRL
     - [0] ``test_mode``
     - 1

The identification code is 0x14E48001 (version 1, part 0x4E48, manufacturer
field 0). The manufacturer field is the ``MANUFACTURER`` parameter of the TAP
(``ehn_tap``), so a chip that needs its own JEDEC code synthesizes the block
again with it set. The delivered netlist and layout carry 0. ``tdi`` and ``tms`` are
sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge.
The instruction register, the BIST start level and ``test_mode`` are loaded on
the falling edge of ``tck`` in Update-IR and Update-DR, and Test-Logic-Reset
sets them to IDCODE, 0 and 0 on the falling edge as well. An update or a reset
therefore takes effect while ``tck`` is stopped low after it. ``trst_n`` sets
the same values asynchronously. MBIST_STATUS is capture only.

The core synchronizes the start level. A level that is high for at least two
``clk`` cycles is seen. A shorter one, which only ``trst_n`` can make, may
start no run. After a core reset the core must see the level low ("armed"),
and a high level while armed and idle starts one run and disarms it. A level
that falls and rises again during a run arms the core again, so one more run
starts when the first ends. The first run's done then lasts one ``clk``
cycle, too short for the TAP to show, so the TAP shows the second run's
result. Done and the ten fail bits cross to ``tck`` together and are taken
into a held status only when two successive samples agree, so a capture never
reads done with the fail bits of another run (Vireo-EHN interface, section
4.2). While done is 0 the fail bits read 0.

8.2  Memory BIST
----------------

On a start the ingress closes at the next packet start, and the controller
(``ehn_mbist``) waits until the parse side and the egress are empty. It then
takes the ten macros through their wrappers' BIST ports and tests all of them
in parallel. Every read is compared with the expected word, and each macro has
a sticky fail bit. The BIST never reads and writes one address in the same
cycle. After the run the pipeline restarts empty, and the ingress opens at the
next packet start if the core is ready. Packets that arrive while the ingress
is closed are dropped whole.

The algorithm is March C- on a solid background, March C- on a checkerboard
background, and a write-mask pass, in the elements below. In a March C-
element, 0 is the background word of the address and 1 its complement. The
solid background is all zeros. With M = 0x5555...5555, the checkerboard
background is M at even addresses and ~M at odd addresses. The arrows mark
ascending and descending address order, and every write is made with the mask
all ones unless a mask is given.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Pass
     - Elements
     - Operations an address
     - Operations
   * - March C-, solid
     - ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇑(r0)
     - 10
     - 640
   * - March C-, checkerboard
     - the same six elements
     - 10
     - 640
   * - Write mask
     - ⇑(w0, w1 mask M, w0 mask ~M, r M, w1 mask ~M, w0 mask M, w1 mask ~M,
       r ~M)
     - 8
     - 512
   * - Total
     -
     - 28
     - 1,792

In the write-mask pass, 0 and 1 are words of all zeros and all ones. The
macros are tested in parallel at one operation a cycle. The limit of 4,000
core cycles counts from the cycle in which the controller takes the macros, at
the end of the wait for an empty pipeline, to the cycle in which it sets done.
A run takes 1,796 of them. The 1,792 operations reach the macros in
consecutive cycles, the first two cycles after the takeover, and done follows
three cycles after the last, once its read has been compared. The wait before
the takeover lasts until the packet in progress has left and the pipeline has
then been empty for eight cycles, so it depends on the traffic and is not
counted.

8.3  Scan
---------

After synthesis every core and ring flip-flop is replaced by a scan flip-flop.
The TAP and its ``tck`` flip-flops stay off the chains, so ``test_mode`` holds
through shift and capture. Twelve chains are stitched in placement order after
global placement, and their lengths are within 2 percent of each other. On the
estimate of section 11.1 a chain holds about 2,000 flip-flops.

The scan pins stand on the south edge in pairs, ``scan_in[i]`` beside
``scan_out[i]``, in chain order from the west. The ``clk`` flip-flops are
cut into twelve columns of equal count, from west to east, and chain i takes
column i. It climbs the west half of its column and comes back down the east
half, crossing stripes 2.16 um tall alternately east and west, so both of its
ends lie next to the south edge and near its own pins.

Once the clock tree is built, the flip-flops of each clock-domain segment of a
chain are put in a new order, so that neighbours hang on one clock leaf net
wherever that costs little wire. The order is a nearest-neighbour walk from the
start of the segment, in which a flip-flop on another leaf net counts as 60 um
farther away. A shift path within one leaf net has its whole clock path in
common, so on-chip variation takes nothing from its hold slack. A chain keeps
its flip-flops, its lockup latch and its two ends (the last flip-flop of a
segment stays last), and its length does not change. On the first full-size tree 86 percent of the shift paths lay within
one leaf net, for half as much scan wire again as the placement order needs.

The ``ring_clk`` flip-flops sit in the middle of the last chain, at its north
end, so every
chain begins and ends on a ``clk`` flip-flop and its scan ports are timed
against ``clk`` in every mode. A ``DLLx1_ASAP7_75t_R`` lockup latch follows
the last flip-flop of a chain segment wherever the chain passes between
``clk`` and ``ring_clk``, twice in the last chain. It is
clocked by the launching domain's clock and is transparent while that clock is
low, so the next flip-flop sees the old value if its clock comes late. No chain
ends on the first stage of a synchronizer, because a value that stage captures
can be metastable and would reach ``scan_out`` unresolved.

Chain i starts at ``scan_in[i]`` and ends at ``u_scan_out_i``, an
``AND2x2_ASAP7_75t_R`` gated by ``test_mode``, so ``scan_out`` stays 0 outside
test mode. Every clock gate (``ICGx1_ASAP7_75t_R``) has its SE pin on
``scan_en``, so gated clocks run during shift. The flow writes the chain
description once the chains have their final order, and a shift simulation
flushes every chain on the final netlist.

Capture runs ``clk`` and ``ring_clk`` at their functional periods with
``scan_en`` low. Because ``test_mode`` bypasses the reset synchronizers,
``rst_n`` and ``ring_rst_n`` must stay high from the first shift cycle of the
load until after the last capture pulse of every at-speed pattern. The capture
constraints hold ``rst_n`` at 1, and ``ring_rst_n`` keeps its bound of one
``clk`` period from the pin. A pattern that asserts a reset pin must run its
capture pulses at the shift rate of 100 MHz, because the shift constraints
bound the paths from the reset pins through the bypass at 10 ns and no mode
times the paths from ``rst_n`` at speed.

9  Clocking
===========

9.1  Clocks
-----------

The three clocks below are asynchronous to each other in every mode except
shift.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Period
     - Clocks
   * - ``clk``
     - 1.2 GHz
     - 0.833 ns
     - core, delay-line macros, BIST
   * - ``ring_clk``
     - 250 MHz
     - 4.0 ns
     - ring node, policy registers, transfer engine
   * - ``tck``
     - 25 MHz
     - 40 ns
     - TAP

9.2  Modes
----------

Each mode is set in its own SDC by case analysis, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 13 13 10 12 12 28

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
     - Timed
   * - func
     - 0.833 ns
     - 4.0 ns
     - 40 ns
     - 0
     - 0
     - every path, BIST select free
   * - shift
     - 10 ns
     - 10 ns
     - 40 ns
     - free
     - 1
     - scan chains, ``scan_en`` to the SE pins, and the functional paths at
       the shift clock, with ``clk`` and ``ring_clk`` from one tester clock
   * - capture
     - 0.833 ns
     - 4.0 ns
     - 40 ns
     - 0
     - 1
     - every path, BIST select free, with ``rst_n`` held at 1 and
       ``ring_rst_n`` direct
   * - bist
     - 0.833 ns
     - 4.0 ns
     - 40 ns
     - 0
     - 0
     - every path, BIST select free, as in func

The func and bist constraints are the same, and neither sets the BIST select.
``scan_en`` is held at 0 by case analysis in func, capture and bist. Its paths
to the SE pins of the scan flip-flops and clock gates are therefore timed in
shift only, against its budget of 5.0 ns, half the shift period. In shift,
``clk`` and ``ring_clk`` are timed together, and the lockup latches cover the
crossings of the chains. The functional crossings between the ring and the
core keep their bound and have no hold check in shift too, because every scan
flip-flop takes its SI input there. Setup uncertainty is 3 percent of each
period and hold uncertainty is 8 ps.

9.3  Crossings
--------------

Every crossing is listed below. Crossings are bounded with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never
with clock groups. Each bounded path is set to one ``clk`` period (0.833 ns,
10 ns in shift), the shortest period of the clocks it joins. A held data path
needs no more, because its request level reaches the receiving logic through
two flip-flops, so the data has settled at least one period before it is used.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - From, to
     - Scheme
   * - policy request, acknowledge
     - ring, core
     - four-phase handshake, each level through ``ehn_sync`` (two stages)
   * - policy bits (12)
     - ring, core
     - held in the transfer register while the request is high
   * - reload request
     - core, ring
     - level through ``ehn_sync``
   * - snapshot request, acknowledge
     - ring, core
     - four-phase handshake, each level through ``ehn_sync``
   * - snapshot registers (5 x 32)
     - core, ring
     - held while the acknowledge is high
   * - core ready, BIST running
     - core, ring
     - levels through ``ehn_sync``
   * - BIST start
     - ``tck``, core
     - level through ``ehn_sync``
   * - BIST done and fail bits (11)
     - core, ``tck``
     - each bit through ``ehn_sync``, taken into the TAP's held status when
       two successive samples agree
   * - BIST running
     - core, ``tck``
     - level through ``ehn_sync``
   * - ``test_mode``
     - ``tck``, core and ring
     - static within a mode, set by case analysis
   * - ``rst_n``, ``ring_rst_n``
     - pins, both domains
     - three-flop ``ehn_reset_sync`` in each domain, with no hold check. In
       shift the tester holds ``scan_en`` at 1, so the pins reach no D input
   * - ``trst_n``
     - pin, TAP
     - asynchronous reset, recovery and removal timed

9.4  Clock tree and port timing
-------------------------------

Before the electrical repair at legal placement, a clock gate whose
registers spread over a box of more than 80 um in width plus height is
cloned by region. Its registers are halved at the median along the longer
side of their box until each box is within 80 um or a half would hold fewer
than 32 registers, and each region gets a copy of the gate at its centre,
with the gate's clock, enable and scan enable. The egress window is arranged
by bit slice (section 10.3), so the registers of one history entry, of the
rotation register and of the bank spread over the full die height, and one
gate for each of them set an insertion delay of about 450 ps at SS under
every other branch (tree trials cts_b0 to cts_b4). Cloning splits 57 of the
86 gates of the netlist into 269 (placement of run back_192j).

The clock tree is built by the tool from ``BUFx12_ASAP7_75t_L`` buffers at
most 60 um apart and is then balanced. The tool puts the clock gates on a tree
of their own and balances that tree against the ungated registers by its mean
arrival only, which leaves whole gated branches early or late. A branch more
than 15 ps after the target at SS or 8 ps at FF is first fed from the input
net of the buffer that drives it, at most twice at the clock gates and twice
at the leaf buffers, unless the move takes the slew at the moved pin over
50 ps. Every branch is then delayed to a common target. Delay buffers go first ahead of each
clock gate whose registers arrive early on average, and then ahead of each
early leaf net. The count is set at FF, where hold is checked, and SS follows,
because buffer delay and tree delay scale alike between the corners. The
settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Value
   * - Target
     - upper quartile of the register clock arrivals, at each corner
   * - Delay buffer
     - ``BUFx4_ASAP7_75t_L``, about 14 ps at FF
   * - Branch delayed
     - more than 6 ps before the target at FF
   * - Clock-pin slew
     - at most 60 ps at TT, 65 ps at SS in the flow
   * - Hold margin
     - 15 ps after the tree on placement parasitics, 35 ps at global route,
       where the estimate reads hold 23 ps better than extraction

A clock net whose registers see more than the slew limit is split, and the
half of its loads farther from the driver moves to a second buffer fed from
the driver's input net. A shift path within one leaf net meets the hold margin
without a buffer, because its slack at FF is the flip-flop's clock-to-QN delay
less the SI hold time and the 8 ps of uncertainty.

The port registers on the west and east edges lie within 30 ps of the mean
clock arrival at them. ``tdo`` is launched on the falling edge of ``tck``, so
its output budget of 50 percent of the period is counted from that edge. The
next device samples it on the following rising edge.

The macros' clock pins are clocked early by 40 ps at the FF corner (about
80 ps at SS). The amount is sized at FF because buffer delays there are about
half those at SS, and hold at the macro inputs is checked at FF. The macro
needs 55 ps of hold (its 50 ps check derated by 10 percent in the constraints,
estimate) plus 8 ps of uncertainty, and with the early clock 23 ps remains for
the data path, which one hold buffer a macro input covers. At SS the early
clock leaves about 670 ps for the write and address paths and brings the read
data 80 ps earlier for the rotator.

10  Floorplan
=============

10.1  Outline
-------------

The die is a rectangle 1.3 times as tall as it is wide, sized for 46 percent
utilization of cells and macros, because the gather is bound by wiring. At the
corrected size of section 11.1 the first placement gives a die of 198.72 um by
257.04 um (51,078 um2). The outline is fixed at RTL freeze from the first full
pass.

10.2  Pins
----------

The pins are placed by edge as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - West
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, in bus order from south to north
   * - East
     - the ``m_axis`` signals in the same order, so input word i and output
       word i lie at the same height
   * - North
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
   * - South
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``

10.3  Placement
---------------

The logic is arranged from west to east in data-flow order. The ingress
registers form a band along the west edge. The parse lanes, the result table
and the order checker sit west of centre. Each parse lane is seeded into a
stripe of the west half, lane 0 at the south edge, between a 5 um column for
the ingress registers and the west macro halo, and below a 32 um band at the
north edge for the result table, the order checker and the ring node. The
global placer then starts again from these seeds. A lane's mapped gates are
assigned to it by their connections, since they carry no hierarchical name.
The core reset synchronizer is held at the centre of the core through global
placement, because its output reaches every synchronous reset and the
rewriter's output enable on all 512 data registers at the east edge, and
from its pin at the south edge the farthest of them is 330 um away. The egress window and the gather fill
the band from the macros to the east edge and are arranged by bit slice, with
bit b of every word together, because every source word feeds all eight output
words. Only the gather's outputs return to their word bands at the east edge,
where the rewriter and the output registers stand. The ring node, the policy
registers and the counters sit at the north edge, and the TAP, the BIST
controller and the scan outputs at the south edge.

The ten macros (8.36 um by 28 um each) stand in two columns of five between 40
and 60 percent of the width. The macro has all its pins on one long edge, so
the west column is mirrored and both columns face a shared channel of about
12 um. The channel holds the wrappers' BIST muxes and the delay-line address
and enable flip-flops, about 350 um2 of cells. If the outline from the first
full pass is narrower than 155 um, the channel is narrowed, to no less than
8 um, to keep the band within 40 to 60 percent of the width. From the south,
row r holds macro 2r in the west column and macro 2r + 1 in the east column, so
the macros follow the bus order of the pins and row 4 holds ``tkeep`` and
``tuser``. The macros block M1 to M4 only, so the read data and the gather's
selects cross them on M5 to M7.

10.4  Power grid and bumps
--------------------------

The bumps form one array of 50 um pitch with VDD and VSS alternating along each
row and each column, so each rail's bumps are 100 um apart along a row and the
rows are 50 um apart. This holds unless the chip's bump map says otherwise. The
block is placed on the array so that one bump column, with bumps of both rails
along it, runs over the channel between the macro columns, and the rows lie
25 um off the die's horizontal centre line. On the outline of section 10.1,
three columns and six rows fall on the block, nine bumps for each rail. Each
bump feeds its rail's M9 straps under its 16 um pad, at every crossing with the
rail's M8 straps there.

The grid runs from M1 and M2 rails on every cell row to M8 and M9 straps under
the bumps. Its straps are listed below. Widths and pitches are in um, the pitch
is that of one rail, and the share counts the signal tracks that the straps of
both rails take.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 38

   * - Layer
     - Direction
     - Width
     - Pitch
     - Share of tracks
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 7 percent
   * - M6
     - horizontal
     - 0.416
     - 5.4
     - 19 percent
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 24 percent
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - no signals
   * - M9
     - vertical
     - 2.0
     - 6.0
     - no signals
   * - M5 over macros
     - vertical
     - 0.216
     - 1.08
     - macro area only

M8 and M9 straps are 2 um wide, the kit's maximum, at the 1 um spacing that
this width needs. A VDD and a VSS strap on M9 sit 1.5 um either side of the
centre bump column. Via stacks join the M2 rails to every M5 strap, and each
layer to the next at every crossing. The vias from M6 to M7 and from M8 to M9
use cut pitches of 0.078 um and 0.114 um to meet the cut spacing rules. Over
the macros, the M5 straps cross each of the macro's M4 supply stripes seven or
eight times and join the M6 straps above.

The static drop must stay within 3 percent of the supply at 1.25 times the
workload power. Drop is linear in current, so the limit is 2.4 percent at the
workload power, which is back-to-back packets with eight headers each needing
reorder. The drop is estimated at the first placement with the workload's
activity (section 11.3) and the real bump positions, and the macros are spread
into more columns if it fails. The estimate writes the feed points of every
bump as the sources of the sign-off drop check, from the straps of the
database it reads, so they are written again whenever the outline or the grid
changes.

The estimate at the first placement (75 mW) is compared below with the first
grid, which had 0.288 um M6 straps, M7 straps at 10.8 um, and 1.6 um M8 and M9
straps at 8 um. All figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - VDD drop
     - VSS drop
     - Limit
   * - First grid
     - 3.69 percent
     - 3.35 percent
     - 2.4 percent
   * - Grid of this section
     - 1.61 percent
     - 1.89 percent
     - 2.4 percent

Drop scales with current, so this grid holds VSS, the worse rail, to the
limit up to about 95 mW. That leaves about 20 mW for the clock tree and the
repair still to come. The worst drop in both grids is at the macros of the
centre rows, where
3 mW flows down through M6 and M7 into 234 um2. Without the macros' power the
first grid still dropped 2.6 percent, so the logic alone needed the stronger
grid too. The history, the bank, the lane buffers and the result table are
clock gated to keep the power down.

10.5  Routing
-------------

Signals are routed on M1 to M7. M8 and M9 carry only the power grid.

11  Sizes and margins
=====================

11.1  Cell estimate and window
------------------------------

The first estimate by unit at 256 bytes is given below.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Unit
     - Flip-flops
     - Cells
   * - Ingress and delay-line write
     - 1,300
     - 1,500
   * - Parse lanes (five)
     - 11,200
     - 21,500
   * - Result table, order checker, map queue
     - 3,200
     - 6,000
   * - Delay-line wrappers and BIST muxes
     - 600
     - 2,100
   * - Egress window (rotation, history and bank)
     - 5,300
     - 8,000
   * - Gather and select buffers
     - 0
     - 14,000
   * - Rewriter and output
     - 1,300
     - 2,300
   * - Ring node, policy, counters, TAP, BIST
     - 1,200
     - 3,200
   * - Clock tree, hold and repair buffers
     - 0
     - 7,500
   * - Total
     - 24,100
     - 66,100

At 192 bytes the estimate was about 57,000 cells. The first synthesis checked
the estimate by unit, and ``WINDOW_BYTES`` was then set within 192 to 256 bytes
(section 5.6) to come nearest the planned 51,000 placed cells.

The first synthesis gave the counts below. Cells are mapped ASAP7 cells,
buffers and tie cells included, before placement.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Cells at 256
     - Cells at 192
     - Flip-flops at 192
   * - Parse lanes (five)
     - 71,447
     - 68,223
     - 12,405
   * - Egress window
     - 42,412
     - 36,799
     - 11,279
   * - Gather
     - 18,815
     - 14,345
     - 512
   * - Ingress, result table, order checker
     - 9,090
     - 8,998
     - 1,238
   * - Delay line, wrappers, rewriter
     - 5,415
     - 5,630
     - 1,015
   * - Ring node, core registers, TAP, BIST, resets
     - 4,405
     - 4,383
     - 780
   * - Total
     - 151,584
     - 138,378
     - 27,229

The window moves the count by only 9 percent, because most of the area does not
scale with it. ``WINDOW_BYTES`` is set to 192, and the planned size is corrected
to about 140,000 synthesized cells and, with repair buffers, about 150,000
placed cells. The parse lanes are about three times their estimate (the word
store, the four-word chunk fetch and the option scanner's exit tables for nine
entry states), and the egress window about four times (a history of eight
beats, which single idle cycles inside packets require, the head-window bank,
and a map queue of 16 entries). These three units are the candidates for an
area reduction: scanner tables built once in the ingress rather than in every
lane, a map queue of eight entries for legal traffic, and a narrower lane word
store. The design is neither padded nor cut to meet a count.

The pipelined parse lane of section 5.5 adds the word-pair tables of the
option scanner and the registers of the new stages, and drops the store of
beat 0 and the lower half of beat 1, which are always read from the beat
register. A lane grows from about 12,900 to 15,400 cells, and the block
synthesizes to about 146,000 cells, 4 percent under the ceiling of 1.5 times
the size setting that sign-off applies.

11.2  Timing margins
--------------------

The port budgets and the macro figures below set the margins at the edges of
the pipeline. Macro figures rest on a typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Path
     - Budget
     - Left in a 0.833 ns cycle
   * - ``s_axis`` input delay
     - 300 ps
     - 508 ps after 25 ps uncertainty
   * - ``m_axis`` output delay
     - 415 ps
     - 393 ps after 25 ps uncertainty
   * - Ring pins
     - 45 percent of 4.0 ns
     - 
   * - TAP and scan pins
     - 50 percent of their clock's period
     - 
   * - Macro read, derated (estimate)
     - 240 ps
     - from the early macro clock
   * - Macro setup and hold, derated (estimate)
     - 55 ps
     - 

Setup and hold are checked at SS, 0.63 V, 100 C with OCV, and hold at FF as
well. The constraints derate cell and net delays by 5 percent, and the macro's
delays and its setup and hold checks by 10 percent, so the macro's 50 ps checks
are timed as 55 ps. SLVT cells are held to 35 percent of all cells.

11.2.1  Clock skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is the delay from a clock pin of the block to the clock pin
of a sink, and skew is the spread of insertion delay over the registers of
one clock. Both are taken midway between the early and the late arrival, so
the 5 percent derates come on top of them in timing. The clock gates are not
sinks of this budget, because each gate is clocked ahead of its registers by
the subtree below it. The macros' clock pins are budgeted by how early they
are against the mean of the registers.

The share of the ``clk`` cycle at SS is derived below. The flip-flop figures
are those of the scan flip-flops (``SDFHx1`` to ``SDFHx4``) in the path
reports of the repaired tree of run back_192h.

.. list-table::
   :header-rows: 1
   :widths: 52 26 22

   * - Item
     - Time at SS
     - Share of 0.833 ns
   * - Setup uncertainty
     - 25 ps
     - 3 percent
   * - Clock to QN and setup
     - about 90 ps
     - 11 percent
   * - Derates on two branches of 450 ps that part at the root
     - 45 ps
     - 5 percent
   * - Skew
     - 83 ps
     - 10 percent
   * - Left for logic
     - about 590 ps
     - 71 percent

Skew is given 10 percent of the period, so that skew, uncertainty and derates
together take less than a fifth of the cycle. A register-to-register path
then keeps about 590 ps for logic, more than the 508 ps that an ``s_axis``
input path has for logic and setup (section 11.2). The port budgets count
from the mean clock arrival, so a port path is charged with its register's
offset from the mean rather than with the skew. That offset is held to 30 ps
(section 9.4), inside sign-off's limit of 5 percent of the period (41.7 ps).
Insertion delay is capped at 450 ps at SS because the derates grow with it,
by 10 percent of the insertion delay on two branches that part at the root.

Hold is checked at FF, where the tree's delays are about 0.6 of those at SS
(0.61 for the mean register arrival in run back_192h), and the FF figures are
the SS figures scaled by that ratio. A shift path from QN to SI has no logic.
It meets hold without a buffer while its capture clock is late by less than
about 10 to 23 ps, which is the clock-to-QN delay at FF (30 to 48 ps) less the
hold time, the 8 ps of uncertainty and the flow's margin. The SDC's 5
percent derates at FF take about 28 ps more from a shift path whose two
clock paths part near the root. A skew of 50 ps at FF therefore costs a
shift path between the earliest and the latest register 55 to 70 ps of hold
delay, two to four hold buffers. ``ring_clk`` and ``tck`` have ample setup
slack, but hold does not scale with the period, so they get the same figures
as ``clk``.

The macros' clock is early by 40 ps at FF and about 80 ps at SS
(section 9.4). At 30 ps early at FF, 33 ps of the macro's 63 ps of hold and
uncertainty remain for the data path, which one hold buffer still covers. At
100 ps early at SS, the write and address paths keep 653 ps of the cycle after
uncertainty and the macro's setup. The other two ends of the windows follow
from the ratio of 1.6 to 2 between the clock delays at SS and at FF.

The budget for each clock is listed below. The figures marked report are
measured by ``make clock_report_tree`` on placement parasitics and by
``make clock_report_route`` on extracted parasitics. The others are checked
by sign-off's clocks check at every corner.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 14 14 8

   * - Clock
     - Sinks
     - Figure
     - SS
     - FF
     - Check
   * - ``clk``
     - registers
     - largest insertion delay
     - 450 ps
     - 280 ps
     - report
   * - ``clk``
     - registers
     - skew
     - 83 ps
     - 50 ps
     - report
   * - ``clk``
     - macro clock pins
     - early against the register mean
     - 50 to 100 ps
     - 30 to 50 ps
     - report
   * - ``clk``
     - port registers
     - offset from the register mean
     - 30 ps
     - 30 ps
     - sign-off
   * - ``ring_clk``
     - registers
     - largest insertion delay
     - 450 ps
     - 280 ps
     - report
   * - ``ring_clk``
     - registers
     - skew
     - 83 ps
     - 50 ps
     - report
   * - ``ring_clk``
     - port registers
     - offset from the register mean
     - 200 ps
     - 200 ps
     - sign-off
   * - ``tck``
     - registers
     - largest insertion delay
     - 450 ps
     - 280 ps
     - report
   * - ``tck``
     - registers
     - skew
     - 83 ps
     - 50 ps
     - report
   * - ``tck``
     - port registers
     - offset from the register mean
     - 2 ns
     - 2 ns
     - sign-off

The ``ring_clk`` and ``tck`` port-register figures are sign-off's 5 percent
of their periods. Clock-pin slew is held apart from this budget, to 60 ps at
the typical corner by sign-off and to 65 ps at SS in the flow (section 9.4).

11.3  Power
-----------

The workload run of the testbench gives the switching activity of every
register, port, clock gate and macro pin on the RTL, about 5 percent of the
placed pins, and the activity of the logic between them is propagated from
these. A copy of a clock gate made at legal placement (section 9.4) takes
the signals of its gate's pins. With the parasitics of the first placement and ideal clocks at SS,
0.63 V and 100 C, the power is as listed below. The clock tree is not yet
included.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power
     - Density
   * - Registers
     - 17 mW
     - 
   * - Combinational logic
     - 28 mW
     - 
   * - Macros, 3 mW each (estimate)
     - 30 mW
     - 12.8 W/mm2 over a macro
   * - Total
     - 75 mW
     - 1.5 W/mm2 over the block

The macro's own model, which is typical-only, gives 6.6 mW for each macro at
the workload's activity, so the 3 mW figure rests on the macro estimate alone.

11.4  Test time
---------------

A BIST run takes 1,796 of the 4,000 core cycles that section 8.2 allows.
A scan load of 2,458 shift cycles, the longest chain, takes 24.6 us at 100 MHz.
