Hand-off views and their check on R13 and R17
=============================================

R13 (commit fa7bf18, the layout in ``build/amadora_rob``) is the first layout
handed off with ``make handoff`` and read back with ``make view_check``. Both
ran with ``HANDOFF_DIR`` and ``CHECK_DIR`` in a scratch folder, so the build
folder and its stamps were left as they were, on four threads. The hand-off
took 3 min 41 s and the check 4 min 31 s. The release layout, R17, was
checked again with the same two targets (On R17, below).

The check puts the LEF and one corner's Liberty view under a top whose only
instance is the block, with every port wired straight to a top port. It
applies the functional hand-off SDC of that corner at the top's ports: the
clocks, port delays, drivers, loads and the global 5% derate. The SRAM
derates and ``current_design`` are left out, since they name the block's
inside. The block's own figures come from flat sessions on the routed
netlist with the sign-off's ``SS.spef`` and ``FF.spef`` and the block's own
constraints, one corner a session. They agree with the sign-off's report of
R13 within 0.5 ps. A third session at each corner times the flat block with
the hand-off SDC alone, read with nothing sourced, and the other four
hand-off SDCs are read alone as well.

Views from the flow's extraction
--------------------------------

The first hand-off wrote its Liberty views and SDC from the flow's
``6_final.spef``. The check failed on ten figures:

.. code-block:: text

   port_rx out setup_ss: views 710.7 ps against the block's 720.8, -10.1 apart (tolerance 5.0)
   port_tx out setup_ss: views 707.3 ps against the block's 714.3, -7.0 apart (tolerance 5.0)
   ring in setup_ss: views 2522.2 ps against the block's 2530.8, -8.6 apart (tolerance 5.0)
   ring in hold_ss: views 75.0 ps against the block's 69.2, 5.8 apart (tolerance 5.0)
   ring out setup_ss: views 2908.5 ps against the block's 2920.1, -11.6 apart (tolerance 5.0)
   FAIL

At SS the same views agree within 3 ps with a flat session on
``6_final.spef``, so the views were faithful and the difference lies in the
extraction. The sign-off extracts the layout again with settings of its
own, and at the ports its parasitics give up to 12 ps other slack than the
flow's. The
hand-off now takes the sign-off's SS, TT and FF parasitics for the SPEF, the
Liberty views and the SDC. It refuses them unless the sign-off's report
names the layout's DEF by its hash.

Two more points came up while the check was written:

* The views give clock-to-output delays without the 5% derate and setup and
  hold values with it. In a trial at SS, outputs read 18 to 28 ps better
  than the block's own without the derate at the top, and within 1.7 ps
  with it. The check applies it, and the integration notes ask the chip to.
* The old ``views`` target set a zero drive on the inputs, which the router
  refused because a driving cell held the ports. The views are now written
  from a copy of the constraints without ``set_driving_cell``, and
  ``flow/views.tcl`` stops if the copy still has one. On R13 the new views
  equal the old ones but for their first line, so the model writer had left
  the driver out anyway.

The hand-off SDC moves each budget from its reference register to the clock
at the block's pin. The register's arrival is added to an input delay and
taken from an output delay, the late arrival for ``-max`` and the early one
for ``-min`` in both directions, which is how the timer treats a reference
pin in its path reports. On the flat block the hand-off SDC gives the same
slack as the block's own constraints within 1.8 ps. The rest comes from the
choice of reference register, which the hand-off session makes on its own
arrivals.

Results
-------

Worst slack of each port group over its inputs and outputs, in ps. The check
judges inputs and outputs apart; the last two columns give the larger of
their two differences, after and before the change of extraction.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Views
     - Block
     - Difference
     - Largest, in or out
     - Before
   * - port_rx
     - setup SS
     - 699.2
     - 698.8
     - +0.4
     - 0.5
     - 10.1
   * - port_rx
     - hold FF
     - 36.8
     - 37.1
     - -0.3
     - 0.3
     - 1.1
   * - port_rx
     - hold SS
     - 98.7
     - 95.8
     - +2.9
     - 2.9
     - 1.0
   * - port_rx
     - setup FF
     - 821.6
     - 821.6
     - 0.0
     - 0.6
     - 4.5
   * - port_tx
     - setup SS
     - 699.6
     - 699.8
     - -0.2
     - 0.7
     - 7.0
   * - port_tx
     - hold FF
     - 26.3
     - 26.7
     - -0.4
     - 0.5
     - 2.1
   * - port_tx
     - hold SS
     - 87.4
     - 87.6
     - -0.2
     - 0.5
     - 5.1
   * - port_tx
     - setup FF
     - 792.6
     - 792.8
     - -0.2
     - 0.3
     - 5.3
   * - trunk
     - setup SS
     - 47.2
     - 46.0
     - +1.2
     - 1.3
     - 5.4
   * - trunk
     - hold FF
     - 44.1
     - 44.2
     - -0.1
     - 0.1
     - 0.9
   * - trunk
     - hold SS
     - 71.5
     - 70.6
     - +0.9
     - 1.0
     - 1.6
   * - trunk
     - setup FF
     - 181.7
     - 181.9
     - -0.2
     - 0.2
     - 1.1
   * - ring
     - setup SS
     - 2529.4
     - 2530.8
     - -1.4
     - 1.8
     - 11.6
   * - ring
     - hold FF
     - 30.3
     - 30.4
     - -0.1
     - 0.8
     - 3.4
   * - ring
     - hold SS
     - 69.5
     - 69.2
     - +0.3
     - 0.8
     - 5.8
   * - ring
     - setup FF
     - 2842.8
     - 2846.5
     - -3.7
     - 3.7
     - 6.3

Each clock's minimum period, from the view's check on its clock pin and from
the block's paths between registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, views / block
     - FF, views / block
   * - clk_core
     - 744.6 / 742.2
     - 466.0 / 466.0
   * - clk_port
     - 1033.5 / 1034.7
     - 570.2 / 570.6
   * - clk_ring
     - 810.8 / 810.4
     - 434.4 / 434.1
   * - clk_trunk
     - 680.7 / 679.9
     - 380.3 / 385.0

The largest differences left are the ring inputs' setup at FF (-3.7 ps),
the port_rx inputs' hold at SS (+2.9 ps) and the trunk clock's minimum period
at FF (-4.7 ps), all inside the 5 ps tolerance. The check passes.

A view with every corner loaded
-------------------------------

To see the check fail, an FF view was written in one session with SS, TT
and FF loaded, the trap that writing one corner a session avoids, and put in
a copy of the hand-off folder with the other files linked. Its port arcs
equal those of the FF view from a session of its own, so port slack does
not show the fault, but every minimum period in it is the SS one:

.. code-block:: text

   clk_core ff: the view's minimum period 744.6 ps against the block's 466.0
   clk_port ff: the view's minimum period 1033.5 ps against the block's 570.6
   clk_ring ff: the view's minimum period 810.8 ps against the block's 434.1
   clk_trunk ff: the view's minimum period 680.7 ps against the block's 385.0
   FAIL

On R17
------

The release layout R17 was handed off and checked again with the same two
targets, on the parasitics of its whole sign-off, at four threads (hand-off
3 min 38 s, check 5 min 50 s). The check passes. Its largest differences
are these, in ps:

.. code-block:: text

   group    dir check          views      block     diff   flat_sdc
   port_rx  in  hold_ss         98.5       95.9      2.6       95.9
   ring     in  setup_ff      2842.8     2846.2     -3.4     2846.5
   ring     out setup_ss      2918.3     2920.1     -1.8     2918.3
   trunk    out setup_ss       178.5      179.8     -1.3      178.7
   clock     corner      views      block     diff
   clk_core  ss          745.4      742.2      3.2
   clk_trunk ff          377.4      382.1     -4.7
   PASS

Every other port group and check lies within 1 ps, as on R13. The trunk
clock's minimum period at FF is the largest difference on both layouts
(-4.7 ps), inside the 5 ps tolerance.

Not checked
-----------

* TT is written but not compared, and its SDC is only read.
* The shift mode has no Liberty view; its three SDCs are only read.
* ``trunk_link_up`` and the resets carry only a maximum delay and are left
  out of the comparison.
* The LEF is held to the Liberty view's pin names only; its shapes were not
  checked against the layout.
* Paths through the SRAMs rest on their typical-only views, so any figure
  of the views that involves one is an estimate.
