=====================================================
Runs l4-syn-1, l4-rt-1 and l4-rt-2: derivative sizing
=====================================================

The four-lane derivative ``thrift_bf_l4`` is release 1.1 at LANES = 4. Its
first synthesis, its first routed layout and the layout on the frozen outline
are recorded here. Placement, routing and the ECO are in
``13_l4_layout.rst``, and the sign-off and release in
``14_l4_signoff_release.rst``.

1 Synthesis at LANES = 4 (l4-syn-1)
===================================

``make l4-synth`` at commit 3207565 synthesized the derivative's copy, whose
top module defaults to LANES = 4. The cell count report reads ``Flat
netlist, LANES = 4``. Against run syn-2, which set LANES = 4 by a parameter
override on the release 1.0 RTL, the flat netlist is:

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Registers
     - Buffers
     - Ties
     - Total cells
   * - syn-2 (145a641)
     - 17,342
     - 4,764
     - 568
     - n/a
     - 17,912
   * - l4-syn-1 (3207565)
     - 17,330
     - 4,762
     - 616
     - 2
     - 17,948

The 36 more cells are mostly buffers, and the locked ceiling of 36,000
cells leaves twice the count. The sign-off's size check reads 17,956 cells,
the 8 SRAMs included. The same RTL synthesized with its units kept (``make
-C build/l4/src cellcount``, rerun at commit fb31d19 with the same netlist
figures) splits as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Registers
     - Total cells
   * - reset_sync
     - 2
     - 6
     - 4
     - 6
   * - stave_writer
     - 1
     - 3,736
     - 2,068
     - 4,326
   * - delay_bank
     - 8
     - 152
     - 128
     - 240
   * - beam_sequencer
     - 1
     - 375
     - 106
     - 381
   * - stave_crossbar
     - 1
     - 570
     - 0
     - 666
   * - beam_lane
     - 4
     - 11,160
     - 1,980
     - 11,422
   * - beam_adder
     - 1
     - 748
     - 111
     - 748
   * - beam_fifo
     - 1
     - 393
     - 190
     - 393
   * - reg_port and top level
     - 1
     - 365
     - 175
     - 531
   * - All
     -
     - 17,505
     - 4,762
     - 18,713

With the units kept the total is 765 cells above the flat count, 590 of
them buffers. The four lanes hold 61% of the cells.

2 First routed layout (l4-rt-1)
===============================

Run l4-rt-1 (``make l4-layout``, commit 3207565, 8 threads) sized the first
outline by a cell area of 472,000 um2, 9% over the 433,233 um2 of the scan
netlist. The flow then reported the routed standard-cell area exactly, and
that figure froze the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - l4-rt-1
   * - Cell area that sized the outline
     - 472,000 um2 (first setting)
   * - Bounding box W x H
     - 1,735.68 x 1,084.86 um
   * - Routed standard cells, fill left out
     - 24,042 cells, 486,998 um2
   * - Setup / hold after the flow's ECO
     - +1.196 ns slow / +0.1205 ns fast
   * - Global-route overflow
     - 0
   * - clk insertion, slow corner, tree stage / routed
     - mean 2.433 / 2.294 ns

The clock tree took the base's settings, with a repeater every 160 um on the
trunk. The far leaves sat behind 19 stages of single-fanout inverters, and the
insertion delay was as high as the base's. The settings of the derivative
drop that distance (specification, section 13.4).

3 Frozen outline (l4-rt-2)
==========================

Commit 11ed6e4 set the derivative's ``OUTLINE_CELL_AREA`` to 486,998 um2 and
left out the repeater distance. The floorplan log of run l4-rt-2 reads::

    Outline: cell area for sizing     486998.0 um2 (OUTLINE_CELL_AREA, from the first routed run)
    Outline: bounding box W x H     1753.92 x 1096.20 um (W/H 1.600)
    Outline: notch from             1052.16, 604.80 um to the upper-right corner
    Outline: free area              1069951.0 um2
    Outline: utilization            45.52 % (target 46.0 %)
    Outline: bank rows              3 on top, 5 on the bottom

The outline grew by 18 um in W and 11 um in H over that of l4-rt-1. The die
is 1,922,647 um2 against the 2,311,956 um2 of ``thrift_bf``, 17% smaller, and
the notch 701.76 x 491.40 um against 769.44 x 540.54 um.

0.6 W is 1,052.2 um, below the 1,087.4 um that four banks and their halos
need, so three banks stand on the top edge and five on the bottom.
Over the beams of a frame every bank serves every lane in equal share, so
the crossbar favours no bank, and banks 0 to 2 go on top in index order.
The floorplan check of the routed design read::

    PASS  macros             3 banks on top in R0, 5 on the bottom in MX, pins facing the core, on the grid
    PASS  bank-registers     128 output registers, the farthest 27.5 um from its DOUT pin (limit 30 um)
    PASS  halos              20.0 um hard placement blockage around each bank, no cell inside
    PASS  pins               beam 42 on the left edge, stave 35 on the notch edge, 89 on the bottom left of the banks, 2 supply on TopMetal1

The bottom pins lie from 99.84 to 311.04 um, the beam pins from 409.50 to
495.60 um up the left edge, and the stave pins from 821.10 to 892.50 um up
the notch's inner edge. The longest hop, from the crossbar's centroid at
(778, 420) um to the data pins of bank 0, is about 1,130 um of Manhattan
length. The utilization check of the routed design read 45.22%
(483,875 um2 of 23,130 standard cells over 1,069,951 um2, limit 48%).

The layout of commit fb31d19, rebuilt from an empty build folder at the
start of a later session, printed the same floorplan, utilization,
congestion and clock tree figures as l4-rt-2 (final DEF md5 e14100ac).

4 Not checked here
==================

The sizing rests on the layout's own cell area. The die area is not a limit
of the locked sign-off file, which cannot be edited, so it is a goal of the
derivative's configuration (at most 1,922,648 um2).
