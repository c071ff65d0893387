=====================================================
Run record 11: release 1.1, functional ECO of BUSY
=====================================================

Runs eco-t1, eco-1, so-9, vw-6, nl-1, so-10, rel-2, so-11, ci-9 and ci-10
made release 1.1 from the routed database of release 1.0 and checked it.

1 Cause
=======

Design review item I3 was open in release 1.0. STATUS.BUSY was the
sequencer's frame state, which rst_n clears asynchronously, while the compute
side's read data register can load it at the same instant. The reset edge
check P4 was extended to watch the BUSY bit of that register's input while
STATUS is addressed, with two rst_n trials in mid-frame right after a STATUS
read. Run eco-t1 (commit 68dd2fa, copy of the checkout with the patches of
``eco/``) gave on the release 1.0 RTL::

    reset edge P4 at 95690.395 ns: reset_edge_tb.dut.u_reg_port.read_value[2] (BUSY) 1 -> 0, 8.210 ns after the last clk edge
    reset edge P4 at 101635.185 ns: reset_edge_tb.dut.u_reg_port.read_value[2] (BUSY) 1 -> 0, 4.510 ns after the last clk edge
    reset edge P4 FAIL (2 events)  24 status and count changes checked, 4 compute resets with a source set, 2 with BUSY high under a STATUS read
    reset-edge (RESET_EDGE_RTL) FAIL

That failure is the reason for the change after the freeze. With BUSY read
from ``u_reg_port.busy_q``, a copy taken at every clk edge, the same run
passes (``reset edge P4 ok``, ``RESET EDGE PASS``). The bench's new
status_reset test reads STATUS across rst_n at 20 phases and fails on the
release 1.0 RTL with 6 errors, the first being ``read of 02 with rst_n 0.05
ns before edge T+0: BUSY reads 0, expected 1``. The fault
``eco/faults/busy_raw_state.patch``, which reads the frame state again, fails
the bench with the same errors and P4 with the same two events.

2 ECO
=====

Run eco-1 (commit 13bcca7, ``make eco-layout``) is the functional ECO on the
release 1.0 database, whose final DEF the release 1.0 files rebuilt byte for
byte (md5 3f25b3d3). A first comparison of the two synthesized netlists by
structure flagged 2,083 register inputs as changed, because synthesis had
restructured and resized logic far from the change. The comparison by random
simulation found the change alone::

    registers added 1, removed 0, inputs changed 1
    added    u_reg_port.busy_q$_DFF_P_ (sg13g2_dfrbpq_1)
    changed  u_reg_port.read_data_q[2]$_DFF_P_ D
    cone cells copied 14

The patch step copied the 14 cone cells and the register, removed the two
gates of the old read bit as dead logic, clocked the new register from
clknet_leaf_93_clk (the nearest clk flip-flop 61.1 um away) and stitched it
into chain 0, 8.6 um from its predecessor. It added 352 spare cells and put
67,570 of the 68,057 fill cells back under their own names. The functional
repair added one hold buffer (hold11451), and the shift repair found nothing
to do.

The slacks below come from the ECO's own extraction, in ns. The figures
before are those of the start database (steps start and patch), and those
after are those of the result (steps shift and final).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +1.1698
     - +1.1695
     - +0.3220
     - +0.3220
   * - func, fast
     - +2.9617
     - +2.9600
     - +0.1203
     - +0.1203
   * - shift, slow
     - +16.1653
     - +16.1603
     - +0.2948
     - +0.2925
   * - shift, fast
     - +17.7677
     - +17.7660
     - +0.1203
     - +0.1203

Against the start, the ECO added 368 cells, removed 2 and resized and moved
none. It removed 488 fill cells and added 205, and it rerouted 108 nets and
made 93 new ones. The detailed router rerouted some neighbours of the 17 nets
whose pins changed. A second and a third run of the stage, after changes to
its logging, gave a byte-identical final DEF (md5 536be021).

The routed layout of release 1.1 is shown below.

.. figure:: 11_release_1_1_layout.png
   :width: 600
   :alt: Routed layout of thrift_bf, release 1.1

   Routed layout of release 1.1, drawn by ``make eco-picture`` at commit
   93f75bb from the routed DEF of the functional ECO (runs eco-1 and so-10,
   byte for byte in DEF). The 352 spare cells are ringed in yellow, and the
   16 other cells that the ECO added (the change and one hold buffer) in
   magenta. The notch at the upper right is kept free for the decimator, and
   the banks stand in two rows on the outer edges, pins facing the core.

3 Sign-off
==========

Run so-9 (commit 9d2a0b0 with the configuration not yet committed and
without its fault entry) was the first whole sign-off of release 1.1 and gave
SIGNOFF PASS with 31 checks passed, in 26 min. Its frozen check passed with
2 placement and 34 clock tree changes allowed. Before it, a partial run had
failed the frozen check on the two removed gates and on 34 added clock tree
sinks, and the crossings check ended in an error where the functional
constraints looked up the clock of a spare flip-flop. Both were mended
(design review, items E3 and E5). Run so-10 is the recorded whole sign-off,
``make signoff SIGNOFF_FLAGS=--record``, and rel-2 the release run from a
clean checkout (section 5).

The figures of release 1.1 against release 1.0 are below (so-9 against
so-8).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (so-8)
     - Release 1.1 (so-9)
   * - Setup slack, func slow
     - +1.2509 ns
     - +1.2508 ns
   * - Hold slack, fast, both modes
     - +0.1135 ns
     - +0.1137 ns
   * - Power, workload
     - 31.52 mW
     - 31.53 mW
   * - IR drop, VDD
     - 0.052%
     - 0.052%
   * - Placed cells
     - 34,356
     - 34,714
   * - Cell area
     - 628,548 um2
     - 633,547 um2
   * - Wire length
     - 1,782,890 um
     - 1,787,549 um
   * - Cells added, removed, resized, moved (frozen check)
     - n/a
     - 368, 2, 0, 0
   * - Nets rerouted (frozen check)
     - n/a
     - 208
   * - DRC, LVS, antenna, router violations
     - 0
     - 0

The sign-off counts 208 nets rerouted where the ECO's log counts 108 and 93
new nets. It compares the wires of the final DEF, which the finishing stages
wrote again, while the log compares the database before them.

The equiv check compared the routed netlist with the resynthesized netlist
of the changed RTL and passed 6 of 6 items. The rtl check passed 7 of 7, with
616 of 17,467 compare points, the lanes' partial products, on 20,000 random
cycles. The project's own equivalence run proved the routed ECO netlist equal
to the changed RTL (``EQUIVALENT``, 29 s). The project's steps on the ECO
layout passed: floorplan and scan (4 chains of 1,388 flops, 33 spare flops
apart), scan shift of every chain, the reset edge and four-state checks of
the copy, the hold gate structure, congestion (crossbar region Metal2 56.1%),
utilization (45.79%), the clock tree (clk skew 0.184 ns slow), the
exceptions report, the views and their check (six sessions, after the check
learned to count unconnected spare outputs apart) and the comparison of the
Liberty arcs with release 1.0 (largest difference +7.4 ps at reg_wdata[2]
setup, slow corner).

4 New-layout path
=================

Run nl-1 (``make signoff-newlayout`` at commit 8640ec6, 27 min) ran the
release 1.0 flow and sign-off from the changed RTL in the copy, a new layout
rather than an ECO, with the locked limits beside the copy. Every design
check passed, 29 in all, and 10 of the 11 own steps passed. The sign-off
failed on the record check alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 1.0285, recorded as 1.2509 (within 0.17)
    SIGNOFF FAIL thrift_bf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The new layout placed and routed the whole design again, and its worst setup
path came out 0.22 ns below that of the release layout, which the record
holds. Its other figures are listed below. The path is not a release path,
so the record was not renewed from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - New layout (nl-1)
     - ECO layout (so-9)
   * - Setup slack
     - +1.0285 ns
     - +1.2508 ns
   * - Hold slack
     - +0.0886 ns
     - +0.1137 ns
   * - Power
     - 31.80 mW
     - 31.53 mW
   * - IR drop, VDD
     - 0.063%
     - 0.052%
   * - Cell area
     - 632,278 um2
     - 633,547 um2
   * - DRC violations
     - 0
     - 0

The hold slack of the new layout, +0.0886 ns, passes the sign-off but lies
below the flow's own margin of 0.1 ns, which the ECO path keeps.

5 Recorded and release runs
===========================

Run so-10 (``make signoff SIGNOFF_FLAGS=--record`` at commit 8640ec6, 28
min) rebuilt nothing, since the release 1.0 database and the ECO were up to
date, and gave SIGNOFF PASS with 31 checks passed. The faults check planted
``busy_raw_state`` and saw the bench fail. The record check wrote the 14
figures of release 1.1 to ``runs/signoff.csv`` and compared none. Its figures
equal those of so-9, and its final DEF is that of eco-1 byte for byte. Of the
ten own steps, nine passed. The floorplan and scan check did not start,
because the make variable that names the copy's netlist was expanded before
that variable was defined, and it read ``/build/synth/thrift_bf.v``. With the
variable expanded late, the check passed on the same layout (4 chains of
1,388 flops, 33 spare flops apart, utilization 45.79%).

Run rel-2 is the release run. ``make signoff`` from a clean clone of commit
93f75bb, with an empty HOME and the locked limits beside the clone, took 34
min and gave::

    PASS  frozen       7 of 7 items passed, 169 s
    PASS  faults       1 of 1 items passed, 47 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS thrift_bf: 32 passed; not applicable: rebuilt, levels
    signoff: 10 passed, 0 failed

The release 1.0 database that it built has the final DEF of rel-1 (md5
3f25b3d3), and the ECO's final DEF is that of so-10 (md5 536be021).
``signoff run signoff/thrift_bf_eco.toml --release`` on the same build gave
SIGNOFF PASS as well, 32 checks passed, in 9 min 18 s. At a release of
over 10,000 cells it leaves out the kit's extra DRC rules, which the
``make signoff`` run above ran::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS thrift_bf: 32 passed; not applicable: rebuilt, levels

Run so-11 ran ``make signoff-base`` in the same clone after rel-2: the
release 1.0 configuration on the release 1.0 layout that the frozen files
build, with its own eleven steps. It gave SIGNOFF PASS with 30 checks passed,
the record check among them, against the figures of release 1.1 in
``runs/signoff.csv``, and 11 of 11 own steps, in 26 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS thrift_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-base: 11 passed, 0 failed

6 Continuous integration
========================

For release 1.1, CI also wrote the patched copy, ran the sign-off's function
checks on it, synthesized it and ran its reset edge check with BUSY, its
four-state check of the RTL, its equivalence with the RTL and the hold gate
check of its netlist. Run ci-9 (a fresh clone of commit 8640ec6, ``.ci/run`` with an empty
HOME) gave ``ci: 16 passed, 0 failed`` in 4 min 58 s. Its first lock check
ran before the locked limits were put beside the clone and was not
applicable, and the later ones passed. Run ci-10 (commit fb200df, with the
locked limits beside the clone from the start) gave ``ci: 16 passed, 0
failed`` in 5 min 29 s, with every lock check passed. Both ran beside a
whole sign-off on the same machine.

7 Targets at release
====================

Release 1.1 is commit 93f75bb. It is a functional ECO on the routed database
of release 1.0. It reads STATUS.BUSY from a register that changes only on clk
edges, which closes design review item I3, and adds 352 spare cells for later
metal-only fixes (Thrift-BF Specification, section 12). Nothing changes at
the pins. At that commit the release 1.0 files stayed as they were, and the
RTL and test changes of release 1.1 were patches in ``eco/``. The sign-off of
release 1.1 used ``signoff/thrift_bf_eco.toml``, which kept the level's name
and the locked limits and held the layout to that of release 1.0 by a frozen
check. Run rel-2, ``make signoff`` from a clean checkout of that commit with
an empty HOME and the locked limits beside it, gave SIGNOFF PASS (32 checks
passed, record, frozen and faults among them) and passed all ten of its own
steps, and ``signoff run signoff/thrift_bf_eco.toml --release`` on the same
build gave SIGNOFF PASS as well, 32 checks passed in 9 min. The commits that
followed 93f75bb up to 06aaa70 changed documents and one comment of the ECO's
patch step. With that comment the ECO ran again at commit 06aaa70 and gave
the same final DEF byte for byte. Its routed DEF is byte-identical to that of
so-10, and the release 1.0 database that it built to that of rel-1.

The table below was the README's table of targets for release 1.1, commit
93f75bb. It gives each target of the Thrift-BF Specification against the
measured figure, with the commit and run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 10 8 12

   * - Target
     - Limit
     - Measured
     - Commit
     - Run
     - Status
   * - BUSY read data changes only on clk edges (reset edge P4)
     - fails on release 1.0, passes on 1.1
     - release 1.0 RTL: 2 events; release 1.1: pass
     - 68dd2fa
     - eco-t1
     - closed
   * - Testbench runs on the RTL, synthesized and final netlists
     - all pass
     - 12 of 12 runs (status_reset with rst_reset), gatesim 24 of 24 items
     - 8640ec6
     - so-10
     - closed
   * - Fault that reads the raw frame state
     - fails a check
     - caught: the bench fails, and the sign-off's faults check passes
     - 8640ec6
     - so-10
     - closed
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - 8640ec6
     - so-10
     - closed
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - 8640ec6
     - so-10
     - closed
   * - Frozen against release 1.0: ports, pins, pin order, outline, placement, clock tree
     - unchanged but the listed cells
     - pass; 2 placement and 34 clock tree changes listed
     - 8640ec6
     - so-10
     - closed
   * - ECO changes
     - only what the change needs, start cells kept
     - 368 cells added (15 for the change, 1 hold buffer, 352 spares), 2 removed, 0 resized, 0 moved, 208 nets rerouted
     - 8640ec6
     - so-10
     - closed
   * - Equivalence: routed netlist with the resynthesized netlist and with the RTL
     - pass
     - equiv 6 of 6, rtl 7 of 7
     - 8640ec6
     - so-10
     - closed
   * - Setup slack, every mode and corner
     - at least 0
     - +1.2508 ns (func, slow)
     - 8640ec6
     - so-10
     - closed
   * - Hold slack, every mode and corner, 50 ps uncertainty
     - at least 0, and the flow's 0.1 ns margin
     - +0.1137 ns (func and shift, fast)
     - 8640ec6
     - so-10
     - closed
   * - Timing exceptions
     - each with a reason, none inside one clock
     - 19 exceptions over 144 endpoints
     - 8640ec6
     - so-10
     - closed
   * - Utilization over the free area
     - at most 48% routed
     - 45.79%
     - 8640ec6
     - so-10
     - closed
   * - Global routing overflow; crossbar region usage, every layer
     - 0; at most 90%
     - 0; 56.1% (Metal2), the highest
     - 8640ec6
     - so-10
     - closed
   * - Static IR drop per rail; power on the workload
     - 3%; none
     - 0.052% (VDD), 0.049% (VSS); 31.53 mW
     - 8640ec6
     - so-10
     - closed
   * - DRC, LVS, antenna, router violations
     - none
     - none
     - 8640ec6
     - so-10
     - closed
   * - Spare cells
     - about 1% of the cells, scan, clock tree and utilization intact
     - 352 in 11 clusters, 1.0% of 34,356
     - 8640ec6
     - so-10
     - closed
   * - Hand-off views: LEF against release 1.0; Liberty arcs
     - pins unchanged
     - LEF equal; arcs within +7.4 ps (reg_wdata[2] setup, slow)
     - 8640ec6
     - so-10
     - closed
   * - Whole sign-off, make signoff
     - SIGNOFF PASS and every own step
     - SIGNOFF PASS, 31 passed; 9 of 10 own steps, the floorplan check failing to start (variable defined after use), fixed and passed on the same layout
     - 8640ec6
     - so-10
     - closed
   * - Whole sign-off from a clean checkout; release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 32 passed (record included), 10 of 10 own steps, 34 min; --release: SIGNOFF PASS, 32 passed
     - 93f75bb
     - rel-2
     - closed
   * - New-layout path on the release 1.1 RTL
     - SIGNOFF PASS
     - SIGNOFF FAIL on the record alone (setup +1.0285 ns against the recorded +1.2509 of the release layout), 29 other checks pass; 10 of 11 own steps
     - 8640ec6
     - nl-1
     - stated, not a release path
   * - Continuous integration on a fresh clone, empty HOME
     - under 20 minutes
     - 16 of 16 steps, 5 min 29 s
     - fb200df
     - ci-10
     - closed

The README listed the open points and weaknesses below for releases 1.0
and 1.1.

* In release 1.1 the sign-off's RTL comparison rests 616 of 17,467 compare
  points, the lanes' partial products, on random cycles rather than on a
  proof (so-10; 621 of 17,464 in release 1.0, so-8).
* The ECO finds the changed registers by random simulation of the two
  synthesized netlists (1,024 patterns). A change that those patterns miss
  would be left out of the patch, and only the equivalence checks of the
  routed result, which pass, show that none was missed.
* The ECO's detailed route rerouted about 90 neighbouring nets beyond the 17
  whose pins changed (so-10). Release 1.1 is a change of the base layers
  too, since cells were added.
* The ECO's patch carries no literal constants. A changed cone that ends on
  one stops the patch step with an error. The release 1.1 change takes its
  constant from a copied tie cell.
* The spare cells and their tie nets are dont_touch, so a metal-only fix must
  clear that mark first. The spare flip-flops are in no scan chain.
* The sign-off runs at most twelve bench runs, so the status_reset test runs
  after rst_reset in one run.
* The SRAMs are the kit's black boxes in DRC and LVS.
* The reset edge check runs without delays. It shows when a signal changes
  against the clk edge, but not a real setup window, a glitch inside one
  time step or metastability. The register port's hold gate race cannot be
  shown by it, and the structural check of the netlist stands in for it.
* Outcomes within a clk cycle of a reset are fixed to the edge in the
  specification. The reset edge bench derives those edges from the ports and
  from the frame that CONFIG gives, and passes at LANES = 8 (so-10) and
  LANES = 4 (so-l4-1).
* Within the crossbar region, 2,110 of 8,891 GCells use more than 90% of
  the Metal2 tracks that the router's layer adjustment leaves free (35% of
  the physical tracks), with no overflow (so-8). The congestion check counts
  GCells above its 90% limit, and reads 2,176 of 8,898 on release 1.1's
  layout (run cg-1).
* The ECO extracts with the router's own extractor, which reads about 4% more
  capacitance than the sign-off's; its hold reading came within 4 ps of the
  sign-off's, and it aims 20 ps past the 0.1 ns margin for that reason
  (runs eco-4, so-8).
* The clk insertion delay rose by about 0.25 ns at the slow corner when the
  port buffers moved to their pins (so-7 to so-8). No limit bounds it, and
  the integration notes give the new figures for the chip's tree.

8 Build at commit 93f75bb
=========================

At commit 93f75bb either release could be built in one checkout:

* Release 1.1: ``make signoff`` built the release 1.0 database from the
  frozen files, ran the ECO on it and signed off the result with the
  project's own steps.
* Release 1.0: ``make signoff-base`` built and signed off the same layout,
  byte for byte in DEF, with the release 1.0 configuration, and compared its
  figures with the record of release 1.1 (run so-11, section 5).
* ``make signoff-newlayout`` ran the release 1.0 flow and sign-off on the
  changed RTL, as a new layout rather than an ECO (run nl-1, section 4).

The targets of that commit that later left the build or changed are listed
below. ``make release-1.1`` checks the commit out in a work tree and rebuilds
the ECO layout there, and the targets run in that tree as they did.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make eco-source``
     - The patched copy of release 1.1 in ``build/eco/src``, and its
       ``build/eco/design.json``
   * - ``make eco-synth``
     - Synthesis of the copy in its own build folder, to
       ``build/eco/src/build/synth/thrift_bf.v``
   * - ``make eco-layout``
     - Synthesis of the copy and the functional ECO on the release 1.0
       database, to ``build/eco/flow/results/final.def``, ``final.gds`` and
       ``final.v``
   * - ``make signoff``
     - Release 1.1: the release 1.0 layout, the ECO, the whole sign-off with
       ``signoff/thrift_bf_eco.toml`` and the project's own checks on the ECO
       layout, views included (``build/eco/views``)
   * - ``make signoff-base``
     - Release 1.0's whole sign-off and own checks on the layout that the
       frozen files build
   * - ``make signoff-newlayout``
     - The release 1.0 flow and sign-off on the release 1.1 RTL, in the copy
   * - ``make views-compare``
     - The Liberty arcs of the release 1.1 views against those of release 1.0
   * - ``make eco-picture``
     - ``doc/eco_layout.png`` from the release 1.1 DEF with the spare and
       changed cells marked (the picture in section 2)
