Release 1.0 on R17
==================

Release 1.0 is commit e5c63c1: the release run passed on it (Release run,
below). The release layout is R17 (flow commit ef45e5d): R13's flow up to routing,
which it reproduces byte for byte, and the clock trim on the routed wires in
the ECO stage (run record "R17: clock trim on the routed wires"). Commit
a15841a drops an unused list from the trim and writes the GDS without time
stamps; its final database equals R17's.

.. image:: pictures/r17_final.png
   :width: 480

R17's final layout, coloured by unit (``make picture``).

Rebuilds
--------

R13 from a clean clone
~~~~~~~~~~~~~~~~~~~~~~

A clone of commit 8508eec with no build folder ran ``make signoff`` at eight
threads (the flow, then the whole sign-off with four jobs, then the own
checks), in 2 h 34 min beside other runs. Its synthesized netlist, placed
DEF, final DEF, final netlist, SPEF and chain list equal R13's byte for byte,
and so do its figures:

.. code-block:: text

   SIGNOFF PASS amadora_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - README (R13 record)
     - Clean rebuild
   * - Setup at SS, TT, FF (func)
     - +45.6, +133.3, +181.5 ps
     - +45.6, +133.3, +181.5 ps
   * - Hold at SS, TT, FF (both modes)
     - +21.6, +10.7, +6.9 ps
     - +21.6, +10.7, +6.9 ps
   * - Static IR drop, VDD and VSS
     - 1.40%, 1.31%
     - 1.40%, 1.31%
   * - Placed and synthesized cells
     - 109,167 and 89,263
     - 109,167 and 89,263
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.6%, 97.1%
     - 98.6%, 97.1%
   * - Hold buffers, SLVT
     - 3.18%, 9.29%
     - 3.18%, 9.29%
   * - scan_clk and clk_core skew at SS
     - 79.4, 56.8 ps
     - 79.4, 56.8 ps

The clone lay outside the project's folder, so the lock had nothing to
compare (``lock`` not applicable). Its own checks ended as in the README:
reset, scan shift and cell shares pass, and the clock check fails on
``scan_clk`` skew, the register window and the macro offsets, against the
plan's first split of the skew budget, which that commit still held.

R13 and R17 on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was lost with the machine, so the flow ran again from the
committed inputs at eight threads. R13's inputs gave R13 again in 28 min
(``6_final.def`` sha256 8c01951d2f698f24, as before). R17 was built twice,
from commit ef45e5d and from a15841a, and both gave ``6_final.def``
bbf0c5e46c9dde85, with equal final database, netlist, SPEF, chain list,
timing views and picture. The GDS was the one output that differed, by
the time stamps of its records. It is now written without them, and two
merges of R17 give the same file (086db07b00685f84).

A clone of a15841a with an empty home folder and no build folder ran
``.ci/run``. Its bench (19 of 19), coverage (3 of 3) and mutants (2 of 2)
steps passed, and its synthesized netlist, floorplan and placed DEF equal
R17's byte for byte. The run was stopped in the clock tree step to give its
memory to the two sign-off runs below, so its later steps did not run.

Whole sign-off with record
--------------------------

On R13 the whole sign-off ran with ``--record`` on commit fe66398, in 85
minutes, and ended SIGNOFF PASS with 28 checks. On R17 it ran again on
commit ef45e5d, from a clone beside the project so that the lock was
compared, at eight jobs, in 2 h 33 min beside other runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 2262 s
   PASS  coverage     3 of 3 items passed, 2939 s   (98.939% lines, 97.46% branches)
   PASS  slack        45 of 45 items passed, 3156 s   (setup +48.5 ps at SS, hold +6.9 ps at FF)
   PASS  ir           2 of 2 items passed, 6026 s   (1.3977% VDD, 1.3111% VSS)
   PASS  drc          3 of 3 items passed, 6086 s   (0 violations, 156 of 777 windows)
   PASS  mutants      2 of 2 items passed, 6242 s   (28 of 30, control 17 of 20)
   PASS  exceptions   3 of 3 items passed, 9140 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amadora_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup, cell area, power and wire length moved from R13's record (setup
+45.6 to +48.5 ps); the other fifteen figures are equal. The audit of the
port constraints at SS took most of the time: it checked 1,712 ports in
func mode at about 17 a minute while the machine was full, and faster once
it was not.

The default mutant draw on this bench left 21, 26, 90, 92 and 98. The case
written for 98 had every word of its probes in the buffer before the
weights changed, and the draw's mutant changes entry 2's flag only on a
buffer write. A later commit (3ed7a64) holds each probe's last word at the
port until the weights have changed, and the default draw then catches 28
of 30 and 18 of 20 (``--only mutants``, 1,160 s).

Release run
-----------

A first start on the commit before the record was stopped after 17
minutes, since its record check would have compared R17 with R13's figures
(setup moved by 6.4%, over the 2% it allows). A second start, on commit
efa80ee, had passed 23 checks with none failed when the session that
started it ended, in the audit of the port constraints, so it gave no
verdict.

The third start ran on commit e5c63c1, the head of the repository then,
from a clean clone beside the project with its build folder linked to
R17's build, at eight jobs:

.. code-block:: sh

   signoff run signoff/amadora_rob.toml --release -j 8 --out build/signoff/release

It ended after 2 h 10 min, beside the DRC draw with seed 12 and the R18
trials (run record "R18 trials in the ECO stage"):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 792 s
   PASS  bench        19 of 19 items passed, 907 s
   PASS  coverage     3 of 3 items passed, 2183 s
   PASS  electrical   13 of 13 items passed, 2882 s
   PASS  slack        45 of 45 items passed, 2902 s
   PASS  lvs          7 of 7 items passed, 2987 s
   PASS  gatesim      24 of 24 items passed, 3768 s
   PASS  ir           2 of 2 items passed, 4173 s
   PASS  drc          3 of 3 items passed, 5887 s
   PASS  mutants      2 of 2 items passed, 5950 s
   PASS  exceptions   3 of 3 items passed, 7820 s
   PASS  constrained  19 of 19 items passed, 7822 s
   PASS  clocks       16 of 16 items passed, 7822 s
   PASS  sdc          26 of 26 items passed, 7825 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS amadora_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report (``report.json``) reads ``release: true``, with the inputs that
it judged: ``6_final.def`` sha256 bbf0c5e46c9dde85 and ``6_final.gds``
086db07b00685f84, R17's. Its figures equal the whole sign-off's on R17
(setup +48.5 ps at SS; hold +21.6, +10.7 and +6.9 ps at SS, TT and FF in
both modes; IR drop 1.3977%; 98.939% of lines and 97.46% of branches),
and its record check found all 21 figures within their bounds of
``runs/signoff.csv``. The one figure that moved is the mutant score: this
commit's bench catches 28 of 30 and 18 of 20 in control logic (93.3% and
90%), where the record run's bench caught 17 of 20, since the case for
mutant 98 came after it.

The release bars apply to the sign-off command's own items, and none was
open. The project's own rows in ``signoff/pending`` (macro clock offset,
scan pin reach, release burst) are outside its keys: the own checks still
fail on them, so the design is not signed off by the project's definition
(README, Closed and open).

DRC beyond the drawn windows
----------------------------

The sign-off's DRC runs the deck on a draw of 156 of the die's 777 windows.
Two further draws ran on R13 and again on R17, each on its own:

.. code-block:: text

   signoff run signoff/amadora_rob.toml --only drc --seed 11 -j 3 --out build/signoff/drc_seed11
   signoff run signoff/amadora_rob.toml --only drc --seed 12 -j 3 --out build/signoff/drc_seed12

Violations, and in brackets the markers of the 14 rules that stock blocks
break too, which the sign-off does not judge:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - R13
     - R17
   * - default (whole sign-off)
     - 156
     - 0 (142,032)
     - 0 (142,079)
   * - seed 11
     - 156
     - 0 (141,913)
     - 0 (142,103)
   * - seed 12
     - 156
     - 0 (144,173)
     - 0 (144,191)

Seed 11 took 66 min at three jobs beside the release run. Seed 12 on R17
did not finish in the session that started it; it ran again from the start
on commit e5c63c1 (the same layout) and passed in 66 min, also at three
jobs beside the release run. Its note counts the unjudged markers in 16
rules, where the other draws name 14.

``scripts/drc_windows.py`` bins each clip that a draw leaves in its drc
folder on the die's 37 by 21 grid of windows, by the centre of its power
straps (M7 across, M6 up), and fails on a folder without clips or a clip
without straps. On R17:

.. code-block:: text

   $ python3 scripts/drc_windows.py default=build/signoff/amadora_rob/drc \
       seed11=build/signoff/drc_seed11/drc seed12=build/signoff/drc_seed12/drc
   default: 156 clips, 156 distinct windows, 156 not drawn by the runs before
   seed11: 156 clips, 156 distinct windows, 105 not drawn by the runs before
   seed12: 156 clips, 156 distinct windows, 72 not drawn by the runs before
   union: 333 of 777 windows; 444 never drawn

The three draws checked 333 of R17's 777 windows with no violation; the
other 444 windows were never checked by the deck. On R13 the same three
draws covered about 326 windows, by the same binning in an earlier,
uncommitted form of the script.

Hand-off
--------

``make handoff`` wrote every view of R17 from the final database and the
whole sign-off's parasitics (3 min 38 s at four threads), and
``make view_check`` read them as the chip would and passed. The largest
port difference is 3.4 ps (ring inputs, setup at FF) and the largest
minimum-period difference 4.7 ps (``clk_trunk`` at FF), against a tolerance
of 5 ps (run record "Hand-off views and their check on R13 and R17").
``make hold_report`` wrote ``doc/hold_report.rst`` from the same sign-off.

Not done
--------

* The local CI run of the previous session stopped in the flow step to
  leave memory to the sign-offs. The CI service's own run on commit e5c63c1
  passed, in 6,211 s. A later local run, on commit d37e4dd with an empty
  home and no build folder, passed all steps in 1 h 29 min (9 passed, 0
  failed, scan_pin_reach and release_burst open as listed), and its flow
  built R17's ``6_final.def`` again (sha256 bbf0c5e46c9dde85): the clean
  rebuild of the head gives the release layout and the README's figures.
* The whole sign-off with ``--record`` judged the bench of commit ef45e5d,
  which caught 17 of 20 control mutants; the release run judged the bench
  of e5c63c1, which catches mutant 98 too.
