=================================================================
Runs ut-1 to rel-u2: compact derivative, outline to sign-off
=================================================================

These runs lay out the compact derivative ``thrift_bf_u65`` (Thrift-BF
Specification, section 18): release 2.1's netlist in an L sized at 65%
utilization of the free area. They cover the trial outline and its cell
area, the freeze, the density, the clock tree, the routed clock balance,
the ECO and the sign-off. Timing figures are at the slow corner with OCV
and uncertainty unless a corner is named. "Flow" marks the layout flow's
own timer (the ECO stage's extraction), "open timer" ``make
u65-timing-groups`` and the project's checks, and "SO" the sign-off
command. Every run used 4 threads.

1 Source and rule (U1)
======================

The derivative's copy is the checkout with the patches of ``eco/``, so its
synthesized netlist is release 2.1's byte for byte (md5 3c77cd3d, ``make
u65-netlist-check``). The sizing utilization, the floorplan check's band
and its placed ceiling became settings of each level (``OUTLINE_UTILIZATION``,
``OUTLINE_UTILIZATION_BAND``, ``PLACED_UTILIZATION_CEILING``), with release
2.1's 46%, one point and 56% in the shared settings. The check prints the
rule that it applies. With release 2.1's rule, the check fails the
derivative's placed outline (``make u65-floorplan-rule-check``):

.. code-block:: text

   PASS  outline_rule       sized at 46.0 % +- 1.0, placed at most 56.0 %
   FAIL  utilization        free area 963587 um2; frozen cell area 633982 um2 = 65.79 %; ...
   u65-floorplan-rule-check: PASS, release 2.1's rule fails the derivative's outline

The five earlier final DEFs were rebuilt after the change in a clean clone
(section 8).

2 Trial outline and cell area (ut-1, U3)
========================================

The trial outline was sized for release 2.1's routed cell area, 626,970
um^2: 1,699.68 x 1,062.18 um, notch from (1,020.00, 585.90), free area
975,302.5 um^2, 64.28% at that area, three banks on top and five on the
bottom. The placement at a target density of 0.72 held 599,035 um^2 of
cells (61.42% of the free area), and every path group but the SRAM read
(which placement judges with ideal clocks) kept at least +1.38 ns.

The clock tree builder stopped on the first try with ``CTS-0900`` (the tree
does not reach its root) when it built with the data paths in view. The same
call with buffers allowed, or with ``-no_timing``, built a tree (237 ps
and 78 ps of skew by its estimate), and other options (root cell, NDR,
tree balance, gate clones) did not change the stop. The derivative builds
its tree with ``-no_timing`` under release 2.1's skew bound and leaves the
timing to the repair after the tree. These tries ran on the trial's placed
database outside the flow and are not kept.

The trial then ran to the end of the ECO stage: flow setup +0.826 ns,
hold +0.120 ns after 153 ECO cells, no overflow and no routing violation.
Its routed standard-cell area by class (``scripts/cell_area_classes.py``,
fill and SRAMs left out) is given below beside release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Class
     - ut-1 (um^2)
     - Release 2.1 (um^2)
     - Change (um^2)
   * - Logic (synthesis, scan flops, ties)
     - 568,034.2
     - 566,613.5
     - +1,420.7
   * - Buffers and repair
     - 27,225.1
     - 29,683.6
     - -2,458.5
   * - Hold cells
     - 4,405.4
     - 2,923.0
     - +1,482.4
   * - Spares
     - 4,829.9
     - 4,829.9
     - 0
   * - Clock tree
     - 20,969.0
     - 22,919.5
     - -1,950.5
   * - Total
     - 625,463.6
     - 626,969.5
     - -1,505.9

The total is 27,476 um^2 under the 652,940 um^2 at which the 65% outline
would break the die goal, so nothing had to be traced and brought down
before the freeze. The shorter wires took 2,459 um^2 of repair buffers and
1,951 um^2 of clock tree off, and the fast corner's hold took 1,482 um^2
more, because the shorter wires leave less delay on short paths.

3 Freeze and floorplan (ur-1)
=============================

``OUTLINE_CELL_AREA`` was set to the trial's 625,463.6 um^2, and the flow's
outline rule gave the frozen outline:

.. code-block:: text

   Outline: cell area for sizing     625463.6 um2 (OUTLINE_CELL_AREA, from the first routed run)
   Outline: bounding box W x H     1693.44 x 1058.40 um (W/H 1.600)
   Outline: notch from             1016.16, 582.12 um to the upper-right corner
   Outline: free area                963586.9 um2
   Outline: utilization            64.91 % (target 65.0 %)
   Outline: bank rows              3 on top, 5 on the bottom

The die is 1,792,337 um^2, 22.5% under release 2.1's 2,311,956 um^2 and
3.1% under the locked 1,849,564 um^2. It is in the derivative's
configuration as a goal. The notch is 677.28 x 476.28 um. The floorplan
check passes 14 of 14 on the routed layout: three banks on top in R0 and
five on the bottom in MX with their pins facing the core, the farthest bank
output register 27.3 um from its data pin, the pins on their edges, four
chains of 1,388 to 1,389 flops, 352 spares in 11 clusters.

The first placement in the frozen outline gave every path group at least
+1.375 ns by the open timer (lane), against the +0.40 ns gate, and the SRAM
read +1.335 ns with ideal clocks:

.. code-block:: text

   PASS  hop_1          setup   +4.328 g_bank[0].u_delay_bank.u_sram.u_sram/A_ADDR[3]
   PASS  lane           setup   +1.375 g_lane[7].u_beam_lane.sum[33]$_DFF_P_/D
   PASS  adder          setup   +1.407 u_beam_adder.g_level[2].node_q[70]$_DFF_P_/D
   PASS  beam_out       setup   +1.932 beam_tdata[25]
   PASS  beam_in        setup   +1.993 u_beam_sequencer.credit_q[3]$_DFF_PP1_/D

4 Density and congestion
========================

The placed cells fill about 61% of the free area, and the tree and the
repairs add about four points. The target density of 0.72 leaves the lane
and crossbar cluster about 15% above the mean. It was judged on the trial's
first placement with the project's congestion check, which routes the
placed design globally: no GCell of the die over capacity, and the crossbar
region read 56.6, 63.4, 57.7, 21.2 and 14.6% on Metal1 to Metal5. Signal
pins per um^2 in 20 um bins (``scripts/pin_density.py``) read a mean of
0.125 and a 95th percentile of 0.285 in the crossbar box, against 0.113 and
0.253 in release 2.1's routed layout, so the crossbar's pins grew denser by
about 13%, far less than the 1.41 of the area ratio, because the placer
already clusters them at 46%. No cell padding was set, because no GCell ran
over. The routed layout (ur-4) reads:

.. code-block:: text

   PASS  overflow     no GCell of the die over capacity on any layer
   PASS  Metal2       region 24283 / 35770 tracks = 67.9 % (limit 90 %), ...
   PASS  Metal3       region 38164 / 61234 tracks = 62.3 % (limit 90 %), ...

The table gives the crossbar region's usage by layer. Release 2.1 read
53.1% on Metal2, its busiest layer, in the same check.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - ut-1, first placement (%)
     - ur-4, routed (%)
     - Limit (%)
   * - Metal1
     - 56.6
     - 56.5
     - 90
   * - Metal2
     - 63.4
     - 67.9
     - 90
   * - Metal3
     - 57.7
     - 62.3
     - 90
   * - Metal4
     - 21.2
     - 22.9
     - 90
   * - Metal5
     - 14.6
     - 17.0
     - 90

Metal2 at 67.9% is 1.28 times release 2.1's 53.1%, under the review's
estimate of about 75% (1.41 times).

5 Clock tree (ur-1, ur-2, ur-4, U2)
===================================

Run ur-1 kept release 2.1's tree: inverters, clusters of eight, a bound
of 0.15 ns, and the repair that moves each SRAM's clock pin up the tree
until it comes before its output registers. The tree builder's estimate was
103.2 ps (with 50.1 ps reserved for routing), but the repair hung the
clock pins of banks 5, 6 and 7 on one mid-level net, ``clknet_13_2_0_clk``.
Their load made every register below that net late: the routed register
skew read 0.276 ns, and bank 7's SRAM came 8 ps after its earliest output
register.

Run ur-2 took the deep-history derivative's method: the tree built to
0.07 ns (still ``-no_timing``), each SRAM on a branch of its own tapped
0.10 to 0.16 ns ahead of its output registers (built 0.101 to 0.135 ns),
and a buffer on each leaf more than 0.08 ns before the latest register.
The estimate after the leaf buffers was 0.121 ns, and the routed skew
0.162 ns. The routed leaves that came earliest were not those that the
estimate had found early: routing moves single leaves by up to about 50 ps
either way, so no balance on placement estimates holds to the end.

Run ur-4 therefore balances the leaves again on the routed database, as
the first pass of the ECO stage (``flow/eco_skew.tcl``,
``ECO_CLOCK_SKEW_AIM`` = 0.13 ns). It reads the extracted arrivals, gives
each leaf whose registers come more than 0.13 ns before the latest a
buffer whose size is judged by the change it makes to the estimate, routes
only the changed nets and extracts again. Run ur-3 was the same pass with
the scan hop bounds left out of its slack table (which then read -4.78 ns
for an unbounded scan hop); its tree was the same.

.. code-block:: text

   ECO: extracted, registers 1.3045 to 1.4753 ns, skew 0.1709 ns
   ECO: 45 leaf buffers added
   ECO: 0 routing violations, 0 nets without wires
   ECO: extracted, registers 1.3316 to 1.4799 ns, skew 0.1483 ns

The ECO's figures carry the late OCV derate, so they read about 5% above
the project's clock tree check. The table sets the tree builder's estimate
beside the routed figure of the check (``make u65-signoff-step-check-clock-tree``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Run
     - Tree
     - Estimate (ns)
     - Routed (ns)
     - SRAM offset (ns)
   * - ur-1
     - release 2.1's repair
     - 0.103 (+0.050 reserve)
     - 0.276
     - -0.008 to 0.233
   * - ur-2
     - SRAM branches, leaf buffers
     - 0.121
     - 0.162
     - 0.088 to 0.165
   * - ur-4
     - as ur-2, and the routed leaf balance
     - 0.121
     - 0.143
     - 0.088 to 0.290
   * - ur-6
     - as ur-4, and the clk port buffer (section 9)
     - 0.121
     - 0.140
     - 0.088 to 0.290
   * - hr-3 (thrift_bf_h64)
     - SRAM branches, leaf buffers
     - 0.090
     - 0.144
     - 0.120 to 0.234

The difference between estimate and routed figure arises in the leaf wires
(the routes of the leaf nets and the register pins' detours), which the
placement estimate does not see; the SRAM rule and the repair add to it
only where they load a net (ur-1). In ur-4 the registers see 1.261 to 1.403
ns at the slow corner (skew 0.143 ns, 7 ps of margin) and 0.537 to 0.644
ns at the fast corner (0.106 ns). The SRAM pins see 1.112 to 1.252 ns and
0.498 to 0.571 ns, and every SRAM comes at least 0.088 ns (slow) and
0.034 ns (fast) before its output registers. The tree has 1,795 inverters,
64 buffers and 190 clock gates on 260,006 um of wire. The Liberty views
gave clk 0.956 to 1.247 ns (slow) and 0.455 to 0.601 ns (fast), against
release 2.1's 1.162 to 1.388 ns and 0.492 to 0.611 ns; those views lumped
the clk port's 507 um wire into the pin (section 9).

Layout ur-6 is ur-4 with a buffer at the clk pin, put in by the same skew
pass (section 9). It delays every sink alike: the pass read 0.1709 ns
before and 0.1485 ns after its 45 leaf buffers, as in ur-4, and the clock
tree check reads the registers at 1.308 to 1.448 ns (skew 0.140 ns) at the
slow corner and 0.571 to 0.678 ns (0.106 ns) at the fast corner, the SRAM
pins at 1.156 to 1.296 ns and 0.532 to 0.605 ns, every SRAM again at least
0.088 ns (slow) and 0.034 ns (fast) before its output registers. The tree
then has 1,795 inverters, 65 buffers and 190 clock gates. Its Liberty
views give clk 1.122 to 1.412 ns (slow) and 0.519 to 0.665 ns (fast)
(``make u65-signoff-step-u65-views-compare``).

6 Route and ECO (ur-4, ur-6)
============================

In ur-4 and ur-6 alike, the ECO stage's functional pass added 185 cells
(hold cells) and resized 3, and the shift pass added 32, each routed with
no violation. The figures below are ur-4's; ur-6's read setup +1.1772 ns
and hold +0.1200 ns (fast) after the repair:

.. code-block:: text

   ECO: extracted, after the repair
   ECO:   slow  corner  setup  +1.1767 ns  hold  +0.3509 ns
   ECO:   fast  corner  setup  +3.0794 ns  hold  +0.1200 ns

The routed standard-cell area of ur-4 was 631,699.7 um^2 and that of ur-6
is 631,830.3 um^2, 6,367 um^2 over the frozen 625,463.6 um^2, most of it in
the clock tree (the SRAM branches, the 45 routed balance buffers and the
port buffer). The project's utilization check reads 65.57% for ur-6
against its limit of 66.9% (the frozen 64.91% plus two points). Final DEFs:
ur-4 8e2ce529, ur-6 4a6b3224.

``scripts/cell_area_classes.py`` counted the routed balance buffers
(``eco_clock_balance_*``) and the reg_clk delay chain as logic until commit
17dd61c, which puts them, and the port buffer, in the clock tree. The table
gives ur-4 and ur-6 under the corrected classes; ut-1's figures are those
of the earlier classes (its layout had no balance buffers, and its reg_clk
delay chain, about 60 um^2, counts as logic there).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Class
     - ut-1 (um^2)
     - ur-4 (um^2)
     - ur-6 (um^2)
   * - Logic
     - 568,034.2
     - 568,640.2
     - 568,640.2
   * - Buffers and repair
     - 27,225.1
     - 27,388.4
     - 27,388.4
   * - Hold cells
     - 4,405.4
     - 3,957.2
     - 4,064.3
   * - Spares
     - 4,829.9
     - 4,829.9
     - 4,829.9
   * - Clock tree
     - 20,969.0
     - 26,884.0
     - 26,907.6
   * - Total
     - 625,463.6
     - 631,699.7
     - 631,830.3

The sign-off's timing on ur-4 (run so-u1, ``--only`` the layout and
timing checks) read setup +1.2536 ns and hold +0.11715 ns, slack 36 of 36,
electrical 19 of 19, frozen 2 of 2 (ports and pin order against release
2.1's final DEF), placement, macros, grid, routing, antenna and corners
passing. On ur-6, run so-u3 (``--only
slack,electrical,clocks,frozen,power,ir``) read setup +1.254 ns and hold
+0.11721 ns, slack 36 of 36, electrical 19 of 19, clocks 16 of 16 and
frozen 2 of 2.

7 Power (so-u2, so-u3)
======================

The sign-off's power check runs the workload's six frames on the routed
netlist and reads the switching from release 2.1's window, from 20,860 ns
(``make u65-power-window-final``), against the locked 40.31 mW. Run so-u2
read 40.061 mW on ur-4 and run so-u3 40.084 mW on ur-6, against release
2.1's 40.119 mW (run pw-21, and again in so-21v). The figure rests on the
SRAMs' typical model (17.981 mW of it) and is an estimate. The table gives
ur-6 by cell group (``make power-report``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - thrift_bf_u65, ur-6 (mW)
     - Release 2.1 (mW)
     - Change (mW)
   * - SRAM macros
     - 17.981
     - 17.982
     - -0.001
   * - Clock tree
     - 3.696
     - 3.600
     - +0.096
   * - Clock gates
     - 0.584
     - 0.583
     - +0.001
   * - Sequential cells
     - 9.298
     - 9.323
     - -0.025
   * - Combinational cells
     - 8.525
     - 8.632
     - -0.107
   * - Total
     - 40.084
     - 40.119
     - -0.035

By unit (``make power-units`` on ur-4), the stave writer takes 0.122 mW
less and the lanes 0.068 mW less, because the stave and hop wires are
shorter in the smaller outline; the beam adder takes 0.050 mW more, which
was not traced further. The cells outside the clock tree are the same in
ur-4 and ur-6 and draw the same power. In the clock tree the switching
power falls by 0.094 mW (2.738 against 2.832 mW) with the shorter tree,
while the internal power rises by 0.190 mW (0.957 against 0.767 mW) with
the SRAM branches, the balance buffers and the clk port buffer, which
alone adds 0.023 mW (ur-4 to ur-6). The static IR drop is 0.0765% on VDD
and 0.05625% on VSS against the 3% limit (runs so-u2 and so-u3 alike).

8 Other products unchanged (defs-u2, defs-u3, so-21v, so-h64v, so-g150v, so-l4v, so-20v)
==========================================================================================

The outline rule as settings (section 1) and the skew pass's options
touch files that every product's layout reads, so the other products'
final DEFs were rebuilt in clean clones without history, with an empty
HOME, and compared by md5: in the clone ``others`` at commit a91470b (run
defs-u2), and in the clone ``relu2`` at commit 676e60e, which holds the
clk port buffer (run defs-u3). Run defs-u1 at commit 518302b had found the
same five. At commit b1d387b the clone ``relu2`` rebuilt fc61694f,
40368c45 and 4a6b3224 (run rel-u2), and the clone ``others2`` fc61694f and
e14100ac (runs so-l4v and so-20v).

.. code-block:: text

   fc61694f105e74f1388bc4d1f83f3964  build/flow/results/final.def          release 2.0
   40368c452d1ea2d3f6efdd053a9f619c  build/eco/flow/results/final.def      release 2.1
   5c3d4978d36103d606ce5297cc6a31df  build/g150/flow/results/final.def     thrift_bf_g150
   e14100acb4cb0b68f97bf394a97c10e4  build/l4/flow/results/final.def       thrift_bf_l4
   f88cbeac58237565f37c830ec5e53837  build/h64/flow/results/final.def      thrift_bf_h64
   4a6b3224184abfc267aabaa6783625a5  build/u65/flow/results/final.def      thrift_bf_u65 (defs-u3)

The other products' whole sign-offs then ran one at a time, with an empty
HOME: release 2.1, the deep-history derivative and the grade in the clone
``others`` at commit a91470b, whose flow files for those products equal
the final commit's (the later flow changes are in the derivative's skew
pass and settings alone, and defs-u3 rebuilt their DEFs); the four-lane
derivative and release 2.0 in the clone ``others2`` at commit b1d387b,
after a first try of both at a91470b was cut off with its machine. The
logs of the runs at a91470b were lost with that machine; their rows give
the figures read from them before.

.. list-table::
   :header-rows: 1
   :widths: 10 16 40 12 12 10

   * - Run
     - Target
     - Verdict and own steps
     - Setup (ns)
     - Hold (ns)
     - Time
   * - so-21v
     - ``make signoff``
     - SIGNOFF PASS thrift_bf_eco, 32 passed; 12 of 12 own steps; power
       40.119 mW
     - +0.90524
     - +0.11456
     - 22 min 19 s
   * - so-h64v
     - ``make signoff-h64``
     - SIGNOFF PASS thrift_bf_h64, 31 passed, with the locked die goal of
       at most 2,689,751 um^2 (2,689,750 um^2); 12 of 12 own steps; power
       47.096 mW
     - +0.47626
     - +0.11754
     - 23 min 16 s
   * - so-g150v
     - ``make signoff-g150``
     - SIGNOFF PASS thrift_bf_g150, 32 passed; 13 of 13 own steps; power
       51.73 mW
     - +0.1766
     - +0.11701
     - 23 min 10 s
   * - so-l4v
     - ``make signoff-l4``
     - SIGNOFF PASS thrift_bf_l4, 31 passed, record 16 of 16; 9 of 9
       own steps; final DEF e14100ac; power 20.315 mW
     - +1.3595
     - +0.11496
     - 33 min 50 s
   * - so-20v
     - ``make signoff-2.0``
     - SIGNOFF OPEN thrift_bf, 30 passed, open on the power goal alone
       (40.112 mW against 36.73 mW), record 16 of 16; 14 of 14 own
       steps; final DEF fc61694f
     - +0.90519
     - +0.11492
     - 48 min 42 s

The two runs in ``others2`` ended with these lines:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thrift_bf_l4: 31 passed; not applicable: frozen, rebuilt, levels
   signoff-l4: 9 passed, 0 failed

   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 40.112 (at most 36.73) [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN thrift_bf (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
   signoff-2.0: 14 passed, 0 failed

9 Sign-off, release and targets (rel-u1, rel-u2, rel-u2r)
=========================================================

9.1 First whole sign-off (rel-u1)
---------------------------------

Run rel-u1 ran ``make signoff-u65 SIGNOFF_FLAGS=--record`` in a clean
clone without history at commit a91470b, with an empty HOME. It rebuilt
ur-4's final DEF (8e2ce529) and gave SIGNOFF PASS of ``thrift_bf_u65``
with 31 checks passed, and ``--release`` on the same build gave SIGNOFF
PASS with 32 passed and the record check 16 of 16 (setup +1.2536 ns, hold
+0.11715 ns, power 40.061 mW). Of the 13 own steps, 12 passed and the
views check failed: the Liberty model read the setup at ``stave_tdata[26]``
15.8 ps and the earliest output at ``beam_tdata[20]`` 15.4 ps better than
the routed design at the slow corner, and 11.4 and 11.1 ps at the fast
corner, against the check's 10 ps limit on the optimistic side.

The cause was the clk port's wire. The tree's root buffer stood 507 um
from the clk pin, so the port drove 57.8 fF of wire itself. The model
lumps that wire into the pin, so its clk insertion came out late against
the routed design, and every register arc measured from clk moved with it.
The fix (commit 17dd61c, layout ur-6) puts a buffer at the clk pin in the
routed skew pass wherever the root stands more than 50 um from it
(``ECO_CLOCK_PORT_REACH`` in the derivative's flow settings); the pin then
drives one cell input over a few microns. A first try that placed the
buffer before the tree (ur-5) passed the views check but left the register
skew at 0.155 ns. On ur-6 every port arc of the model is within 2.2 ps of
the routed design at both corners and the register skew is 0.140 ns
(sections 5 and 6).

9.2 Whole sign-off of the final layout (rel-u2)
-----------------------------------------------

Run rel-u2 ran ``make signoff-u65 SIGNOFF_FLAGS=--record`` in the clean
clone ``relu2`` without history at commit b1d387b, with an empty HOME and
the locked limits where the sign-off command reads them. It built release
2.0 and 2.1 (final DEFs fc61694f and 40368c45) and the derivative's
layout, whose final DEF came out as ur-6's 4a6b3224, byte for byte. The
make target took 63 min 5 s, 38 min of them in the sign-off's DRC.
Excerpts of its log:

.. code-block:: text

   signoff 1.6d: thrift_bf_u65 (block, ihp-sg13g2); logs in build/signoff/thrift_bf_u65
   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  bench        16 of 16 items passed, 255 s
   PASS  electrical   19 of 19 items passed, 309 s
   PASS  slack        36 of 36 items passed, 316 s
   PASS  frozen       2 of 2 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 532 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  lvs          10 of 10 items passed, 817 s
   PASS  routing      6 of 6 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  rtl          7 of 7 items passed, 1096 s
           note: not a full proof: 620 of 17470 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 2282 s
           note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 192 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thrift_bf_u65: 31 passed; not applicable: rebuilt, levels, record
   ...
   PASS  utilization  65.57 % = 631830 / 963587 um2 (limit 66.9 %, sized for 65 %)
   PASS  clk slow skew limit      register skew 0.140 ns, at most 0.150 ns (CHECK_SKEW_MAX_NS)
   PASS  clk fast registers       5484 pins, insertion min 0.571, mean 0.621, max 0.678 ns, skew 0.106 ns
   PASS  Metal2       region 24287 / 35779 tracks = 67.9 % (limit 90 %), ...
   scan chain 3  ok   1389 flops and 0 lockup latches in the chain file, walking one out after 1389 cycles, ...
   PASS  fast output_min beam_tdata   32 bits, model 0.858 to 0.975 ns, worst beam_tdata[1] ..., +0.6 ps optimistic (limit 10 ps)
   check-views: PASS, 6 sessions
   POWER WINDOW PASS
   stave_      69.90 fF at stave_tdata[14] (inner net net4994): net5004 23.06, net5400 22.47, net5202 12.19
   signoff-u65: 13 passed, 0 failed

Its figures: setup +1.254 ns, hold +0.11721 ns, power 40.084 mW in the
frames window, 1,048 frame cycles, 27,648 cells at synthesis, routed cell
area 631,830 um^2, die 1,792,337 um^2 (the sign-off rounds it to
1.7923e+06). The record wrote the 14 rows of ``thrift_bf_u65`` into
``runs/signoff.csv``. All 13 own steps passed on the derivative's layout:
views, the sign-off run, the floorplan and scan check, equivalence of the
routed netlist with its chains, scan shift through the four chains, the
four-state, reset edge and STALL checks, the hold gate, the layout checks
(congestion, utilization, clock tree at both corners, exceptions), the
views check in six sessions of one corner each, the views against
release 2.1's, the power window, the power report and the port coupling.
The views check reads every port arc of the model within 2.2 ps of the
routed design at both corners; the most optimistic is stave_tdata[26]'s
setup at the slow corner, 1.5 ps (15.8 ps in rel-u1).

9.3 Release bars on the same build (rel-u2r)
--------------------------------------------

Run rel-u2r ran ``signoff run signoff/thrift_bf_u65.toml --release -j 8``
in the same clone on rel-u2's build, right after it, with the record rows
that rel-u2 had written. It took 15 min 58 s (the DRC 12 min 55 s):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 638 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on TopMetal1; VSS over its 24 pin shapes on TopMetal1
   PASS  drc          3 of 3 items passed, 775 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=1048 synth_cells=27648 die_area_um2=1.7923e+06 core_area_um2=1.7457e+06 cell_area_um2=6.3183e+05 wire_length_um=1.6575e+06 power_mw=40.084 period_ns=8.51 setup_slack_ns=1.254 hold_slack_ns=0.11721 timed_endpoints=24399 exceptions=19 excepted_endpoints=144 max_delays_ns=8.51
   SIGNOFF PASS thrift_bf_u65: 32 passed; not applicable: rebuilt, levels

The IR analysis wrote a worst drop of 0.918 mV on VDD (0.0765%) and
0.675 mV on VSS (0.0563%) at 1.2 V, and the shift mode's worst setup
slack at the slow corner is +16.58 ns (``timing/shift`` of the run).

9.4 Targets
-----------

The table holds each target of the job against its measured figure,
with the commit and run that gave it. The README's table of the derivative
is taken from it.

.. csv-table::
   :header: Target, Limit, Measured, Commit, Run, Status

   Die area, "at most 1,849,564 um2 (locked); the frozen outline as a goal that never grows", "1,792,337 um2, 1,693.44 x 1,058.40 um, 22.5% under release 2.1's 2,311,956 um2", "9d07e18, b1d387b", "ur-1, rel-u2", closed
   "Notch and free area, for the chip", reported, "notch 677.28 x 476.28 um from 1,016.16, 582.12 um; free area 963,587 um2", 9d07e18, "ur-1, rel-u2", closed
   "Trial routed cell area, by class", "under about 652,940 um2", "625,463.6 um2: logic 568,034.2, buffers and repair 27,225.1, hold 4,405.4, spares 4,829.9, clock tree 20,969.0 (the earlier classes)", 9d07e18, ut-1, closed
   "Outline rule and floorplan check as level settings (U1)", "release 2.1's values as defaults; fails once with them on the derivative", "check prints its rule; release 2.1's rule fails the derivative at 65.79% against 46% +- 1", b1d387b, "ci-u2 (make u65-floorplan-rule-check)", closed
   "Synthesized netlist against release 2.1's", "byte for byte or equivalent; no RTL, bench or test file changes", "byte for byte, md5 3c77cd3d (make u65-netlist-check)", b1d387b, ci-u2, closed
   "Five earlier final DEFs after the change", byte for byte, "fc61694f, 40368c45, 5c3d4978, e14100ac, f88cbeac; fc61694f and e14100ac again at b1d387b", "a91470b, 676e60e, b1d387b", "defs-u2, defs-u3, so-l4v, so-20v", closed
   "Placed timing, slow corner, every path group, before the first routing", at least +0.40 ns, "+1.375 ns (lane) worst; SRAM read +1.335 ns with ideal clocks", 9d07e18, ur-1, closed
   "Floorplan: banks, output registers, pins by edge in release 2.1's order", "3 on top in R0, 5 on the bottom in MX; within 30 um; frozen ports and pin order, no except", "14 of 14; farthest register 27.3 um; frozen 2 of 2", b1d387b, rel-u2, closed
   "Scan: four chains, lockup latch, shift through every chain", "balanced within one flop", "1,388 to 1,389 flops, one lockup latch; 4 of 4 chains shift with 0 wrong and 0 unknown bits", b1d387b, rel-u2, closed
   "Register skew, slow corner, beside the tree builder's estimate (U2)", at most 0.15 ns, "0.140 ns (estimate 0.121 ns); fast 0.106 ns", "17dd61c, b1d387b", "ur-6, rel-u2", "closed, 10 ps of margin"
   "clk insertion at both corners beside release 2.1's", reported; latest register at most 1.8 ns, "registers 1.308 to 1.448 ns slow, 0.571 to 0.678 ns fast; Liberty clk 1.122 to 1.412 ns and 0.519 to 0.665 ns (release 2.1: 1.162 to 1.388 ns and 0.492 to 0.611 ns)", "17dd61c, b1d387b", "ur-6, rel-u2", closed
   "SRAM rule: each bank output register clocked after its SRAM", "at least 0 ns, both corners", "at least 0.088 ns slow, 0.034 ns fast", b1d387b, rel-u2, closed
   "Global route, crossbar region per layer", "no overflow; at most 90%", "0; Metal2 67.9% (release 2.1: 53.1%)", b1d387b, rel-u2, closed
   "Setup slack, func, slow corner; every mode", "at least +0.43 ns; at least 0", "+1.254 ns (SO); shift +16.58 ns", b1d387b, rel-u2, closed
   "Hold slack, both corners, every mode", "at least 0, and the flow's 0.1 ns margin", +0.11721 ns (SO), b1d387b, rel-u2, closed
   Spare cells, 352 in 11 clusters, 352 in 11 clusters, b1d387b, rel-u2, closed
   "Routed utilization over the free area", at most 66.9% (frozen 64.91% plus two points), "65.57% (631,830 um2)", b1d387b, rel-u2, "closed, 1.33 points left"
   IR drop per rail on the derivative's grid, at most 3%, "0.0765% VDD, 0.0563% VSS (0.918 and 0.675 mV)", b1d387b, rel-u2r, closed
   "Power in release 2.1's frames window (from 20,860 ns)", "at most 40.31 mW (locked); typical SRAM model", "40.084 mW (release 2.1: 40.119 mW); SRAMs 17.981 mW", b1d387b, rel-u2, closed
   "Frame, by the workload run", "1,048 cycles; at most 2,350", "1,048", b1d387b, rel-u2, closed
   "Function on the routed netlist", "locked bench unchanged; coverage and mutant bars; equivalence, gate level, four-state, reset edge, STALL, scan shift, hold gate", "bench 16 of 16, coverage 3 of 3 (100% lines and branches), mutants 2 of 2, faults 4 of 4, equiv 6 of 6, rtl 7 of 7 (620 of 17,470 points by random cycles), gatesim 24 of 24; own steps passed", b1d387b, rel-u2, closed
   "Hand-off views and their check", "GDS, LEF, Liberty both corners, netlist, SPEF both corners, SDC per mode; model within 10 ps (optimistic)", "written into build/u65/views; every arc within 2.2 ps, six sessions of one corner each", b1d387b, rel-u2, closed
   "Whole sign-off, clean checkout without history, empty HOME, with the record", "SIGNOFF PASS and every own step", "SIGNOFF PASS thrift_bf_u65, 31 passed; 13 of 13 own steps; 14 record rows written; final DEF 4a6b3224", b1d387b, rel-u2, closed
   "Release bars on the same build", SIGNOFF PASS with ``--release``, "SIGNOFF PASS thrift_bf_u65, 32 passed, record 16 of 16", b1d387b, rel-u2r, closed
   "Other products' sign-offs", "release 2.1, the grade, the four-lane and deep-history derivatives PASS; release 2.0 OPEN on power alone", "so-21v, so-g150v, so-h64v SIGNOFF PASS (a91470b); so-l4v SIGNOFF PASS; so-20v SIGNOFF OPEN on power alone (b1d387b)", "a91470b, b1d387b", "so-21v, so-g150v, so-h64v, so-l4v, so-20v", closed
   README, "short: one table a product, status in a few lines", "from over 800 lines to about 280", b1d387b, "(reading)", closed
   "Continuous integration, fresh clone, empty HOME", "under 20 minutes; the derivative's synthesis, placement, floorplan, equivalence and early sign-off", "41 passed, 0 failed in 17 min 2 s (1,022 s), only PATH and an empty HOME in the environment, beside a whole sign-off; again 41 of 41 in 15 min 1 s at 132858e", "b1d387b, 132858e", "ci-u2, ci-u3", closed

9.5 Status and open items
-------------------------

The compact derivative is signed off: SIGNOFF PASS with every own step
(rel-u2) and the release bars on the same build (rel-u2r), from a clean
checkout without history and with an empty HOME. Items 1 to 14 of the job
are closed as the table in section 9.4 gives them. These stay open or
listed:

* Register skew is 0.140 ns against 0.15 ns, 10 ps of margin; the routed
  figure lies 19 ps above the tree builder's estimate, from the leaf wires
  (section 5). Release 2.0, the grade and the deep-history derivative read
  0.142, 0.147 and 0.144 ns.
* Crosstalk is not analysed on any product. The largest port-net coupling
  is 69.90 fF one cell in from stave_tdata[14], against release 2.1's
  44.95 fF (Thrift-BF Integration Notes, section 18.5); the timer counts
  it as load only.
* The routed skew pass (``flow/eco_skew.tcl``) is a step of the flow that
  repairs the skew and puts in the clk port buffer; the clock tree check
  and the views check are what hold the result, and no check of its own
  tests the pass.
* The routed cell area is 6,367 um^2 over the frozen 625,463.6 um^2, so
  1.33 of the two points of growth are left for later ECOs.
* The beam adder's 0.050 mW more than in release 2.1 was not traced.
* The trial ut-1's cell classes are under the earlier patterns, which
  counted its reg_clk delay chain as logic (section 6); ut-1 was not
  counted again.
* The power figure rests on the SRAMs' typical model; the SRAMs are black
  boxes in DRC and LVS; the sign-off's DRC did not check density.
* 620 of 17,470 compare points of the RTL check rest on 20,000 random
  cycles, as in release 2.1 (618 there).
* Carried from release 2.1 and the other products, unchanged by this job:
  mutant 15 changes no output and is set aside; STALL under backpressure is
  tested by its own bench alone; release 2.0's power goal stays missed;
  releases 1.0 and 1.1 are not signed off again; the deep-history
  derivative's registers run paces STALL at release 2.1's rate.
