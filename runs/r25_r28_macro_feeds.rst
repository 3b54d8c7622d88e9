R25 to R28: feeds of their own for macro clock buffers, and shift-mode delay buffers
====================================================================================

R23 (run record "R23: the register window on the routed tree, and trial
R24") left two windows of the specification's Clock skew budget open:
the earliest scan_clk sink 25.5 ps before the mean at SS, and 13 clk_core
macro pins outside 10 to 30 ps early (12 under 10 ps at FF), with 3
clk_trunk pins under 10 ps at FF. These runs change only the ECO stage on
R20's routed database, as R23 did, at eight threads. R25 is the layout of
commit 40a3e58; R26, R27 and R28 were trials on top of it and are rejected.

Where the macro pins' wire delay sits
-------------------------------------

``scripts/macro_clock_paths.tcl`` read, on R20's routed database with the
ECO stage's first extraction (the state R23's ECO started from), for each
of the 53 hang buffers (one a macro clock pin: the 45 macros, with the 8
trunk FIFO register files clocked from both the trunk and the core tree),
the arrival at the driver of its tap net, at its input, at its output and
at the SRAM pin, at SS and FF. Two wires carry the delay that does not scale
with the corner:

* the branch of the tap net from its driver to the hang buffer's input,
  a net shared with 5 to 19 other sinks: 67 um and 23.1 ps at FF for
  ``macro_clock_buffer_0`` (a trunk FIFO), 110 um and 35.2 ps for the four
  buffers on ``clknet_leaf_156_core_clock``, 5 to 18 ps for most others;
* the wire from the hang buffer to the SRAM pin (25 fF at its end): up to
  45 um and 15.6 ps.

Both are the same at SS and FF to within 1 ps, while the registers' lead
over the pin is buffer delay, which falls by about a third from SS to FF.
By the bound in the R23 record, a pin carrying more than about 26 ps of
such delay over the registers' share cannot be 10 to 30 ps early at both
corners.

The buffers' delay ratio between the corners also differs by threshold
voltage and size (from the kit's tables at 25 ps input slew and 30 fF):
``BUFx12f`` in SLVT keeps 0.61 of its SS delay at FF, ``BUFx4`` in LVT
0.54, ``BUFx2`` in LVT 0.49. A pin path with its delay in small LVT cells
gains at FF what one with the delay in wire loses.

The two steps (R25, commit 40a3e58)
-----------------------------------

Feeds of their own (``flow/eco.tcl``, section FEEDS OF THEIR OWN FOR MACRO
CLOCK BUFFERS, switch ``ECO_MACRO_FEEDS``, on). Each hang buffer whose
branch takes over 5 ps of wire at FF gets a feed: a buffer beside the
branch's driver, on the driver's input net, that drives only the wire to
the hang buffer. The hang buffer then moves beside its SRAM pin, as in
trial R24; the long wire now sits on a net whose only load is the hang
buffer's input, not on a net shared with other branches, which is what
made R24's pins late. The trim sizes the pair (7 hang sizes by 4 feed
sizes) on the routed wires in the same four scenes as before.

Shift-mode delay buffers (section SHIFT-MODE DELAY BUFFERS). In shift mode
each tree other than the core tree takes the scan_clk tap, and a buffer of
five sizes or none between that tap and its clock mux's scan input, that
levels its mean register arrival with the core tree's at SS and FF alike.
Functional mode never passes that input, so the functional trees are as
before.

From R25's ECO log:

.. code-block:: text

   macro clock feeds: 37
   fed macro clock buffers moved beside their pins: 37
   shift tree u_trunk_clock_mux: tap clknet_leaf_1_scan_clk to clknet_leaf_1_scan_clk, delay buffer none to BUFx2_ASAP7_75t_SL, 5.3 ps from the core tree at worst
   shift tree u_port_clock_mux: tap clknet_leaf_2_scan_clk to clknet_leaf_1_scan_clk, delay buffer none to BUFx4_ASAP7_75t_SL, 1.7 ps from the core tree at worst
   clock trim round 1: 48 macro buffers resized, 1 fed from another tap, 3 scan inputs moved
   clock trim round 4: 18 macro buffers resized, 0 fed from another tap, 1 scan inputs moved
   clock trim after: macros early ss -13.4 to 32.0 (5 under 10, 2 over 30), ff -18.1 to 20.8 (8 under 10, 0 over 30), shift_ss -13.7 to 31.8 (5 under 10, 2 over 30), shift_ff -17.9 to 20.4 (8 under 10, 0 over 30)
   clock trim after: shift trees against the core tree: u_core_clock_mux ss 0.0 ff 0.0; u_trunk_clock_mux ss -4.5 ff 1.6; u_port_clock_mux ss 1.0 ff 1.0; u_ring_clock_mux ss 4.9 ff 0.6

In shift mode the trunk tree went from 11.5 ps before the core tree at SS
(R23) to 4.5 ps, behind a ``BUFx4`` in LVT at its mux.

On the fed pins the wire share fell as intended. The same probe on R25's
ECO database (its readings carry the ECO stage's 5% late derate, so they
lie a few picoseconds from the clock check's) gives the 33 fed pins other
than the four below 0.9 to 12.3 ps of branch wire at FF (23.1 ps before
for ``macro_clock_buffer_0``, now 5.0) and 3.1 to 5.2 ps from the hang
buffer to the pin, with leads of 17.5 to 32.2 ps at SS and 11.4 to 20.8 ps
at FF.

Trials R26 to R28 (rejected)
----------------------------

Each is R25's flow with the changes named; none is in the repository's
flow, and their figures come from the clock check on each final layout.

* R26: a feed for every hang buffer on a shared net (53), and a fed
  buffer whose best sizes still leave it more than 2 ps out moves its
  feed's input one net up its tree. The fed buffers climbed a level each
  round (4, 11 and 12 moves in rounds 1 to 3, up to the level-2 nets) and
  did not settle. The run was stopped in its fourth trim round.
* R27: a feed for every hang buffer on a shared net (53), fed buffers
  moving at the same 10 ps as unfed ones, five trim rounds, and a
  scan_clk tap change only for a gain of 1 ps. Nine clk_core pins under
  10 ps at FF and none late, but the registers under the level-4 net that
  the four far feeds moved to came up to 33.2 ps after the mean at FF
  (``g_bank[3].head_data``), and clk_port's mean came 16.6 ps before
  clk_core's at SS (limit 15): the feeds' inputs load the upper nets.
* R28: R27 with feeds only for branches of 5 to 30 ps (33 feeds), so that
  the four buffers on the 110 um leaf branch stay unfed and move to an
  upper net as in R23. No pin late, but 11 clk_core pins under 10 ps at FF,
  a register 26.7 ps from the mean at SS, and clk_port 15.7 ps before
  clk_core at SS.

Before and after
----------------

From ``scripts/clock_tree.py`` on each final layout (ps; a macro pin is
out when its lead is under 10 or over 30, late when under 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (ec511c2)
     - R25 (40a3e58)
     - R27 trial
     - R28 trial
   * - clk_core skew SS / TT / FF (limit 60)
     - 51.9 / 41.3 / 39.5
     - 52.9 / 42.8 / 43.9
     - 58.9 / 49.1 / 52.7
     - 55.1 / 47.6 / 45.1
   * - clk_trunk skew SS / TT / FF
     - 31.0 / 26.9 / 28.0
     - 36.4 / 33.1 / 34.6
     - 41.7 / 39.9 / 40.5
     - 44.7 / 42.5 / 43.8
   * - Insertion, worst (limit 380)
     - 360.1 (scan_clk, SS)
     - 365.9 (scan_clk, SS)
     - 375.2 (scan_clk, SS)
     - 371.9 (scan_clk, SS)
   * - clk_core register window SS / TT / FF (limit 25)
     - 20.2 / 21.2 / 22.8
     - 22.3 / 22.0 / 24.8
     - 29.0 / 29.8 / 33.2
     - 26.7 / 25.6 / 26.2
   * - scan_clk register window SS / TT / FF (limit 25)
     - 25.5 / 21.5 / 22.8
     - 22.7 / 22.0 / 24.6
     - 28.7 / 29.3 / 32.5
     - 26.5 / 25.1 / 26.3
   * - clk_port minus clk_core SS / TT / FF (limit 15)
     - -10.4 / -6.2 / -4.3
     - -14.1 / -9.4 / -7.5
     - -16.6 / -11.6 / -9.6
     - -15.7 / -10.8 / -8.8
   * - clk_core macro pins out at SS / TT / FF
     - 2 / 0 / 12
     - 6 / 5 / 9 (4 of them late)
     - 0 / 0 / 9
     - 0 / 4 / 11
   * - clk_core macro lead, range at SS and at FF
     - 13.2 to 31.7; 4.5 to 16.7
     - -12.8 to 30.6; -17.3 to 19.1
     - 16.7 to 29.9; 3.7 to 19.5
     - 12.5 to 28.5; 3.0 to 18.9
   * - clk_trunk macro lead, least at SS / TT / FF
     - 8.0 / 8.0 / 7.5
     - 16.7 / 16.9 / 15.9
     - 21.8 / 17.5 / 15.4
     - 21.0 / 17.6 / 15.8
   * - Setup at SS, hold at FF (flow, both modes)
     - +39.3, +7.5
     - +42.4, +7.5
     - +45.1, +7.5
     - +38.9, +7.5
   * - Hold buffers (share of cell area)
     - 818.8 um2, 3.92%
     - 834.3 um2, 3.99%
     - 855.2 um2, 4.08%
     - 856.4 um2, 4.09%
   * - Placed cells
     - 118,790
     - 119,079
     - 119,439
     - 119,432

R25 closes the scan_clk register window at every corner and puts every
clk_trunk macro pin inside its window, with the clk_core register window
still passing and every domain within 60 ps of skew and 380 ps of
insertion. The clock check still fails on R25, for the clk_core macro
window alone:

* four pins are late: ``g_bank[4].g_slice[1]`` (-12.8 ps at SS, -17.3 at
  FF), ``g_bank[4].g_slice[2]``, ``g_bank[5].g_slice[1]`` and
  ``g_bank[5].g_slice[2]``. Their buffers hang on the 110 um branch of
  ``clknet_leaf_156_core_clock``; fed, they keep that length as a private
  wire (13 to 19 ps at FF), and a fed buffer does not change its tap, so
  they stay late at every size. R23 moved them, unfed, to a level-4 net
  (18.0 ps at SS and 6.2 at FF for ``g_bank[4].g_slice[1]``); R28 did the
  same and R27 moved their feeds, both at a cost in the register window;
* ``g_bank[3].g_slice[2]`` lies 3.5 ps early at SS and 4.0 at FF, unfed,
  at the fastest size on its tap and less than the 10 ps tap miss out;
* ``g_bank[0].g_slice[0]``, ``g_bank[1].g_slice[0]``,
  ``g_bank[1].g_slice[1]`` and ``g_bank[7].g_slice[1]`` lie 7.6 to 9.8 ps
  early at FF, and ``g_bank[0].g_slice[3]`` 30.6 ps early at SS.

The clk_core mean came 3.8 ps later at SS than on R23, with clk_port
unchanged: the feeds' inputs add load to the upper nets. clk_port stays
within the 15 ps limit of clk_core (-14.1 ps at SS) with 0.9 ps left.

Clock check on R25:

.. code-block:: text

   register_offset_max_clk_core_ss_ps 22.3
   register_offset_max_scan_clk_ss_ps 22.7
   register_offset_max_scan_clk_ff_ps 24.6
   macro_early_min_clk_trunk_ff_ps 15.9
   macro_early_min_clk_core_ff_ps -17.3
   port_minus_core_ss_ps -14.1
     clk_core_ss: macro u_egress.u_rob.u_store.g_bank[4].g_slice[1].u_ram.u_macro/clk clocked -12.8 ps early, 20 +/- 10 wanted
     clk_core_ff: macro u_egress.u_rob.u_store.g_bank[4].g_slice[1].u_ram.u_macro/clk clocked -17.3 ps early, 20 +/- 10 wanted
   FAIL

Other checks on R25
-------------------

.. code-block:: text

   PASS scan pin reach: longest pin-to-chain distance 203.0 um (scan_in[0] to g_trunk[3].u_member.u_rx_fifo.side_store[51][1]$_DFFE_PP_), limit 262.2 um
   hold_buffer_share_pct 3.99
   slvt_share_pct 7.29
   utilization_pct 63.75

The scan shift simulation on R25's netlist passes (16 chains of 2,124 to
2,128 flops, 34,015 in all, ``scan_out`` 0 in all 1,600 functional
samples), and the equivalence checker (``make equiv``) finds R25's netlist
equivalent to the RTL with ``scan_en`` and ``test_mode`` held at 0. The
reset four-state run (14 control outputs known at 3,572 clock edges), the
latency count (ingress worst 7 core cycles, in-order egress worst 12) and
the release-burst case pass on the RTL of commit 40a3e58.

Repeatability
-------------

A clean clone of commit 40a3e58 with an empty build folder, ``make flow
THREADS=8`` from synthesis (33 min to the GDS), gave R25's final DEF and GDS byte for
byte: SHA-256 beginning 10f707c8197aa7ff and dd5a2ff5f5ffff61.

Whole sign-off on R25
---------------------

``signoff run signoff/amadora_rob.toml --record -j 12`` from a clean clone
of commit 40a3e58 with its build folder linked to R25's took 72 min:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 393 s
   PASS  slack        45 of 45 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1845 s
   PASS  ir           2 of 2 items passed, 1879 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  clocks       16 of 16 items passed, 4322 s
   PASS  sdc          26 of 26 items passed, 4323 s
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +42.2 ps at SS; hold is +22.6, +12.3 and +7.4 ps at SS, TT and
FF in functional mode and +19.4, +12.3 and +7.4 ps in shift mode; IR drop
is 1.38% on VDD and 1.30% on VSS; the mutants are 28 of 30 and 18 of 20,
with the same four survivors as R23's sign-off (21, 26, 90 and 92). The
run wrote its figures to ``runs/signoff.csv`` (cell area 20,927 um2,
power 300.1 mW). It is not a release run, and the project's own clock
check fails on R25 (above).

Hand-off views of R25
---------------------

``make handoff view_check`` on R25 and its sign-off's parasitics (5 min)
wrote the views, one session a corner, and the view check fails on the
ring domain alone:

.. code-block:: text

   ring in setup_ss: views 2659.1 ps against the block's 2669.2, -10.1 apart (tolerance 5.0)
   ring in setup_ff: views 2917.6 ps against the block's 2924.0, -6.5 apart (tolerance 5.0)
   clk_ring ss: the view's minimum period 723.4 ps against the block's 711.3
   clk_ring ff: the view's minimum period 391.3 ps against the block's 384.4
   FAIL

Every other port group and clock is within 0.7 ps. The views are the
pessimistic side there, but the cause has not been found; the run record
"Hand-off views and their check on R13 and R17" has the check passing on
R17.

R25's final layout (``flow/picture.tcl`` at 0.36 um a pixel):

.. image:: pictures/r25_final.png

What follows
------------

* The four late pins need a tap nearer their macros without loading an
  upper net: the tree step would give the corridor SRAMs of banks 4 and 5
  a leaf of their own, or the feed step would move a far feed's input up
  one net only where that net's route passes its macro.
* The pins under 10 ps at FF carry 8 to 12 ps of wire even when fed; with
  their delay in small LVT cells (``BUFx2`` or ``BUFx4``) and the tap one
  level up, the bound allows them at both corners, but in R26 the moves
  that this needs did not settle.
