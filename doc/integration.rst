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

Every figure in these notes names the run that gave it. Run so-5 is the last
sign-off (commit ea66007, SIGNOFF PASS). Run vw-1 wrote the views with
``make views`` and checked them with ``make check-views`` on the routed
layout of commit 9c3ef49, whose RTL, constraints and layout scripts are those
of ea66007. That layout has the standard-cell area of so-5 (625,687 um2).
Views and figures of vw-1 predate the register port change of commit 9bd53ec,
which adds one reg_clk flip-flop, and are built again with the next
sign-off.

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
   * - ``sdc/``
     - The block's constraints, copied when the views are written (sections
       7 and 8)

2 Abstract
==========

2.1 Outline
-----------

The block's origin is the lower-left corner of its bounding box, and the L
is the box less the notch at the upper right. The outline figures are given
below (run vw-1, from the LEF).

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
0.24 um short of the edge, and the Metal3 obstruction in that gap is opened
in front of each pin, one Metal3 spacing wider on either side, so that the
decimator's wires reach the pins from the notch.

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
pin on TopMetal2, and the block has no shape on it, so the chip can route
signals and its power grid across the block on TopMetal2. Metal1 to
TopMetal1 are blocked over the L.

3 Pins
======

Signal pins are rectangles of 1.0 um by 0.2 um, with the long side across the
edge, on one layer per edge. The table below gives the pins by interface
(run vw-1). Spans are pin centres, bits are placed in ascending order, and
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
capacitance in the Liberty is high: up to 0.102 pF on stave_tdata, 0.076 pF
on stave_tvalid and 0.159 pF on scan_in, against 0.020 pF on clk (slow
corner, run vw-1).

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

The straps are placed as follows (run vw-1, from the LEF). Each net has 28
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
each net fed over all of its pin shapes.

4.3 IR drop
-----------

The drop that a cell sees is the chip grid's drop up to the block's pins plus
the block grid's own drop, so the block's limit of 3% of the supply per rail
is its share of the chip's budget. The table gives the block's static drop
with the feed at its TopMetal1 pins, at the workload power of 31.1 mW at the
typical corner (run so-5). These figures are estimates, because they rest on
the typical-corner views, the SRAM's included.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Rail
     - Share
     - Block grid, measured
     - Left to the chip grid
   * - VDD
     - 3%
     - 0.052%
     - 2.948%
   * - VSS
     - 3%
     - 0.055%
     - 2.945%

5 Clocks
========

5.1 Clocks and insertion delay
------------------------------

The block has two clocks, clk (8.51 ns) and reg_clk (20.0 ns), which are
asynchronous to each other. Each has its own tree inside the block, from its
pin on the bottom edge. The clk tree reaches every register of the compute
domain and the clock pins of the eight SRAMs. The reg_clk tree reaches the
66 reg_clk registers of the register port, the two flip-flops of the
reg_rst_n synchronizer and the scan lockup latch.

The chip's clock tree balances against the block's insertion delay, which the
Liberty states as the minimum and maximum clock tree path of each clock pin.
The table gives them at zero slew on the clock pin (run vw-1). They are the
range of the clock's arrival over the block's sinks, without OCV, and equal
the arrivals that the flat design gives with the views' parasitics at both
corners (compared by hand in run vw-1). The Liberty tables rise with the slew
at the pin, by about 0.1 ns at 0.174 ns of slew for clk at the slow corner,
and the chip's tree reads them at its own slew.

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
     - 1.734
     - 1.917
     - 0.183
   * - clk
     - Fast
     - 0.685
     - 0.756
     - 0.071
   * - reg_clk
     - Slow
     - 1.837
     - 1.857
     - 0.020
   * - reg_clk
     - Fast
     - 0.778
     - 0.782
     - 0.004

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
       reg_clk cycle later than other requests (commit 9bd53ec). A request
       held through the release is served as a new request.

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
  its own hold time. The block's earliest clock to output (section 7.3)
  leaves more room in practice, but the constraints promise no more.

The block was closed with a hold uncertainty of 50 ps at the ports. Its worst
hold slack, +54.7 ps at the fast corner, is on a stave_tdata input (run
so-5), so the stave interface has little room for skew between the chip's
clock and the block's.

7.3 Arcs of the views
---------------------

The Liberty's port arcs are listed below as the timer reads them with the
hand-off's drivers, loads and 5% OCV, against the edge at the block's clock
pin (run vw-1). Setup and hold are the requirements of an input on that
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
     - -0.079 to 1.563
     - -0.078 to 0.571
   * - stave_tdata
     - Hold
     - 0.733 to 1.502
     - 0.344 to 0.595
   * - reg_addr
     - Setup
     - -1.006 to -0.975
     - -0.437 to -0.427
   * - reg_addr
     - Hold
     - 1.327 to 1.361
     - 0.566 to 0.575
   * - beam_tdata
     - Clock to output, latest
     - 3.841 to 4.363
     - 1.494 to 1.698
   * - beam_tdata
     - Clock to output, earliest
     - 2.413 to 2.705
     - 0.953 to 1.065
   * - reg_ack
     - Clock to output, latest
     - 2.614
     - 1.077
   * - reg_ack
     - Clock to output, earliest
     - 2.351
     - 0.970

8 Scan
======

The block has full scan on four chains, stitched by location after
placement. Each chain starts at its scan_in bit and ends at its scan_out bit.
A chain changes clock at most once, from reg_clk to clk, through a lockup
latch (``sg13g2_dllrq_1``) that is transparent while reg_clk is low. The
chains are listed below (run vw-1).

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
     - 68 on reg_clk, lockup latch ``scan_lockup_0``, 1,319 on clk
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 1,388
     - clk
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 1,387
     - clk
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 1,388
     - clk

The lockup latch adds no shift cycle, so a load takes 1,388 shift cycles at
25 MHz. In shift, scan_en and test_mode are high, and rst_n and reg_rst_n are
held inactive by the tester. The shift constraints therefore hold both resets
at 1 by case analysis and time no reset path. scan_en drives the scan enable
of every flip-flop and clock gate and forces the SRAM enables low, so shift
data never writes the history. The SRAMs' BIST inputs are tied inactive.

9 Timing views
==============

9.1 Sources
-----------

Each Liberty view is written by ``write_timing_model`` in a session of its
own, with only its corner loaded, from the routed database, the corner's SPEF
and the layout constraints, in which scan_en and test_mode are free. The
clocks are propagated and their source latency is zero. The sources of each
view are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - View
     - Standard cells
     - SRAM view
     - Parasitics
   * - ``thrift_bf_slow.lib``
     - sg13g2_stdcell_slow_1p08V_125C
     - RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C
     - ``thrift_bf_slow.spef``
   * - ``thrift_bf_fast.lib``
     - sg13g2_stdcell_fast_1p32V_m40C
     - RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C
     - ``thrift_bf_fast.spef``

Both SPEF files come from one extraction with the kit's nominal rules. The
slow file has the capacitance raised by 12% and the fast file lowered by 12%,
as the sign-off does, and the resistance is nominal in both.

9.2 SRAM view
-------------

The SRAM's timing and power come from the kit's Liberty views at slow,
typical and fast, as delivered. The SRAM is a black box in DRC, LVS and
extraction, so nothing inside it is checked or extracted. Its fast view is
at -55 C, against -40 C for the standard cells. Figures that rest on the
typical view (power and IR drop, section 4.3) are estimates. Timing of the
paths through the SRAM, the binding path among them, rests on the kit's
slow and fast views alone.

9.3 Closure margins
-------------------

The block was closed with 5% OCV on cells and nets, early and late, and
with the clock uncertainties below. The signed-off slacks were +1.199 ns
for setup (``func``, slow) and +0.0547 ns for hold (``func`` and ``shift``,
fast) (run so-5).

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
instance left without derate, the clock to output arcs came out 123 ps early
on reg_ack and 179 ps early on beam_tdata[0] at the slow corner (run vw-1).
The Liberty holds no clock uncertainty, which the chip applies itself.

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
LEF and Liberty. An arc passes when the two differ by at most 10 ps. The
largest differences are listed below (run vw-1).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arcs
     - Slow (ps)
     - Fast (ps)
     - Worst bit
   * - stave_tdata setup
     - +5.0
     - +3.7
     - stave_tdata[16]
   * - stave_tdata hold
     - -4.0
     - -3.2
     - stave_tdata[16]
   * - reg_addr setup and hold
     - +0.3, -0.3
     - +0.1, -0.1
     - reg_addr[1]
   * - beam_tdata clock to output
     - +3.8
     - +1.4
     - beam_tdata[26], beam_tdata[31]
   * - reg_ack clock to output
     - +1.4
     - +0.3
     - reg_ack

Both sides see the same boundary, so the difference is made of what the
interface model leaves out. The model presents each port, the clock pins
included, as one lumped capacitance, while the flat timer drives the port's
extracted RC network.
On stave_tdata[16], with 0.102 pF on the port, the driver comes out 6 ps
faster into the lumped load. The model's tables are also interpolated
linearly between their slew points, which lie at 0.097, 0.174 and 0.329 ns
around the port slews seen here, while the flat timer computes each stage at
its own slew. The derates themselves cause
no difference, because both sides carry the same 5%. The limit of 10 ps is
twice the largest difference seen, to leave room for the port wires of a
rebuilt layout, and below a fifth of the worst hold slack of run so-5. The
model's hold requirement on stave_tdata is up to 4 ps below the flat
design's, so the chip should close hold at the stave interface with at least
10 ps over the model.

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

In run vw-1 the check passed on the views and failed on each of these bad
inputs: a LEF without the pin reg_ack, a LEF without its OVERLAP shapes and
with one pin moved by 0.42 um, a slow Liberty without reg_ack, a slow Liberty
with the setup of stave_tdata[16] raised by 20 ps, a truncated fast Liberty,
a netlist with one cell of an unknown master, and a views folder without the
fast SPEF.

11 Known limits
===============

The list of open items of the sign-off is empty. The weaknesses below are
those that the project lists, followed by those found while writing the
views.

* The worst hold slack, +54.7 ps at the fast corner on a stave_tdata input
  path (run so-5), has little margin.
* The sign-off's RTL comparison rests 619 of 17,461 compare points, the
  lanes' partial products, on 20,000 random cycles rather than on a proof
  (run so-5).
* The SRAMs are the kit's black boxes in DRC and LVS.
* The crossbar region spans most of the die, because the rotation reaches
  all eight banks in both rows, so its usage is close to the whole die's.
* The reset edge check runs without delays. It shows when a signal changes
  against the clk edge, but not a real setup window, a glitch inside one
  time step or metastability, and it writes only coefficient word 0x40.
* The hold-off of the address and data registers during reg_rst_n relied on
  the reset reaching their clock gate's enable before it cleared the request
  register. Commit 9bd53ec drives that enable from the capture flag alone,
  which has not yet been through a sign-off.
* Outcomes within a clk cycle of a reset are fixed to the edge in the
  Thrift-BF Specification, and the bench derives those edges from the ports
  with the schedule at LANES = 8. LANES = 4 was not run.
* The views and every figure of run vw-1 are of the layout before commit
  9bd53ec. The chain lengths, pin capacitances, insertion delays and arcs
  change when the layout is built again.
* The clock tree report of ``make layout-checks`` extracts parasitics that do
  not reach the timer, so it times the trees without wires. On the layout of
  run vw-1 it gave 1.115 to 1.407 ns for the clk registers at the slow
  corner, 0.5 to 0.6 ns below the views. The insertion delays of section 5.1
  come from the views.
* The SDC in the views sources the sign-off command's SDC helper by an
  absolute path (``/opt/signoff/sdc.tcl``) for the mean clock arrival, so a
  chip flow without that file cannot read the port budgets as delivered.
* Only the two signed-off modes are constrained. Scan capture (test_mode
  high, scan_en low) has no constraints of its own.
* The SPEF scales capacitance only. Resistance is nominal at both corners.
* The Liberty is checked against the flat design on the stave_tdata,
  reg_addr, beam_tdata and reg_ack arcs only. Its clock tree paths were
  compared by hand once (section 5.1), and the other ports' arcs and its
  minimum period were not compared.
