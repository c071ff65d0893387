================
Thrift-BF runs
================

The table lists every run that decided something, with the commit whose
configuration it ran and the figures it gave. WNS and worst hold are at the
slow and fast corner; "ideal" marks figures before the clock tree, and "SO"
figures from the sign-off command. Area is standard cells without fill. Each
run has its record in this folder. Release 1.0 is commit b4eb0e7 (run rel-1),
and release 1.1 is commit 93f75bb (run rel-2). The four-lane derivative
``thrift_bf_l4`` is released at commit cc07269 (run rel-3), and its
runs carry the prefix l4 or name it. Release 2.0 of ``thrift_bf`` is the
layout of runs r20-2 and so-20-2, built again by run rel-4. Release 2.1 is
the metal-only ECO of release 2.0 at commit 90a2d1d (run rel-5), signed off
as ``thrift_bf_eco``. The runs of the speed grade ``thrift_bf_g150`` carry
the prefix g or name it, those of the deep-history derivative
``thrift_bf_h64`` the suffix h or name it, and those of the compact
derivative ``thrift_bf_u65`` the prefix u or the suffix u. After the
STATUS set-term mend every product was laid out and signed off again, in
the runs with the prefix st or so-st, and their layouts are the products'
current ones.

.. list-table::
   :header-rows: 1
   :widths: 9 9 12 10 8 10 8 6 10 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-1
     - 145a641
     - synthesis, LANES 8
     - +0.07 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 489,664
     - 01_sizing.rst
   * - syn-2
     - 145a641
     - synthesis, LANES 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 364,332
     - 01_sizing.rst
   * - pl-1
     - 1793b5a
     - placement
     - +1.33 ideal
     - 0
     - n/a
     - n/a
     - n/a
     - 598,480
     - 02_placement.rst
   * - rt-1
     - 97303b8
     - route, views
     - SO -6.024
     - -6.02
     - SO -0.930
     - 0
     - 0
     - 632,573
     - 03_route.rst
   * - rt-6
     - 97303b8
     - route, views
     - SO -5.101
     - -6.33
     - SO +0.064
     - 0
     - 0
     - 633,982
     - 03_route.rst
   * - mut-1
     - 44fe4d7
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 04_mutants.rst
   * - mut-2
     - abacb47
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 04_mutants.rst
   * - so-1
     - 9ca8fe9
     - whole sign-off
     - SO +1.136
     - 0
     - SO +0.064
     - 0
     - 0
     - 633,982
     - 05_signoff.rst
   * - fix-1
     - b15f0af
     - sign-off, six checks
     - SO +1.136
     - 0
     - SO +0.064
     - 0
     - 0
     - 633,982
     - 05_signoff.rst
   * - so-2
     - 6aab2a7
     - whole sign-off, frozen outline
     - SO +1.179
     - 0
     - SO +0.0125
     - 0
     - 0
     - 628,510
     - 06_freeze_signoff.rst
   * - so-3
     - 0ee6890
     - make signoff, clean checkout
     - SO +1.179
     - 0
     - SO +0.0125
     - 0
     - 0
     - 628,510
     - 06_freeze_signoff.rst
   * - re-1
     - 06a51db
     - reset edge check, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 08_second_review.rst
   * - re-2
     - uncommitted
     - reset edge check, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 08_second_review.rst
   * - re-3
     - da5a8e9
     - reset edge check, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 08_second_review.rst
   * - so-4
     - 8c6613a
     - make signoff, working tree
     - SO +1.199
     - 0
     - SO +0.0547
     - 0
     - 0
     - 625,687
     - 08_second_review.rst
   * - so-5
     - ea66007
     - make signoff, clean checkout
     - SO +1.199
     - 0
     - SO +0.0547
     - 0
     - 0
     - 625,687
     - 08_second_review.rst
   * - pre-eco
     - 9bd53ec
     - route, slack only
     - SO +1.204
     - 0
     - SO +0.0809
     - 0
     - n/a
     - n/a
     - 09_closure.rst
   * - eco-1
     - uncommitted
     - ECO trial, func pass
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - 09_closure.rst
   * - eco-2
     - uncommitted
     - ECO, slack only
     - SO +1.2045
     - 0
     - SO +0.0921
     - 0
     - 0 (router)
     - n/a
     - 09_closure.rst
   * - eco-3
     - 0be2304
     - ECO, slack only
     - SO +1.2035
     - 0
     - SO +0.1228
     - 0
     - 0 (router)
     - 634,973
     - 09_closure.rst
   * - cong-1
     - 57616b5
     - congestion check on a 9c3ef49 layout
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 09_closure.rst
   * - vw-1
     - 6757083
     - views and views check, 9c3ef49 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 625,687
     - 09_closure.rst
   * - so-6
     - 7351b76
     - make signoff, clean checkout
     - SO +1.2035
     - 0
     - SO +0.1228
     - 0
     - 0
     - 634,973
     - 09_closure.rst
   * - vw-2
     - f31b48f
     - views and own checks, so-6 layout
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 634,973
     - 09_closure.rst
   * - eco-4
     - b5a091f
     - ECO with the kit's via resistance, slack only
     - SO +1.2044
     - 0
     - SO +0.1160
     - 0
     - 0 (router)
     - 629,194
     - 09_closure.rst
   * - so-7
     - b5a091f
     - make signoff, clean checkout
     - SO +1.2044
     - 0
     - SO +0.1160
     - 0
     - 0
     - 629,194
     - 09_closure.rst
   * - vw-3
     - b5a091f
     - views and own checks, so-7 layout
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 629,194
     - 09_closure.rst
   * - vw-4
     - e9e64ad
     - port buffers at their pins, views and own checks
     - SO +1.2509
     - 0
     - SO +0.1135
     - 0
     - n/a
     - 628,548
     - 09_closure.rst
   * - so-8
     - e9e64ad
     - make signoff, clean checkout
     - SO +1.2509
     - 0
     - SO +0.1135
     - 0
     - 0
     - 628,548
     - 09_closure.rst
   * - vw-5
     - 892b36a
     - views from the sign-off's extraction, so-8 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 628,548
     - 09_closure.rst
   * - rel-1
     - b4eb0e7
     - release 1.0: make signoff and signoff --release, clean checkout
     - SO +1.2509
     - 0
     - SO +0.1135
     - 0
     - 0
     - 628,548
     - 10_release.rst
   * - eco-t1
     - 68dd2fa
     - reset edge P4 on the release 1.0 and 1.1 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11_release_1_1.rst
   * - eco-1
     - 13bcca7
     - functional ECO on the release 1.0 database
     - +1.1695 (ECO)
     - 0
     - +0.1203 (ECO)
     - 0
     - 0
     - 633,547
     - 11_release_1_1.rst
   * - so-9
     - 9d2a0b0
     - whole sign-off of release 1.1, first
     - SO +1.2508
     - 0
     - SO +0.1137
     - 0
     - 0
     - 633,547
     - 11_release_1_1.rst
   * - vw-6
     - 709efe0
     - release 1.1 views, check and Liberty comparison
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 633,547
     - 11_release_1_1.rst
   * - nl-1
     - 8640ec6
     - release 1.0 flow on the release 1.1 RTL, new layout
     - SO +1.0285
     - 0
     - SO +0.0886
     - 0
     - 0
     - 632,278
     - 11_release_1_1.rst
   * - so-10
     - 8640ec6
     - release 1.1: make signoff --record
     - SO +1.2508
     - 0
     - SO +0.1137
     - 0
     - 0
     - 633,547
     - 11_release_1_1.rst
   * - rel-2
     - 93f75bb
     - release 1.1: make signoff and signoff --release, clean checkout
     - SO +1.2508
     - 0
     - SO +0.1137
     - 0
     - 0
     - 633,547
     - 11_release_1_1.rst
   * - so-11
     - 93f75bb
     - release 1.0 configuration at the release 1.1 commit (make signoff-base)
     - SO +1.2509
     - 0
     - SO +0.1135
     - 0
     - 0
     - 628,548
     - 11_release_1_1.rst
   * - l4-syn-1
     - 3207565
     - synthesis, thrift_bf_l4 (LANES 4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,948 cells
     - 12_l4_sizing_floorplan.rst
   * - l4-rt-1
     - 3207565
     - route, ECO, thrift_bf_l4 first outline
     - +1.196
     - 0
     - +0.1205
     - 0
     - 0
     - 486,998
     - 12_l4_sizing_floorplan.rst
   * - l4-rt-2
     - 11ed6e4
     - route, ECO, thrift_bf_l4 frozen outline
     - +1.2707
     - 0
     - +0.1204
     - 0
     - 0
     - 483,875
     - 13_l4_layout.rst
   * - l4-rt-3
     - fb31d19
     - route, ECO, thrift_bf_l4, empty build folder
     - +1.2707
     - 0
     - +0.1204
     - 0
     - 0
     - 483,875
     - 13_l4_layout.rst
   * - cg-1
     - 3bca046
     - congestion check of release 1.0 and 1.1 layouts
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 13_l4_layout.rst
   * - so-l4-1
     - 3bca046
     - thrift_bf_l4: make signoff-l4 --record
     - SO +1.3595
     - 0
     - SO +0.1150
     - 0
     - 0
     - 483,875
     - 14_l4_signoff_release.rst
   * - rel-3
     - cc07269
     - thrift_bf_l4 release and base make signoff, clean checkout
     - SO +1.3595 (l4), SO +1.2508 (1.1)
     - 0
     - SO +0.1150 (l4), SO +0.1137 (1.1)
     - 0
     - 0
     - 483,875
     - 14_l4_signoff_release.rst
   * - ci-11
     - 52da9f5
     - CI, fresh clone, empty HOME, 22 steps with the derivative's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14_l4_signoff_release.rst
   * - pw-1
     - e60e293
     - release 1.1 rebuilt (93f75bb), power in the window, recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 633,547
     - 15_release_2_0_power_clock.rst
   * - pw-a
     - 2a64099
     - routed, tree without repeater distance, power
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 15_release_2_0_power_clock.rst
   * - pw-b
     - 2a64099
     - tree repair with power recovery, stopped
     - +1.313 (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15_release_2_0_power_clock.rst
   * - pw-c
     - 2a64099
     - routed, inverter tree, power
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 15_release_2_0_power_clock.rst
   * - r20-1
     - 5f75f37 (SRAM rule slow only)
     - routed, clock report
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 15_release_2_0_power_clock.rst
   * - r20-2
     - 5f75f37
     - routed, ECO, power, views
     - +0.8088 (ECO)
     - 0
     - +0.1203 (ECO)
     - 0
     - n/a
     - 626,970
     - 15_release_2_0_power_clock.rst
   * - hr-1
     - c835dbb
     - holding-register report, RTL workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15_release_2_0_power_clock.rst
   * - so-20-1
     - 74d5adc
     - make signoff, stopped by two pending lists
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 626,970
     - 16_release_2_0_signoff.rst
   * - so-20-2
     - 48f3406
     - make signoff with the record, SIGNOFF OPEN (power goal)
     - SO +0.9052
     - 0
     - SO +0.1149
     - 0
     - 0
     - 626,970
     - 16_release_2_0_signoff.rst
   * - mut-20
     - 1ea082f
     - lock to mutants with the lane gate bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16_release_2_0_signoff.rst
   * - rel-4
     - 1ea082f
     - release 2.0 clean checkout, SIGNOFF OPEN (power goal), --release FAIL on it, releases rebuilt
     - SO +0.9052
     - 0
     - SO +0.1149
     - 0
     - 0
     - 626,970
     - 16_release_2_0_signoff.rst
   * - so-l4-2
     - 1ea082f
     - make signoff-l4 in the same clone, today's lock, SIGNOFF PASS
     - SO +1.3595
     - 0
     - SO +0.1150
     - 0
     - 0
     - 483,875
     - 16_release_2_0_signoff.rst
   * - ci-12
     - dc3aa0f
     - CI, fresh clone, empty HOME, 20 steps in 10 min 13 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16_release_2_0_signoff.rst
   * - ci-13
     - 8ad994d
     - CI, fresh clone, empty HOME, 20 steps in 11 min 5 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16_release_2_0_signoff.rst
   * - ci-14
     - 6b5bf71
     - CI, clone of depth 1, empty HOME, 20 steps in 11 min 13 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16_release_2_0_signoff.rst
   * - lk-1
     - d469204
     - signoff lock on release 2.0: LOCK PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17_release_2_1_eco.rst
   * - pu-1
     - d51239f
     - power by unit of run so-20-2 (make power-units)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15_release_2_0_power_clock.rst
   * - rv-1
     - 1ea082f
     - work tree: release 2.0 rebuilt (fc61694f), reference views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 626,970
     - 17_release_2_1_eco.rst
   * - eco-t1
     - ea7c99c
     - ECO trial, incremental route: two other nets moved
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - eco-t2
     - ea7c99c
     - ECO trial, others dont_touch: two other nets moved
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - eco-t3
     - ea7c99c
     - ECO trial, scratch route with held nets: one short at a spare buffer
     - n/a
     - n/a
     - n/a
     - 0
     - 1
     - 626,970
     - 17_release_2_1_eco.rst
   * - eco-t4
     - ea7c99c
     - ECO trial, routes joined by DEF: clean, LEF pin order changed
     - +0.8089 (ECO extraction)
     - 0
     - +0.1203
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - so-21-1
     - ea7c99c
     - partial sign-off of eco-t4, 14 checks: all pass
     - +0.9052 (SO)
     - 0
     - +0.1149 (SO)
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - ow-1
     - f2c1c73
     - own checks of eco-t4: chain order and view parasitics fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17_release_2_1_eco.rst
   * - eco-t5
     - f2c1c73
     - ECO trial, special copies beside own wires: 249,590 shorts in the check
     - n/a
     - n/a
     - n/a
     - 0
     - 249,590
     - 626,970
     - 17_release_2_1_eco.rst
   * - bn-1
     - d51239f
     - bench, faults, mutants and coverage of the 2.1 copy: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17_release_2_1_eco.rst
   * - eco-1
     - 90a2d1d
     - ECO stage, 13 spares, 37 nets, final DEF 40368c45
     - +0.8089 (ECO extraction)
     - 0
     - +0.1198
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - rel-5
     - 90a2d1d
     - make signoff --record, clean clone: SIGNOFF PASS thrift_bf_eco, 12 of 12 own steps
     - +0.9052 (SO)
     - 0
     - +0.1146 (SO)
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - ci-15
     - ac04a80
     - CI, fresh clone, empty HOME, 23 steps in 14 min 12 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17_release_2_1_eco.rst
   * - sh-1
     - 09a4c74
     - clone of depth 1: release 2.0 and the ECO rebuilt, DEFs fc61694f and 40368c45
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 626,970
     - 17_release_2_1_eco.rst
   * - so-20-3
     - 09a4c74
     - make signoff-2.0: SIGNOFF OPEN on the power goal alone, record 16 of 16, 14 of 14 own steps
     - +0.9052 (SO)
     - 0
     - +0.1149 (SO)
     - 0
     - 0
     - 626,970
     - 17_release_2_1_eco.rst
   * - ci-16
     - a68c917
     - CI, fresh clone, empty HOME, 23 steps in 14 min 52 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17_release_2_1_eco.rst
   * - so-l4-3
     - a68c917
     - make signoff-l4: SIGNOFF PASS thrift_bf_l4, record 16 of 16, 9 of 9 own steps, final DEF e14100ac
     - +1.3595 (SO)
     - 0
     - +0.1150 (SO)
     - 0
     - 0
     - 483,875
     - 17_release_2_1_eco.rst
   * - lk-2
     - 8eb912d
     - signoff lock with the grade's limits: LOCK PASS, 0 of 3 changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - pw-g1
     - 2e46c3b
     - grade's power window fixed at 19,260 ns on release 2.1's RTL at 6.667 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - bn-1
     - 08722ed
     - bench at 8.51 ns line for line against 7764aed: 6 derived lines differ in each of 2.0, 2.1, derivative
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - bn-2
     - 08722ed
     - bench on release 2.1's RTL at 6.667, 7.5 and 10 ns: 12 of 12 each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - bn-3
     - 08722ed
     - 15 trial guards broken in scratch copies: each failed its run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - fc-g1
     - 08722ed
     - function checks of thrift_bf, thrift_bf_eco, thrift_bf_l4, thrift_bf_g150 and faults, gatesim of the first three: all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - sr-1
     - 09b8a88
     - STALL bench at the nominal stave rate: 2.1 passes at 8.51 and 6.667 ns, 2.0 and the fault fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - at-1
     - 6f02e2b
     - stave_tdata[24] arc of 2.1 traced: coupling to rerouted net5134, +115 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - gs-1
     - 2e46c3b
     - synthesis of the grade at 6.667 ns, 28,903 cells
     - -0.02 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - gp-1
     - 2e46c3b
     - placement of the grade, pins from release 2.1
     - -0.451 (ideal)
     - -57.456
     - n/a
     - n/a
     - n/a
     - 609,397
     - 18_g150_bench_baseline.rst
   * - gc-1
     - 2e46c3b
     - clock tree, SRAM branch of one buffer: advance 0.52 to 0.78 ns
     - -0.212
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - gc-2
     - 2e46c3b
     - clock tree, branch of two buffers: advance 0.50 to 0.68 ns
     - -0.043
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - gc-3
     - 2e46c3b
     - clock tree, taps up to the clk port: advance 0.59 to 0.77 ns
     - +0.054
     - n/a
     - +0.099
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - gg-3
     - 2e46c3b
     - path groups of gp-1 and gc-3: lane +0.238 placed, SRAM read +0.060 after the tree
     - +0.060 (SRAM read)
     - n/a
     - -0.200 (shift)
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - pw-g2
     - 08722ed
     - grade's power window with the period-independent bench: frames 98.5% of it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - nm-1
     - 8f01848
     - ECO stage script under the name eco_stall.tcl through the flow's run target: ran like under another name
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - rel-6
     - 016e0ec
     - make signoff, clone without history: DEFs fc61694f and 40368c45, SIGNOFF FAIL on the lock item alone (an old copy of locked files beside the clone), 11 of 12 own steps
     - +0.90524 (SO)
     - 0
     - +0.11456 (SO)
     - 0
     - 0
     - 626,970
     - 18_g150_bench_baseline.rst
   * - so-l4-4
     - 016e0ec
     - make signoff-l4, clone without history: DEF e14100ac, failed the lock item alone (the same old copy)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - so-l4-5
     - 016e0ec
     - make signoff-l4 on the same build with today's lock: SIGNOFF PASS, record 16 of 16, 9 of 9 own steps
     - +1.3595 (SO)
     - 0
     - +0.1150 (SO)
     - 0
     - 0
     - 483,875
     - 18_g150_bench_baseline.rst
   * - so-20-4
     - 016e0ec
     - make signoff-2.0: SIGNOFF OPEN on the power goal alone, record 16 of 16, 14 of 14 own steps
     - +0.90519 (SO)
     - 0
     - +0.11492 (SO)
     - 0
     - 0
     - 626,970
     - 18_g150_bench_baseline.rst
   * - gp-2, gc-4, gg-4
     - 016e0ec
     - grade's placement, clock tree and path groups in the clone: the figures of gp-1, gc-3, gg-3
     - +0.054
     - n/a
     - +0.099
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - rel-7
     - c41e7a9
     - make signoff, clone without history: DEFs fc61694f and 40368c45, SIGNOFF PASS thrift_bf_eco, record 16 of 16, 12 of 12 own steps
     - +0.90524 (SO)
     - 0
     - +0.11456 (SO)
     - 0
     - 0
     - 626,970
     - 18_g150_bench_baseline.rst
   * - ci-17
     - c41e7a9
     - .ci/run on a fresh clone, empty HOME: 26 of 26 steps in 16 min 41 s, the STALL bench and the bench at 6.667 ns among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18_g150_bench_baseline.rst
   * - gs-2, gp-3
     - a144a29
     - grade's RTL (early fraction pick, local first-tap flag) synthesized and placed: 28,174 cells; lane group +0.269 ns placed
     - -0.451 ideal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - gs-3, gp-4
     - 0f478f8
     - synthesis with 0.45 ns of margin on the lane paths: 28,338 cells; lane +0.492 ns, stave_in +0.192 ns placed
     - -0.451 ideal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - gp-5, gc-4 to gc-6
     - a144a29
     - placement repair against the advance to 0.45 ns: every gate met placed (lane +0.686 ns); SRAM branches trimmed, 0.707 to 0.805 ns (flow); SRAM read +0.222 ns after the tree (open timer), the gate of the first routing
     - +0.222 (read, tree)
     - n/a
     - -0.001 (tree)
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - gr-1, so-g1, so-g2
     - a144a29
     - first route and ECO stage of gc-6; SO slack and electrical pass; the netlist reader refused a cell and a net of one name
     - +0.19458 (SO)
     - 0
     - +0.11655 (SO)
     - 0
     - 0
     - n/a
     - 19_g150_closure.rst
   * - gc-7, gc-8
     - 5967bb7
     - leaf buffers for skew: stopped, 1,853 buffers (gc-7) and SRAM pins taken for registers (gc-8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - gr-2, gr-3
     - 5967bb7
     - leaf buffers per leaf: routed register skew 0.171 ns; on the extraction in the ECO stage: 0.341 ns, dropped
     - +0.215 (flow)
     - n/a
     - +0.121 (flow)
     - 0
     - 0
     - n/a
     - 19_g150_closure.rst
   * - gr-4, gr-5
     - 5967bb7
     - tree built to 0.10 and 0.07 ns of skew: routed skew 0.163 and 0.147 ns; gr-5 kept, advance 0.705 to 0.857 ns slow, 0.324 to 0.380 ns fast
     - +0.181 (flow)
     - n/a
     - +0.120 (flow)
     - 0
     - 0
     - 637,974
     - 19_g150_closure.rst
   * - eq-g1, bc-g1, fc-g2, sr-g2
     - a144a29
     - grade's RTL: netlist equivalent, bench 16 of 16 with frame 1,048, coverage 100%, mutants pass, STALL bench pass, all at 6.667 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - so-g3, gg-5
     - 5967bb7
     - SO power 51.73 mW, frozen 4 of 4, IR pass on gr-5; path groups placed, after the tree and routed
     - +0.177 (read, routed)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - so-g4
     - 7545b79
     - signoff run thrift_bf_g150 --record on gr-5: 30 passed, faults 3 of 4 (a run name without the period), record rows written
     - +0.1766 (SO)
     - 0
     - +0.11701 (SO)
     - 0
     - 0
     - 637,974
     - 19_g150_closure.rst
   * - fa-g1
     - 12caa9d
     - faults only, with the run name fixed: 4 of 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - rel-8
     - 12caa9d
     - make signoff-g150 SIGNOFF_FLAGS=--release, clone without history, empty HOME: DEFs fc61694f, 40368c45, e14100ac and the grade's 5c3d4978 rebuilt; SIGNOFF PASS thrift_bf_g150, 32 passed, record 16 of 16; own steps pass
     - +0.1766 (SO)
     - 0
     - +0.11701 (SO)
     - 0
     - 0
     - 637,974
     - 19_g150_closure.rst
   * - ci-18
     - 12caa9d
     - .ci/run on a fresh clone, empty HOME: 28 of 28 steps in 16 min 20 s, the grade's bench, STALL bench, equivalence, four-state and reset edge checks at 6.667 ns among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19_g150_closure.rst
   * - rel-9
     - 12caa9d
     - make signoff in rel-8's clone: SIGNOFF PASS thrift_bf_eco, 32 passed, record 16 of 16, 12 of 12 own steps
     - +0.90524 (SO)
     - 0
     - +0.11456 (SO)
     - 0
     - 0
     - 626,970
     - 19_g150_closure.rst
   * - so-20-5
     - 12caa9d
     - make signoff-2.0 in rel-8's clone: SIGNOFF OPEN on the power goal alone, 30 passed, record 16 of 16, 14 of 14 own steps
     - +0.90519 (SO)
     - 0
     - +0.11492 (SO)
     - 0
     - 0
     - 626,970
     - 19_g150_closure.rst
   * - so-l4-6
     - 12caa9d
     - make signoff-l4 in rel-8's clone: SIGNOFF PASS thrift_bf_l4, 31 passed, record 16 of 16, 9 of 9 own steps, DEF e14100ac
     - +1.3595 (SO)
     - 0
     - +0.11496 (SO)
     - 0
     - 0
     - 483,875
     - 19_g150_closure.rst
   * - fc-h1
     - 1983f77
     - make h64-function-check: lock, design, bench 16 of 16 at depth 64, coverage 3 of 3, mutants 2 of 2, frame 1,048
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20_h64_derivative.rst
   * - syn-h1
     - c66c3d3
     - synthesis of the deep-history derivative: 28,663 cells by unit, 27,775 flat, 5,629 registers
     - +0.140 (estimate, SRAM read)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20_h64_derivative.rst
   * - hr-1
     - c66c3d3
     - route in an outline for 640,000 um2, to freeze the outline from its cell area
     - +0.321 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - 631,698
     - 20_h64_derivative.rst
   * - hp-1
     - a2118ed
     - placement in the frozen outline: every group but the SRAM read +0.547 ns or more, floorplan check 13 of 13
     - +0.423 ideal (SRAM read)
     - n/a
     - n/a
     - 0 (estimate)
     - n/a
     - 604,948
     - 20_h64_derivative.rst
   * - hr-2
     - a2118ed
     - route with a tree limit of 0.07 ns: SRAM pins moved up the tree, register skew 0.245 ns, bank 0 late
     - +0.210 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - n/a
     - 20_h64_derivative.rst
   * - tr-1
     - fd20a0b
     - route with a tree limit of 0.04 ns and leaf aim 0.05 ns: the same tree as hr-3, skew 0.144 ns
     - +0.475 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - n/a
     - 20_h64_derivative.rst
   * - hr-3
     - fd20a0b
     - route with SRAM branches 0.10 to 0.16 ns ahead: register skew 0.144 ns, final DEF f88cbeac
     - +0.475 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - 643,526
     - 20_h64_derivative.rst
   * - rel-h1
     - cd705a7
     - make signoff-h64 SIGNOFF_FLAGS=--record in a clean clone, empty HOME: SIGNOFF PASS thrift_bf_h64, 30 passed, 11 of 12 own steps (scan shift on the wrong LEF, passed at fe35be9)
     - +0.47626 (SO)
     - 0
     - +0.11754 (SO)
     - 0
     - 0
     - 643,526
     - 20_h64_derivative.rst
   * - rel-h1r
     - fe35be9
     - signoff run --release on rel-h1's build in its clone: SIGNOFF PASS thrift_bf_h64, 31 passed, record 16 of 16; scan shift step passed on the same layout
     - +0.47626 (SO)
     - 0
     - +0.11754 (SO)
     - 0
     - 0
     - 643,526
     - 20_h64_derivative.rst
   * - ci-h2
     - fa48e68
     - .ci/run on a fresh clone, empty HOME: 35 of 35 steps in 16 min 49 s, two streams, the derivative's function, STALL, power window, four-state, reset edge, equivalence, placement, floorplan and early checks among them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20_h64_derivative.rst
   * - pw-21
     - fe35be9
     - signoff run signoff/thrift_bf_eco.toml --only power on release 2.1's layout (DEF 40368c45) in the working build: 40.119 mW, report by unit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 626,970
     - 20_h64_derivative.rst
   * - so-21h
     - fe35be9
     - make signoff in rel-h1's clone: SIGNOFF PASS thrift_bf_eco, 32 passed, record 16 of 16, 12 of 12 own steps, DEFs fc61694f and 40368c45
     - +0.90524 (SO)
     - 0
     - +0.11456 (SO)
     - 0
     - 0
     - 626,970
     - 20_h64_derivative.rst
   * - so-g150h
     - fe35be9
     - make signoff-g150 in rel-h1's clone: SIGNOFF PASS thrift_bf_g150, 32 passed, record 16 of 16, 13 of 13 own steps, DEF 5c3d4978
     - +0.1766 (SO)
     - 0
     - +0.11701 (SO)
     - 0
     - 0
     - 637,970
     - 20_h64_derivative.rst
   * - so-l4h
     - fe35be9
     - make signoff-l4 in rel-h1's clone: SIGNOFF PASS thrift_bf_l4, 31 passed, record 16 of 16, 9 of 9 own steps, DEF e14100ac
     - +1.3595 (SO)
     - 0
     - +0.11496 (SO)
     - 0
     - 0
     - 483,875
     - 20_h64_derivative.rst

   * - ut-1
     - 9d07e18
     - trial outline sized for release 2.1's 626,970 um2 at 65% (1,699.68 x 1,062.18 um), through the ECO stage; tree built with -no_timing after CTS-0900; routed cell area 625,463.6 um2 by class
     - +0.826 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - 625,464
     - 21_u65_derivative.rst
   * - ur-1
     - 9d07e18
     - frozen outline 1,693.44 x 1,058.40 um, release 2.1's tree and SRAM repair: register skew 0.276 ns routed, bank 7's SRAM 8 ps after its register
     - +0.982 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - 624,732
     - 21_u65_derivative.rst
   * - ur-2
     - ef4cbc8
     - SRAM branches and leaf buffers at the tree (estimate 0.121 ns): register skew 0.162 ns routed
     - +1.177 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - n/a
     - 21_u65_derivative.rst
   * - ur-3
     - ef4cbc8
     - routed leaf balance before the ECO, 45 buffers; its slack table without the scan hop bounds
     - +1.177 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - 631,700
     - 21_u65_derivative.rst
   * - ur-4
     - ef4cbc8
     - as ur-3 with the scan hop bounds: register skew 0.143 ns slow, 0.106 ns fast; utilization 65.56%; crossbar Metal2 67.9%; final DEF 8e2ce529; own steps on it passed
     - +1.177 (flow)
     - 0
     - +0.120 (flow)
     - 0
     - 0
     - 631,700
     - 21_u65_derivative.rst
   * - so-u1
     - faea569
     - signoff run --only the layout and timing checks on ur-4 in the working build: slack 36 of 36, electrical 19 of 19, frozen 2 of 2 (ports, pin order against release 2.1)
     - +1.2536 (SO)
     - 0
     - +0.11715 (SO)
     - 0
     - n/a
     - 631,700
     - 21_u65_derivative.rst
   * - so-u2
     - faea569
     - signoff run --only power,ir on ur-4: 40.061 mW in the frames window; IR 0.0765% VDD, 0.0563% VSS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 631,700
     - 21_u65_derivative.rst
   * - so-21u
     - 6730717
     - make signoff in the clone others at 6730717 (the outline rule as settings): SIGNOFF PASS thrift_bf_eco, 32 passed; DEFs fc61694f and 40368c45 rebuilt
     - +0.90524 (SO)
     - 0
     - +0.11456 (SO)
     - 0
     - 0
     - 626,970
     - 21_u65_derivative.rst

   * - ci-u1
     - faea569
     - .ci/run on a fresh clone, empty HOME: 41 of 41 steps in 19 min 6 s (1,146 s), two streams, the compact derivative's netlist check, hold gate, placement, floorplan and rule checks, placed equivalence and early sign-off among them, beside two other runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21_u65_derivative.rst
   * - rel-u1
     - a91470b
     - make signoff-u65 SIGNOFF_FLAGS=--record in a clean clone without history, empty HOME, final DEF 8e2ce529 (ur-4 rebuilt): SIGNOFF PASS thrift_bf_u65, 31 passed; 12 of 13 own steps, check-views failed (model 11 to 16 ps optimistic at stave_tdata setup and beam_tdata earliest output); --release on the same build SIGNOFF PASS, 32 passed, record 16 of 16
     - +1.2536 (SO)
     - 0
     - +0.11715 (SO)
     - 0
     - 0
     - 631,700
     - 21_u65_derivative.rst
   * - ur-5
     - (working tree)
     - buffer at the clk pin at the tree stage: views check within 1.4 ps, but register skew 0.155 ns (limit 0.15); a first try named the buffer and its net alike and the views check failed on the missing parasitics; not committed
     - +1.166 (flow)
     - 0
     - +0.1205 (flow)
     - 0
     - 0
     - n/a
     - 21_u65_derivative.rst
   * - ur-6
     - 17dd61c
     - ur-4 with the clk port buffer in the routed skew pass: views check within 2.2 ps, register skew 0.140 ns slow, 0.106 ns fast; utilization 65.57%; crossbar Metal2 67.9%; floorplan 14 of 14; final DEF 4a6b3224
     - +1.1772 (flow)
     - 0
     - +0.1200 (flow)
     - 0
     - 0
     - 631,830
     - 21_u65_derivative.rst
   * - so-u3
     - 17dd61c
     - signoff run --only slack,electrical,clocks,frozen,power,ir on ur-6 in the working build: 6 of 6 passed; 40.084 mW; IR 0.0765% VDD, 0.05625% VSS
     - +1.254 (SO)
     - 0
     - +0.11721 (SO)
     - 0
     - n/a
     - 631,830
     - 21_u65_derivative.rst
   * - defs-u2
     - a91470b
     - the five earlier final DEFs rebuilt in the clean clone others without history: fc61694f, 40368c45, 5c3d4978, e14100ac, f88cbeac, byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21_u65_derivative.rst
   * - so-21v
     - a91470b
     - make signoff in the clone others (empty HOME): SIGNOFF PASS thrift_bf_eco, 32 passed, 12 of 12 own steps, 22 min 19 s with the layouts built before
     - +0.90524 (SO)
     - 0
     - +0.11456 (SO)
     - 0
     - 0
     - 626,970
     - 21_u65_derivative.rst
   * - so-h64v
     - a91470b
     - make signoff-h64 in the clone others (empty HOME): SIGNOFF PASS thrift_bf_h64, 31 passed, with the locked die goal; 12 of 12 own steps, 23 min 16 s
     - +0.47626 (SO)
     - 0
     - +0.11754 (SO)
     - 0
     - 0
     - 643,526
     - 21_u65_derivative.rst
   * - so-g150v
     - a91470b
     - make signoff-g150 in the clone others (empty HOME): SIGNOFF PASS thrift_bf_g150, 32 passed, 13 of 13 own steps, 23 min 10 s
     - +0.1766 (SO)
     - 0
     - +0.11701 (SO)
     - 0
     - 0
     - 637,974
     - 21_u65_derivative.rst
   * - rel-u2
     - b1d387b
     - make signoff-u65 SIGNOFF_FLAGS=--record in the clean clone relu2 without history, empty HOME: final DEF 4a6b3224 (ur-6 rebuilt), SIGNOFF PASS thrift_bf_u65, 31 passed, 14 record rows written, 13 of 13 own steps, 63 min 5 s
     - +1.254 (SO)
     - 0
     - +0.11721 (SO)
     - 0
     - 0
     - 631,830
     - 21_u65_derivative.rst
   * - rel-u2r
     - b1d387b
     - signoff run --release on rel-u2's build in its clone: SIGNOFF PASS thrift_bf_u65, 32 passed, record 16 of 16, 15 min 58 s
     - +1.254 (SO)
     - 0
     - +0.11721 (SO)
     - 0
     - 0
     - 631,830
     - 21_u65_derivative.rst
   * - ci-u2
     - b1d387b
     - .ci/run on a fresh clone, only PATH and an empty HOME in the environment: 41 of 41 steps in 17 min 2 s, beside rel-u2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21_u65_derivative.rst
   * - so-l4v
     - b1d387b
     - make signoff-l4 in the clean clone others2 without history (empty HOME): SIGNOFF PASS thrift_bf_l4, 31 passed, record 16 of 16, 9 of 9 own steps, final DEF e14100ac, 33 min 50 s with the layouts built before
     - +1.3595 (SO)
     - 0
     - +0.11496 (SO)
     - 0
     - 0
     - 483,875
     - 21_u65_derivative.rst
   * - so-20v
     - b1d387b
     - make signoff-2.0 in the clone others2 (empty HOME): SIGNOFF OPEN thrift_bf, 30 passed, open on the power goal alone (40.112 mW against 36.73 mW), record 16 of 16, 14 of 14 own steps, final DEF fc61694f, 48 min 42 s
     - +0.90519 (SO)
     - 0
     - +0.11492 (SO)
     - 0
     - 0
     - 626,970
     - 21_u65_derivative.rst
   * - ci-u3
     - 132858e
     - .ci/run on a fresh clone, only PATH and an empty HOME in the environment: 41 of 41 steps in 15 min 1 s, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21_u65_derivative.rst
   * - st-fc
     - cd2025d
     - sign-off function items on the mended RTL (make function-check, eco-function-check): lock, design, bench 16 of 16, coverage 3 of 3, mutants 2 of 2, releases 2.0 and 2.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22_status_set_terms.rst
   * - st-0
     - 29fd74c
     - every product laid out again on the mended netlists; register skew 0.177 ns (release 2.0), 0.158 ns (grade), 0.174 ns (compact) over 0.15 ns
     - +1.1773 (flow, 2.0)
     - 0
     - +0.1186 (flow, 2.0)
     - 0
     - 0
     - n/a
     - 22_status_set_terms.rst
   * - st-t1
     - daffd24
     - release 2.0 with a tree bound of 0.07 ns: register skew 0.201 ns, not kept
     - +0.9140 (flow)
     - 0
     - +0.1197 (flow)
     - 0
     - 0
     - n/a
     - 22_status_set_terms.rst
   * - st-t2
     - daffd24
     - release 2.0 with the routed leaf balance at 0.13 ns, buffers _1 to _4: 176 buffers, skew 0.165 ns, not kept
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 22_status_set_terms.rst
   * - st-t3
     - daffd24
     - release 2.0, aim 0.12 ns and 15 ps allowed past the latest register: 245 buffers, skew 0.154 ns, not kept
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 22_status_set_terms.rst
   * - st-20
     - 15101bc
     - release 2.0 with the leaf balance at 0.135 ns, buffers _1 to _16: 155 buffers, skew 0.136 ns slow, 0.082 ns fast, final DEF b01a45b1
     - +1.1221 (flow)
     - 0
     - +0.1197 (flow)
     - 0
     - 0
     - 631,901
     - 22_status_set_terms.rst
   * - st-21
     - 2323a8d
     - release 2.1's metal-only ECO on b01a45b1: 17 spares, 42 nets routed, cells added, removed, resized, moved 0, eqcheck exit 0, final DEF e9331823
     - +1.1221 (flow)
     - 0
     - +0.1201 (flow)
     - 0
     - 0
     - 631,901
     - 22_status_set_terms.rst
   * - st-l4
     - 29fd74c
     - four-lane derivative: skew 0.124 ns slow, 0.064 ns fast, final DEF 4a23a74f
     - +1.2420 (flow)
     - 0
     - +0.1186 (flow)
     - 0
     - 0
     - 485,666
     - 22_status_set_terms.rst
   * - st-h64
     - 29fd74c
     - deep-history derivative: skew 0.120 ns slow, 0.075 ns fast, final DEF 7f042cd6
     - +0.4355 (flow)
     - 0
     - +0.1203 (flow)
     - 0
     - 0
     - 633,452
     - 22_status_set_terms.rst
   * - st-g150
     - 15101bc
     - grade with the leaf balance at 0.135 ns: 21 buffers, skew 0.132 ns, final DEF 4117a732
     - +0.1311 (flow)
     - 0
     - +0.1204 (flow)
     - 0
     - 0
     - n/a
     - 22_status_set_terms.rst
   * - st-u65
     - 15101bc
     - compact derivative, leaf balance at 0.13 ns with buffers _1 to _16: 245 buffers, skew 0.141 ns, final DEF d3219542
     - +1.1542 (flow)
     - 0
     - +0.1188 (flow)
     - 0
     - 0
     - 636,883
     - 22_status_set_terms.rst
   * - st-g150b
     - 7093d44
     - grade, SRAM taps pass over full nets: 13 buffers, skew 0.126 ns slow, 0.072 ns fast, advance 0.635 to 0.829 ns, final DEF 2fd6f72b
     - +0.1303 (flow)
     - 0
     - +0.1203 (flow)
     - 0
     - 0
     - n/a
     - 22_status_set_terms.rst
   * - st-u65b
     - 3e1eb77
     - compact derivative, smallest leaf buffer within 0.14 ns: 154 buffers, skew 0.141 ns, 40.690 mW, final DEF 4d856516
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 634,715
     - 22_status_set_terms.rst
   * - st-u65c
     - d74c2eb
     - compact derivative, tree without sg13g2_inv_16: 1 leaf buffer, skew 0.130 ns slow, 0.061 ns fast, 39.749 mW, final DEF 1981aba6
     - +1.0725 (flow)
     - 0
     - +0.1208 (flow)
     - 0
     - 0
     - 623,649
     - 22_status_set_terms.rst
   * - so-stl4
     - 16930b1
     - make signoff-l4 in a clean clone (empty HOME): SIGNOFF PASS thrift_bf_l4, 30 passed, 9 of 9 own steps, 19 min 31 s, final DEF 4a23a74f
     - +1.3149 (SO)
     - 0
     - +0.10945 (SO)
     - 0
     - 0
     - 485,666
     - 22_status_set_terms.rst
   * - so-st21
     - 4ebafb6
     - make signoff in a clean clone: SIGNOFF PASS thrift_bf_eco, 31 passed, 11 of 12 own steps (views-compare against the earlier release 2.0's views failed), 27 min 28 s
     - +1.214 (SO)
     - 0
     - +0.1176 (SO)
     - 0
     - 0
     - 631,901
     - 22_status_set_terms.rst
   * - ci-st1
     - b32c432
     - .ci/run on a fresh clone, only PATH and an empty HOME: 41 of 41 steps in 10 min 13 s, beside a whole sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22_status_set_terms.rst
   * - so-stu65
     - b32c432
     - make signoff-u65 in a clean clone: SIGNOFF FAIL thrift_bf_u65 on its power goal (40.773 mW), 11 of 13 own steps (floorplan check: 66.10% placed), 27 min 19 s, final DEF d3219542
     - +1.2336 (SO)
     - 0
     - +0.11797 (SO)
     - 0
     - 0
     - 636,883
     - 22_status_set_terms.rst
   * - so-stg150
     - 30c7dcd
     - make signoff-g150 in a clean clone: SIGNOFF FAIL thrift_bf_g150 on electrical (fanout of clk 9), 12 of 13 own steps, 27 min 11 s, final DEF 4117a732
     - +0.12388 (SO)
     - 0
     - +0.11604 (SO)
     - 0
     - 0
     - 631,530
     - 22_status_set_terms.rst
   * - so-sth64
     - 30c7dcd
     - make signoff-h64 in a clean clone: SIGNOFF PASS thrift_bf_h64, 30 passed, 12 of 12 own steps, 24 min 42 s, final DEF 7f042cd6
     - +0.4313 (SO)
     - 0
     - +0.11847 (SO)
     - 0
     - 0
     - 633,452
     - 22_status_set_terms.rst
   * - so-st20
     - 30c7dcd
     - make signoff-2.0 in a clean clone: SIGNOFF OPEN thrift_bf, 29 passed, open on the power goal alone (40.081 mW against 36.73 mW), 14 of 14 own steps, 22 min 46 s, final DEF b01a45b1
     - +1.214 (SO)
     - 0
     - +0.1176 (SO)
     - 0
     - 0
     - 631,901
     - 22_status_set_terms.rst
   * - so-st21b
     - 30c7dcd
     - make signoff in a clean clone: SIGNOFF PASS thrift_bf_eco, 31 passed, 12 of 12 own steps, 25 min 34 s, final DEFs b01a45b1 and e9331823
     - +1.214 (SO)
     - 0
     - +0.1176 (SO)
     - 0
     - 0
     - 631,901
     - 22_status_set_terms.rst
   * - ci-st2
     - d74c2eb
     - .ci/run on a fresh clone, only PATH and an empty HOME: 41 of 41 steps in 8 min 30 s, beside a whole sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22_status_set_terms.rst
   * - so-stg150b
     - 7093d44
     - make signoff-g150 in a clean clone: SIGNOFF PASS thrift_bf_g150, 31 passed, 13 of 13 own steps, 26 min 54 s, final DEF 2fd6f72b
     - +0.11729 (SO)
     - 0
     - +0.11827 (SO)
     - 0
     - 0
     - 632,132
     - 22_status_set_terms.rst
   * - so-stu65b
     - d74c2eb
     - make signoff-u65 in a clean clone: SIGNOFF PASS thrift_bf_u65, 31 passed, 13 of 13 own steps, 25 min 18 s, final DEF 1981aba6
     - +1.155 (SO)
     - 0
     - +0.11798 (SO)
     - 0
     - 0
     - 623,649
     - 22_status_set_terms.rst
   * - ci-st3
     - ce03231
     - .ci/run on a fresh clone, only PATH and an empty HOME: 41 of 41 steps in 7 min 37 s, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22_status_set_terms.rst
   * - ci-st4
     - 9485dee
     - .ci/run on a fresh clone, only PATH and an empty HOME: 41 of 41 steps in 7 min 21 s, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22_status_set_terms.rst

``signoff.csv`` holds the figures that the sign-off's record check compares
with; it is written by ``make signoff SIGNOFF_FLAGS=--record`` and is not
edited by hand. The rows of ``thrift_bf`` were written by run so-10
(release 1.1) and renewed by run so-20-2 (release 2.0). The rows of ``thrift_bf_l4`` were
written by ``make signoff-l4 SIGNOFF_FLAGS=--record`` (run so-l4-1), which
left those of ``thrift_bf`` as they were. The rows of ``thrift_bf_eco`` were
written by ``make signoff SIGNOFF_FLAGS=--record`` of release 2.1 (run
rel-5), those of ``thrift_bf_g150`` by the grade's sign-off with the
record (run so-g4), and those of ``thrift_bf_h64`` by ``make signoff-h64
SIGNOFF_FLAGS=--record`` in a clean clone (run rel-h1), and those of
``thrift_bf_u65`` by ``make signoff-u65 SIGNOFF_FLAGS=--record`` in a
clean clone (run rel-u2). The rows of every product were renewed by the
sign-offs of the new layouts in clean clones: thrift_bf by so-st20,
thrift_bf_eco by so-st21b, thrift_bf_l4 by so-stl4, thrift_bf_g150 by
so-stg150b, thrift_bf_h64 by so-sth64 and thrift_bf_u65 by so-stu65b,
each clone's rows of its own product taken into this file. At commit
93f75bb the release 1.0
layout passed the record check against the release 1.1 figures (run so-11),
and the new layout of run nl-1 did not (setup slack 1.0285 against
1.2509 ns). Release 2.0's figures differ from release 1.1's by more than the
check's 2% (setup slack 0.905 against 1.251 ns), so a sign-off of release 1.0
or 1.1 is compared with the file of its own commit, in its work tree.

``07_own_checks.rst`` lists, for each check that the project writes, the bad
input on which it was seen to fail.
