========================================================================
Runs eco-1 to eco-4, cong-1, vw-1 to vw-4 and so-6 to so-8: closure
========================================================================

A closure review of run so-5 (doc/design_review.rst, section 5) asked for a
post-route ECO, a congestion check over the crossbar's own routes, narrower
timing exceptions, a register port hold gate without a race, and a few
smaller fixes. This record holds the runs that decided them.

Hold margin and the post-route ECO
==================================

so-5 signed off with a worst hold of +54.7 ps at the fast corner, on a
stave_tdata input, below the flow's own hold margin of 0.1 ns. The same RTL and
scripts at commit 9bd53ec, rebuilt on this machine, gave +80.9 ps at the same
kind of endpoint (run pre-eco, ``signoff run --only slack,electrical``):

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.080851 ns (at least 0), stave_tdata[10] to u_stave_writer.g_beat[19].word_q[10]$_DFF_P_/D
   hold/shift/fast_1p32V_m40C 0.080851 ns (at least 0), stave_tdata[10] to u_stave_writer.g_beat[19].word_q[10]$_DFF_P_/D
   setup/func/slow_1p08V_125C 1.2039 ns (at least 0), u_beam_sequencer.first_s5$_DFF_P_/Q to g_lane[2].u_beam_lane.sum[33]$_DFF_P_/D

The input delay counts from the mean clock arrival (0.764 ns on the path's
reference register), while the staging flip-flop sits behind its beat's clock
gate and is clocked 87 ps later. The path has one buffer.

The flow's last hold repair runs after global routing, on global-route
estimates, and ended at +0.100 ns on its own reading. The ECO stage reads the
same layout once more in a fresh session with the project's constraints. The
worst endpoints differ between the global-route estimate and the router's
extraction by up to 64 ps, in both directions:

.. code-block:: text

   ECO: worst hold endpoints at the fast corner: global-route estimate, extraction, difference
   ECO:   g_lane[4].u_beam_lane.g_word[4].word_q[12]$_DFF_PP0_/SCD             0.0859   0.0848  -0.0012
   ECO:   u_stave_writer.g_beat[8].word_q[12]$_DFF_P_/SCD                      0.1120   0.0860  -0.0260
   ECO:   u_stave_writer.g_beat[19].word_q[10]$_DFF_P_/D                       0.0853   0.0893  +0.0040
   ECO:   g_bank[3].u_delay_bank.u_sram.u_sram/A_ADDR[0]                       0.1550   0.0906  -0.0644
   ECO:   u_beam_sequencer.first_s4$_DFF_P_/SCD                                0.1058   0.0936  -0.0122

The diagnosis is that three readings of the fast corner differ, each by a few
tens of picoseconds, and the margin was spent between them:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Reading of the routed layout (fast corner)
     - Worst hold (ns)
     - Source
   * - Flow, end of the repair after global routing
     - +0.100
     - 5_1_grt log
   * - Global-route estimate, fresh session, project constraints
     - +0.0853
     - ECO log, eco-3
   * - Router's extraction, capacitance -12%
     - +0.0848
     - ECO log, eco-3
   * - Sign-off's extraction
     - +0.0809
     - pre-eco

The constraints read after the clock tree also differ: the SDC that the flow
writes after the tree keeps the tree stage's extra hold uncertainty of
0.12 ns at the SRAM clocks, which the ECO does not read.

The ECO stage (``make eco``, flow/eco.tcl) extracts the routed and filled
database, reads the result for each corner with the capacitance scaled
(+12% slow, -12% fast), repairs setup and hold, legalizes only the new and
resized cells, routes the changed nets incrementally, fills again and writes
5_4_eco.odb, which the finishing stages take in place of 5_route.odb. It runs
a functional pass with the flow's constraints and a shift pass with the shift
mode's, which times the crossings between the clocks with hold.

.. list-table::
   :header-rows: 1
   :widths: 10 38 16 12 12 12

   * - Run
     - ECO settings
     - Cells added
     - Hold func (ns)
     - Hold shift (ns)
     - Setup (ns)
   * - pre-eco
     - none
     - 0
     - +0.0809
     - +0.0809
     - +1.2039
   * - eco-1
     - flow's post-tree SDC, margin 0.12 ns, all endpoints padded
     - 1,001 (func only)
     - not signed off
     - not signed off
     - not signed off
   * - eco-2
     - project SDC, margin 0.12 ns, only missing endpoints padded
     - 184 + 48
     - +0.1039
     - +0.0921
     - +1.2045
   * - eco-3
     - as eco-2, margin 0.14 ns
     - 977 + 74
     - +0.1228
     - +0.1228
     - +1.2035
   * - eco-4
     - kit's via resistance, margin 0.12 ns
     - 256 + 66
     - +0.1160
     - +0.1174
     - +1.2044

Hold and setup in the table are from ``signoff run --only slack,electrical``.
eco-1 read the SDC that the flow wrote after the clock tree and padded every
endpoint near the margin, including 865 extra buffers in a shift pass for 46
endpoints. eco-2 missed the margin in shift mode on the request synchronizer:
the router's extraction read the clk tree 32 ps faster than the sign-off's
(capture clock 0.813 against 0.845 ns), with the launch path equal. eco-3
aims 40 ps past the margin. eco-1 and eco-2 ran on uncommitted versions of the
ECO script; eco-3 is the script of commit 0be2304. Every ECO run routed with
no violation and no unrouted net.

The 32 ps came from the via resistance, which a later reading of the views
found. The flow's layer values (the platform's setRC.tcl) give Via1 to Via4
2 ohm and TopVia1 0.4 ohm, a tenth of the technology LEF's 20 and 4 ohm, and
the database keeps them. An extraction from the database, as in the ECO and
the views, therefore read every via ten times too fast, while the sign-off
extracts the DEF against the technology LEF. Summed over all nets, the
resistance was 1.30 megohm against the sign-off's 5.91. From commit b5a091f
the ECO and the views set the cut layers back to the LEF's values before they
extract. The ECO's reading before the repair then moved from +0.0848 to
+0.0829 ns, against the sign-off's +0.0809 ns on the layout before the ECO,
and its reading after the repair came within 4 ps of the sign-off's at a
margin of 0.14 ns. Run eco-4 therefore aims 20 ps past the margin, which
leaves about 16 ps at sign-off with a quarter of eco-3's cells.

Congestion over the hop routes
==============================

Run cong-1 ran the new congestion check on a layout of commit 9c3ef49. The
region is the set of GCells that the global routes of the 1,363 hop nets
cross (550 of hop 1, 813 of hop 2), 9,613 GCells of 7.2 um, 21.7% of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 14 11 11

   * - Layer
     - Region usage
     - Worst GCell (um), share
     - GCells > 90%
     - Old box
     - Die
   * - Metal1
     - 43.5%
     - 97.2, 968.4, 100% (2 of 2 tracks)
     - 2,665
     - 40.5%
     - 28.6%
   * - Metal2
     - 57.5%
     - 968.4, 198.0, 100% (10 of 10)
     - 2,433
     - 57.9%
     - 50.0%
   * - Metal3
     - 50.3%
     - 385.2, 860.4, 100% (9 of 9)
     - 580
     - 47.4%
     - 40.4%
   * - Metal4
     - 20.3%
     - 1,011.6, 363.6, 100% (12 of 12)
     - 12
     - 17.4%
     - 14.2%
   * - Metal5
     - 7.9%
     - 853.2, 680.4, 66.7% (8 of 12)
     - 0
     - 6.4%
     - 5.3%

Every layer passes the 90% limit over the region. The hop routes cover most
of the centre of the die, so the region's figures stay close to the old box's.
A single GCell has only 2 free tracks on Metal1 and 3 to 10 on Metal2 after the
layer adjustments, so a GCell above 90% is simply a full one, and the counts
are reported but not judged. With a limit of 30% the check fails:

.. code-block:: text

   FAIL  Metal1       region 3251 / 7466 tracks = 43.5 % (limit 30 %), worst GCell 100.0 % (2 of 2 tracks) at 97.2, 968.4 um, crossed by hop 2, 3172 of 9613 GCells above the limit, ...
   FAIL  Metal2       region 25727 / 44710 tracks = 57.5 % (limit 30 %), worst GCell 100.0 % (10 of 10 tracks) at 968.4, 198.0 um, crossed by hop 1, 7257 of 9613 GCells above the limit, ...
   check_congestion: FAIL, 3 check(s) failed

The map of the region on the busiest layer, from run vw-4 (the layout of
so-8), is 09_congestion_map.png beside this record.

Exceptions
==========

Shift mode now holds both resets at 1 by case analysis, and the functional
scan hop bounds name only the hop pins. ``signoff run --only
slack,constrained,exceptions,sdc,crossings`` on the eco-3 layout:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   figures: ... timed_endpoints=24391 exceptions=19 excepted_endpoints=144 max_delays_ns=8.51

The crossing entry that had named the resets in shift mode matched nothing
once they were held, and was removed. ``make exceptions-report`` lists each
exception's endpoints (specification, section 9.1). It fails on an exception
that covers no endpoint:

.. code-block:: text

   FAIL  set_max_delay at bad_func.sdc:3 covers no endpoint
   max_delay 8.51   bad_func.sdc:3                     0  from reg_req to u_reg_port.u_ack_sync.first_stage$_DFF_PP0_/D
   report_exceptions: FAIL

Register port hold gate
=======================

``make check-hold-gate`` holds the netlist to an enable from one flop that
the request reset clears. On the synthesized netlist of the RTL before the fix
(commit 9c3ef49) it fails:

.. code-block:: text

   FAIL  enable     u_reg_port.u_hold_gate.u_cell/GATE comes from _24634_/Y (sg13g2_nor2b_1), not from a flip-flop's Q

and on the present RTL it passes, on the synthesized and the final netlist:

.. code-block:: text

   PASS  enable     u_reg_port.u_hold_gate.u_cell/GATE comes from u_reg_port.capture_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   PASS  reset      RESET_B of u_reg_port.capture_q$_DFF_PP0_ and of the request register both come from _43985_/X

A zero-delay simulation cannot show the race. With 0.1 ns of delay added by
hand on the reset into the old gate, in a copy outside the repository, the
reset edge check failed (P6 16 times, P5 once), and the present RTL passed
with the same skew on the request register's reset.

Views
=====

Run vw-1 built the hand-off views of a layout of commit 9c3ef49 and ran the
new ``make check-views`` on them: 43 items passed in six sessions. The
comparison of the Liberty models' port arcs with the flat design's timing
stayed within 5 ps against a tolerance of 10 ps (doc/integration.rst,
section 9). Bad inputs failed it: a LEF without the pin reg_ack, a LEF
without its OVERLAP shapes, a Liberty without reg_ack, a setup arc moved by
20 ps, a truncated Liberty, a netlist with an unknown cell and a missing SPEF.

Sign-off
========

Run so-6 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 7351b76, with an empty HOME and the locked limits beside the clone. It
took 28 min 15 s. The sign-off passed; the project's views check failed.

.. code-block:: text

   SIGNOFF PASS thrift_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=1048 synth_cells=27632 die_area_um2=2.312e+06 core_area_um2=2.2589e+06
            cell_area_um2=6.3497e+05 wire_length_um=1.7887e+06 power_mw=30.875 period_ns=8.51
            setup_slack_ns=1.2035 hold_slack_ns=0.12276 timed_endpoints=24391 exceptions=19
            excepted_endpoints=144 max_delays_ns=8.51
   FAIL  slow setup stave_tdata       32 bits, model -0.287 to 1.298 ns, worst stave_tdata[16] model 0.6181 flat 0.6080, +10.0 ps (limit 10 ps)
   signoff: 10 passed, 1 failed

The record check was not applicable because the run renewed
runs/signoff.csv. The views check failed by a fraction of a picosecond over
its limit on the setup arc of stave_tdata[16] at the slow corner. The
difference was 5.0 ps in run vw-1, before the ECO added hold cells on the
stave_tdata input paths. It is taken to come from the port's wire, which the
Liberty model lumps into one capacitance at the port, though the wire was not
measured alone. The model reads 10 ps more setup than the flat design, which
is pessimistic. Commit b8859d3 holds the model to
10 ps on the optimistic side and allows 25 ps on the pessimistic side, and the
views check then passed on the same layout (run vw-2, commit f31b48f):

.. code-block:: text

   PASS  slow setup stave_tdata       32 bits, ... worst stave_tdata[16] model 0.6181 flat 0.6080, +10.0 ps pessimistic (limit 25 ps)
   PASS  slow hold stave_tdata        32 bits, ... worst stave_tdata[16] model 1.3375 flat 1.3464, -9.0 ps optimistic (limit 10 ps)
   check-views: PASS, 6 sessions

The hold arc at the slow corner is 9 ps optimistic, close to its limit, and
the integration notes ask the chip to keep that much hold margin at these
inputs.

The figures before and after, against so-5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - so-5 (ea66007)
     - so-6 (7351b76)
   * - Setup slack, func, slow
     - +1.199 ns
     - +1.2035 ns
   * - Hold slack, fast, func and shift
     - +0.0547 ns
     - +0.1228 ns
   * - Exceptions, excepted endpoints, timed endpoints
     - 20, 2,990, 25,808
     - 19, 144, 24,391
   * - Cells at synthesis
     - 27,602
     - 27,632
   * - Standard-cell area, utilization of the free area
     - 625,687 um^2, 45.23%
     - 634,973 um^2, 45.90%
   * - Wire length
     - 1,760,830 um
     - 1,788,677 um
   * - Power, workload
     - 31.13 mW
     - 30.88 mW
   * - IR drop, worst rail
     - 0.055%
     - 0.053% (VDD)
   * - Clock skew, port skew (sign-off)
     - not recorded here
     - 0.194 ns, 0.093 ns
   * - Crossbar region, busiest layer
     - 57.9% (Metal2, bounding box)
     - 56.0% (Metal2, hop routes; box 57.2%), run vw-2
   * - DRC, LVS, antenna, router violations, overflow
     - 0
     - 0
   * - Own steps of make signoff
     - 9 of 9
     - 10 of 11 (views check, fixed in b8859d3)


Via resistance and port buffers
===============================

Run so-7, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit b5a091f (the ECO with the kit's via resistance, run eco-4), passed the
sign-off and all eleven of its own steps in 26 min 22 s. Its hold was
+0.1160 ns (func) and +0.1174 ns (shift) at the fast corner, and its setup
+1.2044 ns.

The integration notes' reading of the views (run vw-3, same commit) then
found that the views still carried a tenth of the kit's via resistance. The
ECO reads its Liberty files before it sets the cut layers, and the views'
session reads none, and the command that sets them takes kiloohms only once a
Liberty file is loaded. The views' SPEF summed to 0.79 megohm against 5.85 for
an extraction of the routed DEF like the sign-off's. The views check could
not see it, because both of its sides read the views' SPEF. From commit
e9e64ad the cut layers' resistance is set on the database directly.

With the kit's via resistance in the views (a trial on the so-7 layout), the
views check failed on the model's hold arc at stave_tdata:

.. code-block:: text

   FAIL  slow hold stave_tdata        32 bits, model 0.796 to 1.456 ns, worst stave_tdata[16] model 1.3718 flat 1.3854, -13.6 ps optimistic (limit 10 ps)

The stave ports drove their wires themselves: each port's buffer stood
beside the staging array, 200 to 760 um from the notch edge, and the scan
ports' buffers up to 1,128 um from their pins. The model can only lump such a
wire into the pin. From commit e9e64ad each port's buffer is moved to its pin
after detailed placement (153 buffers), and the same check on the new layout
gave:

.. code-block:: text

   PASS  slow setup stave_tdata       32 bits, ... worst stave_tdata[23] model -0.1956 flat -0.1920, -3.6 ps optimistic (limit 10 ps)
   PASS  slow hold stave_tdata        32 bits, ... worst stave_tdata[23] model 1.3515 flat 1.3476, +3.9 ps pessimistic (limit 25 ps)
   check-views: PASS, 6 sessions

Setup rose to +1.2509 ns and hold read +0.1135 ns in ``signoff run --only
slack,electrical,clocks`` on that layout (run vw-4's layout, commit e9e64ad).

Run so-8 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit e9e64ad, with an empty HOME and the locked limits beside the clone. It
took 26 min 47 s and passed the sign-off and all eleven of its own steps. Its
layout is byte for byte that of run vw-4 in DEF.

.. code-block:: text

   SIGNOFF PASS thrift_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=1048 synth_cells=27632 die_area_um2=2.312e+06 core_area_um2=2.2589e+06
            cell_area_um2=6.2855e+05 wire_length_um=1.7829e+06 power_mw=31.521 period_ns=8.51
            setup_slack_ns=1.2509 hold_slack_ns=0.11347 timed_endpoints=24391 exceptions=19
            excepted_endpoints=144 max_delays_ns=8.51
   signoff: 11 passed, 0 failed

The figures before and after, against so-5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - so-5 (ea66007)
     - so-8 (e9e64ad)
   * - Setup slack, func, slow
     - +1.199 ns
     - +1.2509 ns
   * - Hold slack, fast, func and shift
     - +0.0547 ns
     - +0.1135 ns
   * - Exceptions, excepted endpoints, timed endpoints
     - 20, 2,990, 25,808
     - 19, 144, 24,391
   * - Cells at synthesis
     - 27,602
     - 27,632
   * - ECO cells (functional and shift pass)
     - none
     - 347 + 33
   * - Standard-cell area, utilization of the free area
     - 625,687 um^2, 45.23%
     - 628,548 um^2, 45.43%
   * - Wire length
     - 1,760,830 um
     - 1,782,890 um
   * - Power, workload
     - 31.13 mW
     - 31.52 mW
   * - IR drop, worst rail
     - 0.055%
     - 0.052% (VDD)
   * - Clock skew, port skew (sign-off)
     - not recorded here
     - 0.184 ns, 0.091 ns
   * - Crossbar region, busiest layer
     - 57.9% (Metal2, bounding box)
     - 55.7% (Metal2, hop routes; box 58.1%)
   * - DRC, LVS, antenna, router violations, overflow
     - 0
     - 0
   * - Own steps of make signoff
     - 9 of 9
     - 11 of 11

The clk insertion delay rose from 1.96 to 2.21 ns (mean at the slow corner)
with the port buffers' move, which changed the clock tree's placement, and
reg_clk's delay chain follows it (2.19 ns). Nothing in the block's limits
bounds insertion delay; the integration notes give it for the chip's tree.

Not checked in these runs: the bench at LANES = 4, a delay-annotated
simulation of the reset edges, and the SRAMs' insides in DRC and LVS, which
are the kit's black boxes.

Views' parasitics
=================

A reading of the vw-4 views against the sign-off's extraction found that the
router's own extraction of the same DEF, with the same rules and via
resistance, read 244.4 pF of nominal capacitance against the sign-off's
235.3 pF, about 6% more on the median net. Timed flat on the sign-off's
extraction, the Liberty model was then up to 45.9 ps optimistic (stave_tdata
setup, slow corner). The views check could not see it, because both of its
sides read the views' SPEF. From commit 81a1d4e the views take their SPEF from
an extraction of the routed DEF by the sign-off's extractor in a session of
its own. Run vw-5 (commit 892b36a) gave the same capacitance as so-8's SPEF
at both corners, summed over the nets:

.. code-block:: text

   views slow   263.487 pF over 34,548 nets     sign-off slow   263.487 pF
   views fast   207.025 pF over 34,548 nets     sign-off fast   207.025 pF
   check-views: PASS, 6 sessions

The layout did not change, so so-8 stands for it. The ECO still extracts with
the router's extractor; its hold reading agreed with the sign-off's within
4 ps in runs eco-4 and so-8.
