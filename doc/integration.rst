Amadora-ROB integration notes
=============================

These notes are for the chip team that places sixteen copies of
``amadora_rob``. Port behaviour is in *Amadora-ROB interface*; this page
covers what the chip around the block has to provide.

The present commit builds layout R32. Its hand-off views (``make
handoff``, each corner's timing view in a session of its own, from the
sign-off's parasitics) pass ``make view_check``. The largest difference
from the block's own timing is 3.8 ps at a port (port_rx input setup at FF)
and 3.5 ps in minimum period (``clk_core`` at SS), against a tolerance of
5 ps. The views of R25 had failed on the ring domain by up to 10.1 ps, a
cause that was not found. On R32 the ring ports agree within 1.0 ps. In
R32 the 16 scan chains are 2,195 to 2,199 flops long. The hold slacks
between ``clk_port`` and ``clk_core`` given below are those of release 1.0
(layout R17).

Clocks
------

* ``clk_core`` and ``clk_port`` come from one PLL, with ``clk_port`` divided
  by two and its rising edges aligned with every second rising edge of
  ``clk_core`` at the block's pins. Paths between them are timed as single
  cycle in both directions. The block's trees for the two clocks are built to
  the same insertion delay, so the chip must deliver both with matched
  latency to the pins.
* ``clk_trunk`` and ``clk_ring`` are asynchronous to the core. No phase
  relation is assumed.
* ``scan_clk`` reaches every flop through a mux at each tree root when
  ``test_mode`` is 1. Hold ``test_mode`` and ``scan_en`` at 0 in functional
  mode; the functional constraints set them by case analysis.

The block's insertion delay is the mean rising arrival at its registers
behind the clock pin. It is given for R32, from ``scripts/clock_tree.py``
on the flow's own extraction:

.. list-table:: Insertion delay, mean over the registers (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 321.3
     - 246.4
     - 206.9
   * - ``clk_port``
     - 317.2
     - 246.2
     - 208.0
   * - ``clk_trunk``
     - 282.6
     - 221.0
     - 188.4
   * - ``clk_ring``
     - 166.6
     - 128.4
     - 108.1
   * - ``scan_clk``
     - 343.0
     - 263.2
     - 220.3

Inside the block ``clk_port`` is level with ``clk_core`` (-4.1, -0.2 and
1.0 ps at SS, TT and FF on R32). An offset between the two at the pins adds to the
paths between them. At FF the block has 17.6 ps of hold slack from
``clk_port`` to ``clk_core`` and 30.9 ps from ``clk_core`` to ``clk_port``
(sign-off's parasitics of R17, hold report sessions), so ``clk_core`` may
reach its pin at most 17.6 ps after ``clk_port``, and ``clk_port`` at most
30.9 ps after ``clk_core``, less the chip's own uncertainty. Setup leaves
more room (81.9 ps from ``clk_core`` to ``clk_port`` at SS on R13).

Resets
------

Each domain has its own active-low reset pin, synchronized inside the block.
Any reset can be asserted alone at any time. The ready signals of the credit
interfaces go low while a domain behind them is in reset, and both ends
reload their initial credits when ready rises again. A neighbor must drop
its outstanding count when it sees ready fall.

After ``rst_core_n`` is released the block sweeps its context table for 256
core cycles before ``port_rx_ready`` and ``trunk_rx_ready`` rise.

The chip drives the resets without a timing relation to any clock. In
functional mode each pin reaches its synchronizer within 800 ps and has no
hold check. In test mode the synchronizers are bypassed and each pin drives
its domain's reset directly, so the shift constraints time the resets as
tester inputs on ``scan_clk``, like the other data pins. Shift does not
depend on their level: the shift simulation holds them low.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input valid after the edge (min, max)
     - Output required before the next edge, and hold after it
   * - port_rx, port_tx
     - east
     - clk_port
     - 40 ps, 680 ps
     - 680 ps, 30 ps
   * - trunk_rx, trunk_tx
     - west
     - clk_trunk
     - 30 ps, 400 ps
     - 400 ps, 30 ps (minimum delay)
   * - ring
     - north
     - clk_ring
     - 0 ps, 1,750 ps
     - 1,750 ps, 0 ps
   * - scan (shift mode)
     - north
     - scan_clk
     - 0 ps, 3,000 ps
     - 3,000 ps, 0 ps

Budgets count from the mean clock arrival at the block's registers, so the
neighbor's edge is taken as its register clock in a balanced chip tree.
Every input is driven by a BUFx4 and every output sees 5 fF in the
block's constraints.

The hand-off constraints hold each budget resolved for one corner. The delay
counts from the clock edge at the block's pin and includes the arrival of
the register nearest the mean, late for ``-max`` and early for ``-min``, as
the sign-off's timer takes it. At SS, for example, port inputs are valid
1,010.5 ps (680 + 330.5) max and 327.2 ps (40 + 287.2) min after the
``clk_port`` edge at the pin.

The chip must time the block's views under the same 5% derate that the
hand-off constraints carry (``set_timing_derate -early 0.95 -late 1.05``).
The views give clock-to-output delays without it and setup and hold values
with it. Read without the derate, the outputs came out 18 to 28 ps better
than the block's own timing.

Power
-----

* Supplies are VDD and VSS. M8 and M9 carry only the power mesh; signals
  stay on M1 to M7.
* The block is fed from a flip-chip bump array on M9, 66 VDD and 66 VSS
  bumps at a 35 um pitch. Each 16 um pad is modelled as five source points
  along the M9 strap under it. The VSS array sits half a pitch off the VDD
  array in y and one strap (3.5 um) off in x. The specification, section
  Power, derives the pitch.
* The source points, in die coordinates, are in ``signoff/power_sources.toml``,
  which ``scripts/power_sources.py`` writes from the flow's bump list. The
  chip's bumps must land on them, because the drop below was found with
  them.
* The static IR drop limit of 2% per rail is the block's share; the chip's
  own drop down to the bumps adds to it. The block reads 1.40% on VDD and
  1.31% on VSS at the workload's 300 mW (run R17). Most of that power is the
  SRAMs', from their typical-only views, so both figures are estimates.

Scan
----

Sixteen chains run through every scan flop of the four functional domains,
each in the order ``clk_trunk``, ``clk_core``, ``clk_ring``, ``clk_core``,
``clk_port``. Chain *n* starts at ``scan_in[n]`` and ends at ``scan_out[n]``
through an AND with ``scan_en``. A lockup latch (a DLL cell, open while its
clock is low) on the launching clock sits at each of the four changes of
domain in a chain, 64 in all. The kit's scan flops drive only QN, so a chain
of odd length inverts. The lengths below are those of R13 and R17
(``scan_chains.txt`` in the build folder).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - ``scan_out`` inverted
   * - 0
     - 1,969
     - yes
   * - 10
     - 1,970
     - no
   * - 2, 4, 5, 6, 8, 12, 14
     - 1,971
     - yes
   * - 1, 3, 9, 11, 13
     - 1,972
     - no
   * - 7, 15
     - 1,973
     - yes

.. list-table:: Test pins by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_port``, ``clk_trunk``, ``clk_ring``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every tree

Shift runs at 100 MHz. Every data pin is then a tester pin on ``scan_clk``
with the budget of the table above. On R17 the sign-off reads 6,649 ps of
setup slack at SS and 13.8 ps of hold slack at FF from ``scan_in``, 6,599 ps
and 111 ps to ``scan_out``, and 4,509 ps and 6.9 ps inside. Capture, with
``test_mode`` at 1 and ``scan_en`` at 0, has no constraints of its own and
was not timed.

Hand-off views
--------------

``make handoff`` writes every view from the final layout into
``build/amadora_rob/handoff``. It reads the layout as it stands and runs no
stage of the flow. ``HANDOFF_LAYOUT`` names another build folder and
``HANDOFF_DIR`` another place to write.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - Layout
     - ``amadora_rob.def``, ``amadora_rob.gds``
     - copies of ``6_final.def`` and ``6_final.gds`` (``make gds``)
   * - Abstract
     - ``amadora_rob.lef``
     - the final database, with every used layer blocked over the die
   * - Netlist
     - ``amadora_rob.v``
     - a copy of ``6_final.v``
   * - Parasitics
     - ``amadora_rob_ss.spef``, ``_tt``, ``_ff``
     - the sign-off's extraction of the final layout
   * - Timing
     - ``amadora_rob_ss.lib``, ``_tt``, ``_ff``
     - functional mode, one corner a session, without the port driver
   * - Constraints
     - ``amadora_rob_func_ss.sdc`` to ``amadora_rob_shift_ff.sdc``
     - each mode and corner, budgets resolved as in Port budgets

The timing views and the constraints are written on the sign-off's
parasitics, on which the block was signed off. The flow's own extraction
differs from it by up to 12 ps at the ports. ``make handoff`` therefore needs
the layout's sign-off run (``make signoff``) and takes its parasitics only
when the sign-off report names the layout's DEF. ``make views`` still writes
the flow's own timing views into ``build/amadora_rob/views``, but these do
not go to the chip.

The constraints stand alone. They read in a fresh timer session with
nothing sourced, and hold no reference to the block's internal pins.

``make view_check`` reads the LEF and the timing views as one cell under a
top that wires its ports straight through, applies the hand-off budgets, and
compares port slack and each clock's minimum period with the block's own
flat timing on the sign-off's parasitics, at SS and FF. It fails on a
difference over 5 ps or a missing figure. On R32 the largest port
difference is 3.8 ps and the largest minimum-period difference 3.5 ps, and
on R17 3.4 and 4.7 ps (run record *Hand-off views and their check on R13
and R17*). Figures of paths
through the SRAMs rest on their typical-only views and are estimates.
