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
