R31 and R32: chain ends beside their gates, and late branches
=============================================================

R30, the layout of the RTL mends, failed three of the project's own layout
targets that R25 had met: the scan pin reach, the clk_core skew and the
register window. Its macro window was wider open than R25's. The RTL did
not change for these runs. R30 was first built again from synthesis on a
new machine (eight threads), and came out with the same figures to the
last digit (130,904 cells, 65.78%, 368.7 um, 63.6 ps), so it served as the
baseline. R31 is the whole flow with one change to the scan restitch, and
R32 is the ECO stage with two changes on R31's routed database.

Scan pin reach (R31)
--------------------

``make check_scan_pins`` on R30:

.. code-block:: text

   FAIL scan pin reach: longest pin-to-chain distance 368.7 um (scan_out[3]
   to u_egress.u_port_tx.ready_q$_SDFF_PP0_), limit 262.2 um

The ECO stage had reported 205.1 um for the same pins. It puts each
``scan_out`` pin over the chain's scan_out gate, and the gate of chain 3
stood at (365.9, 65.1) while the chain's last flop stood at (141.2, 63.2).
The placement puts the gate beside the chain's last flop as stitched, but the
restitch after the clock tree regroups each piece by clock leaf, in the
order of each group's first flop. The group that held the piece's last flop
could then end up in the middle, and another group's last flop became the
chain's end.

The restitch now puts the group of the piece's last flop behind all
others, so the flop that the gate stands beside stays last. The chains'
lengths and domain order are unchanged. On R31 the longest pin-to-chain
distance is 205.0 um (``scan_in[0]``), and no ``scan_out`` pin lies
further from its chain's end.

R31 ran the whole flow from the floorplan with this change (commit
ccaf559). Its ECO stage already held the late branch pass below, but a
fault in the pass's reading of the offsets (the worst offset started at
-1e9, so no branch ever counted as late) made it size nothing, and the
stage did what commit ccaf559's does. R31 was not built again from
ccaf559 itself.

Late branches (R32)
-------------------

On R30 and R31 one clk_core register lay 33.6 to 35.1 ps after its tree's
mean and the skew was 63.6 and 64.0 ps at SS. Reading the arrivals by level-4 net of
the core tree showed that the whole branch under
``clknet_4_5_0_core_clock`` was late, not a single leaf:

.. list-table::
   :header-rows: 1

   * - Level-4 net (R30, SS)
     - Registers
     - Mean after the tree's mean (ps)
     - Latest (ps)
   * - clknet_4_5_0_core_clock
     - 5,257
     - +16.3
     - +33.6
   * - clknet_4_2_0_core_clock
     - 4,220
     - -2.6
     - +8.9
   * - clknet_4_7_0_core_clock
     - 3,738
     - -0.2
     - +8.9
   * - clknet_4_6_0_core_clock
     - 2,590
     - -2.6
     - +6.7

That net's BUFx12 drives 5 tree buffers and 15 macro clock feeds. A feed
is a copy of its branch's driver on the same input net, so every feed adds
its input to the upper net. In a timing session on R30, a BUFx16f driver
brought the late registers 9.8 ps earlier, and the same driver with the
feeds taken off 28 ps.
The four clk_core macro pins that came after the mean (banks 0 and 1,
slices 2 and 3, down to -28.4 ps) hang on the same branch, behind feeds on
a level-5 net with about 120 um of wire from feed to hang buffer.

Two changes went into the ECO stage:

* At the start of every trim round, each tree buffer above the leaves, from
  the root down, whose registers' mean lies more than 6 ps after its tree's
  mean at SS or FF takes the size (BUFx12 to BUFx24) that brings that mean
  nearest. Rounds 1 to 4 sized 34, 13, 3 and 2 buffers, among them the
  level-4 and level-3 drivers above the late branch.
* A fed macro buffer that no size brings into its window now moves its
  feed's input one or two levels up the tree, as an unfed buffer moves its
  own. The four late pins' feeds moved to ``clknet_3_1_0_core_clock`` with
  BUFx2 hang buffers in round 1, and stayed there; later rounds sized
them again.

Results
-------

Flow timing is the final stage's own report; clock figures are
``scripts/clock_tree.py`` on the final netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R30
     - R31
     - R32
   * - Cells, cell area (um2)
     - 130,904, 22,435.6
     - 130,365, 22,396.6
     - 130,201, 22,381.6
   * - Utilization (62% +/- 3)
     - 65.78%
     - 65.73%
     - 65.71%
   * - Setup at SS, hold worst (ps)
     - +5.4, +6.9
     - +40.5, +7.5
     - +42.1, +7.5
   * - Hold buffers
     - 11,974, 3.73%
     - 11,319, 3.53%
     - 11,155, 3.48%
   * - Scan pin reach (262.2 um)
     - 368.7 um
     - 205.0 um
     - 205.0 um
   * - clk_core skew SS / TT / FF (60 ps)
     - 63.6 / 53.7 / 53.7
     - 64.0 / 54.8 / 55.1
     - 52.4 / 46.6 / 52.2
   * - clk_core register window (25 ps)
     - 33.6 / 33.4 / 34.6
     - 35.1 / 35.2 / 36.6
     - 22.5 / 26.1 / 30.2
   * - clk_core macro pins early, SS and FF (10 to 30 ps)
     - -28.4 to 29.9, -27.3 to 19.0
     - -28.5 to 28.9, -27.8 to 18.6
     - 4.3 to 29.9, -4.1 to 22.0
   * - clk_trunk macro pins early, SS and FF
     - 15.4 to 29.5, 19.0 to 22.3
     - 15.8 to 25.5, 14.9 to 22.4
     - 14.9 to 29.5, 17.5 to 22.6
   * - scan_clk worst insertion at SS (380 ps)
     - 380.0
     - 383.9
     - 365.7
   * - Router DRC
     - 0
     - 0
     - 0

R31's setup gain over R30 comes with the restitch: the clock tree and its
repair start from other scan links, and the flow's repair then met
different paths. It is not a change of constraints or margins.

The global route overflows before detailed routing in all three runs (R32:
298 congested gcells and 333 tracks over before the repair on global
routes, 279 and 257 after). The route stage's overflow guard does not stop
the flow, because the incremental global route returns without an error
while the congestion report lists overflow. The detailed router ends with
no violation, and the sign-off's routing check passes, but the flow starts
detailed routing with overflow, against its own rule.

R32 built again
---------------

R32 first ran as an ECO on R31's routed database. On a new machine, the
whole flow of commit c6d5284 (the same flow and RTL, with testbench, CI and
documents changed since) was run from synthesis at eight threads. It
took 101 minutes to the pictures, 65 of them in the ECO stage, and gave
R32 again to the last digit:

.. code-block:: text

   func ss setup_wns 42.1 setup_tns 0.0 hold_wns 15.6 hold_tns 0.0
   func ff setup_wns 184.0 setup_tns 0.0 hold_wns 7.5 hold_tns 0.0
   cells 130201 cell_area 22381.6 hold_buffers 11155 hold_area 779.3 hold_share 3.48% slvt 15308 slvt_share 11.8%

The final picture is the same file byte for byte. The whole sign-off and
the own checks below ran on this build.

Whole sign-off and hand-off of R32
----------------------------------

``signoff run signoff/amadora_rob.toml --record -j 12`` on that build
(commit 6a6428d) took 182 minutes. Its last 75 minutes went to the
single-threaded port audit at SS, after every other check had passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2641 s
   PASS  mutants      2 of 2 items passed, 5752 s
   PASS  ir           2 of 2 items passed, 5927 s
   PASS  sdc          26 of 26 items passed, 10416 s
   figures: ... power_mw=303.46 period_ns=0.851 setup_slack_ns=0.044516 hold_slack_ns=0.006211 ...
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutation check catches 27 of 30 and 17 of 20 (survivors 0, 21, 28, 90,
92 and 98). Worst hold is +7.1 ps in functional mode and +6.2 ps in shift
mode at FF, on a port_rx input. ``make hold_report`` rewrote the hold
report from this sign-off, and ``make handoff`` followed by
``make view_check`` passed:

.. code-block:: text

   port_rx  in  setup_ff       811.3      815.1     -3.8      815.3
   ring     in  setup_ss      2702.4     2702.2      0.3     2702.5
   clk_core  ss          765.0      761.5      3.5
   PASS

What failed or went unchecked
-----------------------------

* The register window is missed at TT and FF (26.1 and 30.2 ps). The latest
  registers are still the ``trunk_page`` registers under leaves 119 and 120
  at the far end of the south branch (``clknet_5_14__f_core_clock``),
  +22.5 ps at SS and +30.2 ps at FF. That branch runs about 100 um of wire
  from its level-4 driver, a delay that does not shrink from SS to FF as
  the buffers' does, and no size that the branch and leaf passes offer
  brought those registers inside.
* The clk_core macro window is missed by 2 of 45 pins at SS (the trunk 2
  FIFO RAMs, 4.3 and 7.2 ps), 4 at TT and 11 at FF (down to -4.1 ps, bank 5
  slice 2). Seven of the 11 at FF are banks 4 and 5, the pins that missed
  on R25 too: their lead shrinks from SS to FF.
* Utilization stays at 65.71%, above the 65% band edge; no change here
  touches the synthesized area (the timeout search alone grew by about
  600 um2 with the mends).
* The global-route overflow above.
* R31 put the worst scan_clk insertion at 383.9 ps at SS, over the 380 ps
  limit; R32 is at 365.7 ps.
