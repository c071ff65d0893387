============================================
Runs cts-1 to rt-7: clock tree and routing
============================================

These runs took the placement of run pl-1 through the clock tree, global and
detailed routing, fill and GDS. The settings of the last one are those of
commit 97303b8. Figures marked SO come from ``signoff run --only
slack,electrical,clocks,routing,antenna`` on the routed DEF; the others are
the flow's own. Area is standard cells without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ns)
     - Worst hold, fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - cts-1
     - Cluster 8, buffer distance 160 um, no post-tree hook
     - tree
     - -0.59
     - n/a
     - n/a
     - n/a
     - 628,452
   * - cts-2
     - Skew bound of 0.15 ns
     - tree
     - -0.17
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-3
     - Post-tree hook: SDC read again, repair
     - tree
     - +1.150
     - +0.100
     - n/a
     - n/a
     - 628,516
   * - rt-1
     - First routed build
     - views
     - SO -6.024
     - SO -0.930
     - 0
     - 0
     - 632,573
   * - rt-2
     - Delay at the reg_clk root
     - views
     - SO -4.659
     - SO -0.035
     - 0
     - 0
     - 632,560
   * - rt-3
     - Hold checks kept on the scan hops in the flow
     - views
     - SO -5.291
     - SO +0.025
     - 0
     - 0
     - 632,595
   * - rt-4
     - Hold margin 0.15 ns
     - views
     - +1.513
     - +0.144
     - 0
     - 0
     - 646,538
   * - rt-5
     - Hold margin 0.1 ns, 0.12 ns hold uncertainty on SRAM clock pins
     - views
     - SO -5.303
     - SO +0.024
     - 0
     - 0
     - 633,946
   * - rt-6
     - reg_clk delay chain 60 ps short of the estimate
     - views
     - SO -5.101
     - SO +0.064
     - 0
     - 0
     - 633,982

Causes and fixes:

* cts-1: without a skew bound the tree builder spent 1.40 ns of skew over 26
  levels. With -max_skew 0.15 (cts-2) skew fell to 125 ps, and the SRAM clock
  pins matched their bank output registers within about 75 ps.
* cts-3: the slack before the hook was read with the port budgets of the
  ideal clocks. The hook reads the SDC again after the tree, so the budgets
  count from the built tree's mean arrival, and repairs setup and hold.
* rt-1: reg_clk's tree, with few sinks, arrived 1.4 ns before clk's. In shift
  mode both ports carry one tester clock, so the register port's crossings
  became same-clock paths that missed hold at 31 endpoints. A buffer chain at
  the reg_clk root (rt-2) evens the two trees out.
* rt-3: the flow had no hold check on the scan hops between the clocks, so
  scan_in[0] into its first flop missed hold by 35 ps in shift mode. The hold
  check now stays on them in the flow.
* rt-4: a hold margin of 0.15 ns took 1,964 hold buffers and was rejected.
  rt-5 keeps the 0.1 ns margin and gives only the SRAM clock pins 0.12 ns of
  hold uncertainty in the flow, because their hold read about 70 ps worse
  after extraction.
* rt-6: extraction reads the clk tree faster than the estimates, so the
  delay chain stops 60 ps short. The two trees then meet within 24 ps at the
  fast corner. A repeat (rt-7) gave the same databases and DEF.

What is left at rt-6: the setup misses of -5.10 and -1.23 ns in mode func are
the two scan hops between the clocks (scan_in[0] into a reg_clk flop's scan
data pin, and the lockup latch into a clk flop), which the func SDC did not
bound. Commit 9ca8fe9 bounds them as crossings in the func SDC. Functional paths meet:
the worst is the SRAM read path at +1.136 ns (slow, bank 6). Clocks: skew
0.183 ns, port skew 0.086 ns, clock slew 56.6 ps, mean latency 1.98 ns (clk)
and 1.84 ns (reg_clk). Routing: no overflow, no router violation, 1,804,712
um of wire, nothing above Metal5. Antenna: clean, with six diodes after global
route and 66 fixes in detailed routing. A netlist to views run takes about 2
minutes on 8 threads.
