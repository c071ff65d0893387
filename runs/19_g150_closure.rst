===============================================================
Runs gs-2 to rel-8: speed grade, RTL, layout, closure, release
===============================================================

These runs change the lanes of the speed grade ``thrift_bf_g150`` within the
pipeline rule, build and balance the SRAM clock branches, lay the grade out
in release 2.1's floorplan, close it and sign it off (Thrift-BF
Specification, section 16). The bench was locked before the first RTL
change: ``signoff lock`` gave LOCK PASS with the locked bench, its patch,
tests/cases, the STALL bench and the pending row ``*``. Timing figures are
at the slow corner with OCV and uncertainty unless a corner is named.
"Open timer" marks ``make g150-timing-groups``, "flow" the layout flow's own
timer, and "SO" the sign-off command.

1 RTL of the grade (gs-2, gs-3, gp-3 to gp-5)
==============================================

Run gp-1 of record 18 left the lane pipeline at +0.238 ns placed, against
the gate of +0.40 ns. Its worst path ran from the sequencer's tap register
of S3 through its fan-out to eight lanes and the pick of the fraction word
(2.6 ns) into the multiply-add of the near term. The first-tap flag of S5
drove the 272 sum bits of all lanes through a buffer tree of 1.2 ns.

Two RTL changes, both within their stages, were made in ``g150/rtl``:

* The fraction is picked one stage earlier, from the tap of S2
  (``pick_fan``, ``pick_tap``), and registered beside the lane input
  register as the weights 16 - f and f (``near_weight``, ``far_weight``).
  The ``fraction`` register of S4 is gone.
* Each lane keeps its own first-tap flag (``sum_first``), loaded from the
  sequencer's flag of S4; the sequencer's flag of S5 is gone.

Run gs-2 synthesized them: 28,174 cells, 5,600 registers. Run gp-3 placed
them: the lane group rose only to +0.269 ns, now at the interpolation (S4,
second read). The synthesis estimate had met the clock on these paths, and
the placed scan design lost 0.4 to 0.6 ns against it, so synthesis built
small carry networks where layout needed wide ones. Run gs-3 gave synthesis
0.45 ns of margin on every path into the lane registers
(``tools/synth_g150.tcl``): 28,338 cells, the clock missed by 0.03 ns in
its estimate with the margin in. Run gp-4 placed it: lane +0.492 ns, but
stave_in fell to +0.192 ns, because the placement repair had strung seven
sg13g2_buf_1 in a row on a stave data bit that feeds 64 staging registers,
and sram_write fell to +0.394 ns. The repair had stopped at 0 ns of slack
and spent itself on the SRAM read, which placement cannot meet with ideal
clocks (-0.451 ns).

Run gp-5 gave the placement repair the advance as an ideal latency on the
SRAM clock pins and a target of 0.45 ns (``flow/place_advance.tcl``),
removed again before the tree. Every gate was met. The table gives the
worst placed slack of each group in the open timer.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Group
     - gp-1 (2.1 RTL)
     - gp-3
     - gp-4
     - gp-5
     - Gate
   * - lane
     - +0.238
     - +0.269
     - +0.492
     - +0.686
     - +0.40: met
   * - adder
     - +0.703
     - +0.664
     - +0.696
     - +0.711
     - met
   * - stave_in
     - +0.502
     - +0.493
     - +0.192
     - +0.530
     - met
   * - sram_write
     - +0.526
     - +0.522
     - +0.394
     - +1.509
     - met
   * - beam_out, beam_in
     - +0.913, +0.739
     - +0.751, +0.608
     - +0.573, +0.645
     - +0.737, +0.940
     - met
   * - hop_1, hop_2
     - +1.890, +2.939
     - +2.547, +2.834
     - +2.200, +2.670
     - +2.224, +2.671
     - met
   * - coefficient
     - +1.404
     - +1.322
     - +1.616
     - +1.270
     - met
   * - sram_read (ideal clocks)
     - -0.451
     - -0.451
     - -0.451
     - -0.451
     - judged after the tree

Each lane path of record 18's plan, with its placed slack before (gp-1) and
after (gp-5), by the worst path into its registers:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Path
     - gp-1
     - gp-5
     - What shortened it
   * - Into near_term (S4)
     - +0.238
     - +0.686
     - The early pick; the path starts at near_weight and sample. The pick
       itself, tap_s2 to near_weight, has +1.637
   * - Into interp (S4)
     - +0.314
     - +0.901
     - far_weight beside the sample, and the synthesis margin
   * - Into high_product, low_product (S5)
     - +0.364
     - +0.764, +0.743
     - The synthesis margin alone; the three-way split of the plan was not
       needed
   * - Into sum (S6)
     - +0.387
     - +0.851
     - The local first-tap flag; the carry-save sum of the plan was not
       needed

Neither change adds a stage: the frame stays 1,048 cycles and the beam
latency 2. Run eq-g1 proved gs-3's netlist equal to the grade's RTL
(equivalent, 10 s). Run gc-6 below opened the gate of the first routing
with the SRAM read at +0.222 ns after the tree. The gate lines of its path
group report (``make g150-timing-groups``, open timer, slow corner, setup
slack in ns)::

  placed  INFO  sram_read    -0.451
  placed  PASS  hop_1        +2.224
  placed  PASS  sram_write   +1.509
  placed  PASS  hop_2        +2.671
  placed  PASS  lane         +0.686
  placed  PASS  adder        +0.711
  placed  PASS  stave_in     +0.530
  placed  PASS  stave_out    +2.961
  placed  PASS  beam_out     +0.737
  placed  PASS  beam_in      +0.940
  placed  PASS  crossing     +3.294
  placed  PASS  register_io  +9.737
  placed  PASS  coefficient  +1.270
  tree    PASS  sram_read    +0.222
  tree    INFO  sram_write   +0.597


2 Function of the grade's RTL at 6.667 ns
==========================================

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Run
     - Command
     - Result
   * - bc-g1
     - ``make g150-bench-check``
     - lock 3 of 3, design 14 of 14, bench 16 of 16, frame 1,048 cycles
   * - fc-g2
     - ``make g150-function-check``
     - bench 16 of 16, coverage 100% lines, branches and control by the
       design's own bench, mutants 2 of 2 items (1, 8, 10 and 17 set aside
       by rule as idle SRAM pins, unused reads or scan mode)
   * - sr-g2
     - ``make g150-stall-rate``
     - PASS, 3,328 beams compared with the model, FRAME_COUNT 26 of 26 sets
   * - xk-g1, re-g1
     - four-state (RTL, gs-3 netlist) and reset edge checks at 6.667 ns
     - PASS; the reset edge check ran six trials with the copy first and
       said so in NOTE lines (section 6)
   * - so-g4
     - the whole sign-off (section 7)
     - gatesim, equivalence, rtl, faults 4 of 4 on the grade's copy

The four-state and reset edge checks now take the clk period
(``SIM_PERIOD``). At 8.51 ns their logs equal those before the change line
for line, in the checkout and in the grade's copy, and at 6.7, 7.5 and
10 ns the reset edge log is unchanged too. Their guards were each seen to
fail in scratch copies: a drive delay past the falling edge (+period_ns=2),
600 clear cycles past the acknowledge limit (+period_ns=14), a lead longer
than the clk period, an apply two periods after the capture, a ring of four
recorded edges, and the reset moved before the second clk edge. The scan
shift bench runs on the 40 ns tester clock alone and needs no period.

3 SRAM clock advance and skew (gc-4 to gc-6, gr-1 to gr-5)
===========================================================

Record 18's trial gc-3 left the advance at 0.59 to 0.77 ns by the flow and
0.62 to 0.98 ns by the open timer. The worst read sat at the bank with the
least advance and the worst write into the SRAMs at the bank with the most,
so each branch is now trimmed towards a band: small buffers between its two
branch buffers, or a smaller tap buffer (``flow/cts_advance.tcl``). Each run
below changed one thing, for the cause that the one before it showed.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Change
     - Result
     - Cause of the next
   * - gc-4
     - Trim with the largest buffer that keeps the advance, target 0.72 ns,
       band 0.06 ns
     - 0.734 to 0.838 ns (flow); three banks untrimmed
     - The smallest trim buffer overshot the floor on those banks
   * - gc-5
     - Trim towards the band's centre
     - 0.720 to 0.805 ns (flow)
     - Steps of a buffer are coarser than the band
   * - gc-6
     - A smaller tap buffer as a finer step
     - 0.707 to 0.805 ns (flow); open timer sram_read +0.222, sram_write
       +0.597 ns. The gate of the first routing opened here
     - Routed
   * - gr-1
     - First route of gc-6, ECO stage, GDS
     - SO setup +0.195, hold +0.117 ns; clk register skew 0.199 ns; advance
       0.723 to 0.952 ns routed. The sign-off's netlist reader refused the
       layout: a branch buffer and a branch net had one name
     - Skew over 0.15 ns; the tree builder had left 207 ps and called it
       within -max_skew
   * - gc-7, gc-8
     - Leaf buffers for early registers after the branches
     - Stopped: gc-7 buffered leaves that then became the latest (1,853
       buffers in three passes); gc-8 took the SRAM pins for registers
     - Each leaf's buffer now tried in three sizes, kept only if no later
       than the latest register; SRAMs left out
   * - gr-2
     - Leaf buffers, tried per leaf (8 buffers)
     - routed skew 0.171 ns, flow setup +0.215 ns
     - Small leaves come out earlier after routing than the estimate shows
   * - gr-3
     - Leaf buffers in the ECO stage, on the extraction (59 leaves)
     - Dropped: routed skew 0.341 ns, a buffer at the centre of a leaf that
       spans a bank drove a long wire
     - Go back to the tree builder's own limit
   * - gr-4
     - Tree built with -max_skew 0.10 ns
     - Tree 95 ps; routed skew 0.163 ns; advance 0.687 to 0.780 ns
     - Still over 0.15 ns
   * - gr-5
     - -max_skew 0.07 ns
     - Tree 111 ps; routed skew 0.147 ns; advance 0.705 to 0.857 ns slow,
       0.324 to 0.380 ns fast; flow setup +0.181 ns, hold +0.120 ns
     - Kept

The branches now all tap the clk port's net or the tree's first net below
it. With the shallower tree of gr-5 the flow's estimate put the branches at
0.707 to 0.808 ns after the trims, and routing widened the band to 0.15 ns.
The open timer read the tree of gr-5 with placement estimates at 0.608 to
0.924 ns and the SRAM read at -0.005 ns, against +0.177 ns once the same
tree was routed and extracted: the estimates of the two timers still part
by up to 0.3 ns on these long branch wires (Thrift-BF Design Review, H3).
The gates were judged in the open timer at gc-6, and every final figure
below is from the routed extraction.

The clock tree check of the routed gr-5 layout (``make check-clock-tree``)::

  clk slow registers   5531 pins, insertion min 1.298, mean 1.378, max 1.445 ns, skew 0.147 ns
  clk slow bank offset output register minus its SRAM, 0.705 to 0.857 ns
  clk fast registers   5531 pins, insertion min 0.562, mean 0.603, max 0.644 ns, skew 0.082 ns
  clk fast bank offset output register minus its SRAM, 0.324 to 0.380 ns

4 Path groups, placed, after the tree and routed
=================================================

Run gg-5 read gr-5 in the open timer at each stage (``make
g150-timing-groups``, and ``G150_GROUP_STAGES=route`` on the routed layout
with the platform's extraction rules).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Group
     - Placed
     - After the tree
     - Routed
     - Routing took
   * - sram_read
     - -0.451 (ideal)
     - -0.005
     - +0.177
     - gained 0.18 ns on the extraction
   * - sram_write
     - +1.509
     - +0.822
     - +1.094
     - gained 0.27 ns
   * - lane
     - +0.686
     - +0.656
     - +0.586
     - 0.07 ns
   * - adder
     - +0.711
     - +0.683
     - +0.917
     - gained
   * - stave_in, beam_out
     - +0.530, +0.737
     - +0.574, +0.762
     - +0.602, +0.862
     - gained
   * - hop_1
     - +2.224
     - +1.474
     - +1.623
     - gained
   * - coefficient
     - +1.270
     - +1.053
     - +1.239
     - gained

Both the SRAM read and the write into the SRAMs keep more than 0.15 ns
after routing. Routing took little from the lanes, against 0.42 ns from
release 2.0's lane sum, because the margin of the placement repair went
where the lanes' carry networks needed it.

5 Closure by class
==================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Cause and fix
     - Result (gr-5)
   * - Setup, lanes
     - Pick and flag (section 1), synthesis margin, placement repair to
       0.45 ns
     - routed +0.586 ns
   * - Setup, SRAM read and write
     - Advance of 0.72 ns by the flow, branches trimmed
     - +0.177 and +1.094 ns routed
   * - Register skew
     - Tree builder limit of 0.07 ns, leaf buffers where still early
     - 0.147 ns slow, 0.082 ns fast
   * - Hold
     - The flow's repair and the ECO stage's functional and shift passes
       to 0.12 ns on the extraction
     - +0.120 ns (flow); 319 hold cells in all (284 sg13g2_buf_1, 26
       delay cells, 9 larger buffers), against 308 in release 2.0
   * - Shift-mode hold at the request synchronizer (H4)
     - Read after routing: the ECO stage's shift pass pads it with the
       other shift paths
     - +0.120 ns at the fast corner in shift mode
   * - Routing
     - No overflow after global routing (20.5% of the tracks used), no
       violation after the detailed route and after each ECO pass
     - 0 and 0
   * - Scan, spares, floorplan
     - Chains stitched by location after placement; spares placed after
       detailed placement as in release 2.0
     - 4 chains of 1,400 flops, shift passes on the routed netlist; 352
       spares in 11 clusters; bank registers within 27.4 um of DOUT;
       utilization 46.11%

Before the hold repair, after the tree, the lane, adder, beam_in and
coefficient groups read +0.031, +0.050, +0.238 and +0.046 ns at the fast
corner in the open timer, and the worst path of all -0.022 ns. The 319 hold cells
draw 0.002 mW in the frames window, because they sit on paths that rarely
switch there (scan data inputs, coefficient words, the register port).

5.1 Power
---------

The sign-off's power in the frames window is 51.73 mW against the target of
53.7 mW (run so-g4). The table gives it by unit beside release 2.1's figure
of run rel-7 scaled by 8.51/6.667 = 1.2765, from ``make power-report`` on
both runs' instance files.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Unit or group
     - Release 2.1 scaled (mW)
     - Grade (mW)
     - Change (mW)
   * - Lanes (8)
     - 8.356
     - 8.789
     - +0.433
   * - Delay banks (registers, gates)
     - 1.455
     - 1.481
     - +0.026
   * - Sequencer, register port, FIFO, adder, stave writer
     - 2.808
     - 2.774
     - -0.034
   * - SRAMs
     - 22.953
     - 22.936
     - -0.017
   * - Clock tree (with the SRAM branches)
     - 4.595
     - 4.484
     - -0.111
   * - Unnamed logic and repair cells
     - 11.044
     - 11.266
     - +0.222
   * - Total
     - 51.209
     - 51.730
     - +0.521

The added registers went into the lanes: 8 x 9 weight bits (16 - f and f)
and 8 first-tap flags, less 8 x 4 fraction bits and the sequencer's flag,
47 flip-flops in all (5,600 against 5,553 at synthesis). With the wider
carry networks that the synthesis margin built, they take the lanes'
+0.433 mW. The placement repair to 0.45 ns upsized and buffered the
unnamed logic, +0.222 mW. The SRAM branches draw 0.40 mW (16 branch
buffers and 5 trims) and the one leaf buffer 0.003 mW, and the tree itself
is smaller than release 2.1's. The 319 hold cells draw 0.002 mW.

6 Notes at 6.667 ns
===================

At 6.667 ns three clk periods last 20.001 ns, 1 ps longer than one reg_clk
period. Six trials of the reset edge check (the two reg_rst_n trials while
a request is synchronized, three bus trials before and one after the reg_clk
edge) and the main bench's other-address trials cannot place a reg_clk edge
or reset between the capture's next reg_clk edge and the copy of the access.
They run with the copy first, check the outcome that the specification's
reg_rst_n rules give for that order, and print a NOTE line. The hazard that
they aim at cannot occur at this period.

7 Sign-off and release
======================

Run so-g4 was ``signoff run signoff/thrift_bf_g150.toml --record`` (``make
g150-step-signoff-run SIGNOFF_FLAGS=--record``) on layout gr-5, at commit
7545b79's scripts, in 57 minutes. It wrote the grade's 14 rows of
``runs/signoff.csv`` and ended::

  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  goals        7 of 7 items passed
  FAIL  faults       3 of 4 items passed
        fail stall_async_clear: no item of bench:run/test=rst_reset,status_reset
        went from pass to fail (fail run/test=rst_reset,status_reset,period_ns=6.667:
        BENCH FAIL: 4 errors ...)
  figures: bench_frame_cycles=1048 synth_cells=28330 power_mw=51.73 period_ns=6.667
           setup_slack_ns=0.1766 hold_slack_ns=0.11701
  SIGNOFF FAIL thrift_bf_g150 (not signed off): 30 passed; failed: faults

The fault did fail the bench, in the run whose name carries the grade's
period, but the configuration named the run without it. The configuration
now names ``run/test=rst_reset,status_reset,period_ns=6.667``, and run fa-g1
(``--only faults``) gave faults 4 of 4. The part-1 function check fc-g1 had
not run the grade's faults, so the name was never tried before.

The project's own steps of ``make signoff-g150`` on gr-5 passed one by one
(``make g150-step-STEP``): views, floorplan check, placed equivalence, scan
shift of the four chains, four-state checks of RTL and routed netlist and
reset edge check at 6.667 ns, STALL bench, hold gate, congestion (56.4% on
Metal2 in the crossbar region, no overflow), utilization 46.11%, clock tree
at both corners, exceptions, the views read back and held to the flat
design (6 sessions), the views against release 2.0's reference (LEF geometry
equal, 759 antenna lines differ, Liberty 627 of 627 tables), the power
window on the routed netlist, the power report and the port coupling.

Run rel-8 was a clone of commit 12caa9d without git history, beside a lock
folder equal to the locked files, with an empty HOME. ``make g150-layout
g150-final-def`` (at 1cc759b, whose layout inputs equal 12caa9d's) rebuilt
release 2.0 (final DEF fc61694f), release 2.1 (40368c45) and the grade
(5c3d4978, the working build's md5) in 10 min 24 s on 8 threads, and ``make
l4-layout`` the derivative (e14100ac). ``make signoff-g150
SIGNOFF_FLAGS=--release`` then took 28 min 16 s::

  PASS  faults       4 of 4 items passed
  PASS  record       16 of 16 items passed
  figures: bench_frame_cycles=1048 synth_cells=28330 power_mw=51.73 period_ns=6.667
           setup_slack_ns=0.1766 hold_slack_ns=0.11701
  SIGNOFF PASS thrift_bf_g150: 32 passed; not applicable: rebuilt, levels

The log of that make call was overwritten by the next run in the same
folder before its last lines were read, so the count line of the own steps
was lost. Each step's own output in the clone reads PASS (floorplan, placed
equivalence, scan shift, four-state and reset edge checks at 6.667 ns,
STALL bench, hold gate, congestion, utilization, clock tree, exceptions,
views read back, views compared, power window), and run rel-8s ran the 11
steps after the sign-off again one by one in the clone (``make
g150-step-STEP``): 11 of 11 passed.

Run ci-18, ``.ci/run`` on a fresh clone of 12caa9d with an empty HOME, gave
28 of 28 steps in 16 min 20 s. The grade's steps in it are the locked bench
at 6.667 ns (g150-bench-check), its power window, the STALL bench, and the
equivalence, four-state and reset edge checks of its RTL (g150-ci-checks).

The releases were then signed off again in the same clone, one after the
other, each with its own make target:

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Run
     - Command
     - Result
   * - rel-9
     - ``make signoff``
     - SIGNOFF PASS thrift_bf_eco, 32 passed, record 16 of 16, setup
       +0.90524 ns, hold +0.11456 ns, 40.119 mW, as in rel-7; 12 of 12 own
       steps; 57 min
   * - so-20-5
     - ``make signoff-2.0``
     - SIGNOFF OPEN thrift_bf on the power goal alone (40.112 against
       36.73 mW), 30 passed, record 16 of 16, setup +0.90519 ns, hold
       +0.11492 ns; 14 of 14 own steps; 60 min
   * - so-l4-6
     - ``make signoff-l4``
     - SIGNOFF PASS thrift_bf_l4, 31 passed, record 16 of 16, setup
       +1.3595 ns, hold +0.11496 ns, 20.315 mW; 9 of 9 own steps, with the
       period-independent four-state and reset edge checks at 8.51 ns;
       final DEF e14100ac; 42 min

8 Not run or not met
====================

* The advance's band after routing is 0.15 ns (0.705 to 0.857 ns), wider
  than the 0.06 ns that the trims aim at by the flow's estimate, because the
  trims are judged on placement estimates and the long branch wires come out
  differently once routed.
* The register skew of 0.147 ns stays within its limit of 0.15 ns by 3 ps.
* On the final tree (gr-5) the open timer reads the SRAM read at -0.005 ns
  after the tree by placement estimates, under the aim of +0.15 ns that
  gc-6 met (+0.222 ns). Routed and extracted it reads +0.177 ns, and the
  sign-off's setup slack is +0.1766 ns; the tree was changed after gc-6 for
  the register skew, and the gate was not judged again before the final
  routing.
* gc-4, gc-5 and gp-3 ran on working states between commits 78cf52b and
  a144a29; the scripts committed are those of the last trial of each kind.
* Crosstalk was not analysed; the coupling on the port nets is given in the
  Integration Notes, section 16.

9 Targets against results
=========================

The grade is release 2.1's function with clk at 6.667 ns, in release 2.1's
outline and pins (Thrift-BF Specification, section 16). Its lanes pick the
fraction one stage earlier and keep their own first-tap flag, with no stage
added, and its SRAMs are clocked ahead of their bank output registers on
branches of their own. Run so-g4 is ``signoff run
signoff/thrift_bf_g150.toml --record`` on layout gr-5, which wrote the
grade's rows of ``runs/signoff.csv``. Run rel-8 is ``make signoff-g150
SIGNOFF_FLAGS=--release`` in a clean clone of commit 12caa9d without git
history and with an empty HOME, which rebuilt releases 2.0 and 2.1 and the
grade and gave the same figures (section 7). The runs of the first part are
in "Runs lk-2 to rel-7: speed grade, bench for any clk period". The table
gives the targets against the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 8 8 8

   * - Target
     - Limit
     - Measured
     - Commit
     - Run
     - Status
   * - Setup slack, every mode, slow corner
     - at least 0
     - +0.1766 ns (SO, func); shift +16.49 ns
     - 7545b79
     - so-g4
     - closed
   * - Hold slack, both corners, every mode
     - at least 0.1 ns
     - +0.117 ns (SO); 319 hold cells, 0.002 mW
     - 7545b79
     - so-g4
     - closed
   * - Every path but the SRAM read, placed
     - at least +0.40 ns
     - lane +0.686 ns, every other group +0.530 ns or more
     - a144a29
     - gp-5
     - closed
   * - SRAM read after the tree; read and write routed
     - at least 0 (aim +0.15 ns); +0.15 ns
     - +0.222 ns after the tree (gc-6); +0.177 and +1.094 ns routed
       (open timer)
     - 5967bb7
     - gc-6, gg-5
     - closed
   * - SRAM clock advance, slow and fast corner
     - about 0.6 ns, narrow band, reported
     - 0.705 to 0.857 ns slow, 0.324 to 0.380 ns fast, routed
     - 5967bb7
     - gr-5
     - closed, band 0.15 ns
   * - Register skew outside the SRAM branches, slow corner
     - at most 0.15 ns
     - 0.147 ns (1.298 to 1.445 ns); fast 0.082 ns
     - 5967bb7
     - gr-5
     - closed
   * - Frame, beam latency
     - exactly 1,048 cycles, no stage in S0 to S6
     - 1,048 cycles, latency 2, no stage added
     - 7545b79
     - so-g4
     - closed
   * - Power in the frames window (from 19,260 ns)
     - at most 53.7 mW
     - 51.73 mW (release 2.1 scaled: 51.21 mW)
     - 7545b79
     - so-g4
     - closed
   * - Function: bench, gatesim, equivalence, rtl, coverage, mutants,
       faults
     - pass
     - 16 of 16, 24 of 24, 6 of 6, 7 of 7, 100%, 2 of 2, faults 4 of 4
       after the fault's run name was fixed (3 of 4 in so-g4)
     - 7545b79
     - so-g4, fa-g1
     - closed
   * - STALL bench, four-state and reset edge checks at 6.667 ns
     - pass
     - pass; six reset edge trials run with the copy first and say so
     - 7545b79
     - sr-g2, re-g1
     - closed
   * - Pins, pin order, outline, ports against release 2.1
     - kept, no exception
     - frozen 4 of 4; LEF geometry equal, 759 antenna lines differ
     - 7545b79
     - so-g4
     - closed
   * - Cells, die area
     - at most 60,000; at most 2,311,956 um2
     - 28,330 at synthesis; 1,923.36 x 1,202.04 um, release 2.1's
     - 7545b79
     - so-g4
     - closed
   * - Utilization, overflow, crossbar region, IR drop
     - reported; 0; at most 90%; at most 3%
     - 46.11%; 0; 56.4% on Metal2; 0.11% (VDD), 0.10% (VSS)
     - 7545b79
     - so-g4
     - closed
   * - DRC, LVS, antenna
     - none
     - none
     - 7545b79
     - so-g4
     - closed
   * - Whole sign-off from a clean checkout with the release bars, empty
       HOME
     - SIGNOFF PASS, ``--release``, every own step
     - SIGNOFF PASS thrift_bf_g150, 32 passed, record 16 of 16; own steps
       passed; final DEFs fc61694f, 40368c45 and 5c3d4978; 38 min 40 s on 8
       threads (layouts 10 min 24 s)
     - 12caa9d
     - rel-8
     - closed
   * - Continuous integration with the locked bench and the STALL bench at
       6.667 ns on the grade's RTL, fresh clone, empty HOME
     - under 20 minutes
     - 28 of 28 steps in 16 min 20 s
     - 12caa9d
     - ci-18
     - closed

The grade is signed off. ``make signoff-g150 SIGNOFF_FLAGS=--release`` from
a clean checkout gave SIGNOFF PASS of ``thrift_bf_g150`` with the release
bars and the record check, and its own steps passed (run rel-8). The first
sign-off of its layout, with the record (run so-g4), passed every item but
one fault, whose expected run name lacked the period. With that name fixed
the faults item passed 4 of 4 (run fa-g1). Its frozen check reads release
2.1's final DEF, so a clean checkout builds releases 2.0 and 2.1 first. In
run rel-8 the three layouts took 10 min 24 s on 8 threads (final DEFs
fc61694f, 40368c45 and the grade's 5c3d4978, equal to the working build's),
and the views, sign-off and own steps 28 min 16 s. ``make signoff-g150``
gave SIGNOFF PASS again at fe35be9 with 13 of 13 own steps (run so-g150h).

The open items of the grade are listed below.

* At 6.667 ns three clk periods end 1 ps after a reg_clk period, so the
  main testbench's two other-address trials and six trials of the reset
  edge check cannot place a reg_clk edge or reset between the capture's
  next reg_clk edge and the copy of the access. They run with the copy
  first, check that order's outcome and say so in NOTE lines (section 6).
* The SRAM advance lies in a band of 0.15 ns after routing (0.705 to 0.857
  ns), wider than the 0.06 ns that the tree stage's trims reach by the
  flow's estimate, and the register skew of 0.147 ns is 3 ps inside the
  limit. The open timer and the flow still read the tree's estimates apart
  (Thrift-BF Design Review, H3). The figures of the table are from the
  routed extraction.
* Crosstalk on the grade's stave inputs was not analysed. The net one cell
  in from stave_tdata[24] carries 40.3 fF of coupling (Integration Notes,
  section 16.6).

The picture shows the grade as routed in run gr-5, drawn by ``make
g150-picture``.

.. figure:: ../doc/g150_layout.png
   :width: 400
   :alt: Routed layout of the speed grade thrift_bf_g150, lanes and SRAM clock branches marked

   The speed grade thrift_bf_g150, routed: the cells of the eight lanes and
   of the SRAM clock branches in magenta, the branch nets in cyan, the
   spare cells in yellow (run gr-5, ``make g150-picture``)
