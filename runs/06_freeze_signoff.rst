=====================================================
Runs so-2 and so-3: frozen outline, whole sign-off
=====================================================

Run so-2 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 6aab2a7 from an
empty layout folder: synthesis, the flow to the routed GDS on the frozen
outline, the whole sign-off, then the project's own checks and the views. The
sign-off took 46 minutes, most of it in the DRC deck's extra rules on one
core.

The outline was frozen from the standard-cell area of routed run rt-6
(633,982 um2, with scan, clock tree and repair) at 46% of the free area, with
the row-fit rule. The frozen figures, from the sign-off's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - W x H (die_width_um, die_height_um)
     - 1923.36 x 1202.04 um
   * - Bounding-box area (die_area_um2)
     - 2,311,956 um2
   * - Free area (L less notch, SRAMs and halos)
     - 1,383,495 um2
   * - Standard-cell area, routed
     - 628,510 um2 (45.43% of the free area)
   * - Banks on the top and bottom edges
     - 4 and 4

The sign-off ended with SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2782 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1048 synth_cells=27620 die_area_um2=2.312e+06 core_area_um2=2.2589e+06
   cell_area_um2=6.2851e+05 wire_length_um=1.7711e+06 power_mw=31.337 period_ns=8.51 setup_slack_ns=1.1793
   hold_slack_ns=0.0125 timed_endpoints=25861 exceptions=20 excepted_endpoints=3070 max_delays_ns=8.51
   SIGNOFF PASS thrift_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the report:

.. list-table::
   :header-rows: 1

   * - Figure
     - so-1 (rt-6 layout)
     - so-2 (frozen outline)
   * - Setup slack, func, slow
     - +1.136 ns
     - +1.179 ns
   * - Hold slack, worst (shift, fast)
     - +0.064 ns
     - +0.0125 ns
   * - Hold slack, func, fast
     - n/a
     - +0.068 ns
   * - Clock skew / port skew
     - 0.183 / 0.086 ns
     - 0.228 / 0.130 ns
   * - Clock slew at typical
     - 56.6 ps
     - 54.2 ps
   * - Power at the workload
     - 31.8 mW
     - 31.3 mW
   * - Static IR drop
     - passed
     - 0.058% (0.695 mV)
   * - Coverage, lines / branches
     - passed
     - 100% / 100%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Crossbar congestion
     - passed: no overflow; 1,203 cells, region 101.0 to 1820.5 x 199.2 to
       1002.8 um; Metal1 43.4%, Metal2 58.1%, Metal3 48.6%, Metal4 16.0%,
       Metal5 7.2%
   * - Utilization over the free area
     - passed: 45.43%
   * - Clock tree, slow corner
     - clk registers: insertion 1.319 to 1.566 ns, skew 0.248 ns; each bank
       output register 0.025 to 0.105 ns ahead of its SRAM; reg_clk skew
       0.016 ns
   * - Clock tree, fast corner
     - clk registers: insertion 0.579 to 0.681 ns, skew 0.102 ns; reg_clk
       skew 0.008 ns
   * - Placed netlist against the RTL
     - passed
   * - Scan shift of the routed design
     - passed, four chains of 1,386 flops
   * - Four-state reset check, netlist and RTL
     - passed
   * - Views
     - written
   * - Floorplan check
     - failed to start: the ``signoff`` target did not build the placed DEF.
       The target now builds it, and the check then passed on the same
       layout (four chains of 1,386, bank registers within 27.4 um).

What was not checked: the SRAMs are the kit's black boxes in LVS and DRC, and
the rtl check rests 621 of 17,443 compare points (the lanes' partial
products) on 20,000 random cycles rather than on a proof. The worst hold
slack, +12.5 ps in shift mode at the fast corner, has little margin.

Run so-3 repeated ``make signoff`` at commit 0ee6890 in a fresh clone, with
an empty HOME and no kit or flow variables in the environment, after the
target was made to build the placed DEF. It took 48 minutes and gave the
same figures as so-2, with the record check now comparing them against
runs/signoff.csv:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thrift_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 8 passed, 0 failed

All eight steps of the target passed there, the floorplan check included
(four chains of 1,386 flops, frozen area at 45.82% of the free area, placed
cells at 43.14%).
