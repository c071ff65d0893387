=========================
Thrift-BF Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements alone, before any design work,
for ordinary operation, for limits, errors and mode changes, and for budgets.
Every finding below was shown with a failing case, and the fix is part of the
Thrift-BF Specification. The result column is filled in as the covering tests
and runs land.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - One rotation register served both hops. Beam k = 7 issues its last
       reads in cycles 6 and 7, and hop 2 carries them two cycles later, when
       the register already holds k = 8. Lane j then takes bank j instead of
       (7 + j) mod 8, so tap 2j + 17 of every beam is wrong. At LANES = 4 the
       amount also changes with h inside a beam.
     - Medium
     - The rotation amount (and h) travels with each read, and hop 2 uses a
       copy delayed by two cycles (Specification, section 4).
     - ``test=vectors`` and ``test=random``: every beam bit-exact, with the
       beam boundaries 7/8 and 63/64 checked by name
     - Passed in run so-1 (commit 9ca8fe9). Every beam was bit-exact in
       both runs, and the random run checked beams 7/8, 63/64, 71/72 and
       127/0 by name.
   * - R2
     - The frame ended at its last read (cycle 1,039), but beam 127 reads f
       and w in the lanes until about cycle 1,043. A write to 0x70 to 0x7F
       that waited for the frame end changed beam 127.
     - Medium
     - BUSY lasts until the last beam has left the lanes, and COEF writes
       apply only while BUSY is low (Specification, section 5).
     - ``test=coef_timing``: COEF writes timed around the end of a frame.
       Beam 127 uses the old set and the next frame the new one
     - Passed in run so-1. Beam 127 used the old set and the next frame the
       new one at every offset tried.
   * - R3
     - The throughput figure counted from the first write cycle to the last
       read, which is not visible at the ports.
     - Medium
     - frame_cycles is the interval between the beam_tlast transfers of
       consecutive frames, with sets back to back and beam_tready high
       (Specification, section 11).
     - ``test=workload``: prints ``FIGURE frame_cycles N`` and asserts
       N = 16 + 8,192/LANES + 8, goal at most 2,350
     - Passed in run so-1. FIGURE frame_cycles 1048, equal to 16 + 8,192/8 + 8
       and within the goal of 2,350.
   * - R4
     - reg_req went from the pin to the clk synchronizer while address and
       data loaded on the next reg_clk edge. With a clk edge 1.5 ns after the
       request, the compute side served the previous address at 18.5 ns,
       before the new one loaded at 20 ns.
     - High
     - reg_req, reg_we, reg_addr and reg_wdata are captured on one reg_clk
       edge, and only the request register is synchronized (Specification,
       section 6).
     - ``test=reg_phase``: back-to-back requests to different addresses with
       the reg_clk phase swept against clk. Every write lands at its own
       address
     - Passed in run so-1. Every write landed at its own address at each
       reg_clk phase.
   * - R5
     - reg_rdata and reg_req had clk registers at reg_clk ports. reg_rdata
       launched from clk against the 9.0 ns output budget leaves
       8.51 - 9.0 = -0.49 ns as an asynchronous bound, related clocks fail by
       about 9 ns, and the port skew check compares a clk register with the
       reg_clk mean.
     - High
     - Every reg_* port has a reg_clk register. A reg_clk read data register
       loads on the synchronized acknowledge, and reg_ack rises a cycle later
       (Specification, section 6).
     - Sign-off timing in mode ``func``: reg_* port budgets, slack and port
       skew
     - Passed in run so-1. Slack in mode func passed at every corner, as did
       the reg_* port budgets (sdc) and the port skew of 0.086 ns (clocks).
   * - R6
     - reg_rst_n asserted 5 ns before the frame end while a COEF write
       waited. The synchronizer still showed the request, so the write
       applied after the reset. A reset of the address and data registers
       inside their capture window could write a mix of two requests, such as
       address 0x41.
     - Medium
     - The address, data and reg_we registers have no reset and load only
       while the request is low. The compute side copies them on the rising
       request and applies the access whole, or abandons it when the
       synchronized request falls (Specification, section 6).
     - ``test=reg_reset``: reg_rst_n alone in mid-handshake, during a waiting
       COEF write and in mid-traffic, then an access in the first cycle after
       release
     - Passed in run so-1, with the 3 ns reg_rst_n pulse added in commit
       abacb47.
   * - R7
     - A write served at clk edge E with rst_n at E + 3 ns gave a 3 ns
       acknowledge, which reg_clk catches about 15% of the time. The outcome
       was random, and a stray second acknowledge could follow.
     - Medium
     - rst_n does not reach the compute side of the handshake, so it only
       holds off service (Specification, section 6). The plan reset that
       side by reg_rst_n through a third reset synchronizer. R11 removed
       that reset.
     - ``test=rst_reset``: rst_n alone in mid-handshake and in mid-frame, then
       an access in the first cycle after release
     - Passed in run so-1. The outcomes are as specified, and stave_tready
       rose at edge 514 (512 in test mode).
   * - R8
     - Four banks with halos h need 947.2 + 6 h um, which is 1,187 um at
       h = 40 um against a left arm of 0.6 W that the 46% rule may make
       1,100 um or less. A 40 um halo also keeps every register more than
       30 um from the A_DOUT pins.
     - Medium
     - 20 um halos, the row fit condition on 0.6 W, and three banks on top
       with five on the bottom where it fails (Specification, section 8).
     - The floorplan check script in CI (keep-outs, macro places and
       orientation) and the placed timing of the SRAM read path
     - Passed. The floorplan check held four banks per row, 20 um halos and
       every bank output register within 27.5 um of its pins (run pl-1). The
       SRAM read path had +1.33 ns placed (pl-1) and +1.136 ns routed (so-1).
   * - R9
     - The datapath widths were one bit too wide. v lies from -2^19 to
       524,272 (20 bits), the product within 2^30 (32 bits) and the sum within
       2^35 (37 bits), not 21, 33 and 38 bits.
     - Low
     - 20, 32 and 37 bits (Specification, section 3).
     - ``test=limits``: every sample -32768 with every shading -2048 gives
       2^20, and rounding ties of both signs
     - Passed in run so-1. 256 beams came out at 2^20 with 64 ties, and the
       model's saturation never changed a value.
   * - R10
     - The cell limit of 60,000 is twice the planned size, so synthesis could
       reach 90,000 cells without a size failure.
     - Medium
     - None. The 30,000 cells are an estimate, and synthesis settings alone
       move the count by half, so the limit stays a ceiling. The planned size
       is held by setting LANES to the value nearest 30,000 cells at the first
       synthesis and reporting the count against 30,000.
     - The cell count of the first synthesis, recorded in runs/ and the
       README against 30,000
     - Recorded. 27,626 cells at LANES = 8 and 17,912 at LANES = 4 (runs
       syn-1, syn-2), so LANES = 8.

2 Checked without a finding
===========================

The same review checked the following and found them sound: the bank mapping
and the absence of bank conflicts at both LANES values, the frame cycles
against 2,350, the history ring with d = 31 refused for f > 0, the bank clear
after reset, the SRAM Liberty figures, the SRAM orientation and supply pins,
the pin counts against the edge lengths, the internal port budgets of 5.3, 4.0
and 10.4 ns, the saturation bound of 2^20, the flip-flop counts, the kit cells
named, and the periods, uncertainties, port budgets, loads, layers and IR drop
of the draft limits.

3 Second review
===============

A second review of the plan, by reading the plan and the requirements without
runs, raised the two cases below. Both held for the plan. Each has a directed
test that runs on every landing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R11
     - COEF 0x40 held delay 15 (01111) and a write of delay 16 (10000) waited
       for BUSY. reg_rst_n fell just before the clk edge of the frame end.
       Its reset synchronizer in clk cleared the request synchronizer
       asynchronously, so the word's write enable fell inside its clock
       gate's setup window. The gate could pass a short pulse and load some
       of the 21 flip-flops, for example delay 31 with a non-zero fraction,
       while rst_n stayed high. RTL simulation shows only whole words, and
       static timing does not time the asserting edge of a reset.
     - High
     - The compute side of the handshake has no reset and follows the
       request register through its synchronizer. The address and data
       registers do not load during reg_rst_n, so they stay stable while clk
       can still copy them. rst_n got the same rule: STATUS and FRAME_COUNT
       clear on a clk edge, and the handshake sees the end of the bank clear
       and of a coefficient write through synchronizers (Specification,
       section 6.3).
     - ``make reset-edge``: bound assertions that the coefficient write
       enables, the handshake state, the read data enable and the STATUS and
       FRAME_COUNT registers change only on clk edges, with each reset
       asserted alone just before clk edges. ``test=reg_reset_edge``: the
       case at the ports.
     - Passed. ``make reset-edge`` failed on the RTL of 06a51db (run re-1)
       and passed from da5a8e9 on (re-3, so-5). In run so-5 (commit
       ea66007) test=reg_reset_edge gave a whole word at every offset, and
       the address driven during the reset never changed.
   * - R12
     - rst_n alone was pulsed after staves 0 to 19. The source then sent
       staves 20 to 63, so stave_tlast came on beat 43 and the set was
       discarded. Read literally, "the next set starts after the next
       stave_tlast" also dropped the complete set that followed, which moves
       every channel's history by one sample for 32 frames.
     - Medium
     - An early stave_tlast ends the discarded set, and the next beat is
       beat 0. Only beat 63 without stave_tlast drops beats through the next
       stave_tlast (Specification, section 5.2). The RTL already worked this
       way. The specification now names the case, and the model holds the
       rule.
     - ``test=tlast_reset``: the case at the ports. The model's framing
       tests
     - Passed in run so-5. The complete set after the early stave_tlast
       formed a frame and its frames were bit-exact. The model's five
       framing tests pass.
