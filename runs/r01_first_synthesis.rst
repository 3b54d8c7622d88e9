R01: first full synthesis and the window depth
==============================================

The first synthesis of the whole RTL at WINDOW_DEPTH 48, at the slow corner
with LVT and SLVT cells, gave 120,690 cells, of which 31,698 were registers.
That is far above the 76,000 placed cells planned, and above the 110,000
synthesized cells that one sign-off level fits on this machine.

The cell list showed why:

.. code-block:: text

   31637     9225.349   DFFHQNx1_ASAP7_75t_L
   31583     1381.440   INVx1_ASAP7_75t_L
   25334     2954.958   AO32x1_ASAP7_75t_L

Every register had a hold multiplexer (AO32) and no clock gate was inferred.
A small test showed that synthesis takes no enable as a clock gate when any
logic stands between the clock port and the registers, and the test clock mux
at the root of every tree is such logic. We now read the clock-mux wrapper as
a wire in synthesis (``flow/clock_mux.v``) and put the mux cell back at the
root of each tree at the floorplan (``flow/clock_muxes.tcl``), before scan and
the clock tree. The mux is then proved like any other cell by the
equivalence checks.

.. list-table::
   :header-rows: 1

   * - Build
     - WINDOW_DEPTH
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
   * - muxes in synthesis
     - 48
     - 120,690
     - 31,698
     - 0
     - 43,233
   * - muxes after synthesis
     - 48
     - 88,202
     - 31,519
     - 2,696
     - 40,814
   * - muxes after synthesis
     - 96
     - 99,077
     - 34,642
     - 
     - 42,619
   * - muxes after synthesis
     - 128
     - 106,588
     - 36,722
     - 
     - 43,849

A window entry costs about 226 synthesized cells. Even at the smallest
accepted depth the design lands above the planned 76,000 placed cells, because
the units outside the window hold about 29,000 flops against the plan's
12,500 (word buffers in the gathers and stagings, the reorder buffer's bank
write queues and the FIFO sideband). We therefore set WINDOW_DEPTH to 48,
which comes nearest the plan and leaves room under the sign-off capacity for
the clock tree, repair and hold cells.

Not checked here: timing of the three trial builds beyond the synthesis
estimate (all within 5 ps of 800 ps).
