=================================
Run pl-1: first placed timing
=================================

The flat netlist of run syn-1 went through floorplan, macro and pin
placement, grid, scan swap and stitch, global placement and detailed
placement with timing repair, at commit 1793b5a (``make place-def``, 8
threads, about one minute).

Outline and utilization, from the floorplan log:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area of the netlist
     - 489,819 um2
   * - Area that the scan swap adds (5,557 flops)
     - 80,661 um2
   * - Cell area used for sizing
     - 570,480 um2
   * - W x H
     - 1850.88 x 1156.68 um
   * - Notch corner
     - (1110.72, 635.04) um
   * - Free area
     - 1,244,242 um2
   * - Utilization before growth / placed
     - 45.85% / 48.10%

0.6 W is 1110.72 um against the 1087.36 um that four banks need, so four
banks stand on the top edge and four on the bottom.

Timing-driven placement alone left the bank output registers 45 to 306 um from
their SRAM's data pins, against the specification's 30 um. The macro script
now holds each bank's output registers in a small region in front of its pins.
The farthest register then lay 27.5 um away, and the worst slack rose from
+1.10 to +1.33 ns.

.. list-table::
   :header-rows: 1

   * - Path (slow corner, ideal clocks)
     - Slack (ns)
   * - SRAM clock to DOUT (6.59 ns) into the bank output register
     - +1.33
   * - Lane accumulators and the beam adder tree
     - +1.35
   * - Hop 1, address register to SRAM address pins
     - +3.79
   * - Hop 2, bank output register to lane input register
     - +4.56

TNS was 0, and no RTL change was called for. The chains came out at 1,389,
1,389, 1,389 and 1,390 flops with one lockup latch, from reg_clk to clk.
``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock,
sdc, constrained and exceptions passing. Not yet checked at this run: clock
tree, routing, and all sign-off checks that need them.
