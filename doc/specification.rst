Amadora-ROB specification
=========================

Amadora-ROB sits between one port group of four 64GFC ports and the four
members of a fabric trunk. In ingress it hashes each frame's exchange onto a
trunk member and re-steers frames away from members that are congested, busy
or down. In egress it merges the four trunks, looks up each exchange's
expected sequence count, cuts in-order frames through, and holds the others in
a reorder buffer until they can leave in order. The chip carries sixteen
copies. The block is one flat level, ``amadora_rob``, in ASAP7 at 1.175 GHz.

What is seen at the ports and registers is specified in *Amadora-ROB
interface*. The units and the signals between them are in *Amadora-ROB
microarchitecture*. This document is the plan: clocks, modes, memories,
floorplan, clock trees, power and the sizes behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 851 ps
     - chip PLL, north pin
     - data path, all 45 macros, core side of the eight FIFOs
   * - ``clk_port``
     - 1,702 ps
     - same PLL divided by two, edges aligned with ``clk_core`` at the pins
     - port input and output registers
   * - ``clk_trunk``
     - 800 ps
     - fabric, asynchronous
     - trunk links, trunk side of the eight FIFOs
   * - ``clk_ring``
     - 5,000 ps
     - asynchronous
     - register ring node
   * - ``scan_clk``
     - 10,000 ps
     - tester
     - every flop in shift mode

* Two modes are signed off: ``func`` (``test_mode`` and ``scan_en`` low) and
  ``shift`` (both high). The shift constraints define ``scan_clk`` only.
* Each functional tree has a clock mux at its root that selects ``scan_clk``
  when ``test_mode`` is 1. Case analysis on ``test_mode`` picks the input, so
  no generated clock is declared.
* ``clk_port`` is its own clock on its pin, with the same PLL as ``clk_core``.
  Paths between the two are single-cycle both ways and carry 50 ps of setup
  uncertainty, because the divider's jitter adds to the core clock's. Every
  other clock has 25 ps of setup and 10 ps of hold uncertainty.
* The core learns the port phase from a toggle flop on ``clk_port`` sampled
  by ``clk_core``. This is a timed synchronous path, not a synchronizer.
* ``clk_trunk`` and ``clk_ring`` cross into the core through synchronizers,
  Gray-coded FIFO pointers and a handshake with held data. Each crossing is
  bounded by ``set_max_delay`` of 800 ps (the fastest period) without a hold
  check.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer in its own domain. All other flops
use the synchronized reset synchronously, so plain scan flops serve. In test
mode the synchronizers are bypassed so that the tester controls reset
directly.

What a reset of one domain alone does at the ports is stated in
*Amadora-ROB interface*, section Resets. The main points:

* A domain in reset takes no transfer and returns no credit, and every ready
  signal that depends on it is low. Both ends reload their credits when ready
  rises again, so no credit is lost or duplicated by a reset.
* Each two-clock FIFO is cleared on both sides when either side is reset. The
  side that stayed up ends its partly transferred frame with eof and error.
* After the core reset a sweep writes the invalid tag into all 1,024 context
  entries, one row a cycle (256 cycles). No egress traffic is accepted until
  it ends.

Data path
---------

Ingress takes at most 8 core cycles from the port input register to the
trunk FIFO write of a frame's first beat. Egress takes at most 12 core cycles
for an in-order frame from the trunk FIFO read of its first beat to the port
output register. Both are stage counts of the RTL, listed in *Amadora-ROB
microarchitecture*, section Latency budgets.

Throughput is one 256-bit word per core cycle in each direction. In ingress
each trunk FIFO takes one 64-bit beat per core cycle, a quarter of the
ingress rate, and a frame stays on one member until its eof. Four streams
therefore need four different members. A member that carries another
stream's unfinished frame counts as congested, so the steer moves a frame to
a free member, and with four streams and four members one is always free.

The release loop is fixed at two core cycles, broadcast and compare in the
first and select and start in the second, because a minimum frame is two
words and stream 4 reads one word per cycle.

Broadcast queue
---------------

A held frame is released by a broadcast of its exchange and count. The flight
tracker asks for one when a cut-through frame with a held successor ends at
the port output, and the decision asks for one when it queues a frame on
stream 4. Each can ask once a cycle. The requests wait in a queue in the
release loop, which starts a broadcast every two cycles, either from the
queue or as a chain after a release. A request that finds the queue full is
dropped, and its held frame then waits for the timeout (design review T1), so
the queue is sized never to fill.

We count over any span of *n* cycles in which the queue is never empty. The
loop starts at least floor(*n*/2) broadcasts in it, and each takes a request
or follows a chain.

* The port output moves one word a cycle and a frame has at least two words.
  Five frames can be open when the span starts, one a stream, so at most
  floor(*n*/2) + 3 frames end in it. Each tracker request is one of these
  ends on a cut-through stream.
* Each chain and each request of the decision puts one frame on the release
  queue, and that frame later ends on stream 4, where it counts against the
  same ends. A frame that has not ended yet holds its window entry until its
  read starts (WINDOW_DEPTH entries), then stands in the flight tracker's
  list of eight. The tracker's requests lag the port output by three cycles,
  which lets two more frames end on stream 4 uncounted.

The queue therefore holds at most 3 + WINDOW_DEPTH + 8 + 2 = WINDOW_DEPTH + 13
requests. It has 2^ceil(log2(WINDOW_DEPTH + 16)) entries, a power of two
because its pointers wrap, which is 64 at WINDOW_DEPTH 48. The release-burst
case of the testbench fills it to 9.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock
   * - reorder buffer, eight 256-bit banks
     - fakeram_256x64
     - 32
     - 16.72 x 42.0
     - clk_core
   * - exchange context table, four ways
     - fakeram7_256x34
     - 4
     - 8.93 x 42.0
     - clk_core
   * - page-link table
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - clk_core
   * - trunk FIFOs, one each way per trunk
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - write and read clocks

* Every macro sits behind a wrapper. The kit's simulation model of
  fakeregfile_64x64 has other ports than its Liberty view, so the project
  writes its own model of every macro from the Liberty pins.
* The reorder buffer holds 64 KB in 256 pages of 256 bytes (eight words).
  Word *w* of page *p* lies in bank (*p* + *w*) mod 8, row *p*, so that a
  frame's consecutive words fall in consecutive banks.
* Free pages are a 256-bit bitmap in flops with a pipelined find-first
  allocator that keeps two pages ready.
* The trunk FIFO macros hold the 64-bit beats. Their six sideband bits (sof,
  eof, error, byte count) are flops beside the macro.
* Every macro view is typical only and carries a 10% derate. Figures that rest
  on the macro views are estimates.

Window depth
------------

WINDOW_DEPTH sets how many frames can wait out of order before the timeout.
It does not change throughput. It is the main area lever, and the accepted
range is 48 to 160. Each entry costs about 226 synthesized cells, measured by
synthesizing the block at depths 48, 96 and 128 (runs record R01), where the
first estimate assumed 325.

The first full synthesis placed WINDOW_DEPTH at 48, the smallest accepted
depth, because even there the block lands above the 76,000 placed cells of
the first estimate (see the runs record R01). The trade is a shorter reorder
window: 48 frames can wait out of order before a trunk stops, and a full
window stops only the trunk whose next frame needs an entry.

The broadcast queue grows in steps, because its depth is the power of two
at or above WINDOW_DEPTH + 16. It has 64 entries up to WINDOW_DEPTH 48, 128
up to 112 and 256 up to 160. Each queue entry costs about 121 synthesized
cells with its clock gates, so the step above 48 adds about 7,700 cells.

Size
----

The requirements estimated about 76,000 placed cells, and the first plan gave
the units outside the window about 12,500 registers. At WINDOW_DEPTH 48 the
synthesized netlist holds 89,263 standard cells, 31,550 of them registers,
and 45 macros, and the layout places 109,167 cells. These measured figures
are the plan. The units outside the window hold 28,844 registers, most of
them 256-bit words that the function needs and the first estimate left out.
The design is neither padded nor cut toward the estimate.

The fix of design review T1 raises the release loop's broadcast queue from
8 to 64 entries of 44 bits (slot, tag and count). Synthesis of that RTL at
WINDOW_DEPTH 48 (``make synth``), counted by the same script, gives 95,468
standard cells and 34,023 registers. The release loop grows from 6,142 to
12,596 cells and from 997 to 3,470 registers, and the clock gates from 2,696
to 3,032 cells. The other units come to 585 cells fewer, none of them by
more than 5%. The synthesized cell area rises from 40,910 to 42,168 um2,
about 1.7 points of the core's utilization. Its layout R22 places 118,742
cells at 62.5% utilization, with 20,901 um2 of standard cells (runs record
"R19 and R20"), and R23, after the late-leaf step, 118,790 cells with
20,905 um2.

The mends of the timeout search, the port_tx stop, the steer's arbitration
and the ring's reset handshake (run record "R29 and R30") take synthesis at
WINDOW_DEPTH 48 from 95,468 to 106,078 standard cells and from 34,023 to
35,168 registers, and the synthesized cell area from 42,168 to 43,478 um2.
Four units carry almost all of it:

.. list-table:: Growth by unit from the RTL mends, WINDOW_DEPTH 48
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - timeout scan (search of every entry, pipelined)
     - 1,384
     - 6,867
     - 208
     - 581
   * - reorder window (entry vectors, passed marks)
     - 4,517
     - 6,612
     - 2,706
     - 2,754
   * - port transmit (three-word queue at a stop)
     - 3,001
     - 5,761
     - 903
     - 1,459
   * - steer and transit register (four request forms)
     - 3,359
     - 3,953
     - 406
     - 523

The outline stays as frozen, so these 1,310 um2 raise the core's utilization
by about 1.8 points.

The figures below come from the synthesized netlist and the final layout of
run R13, built from commit fa7bf18. Synthesis of commit 7ba7c6c gives the
same netlist, byte for byte. They are produced by:

.. code-block:: text

   python3 scripts/size_table.py --netlist build/amadora_rob/1_synth.v \
       --def build/amadora_rob/6_final.def --findings

The netlist is flat. Registers and macros keep their RTL path in their
instance names (``u_egress.u_window.seq[3][2]``), but logic cells are
anonymous. The script counts each logic cell with the unit that most of its
loads belong to, which is the unit of the registers, macros or clock gates
that it feeds. A read multiplexer is therefore counted with the unit that
registers the word it reads. The ingress buffer's read multiplexer (about
2,300 cells) falls in the steer row, the gathers' word selection in the merge
row, the bank read multiplexer in the buffer reader row, and the count
compare of the 48 window entries (about 2,000 cells) in the release loop,
which registers the matches. The script's ``--cone`` option counts the logic
in front of a register group by unit.

.. list-table:: Synthesized cells by unit, WINDOW_DEPTH 48 (R13 netlist)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
   * - port receive
     - ``u_ingress.u_port_rx``
     - 1,739
     - 1,095
   * - ingress buffer
     - ``u_ingress.u_buffer``
     - 5,371
     - 4,336
   * - parser and hash
     - ``u_ingress.u_parser``
     - 469
     - 80
   * - steer and transit register
     - ``u_ingress.u_steer``
     - 3,437
     - 406
   * - trunk stagings (4)
     - ``u_ingress.g_staging``
     - 3,088
     - 2,244
   * - trunk FIFOs (8), without the macros
     - ``g_trunk.u_member.u_tx_fifo``, ``u_rx_fifo``
     - 16,262
     - 3,804
   * - trunk transmit links (4)
     - ``g_trunk.u_member.u_tx_link``
     - 2,382
     - 908
   * - trunk receive links (4)
     - ``g_trunk.u_member.u_rx_link``
     - 749
     - 384
   * - link-up synchronizers
     - ``g_link_sync``
     - 16
     - 8
   * - gathers (4)
     - ``u_egress.g_gather``
     - 5,113
     - 3,704
   * - merge
     - ``u_egress.u_merge``
     - 1,966
     - 278
   * - context lookup and table, without the macros
     - ``u_egress.u_lookup``, ``u_context``
     - 6,915
     - 1,006
   * - flight tracker
     - ``u_egress.u_tracker``
     - 2,462
     - 1,015
   * - reorder window, 48 entries
     - ``u_egress.u_window``
     - 4,589
     - 2,706
   * - release loop
     - ``u_egress.u_release``
     - 6,142
     - 997
   * - timeout scan
     - ``u_egress.u_timeout``
     - 1,419
     - 208
   * - bank write queues and read mux, without the macros
     - ``u_egress.u_rob.u_store``
     - 11,149
     - 4,244
   * - buffer writer
     - ``u_egress.u_rob.u_writer``
     - 529
     - 295
   * - buffer reader
     - ``u_egress.u_rob.u_reader``
     - 2,343
     - 1,147
   * - page allocator
     - ``u_egress.u_rob.u_alloc``
     - 2,130
     - 377
   * - page-link queue, without the macro
     - ``u_egress.u_rob``
     - 174
     - 73
   * - output mux
     - ``u_egress.u_mux``
     - 1,287
     - 306
   * - port transmit
     - ``u_egress.u_port_tx``
     - 3,027
     - 903
   * - cut-off event count
     - ``u_egress``
     - 52
     - 6
   * - ring node
     - ``u_ring``
     - 465
     - 189
   * - registers and counters
     - ``u_registers``
     - 3,262
     - 823
   * - reset synchronizers
     - ``u_core_reset`` and the other three
     - 12
     - 8
   * - clock gates
     - ``clockgate$*``
     - 2,696
     - 0
   * - test clock muxes
     - added by the layout
     - 0
     - 0
   * - tie cells
     - top level
     - 2
     - 0
   * - scan-out buffers
     - top level
     - 16
     - 0
   * - total standard cells
     -
     - 89,263
     - 31,550
   * - SRAM macros
     -
     - 45
     -

The clock gates have a row of their own. They gate 20,794 registers, most of
them in the word buffers. Of the other registers, 6,136 hold their value
through a multiplexer and 4,620 load every cycle. Synthesis reads the
clock-mux wrapper as a wire, so the four test clock muxes and their select
inverter come in with the layout. The scan-out buffers drive ``scan_out`` low
until the layout replaces them with the scan-out gates.

The window row alone comes to 96 cells an entry. The count compare, the
release queue and the timeout scan's read of the entries also grow with the
depth, and R01 measured 226 cells for each entry added.

The large register groups below hold 23,040 of the 28,844 registers outside
the window. The last row gives the window's own fields.

.. list-table:: Register groups of 256 bits or more (R13 netlist)
   :header-rows: 1

   * - Registers
     - Unit
     - Group
     - Contents, and why the function needs them
   * - 4,096
     - ingress buffer
     - ``entry_word``
     - Four 256-bit words for each of the four port streams. Each stream has
       four ``port_rx`` credits, and a stream whose member is busy waits here
       without holding up the others.
   * - 4,096
     - bank write queues
     - ``g_bank.head_data``, ``tail_data``
     - Two words for each of the eight banks. Reads have priority, so a write
       that meets a read on its bank waits. The second entry takes the word
       that the merge granted before it saw the queue fill.
   * - 3,072
     - trunk FIFOs
     - ``side_store``
     - The six sideband bits (sof, eof, error, byte count) of the 64 entries
       of each of the eight FIFOs, since the register-file macro is 64 bits
       wide and holds the beat. Synthesis puts no clock gate on a row of six
       bits, so every one of these flops holds through its own multiplexer,
       and with the 64-entry read multiplexers the FIFOs come to 16,262
       cells.
   * - 3,072
     - gathers
     - ``word_data``
     - Three words for each trunk. One is packed from 64-bit beats while up
       to two complete words wait for the frame's decision and for the merge.
   * - 2,048
     - trunk stagings
     - ``slot_word``
     - Two words for each trunk. One leaves as four beats while the next
       comes through the transit register, which takes four cycles to refill
       a slot.
   * - 1,024
     - buffer reader
     - ``queue_word``
     - Four words of stream 4, which cover the three-cycle read of the
       reorder buffer without a bubble.
   * - 1,024
     - port receive
     - ``rx_data``, ``lane_word``
     - The 512-bit port input register on ``clk_port``, and both lanes taken
       into the core, which writes them into the buffer in two core cycles.
   * - 768
     - port transmit
     - ``port_tx_data``, ``hold_word``
     - The 512-bit port output register, and the word of the first half of a
       port cycle, which waits for its pair.
   * - 768
     - trunk transmit links
     - ``skid_data``, ``trunk_tx_data``
     - A two-beat skid buffer for each trunk, which covers the FIFO read in
       flight because the ready pin stops a send without a register, and the
       64-bit output registers.
   * - 768
     - steer, merge, output mux
     - ``transit_word``, ``eg_word``, ``ow_word``
     - One-word pipeline stages, which are the transit register across the
       die and the outputs of the merge and the output mux.
   * - 704
     - flight tracker
     - ``g_cut.slot``, ``tag``, ``next``
     - Slot, tag and next count of up to four frames in flight on each
       cut-through stream. A way is not replaced while its frame is in
       flight, and the frame's end broadcasts the next count.
   * - 704
     - registers and counters
     - ``g_counter``
     - Eleven 32-bit event counters and their 32-bit snapshots, so that a
       ring read sees one consistent set.
   * - 384
     - release loop
     - ``rq_entry``
     - The release queue in stream 4 order, one entry number for each window
       entry.
   * - 256
     - trunk receive links
     - ``beat_data``
     - The 64-bit trunk input registers.
   * - 256
     - page allocator
     - ``g_half.bitmap``
     - One bit for each page of the reorder buffer, set while it is free.
   * - 2,706
     - reorder window
     - all fields
     - 56 registers an entry: SEQ_CNT (16), slot (10), head page (8), length
       in words (7), bytes of the last word (5), age (4) and six flags.

The layout keeps every synthesized register and swaps it in place for a scan
flop, so scan insertion adds no cell. It removes 1,432 synthesized cells,
which are all 123 buffers (the drive buffers of synthesis and the scan-out
buffers), the two tie cells, and 1,307 logic cells and inverters that the
repair steps rebuild or drop. It adds 21,336 cells. Fill and decap cells
(151,336), taps (6,248) and the macros are not counted as placed cells. The
classes agree with the layout flow's own report of the final cells, whose
sequential cells are the registers and lockup latches here, and whose
buffers, clock buffers and repair buffers are the buffers here.

.. list-table:: From synthesized to placed cells (R13)
   :header-rows: 1

   * - Class
     - Synthesized
     - Removed
     - Added
     - Placed
   * - registers
     - 31,550
     - 0
     - 0
     - 31,550
   * - lockup latches
     - 0
     - 0
     - 64
     - 64
   * - clock gates
     - 2,696
     - 0
     - 0
     - 2,696
   * - logic
     - 35,698
     - 729
     - 936
     - 35,905
   * - inverters
     - 19,194
     - 578
     - 4,011
     - 22,627
   * - buffers
     - 123
     - 123
     - 15,770
     - 15,770
   * - tie cells
     - 2
     - 2
     - 555
     - 555
   * - total
     - 89,263
     - 1,432
     - 21,336
     - 109,167

.. list-table:: Cells added by the layout (R13)
   :header-rows: 1

   * - Cells
     - Count
   * - hold buffers
     - 8,712
   * - timing repair buffers and inverters
     - 7,452
   * - port buffers
     - 1,706
   * - clock tree buffers, with the macro clock and delay buffers
     - 1,449
   * - logic rebuilt by the timing repair
     - 1,089
   * - tie cells, one for each tied pin
     - 555
   * - slew and load repair buffers
     - 288
   * - scan lockup latches
     - 64
   * - scan-out gates
     - 16
   * - test clock muxes and their select inverter
     - 5
   * - total
     - 21,336

The layout adds 22.3% to the synthesized count, and hold buffers are the
largest share. Of the tie cells, 512 tie the write masks of the FIFO macros
and 24 the unused data bits of the page-link table.

A few registers serve no function. Synthesis keeps every register under its
RTL name, for the scan swap and the equivalence check, so it removes none of
them. The RTL is frozen, so they stay, and together they are 0.4% of the
placed cells:

.. list-table:: Registers without a function (R13 netlist)
   :header-rows: 1

   * - Kind
     - Registers
     - Where
   * - constant
     - 10
     - Bit 7 of ``out_page`` in both halves of the page allocator, because
       each half hands out pages of its own half. ``prefix_q[0][5:4]``,
       ``prefix_q[1][5]`` and their copies in ``bound`` in the parser,
       because a sum of one or two 4-bit weights never reaches those bits.
       ``free_last[7:6]`` in the window, because the downward search gives 0
       when it finds nothing.
   * - copy of another register
     - 47
     - The core-ready synchronizer in each of the four trunk receive links
       (6). The out-of-reset flag of the buffer reader, port transmit and
       registers (2). ``cur_page`` and ``link_page`` (8), ``rd_row`` and
       ``free_page`` (8), ``tag1_valid`` and ``rd_valid`` (1) in the buffer
       reader. ``wr_head_page`` and ``link_next`` (8), ``return_valid`` and
       ``done_valid[0]`` (1) in the buffer writer. ``l3_seq_miss[7:0]`` and
       ``l3_seq_next[7:0]`` in the lookup, because a count less 255 and the
       same count plus 1 agree modulo 256 (8), and ``d_cut_slot`` and
       ``d_cut_through`` (1). ``out_stream`` and ``ow_stream`` in the output
       mux (3).
       ``free_first_valid`` and ``free_last_valid`` in the window (1).
   * - bits 7 and 6 of window entry numbers
     - 146
     - Entry numbers are 8 bits wide in every unit, for the largest accepted
       depth of 160. At depth 48 both bits are 0 in every entry number that
       is used. The gathers, lookup, merge, release queue, buffer writer,
       timeout scan and free search carry them, and 57 of these registers
       are also found as copies of the other bit.
   * - total
     - 203
     - with 208 cells that feed only them, 411 cells in all

Floorplan
---------

The outline is sized from the scan netlist. Synthesis gives 40,830 um2, of
which 26,196 um2 are the 45 macros and 14,634 um2 standard cells. The clock
trees, repair and hold buffers add 8 to 24% on ASAP7; we allow 25%, which
gives 18,300 um2 of cells. At 62% utilization the core needs
(18,300 + 26,196) / 0.62 = 71,800 um2, and at 1.8:1 that is 360 x 200 um.
Rounded up to the row and track grid and to the macro rows, the core is
365.5 x 203.0 um (74,195 um2) inside a 2.16 um margin, so the die is
369.8 x 207.4 um. The outline is fixed at RTL freeze.

The floorplan follows the data flow from west to east:

* West band (to about 43 um): the eight trunk FIFO macros, trunk 0 north to
  trunk 3 south. Each trunk's two FIFOs sit beside its own pins with their pin
  edges facing an 18 um channel that holds both pointer halves and the
  synchronizers.
* Centre west: the four context ways and the page-link table as one row on
  the north side, pins toward the decision logic below them, with the window,
  release loop and merge under the row.
* Centre east (from about 0.40 to 0.84 of the core width): the reorder buffer
  in two blocks of 16 macros, north and south, each two rows of eight in
  face-to-face pairs that share a pin channel. A corridor between the blocks
  holds the bank read mux and the write queues.
* East band: port registers, ingress buffer, parser, pairing and output mux,
  placed at a lower density (45%) than the rest (68%).
* Pins: port group east, trunks west in trunk order, ring, clocks, resets and
  test pins north. Signals use M1 to M7; M8 and M9 carry only power.

Macros and rows are placed by query from the scripts in ``flow/``, on the
manufacturing grid and on track. Rows shorter than 14 um beside a macro are
removed, so every cell lies within reach of a tap.

Scan
----

Sixteen chains run through all four functional domains. Flops are swapped
for scan flops after the floorplan and stitched by placement after a first
global placement, with a lockup latch at every change of clock domain; the
chains are balanced to within four flops (2,124 to 2,128 in R22). Clock
gates take ``scan_en`` on their test enable, so every flop shifts. ``scan_out`` is an AND of the chain
tail with ``scan_en``, so it is constant in functional mode. The asynchronous
reset synchronizers stay out of the chains.

Each chain visits the trunk, core, ring, core and port domains in that
order, each domain's flops cut into one piece for each chain and visit in a
serpentine over horizontal bands. The scan pins are placed with the other
north pins before the chains exist, so a chain could start far from its
pin: 559.9 um for ``scan_in[0]`` in R13 and R17. The ECO stage therefore
moves each scan pin along the north edge over its chain's end once the
layout is routed, and takes out the repeaters that the old route needed
(``ECO_SCAN_PINS``, on by default). The longest route from a pin to its
chain is then 203.0 um (R22), within the floorplan check's limit of
262.2 um, the core's height plus the wider of the two pin bands. Moving the
pins at placement instead (runs R14 to R16) moved the placement, and the
clock trees of those runs came out with more skew.

Clock trees and hold
--------------------

* Synthesis reads the clock-mux wrapper as a wire, because a mux ahead of the
  registers stops it from turning enables into clock gates. The layout puts
  one mux cell back at the root of each functional tree before scan and the
  clock tree are built.
* clk_core and clk_port are built to the same insertion delay, so paths
  between them see only the residual skew.
* Macro clock pins are taken off the tree before it is built and hung back
  ahead of the registers, for hold into the macro windows. The offset and
  the register window are derived below.
* Hold is repaired at the fast corner with a small margin, and each repair is
  checked against the slow corner in the same step. Hold buffers are held to
  6% of standard-cell area and SLVT to 28% of cells.

Clock skew budget
-----------------

The specification's 60 ps of skew counts every sink of a domain: flops,
lockup latches and macro clock pins, at SS, TT and FF. For ``scan_clk`` it
counts all four trees behind their clock muxes. Clock-gate pins sit a branch
above their registers and are not sinks of the budget. We split the budget
around the mean register arrival of each domain (for ``scan_clk``, the mean
over all four trees):

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
   * - Register arrival
     - within 25 ps of the mean, either way
   * - Macro clock pin
     - 10 to 30 ps ahead of the mean

The upper ends come from the skew limit. With macros early, the spread of a
domain is the latest register's lateness plus the earliest macro's lead,
so 25 + 30 = 55 ps, and two registers at the window's ends give 50 ps. The
5 ps left over covers the difference between the layout's own extraction,
on which the project's clock check runs, and the sign-off's.

The lower end of the macro window comes from the macro inputs' hold windows
and the hold-buffer budget. Every macro input needs its data held 50 ps
after the clock edge at every corner, and the hold uncertainty adds 10 ps.
A macro input driven straight from a flop gets the flop's clock-to-output,
27 ps at FF for ``SDFHx1`` in LVT, or 25.5 ps with the 5% early derate. An
input whose flop is clocked at the register mean and whose macro is M ps
early therefore needs 60 - 25.5 - M ps more, which the hold repair builds
from delay cells of 0.058 to 0.102 um2. At M = 10 ps that is 24.5 ps, about
one ``HB2xp67`` (0.073 um2) an input. The 45 macros have 3,722 inputs, so
even if every input were driven straight from a flop the macros would take
272 um2. The budget is 1,157 um2 (6% of R13's 19,283 um2 of standard
cells), and R13's hold buffers on all other paths took 435 um2, which
leaves 450 um2 to spare at M = 10 ps. At M = 0 the same inputs would take
about two cells each, 543 um2, and leave 179 um2, too little for the
growth of the other classes between runs. So 10 ps is the least lead that
keeps the macros' hold repair within the budget with margin. In R13, with
the pins 8 to 34 ps early, the macro inputs took 2,399 hold buffers
(179 um2, R13's hold report).

The hang buffers are placed and sized on the placement estimate, which
reads their long wires (up to 90 um from the tree leaf to the macro's pin
edge) 15 to 20 ps slower than the routed layout gives. The flow therefore
aims them 40 ps ahead of the mean, and the routed pins land near the
window's centre (R13: 8 to 34 ps on ``clk_core``, mean 25 ps). Aiming at
20 ps put them up to 44 ps late on the estimate and 6 ps late routed
(runs R14 and R15).

The ECO stage then trims the tree on the routed and extracted wires, before
the hold repair, in up to four rounds:

* Each clock mux's scan input moves to the ``scan_clk`` net that levels its
  tree with the core tree at SS and FF.
* Each hang buffer takes the size that puts its pin 12 to 28 ps early at SS
  and at FF in both modes, with equal room at both ends. In shift mode the
  pin is held against the mean of all four trees.
* A pin that every size leaves more than 10 ps outside moves to a net one
  or two buffers further up its tree, or back to a tap it had in an earlier
  round. Each such tap hangs a buffer and its wire on an upper net and
  delays the registers below it, so only pins far out move.

Before the trim, each clock gate whose registers come more than 15 ps
after their tree's mean takes the size and threshold voltage that brings
them nearest. The late gates are those on four leaf nets by the corridor,
most of them LVT, and SLVT moves their registers about 7.5 ps earlier.
Then, and again at the start of every later round of the trim, each leaf
buffer and then each clock gate whose latest register lies more than
22 ps after its tree's mean (read with the 5% late derate, about 5% above
the clock check's figures) in any of the trim's four scenes takes the
size that brings that register nearest, while its earliest register stays
within 22 ps before the mean.

Two further steps serve the corners' different scaling. A pin's lead is
buffer delay less wire delay, and only the buffer delay shrinks from SS to
FF, so a pin with much wire on its own path cannot sit inside the window at
both corners. Before the trim, each hang buffer whose branch of the shared
tap net takes more than 5 ps of wire at FF gets a feed of its own: a buffer
beside the branch's driver, on the driver's input net, that drives only
the wire to the hang buffer, which then moves beside its SRAM pin. The
trim sizes the feed with its hang buffer. In shift mode each tree other
than the core tree may take a delay buffer between its ``scan_clk`` tap
and its clock mux's scan input, chosen with the tap to level its mean
register arrival with the core tree's at SS and FF; functional mode never
passes that input.

In R17 the trim took ``scan_clk`` from 79.4 to 52.1 ps of skew at SS. The
offset is made of buffer delay and shrinks to about half from SS to FF, so
a pin inside the window at every corner must come 20 to 30 ps early at SS.
On R25, the layout before the RTL mends, every domain was within 60 ps of
skew and every clk_core and scan_clk register within 24.8 ps of its mean,
but 10 clk_core macro pins were out. On the RTL of the mends the feeds
load their branch drivers' input nets, so the ECO stage also sizes each
tree buffer above the leaves whose registers' mean comes more than 6 ps
late, and a fed buffer that no size brings into the window moves its
feed up the tree. On the layout of the present RTL and flow (R32) every
domain is within 60 ps of skew (clk_core 52.4 ps at SS) and every
clk_trunk macro pin 14.9 to 29.5 ps early. The clk_core register window
is missed at TT and FF (26.1 and 30.2 ps) by the registers at the end of
the core tree's south branch, and the clk_core macro window by 2 pins at
SS and 11 at FF, down to -4.1 ps (run record "R31 and R32: chain ends
beside their gates, and late branches").

Power
-----

M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um and an
M8/M9 mesh of 1.6 um straps at a 7 um pitch carry the supply. M8 and M9
have the sheet resistance of M7 on this kit (0.40 ohm a square), and a mesh
at a 17.5 um pitch left 1.7% of drop in the middle of the die (run R09), so
the mesh is dense. It carries no signals. The block is fed from a
flip-chip bump array on M9.

The macros alone draw 77 mW (2 mW for each 256x64 macro and 1 mW for each of
the others), about 1.0 W/mm2 over this die, and the whole block may reach
3 W/mm2. On this kit a 50 um bump pitch with one source point a bump read
2.7% of drop at 1.6 W/mm2, and points along the strap under a 16 um pad read
1.3%. Drop scales with the square of the pitch, so at 3 W/mm2 a 50 um pitch
with pads would read about 2.4%, over the 2% limit. A 35 um pitch halves it
to about 1.2%, with margin for the share of the chip's own grid. We therefore
use a 35 um pitch and model each pad as five source points along the M9
strap under it. The VSS array is offset from the VDD array by half the pitch
in y and by one mesh strap (3.5 um) in x, so pads of the two nets stay
17.9 um apart, and both nets have a column over the trunk FIFO register
files at the west edge.

At sign-off the block draws more than planned (run R08): 298 mW at the
workload's activity, 3.9 W/mm2, with 3.3 mW for each SRAM and 6.8 mW for
each trunk FIFO register file. A register file is 8.4 um wide, so the core's M5 straps at 5.4 um
cross its M4 supply bars only once or twice a rail, and the drop at the
register files reached 3.7%. The register files therefore get a macro grid
of their own, with M5 straps at 1.08 um tied to the M6 straps above.
