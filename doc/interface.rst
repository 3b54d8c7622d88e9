Amadora-ROB interface
=====================

Amadora-ROB is the exchange load-balancing and frame-reordering block that sits
between one port group of four 64GFC ports and the four members of a fabric
trunk. This document states what is seen at its ports and registers, fully
enough to build a testbench and a reference model from it. The top module is
``amadora_rob``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - 1.175 GHz (851 ps). Data path and every memory.
   * - ``clk_port``
     - in
     - 587.5 MHz, ``clk_core`` divided by two at the PLL. Rising edges are
       aligned with every second rising edge of ``clk_core`` at the pins.
   * - ``clk_trunk``
     - in
     - 1.25 GHz fabric clock, asynchronous to the others.
   * - ``clk_ring``
     - in
     - 200 MHz register ring clock, asynchronous.
   * - ``scan_clk``
     - in
     - 100 MHz tester clock, used only when ``test_mode`` is 1.
   * - ``rst_core_n``, ``rst_port_n``, ``rst_trunk_n``, ``rst_ring_n``
     - in
     - Active-low resets of the four functional domains. Each may be asserted
       asynchronously at any time, alone or together, and is released
       through a synchronizer in its own domain.
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 selects ``scan_clk`` on every functional tree.
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in / out
     - Sixteen scan chains. ``scan_out`` is 0 whenever ``scan_en`` is 0.

All data ports are sampled and driven on rising edges. The testbench must hold
``test_mode`` and ``scan_en`` at 0 in functional runs.

Frame format
------------

A frame is a byte stream that starts with a four-byte SOF delimiter, then the
24-byte Fibre Channel header, then payload and CRC. The block never reads or
checks the payload or CRC. Frames are 64 to 2176 bytes long. Byte *k* of a
word is carried on data bits ``[8k+7:8k]``.

On the port interface a word is 256 bits (32 bytes). On a trunk a beat is 64
bits (8 bytes), and beat *k* of a frame carries bytes ``8k`` to ``8k+7``. A
frame therefore has 2 to 68 words on a port and 8 to 272 beats on a trunk.

.. list-table:: Header fields used by the block
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 0 to 3
     - SOF delimiter
     - ``BC B5 56 56`` (SOFi3) starts a sequence; any other value is treated
       as a normal SOF
   * - 5 to 7
     - D_ID (byte 5 most significant)
     - exchange key
   * - 9 to 11
     - S_ID
     - exchange key
   * - 13 to 15
     - F_CTL
     - bit 21 is First_Sequence (bit 23 is the most significant bit of byte 13)
   * - 18 to 19
     - SEQ_CNT (byte 18 most significant)
     - order within the exchange
   * - 20 to 21
     - OX_ID
     - exchange key

An exchange is identified by {S_ID, D_ID, OX_ID}. The frame *opens the
exchange* when it has a SOFi3 delimiter, or when First_Sequence is set and
SEQ_CNT is 0.

The last word or beat of a frame carries ``eof`` and a byte count. On a port
lane the count is 1 to 32 (coded 0 to 31 as count - 1); on a trunk it is 1 to 8
(coded 0 to 7). Bytes beyond the count are don't-care. The ``error`` flag is
read only with ``eof`` and marks a frame whose end was cut off (see Resets).
A frame that arrives with ``error`` set is forwarded with ``error`` set.

Port interface (east edge, ``clk_port``)
----------------------------------------

Each direction carries 512 bits per ``clk_port`` cycle as two 256-bit lanes.
Lane 0 holds bits ``[255:0]`` and lane 1 bits ``[511:256]``. When both lanes
carry words, lane 0 is the earlier one, whatever their streams.

.. list-table:: port_rx (ingress, into the block)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``port_rx_valid[1:0]``
     - in
     - lane holds a word
   * - ``port_rx_data[511:0]``
     - in
     - lane data
   * - ``port_rx_stream[3:0]``
     - in
     - 2 bits a lane: FC port of the group, 0 to 3
   * - ``port_rx_sof[1:0]``, ``port_rx_eof[1:0]``
     - in
     - first and last word of a frame (both set for no legal frame)
   * - ``port_rx_bytes[9:0]``
     - in
     - 5 bits a lane: byte count - 1 of the last word
   * - ``port_rx_error[1:0]``
     - in
     - frame is cut off; read with eof
   * - ``port_rx_ready``
     - out
     - the block can take traffic (see Credits)
   * - ``port_rx_credit[7:0]``
     - out
     - 2 bits a stream: words returned this cycle, 0 to 2

.. list-table:: port_tx (egress, out of the block)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``port_tx_valid[1:0]``
     - out
     - lane holds a word
   * - ``port_tx_data[511:0]``
     - out
     - lane data
   * - ``port_tx_stream[5:0]``
     - out
     - 3 bits a lane: 0 to 3 for frames cut through from trunk 0 to 3, 4 for
       frames released from the reorder buffer
   * - ``port_tx_sof[1:0]``, ``port_tx_eof[1:0]``, ``port_tx_bytes[9:0]``, ``port_tx_error[1:0]``
     - out
     - as for port_rx
   * - ``port_tx_ready``
     - in
     - the neighbor can take traffic
   * - ``port_tx_credit[9:0]``
     - in
     - 2 bits a stream (0 to 4): words granted this cycle, 0 to 2

Trunk interface (west edge, ``clk_trunk``)
------------------------------------------

Four links each way, one per trunk member. Member *t* uses bit *t* of each
one-bit-a-link port and the *t*-th field of the others.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``trunk_tx_valid[3:0]``, ``trunk_tx_sof[3:0]``, ``trunk_tx_eof[3:0]``, ``trunk_tx_error[3:0]``
     - out
     - ingress frames toward the fabric
   * - ``trunk_tx_data[255:0]``
     - out
     - 64 bits a link
   * - ``trunk_tx_bytes[11:0]``
     - out
     - 3 bits a link: byte count - 1 of the last beat
   * - ``trunk_tx_ready[3:0]``
     - in
     - fabric can take traffic on the link
   * - ``trunk_tx_credit[3:0]``
     - in
     - one beat granted
   * - ``trunk_rx_valid[3:0]``, ``trunk_rx_sof[3:0]``, ``trunk_rx_eof[3:0]``, ``trunk_rx_error[3:0]``
     - in
     - egress frames from the fabric
   * - ``trunk_rx_data[255:0]``, ``trunk_rx_bytes[11:0]``
     - in
     - as for trunk_tx
   * - ``trunk_rx_ready[3:0]``
     - out
     - the block can take traffic on the link
   * - ``trunk_rx_credit[3:0]``
     - out
     - one beat returned
   * - ``trunk_link_up[3:0]``
     - in
     - member is up. Asynchronous, level.

Credits
-------

Every stream interface is credit based, with a ready signal in each direction
so that both ends can reload their counts after a reset.

* A sender sends nothing while the receiver's ready is low.
* When ready rises, the sender's credit count is loaded with the receiver's
  initial credits, given below. Credits returned after that add to it.
* A sender sends a word (or beat) only while its credit count for that stream
  is above zero, and each word or beat costs one credit.
* A sender may still send at the edge at which it first samples ready low,
  and sends nothing from the next edge on. A word that reaches a receiver
  whose ready is low is lost.
* A receiver keeps its ready low for at least two cycles once it has lowered
  it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ready
     - Initial credits
     - Credit return
   * - port_rx
     - ``port_rx_ready`` from the block
     - 4 words for each stream
     - ``port_rx_credit`` when the block frees a word of its ingress buffer
   * - port_tx
     - ``port_tx_ready`` from the neighbor
     - 8 words for each of the five streams
     - ``port_tx_credit``
   * - trunk_rx
     - ``trunk_rx_ready[t]`` from the block
     - 64 beats
     - ``trunk_rx_credit[t]`` when the block reads a beat of its FIFO
   * - trunk_tx
     - ``trunk_tx_ready[t]`` from the fabric
     - 64 beats
     - ``trunk_tx_credit[t]``

The block holds at most 15 port_tx credits a stream and 127 trunk_tx credits a
link. A neighbor must not grant more.

The block samples ``port_tx_ready`` at each ``clk_port`` edge and drives a word
on port_tx only at an edge whose two edges before it both sampled ready high.
When ready falls, the words still on their way to the port output register
wait in the block. They leave first after ready rises, with the credits loaded
then, so a frame none of whose words had been driven up to the edge that first
sampled ready low leaves whole and in its order. The rest of a frame whose
first words had been driven is discarded, and the next word of that stream is
the sof of the next frame. ``CUT_OFF`` counts no frame for a fall of ready.

Ingress direction
-----------------

Words of a stream are taken in order into the ingress buffer, four words per
stream. A frame keeps one stream from sof to eof, and streams may interleave
word by word on the lanes.

For each frame the block forms a hash of {S_ID, D_ID, OX_ID} and selects a
member by the programmed weights (register ``WEIGHTS``) among the eligible
members. A member is eligible when its bit in ``MEMBER_ENABLE`` is set and
``trunk_link_up`` is high for it. Let ``w[i]`` be the weight of eligible member
*i* (0 for others), ``T`` their sum and ``h`` the 8-bit hash. The selected
member is the lowest *i* with ``(h * T) >> 8 < w[0] + ... + w[i]``. When ``T``
is 0, no member is selected.

The hash ``h`` is the XOR of the eleven bytes D_ID[23:16], D_ID[15:8],
D_ID[7:0], S_ID[23:16], S_ID[15:8], S_ID[7:0], OX_ID[15:8], OX_ID[7:0],
and the three sums (D_ID[7:0] + S_ID[7:0]), (OX_ID[7:0] + D_ID[15:8]) and
(OX_ID[15:8] + S_ID[15:8]), each modulo 256.

The selection uses the weights and eligible members in effect when the
frame's first word arrives at port_rx. It is kept while that word waits in
the ingress buffer, whatever is written to ``WEIGHTS`` meanwhile. The checks
below use the state of the cycle in which the frame leaves the buffer.

The frame goes to the eligible member with the least fill that is neither
congested nor occupied (lowest number on a tie), and ``RESTEERED`` counts it,
when:

* no member was selected (``T`` was 0),
* the selected member is no longer eligible,
* it is congested: its staging and trunk_tx FIFO hold more than ``CONGEST``
  beats, or
* it is occupied: another stream's unfinished frame is committed to it.

.. list-table:: Weight sum changing while a first word waits
   :header-rows: 1

   * - ``T`` at arrival
     - ``T`` when it leaves
     - Member
     - ``RESTEERED``
   * - 0
     - above 0
     - least fill, as above
     - counts it
   * - above 0
     - 0
     - the one selected at arrival, unless congested, occupied or no longer
       eligible
     - does not count it

When every eligible member is occupied or congested, the frame waits until one
is not. With four streams and four members a member is always free of other
streams' frames, so four streams reach one word per core cycle together.

A frame goes to its member whole. When no member is eligible, the frame is
discarded and counted in ``DISCARDED``. When a member goes down (its link goes
down or its enable bit is cleared), the unsent rest of each frame committed to
it is ended at ``trunk_tx`` with eof and error, and the rest of its words are
discarded and counted.

Egress direction
----------------

Frames arrive on the four trunk_rx links. Frames of one link keep their
order. For every frame the block finds the exchange's context: the expected
count ``E`` of its next frame, stored in a set-associative table of 1,024
entries (256 sets of four ways). The context is found by an 8-bit index and an
18-bit tag, both hashes of {S_ID, D_ID, OX_ID}. The hashes and the choice of
the way that a new exchange takes are given in the microarchitecture notes
(Context table). They are not part of this interface, and only the bench's
replacement case, which checks that choice, depends on which exchanges share a
set.

Output streams
~~~~~~~~~~~~~~

A frame leaves on one of five output streams. Stream *t* (0 to 3) carries
frames of trunk *t* that cut through, in arrival order. Stream 4 carries frames
released from the reorder buffer. A stream never interleaves two frames;
different streams interleave word by word.

Ordering rules
~~~~~~~~~~~~~~

The rules are applied per exchange, with counts compared modulo 2^16. Let
``d = (SEQ_CNT - E) mod 2^16``.

1. **Opening.** A frame that opens the exchange (see Frame format) starts
   the exchange again, so that ``E`` is set to its SEQ_CNT and rule 2
   applies, when it finds no context, when it finds one with ``d`` of 32768
   or more, or when the exchange's context was made by a miss (rule 5) whose
   frame is still held. The last case covers frames 0 and 1 of a new
   exchange arriving swapped: frame 0 cuts through and frame 1 follows it on
   stream 4 once frame 0 has ended.
2. **In order** (``d = 0``). The frame cuts through on stream *t* and ``E``
   becomes SEQ_CNT + 1, unless the exchange's previous in-order frame, or a
   frame that a timeout sent on stream 4 behind ``E``, has not yet ended at
   the port output on another stream:

   * if that frame is on stream 4, the new frame is queued on stream 4 behind
     it, and ``E`` advances;
   * if it is on another cut-through stream, the new frame is held, and ``E``
     does not advance.

3. **Early** (``d`` from 1 to 32767). The frame is held in the reorder
   buffer.
4. **Late** (``d`` of 32768 or more, not opening). The frame passes through
   at once on stream *t*, and ``LATE`` counts it. Duplicates fall here.
5. **Miss.** A frame that finds no context and does not open the exchange
   gets a context with ``E = SEQ_CNT - 255`` and is held. Frames that follow
   it with counts up to 32,767 above that ``E`` are held too, so lower counts
   that arrive before the timeout go out ahead of it.
6. **Release.** The held frame whose count equals ``E`` (if any) is released
   on stream 4, and ``E`` advances past it, when one of these happens: a frame
   of the exchange is sent on stream 4 (queued or released), a frame of the
   exchange ends at the port output on a cut-through stream, or a timeout
   moves ``E``. Released frames therefore chain. A held frame is sent only
   after all of its words have arrived, and is released only while the
   exchange's last in-order frame is not still leaving on a cut-through
   stream; otherwise the end of that frame brings the release.
7. **Timeout.** A held frame that has waited ``TIMEOUT`` without release makes
   ``E`` jump to the smallest count held for its exchange. The counts skipped
   are added to ``LOST``. A timeout adds nothing to ``LOST`` while the frame
   whose miss made the context is still held. The release rule then goes on
   from there. A frame of the exchange that arrives while the timeout is served
   is decided either before the jump, and is then among the counts held, or
   after it. ``E`` never moves back. The smallest count held is found
   counting up from 32,768 below the count of the frame that timed out. When
   it is behind ``E``, its frame leaves on stream 4 without changing ``E`` or
   ``LOST``, and the timeout is served again. ``LOST`` counts skipped counts,
   so it can include frames that left earlier because they were late, passed
   for lack of a way, or belonged to a context that was since replaced.
8. **No free way.** A frame that misses when all four ways of its set are in
   use (each has a frame held or not yet ended at the port output) passes
   through at once on stream *t* and is counted in ``NOWAY``.

As a result, frames of one exchange leave the port output whole and in
SEQ_CNT order, except frames that are late, past a timeout, or passed for lack
of a way. A frame of an exchange starts at the port output only after the
exchange's previous in-order frame has ended there, unless both are on the same
stream. Frames that are late, past a timeout or passed for lack of a way do not
count as in-order frames here.

Window full and page exhaustion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer has 256 pages of 256 bytes (8 words). The window has
``WINDOW_DEPTH`` entries (parameter; 48 to 160).

* A frame is held, or queued on stream 4, only when a window entry is free
  and nine pages are free beyond those reserved for other held frames still
  being written. It then
  reserves nine pages and returns the unused ones at its eof.
* Otherwise only its trunk stops: the frame waits at the head of its trunk,
  and its context is looked up again before it goes on. Frames on the other
  trunks keep flowing, and the cut-through ones among them free entries.
* A frame that waits on a stopped trunk beyond the timeout of its exchange is
  counted lost by that timeout and later passes through as late.

Throughput
~~~~~~~~~~

Each direction moves one 256-bit word per core cycle, for frames of every
length from 64 to 2176 bytes, when exchanges are spread evenly over the
trunks: uniformly hashed exchanges on four port streams in ingress, and frames
arriving in order on all four trunks in egress, with all credits available.
Stream 4 and the cut-through streams share the one word per core cycle of the
port output.

Latency
~~~~~~~

Latency is bounded for a frame on an idle path with credits available, and
each direction is measured twice. The pin measure is what the neighbors see.
It includes the trunk and port cycles of the crossings, so it moves with the
phase of the asynchronous trunk clock. The core measure counts core cycles
between two registers of the block and does not depend on that phase.

.. list-table::
   :header-rows: 1

   * - Measure
     - From
     - To
     - Limit
   * - Ingress, pins
     - the ``clk_port`` edge that samples the sof word at port_rx
     - the ``clk_trunk`` edge that drives the first beat at trunk_tx
     - 8 core cycles plus 5 trunk cycles (10.81 ns)
   * - Ingress, core
     - the first core cycle in which the sof word is in the port input
       register
     - the core cycle in which the first beat is written into the trunk FIFO
     - 8 core cycles
   * - Egress in order, pins
     - the ``clk_trunk`` edge that samples the first beat at trunk_rx
     - the ``clk_port`` edge that drives the sof word at port_tx
     - 12 core cycles plus 4 trunk cycles plus 2 port cycles (16.82 ns)
   * - Egress in order, core
     - the core cycle in which the first beat is read from the trunk FIFO
     - the first core cycle in which the sof word is in the port output
       register
     - 12 core cycles

The testbench checks the pin measures on its probe frames, which are single
frames sent to an idle block in the workload, link-down, ring and
new-exchange runs. Its netlist runs check only these.

The core measures are checked by probes bound into the RTL hierarchy
(``tb/latency_probes.sv``). They run with every run of the testbench on the
RTL (``make check_latency``) and never on a netlist. The sign-off's own runs
of the testbench leave them out too, because those runs may not reach inside
the design. A probe counts every frame whose path stays idle from its start
point to its end point. That takes in all the probe frames of the testbench
and the single frames of its directed cases.

* Ingress. No word of another port stream enters the port input register, no
  other beat is written into a trunk FIFO, the set of eligible members is
  not empty and does not change, and every trunk FIFO has room.
* Egress. The lookup decides the frame in order onto its own cut-through
  stream (a decision that ``CUT_THROUGH`` counts), with no retry. No beat is
  read from another trunk's FIFO, and no other frame is decided, merged,
  passed by the output mux or held in the port output register. The output
  mux has a credit for the stream, and ``port_tx_ready`` is high.

A counted frame fails the run as soon as it passes its limit. Each run ends
with one line a direction, for example ``ingress latency: worst 7 core cycles
of 17 idle frames, limit 8``. The plusargs ``+ingress_latency_limit=N`` and
``+egress_latency_limit=N`` set other limits. With each limit one cycle below
the worst count in the table below, every run that counts a frame failed.

.. list-table:: Worst latency, RTL testbench, commit e9d222e
   :header-rows: 1

   * - Measure
     - Worst
     - Limit
     - Frames
   * - Ingress, pins
     - 10.804 ns (ring run)
     - 10.81 ns
     - 45
   * - Ingress, core
     - 7 core cycles
     - 8 core cycles
     - 67 (17 workload, 24 link-down, 26 ring)
   * - Egress in order, pins
     - 13.546 ns (workload run)
     - 16.82 ns
     - 13
   * - Egress in order, core
     - 12 core cycles
     - 12 core cycles
     - 468 (12 workload, 260 reorder, 103 timeout, 37 window-full,
       54 new-exchange, 2 reset-trunk)

Every counted ingress frame took 7 core cycles. Egress frames took 11 or 12,
depending on the phase of the port clock when the sof word reaches the
pairing stage, because the port output register loads only on every second
core edge. The egress limit is therefore met with no cycle to spare.

Resets
------

A domain in reset takes no transfer and returns no credit, and the ready
signals it drives or qualifies are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Seen at the ports
   * - ``rst_port_n``
     - port input and output registers, pairing, credit counts of port_tx
     - ``port_rx_ready`` low; port_tx sends nothing. A frame cut off in
       ingress is ended at trunk_tx with eof and error. A frame cut off in
       egress is not ended at port_tx (the port side is in reset). The lanes
       of the first ``clk_port`` edge in reset are lost. The core discards the
       rest of every frame that had begun to leave on port_tx, and frames none
       of whose words had left leave whole after the reset, as after a fall of
       ``port_tx_ready``. ``CUT_OFF`` counts every frame discarded and every
       frame whose eof was in the lanes of that edge or of the edge before,
       which the neighbor does not take.
   * - ``rst_trunk_n``
     - trunk links and the trunk side of all eight FIFOs
     - ``trunk_rx_ready`` and trunk_tx traffic stop. Egress frames cut off by
       the FIFO reset are ended with eof and error, both those cutting
       through and those being held (a held one keeps its place in the
       exchange's order and leaves with error). ``CUT_OFF`` counts a held
       one only when it is released on stream 4. Ingress frames cut off are
       dropped and counted in ``DISCARDED``.
   * - ``rst_core_n``
     - every core unit, both sides of all eight FIFOs, the context table (by
       a sweep), the window and reorder buffer, registers and counters
     - ``port_rx_ready`` and ``trunk_rx_ready`` low until the sweep of the
       context table has ended (256 core cycles after the reset). Partial
       frames on trunk_tx are ended with eof and error. Partial frames on
       port_tx are ended with eof and error.
   * - ``rst_ring_n``
     - the ring node
     - the ring passes nothing; registers keep their values. See Register
       ring for packets that the reset cuts.

A frame that a trunk reset and a port reset both cut is counted once, in
``DISCARDED`` in ingress and in ``CUT_OFF`` in egress, whichever reset comes
first. This includes an egress frame that the trunk reset cuts while it is
held and that the port reset cuts again as it leaves on stream 4.

Each two-clock FIFO is cleared on both sides when either of its domains is
reset, and neither side uses it until both have left reset. Credits are
restored by the ready signals: after a reset, every interface starts again
from its initial credits, and words sent before ready fell but not yet taken
are lost (the sender must count them as gone).

After its port (trunk) reset the block loads the initial credits if
``port_tx_ready`` (``trunk_tx_ready``) is high. A neighbor whose ready stays
high through that reset must by then hold no word from the block and owe it no
credit.

The first transfer that a port accepts after a reset is the first one sent
after its ready rises.

Register ring
-------------

The ring node forwards 8-bit symbols from ``ring_in_data`` and
``ring_in_frame`` to ``ring_out_data`` and ``ring_out_frame`` on ``clk_ring``,
with a fixed delay of 8 cycles for every symbol: a symbol that the node
samples at edge k is sampled by the next node at edge k + 8.
``ring_node_id[3:0]`` is a static input.

A packet is six consecutive symbols with ``frame`` high:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Contents
   * - 0
     - node[7:4], opcode[3:0]
   * - 1
     - register address
   * - 2 to 5
     - data, most significant byte first

Opcodes: ``0x1`` write, ``0x2`` read. A packet whose node equals
``ring_node_id`` and whose opcode is 0x1 or 0x2 is served: it leaves the node
with opcode bit 3 set (0x9 or 0xA) and, for a read, the register's value in
symbols 2 to 5. If the core domain is in reset or the access does not finish
in time, it leaves with opcode ``0xD`` or ``0xE`` (bit 2 set: not served) and
the data unchanged. Every other packet and symbol passes unchanged. Between
packets ``frame`` must be low for at least one cycle, and for at least three
cycles between a write and a following read addressed to this node; a read
sent sooner is answered 0xE.

A packet of fewer than six symbols addressed to this node is not applied. A
write leaves as 0xD, and a read may leave as 0xA with the data symbols it has.

The node leaves its reset at the second rising edge of ``clk_ring`` that
samples ``rst_ring_n`` high, and samples symbols from the next edge on. A
reset can cut a packet short but leaves no tail of one, so no node behind
this one takes the rest of a packet for a new packet.

.. list-table:: Packets at a ring reset
   :header-rows: 1

   * - Packet
     - At ring_out
   * - passing the node when ``rst_ring_n`` falls
     - cut short: the symbols that had left form a short packet, and the
       rest are lost
   * - first symbol sampled before the node samples symbols again
     - dropped whole, with the symbols that come after the reset
   * - first symbol at the first edge at which the node samples symbols, or
       later
     - forwarded and served as usual

A packet that follows a cut packet by fewer than ten idle cycles may be
refused (0xD or 0xE).

A write takes effect in the core domain before the packet's last symbol leaves
the node. A read returns the value of one core cycle.

An access and a core reset resolve one way:

* A write answered 0xD has no effect.
* A write answered 0x9 takes effect, unless ``rst_core_n`` falls after the
  edge that samples its symbol 4 and before its last symbol leaves. The reset
  may then undo it.
* A read during which ``rst_core_n`` falls, from the edge that samples its
  symbol 0 until that symbol leaves, is refused (0xE) or answered 0xA with a
  value from before the reset.
* A packet whose symbol 0 is sampled fewer than ten cycles after
  ``rst_core_n`` rises may be refused.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x524F4201
     - block identity
   * - 0x01
     - ``MEMBER_ENABLE``
     - RW
     - 0xF
     - [3:0] member enabled
   * - 0x02
     - ``WEIGHTS``
     - RW
     - 0x1111
     - [4i+3:4i] weight of member *i*, 0 to 15
   * - 0x03
     - ``CONGEST``
     - RW
     - 48
     - [7:0] congestion threshold in beats
   * - 0x04
     - ``TIMEOUT``
     - RW
     - 256
     - [15:0] age step in core cycles, 0 stands for 65,536; a held frame
       times out after 16 steps (at least 15 full steps). Timeouts are served
       one at a time, taking timed-out frames in turn, in at most 16 core
       cycles each, so a frame times out at most 16 core cycles after its 16th
       step for each other timeout served in that time. Arriving frames can
       delay a timeout's context read by up to 32 core cycles, and releases
       chained ahead of its broadcast take two core cycles each.
   * - 0x05
     - ``STATUS``
     - RO
     - 
     - [3:0] trunk_link_up as seen by the core, [4] context sweep done
   * - 0x10
     - ``FRAMES_IN``
     - RO
     - 0
     - ingress frames sent to a member
   * - 0x11
     - ``RESTEERED``
     - RO
     - 0
     - ingress frames sent to another member than the hash selected
   * - 0x12
     - ``DISCARDED``
     - RO
     - 0
     - ingress frames discarded or cut off
   * - 0x13
     - ``CUT_THROUGH``
     - RO
     - 0
     - egress frames cut through in order
   * - 0x14
     - ``HELD``
     - RO
     - 0
     - egress frames held or queued on stream 4
   * - 0x15
     - ``RELEASED``
     - RO
     - 0
     - frames sent on stream 4
   * - 0x16
     - ``LOST``
     - RO
     - 0
     - counts skipped by timeouts
   * - 0x17
     - ``LATE``
     - RO
     - 0
     - frames passed as late
   * - 0x18
     - ``NOWAY``
     - RO
     - 0
     - frames passed for lack of a way
   * - 0x19
     - ``STOPS``
     - RO
     - 0
     - frames that stopped their trunk for lack of an entry or pages
   * - 0x1A
     - ``CUT_OFF``
     - RO
     - 0
     - egress frames ended with error or discarded by a reset
   * - 0x1F
     - ``SNAPSHOT``
     - WO
     - 
     - a write copies every counter into the values that reads return;
       reads return 0

Counters are 32 bits and wrap. They count from reset; reads of 0x10 to 0x1A
return the copy made by the last write of ``SNAPSHOT``. An event in the same
core cycle as the copy is counted in the next copy. Reads of unlisted
addresses return 0, and writes to them do nothing. Bits outside a field read 0
and ignore writes.
