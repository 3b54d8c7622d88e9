R08 to R13: whole sign-off, power grid, clock-tree trim and scan inputs
=======================================================================

Whole sign-off on R08
---------------------

The whole sign-off was run on R08 (flow commit b99a894), with six cores, in
68 minutes. Every check ran to the end. It failed only where an item stands
in ``signoff/pending``, and on the run record, which had never been written:

.. code-block:: text

   PASS  drc          ran 258 rules; 0 violations (156 of the die's 777 windows)
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        2 of 2 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.0777 % (at most 2), 21.5 mV at g_trunk[1].u_member.u_tx_fifo.u_ram.u_macro
           fail drop/VSS: 3.6817 % (at most 2), 25.8 mV at g_trunk[0].u_member.u_tx_fifo.u_ram.u_macro
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       error run: runs/signoff.csv has no row for amadora_rob
   SIGNOFF FAIL amadora_rob (not signed off): 26 passed; failed: record; open: mutants, ir

The drop map showed two parts. The eight trunk FIFO register files at the
west edge draw 6.8 mW each, twice an SRAM's power in half its width, and
their M4 supply bars met the core's M5 straps only once or twice a rail.
Away from the macros the drop was still 12 mV (1.7%) in the middle of the
die, most of it in the M8/M9 mesh, whose layers have M7's sheet resistance
on this kit (0.40 ohm a square) and whose straps stood 17.5 um apart.

R09: a macro grid over the register files
-----------------------------------------

R09 (commit a076e77) gives the register files M5 straps at 1.08 um of their
own, tied to the M6 straps above, and moves each VSS bump column one strap
west of a VDD column. The drop fell but stayed over the limit, now spread
over the west band rather than at the macros alone:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.393 % (at most 2), 16.8 mV at g_trunk[1].u_member.u_tx_fifo.u_ram.u_macro
           fail drop/VSS: 2.2699 % (at most 2), 15.9 mV at clkbuf_leaf_97_trunk_clock
   PASS  slack        45 of 45 items passed
   figures: period_ns=0.851 setup_slack_ns=0.019658 hold_slack_ns=0.007339

R09's bump list also showed a fault of the model carried from R05: VDD and
VSS pads shared each row 8.75 um apart, so 16 um pads would overlap.

R10: clock-tree trim, reverted
------------------------------

R10 (commit f0a0b9d, reverted by 70cad19) resized tree cells after the tree
was built, wherever all registers below a cell arrived on the same side of
the domain mean by more than 8 ps. On the estimated wires it took the
clk_core register window at the tree from +31/-16 ps to +19/-14 ps. The
routed layout kept its late tail in the reorder buffer, and the flow's setup
margin fell, so the change was taken back:

.. list-table::
   :header-rows: 1

   * - Figure (SS, routed, ``scripts/clock_tree.py``)
     - R09
     - R10
   * - clk_core skew
     - 72.7 ps
     - 74.9 ps
   * - clk_core register offset from the mean
     - 27.2 ps
     - 29.3 ps
   * - Registers more than 15 ps late
     - 786
     - 711
   * - Setup WNS at SS (flow)
     - +32.7 ps
     - +8.2 ps

The late registers are the reorder buffer's bank registers in the corridor
between the SRAM rows, whose clock wires the estimate does not see as the
router lays them.

R11: a dense mesh and a checkerboard of bumps
---------------------------------------------

R11 (commits 3cbf7f6 and ec85ece) puts the M8/M9 mesh at a 7 um pitch, which
carries no signals, and places the VSS bump array half a pitch off the VDD
array in y and one strap off in x, so that pads stay 17.9 um apart and both
nets have a column over the register files. Before the run, R09 with only
its grid rebuilt this way, its instance powers and the kit's layer
resistances read 1.40% on VDD and 1.50% on VSS.

The sign-off read R11 as follows:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        44 of 45 items passed
           fail setup/func/SS: -0.018337 ns (at least 0), scan_in[0] to
                g_trunk[3].u_member.u_tx_link.skid_data[0][23]$_DFFE_PP_/SI; 2 of 69031 endpoints miss
   FAIL  ir           2 of 3 items passed
           drop/VDD: 1.3957 % (at most 2), 9.77 mV at g_trunk[1].u_member.u_tx_fifo.u_ram.u_macro
           drop/VSS: 1.5067 % (at most 2), 10.5 mV at clkbuf_leaf_97_trunk_clock
           fail pending/*: nothing fails under the pending row amadora_rob:ir: remove the row

The drop is within the limit on both nets, and the pending row was removed.
The failing path starts at scan_in[0], which stands with the other scan pins
at the north-east corner, and ends at the first flop of chain 0 at the
south-west, 550 um away. In functional mode it carried the core clock's
255 ps input delay under the 800 ps crossing limit. R08 and R09 met it by
33 and 37 ps with six large inverters; R11's repair strung twelve INVx8 along
a longer route and missed.

R12, an ECO on R11 that removed the repair's inverter chains on failing
paths before each round, was stopped after two rounds: repair strung twenty
inverters in their place and the path stayed at -9.6 ps in the flow. It was
not committed.

R13: scan inputs in functional mode
-----------------------------------

The scan inputs reach only scan data pins in functional mode, which scan_en
holds deselected, and their tester budget is timed in shift mode. Commit
fa7bf18 gives them a zero input delay in functional mode, so they stay
constrained without setting the block's worst path. R13 is built from
synthesis on with it and with the grid of R11.

The whole sign-off on R13, with eight cores, took 73 minutes and wrote the
run record (``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        45 of 45 items passed
           setup/func/SS: 0.045566 ns (at least 0), trunk_tx_ready[2] to g_trunk[2].u_member.u_tx_link.held[1]$_DFF_P_/D
           hold/func/FF: 0.00692 ns (at least 0), u_ingress.u_buffer.write_ptr[1][0]$_DFFE_PP_/QN to ...open_words[0][1]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.3974 % (at most 2), 9.78 mV at g_trunk[1].u_member.u_tx_fifo.u_ram.u_macro
           drop/VSS: 1.3114 % (at most 2), 9.18 mV at g_trunk[0].u_member.u_rx_fifo.u_ram.u_macro
   PASS  drc          3 of 3 items passed (156 of the die's 777 windows)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught; control: 85 % (at least 70), 17 of 20 caught
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant score comes from the bench's new replacement case (commit
24d59ab). The equivalence checker, given the synthesis hints (commit
92c2c3d), also proves R13's routed netlist equal to the RTL, in 38 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R13
   * - Static drop, VDD / VSS (sign-off)
     - 3.08% / 3.68%
     - 1.40% / 1.31%
   * - Setup WNS at SS (sign-off)
     - +13.4 ps
     - +45.6 ps
   * - Hold WNS at FF, both modes (sign-off)
     - +7.1 ps
     - +6.9 ps
   * - Mutants caught, all / control
     - 25 / 17
     - 26 / 17
   * - clk_core skew at SS (``scripts/clock_tree.py``)
     - 73.6 ps
     - 56.8 ps
   * - scan_clk skew at SS
     - 85.9 ps
     - 79.4 ps
   * - Register offset, clk_core at SS
     - 27.6 ps
     - 22.8 ps
   * - Cells, hold-buffer share, SLVT share
     - 109,598, 3.49%, 7.35%
     - 109,167, 3.18%, 9.29%

The clock figures moved between runs without a change to the tree (R09 to
R13 differ in grid and constraints only), by about 5 ps from one run to the
next, so the improvement of R13 is not yet a property of the flow. scan_clk
skew, the register window and the macro offsets remain over the plan and
stand in ``signoff/pending``. Not checked here: DRC outside the 156 windows
drawn, and the chains' distance from their scan pins, which only the
functional-mode constraint of fa7bf18 now keeps off the critical paths.
