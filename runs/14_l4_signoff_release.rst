===============================================================
Runs so-l4-1, rel-3 and ci-11: derivative sign-off and release
===============================================================

1 Recorded sign-off (so-l4-1)
=============================

Run so-l4-1 is ``make signoff-l4 SIGNOFF_FLAGS=--record`` at commit 3bca046
in a work tree whose build folder held the derivative's layout of run
l4-rt-3. The layout was built again, because the constraints had joined the
floorplan stage's hooks, and its final DEF came out byte-identical (md5
e14100ac). The run took 32 min 30 s and gave::

    PASS  slack        36 of 36 items passed, 209 s
    PASS  rtl          7 of 7 items passed, 364 s
    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 69 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=2072 synth_cells=17948 die_area_um2=1.9226e+06 core_area_um2=1.8743e+06
             cell_area_um2=4.8388e+05 wire_length_um=1.3401e+06 power_mw=20.315 period_ns=8.51
             setup_slack_ns=1.3595 hold_slack_ns=0.11496 timed_endpoints=21200 exceptions=19
             excepted_endpoints=144 max_delays_ns=8.51
    SIGNOFF PASS thrift_bf_l4: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff-l4: 9 passed, 0 failed

The record check wrote the derivative's 14 figures beside the 14 of
``thrift_bf``, whose rows it left as they were, and compared none, since the
level had no figures before. The faults check planted ``busy_raw_state``,
and the bench's ``rst_reset,status_reset`` run caught it with 6 errors. The
goals check read bench_frame_cycles 2,072 (at most 2,350) and the die area
of 1,922,647 um2 (at most 1,922,648 um2).

The worst paths of the slack check are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - Setup, func, slow
     - +1.3595
     - g_lane[3] shading[2] to low_product[25], a lane multiplier
   * - Output setup, func, slow
     - +1.7618
     - u_beam_fifo.beam_index_q[1] to beam_tdata[25]
   * - Hold, func and shift, fast
     - +0.1150
     - reg_wdata[11] to u_reg_port.data_q[11]
   * - Output hold, func, fast
     - +0.1368
     - u_reg_port.reg_rdata[7] to reg_rdata[7]

The nine own steps ran on the routed layout: the floorplan and scan check
(its spares item included), the equivalence of the placed netlist, the scan
shift of the routed design, the four-state and reset edge checks of the
copy, the hold gate of the routed netlist, the congestion, utilization,
clock tree and exceptions reports, and the views with their check in six
sessions. Every one passed. Its notes, which are not misses, were that the
RTL comparison rests 310 of 15,097 compare points on 20,000 random cycles,
that DRC did not check density and reads the SRAMs as black boxes, and that
the faults copy left out 180 built files over 1 MB.

2 Release (rel-3)
=================

The derivative's release is commit cc07269. Run rel-3 took a clean clone of
it, with an empty HOME and the locked limits beside the clone, and ran three
things in turn on one build folder.

``make signoff-l4`` synthesized the copy, built the layout and signed it off
in 32 min 13 s. The final DEF equals that of so-l4-1 (md5 e14100ac), and the
record check compared the 14 figures of so-l4-1 with this run's::

    PASS  drc          3 of 3 items passed, 1467 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 32 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS thrift_bf_l4: 31 passed; not applicable: frozen, rebuilt, levels
    signoff-l4: 9 passed, 0 failed

``signoff run signoff/thrift_bf_l4.toml --release`` on the same build took
9 min 31 s. At a release of over 10,000 cells it leaves out the kit's extra
DRC rules, which the run above ran::

    PASS  drc          3 of 3 items passed, 536 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS thrift_bf_l4: 31 passed; not applicable: frozen, rebuilt, levels

``make signoff`` of release 1.1 then ran in the same clone, after the
derivative's build, in 48 min 40 s, with the base's synthesis, release 1.0
layout and ECO built from nothing. It gave release 1.1's figures and the
record check against them::

    figures: bench_frame_cycles=1048 synth_cells=27620 ... setup_slack_ns=1.2508 hold_slack_ns=0.11374 ...
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  faults       1 of 1 items passed, 78 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS thrift_bf: 32 passed; not applicable: rebuilt, levels
    signoff: 10 passed, 0 failed

Its floorplan check read ``352 cells in 11 clusters of 32, 8 lanes`` for the
spares, and its four-state and reset edge checks of release 1.1 ran the
benches that read LANES from CONFIG, at LANES = 8 (frame 1,048 cycles). The
products' outputs in the clone are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - md5, first 8 digits
     - Same as
   * - ``build/synth/thrift_bf.v``, base netlist
     - 60b0b71b
     - the netlist of commit f276730
   * - ``build/flow/results/final.def``, release 1.0
     - 3f25b3d3
     - rel-1
   * - ``build/eco/flow/results/final.def``, release 1.1
     - 536be021
     - so-10, rel-2
   * - ``build/l4/flow/results/final.def``, derivative
     - e14100ac
     - so-l4-1

The commits after cc07269 change documents only.

3 Continuous integration (ci-11)
================================

Run ci-11 ran ``.ci/run`` in a fresh clone of commit 52da9f5 with an empty
HOME and the locked limits beside the clone. It ran the 16 steps of release
1.0 and 1.1 and the six of the derivative, and ended with::

    === l4-function-check passed
    === l4-synth passed
    === l4-ci-checks passed
    === l4-place-def passed
    === l4-check-floorplan passed
    === l4-early passed
    ci: 22 passed, 0 failed

in 13 min 31 s, against 5 min 29 s for the 16 steps of run ci-10. The
derivative's steps run the sign-off's lock, design, bench, coverage and
mutant checks on its copy (the locked bench reads CONFIG = 4), synthesize it
at LANES = 4, run its four-state checks of the RTL and netlist, its reset
edge check and its equivalence with the RTL, the hold gate check of its
netlist, its placement, the floorplan check of the placed DEF (``224 cells
in 7 clusters of 32, 4 lanes``) and the early sign-off, which gave SIGNOFF
PARTIAL with lock, constrained, sdc and exceptions passing, as intended for
a placed design.

4 Targets against results
=========================

The derivative's release is commit cc07269 (run rel-3, section 2). Releases
2.0 and 2.1 leave its netlist and final DEF (md5 e14100ac) unchanged. ``make
signoff-l4`` ran again at commits 1ea082f (run so-l4-2), a68c917 (run
so-l4-3), 016e0ec (run so-l4-5), where its bench takes its beam latency of
1, and 12caa9d (run so-l4-6), with the period-independent four-state and
reset edge checks, and it gave SIGNOFF PASS at fe35be9 too (run so-l4h).
The derivative does not take STALL. It reads ID 0x5442_4601, and its
netlist and final DEF stay those of its release. The table gives its
targets against the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 8 8 8

   * - Target
     - Limit
     - Measured
     - Commit
     - Run
     - Status
   * - Frame cycles at LANES = 4, sets back to back
     - at most 2,350
     - 2,072
     - 3bca046
     - so-l4-1
     - closed
   * - Die area, frozen outline
     - at most 1,922,648 um2
     - 1,922,647 um2 (1,753.92 x 1,096.20 um, notch kept)
     - 3bca046
     - so-l4-1
     - closed
   * - Utilization over the free area, routed
     - at most 48%
     - 45.22%
     - 3bca046
     - so-l4-1
     - closed
   * - Setup and hold slack, every mode and corner
     - at least 0; hold with the 0.1 ns margin
     - +1.3595 ns; +0.1150 ns
     - 3bca046
     - so-l4-1
     - closed
   * - clk insertion and skew, slow and fast corner
     - reported
     - 1.457 to 1.609 ns (0.152), 0.608 to 0.688 ns (0.080)
     - 3bca046
     - so-l4-1
     - closed
   * - Overflow; crossbar region; IR drop per rail
     - 0; at most 90%; at most 3%
     - 0; 57.3% (Metal2); 0.051% (VDD), 0.057% (VSS)
     - 3bca046
     - so-l4-1
     - closed
   * - Power over the whole workload run
     - none
     - 20.31 mW, set-up phase included (no window)
     - 3bca046
     - so-l4-1
     - closed
   * - Bench, coverage, mutants, DRC, LVS, equivalence
     - pass
     - 12 of 12 runs; 100%; 30 of 30 and 20 of 20; none; pass
     - 3bca046
     - so-l4-1
     - closed
   * - Whole sign-off with the record, today's lock
     - SIGNOFF PASS and every own step
     - SIGNOFF PASS, 31 passed, record 16 of 16, 9 of 9 own steps, final
       DEF e14100ac rebuilt in a clone without history
     - 016e0ec, 12caa9d
     - so-l4-5, so-l4-6 (so-l4-3 at a68c917 alike)
     - closed

The derivative is built and signed off by ``make signoff-l4`` in the
checkout, or by ``make release-l4`` and then ``make signoff-l4`` in its
work tree.
