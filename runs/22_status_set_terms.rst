========================================================================
Runs st-0 to so-stu65b: STATUS set terms at rst_n, every product again
========================================================================

These runs mend the set terms of STATUS.FRAMING and STATUS.STALL, which
could pulse while rst_n cleared the stave writer's flops, and lay out and
sign off every product again. Timing figures are at the slow corner with
OCV and uncertainty unless a corner is named. "Flow" marks the layout
flow's own timer (the ECO stage's extraction), "clock report" ``make
check-clock-tree`` and its product forms, and "SO" the sign-off command.
Release 2.0, release 2.1's ECO, the four-lane derivative and the grade ran
on 8 threads, the deep-history and compact derivatives on 4.

1 Cause and mend
================

The set terms were combinational functions of stave writer flops that rst_n
clears asynchronously: FRAMING's from ``store``, ``beat_q`` and
``stave_tlast``, STALL's from ``stave_tvalid``, ``~stave_tready`` and
``clear_done``. The status registers clear on the third clk edge after the
assertion, through the status reset synchronizer. Where the source flops'
clears land at different instants, the term can be high across the first
clk edge, and a STATUS read applied at the next edge returns the bit set
although it was clear before and after the reset.

The mend (commit 29fd74c) takes FRAMING's term through a flop that rst_n
clears, so a pulse that it takes at the assertion is cleared with it and
FRAMING is set one clk edge later than before. STALL's term is taken from
``set_ready`` in place of ``~stave_tready``: after the bank clear both load
from the same next value at every edge, so the function is unchanged, and
an AND of flops that rst_n clears can only fall. COEF_RANGE and FRAME_COUNT
take their terms from clk flops without an asynchronous clear and were left
as they are. The register port is unchanged, so the fault patches of the
sign-off still apply.

The sign-off's function items passed on the mended RTL before any layout
(run st-fc, ``make function-check`` and ``make eco-function-check``): lock,
design, bench 16 of 16, coverage 3 of 3 (100% lines and branches), mutants
2 of 2 for release 2.0 and for release 2.1.

2 Reset edge check P7
=====================

P7 (commit cd2025d) asserts rst_n 0.1 ns before the clk edge E1 that takes a
beat, in mid-set (beat 31) and on beat 63 with stave_tlast, while one of six
stave writer flops is cleared 0.3 ns after the others, with a STATUS read
applied at E1, E1 + 1 or E1 + 2. Nothing is set before the reset, so the
read must return 0. RTL simulation clears every flop at once, so the late
clear is forced: the flop holds its old value for 0.3 ns and then 0, and is
released after the next edge while its reset branch holds it. The flops are
stave_tready, clear_done, set_ready, beat_q, dropping_q and the new FRAMING
flop, and one trial in seven delays none. 42 trials run in every copy.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Copy
     - Before the mend (sources of e7de556)
     - After the mend
   * - Checkout (release 2.0), four-lane
     - P7 FAIL, 1 event: beat 63, stave_tready late, read at E1 + 1
       returns 00000001
     - P7 ok, P1 to P6 ok
   * - Release 2.1, grade (6.667 ns), deep-history, compact
     - P7 FAIL, 5 events: clear_done late returns 00000008 (beat 31 at
       E1 + 1 and E1 + 2, beat 63 at E1 + 1 and E1 + 2), stave_tready late
       returns 00000001 (beat 63, E1 + 1)
     - P7 ok, P1 to P6 ok

Each passing run reports ``reset edge P7 ok  42 STATUS reads checked, 30
resets while a beat is taken, 16 reads applied after the assertion`` and
takes 1.3 to 1.6 s. The trials that delay set_ready, dropping_q or the
FRAMING flop only hold a 0 for 0.3 ns, since nothing is set before the
reset, so they catch a pulse from the other flops alone. The case runs on
RTL, not on a netlist with delayed clears.

3 Layouts and the register skew (st-0, st-t1 to st-t3)
======================================================

The new synthesis changed every netlist, so every product was laid out
again from its unchanged flow (run st-0, commit 29fd74c). Setup and hold
closed everywhere, but the routed register skew of three products moved
past the 0.15 ns target of the clock report.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Product
     - Flow setup, hold (ns)
     - Register skew, slow (st-0)
     - Register skew, slow (final)
   * - Release 2.0
     - +1.1773, +0.1186
     - 0.177 (1.192 to 1.369)
     - 0.136 (st-20)
   * - Grade
     - +0.1311, +0.1204
     - 0.158
     - 0.126 (st-g150b)
   * - Compact
     - +1.1539, +0.1188
     - 0.174 (skew pass on)
     - 0.130 (st-u65c)
   * - Four-lane
     - +1.2420, +0.1186
     - 0.124
     - 0.124 (st-l4)
   * - Deep-history
     - +0.4355, +0.1203
     - 0.120
     - 0.120 (st-h64)

Release 2.0's tree is bound only to 0.15 ns on placement estimates, and
routing moves single leaves by up to about 50 ps. Its early tail was
clknet_leaf_70_clk (3 registers at 1.192 ns) and leaves of the beam FIFO
and adder at 1.195 to 1.22 ns, its late end 22 registers of gated stave
writer leaves at 1.35 to 1.37 ns. Three tries on release 2.0 before the
final one:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Register skew, slow
   * - st-t1
     - Tree bound 0.07 ns in place of 0.15 ns
     - 0.201 ns; the builder reported 111 ps and 49 ps more for routing
   * - st-t2
     - Routed leaf balance, aim 0.13 ns, buffers sg13g2_buf_1 to _4
     - 0.165 ns; 176 buffers; clknet_leaf_69_clk (3 registers, 0.174 ns
       early) found no buffer that stayed within the latest register, and
       without it 0.149 ns
   * - st-t3
     - Aim 0.12 ns, buffered leaves allowed 15 ps past the latest
     - 0.154 ns; 245 buffers, the buffered leaves ended up to 25 ps past
       the latest register
   * - st-20
     - Aim 0.135 ns, sg13g2_buf_8 and _16 tried as well
     - 0.136 ns (1.238 to 1.374), fast 0.082 ns; 155 buffers, none left
       early

The larger sizes serve leaves whose registers lie apart, where a small
buffer at their centre drove the wire slowly. The pass (commit 15101bc)
runs on release 2.0 and the grade with an aim of 0.135 ns and on the
compact derivative with its own aim; the four-lane and deep-history
derivatives keep their flows. The tries st-t1 to st-t3 lay in settings
only and are not kept.

Two of the layouts of commit 15101bc then failed their sign-offs (section
5), and each was laid out once more:

* Grade (st-g150 to st-g150b). With the 0.72 ns SRAM clock advance, every
  bank's clock tap walked up to the clk port's net, which then drove 9 pins
  (clkbuf_0_clk and the eight taps), and the sign-off's fanout items failed
  (worst clk 9, at most 8). A tap now passes over a tree net that already
  drives 8 pins (commit 7093d44), and bank 7's stops one level lower. The
  deep-history and compact derivatives' taps met no full net, and their
  DEFs did not change.
* Compact (st-u65 to st-u65b). The power read 40.773 mW against the
  40.31 mW goal, and the floorplan check's placed ceiling failed (66.10%
  against 66%). At an aim of 0.13 ns with the latest-bringing buffer, 245
  leaves took a buffer, 65 of them sg13g2_buf_8 or _16. The smallest
  buffer within the aim gave 40.762 mW with the same 245 leaves (66.07%
  placed), an aim of 0.14 ns with the smallest buffer 154 buffers, 65.87%
  placed, 0.141 ns of skew and 40.690 mW (commit 3e1eb77), and a tree
  bound of 0.15 ns in place of 0.07 ns built the same tree. The leaf
  buffers were not the main cost: the tree builder's trunk held 27
  sg13g2_inv_16 and 164 _inv_8 against release 2.1's 19 and 152 and
  switched 1.747 mW against 1.348 mW. Built from sg13g2_inv_2 to _inv_8
  alone (commit d74c2eb, run st-u65c), the tree has 1,545 inverters in 13
  to 17 levels, the routed skew before the leaf balance is 0.145 ns in
  place of 0.207 ns, one leaf takes a buffer, and the block reads
  39.749 mW, 64.72% placed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 18 18

   * - Product
     - Leaf buffers
     - Final DEF
     - Skew slow, fast (ns)
     - Insertion slow (ns)
     - SRAM ahead, slow (ns)
   * - Release 2.0
     - 155
     - b01a45b1
     - 0.136, 0.082
     - 1.238 to 1.374
     - 0.137 to 0.400
   * - Release 2.1
     - 2.0's
     - e9331823
     - 0.136, 0.082
     - 1.238 to 1.374
     - 0.137 to 0.400
   * - Grade
     - 13
     - 2fd6f72b
     - 0.126, 0.072
     - 1.274 to 1.401
     - 0.635 to 0.829
   * - Compact
     - 1
     - 1981aba6
     - 0.130, 0.061
     - 1.276 to 1.405
     - 0.123 and more
   * - Four-lane
     - none
     - 4a23a74f
     - 0.124, 0.064
     - 1.444 to 1.568
     - 0.150 to 0.357
   * - Deep-history
     - none
     - 7f042cd6
     - 0.120, 0.075
     - 1.190 to 1.311
     - 0.075 and more

4 Release 2.1's ECO on the new start (st-21)
============================================

The ECO script names the nets of the start by the cells of release 2.0's
synthesis, which the new synthesis numbered anew, and the read value logic
came out in other gates (bit 0 from an AND-OR gate whose C1 input is the
address 0 decode). Three further causes stopped the first runs:

* Three of the register port cluster's five NOR2 spares have a pin under
  another net's Metal2 wire in the new layout, and the script needed three
  NOR2s. The keep term of STALL is now built from NAND2s and inverters.
* The scan insertion's best place lay between flops whose scan enable nets
  already had eight loads (``FLW-0992``). It now passes over such places.
* The route's check found one wiring fault, a Metal1 loop on net8031, which
  the start's own route had left on a net that the ECO does not touch. The
  route step now holds the result to the start's count (1), taken before
  the edits (commit 2323a8d; a first form took it after the edits, when the
  changed nets' removed wires made it read 42).

The result on release 2.0's final DEF b01a45b1: cells added, removed,
resized, moved 0; 17 nets new, 25 with changed pins, no other net
rerouted; base layers unchanged, 9 metal and via layers differ. 17 spares:
in the register port's cluster 4 inverters, 4 NAND2, 2 NOR2, 2 multiplexers
and the flop, in the sequencer's an inverter, a NAND2, a NOR2 and a buffer.
The routed netlist is equivalent to release 2.1's RTL (eqcheck exit 0 in
23 s). Slack of start and result at both corners:

.. code-block:: text

   ECO: slack start  func  slow setup  +1.1221 hold  +0.3116
   ECO: slack result func  slow setup  +1.1221 hold  +0.3116
   ECO: slack result func  fast setup  +2.9904 hold  +0.1201
   ECO: slack result shift fast setup +17.7964 hold  +0.1201

5 Sign-offs (so-stl4 to so-stu65b)
==================================

Each product's whole sign-off ran alone on the machine, in a clean clone
without history, with only PATH and an empty HOME, and with
``SIGNOFF_FLAGS=--record``. The final DEF of every clone equals the one
built in the working checkout byte for byte. Release 2.0 and 2.1 came out
as b01a45b1 and e9331823 again in the clean clones of 7093d44 and d74c2eb,
the deep-history derivative as 7f042cd6 at 7093d44 and the four-lane
derivative as 4a23a74f at 15101bc in the working checkout; no later commit
touches the four-lane derivative's inputs. The table gives the runs in the
order they ran.

.. list-table::
   :header-rows: 1
   :widths: 11 9 30 14 12 24

   * - Run
     - Commit
     - Result
     - Setup, hold (SO, ns)
     - Power (mW)
     - Own steps, time, final DEF
   * - so-stl4
     - 16930b1
     - SIGNOFF PASS thrift_bf_l4, 30 passed
     - +1.3149, +0.10945
     - 20.353
     - 9 of 9, 19 min 31 s, 4a23a74f
   * - so-st21
     - 4ebafb6
     - SIGNOFF PASS thrift_bf_eco, 31 passed
     - +1.214, +0.1176
     - 40.088
     - 11 of 12, 27 min 28 s, e9331823; views-compare failed against the
       earlier release 2.0's reference views (576 antenna lines)
   * - so-stu65
     - b32c432
     - SIGNOFF FAIL thrift_bf_u65 on its power goal (40.773 against 40.31)
     - +1.2336, +0.11797
     - 40.773
     - 11 of 13, 27 min 19 s, d3219542; the floorplan check failed its
       placed ceiling (66.10% against 66%)
   * - so-stg150
     - 30c7dcd
     - SIGNOFF FAIL thrift_bf_g150 on electrical: fanout of clk 9, at
       most 8, in both modes at every corner
     - +0.12388, +0.11604
     - 51.553
     - 12 of 13, 27 min 11 s, 4117a732
   * - so-sth64
     - 30c7dcd
     - SIGNOFF PASS thrift_bf_h64, 30 passed
     - +0.4313, +0.11847
     - 46.373
     - 12 of 12, 24 min 42 s, 7f042cd6
   * - so-st20
     - 30c7dcd
     - SIGNOFF OPEN thrift_bf, 29 passed, open on the power goal alone
       (40.081 against 36.73)
     - +1.214, +0.1176
     - 40.081
     - 14 of 14, 22 min 46 s, b01a45b1
   * - so-st21b
     - 30c7dcd
     - SIGNOFF PASS thrift_bf_eco, 31 passed
     - +1.214, +0.1176
     - 40.088
     - 12 of 12, 25 min 34 s, e9331823 (start b01a45b1)
   * - so-stg150b
     - 7093d44
     - SIGNOFF PASS thrift_bf_g150, 31 passed
     - +0.11729, +0.11827
     - 51.566
     - 13 of 13, 26 min 54 s, 2fd6f72b
   * - so-stu65b
     - d74c2eb
     - SIGNOFF PASS thrift_bf_u65, 31 passed
     - +1.155, +0.11798
     - 39.749
     - 13 of 13, 25 min 18 s, 1981aba6

The last lines of the passing runs:

.. code-block:: text

   SIGNOFF PASS thrift_bf_l4: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff-l4: 9 passed, 0 failed
   SIGNOFF PASS thrift_bf_h64: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff-h64: 12 passed, 0 failed
   SIGNOFF OPEN thrift_bf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   signoff-2.0: 14 passed, 0 failed
   SIGNOFF PASS thrift_bf_eco: 31 passed; not applicable: rebuilt, levels, record
   signoff: 12 passed, 0 failed
   SIGNOFF PASS thrift_bf_g150: 31 passed; not applicable: rebuilt, levels, record
   signoff-g150: 13 passed, 0 failed
   SIGNOFF PASS thrift_bf_u65: 31 passed; not applicable: rebuilt, levels, record
   signoff-u65: 13 passed, 0 failed

Continuous integration passed on fresh clones with only PATH and an empty
HOME: ci-st1 at b32c432 (41 of 41, 10 min 13 s), ci-st2 at d74c2eb (41 of
41, 8 min 30 s) and ci-st3 at ce03231 (41 of 41, 7 min 37 s).

The record rows of ``runs/signoff.csv`` come from these clones: thrift_bf
from so-st20, thrift_bf_l4 from so-stl4, thrift_bf_h64 from so-sth64,
thrift_bf_eco from so-st21b, thrift_bf_g150 from so-stg150b and
thrift_bf_u65 from so-stu65b. The release bars (``--release``) were not
run on the new layouts.

6 Targets and open items
========================

The table gives every product's targets against the figures of its last
whole sign-off, or of the layout run named.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 28 12

   * - Product
     - Target
     - Limit
     - Measured
     - Run
   * - All six
     - Reset edge check P1 to P7 in the product's copy
     - pass
     - pass; P7 failed on every copy before the mend
     - each sign-off
   * - Release 2.1
     - Frozen base layers, pins, pin order, outline, ports
     - no exception
     - 5 of 5; cells changed 0, 42 nets routed
     - so-st21b
   * - Release 2.1
     - Setup (func, slow); hold
     - +0.43 ns; 0.1 ns
     - +1.214 ns; +0.1176 ns
     - so-st21b
   * - Release 2.1
     - Register skew, slow and fast
     - 0.15 ns
     - 0.136 ns, 0.082 ns
     - so-st21b
   * - Release 2.1
     - Power in the frames window
     - 40.31 mW
     - 40.088 mW
     - so-st21b
   * - Release 2.0
     - Power in the frames window
     - 36.73 mW
     - 40.081 mW, open
     - so-st20
   * - Release 2.0
     - clk insertion, latest register; skew
     - 1.8 ns; 0.15 ns
     - 1.374 ns; 0.136 ns
     - so-st20
   * - Release 2.0
     - Setup; hold
     - +0.43 ns; 0.1 ns
     - +1.214 ns; +0.1176 ns
     - so-st20
   * - Four-lane
     - Frame cycles; die; routed utilization
     - 2,350; 1,922,648 um2; 48%
     - 2,072; 1,922,647 um2; 45.39%
     - so-stl4
   * - Four-lane
     - Setup; hold; skew
     - 0; 0.1 ns; 0.15 ns
     - +1.3149 ns; +0.10945 ns; 0.124 ns
     - so-stl4
   * - Grade
     - Setup; hold
     - 0; 0.1 ns
     - +0.11729 ns; +0.11827 ns
     - so-stg150b
   * - Grade
     - Register skew; SRAM advance, slow
     - 0.15 ns; about 0.6 ns
     - 0.126 ns; 0.635 to 0.829 ns
     - st-g150b
   * - Grade
     - Fanout; power
     - 8; 53.7 mW
     - electrical 19 of 19; 51.566 mW
     - so-stg150b
   * - Deep-history
     - Setup; hold; skew
     - 0; 0.1 ns; 0.15 ns
     - +0.4313 ns; +0.11847 ns; 0.120 ns
     - so-sth64
   * - Deep-history
     - Power; cells
     - 48.9 mW; 58,000
     - 46.373 mW; 27,756
     - so-sth64
   * - Compact
     - Die; placed and routed utilization
     - 1,849,564 um2; 66%, 66.9%
     - 1,792,337 um2; 64.72% placed and routed
     - so-stu65b
   * - Compact
     - Setup; hold; skew
     - +0.43 ns; 0.1 ns; 0.15 ns
     - +1.155 ns; +0.11798 ns; 0.130 ns
     - so-stu65b
   * - Compact
     - Power in release 2.1's window
     - 40.31 mW
     - 39.749 mW
     - so-stu65b

Open or listed:

* P7 emulates a late clear in RTL simulation by forcing one flop for
  0.3 ns at a time. It was not run on a netlist with delayed clears, and
  its trials that delay set_ready, dropping_q or the FRAMING flop only hold
  a 0, since nothing is set before the reset.
* The routed leaf balance (flow/eco_skew.tcl) has no test of its own; the
  clock report holds its result. Its size choice rests on placement
  estimates, and routing moved buffered leaves by up to 25 ps (st-t3).
* Release 2.0's start keeps one Metal1 loop on net8031 from its own route,
  which release 2.1's ECO carries unchanged.
* The grade's SRAM advance band is 0.19 ns routed, against 0.15 ns before,
  since bank 7's tap stops one level below the full clk port net.
* Release 2.0's power goal stays missed (40.081 mW against 36.73 mW).
* The release bars (``--release``) were not run on the new layouts, and
  releases 1.0 and 1.1 were not signed off again.
* Crosstalk was not analysed on any product.
* Carried items stand: the SRAMs are black boxes in DRC and LVS and their
  power is the typical model's, 619 of 17,473 compare points rest on random
  cycles, mutant 15 is set aside by the sign-off, and the deep-history
  derivative's STALL check is paced at release 2.1's rate.
