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

4 Interface reading
===================

The Thrift-BF Interface was read on its own, as a verifier with no other
document would read it, for every place where two requests can meet on one
address or resource. The cases below had no stated outcome, or one that the
design does not meet. Each fix is in the interface (and the specification where
named), and each case is checked by the run named. The results are from the
function sign-off (lock, design, bench, coverage and mutants) on the RTL of
commit 9bd53ec and the commit that added this section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - I1
     - rst_n and reg_rst_n asserted together while a COEF write waits for
       BUSY. The interface gave each reset alone: rst_n alone keeps the write
       and applies it after the bank clear, reg_rst_n alone abandons it.
     - Medium
     - Both effects apply, the access is abandoned and every coefficient is
       cleared. A request raised after both releases, in either order, is
       served after the bank clear (Interface, sections 5 and 6;
       Specification, section 6.2).
     - ``test=rst_reset``: both resets with a write to 0x69 waiting, then
       two words written and one frame
     - Passed. No acknowledge, and the frame was bit-exact with only the two
       words written after the reset.
   * - I2
     - A read in progress when rst_n is asserted. Only a COEF write applied
       before rst_n had an outcome.
     - Low
     - The order is free. FRAMING, COEF_RANGE and FRAME_COUNT read all as
       before the reset or all cleared, and BUSY as before or after. A read
       applied before rst_n is still acknowledged (Interface, section 5).
     - ``test=rst_reset``: FRAME_COUNT and STATUS reads with rst_n 0.5, 2.5
       and 3.5 clk cycles after the capture
     - Passed. The values before the reset at 2.5 and 3.5 cycles, zero at
       0.5 cycles.
   * - I3
     - STATUS.BUSY is the sequencer's state, which rst_n clears at once. The
       specification had every STATUS bit cleared on a clk edge through the
       synchronizer, by its rule that a register read across the reset
       domains changes only on clk edges.
     - Low
     - None in the RTL. BUSY is one bit and can only read as before or after
       the reset, and the read data bit has the acknowledge's crossing into
       reg_clk to settle. The specification (section 6.3) now gives BUSY its
       own row.
     - ``make reset-edge`` (P4) now watches the BUSY bit of the read data
       register's input first. It fails on the release 1.0 RTL, and release
       1.1 reads BUSY from a copy taken at every clk edge (section 6 of this
       review).
     - Closed in release 1.1: P4 fails on the release 1.0 RTL and passes on
       release 1.1 (run record "Run record 11: release 1.1, functional ECO
       of BUSY").
   * - I4
     - rst_n clears beam_tvalid at once, which the interface's hold rule for
       beam_tvalid did not allow.
     - Low
     - rst_n is named as the only exception (Interface, section 3).
     - The bench's assertion that beam_tvalid is low during rst_n, in
       ``test=rst_reset`` and ``test=tlast_reset``
     - Passed.
   * - I5
     - beam_tready held low across a reset of either domain, and at the
       release of rst_n.
     - Low
     - beam_tvalid is low during rst_n whatever beam_tready does, beam_tready
       may stay low across the release, and reg_rst_n does not affect the
       beams (Interface, sections 5 and 6).
     - ``test=rst_reset``: beam_tready low from before rst_n through the bank
       clear and 400 cycles of the first frame. ``test=backpressure``:
       reg_rst_n with beams waiting. Every run: no beam_tvalid without a beam
       due
     - Passed. Every beam bit-exact, none lost.
   * - I6
     - A COEF write applied between two frames. The interface gave the
       beam_tlast interval as exactly 1,048 cycles for sets back to back, but
       the write delays the next frame, and "at most one register access in
       each gap" did not hold for reads or for idle gaps.
     - Medium
     - The write adds 5 clk cycles (first write cycle at edge F + 5 instead
       of F), and with sets back to back at most one COEF write applies
       between two frames (Interface, sections 3 and 5; Specification,
       sections 4, 5.1 and 5.4).
     - ``test=coef_timing``: intervals after seven applied writes held to
       1,053 cycles and the first to 1,048, a refused write during a frame
       (either interval), two writes to one word back to back
     - Passed. A 4-cycle delay in the bench failed every write interval.
   * - I7
     - The master changes reg_addr, reg_we or reg_wdata while reg_req is
       high.
     - Low
     - Ignored, the access captured with reg_req applies (Interface,
       section 5).
     - ``test=registers``: a STATUS clear driven after an ID read was
       captured. ``test=rst_reset``: the address moved after the capture edge
     - Passed. On an RTL copy with its hold gate always open, the read
       returned 3 instead of the ID and both sticky bits were cleared.
   * - I8
     - The master lowers reg_req before reg_ack. An applied access can still
       raise reg_ack after reg_req fell, so a master that raises its next
       request at once can take that as the next acknowledge.
     - Medium
     - Applied whole or abandoned. reg_ack may rise up to the third reg_clk
       edge after reg_req is sampled low, and the master must keep reg_req low
       until the fourth (Interface, section 5).
     - ``test=registers``: reads withdrawn 1 to 4 edges after capture, COEF
       writes withdrawn with no frame and during a frame
     - Passed. No acknowledge at 1 edge, reg_ack up to edge 2, 2 and 3 at 2
       to 4 edges. The idle write was applied whole, the waiting one
       abandoned.
   * - I9
     - The master raises reg_req again before reg_ack fell. reg_ack of the
       previous read stays high for the first cycles of the new request,
       with the previous reg_rdata.
     - Medium
     - The new request is served whole. reg_ack and reg_rdata may belong to
       the previous access until reg_ack falls, for at least one cycle, before
       the new acknowledge (Interface, section 5).
     - ``test=registers``: requests raised 1, 2 and 3 edges after reg_req
       was sampled low (two reads of CONFIG, one COEF write)
     - Passed. reg_ack was still high at each raise and fell before the new
       acknowledge.
   * - I10
     - The time for reg_ack to fall after reg_req was given as not fixed, so
       I8 had no bound.
     - Low
     - reg_ack is low from the fourth reg_clk edge after the edge at which
       reg_req is sampled low (Interface, section 4.1).
     - Every handshake of every run
     - Passed. The bound fails every run when cut by one edge, and on an RTL
       copy whose reg_ack falls a cycle later.
   * - I11
     - Whether reg_rst_n changes STATUS or FRAME_COUNT was not stated.
     - Low
     - The registers of the map keep their values (Interface, sections 5 and
       6; Specification, section 6.2).
     - ``test=reg_reset``: STATUS and FRAME_COUNT read after reg_rst_n
     - Passed.
   * - I12
     - The interface's reset table had the first request after reg_rst_n
       served normally, while its request table gave edge 4 (edge 2 in test
       mode).
     - Low
     - The reset table gives the edges too (Interface, section 6).
     - ``test=rst_reset``: a read held through the release in both modes,
       with the address moved at the edges around edge 4 (edge 2)
     - Passed. The RTL of 9c3ef49 failed every trial as one edge early, a
       copy capturing one edge late as late.

The other meeting points had an outcome that a verifier can check, and the
runs named hold them: a COEF write during a frame (``test=coef_timing``), a
refused COEF write, also during a frame (``test=coef_timing``,
``test=limits``), two writes to one address (``test=coef_timing``), a read of a
COEF word, also during frames (``test=reg_phase``, ``test=registers``), a
request during rst_n or the bank clear and a waiting COEF write at rst_n
(``test=rst_reset``), stave beats offered during rst_n and the bank clear
(``test=rst_reset``), reg_rst_n during a request and at its release
(``test=reg_reset``, ``test=reg_reset_edge``), the STATUS clear during a frame
and of both bits (``test=registers``), and FRAME_COUNT and STATUS reads as they
change (``test=reg_phase``). All passed.

Two outcomes are stated but cannot be reached at the ports. A sticky bit set
in the cycle in which its clear applies ends set, but the bench cannot place
the clear on a given clk cycle. FRAME_COUNT wraps after 2^32 frames, which no
simulation reaches. Both are checked in the model's tests only.

5 Closure review
================

The sign-off of run so-5 was read again as by a physical design engineer who
is to accept the block: the locked limits, the constraints, the layout scripts
and the run records. The findings below have their fix and the run that
covers it. The whole sign-off of run so-8 gives the final figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - C1
     - The locked limits carry the frozen outline as a goal (die area at most
       2,311,956 um^2), and the project's copy did not, so the lock check
       failed.
     - Low
     - The project's limits take the locked copy.
     - ``signoff run --only lock``; goals of so-8
     - Passed, die area 2,311,956 um^2 (so-8).
   * - C2
     - The congestion check took the bounding box of the hop cells plus
       20 um, nearly the whole core, and judged only each layer's average
       there. Full rotation channels could hide in that average, and the
       count of GCells over the limit was printed but not judged.
     - Medium
     - The region is now the set of GCells that the global routes of the two
       hops' nets cross. Each layer is judged over that set, with the worst
       GCell and the count above 90% reported beside it, and the old box
       figure kept for comparison. The check writes a map of the busiest
       layer. A limit of 30% makes it fail (Metal1 to Metal3).
     - ``make check-congestion`` (runs cong-1, so-8)
     - Passed, Metal2 the busiest at 55.7% over the region (so-8; 57.5% in
       cong-1).
   * - C3
     - Shift mode bounded both reset ports to every flip-flop's reset pin
       (2,990 excepted endpoints over both modes), although the tester holds
       the resets inactive during shift. The functional scan hop bounds took
       every scan data pin of a clock as their endpoints.
     - Medium
     - Shift mode holds rst_n and reg_rst_n at 1 by case analysis. The hop
       bounds name only the scan data pins that the other clock reaches
       through the stitched chains. The specification (section 9.1) lists
       every exception by mode with its endpoints. No multicycle path is
       set, and no false path lies inside one clock.
     - ``make exceptions-report``; sign-off exceptions and constrained
       checks (so-8)
     - Passed, 19 exceptions over 144 excepted endpoints (so-8).
   * - C4
     - The last hold repair worked on global-route estimates, and the worst
       hold at sign-off was +54.7 ps at the fast corner (so-5), below the
       flow's own 0.1 ns margin.
     - Medium
     - A post-route ECO stage extracts the routed design at both corners and
       repairs setup and hold in a functional and a shift pass, then routes
       the changes and fills again (specification, section 9.2). The
       diagnosis is in the run record "Runs eco-1 to eco-4, cong-1, vw-1 to
       vw-4 and so-6 to so-8: closure".
     - ``make eco``, part of ``make signoff`` (runs eco-1 to eco-4, so-8)
     - Hold +0.1135 ns at the fast corner in both modes, setup +1.2509 ns
       (so-8).
   * - C5
     - The hold-off of the register port's address and data registers during
       reg_rst_n rested on the reset reaching their clock gate's enable
       before it cleared the request register, and no timing check covered
       that order.
     - High
     - The enable is one capture flop that reg_rst_n clears, so an asserted
       reset can only close the gate (specification, sections 6.2 and 6.3).
       The first request after reg_rst_n takes one more reg_clk cycle. A
       zero-delay simulation cannot show the race, because the reset and the
       request register's clear act in one time step. A structural check of
       the netlist stands in for it.
     - ``make check-hold-gate`` (fails on the netlist before the fix);
       ``make reset-edge`` P6; ``test=reg_reset_edge``, ``test=rst_reset``
     - Passed.
   * - C6
     - The utilization check ran with a limit of 60% while the outline was
       sized for 46%.
     - Low
     - The check holds the layout to 48%, the frozen 46% plus two points for
       growth after the freeze, with the reason in the specification
       (section 8.1).
     - ``make check-utilization`` (fails at a limit of 45%)
     - Passed, 45.43% (so-8).
   * - C7
     - The flow rebuilt a stage when a hook was newer than its database. A
       checkout laid anew has new dates, so a kept build folder was rebuilt
       and a changed hook could be missed after a restore.
     - Low
     - Each stage keeps the checksums of its hooks beside its database and
       is built again when they change. The floorplan and placement hooks
       are tracked as well.
     - A second ``make final-def`` on an unchanged checkout rebuilt nothing
       (run eco-3)
     - Passed.
   * - C8
     - The clock tree is built with a skew target of 0.15 ns, and so-2
       reported 0.228 ns on clk at the slow corner. The specification did not
       say what skew the design needs.
     - Low
     - The specification (section 8.5) states the conditions that bound the
       skew. The clock tree report now reads the extracted wires back from a
       SPEF; before, its insertion delays left the wires out.
     - ``make check-clock-tree`` (eco-3, so-8)
     - clk spread 0.184 ns at the slow corner and 0.080 ns at the fast
       corner; bank registers 0.076 to 0.132 ns after their SRAM (so-8).
   * - C9
     - A reading of the views against the sign-off's extraction found two
       faults behind one another. The database keeps the flow's via
       resistance, a tenth of the kit's, so the ECO and the views extracted
       every via too fast (the ECO read the clk tree up to 32 ps early). Once
       that was mended, the Liberty model's hold arc at stave_tdata came out
       13.6 ps optimistic, because the stave ports drove up to 760 um of wire
       to buffers beside the staging array, which the model lumps into the
       pin.
     - Medium
     - The ECO and the views set the cut layers to the technology LEF's
       resistance before they extract. Each port's buffer is placed at its
       pin after detailed placement (specification, section 8.3).
     - ``make check-views`` (runs vw-3, vw-4); ``make eco`` (eco-4)
     - Model within 4 ps of the flat design at stave_tdata (vw-4); ECO
       reading within 4 ps of the sign-off's (eco-4).

6 Release 1.1 review
====================

Release 1.1 settles finding I3 by a change of the RTL after the freeze, made
as a functional ECO on the routed database of release 1.0 with spare cells
added (Thrift-BF Specification, section 12). The change, the ECO steps and
the sign-off configuration of release 1.1 were read and run as a team
receiving an ECO release would take them. The findings below have their fix
and the run that covers it. Run so-10 is the recorded whole sign-off of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - E1
     - The reset edge check P4 did not watch BUSY, so the release 1.0 RTL
       passed it although BUSY could change between clk edges as rst_n was
       asserted.
     - Medium
     - P4 watches the BUSY bit of the read data register's input while
       STATUS is addressed, with two rst_n trials in mid-frame right after a
       STATUS read. The RTL reads BUSY from ``u_reg_port.busy_q``.
     - ``make reset-edge`` on both RTL versions (run eco-t1)
     - Fails on release 1.0 (two events), passes on release 1.1.
   * - E2
     - The synthesized netlists of the two releases were first compared by
       structure. Synthesis restructures and resizes logic far from the
       change, so 2,083 register inputs came out as changed and the ECO would
       have copied most of the design.
     - Medium
     - The comparison is by function: random simulation of both netlists,
       1,024 patterns on every register output and input port. A remaining
       difference would show in the equivalence checks of the result.
     - ``eco_patch.rpt`` of ``make eco-layout``; the sign-off's equiv and rtl
       checks (so-10)
     - 1 register added and 1 register input changed, 14 cone cells; equiv
       and rtl pass.
   * - E3
     - Spare flip-flops with their clock tied off stopped the functional
       constraints, whose scan hop search looks up the clock of every scan
       data pin's register, so the crossings check ended in an error.
     - Medium
     - The search skips scan data pins of unclocked flip-flops. The release
       1.0 layout has none, and its final DEF is unchanged.
     - The sign-off's crossings check (so-10)
     - Passes.
   * - E4
     - The first spare cells had one tie cell for every eight spares, up to
       24 tied pins, above the kit's fanout limit of 8.
     - Low
     - A tie cell drives at most eight pins, seven tie cells a cluster.
     - The sign-off's electrical check (so-10)
     - Passes.
   * - E5
     - The frozen check's clock tree comparison counts the new register and
       the spare flip-flops' tied clock pins as added sinks, and its
       placement comparison counts the two gates that the ECO removed as
       dead logic.
     - Low
     - Each is listed under the frozen check's exceptions with its reason
       (Thrift-BF Specification, section 12.4).
     - The sign-off's frozen check (so-10)
     - Passes, with 2 placement and 34 clock tree changes allowed.
   * - E6
     - The floorplan and scan check took the spare scan flip-flops for scan
       flip-flops in no chain.
     - Low
     - A scan flip-flop whose clock comes from a tie cell is counted as a
       spare, apart from the chains.
     - ``make check-floorplan`` on the ECO layout (so-10)
     - Passes, 33 spare flip-flops.
   * - E7
     - The sign-off takes at most twelve bench runs, and the bench had twelve,
       so the new status_reset test had no run of its own.
     - Low
     - The bench takes a list of tests in one run, and status_reset runs
       after rst_reset in the same run.
     - The sign-off's bench check (so-10)
     - Passes. The fault that reads the frame state again fails it.


7 Four-lane derivative review
=============================

The plan of the four-lane derivative ``thrift_bf_l4`` (Thrift-BF
Specification, section 13) was reviewed against the requirements, the plan
and the released specification, RTL, benches and flow scripts, by reading and
small calculations, for faults between the parts at LANES = 4, at limits and
mode changes, and against the budgets. Findings D1 to D5 came from that
review and were fixed before the derivative's first synthesis. Findings L1 to
L11 came up while the derivative was built and in a read-only probe of its
flow and checks. Run so-l4-1 is the recorded whole
sign-off of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - D1
     - LANES had no source that every tool reads. The sign-off's bench,
       gate, coverage and mutant runs would elaborate LANES = 8, and its RTL
       check would compare a LANES = 4 netlist with LANES = 8 RTL.
     - High
     - The derivative's source copy sets the top module's LANES default to
       4. Synthesis reads LANES from that default and stops when make asks
       for another value. The base product's RTL, tests and settings keep
       their content.
     - The derivative's bench and its sign-off's equiv and rtl checks
       (so-l4-1); the base's netlist and final DEF rebuilt in the release run
       (rel-3)
     - CONFIG reads 4, frame_cycles 2,072; equiv 6 of 6, rtl 7 of 7; base
       netlist md5 60b0b71b and final DEF md5 3f25b3d3 unchanged.
   * - D2
     - The two products shared the synthesis netlist path, the flow's
       results folder and variant, and the frozen outline cell area, so one
       product's build could be laid into the other's outline.
     - High
     - Own build root (``build/l4``), flow variant ``l4``, netlist and
       database paths. The outline's cell area is a setting of each level,
       which the floorplan and check scripts read. The floorplan check fails
       when the setting is missing, and on the derivative's layout with the
       base's area (59.25% sized utilization).
     - ``make check-floorplan`` on both layouts; ``make signoff`` of the base
       after the derivative's build (rel-3)
     - The derivative sized from its own area; the base keeps release 1.1's
       figures with the record check.
   * - D3
     - The four-state and reset-edge benches were fixed to the LANES = 8
       frame. At LANES = 4 the frame-end trials fell about 1,024 edges early
       and a coefficient write timed out.
     - High
     - Both benches read LANES from CONFIG and derive the frame and their
       waits from it. Each frame-end trial must land within two clk edges
       of the measured BUSY fall.
     - ``make xcheck-rtl xcheck reset-edge`` at LANES = 4 and 8 on releases
       1.0 and 1.1; runs with +frame_end_shift and +force_lanes
     - Pass at both lane counts. Fail on a trial moved 3 edges off the frame
       end and on a forced wrong frame length.
   * - D4
     - Release 1.1's BUSY change lives only in patches, so a derivative built
       from rtl/, tb/ and tests/ as they stand would bring back the release
       1.0 fault.
     - High
     - The derivative's copy takes the patches of release 1.1 before its
       own. Its sign-off configuration plants the fault that reads the raw
       frame state.
     - The derivative's bench (status_reset) and faults check, reset edge P4
       at LANES = 4 (so-l4-1)
     - Caught; P4 passes with BUSY.
   * - D5
     - The spare-cell script named eight lanes, and it ran only as a step of
       the functional ECO on a routed database.
     - Medium
     - Lane clusters come from the lanes found in the netlist. The
       derivative's flow adds the spares after the repair of the detailed
       placement, before the clock tree and fill. Release 1.1's ECO gives
       the same final DEF with the changed script.
     - The derivative's layout (l4-rt-2) and the spares, chains and
       utilization items of its floorplan check (so-l4-1); the ECO's final
       DEF rebuilt in the release run (rel-3)
     - 7 clusters of 32, 224 cells, 0.97% of 23,130; utilization 45.22%;
       checks pass; release 1.1 ECO DEF md5 536be021 unchanged.
   * - L1
     - The base's clock tree settings put a repeater every 160 um on the
       trunk. In the derivative the far leaves sat behind 19 stages of
       single-fanout inverters, a mean clk insertion delay of 2.43 ns at the
       slow corner at the tree stage.
     - Low
     - The derivative's settings drop the repeater distance and keep the
       cluster size and skew target.
     - The clock tree report of l4-rt-2
     - 1.55 ns mean, 1.61 ns latest at the slow corner, skew 0.152 ns,
       after routing.
   * - L2
     - Synthesis took LANES from make (default 8), independent of the RTL
       that the simulator reads, so a copy with LANES = 4 in its RTL would
       have been synthesized at 8 without any error.
     - Medium
     - Synthesis reads LANES from the top module's default and stops when
       make asks for another value.
     - ``make synth`` in the derivative's copy (cell count report at
       LANES = 4)
     - 17,956 cells at LANES = 4.
   * - L3
     - The floorplan check read the frozen cell area from the flow's Tcl
       source with a pattern. Once the area became a setting, the pattern
       would find nothing.
     - Low
     - The check reads OUTLINE_CELL_AREA from the level's settings files and
       fails when it is missing.
     - Bad-input runs of the check (own checks record)
     - Fails without the setting and with the base's area.
   * - L4
     - The floorplan check of the derivative's sign-off read a placed DEF that
       its layout target did not write, so the step could not start.
     - Low
     - The derivative's layout target writes the placed DEF as well.
     - ``make signoff-l4`` (so-l4-1)
     - The step runs. The gap was found by reading the target before the
       step first ran.
   * - L5
     - ``make l4-TARGET`` passed any target through. Synthesis, simulation,
       equivalence and cell count targets then ran on the checkout's
       LANES = 8 sources or wrote the base's folders, and ``make
       l4-signoff`` would have run release 1.1's ECO on the derivative's
       database and deleted release 1.1's ECO databases.
     - Medium
     - Only the listed layout and check targets run as ``l4-TARGET``, after
       the copy and its synthesis are brought up to date. Any other stops
       with an error that names the allowed ones.
     - ``make l4-xcheck`` (exit 2)
     - Stops, as intended.
   * - L6
     - No check looked at the spare cells, so a layout that had lost them
       would pass every check.
     - Medium
     - The floorplan check holds the spares to one cluster for the register
       port, the sequencer, the crossbar and each lane of the layout, all of
       one size, whenever the level's placement adds spares or any spare is
       found.
     - ``make l4-check-floorplan`` and the sign-off's floorplan steps of
       both levels; bad-input runs (own checks record)
     - 224 cells in 7 clusters of 32 (derivative), 352 in 11 (release 1.1),
       none (release 1.0). Fails on a DEF without spares and on one with a
       lane cluster renamed.
   * - L7
     - The derivative's sign-off ran its floorplan check on the placed DEF,
       so the keep-out and layer checks read no wires.
     - Low
     - The sign-off's floorplan step reads the routed DEF. CI keeps the
       placed DEF.
     - ``make signoff-l4`` (so-l4-1)
     - The keep-out and layer checks read the routed wires.
   * - L8
     - Both levels' picture targets wrote one log, and a failed drawing left
       the old picture in place, which the picture script took as drawn.
     - Low
     - The picture target removes the old picture first and logs into the
       level's check folder.
     - ``make l4-picture``
     - ``doc/l4_layout.png`` drawn from the derivative's routed DEF.
   * - L9
     - The derivative's sign-off configuration kept the retimed entry of the
       LANES = 8 address flops (72 against the RTL's 64). At LANES = 4
       synthesis keeps the 32 address flops and the row flop, which pair by
       name, so the entry excused nothing.
     - Low
     - The entry is left out of the derivative's configuration.
     - The sign-off's equiv and rtl checks (so-l4-1)
     - Pass without the entry.
   * - L10
     - The flow read the SDC through a one-line wrapper, so an edit to the
       constraints alone left the layout databases in place.
     - Low
     - The constraints count among the hooks of the floorplan stage, whose
       change redoes the layout. Both levels are affected.
     - The stage hashes of the flow
     - An SDC edit redoes the layout.
   * - L11
     - The whole sign-off of release 1.0 (``make signoff-base``) and that of
       release 1.1 (``make signoff``) write the same sign-off folder, so the
       later run replaces the reports of the earlier one.
     - Low
     - None. The two runs are never needed together, and each run's
       summary is kept in its record. The derivative's sign-off writes its
       own folder.
     - Reading of the Makefile
     - Open.

8 Release 2.0 review
====================

The plan of release 2.0 of ``thrift_bf`` (Thrift-BF Specification, section
14) was reviewed against the requirements, the plan, the locked files and the
released project, by reading, small calculations and lock and patch trials in
scratch copies. Findings P1 to P5 came from that review and were fixed before
the work started. Findings E1 to E8 came up while release 2.0 was built.
Figures name the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - P1
     - The plan said nothing changes at the block's edge, but a tree with a
       lower insertion delay moves every clocked arc of the Liberty views, so
       a chip that kept its tree would clock the block early.
     - High
     - Only the physical abstract stays equal. The clock insertion of clk
       and reg_clk at both corners is reported beside release 1.1's, and the
       integration notes tell the chip to rebalance its tree and re-time the
       interfaces.
     - ``make views-compare`` (Liberty tables and insertion), integration
       notes section 14
     - clk 1.162 to 1.388 ns slow and 0.492 to 0.611 ns fast, against 1.961
       to 2.242 and 0.801 to 0.924 ns (r20-2, so-20-2).
   * - P2
     - The power figure averaged the whole workload run, about 30% of which
       is reset, bank clear and coefficient writes, so gating the set-up
       phase would have lowered it without changing the power of the frames.
     - Medium
     - A fixed window from 20,860 ns, after the handshake of the last
       coefficient write, to the end of the run, set before any change.
       Release 1.1 was measured in it from its rebuilt layout.
     - Run pw-1 (recorded), ``make power-window`` and
       ``power-window-final``
     - 40.817 mW for release 1.1. The six frames fill 98.5% of the window
       in the RTL and in the routed netlist.
   * - P3
     - The derivative's tree recipe gave 0.152 ns of skew against the
       0.15 ns target, and the 0.43 ns setup margin of this release takes
       away the 1 ns under which section 8.5 accepted more.
     - Medium
     - The clock report judges the skew at the slow corner against 0.15 ns.
       A higher figure is accepted only under section 8.5's conditions and
       never above release 1.1's 0.184 ns.
     - ``make check-clock-tree``
     - 0.142 ns (r20-2, so-20-2), within the target.
   * - P4
     - A sign-off of an old release commit fails its lock item beside
       today's lock, and gives LOCK N/A with none beside it. The final DEF's
       md5 covers the layout only.
     - Medium
     - ``make releases`` rebuilds releases 1.0, 1.1 and the derivative's
       release in work trees beside a lock made of each commit's own locked
       files and compares the final DEFs by md5. The README says how a whole
       sign-off of each runs.
     - ``make releases``
     - 3f25b3d3, 536be021 and e14100ac equal, LOCK PASS in each tree.
   * - P5
     - With the patches applied in the tree, release 1.1's views cannot be
       built from a shallow checkout, so the LEF and Liberty comparisons
       could not run.
     - Medium
     - Release 1.1's LEF and slow and fast Liberty views are committed in
       ``signoff/reference/release_1_1``, generated by the views step of
       ``make signoff`` at 93f75bb.
     - ``make views-compare`` in ``make signoff``
     - Runs from a clean clone.
   * - E1
     - The plan asked for a LEF equal to release 1.1's, but the LEF holds
       each pin's antenna figures, which follow the wires behind the pin.
       Any new layout changes them (854 lines in r20-2 and so-20-2).
     - Low
     - The LEF's geometry (outline, pins, obstructions) must be equal. The
       antenna lines are listed, and the integration notes ask the chip to
       run its antenna check with the new LEF.
     - ``make views-compare``, failing once on a LEF with one pin rectangle
       changed
     - Geometry equal.
   * - E2
     - The plan expected power from gate sizing within the setup margin,
       but 98% of the logic cells that come in several drives are at the
       smallest already (18,813 of 19,240 in run pw-a), and the power
       recovery of the repair changed no cell.
     - Medium
     - None possible by sizing. Listed with the power goal.
     - Run pw-b
     - 0 cells resized.
   * - E3
     - A buffer tree without trunk repeaters halved the tree's cells (1,173
       buffers against 2,112 cells) but its buffers' internal power rose
       from 1.87 to 2.01 mW, so the tree saved only 0.41 mW.
     - Medium
     - The tree is built of inverters, whose internal power is a fraction
       of a buffer's of the same drive.
     - Runs pw-a and pw-c
     - Tree 3.63 mW against 4.31 mW.
   * - E4
     - The inverter tree clocked one SRAM 43 ps after its earliest output
       register after routing, and one at the fast corner 5 ps after, which
       takes time from the binding read path.
     - Medium
     - The clock hook moves an SRAM's clock pin up to the nearest net of
       its polarity when it comes less than 60 ps (30 ps at the fast corner)
       ahead of its registers, and removes tree cells left without loads.
     - ``make check-clock-tree`` (SRAM early at both corners)
     - Offset at least 0.036 ns slow, 0.027 ns fast (r20-2, so-20-2).
   * - E5
     - The 10% power goal cannot be reached by the tree, sizing or the
       gating of registers that hold their value: the SRAMs take 17.98 mW
       (45%) in reads that the schedule fixes, one per bank and cycle, and
       gating every holding register bit would save at most 1.69 mW,
       0.68 mW with one gate for each register.
     - High
     - None within the release's scope. The goal stays in the configuration
       and the miss in ``tb/pending`` with its best figure.
     - Runs pw-1 to r20-2, hr-1 (``make holding-report``) and so-20-2
     - 40.112 mW against at most 36.73 mW.
   * - E6
     - The views begin with a comment line naming the program that wrote
       them, which a committed reference would carry into the project.
     - Low
     - The reference views are committed without that line, and the
       comparison drops it from the new views.
     - ``make reference-views``, ``make views-compare``
     - References hold no tool name.
   * - E7
     - At commits b4eb0e7 and 93f75bb the layout targets read the
       synthesized netlist without a rule that makes it, so a fresh work
       tree of either stops.
     - Low
     - ``make releases`` makes ``synth`` first in those trees.
     - ``make releases``
     - All three rebuilds pass.
   * - E8
     - A second list of open items in ``signoff/pending`` beside
       ``tb/pending`` stopped the sign-off with an error in run so-20-1.
     - Low
     - The power goal's row stands in ``tb/pending``, whose locked row
       ``*`` admits it.
     - ``signoff lock``, run so-20-1
     - LOCK PASS.
   * - E9
     - Mutant 15 of the draw holds a lane's first-read gate open. The
       registers behind it then load in cycles whose values nothing reads,
       so no output changes and the bench cannot catch it. In run so-20-2
       the sign-off's proof of that did not finish, and the mutant survived.
     - Low
     - The lane gate bench binds a monitor into every lane that holds the
       stage gates to one load a tap, in the order first read,
       interpolation, product and sum.
     - Lane gate bench (``signoff/thrift_bf.toml``), failing on the RTL with
       the gate held open
     - The change applied by hand fails the lane gate bench. In run mut-20
       the sign-off set the mutant aside as one that changes only unused
       loads, and caught 30 of 30.
   * - E10
     - Run nl-1 laid out the same RTL with the same post-route ECO stage and
       missed the flow's 0.1 ns hold margin at sign-off (+0.0886 ns). Its
       logs were not kept, so a new layout could miss it again unseen.
     - Medium
     - The ECO stage prints the worst hold endpoints from its own extraction
       before and after its repair, and the sign-off's hold is held to the
       margin in the release's targets. The cause of nl-1's miss was not
       traced.
     - ECO stage log of ``make final-def``, sign-off run so-20-2
     - ECO +0.067 ns before and +0.120 ns after (128 cells), sign-off
       +0.115 ns.

9 Release 2.1 review
====================

The plan of release 2.1 of ``thrift_bf`` (Thrift-BF Specification, section
15) was reviewed against the requirements, the plan, the released project
and the sign-off's rules for frozen layouts, equivalence, pending rows, the
lock and the record, by reading, small calculations and a trial of the new
configuration in a scratch clone (LOCK PASS). Findings M1 to M6 came from
that review and were fixed before the work started. Findings F1 to F8 came
up while release 2.1 was built. Figures name the run that gave them, and
runs rel-5 and the ECO stage eco-1 are described in the run record of
release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - M1
     - With release 2.0's name, release 2.1's sign-off would share its
       pending row of the power goal, its record rows and its sign-off
       folder, so one release's run would turn the other's verdict or
       empty its folder.
     - High
     - The ECO's configuration is named ``thrift_bf_eco``, includes the
       locked limits unchanged and has its own record rows and folder.
       Release 2.0's configuration and pending row stay.
     - Sign-off of release 2.1 with its record, sign-off of release 2.0
     - Release 2.1: SIGNOFF PASS, its own rows written (rel-5), release bars
       PASS with the record (rel-5r). Release 2.0: SIGNOFF OPEN on the power
       goal alone, record 16 of 16 (so-20-3), as in rel-4.
   * - M2
     - Release 1.1's bench unchanged fails on the new RTL: every run checks
       the old ID, and the back-to-back sets of reg_phase leave STALL set
       where STATUS is expected without it.
     - High
     - The bench patch changes the ID and gives the STATUS expectation STALL
       from the ports. Stimuli stay, and the new tests go into the
       registers and status_reset runs.
     - Bench of release 2.1 on RTL and netlists, power window check
     - 12 runs pass, the workload's frame times and window equal release
       2.0's line for line.
   * - M3
     - The lane gate monitor binds into the lanes, which the design's own
       bench may not reach, and the flat netlists have no lanes.
     - Medium
     - The monitor stays an extra bench of the configuration, and mutant 15
       is judged at a release as in run rel-4.
     - Mutant check of the sign-off of release 2.1
     - 30 of 30 and 20 of 20 by the design's own bench (rel-5, rel-5r). The
       new RTL moved the draw, and the first-read gate change is number 17,
       set aside by rule as a change of unused reads.
   * - M4
     - A spare flop with its asynchronous reset on rst_n would clear STALL
       between clk edges, so a STATUS read across rst_n could return FRAMING
       set with STALL clear.
     - High
     - STALL has no asynchronous reset (RESET_B held high by a spare
       inverter on the tie-low net) and is cleared through its D input by
       the status reset, written in FRAMING's register process.
     - Reset edge check P4 watching STALL, equiv and rtl, the status_reset
       run, the fault that clears STALL asynchronously
     - P4 passes on the copy's RTL and fails on that fault, which also fails
       the status_reset run.
   * - M5
     - Exceptions by name in ``[frozen]`` match no change, since the reused
       spares keep their cells and places.
     - Medium
     - No except entry. Any base-layer difference fails.
     - Frozen check of release 2.1
     - 5 of 5 items pass with no exception (run so-21-1).
   * - M6
     - The nearest clk leaf may be full or gated: a ninth sink breaks the
       fanout limit of 8, and a gated leaf makes STALL a gated register.
     - Medium
     - The nearest ungated leaf of clk of the root's polarity with at most
       seven sinks.
     - ECO stage log, electrical and clocks checks, clock report
     - clknet_leaf_55_clk, 5 sinks before, 6 after.
   * - F1
     - The router moved the wires of neighbouring nets to make way for the
       changed ones, also with every other net set dont_touch (two nets in
       the first trial).
     - Medium
     - For the route every other net with wires is made a special net,
       which the router neither routes nor moves, and a plain net again
       after it.
     - ``scripts/def_changes.py`` in the ECO stage, frozen check
     - No net but the 37 changed ones differs from the start.
   * - F2
     - A spare buffer of the sequencer's cluster had its output pin under a
       Metal2 wire of a tie net, which the route may not move, and the
       route ended with one short.
     - Medium
     - A spare with a pin under another net's Metal2 wire is passed over
       (60 of the 352).
     - ECO stage log, the router's check of the whole layout
     - 0 violations, 0 wiring faults.
   * - F3
     - Joining the changed nets' routes to the edited layout by reading a
       DEF into a new database reordered the pins, so the LEF listed them in
       another order (140 lines differed).
     - Medium
     - The route runs in the edited database itself, so the pins keep their
       order.
     - ``make views-compare`` with the LEF held equal
     - 0 lines differ from release 2.0's LEF.
   * - F4
     - The ECO's chain order file was written with Tcl's list commands,
       which dropped the backslashes of the escaped names, so the floorplan
       check found every chain differing from its order file.
     - Low
     - The file's lines are kept as text and only the positions after the
       new flop are renumbered.
     - ``make check-floorplan`` on the ECO's layout
     - 4 chains of 1,389, 1,388, 1,388 and 1,388, order file agrees.
   * - F5
     - The NOR2 of the set term alone drove the 800 um way to the register
       port with a 1.41 ns slew at the slow corner.
     - Low
     - A spare buffer of the same cluster drives the long net.
     - ECO stage's paths, electrical check
     - Setup into STALL +3.70 ns at the slow corner (ECO extraction).
   * - F6
     - The dead inverter that gave read value bit 1 has no load, so the
       views check found its output without parasitics.
     - Low
     - The check passes outputs with no load, as it passes those with no
       net. The inverter stays, since a metal-only change removes no cell.
     - ``make check-views``
     - Passes on the ECO's views.
   * - F7
     - Release 2.0's run record left 7.10 mW of combinational power to no
       unit and 1.47 mW to repair buffers without saying which.
     - Low
     - ``make power-units`` puts each unnamed cell to the units that its
       fan-out cone reaches and lists the layout-added cells by kind and
       load. The record's figures were release 1.1's split.
     - Run record of release 2.0, section 6.1
     - Lanes 6.24 mW, stave writer 1.28 mW, crossbar 0.77 mW of 7.08 mW.
       Rebuffers on the SRAM data hops draw 1.28 mW of 1.55 mW.
   * - F8
     - Mutant 15 (a lane's first-read gate held open) changes no output, so
       the design's own bench cannot catch it, and the lane gate bench that
       does may not join it (M3).
     - Low
     - Stays listed. The sign-off sets it aside as a change of unused
       loads, and the lane gate bench fails on it.
     - Mutant check, lane gate bench
     - Set aside by rule in rel-5 and rel-5r (number 17 of that draw).

10 Speed grade review
=====================

The plan of the speed grade ``thrift_bf_g150`` (Thrift-BF Specification,
section 16) was reviewed against the requirements, the plan, the released
project and the SRAM's slow and fast Liberty, by reading and small
calculations. Findings G1 to G4 came from that review. Findings H1 to H6
came up in the first part of the work, which made the testbench independent
of the clk period and measured release 2.1's RTL at 150 MHz, and findings I1
to I6 in the second, which changed the lanes, laid the grade out and closed
it. Figures name the run that gave them, and the runs are described in the
run records of the two parts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - G1
     - Release 2.1's bench fails at 6.667 ns whatever the design does. The
       other-address trials of reg_reset_edge need the next reg_clk edge
       before the third clk edge after the capture, 21.5 and 23.5 ns at
       8.51 ns but 16.0 and 18.0 ns at 6.667 ns. The load-edge trials of
       rst_reset expect the acknowledge 6 to 11 clk cycles after the load,
       where 9.5 to 12.5 cycles come at 6.667 ns.
     - High
     - Every trial that places reg_clk edges against clk edges derives its
       phases, delays and windows from both periods, keeps its value of
       8.51 ns where it fits, and has a guard on its arrangement. Checks
       tied to the beam latency take it from ``+beam_latency``.
     - The bench at 8.51 ns line for line against the bench before, on
       releases 2.0, 2.1 and the derivative; release 2.1 at 6.667, 7.5
       and 10 ns; each guard on a wrong arrangement
     - 6 lines of 3,257 (2.1), 3,202 (2.0) and 3,203 (derivative) differ,
       all coef_timing notes of a derived cycle count; 12 of 12 runs pass
       at each period; 15 guards seen to fail (runs bn-1 to bn-3). At
       6.667 ns the other-address trials cannot put the next reg_clk edge
       before the copy, since three clk periods end 0.001 ns after it, so
       they run with it after the copy and say so.
   * - G2
     - A lane stage added for timing makes the frame 1,049 cycles and moves
       BUSY's fall, which the bench's frame figure and edge trials hold.
     - High
     - No stage in S0 to S6. Stages only from S7 on, each adding one cycle
       to the beam latency, with the output credit counting the beams in
       them.
     - The bench on the grade's RTL and netlists, frame goal 1,048 in the
       grade's configuration
     - Release 2.1's RTL at 6.667 ns: frame 1,048 cycles (bn-2). The
       grade adds no stage: bench 16 of 16 and frame 1,048 cycles on its RTL
       (bc-g1) and in its sign-off, beam latency 2.
   * - G3
     - With ideal clocks at placement the SRAM read reads -0.46 ns, which no
       lane change mends, and a lane path passed at -0.33 ns would route
       near -0.75 ns.
     - High
     - Every path but the SRAM read at least +0.40 ns placed; the SRAM read
       at least 0 after the clock tree with the advance built.
     - ``make g150-timing-groups`` on placement and the clock tree
     - Placed (gp-1): SRAM read -0.451 ns, every other group at least
       +0.50 ns but the lane pipeline, +0.238 ns. After the tree with the
       advance (gc-3): SRAM read +0.060 ns. With the grade's RTL and the
       placement repair against the advance (gp-5), every group but the
       SRAM read at least +0.530 ns placed, lanes +0.686 ns; SRAM read
       +0.222 ns after the tree (gc-6), +0.177 ns routed (gr-5).
   * - G4
     - The pin script centres pins against bank halos, so a moved bank
       moves all 89 bottom pins and the frozen check fails.
     - Medium
     - The banks stay, and the grade's pin step takes every pin's shape
       from release 2.1's final DEF and checks each placed shape.
     - Pin step, floorplan check, the grade's frozen check
     - 166 signal pins placed as in release 2.1's final DEF and the
       floorplan check passes (gp-1). The grade's frozen check passes, 4 of
       4 items (so-g4).
   * - H1
     - The SRAM branch from a tap near the root, with one buffer, gave
       A_CLK 0.66 ns of slew, which lengthened the SRAM's access by 0.2 ns.
     - Medium
     - A second buffer beside each SRAM, and taps up to the clk port's own
       net.
     - Clock tree stage's bank report, path groups
     - Advance 0.59 to 0.77 ns at the slow corner and 0.26 to 0.40 ns at
       the fast corner (gc-3).
   * - H2
     - The write path into the SRAMs (A_DIN and the enables) loses the
       advance: +0.526 ns placed, +0.303 ns after the tree (gc-3). It, not
       hop 1 (+1.085 ns), bounds a larger advance. A register added there
       would move the 16 write cycles of the frame.
     - Medium
     - The placement repair sees the advance as an ideal latency on the
       SRAM clock pins and repairs the writes against it; no register is
       added.
     - Path groups of the grade
     - sram_write +1.509 ns placed, +0.822 ns after the tree, +1.094 ns
       routed (gp-5, gg-5).
   * - H3
     - The router's session and the open timer read the tree differently
       from placement: the registers' insertion 1.34 against 1.69 ns at the
       slow corner, so the advance reads 0.59 to 0.77 ns in the flow and
       0.62 to 0.98 ns in the path group report (gc-3).
     - Low
     - Neither is final. The gates are judged in the open timer, and the
       grade's advance and slack on the extracted routed layout.
     - Sign-off of the grade, clock tree check of the routed layout
     - Still apart on the final tree: SRAM read -0.005 ns after the tree
       in the open timer and 0.707 to 0.808 ns of advance in the flow,
       against +0.177 ns and 0.705 to 0.857 ns routed (gr-5).
   * - H4
     - In mode ``shift`` the open timer reads -0.200 ns of hold at the
       fast corner into the request synchronizer after the tree (gc-3),
       where the flow's delay chain on reg_clk balances the two trees by
       its own estimate.
     - Low
     - Judged after routing, as for release 2.0, whose chain met hold there
       after extraction.
     - Sign-off of the grade
     - The ECO stage's shift pass padded it with the other shift paths:
       shift-mode hold +0.120 ns at the fast corner (gr-5).
   * - H5
     - The derivative's beam latency is 1, one adder level fewer, but its
       bench took the default of 2, so its frame end was one cycle early.
     - Low
     - The derivative's design description gives ``+beam_latency=1``.
     - Derivative's bench
     - 12 of 12 runs pass, 6 note lines differ (bn-1).
   * - H6
     - The ECO stage's net check compares each net's own wires, so it does
       not see a net whose neighbour was rerouted. stave_tdata[24]'s arcs
       moved by 0.114 ns through coupling to the rerouted stave_tvalid net.
     - Low
     - The cause is in the integration notes. The check is not changed for
       release 2.1.
     - Arc trace on both databases (at-1)
     - Coupling 14.7 fF at the slow corner; with it removed the arrival is
       within 3 ps of release 2.0's. For the grade, ``make
       g150-port-coupling`` lists the coupling of every port net and the net
       one cell in (Integration Notes, section 16.6).
   * - I1
     - The lane paths met the synthesis estimate and lost 0.4 to 0.6 ns in
       the placed scan design, so the RTL changes alone raised the lane
       group only from +0.238 to +0.269 ns placed (gp-3).
     - High
     - Synthesis keeps 0.45 ns of margin on every path into the lane
       registers, so that it builds wide carry networks there.
     - Path groups of the grade
     - Lane group +0.492 ns (gp-4), +0.686 ns with the placement repair of
       I2 (gp-5), +0.586 ns routed.
   * - I2
     - Placement repair stops at 0 ns and spent itself on the SRAM read,
       which ideal clocks cannot meet: it strung seven buffers on one stave
       data bit (stave_in +0.192 ns) and left the writes at +0.394 ns (gp-4).
     - Medium
     - For the placement repair alone, the advance is an ideal latency on
       the SRAM clock pins and the repair aims at 0.45 ns.
     - Path groups of the grade
     - stave_in +0.530 ns, sram_write +1.509 ns placed (gp-5).
   * - I3
     - The tree builder bounds skew between registers that share paths and
       left 207 ps over all registers, calling it within its limit; routed,
       the registers' skew was 0.199 ns against 0.15 ns (gr-1).
     - Medium
     - The tree is built with a limit of 0.07 ns, and leaves still more than
       0.10 ns early after the SRAM branches get a buffer, tried in three
       sizes and kept only where it makes the leaf no later than the latest
       register.
     - Clock tree check of the routed layout
     - 0.147 ns at the slow corner (gr-5); two earlier attempts (leaf
       buffers alone 0.171 ns, leaf buffers on the extraction 0.341 ns)
       are in the run record.
   * - I4
     - A branch buffer and its net had one name, so the sign-off's netlist
       reader refused the layout, and its power, frozen and IR checks could
       not run (gr-1).
     - Medium
     - Cells and nets of the SRAM branches are named apart.
     - Sign-off of the grade
     - power, frozen and ir pass (so-g3, so-g4).
   * - I5
     - The reset edge check judged the reg_rst_n trials only by P1 to P6 at
       8.51 ns, so a compute side that ignores the abandon rule passed there.
     - Medium
     - The outcome of every reg_rst_n trial (applied whole or abandoned,
       handshake idle) is checked in every arrangement.
     - Reset edge check with that fault in a scratch copy
     - The fault fails at 6.667, 7.5, 8.51 and 10 ns; the design passes.
   * - I6
     - At 6.667 ns six reset edge trials cannot place the reg_clk edge or
       reset between the capture's next reg_clk edge and the copy, since
       three clk periods end 1 ps after it.
     - Low
     - They run with the copy first, check that order's outcome and say so
       in a NOTE line, as the main testbench does.
     - Reset edge check at 6.667 ns
     - PASS with six NOTE lines (re-g1).

11 Deep-history derivative review
=================================

The plan of the deep-history derivative ``thrift_bf_h64`` (Thrift-BF
Specification, section 17) was reviewed in one round against the
requirements and the plan, with the released specification, interface and
testbench and the 1024x16 and 512x16 SRAM LEF and Liberty files as facts, by
reading and small calculations. Findings K1 to K4 came from that review and
were fixed in the plan before any design work. The round found no failing
case in the SRAM read at the slow corner (about +0.3 ns before any
advance), the hops, the outline arithmetic, the frame of 1,048 and 1,053
cycles against 1,175, or the cell ceiling; these were read, not run.
Findings from the work on the derivative follow as L rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - K1
     - The power goal was built on the Liberty entry of a deselected macro
       (0.5466 against 0.5315 pJ, A_MEN low). The read entries are 26.49
       and 19.57 pJ (+35.4%) and the writes 32.92 and 23.47 pJ (+40.3%),
       so the derivative starts near 40.119 + 6.49 = 46.6 mW against a goal
       of 42.6 mW, which the read schedule makes unreachable.
     - High
     - Goal derived from the access entries, (40.119 + 6.49) x 1.05 =
       48.9 mW, in the locked limits with its derivation.
     - The sign-off's power figure in the frames window, with the report
       by unit beside release 2.1's
     - 47.096 mW against 48.9 mW (rel-h1); SRAMs +6.23 mW and clock tree
       +0.60 mW against release 2.1's 40.119 mW (pw-21), Integration
       Notes, section 17.4.
   * - K2
     - The STALL bench's case d fails at 1,175 cycles per set. Case c holds
       beam_tready low for 1,175 edges, frame 12 ends about 1,121 cycles
       late, and frames of 1,048 cycles recover 127 cycles a set, so sets
       14 to 21 all have held beats. Case d starts at set 20 and finds held
       edges and STALL set again after its clearing write.
     - Medium
     - The STALL bench derives its overrun sets (at least 11 to case d at
       1,175 cycles), arrays and watchdog from the slack per set. The
       Integration Notes give the recovery of T/127 stave periods.
     - STALL bench at 1,175 cycles per set on the derivative, and at 2,350
       on release 2.1
     - PASS at 1,175 cycles per set, 16 overrun sets, sets 14 to 21 held
       and case d clear (run fc-h2); release 2.1's log at 2,350 unchanged
       line for line.
   * - K3
     - A register request during the first bank clear is served only after
       it ends, so the depth read from the design arrives after
       stave_tready's first rise (edge 1,026), which the benches judged
       against a constant 514 at the edge itself. The four-state and reset
       edge benches stopped waiting after 600 edges.
     - Low
     - The benches wait up to the deepest clear plus the synchronizer
       edges, record the rise, and judge it once the depth has been read.
     - The testbench, four-state and reset edge checks at depth 64, and at
       depth 32 with logs unchanged line for line
     - Rise at edge 1,026 in the testbench, four-state and reset edge
       checks (fc-h1, fc-h2); 48 testbench and 15 own logs at depth 32
       unchanged line for line; a rise one edge late fails each.
   * - K4
     - The random coefficient words fill bits 31:21 with junk, and bit 21
       is d[5] on the derivative, so d = 30 with f > 0 becomes 62 and reads
       x[63]. test_random's 66 sets back to back reach 65 sets back, past
       the bench model's ring of 64 sets.
     - Medium
     - The model's ring holds at least history + 2 sets. At depth 64 the
       junk goes to bits 31:22, with a directed test of bit 21, and the
       Interface says that bit 21 is d[5] and that ignored bits must be
       written as zero.
     - test_random and the register test at depth 64, the vector sets with
       delays up to 63
     - Bench 16 of 16 at depth 64 with deep_basic and deep_history (fc-h1);
       with the ring at 64 sets the random run fails with "set has left
       the history ring", and with bit 21 dropped from the RTL the random
       and vectors runs fail.
   * - L1
     - Release 2.0's tree repair moves an SRAM clock pin up the tree when it
       comes less than 0.06 ns ahead of its output registers. With a tree
       built to 0.07 ns every SRAM came level with its registers, and the
       moves hung banks 0 to 2 on one sg13g2_inv_2 (0.26 ns on that stage):
       routed register skew 0.245 ns and bank 0 clocked 0.040 ns after its
       registers (hr-2).
     - High
     - Each SRAM gets a branch of its own as in the grade, trimmed to come
       0.10 to 0.16 ns ahead of its output registers at the slow corner.
     - Clock tree check of the routed layout
     - Skew 0.144 ns, SRAMs 0.120 to 0.234 ns ahead, flow's setup +0.475
       ns (hr-3).
   * - L2
     - The reset edge check's binding took a fixed width of the register
       port's write data, so at depth 64 bit 21 was cut off without a
       message.
     - Medium
     - The width is taken from the design.
     - Reset edge check at depth 64
     - PASS; the range fault of d = 31 fails it (fc-h2).
   * - L3
     - The first register read waits for the clear of 1,024 cycles, which
       the four-state bench's acknowledge limit of 400 reg_clk cycles did
       not cover.
     - Low
     - Limit 600 reg_clk cycles and 40 us of set-up time, so the bench's
       period guard now fails above about 10.8 ns of clk period.
     - Four-state check at depth 64, and at 11 ns
     - PASS at 8.51 ns; the guard fails at 11 ns (fc-h2).
   * - L4
     - The testbench went on after ending on a wrong LANES or HISTORY, so
       lines came after its BENCH FAIL line.
     - Low
     - It returns at once.
     - The testbench with HISTORY = 2 planted
     - One BENCH FAIL line, the last (fc-h1).
   * - L5
     - The registers run's paced STALL check sends one set per 20,000 ns on
       the derivative too, its 50 kS/s, not the derivative's 1,175 cycles.
     - Low
     - None in the testbench. The STALL bench runs the derivative's rate.
     - STALL bench at 1,175 cycles per set
     - Open as a weakness of the testbench.
   * - L6
     - The scan shift step of the sign-off built its stitched netlist with
       the LEF of the top-level design description's 512x16, so the
       derivative's DEF had undefined banks and the step stopped (rel-h1).
     - Medium
     - The derivative's steps take its SRAM (``SIM_MACRO``).
     - Scan shift on the routed layout
     - PASS, 4 chains, at fe35be9 on rel-h1's layout.
   * - L7
     - The farthest bank output register stands 29.7 um from its data pin,
       against 30 um.
     - Low
     - None, it holds.
     - Floorplan check of the placed and routed layouts
     - PASS, 29.7 um (hp-1).

12 Compact derivative review
============================

The plan of the compact derivative ``thrift_bf_u65`` (Thrift-BF
Specification, section 18) was reviewed in one round against the
requirements and the plan, with the released specification, the run
records of release 2.1 and the deep-history derivative, the flow's outline
script and the floorplan check as facts, by reading and a copy of the
outline rule that reproduces release 2.1's and the four-lane derivative's
outlines exactly. Findings U1 to U3 came from that review and were fixed in
the plan before the work. The round found no failing case in the notch,
the three banks on top and five on the bottom, the pins, the rows, the
frozen pin order against release 2.1, the bank output registers, the hop
lengths, the crossbar congestion estimate (about 75% on Metal2), IR drop,
setup against +0.43 ns, or power with the same RTL, bench and window; these
were read, not run. Findings from the work on the derivative follow as V
rows. The runs are in "Runs ut-1 to rel-u2: compact derivative, outline to
sign-off".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - U1
     - The outline script fixed the sizing utilization at 0.46 in code, so
       a level that gives only its cell area comes out at 1,917.12 x
       1,198.26 um, 24% over the goal. Sized at 65%, the floorplan check
       fails it twice: the sized utilization must lie within one point of
       46%, and placed cells under 56% of the free area.
     - High
     - ``OUTLINE_UTILIZATION``, ``OUTLINE_UTILIZATION_BAND`` and
       ``PLACED_UTILIZATION_CEILING`` are settings of each level, with
       release 2.1's 0.46, one point and 56% as shared values. The check
       reports the rule that it applies.
     - The floorplan check on the derivative's layouts;
       ``make u65-floorplan-rule-check``; md5s of the five earlier final
       DEFs in a clean clone
     - 14 of 14 on the routed layouts (ur-4, ur-6); release 2.1's rule
       fails it (65.79% against 46% +- 1); five final DEFs byte for byte
       (section 8 of the record).
   * - U2
     - Register skew read 0.142 to 0.152 ns routed on every product against
       tree estimates of 0.058 to 0.111 ns, so a tighter target than
       0.15 ns had no means behind it.
     - High
     - The limit stays 0.15 ns, reported beside the tree builder's
       estimate, with the source of the difference.
     - The clock tree check of the routed derivative at both corners
     - 0.140 ns routed against a 0.121 ns estimate (ur-6; 0.143 ns in
       ur-4); the difference arises in the leaf wires, which the routed
       leaf balance (V3) answers. 10 ps of margin, open across products.
   * - U3
     - A first routed cell area above 652,940 um^2 breaks the die goal at
       65%, and above 673,031 um^2 even the goal's largest outline is over
       67% at the freeze.
     - Medium
     - A trial area over about 652,940 um^2 is traced and brought down
       before the freeze; the routed limit is the frozen utilization plus
       two points.
     - The trial's cell area by class; the utilization check of the routed
       derivative
     - 625,463.6 um^2 in the trial (ut-1), 1,506 um^2 under release 2.1;
       routed 65.57% against 66.9% (ur-6).
   * - V1
     - With the data paths in view, the tree builder stopped on the trial
       placement with CTS-0900 (the tree does not reach its root) when
       built of inverters alone. Buffers or ``-no_timing`` let it finish.
     - Medium
     - The derivative's tree is built with ``-no_timing`` under release
       2.1's bound, and timed in the repair after it.
     - The tree stage of every derivative run
     - Built in ut-1 to ur-4; estimate 78 to 121 ps.
   * - V2
     - Release 2.1's SRAM repair moves each SRAM's clock pin up the tree.
       In this outline it hung banks 5, 6 and 7 on one mid-level net, whose
       load made the registers below it late: register skew 0.276 ns, and
       bank 7's SRAM 8 ps after its earliest output register.
     - High
     - Each SRAM gets a branch of its own, 0.10 to 0.16 ns ahead of its
       output registers, as in the deep-history derivative.
     - The clock tree check at both corners (``CHECK_SRAM_EARLY``)
     - ur-1 failed both checks; ur-4 passes, every SRAM at least 0.088 ns
       (slow) and 0.034 ns (fast) ahead.
   * - V3
     - The leaf balance on placement estimates does not hold after
       routing: 0.121 ns estimated, 0.162 ns routed (ur-2), and the leaves
       that routed earliest were not those that the estimate found early.
     - High
     - A skew pass opens the ECO stage (``flow/eco_skew.tcl``): extracted
       arrivals, a buffer on each leaf more than 0.13 ns before the latest
       register, only the changed nets routed again.
     - The clock tree check of the routed layout
     - 45 leaf buffers, 0.143 ns routed (ur-4), 0.140 ns with the clk
       port buffer (ur-6).
   * - V4
     - The routed cell area grew 6,367 um^2 over the frozen area, most of
       it clock tree (SRAM branches, balance buffers, clk port buffer), so
       1.33 of the two points of growth are left for later ECOs.
     - Low
     - None: the outline never grows, and the limit holds.
     - The utilization check
     - 65.57% against 66.9% (ur-6).
   * - V5
     - The skew pass and the ECO's start database changed the shared ECO
       script and the flow's make include, which every product's ECO stage
       reads, so its checksum reruns that stage on each product.
     - Medium
     - The pass runs only where a level lists it (``FLOW_ECO_PASSES``), and
       the other products' final DEFs are rebuilt and compared.
     - md5s of the five earlier final DEFs after the change
     - See section 8 of the record.
   * - V6
     - The first skew pass (ur-3) read the flow's constraints without the
       scan hop bounds, so its slack table read -4.78 ns on an unbounded
       scan hop.
     - Low
     - The pass reads the constraints as the functional pass does.
     - The pass's slack table
     - +1.1768 ns before and after the balance (ur-4).
   * - V7
     - The README had grown past 800 lines, with every product's full
       targets table and status.
     - Low
     - The README keeps one short table a product, the releases, the
       status in a few lines and how to build; the full tables moved to
       each product's run record.
     - Reading the README
     - About 280 lines at commit b1d387b and after, against over 800
       before (the line count).
   * - V8
     - The whole sign-off's own views check failed on layout ur-4 (run
       rel-u1): the Liberty model's setup at stave_tdata and earliest
       output at beam_tdata were 11 to 16 ps optimistic against the routed
       design, both corners. The clk tree's root stood 507 um from the clk
       pin, so the port drove 57.8 fF of wire itself, which the model
       lumps into the pin, and its clk insertion came out late.
     - High
     - The routed skew pass puts a buffer at the clk pin where the root
       stands more than 50 um from it (``ECO_CLOCK_PORT_REACH``). A first
       try at the tree stage (ur-5) passed the views check but left the
       register skew at 0.155 ns, as the tree and its leaf balance came out
       differently.
     - ``make check-views`` on ur-6; the clock tree check
     - Every port arc within 2.2 ps of the routed design; skew 0.140 ns
       (ur-6).
   * - V9
     - The cell area classes named the tree builder's and the SRAM
       branches' cells but not the routed balance buffers or the reg_clk
       delay chain, so ur-4's table put 611.5 um^2 of clock tree under
       logic.
     - Low
     - The clock tree class names them and the clk port buffer.
     - ``scripts/cell_area_classes.py`` on ur-4 and ur-6
     - Clock tree 26,884.0 um^2 on ur-4 (26,272.5 before), 26,907.6 on
       ur-6.

13 STATUS set terms at rst_n
============================

Finding S1 came from a simulation of release 2.1's synthesized netlist in
which one flop's asynchronous clear was delayed by 0.3 ns, and S2 to S5
from the work that mended it, in "Runs st-0 to so-stu65b: STATUS set terms
at rst_n, every product again".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - S1
     - The set terms of FRAMING and STALL were combinational functions of
       stave writer flops that rst_n clears asynchronously. With one
       source flop cleared a fraction of a nanosecond after the others,
       the term pulsed across the first clk edge after the assertion, and
       a STATUS read in flight returned 00000001 or 00000008, neither bit
       being set before or after the reset. FRAMING in every product,
       STALL in release 2.1, the grade, the deep-history and the compact
       derivatives.
     - High
     - FRAMING is set through a flop that rst_n clears, one clk edge
       later than before. STALL's term is taken from set_ready, which
       after the bank clear equals ~stave_tready, so that it is an AND of
       flops that rst_n clears.
     - Reset edge check P7 in every product's copy; bench, coverage and
       mutants of the sign-off
     - P7 failed in all six copies before the mend and passes after it
       (run st-fc and every sign-off of section 5 of the record).
   * - S2
     - The new synthesis left the routed register skew at 0.177 ns in
       release 2.0, 0.158 ns in the grade and 0.174 ns in the compact
       derivative, over the 0.15 ns target. Release 2.0's tree was bound
       to 0.15 ns on placement estimates alone, and the routed leaf
       balance found no buffer for leaves whose registers lie apart.
     - High
     - The routed leaf balance runs on release 2.0 and the grade as well,
       with an aim of 0.135 ns, and tries sg13g2_buf_8 and _16 as well.
       A tree bound of 0.07 ns gave 0.201 ns and was not kept. The compact
       derivative's tree is built without sg13g2_inv_16 (S5).
     - The clock report on every routed layout, both corners
     - 0.136 ns (2.0 and 2.1), 0.126 ns (grade), 0.130 ns (compact) at the
       slow corner (st-20, st-g150b, st-u65c).
   * - S3
     - Release 2.1's ECO script named the start's nets by cells of the
       earlier synthesis, needed three NOR2 spares of a cluster in which
       three of five lie under other nets' wires, and required a route
       without wiring faults in a start that has one (a Metal1 loop on
       net8031, away from the change).
     - Medium
     - The script names the new start's nets, builds the keep term from
       NAND2s and inverters, passes over scan places with full enable
       nets and holds the route to the start's fault count, taken before
       the edits.
     - The ECO stage's own report; equivalence with release 2.1's RTL;
       the sign-off's frozen check
     - Cells added, removed, resized, moved 0; 42 nets routed; eqcheck
       exit 0 (st-21).
   * - S4
     - With the 0.72 ns SRAM clock advance, all eight of the grade's SRAM
       clock taps walked up to the clk port's net, which then drove 9 pins
       against the kit's fanout limit of 8, and the sign-off's fanout items
       failed at every corner (run so-stg150).
     - High
     - A tap passes over a tree net that already drives 8 pins, so bank
       7's branch stops one level lower.
     - The sign-off's electrical check; the clock report's SRAM advance
     - Electrical 19 of 19; advance 0.635 to 0.829 ns at the slow corner,
       a band of 0.19 ns against the earlier 0.15 ns (st-g150b).
   * - S5
     - The compact derivative's new tree held 27 sg13g2_inv_16 and 164
       _inv_8 in its trunk, which switched 0.4 mW more than release 2.1's,
       left 0.207 ns of routed skew for 154 to 245 leaf buffers, and put
       the block at 40.690 to 40.773 mW against the 40.31 mW goal and over
       its 66% placed ceiling (run so-stu65).
     - High
     - The tree is built from sg13g2_inv_2 to _inv_8 alone, and the leaf
       balance takes the smallest buffer within an aim of 0.14 ns.
     - The sign-off's power goal; the floorplan and clock tree checks
     - 39.749 mW, 64.72% placed, 0.130 ns of skew with one leaf buffer
       (st-u65c).
