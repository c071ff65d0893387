=============================
Run rel-1: release 1.0
=============================

1 Release run
=============

Release 1.0 is commit b4eb0e7. Run rel-1 took a clean clone of it, with an
empty HOME and the locked limits beside the clone, and ran ``make signoff``
(without ``--record``) and then, on the same build, ``signoff run
signoff/thrift_bf.toml --release --out build/signoff/release``. The second run
started once the layout was built and ran beside the first.

``make signoff`` took 28 min 38 s and passed the sign-off and all eleven of
its own steps:

.. code-block:: text

   SIGNOFF PASS thrift_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=1048 synth_cells=27632 die_area_um2=2.312e+06 core_area_um2=2.2589e+06
            cell_area_um2=6.2855e+05 wire_length_um=1.7829e+06 power_mw=31.521 period_ns=8.51
            setup_slack_ns=1.2509 hold_slack_ns=0.11347 timed_endpoints=24391 exceptions=19
            excepted_endpoints=144 max_delays_ns=8.51
   PASS  record       16 of 16 items passed
   signoff: 11 passed, 0 failed

The release run took 10 min 20 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 539 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thrift_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the sign-off leaves out the kit's extra DRC
rules; the ``make signoff`` run of the same build ran them (1,385 s) and
passed. The four checks that were not applicable have nothing to judge in
this configuration: it freezes nothing, lists no rebuilt view and no fault,
and has no hardened block below it. The record check compared the run with
runs/signoff.csv of run so-8 and passed. The routed DEF is byte for byte
that of runs so-8 and vw-4, so every layout figure of those runs holds for
the release.

Run ci-8, continuous integration on a fresh clone of commit c58a64a, which
names this run, is in the table of section 2.

2 Targets at release
====================

The table below was the README's table of targets for release 1.0, commit
b4eb0e7, whose figures stand for its own layout. It gives each target of the
Thrift-BF Specification against the measured figure, with the commit and run
that gave it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 10 8 12

   * - Target
     - Limit
     - Measured
     - Commit
     - Run
     - Status
   * - Cells at the first synthesis, LANES nearest 30,000
     - about 30,000 (ceiling 60,000)
     - 27,626 at LANES = 8, 17,912 at LANES = 4: LANES = 8
     - 145a641
     - syn-1, syn-2
     - closed
   * - Cells at synthesis now
     - about 30,000 (ceiling 60,000)
     - 27,632
     - e9e64ad
     - so-8
     - closed
   * - Frame cycles, sets back to back
     - at most 2,350
     - 1,048 (16 + 1,024 + 8)
     - e9e64ad
     - so-8
     - closed
   * - Testbench runs on the RTL, synthesized and final netlists
     - all pass
     - 12 of 12 runs, gatesim 24 of 24 items
     - e9e64ad
     - so-8
     - closed
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - e9e64ad
     - so-8
     - closed
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - e9e64ad
     - so-8
     - closed
   * - Reset edges: enables, handshake and status change only on clk edges; the hold gate never opens during reg_rst_n
     - no event between clk edges
     - P1 to P6 pass
     - e9e64ad
     - so-8
     - closed
   * - Register port hold gate enable from one flop cleared by the request reset
     - structure holds
     - passes on the final netlist (fails on 9c3ef49's)
     - e9e64ad
     - so-8
     - closed
   * - Placed worst setup slack, slow corner, ideal clocks
     - no worse than -0.43 ns
     - +1.33 ns
     - 1793b5a
     - pl-1
     - closed
   * - Setup slack, every mode and corner
     - at least 0
     - +1.2509 ns (func, slow)
     - e9e64ad
     - so-8
     - closed
   * - Hold slack, every mode and corner, 50 ps uncertainty
     - at least 0, and the flow's 0.1 ns margin
     - +0.1135 ns (func and shift, fast)
     - e9e64ad
     - so-8
     - closed
   * - Timing exceptions
     - each with a reason, none inside one clock
     - 19 exceptions over 144 endpoints
     - e9e64ad
     - so-8
     - closed
   * - Utilization over the free area
     - 46% at the freeze, at most 48% routed
     - 45.82% sized, 45.43% routed
     - e9e64ad
     - so-8
     - closed
   * - Frozen outline W x H (W = 1.6 H), notch 0.4 W x 0.45 H
     - die area at most 2,311,956 um2
     - 1,923.36 x 1,202.04 um, die area 2,311,956 um2, free area 1,383,495 um2
     - e9e64ad
     - so-8
     - closed
   * - Global routing overflow
     - 0
     - 0
     - e9e64ad
     - so-8
     - closed
   * - Crossbar region usage (GCells of the hop routes), every layer
     - at most 90%
     - 55.7% (Metal2), the highest
     - e9e64ad
     - so-8
     - closed
   * - Static IR drop per rail
     - 3%
     - 0.052% (VDD), 0.049% (VSS)
     - e9e64ad
     - so-8
     - closed
   * - DRC, LVS, antenna, router violations
     - none
     - none
     - e9e64ad
     - so-8
     - closed
   * - Signal layers
     - Metal1 to Metal5, nothing on TopMetal2
     - Metal1 to Metal5, supply pins on TopMetal1
     - e9e64ad
     - so-8
     - closed
   * - Hand-off views read back and held to the routed design
     - all pass
     - 43 items in 6 sessions, model within 4 ps of the flat design at stave_tdata
     - 892b36a
     - vw-5
     - closed
   * - Whole sign-off, make signoff from a clean checkout
     - SIGNOFF PASS and every own step
     - SIGNOFF PASS, 11 of 11 steps
     - b4eb0e7
     - rel-1
     - closed
   * - Release bars, signoff run --release
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 30 passed
     - b4eb0e7
     - rel-1
     - closed
   * - Continuous integration on a fresh clone, empty HOME
     - under 20 minutes
     - 13 of 13 steps, 2 min 55 s
     - c58a64a
     - ci-8
     - closed
