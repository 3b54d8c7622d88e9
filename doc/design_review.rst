Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. A second set of cases came from
a later reading of the plan and the requirements. Each row gives the failing
case, its severity, the fix (or the reason for none) and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg in
``tb/amadora_rob_tb.sv``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A frame with count E waits for the timeout when its predecessor is
       still leaving on stream 4, because no later event broadcasts E again.
     - high
     - The frame is queued on stream 4 behind its predecessor, and a new
       window entry is also compared against the broadcast of the cycle in
       which it is logged.
     - bench ``reorder`` (also MC6); pipeline model
   * - O2
     - A long held frame matched before its eof is written is read out faster
       than it is written, so stale words leave.
     - high
     - Entries carry a complete flag; a match on an incomplete entry is
       released only after its eof word is written.
     - bench ``reorder``; pipeline model
   * - O3
     - On a context miss a re-steered frame 1 cut through and set E = 2, so
       frame 0 passed as late.
     - high
     - Only a frame that opens the exchange cuts through on a miss; others
       are held with E set 255 counts behind them; a way is never replaced
       while its exchange has a frame held or in flight.
     - bench ``new_exchange``
   * - O4
     - The single-port context table has no spare access at two-word frames.
     - medium
     - Start-of-frame reads own their slots, and writes use the other cycles
       from a write-back queue that lookups compare against. The queue holds
       eight entries, because a decision and a release can both write in one
       cycle. A timeout jump writes E once through the same queue (protocol
       model counterexample MC5).
     - bench ``two_word`` (figure ``two_word_egress_permille``)
   * - O5
     - With uniform hashing the four streams collide on members, and ingress
       fell to about 650 per mille in an event model.
     - medium
     - Superseded by S6: a member occupied by another stream's unfinished
       frame counts as congested, so uniformly hashed traffic reaches one
       word per core cycle.
     - bench ``workload`` (figures ``ingress_permille``,
       ``resteer_permille``)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - As O1, through a predecessor that ends between the lookup and the
       logging of the new entry.
     - high
     - As O1.
     - bench ``reorder``; pipeline model
   * - L2
     - A full window stopped the merge on every trunk, including the one whose
       frames would drain it.
     - high
     - Only the trunk whose next frame needs an entry or pages stops, and its
       frame is looked up again before it goes on.
     - bench ``window_full``
   * - L3
     - The context table was read before anything wrote it (unknown values
       after reset, stale E after a core reset alone).
     - high
     - A sweep writes the invalid tag into every row after the core reset,
       and no trunk_rx credit is given and no FIFO read until it ends.
     - four-state reset simulation (``make xcheck``); bench ``reset_core``
   * - L4
     - After a reset of one FIFO side, the other side saw the pointer jump
       before the reset flag.
     - high
     - Each side takes the OR of both reset requests through its own
       synchronizer and clears pointer and synchronizer; neither side trusts
       the other until both have left reset.
     - bench ``reset_core``, ``reset_trunk``
   * - L5
     - A member going down mid-frame stalled the shared transit register and
       so every ingress stream.
     - high
     - The steer sends toward a trunk only when its staging has a free slot,
       counting words in transit; a member that goes down ends its frame with
       error and discards the rest.
     - bench ``link_down``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The early macro clock offset had no place in the 60 ps skew budget.
     - medium
     - Skew counts every sink. The first split (flops within 15 ps, macros
       40 ps early plus or minus 5 ps) was missed on every routed layout and
       is withdrawn (F1 below); one hold buffer per macro input is reserved
       inside the 6% budget.
     - skew and insertion script; hold-buffer share after the clock tree
   * - B2
     - ``cells`` at twice the estimate lets the size check pass far beyond
       what one level can sign off here.
     - medium
     - Not changed: the limit is a ceiling against runaway synthesis. The
       size is held by WINDOW_DEPTH and the 110,000-cell capacity.
     - cell count at first synthesis, in the runs table
   * - B3
     - The east band was too small for the ingress buffer, port registers and
       pairing.
     - medium
     - The reorder field moves to the middle of the core and the east band
       widens to about 50 um at about 40% density.
     - first placement's density map and picture
   * - B4
     - The allowance for tree, repair and hold cells was too small.
     - low
     - WINDOW_DEPTH counts those cells, and the outline comes from the scan
       netlist's area plus the expected growth.
     - cell count and area at synthesis and after placement, in the runs
       table
   * - P1
     - Static IR drop was not budgeted; a 50 um bump pitch read 2.7%.
     - medium
     - A bump pitch of 35 um or less with pads modelled as source points
       along the straps.
     - sign-off ``ir`` check with those sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An unfinished held frame runs out of pages while the frames that would
       free them must follow it, so the reorder buffer hangs.
     - high
     - A frame is held only when nine pages are free beyond the reservations
       of other unfinished held frames; the unused part of a reservation
       returns at eof; a stopped frame is looked up again.
     - bench ``window_full``
   * - S2
     - After a miss, in-order frames 51, 52 and on lay 256 counts from E and
       passed as late ahead of the held frame 50.
     - high
     - Frames from E+1 to E+32767 are held, only the other half is late, and
       the gap left by a miss is not counted as lost.
     - bench ``new_exchange``
   * - S3
     - SEQ_CNT restarting at 0 on an existing context passed as late, and a
       responder's first frame (SEQ_CNT 0, First_Sequence clear) waited for
       a timeout.
     - medium
     - A frame with a SOFi3 delimiter, or First_Sequence with SEQ_CNT 0,
       opens the exchange on a miss and also on a hit whose count is late.
     - bench ``new_exchange``
   * - S4
     - Credits cannot be recovered after one domain is reset alone.
     - high
     - Every credit interface has a ready signal each way; nothing is sent
       while it is low, and both ends load the initial credits when it rises.
     - bench ``reset_core``, ``reset_port``, ``reset_trunk``
   * - S5
     - A frame cut off by a reset or a link loss is never ended at the
       output.
     - high
     - port_tx and trunk_tx carry an error flag with eof; the surviving side
       ends each open frame with it and treats the frame as ended.
     - bench ``link_down``, ``reset_core``, ``reset_trunk``, ``reset_port``
   * - S6
     - Ingress reaches full rate only when each port stays on its own trunk;
       uniformly hashed traffic lost a third of the rate.
     - medium
     - A member occupied by another stream's unfinished frame counts as
       congested, and the frame is re-steered to an unoccupied member. The
       goal is measured with uniformly hashed exchanges.
     - bench ``workload``

Findings from the layouts
-------------------------

These changes to the plan came from routed layouts, each with the case that
showed the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The split of the 60 ps skew budget (flops within 15 ps, macros
       40 +/- 5 ps early) was missed on every routed layout: registers came
       within 23 ps of the mean, macros 8 to 34 ps early, and ``scan_clk``
       reached 79 ps at SS, because the trunk tree levelled at FF came
       16 ps early at SS and its FIFOs hung 40 ps ahead of it.
     - medium
     - The specification derives the windows from the macros' hold windows,
       the hold-buffer budget and the skew limit (registers within 25 ps,
       macros 10 to 30 ps early, every sink of ``scan_clk`` against the
       mean of all four trees). Levelling on the placement estimate did
       not hold once routed (R14 to R16), so the ECO stage trims the macro
       buffers and the shift levelling on the routed wires. R17 meets the
       skew limit in every domain at every corner (``scan_clk`` 52.1 ps at
       SS) and the register window. The macro window stays open for 14 of
       the 45 core macro pins at FF, whose taps are too late. Feeding their
       buffers from higher tree levels in the ECO stage (trials T1 to T3)
       brought the pins under 10 ps at FF down to 4 at best, but put two
       pins over 30 ps at SS: the late pins carry a wire delay that does
       not scale with the corner, from the SRAM block that has no tree
       leaf near it. The trim in rounds on both modes (R19 to R22) leaves
       2 core pins out on R17's tree, but its taps widen the register
       window to 33 ps. On the layout of the present RTL the registers
       behind four corridor leaves came up to 34.3 ps late at SS (R21a);
       with those clock gates taken to SLVT on the routed wires, R22 is
       within 60 ps of skew in every domain at every corner, with the
       register window at 25.7 ps and 12 core macro pins under 10 ps at
       FF. The latest registers sat behind one long leaf net by the south
       edge; with late leaf buffers sized on the routed wires, R23 has
       every clk_core register within 22.8 ps of its mean, but a trunk
       lockup latch 25.5 ps before the scan_clk mean at SS. Hang buffers
       beside their pins (trial R24) made the macro pins later. In R25 a
       delay buffer at the trunk tree's clock mux in shift mode brings
       every scan_clk register within 24.6 ps of its mean, and hang
       buffers on long shared branches get feeds of their own: every
       clk_trunk macro pin is now inside, but 10 clk_core macro pins are
       still out, 4 of them late. On the RTL of the mends (R30) the feeds
       loaded one level-4 core net so that its 5,257 registers came 16 ps
       late (skew 63.6 ps, a register 33.6 ps out, 4 pins late by up to
       28 ps). The ECO stage now sizes tree buffers whose branch comes late
       and lets a fed buffer move its feed up the tree: R32 has skew within
       60 ps everywhere, but a register 30.2 ps out at FF and 11 clk_core
       pins under 10 ps at FF. Open (register and clk_core macro windows).
     - ``scripts/clock_tree.py`` on each routed layout; runs R14 to R17,
       the R18 trials, R19 to R28 and R30 to R32
   * - F2
     - Every chain started where placement put it, up to 560 um from its
       scan pin, so the functional timing of ``scan_in`` rested on a zero
       input delay and a string of repair inverters.
     - low
     - Fixed after release 1.0. Chains from north to south with each scan
       pin moved over its chain's end reach 202 um, but moved the
       placement, and the clock trees came out with more skew. The ECO
       stage now moves only the pins on the routed database, with the old
       repeaters taken out (trial S3, on by default since commit 283c33a):
       203.0 um on R22 and R23. Release 1.0 keeps the old pins (559.9 um). The
       zero input delay is kept, with its reason written in the
       constraints. On R30 the restitch by clock leaf had moved one chain's
       end 225 um from its scan_out gate (368.7 um); it now keeps the
       piece's last flop last, and R31 and R32 reach 205.0 um.
     - ``make check_scan_pins``; runs R14 to R16, the R18 trials, R22,
       R23, R30 and R31
   * - F3
     - The placed-cell estimate of 76,000 was out of reach at any accepted
       depth: the units outside the window hold about 29,000 registers.
     - low
     - The specification's size is the measured one, by unit, from the
       synthesized netlist; the design is neither padded nor cut.
     - ``scripts/size_table.py``; runs record R01
   * - F4
     - The global route overflows before detailed routing on every run read
       so far (R30 to R32: 234 to 279 congested gcells after the repair on
       global routes), yet the route stage goes on to detailed routing: the
       incremental global route returns without an error, so the stage's
       overflow guard never stops it.
     - low
     - None yet. The detailed router ends every run with no violation and
       the sign-off's routing check passes; the guard must read the
       congestion report instead of the command's status.
     - ``reports/5_congestion_repaired.rpt`` of each run; run record "R31
       and R32"

Findings from the bench
-----------------------

These faults came from bench cases written after the mutation check.
Release 1.0 and its layout R17 were built from the RTL before the fix of T1,
so they keep the broadcast queue of eight.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Twelve exchanges whose count 1 frames end back to back on the four
       trunks raise twelve broadcast requests at once. The release loop's
       queue holds eight and drops the ninth, so that exchange's held
       frames leave only at their timeout (26.6 us after count 1 ended),
       against ordering rule 6 of the interface. No frame is lost or
       reordered.
     - medium
     - Fixed in the RTL after release 1.0. At most WINDOW_DEPTH + 13
       requests can wait (*Amadora-ROB specification*, section Broadcast
       queue), so the queue now has 2^ceil(log2(WINDOW_DEPTH + 16))
       entries, 64 at WINDOW_DEPTH 48. Synthesis (``make synth``) grows by
       2,473 registers and 6,205 cells to 95,468 cells, and its layout
       R23 places 118,790 cells.
     - ``make check_release_burst`` (passes, peak fill 9 of 64); the
       broadcast queue probe fails any run of ``make check_latency`` or
       ``make check_release_burst`` that drops a request
   * - T2
     - The protocol model keeps one pending broadcast for each exchange and
       never loses one (decision D10), while the RTL queues every request
       in eight places and drops one on overflow. The model therefore could
       not show T1.
     - low
     - Open. A model of the RTL's queue, with its depth, would show T1 and
       prove its fix at the model's sizes. The fix rests on the bound
       derived in the specification and on the bench.
     - ``doc/models.rst``, decision D10
