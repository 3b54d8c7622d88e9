Amadora-ROB integration notes
=============================

These notes are for the chip team that places sixteen copies of
``amadora_rob``. Port behaviour is in *Amadora-ROB interface*; this page
covers what the chip around the block has to provide.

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

Resets
------

Each domain has its own active-low reset pin, synchronized inside the block.
Any reset can be asserted alone at any time. The ready signals of the credit
interfaces go low while a domain behind them is in reset, and both ends
reload their initial credits when ready rises again. A neighbor must drop
its outstanding count when it sees ready fall.

After ``rst_core_n`` is released the block sweeps its context table for 256
core cycles before ``port_rx_ready`` and ``trunk_rx_ready`` rise.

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

Power
-----

* Supplies are VDD and VSS. M8 and M9 carry only the power mesh; signals
  stay on M1 to M7.
* The block is fed from a flip-chip bump array on M9. The bump pitch and the
  feed points are in the specification, section Power.
* The static IR drop limit of 2% per rail is the block's share; the chip's
  own drop down to the bumps adds to it. The block reads 1.40% on VDD and
  1.31% on VSS at the workload's 300 mW (run R13).

Hand-off views
--------------

``make views`` and ``make gds`` write, under ``build/amadora_rob``:

* the routed database and its DEF, and the GDS;
* the final netlist and the extracted SPEF;
* an abstract LEF and one Liberty view per corner (SS, TT, FF), each written
  in a session with only that corner loaded;
* the constraints, ``constraints/func.sdc`` and ``constraints/shift.sdc``.
