R03: first whole sign-off run
=============================

Layout: the run of 19:06 on commit 6aeb3c2, the first on the RTL with the
egress fixes and clock gating. The flow's own timing met setup and hold at
SS, TT and FF in both modes, with hold buffers at 2.84% of cell area. We
then ran the whole sign-off on it (``signoff run`` with four jobs); it was
stopped after 85 minutes, once every layout check had reported, while the
DRC deck and the mutant draw were still running.

Passed: lock, design, size, structure, placement, equiv, lvs, crossings,
bench, power, coverage, routing, parasitics, grid, corners, macros, gatesim,
exceptions and clocks. Failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 17 pins over; worst _113117_/A2 0.3647 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: port_rx_valid[0], port_rx_valid[1]
   FAIL  slack        43 of 45 items passed
           fail hold/func/FF: -0.000195 ns ... to u_egress.u_rob.u_store.g_bank[1].g_slice[1].u_ram.u_macro/wd_in[55]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.1167 % (at most 2), 21.8 mV at g_trunk[1].u_member.u_tx_fifo.u_ram.u_macro
           fail drop/VSS: 4.388 % (at most 2), 30.7 mV at g_trunk[3].u_member.u_tx_fifo.u_ram.u_macro
   FAIL  rtl          5 of 6 items passed
           fail registers: 170 of 31553 registers' next states differ from the RTL: u_registers.count_carry[0] ...
   FAIL  constrained  18 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
   FAIL  sdc          24 of 26 items passed
           fail input_delay/shift: port_rx_bytes[0] ... no [[timing.port]] gives input_ns

Causes and fixes:

* Slew, port buffers and the one hold end were layout work for the ECO
  stage; R04 records them.
* The rtl failure was in the RTL: the register file wrote elements of one
  counter array from eleven processes, which the RTL reader takes as eleven
  drivers of the whole array, so its reading of the counters differed from
  synthesis. Each counter now owns its registers (commit 3deed74).
* The functional constraints gave the scan inputs no delay, and the
  configuration gave no budget to the data ports that the shift constraints
  time against scan_clk. The scan inputs now carry a delay in functional
  mode, and a shift-mode port budget of 30% of the scan_clk period each way
  is stated beside the locked ones.
* The IR drop sits at the trunk FIFO macros on the west edge. The VSS pads
  were offset by half a pitch in both directions, which left the south-west
  corner 25 um from a VSS pad. R05 shares the rows between the rails.

Not checked in this run: DRC (the deck had not finished), mutants, goals,
faults and the record.
