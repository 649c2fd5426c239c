.. ---------------------------------------------------------------------------
.. interface.rst    Vireo-EHN ports, registers and their outcomes
.. ---------------------------------------------------------------------------

=====================
Vireo-EHN interface
=====================

1  Ports
========

1.1  Top level
--------------

The top module is ``vireo_ehn``. Its one parameter, ``WINDOW_BYTES``, is a
multiple of 8 from 192 to 256 with a default of 192. The ports appear in the
module header in this order: ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``scan_in``,
``scan_out``, the ``s_axis`` signals, the ``m_axis`` signals,
``ring_in_valid``, ``ring_in_data``, ``ring_out_valid`` and
``ring_out_data``.

Every input is sampled on the rising edge of its clock, and every output is
driven from a flip-flop clocked on the rising edge, with two exceptions.
``tdo`` changes on the falling edge of ``tck``, and each ``scan_out`` bit is
the last flip-flop of its chain gated by ``test_mode``. All resets are active
low.

1.2  Clocks and resets
----------------------

The clock and reset ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, at least 20 ``clk`` cycles and 16 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, at least 4 ``ring_clk`` cycles
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 25 MHz, asynchronous to both
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, at least 40 ns

1.3  Ingress stream
-------------------

The ingress stream has no ``tready``, because the block never stalls. Its
ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - packet bytes, byte j in bits [8j+7:8j], packet byte 0 in beat 0
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - kept bytes, contiguous from bit 0, all ones except on the last beat
   * - ``s_axis_tuser``
     - in
     - 64
     - ``clk``
     - [55:0] port metadata, [63:56] ignored
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat present

A packet's beats may be separated by at most one idle cycle, and a packet
starts at least two cycles after the previous start. The framing rules and the
handling of violations are given in the Vireo-EHN specification, sections 2.2
and 4.

1.4  Egress stream
------------------

Output beat k of a packet is at the pins 32 cycles after input beat k. The
egress ports are listed below. While ``m_axis_tvalid`` is low the other four
are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - normalized or passed packet bytes, not specified outside ``tkeep``
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - kept bytes (specification, section 3.8)
   * - ``m_axis_tuser``
     - out
     - 64
     - ``clk``
     - [55:0] metadata of input beat k, [63:56] status (specification,
       section 3.9)
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last output beat, also at a gap cut
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat present

1.5  Register ring
------------------

The ring ports are listed below. One frame is carried in every cycle in which
the valid signal is high.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - frame from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - frame present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - frame to the next node, zero while ``ring_out_valid`` is low

1.6  TAP and scan
-----------------

The test ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 18 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``tms``
     - in
     - 1
     - ``tck`` rising
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - ``tck`` rising
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - TAP data out, 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also SE of every clock gate, 1 through shift and 0
       otherwise
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - chain inputs, chain i on bit i
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - chain outputs, 0 unless ``test_mode`` is set

2  Ring frame and node
======================

2.1  Frame
----------

A frame has 48 bits, laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Values
   * - [47:46]
     - opcode
     - 00 read request, 01 write request, 10 read response, 11 write response
   * - [45:44]
     - status
     - 00 OK, 01 ERROR, 0 in requests and ignored there
   * - [43:40]
     - hop count
     - nodes to pass before the target node
   * - [39:32]
     - address
     - register address (section 3)
   * - [31:0]
     - data
     - write data in a write request, read data in a read response

2.2  Node
---------

Every frame taken from ``ring_in`` leaves on ``ring_out`` one cycle later,
unless it is a request that this node answers later. The node handles a frame
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Frame
     - Handling
   * - request, hop count not 0
     - forwarded with the hop count less one
   * - request, hop count 0
     - executed here and replaced by its response with hop count 0. A
       response carries the request's address.
   * - response
     - forwarded unchanged
   * - request, hop count 0, while a response is delayed
     - forwarded unchanged

A response is delayed only for a policy write or a snapshot request while the
core acts on it. The core acts on it within 64 ``ring_clk`` cycles of the edge
that takes the request, and the response then leaves in the first cycle in
which no arriving frame is sent. The ring master keeps at most one request
outstanding.

3  Registers
============

3.1  Register map
-----------------

The registers of the node are listed below. Unused bits read 0 and are ignored
on writes. The counter registers and their reset are in the core, the others in
the ring.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``policy_hbh``
     - RW
     - 0x3 (ring)
     - [2:0] Hop-by-Hop policy
   * - 0x01
     - ``policy_dst``
     - RW
     - 0x3 (ring)
     - [2:0] Destination Options policy
   * - 0x02
     - ``policy_rt``
     - RW
     - 0x2 (ring)
     - [2:1] Routing policy, [0] reads 0
   * - 0x03
     - ``policy_frag``
     - RW
     - 0x2 (ring)
     - [2:1] Fragment policy, [0] reads 0
   * - 0x08
     - ``status``
     - RO
     - live
     - [0] core ready, [1] BIST running
   * - 0x10
     - ``cnt_packets``
     - RO
     - 0 (ring)
     - [31:0] snapshot of ``packets``
   * - 0x11
     - ``cnt_modified``
     - RO
     - 0 (ring)
     - [31:0] snapshot of ``modified``
   * - 0x12
     - ``cnt_passed``
     - RO
     - 0 (ring)
     - [31:0] snapshot of ``passed``
   * - 0x13
     - ``cnt_headers_removed``
     - RO
     - 0 (ring)
     - [31:0] snapshot of ``headers_removed``
   * - 0x14
     - ``cnt_protocol_errors``
     - RO
     - 0 (ring)
     - [31:0] snapshot of ``protocol_errors``
   * - 0x1F
     - ``snapshot``
     - WO
     -
     - any write takes a snapshot of all five counters

3.2  Policy fields
------------------

Each policy register holds the three bits below for its header type. Their
effect is defined in the specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``remove_padding``
     - remove padding-only headers of this type, HBH and DST only
   * - 1
     - ``remove_repeat``
     - remove repeats of this type
   * - 2
     - ``pass``
     - a packet holding this type passes unchanged with reason POLICY

3.3  Status fields
------------------

The status register reads the live state below, synchronized into
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - core ready
     - 1 once the core, after its reset, has loaded its policy copy, so the
       ingress may open. 0 while the core is in reset.
   * - 1
     - BIST running
     - 1 from a BIST start to its done, including the wait for the pipeline
       to empty

3.4  Responses
--------------

The response to each request is given below. "Core in reset" means the ring's
synchronized copy of ``rst_n``, which follows each edge of the pin within 4
``ring_clk`` cycles. A write response to a writable register carries the
request's data, and every other ERROR response carries data 0.

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 18 30

   * - Request
     - Condition
     - Status
     - Data
     - Sent
   * - read 0x00 to 0x03
     - always
     - OK
     - register
     - next cycle
   * - write 0x00 to 0x03
     - core running
     - OK
     - request data
     - once the core holds a copy that includes the write
   * - write 0x00 to 0x03
     - core in reset
     - ERROR
     - request data
     - next cycle, register written
   * - read 0x08
     - always
     - OK
     - status
     - next cycle
   * - read 0x10 to 0x14
     - core running
     - OK
     - snapshot value
     - next cycle
   * - read 0x10 to 0x14
     - core in reset
     - ERROR
     - 0
     - next cycle
   * - write 0x1F
     - core running
     - OK
     - request data
     - after the copy
   * - write 0x1F
     - core in reset
     - ERROR
     - request data
     - next cycle, no copy
   * - write 0x08, 0x10 to 0x14
     - always
     - ERROR
     - 0
     - next cycle, nothing written
   * - read 0x1F
     - always
     - ERROR
     - 0
     - next cycle
   * - any other address
     - always
     - ERROR
     - 0
     - next cycle

A delayed write response becomes ERROR, with the register still written, if
the ring sees the core enter reset before the core has acted on the request.
A response that is already OK stays OK if the core enters reset before the
response is sent. A read of 0x10 to 0x14 in the 4
``ring_clk`` cycles after ``rst_n`` falls, before the ring sees the core
reset, returns OK with the last snapshot. The snapshot registers sit in the
ring node, so a core reset does not clear them, and a read after the core
is running again returns the last snapshot until a new one is taken. A ring
reset clears them to 0.

4  TAP
======

4.1  Instructions
-----------------

The state machine, the instruction register, BYPASS and IDCODE follow IEEE
1149.1. The block has no boundary-scan register and no EXTEST, SAMPLE or
PRELOAD instruction, and ``tdo`` is driven to 0 outside Shift-IR and
Shift-DR. The instruction register has 4 bits, captures 0001 and is shifted
least significant bit first. The instructions are listed
below, and any other code selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Code
     - Instruction
     - Length
     - Data register
   * - 1111
     - BYPASS
     - 1
     - captures 0
   * - 0001
     - IDCODE
     - 32
     - captures the identification code, instruction after reset
   * - 1000
     - MBIST_CTRL
     - 1
     - captures and updates the BIST start level
   * - 1001
     - MBIST_STATUS
     - 13
     - captures the BIST status, update has no effect
   * - 1010
     - SCAN_CTRL
     - 1
     - captures and updates ``test_mode``

Data registers shift least significant bit first. The instruction register,
the BIST start level and ``test_mode`` are loaded on the falling edge of
``tck`` in Update-IR or Update-DR. Test-Logic-Reset selects IDCODE and clears
the start level and ``test_mode`` on the falling edge too, so an update or a
reset takes effect while ``tck`` is stopped low after it. ``trst_n`` sets the
same values asynchronously.

4.2  Data registers
-------------------

The identification code is 0x14E48001, with the fields below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - [31:28]
     - version
     - 0x1
   * - [27:12]
     - part number
     - 0x4E48
   * - [11:1]
     - manufacturer
     - 0x000, a parameter set at chip integration
   * - [0]
     - fixed
     - 1

The MBIST_STATUS register holds the fields below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - done
     - the last run has finished, from the held status
   * - [1]
     - fail
     - any macro failed, 0 while done is 0
   * - [2]
     - running
     - a run or its wait for an empty pipeline is in progress
   * - [12:3]
     - macro fail
     - bit 3 + i for macro i (0 to 7 ``tdata`` words, 8 ``tkeep``, 9
       ``tuser``), 0 while done is 0

MBIST_CTRL bit 0 is the start level. A run starts when the core sees the level
high after it has seen it low (specification, section 8.1). Done and the fail
bits are cleared in the core when a run starts and by a core reset.

Done and the ten fail bits each pass a two-stage synchronizer on ``tck``, and
the TAP takes the eleven bits into a held status only when two successive
synchronized samples agree. MBIST_STATUS shows the held done and, while it is
1, the held fail bits, so a capture that reads done 1 reads the fail bits of
that run. A change in the core reaches the held status at the fourth or fifth
rising edge of ``tck`` after it. A done pulse shorter than a ``tck`` period
is never shown. A run that ends while another start waits gives such a pulse,
and the TAP then shows the next run's result. After a core reset the TAP shows
the last run's done and fail bits until the cleared values reach the held
status. Running passes a synchronizer of its own and reaches the TAP at the
second or third rising edge.

SCAN_CTRL bit 0 is ``test_mode``, which bypasses the reset synchronizers and
enables ``scan_out``. It must be 0 in functional operation.

5  Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each port does while each reset is asserted and in the first
cycles after it is released. The full outcome of each reset is given in the
specification, section 6.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - From the fifth ``clk`` edge after ``rst_n`` falls, ``m_axis_tvalid``
       is 0, and a packet that starts after the fall is dropped. A leaving
       packet ends without ``tlast``. Ring accesses to core state give ERROR
       (section 3.4).
     - A packet that starts before the policy reload completes is dropped
       whole, and so is any packet that starts in the first 4 ``clk`` cycles.
       The reload completes within 64 ``ring_clk`` cycles of the later of the
       releases of ``rst_n`` and ``ring_rst_n``, and the next packet start is
       accepted.
   * - ``ring_rst_n``
     - Frames are dropped without a response and ``ring_out_valid`` is 0.
       The streams run on.
     - Frames at the first three ``ring_clk`` rising edges are dropped, a
       frame at the fourth may be taken, and frames from the fifth on are
       taken.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset and ``tdo`` is 0.
     - The first ``tck`` rising edge is honoured.

6  Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring policy write against the core's policy reload
     - Order free. Both go through the one transfer engine, one after the
       other. The core ends with the latest register values, and the write
       response follows the transfer that includes the write. A write taken
       in the ``ring_clk`` cycle in which a transfer starts is not in that
       transfer, and one more transfer follows for it.
   * - Ring policy write against the transfer at the end of a ring reset
     - Order free, as above.
   * - Policy change in mid-packet
     - A packet uses the policy copy that the core held when its first beat
       was accepted, for all its headers. A packet whose first beat is at the
       pins in the ``clk`` cycle in which the core loads a new copy uses the
       old copy, and one that starts in the next cycle uses the new. A packet
       that starts after the write response arrives uses the new value, and
       one that starts before the write request is sent uses the old. A
       packet in between uses one of the two, whole.
   * - Policy reload after a core reset against a packet start
     - A packet whose first beat is at the pins in the ``clk`` cycle in which
       the core loads its copy is dropped whole. A packet that starts in the
       next cycle is accepted, unless a BIST run has closed the ingress.
   * - Policy transfer at the end of a ring reset against packet starts
     - Packets use the core's old copy until the core has loaded the reset
       values. The core loads them within 64 ``ring_clk`` cycles of the
       release of ``ring_rst_n``. No response marks that point, and core
       ready stays 1 throughout. A master that needs a known point writes a
       policy register after the ring reset and waits for the response.
   * - Writes to two policy registers in turn
     - Each write is transferred on its own. A packet that starts between the
       two responses may use the new value of the first register with the old
       value of the second.
   * - Counter increment in the cycle of a snapshot copy
     - The snapshot holds the value before the increment. The increment stays
       in the counter and appears in the next snapshot.
   * - Ring write to a counter address against a counter increment
     - The write is answered ERROR and writes nothing (section 3.4), so the
       increment is kept. Only a core reset clears the counters.
   * - Counter at its largest value
     - The counter wraps to 0 with no flag.
   * - BIST start during traffic
     - The packet in progress is accepted whole, and the ingress closes at
       the next packet start. Accepted packets leave intact, and the run
       starts once the pipeline is empty. Packets that start while the
       ingress is closed are dropped whole and not counted. The ingress opens
       at the first packet start after done, if the core is ready.
   * - BIST start during a run
     - A level held high has no effect. A level that falls and rises again
       during the run starts one more run when the first ends. The first
       run's done then lasts one ``clk`` cycle and is not shown, and
       MBIST_STATUS shows the second run's result (section 4.2).
   * - BIST start while the core waits for its policy reload
     - The run starts once the pipeline is empty, and the reload goes on. The
       ingress opens at the first packet start after both are done.
   * - Policy write or snapshot during a BIST run
     - Handled as at any other time.
   * - MBIST_STATUS capture as a run ends
     - Running reaches the TAP before done (section 4.2), so one capture can
       read both as 0. The fail bits read 0 until done reads 1 and hold from
       then on. A run has ended when done reads 1.
   * - Core reset during a BIST run
     - The run stops and its status is cleared. A start level that is still
       high starts no run until it has been seen low.
   * - Core reset after a BIST run
     - Done and the fail bits are cleared in the core. MBIST_STATUS shows the
       run's done and fail bits until the cleared values reach the held
       status (section 4.2), and 0 from then on.
   * - TAP reset during a BIST run
     - The run completes, and its status stays readable. The cleared start
       level arms the core for a later start. Test-Logic-Reset reached with
       ``tms`` has the same effect as ``trst_n``.
   * - Ring access during a core reset
     - As in section 3.4. Policy registers stay readable and writable, and a
       policy write made during the reset reaches the core with the reload.
   * - Ring access during a ring reset
     - Dropped, with no response (section 5).
   * - Core reset during the policy handshake
     - Both ends of the handshake are cleared. A delayed write response is
       sent as OK if the core took the copy before the ring saw the reset,
       and as ERROR otherwise. In both cases the register is written, and the
       core reloads after release.
   * - Ring reset during the policy handshake
     - Both ends are cleared and a delayed response is lost. The registers
       return to their reset values, which the core loads after release.
   * - Core reset during the snapshot handshake
     - The response is sent as OK if the ring took the copy before it saw the
       reset, and as ERROR otherwise. The snapshot registers keep the earlier
       snapshot, or the new one if the ring took the copy.
   * - Ring reset during the snapshot handshake
     - The response is lost, and the snapshot registers are cleared to 0.
   * - Ring reset while the core waits for its reload
     - The reload waits for the ring and then carries the reset values.
   * - Core reset during a packet
     - Input beats are dropped, and an output packet ends without ``tlast``.
   * - Hop-count 0 request while a response is delayed
     - Forwarded unchanged, outside the one-request rule of the ring master.
       The delayed response follows.
   * - Delayed response ready as a frame arrives
     - The arriving frame is sent first.
