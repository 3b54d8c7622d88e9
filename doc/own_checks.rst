Own checks
==========

Amadora-ROB has 16 scan chains through about 31,500 flops, five clock trees
with the 45 macros hung early on the core and trunk trees, and budgets for
hold buffers and SLVT cells. The sign-off command times the layout in both
modes but measures none of these targets, so we hold the final layout to
them with scripts of our own. The clock, scan and cell-share scripts print
one figure a line (``skew_clk_core_ff_ps 41.2``) and end with a line that
reads ``PASS`` or ``FAIL``, with the exit code to match. A missing input, a line that the
script cannot read, a timer or simulator that stops early and a sink that no
clock reaches all end in ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Make target
   * - Scan shift through every chain
     - ``scripts/scan_shift.py``
     - ``check_scan``
   * - Clock insertion, skew and macro offsets
     - ``scripts/clock_tree.py``, ``scripts/clock_tree.tcl``
     - ``check_clock_tree``
   * - Hold-buffer share, SLVT share, utilization
     - ``scripts/cell_shares.py``
     - ``check_cell_shares``
   * - Latency in core cycles at the block's registers, on the RTL
     - ``tb/latency_probes.sv``
     - ``check_latency``
   * - No broadcast request dropped by the release loop, on the RTL
     - ``tb/release_probe.sv``
     - ``check_latency``, ``check_release_burst``
   * - Hold tables for the hand-off
     - ``scripts/hold_report.py``, ``scripts/hold_report.tcl``
     - ``hold_report``
   * - Hand-off views read as the chip reads them
     - ``scripts/view_check.py``, ``scripts/view_check.tcl``
     - ``view_check``
   * - Release of held frames under a burst of broadcast requests, on the
       RTL (design review T1)
     - ``tb/amadora_rob_tb.sv`` with ``+release_burst``
     - ``check_release_burst``

The targets read the final layout in ``build/amadora_rob`` and write their
work to ``build/amadora_rob/checks``. ``CHECK_LAYOUT`` and ``CHECK_DIR`` point
them elsewhere, for a copy of the layout. The simulator's command line is in
``tools/checks.mk``.

Scan shift
----------

We simulate the routed netlist (``6_final.v``) with the kit's cell models and
our own macro models in shift mode. ``test_mode`` and ``scan_en`` are high,
``scan_clk`` runs at 10 ns and the functional clocks rest. The script writes a
testbench from the chain list that the flow leaves in ``scan_chains.txt``,
then reads the simulation log.

* A random flush of twice the longest chain gives each chain's length as the
  depth at which ``scan_out`` follows ``scan_in``. That depth must equal the
  listed length, and the output must be inverted exactly when the length is
  odd, because every scan flop of the kit drives only QN.
* Then one load a code bit puts the bits of each flop's chain number and
  position into the chain, and every flop is read in the netlist after each
  load. Eleven position bits and four chain bits name the place where each
  flop really sits, which must be its place in the list. The figures count
  flops in the wrong chain (``foreign``) and flops in the right chain at
  another position (``reordered``).
* Last, ``test_mode`` and ``scan_en`` go low, the four functional clocks run
  for 400 ns with random ``scan_in``, and ``scan_out`` must read 0 at every
  sample.

The kit's models are RVT only, so the script renames a run-time copy for the
LVT and SLVT cells. It also gives flop and latch outputs 1 ns of delay. The
clock buffers have none, so without it a flop on a later branch could take
its neighbour's new value in the same time step.

Clock trees
-----------

OpenROAD's timer reads the routed netlist, the flow's extracted parasitics
(``6_final.spef``) and the mode's constraints, one corner and mode a session.
That makes six sessions, three at a time, of about four minutes each. The
Tcl script writes the rising clock arrival of every sink with its kind:

* flops and lockup latches, which we call registers,
* macro clock pins (``clk``, ``rclk``, ``wclk``), and
* clock-gate clock pins.

The constraints' derates are removed, so the figures are nominal. The timer
passes no rising edge through a clock gate whose test enable is held at 1,
so the session releases ``scan_en`` from case analysis. No clock mux
depends on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Skew (latest minus earliest register or macro)
     - 60 ps
   * - Insertion (latest register or macro)
     - 380 ps
   * - Register offset from the register mean
     - 25 ps either way
   * - Macro clock pin ahead of the register mean
     - 10 to 30 ps
   * - ``clk_port`` register mean minus ``clk_core`` register mean
     - 15 ps either way

A clock gate's pin sits one branch above its registers, so it is early by
design. Its offset and the skew counted with it are printed
(``clock_gate_early_max``, ``skew_with_gates``) but held to no limit. The
limits can be given on the command line (``--skew-max`` and so on). Every
functional clock is measured at every corner, although ``clk_trunk`` and
``clk_ring`` are asynchronous and only their own skew matters.

Cell shares
-----------

The script reads the final DEF and the kit's LEFs.

* Standard cells are every placed instance but macros, taps, fillers and
  decaps. The SLVT share is a share of their count.
* Hold buffers are the timing repair's own, named ``hold`` and a number. The
  hold-buffer share is a share of standard-cell area.
* Utilization is standard cells, taps and macros over the core, which is the
  box around the placement rows.

We allow utilization 3 points either side of 62%. Three points of this core
are about 2,400 um2, twice the hold-buffer budget, which covers the error of
the growth that was allowed for when the outline was frozen. It is also the
figure that the floorplan check holds the placed design to.

Results on the current layout
-----------------------------

These figures are from run R32, the layout of the RTL mends with the flow
of commit f8f157f, read with its own chain list. R32 was built again from
synthesis at commit c6d5284 with the same figures, and the checks were run
again on that build. R25's, the layout before
the mends, are in the run record "R25 to R28: feeds of their own for macro
clock buffers, and shift-mode delay buffers", and R30's and R31's in the
run record "R31 and R32: chain ends beside their gates, and late
branches".

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Result
   * - Scan shift
     - 16 chains of 2,195 to 2,199 flops (35,160 in all), lengths and
       inversion right, no foreign or misplaced flop, ``scan_out`` 0 in all
       1,600 functional samples
     - PASS
   * - Clock trees
     - see below
     - FAIL
   * - Cell shares
     - hold buffers 3.48% (11,155 buffers, 779.3 um2 of 22,381.6), SLVT
       11.76% (15,308 of 130,201 cells), utilization 65.71%
     - FAIL (utilization)
   * - Reset four-state simulation
     - 14 control outputs known at 3,572 clock edges
     - PASS
   * - Latency count on the RTL
     - ingress worst 7 core cycles (limit 8), in-order egress worst 12
       (limit 12), over every bench run
     - PASS
   * - Scan pin reach
     - 205.0 um from ``scan_in[0]`` to its chain's first flop (limit
       262.2 um)
     - PASS
   * - Release burst on the RTL
     - every held frame starts within 2 us of its predecessor's end
     - PASS
   * - Hand-off views
     - views within 3.8 ps of the block's own timing at the ports and
       3.5 ps in minimum period (tolerance 5 ps)
     - PASS

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Register offset (ps)
     - Macros early (ps)
   * - clk_core
     - SS / TT / FF
     - 321.3 / 246.4 / 206.9
     - 343.8 / 272.5 / 237.2
     - 52.4 / 46.6 / 52.2
     - 22.5 / 26.1 / 30.2
     - 4.3 to 29.9 at SS, -4.1 to 22.0 at FF
   * - clk_port
     - SS / TT / FF
     - 317.2 / 246.2 / 208.0
     - 326.7 / 259.1 / 223.3
     - 19.3 / 18.4 / 19.7
     - 9.7 / 12.9 / 15.3
     - none
   * - clk_trunk
     - SS / TT / FF
     - 282.6 / 221.0 / 188.4
     - 295.0 / 233.5 / 201.1
     - 42.0 / 35.8 / 35.3
     - 15.4 / 15.4 / 16.0
     - 14.9 to 29.5 at SS, 17.5 to 22.6 at FF
   * - clk_ring
     - SS / TT / FF
     - 166.6 / 128.4 / 108.1
     - 177.7 / 137.3 / 115.8
     - 20.3 / 16.3 / 13.9
     - 11.2 / 8.9 / 7.6
     - none
   * - scan_clk
     - SS / TT / FF
     - 343.0 / 263.2 / 220.3
     - 365.7 / 289.0 / 250.0
     - 53.3 / 46.6 / 52.2
     - 22.7 / 25.8 / 29.7
     - 4.1 to 30.6 at SS, -3.6 to 22.6 at FF

Every domain is within 60 ps of skew and 380 ps of insertion at every
corner, and ``clk_port`` is level with ``clk_core`` (-4.1, -0.2 and 1.0 ps
at SS, TT and FF, limit 15). The register window holds at SS, and in
every domain but clk_core and scan_clk at TT and FF: the ``trunk_page``
registers at the end of the core tree's south branch lie 26.1 and 30.2 ps
after the mean. The clk_core macro window is missed by 2 of 45 pins at SS,
4 at TT and 11 at FF, down to -4.1 ps (bank 5, slice 2), and in shift mode
one pin lies 30.6 ps early at SS. Both rows stay open in
``signoff/pending``.

R13, the layout before the clock trim, had ``scan_clk`` at 79.4 / 59.4 /
48.9 ps and ``clk_core`` at 56.8 / 47.2 / 41.9 ps (run record R17).

How each was seen to fail
-------------------------

Scan shift
  A copy of the netlist with the scan input of one flop tied low, which is
  the flop on line 5000 of the chain list, in chain 2:

  .. code-block:: sh

     name=$(sed -n 5000p scan_chains.txt | awk '{print $2}' | tr -d '\\')
     line=$(grep -n -F " \\$name " 6_final.v | cut -d: -f1)
     sed "$line,$((line+5)) s/\.SI([^)]*)/.SI(1'b0)/" 6_final.v > broken/6_final.v

  With ``CHECK_LAYOUT`` on that copy, ``make check_scan`` reported
  ``scan_chain_2_length 0`` and "chain 2: scan_out follows scan_in at no
  constant depth", with 903 flops behind the break found in no place, and
  ended ``FAIL``.

Clock trees
  It fails on the current layout. The same sessions judged again
  (``--reuse``) with limits widened on the command line (``--skew-max 200
  --insertion-max 500 --flop-window 40 --macro-window 80 --balance-max
  120``) pass, so the verdict follows the limits.

Release burst
  On the RTL of release 1.0, with a broadcast queue of eight, the run
  fails. The broadcast queue probe reports the dropped request first, and
  the testbench then finds the held frames of new exchange 8 late:

  .. code-block:: text

     ERROR: tb/release_probe.sv:29: release loop: broadcast request of a cut-through end dropped at core cycle 26281, queue full at 8 entries
     BENCH FAIL at 48936.713 ns [window_full]: window holes together: count 2 of new exchange 8 started 26563.1 ns after count 1 ended, past the 2000 ns that its release allows (timeout 26143 ns)
     release loop: broadcast queue peak 8 of 8 entries, 1 requests dropped

  With the queue of 64 the same run passes, and the probe reports a peak
  of 9 entries and no request dropped.

Cell shares
  ``tests/cases/cell_shares_over.def`` is a small placed design with two hold
  buffers, three SLVT cells of eight and a sparse core. The script reports
  11.90%, 37.50% and 6.46% and ends ``FAIL``. Its ``hold_release`` buffer is
  not counted, as the name does not follow the repair's pattern.

Limits
------

* The simulation has no delays but the 1 ns on flop and latch outputs, so
  it checks connectivity and order, not shift timing. Hold and setup in
  shift mode are the sign-off command's.
* The macro models are our own, and macros are in no chain.
* The clock figures rest on the flow's extraction and on typical-only macro
  views, so the macro pins' figures are estimates.
* The clock check reads sinks from the timer's register list. A flop that
  no clock reaches is reported as an unclocked sink and fails the check.

Mutation testing
----------------

The sign-off's mutation check draws 30 mutants over all modules and 20 more
in control logic, and the bench must catch 26 and 14 of them. On the RTL of
R13 the default draw left seven survivors. Each one was applied to a copy
of the RTL, in the one instance that the draw names, and the twelve bench
runs were run on it. Two survivors showed gaps in the bench and now have cases
that catch them. Three change nothing that a sequence at the ports can
show, and one needs a run far longer than the bench's. The last one, 98,
showed only in a case that the interface left open. The interface now
states that case, and a case of the bench catches 98. With it, the default
draw catches 28 of 30 and 18 of 20, and 21, 26, 90 and 92 are left.
On the bench of that time, with 21, 26, 90, 92 and 98 applied, a checksum of
every output pin at every clock edge came out the same as on the clean RTL
in all twelve runs.

.. list-table:: Survivors of the default draw
   :header-rows: 1
   :widths: 6 24 34 36

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 1
     - ``trunk_staging.sv:122``, member 0
     - the discard event is never raised
     - caught by ``link_down``: a frame cut on member 0 leaves ``DISCARDED``
       unchanged
   * - 11
     - ``sync_bit.sv:14``, echo synchronizer on the read side of the trunk 3
       egress FIFO
     - output inverted
     - caught by ``reset_core``: after core and trunk are reset together and
       the core is released first, trunk 3 carries nothing
   * - 21
     - ``reg_file.sv:179``, ``STOPS``
     - bit 21 of the snapshot stuck at 0
     - out of reach of a run
   * - 26
     - ``reorder_buffer.sv:232``
     - page-link read data marked valid in every cycle but the one after a
       read
     - not visible at the ports
   * - 90
     - ``trunk_fifo_handshake.sv:39``, read side of the trunk 3 egress FIFO
     - ``waiting`` stuck at 0
     - not visible at the ports
   * - 92
     - ``port_rx.sv:55``
     - the port toggle ignores the port reset
     - not visible at the ports
   * - 98
     - ``ingress_buffer.sv:106``, entry 2
     - the "no member" flag takes the lane 1 selection at every write to the
       buffer
     - caught by ``ring``: a frame that arrived at a weight sum of 0 goes to
       member 0 and is not counted in ``RESTEERED``

The cases added for them:

* ``link_down`` ends with a frame cut on each member in turn. A frame of
  2,176 bytes goes to the member that its hash selects, and the member's
  link goes down in mid-frame, once with the member's trunk_tx credits
  withheld and once with the frame still flowing. The frame must end at
  trunk_tx with eof and error, nothing may follow it there, and
  ``DISCARDED`` must rise by exactly one.
* ``reset_core`` and ``reset_trunk`` each end with core and trunk reset
  together in mid-traffic, the core released 120 ns before the trunk in
  the first run and after it in the second. All four trunks must carry
  traffic again. Mutant 11 lets the read side end its request in the first
  cycle after its reset, because the reset value of the synchronizer reads
  as an echo. When the write side is still in reset it never sees that
  request, and the read side then waits for an echo forever.
* ``ring`` ends its steering part with a weight sum case. A probe frame's
  first word waits in the ingress buffer while the weight sum of the
  eligible members goes from 0 to above 0, four times, and then from above
  0 to 0, four times. Members 0 to 2 hold beats behind withheld trunk_tx
  credits and are congested while ``CONGEST`` is 0, member 3 holds a
  stalled frame, and each probe leaves when ``CONGEST`` rises. A probe that
  arrived at a sum of 0 must go to the least-filled member and count in
  ``RESTEERED``, and one that arrived at a sum above 0 must go to the
  member selected at its arrival and not count. The probes have three words
  on port stream 0, so their first words wait at each of the four places of
  that stream's buffer. The port is held after a probe's first port cycle
  and its last word is written after the change. Mutant 98 loads the flag
  only in a cycle that writes the buffer, and no other stream can write
  while the probes wait, so without that word the case missed it. With
  mutant 98 the probe whose first word waits in entry 2 goes to member 0
  uncounted in the first four, and to the least-filled member, counted, in
  the last four.

Why the others stay:

* 21. ``STOPS`` reaches bit 21 after 2,097,152 stops. Every stopped frame
  has at least eight beats on its link, so four trunks give at most one
  stop in 1.6 ns. That is 3.4 ms of simulated time, about 140 s of
  simulation against the 12 s of a run.
* 26. The page-link table is read only by the reorder buffer's reader, and
  its read data hold until the next read. The reader uses a link when it
  issues word 7 of a page, at least eight cycles after the read that
  fetched it. The mutant loads the link register in every cycle except the
  one after a read, so it takes the new link one cycle later than the
  design, five cycles before it is used. It also marks the link valid
  early, which lifts a wait at word 7 that never happens, because the link
  is always in time.
* 90. The read side raises its request only in a core reset, and
  ``waiting`` then keeps it cleared until the write side's echo falls,
  that is, until the write side has left its own clear. Without it the read
  side leaves its clear a few cycles earlier. In that interval the write
  side takes no beat and exports a pointer of zero, and the read side's
  pointer is zero too, so the read side sees the empty FIFO that it sees
  afterwards anyway. After a core reset ``trunk_rx_ready`` also stays low
  for the 256 cycles of the context sweep.
* 92. The core takes a port word in the core cycle in which the port toggle
  differs from its core copy, whatever the toggle's value. Without its
  reset the toggle runs on through a port reset. The strobes it gives
  capture nothing, because the valid bits of the port input register are
  reset, and the credit count they restart is dropped, because
  ``port_rx_credit`` stays 0 until ``port_rx_ready`` has been high for a
  port cycle and ready rises only on an empty buffer.

A second draw with seed 7 reviewed the bench after these cases were in. It
left ten survivors, of which eight showed gaps and now have cases. One more,
18, showed only in a case that the interface left open. The interface now
states it, and ``reset_ring`` catches 18.

.. list-table:: Survivors of the draw with seed 7
   :header-rows: 1
   :widths: 6 24 34 36

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 6
     - ``trunk_staging.sv:85``, member 1
     - beats of discarded words are still written to the FIFO
     - caught by ``link_down``: beats outside a frame at trunk_tx 1 after a
       cut in a flowing frame
   * - 8
     - ``flight_tracker.sv:101``, stream 0
     - a hold never marks a frame in flight on stream 0
     - caught by ``reorder``: with the predecessor on trunk 0 the successor
       waits for its timeout
   * - 18
     - ``ring_node.sv:76``
     - the node is armed during the ring reset
     - caught by ``reset_ring``: the tail of a packet cut by the release
       leaves as a short packet
   * - 27
     - ``ingress_parser.sv:41``, lane 1
     - bit 5 of the XOR of the six address bytes stuck at 1
     - caught by ``ring``: hash probes go to the wrong member
   * - 91
     - ``timeout_scan.sv:110``
     - the timeout's broadcast request stuck at 1
     - caught by ``timeout``: after a restart, the frame at the count of the
       last timeout leaves at once, ahead of its predecessors
   * - 99
     - ``trunk_rx_link.sv:66``, trunk 3
     - ``trunk_rx_ready`` may rise on a FIFO that is not empty
     - not visible at the ports
   * - 104
     - ``reorder_window.sv:218``
     - the search for the first free entry misses entries 40 to 43
     - caught by ``window_full``: a frame stops its trunk although an entry
       is free
   * - 106
     - ``output_mux.sv:69``
     - a word moved while the port side is stopped is not dropped
     - caught by ``reset_port``: a word outside a frame after the neighbor
       resets
   * - 107
     - ``egress_gather.sv:254``, trunk 1
     - the closing word of a frame cut at a word boundary keeps a stale sof
     - caught by ``reset_trunk``: a frame starts inside another
   * - 109
     - ``reorder_window.sv:100``, entry 20
     - entry 20 never ages
     - caught by ``window_full``: the frame in entry 20 never leaves

The cases added for them:

* ``link_down``: the flowing cut above.
* ``reorder``: the race of a cut-through predecessor's end with its
  successor's lookup now runs with the predecessor on every trunk, not on
  trunk 1 alone.
* ``ring``: hash probes with ``WEIGHTS`` at 0x1F11. For every hash bit, two
  hash values whose member changes when that bit flips get six keys each,
  and each probe frame must go to the member that its hash selects. Long
  frames to member 3 keep stream 0 busy meanwhile, so the probes' first
  words come on both lanes.
* ``timeout``: after the single loss, the exchange restarts, and a frame
  with the count that the timeout moved E to is held until counts 1 and 2
  have passed.
* ``window_full``: a timeout in every entry, with one held frame behind a
  lost count in each of 48 exchanges, and window holes, where the full
  window is emptied four entries at a time and refilled by frames that
  arrive on all four trunks at once, with ``STOPS`` unchanged.
  With ``+release_burst`` the twelve count-1 frames that release the
  refilled exchanges also arrive back to back, and every held frame must
  start within 2 us of its predecessor's end. That variant runs as
  ``make check_release_burst``.
* ``reset_port``: the neighbor resets 16 times under egress traffic, with
  ``port_tx_ready`` low for one to four port cycles. Words that it samples
  before its ready has risen are dropped, and every later word must belong
  to a frame that began with sof on its stream.
* ``reset_trunk``: 24 short trunk resets under two-word frames on every
  trunk, so that the cuts fall on many different beats of a word (87 frames
  were cut). Each cut frame must end with one eof word with error.
* ``reset_ring``: six ring resets, each released while a packet for
  another node arrives, with none to five of its symbols sampled before the
  node samples symbols again. The packet that starts at that edge must
  leave whole and unchanged, and nothing of the others may leave.

Why the others stay:

* 99. ``trunk_rx_ready`` falls only when the FIFO's write side clears,
  which a reset of either domain causes, or while the core is in reset or
  sweeping, and a core reset clears the FIFO too. Nothing is written while
  ready is low, so the FIFO is empty whenever ready can rise.

With the cases for 98 and 18 in, the draw with seed 7 catches 30 of 30 and
19 of 20 (99 is left). The bench of the record run (commit ef45e5d) had the
first form of the weight-sum case, which the exact mutant 98 survives, and
its default draw caught 28 of 30 and 17 of 20. With the probes' last word
held at the port, the default draw catches 28 of 30 and 18 of 20 (21, 26, 90
and 92 are left), in ``--only mutants`` and in the release run on commit
e5c63c1. The RTL with the broadcast queue of 64 gives the same draw and
score. Only mutant 8 moves, from bit 3 of the queue's fill count to bit 5
of the wider one, and ``timeout`` still catches it.
The run record "Mutants: a review draw with seed 7" has the report's lines.


The draw on the RTL of the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of the mends (merge e9d222e) moves the default draw. On R32's
first sign-off (commit f8f157f) it caught 26 of 30 and 17 of 20. With the
freed-fuller-member case turned over every member (commit c30860a) it
catches 27 of 30 and 17 of 20 (sign-off ``--only mutants`` on c30860a). The
survivors:

.. list-table::
   :header-rows: 1
   :widths: 6 24 34 36

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 0
     - ``timeout_scan.sv:90``
     - entry 25 always counts as due after the pointer
     - the search tries entry 25 once more when it is not due, which costs
       two core cycles of a service, within the interface's bound; not
       visible at the ports
   * - 7
     - ``ingress_steer.sv:246``, trunk 3
     - the factor that lets a start move onto a member inverted, for trunk 3
       alone
     - caught by ``link_down``: ``freed_fuller_member_case`` makes each
       member the fullest in turn, and with member 3 the fullest a frame of
       port stream 2 takes member 3
   * - 21
     - ``reg_file.sv:194``, counter 9
     - bit 21 of the snapshot stuck at 0
     - out of reach of a run, as before
   * - 28
     - ``reorder_buffer.sv:236``
     - the page-link read data marked valid in every cycle outside reset
       but the one after a read
     - not visible at the ports while the page-link RAM holds its read data
       through write cycles, as its model does; the link is taken one cycle
       later than in the design and used at least seven cycles after the
       read
   * - 90
     - ``trunk_fifo_handshake.sv:39``, trunk 3
     - ``waiting`` stuck at 0
     - not visible at the ports, as before
   * - 92
     - ``port_rx.sv:55``
     - the port toggle ignores the port reset
     - not visible at the ports, as before
   * - 98
     - ``context_lookup.sv:722``
     - the set compare of the logging term of ``to_set_busy`` stuck at 1,
       so a frame of any set logged in the D stage holds the timeout's
       context read back for one cycle
     - not visible at the ports: the read can only come later, by fewer
       cycles than the 32 that arriving frames may cost it, and no bench
       run meets the case

Why 98 stays:

* The mutant only sets ``to_set_busy`` more often, so a timeout's context
  read is never granted with a lookup of its own set still ahead of it.
  A frame that arrives while the read waits is decided before the jump
  or after it, as the interface's timeout rule allows either. The mutant
  only adds the cycle after each logged decision of another set to the
  read's wait.
* A decision never logs in the cycle after another one, because a frame
  that finds a logging decision in the D stage retries. So the added
  cycles never come two in a row.
* After 16 cycles of waiting the read goes ahead of every gather, and
  those of its set wait. A gather of another set then gets the table only
  in a cycle that the mutant blocks, and its own log blocks one cycle five
  cycles later. The cycles between must find the write-back queue at four
  entries, and the queue drains one entry in each of them, faster than
  the release loop (at most one push every second cycle) and the logged
  lookups refill it. The blocked cycles
  therefore end within a few cycles, well inside the 32 core cycles that
  the ``TIMEOUT`` register's description allows arriving frames to cost a
  context read. The bench's tightest check of it, the timeout under load,
  left its held frame 165 core cycles after its arrival against 208
  allowed.

We ran the twelve runs on the sign-off's mutated file with mutant 98 on
and with no mutant, and on the RTL, with the sign-off's plusargs. Every
run passes on all three, with a checksum of every output pin at every
clock edge the same on all three. A probe bound into the lookup counted
the wait of each timeout read. The mutant blocked no read in any run,
because no read waited in the cycle after a logged decision of another
set, although up to 502 frames were logged in a run.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames logged
     - Timeout reads
     - Worst wait, RTL and mutant (core cycles)
   * - ``reorder``
     - 502
     - 0
     - none
   * - ``window_full``
     - 404
     - 49
     - 0
   * - ``timeout``
     - 281
     - 951
     - 6
   * - ``new_exchange``
     - 57
     - 53
     - 5
   * - the other eight
     - 6 or fewer
     - 0
     - none

The bound above therefore rests on the argument alone. No run has put a
timeout read behind a dense stream of logged frames of other sets.
