=================================================
Run l4-rt-2: derivative placement, route and ECO
=================================================

Run l4-rt-2 (``make l4-layout``, commit 11ed6e4, 8 threads) laid the
netlist of l4-syn-1 into the frozen outline of ``12_l4_sizing_floorplan.rst``
and took it through placement, spare cells, clock tree, global and detailed
route, the flow's post-route ECO, fill and GDS. The same make target at
commit fb31d19 (run l4-rt-3) rebuilt it from an empty build folder in
3 min, with the same figures below and final DEF md5 e14100ac. The figures
come from the flow's reports and from ``make l4-layout-checks``.

1 Placement
===========

The scan swap, the four chains with the lockup latch and the bank output
register boxes are those of ``thrift_bf``. The placed design holds
459,415 um2 of cells, 42.94% of the free area. Placed timing at the slow
corner, with the OCV derates and the 0.256 ns setup uncertainty of the
constraints and ideal clocks, was read before routing
(``3_place_timing.rpt``)::

    worst slack max 1.328
    tns max 0.000

Its worst path is the SRAM's clock-to-output (6.59 ns) into a bank output
register. The floorplan check of the placed DEF read::

    PASS  chains             4 chains of 1190, 1191, 1190, 1191 flops, scan_in[i] to scan_out[i], order file agrees, 21 spare flops with their clock tied off
    PASS  spares             224 cells in 7 clusters of 32, 4 lanes

The spares check was added at commit 3bca046 and ran on the layout of
l4-rt-3.

2 Spare cells
=============

The placement hook repairs the detailed placement and then adds one cluster
for the register port, the sequencer, the crossbar and each of the four
lanes found in the netlist, 32 cells each. That is 224 cells, 0.97% of the
23,130 standard cells of the routed design. Their targets, from the
placement log, are:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Target (um)
   * - reg_port
     - (221.42, 84.06)
   * - sequencer
     - (760.12, 356.21)
   * - crossbar
     - (778.54, 419.81)
   * - lane0 to lane3
     - (332.88, 406.17), (324.77, 432.77), (560.28, 443.71), (525.61, 477.67)

All 224 are still in the final DEF. They are tied low and dont_touch, out of
the chains and without a clock.

3 Clock tree
============

The tree builder ran with the cluster size of 8 and the skew bound of
0.15 ns, without the repeater distance of ``thrift_bf``. Its log compares
with that of the base layout built in the same session:

.. list-table::
   :header-rows: 1

   * - clk tree (tree stage)
     - thrift_bf
     - thrift_bf_l4
   * - Sinks
     - 5,490
     - 4,701
   * - Clock buffers
     - 2,112
     - 1,013
   * - Path depth
     - 21 to 25
     - 7 to 9
   * - Wire
     - 249,226 um
     - 170,511 um
   * - Mean latency, slow / fast
     - 2.308 / 0.993 ns
     - 1.680 / 0.779 ns

The clock tree report of the routed design, on the sign-off's extraction
with the constraints' clock driver and without OCV, gave:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers (ns)
     - SRAM clock pins (ns)
     - Skew over the registers (ns)
   * - clk, slow
     - 1.457 to 1.609, mean 1.548
     - 1.341 to 1.383
     - 0.152
   * - clk, fast
     - 0.608 to 0.688, mean 0.659
     - 0.564 to 0.596
     - 0.080
   * - reg_clk, slow
     - 1.534 to 1.595, mean 1.585
     - None
     - 0.061
   * - reg_clk, fast
     - 0.652 to 0.682, mean 0.677
     - None
     - 0.029

The base's clk reads 2.119 to 2.303 ns (mean 2.212) at the slow corner and
a mean of 0.903 ns at the fast corner. Each bank output register is clocked
0.167 to 0.239 ns after its SRAM at the slow corner and 0.072 to 0.096 ns at
the fast corner. The insertion delay is now set by the depth of the
clustered tree, 7 to 9 levels for 4,701 sinks at a fanout of 8, and by the
trunk from the clock pin at the bottom edge across the 1.75 mm die. The
reg_clk tree is delayed to the clk tree's insertion, as in ``thrift_bf``.

4 Route and ECO
===============

Global route ended with no overflow, worst slack +1.36 ns at the slow
corner. Detailed route left no DRC marker (``5_route_drc.rpt`` is empty).
The congestion check of the crossbar region over the global routes read::

    PASS  overflow     no GCell of the die over capacity on any layer
    PASS  Metal2       region 20274 / 35378 tracks = 57.3 % (limit 90 %), worst GCell 100.0 % (10 of 10 tracks) at 522.0, 198.0 um, crossed by hop 1, 1933 of 7593 GCells above the limit, not judged: box 59.0 %, die 49.0 %
    PASS  Metal3       region 32569 / 61246 tracks = 53.2 % (limit 90 %), worst GCell 100.0 % (9 of 9 tracks) at 68.4, 457.2 um, crossed by hop 2, 472 of 7593 GCells above the limit, not judged: box 49.4 %, die 39.7 %

Metal2 is the busiest layer of the region. Under the router's layer
adjustment, 1,933 of its 7,593 GCells use more than 90% of their Metal2
tracks. The same check (run cg-1, commit 3bca046, on layouts rebuilt from
an empty build folder) read 2,110 of 8,891 GCells (55.7%
over the region) on the release 1.0 layout of ``thrift_bf`` and 2,176 of
8,898 (56.1%) on that of release 1.1.

The flow's ECO extracts the routed design at both corners and repairs in a
functional and a shift pass, with the 0.1 ns hold margin.

.. list-table::
   :header-rows: 1

   * - Pass, stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - func, before repair
     - +1.2707
     - +0.3037
     - +3.0652
     - +0.0835
   * - func, after repair
     - +1.2707
     - +0.3470
     - +3.0652
     - +0.1204
   * - shift, before repair
     - +16.4403
     - +0.3076
     - +17.8712
     - +0.1015

The functional pass added 80 cells and resized 13. Hold at the fast corner
was below the margin on stave writer and register port data inputs before
the repair, and the worst after it is +0.1204 ns, on a lane word register's
scan input. The new-layout path of release 1.1 ended at +0.0886 ns (run
nl-1), so this layout meets the margin where that one did not.

5 Not checked here
==================

The flow's figures are not the sign-off's. The sign-off of this layout is run
so-l4-1 in ``14_l4_signoff_release.rst``.
