R05 and R06: counter fix, shared bump rows and the macro clock hang
===================================================================

R05 is the first layout of commit 3deed74 (counters inside their own blocks,
bumps of both rails on shared rows) with the ECO of R04. Sign-off's slack
and electrical checks passed on it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed

The counters no longer differed from the RTL, but the equivalence checks
found a layout fault:

.. code-block:: text

   FAIL  equiv   fail macros: 3 of 3775 macro inputs differ from the synthesised netlist:
                 u_egress.u_rob.u_store.g_bank[7].g_slice[0].u_ram.u_macro/clk, ...

The macro clock pins are taken off the tree before it is built and each is
hung back on a buffer beside the nearest tree leaf. For three reorder-buffer
macros the nearest leaf sat behind a clock gate, so their clock was gated by
an enable that has nothing to do with them. The hang now takes only leaves
that plain buffers join to the root (commit on flow/cts.tcl after 3deed74),
and R06 is built with it from synthesis on.

The static drop moved from 3.1% and 4.4% (R03) to 3.08% on VDD and 3.68% on
VSS with the shared rows, still over the 2% limit. Both worst points sit on
trunk FIFO macros at x = 6.3 um. Their supply pins are M4 bars across the
macro that reach the core straps only where an M5 strap crosses them, about
two straps per rail per macro at the 5.4 um pitch; that, not the pad
distance, is the likely cause. A denser M5 over the macros is the next step
and was not tried.

The scan shift simulation of R05 failed because the chain list was left from
the first stitch after the clock-tree restitch; the restitch now writes the
list again, and R06's list passes the simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Setup WNS at SS (flow)
     - +45.4 ps
     - +29.9 ps
   * - Hold WNS at FF, both modes (flow)
     - +7.1 ps
     - +7.5 ps
   * - Cells
     - 109,094
     - 109,779
   * - Hold buffers
     - 3.34%
     - 3.51%
   * - SLVT
     - 8.92%
     - 6.58%
   * - Utilization
     - 61.5%
     - 61.56%
   * - Scan shift simulation
     - FAIL (stale list)
     - PASS

R07 and R08: the synchronizer before a lockup latch
---------------------------------------------------

The crossing check of R06 found a Gray-pointer synchronizer's first stage as
the last flop of a chain piece, feeding a lockup latch whose data pin is a
functional load. R07 swapped such a stage with the flop before it, which was
not enough where two first stages ended a piece together:

.. code-block:: text

   OPEN  crossings    9 of 10 items passed
           fail synchroniser/...: stage 1 of 2 (g_trunk[0].u_member.u_tx_fifo.u_sync_write_pointer.stage1[5])
                must feed one flip-flop of its own clock and nothing else, and feeds ...stage2[5], scan_lockup_12_48

R08 moves the last other flop of the piece to its end. Sign-off on R08:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  crossings    10 of 11 items passed
           fail pending/*: nothing fails under the pending row amadora_rob:crossings: remove the row

The crossing row was then removed. Slack and electrical limits, judged on
R08 itself:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=0.851 setup_slack_ns=0.013422 hold_slack_ns=0.007133

R07 had given +17.6 ps of setup and +7.2 ps of hold; the scan order change
moved setup at SS by 4 ps.
