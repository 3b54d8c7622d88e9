Amadora-ROB microarchitecture
=============================

The block is one flat level, ``amadora_rob``. This note gives the units, their
files and the signals between them. Behaviour seen at the pins is in the
interface document; where the two differ, the interface document wins.

Conventions
-----------

* SystemVerilog, one module per file, plain packed vectors on every unit port.
  Parameters and constants live in ``rtl/amadora_pkg.sv``.
* Every flop uses the synchronized reset of its own domain synchronously
  (``rst_n`` active low). Only the reset synchronizers have an asynchronous
  reset.
* Memories, clock gates, clock muxes and synchronizers are reached through the
  wrappers in ``rtl/lib`` and ``rtl/mem`` only.
* A frame's *slot* is its context entry, ``{set[7:0], way[1:0]}``.
* Counter events are one-cycle pulses in the core domain to ``reg_file``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Files
     - Clock
   * - clocks, resets, wrappers
     - ``rtl/lib/*.sv``, ``rtl/mem/*.sv``
     - all
   * - port receive and ingress buffer
     - ``rtl/ingress/port_rx.sv``, ``ingress_buffer.sv``
     - port, core
   * - parser, hash, steer
     - ``rtl/ingress/ingress_parser.sv``, ``ingress_steer.sv``
     - core
   * - trunk staging (x4)
     - ``rtl/ingress/trunk_staging.sv``
     - core
   * - two-clock FIFO (x8)
     - ``rtl/trunk/trunk_fifo.sv``
     - core, trunk
   * - trunk transmit and receive links (x4 each)
     - ``rtl/trunk/trunk_tx_link.sv``, ``trunk_rx_link.sv``
     - trunk
   * - gather (x4) and merge
     - ``rtl/trunk/egress_gather.sv``, ``egress_merge.sv``
     - core
   * - context table, lookup, decision, write-back queue
     - ``rtl/egress/context_table.sv``, ``context_lookup.sv``
     - core
   * - flight tracker
     - ``rtl/egress/flight_tracker.sv``
     - core
   * - reorder window, release loop, timeout scan
     - ``rtl/egress/reorder_window.sv``, ``release_loop.sv``,
       ``timeout_scan.sv``
     - core
   * - reorder buffer store, writer, reader, page allocator
     - ``rtl/egress/rob_store.sv``, ``rob_writer.sv``, ``rob_reader.sv``,
       ``page_allocator.sv``
     - core
   * - output mux and port transmit
     - ``rtl/egress/output_mux.sv``, ``port_tx.sv``
     - core, port
   * - ring node, registers and counters
     - ``rtl/ring/ring_node.sv``, ``reg_file.sv``
     - ring, core

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``clock_mux``
     - ``clk_out = test_mode ? scan_clk : clk_in``, one per functional tree
   * - ``clock_gate``
     - latch-based gate with ``enable`` and ``test_enable``
   * - ``sync_bit``
     - two-flop synchronizer of one bit, reset to a parameter value
   * - ``reset_sync``
     - asynchronous assertion, two-flop release; output is the domain's
       ``rst_n``. In ``test_mode`` the output follows the pin
   * - ``ctx_way_ram``
     - one fakeram7_256x34 (one context way)
   * - ``rob_slice_ram``
     - one fakeram_256x64 (a quarter of a reorder buffer bank)
   * - ``page_link_ram``
     - the fakeram7_256x32 page-link table
   * - ``fifo_ram``
     - one fakeregfile_64x64 (write port on ``wclk``, read port on ``rclk``)

The memory wrappers expose the macro's own pins, renamed only: ``ce``, ``we``,
``addr``, ``wdata``, ``rdata`` for the single-port RAMs (read data one cycle
after a read with ``ce`` high and ``we`` low, held until the next access), and
``wen``, ``waddr``, ``wdata``, ``ren``, ``raddr``, ``rdata`` for the register
file. The models in ``rtl/models`` are written from the macros' Liberty pins:
a write replaces the word, and read data is held between reads.

Ingress signals
---------------

``trunk_staging`` writes the trunk_tx FIFO of its member. Each FIFO entry is a
64-bit beat plus six sideband bits held in flops beside the macro:
``{sof, eof, error, bytes[2:0]}``.

.. list-table:: steer to staging *t*
   :header-rows: 1

   * - Signal
     - Description
   * - ``stage_valid``, ``stage_word[255:0]``, ``stage_sof``, ``stage_eof``, ``stage_bytes[4:0]``, ``stage_error``
     - one word toward the staging, after one transit register
   * - ``stage_free[1:0]``
     - free word slots in the staging; the steer counts words in transit
   * - ``stage_fill[7:0]``
     - beats held in the staging and the FIFO, for congestion
   * - ``member_down``
     - link down (synchronized) or enable cleared; the staging ends the open
       frame with error and discards until the next sof

The steer grants one word a cycle from requests that each stream formed in
the cycle before. The choice of member for a frame's first word (hash check,
least fill, next-best member) uses the live eligible, occupied and congested
bits, and only the pairwise fill comparisons are registered. Because the
request does not yet know the grant made in its own cycle, it is registered
in four forms, and the arbiter takes the one that fits what that grant did to
its member:

* no word sent: the request as it stands;
* a word sent to a member that stays open (plain): a send to the same member
  needs a spare slot, one more than the words in flight need;
* a frame started on a member: a start that targeted it goes to the
  next-best member;
* a frame ended on a member: a start goes there instead if it is the hashed
  member, or if the start is re-steered and that member has less fill, and
  needs its spare slot.

The stream of the last grant is not granted, because its head had not yet
moved. Up to two words can be in flight to one member.

A frame cut at the port is counted by the steer, which ends it with an eof
word to its member, and one cut at the trunk by its staging. The steer's event
is taken one cycle late, when that eof word reaches the staging, and is
dropped when the staging has cut the frame or will cut it (member down or FIFO
unusable). A staging cut is not counted while a counted eof word of the steer
waits in that staging. So a frame that a trunk reset and a port reset both cut
is counted once in ``DISCARDED``.

Egress signals
--------------

Gather *t* to lookup:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``lk_req``, ``lk_index[7:0]``, ``lk_tag[17:0]``, ``lk_seq[15:0]``, ``lk_open``
     - a frame's lookup, raised once beats 0 to 2 are read; held until
       ``lk_ack``
   * - ``lk_ack``
     - the lookup entered the pipeline
   * - ``dec_valid``, ``dec_kind[1:0]``, ``dec_entry[7:0]``
     - decision: 0 cut through on stream *t* (in order, late or no way),
       1 hold in window entry ``dec_entry``, 2 retry (stopped trunk: raise
       ``lk_req`` again after at least 8 cycles)

Gather *t* to merge: ``gw_valid``, ``gw_word[255:0]``, ``gw_sof``, ``gw_eof``,
``gw_bytes[4:0]``, ``gw_error``, ``gw_cut``, ``gw_hold``, ``gw_entry[7:0]``, and
``gw_ready`` back. A gather presents a frame's words only after its decision.
``gw_cut`` marks the eof word with which a gather ends a frame whose lookup was
taken when its FIFO was cleared. The gather counts a cut frame only when it
drops it whole, and the marked word is counted where it ends up (see Output
mux and port transmit).

Merge to the egress path, one word a cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``eg_valid``, ``eg_word[255:0]``, ``eg_trunk[1:0]``, ``eg_sof``, ``eg_eof``, ``eg_bytes[4:0]``, ``eg_error``, ``eg_cut``
     - the word
   * - ``eg_hold``, ``eg_entry[7:0]``
     - held frame's word, for ``rob_writer``; otherwise cut-through word for
       ``output_mux`` stream ``eg_trunk``
   * - ``cut_ready[3:0]``, ``hold_ready``
     - the destination can take a word this cycle

Reorder buffer:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``rob_can_hold``
     - nine pages free beyond the reservations (``page_allocator``)
   * - ``rob_reserve``
     - pulse with each hold decision; reserves nine pages
   * - ``wr_head_valid``, ``wr_head_entry[7:0]``, ``wr_head_page[7:0]``
     - writer to window: head page of the entry, at its sof word
   * - ``wr_done_valid``, ``wr_done_entry[7:0]``, ``wr_done_words[6:0]``, ``wr_done_bytes[4:0]``, ``wr_done_error``
     - writer to window: the entry is complete, at its eof word
   * - ``rel_valid``, ``rel_page[7:0]``, ``rel_words[6:0]``, ``rel_bytes[4:0]``, ``rel_error``, ``rel_ready``
     - release queue head to ``rob_reader``, in stream 4 order
   * - ``free_valid``, ``free_page[7:0]``
     - reader to allocator: a page has been read out

Reorder buffer layout: word *w* of a frame whose page list is *p0, p1, ...*
lies in page ``p[w/8]``, bank ``(p + w) mod 8``, row ``p``. A bank is four
``rob_slice_ram`` side by side. Reads have priority; a write that meets a read
on its bank waits in that bank's two-entry write queue, and a full queue stops
the merge's held words. The page-link table holds the next page of every page
but the last of a frame.

The window has no field for ``eg_cut``, so ``rob_writer`` stores it in bit 255
of an eof word whose byte count is 1 (``bytes`` 0), where byte 31 is
don't-care, and clears that bit in every other such word. ``rob_reader`` reads
it back as ``s4_cut`` on the eof word of stream 4, so a held frame ended by its
gather is counted at the port like a cut-through one.

Output mux and flight tracker:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``trk_push``, ``trk_stream[2:0]``, ``trk_slot[9:0]``, ``trk_has_slot``, ``trk_next[15:0]``
     - lookup or release loop to tracker: a frame decided onto a stream,
       with ``E`` after it
   * - ``out_eof``, ``out_stream[2:0]``
     - output mux to tracker: the eof word of a stream left the mux (the
       frame has ended at the port output)
   * - ``bc_req``, ``bc_slot[9:0]``, ``bc_count[15:0]``
     - tracker to release loop: a cut-through frame with a slot ended
   * - ``tx_enabled``, ``port_running``
     - port_tx to mux: the port is running and no held word waits, registered
       (credits and stream 4) and of this cycle (cut-through grants)
   * - ``credit_add[9:0]``
     - port_tx to mux: credits returned, 2 bits a stream, at the middle edge
       of a port cycle
   * - ``cut_rest[4:0]``
     - port_tx to mux: the stream's frame had begun at the pins when the port
       stopped, so the mux discards the rest of its open frame

Output mux and port transmit
----------------------------

The output mux takes every cut-through word that the merge grants and gives
stream 4 the free cycles. ``port_tx`` pairs the mux's words into the two lanes
through a queue of three words. In normal running the queue holds at most the
word of the first half of a port cycle, which the port register takes with the
word of the second half.

When ``ready_q`` falls, up to three words are still between the mux and the
port register, because a cut-through word can still be granted in the cycle
after the fall (``port_running`` clears ``cut_ready`` one cycle later) and
reaches the mux output two cycles after its grant. These words
go into the queue, and the lanes of a port cycle leave only when ``ready_q``
has been high for the port cycle before, since the port's count is reloaded
in the cycle of the rise. Until the queue has drained, ``tx_enabled`` stays low
and ``pending`` follows the port's count, which the mux then receives through
``credit_add`` as after a core reset. The queue never holds more than three
words, as the mux gets no credit until it has drained.

At the stop the frames open at the pins (``open_frame``) are cut. Their words
already in the queue or on the mux output are dropped up to the eof, and
``cut_rest`` makes the mux discard the rest of a cut frame that is still its
open frame. ``open_frame`` is not cleared by the port reset, so at the reset
edge it takes the lanes as sent, and the frames whose words the core let go
there are cut too.

``CUT_OFF`` events of the egress side:

* a gather drops a frame that its lookup has not taken (``ev_cut_off`` of the
  gather),
* a marked eof word, on a cut-through stream or on stream 4, is taken by the
  neighbor, or dropped by the core after a fall of ``port_tx_ready``,
* a port reset counts every frame that it cuts and every frame whose eof was
  in the lanes of its edge or of the edge before. A marked eof word of such a
  frame is not counted again.

Context table
-------------

We keep the table in four ``ctx_way_ram`` macros, one a way, addressed by the
set. A word holds the tag in bits 33 to 16 and ``E`` in bits 15 to 0, and a
lookup reads the four ways of its set together. The gather forms the set index
as the XOR of the eight bytes of the 64-bit key {S_ID, D_ID, OX_ID}, and the
18-bit tag as the XOR of key bits 17 to 0, 35 to 18 and 53 to 36 with key bits
63 to 54 placed at tag bits 17 to 8. Two exchanges with equal index and tag
share one context. The reset sweep writes
the tag 0x3FFFF into every word to mark it invalid, so a key whose tag hash
gives that value is looked up with 0x3FFFE.

A miss that takes a context uses the first free way of its set at or after
``victim_pointer``, a 2-bit pointer shared by the whole table, and the pointer
then moves to the way after the one taken. A way is free when it is invalid
or, if no way of the set is invalid, when it has no frame held or not yet
ended at the port output. Hits never move the pointer, even when they write
``E``.

Register ring signals
---------------------

``ring_node`` reaches ``reg_file`` by a four-phase handshake with held data.
Each side sees the other's flags through a ``sync_bit``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``acc_req``, ``acc_write``, ``acc_addr[7:0]``, ``acc_wdata[31:0]``
     - node to core: an access, held until ``acc_ack`` is seen
   * - ``acc_ack``, ``acc_rdata[31:0]``
     - core to node: the access is served, with its read data, held until
       ``acc_req`` falls
   * - ``reset_request``
     - core to node: set by a core reset, held until ``reset_echo`` is seen
   * - ``reset_echo``
     - node to core: ``reset_request`` is seen and no access is open

A core reset reaches the node as a handshake, in the same way as the FIFO
resets, so that a reset shorter than a ring cycle is never missed. The core
serves nothing while ``reset_request`` is high. When the node sees the
request it drops its open access, which is refused unless its verdict has
been given, and it raises the echo a cycle after ``acc_req`` falls, so the
core never serves a request from before its reset. The node issues no access
until the request and the echo are both low again. A write's verdict is given
one ring cycle after it is issued, before any answer can come back, so a
write reported 0x9 is lost when the request reaches the node after the
verdict.

Timeout
-------

Each window entry ages by one step while it is held and not matched, and is
marked expired at its 16th step. The timeout unit (``timeout_scan``) serves
expired entries one at a time. It takes them in turn from the entry after the
last one served, so an entry whose release keeps failing does not hold back
the others. A service takes 12 core cycles when nothing else competes:

* The entry's slot and count become the target. In the next cycle every
  entry is compared with the target's slot and with a base 32768 below the
  target's count, and both results are registered.
* A tree of comparisons finds the smallest count held for that slot, with
  registers after levels two and five and at the root. Counts below the base
  sort after the others, which orders every count by its distance from the
  base.
* Entries logged from the cycle of the slot compare on are kept aside and
  joined to the tree's result until the context read is granted.
* The read goes down the lookup pipeline, which writes the jump in its D
  stage and returns the count minus E.
* The new E, or the count behind E, is broadcast.

We order the jump against the lookups of its exchange in the lookup pipeline.
The read is granted only in a cycle in which no lookup of its set is in L1 to
D, nor was logging in the cycle before, so every frame held before the jump is
in its count, and every lookup granted after it sees the jump through the
bypasses. After 16 cycles of waiting the read goes ahead of the gathers, and
the gathers of its set wait.

A count that the lookup finds behind E is broadcast with a flag, and the
release loop releases that frame on stream 4 with no context write and no
chain, so E never moves back. Timeout broadcasts go ahead of the broadcast
queue but wait for a chain in progress.

Any other broadcast can wait in the queue while later frames of its exchange
are decided in order, so its count can be behind E when it is served. The
window therefore marks a held entry as behind when a decision moves E past
its slot and count (``log_passed``), and when the release loop releases
another entry of the same slot and count. Only a timeout broadcast, whose
count comes from a fresh context read, selects a marked entry. The mark is set
a cycle after the decision, so a select whose slot is being passed in that
cycle drops its match.

Latency budgets
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Stages
   * - ingress
     - 8 core cycles
     - port register, core capture, buffer, parse, select, steer, transit,
       staging, FIFO write
   * - egress in order
     - 12 core cycles
     - FIFO read of beat 0, beats 1 to 3, lookup L0 to L2, merge, output
       mux, pairing, port register
