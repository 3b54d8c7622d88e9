R29 and R30: the RTL mends laid out
===================================

Eight defects were found by driving the block's ports at WINDOW_DEPTH 48
and 160. They go into one change of the RTL, laid out once by a new run of
the whole flow (R30, commit e9d222e). The flow's scripts did not change. R29
was a trial run of the same flow on a merge that lacked the last two mends
(the stale-broadcast marks and the held frame's cut mark), made to see early
whether the flow still closes the larger design. Both runs use eight threads.

The mends
---------

Each mend has a case in the testbench that fails on the RTL of commit c223624 and passes on e9d222e. The failing lines are from
the simulator at seed 1.

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Case (run)
     - Before
   * - port_tx_ready falling lost frames that had not reached the pins
     - port_tx keeps up to three words in flight in a queue and sends them
       first after ready rises; only a frame that had begun at the pins is cut
     - ``ready_drops`` (reset_port)
     - frame 510 left on stream 2 out of order, 230 faults
   * - CONGEST reset to 96, above the 72 beats a member can hold
     - reset value 48
     - ``stalled_member_case`` (link_down)
     - 16 frames wait behind member 2, at most 9 allowed
   * - a timeout missed a frame held while it was served, and releases behind
       ``E`` moved ``E`` back
     - the jump is ordered against lookups of its set in the lookup pipeline;
       a count behind ``E`` is released without a context write or chain;
       the window marks entries that a decision has passed
     - ``lookup_race_case``, ``restart_behind_case``,
       ``duplicate_behind_case``, ``stale_broadcast_case`` (timeout)
     - counts 2 and 3 both left on stream 4; count 5 held for a whole timeout;
       LOST rose by 4, expected 0
   * - timeouts served one at a time after a walk of the window
     - every entry is searched at once, pipelined, 12 core cycles a timeout
     - ``timeouts_together``, ``timeout_under_load`` (timeout)
     - a held frame left 17,061 ns after the one before, 13.6 ns allowed
   * - 64-byte ingress at about 940 per mille
     - the steer registers four forms of each request and takes the one that
       fits the last grant
     - ``two_word_ingress`` (two_word)
     - ingress moved 943 per mille, expected 1000
   * - a ring access across a short core reset served and refused at once
     - the core's reset reaches the ring node as a request and echo
       handshake
     - ``ring_core_resets`` (ring)
     - a write answered 0xD took effect; a read answered 0xA with 0x1111,
       21 faults
   * - a re-steered frame passed over a member freed in the cycle before
     - the choice uses the live occupied bits; only the fill compares are
       registered
     - freed-member case (link_down)
     - frame B went to member 2 in 3 of 12 trials
   * - DISCARDED and CUT_OFF counted a frame twice when trunk and port
       resets overlapped
     - each cut is counted once, where the frame ends; a held frame carries
       its cut mark through the reorder buffer
     - ``overlapping_resets``, ``held_frame_cut_twice`` (reset_trunk)
     - DISCARDED rose by 8 for 4 frames; CUT_OFF rose by 2, expected 1

Found beside the reported cases, and mended with them: the release behind
``E`` can also come from a broadcast that waits in the queue while later
frames of its exchange cut through (case ``stale_broadcast_case``), the
128-byte ingress rate was 995 per mille, and a held frame cut by both resets
was counted twice. The queued-decision path of the stale broadcast is mended
by the same mark but has no case of its own.

The Verilator bench runs 20 to 27 s in total on a loaded machine (23.1 s
before). Latency stays at 7 core cycles for ingress and 12 for in-order
egress (``make check_latency``, all twelve runs).

Size
----

Synthesis grows from 95,468 to 106,078 standard cells and from 42,168 to
43,478 um2 (table in the specification, section Size). The outline is the
frozen one.

Layout
------

Both runs use the flow of commit 40a3e58 unchanged, from synthesis, at eight
threads. Figures are the flow's own timing after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS SS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - R25 (before the mends)
     - 119,079
     - 20,927
     - 63.75%
     - +42.2 (sign-off)
     - +7.4 (sign-off)
     - 3.99%
   * - R29 (trial merge)
     - 128,405
     - 22,328
     - 65.6%
     - +47.4
     - +5.8 (FF)
     - 3.20%
   * - R30
     - 130,904
     - 22,436
     - 65.78%
     - +7.5
     - +6.9 (FF)
     - 3.73%

R30's worst setup path at SS runs through the timeout search's first tree
stage (``u_egress.u_timeout.first_bits_q`` to ``middle_bits_q``), which the
router's repair took from -13.3 ps after the clock tree to +2.1 ps.

The whole sign-off on R30 (``signoff run signoff/amadora_rob.toml --record
-j 12``, commit 74f72d3, 135 min) ends in SIGNOFF PASS with 28 checks passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    10 of 10 items passed
   figures: ... power_mw=303.58 period_ns=0.851 setup_slack_ns=0.009568
            hold_slack_ns=0.006241 ...
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``make early`` on R30's placement and ``make equiv`` (equivalent) pass.

What failed or went unchecked:

* Utilization is 65.78%, above the specification's 62% +/- 3, because the
  mends added 1,310 um2 of synthesized cells to the frozen outline
  (``signoff/pending``, row utilization).
* Clock trees (``scripts/clock_tree.py``): clk_core and scan_clk skew is
  63.6 ps at SS (53.7 at TT and FF, limit 60), a register lies 33.6 ps from
  its mean, and the clk_core macro pins lie -28.4 to 29.9 ps early. The ECO
  stage's trim was tuned on R25's tree. clk_trunk's macro pins stay within
  15.4 to 29.5 ps.
* The scan pin reach is 368.7 um (limit 262.2 um, R25 203.0 um).
* The mutant check catches 26 of 30 over all modules and 17 of 20 in
  control logic (R30's sign-off). New cases (a count held again after a
  restart, trunk frames with error) catch the new RTL's survivors in the
  broadcast queue's fill and the gather's error bit. Four survive: 21 (a
  counter's snapshot bit), 7 (the steer's choice of moving a start), 28 (the
  reorder buffer's link read) and 0, which makes the timeout search try
  entry 25 once more and costs two core cycles of a service, within the
  interface's bound, so no port check can see it. Survivors 7 and 28 have no
  case yet.
* The Murphi models were not run on the changed timeout rules. Hand-off
  views and ``make view_check`` were not made for R30.
