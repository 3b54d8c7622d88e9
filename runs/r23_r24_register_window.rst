R23: the register window on the routed tree, and trial R24
==========================================================

R22 (runs record "R19 and R20: clock trim in rounds, and the layout of the
broadcast queue fix", section R22) left a clk_core register 25.7 ps
after its tree's mean at SS, 25.2 at TT and 25.9 at FF, against the
specification's 25 ps (*Amadora-ROB specification*, section Clock skew
budget). This record finds the cause on R22's routed tree, adds a step to
the ECO stage that sizes the late leaf buffers (run R23), tries hang buffers
beside their SRAM pins (trial R24, rejected), shows that the flow rebuilds
R22 byte for byte, and gives R23's whole sign-off.

Every run here is an ECO stage on R20's routed database (stages 1 to 5 of
the same files), at eight threads.

R22 rebuilt from a clean clone
------------------------------

A clean clone of commit b498376 with an empty build folder, ``make flow
THREADS=8``, gave R22's placement, clock trees, routing and final layout
again byte for byte: ``3_place.def``, ``4_cts.odb``, ``5_route.def``,
``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.odb`` and
``6_final.gds`` (SHA-256 of ``6_final.def`` begins cd2c3268afd7bb40, of the GDS
60854b86163ba30e). The stage times were about 1 min for synthesis, 5 for
placement, 9 for the clock trees, 3 for routing and 25 for the ECO stage.
So the flow repeats exactly at eight threads, and R22's figures belong to
its commit. R23 below was built twice: first from a working clone of commit ec511c2,
then on a replacement machine from a clean clone of the same commit with an
empty build folder. The second build's ``6_final.def`` and GDS are the
first's byte for byte (SHA-256 of the DEF begins b2628b3c7b168b21, of the
GDS 43338c7b8024fdbd), and the sign-off ran on the second.

Cause of the late registers
---------------------------

On R22 the latest clk_core registers (25.7 ps after the mean at SS) sit
behind about 17 clock gates on one leaf net,
``clkbuf_leaf_141_core_clock``: a ``BUFx12_ASAP7_75t_SL`` at (231.9, 3.5)
by the south edge, with 17 gate loads on a net of 55 um. Its output comes
316 ps after the root at SS, against 301 ps for its neighbour
``clkbuf_leaf_131_core_clock``, which itself drives three gates 88 um away
(y = 114 um). The gates behind these leaves were already SLVT after R22's
step, so a further gate size moves their registers by less than 1 ps. The
leaf is the lever: read in a timing session on R22's routed wires,
``BUFx12f_ASAP7_75t_SL`` in place of the leaf buffer brings its registers
7 ps earlier at SS and 4 ps at FF.

These session readings carry the 5% late derate, so they stand about 5%
above the clock check's: the mean clk_core register arrival reads 333.4 ps
derated in the session and 317.5 ps in ``scripts/clock_tree.py``. The
ECO step's limit is set on the derated figures for that reason.

The late-leaf step (R23)
------------------------

Commit ec511c2 adds a step to ``flow/eco.tcl`` (section LATE LEAVES).
Each leaf buffer (``BUFx12``, ``BUFx12f`` or ``BUFx16f`` in SLVT), then
each clock gate (``ICGx2`` to ``ICGx5`` in SLVT), whose latest register
lies more than 22 ps (derated) after its tree's mean in any of the trim's
four scenes (SS and FF, functional and shift mode) takes the size that
brings that register nearest the mean, where the gain is at least 0.5 ps
and its earliest register stays within 22 ps before the mean. The step
runs after the late clock gates are sped up and before the trim, in the
same route pass, and again at the start of every later trim round; a round
in which it sized anything is not the last. On R20's routed database it
sized 16 leaf buffers and no gate:

.. code-block:: text

   late leaf: clkbuf_leaf_131_core_clock BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, latest register 29.2 to 24.7 ps after the mean
   late leaf: clkbuf_leaf_156_core_clock BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, latest register 38.5 to 32.3 ps after the mean
   late registers: 5 leaf buffers and 0 clock gates sized
   clock trim round 1: 38 macro buffers resized, 6 fed from another tap, 2 scan inputs moved
   late leaf: clkbuf_leaf_141_core_clock BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, latest register 25.6 to 21.6 ps after the mean
   late leaf: clkbuf_leaf_77_trunk_clock BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, latest register 25.3 to 19.9 ps after the mean
   late registers: 9 leaf buffers and 0 clock gates sized
   clock trim round 2: 17 macro buffers resized, 1 fed from another tap, 1 scan inputs moved
   late registers: 2 leaf buffers and 0 clock gates sized
   clock trim round 3: 9 macro buffers resized, 0 fed from another tap, 0 scan inputs moved
   late registers: 0 leaf buffers and 0 clock gates sized
   clock trim round 4: 0 macro buffers resized, 0 fed from another tap, 0 scan inputs moved

The step's own figures are read before the trim moves the macro taps, so
some leaves (leaf_156 above) stay over 22 ps until a later round. Seven of
the 16 are clk_trunk leaves (56 to 77), which the scan_clk mean in shift
mode counts.

Before and after
----------------

From ``scripts/clock_tree.py`` on each final layout (skew, insertion and
offsets in ps; a macro pin is out when its lead is under 10 or over 30):

.. list-table::
   :header-rows: 1

   * - Figure
     - R22 (3f4bb81)
     - R23 (ec511c2)
     - R24 trial
   * - clk_core skew SS / TT / FF (limit 60)
     - 57.5 / 44.1 / 42.6
     - 51.9 / 41.3 / 39.5
     - 87.4 / 69.7 / 63.0
   * - scan_clk skew SS / TT / FF
     - 57.5 / 44.2 / 42.6
     - 51.9 / 41.3 / 39.5
     - 
   * - clk_trunk skew SS / TT / FF
     - 29.6 / 25.9 / 27.2
     - 31.0 / 26.9 / 28.0
     - 
   * - clk_port, clk_ring skew at SS
     - 8.6, 18.6
     - 8.6, 18.6
     - 
   * - Insertion, worst (limit 380)
     - 365.6 (scan_clk, SS)
     - 360.1 (scan_clk, SS)
     - 397.7 (scan_clk, SS)
   * - clk_core register window SS / TT / FF (limit 25)
     - 25.7 / 25.2 / 25.9
     - 20.2 / 21.2 / 22.8
     - 53.7 at SS
   * - scan_clk register window SS / TT / FF (limit 25)
     - 26.5 at SS
     - 25.5 / 21.5 / 22.8
     - 
   * - clk_core macro pins out at SS / TT / FF
     - 2 / 0 / 12
     - 2 / 0 / 12
     - late pins at SS, down to -20.5
   * - clk_trunk macro pins out at SS / TT / FF
     - 1 / 1 / 3
     - 1 / 1 / 3
     - 
   * - scan_clk macro pins out at SS / TT / FF
     - 2 / 2 / 14
     - 1 / 0 / 13
     - 
   * - Setup at SS (flow)
     - +39.2
     - +39.3
     - +43.6
   * - Hold at SS / TT / FF (flow, both modes)
     - +7.5 at FF
     - +19.6 / +12.4 / +7.5
     - +22.0 / +12.4 / +7.5
   * - Placed cells
     - 118,742
     - 118,790
     - 
   * - Hold buffers (share of cell area)
     - 3.90%
     - 11,608 cells, 818.8 um2, 3.92%
     - 4.01%
   * - SLVT (share of cells)
     - 7.29%
     - 7.28% (8,652)
     - 
   * - Cell area, utilization
     - 20,901 um2, 63.71%
     - 20,904.9 um2, 63.72%
     - 

The clk_core register window now passes at every corner, and every domain
stays within 60 ps of skew and 380 ps of insertion at SS, TT and FF. The
clock check still fails on R23, for two items:

* The scan_clk register window is 25.5 ps at SS, on the early side. The
  earliest scan_clk sinks are lockup latches of the trunk trees
  (``scan_lockup_4_16`` at -25.5 ps, then ``scan_lockup_2_8``,
  ``scan_lockup_0_0`` and ``scan_lockup_3_12``, ``DLLx2`` LVT latches on
  trunk leaves such as ``clknet_leaf_100_trunk_clock``). In shift mode the
  trunk trees come 11.5 ps before the core tree at SS and 2.6 ps before it
  at FF, and these latches sit early on their own trees. R22 had them at
  -25.6 ps too; its listing named only its late side. The late-leaf step
  looks at the late side only.
* The macro window, as on R22: 2 clk_core pins over 30 ps at SS (31.7 at
  most) and 12 under 10 ps at FF (down to 4.5), clk_trunk pins down to
  8.0, 8.0 and 7.5 ps at SS, TT and FF (1, 1 and 3 pins under 10), and in
  shift mode 1, 0 and 13 pins out.

The R24 column's blank cells were not read from its clock check.

Trial R24: hang buffers beside their pins
-----------------------------------------

The SRAM clock pin loads 25 fF. On R22 the hang buffer of
``g_bank[0].g_slice[2]`` drove 34 um of wire to its pin, about 13 ps that
do not change with the corner, and the macro window at FF fails for such
pins: the lead is buffer delay, which shrinks from SS to FF, less a wire
delay that does not. With a flat delay of d ps and a lead at corner c of
k_c times the buffer delay less d, with k_FF about 0.646 of SS, a lead
between 10 and 30 ps at both SS and FF needs d under about 26 ps. Pins fed
from level-5 nets through ``BUFx12f`` (for example via
``clknet_5_21_core_clock``) carry about 30 ps of such delay: an input leg of
65 um and an output wire of 34 um. Across the core pins the lead's fall
from SS to FF ranges from -0.9 to 22 ps.

Trial R24 (commit ec511c2 with ``ECO_HANG_AT_PINS=1``) therefore placed each
hang buffer 2 to 5 um from its SRAM pin, so that the long wire sits on the
buffer's input. It made things worse. The late-leaf step sized 50 leaves and
133 gates in round 2, clk_core skew rose to 87.4 ps at SS, the register
window to 53.7 ps, macro pins came up to 20.5 ps late at SS, and scan_clk
insertion reached 397.7 ps, over 380. Moving a buffer to its pin puts the
long wire on the leaf or upper net that feeds it, which loads that net and
makes its other sinks late, and a pin far from every tap goes late however
its buffer is sized. The switch stays in the flow, off by default
(``ECO_HANG_AT_PINS`` in the Makefile).

Other checks on R23
-------------------

.. code-block:: text

   PASS scan pin reach: longest pin-to-chain distance 203.0 um, limit 262.2 um
   PASS scan balance: lengths 2124 to 2128
   PASS reset_xcheck: 14 control outputs known at 3572 clock edges
   ingress latency: worst 7 core cycles of 26 idle frames, limit 8
   egress latency: worst 12 core cycles of 260 idle in-order frames, limit 12
   BENCH PASS
   pass window_full +release_burst

The scan pin reach and cell shares are R23's. The scan shift simulation on
R23's netlist passes (16 chains of 2,124 to 2,128 flops, 34,015 in all),
and the equivalence checker (``make equiv``) finds R23's netlist equivalent
to the RTL with ``scan_en`` and ``test_mode`` held at 0. The reset
four-state run, the latency count and the release-burst case ran on the
RTL of the same commit. ``scripts/clock_tree.py`` on R23 ends in FAIL, for the scan_clk
register window at SS and the macro windows above; its other figures:

.. code-block:: text

   skew_clk_core_ss_ps 51.9
   register_offset_max_clk_core_ss_ps 20.2
   register_offset_max_scan_clk_ss_ps 25.5
   insertion_max_scan_clk_ss_ps 360.1
   macro_early_min_clk_core_ff_ps 4.5
   macro_early_min_clk_trunk_ff_ps 7.5
   port_minus_core_ss_ps -10.4
   FAIL

Whole sign-off on R23
---------------------

``signoff run signoff/amadora_rob.toml --record -j 12`` from the clean
clone of commit ec511c2 with its build folder linked to R23's took 67 min:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 470 s
   PASS  slack        45 of 45 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1675 s
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  clocks       16 of 16 items passed, 4009 s
   PASS  sdc          26 of 26 items passed, 4010 s
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +42.3 ps at SS, hold +21.0, +12.3 and +7.4 ps at SS, TT and FF in
both modes, IR drop 1.385% on VDD and 1.30% on VSS, and the mutants 28 of
30 and 18 of 20, with the same four survivors as R22's sign-off (21, 26, 90
and 92). The run wrote its figures to ``runs/signoff.csv`` (cell area
20,905 um2, 95,468 synthesized cells, power 299.7 mW). It is not a release
run, and the project's own clock check fails on R23 (above).

R23's final layout (``flow/picture.tcl`` at 0.36 um a pixel):

.. image:: pictures/r23_final.png

What follows
------------

* The scan_clk window's early side: the same step run on the early side
  (the earliest register of a leaf or gate more than 22 ps before the
  mean takes a smaller or slower size, ``BUFx8`` in SLVT or ``BUFx12`` in
  LVT among the leaf sizes) would move the trunk lockup latches' leaves
  later in shift mode. It is not in the flow and has not been run.
* The macro window: by the bound above, the core pins with the most flat
  wire delay need a tap nearer their pin without loading the net above
  it, that is a leaf of their own at the tree step, not a buffer moved at
  the ECO.
