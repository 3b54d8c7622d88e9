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
   * - Hold tables for the hand-off
     - ``scripts/hold_report.py``, ``scripts/hold_report.tcl``
     - ``hold_report``
   * - Hand-off views read as the chip reads them
     - ``scripts/view_check.py``, ``scripts/view_check.tcl``
     - ``view_check``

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

These figures are from run R13, the layout of the last commit, read with its
own chain list.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Result
   * - Scan shift
     - 16 chains of 1,969 to 1,973 flops (31,542 in all), lengths and
       inversion right, no foreign or misplaced flop, ``scan_out`` 0 in all
       1,600 functional samples
     - PASS
   * - Clock trees
     - see below
     - FAIL
   * - Cell shares
     - hold buffers 3.18% (8,712 buffers, 613.7 um2 of 19,282.6), SLVT 9.29%
       (10,146 of 109,167 cells), utilization 61.53%
     - PASS
   * - Reset four-state simulation
     - 14 control outputs known at 3,572 clock edges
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
     - 315.5 / 241.2 / 201.3
     - 338.2 / 261.5 / 220.7
     - 56.8 / 47.2 / 41.9
     - 22.8 / 20.3 / 19.4
     - 8.2 to 34.0 at SS
   * - clk_port
     - SS / TT / FF
     - 314.2 / 243.1 / 204.2
     - 320.5 / 246.9 / 207.2
     - 9.0 / 8.9 / 10.2
     - 6.3 / 5.1 / 7.1
     - none
   * - clk_trunk
     - SS / TT / FF
     - 275.4 / 214.7 / 182.3
     - 282.1 / 220.8 / 189.0
     - 46.8 / 36.9 / 32.3
     - 8.6 / 6.7 / 6.9
     - 27.7 to 40.1 at SS
   * - clk_ring
     - SS / TT / FF
     - 211.7 / 164.2 / 139.0
     - 215.5 / 166.2 / 140.6
     - 8.8 / 6.0 / 5.1
     - 5.0 / 4.0 / 3.6
     - none
   * - scan_clk
     - SS / TT / FF
     - 335.8 / 257.0 / 213.8
     - 360.3 / 278.0 / 233.4
     - 79.4 / 59.4 / 48.9
     - 24.5 / 21.0 / 19.6
     - 6.5 to 54.9 at SS

Every insertion is inside 380 ps, and ``clk_port`` is level with
``clk_core`` (-1.2, 1.9 and 2.9 ps at SS, TT and FF). The misses are these:

* ``scan_clk`` skew is 79.4 ps at SS, over the 60 ps limit. In shift mode it
  reaches all four trees, and its macro pins lie up to 55 ps ahead of its
  mean.
* 127 of 27,041 ``clk_core`` registers lie more than 15 ps from their mean
  at SS, up to 22.8 ps late. Most are the reorder buffer's bank registers.
* Every macro pin on ``clk_core`` lies outside 35 to 45 ps at SS. The offset
  is made of cell delays, so it shrinks with the corner (mean 25.3, 17.4 and
  12.7 ps at SS, TT and FF on ``clk_core``).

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
