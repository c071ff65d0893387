=====================================
Runs so-1 and fix-1: whole sign-off
=====================================

Run so-1 was the first whole sign-off, ``signoff run
signoff/thrift_bf.toml -j 8`` at commit 9ca8fe9 on the routed design of run
rt-6 (outline 1850.88 x 1156.68 um, before the freeze). It took 40 minutes.
26 checks passed and four failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 27 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input":
           reg_wdata[21], reg_wdata[22], reg_wdata[23], reg_wdata[24], reg_wdata[25] and 6 more
   FAIL  rtl          4 of 6 items passed, 1456 s
           fail registers: 59 of 5557 registers' next states differ from the RTL:
           u_beam_sequencer.lane_address[10], ...
           note: 7 registers of the final netlist have no partner: u_beam_sequencer.lane_address[64], ...
   FAIL  exceptions   2 of 3 items passed, 2356 s
           fail paths: 4 of 20 exceptions match no path in any mode: set_max_delay at
           constraints/thrift_bf_func.sdc:29, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for thrift_bf: run once with --record, and commit it

Among the checks that passed: bench (11 runs), coverage, mutants, gatesim (22
items), equiv, crossings, placement, macros, grid, routing, antenna, power
(31.8 mW), ir, drc, lvs, corners, parasitics, slack (setup +1.136 ns, hold
+0.064 ns), clocks, electrical, constrained, sdc and goals
(bench_frame_cycles 1,048).

Causes and fixes:

* structure: reg_wdata[31:21] are read by nothing, because no register holds
  write data above bit 20 and the register map ignores those bits. They are
  listed under ``[[allow]]`` with that reason.
* rtl: synthesis gives each lane its own copy of the row bit and names the 72
  address flops of the sequencer as one bus, so they do not pair by name with
  the RTL's 64 address flops and one row flop. The equivalence run proves the
  synthesized netlist equal to the RTL, so these registers are listed under
  ``[[retimed]]`` and what they feed rests on the check's random runs.
* exceptions: the scan-hop bounds between the clocks, written from clock to
  clock through the scan data pins, bounded the paths in the timer but the
  check's audit found no path under them. They now run from the launching
  registers and the chain inputs to the scan data pins of the other clock's
  flops.
* record: the first run with ``--record`` writes runs/signoff.csv.

Run fix-1, ``--only exceptions,slack,constrained,sdc,structure,rtl`` on the
same layout at the fixed configuration, passed all six checks. The rtl check
noted that 621 of 17,482 compare points (the lanes' partial products) rest on
20,000 random cycles rather than a proof.
