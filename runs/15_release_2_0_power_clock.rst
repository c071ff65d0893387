=============================================================
Runs pw-1 to hr-1: release 2.0 power window, tree and gating
=============================================================

These runs fixed the power window of ``thrift_bf``, measured release 1.1 in
it, and then tried the clock tree, gate sizing and clock gating for the power
of release 2.0 (Thrift-BF Specification, section 14). Every power figure is
``power_mw`` of ``signoff run signoff/thrift_bf.toml --only power`` in the
window, at the sign-off's typical corner with the workload's activity on the
routed netlist, and every table comes from ``make power-report``
(``scripts/power_report.py``) on that run's ``power/instances.tsv``. The
clock figures come from ``make check-clock-tree`` on the routed DEF. The
clock gating bound of section 5 is the exception: it rests on the RTL's
activity and the Liberty's clock-pin energy, not on the sign-off.

1 Power window
==============

The workload run of the testbench writes the 64 coefficients and then sends
six stave sets back to back. The monitor that ``make power-window`` binds
into the design printed these times on the RTL, and the same times on the
routed netlists of every run below (``power-window-final``)::

    coefficient writes  64, last acknowledge 20753.000 ns, low again 20853.000 ns
    first stave beat    20870.775 ns
    frame ends          30359.425 39277.905 48196.385 57114.865 66033.345 74951.825 ns
    run end             75743.000 ns
    first beat to last frame end: 98.5 % of the window
    POWER WINDOW PASS

The window was set at commit e60e293, before any change of release 2.0, from
20,860 ns to the end of the run (``[power]`` in ``signoff/thrift_bf.toml``).
The check failed on eight bad inputs, among them a window opening after the
first beat, one opening before the last write, a missing ``from_ns`` and a
log with five frames.

2 Release 1.1 in the window (run pw-1)
======================================

Release 1.1 was rebuilt from commit 93f75bb by ``make release-1.1`` (final
DEF md5 536be021) and measured with ``--record -D
layout=build/releases/1.1/tree/build/eco/flow/results`` at commit e60e293.
It reads 40.817 mW in the window, against 31.53 mW over the whole run (run
so-10), because the set-up phase left out of the window draws little. The
goal of release 2.0 is therefore at most 36.73 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - SRAM macros
     - 8
     - 17.953
     - 0.027
     - 17.981
     - 44.1%
   * - Clock tree
     - 2,147
     - 1.873
     - 2.436
     - 4.310
     - 10.6%
   * - Clock gates
     - 192
     - 0.529
     - 0.045
     - 0.574
     - 1.4%
   * - Sequential
     - 5,586
     - 8.213
     - 1.148
     - 9.366
     - 22.9%
   * - Combinational
     - 26,789
     - 3.013
     - 5.569
     - 8.586
     - 21.0%
   * - Total
     - 102,496
     - 31.583
     - 9.226
     - 40.817
     - 100%

By unit, the eight lanes take 6.59 mW (0.79 to 0.85 mW each), the delay
banks' registers 1.15 mW, the sequencer 0.81 mW, the stave writer 0.53 mW,
the beam adder 0.38 mW, the register port 0.32 mW and the output FIFO
0.15 mW. Synthesis gives the logic between registers numbered names, so
7.10 mW of combinational logic and the crossbar, which has no register,
cannot be put to a unit by name, and 1.47 mW are repair buffers.

The clk tree of release 1.1 has 284 buffers and 1,828 inverters besides the
190 clock gates, 21 to 25 levels from the port, 264 mm of routed wire and
5,491 sinks (5,483 registers and 8 SRAMs). Its insertion at the slow corner
is 2.119 to 2.303 ns (skew 0.184 ns) and at the fast corner 0.862 to
0.942 ns. The repeater every 160 um on the trunk gives most of its levels.

The SRAMs draw their power in reads, one per bank in every read cycle of a
frame: 19.57 pJ each at the typical corner, so 18.4 mW at 117.5 MHz for
eight banks reading in every cycle, and the banks read in 1,024 of the 1,048
cycles of a frame. The lane pipeline, coefficients, staging array and FIFO are
gated already, and the lane stages load once per tap, every second cycle.

3 Attempts
==========

Each attempt took one cause from the report above. Runs pw-a to pw-c laid
out the netlist of commit 2a64099 with the settings given here on top of
``flow/config.mk``, in build folders of their own. Runs r20-1 and r20-2
laid it out with the settings and clock hook of commit 5f75f37 (r20-1 with
the first form of the SRAM rule, at the slow corner only).

.. list-table::
   :header-rows: 1
   :widths: 9 35 12 12 12 20

   * - Run
     - Change
     - Power (mW)
     - Against 1.1
     - Clock tree (mW)
     - clk slow (ns), skew
   * - pw-1
     - Release 1.1
     - 40.817
     -
     - 4.310
     - 2.119 to 2.303, 0.184
   * - pw-a
     - Tree without the repeater distance (``-sink_clustering_size 8
       -max_skew 0.15``), spares after detailed placement
     - 40.444
     - -0.9%
     - 3.895
     - 1.476 to 1.605, 0.129
   * - pw-b
     - pw-a with ``repair_timing -recover_power 100 -setup_margin 0.7``
       after the tree's repair
     - not measured
     -
     -
     -
   * - pw-c
     - pw-a with the tree built of inverters (``-buf_list``
       sg13g2_inv_2 to sg13g2_inv_16)
     - 40.209
     - -1.5%
     - 3.628
     - 1.290 to 1.439, 0.149
   * - r20-1
     - pw-c with the SRAM rule at the slow corner
     - not measured
     -
     -
     - 1.293 to 1.428, 0.135
   * - r20-2
     - pw-c with the SRAM rule at both corners (commit 5f75f37)
     - 40.112
     - -1.7%
     - 3.597
     - 1.291 to 1.433, 0.142

Run pw-a built 1,173 buffers in 8 to 10 levels, so the tree's switching power
fell from 2.44 to 1.89 mW, but its buffers' internal power rose from 1.87 to
2.01 mW, as the tree builder took mostly sg13g2_buf_8 and sg13g2_buf_16.
Release 1.1's tree had been mostly inverters, whose internal power is small.

Run pw-b changed no cell. The repair's recovery tried sizing, buffering and
rebuilding and took each step back::

    Iter | Removed | Resized | Inserted | ... |  WNS  | ...
       0 |       0 |       0 |        0 | ... | 1.313 |
    final|       0 |       0 |        0 | ... | 1.313 |

Of the logic cells that come in several drives, 18,813 of 19,240 are at the
smallest already, and the buffers and inverters outside the tree are 5,696
of drive 1 among 6,274. Sizing has nothing to give back.

Run pw-c built 1,767 inverters in 11 to 18 levels. The tree's internal power
fell to 0.78 mW and its switching rose to 2.85 mW, a net 0.68 mW below
release 1.1. It clocked the SRAM of bank 2 43 ps after its earliest output
register, which the clock report failed::

    FAIL  clk slow SRAM early      bank offset min -0.043 ns at g_bank[2].u_delay_bank.u_sram.u_sram, at least 0.000 ns

The clock hook then moved each SRAM whose A_CLK came less than 60 ps ahead
of its registers to the nearest net two inverters up. Run r20-1 moved seven
and passed at the slow corner, but bank 7, left in place, read 5 ps late at
the fast corner. It also left seven inverters without loads. Run r20-2
judges both corners (30 ps at the fast one), moved all eight SRAMs, removed
15 inverters left without loads, and passed::

    PASS  clk slow registers       5483 pins, insertion min 1.291, mean 1.355, max 1.433 ns, skew 0.142 ns
    PASS  clk slow SRAM early      bank offset min 0.036 ns at g_bank[2].u_delay_bank.u_sram.u_sram, at least 0.000 ns (CHECK_SRAM_EARLY)
    PASS  clk fast registers       5483 pins, insertion min 0.540, mean 0.577, max 0.626 ns, skew 0.086 ns
    PASS  clk fast SRAM early      bank offset min 0.027 ns at g_bank[1].u_delay_bank.u_sram.u_sram, at least 0.000 ns (CHECK_SRAM_EARLY)

4 Result
========

The table compares the groups of release 1.1 and run r20-2 in the window.

.. list-table::
   :header-rows: 1

   * - Group
     - pw-1 (mW)
     - r20-2 (mW)
     - Change (mW)
   * - SRAM macros
     - 17.981
     - 17.982
     - 0.001
   * - Clock tree
     - 4.310
     - 3.597
     - -0.713
   * - Clock gates
     - 0.574
     - 0.583
     - 0.009
   * - Sequential
     - 9.366
     - 9.318
     - -0.048
   * - Combinational
     - 8.586
     - 8.632
     - 0.046
   * - Total
     - 40.817
     - 40.112
     - -0.705

The goal of at most 36.73 mW is missed by 3.38 mW. Run so-20-2, the
recorded sign-off of the same layout (final DEF fc61694f), read the same
40.112 mW.

5 Clock gating of holding registers (run hr-1)
==============================================

The third cause in the report is registers that are clocked in the window
while they keep their value. Run hr-1 (``make holding-report`` at commit
c835dbb, ``scripts/holding_registers.py``) ran the workload on the RTL with a
value dump from 20,860 ns, followed each register of the synthesized netlist
to its clock (clk, reg_clk or a clock gate's output), counted the edges that
reach it and those at which it kept its value, and priced the held edges at
the clock-pin energy of the flip-flop in the typical Liberty. The layout's
scan flip-flops draw 0.021 pJ a held edge::

    unit                   bits  gated  clocked    held  bound mW  layout mW  words mW  busy
    lanes                  2608   2608    25.4%   60.1%     1.119      0.983     0.275     0
    delay banks             128    128    95.3%   61.7%     0.205      0.185     0.070     0
    sequencer               127     68    98.3%   74.5%     0.278      0.230     0.095    17
    register port           175    124    44.6%  100.0%     0.167      0.150     0.150     0
    total                  5552   5401    19.0%   65.4%     1.927      1.686     0.678    17
    Clock pins of all registers at every edge that reaches them, loading or holding: 2.585 mW with the layout's cells

Of the 5,552 registers, 5,401 are behind a clock gate already, and only 19%
of their clock edges reach them. Ideal gating of every bit at every edge at
which it holds would save at most 1.69 mW at the layout's cells, and 0.68 mW
where a whole register must hold, which is what one gate for each register
can do. Most of the held edges are in the lane pipeline, whose gates open
once a tap and whose data bits keep their value between taps, so only a gate
for each bit could take them. The tree's leaves behind such gates would save
between 0.34 mW (the registers' clock-pin capacitance) and 1.98 mW (the held
share of the whole tree, trunk included), which is an estimate. The clock
pins of all registers draw 2.59 mW, so most of the 9.32 mW of the
sequential group goes with data and output transitions, which gating does
not save. No RTL change was made, since even the bound with every bit gated
and the highest tree estimate (3.66 mW) only just reaches the 3.38 mW that
the goal needs, and a register-level gate gives 0.68 mW at most.

6 What limits the power
=======================

The SRAM reads take 45% of the power in the window and are fixed by the read
schedule, one read per bank in 1,024 of the 1,048 cycles of a frame. The
combinational cells are at their smallest drive, so sizing gives nothing
back, and the clock gating of registers is bounded as above. The miss stands
in ``tb/pending`` with the best figure, 40.112 mW.

6.1 Combinational power by unit and repair buffers
--------------------------------------------------

The combinational group of run so-20-2 (8.632 mW) holds 7.081 mW of logic
with the numbered names of synthesis, 1.534 mW of cells that the layout's
repairs added (rebuffer, hold, fanout, load_slew and remap) and 0.018 mW of
port buffers (input and output). No cell is named wire, split or max_cap.
The 7.10 and 1.47 mW of section 2 are the same split for release 1.1 (run
pw-1) and add up with its port buffers to the 8.586 mW of that table, so
they stand. Its instance file was not kept, so they were not recomputed.

The tables below were computed by ``scripts/power_units.py`` on run
so-20-2's ``power/instances.tsv`` and routed netlist (``make power-units
POWER_RUN=`` the run's folder), with wire and reach from the routed DEF
(md5 fc61694f). Each cell without a unit in its name is put to the units of
the registers, clock gates, SRAM pins and output ports that its output
reaches through combinational cells, in equal parts when it reaches
several. A pin counts for the unit whose RTL drives it, so the SRAM address
pins and the D pins of the lane input registers count for the crossbar,
which has no register, and the SRAM data pins for the stave writer. Equal
parts are good enough, because 97.9% of the power (8.448 mW) is in cells
that reach a single unit, each lane and bank counted as one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Named cells
     - Named (mW)
     - Cone cells
     - Cone (mW)
     - Of which added (mW)
     - Unit (mW)
     - Share
   * - Lanes (8)
     - 2,910
     - 6.546
     - 17,551
     - 6.237
     - 0.516
     - 12.783
     - 31.9%
   * - Stave writer
     - 2,418
     - 0.541
     - 3,252
     - 1.280
     - 0.672
     - 1.821
     - 4.5%
   * - Crossbar
     - 0
     - 0.000
     - 1,296
     - 0.770
     - 0.307
     - 0.770
     - 1.9%
   * - Sequencer
     - 146
     - 0.808
     - 725
     - 0.138
     - 0.033
     - 0.946
     - 2.4%
   * - Beam adder
     - 290
     - 0.389
     - 1,345
     - 0.167
     - 0.002
     - 0.555
     - 1.4%
   * - Delay banks
     - 660
     - 1.140
     - 92
     - 0.000
     - 0.000
     - 1.140
     - 2.8%
   * - Output FIFO
     - 224
     - 0.147
     - 352
     - 0.035
     - 0.016
     - 0.182
     - 0.5%
   * - Register port
     - 206
     - 0.314
     - 368
     - 0.004
     - 0.002
     - 0.318
     - 0.8%
   * - Reset synchronizers and scan chains
     - 5
     - 0.015
     - 7
     - 0.003
     - 0.003
     - 0.018
     - 0.0%
   * - SRAM macros
     - 8
     - 17.982
     -
     -
     -
     - 17.982
     - 44.8%
   * - Clock tree
     - 1,787
     - 3.597
     -
     -
     -
     - 3.597
     - 9.0%
   * - Spare, tie, fill and tap cells
     - 67,927
     - 0.000
     -
     -
     -
     - 0.000
     - 0.0%
   * - Total
     - 76,581
     - 31.479
     - 24,989
     - 8.632
     - 1.552
     - 40.112
     - 100%

Cells split between units are counted by their share, and the cone column
adds up to 8.634 mW only through rounding. The lanes carry 6.24 mW of the
8.63 mW, 0.74 to 0.84 mW each, which with their registers makes 12.78 mW or
a third of the power. The stave writer follows with 1.28 mW, of which
1.22 mW ends at the SRAM data pins. Its write-data multiplexer
(``bank_write_data``) is selected by ``write_channel``, which the sequencer
takes from its step count in every cycle, so the multiplexer and the long
nets to the eight SRAMs switch in read cycles as well, although the SRAMs
only read then. Holding the select outside write cycles would save most of
these 1.22 mW. That is an estimate, and no change was tried. The crossbar
takes 0.77 mW, 0.46 mW of it into the lane input registers and 0.31 mW into
the SRAM address pins.

The layout-added cells are listed by name prefix. The source column names
the net that the buffers serve, that is the first driver ahead of them that
the layout did not add.

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 9 49

   * - Prefix
     - Cells
     - Drive
     - Total (mW)
     - What they serve
   * - rebuffer
     - 3,376
     - buf_1 1,721, inv_1 1,155, buf_2 203, inv_2 146, 151 larger
     - 1.278
     - Long nets: the write data to the SRAM data pins (151 cells,
       0.300 mW, up to 1,894 um) and its select inside the stave writer
       (350 cells, 0.160 mW), nets into the lanes' logic (379 cells,
       0.213 mW, and the interp registers' 119 cells, 0.094 mW), the bank
       output registers to the lanes (46 cells, 0.167 mW, up to 1,415 um)
       and the SRAM address (48 cells, 0.050 mW). The 934 cells on scan_en
       draw nothing in the window.
   * - hold
     - 308
     - buf_1 219, dlygate4sd1_1 48, dlygate4sd3_1 23, dlygate4sd2_1 16,
       buf_4 2
     - 0.093
     - SRAM data pins (76 cells, 0.069 mW) and address pins (37 cells,
       0.021 mW). The 121 on scan data pins (SCD) and the 69 on D pins,
       mostly the register port's, draw 0.001 mW.
   * - fanout
     - 427
     - buf_1 405, buf_2 21, buf_4 1
     - 0.090
     - Nets into the lanes' logic (71 cells, 0.041 mW) and the interp
       registers' outputs (14 cells, 0.010 mW). The 121 cells on scan_en
       draw nothing.
   * - remap
     - 112
     - a22oi_1 24, xor2_1 14, xnor2_1 14, o21ai_1 10, 50 others
     - 0.047
     - Logic gates that the repair rebuilt, not buffers
   * - load_slew
     - 17
     - buf_1 7, buf_4 7, buf_2 3
     - 0.027
     - SRAM data pins (10 cells, 0.024 mW)
   * - output
     - 79
     - buf_1 79
     - 0.012
     - Output ports, 0.009 mW on beam_tdata
   * - input
     - 74
     - buf_1 70, buf_2 2, buf_8 1, buf_16 1
     - 0.006
     - Input ports, 0.006 mW on stave_tdata. scan_en has the buf_16.
   * - Total
     - 4,393
     -
     - 1.552
     -

The rebuffer cells draw 82% of the layout-added power, and most of it is on
the long hops between the SRAM row and the logic. The stave writer's cone
holds 0.672 mW of added cells, most of them on the write-data path into the
SRAM data pins, which the select change above would also quiet. Hold
padding draws little because it sits mostly on scan and register port
paths that are idle in the window. Its 0.09 mW is on the SRAM data and
address pins. A quarter of the added cells (1,056 with the input buffer)
buffer scan_en, and 292 (with ``--top 40``) the coefficient write
broadcast (``u_reg_port.access_data``) to the lanes, which is idle in the
window. These cost area but no power in it.

The script stopped with exit 1 and the cause on each of these inputs: the
instance file cut in the middle of a line ("4 fields, expected 6") and cut
after 60,000 rows (a netlist instance not in the power table), a netlist
and instance file with a cell renamed to sg13g2_a22oai_1 ("unknown cell"),
a register renamed out of its unit ("belongs to no unit"), a connection
with a missing comma ("expected ."), the synthesized netlist in place of
the routed one (cells differ) and a missing netlist. The check that the
unit table adds up to the instance file was not seen to fail, because
these inputs cannot reach it.
