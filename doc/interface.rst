=====================
Thrift-BF Interface
=====================

1 Ports
=======

Thrift-BF takes stave samples on an AXI4-Stream input, sends beams on an
AXI4-Stream output and is configured through a request/acknowledge register
port. The arithmetic and the frame schedule behind these ports are given in the
Thrift-BF Specification, sections 3 to 5.

Every port is listed below. The budget of an interface is the input delay of
its inputs and the output delay of its outputs, relative to the clock named.
Every port register stays at its pin.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 13 20 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk
     - in
     - 1
     -
     - 8.51 ns period
     - Compute clock, 117.5 MHz
   * - reg_clk
     - in
     - 1
     -
     - 20.0 ns period
     - Register clock, 50 MHz, asynchronous to clk
   * - rst_n
     - in
     - 1
     -
     - Asynchronous
     - Compute domain reset, active low
   * - reg_rst_n
     - in
     - 1
     -
     - Asynchronous
     - Register domain reset, active low
   * - stave_tvalid
     - in
     - 1
     - clk
     - 2.98 ns (35%)
     - Stave beat valid
   * - stave_tlast
     - in
     - 1
     - clk
     - 2.98 ns
     - Last beat of a set, on stave 63
   * - stave_tdata
     - in
     - 32
     - clk
     - 2.98 ns
     - [15:0] row 0 sample, [31:16] row 1 sample, two's complement
   * - stave_tready
     - out
     - 1
     - clk
     - 2.98 ns
     - The block accepts a beat
   * - beam_tvalid
     - out
     - 1
     - clk
     - 4.26 ns (50%)
     - Beam valid
   * - beam_tlast
     - out
     - 1
     - clk
     - 4.26 ns
     - Last beam of a frame, on beam 127
   * - beam_tdata
     - out
     - 32
     - clk
     - 4.26 ns
     - [23:0] beam value, [31:24] its sign extension
   * - beam_tuser
     - out
     - 7
     - clk
     - 4.26 ns
     - Beam index b = 64 fan + k
   * - beam_tready
     - in
     - 1
     - clk
     - 4.26 ns
     - The receiver accepts a beam
   * - reg_req
     - in
     - 1
     - reg_clk
     - 9.0 ns (45%)
     - Request
   * - reg_we
     - in
     - 1
     - reg_clk
     - 9.0 ns
     - Write (1) or read (0)
   * - reg_addr
     - in
     - 8
     - reg_clk
     - 9.0 ns
     - Word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - 9.0 ns
     - Write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - 9.0 ns
     - Acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - 9.0 ns
     - Read data, valid while reg_ack is high after a read
   * - scan_en
     - in
     - 1
     -
     - Static
     - Scan shift enable, low in functional use
   * - test_mode
     - in
     - 1
     -
     - Static
     - Test mode, low in functional use
   * - scan_in
     - in
     - 4
     - Tester clock
     - 16 ns (40% of 40 ns)
     - Chain inputs, unused in the RTL
   * - scan_out
     - out
     - 4
     - Tester clock
     - 16 ns
     - Chain outputs, tied low in the RTL until the chains are stitched

Every input is driven by an ``sg13g2_buf_4``. Outputs drive 10 fF, and the
beam_* outputs 20 fF.

2 Stave stream
==============

The stave stream follows the AXI4-Stream rules. A beat is transferred on a
rising clk edge where stave_tvalid and stave_tready are both high. The source
must not wait for stave_tready before raising stave_tvalid, and once it has
raised stave_tvalid it must hold it high, with stave_tdata and stave_tlast
unchanged, until the transfer. stave_tready comes from a register and does not
depend on stave_tvalid in the same cycle. The stream has no TKEEP, TSTRB, TID,
TDEST or TUSER, and stave_tvalid may be low for any number of cycles between
beats.

A set is 64 beats carrying staves 0 to 63 in order, with stave_tlast on beat 63
only. The block holds one set in its staging array. stave_tready is high
whenever the staging array does not hold a complete set, so the next set can
be sent while a frame runs. A complete set that cannot start a frame yet holds
stave_tready low until the last write cycle of the frame that consumes it.

A beat counter runs from 0 to 63 and restarts at 0 after rst_n. The outcome of
a misplaced stave_tlast is given below. A discarded set never starts a frame
and never changes the bank history.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - stave_tlast on beat i < 63
     - The set is discarded and STATUS.FRAMING is set. The next beat is beat 0
       of a new set.
   * - Beat 63 without stave_tlast
     - The set is discarded and STATUS.FRAMING is set. Beats are then accepted
       with stave_tready high and dropped up to and including the next beat
       with stave_tlast. The beat after that is beat 0 of a new set.

3 Beam stream
=============

The beam stream follows the AXI4-Stream rules. A beam is transferred on a
rising clk edge where beam_tvalid and beam_tready are both high. Once the block
raises beam_tvalid it holds it high, with beam_tdata, beam_tuser and beam_tlast
unchanged, until the transfer. The only exception is rst_n, which clears
beam_tvalid at once (section 6). beam_tvalid does not depend on beam_tready.
The receiver may hold beam_tready low for any number of cycles, also across
either reset.

The beams of a frame leave in the order b = 0 to 127. beam_tuser carries b,
beam_tlast is high on beam 127, and beam_tdata[31:24] repeats bit 23. Beams are
never dropped. Backpressure on beam_tready fills the eight-entry output FIFO
and then delays the issue of further beams, which lengthens the frame. The
staging array still accepts the next set during that time.

With sets offered back to back and beam_tready held high, the beam_tlast
transfers of consecutive frames are exactly 16 + 8,192/LANES + 8 clk cycles
apart (1,048 at LANES = 8). A COEF write that waits for the end of a frame
adds 5 cycles to that interval, or up to 5 where reg_rst_n cuts its request
(section 5).

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase request/acknowledge handshake in reg_clk.
All reg_* inputs are captured in reg_clk registers, and reg_ack and reg_rdata
come from reg_clk registers. The master must follow these steps:

1. With reg_req and reg_ack both low, drive reg_addr, reg_we and reg_wdata and
   raise reg_req on the same reg_clk edge.
2. Hold reg_req high and reg_addr, reg_we and reg_wdata unchanged until reg_ack
   is high.
3. For a read, take reg_rdata while reg_ack is high.
4. Lower reg_req.
5. Wait for reg_ack to fall before raising reg_req for the next request.

The block raises reg_ack only after the access has been applied, and lowers it
after it has seen reg_req fall. Both edges pass through two-flop synchronizers
in each direction, so the number of cycles is not fixed. reg_ack is low from
the fourth reg_clk edge after the edge at which reg_req is sampled low. A coefficient write
also waits for the end of the running frame (section 5). reg_rdata has a
meaning only while reg_ack is high after a read. Only one access is
outstanding at any time. The outcome of a master that breaks these steps is
given in section 5.

4.2 Register map
----------------

Registers are 32 bits wide at word addresses. The values after rst_n are given
in the table. Writes to read-only registers are ignored. Other addresses read
as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 18 42

   * - Address
     - Register
     - Access
     - After rst_n
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5442_4602
     - Constant identifier of release 2.1
   * - 0x01
     - CONFIG
     - RO
     - LANES
     - Configuration of the hardware
   * - 0x02
     - STATUS
     - RW1C
     - 0
     - Sticky error flags and BUSY
   * - 0x03
     - FRAME_COUNT
     - RO
     - 0
     - Frames completed since rst_n, wrapping at 32 bits
   * - 0x40 to 0x7F
     - COEF
     - WO
     - 0
     - Coefficient of tap t for fan at address 0x40 + 32 fan + t

The CONFIG register has one field.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - LANES
     - Number of lanes, 4 or 8
   * - 31:8
     -
     - Zero

The ID tells software which block it drives. Release 2.1 of ``thrift_bf``
reads 0x5442_4602 and has STATUS.STALL. Releases 1.0 to 2.0 and the
four-lane derivative ``thrift_bf_l4`` read 0x5442_4601, and their STATUS
bit 3 reads zero.

The STATUS register has the fields below. Writing 1 to bit 0, 1 or 3, or to
several of them, clears those bits. Writing 0 has no effect, and the other
bits ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - FRAMING
     - RW1C
     - A set was discarded because of a misplaced stave_tlast (section 2)
   * - 1
     - COEF_RANGE
     - RW1C
     - A coefficient write with d = 31 and f > 0 was refused
   * - 2
     - BUSY
     - RO
     - A frame is running, as sampled at the clk edge before the read is
       applied
   * - 3
     - STALL
     - RW1C
     - A stave beat waited: set at a clk edge at which stave_tvalid is high
       and stave_tready is low, once stave_tready has risen after rst_n
   * - 31:4
     -
     -
     - Zero

STALL tells software that the block held the decimator off, which at the
nominal stave rate happens only when beam_tready has stretched frames past a
stave period. It is not set during rst_n or the bank clear, and rst_n
clears it with FRAMING and COEF_RANGE.

Each COEF word holds one coefficient in the fields below. Bits 31:21 are
ignored, and COEF reads return zero at any time, also after a write to the
same word, because the coefficients show only in the beams. Addresses 0x40 to 0x5F hold the
horizontal fan and 0x60 to 0x7F the tilted fan, in tap order
t = 2p + row.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 20:16
     - d
     - Integer delay in frames, 0 to 31
   * - 15:12
     - f
     - Fraction of a frame in units of 1/16, 0 to 15
   * - 11:0
     - w
     - Shading, two's complement Q1.11, -2048 to 2047 for -1 to 1 - 2^-11

A write with d = 31 and f > 0 is refused, leaves the coefficient unchanged
and sets STATUS.COEF_RANGE. It is acknowledged like any other write.

4.3 When accesses apply
-----------------------

Reads and writes other than COEF writes apply as soon as the compute side sees
the request, also while a frame runs. A COEF write applies only while no frame
runs (STATUS.BUSY low), and its acknowledge waits for it. Every access is
applied whole, never in part.

A read and a write that the compute side sees at the same clk edge apply at
the same clk edge E, because both take the same number of clk edges from the
capture of their request. At E a write changes its register, and a read
takes the value that its register held before E. A STATUS read applied at E
therefore returns a sticky bit as it stood before a set or a clearing write
at E, and a STATUS read applied at E + 1 or later returns the bit after the
clearing write applied at E (with the rule of section 5 for a bit set at E).

5 Concurrent requests
=====================

The outcome wherever two requests meet on one address or resource is given
below. Where the order is free, both outcomes are correct and the testbench
must accept either.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - COEF write while a frame runs
     - The write waits until BUSY falls. The running frame, beam 127
       included, uses the old coefficient, and the next frame uses the new
       one.
   * - COEF write pending when a frame could start
     - The write applies first and the frame starts up to 5 clk cycles later
       than it would without the write, exactly 5 at a frame end, so writes
       are never starved by sustained traffic. With sets back to back, at
       most one COEF write applies between two frames, because its
       acknowledge follows the start of the next frame.
   * - COEF write with d = 31 and f > 0, also during a frame
     - Whether the refusal is made at once or when BUSY falls is free, and so
       is whether it delays the next frame as an applied write does. When
       reg_ack rises, STATUS.COEF_RANGE reads 1 unless rst_n has been
       asserted since the refusal, and the coefficient is unchanged.
   * - Two writes to one address
     - The handshake allows one outstanding access, so they apply in the
       order of the requests and the second one stays. Two COEF writes to
       one word raised back to back during a frame, with sets back to back,
       apply at the end of that frame and of the next one.
   * - Read of a COEF word, before or after a write to it
     - Returns zero, also while a frame runs.
   * - Register request during rst_n or the bank clear
     - The request waits and is served after the bank clear. A read returns
       the cleared values and a COEF write applies.
   * - rst_n during a waiting COEF write
     - The write is not lost. It applies after the bank clear, when no frame
       runs.
   * - rst_n just after an access applied
     - The acknowledge is still given, and a read returns the values before
       the reset. A COEF write's coefficient is cleared by rst_n. A write
       whose coefficient register has not loaded when rst_n is asserted stays
       pending and is applied after the bank clear.
   * - rst_n while a read is in progress
     - The order is free. The read returns FRAMING, COEF_RANGE, STALL and
       FRAME_COUNT either all as before the reset or all cleared, never a
       register in part. BUSY reads as before the reset in a read applied at
       the first clk edge after rst_n is asserted, and 0 in a read applied
       later.
   * - rst_n and reg_rst_n together
     - The effects of both apply. The access in progress is abandoned, a
       waiting COEF write included, every coefficient is cleared and reg_ack
       stays low. The releases may come in either order, and a request raised
       after both is served after the bank clear.
   * - reg_rst_n during a request
     - reg_ack goes low and the request register is cleared. The compute
       side sees the request fall at the second clk edge after that. A
       request not applied by then, such as a COEF write waiting for BUSY to
       fall, is abandoned, and one applied by then is applied whole. A write
       applied stays applied and its acknowledge is discarded. reg_addr,
       reg_we and reg_wdata are not captured until the reset is released, so
       values driven during the reset never reach the compute side. A COEF
       write that waits for a frame end can delay the next frame by up to 5
       clk cycles, whether it is applied or abandoned. Otherwise frames,
       streams, STATUS and FRAME_COUNT are not affected.
   * - reg_req high when reg_rst_n is released
     - The reset synchronizer releases the request register after two reg_clk
       edges (none with test_mode high). The request register captures
       reg_req, with reg_addr, reg_we and reg_wdata, at the second reg_clk
       edge after that (edge 4 after the release, or edge 2 with test_mode
       high), and the access is served as a new request.
   * - reg_addr, reg_we or reg_wdata changed while reg_req is high (a
       violation of section 4.1)
     - Ignored. The access captured with reg_req applies.
   * - reg_req lowered before reg_ack rises (a violation)
     - The access is applied whole or abandoned. An applied access may still
       raise reg_ack, up to the third reg_clk edge after the edge at which
       reg_req is sampled low, so the master must keep reg_req low until the
       fourth.
   * - reg_req raised again before reg_ack falls (a violation)
     - The new request is served whole as a new access. Until reg_ack falls,
       reg_ack and reg_rdata may still belong to the previous access. reg_ack
       falls for at least one reg_clk cycle before the new acknowledge.
   * - A set arrives while another set waits
     - stave_tready stays low until the last write cycle of the frame that
       consumes the waiting set. No beat is lost, and STALL is set at the
       first clk edge at which a beat waits.
   * - rst_n while a set is partly received
     - The partial set is lost and the beat counter restarts. If the source
       continues the interrupted set, its stave_tlast comes early, so that set
       is discarded with STATUS.FRAMING set.
   * - rst_n while beams are in flight
     - The frame stops, the beams not yet transferred are lost and
       beam_tvalid is low.
   * - beam_tready low
     - Beams wait in the FIFO and are never dropped. The frame lengthens and
       BUSY stays high until its last beam has left the lanes.
   * - beam_tready low during a reset
     - rst_n clears beam_tvalid and the beams not yet transferred are lost.
       beam_tready may stay low across the release, and the first frame's
       beams then wait in the FIFO. reg_rst_n does not affect the beams.
   * - Stave beat offered during rst_n or the bank clear
     - Not taken while stave_tready is low. A beat held from then on is taken
       in the first cycle in which stave_tready is high, as beat 0 of a set.
       STALL stays clear.
   * - stave_tvalid low between beats
     - The set waits for its remaining beats with no time limit.
   * - Sticky STATUS bit set in the same cycle as its clearing write applies
     - The bit ends set. A write of 1 to several sticky bits clears the
       others.
   * - STATUS read in the cycle a bit is set or BUSY changes
     - The order is free. The read returns the value before or after the
       change.
   * - FRAME_COUNT read in the cycle a frame ends
     - The order is free. The read returns the count before or after the
       increment.
   * - Frame end with FRAME_COUNT at 2^32 - 1
     - FRAME_COUNT wraps to zero. Nothing else changes.
   * - STATUS clear while a frame runs
     - The clear applies at once.

6 Resets at the ports
=====================

The state of each interface during and after each reset alone is given below.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Interface
     - rst_n alone
     - reg_rst_n alone
   * - Stave stream
     - stave_tready is low during rst_n and during the bank clear of 512 clk
       cycles after the synchronized release. Counting the rising clk edges at
       which rst_n is high from 1, stave_tready rises at edge 514 with
       test_mode low, and at edge 512 with test_mode high. A beat is
       accepted in the first cycle in which stave_tready is high.
     - Not affected
   * - Beam stream
     - beam_tvalid is low during rst_n, whatever beam_tready does, and stays
       low until the first frame sends its beams.
     - Not affected, also while beams wait on beam_tready low
   * - Register port
     - The handshake goes on. A request is acknowledged only after the bank
       clear.
     - reg_ack is low and requests are not taken. Counting the reg_clk edges
       at which reg_rst_n is high from 1, the request register first takes
       reg_req at edge 4 with test_mode low and at edge 2 with test_mode
       high, so a request held through the release is served as a new
       request. The registers of the map keep their values.

A COEF write that reg_rst_n cuts while it waits for a frame end can still
delay the next frame (section 5). When rst_n and reg_rst_n are asserted
together, the effects of both apply, and the access in progress is abandoned
(section 5).

7 Deep-history derivative thrift_bf_h64
=======================================

The derivative ``thrift_bf_h64`` has the ports, handshakes, register map and
outcomes of release 2.1 given above, with 64 samples of history per channel
(Thrift-BF Specification, section 17). The differences seen at the ports and
registers are listed below. Everything else applies unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - thrift_bf_h64
     - Release 2.1
   * - ID
     - 0x5442_4603
     - 0x5442_4602
   * - CONFIG bits 11:8, HISTORY
     - 1, a depth of 32 << 1 = 64 samples
     - 0, a depth of 32 samples
   * - COEF d
     - bits 21:16, 0 to 63
     - bits 20:16, 0 to 31
   * - COEF bits ignored
     - 31:22
     - 31:21
   * - COEF write refused, STATUS.COEF_RANGE set
     - d = 63 and f > 0
     - d = 31 and f > 0
   * - Bank clear after rst_n
     - 1,024 clk cycles, stave_tready rises at edge 1,026 (1,024 with
       test_mode high)
     - 512 cycles, edge 514 (512)
   * - Stave rate served
     - one set per 1,175 clk cycles (100 kS/s)
     - one set per 2,350 clk cycles (50 kS/s)

Bit 21 of a COEF word has become d[5]. Ignored bits must be written as
zero, because a word with bit 21 set reads samples 32 or more frames old on
the derivative. A word that release 2.1 accepts with bit 21 zero means the
same on both.

CONFIG holds LANES in bits 7:0 and HISTORY in bits 11:8. HISTORY reads 0 on
every earlier product, so software can read the depth as 32 << HISTORY from
any of them. The first register request after rst_n is acknowledged only
after the bank clear of 1,024 cycles.

After beam_tready has held the beam stream for T clk cycles, each following
frame recovers 127 cycles of the stave period, so stave_tready stays low for
part of about T/127 stave periods, and STATUS.STALL is set as in release
2.1.
