===============================================================
Runs lk-2 to rel-7: speed grade, bench for any clk period
===============================================================

These runs prepared the speed grade ``thrift_bf_g150`` (Thrift-BF
Specification, section 16): the testbench was made independent of the clk
period, the grade got its configuration, and release 2.1's RTL was measured
at 150 MHz through placement and a clock tree with the SRAM advance. No RTL
changed. The runs named bn used the simulator with two threads a run and at
most six runs at once, and the layout runs eight threads.

1 Lock and configuration (lk-2)
===============================

The grade's locked limits were copied in beside the others. Run lk-2,
``signoff lock``, gave ``0 of 3 locked files are missing or changed``, LOCK
PASS, and ``signoff validate signoff/thrift_bf_g150.toml`` found the keys,
types and limits valid. The configuration, named ``thrift_bf_g150``,
includes the locked limits unchanged and keeps pins, pin order, outline and
ports against release 2.1's final DEF with no exception. Its port budgets
outside the specification's modes keep release 2.1's shares (scan ports in
``func`` 2.667 ns, 40% of clk; the functional ports in ``shift`` 14.0, 20.0
and 18.0 ns).

The power window was fixed by release 2.0's rule on release 2.1's RTL at
6.667 ns before any change (run pw-g1, ``make -C build/g150/src
power-window POWER_WINDOW_PLUSARGS=+period_ns=6.667``). The window of
release 2.1 (from 20,860 ns) failed it first, as it should::

  from_ns is after the first stave beat at 19273.854 ns
  POWER WINDOW FAIL

With the grade's window the check passed::

  its reg_ack low        19253.000 ns
  first stave beat       19273.854 ns
  frame 6 end            61648.994 ns
  run end                62303.000 ns
  first beat to last frame end: 98.4 % of the window
  POWER WINDOW PASS

The bench of section 2 places every clk edge at its own multiple of the
half period, so at 6.667 ns its edges no longer drift by 1 ps a cycle. With
it, run pw-g2 (``make g150-power-window``, which continuous integration
runs) gave the first stave beat at 19,270.963 ns, frame 6's end at
61,639.749 ns and the run's end at 62,283.000 ns, 98.5% of the window, which
stays where it was fixed.

2 Bench for any clk period (bn-1 to bn-3)
=========================================

2.1 Cause
---------

The bench placed reset pulses and reg_clk captures against clk edges with
times fixed for 8.51 ns, and took a frame's end from its last beam. On
release 2.1's RTL the bench before this change gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - clk period
     - Runs passed
     - Failures
   * - 8.51 ns
     - 12 of 12
     -
   * - 6.667 ns
     - 10 of 12
     - reg_reset_edge, both other-address trials (next reg_clk edge 2 ns
       after the third clk edge). rst_reset, a load-edge trial
       (acknowledge 12 cycles after the load edge, 7 to 10 expected)
   * - 7.5 ns
     - 11 of 12
     - reg_reset_edge, the other-address trial at 4.0 ns
   * - 10 ns
     - 11 of 12
     - reg_reset_edge, the other-address trial at 4.0 ns (reg_rst_n 5.0 ns
       after the second clk edge came after the next reg_clk edge)

At 6.667 ns the bus-change trials with a capture 1 ns after a clk edge also
lost their arrangement without an error: clk copied the access before the
reset instead of after it. The clk generator rounded each half period on
its own, so 6.667 ns ran at 6.668 ns and the edge times drifted by 1 ps a
cycle.

2.2 Fix
-------

Each trial takes its phases and delays from ``period_ns`` and the reg_clk
period R: the value of 8.51 ns is kept where it lies at least 0.02 ns inside
the window that the trial's arrangement allows, and otherwise the middle of
the window is taken. At 8.51 ns every value lies inside its window. A guard
then checks the arrangement from the recorded times of the clk edges, and a
second guard checks at each placed capture that the reg_clk edge falls at
the intended phase (within 2 ps) and after the intended clk edge. clk edge n
is placed at (n - 0.5) times the period. Checks tied to the beam latency
take it from ``+beam_latency`` (2 by default, section 4 of the
specification), and the derivative's description gives 1.

The table lists the trials that changed. P is the clk period, C the
capture, E0 the clk edge before it and E1 to E3 the edges after E0.

.. list-table::
   :header-rows: 1
   :widths: 22 18 32 28

   * - Trial (run)
     - Before
     - Now
     - Guard
   * - Capture, then reg_rst_n (reg_reset)
     - phase 1.0 ns, delay 2.0 ns
     - phase in (0, P), delay in (0, P - phase)
     - E0 < C < reg_rst_n < E1
   * - 3 ns reg_rst_n after E2 (reg_reset)
     - start 1.0 ns after E2
     - start in (0, P - 3)
     - E2 < fall < rise < E3
   * - reg_rst_n before the frame end (reg_reset)
     - last beam - 6 cycles
     - frame end F - 4, F from the beam latency
     - none, clk only
   * - Writes before the frame end (coef_timing)
     - 600 to 20 cycles before the last beam
     - 598 to 18 cycles before F
     - none, clk only
   * - reg_rst_n around the apply edge (reg_reset_edge, 8 trials)
     - leads 0.05 to 0.2 + 2P ns
     - lead k P + margin, margin in (0, P)
     - reg_rst_n within the intended cycle
   * - Other address on the port (reg_reset_edge, 2 trials)
     - phase 2.0 and 4.0 ns, delay 1.5 and 5.0 ns
     - phase in (max(0, 2P - R), min(P, 3P - R)), delay in (0, phase + R -
       2P); where that window is empty, phase in (3P - R, P) and delay in
       (0, P)
     - E0 < C < E2 < reg_rst_n < C + R < E3, or E0 < C < E2 < reg_rst_n <
       E3 < C + R
   * - Bus change (reg_reset_edge, 4 trials)
     - phases 1.0 and 6.0 ns
     - phase in the window of its copy edge against the reset
     - E0 < C < E2 < reg_rst_n < E3, or E3 < reg_rst_n
   * - rst_n around the load edge L (rst_reset, 6 trials)
     - +-0.3 ns, acknowledge 6 to 11 cycles after L
     - extra in (0, P), acknowledge from L + 1 + floor(2.5 R/P) to L + 3 +
       floor(3.5 R/P), 6 to 11 at 8.51 ns and 8 to 13 at 6.667 ns
     - rst_n within the intended cycle
   * - rst_n just after a capture (rst_reset)
     - 2.0 ns after C
     - delay in (0, P)
     - C < rst_n < E2
   * - rst_n before edge T + step (status_reset)
     - leads 0.05 to P - 0.05 ns
     - near lead in (0, P), then P/4, P/2, 3P/4, P - near
     - rst_n within the intended cycle
   * - Sets at the stave rate (registers, release 2.1)
     - 2,350 cycles
     - floor(20,000 ns / P) cycles
     - stave period longer than a frame

The other-address trials need the next reg_clk edge between the reset and
the third clk edge, where the compute side copies the access. That needs a
capture phase below 3P - R, which is 0.001 ns at 6.667 ns, one step of the
time resolution. At 150 MHz three clk cycles are as long as one reg_clk
cycle, so a reg_clk edge cannot fall between the reset and the copy, and
the hazard that these trials provoke cannot occur at that clk. There the
trials run with the next reg_clk edge after the copy and print so::

  NOTE  cycle 38401: other address trial: 3 x 6.667 ns of clk leave no
  room before the next reg_clk edge, which follows the copy

Times counted in reg_clk alone were left as they were (reg_rst_n released
7 ns after a reg_clk edge, 3 ns after reg_ack, 30 ns after a capture).
Two rules of the Thrift-BF Interface, section 4.1, that the bench checks
hold only while three clk cycles fit into two reg_clk cycles (P at most
13.3 ns): reg_ack low from the fourth reg_clk edge after reg_req is sampled
low, and a withdrawn read acknowledged by the third.

2.3 Results
-----------

Run bn-1 compared the 12 runs of the new bench at 8.51 ns line for line
with those of the bench before, on the same RTL (commit 08722ed against
7764aed).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - RTL
     - Runs passed
     - Lines, differing
     - Lines that differ
   * - Release 2.1 (patches of eco/)
     - 12 of 12
     - 3,257, 6
     - coef_timing notes
   * - Release 2.0 (tree alone)
     - 12 of 12
     - 3,202, 6
     - coef_timing notes
   * - Derivative (patch of l4/, ``+beam_latency=1``)
     - 12 of 12
     - 3,203, 6
     - coef_timing notes

The six differing lines state a derived value: "write N cycles before the
end of frame K", where N now counts to the frame end F instead of the last
beam, so it reads 598, 248, 98, 38, 22 and 18 for 600, 250, 100, 40, 24
and 20. The writes are raised in the same cycles. In the derivative two of
the six acknowledges come 2 cycles earlier, because its writes are placed
against F with its own latency of 1. The workload's RUN, FIGURE and WINDOW
lines are equal in all three, so no power window moves.

Run bn-2 ran release 2.1's RTL at the other periods.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clk period
     - Runs passed
     - Note
   * - 6.667 ns
     - 12 of 12
     - frame_cycles 1,048; the other-address trials run with the reg_clk
       edge after the copy
   * - 7.5 ns
     - 12 of 12
     -
   * - 10 ns
     - 12 of 12
     -

Run bn-3 broke each guard once in a scratch copy (one line changed) and ran
it alone. All 15 failed the run with their own line, for example::

  ERROR ... reg_rst_n 25.73 ns before the apply edge: edges out of order
  ... clk edge 269379.795 ns, reg_rst_n 269379.595 ns, clk edge
  269388.305 ns

  ERROR cycle 38453 (256365.147 ns): reg_rst_n 8.17 ns after the second
  clk edge, capture 2.00 ns after a clk edge, 0x41 driven: edges out of
  order (6.67 ns clk, 20.00 ns reg_clk): ... reg_rst_n 256317.649 ns,
  third clk edge 256316.148 ns, next reg_clk edge 256318.147 ns

  ERROR ... request captured 3.404 ns after clk edge 29522, placed 3.404 ns
  after edge 29521

  ERROR ... a stave period of 783 clk cycles is not longer than a frame of
  1048

The broken lines were: the capture-then-reset delay, the 3 ns pulse start,
the apply-edge leads, the other-address windows (both arrangements), the
bus-change phases (both copy orders), the load-edge offset, the
reset-after-capture delay, the first request's phase, the status_reset
lead, the reg_clk alignment, the capture edge and the stave period.

Run fc-g1, the sign-off's function checks on commit 08722ed, each with its
own output folder, passed.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Command
     - Result
     - Time
   * - ``make function-check``, ``eco-function-check``,
       ``l4-function-check``
     - lock, design, bench 16 of 16, coverage 100%, mutants 30 of 30 and
       20 of 20, each
     - 337 to 420 s
   * - ``make g150-function-check`` (release 2.1 at 6.667 ns)
     - the same, bench_frame_cycles 1,048
     - 420 s
   * - ``signoff run ... --only faults,gatesim`` of ``thrift_bf``,
       ``thrift_bf_eco``, ``thrift_bf_l4``
     - gatesim 24 of 24 each; faults 1 of 1, 4 of 4 (2.1) and 1 of 1
     - 317 to 513 s

3 STALL at the nominal stave rate (sr-1)
========================================

``tests/stall_rate/stall_rate_tb.sv`` is a bench of its own, outside the
design's bench. It drives one set of 64 beats every 2,350 clk cycles, and
checks each beam against a model of section 3 of the specification (3,328
beams) and STATUS after every read. ``make eco-stall-rate`` runs it on
release 2.1's RTL at 8.51 and 6.667 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 14 14 12

   * - RTL
     - clk (ns)
     - First stall edge
     - Reads, STALL 0 before
     - Reads, STALL 1 after
     - Verdict
   * - Release 2.1
     - 8.51
     - 35,379
     - 175 of 175
     - 526 of 526
     - PASS
   * - Release 2.1
     - 6.667
     - 35,827
     - 142 of 142
     - 427 of 427
     - PASS
   * - Release 2.0 (no STALL)
     - 8.51
     - 35,379
     - 175 of 175
     - 0 of 526
     - FAIL
   * - Release 2.1 with the fault that drops the set term
     - 8.51
     - 35,379
     - 175 of 175
     - 0 of 526
     - FAIL

Frames took at most 1,052 cycles from a set's completion to beam_tlast with
beam_tready high, 1,293 with light backpressure (STALL stays clear) and
3,350 with the backpressure that overruns the stave period. Not covered by
this bench: beats offered during rst_n or the bank clear and reads across
rst_n (the status_reset run covers both), LANES = 4 and the netlists.

4 stave_tdata[24] arcs of release 2.1 (at-1)
============================================

Run at-1 traced the 0.114 ns move of the stave_tdata[24] arcs on release
2.0's and release 2.1's final DEFs, with the sign-off's extraction rules.
No cell, placement or wire of the path changed. The ECO rerouted net5134
(stave_tvalid after its input buffer), whose new Metal4 trunk runs for 168
um at the minimum pitch beside net5117, the output of stave_tdata[24]'s
input buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner
     - Release 2.0
     - Release 2.1
     - Change
   * - net5117 capacitance
     - 64.40 fF
     - 78.66 fF
     - 14.65 fF coupling to net5134
   * - input5117 delay
     - 0.3994 ns
     - 0.4621 ns
     - +62.7 ps
   * - Arrival at g_beat[46].word_q[24]
     - 6.0114 ns
     - 6.1267 ns
     - +115.3 ps

With only that coupling taken out of release 2.1's extraction, the arrival
came back to 6.0084 ns. The clock, the driver's other loads and the view
scripts were ruled out. The cause is in the integration notes, section 15.3.

5 Release 2.1 at 150 MHz (gs-1, gp-1, gc-1 to gc-3, gg-3)
=========================================================

5.1 Synthesis and placement
---------------------------

Run gs-1 synthesized the grade's copy at 6.667 ns: 28,903 cells, 5,553 of
them registers, against 27,648 at 8.51 ns. Synthesis estimated the clock
missed by 0.02 ns on the SRAM read, ``g_bank[2]`` A_DOUT into its output
register.

Run gp-1 placed it with the grade's pins, scan flip-flops and clock gates:
worst setup -0.451 ns and TNS -57.456 ns at the slow corner, every failing
endpoint a bank output register. The floorplan check passed: outline and
notch as release 2.1's, 166 signal pins placed as in its final DEF, 4 chains
of 1,388 to 1,389 flops, 352 spares, placed area 609,397 um2 (44.05% of the
free area). ``signoff run --early`` on the placed DEF passed (lock,
exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23).

5.2 Clock tree with the SRAM advance
------------------------------------

Three trials of the SRAM branches were run on gp-1. The figures are the
flow's, from placement parasitics, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 14 16

   * - Run
     - Branch
     - Advance, slow
     - clk setup
     - Cause of the next trial
   * - gc-1
     - One sg13g2_buf_8 beside the tap, taps up to clknet_1_0_0_clk
     - 0.52 to 0.78 ns
     - -0.212 ns
     - A_CLK slew 0.663 ns: access 6.787 ns against 6.584 ns
   * - gc-2
     - A second buffer beside each SRAM's clock pin
     - 0.50 to 0.68 ns
     - -0.043 ns
     - Every branch tapped at the highest net below the root
   * - gc-3
     - Taps up to the clk port's own net
     - 0.59 to 0.77 ns
     - +0.054 ns
     -

In gc-3 three branches tap the clk port's net and five clknet_1_0_0_clk. The
tree's bank report of gc-3::

  slow  g_bank[0] ... A_CLK  0.678, output registers  1.384 to  1.386 ns
  slow  g_bank[6] ... A_CLK  0.781, output registers  1.375 to  1.377 ns
  fast  g_bank[0] ... A_CLK  0.365, output registers  0.719 to  0.721 ns
  fast  g_bank[6] ... A_CLK  0.422, output registers  0.688 to  0.690 ns

The fast corner keeps 0.26 to 0.40 ns of advance. Worst hold after the
tree's repair was +0.099 ns at the fast corner.

5.3 Path groups
---------------

Run gg-3, ``make g150-timing-groups``, read the placed design (gp-1) and the
tree of gc-3 in the open timer with the platform's layer values. The table
gives the worst setup slack at the slow corner, and hold at the fast corner
after the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 18 26

   * - Group
     - Placed, setup
     - Tree, setup
     - Tree, hold (fast)
     - Gate, result
   * - sram_read
     - -0.451
     - +0.060
     - +1.583
     - 0 after the tree: met
   * - hop_1
     - +1.890
     - +1.085
     - +0.418
     - +0.40 placed: met
   * - sram_write
     - +0.526
     - +0.303
     - +0.156
     - met
   * - hop_2
     - +2.939
     - +2.760
     - +0.478
     - met
   * - lane
     - +0.238
     - +0.150
     - +0.020
     - missed
   * - adder
     - +0.703
     - +0.670
     - +0.007
     - met
   * - stave_in
     - +0.502
     - +0.550
     - +0.106
     - met
   * - stave_out
     - +2.804
     - +2.743
     - +0.499
     - met
   * - beam_out
     - +0.913
     - +0.810
     - +0.289
     - met
   * - beam_in
     - +0.739
     - +0.679
     - +0.007
     - met
   * - crossing
     - +3.351
     - +1.721
     - +0.142
     - met
   * - register_io
     - +9.765
     - +9.450
     - +0.109
     - met
   * - coefficient
     - +1.404
     - +1.251
     - +0.032
     - met
   * - shift_mode
     - +16.405
     - +16.345
     - -0.200
     - not gated

The open timer reads the tree later than the flow does (registers' insertion
1.69 against 1.34 ns at the slow corner), so its advance is 0.62 to 0.98 ns
against the flow's 0.59 to 0.77 ns. The hold figures before the flow's hold
repair of routing are estimates. The shift-mode hold of -0.200 ns is into
``u_reg_port.u_request_sync.first_stage``, where the flow's delay chain on
reg_clk balances the two trees by its own estimate.

The worst lane path, placed::

  u_beam_sequencer.tap_s3[1]$_DFF_P_/Q     0.373 ^  (fanout 5)
  rebuffer8616 ... _38428_ (and3) ...        1.196
  _42362_/X (sg13g2_and4_1)                1.701 ^
  rebuffer7026, rebuffer7027, _42391_      2.596     (coefficient word pick)
  ... 15 carry cells ...                   5.859 v  near_term[19]/D
  slack                                    +0.238

6 Plan of the second part
=========================

One group misses its gate: the lane pipeline. Its paths and the change that
each needs within the pipeline rule (no stage in S0 to S6) are below. The
gains are estimates from the placed paths of gp-1.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Path (placed slack)
     - Stage
     - Change
     - Estimate
   * - tap_s3 to near_term (+0.238)
     - S4
     - Pick the fraction and shading words beside the lane input register,
       from a registered copy of the tap select of S2, so that S4 starts
       from a register
     - about 1.5 ns of the 2.6 ns before the multiply-add
   * - sample to interp (+0.314)
     - S5
     - The far weight f and 16 - f from registers of S4, and the far term
       in carry-save form added with the near term
     - 0.3 to 0.5 ns
   * - interp to high_product (+0.364)
     - S5 to S6
     - Split the shading product in three parts instead of two, joined in
       the sum
     - 0.3 ns
   * - first_s5 to sum (+0.387)
     - S6
     - A local copy of the first-tap flag in each lane, and the lane sum in
       carry-save form resolved in the adder's first stage (S7)
     - 0.5 to 1.0 ns

The SRAM read meets its gate with the advance built (+0.060 ns in the open
timer, +0.054 ns in the flow), with little room, since routing moves it. A
larger advance takes from the write path into the SRAMs first (+0.303 ns
after the tree), not from hop 1 (+1.085 ns). The adder tree (+0.670 ns)
needs no added stage at placement. Nothing in these figures shows that
150 MHz cannot be reached within the pipeline rule and the read schedule.

7 Releases unchanged
====================

Each release was rebuilt and signed off in a clone of depth 1 (no git
history) with an empty HOME, 8 threads. The clones lay in one folder beside
a copy of locked files left there by an earlier session, whose bench is
release 1.1's. The sign-off compares the checkout with the lock folder
beside it, so runs rel-6 and so-l4-4 failed their lock item on
tb/thrift_bf_tb.sv and passed every other item. With that copy replaced by
today's locked files (the three limits files), ``signoff lock`` passed in
the clones, and the runs below were made.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Run
     - Commit
     - Command
     - Result
   * - rel-6
     - 016e0ec
     - ``make signoff``
     - final DEFs fc61694f (2.0) and 40368c45 (2.1) rebuilt; SIGNOFF FAIL
       on the lock item alone (old copy), 31 other items passed with rel-5's
       figures; 11 of 12 own steps, 58 min
   * - so-l4-4, so-l4-5
     - 016e0ec
     - ``make signoff-l4``, twice
     - final DEF e14100ac rebuilt; so-l4-4 failed the lock item alone (old
       copy), so-l4-5 on the same build with today's lock: SIGNOFF PASS, 31
       passed, record 16 of 16, 9 of 9 own steps
   * - so-20-4
     - 016e0ec
     - ``make signoff-2.0`` after rel-6, today's lock
     - SIGNOFF OPEN on the power goal alone (40.112 against 36.73 mW), 30
       passed, record 16 of 16; 14 of 14 own steps, 59 min
   * - gp-2, gc-4, gg-4
     - 016e0ec
     - ``make g150-layout g150-timing-groups`` after rel-6
     - the figures of gp-1, gc-3 and gg-3 again, exit 2 on the lane gate
   * - rel-7
     - c41e7a9
     - ``make signoff``, today's lock
     - final DEFs fc61694f and 40368c45 rebuilt; SIGNOFF PASS
       ``thrift_bf_eco``, 32 passed, record 16 of 16, power 40.119 mW,
       setup +0.90524 ns, hold +0.11456 ns; 12 of 12 own steps, 66 min

No run wrote ``runs/signoff.csv``, so no release's record rows changed.
Run ci-17, ``.ci/run`` on a fresh clone of c41e7a9 with an empty HOME, gave
26 of 26 steps in 16 min 41 s, with the STALL bench at both periods, the
bench at 6.667 ns on release 2.1's RTL and the grade's power window among
them. It ran beside rel-7 for most of its time. Later commits change
documents and records only.

8 Not run or not met
====================

* The grade's RTL, routing, extraction and sign-off are the second part.
  Every timing figure of section 5 rests on placement parasitics, and the
  SRAM timing on the SRAM's slow and fast Liberty.
* The project's four-state, reset edge and scan benches still run at
  8.51 ns only (clk period fixed in each).
* The bench at 6.667 ns was run on RTL only, and by the sign-off only
  through ``make g150-function-check``; gatesim at 6.667 ns was not run.
* The derivative was not run at 6.667, 7.5 or 10 ns.
* The ECO stage's net check does not see a net whose neighbour was
  rerouted (at-1).
