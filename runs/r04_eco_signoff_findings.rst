R04: slew, port buffers and FF hold closed in the ECO
=====================================================

Commit: the commit that adds this record (working tree after 6aeb3c2 plus the ECO changes).

The first sign-off of the R03 layout failed in two sections:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 17 pins over; worst _113117_/A2 0.3647 ns (at most 0.32), _101761_/A 0.3646 ns (at most 0.32)
           fail slew/shift/SS: 17 pins over; worst _113117_/A2 0.3647 ns (at most 0.32), _101761_/A 0.3646 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: port_rx_valid[0], port_rx_valid[1]
   FAIL  slack        43 of 45 items passed
           fail hold/func/FF: -0.000195 ns (at least 0), u_egress.u_rob.u_store.g_bank[1].head_data[119]$_DFFE_PP_/QN to u_egress.u_rob.u_store.g_bank[1].g_slice[1].u_ram.u_macro/wd_in[55]; 1 of 68931 endpoints miss

Hold
----

The flow's worst FF hold end read +3.1 ps, and sign-off's own extraction
read -0.2 ps on the bank write data end. The ECO margin of 4de9acb (``eco_hold_margin``, 5 ps) repairs every
end under 5 ps on extracted wires, and the layout built with it already met
hold at FF by 7.5 ps in sign-off. Nothing more was needed here.

Slew and capacitance
--------------------

The 17 pins of R03 lie on two nets of the test networks. ``net14680``
(driven by ``rebuffer14680``, an HB1xp67) hangs behind an inverter on
``test_mode``, and ``net26183`` (driven by ``rebuffer26978``) ends a chain of
repair buffers behind the ``scan_en`` input buffer. Both modes hold these
ports constant by case analysis, so the flow's timer gives the nets no slew.
The flow's repairs and its limit report never saw them, while sign-off
checks every net. With the case analysis lifted, the flow's own timer reads
373.7 ps at ``_113117_/A2``, a little above sign-off's figure.

The hold margin of 4de9acb made things worse. The ECO then put in 2,619 hold
buffers, and their loads were judged before their nets had any wires.
Sign-off of that layout found 31 pins over the slew limit at SS and two
drivers over the capacitance limit:

.. code-block:: text

   fail slew/func/SS: 31 pins over; worst hold35719/Y 0.5183 ns (at most 0.32), hold35720/Y 0.4926 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst hold35719/Y 27.34 fF (at most 23.04), hold35720/Y 25.96 fF (at most 23.04)

The ECO now works in rounds. A round puts back missing port buffers,
repairs setup if it misses, runs ``repair_design`` against the extracted
parasitics with 10% of the slew and capacitance limits in hand, and then
repairs hold under ``eco_hold_margin``. The changed nets are routed again and
extracted, and the next round checks the result. The ECO stops when a round
finds nothing to do, after three rounds at most. Design rules are counted
and repaired with the case analysis on ``test_mode`` and ``scan_en`` lifted
in both modes, and the constraints are read again before hold is repaired.
In this run the first round added the two port buffers, resized two
drivers and added two buffers on the test nets, and added 2,642 hold
buffers. The second resized 19 cells and added 11 buffers for 15 slew and
7 capacitance misses left by those hold buffers, and the third found none.

The flow's limit report (``7_final_limits.rpt``) is now written with the
same case analysis lifted, after the hand-off views.

Port buffers
------------

``buffer_ports`` does buffer ``port_rx_valid[1:0]``, which we checked on the
floorplan database. The setup repair at placement removed 2,309 buffers
afterwards, and these two went with them, so the placed database already
has both ports wired straight to the AND2 gates ``_137453_`` and
``_137454_``. A few other ports now meet a setup repair buffer or inverter
(``port_rx_sof[1]``, ``port_tx_credit[8]``), which sign-off accepts.

The ECO now looks for every input or output that is neither a clock nor held
by case analysis and whose net reaches a cell other than a buffer or an
inverter. Each one gets a ``BUFx2_ASAP7_75t_L`` (``insert_buffer`` with
``-buffer_name`` and ``-net_name``), which is marked dont-touch, so that
later repairs leave it in place. Exactly the two ``port_rx_valid`` ports
were found.

Results
-------

These are the sign-off figures of ``--only slack,electrical``. Slack is in
ps, and both modes gave the same figures.

.. list-table::
   :header-rows: 1

   * - Item
     - R03
     - With hold margin (4de9acb)
     - R04
   * - Slew, SS
     - 17 pins over, worst 364.7 ps
     - 31 pins over, worst 518.3 ps
     - 0
   * - Slew, TT
     - 0
     - 2 pins over, worst 339.9 ps
     - 0
   * - Capacitance, every corner
     - 0
     - 2 pins over, worst 27.34 fF
     - 0
   * - Ports without a buffer
     - 2
     - 2
     - 0
   * - Setup WNS, SS
     - +19.9
     - +19.9
     - +19.8
   * - Hold WNS, SS / TT / FF
     - +18.9 / +9.6 / -0.2
     - +23.8 / +12.9 / +7.5
     - +23.8 / +12.9 / +7.5
   * - Cells (flow)
     - 107,351
     - 109,970
     - 110,008
   * - Hold buffer share (flow)
     - 2.84%
     - 3.61%
     - 3.62%

What was not checked
--------------------

- Only the slack and electrical sections of sign-off were run on this
  layout, and both passed. DRC, LVS, equivalence, the testbench on the
  netlists and power were not run again. The router and ``check_drc``
  reported no violations.
- The port buffers are put back in the ECO only. The stages before it still
  time ``port_rx_valid`` without a buffer, because setup repair at placement
  removes it.
- The hold repair in the ECO adds 2,642 buffers for 7 ends under the margin.
  That is inside the budget, and we did not look into why it takes so many.
