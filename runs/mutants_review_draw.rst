Mutants: a review draw with seed 7
==================================

The whole sign-off of R13 caught 26 of 30 mutants over all modules and 17 of
20 in control logic. Its seven survivors are worked through in the own
checks notes (Mutation testing), and two new cases came of them. To review
the bench with those cases in, we drew another set of mutants with a seed
other than the default (0):

.. code-block:: sh

   signoff run signoff/amadora_rob.toml --only mutants --seed 7 -j 4 --out <scratch folder>

It took 728 s and passed, the control draw exactly at its bar:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 728 s
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

Survivors
---------

Each survivor was applied to a copy of the RTL, in the instance that the
draw names, and the twelve bench runs were run on it. Eight show real gaps in
the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 26 36 32

   * - Mutant
     - Place
     - Change
     - Gap
   * - 6
     - ``ingress/trunk_staging.sv:85``, member 1
     - beats of discarded words are still written to the FIFO
     - yes: no member went down while its frame was still flowing
   * - 8
     - ``egress/flight_tracker.sv:101``, stream 0
     - a hold never marks a frame in flight on stream 0
     - yes: the L1 race ran with its predecessor on trunk 1 only
   * - 18
     - ``ring/ring_node.sv:76``
     - the node is armed during the ring reset
     - yes, once the interface stated what becomes of a packet that the
       release cuts in two: now caught by ``reset_ring``
   * - 27
     - ``ingress/ingress_parser.sv:41``, lane 1
     - bit 5 of the XOR of the six address bytes stuck at 1
     - yes: the member choice was checked only on lane 0, on about fifty
       idle frames
   * - 91
     - ``egress/timeout_scan.sv:110``
     - the timeout's broadcast request stuck at 1
     - yes: no frame was held at the count of an earlier timeout after a
       restart
   * - 99
     - ``trunk/trunk_rx_link.sv:66``, trunk 3
     - ``trunk_rx_ready`` may rise on a FIFO that is not empty
     - no: the FIFO is always empty when ready can rise
   * - 104
     - ``egress/reorder_window.sv:218``
     - the search for the first free entry misses entries 40 to 43
     - yes: freed entries were never taken again in a full window
   * - 106
     - ``egress/output_mux.sv:69``
     - a word moved while the port side is stopped is not dropped
     - yes: ``port_tx_ready`` never fell in a run
   * - 107
     - ``trunk/egress_gather.sv:254``, trunk 1
     - the closing word of a frame cut at a word boundary keeps a stale sof
     - yes: each run cut frames at one trunk reset only
   * - 109
     - ``egress/reorder_window.sv:100``, entry 20
     - entry 20 never ages
     - yes: no case timed out a frame held in a high entry

The new cases are described with the survivors in the own checks notes. The
bench keeps its twelve runs, which is the most that the sign-off takes, so
each case went into the run of its subject. Each case fails with its
mutant applied and passes on the clean RTL.

A fault of the RTL
------------------

The first version of the window-holes case released the 12 refilled
exchanges together, with their count-1 frames sent on the four trunks at
once. One exchange's four held frames then stayed in the window until
their timeout, although count 1 had ended on a cut-through stream. The
release loop keeps eight broadcast requests, and the ninth, raised when
that count 1 ended, found the queue full and was dropped
(``release_loop.sv``, ``bq_push_trk``). The interface's ordering rule 6
releases the held frame when its predecessor ends, so this is a fault of
the RTL. The RTL is unchanged and the fault is open (design review, Findings from the
bench, T1). The sign-off's ``window_full`` run sends the count-1 frames
150 ns apart. The same case with them back to back is kept in the bench
behind ``+release_burst`` and runs as ``make check_release_burst``, which
fails on this RTL:

.. code-block:: text

   BENCH FAIL at 48936.713 ns [window_full]: window holes together: count 2 of new exchange 8
   started 26563.1 ns after count 1 ended, past the 2000 ns that its release allows (timeout 26143 ns)

Results
-------

Both draws were run again on the final bench:

.. code-block:: text

   default draw  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                 control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   seed 7        all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                 control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All
     - Control
   * - default
     - R13 sign-off
     - 26 of 30
     - 17 of 20
   * - default
     - final
     - 28 of 30
     - 17 of 20
   * - seed 7
     - with the cases for the default draw
     - 26 of 30
     - 14 of 20
   * - seed 7
     - final
     - 29 of 30
     - 19 of 20

The survivors left were 21, 26, 90, 92 and 98 of the default draw and 18
and 99 of seed 7. The twelve runs then simulated 248 us in about 11 s
together (192 us and 8 s before), and the longest, ``new_exchange``, was
unchanged at 53 us.

Since then the interface states the two cases that 98 and 18 change, and
``ring`` and ``reset_ring`` catch them. Each mutant was applied to a copy of
the RTL by a one-line edit, and the new case failed. With 18, each of the
five packets cut by a release left its tail (5 symbols down to 1).

The first edit for 98 loaded the flag of entry 2 in every cycle. As the
sign-off reads the RTL, the stuck select sits inside the write enable's
multiplexer, so the mutant loads the flag only in a cycle that writes the
buffer. That mutant passed the first version of the case and survived the
default draw, because nothing was written to the buffer while the probes
waited. The case now holds the port after a probe's first port cycle and
lets its last word in after the weight sum has changed. With 98 in the
sign-off's form, in the simulator and in Verilator, both probes whose first
word waited in entry 2 went astray:

.. code-block:: text

   18  reset_ring  ring: packet of 5 symbols left the node
                   ring: a packet with 1 symbols ahead of the ring reset's release left 5 symbols
   98  ring        weight sum: RESTEERED rose by 3 for four frames that arrived at a sum of 0, expected 4
                   weight sum: RESTEERED rose by 1 for four frames that arrived at a sum above 0, expected 0
                   weight sum: frame 163 (... 96 bytes) went to member 0, expected 2
                   weight sum: frame 167 (... 96 bytes) went to member 0, expected 1

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated now
   * - ``ring``
     - 16.2 us
     - 21.8 us
   * - ``reset_ring``
     - 6.4 us
     - 7.5 us
   * - all twelve
     - 248.9 us
     - 255.6 us

The draw with seed 7 then ran again on the bench with these cases (commit
ef45e5d, 1,076 s at four jobs):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1076 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 99 (control): rtl/trunk/trunk_rx_link.sv:66: 'w_free == 7'(TRUNK_RX_CREDITS)' stuck at 1,
         in the logic of g_trunk[3].u_member.u_rx_link.ready_next

Mutant 18 is now caught, and 99 is left, which no sequence at the ports can
show (own checks notes). The default draw on this bench is in the release
run's record.

With the last word of each probe held until after the weight change, the
default draw caught 98 in ``ring`` and left 21, 26, 90 and 92 (1,160 s at
four jobs):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1160 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   98,control,caught,test=ring,"rtl/ingress/ingress_buffer.sv:106: bit 2 of 'entry_none[write_entry] <= select1_none'
     stuck at 1 as the condition of 'entry_none[write_entry] <= select1_none', ... (Yosys's $bwmux, pin S, bit 2 of 16)"

Not checked
-----------

* The fault of the release loop above is open.
