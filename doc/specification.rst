Amadora-ROB specification
=========================

Amadora-ROB sits between one port group of four 64GFC ports and the four
members of a fabric trunk. In ingress it hashes each frame's exchange onto a
trunk member and re-steers frames away from members that are congested, busy
or down. In egress it merges the four trunks, looks up each exchange's
expected sequence count, cuts in-order frames through, and holds the others in
a reorder buffer until they can leave in order. The chip carries sixteen
copies. The block is one flat level, ``amadora_rob``, in ASAP7 at 1.175 GHz.

What is seen at the ports and registers is specified in *Amadora-ROB
interface*. The units and the signals between them are in *Amadora-ROB
microarchitecture*. This document is the plan: clocks, modes, memories,
floorplan, clock trees, power and the sizes behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 851 ps
     - chip PLL, north pin
     - data path, all 45 macros, core side of the eight FIFOs
   * - ``clk_port``
     - 1,702 ps
     - same PLL divided by two, edges aligned with ``clk_core`` at the pins
     - port input and output registers
   * - ``clk_trunk``
     - 800 ps
     - fabric, asynchronous
     - trunk links, trunk side of the eight FIFOs
   * - ``clk_ring``
     - 5,000 ps
     - asynchronous
     - register ring node
   * - ``scan_clk``
     - 10,000 ps
     - tester
     - every flop in shift mode

* Two modes are signed off: ``func`` (``test_mode`` and ``scan_en`` low) and
  ``shift`` (both high). The shift constraints define ``scan_clk`` only.
* Each functional tree has a clock mux at its root that selects ``scan_clk``
  when ``test_mode`` is 1. Case analysis on ``test_mode`` picks the input, so
  no generated clock is declared.
* ``clk_port`` is its own clock on its pin, with the same PLL as ``clk_core``.
  Paths between the two are single-cycle both ways and carry 50 ps of setup
  uncertainty, because the divider's jitter adds to the core clock's. Every
  other clock has 25 ps of setup and 10 ps of hold uncertainty.
* The core learns the port phase from a toggle flop on ``clk_port`` sampled
  by ``clk_core``. This is a timed synchronous path, not a synchronizer.
* ``clk_trunk`` and ``clk_ring`` cross into the core through synchronizers,
  Gray-coded FIFO pointers and a handshake with held data. Each crossing is
  bounded by ``set_max_delay`` of 800 ps (the fastest period) without a hold
  check.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer in its own domain. All other flops
use the synchronized reset synchronously, so plain scan flops serve. In test
mode the synchronizers are bypassed so that the tester controls reset
directly.

What a reset of one domain alone does at the ports is stated in
*Amadora-ROB interface*, section Resets. The main points:

* A domain in reset takes no transfer and returns no credit, and every ready
  signal that depends on it is low. Both ends reload their credits when ready
  rises again, so no credit is lost or duplicated by a reset.
* Each two-clock FIFO is cleared on both sides when either side is reset. The
  side that stayed up ends its partly transferred frame with eof and error.
* After the core reset a sweep writes the invalid tag into all 1,024 context
  entries, one row a cycle (256 cycles). No egress traffic is accepted until
  it ends.

Data path
---------

Ingress takes at most 8 core cycles from the port input register to the
trunk FIFO write of a frame's first beat. Egress takes at most 12 core cycles
for an in-order frame from the trunk FIFO read of its first beat to the port
output register. Both are stage counts of the RTL, listed in *Amadora-ROB
microarchitecture*, section Latency budgets.

Throughput is one 256-bit word per core cycle in each direction. In ingress
each trunk FIFO takes one 64-bit beat per core cycle, a quarter of the
ingress rate, and a frame stays on one member until its eof. Four streams
therefore need four different members. A member that carries another
stream's unfinished frame counts as congested, so the steer moves a frame to
a free member, and with four streams and four members one is always free.

The release loop is fixed at two core cycles, broadcast and compare in the
first and select and start in the second, because a minimum frame is two
words and stream 4 reads one word per cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock
   * - reorder buffer, eight 256-bit banks
     - fakeram_256x64
     - 32
     - 16.72 x 42.0
     - clk_core
   * - exchange context table, four ways
     - fakeram7_256x34
     - 4
     - 8.93 x 42.0
     - clk_core
   * - page-link table
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - clk_core
   * - trunk FIFOs, one each way per trunk
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - write and read clocks

* Every macro sits behind a wrapper. The kit's simulation model of
  fakeregfile_64x64 has other ports than its Liberty view, so the project
  writes its own model of every macro from the Liberty pins.
* The reorder buffer holds 64 KB in 256 pages of 256 bytes (eight words).
  Word *w* of page *p* lies in bank (*p* + *w*) mod 8, row *p*, so that a
  frame's consecutive words fall in consecutive banks.
* Free pages are a 256-bit bitmap in flops with a pipelined find-first
  allocator that keeps two pages ready.
* The trunk FIFO macros hold the 64-bit beats. Their six sideband bits (sof,
  eof, error, byte count) are flops beside the macro.
* Every macro view is typical only and carries a 10% derate. Figures that rest
  on the macro views are estimates.

Window depth
------------

WINDOW_DEPTH sets how many frames can wait out of order before the timeout.
It does not change throughput. It is the main area lever, at about 325 cells
an entry, and the accepted range is 48 to 160. It is chosen from the first
full synthesis so that the placed design, counting the clock tree, repair and
hold buffers still to come, lands nearest the planned 76,000 cells.

The first full synthesis placed WINDOW_DEPTH at 48, the smallest accepted
depth, because even there the block lands above the planned 76,000 cells
(see the runs record R01). The trade is a shorter reorder window: 48 frames
can wait out of order before a trunk stops, and a full window stops only
the trunk whose next frame needs an entry.

Floorplan
---------

The outline is sized from the scan netlist. Synthesis gives 40,830 um2, of
which 26,196 um2 are the 45 macros and 14,634 um2 standard cells. The clock
trees, repair and hold buffers add 8 to 24% on ASAP7; we allow 25%, which
gives 18,300 um2 of cells. At 62% utilization the core needs
(18,300 + 26,196) / 0.62 = 71,800 um2, and at 1.8:1 that is 360 x 200 um.
Rounded up to the row and track grid and to the macro rows, the core is
365.5 x 203.0 um (74,195 um2) inside a 2.16 um margin, so the die is
369.8 x 207.4 um. The outline is fixed at RTL freeze.

The floorplan follows the data flow from west to east:

* West band (to about 43 um): the eight trunk FIFO macros, trunk 0 north to
  trunk 3 south. Each trunk's two FIFOs sit beside its own pins with their pin
  edges facing an 18 um channel that holds both pointer halves and the
  synchronizers.
* Centre west: the four context ways and the page-link table as one row on
  the north side, pins toward the decision logic below them, with the window,
  release loop and merge under the row.
* Centre east (from about 0.40 to 0.84 of the core width): the reorder buffer
  in two blocks of 16 macros, north and south, each two rows of eight in
  face-to-face pairs that share a pin channel. A corridor between the blocks
  holds the bank read mux and the write queues.
* East band: port registers, ingress buffer, parser, pairing and output mux,
  placed at a lower density (45%) than the rest (68%).
* Pins: port group east, trunks west in trunk order, ring, clocks, resets and
  test pins north. Signals use M1 to M7; M8 and M9 carry only power.

Macros and rows are placed by query from the scripts in ``flow/``, on the
manufacturing grid and on track. Rows shorter than 14 um beside a macro are
removed, so every cell lies within reach of a tap.

Scan
----

Sixteen chains run through all four functional domains. Flops are swapped
for scan flops after the floorplan and stitched by placement after a first
global placement, with a lockup latch at every change of clock domain; the
chains are balanced to 1,969 to 1,973 flops. Clock gates take ``scan_en`` on
their test enable, so every flop shifts. ``scan_out`` is an AND of the chain
tail with ``scan_en``, so it is constant in functional mode. The asynchronous
reset synchronizers stay out of the chains.

Clock trees and hold
--------------------

* Synthesis reads the clock-mux wrapper as a wire, because a mux ahead of the
  registers stops it from turning enables into clock gates. The layout puts
  one mux cell back at the root of each functional tree before scan and the
  clock tree are built.
* clk_core and clk_port are built to the same insertion delay, so paths
  between them see only the residual skew.
* Macro clock pins are taken off the tree before it is built and hung back
  about 40 ps ahead of the flops, for hold into the 50 ps macro windows.
* Hold is repaired at the fast corner with a small margin, and each repair is
  checked against the slow corner in the same step. Hold buffers are held to
  6% of standard-cell area and SLVT to 28% of cells.

Power
-----

M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um and an
M8/M9 mesh of 1.6 um straps at a 7 um pitch carry the supply. M8 and M9
have the sheet resistance of M7 on this kit (0.40 ohm a square), and a mesh
at a 17.5 um pitch left 1.7% of drop in the middle of the die (run R09), so
the mesh is dense. It carries no signals. The block is fed from a
flip-chip bump array on M9.

The macros alone draw 77 mW (2 mW for each 256x64 macro and 1 mW for each of
the others), about 1.0 W/mm2 over this die, and the whole block may reach
3 W/mm2. On this kit a 50 um bump pitch with one source point a bump read
2.7% of drop at 1.6 W/mm2, and points along the strap under a 16 um pad read
1.3%. Drop scales with the square of the pitch, so at 3 W/mm2 a 50 um pitch
with pads would read about 2.4%, over the 2% limit. A 35 um pitch halves it
to about 1.2%, with margin for the share of the chip's own grid. We therefore
use a 35 um pitch and model each pad as five source points along the M9
strap under it. The VSS array is offset from the VDD array by half the pitch
in y and by one mesh strap (3.5 um) in x, so pads of the two nets stay
17.9 um apart, and both nets have a column over the trunk FIFO register
files at the west edge.

At sign-off the block draws more than planned (run R08): 298 mW at the
workload's activity, 3.9 W/mm2, with 3.3 mW for each SRAM and 6.8 mW for
each trunk FIFO register file. A register file is 8.4 um wide, so the core's M5 straps at 5.4 um
cross its M4 supply bars only once or twice a rail, and the drop at the
register files reached 3.7%. The register files therefore get a macro grid
of their own, with M5 straps at 1.08 um tied to the M6 straps above.
