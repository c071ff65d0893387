=========================
Thrift-BF Specification
=========================

1 Design
========

Thrift-BF is the 128-beam commutating beamformer of the omni-sonar receiver.
The transducer is a cylinder of 64 staves with two vertical rows each, so the
block receives 128 channels of 16-bit two's complement samples at 50 kS/s. For
every stave sample it forms 64 beams in a horizontal fan and 64 beams in a
tilted fan, and sends them out as 24-bit beam values.

A frame is the 128 beams formed from one stave sample. The block is hardened
flat on IHP SG13G2 as the single level ``thrift_bf``, clocked at 117.5 MHz
(8.51 ns), with eight RM_IHPSG13_1P_512x16_c2_bm_bist single-port SRAMs and
about 30,000 standard cells. The compute clock gives 2,350 cycles per stave
sample, and a frame takes 16 + 8,192/LANES + 8 cycles (section 4).

LANES is the sizing parameter of the top module and the only one. It takes the
values 4 and 8, because the fixed rotation gives every lane one bank per cycle
only when LANES divides the eight banks. LANES is set to the value whose
synthesized cell count lies nearest 30,000 (see the README's results table).

2 Units
=======

The units are listed below in data-flow order with their module names. The
cell figures are the first estimate at LANES = 8, before scan insertion and
repair.

.. list-table::
   :header-rows: 1
   :widths: 22 18 48 12

   * - Unit
     - Module
     - Function
     - Cells
   * - Input unpacker and write scheduler
     - ``stave_writer``
     - Accepts stave beats, holds one complete set in eight bank queues of
       16 x 16 bits, writes all banks in parallel in the 16 write cycles and
       clears the banks after reset
     - 4,500
   * - Delay-buffer bank (x8)
     - ``delay_bank``
     - SRAM behind ``bank_sram`` and the 16-bit bank output register beside
       its data pins
     - 400 each
   * - Sequencer
     - ``beam_sequencer``
     - Beam, tap and read counters, address formation, address registers,
       rotation select and output credit
     - 1,200
   * - Crossbar
     - ``stave_crossbar``
     - Address rotation from lanes to banks and data rotation from banks to
       lanes
     - 1,500
   * - Lane (x LANES)
     - ``beam_lane``
     - Coefficients of its taps for both fans, lane input register,
       interpolation, shading and lane accumulator
     - 2,300 each
   * - Beam adder
     - ``beam_adder``
     - Sum of the lane accumulators, rounding and the 24-bit result
     - 1,500
   * - Output FIFO
     - ``beam_fifo``
     - Eight entries and the AXI4-Stream master
     - 700
   * - Register port
     - ``reg_port``
     - Request/acknowledge port, handshake crossing, register decode and
       coefficient write broadcast
     - 900
   * - Wrappers
     - ``bank_sram``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - Kit SRAM, kit clock gate ``sg13g2_slgcp_1``, two-flop synchronizer and
       reset synchronizer
     - 300

The total is about 29,000 cells. About 5,400 of them are flip-flops, of which
2,048 form the staging array and 1,344 hold the coefficients.

3 Read schedule and arithmetic
==============================

3.1 Beams, staves and taps
--------------------------

Beam b = 64 fan + k, where fan 0 is the horizontal fan, fan 1 the tilted fan
and k = 0 to 63 the beam direction. Beam k uses the 16 staves
s = (k - 8 + p) mod 64 for the sector positions p = 0 to 15, and both rows of
each, so it has the 32 taps t = 2p + row. Every beam of a fan uses the same
coefficient set on rotated staves.

Stave s is stored in bank s mod 8 as channel c = 2 (s div 8) + row, at SRAM
address 32 c + slot. Each channel keeps 32 samples of history. Sample n of a
channel is in slot n mod 32, and a read at integer delay d takes slot
(w - d) mod 32, where w is the slot of the newest sample. The sample d frames
old is written x[d], so x[0] is the sample of the current set. After rst_n the
banks are cleared, and samples older than the first set read as zero.

3.2 Lane schedule
-----------------

Positions p and p + 8 always share a bank, because (k - 8 + p) mod 8 equals
(k + p) mod 8. At LANES = 8, lane j serves positions j and j + 8 and reads
bank (k + j) mod 8 for the whole beam, so the eight lanes read eight different
banks in every cycle. A tap needs two reads from one bank (delays d and d + 1),
so each lane finishes one tap every two cycles and its four taps in a beam of
eight cycles.

At LANES = 4, lane j serves positions j, j + 4, j + 8 and j + 12 and reads bank
(k + j + 4h) mod 8, where h alternates between the two pairs of positions. A
beam then takes 16 cycles.

3.3 Arithmetic
--------------

Each tap has a coefficient for each fan, made of an integer delay d (0 to 31),
a fraction f (0 to 15, in units of 1/16) and a shading w (12-bit two's
complement in Q1.11, from -1 to 1 - 2^-11). The beam is computed exactly, with
the widths below, and rounded only once.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Quantity
     - Definition
     - Width
     - Unit
   * - Interpolated sample v
     - (16 - f) x[d] + f x[d + 1]
     - 20 bits signed
     - 1/16
   * - Product
     - v w
     - 32 bits signed
     - 2^-15
   * - Beam sum S
     - Sum of the 32 products of the beam
     - 37 bits signed
     - 2^-15
   * - Beam value
     - S / 2^15 rounded, then saturated
     - 24 bits signed
     - 1

The interpolated sample lies from -2^19 to 524,272 and the product within
+-2^30. The beam value is S / 2^15 rounded to the nearest integer with ties
away from zero, that is (S + 2^14) >> 15 for S >= 0 and -((-S + 2^14) >> 15)
for S < 0, where >> is the arithmetic right shift. The rounded value is then
saturated to the range -2^23 to 2^23 - 1.

Because no sample exceeds 2^15 in magnitude and no shading exceeds 1, the
rounded value lies within +-2^20, so the saturation can never change a value. The extreme 2^20 = 1,048,576 is reached
when every sample is -32768 and every shading -2048. The RTL carries the
rounded sum sign-extended to 24 bits. The reference model keeps the
saturation, and the testbench asserts that the model's saturation never
changes a value.

3.4 Delay range rule
--------------------

A read at d + 1 = 32 would fall outside the 32-sample history, so d = 31 is
allowed only with f = 0. A coefficient write with d = 31 and f > 0 is refused.
It leaves the coefficient unchanged and sets STATUS.COEF_RANGE. A write with
d = 31 and f = 0 is accepted. After rst_n every coefficient is zero, so every
beam is zero until coefficients are loaded.

4 Pipeline
==========

The read path has one register at the end of each stage. The table below gives
the stages at LANES = 8.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Stage
     - Register at the end
     - Path into it
   * - S0
     - Sequencer address register (one per lane)
     - Counters, lane delay select and address sum
   * - S1
     - SRAM address capture
     - Address rotation and the wire to the bank (hop 1)
   * - S2
     - Bank output register
     - SRAM clock to A_DOUT
   * - S3
     - Lane input register
     - Data rotation and the wire to the lane (hop 2)
   * - S4 to S6
     - Lane pipeline
     - Interpolation, shading product and lane accumulation
   * - S7 to S9
     - Adder pipeline and FIFO entry
     - Sum of the lanes and rounding

The two hops stay single-cycle, because the read schedule fixes them. The
rotation amount k mod 8 (and h at LANES = 4) travels with each read. Hop 1
uses the copy registered beside the S0 address register, and hop 2 a copy
delayed by two cycles, which lines up with the bank output register. A single
rotation register for the whole beam would send the last two reads of every
beam through the rotation of the next beam.

A frame is exactly 16 + 8,192/LANES + 8 clk cycles long when beam_tready is
held high, which is 1,048 cycles at LANES = 8 and 2,072 at LANES = 4, against
the 2,350 cycles of one stave sample. The frame cycles are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Cycles
     - Number
     - Use
   * - Write
     - 16
     - Write cycle c writes channel c of every bank at slot w + 1
   * - Read
     - 8,192/LANES
     - 128 beams of 64 reads each, LANES reads issued at S0 in every cycle
   * - Drain
     - 8
     - The last reads of beam 127 pass stages S1 to S6 and the lane
       accumulators hand the beam to the adder

The drain cycles belong to the frame because the lanes read the coefficients
until the last beam has left them. The next frame starts in the cycle after
the drain when its set is complete and no coefficient write is pending
(section 5.1). The first beam_tvalid follows the start of a frame by about 30
cycles at LANES = 8 and about 40 at LANES = 4. The end of a frame fixes the
beam latency N, which the testbench uses: with beam_tready held high,
beam_tvalid rises with beam 127 of a frame at the N-th clk edge after the edge
at which BUSY falls at the end of that frame. N is 2 at LANES = 8 and 1 at
LANES = 4, where the adder tree has one level fewer. The testbench takes N
from its ``+beam_latency`` setting, 2 by default, which a product's design
description gives where it differs.

5 Frame control and flow control
================================

5.1 Frames
----------

A frame starts when the staging array holds a complete set, no frame is
running and no coefficient write is pending. Where a coefficient write is
pending in the same cycle, the write is applied first and the frame starts
afterwards, so writes are never starved by sustained traffic. If the frame
before ends at clk edge F, the write loads at edge F + 2 (section 6.3), the
handshake raises its acknowledge level at edge F + 4, and the next frame's
first write cycle begins at edge F + 5 instead of F. With sets back to back,
at most one coefficient write is applied between two frames, because the next
request can only follow the acknowledge, which comes after the next frame has
started. On an idle block the write may already be under way when the set
completes, and the frame then waits only for the rest of it. A write that the
compute side sees 1, 2, 3 or 4 clk cycles before the edge that takes beat 63
delays the frame by 4, 3, 2 or 1 cycles, and one seen 5 or more cycles before
does not delay it.

A frame runs (STATUS.BUSY high) for exactly its cycles, from its first write
cycle until its last beam has left the lanes. The slot w of the newest sample
starts at 31 after rst_n, so the first set is written to slot 0, and every
frame advances w by one. FRAME_COUNT increments by one when BUSY falls, and
wraps at 32 bits.

5.2 Stave stream
----------------

A set is 64 beats carrying staves 0 to 63 in order, with stave_tlast on beat 63
only. Each beat carries the row 0 sample in stave_tdata[15:0] and the row 1
sample in stave_tdata[31:16]. The staging array holds one set. stave_tready is
high whenever the staging array does not hold a complete set, so the next set
can be accepted while a frame runs. When a complete set is waiting and a frame
is still running, stave_tready stays low, and it rises after the last write
cycle of the frame that consumes the set. stave_tready is also low during
rst_n and during the bank clear that follows it.

A beat counter runs from 0 to 63. A set is discarded in two cases:

* stave_tlast arrives on a beat i < 63. STATUS.FRAMING is set, and the next
  beat is beat 0 of a new set. The early stave_tlast itself ends the
  discarded set, so a complete set that follows it is accepted. This is the
  case when rst_n interrupts a set and the source then sends the rest of it.
* Beat 63 arrives without stave_tlast. STATUS.FRAMING is set, and beats are
  accepted with stave_tready high and dropped up to and including the next beat
  with stave_tlast. The beat after that is beat 0 of a new set.

A discarded set never starts a frame and never changes the bank history.

5.3 Beam stream
---------------

The beams of a frame leave in the order b = 0 to 127, with beam_tuser = b and
beam_tlast on beam 127. beam_tdata[23:0] carries the beam value and
beam_tdata[31:24] its sign extension. The output FIFO has eight entries. The
sequencer issues a beam only when the FIFO has room for it, counting the beams
in flight, so backpressure on beam_tready delays beams and never drops them. A
frame under backpressure takes longer, and BUSY stays high until its last beam
has left the lanes.

5.4 Throughput
--------------

With sets offered back to back (stave_tvalid held high with data) and
beam_tready held high, consecutive frames follow with no idle cycle, except
for the 5 cycles of a coefficient write that waits for the end of a frame, or
up to 5 where reg_rst_n cuts its request (section 6.2). The beam_tlast
transfers of consecutive frames are then exactly 16 + 8,192/LANES + 8 cycles
apart.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The block has two clocks, listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Period
     - Domain
   * - clk
     - 8.51 ns (117.5 MHz)
     - Everything except the request side of the register port
   * - reg_clk
     - 20.0 ns (50 MHz), asynchronous to clk
     - Register port request and acknowledge side

There are two modes. Mode ``func`` is the functional mode. In mode ``shift``,
both clock ports carry the 25 MHz (40 ns) tester clock in phase, and the
constraints time the two clocks together.

6.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
through ``reset_sync``. There are two reset synchronizers, rst_n into clk and
reg_rst_n into reg_clk. When test_mode is high, the reset pins drive the
flip-flops directly. No port accepts a transfer while the logic behind it is in
reset. The effect of each reset asserted alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect of this reset alone
   * - rst_n
     - The running frame stops. The staging array, FIFO, coefficients, STATUS,
       FRAME_COUNT and w are cleared, including a coefficient written just
       before. stave_tready and beam_tvalid are low. After release the banks
       are cleared in 512 cycles, all banks in parallel, and then stave_tready
       rises (the exact count is given below the table). The register
       handshake is not reset by rst_n. A request that arrives during rst_n or
       the bank clear waits and is served after the bank clear, so a read
       returns the cleared values and a coefficient write applies. A
       coefficient write whose register has not loaded when rst_n is
       asserted, such as one waiting for BUSY to fall, also waits for the
       bank clear.
   * - reg_rst_n
     - reg_ack is low and the request register is cleared. The address, data
       and reg_we registers keep their values until the reset is released.
       The compute side of the handshake has no reset. It sees the request
       fall through the request synchronizer, at the second clk edge after
       the request register is cleared. An access that starts at that edge
       or earlier is applied whole, and one that would start later, such as
       a coefficient write waiting for BUSY to fall, is abandoned. A
       coefficient write starts at the edge before its register loads. A
       write that has been applied stays applied, and its acknowledge is
       discarded. A coefficient write that waits for a frame end can delay
       the next frame by up to 5 clk cycles, whether it is applied or
       abandoned. With sets back to back and the frame ending at edge F, a
       request that the compute side sees fall at an edge X from F to F + 4
       makes the next frame start at edge X + 1 instead of F. Otherwise
       frames and streams carry on unaffected, and the first request after release is served
       normally, one reg_clk cycle later than other requests (see below).
       STATUS and FRAME_COUNT keep their values.

With both resets asserted together, the effects of both apply. reg_rst_n
abandons the access in progress, a coefficient write waiting for BUSY to fall
included, so rst_n leaves every coefficient cleared. A request raised after
both releases, in either order, is served after the bank clear.

Both clocks must run while their resets are asserted. Outside its reset,
either clock may be held low for any time, and its domain carries on where it
stopped. The compute side of the handshake reaches its idle state within
three clk edges of reg_rst_n, and STATUS.FRAMING, STATUS.COEF_RANGE,
STATUS.STALL (release 2.1) and FRAME_COUNT are cleared within three clk edges
of rst_n.

The release of rst_n is counted in rising edges of clk at which rst_n is
already high, the first of them being edge 1. With test_mode low, the reset
synchronizer takes edges 1 and 2, the bank clear writes address a at edge
a + 3 (a = 0 to 511), and stave_tready rises at edge 514, so that the first
beat can be accepted at edge 515. With test_mode high, rst_n drives the
flip-flops directly, the clear starts two edges earlier, and stave_tready
rises at edge 512. The same two-edge release applies to reg_rst_n in reg_clk.
The capture flag of section 6.3 is then set at the next reg_clk edge, so the
request register can first take reg_req at edge 4 after the release of
reg_rst_n (edge 2 with test_mode high).

6.3 Register handshake crossing
-------------------------------

The request/acknowledge handshake is four-phase and crosses on levels. Every
reg_* port has its register in reg_clk, and reg_req, reg_we, reg_addr and
reg_wdata are captured on one reg_clk edge. The address, data and reg_we
registers have no reset and load only at reg_clk edges where a capture flag
is set, so they are stable whenever the request is high. The flag is the
complement of the request register's next value, and reg_rst_n clears both.
The request register can only rise at an edge where the flag is set, which
makes the first request after reg_rst_n one cycle later than others.

The request register, reset by reg_rst_n, crosses into clk through a two-flop
synchronizer. The compute side copies address and data on the rising
synchronized request and applies the access whole, never in part. Its
acknowledge level returns through a two-flop synchronizer, while its read data
stay in a clk register. When the synchronized acknowledge rises, a 32-bit
reg_clk register loads the read data, and reg_ack rises from a reg_clk flop one
cycle later. The compute side loads its read data register no later than it
raises the acknowledge level and holds it until the synchronized request
falls, so the read data are stable whenever reg_clk loads them.

A register that one reset clears and logic of the other reset domain reads
must change only on a clk edge. An asynchronous clear in the middle of a clk
cycle could otherwise drop a write enable inside a clock gate's setup window,
so that a 21-bit coefficient word loads in part, or change a read value while
the read data register loads it. The rules below follow from this.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Reset
   * - Compute side of the handshake (request synchronizer, pending and
       acknowledge flags, access copy, read data)
     - None. While reg_rst_n is asserted the request register is low, and the
       compute side follows it through the request synchronizer. rst_n does
       not reach it, so a reset of the compute domain only holds off service
       and cannot cut an acknowledge short.
   * - Address, data and reg_we registers
     - None. They load only at reg_clk edges where the capture flag is set.
       reg_rst_n, through its reset synchronizer, clears the flag, so they
       stay stable for as long as the compute side can copy them after a
       reset has cleared the request register. The flag alone drives their
       clock gate's enable, so an asserted reset can only close the gate,
       whichever of the flag and the request register it reaches first.
   * - STATUS.FRAMING, STATUS.COEF_RANGE, STATUS.STALL and FRAME_COUNT
     - Cleared on one clk edge by rst_n through a two-flop synchronizer.
       No set term can pulse while rst_n clears the stave writer's flops,
       whose clears land at different instants. FRAMING's term is a flop
       that rst_n clears, so FRAMING is set one clk edge after the edge
       that takes the misplaced beat, and a pulse that this flop takes at
       the assertion is cleared with it. STALL's term is an AND of flops that
       rst_n clears, so it can only fall. COEF_RANGE and FRAME_COUNT take
       terms from clk flops without an asynchronous clear.
   * - STATUS.BUSY
     - None. BUSY is read from a copy of the sequencer's frame state taken
       at every clk edge. rst_n clears the frame state at once, and the copy
       follows at the next clk edge, so the read value changes only on clk
       edges. A read applied at clk edge E returns the frame state sampled
       at edge E - 1. With rst_n asserted between edges E0 and E1, a read
       applied at E1 returns BUSY as before the reset and one applied at E2
       or later returns 0. Release 1.0 read the frame state itself.
   * - End of the bank clear, as the handshake sees it
     - Taken from the bank clear through a two-flop synchronizer in clk.
       Reads and writes other than coefficient writes wait for it.
   * - End of a coefficient write
     - The sequencer applies a waiting coefficient write while no frame runs.
       If BUSY falls at clk edge F, the write enable and a done flag rise at
       edge F + 1 and the coefficient register loads at edge F + 2, where the
       synchronizer's first stage also takes the done flag. rst_n clears the
       flag. The handshake takes it through a two-flop synchronizer and
       raises its acknowledge level two clk edges after the load. A write whose register has not loaded when rst_n is
       asserted is therefore not seen done, stays pending and is applied
       after the bank clear.

Apart from the request and acknowledge levels, the address, data and read data
that they qualify, and the two reset synchronizers, nothing crosses between the
clock domains.

7 Ports and registers
=====================

Every port, its budget and every register with its bit fields are given in the
Thrift-BF Interface, together with the outcome wherever requests can meet on
one address or resource.

8 Floorplan and clocking
========================

8.1 Outline
-----------

The outline is an L. Its bounding box is W x H with W = 1.6 H, and the
upper-right notch of 0.4 W x 0.45 H holds the decimator, so it contains no
cells, wires or grid. The L covers 0.82 W H. The hand-off LEF marks the L with
OVERLAP shapes.

The free area is the L less the SRAMs and their halos. It is sized for 46%
utilization by the standard-cell area A_cell of the first synthesis. The
quantities are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Quantity
     - Formula
     - Value
   * - A_SRAM
     - 8 x 236.8 um x 191.34 um
     - 362,474 um^2
   * - A_halo
     - 8 x ((236.8 + 40)(191.34 + 40) - 236.8 x 191.34) um^2
     - 149,805 um^2
   * - A_free
     - 0.82 W H - A_SRAM - A_halo = 1.312 H^2 - 512,279 um^2
     - A_cell / 0.46
   * - H
     - sqrt((A_cell / 0.46 + 512,279 um^2) / 1.312)
     - From the first synthesis
   * - W
     - 1.6 H
     - From the first synthesis

A_halo counts a full 20 um ring around every SRAM. Where a ring meets the core
edge it overstates the halo, which errs toward a larger outline. The first
estimate was W = 2,000 um and H = 1,250 um, which corresponds to A_cell of
about 707,000 um^2. The layout flow computes the free area exactly, with the
core margins (10.08 um across, 7.56 um up and down), the notch and the halos
clipped to the core, and steps H in whole rows and W in whole sites.

The RTL and the outline are frozen. The outline was set at the freeze from the
standard-cell area of the first routed design (633,982 um^2, with scan, clock
tree and repair) at 46% utilization, and it never grows afterwards. The frozen
figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Bounding box W x H
     - 1,923.36 x 1,202.04 um
   * - Bounding-box area
     - 2,311,956 um^2
   * - Notch, lower-left corner
     - (1,153.92, 661.50) um
   * - Free area
     - 1,383,495 um^2
   * - Banks on the top and bottom edges
     - 4 and 4 (0.6 W = 1,153.9 um)

The layout check holds the routed design to at most 48% utilization of the
free area. That is the frozen 46% plus two points for growth after the
freeze: the post-route ECO added about 0.7 points with about 1,050 hold cells,
and two points (about 27,700 um^2) leave room for several such rounds. A
layout above 48% means that the netlist or the repairs have grown past what
the frozen outline was sized for, and the cause must be found before the
layout is accepted.

8.2 SRAM placement
------------------

The SRAMs measure 236.8 x 191.34 um, have all their pins on one long edge and
block Metal1 to Metal4. They stand in two rows on the outer edges of the L.
Banks 0 to 3 lie along the top edge of the left arm in orientation R0, with
their pins facing down into the core. Banks 4 to 7 lie along the bottom edge,
right of the pin field, in orientation MX, with their pins facing up.

Every SRAM has a 20 um halo. The halo is kept at 20 um because each bank output
register must sit within 30 um of its SRAM's A_DOUT pins. The top row holds
four banks only while the left arm is wide enough for four macros, the two
halos between each pair of neighbours and both core margins m:

   0.6 W >= 4 x 236.8 + 6 x 20 + 2 m = 1,067.2 um + 2 m

With the core margins this is about 1,100 um, so four banks fit on top while W
is at least about 1,830 um. If the outline from the utilization is narrower,
three banks go on top and five along the bottom edge, which is W long.

8.3 Logic and pins
------------------

Logic is placed by data flow. The lanes, sequencer and crossbar lie next to the
inside corner of the L, between the two SRAM rows. Each bank output register
lies within 30 um of its SRAM's data pins, and each bank's staging queue lies
beside its bank. The beam adder and FIFO lie between the lanes and the left
edge, and the register port lies bottom left.

Pins are placed by interface. The table below gives their edges.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Edge
   * - stave_*
     - Vertical inner edge of the notch
   * - beam_*
     - Left edge
   * - reg_*, clk, reg_clk, rst_n, reg_rst_n, scan_*, test_mode
     - Bottom edge, left of the bottom SRAM row

Every signal port has one buffer, and that buffer is placed at its pin after
detailed placement. The port then drives only a short wire and the buffer's
input, so that the chip's driver sees a small load and the block's timing
model, which can only lump a port's wire into the pin, stays close to the
flat design. The staging array, which the stave inputs feed, lies several
hundred microns from the notch edge, and the scan ports' chain ends lie
across the block.

8.4 Routing and power grid
--------------------------

Signals route on Metal1 to Metal5. Only Metal5, which runs horizontally,
crosses the SRAMs. The power grid uses the following layers:

* Metal1 rails along the standard-cell rows.
* TopMetal1 vertical straps over the whole L.
* Metal5 horizontal straps over the SRAM rows, which join the SRAMs' Metal4
  VDD!, VDDARRAY! and VSS! pins. Their pitch leaves at least 70% of the Metal5
  tracks over the macros to signals.

The block's supply pins are on TopMetal1. TopMetal2 is left to the chip and
carries nothing of the block. The static IR drop is at most 3% of the supply on
each rail.

Congestion is judged after global routing, which must end with no overflow
anywhere on the die. The crossbar region is the set of GCells that the global
routes of the hop nets cross, and a via counts for the GCell it stands in. The
hop 1 nets are all nets in the fan-in of the SRAM A_ADDR pins back to the
registers that drive it (the S0 address registers and the rotation amount
beside them). The hop 2 nets are the nets on the paths from the bank output
registers to the lane input registers, which leaves out the nets of the hop 2
rotation select. On each of Metal1 to Metal5, the wires in the region may
take at most 90% of the tracks that blockages and the router's layer
adjustments leave free. The worst GCell and the number of GCells above 90% are
reported for each layer but are not judged, because a GCell holds only a few
free tracks on the lower layers and is often full on its own.

8.5 Clock structure
-------------------

The clock pins enter on the bottom edge. The clk tree reaches every flip-flop
and clock gate of the compute domain and the A_CLK pins of the eight SRAMs.
The SRAM clock is balanced with its bank output register, because the path
from A_CLK through A_DOUT into that register is the binding path (section 9).
The hold time of the SRAM address pins depends on the slews and reaches
1.38 ns at the slow corner and 0.64 ns at the fast corner over the Liberty
tables. Hop 1 must cover it with its own delay or with hold repair. The reg_clk tree serves only the reg_clk registers of the
register port, which lie bottom left.

The tree builder is given a skew target of 0.15 ns. The design needs no
tighter bound than the conditions below, so a measured skew above that target
is accepted while all of them hold:

* every bank output register is clocked no earlier than its SRAM, so that the
  skew adds to the binding read path's time instead of taking from it,
* the registers on port paths stay within the sign-off's port skew bound (2%
  of the period or 300 ps of the mean arrival),
* hold is met at both corners with the hold repairs' 0.1 ns margin,
* setup keeps at least 0.43 ns (5% of the period) at the slow corner in
  ``func``, and
* the skew stays at or below release 1.1's 0.184 ns.

Releases 1.0 and 1.1 were signed off when the last two conditions read
"setup keeps at least 1 ns", with no upper bound. The spread of clk arrivals
over its flip-flops is larger at the slow corner (0.136 ns in release 2.0,
without OCV) than at the fast corner (0.082 ns), where hold binds. The clock
report (``make check-clock-tree``) judges the skew at the slow corner against
the 0.15 ns target, the latest register against 1.8 ns, and each SRAM's
clock against its output registers at both corners. Section 14.2 describes
the tree of release 2.0.

9 Timing budget
===============

Timing is signed off at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C for the standard cells, with the SRAM's 1.32 V, -55 C view),
with extracted parasitics and 5% OCV on cells and nets. Setup must hold at the
slow corner and hold at both corners. The clock figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Clock
     - Period
     - Setup uncertainty (3%)
     - Hold uncertainty
     - Left for logic
   * - clk
     - 8.51 ns
     - 0.256 ns
     - 50 ps
     - 8.25 ns
   * - reg_clk
     - 20.0 ns
     - 0.6 ns
     - 50 ps
     - 19.4 ns
   * - Tester clock (``shift``)
     - 40.0 ns
     - 1.2 ns
     - 50 ps
     - 38.8 ns

Every port is driven by an ``sg13g2_buf_4``. Outputs drive 10 fF, and the
beam_* outputs 20 fF. The budget of an interface applies to its inputs as input
delay and to its outputs as output delay. The port register stays at the pin,
and the table gives what is left inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - Interface
     - Clock
     - Budget outside
     - Left inside
   * - stave_*
     - clk
     - 2.98 ns (35%, the decimator abuts the block)
     - 5.3 ns (8.51 - 0.256 - 2.98)
   * - beam_*
     - clk
     - 4.26 ns (50%, across the die)
     - 4.0 ns (8.51 - 0.256 - 4.26)
   * - reg_*
     - reg_clk
     - 9.0 ns (45% of 20 ns)
     - 10.4 ns (20.0 - 0.6 - 9.0)
   * - scan_in, scan_out
     - Tester clock
     - 16 ns (40% of 40 ns)
     - 22.8 ns
   * - rst_n, reg_rst_n
     - None
     - Asynchronous
     - Release timed at the synchronizers
   * - scan_en, test_mode
     - None
     - Static, held by case analysis
     -

The internal paths of the compute clock are estimated below against the
8.25 ns left after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Path
     - Estimate
     - Note
   * - SRAM clock to bank output register
     - 6.9 ns (6.56 x 1.05) + 0.3 ns
     - The binding path. The register stays beside the pins
   * - Hop 1, address register to SRAM
     - 0.4 + 0.8 (rotation) + 1.5 (wire) ns
     - Address setup of the SRAM is negative
   * - Hop 2, bank output register to lane
     - 0.4 + 1.5 (wire) + 0.8 (rotation) + 0.2 ns
     -
   * - Lane product and accumulation
     - Two to three stages
     - 21 x 12 multiplier without full-adder cells

The SRAM clock to A_DOUT delay ranges from 6.14 to 6.56 ns over the slow
Liberty table. Every flip-flop is a scan flip-flop after insertion, which adds
about 0.18 ns to each path at the slow corner.

9.1 Timing exceptions
---------------------

Every timing exception has a written reason in the constraints. The
exceptions of each sign-off mode are listed below with the endpoints that
each covers, as ``make exceptions-report`` counts them on the routed layout.
Each bound of one clk period (8.51 ns, taken without clock latency) is paired
with a hold false path over the same objects, which covers the same
endpoints.

.. list-table::
   :header-rows: 1
   :widths: 9 27 34 8 22

   * - Mode
     - Exception
     - From and to
     - Endpoints
     - Reason
   * - func
     - Bound 8.51 ns, no hold
     - request_q to the request synchronizer's first stage
     - 1
     - Level crossing into clk
   * - func
     - Bound 8.51 ns, no hold
     - address, data and reg_we registers to the access copy
     - 30
     - Held stable while the copy can load (section 6.3)
   * - func
     - Bound 8.51 ns, no hold
     - ack_level_q to the acknowledge synchronizer's first stage
     - 1
     - Level crossing into reg_clk
   * - func
     - Bound 8.51 ns, no hold
     - read_data_q to reg_rdata
     - 32
     - Held stable while reg_rdata loads (section 6.3)
   * - func
     - Bound 8.51 ns, no hold
     - rst_n and reg_rst_n to the two reset synchronizers and the test-mode
       reset selects
     - 6
     - Asynchronous assertion, synchronous release
   * - func
     - Bound 8.51 ns, no hold
     - chain input or clk register to the scan data pin of the first
       reg_clk flop of a chain
     - 1
     - Scan hop, no data with scan_en low
   * - func
     - Bound 8.51 ns, no hold
     - lockup latch to the scan data pin of the next clk flop
     - 1
     - Scan hop, no data with scan_en low
   * - func
     - Case analysis
     - scan_en = 0, test_mode = 0
     - n/a
     - Functional mode
   * - shift
     - Case analysis
     - scan_en = 1, test_mode = 1, rst_n = 1, reg_rst_n = 1
     - n/a
     - The chains shift with both resets held inactive by the tester

The scan hop bounds name only the scan data pins that a register of the other
clock, or a chain input, reaches through the stitched chains, and their launch
points. A later chain order therefore cannot place a functional path under
them. In shift mode no reset path is timed, because the tester holds both
resets inactive while the chains shift. A reset during shift is not a
supported test step.

No multicycle path is set, and every false path is a hold false path between
clk and reg_clk or from an asynchronous reset port. No exception lies inside
one clock.

The layout flow uses its own constraints, which leave scan_en and test_mode
free so that the shift paths are repaired as well. They add one-period bounds
on scan_en into reg_clk and on test_mode, and one-period bounds on every scan
hop between the clocks with the hold check kept. Sign-off does not read them.

9.2 Hold margin
---------------

Hold is repaired to a margin of 0.1 ns beyond the 50 ps hold uncertainty. The
repairs after the clock tree and after global routing work on estimated
parasitics, and the routed wires of the long clk tree and of the input paths
read up to about 60 ps differently once extracted. A post-route ECO therefore
extracts the routed design, reads it at both corners (capacitance +12% at the
slow corner and -12% at the fast corner) and repairs setup and hold in a
functional and a shift pass before the routing is finished. The ECO and
the views extract with the via resistance of the kit's technology LEF, as the
sign-off does, because the database keeps the flow's layer values, which give
the vias a tenth of it. The ECO aims hold 20 ps past the 0.1 ns margin, since
the new cells' nets are only estimates until they are routed.

10 Scan and clock gating
========================

The block has full scan on four balanced chains, with scan_in[3:0] and
scan_out[3:0]. The chains are stitched by location after global placement, and
a lockup latch (``sg13g2_dllrq_1``) is inserted where a chain passes from
reg_clk to clk. The RTL ties scan_out low until the chains are stitched. Shift
runs at 25 MHz in mode ``shift``.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with scan_en on SCE.
They gate each coefficient word, each staging beat group, the lane pipeline
stages and each FIFO entry. The SRAM enables are forced low while scan_en is
high, so shift data never writes the history. The SRAMs' BIST inputs are tied
inactive and A_DLY is tied high. In functional use scan_en and test_mode are
low. While the chains shift, the tester holds rst_n and reg_rst_n high, and
the shift mode's constraints hold them so by case analysis.

11 Sign-off names
=================

The sign-off names are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - ``thrift_bf``
   * - Configuration
     - signoff/thrift_bf.toml (releases 1.0 and 2.0; release 1.1 used
       signoff/thrift_bf_eco.toml at commit 93f75bb under this name) and
       signoff/thrift_bf_eco.toml, named ``thrift_bf_eco`` (release 2.1),
       both of which include the locked signoff/thrift_bf.limits.toml
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``clk``, ``reg_clk``
   * - Throughput figure
     - ``bench_frame_cycles``

The workload run of the testbench prints ``FIGURE frame_cycles N``, which
becomes bench_frame_cycles. N is measured at the ports, with stave sets offered
back to back and beam_tready held high, as the clk cycles between the
beam_tlast transfers of two consecutive frames. The testbench asserts
N = 16 + 8,192/LANES + 8, which is 1,048 at LANES = 8 and 2,072 at LANES = 4.
The goal is at most 2,350.

12 Release 1.1
==============

Release 1.1 changes one register of the register port, and is made as a
functional ECO on the routed database of release 1.0. Nothing changes at the
pins, and the outline, pins, placement and clock tree of release 1.0 are kept.

12.1 Change
-----------

STATUS.BUSY is read from ``u_reg_port.busy_q``, a copy of the sequencer's
frame state taken at every clk edge, with no reset (section 6.3). Release 1.0
read the frame state itself, which rst_n clears asynchronously, so the input
of the read data register could change between clk edges while the register
loaded it. The reset edge check P4 watches that bit and fails on the release
1.0 RTL. The bench's status_reset test reads STATUS across an rst_n assertion,
and the fault that reads the frame state again fails it.

12.2 ECO database and steps
---------------------------

At commit 93f75bb (release 1.1), the files of release 1.0 stayed as they
were, so ``make final-def`` built the routed and filled database of
release 1.0, equal in DEF to that of the release run. The RTL and test
changes of release 1.1 were patches in ``eco/``, which ``make eco-source``
applied to a copy of the checkout in ``build/eco/src``. ``make eco-layout``
synthesized that copy and ran the ECO on the release 1.0 database, in the
steps below, each a session of its own with one mode's constraints. ``make
release-1.1`` rebuilds that commit in a work tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Step
     - Mode
     - Action
   * - start
     - shift
     - Slack of the start database
   * - patch
     - func
     - Compares the two synthesized netlists register by register, copies
       the changed registers' fan-in cones in, removes the gates left without
       loads, adds new registers as scan flip-flops, adds the spare cells,
       places only the new cells with every start cell locked, reroutes the
       nets whose pins changed and puts the fill back
   * - func
     - func
     - Setup and hold repair at both corners
   * - shift
     - shift
     - Hold repair at both corners
   * - final
     - func
     - Slack of the result, and its cells added, removed, resized and moved
       and nets rerouted against the start

Synthesis restructures logic far from a change, so the two netlists are
compared by function, not by gate or net names. Both are simulated with the
same 1,024 random patterns on every register output and input port, and a
register input whose values differ has changed. A difference found this way
is certain. An input that the patterns cannot tell apart is taken as
unchanged, and the sign-off's equivalence of the routed netlist with the
resynthesized netlist and with the RTL then proves the whole result. The
changed register inputs get a copy of their whole fan-in cone from the new
netlist, down to registers, ports and constants. A new register takes the
clock net of the nearest start flip-flop of its clock, so it hangs on a leaf
of the built tree, and is stitched into the scan chain of the nearest
flip-flop of that clock, between it and its successor.

Fill is taken out before cells are added, and each fill cell is put back
under its own name where no new cell stands. New fill closes the remaining
gaps. Only the new cells and the cells that a repair resizes are legalized.

12.3 Spare cells
----------------

Spare cells let a later fix in the same spin build small logic and a few
state bits by a change of the metal layers alone. Each cluster holds the
cells below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 6
     - Inversion, buffering
   * - ``sg13g2_nand2_1``
     - 5
     - Logic
   * - ``sg13g2_nor2_1``
     - 5
     - Logic
   * - ``sg13g2_mux2_1``
     - 3
     - Selection
   * - ``sg13g2_buf_2``
     - 3
     - Buffering, hold delay
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - State bits, scan flip-flops that a fix can also stitch
   * - ``sg13g2_tielo``
     - 7
     - Tie-low cells that hold the spares' inputs

There are eleven clusters, so 352 cells, about 1% of the 34,356 cells of the
release 1.0 layout. Each cluster is placed by the legalization in the fill
space nearest its target, which is the centroid of the registers of its unit
and, for the crossbar, which has no registers, the centroid of the cells on
the two hop paths. The table gives the targets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Cluster
     - Unit
     - Target (um)
   * - reg_port
     - ``u_reg_port``
     - 420.9, 61.2
   * - sequencer
     - ``u_beam_sequencer``
     - 941.7, 401.9
   * - crossbar
     - hop paths through ``u_stave_crossbar``
     - 905.6, 556.9
   * - lane0 to lane7
     - ``g_lane[0]`` to ``g_lane[7]``
     - 569.8, 454.8 / 586.7, 213.5 / 743.8, 452.6 / 669.3, 455.8 /
       539.1, 641.0 / 664.2, 619.6 / 475.5, 448.3 / 425.6, 325.3

Every spare input is tied low, the flip-flops' clock, reset, data and scan
pins included. A flip-flop so held stays in reset with Q at 0, is no sink of
the clock tree and belongs to no scan chain. No tie cell drives more than
eight pins, the kit's fanout limit. The spares, their ties and tie nets are
marked dont_touch, so that timing repairs leave them alone, and a fix must
clear that mark on the cells and nets it uses. The outputs stay unconnected.
The sign-off's structure check needs no entry for them. The clock tree
comparison of the frozen check counts their tied clock pins as added sinks,
so they are listed there (section 12.4). The constraints skip the scan data
pins of unclocked flip-flops when they look for scan hops between the
clocks. The picture of the release 1.1 layout marks the clusters.

12.4 Sign-off of release 1.1
----------------------------

Release 1.1 was signed off at commit 93f75bb with the configuration
signoff/thrift_bf_eco.toml, which kept the level's name, so the
specification's limits applied unchanged. Its design files were the patched
copy, its synthesized netlist was that of the changed RTL, and its layout was
that of the ECO. Its frozen check compared the ECO's final DEF with the
release 1.0 final DEF and kept the ports, pins, pin order, outline, placement
and clock tree. The cells that were allowed to differ are listed below
with their reason.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cell
     - Reason
   * - ``_24857_``, ``_24858_``
     - Gates of the old STATUS read bit 2, which only that bit used. The ECO
       removes them as dead logic once the bit has its new cone.
   * - ``u_reg_port.busy_q$_DFF_P_``
     - The new BUSY register, an added sink of a clk leaf net
   * - ``spare_*``
     - The spare cells, whose tied flip-flop clock pins count as added sinks

Fill cells are not compared by the placement check, so the fill taken out
where new cells stand needs no entry. The equivalence check compared the
routed netlist with the resynthesized netlist of the changed RTL, and the RTL
check compared it with that RTL.

13 Four-lane derivative thrift_bf_l4
====================================

The derivative is the same block at LANES = 4, the lower end of the lane
range, hardened flat in an L of its own for a smaller die. It is a second
product with its own layout, sign-off, views and release. Release 1.1 of
``thrift_bf`` at LANES = 8 stays the primary product. The derivative has the
same top module, ports, registers, clocks, modes, port budgets, corners,
layers, grid, IR drop limit, congestion target, scan and clock gating as
``thrift_bf``. A frame takes 16 + 2,048 + 8 = 2,072 cycles against the 2,350
of a stave sample, and CONFIG reads 4.

13.1 Sources
------------

The derivative takes the current RTL and tests of the block, release 1.1's
STATUS.BUSY change and its tests included, with no unit code of its own.
``make l4-source`` copies the checkout to ``build/l4/src`` and applies the
patch of ``l4/``, but not those of ``eco/``, which hold release 2.1. The
patch of ``l4/`` sets the
default of the top module's LANES parameter to 4, names the derivative's
flow settings in the copy's design description and gives its testbench runs
the beam latency of 1 (section 4). That default is the one
source of LANES: the simulator in every bench, gate, coverage and mutant run
elaborates it, synthesis reads it from the RTL and stops if make asks for
another value, and the equivalence runs take it from the same place. The
base product's RTL, tests and settings keep their content. The flow scripts
that both levels share read the level's settings, and with the base's
settings they build the same synthesized netlist and final DEF, byte for
byte, as before the derivative.

The derivative synthesizes, simulates and proves equivalence inside its copy,
in the copy's own build folder. Its layout runs the flow scripts of the
checkout in the flow variant ``l4`` under ``build/l4/flow``, with the settings
file flow/config_l4.mk, which includes the shared settings and overrides the
items that differ. The layout and check targets of the Makefile run for the
derivative as ``make l4-TARGET``, and its synthesis, simulation and
equivalence as ``make -C build/l4/src TARGET``.

13.2 Outline
------------

The outline follows the rule of section 8.1 with the derivative's own figures.
It was sized at 46% utilization of the free area by the standard-cell area of
the derivative's first routed layout, 486,998 um^2 with scan, clock tree,
repair and spares (run l4-rt-1), and is frozen from then on. The frozen
figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Bounding box W x H
     - 1,753.92 x 1,096.20 um
   * - Bounding-box area
     - 1,922,647 um^2 (2,311,956 um^2 for ``thrift_bf``)
   * - Notch, lower-left corner
     - (1,052.16, 604.80) um
   * - Notch size
     - 701.76 x 491.40 um (769.44 x 540.54 um for ``thrift_bf``)
   * - Free area
     - 1,069,951 um^2
   * - Utilization of the free area at the freeze
     - 45.52%
   * - Banks on the top and bottom edges
     - 3 and 5 (0.6 W = 1,052.2 um, below the 1,087.4 um that four need)

The layout check holds the routed design to 48% of the free area, as for
``thrift_bf``.

13.3 Floorplan
--------------

The left arm is too narrow for four banks, so banks 0 to 2 stand on its top
edge in R0 and banks 3 to 7 along the bottom edge in MX, right of the pin
field. Over the beams of a frame every bank serves every lane in equal share
(section 3.2), so the crossbar's data flow favours no bank, and the banks go
on top in index order. Halos, the bank output register boxes, the grid and
the pins by edge are those of section 8, placed by the same scripts, which
find the banks, registers and ports by query and take every coordinate from
the outline. The 89 pins of the bottom edge lie from 99.8 to 311.0 um, left
of the bottom row's halo at 379.8 um. The lanes, sequencer and crossbar lie
by the inside corner between the rows.

13.4 Clock tree
---------------

The tree builder places its own trunk repeaters, with the cluster size of 8
and the skew target of 0.15 ns of section 8.5. With repeaters every 160 um,
as in ``thrift_bf``, the trunk to the far leaves took 19 stages of
single-fanout inverters and a mean clk insertion delay of 2.43 ns at the slow
corner at the tree stage (run l4-rt-1). Without that distance the same stage
gave 1.68 ns (run l4-rt-2). The insertion delay is then set by the depth of
the clustered tree, 8 to 9 levels over 4,702 clk sinks at a fanout of 8, and
by the trunk across the 1.75 mm die from the bottom-edge clock pin. The reg_clk tree is delayed to the clk
tree's insertion, as in ``thrift_bf``, so that scan shift sees both in
phase.

13.5 Spare cells
----------------

The derivative carries the spare clusters of section 12.3, one for the
register port, the sequencer and the crossbar and one for each lane found in
the netlist, so 7 clusters and 224 cells, about 1% of its 23,128 standard
cells. They are added in the derivative's own flow after the repair of the
detailed placement and before the clock tree and fill, tied low and
dont_touch, and the legalizer spreads each cluster around its target. They
stay out of the scan chains and the clock tree.

13.6 Sign-off names
-------------------

The sign-off names of the derivative are listed below. Everything else is as
in section 11.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - ``thrift_bf_l4``
   * - Configuration
     - signoff/thrift_bf_l4.toml, which includes the locked
       signoff/thrift_bf_l4.limits.toml
   * - Top module
     - ``thrift_bf``, LANES = 4
   * - Throughput figure
     - ``bench_frame_cycles``, 2,072 expected
   * - Cell ceiling
     - 36,000, twice the 17,912 cells of the first synthesis at LANES = 4
   * - Die area goal
     - at most 1,922,648 um^2, the frozen outline

14 Release 2.0
==============

Release 2.0 is a new layout of ``thrift_bf`` (LANES = 8) in the frozen
outline of release 1.0, from the RTL of release 1.1. The die, notch, macro
placement, pins and supply pins are those of release 1.1, so the LEF's
geometry is equal to release 1.1's. The clock tree is new and has a lower
insertion delay, so every clocked arc of the Liberty views moves, and the
chip must rebalance its tree to the new figures (Thrift-BF Integration
Notes, section 14). Its power is measured in a window over the frames of the
workload.

14.1 Source tree
----------------

``rtl/``, ``tb/``, ``tests/`` and ``design.json`` hold the design of release
1.1: the STATUS.BUSY register of section 12.1 and its tests are part of the
files, and the bench is the locked bench of release 1.1. The derivative's
copy is this tree with the patches of ``l4/``. Releases 1.0, 1.1 and the
derivative's release are rebuilt from their commits in work trees
(``make releases``), and release 1.1's LEF and Liberty views are kept as
references in ``signoff/reference/release_1_1``.

14.2 Clock structure
--------------------

The clk tree is built of inverters (sg13g2_inv_2 to sg13g2_inv_16) in
clusters of at most 8 sinks, with the 0.15 ns skew target and no fixed
repeater distance, so the tree builder places its own trunk cells. Release
1.0's repeater every 160 um gave 21 to 25 levels and 2.3 ns to the latest
register at the slow corner. Inverters are used because a buffer's internal
power is several times that of an inverter of the same drive, which made a
buffer tree of half the cells draw more internal power than release 1.1's
mostly inverting tree.

Each SRAM's A_CLK must come no later than its bank output registers
(section 8.5). After the tree is built, an SRAM whose clock comes less than
60 ps ahead of its earliest output register at the slow corner, or 30 ps at
the fast corner, is moved up to the nearest net of its own polarity, two
inverters earlier, and tree cells left without loads are removed. The reg_clk
tree is delayed to the clk tree's mean insertion, as before.

The tree is balanced on placement estimates, and the routed wires move
single leaves by up to about 50 ps either way. After the route, a leaf whose
registers come more than 0.135 ns before the latest register at the slow
corner gets a buffer between it and its registers, of the size (sg13g2_buf_1
to sg13g2_buf_16) that brings them latest without passing the latest
register. Release 2.0 takes 155 such buffers.

The table gives the tree of release 2.0 (run st-20) beside that of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 1.1
   * - Tree cells of clk, besides 190 clock gates
     - 1,668 inverters, 155 leaf buffers
     - 284 buffers, 1,828 inverters
   * - Levels from the port to a register
     - 11 to 15
     - 21 to 25
   * - Routed clock wire
     - 279 mm
     - 264 mm
   * - clk insertion at the registers, slow corner
     - 1.238 to 1.374 ns, skew 0.136 ns
     - 2.119 to 2.303 ns, skew 0.184 ns
   * - clk insertion at the registers, fast corner
     - 0.556 to 0.638 ns, skew 0.082 ns
     - 0.862 to 0.942 ns, skew 0.080 ns
   * - SRAM clock ahead of its output registers
     - at least 0.137 ns slow, 0.067 ns fast
     - at least 0.076 ns slow, 0.012 ns fast

14.3 Power window and figures
-----------------------------

Power is the sign-off's figure ``power_mw`` at its typical corner, averaged
from 20,860 ns of the workload run to its end. The window opens after the
handshake of the last of the 64 coefficient writes has ended and before the
first stave beat, so the six frames fill 98.5% of it. Over the whole run,
reset, bank clear and coefficient writes, with no frame running, lowered the
figure: release 1.1 reads 31.53 mW over the run and 40.817 mW in the window.
The goal of release 2.0 is at most 36.73 mW, 10% below release 1.1 in the
window.

Release 2.0 reads 40.081 mW (run so-st20), 1.8% below release 1.1, and
misses the goal. The table gives the groups.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 2.0 (mW)
     - Release 1.1 (mW)
   * - SRAMs
     - 17.98
     - 17.98
   * - Sequential cells
     - 9.32
     - 9.37
   * - Combinational cells
     - 8.65
     - 8.59
   * - Clock tree
     - 3.55
     - 4.31
   * - Clock gates
     - 0.58
     - 0.57
   * - Total
     - 40.08
     - 40.82

The SRAMs take 45% in reads, one per bank in 1,024 of the 1,048 cycles of a
frame, which the read schedule of section 3 fixes. The combinational cells
are at their smallest drive. Of the 5,553 registers, 5,401 are behind clock
gates already, and their clock pins draw 2.59 mW of the sequential group at
the workload's activity, so most of it goes with data and output
transitions. Gating every register bit at each edge at which it keeps its
value would save at most 1.69 mW, and one gate for each register at most
0.68 mW (``make holding-report``), so no RTL gating was added.

14.4 Spare cells
----------------

Release 2.0 carries the spare clusters of section 12.3 from its own flow, as
the derivative does (section 13.5): one cluster of 32 cells for the register
port, the sequencer and the crossbar and one for each of the eight lanes
found in the netlist, 352 cells in 11 clusters, about 1% of the standard
cells. They are added after the repair of the detailed placement and before
the clock tree and fill.

14.5 Sign-off names
-------------------

Release 2.0 is signed off with signoff/thrift_bf.toml, which includes the
locked signoff/thrift_bf.limits.toml and adds the power window and the goal
on ``power_mw``. Everything else is as in section 11.

15 Release 2.1
==============

Release 2.1 adds STATUS.STALL and the identifier 0x5442_4602 to release 2.0
by a change of the metal and via layers alone. It is made on the routed
database of release 2.0 (final DEF md5 b01a45b1) from the
spare cells of section 14.4, so every base layer of release 2.0 is reused:
wells, diffusion, implants, poly, contacts, and the fill and filler cells on
them. Nothing changes at the pins, and the LEF is equal to release 2.0's.
The four-lane derivative does not take the change in this release. It reads
ID 0x5442_4601 and has no STALL.

15.1 Change
-----------

STALL is STATUS bit 3 (Thrift-BF Interface, section 4.2). It is set at a clk
edge at which stave_tvalid is high, stave_tready is low and the bank clear
has ended, and it is cleared by writing 1 and by the status reset, which
clears FRAMING and COEF_RANGE. The RTL writes it like FRAMING, in the same
register process, from ``stave_held`` of the stave writer:

.. code-block:: systemverilog

   assign stave_held = stave_tvalid & set_ready & clear_done;
   stall_q <= (stall_q & ~(status_write & access_data[3])) | stave_held;

After the bank clear, stave_tready is low exactly while set_ready is high,
since both load from the same next value at every clk edge. The term is
taken from set_ready so that it is an AND of flops that rst_n clears, which
can only fall while their clears land (section 6.3). ``clear_done`` is low
during rst_n and the bank clear, so STALL is not set there, and rises at
the clk edge at which stave_tready first rises. STALL has
no asynchronous reset, so no STATUS bit changes between clk edges and a read
across rst_n returns the register whole. At the nominal stave rate a beat
waits only when beam_tready has stretched frames past a stave period, so
STALL stays clear in normal operation.

15.2 Sources and steps
----------------------

``rtl/``, ``tb/``, ``tests/``, ``design.json`` and the flow stay those of
release 2.0, so ``make final-def`` rebuilds the start database byte for byte.
The RTL, test and bench changes are the patches of ``eco/``, which ``make
eco-source`` applies to a copy in ``build/eco/src``. ``make eco-layout`` runs
the ECO on the start in ``build/eco/flow``, in the steps below, after it has
checked the md5 of the start's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Step
     - Action
   * - edit
     - Picks the spare cells, connects them to the nets of the start that
       carry the signals below, connects the new flip-flop to its clock leaf
       and scan chain, and removes the wires of every net whose pins changed
   * - route
     - Makes every other net with wires a special net, which the router
       neither routes nor moves, routes the changed nets, makes the other
       nets plain again and checks the whole layout's rules and wiring
   * - finish
     - The flow's final report and GDS merge on the result
   * - report
     - Cells and nets against the start, setup and hold of start and result
       in both modes at both corners, and the GDS layers that differ

The change is built from the signals of the start netlist below. Their names
are those of release 2.0's database, which the edit step checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net of the start
     - Signal
   * - ``_03115_``
     - access address is 0x02 (STATUS)
   * - ``_02791_``
     - apply, the enable of the read data register's clock gate
   * - ``u_reg_port.access_write``, ``u_reg_port.access_data[3]``
     - write flag and data bit 3 of the access
   * - ``net5679``
     - the status reset, inverted (the status flags' clear)
   * - ``net5128``, ``u_stave_writer.set_ready``,
       ``u_stave_writer.clear_done``
     - stave_tvalid after its input buffer, set ready, bank clear done
   * - ``_03116_``
     - access address is 0x00
   * - ``_03122_``, ``_03128_``
     - read value bits 1 and 3 of release 2.0, before their last gate
   * - ``spare_reg_port_low_6``
     - logic 0, the tie-low net of one of the register port's spares

15.3 Spare cells used
---------------------

The ECO uses 17 of the 352 spare cells. The set term is built in the
sequencer's cluster, the nearest to the stave writer's nets once the way on
to the register port is counted, and the rest beside the register port.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Spare cells
     - Function
   * - flop (reg_port)
     - STALL, D from the next-state logic, clock from clknet_leaf_66_clk,
       scan between ``u_reg_port.read_data_q[28]`` and
       ``u_reg_port.frame_count_q[28]`` in chain 0
   * - inv (reg_port)
     - Logic 1 from the cluster's tie-low net, for the flop's RESET_B
   * - 3 nand, 2 inv (reg_port)
     - Keep term, low for a STATUS write of 1 to bit 3
   * - mux, 2 nor (reg_port)
     - Next state: status reset, or STALL kept, or set
   * - nand, inv, nor, buf (sequencer)
     - Set term: stave_tvalid, set_ready, clear done, buffered for the
       800 um way to the register port
   * - inv, nand (reg_port)
     - Read value bit 1: ID bit 1 for address 0x00
   * - mux (reg_port)
     - Read value bit 3: STALL for address 0x02

Three of the register port cluster's five NOR2 spares have a pin under
another net's Metal2 wire, so the keep term is built from NAND2s and
inverters, and the multiplexer passes STALL while it is high. ID bit 0
takes no spare: the input of the AND-OR gate that gave it its 1 for
address 0x00 moves to the cluster's tie-low net. The inverter that gave read value bit 1 is
left without a load. A spare whose pin lies under another net's Metal2 wire
is passed over, since that wire may not move and the pin may have no way in.
The clock leaf is the nearest ungated leaf of clk of the root's polarity
with at most seven sinks, since the kit's fanout limit of 8 holds on clock
nets. The chain takes the flop where it adds the least wire between two
neighbours on clk, so the lockup rule holds and the chains stay within one
flop of each other (1,389 and 3 x 1,388).

15.4 What the frozen check holds
--------------------------------

The sign-off's ``[frozen]`` table compares the final layout with release
2.0's final DEF. It keeps the base layers (the same cells in the same
places, fill included), the pins' shapes, their order on the edges, the
outline and the ports, with no exception. The ECO adds, removes, resizes
and moves no cell. It routes again only the 42 nets whose pins changed, 17
of them new, and no other net's wires change. No metal fill is drawn in
release 2.0 (the fill is filler cells on the base layers), so none is redone.

15.5 Sign-off names and targets
-------------------------------

Release 2.1 is signed off with signoff/thrift_bf_eco.toml, named
``thrift_bf_eco``, which includes the locked signoff/thrift_bf.limits.toml
unchanged. It has its own record rows in ``runs/signoff.csv`` and its own
sign-off folder, and release 2.0's configuration keeps its power goal and
pending row. Its files are the patched copy's design description and
netlist and the ECO's layout. Its goals are the targets of release 2.1
below, beside the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Setup slack, func, slow corner
     - at least +0.43 ns, the margin of release 2.0's clock tree
   * - Hold slack, both corners, both modes
     - at least the flow's 0.1 ns margin
   * - Power in the frames window of section 14.3
     - at most 40.31 mW, 0.5% above release 2.0's 40.112 mW
   * - clk insertion and skew, slow corner, by the clock report
     - at most 1.8 ns and 0.15 ns, the new sink included


16 Speed grade thrift_bf_g150
=============================

The speed grade ``thrift_bf_g150`` is release 2.1's function (STATUS.STALL,
ID 0x5442_4602, the same register map) with clk at 150 MHz (6.667 ns), in
release 2.1's outline and with release 2.1's pins, so that a chip can take
it in place of release 2.1's abstract and clock the beamformer faster. The
top module stays ``thrift_bf``, with the same ports, clocks (clk, reg_clk),
modes (``func``, ``shift``) and port prefixes. A frame of 1,048 cycles takes
6.99 us, so the 2,350 cycles of one stave sample cover stave rates up to
63.8 kS/s. The grade is built in two steps. The first made the testbench
independent of the clk period and measured release 2.1's RTL at 150 MHz.
The second changed the lanes within the rules below and laid out, closed
and signed off the grade.

16.1 Clocks and port budgets
----------------------------

Every budget keeps its share of the period. The table gives the grade's
figures beside release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - thrift_bf_g150
     - Release 2.1
   * - clk period, setup and hold uncertainty
     - 6.667 ns, 0.200 ns, 0.05 ns
     - 8.51 ns, 0.256 ns, 0.05 ns
   * - reg_clk period, scan shift period
     - 20.0 ns, 40.0 ns
     - 20.0 ns, 40.0 ns
   * - Stave stream, 35% of clk
     - 2.333 ns
     - 2.98 ns
   * - Beam stream, 50% of clk, 20 fF
     - 3.333 ns
     - 4.26 ns
   * - Register port, 45% of reg_clk
     - 9.0 ns
     - 9.0 ns
   * - Scan ports in ``func``, scan enable, 40% of clk
     - 2.667 ns
     - 3.40 ns
   * - Functional ports in ``shift``
     - stave 14.0, beam 20.0, register port 18.0 ns
     - the same
   * - Crossings, reset and test_mode wires
     - bounded at one clk period, 6.667 ns
     - 8.51 ns

The constraints of the grade are those of section 9 with these figures.
OCV is 5% on cells and nets, as for release 2.1.

16.2 SRAM clock advance
-----------------------

The SRAM read, from A_CLK through A_DOUT into the bank output register, needs
about 6.93 ns between aligned clocks at the slow corner (release 2.0 placed),
and the grade leaves 6.467 ns after the setup uncertainty. Each SRAM's A_CLK
is therefore clocked ahead of its bank output registers by a designed amount,
the advance, 0.72 ns at the slow corner by the flow's estimate after the
clock tree. The advance is built in the clk tree and never set as an ideal
clock latency, so the sign-off's propagated clocks read it as built.

Each SRAM has a branch of its own. Its clock pin is taken off its leaf after
the tree is built and driven by two buffers (sg13g2_buf_8): one beside the
tap, so that the tap net keeps its load, and one beside the SRAM, so that
A_CLK gets a sharp edge, because a slow clock edge lengthens the SRAM's
access time (0.66 ns of slew cost about 0.2 ns in run gc-1). The tap is the
nearest net of the leaf's polarity above it whose arrival leaves the SRAM at
least the advance ahead, up to the clk port's own net. A net that already
drives 8 pins, the kit's fanout limit, takes no tap, and the branch then
stops one level lower. A tap steps the
advance by one buffer or two inverters of the tree, so a branch that comes
out more than 0.06 ns past the advance is trimmed towards the middle of
that band: small buffers (sg13g2_buf_1, _2 or _4) between its two buffers,
or a smaller tap buffer. The worst read sits at the bank with the least
advance and the worst write into the SRAMs at the bank with the most, so the
band is margin lost on both. The bank output registers stay beside the SRAM
pins.

The branches load the nets that they tap, so the tree is built with a skew
limit of 0.07 ns, and a leaf whose registers come more than 0.10 ns before
the latest register after the branches are built gets a buffer between its
driver and those registers. The flip-flops' skew target of section 8.5,
0.15 ns, applies outside the SRAM branches.

The advance moves these paths by its own amount:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Effect of the advance
   * - SRAM read into the bank output register
     - Gains the advance
   * - Hop 1, sequencer to A_ADDR
     - Loses the advance in setup, gains it in hold
   * - Stave writer to A_DIN, A_MEN, A_WEN, A_REN
     - Loses the advance in setup, gains it in hold
   * - A_DOUT into the bank output register, hold
     - Loses the advance, against at least 2.2 ns of SRAM access time at
       the fast corner

Placement times ideal clocks, where the advance does not exist yet. For the
placement repair alone, the advance is set as the SRAM clock pins' ideal
latency and the repair aims at 0.45 ns of setup slack, so that it neither
spends itself on the SRAM read nor leaves the writes into the SRAMs short
of the advance. Neither setting outlives the placement stage.

The advance is reported at both corners by the clock tree stage
(``4_cts_banks.rpt``), by ``make g150-timing-groups`` and by the clock tree
check of the routed layout. Routed and extracted, the advance lies between
0.635 and 0.829 ns at the slow corner and between 0.274 and 0.373 ns at the
fast corner, and the registers' skew is 0.126 ns (run st-g150b).

16.3 Pipeline rule
------------------

BUSY lasts until the last beam has left the lanes (section 5.1), so the
stages S0 to S6 fix the frame. No stage is added in S0 to S6: the frame
stays exactly 16 + 1,024 + 8 = 1,048 cycles and BUSY falls at the same edge
as in release 2.1. A lane path is shortened within its stage, for example by
a local copy of a sequencer flag, by moving a coefficient pick one stage
earlier beside the lane input register, or by a better split between S4
and S6. Stages may be added only from S7 on, after the lanes have handed the
beam to the adder. Such a stage delays beam_tvalid and nothing else, and the
output credit of the sequencer counts the beams in flight through it, so
that the FIFO never overflows.

Each stage added from S7 on adds one clk cycle before beam_tvalid, so the
beam latency N of section 4 is 2 plus the number of added stages. The
grade's design description passes N to the testbench (``+beam_latency``).

The grade adds no stage, so its frame is 1,048 cycles and its N is 2, as
in release 2.1. Two lane paths were shortened within their stages:

* The fraction of each read is picked one stage earlier, from the tap of S2,
  and registered beside the lane input register as the two weights 16 - f
  and f. The interpolation of S4 then starts from registers, where it
  started behind the sequencer's tap register of S3, its fan-out to eight
  lanes and the word pick (2.6 ns before the multiply-add in run gp-1). The
  two reads of a tap pick the same word, and coefficient words change only
  while no frame runs, so the early pick reads the same value.
* Each lane keeps its own copy of the sequencer's first-tap flag, so that
  the flag drives only the 34 sum bits of its lane, where one flag drove 272
  across the lanes.

The table gives every register stage of the lanes and the adder as built.
The stage of a register is that of the read whose data it holds.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Stage
     - Registers
     - Path into them
     - Loaded
   * - S3
     - sample, near_weight, far_weight
     - Hop 2 data rotation; the fraction word of the tap of S2, and 16 - f
     - Each read (load_input)
   * - S4
     - near_term, shading
     - (16 - f) x[d] from near_weight and sample; the shading word of the
       tap of S3
     - First read of a tap (load_first)
   * - S4
     - interp
     - near_term + f x[d + 1] from far_weight and sample
     - Second read of a tap (load_interp)
   * - S5
     - low_product, high_product, sum_first
     - interp times shading bits 5 to 0 and 11 to 6; the sequencer's
       first-tap flag of S4
     - Each tap (load_product); the flag at every edge
   * - S6
     - sum
     - sum, or 0 on the first tap, plus both partial products
     - Each tap (load_sum)
   * - S7, S8
     - Adder levels 1 and 2 (four and two sums)
     - Pairwise sums of the lane sums, then of level 1
     - Each beam
   * - S9
     - Adder level 3 (the beam sum)
     - Sum of level 2
     - Each beam
   * - FIFO
     - Entry of the beam
     - Rounding of the beam sum (section 3)
     - Each beam

Synthesis of the grade keeps 0.45 ns of margin on every path into the lane
registers (``tools/synth_g150.tcl``), because the lanes lost 0.4 to 0.6 ns
from synthesis to the placed scan design. Synthesis counts 28,338 cells,
5,600 of them registers, against 28,903 for release 2.1's RTL at 6.667 ns
(runs gs-1 and gs-3).

16.4 Timing gates
-----------------

Placement is judged with ideal clocks, where the SRAM advance does not exist
yet, and release 2.0's lane sum lost at least 0.42 ns from placement to
routing. The grade therefore reaches the first detailed routing only when
both gates below hold, at the slow corner with scan flip-flops, clock gates,
OCV and uncertainty in.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Paths
     - Gate
   * - Every path but the SRAM read, placed, ideal clocks
     - Setup slack at least +0.40 ns
   * - SRAM read, after the clock tree with the advance built
     - Setup slack at least 0

``make g150-timing-groups`` reports the worst setup and hold slack of each
group below at both corners, placed and after the clock tree, and judges the
gates at the slow corner, in the open timer with the platform's layer values
and the constraints of each mode. The flow's own timer reads the clock tree
differently from these estimates (up to 0.35 ns of insertion in run gg-3),
so the gates are judged in the open timer alone, and the final figures on
the sign-off's extraction of the routed layout. With
``G150_GROUP_STAGES=route`` the same report reads the routed layout with
extracted parasitics. The groups are found by register and pin names.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Group
     - Paths
   * - sram_read
     - Through A_DOUT of the SRAMs
   * - hop_1
     - Sequencer registers to A_ADDR
   * - sram_write
     - Any register to A_DIN, A_MEN, A_WEN and A_REN
   * - hop_2
     - Bank output registers to lane input registers
   * - lane
     - Into the lane pipeline registers (S4 to S6 and the picked
       coefficients)
   * - adder
     - Into the adder and FIFO registers (S7 to S9)
   * - stave_in, stave_out
     - From the stave inputs, to stave_tready
   * - beam_out, beam_in
     - To the beam outputs, from beam_tready
   * - crossing
     - Into the register port's crossing registers
   * - register_io
     - From the register port's inputs
   * - coefficient
     - Into the coefficient words
   * - shift_mode
     - Every path in mode ``shift``

16.5 Floorplan
--------------

The outline is release 2.1's: 1,923.36 x 1,202.04 um, die area at most
2,311,956 um2, with the notch. It never grows. The banks stand where release
2.1 has them, and the pin step of the grade takes every signal pin's layer,
place and size from release 2.1's final DEF and checks each placed shape
against it, so that no rule of the pin script can move a pin. The sign-off's
``[frozen]`` table keeps pins, pin_order, outline and ports against release
2.1's final DEF with no exception. Utilization may rise above release 2.0's
45.7%, and it is reported.

16.6 Power
----------

The workload's six frames run 8.51/6.667 = 1.2765 times faster at 150 MHz,
so their power scales with the clock. The grade may spend at most 5% more
energy per cycle than release 2.1: at most 40.119 x 1.2765 x 1.05 = 53.7 mW
in its frames window. The window follows release 2.0's rule and was fixed on
release 2.1's RTL at 6.667 ns, before any change of the grade. It opens at
19,260 ns, after the acknowledge of the last of the 64 coefficient writes
has fallen (19,253 ns) and before the first stave beat (19,270.963 ns), and
ends with the run. The six frames fill 98.5% of it.

16.7 Sources and builds
-----------------------

The grade's copy is the tree with the patches of ``eco/`` and the files of
``g150/`` laid over them: its design description (clk 6.667 ns, every run of
the testbench with ``+period_ns=6.667``) and the constraints whose figures
differ, and the three RTL files that the grade changes, whole
(``beam_lane.sv``, ``beam_sequencer.sv`` and ``thrift_bf.sv``, the last with
release 2.1's patch in it). The copy synthesizes and simulates in
``build/g150/src``, and its layout runs the flow scripts of the checkout in
the flow variant ``g150`` (``flow/config_g150.mk``) in ``build/g150/flow``.
``rtl/``, ``tb/`` and the flow settings of the other products stay as they
are, so releases 2.0, 2.1 and the derivative rebuild byte for byte. The
project's four-state and reset edge checks take the clk period
(``SIM_PERIOD``) and give the same logs as before at 8.51 ns. The scan shift
check runs on the 40 ns tester clock alone, so it does not depend on the clk
period. The grade's faults are release 2.1's, planted in the grade's copy.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Action
   * - ``make g150-source``, ``g150-synth``
     - The copy and its synthesis
   * - ``make g150-bench-check``, ``g150-function-check``
     - The sign-off's bench, and its coverage and mutants, at 6.667 ns
   * - ``make g150-layout``
     - Placement and the clock tree with the SRAM branches
   * - ``make g150-timing-groups``
     - The gates of section 16.4
   * - ``make g150-stall-rate``, ``g150-ci-checks``
     - The STALL bench at the nominal stave rate, and equivalence, four-state
       and reset edge checks of the grade's RTL, at 6.667 ns
   * - ``make signoff-g150``
     - Releases 2.0 and 2.1 (whose final DEF the frozen check reads), the
       grade's layout, the sign-off with ``signoff/thrift_bf_g150.toml`` and
       the project's own checks of the grade
   * - ``make g150-TARGET``
     - A layout or check target of the flow for the grade

16.8 Sign-off names and targets
-------------------------------

The grade is signed off with signoff/thrift_bf_g150.toml, named
``thrift_bf_g150``, which includes the locked
signoff/thrift_bf_g150.limits.toml unchanged. Its goals and frozen table are
the targets below, beside the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Setup slack, every mode, slow corner
     - at least 0
   * - Hold slack, both corners, every mode
     - at least the flow's 0.1 ns margin
   * - Frame, by the workload run
     - exactly 1,048 cycles
   * - Power in the frames window of section 16.6
     - at most 53.7 mW
   * - Pins, pin order, outline, ports
     - as in release 2.1's final DEF, no exception
   * - SRAM advance and skew
     - at least 0.6 ns at the slow corner, reported at both; flip-flops'
       skew at most 0.15 ns outside the SRAM branches
   * - Congestion, IR drop
     - no overflow, at most 90% per layer in the crossbar region, 3% per
       rail

17 Deep-history derivative thrift_bf_h64
========================================

The derivative ``thrift_bf_h64`` is release 2.1's function (STATUS.STALL, the
same units, ports, clocks and register port, LANES = 8) with 64 samples of
history per channel instead of 32, held in eight
RM_IHPSG13_1P_1024x16_c2_bm_bist SRAMs. It serves a wideband front end that
streams 100 kS/s per channel. At that rate 64 samples span the same 640 us
as release 2.1's 32 samples at 50 kS/s, so the array geometry and the
steering of release 2.1 carry over. clk stays at 117.5 MHz (8.51 ns), which
leaves 1,175 cycles per stave sample. The top module stays ``thrift_bf``
with the clocks clk and reg_clk, the modes ``func`` and ``shift`` and the
port prefixes ``stave_``, ``beam_``, ``reg_`` and ``scan_``. Every target of
sections 8 to 10 applies, except the outline, which the derivative sizes
for its own macros (section 17.5).

17.1 History and addressing
---------------------------

The rules of section 3.1 hold with a history of 64. The table gives the
figures that change, beside release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - thrift_bf_h64
     - Release 2.1
   * - Samples per channel
     - 64
     - 32
   * - SRAM address of slot n of channel c
     - 64 c + (n mod 64), 10 bits
     - 32 c + (n mod 32), 9 bits
   * - Slot of a read at delay d
     - (w - d) mod 64
     - (w - d) mod 32
   * - Newest slot w after rst_n, before the first set
     - 63
     - 31
   * - Integer delay d
     - 0 to 63, COEF bits 21:16
     - 0 to 31, COEF bits 20:16
   * - Ignored COEF bits
     - 31:22
     - 31:21
   * - Refused COEF write (STATUS.COEF_RANGE)
     - d = 63 and f > 0
     - d = 31 and f > 0
   * - Bank clear after the synchronized rst_n release
     - 1,024 cycles, stave_tready rises at edge 1,026
     - 512 cycles, edge 514

A read at d + 1 = 64 would fall outside the history, so d = 63 is allowed
only with f = 0, as d = 31 is in release 2.1. A coefficient word that
release 2.1 accepts, with bit 21 zero, means the same on the derivative.
Bit 21 has become d[5], so software must write the ignored bits as zero.
The first set is written to slot 0, and samples older than it read as zero
from the bank clear. Register requests wait for the clear as in release
2.1, so the first access is served only after stave_tready has risen.
Interpolation, products, the sum, rounding and saturation are those of
section 3.3, since no width there depends on the history.

17.2 Identification
-------------------

Software and the testbench learn which block they drive from its
registers, and every register value of the existing products stays as it
is. The ID register reads 0x5442_4603. CONFIG gains the field HISTORY in
bits 11:8, which holds log2 of the depth minus 5. It reads 0 on every
earlier product and 1 on the derivative, so the depth is 32 << HISTORY
samples. Software then takes the delay field, the range rule and the
length of the bank clear from the depth. The testbench and the project's
own benches read CONFIG after the first bank clear, and judge the recorded
rise of stave_tready against the depth once it is known.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Product
     - ID
     - CONFIG
     - Depth
   * - Releases 1.0 to 2.0
     - 0x5442_4601
     - 0x0000_0008
     - 32
   * - Four-lane derivative
     - 0x5442_4601
     - 0x0000_0004
     - 32
   * - Release 2.1, speed grade
     - 0x5442_4602
     - 0x0000_0008
     - 32
   * - Deep-history derivative
     - 0x5442_4603
     - 0x0000_0108
     - 64

17.3 Frame and stave rate
-------------------------

The frame stays 16 + 1,024 + 8 = 1,048 cycles, and 1,053 with a
coefficient write between frames, against the 1,175 cycles of one stave
sample at 100 kS/s (89%). After a backpressure stall of T cycles on the beam
stream each frame recovers only 1,175 - 1,048 = 127 cycles, so the decimator
is held off for about T/127 stave periods, against about one at release
2.1's 2,350 cycles. STATUS.STALL reports it as in release 2.1.

17.4 SRAM read
--------------

The 1024x16 gives A_DOUT 7.12 ns after A_CLK at the slow corner, against
6.25 ns for the 512x16 (Liberty, both at the smallest load). The SRAM read
into the bank output register, 6.93 ns in release 2.0's placed design,
therefore grows to about 7.85 ns with the 5% derate, against the 8.25 ns
left after the setup uncertainty, which leaves about +0.3 ns. Each bank
output register stands within 30 um of its bank's data pins. The read is
judged after the clock tree with propagated clocks, and again routed. An
SRAM clock advance as in section 16.2 is built only if the routed read
falls under +0.15 ns at the slow corner. Every other path has at least
+0.40 ns at placement (slow corner, scan flip-flops, clock gates, OCV and
uncertainty in) before the first routing.

17.5 Outline and floorplan
--------------------------

The outline follows the rule of section 8.1 with the derivative's macros:
an L with W = 1.6 H and the notch of 0.4 W x 0.45 H at the upper right,
sized for 46% utilization of the area that the SRAMs, their halos and the
notch leave free. The SRAMs take 8 x 236.8 x 336.46 = 637,390 um2 and their
halos a further 8 x (276.8 x 376.46 - 79,674) = 196,243 um2. The macro is
as wide as the 512x16 and 1.76 times as tall, with its pins on the same
236.8 um edge. Four banks stand on the top edge of the left arm in R0 with
their pins down, and four along the bottom edge, right of the pin field, in
MX with their pins up. The lanes, the sequencer and the crossbar sit by the
inside corner between the rows, and the pins keep the edges of section 8.3.
The standard-cell area of the derivative's first routed design sets the
outline, which is then frozen and never grows.

The first routed design, in an outline sized for an estimate of 640,000
um2, held 631,698 um2 of standard cells (34,145 cells, fill left out). The
flow sizes the outline from that area, and the table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - thrift_bf_h64
     - Release 2.1
   * - Bounding box W x H
     - 2,074.56 x 1,296.54 um
     - 1,923.36 x 1,202.04 um
   * - Die area (bounding box), at most
     - 2,689,751 um2
     - 2,311,956 um2
   * - Notch, from its lower-left corner to the upper right
     - 829.92 x 582.12 um, from (1,244.64, 714.42)
     - 769.44 x 540.54 um
   * - SRAM area
     - 637,390 um2
     - 362,474 um2
   * - Free area
     - 1,374,350 um2
     - see section 8.1
   * - Standard-cell area that sizes the outline
     - 631,698 um2, 45.96% of the free area
     - 633,982 um2

The banks of the top row stand at y = 952.52 um with their pins down, and
those of the bottom row at y = 7.56 um, right of the pin field, with their
pins up. The bottom arm leaves about 350 um of core between the bottom
row's halo and the notch. The farthest bank output register stands 29.6 um
from its data pin (run st-h64).

17.6 Power
----------

The workload's six frames back to back are timed by clk alone, so the
frames window measures energy per frame and the stave rate does not enter
it. The typical Liberty gives the 1024x16 a read of 26.49 pJ against 19.57
pJ for the 512x16 (+35.4%, A_MEN and A_REN high, A_WEN low) and a write of
32.92 pJ against 23.47 pJ (+40.3%). Release 2.0's 17.98 mW of SRAM power is
the reads (8 banks x 117.5 MHz x 1,024/1,048 x 19.57 pJ), so the reads add
about 6.36 mW and the 16 write cycles of each frame about 0.14 mW. The
derivative may spend at most 5% more than release 2.1 with that difference,
(40.119 + 6.49) x 1.05 = 48.9 mW in its frames window. The read schedule
fixes the reads, so layout cannot recover the SRAMs' share. The figure
rests on the SRAMs' typical model and is an estimate.

17.7 Clock tree
---------------

The tree is built as in section 8.5 with a skew limit of 0.07 ns. With that
tree the SRAM pins came level with their output registers, and release
2.0's repair, which moves an SRAM pin up the tree when it comes less than
0.06 ns ahead of its registers, then loaded small inverters with distant
SRAM pins. Each SRAM therefore gets a branch of its own as in section 16.2,
tapped and trimmed to come 0.10 to 0.16 ns ahead of its output registers at
the slow corner by the flow's estimate (``SRAM_CLOCK_ADVANCE`` 0.10,
``SRAM_CLOCK_BAND`` 0.06). This also keeps the bank output registers from
capturing A_DOUT early. Leaves more than 0.08 ns ahead of the latest
register get a buffer where one fits. The register skew limit of 0.15 ns
applies outside the SRAM branches.

17.8 Sources and builds
-----------------------

The derivative's copy is the tree with the patches of ``eco/`` and then the
four patches of ``h64/`` applied: ``delay_field.patch`` (the 6-bit delay
in COEF bits 21:16 and the range rule at 63), ``history_64.patch`` (the
clear of 1,024 addresses, the 6-bit slot from 63, the 10-bit address),
``id_config.patch`` (ID and CONFIG.HISTORY) and ``sram_1024.patch`` (the
1024x16 behind ``bank_sram`` and the design description's macro). Each
change is a width or a value. Synthesis, simulation and the flow take the
SRAM macro from the design description and the flow settings. The copy
synthesizes and simulates in ``build/h64/src``, and its layout runs the flow
scripts of the checkout in the flow variant ``h64``
(``flow/config_h64.mk``) in ``build/h64/flow``. The testbench, the model
and the project's own benches read the depth from CONFIG.HISTORY, so one
copy of each serves every product. The derivative's faults are those of
release 2.1 written again on its register port, and one of the range rule.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Action
   * - ``make h64-source``, ``h64-synth``
     - The copy and its synthesis
   * - ``make h64-bench-check``, ``h64-function-check``
     - The sign-off's bench, and its coverage and mutants
   * - ``make h64-stall-rate``, ``h64-power-window``, ``h64-ci-checks``
     - The STALL bench at one set per 1,175 cycles, the power window on
       the RTL, and equivalence, four-state and reset edge checks
   * - ``make h64-timing-groups``
     - Worst slack by path group, placed, after the tree or routed
       (``H64_GROUP_STAGES``)
   * - ``make signoff-h64``
     - The layout, the sign-off with ``signoff/thrift_bf_h64.toml`` and the
       project's own checks on the routed layout
   * - ``make h64-TARGET``, ``h64-step-TARGET``
     - A layout or check target of the flow for the derivative, after its
       synthesis or on the standing netlist

17.9 Sign-off names and targets
-------------------------------

The derivative is signed off with signoff/thrift_bf_h64.toml, named
``thrift_bf_h64``, which includes the locked
signoff/thrift_bf_h64.limits.toml unchanged. Its goals are the targets
below, beside the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Setup slack, every mode, slow corner
     - at least 0; the SRAM read routed at least +0.15 ns
   * - Hold slack, both corners, every mode
     - at least the flow's 0.1 ns margin
   * - Frame, by the workload run
     - exactly 1,048 cycles, at most 1,175
   * - Die area
     - at most 2,689,751 um2, the frozen outline
   * - Macro area
     - at least 637,000 um2
   * - Power in the frames window of section 17.6
     - at most 48.9 mW
   * - Cells
     - at most 58,000
   * - Register skew outside the SRAM branches, IR drop, congestion
     - at most 0.15 ns at the slow corner; 3% per rail; no overflow and at
       most 90% per layer in the crossbar region

18 Compact derivative thrift_bf_u65
===================================

The derivative ``thrift_bf_u65`` is release 2.1 laid out again in a smaller
L, for a chip whose floorplan needs area back. The function is release
2.1's exactly: STATUS.STALL, ID 0x5442_4602, the same register map, ports,
clocks, frame and testbench. The RTL is release 2.1's patched copy byte for
byte and is synthesized by the same script, so the netlist is release 2.1's
synthesized netlist. Only the implementation changes: the outline, the
floorplan, the placement density, the clock tree, the routing and the
views. The top module stays ``thrift_bf`` (LANES = 8), with the clocks clk
and reg_clk, the modes ``func`` and ``shift`` and the port prefixes
``stave_``, ``beam_``, ``reg_`` and ``scan_``. Every target of sections 8
to 10 and of release 2.1 applies, except the utilization that sizes the
outline, which is 65% here instead of 46% (section 18.1).

18.1 Outline
------------

The outline keeps the rule of section 8.1: an L with W = 1.6 H and the
notch of 0.4 W x 0.45 H at the upper right. The free area is sized for 65%
utilization by the standard-cell area of the derivative's first routed
design, measured in a trial outline, and is then frozen. With release
2.1's routed cell area of 626,970 um^2 the formula of section 8.1 gives

   A_free = 626,970 / 0.65 = 964,570 um^2

   W H = (964,570 + 512,279) / 0.82 = 1,801,000 um^2

so H is about 1,061 um and W about 1,698 um, 22% below release 2.1's
2,311,956 um^2. The flow's exact computation (core margins, halos clipped
to the core, whole rows and sites) gave 1,699.68 x 1,062.18 um for that
area, the trial outline. The die may not exceed 1,849,564 um^2, 80% of
release 2.1's. That holds only while the first routed cell area stays under
about 652,940 um^2. A larger trial area must be traced to its cause and
brought down before the freeze, and is never answered by a higher
utilization.

The trial route (run ut-1) held 625,463.6 um^2 of standard cells, 1,506
um^2 less than release 2.1, so the outline was frozen from that area. The
sizing utilization, the floorplan check's band around it and its ceiling
on placed cells are settings of each level (``OUTLINE_UTILIZATION``,
``OUTLINE_UTILIZATION_BAND``, ``PLACED_UTILIZATION_CEILING``), with release
2.1's 46%, one point and 56% as the shared values. The frozen figures are
given below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - thrift_bf_u65
     - Release 2.1
   * - Bounding box W x H
     - 1,693.44 x 1,058.40 um
     - 1,923.36 x 1,202.04 um
   * - Die area (bounding box)
     - 1,792,337 um^2
     - 2,311,956 um^2
   * - Notch, from its lower-left corner to the upper right
     - 677.28 x 476.28 um, from (1,016.16, 582.12)
     - 769.44 x 540.54 um
   * - Free area
     - 963,587 um^2
     - 1,383,495 um^2
   * - Standard-cell area that sizes the outline
     - 625,463.6 um^2, 64.91% of the free area
     - 633,982 um^2, 45.82%
   * - Floorplan check: sized band, placed ceiling
     - 65% +- 1 point, 66%
     - 46% +- 1 point, 56%
   * - Routed utilization, at most
     - 66.9% (frozen 64.91% plus two points)
     - 48%

18.2 Floorplan
--------------

At W = 1,693.44 um the left arm is 1,016.16 um wide, below the 1,087.36 um
that four top banks, their halos and both core margins need (section 8.2).
Banks 0 to 2 therefore stand on the top edge of the left arm in R0 with
their pins down, and banks 3 to 7 along the bottom edge in MX with their
pins up. The bottom row with its halos takes 5 x 276.8 = 1,384 um, which
leaves about 315 um at the bottom left for the 89 pins of the register
port, clocks, resets, scan and test_mode (about 211 um at their pitch).
The bottom arm is 582.12 um tall: the bottom row and its halo take about
219 um and leave about 355 um of core below the notch, and the left arm
has about 620 um of core between the rows. Each bank output register stays
within 30 um of its SRAM's data pins.

The lanes, sequencer and crossbar lie by the inside corner, the beam adder
and FIFO toward the left edge and the register port bottom left, as in
release 2.1. The pins keep release 2.1's edges and their order along each
edge (stave_* on the notch's vertical inner edge, beam_* on the left edge,
the rest on the bottom), at new positions on the shorter edges. The scripts
are release 2.1's, which find the banks, pins and units by query.

18.3 Placement and clock tree
-----------------------------

The placed cells fill about 61% of the free area, and the clock tree and
repairs add about four points. The placer's target density is 0.72, which
leaves the lane and crossbar cluster about 15% above the mean. It was set
from the trial's first placement: global routing had no overflow, the
crossbar region read 63.4% on Metal2, its busiest layer, and the 95th
percentile of signal pins per um^2 (20 um bins) was 0.285, against 0.253 in
release 2.1. No cell padding is set, because no GCell ran over capacity.

The clock tree keeps release 2.1's clusters of at most eight sinks, with
each bank output register clocked after its SRAM, but it is built of
inverters from sg13g2_inv_2 to sg13g2_inv_8 only, without the sg13g2_inv_16
of section 14.2. With sg13g2_inv_16 allowed, the tree builder put 27 of them
into the trunk (run st-u65b), and the block drew 40.690 mW against its goal
of 40.31 mW. The tree is built for skew alone (``-no_timing``), to 0.07 ns.
With the data paths in view, the tree builder could not join an inverter
tree to the clk port on the trial placement, while the same inverters
built for skew alone reached it. Release 2.1's repair, which moves each
SRAM's clock pin up the tree, hung three SRAMs on one net in this outline
and left the registers below it late, so each SRAM gets a branch of its own
instead, tapped and
trimmed to come 0.10 to 0.16 ns ahead of its output registers at the slow
corner, as in the deep-history derivative, and leaves more than 0.08 ns
before the latest register get a buffer. Routing then moves single leaves
by up to about 50 ps, so the ECO stage opens with a pass on the routed and
extracted layout that buffers each leaf more than 0.14 ns before the latest
register (``ECO_CLOCK_SKEW_AIM``) with the smallest buffer that brings it
within that aim (``ECO_CLOCK_SKEW_PICK``), since the derivative has little
power and area to spare, and routes only the changed nets. A tree
built for skew alone can have its root at its centre, about 500 um from the
clk pin in this outline (run st-u65b), so the same pass puts a buffer at the
clk pin where the root stands more than 50 um from it
(``ECO_CLOCK_PORT_REACH``). The port then drives one buffer input on a short
wire, which the Liberty model states as it is, and every sink is delayed
alike. The tree of sg13g2_inv_2 to _inv_8 has its root about 10 um from the
pin, which needs no buffer (run st-u65c). The register skew is
reported at the slow corner beside the tree builder's estimate, and the
insertion at both corners beside release 2.1's.

18.4 Sources and builds
-----------------------

The derivative's copy is the tree with the patches of ``eco/`` applied,
byte for byte release 2.1's copy, in ``build/u65/src``, with a design
description of its own (``build/u65/design.json``). Release 2.1's faults are
written into ``build/u65/faults`` with the copy's paths. The layout runs
the flow scripts of the checkout in the flow variant ``u65``
(``flow/config_u65.mk``) in ``build/u65/flow``. The function checks of the
RTL are release 2.1's and run once, in release 2.1's copy. The table lists
the derivative's make targets.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Action
   * - ``make u65-source``, ``u65-synth``, ``u65-netlist-check``
     - The copy, its synthesis, and its netlist against release 2.1's,
       byte for byte
   * - ``make u65-timing-groups``
     - Worst slack by path group, placed, after the tree or routed
       (``U65_GROUP_STAGES``)
   * - ``make u65-floorplan-rule-check``
     - The floorplan check with release 2.1's rule on the derivative's
       placed outline, which must fail
   * - ``make signoff-u65``
     - The layout, the sign-off with ``signoff/thrift_bf_u65.toml`` and the
       project's own checks on the routed layout
   * - ``make u65-TARGET``, ``u65-step-TARGET``
     - A layout or check target of the flow for the derivative, after its
       synthesis or on the standing netlist

18.5 Sign-off names and targets
-------------------------------

The derivative is signed off with signoff/thrift_bf_u65.toml, named
``thrift_bf_u65``, which includes the locked
signoff/thrift_bf_u65.limits.toml unchanged. Its ``[frozen]`` table keeps
the ports and the pin order of release 2.1's final DEF, with no exception.
Its goals are the targets below, beside the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - Die area
     - at most 1,849,564 um^2 (locked); the frozen outline, 1,792,337 um^2
   * - Setup slack, func, slow corner
     - at least +0.43 ns, release 2.1's goal; at least 0 in every mode
   * - Hold slack, both corners, every mode
     - at least the flow's 0.1 ns margin
   * - Frame, by the workload run
     - exactly 1,048 cycles, at most 2,350
   * - Power in release 2.1's frames window (from 20,860 ns)
     - at most 40.31 mW, an estimate on the SRAMs' typical model
   * - Register skew, slow corner
     - at most 0.15 ns, beside the tree builder's estimate
   * - Routed utilization
     - at most 66.9% of the free area
   * - IR drop, congestion
     - 3% per rail; no overflow and at most 90% per layer in the crossbar
       region
   * - Spare cells, scan
     - 352 in 11 clusters; four chains within one flop, with the lockup
       latch
