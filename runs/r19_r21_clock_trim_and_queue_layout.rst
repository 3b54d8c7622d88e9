R19 and R20: clock trim in rounds, and the layout of the broadcast queue fix
============================================================================

Two things changed after release 1.0. The RTL fixes design review T1 (the
release loop's broadcast queue grows from 8 to 64 entries, commit bf038a9),
and the ECO stage's clock trim was rewritten to close the macro clock window
that R17 and the R18 trials left open. Scan pins over their chain ends (R18
trial S3) are now on by default. These runs are recorded together because
the new trim was tried first on R17's routed database (R19) and then on the
first layouts of the new RTL (R20, and the ECO runs R20n, R21 and R22 on
R20's routed database).

All runs use eight threads. Figures come from ``scripts/clock_tree.py`` on
each run's final netlist and SPEF (the flow's extraction), and slack and
cell counts from the flow's final report.

The trim
--------

R17's trim sized each macro clock buffer so that its pin lay nearest 20 ps
early at SS, the middle of the window. A pin's lead shrinks by about half
from SS to FF, so a pin set at 20 ps at SS lands at 9 to 10 ps at FF, just
under the window. The new trim works as follows:

* Each pin is held against its own tree's mean register arrival in
  functional mode and against the mean of all four trees in shift mode, at
  SS and at FF (four scenes). The size chosen leaves equal room under the
  smallest lead and over the largest, not the middle at SS.
* A pin that no size brings inside the window moves to a net one or two
  buffers further up its tree (prediction, as in R18), or back to a tap it
  had in an earlier round, whose reading was kept.
* The trim runs in up to four rounds, each routed and extracted again. Each
  round reads the register means again and levels the shift trees again.

R19: on R17's routed database
-----------------------------

R19a had the new cost and one tap pass, judged at SS and FF in functional
mode only. R19b is the trim above in four rounds. Both start from R17's
``5_route.odb`` (old RTL, queue of eight), with the scan pins moved.

.. list-table:: ``clk_core`` and ``scan_clk``; macro pins under 10 / over 30 ps
   :header-rows: 1

   * - Figure
     - R17
     - R19b
   * - clk_core skew SS / TT / FF (ps)
     - 52.1 / 40.8 / 36.2
     - 59.1 / 44.6 / 40.2
   * - Register window at SS (limit 25 ps)
     - 23.2
     - 33.1
   * - clk_core macro pins out at SS / TT / FF
     - 3 / 6 / 14
     - 0 / 0 / 2
   * - clk_trunk macro pins out, any corner
     - 0
     - 2 (31.2 and 30.4 ps at SS)
   * - scan_clk macro pins out at SS / TT / FF
     - 3 / 9 / 20
     - 2 / 1 / 4

R19a left 5 core pins, 1 trunk pin and 9 shift-mode pins out. R19b
brought the macro window nearly closed, but the taps cost the registers.
Each upper tap hangs a buffer and up to 140 um of wire on a level-5 net,
which slows every register under that net. The register window went from
23.2 to 33.1 ps at SS, and clk_core skew from 52.1 to 59.1 ps, 0.9 ps under
the limit.

R20 and R21: the new RTL
------------------------

R20 is the whole flow on the RTL with the queue of 64 (commit bf038a9 and
the new trim). Synthesis gives 95,468 cells, and placement adds about 23,000
buffers, inverters and hold cells. Placement, tree and routing came out
clean: 0 overflow, 0 DRC after routing, and setup +37.4 ps at SS after
global-route repair. The tree, however, left four core macro pins 28 to 39
ps late on their best size (R20n below). Their hang buffers stand next to a deeper leaf,
so the tap is one level lower than for their neighbours. The trim then
moved 20 buffers up in its first round, 15 in the second and 11 in the
third. The register window went to 56 ps and clk_core skew to 88.6 ps at
SS, with insertion 384.4 ps (limit 380).

Three ECO-only runs then started from R20's routed database:

* R20n: no upper taps (``ECO_MACRO_TAPS=0``), sizes only.
* R21a: a tap moves only for a pin more than 10 ps outside the window,
  since each tap delays the registers below its net
  (``trim_tap_miss`` in ``flow/eco.tcl``). This is the committed flow.
* R21b: the same with 4 ps.

.. list-table:: new RTL; skew and insertion in ps; macro pins under 10 / over 30
   :header-rows: 1

   * - Figure
     - R20
     - R20n
     - R21a
     - R21b
   * - Upper taps (rounds)
     - 46 (4)
     - 0
     - 7 (3)
     - 26 (4)
   * - clk_core skew SS / TT / FF
     - 88.6 / 76.7 / 71.9
     - 68.6 / 57.5 / 57.4
     - 67.1 / 47.1 / 42.7
     - 80.2 / 63.4 / 60.2
   * - scan_clk insertion SS (limit 380)
     - 406.8
     - 376.7
     - 375.2
     - 389.8
   * - Register window SS (limit 25)
     - 56.0
     - 29.0
     - 34.3
     - 47.1
   * - clk_core macro pins out at SS / TT / FF
     - 2 / 1 / 13
     - 10 / 7 / 17
     - 2 / 2 / 17
     - 2 / 1 / 16
   * - scan_clk macro pins out at SS / TT / FF
     - 9 / 3 / 14
     - 8 / 7 / 19
     - 2 / 3 / 14
     - 2 / 1 / 14
   * - Setup at SS (flow)
     - +35.6
     - +39.2
     - +41.8
     - +46.9
   * - Hold at FF (flow, both modes)
     - +7.5
     - +5.4
     - +7.5
     - +7.5
   * - Hold buffers, share of cell area
     - 4.12%
     - 3.90%
     - 3.90%
     - 3.93%

R21a is the best of the four, and commit 283c33a builds it. Its registers
alone are the cause of the skew. Even without a tap (R20n)
the latest register stands 29.0 ps after the mean at SS. In R21a 654
registers lie more than 25 ps after it, mostly the reorder buffer's bank
head and tail registers in the corridor, the reader and the four gathers.
That is the late tail that R10 found and that R17's tree had brought inside
the window. Its skew of 67.1 ps at SS is over the specification's 60 ps,
and the run is not closed. A whole sign-off of R21a was started and
stopped after 48 minutes, when R22 below came out better. The 15 checks
that had ended by then had passed, slack, electrical, equiv, lvs, bench
and coverage among them; the rest had not ended and have no verdict.

R22: late clock gates
---------------------

The late registers sit behind clock gates, eight registers to a gate, on
four leaf nets by the corridor. Read on R20's routed wires before any macro
trim, the latest gates' registers came 21 to 23 ps after the mean, and most
of those gates were LVT cells (``ICGx2_ASAP7_75t_L``). The ECO stage now
takes, before the clock trim, each gate whose registers come more than
15 ps after their tree's mean and tries it in SLVT at four sizes, keeping
the one that brings the registers nearest the mean (``speed_late_gates``
in ``flow/eco.tcl``, commit 3f4bb81). R22 is R21a with that step, from
R20's routed database at eight threads. 71 gates changed; an LVT gate
going to SLVT moved its registers about 7.5 ps earlier, a size step less
than 1 ps:

.. code-block:: text

   late gate: ... ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, registers 23.1 to 15.5 ps after the mean
   late gate: ... ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, registers 21.9 to 14.2 ps after the mean
   late gate: ... ICGx2_ASAP7_75t_SL to ICGx3_ASAP7_75t_SL, registers 23.2 to 22.3 ps after the mean
   late clock gates: 71 swapped

.. list-table:: skew, insertion and offsets in ps; macro pins under 10 / over 30
   :header-rows: 1

   * - Figure
     - R21a
     - R22
   * - clk_core skew SS / TT / FF (limit 60)
     - 67.1 / 47.1 / 42.7
     - 57.5 / 44.1 / 42.6
   * - scan_clk skew SS / TT / FF
     - 67.1 / 47.1 / 45.8
     - 57.5 / 44.2 / 42.6
   * - Insertion, worst (limit 380)
     - 375.2 (scan_clk, SS)
     - 365.6 (scan_clk, SS)
   * - Register window SS / TT / FF (limit 25)
     - 34.3 / 28.1 / 25.4
     - 25.7 / 25.2 / 25.9
   * - clk_port minus clk_core SS / TT / FF (limit 15)
     - -11.5 / -7.0 / -5.0
     - -10.5 / -6.3 / -4.4
   * - clk_core macro pins out at SS / TT / FF
     - 2 / 2 / 17
     - 2 / 0 / 12
   * - clk_trunk macro pins out at SS / TT / FF
     - 1 / 0 / 0
     - 1 / 1 / 3
   * - scan_clk macro pins out at SS / TT / FF
     - 2 / 3 / 14
     - 2 / 2 / 14
   * - Setup at SS (flow)
     - +41.8
     - +39.2
   * - Hold at FF (flow, both modes)
     - +7.5
     - +7.5
   * - Placed cells; hold buffers; SLVT
     - 118,733; 3.90%; 7.24%
     - 118,742; 3.90%; 7.29%

Every domain is now within 60 ps of skew and 380 ps of insertion at SS,
TT and FF, as in release 1.0. The register window misses by 0.7 ps at SS,
0.2 at TT and 0.9 at FF, and the macro window stays open: for the pins
whose lead changes most between corners, no tap and size holds the lead
above 10 ps at FF without pushing it past 30 ps at SS.

Other checks on R22
-------------------

.. code-block:: text

   PASS scan pin reach: longest pin-to-chain distance 203.0 um (scan_in[0] to g_trunk[3].u_member.u_rx_fifo.side_store[51][1]$_DFFE_PP_), limit 262.2 um
   PASS utilization: 62.5% of 74205 um2, target 62% +/- 3%
   PASS scan balance: lengths 2124 to 2128
   standard_cells 118742
   hold_buffer_share_pct 3.90
   slvt_share_pct 7.29
   PASS reset_xcheck: 14 control outputs known at 3572 clock edges
   BENCH PASS
   pass window_full +release_burst

The scan pin reach, cell shares and floorplan lines above are R22's. The
scan shift simulation on R22's netlist passes (16 chains, 34,015 scan
flops), and the equivalence checker finds R22's netlist equivalent to the
RTL. The reset four-state run, the latency count (ingress worst 7 core
cycles, limit 8) and the release-burst case run on the RTL and pass.

Whole sign-off on R22
---------------------

``signoff run signoff/amadora_rob.toml --record -j 12`` from a clean clone
of commit 3f4bb81 with its build folder linked to R22's took 2 h 18 min:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2146 s
   PASS  ir           2 of 2 items passed, 3422 s
   PASS  mutants      2 of 2 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 3072 s
   PASS  clocks       16 of 16 items passed, 8221 s
   PASS  sdc          26 of 26 items passed, 8223 s
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +42.0 ps at SS (trunk_tx_ready[0] into the trunk link credit), hold
+22.6, +12.3 and +7.4 ps at SS, TT and FF in both modes, IR drop 1.385% on
VDD and 1.30% on VSS, and the mutants 28 of 30 and 18 of 20. The run wrote
its figures to ``runs/signoff.csv`` (cell area 20,900.8 um2, 118,742 placed
cells, 95,468 synthesized, power 299.6 mW). It is not a release run, and
the project's own clock check still fails on R22 (above).

R22's final layout (``flow/picture.tcl`` at 0.36 um a pixel):

.. image:: pictures/r22_final.png

What follows
------------

The register window needs about 1 ps more. The remaining late gates are
already SLVT, so the next step is their leaf nets: the four corridor
leaves drive up to 20 gates each and could be split or fed a level higher
at the tree step. The macro window needs the leads at SS and FF closer
together, which buffer delay alone does not give. The upper taps stay in
the flow because the four macros that stand beside a deeper leaf need them
(R20n: 28 to 39 ps late without).
