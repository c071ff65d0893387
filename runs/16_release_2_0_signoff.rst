=========================================================
Runs so-20-1 to ci-14: release 2.0 sign-off and release
=========================================================

These runs signed off the release 2.0 layout of ``thrift_bf`` (Thrift-BF
Specification, section 14), built it again from a clean checkout for the
release, and checked that the earlier releases and the derivative are
unchanged.

1 Two lists of open items (so-20-1)
===================================

Run so-20-1, ``make signoff`` with the record at commit 74d5adc, stopped in
its sign-off step before any check ran, because the missed power goal stood
in ``signoff/pending`` beside the locked ``tb/pending``. The sign-off reads
one list. The row moved to ``tb/pending``, whose locked row ``*`` admits any
item (commit 3123a58), and the lock check passed. Its other own steps passed
on the same layout, 12 of 14, the power report failing for want of the
sign-off's power output.

2 Recorded sign-off (so-20-2)
=============================

Run so-20-2 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 48f3406
in a fresh build folder. The layout took 3 min 30 s with 8 threads and gave
the final DEF of run r20-2 byte for byte (md5 fc61694f). The whole run took
49 min, 40 of them in the DRC decks. Its verdict::

    PASS  slack        36 of 36 items passed, 224 s
    PASS  power        4 of 4 items passed, 497 s
    PASS  gatesim      24 of 24 items passed, 562 s
    PASS  ir           2 of 2 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 647 s
    PASS  lvs          10 of 10 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  drc          3 of 3 items passed, 2437 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 40.112 (at most 36.73)
    PASS  faults       1 of 1 items passed, 38 s
    figures: ... cell_area_um2=6.2697e+05 wire_length_um=1.7945e+06 power_mw=40.112
             setup_slack_ns=0.90519 hold_slack_ns=0.11492 ...
    SIGNOFF OPEN thrift_bf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
    signoff: 14 passed, 0 failed

The record check wrote the 14 figures of ``thrift_bf`` into
``runs/signoff.csv`` (commit bf20e7b) and left the derivative's rows as they
were. All 14 own steps passed, among them the floorplan and scan targets,
the placed netlist's equivalence, the shift of the four chains of 1,388
flops, the four-state and reset edge checks, the views read back in six
sessions, the views against release 1.1's references and the power window
on the routed netlist (six frames, 98.5% of the window).

Before routing, the placed design's timing at the slow corner, with the
OCV derates, the 0.256 ns setup uncertainty and ideal clocks, read
(``3_place_timing.rpt``)::

    worst slack max 1.327
    tns max 0.000

on an SRAM's clock-to-output (6.59 ns) into bank 0's output register. After
routing, the worst setup path at the slow corner in ``func`` is the lane sum's carry
chain, from the sequencer's first-tap flag to the top bit of lane 3's sum::

    Startpoint: u_beam_sequencer.first_s5   (clk, insertion 1.389 ns)
    Endpoint:   g_lane[3].u_beam_lane.sum[33]
       8.3045   data arrival time
       0.9052   slack

The worst hold path is the register port's address input at the fast
corner, ``reg_addr[3]`` to ``u_reg_port.address_q[3]``, +0.1149 ns, which
the port's input budget sets. The table gives the sign-off figures beside
release 1.1's (run so-10).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (so-20-2)
     - Release 1.1 (so-10)
   * - Setup slack, func, slow corner
     - +0.905 ns
     - +1.251 ns
   * - Hold slack, fast corner
     - +0.115 ns
     - +0.114 ns
   * - Power
     - 40.112 mW in the window
     - 40.817 mW in the window (pw-1), 31.53 mW over the run
   * - IR drop, VDD and VSS
     - 0.070%, 0.070%
     - 0.052%, 0.049% (release 1.0, so-8)
   * - Standard cell area
     - 626,970 um2
     - 633,547 um2
   * - Wire length
     - 1,794,550 um
     - 1,787,550 um

The setup slack is 0.47 ns above the release's 0.43 ns floor. The ECO stage
of the flow read the hold at +0.067 ns after extraction, on stave writer
inputs, and padded it to +0.120 ns with 96 cells in the functional pass and
32 in the shift pass. Run nl-1, a new layout of the same RTL with the same
stage, had missed the 0.1 ns margin at sign-off (+0.0886 ns); its logs were
not kept, and the cause was not traced.

3 Mutant 15 and the lane gate bench (mut-20)
============================================

In run so-20-2 one mutant of 30 survived::

    note: survivor 15 (all): rtl/beam_sequencer.sv:354: g_lane[0].u_beam_lane.load_first stuck at 1

The mutant holds lane 0's first-read gate open. The near term, fraction and
shading then load in every cycle, but each is read only in the cycle after a
first read, when it holds the right value, so no output changes. The bars
passed with 29 of 30. A monitor bound into every lane now holds the stage
gates to one load a tap, first read, interpolation, product and sum in
consecutive cycles, and runs as an extra bench of the tests vectors,
backpressure and random (commit 1ea082f). On a copy of the RTL with
``load_first`` held at 1 it failed::

    %Error: lane_gate_monitor.sv:34: Assertion failed in thrift_bf_tb.dut.g_lane[0].u_beam_lane.u_lane_gate_monitor:
      lane gates: interpolation load 0 after first-read load 1 at 131905 (ps)

and it passes on the design. Run mut-20 (``signoff run --only
lock,design,bench,coverage,mutants`` at commit 1ea082f) caught 30 of 30 and
20 of 20, with mutant 15 set aside this time by the sign-off's own analysis
as one that changes only unused loads. That analysis had not finished in
run so-20-2, which ran beside the DRC decks. Extra benches do not count at a
release, so there the mutant can survive again.

4 Release run (rel-4)
=====================

Run rel-4 took a clean clone of commit 1ea082f into a new folder, with the
locked files in a lock folder beside it and an empty HOME, and ran
``make signoff``, then ``signoff run signoff/thrift_bf.toml --release`` on
the same build, and in the same clone ``make releases`` and ``make
signoff-l4`` (section 5). The layout gave the same netlist (md5 00866e66)
and final DEF (fc61694f) as run so-20-2. ``make signoff`` took 51 min 22 s::

    PASS  bench        16 of 16 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 768 s
            note: all: set aside by rule, without proof, and redrawn: 0, 8, 10, 15. ...
    PASS  drc          3 of 3 items passed, 2404 s
    OPEN  goals        3 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN thrift_bf (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
    signoff: 14 passed, 0 failed

The record check compared all 16 figures with those of run so-20-2 and
passed. The only open item is the power goal.

``signoff run signoff/thrift_bf.toml --release`` on the same build took
15 min 4 s and failed on the open goal, since nothing may be open at a
release::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 40.112 (at most 36.73) [open: 40.112 mW in the frames window ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL thrift_bf (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Every other check passed at the release bars, the mutants among them with
the design's own bench alone (30 of 30, mutant 15 set aside). Release 2.0 is
therefore handed off from this build without sign-off, with the power goal
listed.

``make releases`` rebuilt the three earlier releases in work trees of their
commits, each beside a lock folder of its own locked files, in 12 min 24 s::

    release 1.1 93f75bb: build/eco/flow/results/final.def md5 536be0214ddf3d6bbd6bfc2bcc8c1708 (expected 536be0214ddf3d6bbd6bfc2bcc8c1708) MATCH
    release l4 cc07269: build/l4/flow/results/final.def md5 e14100acb4cb0b68f97bf394a97c10e4 (expected e14100acb4cb0b68f97bf394a97c10e4) MATCH
    release 1.0 b4eb0e7: build/flow/results/final.def md5 3f25b3d30df74edb8886165bc706e724 (expected 3f25b3d30df74edb8886165bc706e724) MATCH
    releases: 3 passed, 0 failed

The lock check passed in each tree.

5 Derivative at the final commit (so-l4-2)
==========================================

Run so-l4-2 is ``make signoff-l4`` in the clone of run rel-4 (commit
1ea082f), against today's lock, whose derivative limits now carry the die
area goal. The derivative's copy and netlist came out as at its release, and
its final DEF was e14100ac again. It took 38 min 56 s::

    PASS  mutants      2 of 2 items passed, 596 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=1.9226e+06 ... power_mw=20.315 period_ns=8.51 setup_slack_ns=1.3595 hold_slack_ns=0.11496 ...
    SIGNOFF PASS thrift_bf_l4: 31 passed; not applicable: frozen, rebuilt, levels
    signoff-l4: 9 passed, 0 failed

The derivative's power is still taken over the whole workload run, set-up
phase included, as recorded at its release.

6 Continuous integration (ci-12)
================================

Run ci-12 took a fresh clone of commit dc3aa0f, with an empty HOME and the
locked files beside it, and ran ``.ci/run``, which calls ``make ci``. It gave
``ci: 20 passed, 0 failed`` in 10 min 13 s, beside the release run of
section 4. Run ci-13 repeated it on a fresh clone of commit 8ad994d, after
the README, the run records and one comment of the release rebuild script had
changed, and gave ``ci: 20 passed, 0 failed`` in 11 min 5 s. Run ci-14 ran
it again on a clone of commit 6b5bf71 with a history of one commit
(``git clone --depth 1``) and gave ``ci: 20 passed, 0 failed`` in 11 min 13 s.
In that clone ``make release-1.0`` stopped as it should, with ``release 1.0:
commit b4eb0e7 does not exist``. The commit that records these runs changes
only this record, the runs table and the README.

7 Not run
=========

Whole sign-offs of releases 1.0, 1.1 and the derivative's release in their
work trees were not run again; ``make releases`` rebuilt their final DEFs
and compared them by md5. Release 2.0's power rests on the typical-corner
views and on an activity without cell delays, so it is an estimate.

8 Targets of release 2.0
========================

Until release 2.1 this table and the picture below stood in the README.
They are kept here as they were at commit d469204.

.. figure:: 16_release_2_0_layout.png
   :width: 400
   :alt: Routed layout of thrift_bf, release 2.0

   Release 2.0 of thrift_bf, routed (run so-20-2, ``make picture``)

Release 2.0 is a new layout of release 1.1's design in the outline of
release 1.0, with a clock tree of lower insertion delay (Thrift-BF
Specification, section 14). The table gives its targets against the measured
figures. Run so-20-2 is ``make signoff`` with the record at commit
48f3406, and run rel-4 repeated it from a clean checkout at commit
1ea082f. Runs pw-1 to hr-1 are in the run record "Runs pw-1 to hr-1: release 2.0
power window, tree and gating", the rest in "Runs so-20-1 to ci-14: release
2.0 sign-off and release".

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 8 8 8

   * - Target
     - Limit
     - Measured
     - Commit
     - Run
     - Status
   * - Power in the frames window, from 20,860 ns
     - at most 36.73 mW (10% below release 1.1's 40.817 mW)
     - 40.112 mW (1.7% below)
     - 48f3406
     - so-20-2
     - open, missed
   * - clk insertion, latest register, slow corner
     - at most 1.8 ns (release 1.1: 2.303)
     - 1.433 ns (1.291 to 1.433)
     - 5f75f37
     - r20-2, so-20-2
     - closed
   * - clk skew over the registers, slow and fast corner
     - 0.15 ns
     - 0.142 ns, 0.086 ns
     - 5f75f37
     - r20-2, so-20-2
     - closed
   * - reg_clk aligned with clk, slow corner
     - as in release 1.1
     - reg_clk 1.352 to 1.378 ns (mean 1.365), clk mean 1.355 ns
     - 5f75f37
     - so-20-2
     - closed
   * - SRAM clock ahead of its bank output registers
     - at least 0
     - 0.036 ns slow, 0.027 ns fast
     - 5f75f37
     - r20-2, so-20-2
     - closed
   * - Setup slack, func, slow corner, OCV and uncertainty
     - at least +0.43 ns; at least 0 in every mode
     - +0.905 ns (func, slow); shift +16.41 ns
     - 48f3406
     - so-20-2
     - closed
   * - Placed worst setup slack, slow corner, OCV and uncertainty, ideal
       clocks
     - read before routing
     - +1.327 ns, TNS 0 (an SRAM's clock-to-output into its bank output
       register)
     - 48f3406
     - so-20-2
     - closed
   * - Hold slack, every mode, both corners
     - at least 0, and the flow's 0.1 ns margin
     - +0.115 ns (reg_addr[3], fast)
     - 48f3406
     - so-20-2
     - closed
   * - LEF against release 1.1's reference
     - geometry equal
     - equal; 854 antenna lines differ
     - 48f3406
     - so-20-2
     - closed
   * - Liberty clock insertion of clk, both corners
     - reported beside release 1.1's
     - 1.162 to 1.388 ns slow, 0.492 to 0.611 ns fast (1.961 to 2.242,
       0.801 to 0.924)
     - 48f3406
     - so-20-2
     - closed
   * - Utilization over the free area, routed
     - at most 48%
     - 45.32%
     - 48f3406
     - so-20-2
     - closed
   * - Spare cells, scan chains
     - about 1% in 11 clusters; 4 balanced chains with the lockup latch
     - 352 in 11 clusters of 32; 4 chains of 1,388 flops, shift passes
     - 48f3406
     - so-20-2
     - closed
   * - Global route overflow; crossbar region, every layer
     - 0; at most 90%
     - 0; 53.1% on Metal2, the highest (release 1.1: 56.1%)
     - 48f3406
     - so-20-2
     - closed
   * - Static IR drop per rail
     - at most 3%
     - 0.070% (VDD), 0.070% (VSS)
     - 48f3406
     - so-20-2
     - closed
   * - Bench on RTL and netlists, coverage, mutants
     - all pass; 90%; 26 of 30 and 14 of 20
     - 12 of 12 runs, gatesim 24 of 24; 100% lines and branches; 30 of 30
       and 20 of 20 (29 of 30 in so-20-2, section "Status")
     - 1ea082f
     - rel-4
     - closed
   * - DRC, LVS, antenna, routing; equivalence
     - none; pass
     - none; synthesized netlist 6 of 6, RTL 7 of 7
     - 48f3406
     - so-20-2
     - closed
   * - Whole sign-off from a clean checkout; release bars
     - SIGNOFF PASS; --release
     - make signoff: SIGNOFF OPEN, 30 passed, record 16 of 16, 14 of 14 own
       steps, 51 min, final DEF fc61694f; --release: SIGNOFF FAIL on the
       power goal alone
     - 1ea082f
     - rel-4
     - open (power goal)
   * - Earlier releases rebuilt, final DEF md5
     - 3f25b3d3, 536be021, e14100ac
     - all three equal, LOCK PASS in each work tree, 12 min 24 s
     - 1ea082f
     - rel-4
     - closed
   * - Continuous integration, fresh clone, empty HOME
     - under 20 minutes
     - 20 of 20 steps in 11 min 5 s; 11 min 13 s from a clone of depth 1
       (ci-14 at 6b5bf71)
     - 8ad994d
     - ci-13
     - closed

Release 2.0 stays not signed off. Its power goal (at most 36.73 mW in the
frames window) was missed at 40.112 mW after three attempts and stays in
``tb/pending``, and its own configuration keeps that goal. ``make
signoff-2.0`` gave SIGNOFF OPEN on that goal alone again at 016e0ec (run
so-20-4) and at 12caa9d (run so-20-5). A metal-only change cannot reach the
goal, so release 2.1 is held to at most 0.5% above release 2.0 instead, and
reads 40.119 mW.

``make releases`` rebuilds releases 1.0, 1.1 and the four-lane derivative's
release in work trees under ``build/releases``, each beside a lock folder
made of its commit's own locked files. A whole sign-off in such a tree is
held to those files. Beside today's lock its lock item fails, because the
bench of release 1.1 and the derivative's die area were locked after those
commits. ``make releases`` needs the git history, and in a clone without it
stops with "commit ... does not exist".

The open items of release 2.0 and the earlier releases are listed below.

* Release 2.0's power goal is missed (40.112 mW against 36.73 mW), and
  release 2.0 stays not signed off.
* The cause of run nl-1's hold miss in release 1.1's time was not traced.
* Whole sign-offs of releases 1.0 and 1.1 were not run again. Their final
  DEFs were rebuilt and matched in run rel-4.
