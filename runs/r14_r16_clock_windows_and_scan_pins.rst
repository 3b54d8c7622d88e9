R14 to R16: clock windows and scan pins
=======================================

R13 signed off, but three clock targets of the plan stayed open and the scan
chains started up to 560 um from their pins. These runs tried three changes
on top of R13's flow (commit fa7bf18), in the working tree of commit
8508eec, never committed, each judged on the routed layout by
``scripts/clock_tree.py`` and the floorplan check:

* The split of the 60 ps skew budget was derived again in the
  specification (Clock skew budget): registers within 25 ps of the mean,
  macros 10 to 30 ps early. The hang buffers were aimed at 20 ps instead of
  40 ps.
* The four trees are levelled in shift mode at SS and FF together, not at
  FF alone, because the trunk tree levelled at FF came out 16.5 ps early at
  SS in R13 (shift mode, registers' means 321.0 against 337.5 ps).
* Chains run from north to south in every domain, and each scan pin moves
  along the north edge over its chain's first or last flop once the chains
  are stitched.

Determinism
-----------

Before these runs, a clean clone of commit 8508eec with an empty build
folder ran ``make signoff`` at eight threads. Its synthesized netlist,
placed DEF, final DEF, final netlist, SPEF and chain list equal R13's byte
for byte (sha256 of ``6_final.def`` 8c01951d2f698f24 in both). The flow
repeats exactly at a fixed thread count, so the 5 ps by which the clock
figures moved between R09 and R13 came from the changes between those runs
(power grid and constraints), which move the placement and so the tree, not
from the tools.

R14: hang buffers aimed at 20 ps, tried at three tap levels
-----------------------------------------------------------

Aiming at 20 ps with R13's tap model put every macro pin late on the
placement estimate, up to 43.8 ps, with the strongest buffer. The tap choice
was then changed to try every tap level and size with the buffers in place,
moving all buffers a level at a time. The upper taps hung up to 32 buffers
on a few upper tree nets with branches of up to 70 um, which slowed the
registers below them. The run was stopped after the tree step and judged
again with the change (R14 proper):

.. code-block:: text

   clk_core_ss: a register is 34.6 ps from the mean, window 25
   clk_core_ss: macro u_egress.u_rob.u_store.g_bank[1].g_slice[2].u_ram.u_macro/clk clocked 75.1 ps early, 20 +/- 10 wanted
   scan_clk_ss: skew 109.8 ps over 60
   scan_clk_ss: insertion 391.2 ps over 380
   ss: clk_port mean insertion -18.1 ps from clk_core's, limit 15

The tap search was dropped.

R15: R13's tap model with a lead, sized for 20 ps
-------------------------------------------------

R15 chose taps as R13 did (40 ps ahead on the model) and sized the buffers
for 20 ps. Routed, the macro pins came 6.0 ps late to 38.0 ps early, and
the core tree as a whole came 15 ps later than in R13 against the port
tree, which the tree step had levelled on the estimate:

.. code-block:: text

   clk_core_ss: skew 66.1 ps over 60
   clk_core_ss: a register is 28.1 ps from the mean, window 25
   scan_clk_ss: skew 69.8 ps over 60
   scan_clk_ss: insertion 381.0 ps over 380
   port_minus_core_ss_ps -14.6

The shift levelling at SS and FF held on the estimate (trunk tree 1.5 ps
early at SS and 5.3 ps late at FF), but routed, the trunk tree was again
15.4 ps early at SS, since the core tree moved. The scan pins reached their
chains within 201.4 um (560 um in R13).

R16: R13's tree with the new scan pins
--------------------------------------

R16 kept R13's tree step (hang buffers aimed at 40 ps) with the shift
levelling at SS and FF, and moved the scan pins after the stitch only, with
the floorplan's pin regions as in R13, so that the global placement stayed
R13's. Legalization after the new chains still moved the flops enough to
give another tree. The core tree levelled with the port tree (-0.6 ps), but
its registers spread further:

.. code-block:: text

   clk_core_ss: a register is 28.9 ps from the mean, window 25
   clk_core_ss: macro u_egress.u_rob.u_store.g_bank[1].g_slice[1].u_ram.u_macro/clk clocked -18.5 ps early, 20 +/- 10 wanted
   clk_trunk_ss: skew 63.6 ps over 60
   scan_clk_ss: skew 78.1 ps over 60
   clk_core_tt: skew 61.1 ps over 60

.. image:: pictures/r16_final.png
   :width: 480

R16's final layout, coloured by unit; the scan pins stand over the west and
east bands of the north edge.

Figures
-------

Skew and insertion in ps, at SS unless named (R13 from its record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R13
     - R14
     - R15
     - R16
   * - clk_core skew SS / TT / FF
     - 60
     - 56.8 / 47.2 / 41.9
     - 109.8 / 85.1 / 85.2
     - 66.1 / 52.6 / 48.6
     - 78.1 / 61.1 / 52.2
   * - scan_clk skew SS / TT / FF
     - 60
     - 79.4 / 59.4 / 48.9
     - 109.8 / 85.0 / 85.2
     - 69.8 / 57.6 / 54.2
     - 78.1 / 61.1 / 52.2
   * - clk_trunk skew
     - 60
     - 46.8
     - 66.7
     - 34.1
     - 63.6
   * - scan_clk insertion
     - 380
     - 360.3
     - 391.2
     - 381.0
     - 353.4
   * - clk_core register offset
     - 25
     - 22.8
     - 34.6
     - 28.1
     - 28.9
   * - clk_core macros early
     - 10 to 30
     - 8.2 to 34.0
     - 8.3 to 75.1
     - -6.0 to 38.0
     - -18.5 to 49.2
   * - clk_port minus clk_core
     - 15
     - -1.2
     - -18.1
     - -14.6
     - -0.6
   * - Hold buffers (share of cell area)
     - 6%
     - 3.18%
     - 3.70%
     - 4.42%
     - 4.00%
   * - Setup WNS, flow's own (ps)
     - 0
     - +42.7
     - +20.5
     - +25.7
     - +51.7
   * - Longest scan pin to chain end (um)
     - 262.2
     - 559.9
     - 201.4
     - 201.4
     - 202.7

Decision
--------

Neither change of the hang buffers carried from the estimate to the routed
layout, and each change of the chains or pins gave a new tree whose skew
moved by 10 to 20 ps, for better or worse, around R13's. The tree step
levels and hangs on the placement estimate, and routing moves the core tree
by up to 15 ps against the others, so the trees can only be held to a few
picoseconds by levelling again on the routed layout, which the flow does
not do yet. R14 to R16 were set aside and their flow changes reverted: the
release layout is R13, which the clean rebuild reproduced exactly. The
derived windows stay in the specification and in ``scripts/clock_tree.py``,
under which R13 meets the register window and misses the macro window and
``scan_clk`` skew (``signoff/pending``). The scan pin check stays in as
``make check_scan_pins``, which R13 fails at 559.9 um and R14 to R16 pass
at 201.4 to 202.7 um.

Not run on R14 to R16: the sign-off, the scan shift simulation and the hold
report; each was judged on the flow's own timing and extraction.
