==============================
Thrift-BF Integration Notes
==============================

1 Block
=======

Thrift-BF is handed to chip integration as the hardened block ``thrift_bf``,
an L-shaped macro on IHP SG13G2 with its own power grid up to TopMetal1,
signal routing on Metal1 to Metal5 and two asynchronous clocks. The chip
places it beside the decimator, which stands in the notch of the L and drives
the stave stream.

Every figure in these notes names the run that gave it. Run so-7 is the last
sign-off (commit b5a091f, SIGNOFF PASS). Run vw-3 wrote the views with
``make views`` and checked them with ``make check-views`` at the same commit.
Its routed DEF and final netlist are byte-identical to those of so-7, so both
runs describe one layout. That layout contains the post-route ECO, which added
322 cells, and has a standard-cell area of 629,194 um2 (run so-7).

``make views`` writes the views below to ``build/views`` from the routed
design.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``thrift_bf.gds``
     - Layout with the kit's SRAM layout merged, every pin on drawn metal
   * - ``thrift_bf.lef``
     - Abstract: outline, pins, obstructions (section 2)
   * - ``thrift_bf.v``
     - Flat netlist of the routed design with its scan chains and clock
       trees, without fill cells
   * - ``thrift_bf_slow.lib``, ``thrift_bf_fast.lib``
     - Timing models of the routed block, one per corner (section 9)
   * - ``thrift_bf_slow.spef``, ``thrift_bf_fast.spef``
     - Parasitics of the routed block, one per corner
   * - ``thrift_bf_func.sdc``, ``thrift_bf_shift.sdc``
     - Constraints of each sign-off mode, written by the timer as a single
       file that needs no other (section 9.1)
   * - ``sdc/``
     - The block's constraint sources, copied when the views are written
       (sections 7 and 8)

2 Abstract
==========

2.1 Outline
-----------

The block's origin is the lower-left corner of its bounding box, and the L
is the box less the notch at the upper right. The outline figures are given
below (run vw-3, from the LEF).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Bounding box (LEF ``SIZE``)
     - 1,923.36 x 1,202.04 um
   * - Notch
     - (1,153.92, 661.50) to (1,923.36, 1,202.04) um, 769.44 x 540.54 um
   * - Area of the L
     - 1,896,043 um2 (0.82 of the bounding box)
   * - LEF class
     - ``BLOCK``

The LEF states the L by two rectangles on the OVERLAP layer, (0, 0) to
(1,923.36, 661.50) and (0, 661.50) to (1,153.92, 1,202.04). A placer that
reads the OVERLAP shapes lets the decimator overlap the bounding box in the
notch. The routing obstructions of the LEF (82 rectangles on Metal1 to Metal5
and TopMetal1) also cover the L only.

2.2 Notch
---------

The notch is kept clear of everything of the block. Its rows stop one core
margin short of the notch, at x = 1,143.84 um and y = 653.94 um, and a
placement blockage covers the notch, so no cell stands in it. The routed
design has routing obstructions over the notch on Metal1 to TopMetal2, so no
wire of the block enters it. The TopMetal1 straps of the right arm end at
y = 659.86 um, below the notch, so the grid stays out of it as well. The LEF
carries none of these obstructions, because the notch belongs to the chip.

The stave pins face the notch on its vertical edge (section 3). They end
0.24 um short of the edge. In that gap the Metal3 obstruction is opened in
front of each of the 35 pins over 0.62 um, the pin's 0.2 um and one Metal3
spacing of 0.21 um on either side, so that the decimator's wires reach the
pins from the notch (run vw-3).

2.3 Halos and margins
---------------------

The SRAMs carry 20 um placement halos inside the block, which do not appear
in the LEF. Standard cells keep 10.08 um from the left and right edges and
7.56 um from the top and bottom edges. The block needs no halo around its
outline. The chip's own spacing rules apply at the outline, because the
LEF's obstructions reach it on Metal1 to TopMetal1.

2.4 Layers left to the chip
---------------------------

TopMetal2 is free over the whole block. The LEF has no obstruction and no
pin on TopMetal2, and the GDS has no shape on TopMetal2 or TopVia2 (run
vw-3), so the chip can route signals and its power grid across the block on
TopMetal2. Metal1 to TopMetal1 are blocked over the L.

3 Pins
======

Signal pins are rectangles of 1.0 um by 0.2 um, with the long side across the
edge, on one layer per edge. The table below gives the pins by interface
(run vw-3). Spans are pin centres, bits are placed in ascending order, and
the groups follow each other in the order listed, upwards on the vertical
edges and to the right on the bottom edge. The exact coordinates of every pin
are those of the LEF.

.. list-table::
   :header-rows: 1
   :widths: 36 8 20 10 16 10

   * - Pins
     - Count
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - beam_tready, beam_tvalid, beam_tlast, beam_tuser[6:0],
       beam_tdata[31:0]
     - 42
     - Left, x = 0 to 1.0
     - Metal3
     - y = 462.42 to 548.52
     - 2.10
   * - stave_tready, stave_tvalid, stave_tlast, stave_tdata[31:0]
     - 35
     - Notch, x = 1,152.68 to 1,153.68
     - Metal3
     - y = 902.58 to 973.98
     - 2.10
   * - reg_rdata[31:0], reg_ack, reg_wdata[31:0], reg_addr[7:0], reg_we,
       reg_req, reg_clk, reg_rst_n
     - 77
     - Bottom, y = 0 to 1.0
     - Metal2
     - x = 322.56 to 504.96
     - 2.40
   * - scan_in[3:0], scan_out[3:0], scan_en, test_mode
     - 10
     - Bottom
     - Metal2
     - x = 507.36 to 528.96
     - 2.40
   * - rst_n, clk
     - 2
     - Bottom
     - Metal2
     - x = 531.36 and 533.76
     - 2.40
   * - VDD, VSS
     - 2
     - Over the L
     - TopMetal1
     - Section 4
     -

Some inputs reach their first cell over a long wire, so their pin
capacitance in the Liberty is high: up to 0.133 pF on stave_tdata
(stave_tdata[13]), 0.064 pF on stave_tvalid and 0.121 pF on scan_in, against
0.025 pF on clk (slow corner, run vw-3). These figures come from the views'
extraction, whose capacitance is about 4% above the sign-off's (section 11).

4 Power
=======

4.1 Grid and supply pins
------------------------

The supply pins VDD and VSS are the block's TopMetal1 straps. The grid is
made of the layers below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - Metal1
     - Rails of 0.44 um on every standard-cell row
   * - Metal5
     - Horizontal straps of 1.8 um over the SRAM rows, a VDD and VSS pair
       every 20 um, joining the SRAMs' Metal4 pins VDD!, VDDARRAY! and VSS!
       to TopMetal1
   * - TopMetal1
     - Vertical straps of 2.2 um, each net every 75.6 um, which are the
       block's supply pins

The straps are placed as follows (run vw-3, from the LEF). Each net has 28
pin shapes.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Net
     - Left edges of the straps (um)
     - Extent
   * - VDD
     - 60.38 + 75.6 k, k = 0 to 24
     - y = 7 to 1,195 in the left arm and y = 7 to 659.86 in the right arm,
       with three short straps over the SRAM rows
   * - VSS
     - 22.58 + 75.6 k, k = 0 to 24
     - y = 7 to 1,195 in the left arm and y = 7 to 659.86 in the right arm,
       with three short straps over the SRAM rows

4.2 Connection
--------------

The chip connects to the block from TopMetal2, which runs horizontally, with
TopVia2 onto the TopMetal1 straps. Inside the block the straps of one net are
joined only through the Metal1 rails and the Metal5 straps over the SRAMs, so
the chip must feed every strap. The drop of section 4.3 was measured with
each net fed over all of its 28 pin shapes.

4.3 IR drop
-----------

The drop that a cell sees is the chip grid's drop up to the block's pins plus
the block grid's own drop, so the block's limit of 3% of the supply per rail
is its share of the chip's budget. The table gives the block's static drop
with the feed at its TopMetal1 pins, at the workload power of section 4.4
(run so-7). These figures are estimates, because they rest on the
typical-corner views, the SRAM's included.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Rail
     - Share
     - Block grid, measured
     - Left to the chip grid
   * - VDD
     - 3%
     - 0.053% (0.635 mV)
     - 2.947%
   * - VSS
     - 3%
     - 0.051% (0.614 mV)
     - 2.949%

On both rails the largest drop is at the output registers of bank 7, near
the right edge of the lower arm.

4.4 Power
---------

The sign-off's power figures are listed below (run so-7). They are taken on
the workload test in mode ``func`` at the typical corner, with clk at 8.51 ns
and reg_clk at 20 ns. The activity comes from a simulation without cell
delays, so glitch power is left out, and the SRAM share rests on the SRAM's
own typical Liberty. All of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power (mW)
   * - SRAMs
     - 13.69
   * - Sequential cells
     - 7.17
   * - Combinational cells
     - 6.22
   * - Clock trees
     - 3.79
   * - Total
     - 30.87
   * - Of the total, leakage
     - 0.009

5 Clocks
========

5.1 Clocks and insertion delay
------------------------------

The block has two clocks, clk (8.51 ns) and reg_clk (20.0 ns), which are
asynchronous to each other. Each has its own tree inside the block, from its
pin on the bottom edge. The clk tree reaches every register of the compute
domain and the clock pins of the eight SRAMs. The reg_clk tree reaches the
67 reg_clk flip-flops of the register port, the two flip-flops of the
reg_rst_n synchronizer and the scan lockup latch, 70 sinks in all (run vw-3).

The chip's clock tree balances against the block's insertion delay, which the
Liberty states as the minimum and maximum clock tree path of each clock pin.
The table gives them at zero slew on the clock pin (run vw-3). They are the
earliest and latest arrival over the block's sinks with the views' parasitics,
without OCV and without a driver on the pin. A separate timing session of the
flat design on the views gave the same figures within 1 ps at both corners.
The Liberty tables rise with the slew at the pin, by about 0.09 ns at
0.174 ns of slew for clk at the slow corner, and the chip's tree reads them
at its own slew.
The earliest clk sinks are the SRAMs' A_CLK pins, so the minimum for clk also
rests on the pin capacitance in the SRAM's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Corner
     - Minimum (ns)
     - Maximum (ns)
     - Skew in the block (ns)
   * - clk
     - Slow
     - 1.740
     - 1.973
     - 0.233
   * - clk
     - Fast
     - 0.686
     - 0.787
     - 0.101
   * - reg_clk
     - Slow
     - 1.806
     - 1.831
     - 0.025
   * - reg_clk
     - Fast
     - 0.761
     - 0.777
     - 0.016

The clock tree report of ``make layout-checks`` times the same trees on the
sign-off's extraction of the routed layout, with the ``sg13g2_buf_4`` driver
of the constraints on the clock pin and without OCV. Its figures are listed
below (run vw-3). Its mean arrivals equal those of run so-7 (clk 1.958 and
0.805 ns, reg_clk 1.842 and 0.789 ns), and so does its clk skew over the
registers at the slow corner (0.194 ns).

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 22 22

   * - Clock
     - Corner
     - Registers (ns)
     - SRAM clock pins (ns)
     - Skew over the registers (ns)
   * - clk
     - Slow
     - 1.857 to 2.051, mean 1.958
     - 1.809 to 1.897
     - 0.194
   * - clk
     - Fast
     - 0.756 to 0.840, mean 0.805
     - 0.731 to 0.778
     - 0.084
   * - reg_clk
     - Slow
     - 1.820 to 1.854, mean 1.842
     - None
     - 0.034
   * - reg_clk
     - Fast
     - 0.772 to 0.796, mean 0.789
     - None
     - 0.024

Each bank output register is clocked 0.019 to 0.089 ns after its SRAM at the
slow corner and 0.004 to 0.035 ns after it at the fast corner, which meets
the Thrift-BF Specification, section 8.5.

The two tables differ by the driver and by the extraction. The driver adds
66 to 67 ps to every clk arrival at the slow corner and 22 ps at the fast
corner. The views' SPEF carries almost no via resistance (section 11). With
the driver included, the views' parasitics put each clk arrival 1 to 40 ps
earlier than the report at the slow corner and 22 to 50 ps earlier at the
fast corner. With the same driver, the latest clk arrival of the Liberty is
therefore 12 ps earlier than that of the report at the slow corner and 31 ps
earlier at the fast corner. For reg_clk, whose tree is short, the two
extractions differ by at most 14 ps in either direction.

5.2 Clocks in scan shift
------------------------

In scan shift both clock pins carry the 25 MHz (40 ns) tester clock, in
phase. The shift constraints time the two clocks as one clock that reaches
both pins at the same time. Every flip-flop takes its scan data in shift, so
the only path between the two clocks is the hop of chain 0 through its
lockup latch (section 8). The chip must drive both pins from the one tester
clock with balanced branches. A skew between the two pins was not budgeted.

6 Resets
========

6.1 Each reset alone
--------------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in its clock. Both clocks must
run while their resets are asserted. The table summarizes the effect of each
reset alone, after the Thrift-BF Specification, section 6.2, where the edges
are defined. Release edges are counted from 1 at the first rising edge of the
reset's clock at which the reset is high.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect
     - First access after release
   * - rst_n
     - The running frame stops. The staging array, FIFO, coefficients,
       STATUS, FRAME_COUNT and w are cleared. stave_tready and beam_tvalid
       are low. After release the banks are cleared in 512 clk cycles. The
       register handshake carries on, and a request waits until the bank
       clear has ended.
     - stave_tready rises at clk edge 514, so the first beat is taken at
       edge 515. Register requests are served after the bank clear.
   * - reg_rst_n
     - reg_ack is low and the request register is cleared. An access that
       the compute side has not started by the second clk edge after that is
       abandoned. Frames, streams, STATUS and FRAME_COUNT are not affected.
     - The request register first takes reg_req at reg_clk edge 4, one
       reg_clk cycle later than other requests, because the capture flag is
       set one edge after the synchronizer releases. A request held through
       the release is served as a new request.

With both resets asserted together, the effects of both apply. The access in
progress is abandoned, every coefficient is cleared, and a request raised
after both releases, in either order, is served after the bank clear.

6.2 test_mode
-------------

With test_mode high the reset pins drive the flip-flops directly and the
synchronizers are bypassed. The release then takes two edges less, so
stave_tready rises at clk edge 512 and the request register first takes
reg_req at reg_clk edge 2. The chip keeps test_mode low in functional use.

7 Port timing
=============

7.1 Budgets
-----------

The constraints drive every input with an ``sg13g2_buf_4`` and load every
output with 10 fF, the beam_* outputs with 20 fF. The budgets below are the
input delays of the inputs and the output delays of the outputs as they stand
in the SDC of each mode. The minimum delay of every port is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - ``func`` maximum (ns)
     - ``shift`` maximum (ns)
   * - stave_tvalid, stave_tlast, stave_tdata, stave_tready
     - clk
     - 2.98
     - 14.0
   * - beam_tready, beam_tvalid, beam_tlast, beam_tdata, beam_tuser
     - clk
     - 4.26
     - 20.0
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 9.0
     - 18.0
   * - scan_in, scan_out
     - clk
     - 3.40
     - 16.0

The other inputs have no budget of their own. In ``func``, rst_n and
reg_rst_n are asynchronous, their wires inside the block are held to
8.51 ns, and they have no removal check. In ``shift`` the tester holds them
inactive, and the constraints hold both at 1 by case analysis. scan_en and
test_mode are held by case analysis in both modes. The layout constraints
time scan_en as an input with 3.40 ns of the clk period outside the block and
hold the wires of scan_en into reg_clk and of test_mode to 8.51 ns, so a chip
that switches them with the clocks running has those budgets.

7.2 Reference of the port delays
--------------------------------

The port delays count from the mean arrival of the port's clock at the
block's registers, not from the clock pin. With the chip's tree balanced to
the block's insertion delay (section 5.1), that mean is also the arrival at
the chip's own registers. The minimum delay of 0 ns sets the hold
assumptions at the ports:

* An input must not change before the mean arrival of its clock at the
  block's registers. A register of the chip clocked no earlier than that
  mean meets this with its own clock to output delay.
* The block's outputs do not change before the mean arrival. A register of
  the chip that captures them must be clocked no later than that mean less
  its own hold time. The block's earliest clock to output (section 7.4)
  leaves more room in practice, but the constraints promise no more.

7.3 Slack at the ports
----------------------

The block was closed with a hold uncertainty of 50 ps at the ports. The
worst slack of each group of ports in the sign-off is listed below (run
so-7, mode ``func``, shift mode for the scan ports). The slacks include the
clock uncertainties and the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 28

   * - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst hold at
   * - stave_tdata
     - +1.934
     - +0.123
     - stave_tdata[10]
   * - stave_tvalid, stave_tlast
     - +1.464
     - +0.166
     - stave_tvalid
   * - stave_tready
     - +4.312
     - +0.241
     - stave_tready
   * - beam_tready
     - +1.872
     - +0.138
     - beam_tready
   * - beam_tvalid, beam_tlast, beam_tdata, beam_tuser
     - +1.860
     - +0.199
     - beam_tdata[10]
   * - reg_req, reg_we, reg_addr, reg_wdata
     - +9.329
     - +0.124
     - reg_wdata[5]
   * - reg_ack, reg_rdata
     - +9.789
     - +0.137
     - reg_rdata[23]
   * - scan_in (``shift``)
     - +21.677
     - +0.120
     - scan_in[2]
   * - scan_out (``shift``)
     - +21.017
     - +0.259
     - scan_out[2]

Every hold slack at the ports lies beyond the hold repair's margin of 0.1 ns.
The least, +119.8 ps at scan_in[2], is the room that the scan inputs have for
skew between the tester's clock and the block's. At the stave interface that
room is +122.5 ps (stave_tdata[10]), and at the register port +124.2 ps
(reg_wdata[5]).

7.4 Arcs of the views
---------------------

The Liberty's port arcs are listed below as the timer reads them with the
hand-off's drivers, loads and 5% OCV, against the edge at the block's clock
pin (run vw-3). Setup and hold are the requirements of an input on that
edge, and the output times are the clock to output.

.. list-table::
   :header-rows: 1
   :widths: 20 22 29 29

   * - Ports
     - Arc
     - Slow (ns)
     - Fast (ns)
   * - stave_tdata
     - Setup
     - -0.286 to 1.301
     - -0.142 to 0.449
   * - stave_tdata
     - Hold
     - 0.760 to 1.422
     - 0.356 to 0.564
   * - reg_addr
     - Setup
     - -0.978 to -0.930
     - -0.426 to -0.412
   * - reg_addr
     - Hold
     - 1.278 to 1.330
     - 0.550 to 0.564
   * - beam_tdata
     - Clock to output, latest
     - 3.851 to 4.210
     - 1.517 to 1.666
   * - beam_tdata
     - Clock to output, earliest
     - 2.455 to 2.894
     - 0.987 to 1.149
   * - reg_ack
     - Clock to output, latest
     - 2.517
     - 1.042
   * - reg_ack
     - Clock to output, earliest
     - 2.267
     - 0.939

8 Scan
======

The block has full scan on four chains, stitched by location after
placement. Each chain starts at its scan_in bit and ends at its scan_out bit.
A chain changes clock at most once, from reg_clk to clk, through a lockup
latch (``sg13g2_dllrq_1``) that is transparent while reg_clk is low. The
chains are listed below (run vw-3, traced in the views' netlist).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 38

   * - Chain
     - Input
     - Output
     - Flip-flops
     - Clocks
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 1,387
     - 69 on reg_clk, lockup latch ``scan_lockup_0``, 1,318 on clk
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 1,388
     - clk
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 1,388
     - clk
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 1,388
     - clk

The lockup latch adds no shift cycle, so a load takes 1,388 shift cycles at
25 MHz. In shift, scan_en and test_mode are high, and the tester holds rst_n
and reg_rst_n inactive. The shift constraints hold both resets at 1 by case
analysis, so no reset path is timed in shift, and a reset while the chains
shift is not a supported test step. scan_en drives the scan enable of every
flip-flop and clock gate and forces the SRAM enables low, so shift data never
writes the history. The SRAMs' BIST inputs are tied inactive.

9 Timing views
==============

9.1 Sources
-----------

The views are written from the routed database in sessions of their own. The
clocks are propagated in every session. The sources of each view are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - View
     - Liberty files read
     - Constraints
     - Parasitics
   * - ``thrift_bf_slow.lib``
     - sg13g2_stdcell_slow_1p08V_125C,
       RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C
     - Layout constraints without the port drivers, source latency 0
     - ``thrift_bf_slow.spef``
   * - ``thrift_bf_fast.lib``
     - sg13g2_stdcell_fast_1p32V_m40C,
       RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C
     - Layout constraints without the port drivers, source latency 0
     - ``thrift_bf_fast.spef``
   * - ``thrift_bf_func.sdc``
     - Slow corner only
     - Mode ``func``
     - ``thrift_bf_slow.spef``
   * - ``thrift_bf_shift.sdc``
     - Slow corner only
     - Mode ``shift``
     - ``thrift_bf_slow.spef``

Each Liberty view is written by ``write_timing_model`` with only its own
corner loaded. Its constraints are the layout's, in which scan_en and
test_mode are free, so the model holds the scan arcs beside the functional
ones.

Both SPEF files come from one extraction of the routed database with the
kit's nominal rules. Before extracting, the session sets the resistance of
the cut layers from the technology LEF, which in run vw-3 left the vias far
below the kit's values (section 11). The slow file has the capacitance raised
by 12% and the fast file lowered by 12%, as the sign-off does, and the
resistance is nominal in both.

The sources in ``sdc/`` place the port delays at the mean clock arrival
through the sign-off command's SDC helper, which a chip flow does not have.
The files ``thrift_bf_func.sdc`` and ``thrift_bf_shift.sdc`` are those
constraints as the timer holds them after reading them on the routed tree,
written out by ``write_sdc`` with the clocks, uncertainties, case analysis,
exceptions, drivers, loads and derates of the mode. Each port delay is
referred to one register clock pin that stands nearest the mean at the slow
corner (``-reference_pin``),
g_lane[1].u_beam_lane.g_word[5].word_q[13]$_DFF_PP0_/CLK for clk and
u_reg_port.address_q[7]$_DFF_P_/CLK for reg_clk (run vw-3). These files name
pins inside the block, so they apply to its netlist with its SPEF, not to
the Liberty model.

The reference pins are not exactly at the mean. On the sign-off's
extraction the clk pin lies 5.7 ps after the mean of the clk registers at the
slow corner and 6.6 ps after it at the fast corner, and the reg_clk pin 2.8
and 3.0 ps before its mean. Input hold on clk therefore reads about 6 ps more
optimistic than in the sign-off, +128.8 ps against +122.5 ps at
stave_tdata[10] (run vw-3 views, timed on the sign-off's extraction).

9.2 SRAM view
-------------

The SRAM's timing and power come from the kit's Liberty views at slow,
typical and fast, as delivered. The SRAM is a black box in DRC, LVS and
extraction, so nothing inside it is checked or extracted. Its fast view is
at -55 C, against -40 C for the standard cells. Figures that rest on the
typical view (IR drop and power, sections 4.3 and 4.4) are estimates. Timing
of the paths through the SRAM, the binding path among them, rests on the
kit's slow and fast views alone.

9.3 Closure margins
-------------------

The block was closed with 5% OCV on cells and nets, early and late, and
with the clock uncertainties below. Hold was repaired to 0.1 ns beyond the
hold uncertainty, and the post-route ECO aimed 20 ps past that on its own
extraction (Thrift-BF Specification, section 9.2). The signed-off slacks were
+1.2044 ns for setup (``func``, slow) and +0.1160 ns for hold (``func``,
fast), the hold at a data input of an SRAM (run so-7). In ``shift`` the least
hold slack is +0.1174 ns, at a scan data pin of the beam adder.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - clk
     - 0.256
     - 0.05
   * - reg_clk
     - 0.6
     - 0.05
   * - Tester clock (``shift``)
     - 1.2
     - 0.05

9.4 Contents of the Liberty
---------------------------

The Liberty holds setup and hold arcs of every input on its clock, in tables
over the slews of the data and the clock pin, and clock to output arcs in
tables over the clock slew and the load, with an earliest and a latest
group. The setup and hold arcs include the block's 5% OCV. The clock to
output arcs do not, and the chip's derate of cell delays applies to them as
to any cell. The chip must therefore derate the block's instance like its
other cells and must not add a derate of timing checks on it. With the
instance left without derate, the latest clock to output came out 120 ps
early on reg_ack and 186 ps early on beam_tdata[0] at the slow corner (run
vw-3). The Liberty holds no clock uncertainty, which the chip applies itself.

The Liberty writer leaves out path exceptions written with -to or -through,
among them the bounds of the clock crossings and of scan_en into reg_clk, so
the model can be tighter than the block on paths under them.

9.5 Model against the flat design
---------------------------------

``make check-views`` times the same port arcs on the flat routed design and
on the Liberty, each corner in a session of its own, with the hand-off's
clocks, drivers, loads and derates and no uncertainty. The flat side reads
the routed DEF, the corner's SPEF from the views and the kit's Liberty files
of the corner. The model side places the block in a wrapper with the views'
LEF and Liberty.

An arc fails when the model is more than 10 ps optimistic or more than 25 ps
pessimistic. Optimistic means a smaller setup or hold requirement, an earlier
latest output or a later earliest output, any of which lets the chip pass a
path that fails on the flat design. A pessimistic model only costs the chip
margin, so that side is allowed more. The 10 ps stay below a tenth of the
least hold slack at a port (+119.8 ps, run so-7). The 25 ps leave room for
the setup arc of stave_tdata[0], which stands 9.1 ps on the pessimistic side
at the slow corner.

The largest differences found are listed below (run vw-3), in ps. The worst
bits are stave_tdata[0] for setup and hold at the slow corner and
stave_tdata[20] for both at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arcs
     - Slow, optimistic
     - Slow, pessimistic
     - Fast, optimistic
     - Fast, pessimistic
   * - stave_tdata setup
     - 2.2
     - 9.1
     - 1.1
     - 6.3
   * - stave_tdata hold
     - 7.9
     - 2.6
     - 5.8
     - 1.0
   * - reg_addr setup and hold
     - 0.1
     - 0.2
     - Below 0.1
     - Below 0.1
   * - beam_tdata clock to output, latest
     - None
     - 3.4
     - None
     - 1.7
   * - beam_tdata clock to output, earliest
     - 1.0
     - Below 0.1
     - 1.1
     - None
   * - reg_ack clock to output, latest
     - None
     - 1.2
     - None
     - 0.3
   * - reg_ack clock to output, earliest
     - 0.1
     - None
     - Below 0.1
     - None

Both sides see the same boundary and the same 5% derates, so the difference
is made of what the interface model leaves out. The model presents each
port, the clock pins included, as one lumped capacitance, while the flat
timer drives the port's extracted RC network. Its tables are also
interpolated linearly between slew points at 0.097, 0.174 and 0.329 ns around
the port slews seen here, while the flat timer computes each stage at its own
slew. stave_tdata[0] has 0.091 pF of wire before its first cell, an input
buffer. At the slow corner the model's driver into that lumped load is 6.5
to 8.1 ps faster than the flat design's, and its tables give a path from the
pin to the staging register 14 to 17 ps longer. The two add up to 9.1 ps of
pessimism on setup and 7.9 ps of optimism on hold.

The check compares the model with the flat design on the views' own SPEF, so
it cannot see an error that both share. With the flat side timed on the
sign-off's extraction of the same layout instead, the model came out up to
38.6 ps optimistic and up to 49.3 ps pessimistic. The largest optimistic
differences are listed below (run vw-3 views, in ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arcs
     - Slow, optimistic
     - Fast, optimistic
   * - stave_tdata setup
     - 4.8
     - None
   * - stave_tdata hold
     - 30.5
     - 38.6
   * - reg_addr setup and hold
     - 7.0
     - 8.6
   * - beam_tdata clock to output, latest
     - 6.9
     - 31.9
   * - beam_tdata clock to output, earliest
     - None
     - None
   * - reg_ack clock to output, latest
     - None
     - 1.7
   * - reg_ack clock to output, earliest
     - 16.8
     - None

The gap grew from 34.8 ps (run vw-2) to 38.6 ps as the views' via resistance
fell, which points to that resistance (section 11). A set of views with the
kit's via resistance has not been made to confirm it. Until then the chip
should keep at least 39 ps of hold margin over the model at the stave
interface and 17 ps on reg_ack at the slow corner, allow 32 ps more on the
beam_tdata clock to output at the fast corner, or time the block flat on the
sign-off's extraction.

10 Check of the views
=====================

``make check-views`` reads each view in a fresh OpenROAD session and prints a
PASS or FAIL line for each item and a final verdict. ``make signoff`` runs it
after ``make views``, and ``VIEWS_DIR`` names another views folder. A missing
or unreadable file, a session that stops and a session without its verdict
line fail. The sessions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Session
     - Items
   * - Netlist
     - The netlist links against the kit's cell and SRAM LEFs and Liberty
       files, every instance has a LEF master and a Liberty cell, and its
       ports are written out as the reference of the other sessions
   * - Abstract
     - Size and class, the OVERLAP shapes against the routed design's notch,
       no obstruction or pin in the notch or on TopMetal2, every pin's name,
       direction, layer and shapes against the routed DEF, and the signal
       pins against the netlist's ports
   * - Flat, one per corner
     - The routed DEF with the corner's SPEF, every driver annotated, and
       the port arcs of section 9.5
   * - Model, one per corner
     - The Liberty's ports and directions against the netlist's ports, clk
       and reg_clk as its only clock pins, and its port arcs against the
       flat ones

In run vw-3 the check passed with 43 items in six sessions. It does not
read the self-contained SDC files, which ``make views`` only requires to be
present and not empty. The check failed in each of the cases below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Views
     - Input
     - Result
   * - vw-3
     - Slow Liberty with the hold tables of stave_tdata[0] lowered by 3 ps
     - Hold 10.9 ps optimistic, limit 10 ps
   * - vw-3
     - Slow Liberty with the setup tables of stave_tdata[0] raised by 16 ps
     - Setup 25.1 ps pessimistic, limit 25 ps
   * - vw-3
     - Flat side on the sign-off's extraction in place of the views' SPEF
     - Three arc groups at the slow corner and four at the fast corner
   * - so-6
     - The views of the signed-off layout under the former limit of 10 ps on
       both sides
     - stave_tdata setup 10.0 ps at the slow corner
   * - vw-1
     - A LEF without the pin reg_ack, a LEF without its OVERLAP shapes and
       with one pin moved by 0.42 um, a slow Liberty without reg_ack, a slow
       Liberty with the setup of stave_tdata[16] raised by 20 ps, a truncated
       fast Liberty, a netlist with one cell of an unknown master, and a
       views folder without the fast SPEF
     - Each failed

The LEF, Liberty, netlist, SPEF and SDC files that run so-7 wrote are
byte-identical to those of run vw-3, and its ``make signoff`` passed every
step, the views check included. Run so-6 had ended with the views check
failed on the stave_tdata setup arc, before the check's present limits came
in at commit b8859d3.

11 Known limits
===============

The list of open items of the sign-off is empty. The weaknesses below are
those that the project lists, followed by those found while writing the
views.

* The sign-off's RTL comparison rests 617 of 17,464 compare points, the
  lanes' partial products, on 20,000 random cycles rather than on a proof
  (run so-7).
* The SRAMs are the kit's black boxes in DRC and LVS.
* STATUS.BUSY is the sequencer's frame state, which rst_n clears at once,
  not on a clk edge through the synchronizer like the other STATUS bits. As
  one bit it can only read as before or after the reset. The reset edge check
  does not watch it, and the exception is open (Thrift-BF Design Review,
  section 4, item I3).
* The reset edge check runs without delays. It shows when a signal changes
  against the clk edge, but not a real setup window, a glitch inside one
  time step or metastability, and it writes only coefficient word 0x40.
* Outcomes within a clk cycle of a reset are fixed to the edge in the
  Thrift-BF Specification, and the bench derives those edges from the ports
  with the schedule at LANES = 8. LANES = 4 was not run.
* The views do not carry the kit's via resistance. Since commit b5a091f the
  views' session sets the cut layers from the technology LEF before
  extracting, as the post-route ECO does, but it loads no Liberty file, so
  the values, written in kiloohms, are read in ohms. The vias of run vw-3
  therefore have a thousandth of the kit's resistance (0.02 ohm on Via1 to
  Via4, 0.004 ohm on TopVia1), where the views before b5a091f carried the
  flow's tenth (2 ohm and 0.4 ohm). Over all nets the views' resistors add up
  to 0.79 Mohm and their nominal capacitance to 244.4 pF, against 5.85 Mohm
  and 235.2 pF when the routed DEF is extracted as the sign-off does. The
  views are therefore faster than the signed-off layout, each clk arrival by
  up to 50 ps and the port arcs by up to 39 ps at the fast corner (sections
  5.1 and 9.5). The ECO loads its Liberty files first and reads the kit's
  values.
* The model's hold requirement at stave_tdata is up to 7.9 ps optimistic
  against the flat design at the slow corner and 5.8 ps at the fast corner
  (run vw-3), close to the check's limit of 10 ps.
* The self-contained SDC refers the port delays to one register pin chosen
  at the slow corner, which is up to 6.6 ps off the mean clock arrival that
  the sign-off uses (section 9.1). The sources in ``sdc/`` still need the
  sign-off command's SDC helper (``/opt/signoff/sdc.tcl``).
* Only the two signed-off modes are constrained. Scan capture (test_mode
  high, scan_en low) has no constraints of its own.
* The SPEF scales capacitance only. Resistance is nominal at both corners.
* The Liberty is checked against the flat design on the stave_tdata,
  reg_addr, beam_tdata and reg_ack arcs only. Its clock tree paths were
  compared in a separate session once (section 5.1), and the other ports'
  arcs and its minimum period were not compared.
