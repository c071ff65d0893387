==================================
Run syn-1 and syn-2: LANES sizing
==================================

The first synthesis of the full RTL was run at LANES = 8 and again at
LANES = 4, by the flat synthesis of ``make synth`` (slow corner Liberty, the
technology LEF for wire estimates, registers and clock gates kept). The RTL is
that of commit 145a641; LANES = 4 was set by a parameter override on the
synthesis command line, not in the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Logic cells
     - Registers
     - Buffers
     - Total cells
     - Standard-cell area (um2)
   * - syn-1
     - 8
     - 26,793
     - 5,557
     - 831
     - 27,626
     - 489,664
   * - syn-2
     - 4
     - 17,342
     - 4,764
     - 568
     - 17,912
     - 364,332

Logic cells include registers and clock gates and leave out buffers, ties and
the eight SRAMs. LANES = 8 lies 2,374 cells below 30,000 and LANES = 4 lies
12,088 below, so LANES stays at 8, the default of the top module. The count
lies within 8% of the planned 30,000, so no breakdown is needed to explain a
gap; it is kept here because it shows where the area goes.

The count with the unit borders kept (``make cellcount``) is 3% higher than
the flat one, mostly in buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at LANES = 8
     - Cells at LANES = 4
   * - beam_lane (all lanes)
     - 19,551
     - 11,482
   * - stave_writer
     - 4,352
     - 4,339
   * - beam_adder
     - 1,598
     - 747
   * - stave_crossbar
     - 1,187
     - 702
   * - reg_port and top level
     - 661
     - 485
   * - beam_sequencer
     - 508
     - 378
   * - beam_fifo
     - 402
     - 398
   * - delay_bank (x8)
     - 240
     - 240
   * - reset_sync (x3)
     - 9
     - 9

Synthesis's own estimate met 8.51 ns with 0.07 ns to spare on the lane's
shading product, on top of an extra late derate of 5% kept for scan and
layout. Its plain netlist timing (wires by fanout, no repair) read -0.67 ns on
the same lane path and -0.65 ns on the 32-bit frame counter. Both were left to
placement, which met them with margin (run pl-1).
