R17: clock trim on the routed wires
===================================

R14 to R16 showed that the macro clock buffers and the shift levelling of the
four trees do not hold once routed, because both are chosen on the
placement estimate, and any change of the placement gave a tree with other
skew. R17 (commit ef45e5d) keeps R13's flow up to routing, which it
reproduces byte for byte, and trims the tree in the ECO stage on the routed
and extracted wires, before the hold repair:

* Each of the 53 macro clock buffers tries every size of its list, and keeps
  the one that puts its pin inside 12 to 28 ps early at SS and at FF (the
  specification's 10 to 30 ps, less 2 ps for the sign-off's extraction), or
  nearest to it.
* Each clock mux's scan input moves to the ``scan_clk`` net whose arrival
  levels its tree with the core tree at SS and FF together, the larger of the
  two errors being the one minimized.
* Only the nets of the resized buffers and of the moved pin are routed again,
  and the parasitics are extracted again before the repair rounds.

The flow's log, before and after the trim (flow extraction, macro offsets
against the mean register arrival of each tree):

.. code-block:: text

   clock trim before: macros early ss 8.9 to 42.1, ff -3.9 to 26.9
   clock trim before: shift trees against the core tree: u_core_clock_mux ss 0.0 ff 0.0;
     u_trunk_clock_mux ss -17.6 ff -4.3; u_port_clock_mux ss -2.7 ff 4.1; u_ring_clock_mux ss 1.3 ff 5.6
   clock trim: 27 macro buffers resized, 1 scan inputs moved
   clock trim after: macros early ss 8.9 to 31.0, ff -3.9 to 18.9
   clock trim after: shift trees against the core tree: u_core_clock_mux ss 0.0 ff 0.0;
     u_trunk_clock_mux ss 0.4 ff 7.6; u_port_clock_mux ss -2.8 ff 4.1; u_ring_clock_mux ss 2.1 ff 6.0

The trunk tree, 17.6 ps early at SS in shift mode, now lies between 0.4 ps
late at SS and 7.6 ps late at FF, and the macro pins, which reached 54.9 ps
ahead of the ``scan_clk`` mean at SS, now lie 7.8 to 28.9 ps ahead of it. The
trim left shift-mode hold at FF at -5.0 ps, which the first repair round
mended.

Results
-------

``make check_clock_tree`` on the final layout (flow extraction), in ps,
SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R13
     - R17
   * - ``clk_core`` skew
     - 60
     - 56.8 / 47.2 / 41.9
     - 52.1 / 40.8 / 36.2
   * - ``clk_port`` skew
     - 60
     - 9.0 / 8.9 / 10.2
     - 9.0 / 8.9 / 10.2
   * - ``clk_trunk`` skew
     - 60
     - 46.8 / 36.9 / 32.3
     - 33.7 / 25.7 / 24.1
   * - ``clk_ring`` skew
     - 60
     - 8.8 / 6.0 / 5.1
     - 8.8 / 6.0 / 5.1
   * - ``scan_clk`` skew (every sink of the four trees)
     - 60
     - 79.4 / 59.4 / 48.9
     - 52.1 / 40.8 / 36.2
   * - Largest insertion (``scan_clk``)
     - 380
     - 360.3 / 278.0 / 233.4
     - 360.3 / 278.0 / 233.4
   * - Register window, ``clk_core``
     - 25
     - 22.8 / 20.3 / 19.4
     - 23.2 / 20.6 / 19.7
   * - ``clk_core`` macros early
     - 10 to 30
     - 8.2 to 34.0 / 1.0 to 26.9 / -3.8 to 22.5
     - 7.8 to 28.9 / 0.7 to 20.2 / -4.1 to 16.5
   * - ``clk_trunk`` macros early
     - 10 to 30
     - 27.7 to 40.1 / 19.6 to 30.8 / 14.4 to 25.6
     - 11.3 to 25.9 / 10.8 to 18.1 / 10.8 to 16.1
   * - ``clk_port`` mean minus ``clk_core`` mean
     - 15
     - -1.2 / 1.9 / 2.9
     - -0.7 / 2.3 / 3.2

Every domain is now within 60 ps of skew and 380 ps of insertion at every
corner, and every register within 25 ps of its mean. The ``clk_trunk``
macros are inside their window at all three corners. Of the 45 ``clk_core``
macro pins, 3 lie under 10 ps at SS (7.8 to 9.6), 6 at TT and 14 at FF
(down to -4.1 ps), and none above 30 ps. Those pins hang on taps too late
for any size of buffer. The offset is made of buffer delay, so it shrinks to
about half from SS to FF, and a pin inside 10 to 30 ps at every corner must
come 20 to 30 ps early at SS. The check still fails on them, and the
macro offset stays open.

The flow's own timing after the ECO, against R13's:

.. code-block:: text

   R13  func ss setup_wns 42.7 hold_wns 21.7 | tt hold 10.8 | ff hold 6.9 | shift hold 21.7 / 10.8 / 6.9
        hold_buffers 8712 hold_area 613.7 hold_share 3.18% slvt_share 9.3%
   R17  func ss setup_wns 45.1 hold_wns 21.7 | tt hold 10.8 | ff hold 6.9 | shift hold 21.7 / 10.8 / 6.9
        hold_buffers 9449 hold_area 657.0 hold_share 3.40% slvt_share 9.2%

R17 has 737 hold buffers (43.3 um2) more than R13, and the hold-buffer share
rises from 3.18% to 3.40% of 6%. By the hold report's classes, 675 of them
went to the trunk and ring paths (665 to 1,340), whose shift-mode tree and
FIFO clock pins the trim moved later, and 197 to the SRAM inputs (2,399 to
2,596). The rest of the design took 159 fewer.
Router DRC is 0 after every round.

The whole sign-off ran on R17 with ``--record`` (commit ef45e5d, eight
jobs, 2 h 33 min beside other runs) and wrote the new figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
         setup/func/SS | 0.048467 ns (at least 0), trunk_tx_ready[2] to g_trunk[2].u_member.u_tx_link.held[1]$_DFF_P_/D
         hold/func/SS  | 0.021601 ns (at least 0)
   PASS  ir           2 of 2 items passed   (1.3977% VDD, 1.3111% VSS)
   PASS  drc          3 of 3 items passed   (156 of 777 windows)
   PASS  mutants      2 of 2 items passed   (28 of 30, control 17 of 20)
   PASS  coverage     3 of 3 items passed   (98.939% lines, 97.46% branches)
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst hold slack is +21.6, +10.7 and +6.9 ps at SS, TT and FF in both
modes, as in R13, and setup at SS gained 2.9 ps.

.. image:: pictures/r17_final.png
   :width: 480

R17's final layout, coloured by unit.

Not checked
-----------

* The trim reads the flow's extraction. The clock check reads it too, so
  the sign-off's own extraction could move the pins by a few ps.
* The scan pins are where R13 put them (559.9 um from chain 0's first
  flop), since moving them changes the placement. With the trim on the
  routed wires, that change is the next run to try.
* The trim's walk over the ``scan_clk`` nets repeats the one in the clock
  tree stage (``flow/cts.tcl``). Serving both from
  ``flow/clock_queries.tcl`` changes the tree stage's input, so it waits for
  the next run.
