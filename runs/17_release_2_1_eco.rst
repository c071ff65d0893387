========================================================
Runs lk-1 to ci-16: release 2.1, metal-only ECO of STALL
========================================================

These runs made release 2.1 of ``thrift_bf`` from the routed database of
release 2.0 by a change of the metal and via layers alone (Thrift-BF
Specification, section 15), signed it off and released it.

1 Start (lk-1, rv-1)
====================

Run lk-1, ``signoff lock`` on the checkout of release 2.0, gave ``0 of 2
locked files are missing or changed``, LOCK PASS. The locked bench of the
power job was lifted, so the bench is the project's own again.

Run rv-1 ran ``make synth place-def final-def views`` in a work tree of
commit 1ea082f with 4 threads. It rebuilt release 2.0's final DEF byte for
byte (md5 fc61694f) and wrote the LEF and Liberty views that are now the
references in ``signoff/reference/release_2_0``. The release run rel-5
(section 6) rebuilt the same DEF again from a clean clone of the release 2.1
commit, whose ``rtl/``, ``tb/``, ``tests/``, ``design.json`` and flow are
release 2.0's.

2 Trials of the ECO stage (eco-t1 to eco-t5, so-21-1, ow-1)
===========================================================

The change needs 13 spare cells, found from the synthesized netlist of
release 2.0: the decode of address 0x02 (``_03020_``), the apply strobe
(``_02717_``), the inverted status reset (``net5656``) and the read value
bits before their last gate exist as nets, so only the STALL register, its
clear and set terms and the three read bits are new. The logic of the edit
did not change after the first trial, but for the buffer added in eco-t3.
The route took five trials. Trials eco-t1 to eco-t3 ran
the scripts in the working tree before commit ea7c99c, which holds the
state of eco-t4, and eco-t5 those before commit f2c1c73.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Route of the changed nets
     - Result
   * - eco-t1
     - Incremental global route, then detailed route, all in one session
     - 0 violations, but two other nets (``u_reg_port.access_address[2]``
       and ``u_reg_port.data_q[6]``) were moved near the register port
   * - eco-t2
     - As eco-t1, with every other net set dont_touch
     - The same two nets moved
   * - eco-t3
     - In a scratch session every other net made special with its wires
       copied as special shapes, then the routes joined to the edited
       layout by DEF, and a spare buffer added on the set net
     - One short between the buffer's output and a tie net's Metal2 wire
       that lies over the pin
   * - eco-t4
     - As eco-t3, with spares under another net's Metal2 wire passed over
     - Clean, no other net moved, but the DEF read put the supply pins
       first, so the LEF's pins came in another order (views-compare: 140
       lines)
   * - eco-t5
     - In the edited database, the special shapes copied beside the nets'
       own wires
     - The router's check saw each held wire twice (249,590 shorts of a net
       with itself)

The stage that landed (commit f2c1c73 and later) routes in the edited
database itself: every net with wires but the changed ones is made a special
net for the route, which the router neither routes nor moves but routes
around, and a plain net again after it. Nothing is copied, and the check of
the whole layout after the route is clean.

Run so-21-1, ``signoff run signoff/thrift_bf_eco.toml --only`` frozen,
equiv, rtl, structure, crossings, slack, electrical, clocks, routing,
antenna, placement, constrained, exceptions and parasitics on the eco-t4
layout, passed all 14 (frozen 5 of 5 with no exception, equiv 6 of 6, rtl
7 of 7 with 618 of 17,470 compare points on random cycles). Run ow-1, the
project's own checks on the layout of commit f2c1c73, routed in place,
failed two of nine: the floorplan
check found every chain differing from its order file, because the chain
file was written with Tcl's list commands, which dropped the backslashes of
the escaped names, and the views check found the output of the inverter
that the ECO leaves without a load unannotated. The chain file is now
written as text, and the views check passes outputs without a load as it
passes those without a net (design review, F4 and F6).

3 ECO stage (eco-1)
===================

Run eco-1 is ``make eco-layout`` at commit 90a2d1d, on the start database
that ``make final-def`` built. It took 2 min. Run rel-5 ran it again from a
clean clone and gave the same final DEF (md5 40368c45). Its log,
``build/eco/flow/eco.log``, gave::

    ECO: 352 spare cells in 11 clusters
    ECO: 60 spares have a pin under another net's Metal2 wire
    ECO: distance from each cluster to the nets net5134, net5200, u_stave_writer.clear_done and on to reg_port (um)
    ECO:   reg_port   at (  391.5,    58.7)  nets 1129/1054/811       on      0  total   2994
    ECO:   sequencer  at (  912.0,   331.8)  nets 336/260/141         on    794  total   1530
    ECO:   crossbar   at (  919.2,   539.4)  nets 190/190/183         on   1008  total   1572
    ECO: cluster sequencer is nearest
    ECO: clock of spare_reg_port_flop_0 from clknet_leaf_55_clk, 5 sinks before, nearest pin 41.8 um away
    ECO: scan chain 0: spare_reg_port_flop_0 joins between u_reg_port.access_data[2]$_DFF_P_ and u_reg_port.access_data[5]$_DFF_P_, 2.9 um more wire, enable from net7546
    ECO: spares used by cluster
    ECO:   reg_port: 1 inv, 3 nand, 3 nor, 2 mux, 1 flop
    ECO:   sequencer: 1 nand, 1 nor, 1 buf
    ECO: start cell pins moved to other nets
    ECO:   _24887_/B from _03024_ to eco_stall_high
    ECO:   u_reg_port.read_data_q\[1\]$_DFF_P_/D from _03027_ to eco_read_value_1
    ECO:   u_reg_port.read_data_q\[3\]$_DFF_P_/D from _03031_ to eco_read_value_3
    ECO: start nets left without a load
    ECO:   _03027_, driven by _24889_
    ECO: 13 nets created, 37 nets with changed pins
    ECO: 33893 nets held, 37 nets to route
    ECO:   cells added 0, removed 0, resized 0, moved 0
    ECO:   nets: 13 new, 0 removed, 24 with changed pins, 0 rerouted with the same pins
    ECO:   base layers unchanged; 9 metal and via layers differ

The cone of the change is small: 13 cells, 6 of the next-state logic of
STALL, 2 of its set term and a buffer, 2 of the read bits, 1 inverter for
logic 1 and the register, and one start gate (``_24887_``) with an input
moved. The set
term's cluster lies 794 um from the register port, and its three input nets
336, 260 and 141 um away.

The slacks come from the stage's own extraction, with the capacitance
scaled 12% up at the slow corner and down at the fast corner, in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.8088
     - +0.8089
     - +0.3329
     - +0.3329
   * - func, fast
     - +3.0091
     - +3.0091
     - +0.1203
     - +0.1203
   * - shift, slow
     - +16.2719
     - +16.2720
     - +0.3330
     - +0.3329
   * - shift, fast
     - +17.8151
     - +17.8151
     - +0.1203
     - +0.1198

The worst path of the design stays the lane 3 sum (``sum[33]``). The new
paths have room: setup into STALL +3.70 ns and hold +0.29 ns (fast), the
scan hop into it +0.21 ns of hold (fast), read value bits 1 and 3 +5.49 and
+5.52 ns of setup. The shift-mode hold at the fast corner fell by 0.5 ps at
``u_reg_port.access_data[2]``, whose output net gained the new scan hop.

4 Layout
========

The picture shows release 2.1 with the 13 spares used ringed in magenta,
the 339 unused ones in yellow and the 37 routed nets in cyan, drawn by
``make eco-picture`` from the final DEF of eco-1 (``scripts/eco_picture.py``).
The set term sits in the sequencer's cluster in the middle of the die, and
its net runs 0.8 mm to the register port at the bottom left. The stave_tvalid
net from the notch edge now also reaches that cluster. 36 of the nets carry
4.99 mm of wire. The inverter's net left without a load has none.

.. figure:: ../doc/layout.png
   :width: 600
   :alt: Routed layout of thrift_bf, release 2.1, with the ECO marked

   Release 2.1 of thrift_bf (eco-1, final DEF md5 40368c45)

5 Bench, tests and faults (bn-1)
================================

Run bn-1 is the bench patches' own runs in a clone of commit d51239f with the
patches of ``eco/``. The bench and test patches were written from the
specification, apart from the RTL change. ``signoff run signoff/thrift_bf_eco.toml --only
lock,design,bench,faults`` passed (bench 16 of 16, faults 4 of 4), and
``--only mutants,coverage`` gave 30 of 30 and 20 of 20 mutants, 252 of 252
lines and 80 of 80 branches. The patched bench failed all 12 runs on the
release 2.0 RTL (``ID reads 54424601``). The workload's 139 window, figure
and run lines are equal on release 2.0 with its bench and on release 2.1
with the patched bench, so the power window does not move.

The new tests sit at the end of the registers and status_reset runs, and
the registers run grew from 14,915 to 36,685 clk cycles. Each fault was seen
to fail:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Fault
     - First failure
   * - STALL's set term dropped
     - tlast_reset: ``FRAMING after stave_tlast on beat 10: address 02
       reads 00000005, expected 00000009``; the reset edge check: no STALL
       window
   * - STALL cleared on the compute reset between clk edges
     - rst_reset,status_reset: ``read of 02 with rst_n 0.05 ns before edge
       T-1, STALL set: STALL, COEF_RANGE and FRAMING read 011``; the reset
       edge check: ``read_value[3] (STALL) 1 -> 0, 8.210 ns after the last
       clk edge``
   * - ID reads 0x5442_4601
     - workload: ``ID reads 54424601``; the four-state check

6 Sign-off from a clean checkout (rel-5)
========================================

Run rel-5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit
90a2d1d with an empty HOME and a fresh build folder. It rebuilt release
2.0's final DEF byte for byte (fc61694f), synthesized the patched copy (27,648
cells, 5,553 registers), ran the ECO stage (final DEF 40368c45, as in
eco-1) and took 50 min, 38 of them in the DRC decks. Its verdict::

    PASS  frozen       5 of 5 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  power        4 of 4 items passed, 380 s
    PASS  rtl          7 of 7 items passed, 639 s
            note: not a full proof: 618 of 17470 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  drc          3 of 3 items passed, 2266 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 99 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.2697e+05 wire_length_um=1.7968e+06 power_mw=40.119
             setup_slack_ns=0.90524 hold_slack_ns=0.11456 ...
    SIGNOFF PASS thrift_bf_eco: 31 passed; not applicable: rebuilt, levels, record
    signoff: 12 passed, 0 failed

The frozen check counted 0 cells added, removed, resized and moved and 37
nets rerouted. The record rows of ``thrift_bf_eco`` are those the run wrote.
The 12 own steps passed on the ECO's layout and netlist: the floorplan check
(chains of 1,389, 1,388, 1,388 and 1,388, 32 spare flops with their clock
tied off), the routed netlist's equivalence with the patched RTL, the scan
shift through the four chains, the four-state checks of the copy's RTL and
of the routed netlist, the reset edge check, the hold gate, the clock,
congestion, utilization and exception reports, the views read back, the
views against release 2.0's references and the power window on the routed
netlist.

The figures of release 2.1 beside those of release 2.0 (run so-20-2) are
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (so-20-2)
     - Release 2.1 (rel-5)
   * - Setup slack, func, slow
     - +0.9052 ns
     - +0.9052 ns
   * - Hold slack, fast, both modes
     - +0.1149 ns
     - +0.1146 ns
   * - Power in the frames window
     - 40.112 mW
     - 40.119 mW
   * - Sequential, combinational, clock power
     - 9.318, 8.632, 4.180 mW
     - 9.323, 8.632, 4.182 mW
   * - clk insertion and skew, slow corner
     - 1.291 to 1.433 ns, 0.142 ns, 5,483 registers
     - 1.291 to 1.433 ns, 0.142 ns, 5,484 registers
   * - Wire length
     - 1,794,547 um
     - 1,796,802 um
   * - Cell area, placed cells
     - 626,970 um2, 33,992
     - 626,970 um2, 33,992
   * - Synthesized cells
     - 27,620
     - 27,648
   * - IR drop per rail
     - 0.070%
     - 0.070%

The sign-off's timing of rel-5 (``timing/func/*/sta.tsv``) gives the worst
paths, and those through the new cells, in ns::

    slow setup 0.905238  g_lane[3].u_beam_lane.sum[33]$_DFF_P_/D  from u_beam_sequencer.first_s5$_DFF_P_/Q
    slow setup 1.026605  g_lane[3].u_beam_lane.sum[32]$_DFF_P_/D  from u_beam_sequencer.first_s5$_DFF_P_/Q
    fast hold  0.114556  u_reg_port.address_q[3]$_DFF_P_/D        from reg_addr[3]
    fast hold  0.116106  u_reg_port.data_q[2]$_DFF_P_/D           from reg_wdata[2]
    slow setup 3.700895  spare_reg_port_flop_0/D                  from stave_tvalid
    slow setup 5.525003  u_reg_port.read_data_q[1]$_DFF_P_/D      from u_reg_port.access_address[1]$_DFF_P_/Q
    slow setup 5.541324  u_reg_port.read_data_q[3]$_DFF_P_/D      from u_reg_port.access_address[1]$_DFF_P_/Q
    slow setup 7.293596  spare_reg_port_flop_0/SCD                from u_reg_port.access_data[2]$_DFF_P_/Q

The worst hold slack moved by 0.4 ps at the same endpoint as in release 2.0,
reg_addr[3] into ``u_reg_port.address_q[3]`` at the fast corner, and stays
above the flow's 0.1 ns margin. The power rose by 0.007 mW,
against 0.198 mW of room.

7 Release bars (rel-5r)
=======================

Run rel-5r is ``signoff run signoff/thrift_bf_eco.toml --release -j 8`` in
the build of rel-5, with an empty HOME. It took 14 min 35 s::

    PASS  mutants      2 of 2 items passed, 764 s
    PASS  drc          3 of 3 items passed, 772 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 94 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS thrift_bf_eco: 32 passed; not applicable: rebuilt, levels

The record check compared the run's figures with the rows that rel-5 wrote.
The release run left out the kit's extra DRC rules, which rel-5 ran and
passed. The mutant check counted the design's own bench alone. The new RTL
moved the draw: release 2.0's mutant 15, a lane's first-read gate held open
(``g_lane[0].u_beam_lane.load_first`` stuck at 1), is number 17 here, and
the sign-off set it aside by rule as a change of unused reads and drew
another, as it did with numbers 1, 8 and 10. Mutant 0 of the draw sits in
the new logic (``stave_held`` with its first term stuck at 1), and the
reg_reset run caught it.

8 Without history (sh-1)
========================

Run sh-1 is ``make synth eco-synth eco-layout FLOW_THREADS=4`` in a clone of
depth 1 of commit 09a4c74, with an empty HOME. It took 5 min 30 s and gave
release 2.0's final DEF (fc61694f) and the ECO's final DEF (40368c45) byte
for byte, with 4 threads where eco-1 and rel-5 ran 8.

9 Release 2.0 at the final commit (so-20-3)
===========================================

Run so-20-3 is ``make signoff-2.0`` in the build of the working checkout at
commit 09a4c74, whose layout files are release 2.0's. It gave release 2.0's
figures again and the verdict of run rel-4, with its own power goal and
pending row::

    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 40.112 (at most 36.73) [open: 40.112 mW in the frames window ...]
    PASS  record       16 of 16 items passed
    figures: ... power_mw=40.112 setup_slack_ns=0.90519 hold_slack_ns=0.11492 ...
    SIGNOFF OPEN thrift_bf (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
    signoff-2.0: 14 passed, 0 failed

It took 47 min. The views against release 1.1's references still list 854
antenna lines, and the release 2.0 views are equal to the references that
release 2.1 is compared with.

10 Continuous integration (ci-15, ci-16)
========================================

Runs ci-15 and ci-16 are ``.ci/run`` in fresh clones of commits ac04a80 and
a68c917 with an empty HOME, each beside a whole sign-off that ran at the
same time (rel-5 and so-l4-3). The CI steps of release 2.1's copy are the
function checks of ``thrift_bf_eco`` (lock, design, bench, coverage and
mutants), the copy's model, vectors, four-state, reset edge and equivalence
checks, and its power window::

    === eco-function-check passed
    === eco-ci-checks passed
    === eco-power-window passed
    ci: 23 passed, 0 failed
    .ci/run exit 0 after 892 s

ci-15 took 852 s. The commits after a68c917 change only the README, the
documents and the run records.

11 Derivative at the final commit (so-l4-3)
===========================================

Run so-l4-3 is ``make signoff-l4`` in the working checkout at commit a68c917,
in a build folder without the derivative's layout. Its copy is the
checkout with the patches of ``l4/``, which release 2.1 does not touch, so
it synthesized the same netlist (md5 8440475d) and laid out the same final
DEF (md5 e14100ac) as its release::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=2072 ... power_mw=20.315 setup_slack_ns=1.3595 hold_slack_ns=0.11496 ...
    SIGNOFF PASS thrift_bf_l4: 31 passed; not applicable: frozen, rebuilt, levels
    signoff-l4: 9 passed, 0 failed
    make signoff-l4 exit 0 after 2337 s

12 Not run
==========

Whole sign-offs of releases 1.0 and 1.1 in their work trees were not run
again, and ``make releases`` was not run in this release: the commits of
release 2.1 change no file that those work trees take. Release 2.1's power
rests on the typical-corner views and on an activity without cell delays,
so it is an estimate, as release 2.0's is. The reason that stave_tdata[24]'s
Liberty arcs moved by 0.1 ns at the slow corner was not traced. STALL set by
beam_tready backpressure at the nominal stave rate, and a STATUS read aimed
at the exact cycle in which STALL is set, are not tested, and the bench's
sticky-bit sweep assumes that a STATUS write applies at the clk edge of a
read captured with it, which the interface does not state. The cause of run
nl-1's hold miss was not traced.

13 Targets against results
==========================

Release 2.1's targets are given below against the measured figures, with
the commit and run of each. Run rel-5 (section 6) is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 90a2d1d with an empty
HOME, which rebuilt release 2.0's database and ran the ECO stage. Run rel-5r
(section 7) is ``signoff run signoff/thrift_bf_eco.toml --release`` on the
same build. Release 2.0's table is in "Runs so-20-1 to ci-14: release 2.0
sign-off and release", section 8.

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 8 8 8

   * - Target
     - Limit
     - Measured
     - Commit
     - Run
     - Status
   * - Base layers, pins, pin order, outline, ports against release 2.0
     - kept, no exception
     - frozen 5 of 5; cells added, removed, resized, moved 0; 37 nets
       rerouted, no other
     - 90a2d1d
     - rel-5
     - closed
   * - GDS layers changed
     - metal and via only
     - Metal1 to Metal5, Via1 to Via4; base layers unchanged
     - 90a2d1d
     - eco-1, rel-5
     - closed
   * - Spare cells used
     - spares only
     - 13 of 352: 10 beside the register port, 3 in the sequencer's cluster
     - 90a2d1d
     - eco-1, rel-5
     - closed
   * - Function: equivalence with the 2.1 RTL, RTL check, bench
     - pass
     - equiv 6 of 6, rtl 7 of 7, bench 16 of 16, gatesim 24 of 24, faults
       4 of 4
     - 90a2d1d
     - rel-5
     - closed
   * - Bench: release 1.1's stimuli kept, STALL tests in other runs
     - workload unchanged
     - 12 runs, frame times and window equal to release 2.0's line for line
     - 90a2d1d
     - rel-5
     - closed
   * - Coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% lines and branches; 30 of 30 and 20 of 20
     - 90a2d1d
     - rel-5
     - closed
   * - Setup slack, func, slow corner
     - at least +0.43 ns; at least 0 in every mode
     - +0.905 ns; shift +16.41 ns
     - 90a2d1d
     - rel-5
     - closed
   * - Hold slack, both corners, both modes
     - at least 0.1 ns
     - +0.115 ns (fast)
     - 90a2d1d
     - rel-5
     - closed
   * - clk insertion and skew, slow corner, new sink included
     - at most 1.8 ns and 0.15 ns
     - 1.291 to 1.433 ns, skew 0.142 ns (5,484 registers); fast 0.540 to
       0.626 ns, skew 0.085 ns
     - 90a2d1d
     - rel-5
     - closed
   * - Scan
     - 4 chains within one flop, the new flop in one, shift passes
     - 1,389, 1,388, 1,388, 1,388; shift passes on the ECO layout
     - 90a2d1d
     - rel-5
     - closed
   * - Power in the frames window
     - at most 40.31 mW
     - 40.119 mW (release 2.0: 40.112 mW)
     - 90a2d1d
     - rel-5
     - closed
   * - LEF against release 2.0's; Liberty arcs
     - equal; compared at both corners
     - equal, 0 lines differ; largest arc change +0.114 ns slow and
       +0.033 ns fast at stave_tdata[24], clk insertion within 1 ps
     - 90a2d1d
     - rel-5
     - closed
   * - DRC, LVS, antenna, routing, IR drop per rail
     - none; at most 3%
     - none; 0.070% (VDD), 0.070% (VSS)
     - 90a2d1d
     - rel-5
     - closed
   * - Utilization; overflow; crossbar region
     - at most 48%; 0; at most 90%
     - 45.32%; 0; 53.1% on Metal2, the highest
     - 90a2d1d
     - rel-5
     - closed
   * - Whole sign-off from a clean checkout, empty HOME
     - SIGNOFF PASS and every own step
     - SIGNOFF PASS, 31 passed, record rows written; 12 of 12 own steps;
       50 min; start DEF fc61694f rebuilt, ECO DEF 40368c45
     - 90a2d1d
     - rel-5
     - closed
   * - Whole sign-off again, clone without history, empty HOME
     - SIGNOFF PASS and every own step
     - SIGNOFF PASS, 32 passed, record 16 of 16, same figures; 12 of 12
       own steps; final DEFs fc61694f and 40368c45 rebuilt; again at
       12caa9d with the grade's changes in the tree (run rel-9, 57 min)
     - c41e7a9, 12caa9d
     - rel-7, rel-9
     - closed
   * - Release bars on the same build
     - ``--release`` PASS
     - SIGNOFF PASS, 32 passed, record 16 of 16, 15 min
     - 90a2d1d
     - rel-5r
     - closed
   * - Continuous integration, fresh clone, empty HOME
     - under 20 minutes
     - 23 of 23 steps in 14 min 52 s (ci-16); 14 min 12 s at ac04a80
       (ci-15)
     - a68c917
     - ci-16
     - closed

Release 2.1 of ``thrift_bf`` is signed off. ``make signoff`` from a clean
checkout gave SIGNOFF PASS for ``thrift_bf_eco`` with every own step (run
rel-5), and ``signoff run signoff/thrift_bf_eco.toml --release`` on the same
build gave SIGNOFF PASS with the record check (run rel-5r). ``make signoff``
gave SIGNOFF PASS again at 12caa9d (run rel-9) and at fe35be9 (run so-21h).
Release 2.0 misses its own power goal, which a metal-only change cannot
reach, so release 2.1 is held to at most 0.5% above release 2.0 instead and
reads 40.119 mW.

The open items of release 2.1 are listed below.

* Three stave ports' Liberty arcs move with the ECO. stave_tdata[24]'s
  moves by 0.11 ns at the slow corner through coupling to the rerouted
  stave_tvalid net (Integration Notes, section 15.3, run at-1). Crosstalk
  was not analysed, and the chip must re-time the stave interface.
* The sign-off proves all but 618 of 17,470 compare points of the routed
  netlist against the RTL and covers those, the lanes' partial products, by
  random runs of 20,000 cycles.
* STALL set by beam_tready backpressure at the nominal stave rate is
  tested by a bench of its own (``make eco-stall-rate``, run sr-1), not by
  the design's bench that the sign-off runs.
* Mutant 15 (a lane's first-read gate held open) changes no output, so the
  design's own bench cannot catch it. The sign-off sets it aside, and the
  lane gate bench, an extra bench that does not count at a release, fails
  on it.
* The SRAMs are the kit's black boxes in DRC and LVS, and the power figures
  rest on the SRAMs' typical model.
