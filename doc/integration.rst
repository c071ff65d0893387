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

Every figure in these notes names the run that gave it. Run so-8 is the last
sign-off (commit e9e64ad, SIGNOFF PASS). Run vw-5 wrote the views with
``make views`` and checked them with ``make check-views`` at commit 892b36a,
which changed only the extraction of the views' parasitics. Its routed DEF
and final netlist are byte-identical to those of so-8, so both runs describe
one layout. That layout contains the post-route ECO, which added 380 cells,
and has a standard-cell area of 628,548 um2 (run so-8).

The LEF and netlist of run vw-5 are byte-identical to those of the views run
vw-4 at commit e9e64ad, and its GDS differs from that of vw-4 in its time
stamps only. Figures that rest on the layout, the LEF, the GDS or the netlist
alone therefore still name run vw-4. Those that rest on the views' SPEF,
Liberty or self-contained SDC files name run vw-5.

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
     - Parasitics of the routed block, one per corner (section 9.1)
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
below (run vw-4, from the LEF).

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
pins from the notch (run vw-4).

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
vw-4), so the chip can route signals and its power grid across the block on
TopMetal2. Metal1 to TopMetal1 are blocked over the L.

3 Pins
======

Signal pins are rectangles of 1.0 um by 0.2 um, with the long side across the
edge, on one layer per edge. The table below gives the pins by interface
(run vw-4). Spans are pin centres, bits are placed in ascending order, and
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

The buffer of each data input is placed at its pin (Thrift-BF Specification,
section 8.3), so the input pin capacitances in the Liberty are small. They
reach 0.0053 pF on stave_tdata (stave_tdata[3]), 0.0043 pF on stave_tvalid and
0.0047 pF on scan_in, against 0.0191 pF on scan_en, whose buffer is an
``sg13g2_buf_16``, and 0.0255 pF on clk (slow corner, run vw-5).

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

The straps are placed as follows (run vw-4, from the LEF). Each net has 28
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
(run so-8). These figures are estimates, because they rest on the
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
     - 0.052% (0.626 mV)
     - 2.948%
   * - VSS
     - 3%
     - 0.049% (0.586 mV)
     - 2.951%

On both rails the largest drop lies in bank 7, near the right edge of the
lower arm, at an output register on VDD and at the SRAM on VSS.

4.4 Power
---------

The sign-off's power figures are listed below (run so-8). They are taken on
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
     - 6.25
   * - Clock trees
     - 4.42
   * - Total
     - 31.52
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
reg_rst_n synchronizer and the scan lockup latch, 70 sinks in all (run vw-4).

The chip's clock tree balances against the block's insertion delay, which the
Liberty states as the minimum and maximum clock tree path of each clock pin.
The table gives them at zero slew on the clock pin (run vw-5). They are the
earliest and latest arrival over the block's sinks with the views' parasitics,
without OCV and without a driver on the pin. A separate timing session of the
flat design on the views gave the same figures within 1 ps at both corners.
The Liberty tables rise with the slew at the pin, by about 0.08 ns at
0.174 ns of slew for clk at the slow corner, and the chip's tree reads them
at its own slew.
The earliest clk sinks are the SRAMs' A_CLK pins, so the minimum for clk also
rests on the pin capacitance in the SRAM's Liberty and is an estimate. The
same holds for the SRAM clock pins and the bank offsets below.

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
     - 1.961
     - 2.242
     - 0.281
   * - clk
     - Fast
     - 0.801
     - 0.924
     - 0.123
   * - reg_clk
     - Slow
     - 2.162
     - 2.174
     - 0.012
   * - reg_clk
     - Fast
     - 0.919
     - 0.934
     - 0.014

The clock tree report of ``make layout-checks`` times the same trees on the
sign-off's extraction of the routed layout, with the ``sg13g2_buf_4`` driver
of the constraints on the clock pin and without OCV. Its figures are listed
below (run vw-4). Its mean arrivals agree with those of run so-8 within 1 ps
(clk 2.212 and 0.903 ns, reg_clk 2.193 and 0.932 ns), and so does its clk
skew over the registers at the slow corner (0.184 ns).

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
     - 2.119 to 2.303, mean 2.212
     - 2.022 to 2.115
     - 0.184
   * - clk
     - Fast
     - 0.862 to 0.942, mean 0.903
     - 0.820 to 0.876
     - 0.080
   * - reg_clk
     - Slow
     - 2.187 to 2.199, mean 2.192
     - None
     - 0.012
   * - reg_clk
     - Fast
     - 0.927 to 0.941, mean 0.932
     - None
     - 0.015

Each bank output register is clocked 0.076 to 0.132 ns after its SRAM at the
slow corner and 0.012 to 0.060 ns after it at the fast corner, which meets
the Thrift-BF Specification, section 8.5.

The two tables differ by the driver only, because the views' SPEF is the
sign-off's extraction (section 9.1). The driver adds 61 ps to every clk
arrival at the slow corner and 19 ps at the fast corner, and 26 and 8 ps to
every reg_clk arrival. With the same driver, a session on the views' SPEF
gives the same arrival at every sink of both clocks, at both corners, as one
on the SPEF files of run so-8 (run vw-5). The latest clk arrival of the
Liberty plus the driver agrees with that of the report within 1 ps.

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
run while their resets are asserted. Outside its reset, either clock may be
held low for any time, as between pings, and its domain carries on where it
stopped. The table summarizes the effect of each reset alone, after the
Thrift-BF Specification, section 6.2, where the edges are defined. Release
edges are counted from 1 at the first rising edge of the reset's clock at
which the reset is high.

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
       abandoned. A COEF write that waits for a frame end can delay the next
       frame by up to 5 clk cycles, whether it is applied or abandoned.
       Otherwise frames, streams, STATUS and FRAME_COUNT are not affected.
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
so-8, mode ``func``, shift mode for the scan ports). The slacks include the
clock uncertainties and the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 28

   * - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst hold at
   * - stave_tdata
     - +2.044
     - +0.115
     - stave_tdata[31]
   * - stave_tvalid, stave_tlast
     - +1.911
     - +0.186
     - stave_tvalid
   * - stave_tready
     - +4.257
     - +0.257
     - stave_tready
   * - beam_tready
     - +1.435
     - +0.173
     - beam_tready
   * - beam_tvalid, beam_tlast, beam_tdata, beam_tuser
     - +1.642
     - +0.202
     - beam_tdata[10]
   * - reg_req, reg_we, reg_addr, reg_wdata
     - +9.063
     - +0.118
     - reg_wdata[14]
   * - reg_ack, reg_rdata
     - +9.739
     - +0.148
     - reg_ack
   * - scan_in (``shift``)
     - +21.611
     - +0.113
     - scan_in[2]
   * - scan_out (``shift``)
     - +21.061
     - +0.275
     - scan_out[0]

Every hold slack at the ports lies beyond the hold repair's margin of 0.1 ns.
The least, +113.5 ps at scan_in[2], is the room that the scan inputs have for
skew between the tester's clock and the block's. At the stave interface that
room is +114.7 ps (stave_tdata[31]), and at the register port +117.6 ps
(reg_wdata[14]).

7.4 Arcs of the views
---------------------

The Liberty's port arcs are listed below as the timer reads them with the
hand-off's drivers, loads and 5% OCV, against the edge at the block's clock
pin (run vw-5). Setup and hold are the requirements of an input on that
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
     - -0.184 to 0.905
     - -0.160 to 0.287
   * - stave_tdata
     - Hold
     - 1.058 to 1.690
     - 0.498 to 0.695
   * - reg_addr
     - Setup
     - -1.257 to -0.966
     - -0.564 to -0.443
   * - reg_addr
     - Hold
     - 1.379 to 1.643
     - 0.604 to 0.719
   * - beam_tdata
     - Clock to output, latest
     - 4.081 to 4.680
     - 1.644 to 1.900
   * - beam_tdata
     - Clock to output, earliest
     - 2.708 to 3.163
     - 1.110 to 1.277
   * - reg_ack
     - Clock to output, latest
     - 2.867
     - 1.203
   * - reg_ack
     - Clock to output, earliest
     - 2.583
     - 1.085

8 Scan
======

The block has full scan on four chains, stitched by location after
placement. Each chain starts at its scan_in bit and ends at its scan_out bit.
A chain changes clock at most once, from reg_clk to clk, through a lockup
latch (``sg13g2_dllrq_1``) that is transparent while reg_clk is low. The
chains are listed below (run vw-4, traced in the views' netlist).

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

Both SPEF files come from one extraction of the routed DEF with the kit's
nominal rules, in an OpenROAD session of its own that runs the sign-off's
extractor. The DEF is read against the technology LEF, so the vias take the
kit's resistance. The slow file has the capacitance raised by 12% and the
fast file lowered by 12%, as the sign-off does, and the resistance is nominal
in both. The capacitances of all nets add up to 263.487 pF in the slow file
and 207.025 pF in the fast file, and apart from the date line both files are
identical to the SPEF files of the sign-off run so-8 (run vw-5).

Each Liberty view is written by the router's timer (``write_timing_model``)
from its corner's SPEF, with only its own corner loaded. Its constraints are
the layout's, in which scan_en and test_mode are free, so the model holds the
scan arcs beside the functional ones.

The sources in ``sdc/`` place the port delays at the mean clock arrival
through the sign-off command's SDC helper, which a chip flow does not have.
The files ``thrift_bf_func.sdc`` and ``thrift_bf_shift.sdc`` are those
constraints as the timer holds them after reading them on the routed tree,
written out by ``write_sdc`` with the clocks, uncertainties, case analysis,
exceptions, drivers, loads and derates of the mode. Each port delay is
referred to one register clock pin that stands within 1 ps of the mean at
the slow corner (``-reference_pin``),
g_lane[4].u_beam_lane.g_word[0].word_q[12]$_DFF_PP0_/CLK for clk and
u_reg_port.reg_rdata[28]$_DFF_P_/CLK for reg_clk (run vw-5). These files name
pins inside the block, so they apply to its netlist with its SPEF, not to
the Liberty model.

The reference pins are not exactly at the mean. The clk pin lies 0.3 ps
before the mean of the clk registers at the slow corner and 5.2 ps after it
at the fast corner, and the reg_clk pin 0.9 and 2.3 ps before its mean. Input
hold on clk therefore reads about 5 ps more optimistic than in the sign-off,
+119.7 ps against +114.7 ps at stave_tdata[31] (run vw-5).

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
+1.2509 ns for setup (``func``, slow) and +0.1135 ns for hold (``func``,
fast), the hold at the scan data pin of a staging register fed from
scan_in[2] (run so-8). In ``shift`` the least hold slack is the same, at the
same pin.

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
instance left without derate, the latest clock to output came out 137 ps
early on reg_ack and 205 ps early on beam_tdata[0] at the slow corner (run
vw-5). The Liberty holds no clock uncertainty, which the chip applies itself.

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
least hold slack at a port (+113.5 ps, run so-8). The 25 ps leave room for
pessimism such as the 10.0 ps that the ECO's hold cells gave the stave_tdata
setup arc in run so-6.

The largest differences found are listed below (run vw-5), in ps. The worst
bits at the slow corner are stave_tdata[14] for setup and stave_tdata[27] for
hold, and at the fast corner stave_tdata[16] for setup and stave_tdata[25] for
hold.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arcs
     - Slow, optimistic
     - Slow, pessimistic
     - Fast, optimistic
     - Fast, pessimistic
   * - stave_tdata setup
     - 3.7
     - None
     - 2.1
     - None
   * - stave_tdata hold
     - None
     - 4.0
     - None
     - 2.1
   * - reg_addr setup and hold
     - 0.4
     - 0.5
     - 0.2
     - 0.2
   * - beam_tdata clock to output, latest
     - None
     - 6.1
     - None
     - 2.5
   * - beam_tdata clock to output, earliest
     - 1.7
     - None
     - 1.7
     - None
   * - reg_ack clock to output, latest
     - None
     - 1.7
     - None
     - 0.5
   * - reg_ack clock to output, earliest
     - 0.4
     - None
     - 0.2
     - None

Both sides see the same boundary and the same 5% derates, so the difference is
made of what the interface model leaves out. The model presents each port, the
clock pins included, as one lumped capacitance, while the flat timer drives
the port's extracted RC network. Its tables are also interpolated linearly
between slew points at 0.097, 0.174 and 0.329 ns around the port slews seen
here, while the flat timer computes each stage at its own slew. Because every
data input's buffer stands at its pin, the load that the model lumps into a
data pin is small (4.3 fF on stave_tdata[14], the buffer's input included),
and the differences stay within a few picoseconds.

The views' SPEF is the sign-off's extraction of the same layout (section
9.1), so the check also compares the model with the flat design on the
sign-off's extraction. Timed with the SPEF files of run so-8 in place of the
views' own, the flat side gave arc files identical to those of the check, and
the check passed with the differences above (run vw-5). An error in the
extraction itself is shared by both sides and cannot be seen by the check.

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

In run vw-5 the check passed with 43 items in six sessions. It does not
read the self-contained SDC files, which ``make views`` only requires to be
present and not empty. The check failed in each of the cases below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Views
     - Input
     - Result
   * - vw-5
     - Slow Liberty with the hold tables of stave_tdata[0] lowered by 13.9 ps
     - Hold 10.2 ps optimistic, limit 10 ps
   * - vw-5
     - Slow Liberty with the setup tables of stave_tdata[0] raised by 28.2 ps
     - Setup 25.1 ps pessimistic, limit 25 ps
   * - vw-4
     - Views from the router's extraction, with the flat side on the
       sign-off's extraction in place of the views' SPEF
     - Seven arc groups at the slow corner and two at the fast corner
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

The LEF, Liberty, netlist, SPEF and SDC files that run so-8 wrote are
byte-identical to those of run vw-4, and its ``make signoff`` passed every
step, the views check included. That check read the views of vw-4, not those
of vw-5, because so-8 ran before commit 81a1d4e. Run so-6 had ended with the
views check failed on the stave_tdata setup arc, before the check's present
limits came in at commit b8859d3.

11 Known limits
===============

The list of open items of the sign-off is empty. The weaknesses below are
those that the project lists, followed by those found while writing the
views.

* The sign-off's RTL comparison rests 621 of 17,464 compare points, the
  lanes' partial products, on 20,000 random cycles rather than on a proof
  (run so-8).
* The SRAMs are the kit's black boxes in DRC and LVS.
* In release 1.0, STATUS.BUSY is the sequencer's frame state, which rst_n
  clears at once, not on a clk edge. Release 1.1 reads it from a copy taken
  at every clk edge (section 12), and the reset edge check now watches it
  (Thrift-BF Design Review, section 4, item I3).
* The reset edge check runs without delays. It shows when a signal changes
  against the clk edge, but not a real setup window, a glitch inside one
  time step or metastability, and it writes only coefficient word 0x40.
* Outcomes within a clk cycle of a reset are fixed to the edge in the
  Thrift-BF Specification, and the bench derives those edges from the ports
  with the schedule at LANES = 8. LANES = 4 was not run.
* Views written before commit e9e64ad carried a lower via resistance than the
  kit's.
* Views written before commit 81a1d4e took the router's extraction, which
  read about 4% more capacitance than the sign-off's.
* The model's setup requirement at stave_tdata is up to 3.7 ps optimistic
  against the flat design at the slow corner and 2.1 ps at the fast corner
  (run vw-5), within the check's limit of 10 ps.
* The self-contained SDC refers the port delays to one register pin chosen
  at the slow corner, which is up to 5.2 ps off the mean clock arrival that
  the sign-off uses (section 9.1). The sources in ``sdc/`` still need the
  sign-off command's SDC helper (``/opt/signoff/sdc.tcl``).
* Only the two signed-off modes are constrained. Scan capture (test_mode
  high, scan_en low) has no constraints of its own.
* The SPEF scales capacitance only. Resistance is nominal at both corners.
* The Liberty is checked against the flat design on the stave_tdata,
  reg_addr, beam_tdata and reg_ack arcs only. Its clock tree paths were
  compared in a separate session once (section 5.1), and the other ports'
  arcs and its minimum period were not compared.

12 Release 1.1
==============

Release 1.1 is a functional ECO on the routed database of release 1.0. It
changes how STATUS.BUSY is read (Thrift-BF Specification, sections 6.3 and
12) and adds 352 spare cells for later metal-only fixes. The figures of this
section come from run vw-6, the views of the release 1.1 layout at commit
709efe0, whose routed DEF equals that of the recorded sign-off of release
1.1 (run so-10).

12.1 What changed for the chip
------------------------------

Nothing changes at the pins. The sign-off's frozen check holds the ports,
the pin shapes, their order on each edge and the outline to those of release
1.0, and the LEF of release 1.1 equals that of release 1.0 line for line. The
changes below lie inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - STATUS.BUSY
     - Read from a register that changes only on clk edges. It follows the
       frame state one clk cycle later, and a read applied at the first clk
       edge after rst_n is asserted still returns BUSY as before the reset.
       Software that polls BUSY sees no other difference.
   * - Cells
     - 15 cells of the change (the new register and its cone of 14 cells,
       a tie cell among them) and one hold buffer added, two gates removed,
       352 spare cells added. No start cell moved.
   * - Utilization
     - 45.79% of the free area, against 45.43% in release 1.0, under the
       bound of 48%
   * - Views
     - All renewed from the ECO layout by ``make signoff`` at commit 93f75bb
       (``build/eco/views``), which ``make release-1.1`` rebuilds

12.2 Liberty arcs against release 1.0
-------------------------------------

At commit 93f75bb, ``make views-compare`` listed every table of the two
releases' Liberty views side by side. Both views hold the same 627 tables,
and the largest changes are listed below. Every other table moved by less
than 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - Slow corner (ps)
     - Fast corner (ps)
     - Cause
   * - reg_wdata setup
     - +7.4 (reg_wdata[2])
     - +2.7
     - Rerouted nets next to the register port's cone
   * - reg_wdata hold
     - -6.1 (reg_wdata[2])
     - -1.7
     - As above, a smaller hold requirement
   * - beam_tready setup
     - +5.7
     - +1.9
     - Rerouted nets
   * - scan_en setup and hold
     - +3.9, +3.2
     - +1.1, +1.0
     - The new scan flip-flop on its net
   * - stave_tlast setup
     - +3.5
     - +1.0
     - Rerouted nets
   * - clk insertion, minimum and maximum
     - +0.6
     - below 0.5
     - One more sink on a leaf net

The self-contained SDC of each mode now refers the port delays to the pin
u_stave_writer.g_beat[26].word_q[29]$_DFF_P_/CLK, the register nearest the
new mean clock arrival, in place of a lane register. The sources in
``sdc/`` are unchanged apart from the scan hop search, which now skips
unclocked spare flip-flops.

12.3 Spare cells
----------------

Eleven clusters of 32 spare cells stand near the register port, the
sequencer, the crossbar and each lane (Thrift-BF Specification, section
12.3). Their inputs are tied low, their outputs are open and they are marked
dont_touch, so a fix must clear that mark first. The spare flip-flops are
held in reset with their clock low and are not in a scan chain. The picture
of the release 1.1 layout in the run record "Run record 11: release 1.1,
functional ECO of BUSY", section 2, marks the clusters and the changed cells.

13 Four-lane derivative thrift_bf_l4
====================================

The derivative is the same block at LANES = 4, hardened in an L of its own
(Thrift-BF Specification, section 13). It has the cell name ``thrift_bf``
and the ports, registers, clocks, modes, port budgets, grid and scan of the
block, so a chip holds one of the two products, never both. Its figures
come from the layout of run st-l4, whose views were written with ``make
l4-views`` into ``build/l4/views`` and read back in six fresh sessions.
Sections 1 to 11 apply to it except where this section differs.

13.1 What differs for the chip
------------------------------

The differences from release 1.1 of ``thrift_bf`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``thrift_bf``
     - ``thrift_bf_l4``
   * - CONFIG register
     - 8 (LANES)
     - 4
   * - Frame of 128 beams
     - 16 + 1,024 + 8 = 1,048 clk cycles
     - 16 + 2,048 + 8 = 2,072 clk cycles
   * - Bounding box
     - 1,923.36 x 1,202.04 um
     - 1,753.92 x 1,096.20 um
   * - Notch
     - 769.44 x 540.54 um
     - 701.76 x 491.40 um
   * - Banks on the top and bottom edges
     - 4 and 4
     - 3 and 5
   * - Standard cells, routed
     - 34,356 (release 1.1)
     - 23,128
   * - clk insertion, slow corner, mean
     - 2.212 ns
     - 1.505 ns
   * - Power on the workload
     - 31.53 mW
     - 20.35 mW
   * - Spare cells
     - 352 in 11 clusters
     - 224 in 7 clusters

A frame of 2,072 cycles still fits in the 2,350 cycles of a stave sample, so
the stave and beam rates at the ports are those of ``thrift_bf``. Within a
frame the beams leave at half the rate.

13.2 Outline and notch
----------------------

The origin is the lower-left corner of the bounding box. The LEF states the
L by two rectangles on the OVERLAP layer, (0, 0) to (1,753.92, 604.80) and
(0, 604.80) to (1,052.16, 1,096.20), 1,577,802 um2 in all, with 82 routing
obstructions over the L and none in the notch or on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Bounding box (LEF ``SIZE``)
     - 1,753.92 x 1,096.20 um, 1,922,647 um2
   * - Notch
     - (1,052.16, 604.80) to (1,753.92, 1,096.20) um, 701.76 x 491.40 um
   * - Rows, next to the notch
     - end at x = 1,042.08 um and y = 597.24 um
   * - LEF class
     - ``BLOCK``

The chip must confirm that the decimator fits the notch of 701.76 x
491.40 um, against 769.44 x 540.54 um for ``thrift_bf``. The halos, margins
and free layers of sections 2.3 and 2.4 are unchanged.

13.3 Pins
---------

The pins have the shapes, layers and order of section 3 on the derivative's
edges. Their spans of pin centres are listed below (from the LEF of st-l4).

.. list-table::
   :header-rows: 1
   :widths: 40 8 22 10 20

   * - Pins
     - Count
     - Edge
     - Layer
     - Span (um)
   * - beam_tready, beam_tvalid, beam_tlast, beam_tuser[6:0],
       beam_tdata[31:0]
     - 42
     - Left, x = 0 to 1.0
     - Metal3
     - y = 409.50 to 495.60
   * - stave_tready, stave_tvalid, stave_tlast, stave_tdata[31:0]
     - 35
     - Notch, x = 1,050.92 to 1,051.92
     - Metal3
     - y = 821.10 to 892.50
   * - reg_rdata[31:0], reg_ack, reg_wdata[31:0], reg_addr[7:0], reg_we,
       reg_req, reg_clk, reg_rst_n
     - 77
     - Bottom, y = 0 to 1.0
     - Metal2
     - x = 99.84 to 282.24
   * - scan_in[3:0], scan_out[3:0], scan_en, test_mode
     - 10
     - Bottom
     - Metal2
     - x = 284.64 to 306.24
   * - rst_n, clk
     - 2
     - Bottom
     - Metal2
     - x = 308.64 and 311.04

13.4 Power
----------

The grid is that of section 4.1. Each net has 23 TopMetal1 straps at a
pitch of 75.6 um, VDD from x = 60.38 um and VSS from x = 22.58 um (left
edges), and three short straps over the SRAM rows, 26 pin shapes in all. The
straps of the right arm end at y = 603.16 um, below the notch. The block's
static drop and power on the workload, with the same conditions and caveats
as sections 4.3 and 4.4, are listed below (run st-l4).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - IR drop, VDD
     - 0.047% (0.567 mV) of the 3% share
   * - IR drop, VSS
     - 0.051% (0.614 mV) of the 3% share
   * - Power: SRAMs, sequential, combinational, clock trees
     - 8.50, 4.71, 4.05, 3.10 mW
   * - Power, total (leakage)
     - 20.35 mW (0.007 mW)

13.5 Clocks
-----------

The clock tree report of the routed design (run st-l4, ``make
l4-check-clock-tree`` with its own extraction, the constraints' driver on
the clock pin, no OCV) is listed below. The chip's tree is balanced to these
figures in place of those of section 5.1.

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
     - 1.444 to 1.568, mean 1.505
     - 1.165 to 1.374
     - 0.124
   * - clk
     - Fast
     - 0.615 to 0.679, mean 0.648
     - 0.512 to 0.599
     - 0.064
   * - reg_clk
     - Slow
     - 1.532 to 1.558, mean 1.552
     - None
     - 0.026
   * - reg_clk
     - Fast
     - 0.655 to 0.668, mean 0.664
     - None
     - 0.013

The insertion delay is 0.71 ns lower than that of ``thrift_bf`` at the slow
corner, because the tree is 8 to 9 levels deep against 21 to 25. Each bank
output register is clocked 0.150 to 0.357 ns after its SRAM at the slow
corner and 0.046 to 0.140 ns at the fast corner.

13.6 Port timing
----------------

The budgets and their reference are those of sections 7.1 and 7.2. The
worst slack of each group of ports in the sign-off is listed below (st-l4,
mode ``func``, with the clock uncertainties and the 5% OCV).

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 28

   * - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst hold at
   * - stave_tdata
     - +2.299
     - +0.109
     - stave_tdata[18]
   * - stave_tvalid, stave_tlast
     - +1.621
     - +0.215
     - stave_tlast
   * - stave_tready
     - +4.278
     - +0.264
     - stave_tready
   * - beam_tready
     - +1.619
     - +0.186
     - beam_tready
   * - beam_tvalid, beam_tlast, beam_tdata, beam_tuser
     - +1.724
     - +0.188
     - beam_tuser[6]
   * - reg_req, reg_we, reg_addr, reg_wdata
     - +9.387
     - +0.120
     - reg_addr[0]
   * - reg_ack, reg_rdata
     - +9.754
     - +0.136
     - reg_rdata[6]
   * - scan_in
     - +2.407
     - +0.122
     - scan_in[1]
   * - scan_out
     - +2.954
     - +0.263
     - scan_out[1]

Every hold slack at the ports lies beyond the hold repair's margin of 0.1 ns.
The least is +109.5 ps at stave_tdata[18]. The Liberty models give the port
arcs below, as the views check reads them against the edge at the block's
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 20 22 29 29

   * - Ports
     - Arc
     - Slow (ns)
     - Fast (ns)
   * - stave_tdata
     - Setup
     - 0.260 to 1.394
     - -0.019 to 0.432
   * - stave_tdata
     - Hold
     - 0.068 to 0.997
     - 0.158 to 0.458
   * - reg_addr
     - Setup
     - -0.726 to -0.648
     - -0.340 to -0.301
   * - reg_addr
     - Hold
     - 0.968 to 1.030
     - 0.428 to 0.461
   * - beam_tdata
     - Clock to output, latest
     - 3.532 to 3.852
     - 1.427 to 1.568
   * - beam_tdata
     - Clock to output, earliest
     - 2.046 to 2.366
     - 0.860 to 0.981
   * - reg_ack
     - Clock to output, latest
     - 2.268
     - 0.946
   * - reg_ack
     - Clock to output, earliest
     - 2.034
     - 0.849

Each model arc agrees with flat timing of the routed design within 3.5 ps
at the worst bit, inside the check's limits of 10 ps optimistic and 25 ps
pessimistic.

13.7 Scan and views
-------------------

The four chains hold 1,190, 1,191, 1,191 and 1,191 flip-flops, with the
lockup latch of section 8 where a chain passes from reg_clk to clk. The 21
spare flip-flops are in no chain. The views are the files of section 1 with
the same names, written to ``build/l4/views``. Their names alone do not tell
the two products apart, so the chip must take them from the one build root.

14 Release 2.0
==============

Release 2.0 is a new layout of ``thrift_bf`` from the RTL of release 1.1, in
the outline of release 1.0 (Thrift-BF Specification, section 14). Its views
are written by ``make signoff`` into ``build/views``. The figures of this
section come from the layout and views of run st-20, compared by
``make views-compare`` with release 1.1's views, which are kept in
``signoff/reference/release_1_1``.

14.1 What changed for the chip
------------------------------

Nothing changes at the pins, but the block's clock insertion falls by 0.8 to
1.1 ns at the slow corner and about 0.35 ns at the fast corner. The chip
must rebalance its clock tree to the new figures and re-time the stave, beam
and register interfaces with the new Liberty views. The table lists each
item.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Change
     - Action for the chip
   * - Outline, notch, pins, supply pins, obstructions
     - None. The LEF's geometry equals release 1.1's line for line.
     - None
   * - Antenna figures of the pins in the LEF
     - 908 lines differ, because they follow the wires behind each pin
     - Run the chip's antenna check with the new LEF
   * - Clock insertion of clk and reg_clk
     - Lower, by 0.77 to 1.10 ns at the slow corner and 0.32 to 0.38 ns at
       the fast corner (section 14.2)
     - Rebalance the chip's tree to the new figures
   * - Port arcs
     - Every setup, hold and clock-to-output arc moves with the insertion
       (section 14.3)
     - Re-time the stave, beam and register interfaces
   * - Minimum period of clk
     - 7.297 ns at the slow corner, against 7.260 ns, because the block
       keeps less setup margin (sign-off setup slack 1.21 ns, against
       1.25 ns)
     - None at 8.51 ns
   * - Spare cells
     - 352 cells in 11 clusters, as in release 1.1, now placed by the flow
     - None
   * - STATUS.BUSY and every register
     - As in release 1.1
     - None

14.2 Clock insertion
--------------------

The table gives the insertion that the Liberty states for each clock pin, at
zero slew, as ``make views-compare`` prints it (``scripts/liberty_insertion.py``).
Section 5.1 describes the figures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Corner
     - Release 2.0, min to max (ns)
     - Release 1.1, min to max (ns)
   * - clk
     - slow
     - 0.858 to 1.267
     - 1.961 to 2.242
   * - clk
     - fast
     - 0.420 to 0.601
     - 0.801 to 0.924
   * - reg_clk
     - slow
     - 1.376 to 1.408
     - 2.162 to 2.174
   * - reg_clk
     - fast
     - 0.582 to 0.597
     - 0.919 to 0.934

14.3 Port arcs against release 1.1
----------------------------------

``make views-compare`` lists every Liberty table of both views with its
largest value and the difference. The table sums the differences by
interface and arc, as the range of the change of each table's largest value.
A negative figure is a smaller value in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Ports
     - Arc
     - Slow corner (ps)
     - Fast corner (ps)
   * - stave_*
     - Setup
     - -34 to +1,493
     - -94 to +518
   * - stave_*
     - Hold
     - -1,690 to -349
     - -558 to -123
   * - stave_tready
     - Clock to output
     - -1,211 to -1,168
     - -409 to -397
   * - beam_*
     - Clock to output
     - -1,179 to -228
     - -442 to -70
   * - beam_tready
     - Setup, hold
     - +526 to +554, -816 to -772
     - +160 to +184, -276 to -262
   * - reg_*
     - Setup, hold
     - +339 to +779, -836 to -456
     - +147 to +331, -345 to -200
   * - reg_ack, reg_rdata
     - Clock to output
     - -903 to -673
     - -384 to -293
   * - scan_in, scan_en
     - Setup, hold
     - +579 to +1,399, -1,171 to -673
     - +183 to +514, -422 to -288
   * - scan_out
     - Clock to output
     - -1,212 to -810
     - -419 to -272

The hold arcs of the stave inputs move by more than the insertion, up to
1.7 ns at the slow corner. The routed netlist of release 1.1 holds 634 hold
buffers and that of release 2.0 holds 486, so less padding stands on the
input paths against the earlier clock, but the arcs were not traced path by
path. The port budgets of section 7 are unchanged.

14.4 The two products' views
----------------------------

Release 2.0 and the derivative ``thrift_bf_l4`` both write views of the
cell ``thrift_bf`` with the same file names, ``make signoff`` into
``build/views`` and ``make signoff-l4`` into ``build/l4/views``. A chip
holds one of them. The LEF's SIZE line tells them apart (1923.36 by 1202.04
for ``thrift_bf``, 1753.92 by 1096.2 for the derivative), as does the
Liberty's area (1,745,410 against 1,431,644 um2), and the release records
give the md5 of each final DEF.

14.5 Power and IR drop
----------------------

Release 2.0's power is taken over the workload's six frames, from 20,860 ns
of the run to its end, and not over the whole run as in section 4.4 and for
the derivative. The table gives it by group (run st-20, ``make
power-report``), beside release 1.1 in the same window (run pw-1). Like
those of section 4.4, the figures rest on the typical-corner views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 2.0 (mW)
     - Release 1.1 (mW)
   * - SRAMs
     - 17.98
     - 17.98
   * - Sequential cells and clock gates
     - 9.90
     - 9.94
   * - Combinational cells
     - 8.65
     - 8.59
   * - Clock tree
     - 3.55
     - 4.31
   * - Total
     - 40.08
     - 40.82

The chip should budget the frames' figure, since it is what the block draws
while it forms beams. The static drop at this power, with the feed at the
TopMetal1 pins, is 0.069% (0.831 mV) on VDD and 0.064% (0.769 mV) on VSS,
within the block's 3% share (run st-20).

15 Release 2.1
==============

Release 2.1 is a metal-only ECO of release 2.0 (Thrift-BF Specification,
section 15). Its views are written by ``make signoff`` into
``build/eco/views`` and compared by ``make views-compare`` with release
2.0's, which are kept in ``signoff/reference/release_2_0``. The figures of
this section come from the layout and views of run st-21, compared with
those of release 2.0's run st-20.

15.1 Masks
----------

Every base layer of release 2.0 is reused: the ECO adds, removes, resizes
and moves no cell, and the sign-off's frozen check holds the base layers,
fill cells included, with no exception. The GDS differs from release 2.0's
on the layers below only, where the 42 nets whose pins changed are routed
again. No other net's wires change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Change
   * - Metal1 to Metal5 (8/0, 10/0, 30/0, 50/0, 67/0)
     - Wires of the changed nets, 4.07 mm in all
   * - Via1 to Via4 (19/0, 29/0, 49/0, 66/0)
     - Vias of the changed nets
   * - TopMetal1, TopMetal2, TopVia1, TopVia2 and every base layer
     - None

15.2 For software
-----------------

The ID register reads 0x5442_4602, against 0x5442_4601 in releases 1.0 to
2.0 and in the derivative ``thrift_bf_l4``, which has no STALL. STATUS bit 3
is STALL, sticky and cleared by writing 1 (Thrift-BF Interface, section
4.2). It is set when the block held a stave beat off after the bank clear,
which at the nominal stave rate happens only when beam_tready has stretched
frames past a stave period. Software that wrote 1 to every STATUS bit to
clear it also clears STALL.

15.3 At the pins
----------------

Nothing changes at the pins: the LEF equals release 2.0's line for line,
antenna figures included, and the ports, their order and the outline are
those of release 2.0. The clock insertion of clk and reg_clk in the Liberty
views moves by at most 1 ps. The arcs of stave_tvalid and of four reg_wdata
bits move. The stave_tvalid net after its input buffer (net5128) was routed
again to reach the new set term. The chip's timing of the stave and
register interfaces should be redone with the new views.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Arc
     - Release 2.0, slow (ns)
     - Release 2.1, slow (ns)
     - Release 2.1, fast, change (ps)
   * - stave_tvalid setup, rise
     - 3.058
     - 3.109
     - +23
   * - stave_tvalid hold, rise
     - 1.018
     - 0.981
     - -15
   * - reg_wdata[1] setup, rise
     - -0.121
     - -0.093
     - +15
   * - reg_wdata[1] hold, rise
     - 1.347
     - 1.318
     - -9
   * - reg_wdata[7] setup, rise
     - -0.122
     - -0.148
     - -10
   * - reg_wdata[11] setup, rise
     - -0.161
     - -0.135
     - +10

The other arcs of reg_wdata[1], [7], [11] and [15] move by 10 to 27 ps at
the slow corner. The reg_wdata arcs were not traced to their cause. The
stave_tready and stave_tdata[24] arcs, which moved in the earlier layout,
move by less than 1 ps. Every other arc moves by less than 5 ps. The timer
counts coupling as load only. Crosstalk between the changed nets and their
neighbours was not analysed.

15.4 Power
----------

Power in the frames window is measured by the sign-off as for release 2.0
(section 14.5), and the IR drop with it. Release 2.1 reads 40.088 mW against
release 2.0's 40.081 mW, and 0.069% of static drop on VDD and 0.064% on VSS,
as release 2.0 (runs st-21 and st-20). The new register and its long set net
draw little, because STALL rarely changes.

16 Speed grade thrift_bf_g150
=============================

The speed grade is release 2.1's function with clk at 150 MHz (6.667 ns), in
release 2.1's outline and pins (Thrift-BF Specification, section 16). A chip
takes it in place of release 2.1's abstract. ``make signoff-g150`` writes its
views into ``build/g150/views`` with release 2.1's file names. The figures
of this section come from the grade's layout and views of run st-g150b. The
earlier layout gr-5 and its sign-off run so-g4 are described in the run
record "Runs gs-2 to rel-8: speed grade, RTL, layout, closure, release".
Release 2.1's timing figures are those of the committed reference views of
release 2.0, whose LEF geometry release 2.1 keeps, and its power that of
run st-21.

16.1 What a chip changes
------------------------

The cell, its ports, pin shapes, pin order, outline, notch and supply pins
are those of release 2.1. The LEF's geometry equals release 2.0's reference
LEF, as release 2.1's does. Only the antenna figures
of 638 LEF lines differ, because the wires behind the pins are new. A chip
that takes the grade changes the following:

* clk runs at up to 150 MHz. The port budgets are the same shares of the
  period (section 16.2), so the stave and beam interfaces must be timed
  again with the grade's Liberty views.
* The Liberty views, the SPEF and the netlist are the grade's. Every arc
  moves (section 16.4).
* The stave rate may rise to 63.8 kS/s: a frame of 1,048 cycles takes
  6.99 us of the 2,350 cycles of one stave sample.
* The beam latency is unchanged: beam_tvalid rises with beam 127 of a frame
  at the second clk edge after BUSY falls, as in release 2.1.

Software sees no difference: the register map, STATUS.STALL and the ID
0x5442_4602 are those of release 2.1, so software cannot tell the grade from
release 2.1 by a register. The chip's own records must tell them apart.

16.2 Clocks and port budgets
----------------------------

The table gives the budgets at the grade's clock beside release 2.1's. Each
budget applies to both directions of its interface.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - thrift_bf_g150
     - Release 2.1
   * - clk period, setup uncertainty
     - 6.667 ns, 0.200 ns
     - 8.51 ns, 0.256 ns
   * - Stave stream (35%)
     - 2.333 ns
     - 2.98 ns
   * - Beam stream (50%, 20 fF)
     - 3.333 ns
     - 4.26 ns
   * - Register port (45% of reg_clk)
     - 9.0 ns
     - 9.0 ns
   * - Scan shift, both clock ports
     - 40 ns
     - 40 ns

16.3 Clock insertion and the SRAM branches
------------------------------------------

The SRAMs' clock pins are clocked ahead of their bank output registers on
branches of their own, so the clk insertion that the Liberty states spans
from the SRAM pins to the latest register. The table gives it at zero slew,
as ``scripts/liberty_insertion.py`` prints it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Corner
     - thrift_bf_g150, min to max (ns)
     - Release 2.1, min to max (ns)
   * - clk
     - slow
     - 0.336 to 1.231
     - 0.858 to 1.267
   * - clk
     - fast
     - 0.154 to 0.574
     - 0.420 to 0.601
   * - reg_clk
     - slow
     - 1.431 to 1.438
     - 1.376 to 1.408
   * - reg_clk
     - fast
     - 0.615 to 0.619
     - 0.582 to 0.597

The registers alone see 1.274 to 1.401 ns of insertion at the slow corner
(skew 0.126 ns) and 0.566 to 0.638 ns at the fast corner, by the project's
clock tree check of the routed layout. A chip that balances its own tree
against the block must take the register figures, not the minimum, which
is an SRAM pin.

16.4 Port arcs against release 2.1
----------------------------------

The table gives the range of the change of each Liberty table's largest
value, by interface and arc, against the reference views, as
``scripts/compare_liberty.py`` lists them. A negative figure is a smaller
value in the grade.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Ports
     - Arc
     - Slow corner (ps)
     - Fast corner (ps)
   * - stave_* inputs
     - Setup
     - -1,069 to +1,131
     - -469 to +438
   * - stave_* inputs
     - Hold
     - -476 to +510
     - -190 to +200
   * - stave_tready
     - Clock to output
     - +413 to +477
     - +144 to +165
   * - beam_* outputs
     - Clock to output
     - -425 to +965
     - -149 to +369
   * - beam_tready
     - Setup, hold
     - -114 to +14, +147 to +250
     - -21 to +39, +42 to +85
   * - reg_* inputs
     - Setup, hold
     - -133 to +68, -49 to +126
     - -68 to +24, -12 to +65
   * - reg_ack, reg_rdata
     - Clock to output
     - -41 to +105
     - -3 to +48
   * - scan_in, scan_en
     - Setup, hold
     - -442 to +210, -3 to +298
     - -190 to +139, +9 to +120
   * - scan_out
     - Clock to output
     - -21 to +397
     - +28 to +149
   * - rst_n
     - Recovery
     - -97 to +629
     - -10 to +299

The stave inputs move most, because each stave data bit drives 64 staging
registers through a buffer tree that placement and repair build anew. Every
arc still lies within the budget of section 16.2 at the block's pins, which
the sign-off's port budgets check. rst_n's recovery arc grows by up to
0.6 ns, because the reset synchronizer's flip-flops were placed anew; rst_n
is asynchronous and released through the synchronizer, so the arc bounds
only the release edge against clk.

16.5 Power and IR drop
----------------------

The sign-off measures 51.57 mW in the grade's frames window (from
19,260 ns), against the target of 53.7 mW. The table gives it by group
beside release 2.1's 40.088 mW (run st-21) scaled by 8.51/6.667.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - Release 2.1, scaled (mW)
     - thrift_bf_g150 (mW)
     - Change (mW)
   * - SRAMs
     - 22.951
     - 22.935
     - -0.016
   * - Sequential
     - 11.901
     - 12.319
     - +0.418
   * - Combinational
     - 11.041
     - 10.708
     - -0.333
   * - Clock tree and gates
     - 5.277
     - 5.604
     - +0.328
   * - Total
     - 51.170
     - 51.566
     - +0.397

The lanes take 0.441 mW more: the weight registers beside each lane input
register and the wider carry networks that synthesis built for the lane
paths. The 175 hold cells draw 0.008 mW, and the SRAM clock branches
0.39 mW. The static IR drop is 0.14% on VDD and 0.080% on VSS (run
st-g150b), against 0.069% and 0.064% for release 2.1 and the limit of 3% per
rail.

16.6 Coupling on the port nets
------------------------------

``make g150-port-coupling`` lists the coupling capacitance of each port net
and of the net one cell in (behind an input's buffer, ahead of an output's),
from the sign-off's extraction at the slow corner. The table gives the
largest of each interface.

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - Interface
     - Coupling (fF)
     - Net
     - Largest neighbours (fF)
   * - stave_*
     - 45.2
     - stave_tdata[15], one cell in (90.6 fF in all)
     - the inner nets of stave_tdata[23] 24.0 and stave_tdata[30] 17.5
   * - reg_*
     - 10.2
     - reg_rdata[0], one cell in (29.0 fF in all)
     - the inner nets of reg_rdata[18] 5.3 and reg_rdata[25] 3.9
   * - scan_*
     - 17.0
     - scan_out[3], one cell in (109.8 fF in all)
     - a repair inverter's output net 7.9
   * - beam_*
     - 3.1
     - beam_tdata[0], one cell in (15.9 fF in all)
     - the inner net of beam_tdata[1] 3.0
   * - clk, rst_n, test_mode
     - less than 0.01
     -
     -

The stave inputs' inner nets are long, because each bit feeds 64 staging
registers, and they run beside each other. stave_tlast carries 1.2 fF of
coupling one cell in, and stave_tvalid 19.5 fF. The timer counts
coupling as load only. Crosstalk on these nets was not analysed.

17 Deep-history derivative thrift_bf_h64
========================================

The deep-history derivative is release 2.1's function with 64 samples of
history per channel in eight RM_IHPSG13_1P_1024x16_c2_bm_bist SRAMs, for a
front end that streams 100 kS/s per channel (Thrift-BF Specification,
section 17). Its cell is named ``thrift_bf`` like release 2.1's, so a chip
holds one of the two products. ``make signoff-h64`` writes its views into
``build/h64/views`` with release 2.1's file names. The figures of this
section come from the derivative's layout and views of run st-h64. The
earlier layout hr-3 and its views (run vw-h1) are described in the run
record "Runs fc-h1 to rel-h1: deep-history derivative, function to
sign-off". Release 2.1's timing figures are those of the committed
reference views of release 2.0 (run st-20), whose LEF geometry release 2.1's
metal-only ECO of run st-21 keeps, and its power that of run st-21.

17.1 What a chip changes
------------------------

The derivative is larger than release 2.1, with the same L and the notch at
the upper right, so the chip's floorplan changes around it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - thrift_bf_h64
     - Release 2.1
   * - Bounding box W x H
     - 2,074.56 x 1,296.54 um
     - 1,923.36 x 1,202.04 um
   * - Notch, W x H, from its lower-left corner
     - 829.92 x 582.12 um from (1,244.64, 714.42)
     - 769.44 x 540.54 um
   * - Pins
     - 168: beam_* on the left edge (42, Metal3), stave_* on the notch's
       vertical inner edge (35, Metal3), the register port, clocks, resets,
       scan and test_mode on the bottom edge left of the banks (89,
       Metal2), supplies on TopMetal1 (2)
     - the same sides and layers
   * - SRAMs
     - eight 1024x16, 637,390 um2
     - eight 512x16

The decimator sits in the notch, which grows to 829.92 x 582.12 um. The
chip must confirm that the decimator for 100 kS/s fits in it, and that its
stave outputs reach the notch's inner edge, where the stave pins stand
between y = 976.08 and 1,047.48 um.

The chip changes the following beyond the outline:

* Software reads ID 0x5442_4603 and CONFIG.HISTORY = 1, and from it the
  depth of 64 samples (Interface, section 7). Every other register reads as
  in release 2.1.
* COEF bit 21 is d[5]. Software for release 2.1 that writes ignored bits as
  zero keeps its meaning. Software that writes junk above bit 20 does not.
* The first register access after rst_n is acknowledged after the bank
  clear of 1,024 cycles (8.7 us), against 512 cycles in release 2.1.
* The stave rate is 100 kS/s, one set per 1,175 clk cycles. A frame takes
  1,048 cycles, so after beam_tready has held the beam stream for T clk
  cycles each following frame recovers only 127 cycles of the stave
  period. The decimator is then held off, with stave_tready low for part
  of each period, for about T/127 stave periods, against about one at
  release 2.1's 2,350 cycles. A stall of one stave period (1,175 cycles)
  spans about 9 periods. STATUS.STALL reports it as in release 2.1.
* The Liberty views, SPEF and netlist are the derivative's, and every arc
  moves (section 17.3).

17.2 Clock insertion
--------------------

The SRAMs' clock pins are clocked ahead of their bank output registers on
branches of their own, so the clk insertion that the Liberty states spans
from the SRAM pins to the latest register. The table gives it at zero slew,
as ``scripts/liberty_insertion.py`` prints it for the views of run st-h64
and the committed reference views that stand for release 2.1 (run st-21).

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Corner
     - thrift_bf_h64, min to max (ns)
     - Release 2.1, min to max (ns)
   * - clk
     - slow
     - 0.924 to 1.254
     - 0.858 to 1.267
   * - clk
     - fast
     - 0.448 to 0.586
     - 0.420 to 0.601
   * - reg_clk
     - slow
     - 1.229 to 1.252
     - 1.376 to 1.408
   * - reg_clk
     - fast
     - 0.532 to 0.539
     - 0.582 to 0.597

The registers alone see 1.190 to 1.311 ns of insertion at the slow corner
(skew 0.120 ns) and 0.530 to 0.605 ns at the fast corner, by the project's
clock tree check of the routed layout, and the SRAM pins 0.981 to 1.164 ns
and 0.467 to 0.538 ns. A chip that balances its own tree against the block
must take the register figures.

17.3 Port arcs against release 2.1
----------------------------------

The table gives the range of the change of each Liberty table's largest
value, by interface and arc, between the views of run st-h64 and the
committed reference views that stand for release 2.1 (run st-21), as
``scripts/compare_liberty.py`` lists them. A negative figure is a smaller
value in the derivative. The derivative's views hold four tables more: the
setup and hold arcs of reg_wdata[21], which is now read.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Interface
     - Arc
     - Slow (ps)
     - Fast (ps)
   * - stave_*
     - setup
     - -652 to +1,678
     - -357 to +723
   * - stave_*
     - hold
     - -749 to +729
     - -222 to +274
   * - beam_*
     - output
     - -440 to +616
     - -148 to +239
   * - reg_*
     - setup
     - +7 to +207
     - -4 to +85
   * - reg_*
     - hold
     - -216 to -52
     - -88 to -17
   * - reg_*
     - output
     - -274 to -39
     - -89 to -12
   * - scan_*
     - setup, hold, output
     - -429 to +501
     - -168 to +265
   * - rst_n, test_mode
     - setup
     - +144 to +1,529
     - +57 to +625

The stave and beam interfaces must be timed again with the derivative's
views, because their registers stand in other places. Every arc stays
within the port budgets of the specification, which the sign-off checks.

17.4 Power and IR drop
----------------------

The derivative may spend at most 48.9 mW in its frames window, release
2.1's 40.119 mW plus the 1024x16's larger read and write energies (+6.49
mW), with 5% more (Thrift-BF Specification, section 17.6). The table gives
the sign-off's figures by cell group beside release 2.1's in its own
window, both from the workload's six frames (runs st-h64 and st-21). The
SRAM figures rest on the macros' typical model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - thrift_bf_h64 (mW)
     - Release 2.1 (mW)
     - Change (mW)
   * - SRAM macros
     - 24.212
     - 17.981
     - +6.231
   * - Clock tree
     - 3.809
     - 3.549
     - +0.260
   * - Clock gates
     - 0.595
     - 0.585
     - +0.010
   * - Sequential cells
     - 9.419
     - 9.323
     - +0.096
   * - Combinational cells
     - 8.339
     - 8.650
     - -0.311
   * - Total
     - 46.373
     - 40.088
     - +6.285

The SRAMs take 6.23 mW more, against the 6.49 mW of the estimate from the
Liberty's access energies. The clock tree takes 0.26 mW more. It carries the
SRAM branches, while its 219,048 um of clock wire is less than release 2.0's
279 mm, and the rise was not traced further. The lanes, sequencer and
register port change by less than 0.06 mW each. The sign-off's static IR
drop is 0.065% on VDD and 0.087% on VSS, against the 3% limit, with ideal
supplies at the 30 pin shapes of each rail on TopMetal1 (run st-h64). A chip
adds its own drop to the block's.

17.5 Coupling on the port nets
------------------------------

``make h64-port-coupling`` lists the coupling capacitance of each port net
and of the net one cell in, from the sign-off's extraction at the slow
corner. The table gives the largest of each interface.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Interface
     - Coupling (fF)
     - Net
     - Largest neighbours (fF)
   * - stave_*
     - 35.67
     - stave_tdata[23], one cell in
     - 23.74 and 6.91 on two inner stave nets, 2.61 on a repair buffer's
       net
   * - reg_*
     - 9.28
     - reg_rdata[16], one cell in
     - 9.28 on one net
   * - scan_*
     - 6.26
     - scan_in[2], one cell in
     - 5.02 and 0.74
   * - beam_*
     - 3.51
     - beam_tdata[4], one cell in
     - 1.99 on a FIFO register's net
   * - clk, rst_n, test_mode
     - 0.20 or less
     -
     -

As in release 2.1 and the grade, the stave inputs' inner nets are long,
because each bit feeds 64 staging registers. The timer counts coupling as
load only. Crosstalk on these nets was not analysed.

18 Compact derivative thrift_bf_u65
===================================

The compact derivative is release 2.1 laid out again in a smaller L, sized
at 65% utilization of the free area instead of 46% (Thrift-BF
Specification, section 18). Its cell is named ``thrift_bf`` and it reads ID
0x5442_4602 like release 2.1, with the same ports, registers, clocks and
function, so a chip holds one of the two and its software sees no
difference. ``make signoff-u65`` writes its views into ``build/u65/views``
with release 2.1's file names. The figures of this section come from the
derivative's layout and views of run st-u65c. The earlier layouts are
described in "Runs ut-1 to rel-u2: compact derivative, outline to
sign-off". Release 2.1's figures
are those of the committed reference views of release 2.0, whose LEF
geometry release 2.1 keeps, and of release 2.1's sign-off.

18.1 What a chip changes
------------------------

The derivative is 22.5% smaller than release 2.1, with the same L and the
notch at the upper right, so the chip's floorplan changes around it. The
table gives the outline and pins.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - thrift_bf_u65
     - Release 2.1
   * - Bounding box W x H
     - 1,693.44 x 1,058.40 um, 1,792,337 um^2
     - 1,923.36 x 1,202.04 um, 2,311,956 um^2
   * - Notch, W x H, from its lower-left corner
     - 677.28 x 476.28 um from (1,016.16, 582.12)
     - 769.44 x 540.54 um from (1,153.92, 661.50)
   * - stave_* (35, Metal3), notch's vertical inner edge
     - x = 1,015.42 um, y = 790.86 to 862.26 um
     - x = 1,153.18 um, y = 902.58 to 973.98 um
   * - beam_* (42, Metal3), left edge
     - y = 390.60 to 476.70 um
     - y = 462.42 to 548.52 um
   * - Register port, clocks, resets, scan, test_mode (89, Metal2), bottom
       edge left of the banks
     - x = 69.60 to 280.80 um
     - x = 322.56 to 533.76 um
   * - Supplies (2, TopMetal1)
     - VDD on 26 and VSS on 24 strap shapes of the grid over the L
     - the same grid on the larger L
   * - SRAMs
     - three on the top edge of the left arm, five on the bottom edge
     - four and four

The pins keep release 2.1's names, edges, layers and order along each
edge, which the sign-off holds to release 2.1's final DEF. The decimator
sits in the notch, which shrinks to 677.28 x 476.28 um from 769.44 x
540.54 um, so the chip must confirm that the decimator fits and that its
stave outputs reach the notch's inner edge between y = 790.86 and 862.26
um. Every port arc moves (section 18.3), so the stave, beam and register
interfaces are timed again with the derivative's views.

18.2 Clock insertion
--------------------

The SRAMs' clock pins are clocked ahead of their bank output registers on
branches of their own, as in the deep-history derivative, so the clk
insertion that the Liberty states spans from the SRAM pins to the latest
register. The table gives it at zero slew, as ``scripts/liberty_insertion.py``
prints it (``make u65-signoff-step-u65-views-compare``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Corner
     - thrift_bf_u65, min to max (ns)
     - Release 2.1, min to max (ns)
   * - clk
     - slow
     - 1.105 to 1.347
     - 0.858 to 1.267
   * - clk
     - fast
     - 0.459 to 0.566
     - 0.420 to 0.601
   * - reg_clk
     - slow
     - 1.295 to 1.314
     - 1.376 to 1.408
   * - reg_clk
     - fast
     - 0.560 to 0.569
     - 0.582 to 0.597

The registers alone see 1.276 to 1.405 ns of insertion at the slow corner
(skew 0.130 ns) and 0.526 to 0.587 ns at the fast corner, by the project's
clock tree check of the routed layout, and the SRAM pins 1.164 to 1.239 ns
and 0.479 to 0.510 ns. The clk port drives the tree's root inverter
(sg13g2_inv_8) about 10 um from its pin, so no port buffer is added and the
chip's clock driver sees one inverter input on a short wire.
A chip that balances its own tree against the block must take the register
figures.

18.3 Port arcs against release 2.1
----------------------------------

The table gives the range of the change of each Liberty table's largest
value, by interface and arc, against the reference views, as
``scripts/compare_liberty.py`` lists them. A negative figure is a smaller
value in the derivative. Both views hold the same 627 tables.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Interface
     - Arc
     - Slow (ps)
     - Fast (ps)
   * - stave_*
     - setup
     - -1,077 to +1,187
     - -367 to +523
   * - stave_*
     - hold
     - -265 to +905
     - -162 to +238
   * - stave_tready
     - output
     - +358 to +407
     - +66 to +79
   * - beam_*
     - output
     - -207 to +469
     - -140 to +128
   * - beam_tready
     - setup, hold
     - +67 to +512
     - -35 to +334
   * - reg_*
     - setup
     - -15 to +164
     - -21 to +60
   * - reg_*
     - hold
     - -168 to -18
     - -61 to +3
   * - reg_*
     - output
     - -260 to -35
     - -84 to -6
   * - scan_*
     - setup, hold, output
     - -253 to +760
     - -105 to +223
   * - rst_n, test_mode
     - setup
     - +49 to +1,092
     - +15 to +507

Every arc stays within the port budgets of the specification, which the
sign-off checks.

18.4 Power and IR drop
----------------------

The derivative may spend at most 40.31 mW in release 2.1's frames window
(from 20,860 ns), release 2.1's goal. The table gives the sign-off's figures
by cell group beside release 2.1's, both from the workload's six frames, on
the layouts of runs st-u65c and st-21. The SRAM figures rest on the macros'
typical model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - thrift_bf_u65 (mW)
     - Release 2.1 (mW)
     - Change (mW)
   * - SRAM macros
     - 17.981
     - 17.981
     - +0.000
   * - Clock tree
     - 3.220
     - 3.549
     - -0.329
   * - Clock gates
     - 0.590
     - 0.585
     - +0.005
   * - Sequential cells
     - 9.377
     - 9.323
     - +0.053
   * - Combinational cells
     - 8.581
     - 8.650
     - -0.069
   * - Total
     - 39.749
     - 40.088
     - -0.339

The derivative now spends 39.749 mW, under the goal of 40.31 mW, because
its clock tree is built without sg13g2_inv_16. The earlier layout st-u65b,
whose tree held 27 of them, read 40.690 mW. The clock tree takes 0.329 mW
less than in release 2.1 (switching 0.208 mW, internal power 0.121 mW) with
1,613 cells against 1,853, and by unit (``make power-units``) the stave
writer takes 0.085 mW less and the crossbar 0.033 mW less, while the lanes
take 0.113 mW more.

The sign-off's static IR drop is 0.0671% on VDD and 0.0938% on VSS against
the 3% limit, with ideal supplies at the 26 and 24 pin shapes of the rails
on TopMetal1 (run st-u65c). A chip adds its own drop to the block's.

18.5 Coupling on the port nets
------------------------------

``make u65-port-coupling`` lists the coupling capacitance of each port net
and of the net one cell in, from the sign-off's extraction at the slow
corner. The table gives the largest of each interface on the layout of
run st-u65c beside release 2.1's (run st-21).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - thrift_bf_u65 (fF)
     - Release 2.1 (fF)
     - Largest neighbours in the derivative (fF)
   * - stave_*
     - 50.00, stave_tdata[15], one cell in
     - 39.80, stave_tdata[15], one cell in
     - 18.44, 17.14 and 3.74
   * - scan_*
     - 19.53, scan_out[2], one cell in
     - 0.80, scan_en, one cell in
     - 14.23, 5.10 and 0.20
   * - reg_*
     - 4.98, reg_wdata[16], one cell in
     - 7.46, reg_rdata[15], one cell in
     - 2.59, 1.95 and 0.44
   * - beam_*
     - 9.72, beam_tdata[15], one cell in
     - 3.88, beam_tdata[2], one cell in
     - 6.80 and 2.92
   * - clk, rst_n, test_mode
     - 0.63 or less
     - 0.16 or less
     -

The stave inputs' inner nets are long, because each bit feeds 64 staging
registers. The largest stave coupling is 1.26 times release 2.1's, while
that of the scan and beam interfaces grows to 19.53 and 9.72 fF (not
traced further). The timer counts coupling as load
only. Crosstalk on these nets was not analysed.
