===================================================
Own checks: each seen to fail on a bad input
===================================================

Every check that the project writes was run once on a bad input, made in the
build folder and never committed, and failed there. This record lists the
input and what the check printed. The good runs are those of runs so-2 and
of CI.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - Outcome
   * - Vector sets equal the model (``make vectors-check``)
     - One beam word of ``tests/cases/basic/beams.hex`` changed by hand
     - diff showed line 5, make exited 2
   * - Model self-test (``make model-test``)
     - Copies of the model rounding half up, and half to even
     - ``test_negative_ties`` failed, and both tie tests failed
   * - Floorplan and scan targets (``make check-floorplan``)
     - Placed DEF with bank 5 moved up by 30 um; a truncated DEF; the
       placement from before the bank registers were held by their pins
     - "bank 5 is not on the bottom edge in MX with its pins up" and 142
       halo faults, exit 1; ODB-0421 at the inputs check; 88 bank-register
       faults
   * - Four-state reset check (``xcheck``)
     - Netlist with the reset pin of one FIFO count flop tied high
     - beam_tvalid unknown in 4,391 samples, no beams, exit 1
   * - Scan shift (``scan-shift``)
     - Netlist with chain 2's scan input at position 700 moved from position
       699 to 698
     - walking one out after 1,388 cycles, 1,400 bits wrong, exit 1
   * - Crossbar congestion (``check-congestion``)
     - DEF with the SRAMs renamed to another master; DEF with the bank
       registers renamed; layer adjustments raised to 0.92
     - "no instance of RM_IHPSG13_1P_512x16_c2_bm_bist"; "no bank output
       register"; overflow of 135,658 tracks and every layer over 90%, exit 1
   * - Utilization over the free area (``check-utilization``)
     - Limit set to 45%; DEF with the notch blockage deleted; a truncated
       DEF
     - failed at 50.95%; failed at "notch"; failed at "inputs"
   * - Clock tree report (``check-clock-tree``)
     - Placed DEF with no clock tree; no SDC given
     - "port clk drives 151 of 5497 register clock pins directly"; failed at
       "inputs"
   * - Reset edge assertions (``make reset-edge``)
     - The RTL of commit 06a51db; a copy of the RTL at da5a8e9 without the
       reset term in the hold gate's enable; an uncommitted first version of
       the fix (record 08_second_review.rst)
     - P1 to P5 failed; P5 failed with 2 events; P2 failed with 2 events.
       Exit 1 each time
   * - Model framing rule (``make model-test``)
     - Four copies of the model with the framing rule broken
     - each of the five framing tests failed on at least one copy
   * - Equivalence of a netlist with the RTL (``equivalence``)
     - Netlist with one gate changed
     - NOT-EQUIVALENT, exit 1, after 46 s
   * - Testbench
     - Nineteen faults injected at the ports by a wrapper (wrong beam data,
       tuser or tlast, a dropped or doubled beam, data changing while stalled,
       ready or acknowledge high in reset, corrupted stave data, hidden tlast
       errors, a redirected coefficient address, the range rule bypassed,
       corrupted read data), and three hand-mutated copies of the RTL
     - every fault caught by the run aimed at it; each mutant copy failed
       its new check (record 04_mutants.rst)
   * - Bench runs reg_reset_edge and tlast_reset, and reg_reset's 3 ns
       section
     - Copies of the RTL: hold gate enable without its reset term; the RTL
       of 06a51db; pending_q without the synchronized request; a three-flop
       request synchronizer; an early stave_tlast that drops beats; beat
       counter not reset by rst_n; FRAMING not set by an early stave_tlast;
       FRAME_COUNT counting discarded sets; a coefficient write applied
       during a frame; reads not waiting for the bank clear
     - each copy failed at least one of the new checks, for example "frame
       31 fits neither the old nor the new coefficients", "old word kept,
       expected new word applied whole" and "128 beams seen, 256 expected"

   * - Crossbar congestion over the hop routes (``check-congestion``, since
       the closure review)
     - Limit set to 30%; a limit of ``abc``; a map script that exits 1
     - Metal1, Metal2 and Metal3 failed (43.5%, 57.5% and 50.3%);
       "usage limit 'abc' is not a percentage above 0"; "FAIL map" (run
       cong-1, record 09_closure.rst)
   * - Exceptions by mode (``exceptions-report``)
     - Functional constraints with an added bound from reg_req to the
       acknowledge synchronizer, which covers no path
     - "set_max_delay at bad_func.sdc:3 covers no endpoint", exit 1
   * - Register port hold gate (``check-hold-gate``)
     - Synthesized netlist of the RTL before the capture flop (commit
       9c3ef49)
     - "GATE comes from _24634_/Y (sg13g2_nor2b_1), not from a flip-flop's
       Q", exit 1
   * - Reset edge assertions, property P6 (``make reset-edge``)
     - A copy of the old RTL with 0.1 ns of delay on the reset into the old
       gate, outside the repository
     - P6 failed 16 times and P5 once; the old RTL without the delay passes,
       since the race needs a delay to show
   * - Hand-off views (``check-views``)
     - LEF without the pin reg_ack; LEF without its OVERLAP shapes and one pin
       moved 0.42 um; slow Liberty without reg_ack; slow setup arc of
       stave_tdata[16] raised by 20 ps; a truncated fast Liberty; a netlist
       with an unknown cell; a missing fast SPEF
     - each failed, for example "1 of 168 pins differ, such as reg_ack
       missing", "no OVERLAP obstruction", "+25.0 ps (limit 10 ps)" and
       "linking thrift_bf.v stopped: ORD-2013" (run vw-1, record
       09_closure.rst)
   * - Utilization at the 48% bound (``check-utilization``)
     - Limit set to 45% on the layout of run eco-3
     - failed at 45.90%, exit 1
   * - Changed registers of the release 1.1 ECO
       (``flow/eco_netlist_diff.py``)
     - The two synthesized netlists swapped, so that a register is removed;
       a netlist that does not exist
     - "removed registers or changed register cells are not handled", exit
       1; a missing file, exit 1. Before the fix of commit 13bcca7 the first
       case exited 0 from the worker thread.
   * - Liberty arcs of release 1.1 against release 1.0
       (``scripts/compare_liberty.py``)
     - A truncated view; a view in which two tables of one arc carry another
       timing type
     - "unbalanced braces", exit 1; "the views' arcs differ in number", exit 1
   * - Spare flip-flops in the floorplan and scan check (``check-floorplan``)
     - The release 1.1 layout before the check knew spares
     - "33 scan flops in no chain", exit 2. With flip-flops clocked from a
       tie cell counted apart it passes. A clocked flip-flop outside every
       chain still counts as before, which was read in the script but not
       run on a bad layout.
   * - Unconnected outputs in the views check (``check-views``)
     - The release 1.1 views before the check knew unconnected outputs
     - "275 drivers without parasitics, such as spare_crossbar_buf_0/X",
       exit 1 (run vw-6)
   * - Picture of the release 1.1 layout (``make eco-picture``)
     - A missing DEF; a DEF with no spare or marked cell
     - each exit 1

   * - Four-state reset check at either lane count (``xcheck``, ``xcheck-rtl``)
     - +force_lanes=4 on LANES = 8 RTL and netlist; +force_lanes=8 on the
       LANES = 4 netlist; +force_lanes=5; a copy with LANES = 2 in the RTL
     - "beam_tlast on beam 127 1052 cycles after the last stave beat (frame
       2072 cycles ...)"; "97 beams, no beam_tlast (frame 1048 cycles ...)";
       "LANES 5 from force_lanes is neither 4 nor 8"; "CONFIG read
       00000002" and the frame check not run; each XCHECK FAIL, exit 1
   * - Reset edge frame-end trials (``reset-edge``)
     - +frame_end_shift=3 at LANES = 8 (release 1.0); +frame_end_shift=-4
       at LANES = 4 (release 1.1); a copy with LANES = 2 in the RTL
     - "trial 1 at clk edge 2885 is 3 edges from the BUSY fall at edge
       2882, more than 2" and trials 2 to 7; "trial 0 at clk edge 2740 is -5
       edges from the BUSY fall at edge 2745" and trials 1 to 6; "CONFIG
       reads 00000002, so LANES is neither 4 nor 8"; each RESET EDGE FAIL,
       exit 1
   * - Frozen cell area of the level in the floorplan check
       (``check-floorplan``)
     - The derivative's routed DEF with settings that lack
       OUTLINE_CELL_AREA; the same DEF with the base's settings alone
     - "no frozen cell area (OUTLINE_CELL_AREA) in the flow settings", exit
       1; "frozen cell area 633982 um2 = 59.25 %", target 46.0 +- 1.0 %,
       exit 1. With the derivative's settings it passes (45.52% sized).
   * - Spare cells in the floorplan check (``check-floorplan``), commit
       3bca046
     - The derivative's placed DEF with all 224 spares taken out; the same
       DEF with the cells of cluster lane3 renamed to lane9
     - "clusters none, expected crossbar lane0 lane1 lane2 lane3 reg_port
       sequencer"; "clusters crossbar lane0 lane1 lane2 lane9 reg_port
       sequencer, expected ..."; each exit 1. The derivative's DEF passes
       (224 cells in 7 clusters of 32), as do release 1.1's (352 in 11) and
       release 1.0's (none).
   * - Targets of the derivative (``make l4-TARGET``), commit 3bca046
     - ``make l4-xcheck``, a target that runs in the copy
     - "make: l4-xcheck is not a target of the derivative; use one of: ...",
       exit 2
   * - LANES of synthesis (``make synth``)
     - ``make synth LANES=8`` in the derivative's copy, whose top module
       defaults to 4
     - "synth: LANES = 8, but the top module's default is '4'", exit 2
   * - Power window (``make power-window``,
       ``scripts/check_power_window.py``), commit e60e293
     - Configurations with ``from_ns`` after the first stave beat (20,900),
       before the last coefficient write (20,700) and removed; ``to_ns``
       70,000; logs with frame 4 out of order, frame 6 removed, a run end
       without decimals, no BENCH PASS; a missing log
     - Each exit 1 with the failing condition named. The workload's log
       with ``from_ns`` 20,860 passes (98.5% of the window in frames).
   * - Power report (``scripts/power_report.py``), commit e60e293
     - A table with a renamed column, a value ``n/a``, a row of five
       fields, an unknown cell, a header without rows; a missing file;
       ``--top -1``
     - Each exit 1 with the cause. In ``make signoff`` the report failed on
       a sign-off folder that the failed run so-20-1 had not written.
   * - Clock tree limits (``make check-clock-tree``), commit e60e293
     - ``CHECK_INSERTION_MAX_NS=1.0`` on the derivative's layout; an
       unrouted DEF with two delay cells ahead of bank 0's SRAM clock pin;
       a placed DEF without a tree; ``CHECK_SKEW_MAX_NS=abc``
     - "FAIL clk slow insertion limit latest register 1.609 ns, at most
       1.000 ns"; "FAIL clk slow SRAM early bank offset min -0.910 ns";
       "is set but its figure was not measured"; "not a limit"; each with
       the verdict FAIL. The inverter tree of run pw-c failed the SRAM
       limit by itself (-0.043 ns).
   * - Release rebuilds (``scripts/rebuild_release.sh``), commit 2a64099
     - Release 1.0 with an expected md5 of all zeros; a missing argument; a
       commit that does not exist
     - "DIFFERS", exit 1, without a new build; exit 2 twice
   * - LEF against the reference (``make views-compare``), commit 5f75f37
     - The views of run r20-2 with one pin rectangle of the LEF widened
       from 1 to 2 um
     - "FAIL, the LEF differs from the release 1.1 reference in 2 geometry
       lines", exit 1. The unchanged LEF passes with 854 antenna lines
       listed.
   * - Liberty insertion (``scripts/liberty_insertion.py``), commit 74d5adc
     - Release 1.1's fast view with every clock tree path arc removed
     - "no clock tree path arc", exit 1
   * - Holding-register report (``make holding-report``), commit c835dbb
     - A window opening at 80,000 ns, after the run's end; a missing dump; a
       dump cut off before its definitions; a log without BENCH PASS; a
       netlist with one register moved to another clock
     - "empty window: run ends at 75743.0 ns, window opens at 80000 ns",
       exit 1, and make exited 2; each other input exit 1 with its cause
   * - Lane gate monitor (the lane gate bench), commit 1ea082f
     - The RTL in a build-folder copy with ``load_first`` of the sequencer
       held at 1, mutant 15's change on every lane
     - "lane gates: interpolation load 0 after first-read load 1", the run
       test=vectors failed and the coverage check with it
   * - Power by unit (``make power-units``, ``scripts/power_units.py``),
       commit d51239f
     - An instance file cut in the middle of a line and one cut after
       60,000 rows; a cell renamed to sg13g2_a22oai_1; a register renamed
       out of its unit; a connection without its comma; the synthesized
       netlist in place of the routed one; a missing netlist
     - Exit 1 with the cause for each ("4 fields, expected 6", "unknown
       cell", "belongs to no unit", ...). Its check that the unit table adds
       up to the instance file was not seen to fail, because none of these
       inputs reaches it.
   * - ECO start (``make eco-layout``), commit ac04a80
     - Release 2.0's final DEF with one comment line added, given as the
       start (``FLOW_FINAL``)
     - "FAIL, the start's final DEF is not release 2.0's", exit 2
   * - GDS layers of the ECO (``scripts/gds_layer_changes.py``), commit
       ac04a80
     - The ECO's GDS with one NAND2 moved by 0.48 um
     - "FAIL, base layers differ: Activ.drawing, GatPoly.drawing,
       Cont.drawing, pSD.drawing, NWell.drawing, prBoundary.boundary",
       exit 1. The ECO's own GDS passes with 9 metal and via layers listed.
   * - LEF equal, antenna lines included (``make views-compare
       VIEWS_LEF_EQUAL=1``), commit ac04a80
     - Release 2.0's views against release 1.1's references
     - "FAIL, 854 antenna lines differ from the reference", exit 2
   * - ECO route (``flow/eco_route.tcl``), runs eco-t3 and eco-t5
     - A spare buffer whose output pin lay under a tie net's Metal2 wire;
       the held nets' wires copied beside themselves as special shapes
     - "the changed nets did not route clean: 1 violations" and "249590
       violations", exit 1, and the stage stopped
   * - ECO chain order, ``make check-floorplan`` on the ECO's layout, run
       ow-1
     - The chain file written with the escaped names' backslashes dropped
     - "chains: 4 faults, such as {chain 0 in the order file differs from
       the layout}", exit 1
   * - Pins kept from an earlier DEF (``flow/pins_kept.tcl``), commit
       2e46c3b
     - Release 2.1's final DEF without the pin of beam_tuser[3]; the same
       DEF with a second shape on that pin
     - "port beam_tuser[3] has no pin" (FLW-0965) and "has 2 shapes, one
       expected" (FLW-0963), the session stopped. A read-back of the placed
       shapes was taken out, because the pin command placed a shape off the
       tracks and one inside the die exactly as given, so it could not fail.
   * - Path group gates (``make g150-timing-groups``,
       ``scripts/report_path_groups.tcl``), run gg-3
     - The placed grade, whose lane pipeline reads +0.238 ns against the
       gate of +0.40 ns
     - "FAIL lane", "report_path_groups: FAIL, 1 check(s) failed", exit 2
   * - Power window of the grade (``make g150-power-window``), run pw-g1
     - Release 2.1's window (from 20,860 ns) at 6.667 ns
     - "from_ns is after the first stave beat at 19273.854 ns", POWER
       WINDOW FAIL
   * - STALL at the nominal stave rate (``make eco-stall-rate``), run sr-1
     - Release 2.0's RTL, and release 2.1's with the fault that drops the
       set term
     - STALL RATE FAIL on c_after and d_keep in both
   * - Arrangement guards of the bench (``tb/thrift_bf_tb.sv``), run bn-3
     - 15 scratch copies, each with one trial's phase, delay or window
       changed
     - Each run failed with "edges out of order" or "request captured ...
       placed ..." naming the trial
   * - Four-state check at any clk period (``tests/xcheck``), runs xk-g1
     - +period_ns=2 (the drive delay past the falling edge) and
       +period_ns=14 (600 clear cycles past the acknowledge limit), in
       scratch copies
     - "xcheck period FAIL ... does not come before the falling edge" and
       "600 clk cycles of bank clear do not fit the acknowledge limit",
       XCHECK FAIL
   * - Reset edge check's arrangement guards (``tests/reset_edge``), run
       re-g1
     - Scratch copies with a lead of 9 ns in an 8.51 ns period, an apply
       two periods after the capture, a ring of four recorded edges, the
       reset moved before the second clk edge, and the old guard of the
       bus trials at 6.667 ns
     - "a lead of 9.00 ns does not fit", "edges out of order", "clk edge N
       is not among the recorded edges", RESET EDGE FAIL in each
   * - Reset edge check's reg_rst_n outcome, run re-g1
     - A scratch RTL whose compute side keeps a copied access pending after
       the request falls; a scratch bench with the expected outcome flipped
     - "handshake still busy after clk edge ..., the third after
       reg_rst_n" at 6.667, 7.5, 8.51 and 10 ns; "applied whole, expected
       abandoned", RESET EDGE FAIL
   * - Path groups of a routed layout (``scripts/report_path_groups.tcl``)
     - The routed DEF of gr-5 given as the tree stage
     - "35088 routed nets at stage cts ...", "report_path_groups: FAIL"
   * - Register skew (``make check-clock-tree``), run gr-1
     - The routed layout of gr-1, whose registers lie 0.199 ns apart
     - "FAIL clk slow skew limit register skew 0.199 ns, at most 0.150 ns",
       report_clock_tree: FAIL
   * - Port coupling report (``scripts/port_coupling.py``)
     - A missing SPEF, and a SPEF without a C_UNIT line
     - "port_coupling: FAIL, cannot read ..." and "no C_UNIT line", exit 1

   * - Testbench's depth guards (``tb/thrift_bf_tb.sv``), runs fc-h1
     - Scratch copies: HISTORY read as 2, depth 64 taken on a depth-32
       design, the expected rise one edge late, ID 0x5442_4602 on the
       deep-history derivative, bit 21 dropped from its RTL, the set ring
       back at 64 sets, the old delay field at depth 64, no deep words for
       the bit-21 guard
     - "CONFIG gives HISTORY = 2", ID and rise edge failures, "ID reads
       54424602", failures of the random and vectors runs, "set has left
       the history ring", "cannot tell d from d - 32"; BENCH FAIL in each
   * - Own benches' depth guards (``tests/xcheck``, ``tests/reset_edge``,
       ``tests/stall_rate``), runs fc-h2
     - Scratch RTL with ID 0x5442_4602, the range rule at d = 31, a clear
       of 1,023 addresses, HISTORY = 2; the STALL bench with eight overrun
       sets at depth 64, a stave period of 1,000 cycles and a shortened
       watchdog; the four-state bench at 11 ns
     - register and id FAIL, "COEF_RANGE 0 after a write of 003f1400",
       rise at edge 1,025 in all three benches, "history depth not known",
       d_clear, d_status and d_held FAIL, "frame does not fit", the
       watchdog at its new deadline, the period guard; FAIL in each
   * - Model and vector generator at depth 64 (``model/``)
     - 21 planted faults of the model and the generator in scratch copies;
       a corrupted line of the committed deep_basic set
     - each caught by a unit test, the generator's own check or the vectors
       compare; vectors-check exit 2
   * - SRAM macro from the design description (``tools/synth.mk``,
       ``tools/sim.mk``) and from the flow settings (``tools/flow.mk``,
       ``flow/common.tcl``, ``scripts/check_floorplan.tcl``,
       ``scripts/report_path_groups.tcl``)
     - A design description with no macro and with two; flow settings
       without SRAM; a DEF with two SRAM masters; release 2.1's netlist
       under the 1024x16 grep of ``h64-synth``
     - synthesis, cell count and equivalence stop with a message; FLW 905;
       "exactly one master" failures; the grep fails
   * - Outline rule as level settings (``scripts/check_floorplan.tcl``,
       ``flow/common.tcl``), run ur-4
     - The compact derivative's placed outline checked with release 2.1's
       rule (``make u65-floorplan-rule-check``); the shared Tcl read
       without ``OUTLINE_UTILIZATION`` and with it at 1.2
     - "65.79 %, target 46.0 +- 1.0 %" FAIL, which the target turns into
       its PASS; FLW-0906 in both
   * - Derivative's netlist against release 2.1's (``make u65-netlist-check``)
     - The md5 of release 2.1's netlist with its last digit changed
     - "the netlist is not release 2.1's", exit 2
   * - Cell area by class and pin density (``scripts/cell_area_classes.py``,
       ``scripts/pin_density.py``)
     - A file without a COMPONENTS section; the technology LEF alone, so
       that no cell has a size; a box that holds every bin
     - "no COMPONENTS section", "masters not in the LEFs", "the box holds
       all or none of the bins"; exit 1 in each
   * - Register skew and the SRAM rule (``scripts/report_clock_tree.tcl``)
       on the derivative
     - The routed layouts of runs ur-1 and ur-2
     - "register skew 0.276 ns, at most 0.150 ns" and "bank offset min
       -0.008 ns" (ur-1), "register skew 0.162 ns" (ur-2); FAIL
   * - Derivative's views against release 2.1's (``make u65-views-compare``)
     - A reference LEF without the pin beam_tdata[0]
     - "the LEF's pins differ from release 2.1's", exit 2
   * - Region box of the picture (``scripts/eco_picture.py``)
     - ``PICTURE_BOX`` of three numbers
     - "is not four numbers", exit 1
   * - Routed clock leaf balance (``flow/eco_skew.tcl``)
     - Not run on a bad input: its failure on routing violations or
       unrouted nets after the balance was not provoked
     - not seen to fail
   * - Reset edge check, property P7 (``make reset-edge`` in every
       product's copy)
     - The stave writer of commit e7de556, before the STATUS set-term mend
     - "reset edge P7 FAIL (1 events)" in the checkout and the four-lane
       copy (STATUS 00000001), "(5 events)" in the copies of release 2.1,
       the grade, the deep-history and the compact derivatives (00000008
       and 00000001); RESET EDGE FAIL
   * - Release 2.1's ECO route against the start's wiring faults
       (``flow/eco_route.tcl``)
     - The start of run st-21, whose route left a Metal1 loop on net8031,
       against a bound of 0 faults
     - "ECO: 1 wiring faults after the route", FLW-0998, eco-layout FAIL
   * - Release 2.1's views against release 2.0's (``make views-compare``
       with ``VIEWS_LEF_EQUAL=1``)
     - The reference views of the earlier release 2.0 layout (DEF
       fc61694f) against release 2.1's on the new one (run so-st21)
     - "576 antenna lines differ from the reference
       signoff/reference/release_2_0", exit 2

The make steps of ``make ci`` and ``make signoff`` count a step that is
missing or fails as failed and go on with the next; ``make ci
CI_STEPS_BASE="model-test no-such-step" CI_STEPS_COPY=model-test`` printed
``ci-copy: 1 passed, 0 failed`` and ``ci: 2 passed, 1 failed`` and exited
with an error.
