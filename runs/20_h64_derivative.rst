=====================================================================
Runs fc-h1 to rel-h1: deep-history derivative, function to sign-off
=====================================================================

These runs build the deep-history derivative ``thrift_bf_h64`` (Thrift-BF
Specification, section 17): the testbench and the project's own benches
that learn the history depth from CONFIG.HISTORY, the RTL as patches over
release 2.1, the first synthesis, the outline, placement, clock tree and
routing, and the sign-off. Timing figures are at the slow corner with OCV
and uncertainty unless a corner is named. "Open timer" marks ``make
h64-timing-groups``, "flow" the layout flow's own timer, and "SO" the
sign-off command.

1 Function (fc-h1, fc-h2, pw-h1)
================================

The testbench reads CONFIG after the first bank clear and takes the depth's
delay field, range rule, clear length, stave_tready rise, ID and CONFIG
from it. The rise is recorded and judged once the depth is known, because
the first register read is served only after the clear (K3). Its model
keeps a ring of 128 sets (K4). At depth 64 it puts junk in bits 31:22 only,
runs a directed check of bit 21 at the end of the random run, and runs the
vector sets ``deep_basic`` (80 frames, every delay 0 to 63 once, the wrap
of slot 63 to 0) and ``deep_history`` (72 frames, d = 63 with f = 0 against
d = 62 with f = 8, zero beams exactly up to frame 62) after a reset each.
The model and the vector generator take the depth as a parameter, and the
existing sets are written byte for byte as before.

At depth 32 the 48 testbench logs of releases 2.0 and 2.1, the grade and
the four-lane derivative (12 runs each) are unchanged line for line against
the logs of the bench before the change, except Verilator's own line
numbers and times. The 15 logs of the four-state, reset edge and STALL
benches of the same products are unchanged line for line.

Run fc-h1 (``make h64-function-check``, commit 1983f77) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 240 s
   figures: bench_frame_cycles=1048

Mutants 1, 8, 10 and 17 were set aside by the sign-off's rule, as for
release 2.1. Runs fc-h2 are the own benches on the derivative's copy at
8.51 ns: four-state on the RTL and the synthesized netlist (stave_tready
at edge 1,026, ID 54424603, CONFIG 00000108), reset edge P1 to P6, and the
STALL bench at one set per 1,175 cycles with 16 overrun sets, sets 14 to
21 held and case d clear, 34 sets and 4,352 beams against the model (K2).
Run pw-h1 fixed the power window on the derivative's RTL before any layout:
from 25,240 ns, the last coefficient acknowledge falling at 25,233 ns and
the first stave beat at 25,253.425 ns, the six frames filling 98.5% of it.

Each new guard was seen to fail once, in a scratch copy: HISTORY read as
2, the bench taking depth 64 on a depth-32 design, a rise one edge late at
both depths, ID 0x5442_4602 on the derivative, bit 21 dropped from the
RTL, the ring back at 64 sets, the old delay field at depth 64, a clear of
1,023 addresses, the range rule at d = 31, eight overrun sets on the
derivative, a stave period of 1,000 cycles, and the four-state bench at 11
ns.

2 RTL and first synthesis (syn-h1, eq-h1)
=========================================

The RTL is four patches over release 2.1's copy, each a width or a value
(specification section 17.8). Run syn-h1 synthesized it at commit c66c3d3.
The table gives cells by unit, each unit kept, against release 2.1's RTL
synthesized the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 2.1
     - thrift_bf_h64
     - Change
   * - stave_writer
     - 4,322
     - 4,332
     - +10
   * - beam_sequencer
     - 515
     - 601
     - +86
   * - stave_crossbar
     - 1,140
     - 1,191
     - +51
   * - beam_lane, 8
     - 19,531
     - 19,609
     - +78
   * - beam_adder
     - 1,602
     - 1,570
     - -32
   * - reg_port and top
     - 717
     - 721
     - +4
   * - reset_sync, delay_bank, beam_fifo
     - 6, 240, 393
     - 6, 240, 393
     - 0
   * - All units
     - 28,466
     - 28,663
     - +197
   * - Registers
     - 5,553
     - 5,629
     - +76

The flat netlist holds 27,775 cells (27,648 for release 2.1), against the
ceiling of 58,000. Synthesis estimated the SRAM read into the bank output
register at +0.140 ns with its layout estimate, against +1.463 ns less
0.905 ns for release 2.1, and the SRAM address paths at about +6.36 ns.
Run eq-h1 proved the netlist equal to the RTL (``make -C build/h64/src
equivalence``, the eight SRAMs compared at their pins), and a planted
range fault made it fail. The sign-off's rtl, structure, crossings, macros
and size checks passed (run pre-h1, 7, 7, 7, 7 and 2 items).

3 Outline and placement (hr-1, hp-1)
====================================

Run hr-1 laid the derivative out in an outline sized for an estimate of
640,000 um2 and routed it, to measure the standard-cell area. It held
631,698 um2 in 34,145 cells without fill. That figure sizes the frozen
outline: 2,074.56 x 1,296.54 um (W/H 1.6001), notch from (1,244.64,
714.42) um, free area 1,374,350 um2, 45.96% utilization by the sizing
area. hr-1 itself routed with no violations and no overflow, the flow's
setup at +0.321 ns (SRAM read of bank 3) and hold at +0.120 ns, and
register skew 0.149 ns.

Run hp-1 placed the frozen outline. The project's floorplan check passed
13 of 13: banks 0 to 3 in R0 on the top core edge, 4 to 7 in MX on the
bottom edge right of the pin field, the farthest output register 29.7 um
from its data pin, 4 chains of 1,407 or 1,408 flops, 352 spares in 11
clusters. The congestion estimate had no overflow and Metal2 at 57.0% in
the crossbar region. The table gives the worst placed slack by group in
the open timer, at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Slack (ns)
     - Gate of +0.40 ns
   * - lane
     - +0.547
     - PASS
   * - adder
     - +0.929
     - PASS
   * - sram_write
     - +1.048
     - PASS
   * - beam_out, beam_in
     - +1.235, +1.429
     - PASS
   * - stave_in, stave_out
     - +1.619, +3.977
     - PASS
   * - coefficient
     - +2.487
     - PASS
   * - hop_1, hop_2
     - +2.695, +4.802
     - PASS
   * - crossing, register_io
     - +4.392, +9.766
     - PASS
   * - sram_read, ideal clocks
     - +0.423
     - judged after the tree

Mode ``shift`` had +16.041 ns of setup. Hold with ideal clocks was -0.044
ns at the fast corner into the SRAMs' A_DIN, which the tree's repair then
mends. The early sign-off passed lock, constrained (19 of 19), exceptions
(3 of 3) and sdc (23 of 23).

4 Clock tree and SRAM read (hr-2, tr-1, hr-3)
=============================================

Run hr-2 built the tree with a limit of 0.07 ns, against 0.15 ns in hr-1,
to gain skew margin. The tree builder's estimate was 0.058 ns, but every
SRAM pin came level with its output registers, so release 2.0's repair,
which moves a pin up the tree when it comes less than 0.06 ns ahead, moved
all eight. Banks 0 to 2 landed on one sg13g2_inv_2 net far from them. The
routed clock tree check read:

.. code-block:: text

   FAIL  clk slow skew limit      register skew 0.245 ns, at most 0.150 ns (CHECK_SKEW_MAX_NS)
         12     1.255  sg13g2_inv_2           clkbuf_11_6_0_clk
   FAIL  clk slow SRAM early      bank offset min -0.040 ns at g_bank[0].u_delay_bank.u_sram.u_sram

The stage of clkbuf_11_6_0_clk took 0.263 ns with the SRAM loads on it.
Run hr-3 gave each SRAM a branch of its own, as the grade does, tapped and
trimmed to come 0.10 to 0.16 ns ahead of its output registers by the flow's
estimate (0.103 to 0.186 ns as built). The table compares the routed
layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - hr-1
     - hr-2
     - hr-3
   * - Register skew, slow, routed (ns)
     - 0.149
     - 0.245
     - 0.144
   * - SRAM ahead of its output registers, slow (ns)
     - 0.066 or more
     - -0.040 to 0.111
     - 0.120 to 0.234
   * - Flow's setup after the ECO stage (ns)
     - +0.321
     - +0.210
     - +0.475
   * - Flow's hold after the ECO stage, fast (ns)
     - +0.120
     - +0.120
     - +0.120

The SRAM read was never under +0.15 ns routed in the flow's timer, so no
advance was built for it. The branches serve the rule that the bank output
register is clocked after its SRAM, and leave the read +0.10 ns or more
better than a tree without them. Run tr-1 tried a tree limit of 0.04 ns
and a leaf aim of 0.05 ns to gain skew margin: the tree builder built the
same tree (it reports 55.7 ps as passing 40 ps), no leaf buffer fitted
under the latest register, and the routed skew stayed at 0.144 ns. hr-3's
register skew is 6 ps inside the limit, estimated at 0.090 ns at the tree
and 0.144 ns routed, and that margin stays an open item.

5 Sign-off (rel-h1, rel-h1r)
============================

Run rel-h1 is ``make signoff-h64 SIGNOFF_FLAGS=--record`` in a clean clone
of commit cd705a7 without git history, with an empty HOME and the lock
beside it. It rebuilt the copy, its synthesis and the layout (final DEF
f88cbeac, equal to the working build's hr-3) in about 8 minutes on 4
threads, and the sign-off gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 258 s
   PASS  power        4 of 4 items passed, 724 s
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  faults       5 of 5 items passed, 169 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1048 synth_cells=27775 die_area_um2=2.6898e+06 ...
            power_mw=47.096 period_ns=8.51 setup_slack_ns=0.47626 hold_slack_ns=0.11754
   SIGNOFF PASS thrift_bf_h64: 30 passed; not applicable: frozen, rebuilt, levels, record

The whole run took 67 minutes, 50 of them in the DRC's extra rules, which
run on one core each. Of the 12 own steps, 11 passed. The scan shift step
failed: it built the stitched netlist with the 512x16 LEF, which the
top-level design description names, and the DEF's 1024x16 banks were
undefined (ODB-0421). The step now takes the derivative's SRAM
(``SIM_MACRO``), and at commit fe35be9 it passed in the same clone on the
same layout: four chains of 1,407, 1,407, 1,407 and 1,408 flops, 4,246 or
4,249 bits each, none wrong or unknown. The other steps gave:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Result
   * - Floorplan check
     - 13 of 13; placed cells 643,526 um2, 46.82% of the free area
   * - Placed netlist against the RTL
     - equivalent
   * - Four-state (RTL and routed netlist), reset edge, STALL bench
     - pass; stave_tready at edge 1,026; STALL 17 checks at 1,175 cycles
   * - Hold gate of the register port
     - pass on the routed netlist (34,662 cells)
   * - Congestion
     - no overflow; crossbar region Metal2 59.7%, Metal3 54.0%, Metal1
       43.7%
   * - Utilization
     - 46.82% (limit 48%)
   * - Clock tree
     - slow: registers 1.195 to 1.339 ns, skew 0.144 ns; SRAMs 0.120 to
       0.234 ns ahead of their output registers; fast: skew 0.073 ns,
       SRAMs 0.051 to 0.105 ns ahead
   * - Exceptions, both modes
     - pass
   * - Views and their check
     - GDS, LEF, Liberty and SPEF at both corners, netlist, SDC per mode;
       check-views 6 of 6 sessions
   * - Power window on the routed netlist
     - pass, the six frames fill 98.5% of the window from 25,240 ns
   * - Port coupling
     - largest stave_tdata[14], 39.19 fF one cell in; reg 8.92 fF, scan
       6.54 fF, beam 4.76 fF

Run rel-h1r is ``make h64-signoff-step-signoff-run SIGNOFF_FLAGS=--release``
in the same clone on the same build, after the clone was brought to commit
fe35be9, which holds the record rows of rel-h1 and the scan shift fix. It
gave the same figures, the record check passing on them:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  faults       5 of 5 items passed, 193 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thrift_bf_h64: 31 passed; not applicable: frozen, rebuilt, levels

Its IR items read 0.067% (0.804 mV) on VDD and 0.092% (1.1 mV) on VSS.
The DRC took 18 minutes here against 50 minutes in rel-h1, where other
runs shared the machine.

6 Power (pw-h1, rel-h1, pw-21)
==============================

The window was fixed on the RTL before any layout (run pw-h1, section 1).
Run pw-21 is ``signoff run signoff/thrift_bf_eco.toml --only power`` on
release 2.1's layout in the working build (final DEF 40368c45), for the
report by unit beside the derivative's. The table gives ``make
power-report`` of both runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit or group
     - thrift_bf_h64, rel-h1 (mW)
     - Release 2.1, pw-21 (mW)
     - Change (mW)
   * - SRAM macros
     - 24.212
     - 17.982
     - +6.230
   * - Clock tree
     - 4.198
     - 3.600
     - +0.598
   * - Lanes, 8
     - 6.588
     - 6.546
     - +0.042
   * - Delay banks (output registers and gates)
     - 1.152
     - 1.140
     - +0.012
   * - Sequencer
     - 0.850
     - 0.808
     - +0.042
   * - Stave writer
     - 0.558
     - 0.541
     - +0.017
   * - Register port, output FIFO, beam adder
     - 0.324, 0.147, 0.389
     - 0.314, 0.147, 0.389
     - +0.010, 0, 0
   * - Unnamed logic, repair cells
     - 7.019, 1.438
     - 7.080, 1.534
     - -0.061, -0.096
   * - Cells matched to no unit (the SRAM branch cells)
     - 0.190
     - none
     - +0.190
   * - Total
     - 47.096
     - 40.119
     - +6.977

The SRAMs' 6.23 mW come from the larger read and write energies, as the
goal's derivation expects (6.49 mW). The clock tree's 0.60 mW and the
branch cells' 0.19 mW come from the larger die and the SRAM branches. The
derivative stays 1.80 mW under its goal of 48.9 mW. The SRAM figures rest
on the macros' typical model and are estimates.

7 Continuous integration and the other products (ci-h1, ci-h2)
===============================================================

CI now runs two streams side by side: the checkout and the four-lane
derivative in one, and the copies of release 2.1, the grade and the
deep-history derivative in the other, each in build folders of its own.
Run ci-h1 (commit fd20a0b, a fresh clone, empty HOME) took 13 min 52 s and
passed 34 of 35 steps. Its failed step, release 2.0's function check, found
files in its output folder that a first, stopped start of the same run had
left in the same clone path, so it says nothing of the design; ci-h2 at
commit fa48e68 in a new clone passed 35 of 35 in 16 min 49 s.

The flow scripts that the derivative changed (the SRAM setting, the skew
balance moved into ``flow/cts_leaves.tcl``) were checked against the other
products' final DEFs, which must not change. In the working build, release
2.0's (fc61694f), release 2.1's (40368c45) and the grade's (5c3d4978) were
rebuilt at the commits of this record and matched. The four-lane
derivative's (e14100ac) was matched in a scratch build before the skew
balance moved, with the same netlist.

The whole sign-offs of the other products then ran one at a time in
rel-h1's clone at commit fe35be9, without history and with an empty HOME.
The table gives them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Target
     - Run
     - Result
     - Final DEF
   * - ``make signoff``, release 2.1
     - so-21h
     - SIGNOFF PASS thrift_bf_eco, 32 passed, record 16 of 16; own steps
       12 of 12; 52 min 28 s
     - 2.0 fc61694f, 2.1 40368c45
   * - ``make signoff-g150``, the grade
     - so-g150h
     - SIGNOFF PASS thrift_bf_g150, 32 passed, frozen 4 of 4, faults 4 of
       4, record 16 of 16; own steps 13 of 13; 60 min 7 s
     - 5c3d4978
   * - ``make signoff-l4``, the four-lane derivative
     - so-l4h
     - SIGNOFF PASS thrift_bf_l4, 31 passed, faults 1 of 1, record 16 of 16;
       own steps 9 of 9; 38 min 2 s
     - e14100ac
   * - ``make signoff-2.0``, release 2.0
     - none
     - not run again in this session, for time; its final DEF was
       rebuilt in so-21h and its function checks pass in ci-h2
     - fc61694f

Their DRC took 28 to 45 minutes of each run, in the extra rules on one
core each.

8 What failed or was not run
============================

* hr-2 and tr-1 are recorded above. hr-2's tree was replaced, and tr-1's
  settings were not kept.
* The scan shift step of rel-h1 failed on the wrong LEF, and passed on the
  same layout after the fix.
* ci-h1's failed step came from a stopped first start in the same clone
  path.
* The register skew margin of hr-3 is 6 ps.
* Crosstalk was not analysed.
* Release 2.0's whole sign-off was not run again in this session.
* The testbench's registers run paces its STALL check at 20,000 ns a set
  on the derivative too.

9 Targets against results
=========================

The derivative is release 2.1's function with 64 samples of history per
channel in eight RM_IHPSG13_1P_1024x16_c2_bm_bist SRAMs (Thrift-BF
Specification, section 17). Its RTL is release 2.1's with four patches of
widths and values, it reads ID 0x5442_4603 and CONFIG.HISTORY = 1, and one
testbench serves it and every earlier product. Run rel-h1 (section 5) is
``make signoff-h64 SIGNOFF_FLAGS=--record`` in a clean clone of commit
cd705a7 without git history and with an empty HOME, which built the
derivative and wrote its rows of ``runs/signoff.csv``. Its layout's final
DEF f88cbeac equals the working build's (run hr-3). The table gives the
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
   * - Setup slack, every mode, slow corner
     - at least 0
     - +0.4763 ns (SO, func); flow +0.475 ns, at the SRAM read of bank 5
     - cd705a7
     - rel-h1
     - closed
   * - Hold slack, both corners, every mode
     - at least 0.1 ns
     - +0.1175 ns (SO); 250 hold cells in the ECO stage
     - cd705a7
     - rel-h1
     - closed
   * - Every path but the SRAM read, placed
     - at least +0.40 ns
     - lane +0.547 ns, every other group +0.929 ns or more
     - a2118ed
     - hp-1
     - closed
   * - SRAM read, routed, slow corner
     - at least +0.15 ns, an advance only if needed
     - +0.475 ns (flow), so no advance for the read; SRAM branches 0.10
       to 0.16 ns ahead of their output registers by the flow's estimate,
       0.120 to 0.234 ns routed
     - cd705a7
     - hr-3
     - closed
   * - Register skew outside the SRAM branches, slow corner
     - at most 0.15 ns, with more margin than the grade's 3 ps
     - 0.144 ns (1.195 to 1.339 ns); fast 0.073 ns
     - cd705a7
     - hr-3, rel-h1
     - closed, 6 ps of margin
   * - Frame
     - 1,048 cycles, at most 1,175
     - 1,048 cycles
     - cd705a7
     - rel-h1
     - closed
   * - Power in the frames window (from 25,240 ns)
     - at most 48.9 mW (estimate, typical SRAM model)
     - 47.096 mW, SRAMs 24.212 mW
     - cd705a7
     - rel-h1
     - closed
   * - Function: bench, gatesim, equivalence, rtl, coverage, mutants,
       faults
     - pass
     - 16 of 16, 24 of 24, 6 of 6, 7 of 7, 100%, 2 of 2, faults 5 of 5
     - cd705a7
     - rel-h1
     - closed
   * - STALL bench at 1,175 cycles per set, four-state and reset edge
       checks, scan shift
     - pass
     - pass; scan shift 4 chains of 1,407 or 1,408 flops (the step failed
       in rel-h1 on the 512x16 LEF and passed after the fix)
     - fe35be9
     - rel-h1
     - closed
   * - Depth-32 logs of releases 2.0 and 2.1, the grade and the four-lane
       derivative
     - unchanged line for line
     - 48 testbench logs and 15 own bench logs unchanged
     - 1983f77
     - fc-h1, fc-h2
     - closed
   * - Cells, macro area, die area
     - at most 58,000; at least 637,000 um2; frozen
     - 27,775 at synthesis; 637,390 um2; 2,074.56 x 1,296.54 um, 2,689,750
       um2
     - cd705a7
     - rel-h1
     - closed
   * - Utilization, overflow, crossbar region, IR drop
     - at most 48%; 0; at most 90%; at most 3%
     - 46.82%; 0; 59.7% on Metal2; 0.067% (VDD), 0.092% (VSS)
     - cd705a7
     - rel-h1
     - closed
   * - DRC, LVS, antenna
     - none
     - none
     - cd705a7
     - rel-h1
     - closed
   * - Whole sign-off from a clean checkout, empty HOME, with the record;
       the release bars on the same build
     - SIGNOFF PASS; ``--release`` PASS
     - SIGNOFF PASS thrift_bf_h64, 30 passed (rel-h1); with
       ``--release`` on the same build SIGNOFF PASS, 31 passed, record 16
       of 16 (rel-h1r)
     - cd705a7, fe35be9
     - rel-h1, rel-h1r
     - closed
   * - Continuous integration with the derivative's checks, fresh clone,
       empty HOME
     - under 20 minutes
     - 35 of 35 steps in 16 min 49 s, two streams side by side
     - fa48e68
     - ci-h2
     - closed

The derivative is signed off. ``make signoff-h64 SIGNOFF_FLAGS=--record``
from a clean checkout without history and with an empty HOME gave SIGNOFF
PASS of ``thrift_bf_h64`` with 30 items (run rel-h1). ``signoff run
signoff/thrift_bf_h64.toml --release`` on the same build at commit fe35be9,
which holds its record rows, gave SIGNOFF PASS with the release bars and
the record check, 31 passed (run rel-h1r). Its own steps passed, the scan
shift step after its LEF was corrected (section 5). In the same clone at
commit fe35be9 the other products' final DEFs rebuilt byte for byte
(fc61694f, 40368c45, 5c3d4978, e14100ac). ``make signoff`` gave SIGNOFF PASS
of release 2.1 with 12 of 12 own steps (run so-21h), ``make signoff-g150``
SIGNOFF PASS of the grade with 13 of 13 (so-g150h), and ``make
signoff-l4`` SIGNOFF PASS of the four-lane derivative with 9 of 9
(so-l4h). Release 2.0's whole sign-off was not run again in this session,
for time (section 7).

The open items of the derivative are listed below.

* The register skew is 0.144 ns against 0.15 ns, 6 ps of margin. The tree
  builder's estimate was 0.090 ns, a tighter tree limit built the same tree
  (run tr-1), and no leaf buffer fits under the latest register (section
  4).
* The testbench paces the registers run's STALL check at one set per
  20,000 ns, release 2.1's rate. The STALL bench runs the derivative's
  1,175 cycles.
* Crosstalk was not analysed. The largest port-net coupling is 39.19 fF on
  stave_tdata[14]'s inner net (Integration Notes, section 17.5).
* The DRC took 50 minutes in run rel-h1 and 18 minutes in run rel-h1r, in
  the extra rules, which run on one core each.

The picture shows the derivative as routed in run hr-3, drawn by ``make
h64-picture``.

.. figure:: ../doc/h64_layout.png
   :width: 400
   :alt: Routed layout of the deep-history derivative thrift_bf_h64, lanes, bank output registers and SRAM clock branches marked

   The deep-history derivative thrift_bf_h64, routed: the eight 1024 x 16
   banks in green, the cells of the lanes and the bank output registers in
   magenta, the SRAM clock branch nets in cyan, the spare cells in yellow
   (run hr-3, ``make h64-picture``)
