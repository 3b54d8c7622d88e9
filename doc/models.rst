Egress ordering models
======================

We check the egress ordering rules of the interface document (Egress
direction) with two Murphi models before the egress RTL is written. The
message model treats each frame as one message and covers the rules across
trunks, the window, the timeout, misses and ways. The pipeline model follows
frames through the context lookup, the write-back queue, the flight tracker
and the release loop cycle by cycle, as the microarchitecture note describes
them.

Both run with rumur:

.. code-block:: sh

   make -C model model

Each model is turned into C, compiled with ``-O2 -mcx16`` and run on four
threads. The target fails on any error, failed invariant or unproven
liveness property. Rumur's own deadlock check is turned off, because a model
whose traffic has drained has no rule left to fire. Progress is checked by
the liveness property instead. Build outputs and logs go to ``BUILD`` (default
``build/model`` in the checkout). The run takes about five minutes and is not
part of CI.

Message model
-------------

``model/message.m`` sends the frames of each exchange in count order, each on
any trunk. Trunks keep their order, so frames of one exchange are reordered
only across trunks. A lookup, a timeout, and the start and end of a frame at
the port output are each one step, taken in any order. Any held frame may time
out at any step, which covers every age the real timer can reach.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Stands for
   * - trunks
     - 3
     - 4
   * - exchanges
     - 2, with 3 frames each
     - 
   * - SEQ_CNT
     - modulo 16
     - modulo 65536
   * - late and restart distance
     - 8 or more
     - 32768 or more
   * - E after a miss
     - count - 3
     - count - 255
   * - window entries
     - 2
     - ``WINDOW_DEPTH``
   * - buffer
     - 2 reservations
     - 256 pages, nine reserved for each held frame
   * - context
     - 1 set of 1 way, used by both exchanges
     - 256 sets of 4 ways
   * - cut-through stream queue
     - 2 frames
     - 
   * - frames lost in the fabric
     - at most 1
     - 

Exchange 0 opens with First_Sequence and SEQ_CNT 0. Exchange 1 opens with
SOFi3 at count 14, so its counts wrap. With one way, misses, replacement and
passing for lack of a way all occur, but the two exchanges never hold frames
in the window together. The make target ``message_two_ways`` therefore runs
the same model again with one way for each exchange.

The model checks these properties:

* Order. A frame that is not late, not passed for lack of a way and not
  skipped by a timeout starts at the port output only with a higher count
  than the earlier such frames of its exchange, and only when no other such
  frame of the exchange is still leaving.
* Integrity. Each frame starts once, and when all traffic has drained every
  frame sent has left. A frame is decided late only after a timeout has
  skipped its count.
* Ownership. The held and in-flight counts of each way match its frames, a
  way is replaced only when no frame of its exchange is held or in flight,
  every held frame belongs to its way's exchange, and the buffer reservations
  match the held and stream 4 frames.
* No stranded frame. No held frame has the count E while its exchange has
  no frame leaving on a cut-through stream.
* Counting. A count that a timeout adds to ``LOST`` belongs to a frame that
  has not left, except in the cases of decision D2.
* Progress (liveness). From every reachable state, a state in which all
  traffic has drained can be reached.

Pipeline model
--------------

``model/pipeline.m`` has one rule for a core cycle. The environment chooses,
for each cycle, which trunks deliver a word, whether the merge grants a
lookup, which stream gets the port word and which exchange, if any, has a
timeout due. The units act in the cycle as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Action in a cycle
   * - lookup L0
     - reads the way for the lowest waiting trunk, at most one a cycle, and
       none while the write-back queue is full
   * - lookup L1
     - registers the way's E
   * - lookup L2
     - takes E from the youngest write-back queue entry, or else from L1,
       and decides with the tracker as it stands at the start of the cycle
   * - write-back queue
     - four entries, one pushed by each in-order decision, select and
       timeout jump; the head is written in a cycle without a read
   * - flight tracker
     - E after the last decision, and the stream of the last in-order frame
       until its eof leaves the port; that eof on a cut-through stream
       requests a broadcast
   * - release loop, first cycle
     - broadcasts E of one exchange, the lowest that asks, and compares it
       with every unmatched entry, including the one logged by L2 in the same
       cycle
   * - release loop, second cycle
     - selects the match, puts it on the release queue, advances E and
       requests the next broadcast
   * - release queue and reader
     - start the head frame when its eof word is written, then read one word
       a cycle; the window entry is freed after its last word
   * - timeout
     - E of the chosen exchange jumps to its smallest held count in one
       cycle

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
   * - trunks
     - 2
   * - exchanges
     - 1, with a context that holds E 0 at the start
   * - frames
     - 4, of 2 words each
   * - SEQ_CNT
     - modulo 8, late at 4 or more
   * - window entries
     - 2
   * - write-back queue
     - 4 entries
   * - release queue
     - 2 entries

The make target ``pipeline_two_exchanges`` runs the same model with two
exchanges of two frames each, which share the window, the write-back queue
and the release loop. Each exchange has its own way.

It checks order, integrity and progress as the message model does, and also:

* The E that L2 decides on equals the tracker's E at the start of the cycle,
  so no lookup decides on a stale E.
* The reader never reads a word of a held frame before it is written.
* A window entry is selected once, and matched entries are exactly those on
  the release queue.
* The table's E, behind the writes still in the queue, equals the tracker's E.
* No held frame has the count E without a broadcast or select under way or a
  cut-through frame of its exchange still leaving.

Results
-------

Measured on four threads, with ``make model`` taking 316 s in all:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - message
     - 4,326,019
     - 16,176,062
     - 97 s
     - 277 MB
     - pass
   * - message_two_ways
     - 3,157,563
     - 12,626,878
     - 101 s
     - 275 MB
     - pass
   * - pipeline
     - 26,548
     - 1,704,978
     - 11 s
     - 4 MB
     - pass
   * - pipeline_two_exchanges
     - 93,943
     - 9,042,214
     - 87 s
     - 8 MB
     - pass

The message model with four frames an exchange (two trunks) was stopped at
the five-minute limit after 45.7 million states without a result, so it
stays at three frames. The same model with two trunks has 759,463 states
(12 s).

Counterexamples
---------------

Each one is a directed case of the testbench, under the name given, in the
test cases titled "Model counterexamples as directed cases". The counts below
are the models' own, and the cases give them as 16-bit values.

MC1, release beside a cut-through frame (message model). The exchange opens
with count 14 on trunk 0, which cuts through on stream 0. Count 15 is lost in
the fabric and count 0 arrives on trunk 1 and is held. It times out while
count 14 is still leaving. E jumps to 0 and the release puts count 0 on
stream 4 at once, so it starts before count 14 has ended. A timeout that
finds the held frame already at E, because its predecessor was on another
cut-through stream, fails the same way. Fixed by D1.

MC2, pass for lack of a way, then a timeout (message model). Count 15 of
exchange 1 passes for lack of a way while exchange 0 holds the only way. When
the way is free, count 14 opens exchange 1 and count 0 is held. Its timeout
counts 15 as lost, although it was delivered. Accepted by D2.

MC3, late opening frame (message model). Count 1 misses and is held, times
out and leaves on stream 4. Count 0, which opens the exchange, arrives late
and restarts it, so E is 1 again and count 2 waits for a timeout that counts
the delivered count 1 as lost. Accepted by D2 and D3.

MC4, context rebuilt (message model). The same as MC3, reached when the
exchange's way is replaced between its frames. Count 2 misses and is held,
count 0 hits the new context as early, and count 1 is again counted as lost.
Accepted by D2.

MC5, stale E at L2 (pipeline model). Two cases were found:

* The write of an in-order decision left the write-back queue in the cycle
  after the next lookup's read. L2 then found no queue entry and decided on
  the E read from the way. Fixed by D4.
* With the timeout jump not written to the table, a lookup already past L0
  for the skipped count decided it as in order instead of late. Fixed by D6.

MC6, select beside a cut-through decision (pipeline model). Count 0 ends on
stream 0 and requests a broadcast. In the broadcast cycle L2 decides count 1
of the same trunk as cut-through, so the broadcast carries E 2 and matches
held count 2. The select releases it on stream 4 while count 1 is leaving on
stream 0. Fixed by D5.

Decisions
---------

These are choices the documents left open or rules the models showed to be
wrong. D1, D2 and D4 to D7 change the specification or the RTL. The others
record how the models read the documents, and the RTL should match them.

D1. A held frame is matched only while the last in-order frame of its
exchange is not leaving on a cut-through stream. This applies to every
broadcast, including the one after a timeout. The timeout still moves E at
once, and the end of that frame broadcasts again. Rules 6 and 7 of the
interface document need this condition, and the release loop checks it at
the broadcast.

D2. ``LOST`` counts the counts that a timeout skips. It can include counts
whose frames were delivered before the exchange had its present context,
because they passed for lack of a way, or because the context was replaced or
restarted afterwards. The register table should say so. No RTL change.

D3. Rule 1 stays as written. A late opening frame restarts its exchange and
leaves as a frame past a timeout (MC3). We also tried restarting only an
exchange with no frame held or in flight, and found no difference at this
size.

D4. A write that leaves the write-back queue while a lookup is in L1 or L2
is loaded into that lookup's E register when the slot matches. The bypass
then covers the queue and the writes made since the read.

D5. The release select checks the flight tracker again and drops its match
when the exchange's last in-order frame is on a cut-through stream. The end
of that frame broadcasts again. This is needed because the broadcast may
carry an E that includes the L2 decision of its own cycle. When the broadcast
is made before the L2 decision of its cycle, we found no failure without the
check, but it is kept for either timing.

D6. A timeout jump writes E through the write-back queue like a decision, one
extra write for each timeout, and waits for a cycle in which its exchange has
no L2 decision or select. Without the write the table keeps the old E, and a
late frame is taken as in order.

D7. A frame queued on stream 4 behind its predecessor (rule 2) takes a window
entry and a buffer reservation like a held frame, logged as matched. When
none is free, its trunk stops.

D8. L2 reads the flight tracker as it stands at the start of its cycle, so an
eof that left in an earlier cycle is seen. With this timing the compare of a
new entry against the broadcast of its own cycle was not needed. The model
also passes with the broadcast made before the L2 decision of its cycle,
which drops that compare, but the compare is kept.

D9. A window entry is freed after the last word of its frame has been read,
because the reader needs its page list until then. A selected entry stays
valid and marked matched.

D10. Broadcast requests of one exchange merge into one, and the release loop
serves the lowest exchange that asks. A broadcast that meets a select of its
exchange in the same cycle, or a cut-through frame of its exchange still
leaving, is made again in a later cycle. The model shows that no request is
lost this way, but not that each is served within a bound.

Rules removed on purpose
------------------------

To see that the checks bite, we removed planned rules one at a time. Each
removal below failed as expected. The states are those explored when the
failure was found, which varies a little between runs on four threads.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failure
     - States
   * - the reader waits for the eof word
     - pipeline
     - read overtakes the write of a held frame
     - 2,627
   * - drained writes loaded into L1 and L2 (D4)
     - pipeline
     - lookup decided on a stale E
     - 149
   * - timeout jump written to the table (D6)
     - pipeline
     - lookup decided on a stale E
     - 1,990
   * - tracker check at the select (D5)
     - pipeline
     - frame starts before its predecessor has ended
     - 3,573
   * - no release beside a cut-through frame (D1)
     - message
     - frame starts before its predecessor has ended
     - 1,385
   * - broadcast at the end of a cut-through frame, with no timeouts and
       without the stranded-frame invariant
     - pipeline
     - liveness "traffic drains"
     - 5,015

What the models leave out
-------------------------

The message model leaves out:

* frame lengths, words, pages and the buffer's banks (a held frame takes one
  reservation),
* port credits and ready (the port output takes frames in any order),
* duplicates, frames with error, resets and members going down,
* more than one set, and a fourth trunk,
* reuse of an exchange ID, so a restart happens only through a late opening
  frame,
* two frames of one exchange out of order on one trunk.

The pipeline model leaves out:

* misses, way allocation, replacement and passing for lack of a way,
* more than two exchanges, and more than two frames an exchange when there
  are two,
* frames longer than two words, and the gather's real rate (words arrive in
  any cycle),
* the buffer's banks, write queue and page allocator,
* the timeout scan's length (the jump takes one cycle),
* a full write-back queue. It holds at most two entries with one exchange
  and three with two, so the merge stop on a full queue is unchecked,
* a cut-through frame's words queued behind the previous frame of its stream
  (the model keeps them on the trunk until the stream is free),
* duplicates, frames with error, resets and members going down.

Both models run every timeout at any age, so they show what can happen but
not how often.
