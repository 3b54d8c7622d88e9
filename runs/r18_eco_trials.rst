R18 trials in the ECO stage
===========================

Two items stayed open on R17 (run record "R17: clock trim on the routed
wires"): 14 of the 45 ``clk_core`` macro clock pins lie under the
specification's 10 ps lead at FF, and the scan pins lie up to 559.9 um from
their chain ends. R14 to R16 had tried both on the placement estimate, and
each change there moved the placement and with it the clock trees. These
trials change only the routed database: each starts from R17's
``5_route.odb`` (the same file, sha256 of ``6_final.def`` of R17
bbf0c5e46c9dde85) and runs the ECO and final stages again at eight threads.
Nothing before routing changes, so the placement, the trees and the chains
are R17's.

The code of each trial stands in ``flow/eco.tcl`` behind a variable that is
off by default (``ECO_SCAN_PINS``, ``ECO_MACRO_TAPS``), so that the flow
still builds R17; with both off the ECO and final stages gave R17's final
database again (Repeat of R17, below). The single trials ran from working
copies of the same code before it was put behind the variables; run C ran
the committed code with both on.

Figures come from ``scripts/clock_tree.py`` and ``scripts/check_floorplan.py
--scan-pins`` on each run's final netlist, SPEF and DEF (the flow's own
extraction), and the slack from the ECO stage's report. None of these runs
went through the sign-off command, so none is signed off.

Macro clock pins: feeding late buffers from further up
------------------------------------------------------

R17's trim gives each macro clock buffer the size that puts its pin nearest
the early window at SS and FF. For the late pins no size is early enough.
Their buffers hang 44 to 58 um from the driver of their input net, and the
net one level up is driven from 85 to 123 um away, beyond the tree step's
reach of 70 um. The trials let the trim feed such a buffer from the net one
or two levels up. The gain is predicted from the arrival at the upper net's
nearest sink plus the clock wire estimate (0.3 ps/um), the buffers are moved
after every arrival has been read, and all buffers are sized again on the
routed wires once the moved inputs are routed.

* T1: upper taps within 70 um of the hang buffer (the tree step's reach).
* T2: within 140 um.
* T3: as T2, but only pins that no size keeps within the specification's
  window (10 to 30 ps, 2 ps wider than the trim's) are moved.

.. list-table:: ``clk_core`` macro pins (45) unless named; early lead in ps
   :header-rows: 1

   * - Figure
     - R17
     - T1
     - T2
     - T3
   * - Buffers fed from further up
     - 0
     - 8
     - 21
     - 13
   * - Lead at SS, min to max
     - 7.8 to 28.9
     - 9.8 to 28.9
     - 14.4 to 31.2
     - 11.1 to 30.0
   * - Pins under 10 / over 30 at SS
     - 3 / 0
     - 1 / 0
     - 0 / 1
     - 0 / 1
   * - Pins under 10 at TT
     - 6
     - 6
     - 2
     - 2
   * - Lead at FF, min to max
     - -4.1 to 16.5
     - -2.9 to 17.7
     - 3.8 to 19.7
     - 1.0 to 20.2
   * - Pins under 10 at FF
     - 14
     - 11
     - 4
     - 8
   * - ``clk_trunk`` pins over 30 at SS (8 pins)
     - 0 (max 26.0)
     - 1 (30.4)
     - 1 (30.4)
     - 1 (30.4)
   * - ``clk_core`` skew SS / TT / FF
     - 52.1 / 40.8 / 36.2
     - 51.2 / 40.8 / 36.8
     - 54.1 / 42.0 / 39.9
     - 56.3 / 45.4 / 43.2
   * - Register window at SS (limit 25)
     - 23.2
     - 22.3
     - 23.0
     - 26.3
   * - ``scan_clk`` insertion max at SS (limit 380)
     - 360.3
     - 360.3
     - 362.2
     - 364.9
   * - Setup at SS; hold at SS, TT, FF (flow)
     - +45.1; +21.7, +10.8, +6.9
     - +46.7; same
     - +46.7; same
     - +46.7; same
   * - Hold buffers
     - 9,449
     - 9,540
     - 9,520
     - 9,564

T2 is the best of the three: 4 pins under 10 ps at FF instead of 14, with
skew and the register window still inside their limits. But it puts one
``clk_core`` pin (bank 0, slice 3, 31.2 ps) and one ``clk_trunk`` pin
(trunk 3's transmit FIFO, 30.4 ps) over 30 ps at SS, and pins that were in
the window at FF in R17 came out under it (bank 4, slice 1: 10.7 ps in R17,
3.8 ps in T2), since the moved buffers load the upper nets. T3 moved fewer
buffers and did worse: its choices shifted the register mean, and the
register window went past 25 ps.

Why the window is not reached by sizes and taps: a pin's lead is made of
cell delay, which at FF is about 0.64 of its SS value, less a wire delay
that is the same at every corner. Across the 45 pins, the lead at FF is
about 0.64 of the lead at SS less 3 ps, so a pin needs 20 to 30 ps at SS to
have 10 at FF. The late pins carry 3 to 7 ps more corner-independent wire
than that (bank 0, slice 3: 7.8 ps at SS, -4.1 at FF), from the 44 to 58 um
between their buffer and its driver and the 22 to 45 um from the buffer to
the pin, since the reorder buffer's SRAMs stand in a block without
registers and so without tree leaves near them. A tap higher up adds cell
delay, which a slower size takes back in the same ratio, so for these pins
every choice that is early enough at FF is too early at SS. The cause lies
in the tree: these macros need a leaf of their own near them, built at the
tree step (a tap buffer in the SRAM block, fed from the level that the
others' leaves hang from), which moves the placement and needs a new
sign-off. This is the third attempt on the item after R14 to R16 (tap
levels on the estimate) and R17 (sizes on the routed wires); the item stays
open in ``signoff/pending`` with R17's figure, since T2 has not been
through the sign-off and brings its own misses at SS.

Scan pins over the chain ends
-----------------------------

Each ``scan_in`` and ``scan_out`` pin moves along the north edge to the free
track nearest above its chain's first or last element, outside the clock
pins' span and 4 um from the corners, on the layer it had. Only the pins,
the cells between them and their chains, and their nets change.

* S1: the cells between pin and chain were spread along the new way. The
  fourteen ``INVx8`` that R11's repair had strung along the 550 um way of
  chain 0 stayed, and the path from ``scan_in[0]`` to the first flop, a
  ``clk_trunk`` register under the 800 ps limit of the crossings, came to
  +6.9 ps (flow setup at SS +1.9 ps, from +45.1).
* S2: every repeater was taken out, keeping the inverters even in number,
  and the repair rounds buffered the new ways: setup and hold as R17. But
  the ``scan_out`` ports were then driven by their AND gates, which the
  flow's port rule does not see (the output is constant in functional mode)
  and the sign-off's ``electrical`` rejects (every digital port has a
  buffer).
* S3: as S2, but the cell at each port stays and stands at the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - S1
     - S2
     - S3
   * - Longest pin-to-chain distance (limit 262.2 um)
     - 559.9 um
     - 203.1 um
     - 203.0 um
     - 203.0 um
   * - Setup at SS (flow)
     - +45.1
     - +1.9
     - +45.0
     - +45.1
   * - Hold at SS, TT, FF, both modes (flow)
     - +21.7, +10.8, +6.9
     - same
     - same
     - same
   * - Hold buffers
     - 9,449
     - 9,419
     - 9,541
     - 9,529
   * - Scan shift simulation (``make check_scan``)
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``clk_core`` skew at SS
     - 52.1
     - 52.3
     - 52.1
     - 52.1

The longest way is now the core's height: chain 0 starts on trunk 3's
transmit link in the south-west corner. S3 closes the scan pin reach
without changing the placement or the trees, and its slack equals R17's.

.. image:: pictures/r18_s3_final.png
   :width: 480

S3's final layout (``flow/picture.tcl`` at 0.36 um a pixel): the scan_in
pins stand on the north edge over the trunk members in the west, the
scan_out pins over the port group in the east, and the clock pins keep the
middle.

C: both trials together
-----------------------

Run C built R17's routed database again with the committed code of commit
3cc815d and both variables on (``make final ECO_SCAN_PINS=1
ECO_MACRO_TAPS=1``). The two changes did not disturb each other:

.. code-block:: text

   scan pins: 32 moved over their chain ends, longest pin-to-chain distance 203.1 um
   clock trim: 27 macro buffers resized, 21 fed from further up, 1 scan inputs moved
   clock trim second pass: 16 macro buffers resized
   func ss setup_wns 45.9 setup_tns 0.0 hold_wns 21.7 hold_tns 0.0
   func ff setup_wns 184.4 setup_tns 0.0 hold_wns 6.9 hold_tns 0.0
   cells 109966 cell_area 19322.7 hold_buffers 9540 hold_area 664.3 hold_share 3.44% slvt 10142 slvt_share 9.2%

The scan pins reach their chains within 203.0 um, the scan shift
simulation passes, and the macro pins come out as in T2 (``clk_core`` 14.4
to 32.1 ps at SS with one over 30, 3.8 to 19.7 ps at FF with four under 10;
one ``clk_trunk`` pin at 30.5 ps at SS), with ``clk_core`` skew 55.1, 42.0
and 39.9 ps at SS, TT and FF and the register window at 23.0 ps. The own
clock check fails on the macro window, as on R17.

With ``ECO_SCAN_PINS=1`` alone, the committed code gave S3's final
database byte for byte (``6_final.def`` sha256 30d0748dd243c652 in both).
A first build of C was lost: a later ``make check_scan_pins`` in the same
folder, without the variables, found the stamp changed and built the
release layout over it. The Makefile now says so beside the variables.

Repeat of R17
-------------

With both variables off, the committed ``flow/eco.tcl`` (commit 3cc815d)
ran the ECO and final stages again on R17's routed database at eight
threads. ``6_final.def`` came out with sha256 bbf0c5e46c9dde85, as R17's,
and the final netlist, final SPEF and ECO SPEF equal R17's byte for byte, so
the release layout still builds from the head of the repository.

Whole sign-off of S3
--------------------

S3 was built again from a clean clone of commit 23970a3 with
``make flow THREADS=8 ECO_SCAN_PINS=1 ECO_MACRO_TAPS=0`` on R17's routed
database (``6_final.def`` sha256 30d0748dd243c652, S3's), and the whole
sign-off ran on it with ``--record`` from that clone, beside the project so
that the lock was compared, at eight jobs, in 1 h 56 min beside the local CI
run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 1208 s
   PASS  bench        19 of 19 items passed, 1350 s
   PASS  coverage     3 of 3 items passed, 1648 s
   PASS  electrical   13 of 13 items passed, 2326 s
   PASS  slack        45 of 45 items passed, 2334 s
   PASS  ir           2 of 2 items passed, 4122 s
   PASS  drc          3 of 3 items passed, 4748 s
   PASS  mutants      2 of 2 items passed, 4871 s
   PASS  exceptions   3 of 3 items passed, 6945 s
   PASS  clocks       16 of 16 items passed, 6947 s
   PASS  sdc          26 of 26 items passed, 6948 s
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +48.9 ps (R17 +48.5), hold +21.6, +10.7 and +6.9 ps at SS,
TT and FF in both modes as R17, IR drop 1.3977% as R17, 109,955 placed
cells, and the moved scan ports pass ``electrical`` with the cells kept at
them. The record that the run wrote differs from ``runs/signoff.csv``
(R17) in four of its 19 figures, each well within the 2% that the record
check allows:

.. code-block:: text

   cell_area_um2     19323.3  -> 19323.5
   power_mw          299.796  -> 299.794
   setup_slack_ns    0.048467 -> 0.048934
   wire_length_um    1.15722e+06 -> 1.1556e+06

That record stays in the clone: the release layout is R17, and
``runs/signoff.csv`` keeps R17's figures until S3 is adopted.

What follows
------------

S3 is the candidate for the next layout: it closes the scan pin reach,
passes the whole sign-off, and leaves everything else as R17. Adopting it
means turning ``ECO_SCAN_PINS`` on by default, recording its figures (the
four lines above) and a release run; the release run takes about two hours
on this machine and was not started, since a run does not outlive the
session that starts it. The macro clock pins need the tree-step change
above; T2 is not adopted, since its pins over 30 ps at SS trade one miss
for another.
