======================================================
Runs re-1 to re-3, so-4 and so-5: resets of one domain
======================================================

A second review of the plan found that reg_rst_n, asserted just before the clk
edge at which a waiting coefficient write applies, could load part of a
coefficient word (review item R11). The compute side of the handshake had a
reset synchronizer of its own in clk, with an asynchronous assertion. The
reset cleared the request synchronizer between clk edges, so the word's write
enable could fall inside its clock gate's setup window. RTL simulation shows
only whole words, the kit's cell model has no setup window on the clock gate,
and static timing does not time the asserting edge of a reset, so no existing
check could see it.

A new check, ``make reset-edge``, binds assertions into the RTL and asserts
each reset alone just before clk edges, during a waiting coefficient write, a
read, and a request whose bus changes during the reset. It holds five
properties. P1 says that a coefficient word's gate enable changes only on clk
edges while the lane is out of reset. P2 says the same of the handshake
state, P3 of the read data enable and P4 of the STATUS and FRAME_COUNT
registers. P5 says that the access copy never takes address or data that
changed after the request rose.

On the RTL of commit 06a51db (run re-1) every property failed:

.. code-block:: text

   reset edge P1 at 53710.765 ns: ...g_lane[0].u_beam_lane.g_word[*].word_enable 01 -> 00, 8.410 ns after the last clk edge
   reset edge P4 at 83980.635 ns: ...u_reg_port.frame_count_q 00000008 -> 00000000, 8.210 ns after the last clk edge
   reset edge P1 FAIL (3 events)  31 enable changes checked, 7 request resets during a coefficient write
   reset edge P2 FAIL (33 events)  219 handshake changes checked, 10 request resets during an access
   reset edge P3 FAIL (2 events)  8 read enable changes checked, 2 resets during a read
   reset edge P4 FAIL (5 events)  20 status and count changes checked, 2 compute resets with a source set
   reset edge P5 FAIL (no reset met its window)  23 copies checked, 0 copies after a request reset

P5 fails there only because no copy followed a request-side reset, which the
check counts as a failure. It was seen to fail on a real fault in a copy of
the new RTL with the reset term taken out of the hold gate's enable: the
address and data driven during the reset were copied after the request rose.

The fix (commit da5a8e9) gives the compute side no reset. It follows the
request register through its synchronizer, and the address and data
registers do not load while reg_rst_n is asserted. A first version of the
fix, never committed, opened the coefficient write window from a register
that rst_n cleared asynchronously, and run re-2 caught it:

.. code-block:: text

   reset edge P2 at 102140.975 ns: reset_edge_tb.dut.u_reg_port.apply 1 -> 0, 8.210 ns after the last clk edge
   reset edge P2 FAIL (2 events)  241 handshake changes checked, 10 request resets during an access

In the committed fix the sequencer applies a waiting coefficient write
between frames, and the handshake sees the write done, and the end of the bank
clear, through two-flop synchronizers. STATUS and FRAME_COUNT clear on a clk
edge through a third. Run re-3, on da5a8e9, passed:

.. code-block:: text

   reset edge P1 ok  36 enable changes checked, 8 request resets during a coefficient write
   reset edge P2 ok  211 handshake changes checked, 10 request resets during an access
   reset edge P3 ok  9 read enable changes checked, 2 resets during a read
   reset edge P4 ok  20 status and count changes checked, 2 compute resets with a source set
   reset edge P5 ok  25 copies checked, 2 copies after a request reset
   reset-edge (RTL) PASS

The outcome at the ports changed in one place. A request that the compute
side has copied can now be applied in the two clk cycles before it sees the
request fall, so reg_reset's 3 ns pulse section accepts either whole outcome
(Thrift-BF Specification, section 6.2). The new run test=reg_reset_edge sets
up the review's case at the ports. On the RTL of 06a51db its four
sub-nanosecond trials kept the old word where the specification now applies
the write. On the new RTL every trial gave a whole word, and the other
address driven during the reset never changed. The review's second case
(R12) needed no design change, and the new run test=tlast_reset passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 06a51db (run so-3)
     - After the fix
   * - Cells after synthesis
     - 27,620
     - 27,610 (5,550 registers)
   * - Reset edge check
     - P1 to P5 fail (re-1)
     - pass (re-3)
   * - Bench runs
     - 11
     - 12 (tlast_errors is now the first part of tlast_reset)
   * - Setup slack, func, slow
     - +1.179 ns
     - +1.199 ns (so-5)
   * - Hold slack, worst mode, fast
     - +0.0125 ns
     - +0.0547 ns (so-5)

The checks are zero-delay. They show when a signal changes against the clk
edge, not a real setup window, a glitch inside one time step or
metastability. Only coefficient word 0x40 is written, though every word's
enable is watched, and test_mode stays low.

A whole ``make signoff`` in the working tree (run so-4, commit 8c6613a with
the bench still being edited) failed two checks. gatesim failed on a bench
section that was then corrected, and record failed on one figure:

.. code-block:: text

   fail excepted_endpoints: 2990, recorded as 3070 (within 0.02)

The fix removed the handshake's reset synchronizer, so fewer endpoints lie
behind the crossing exceptions. Run so-5 was ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit ea66007, with an empty
HOME, and renewed ``signoff.csv``. It gave SIGNOFF PASS with 28 checks passed
and all nine of its steps passed, in 46 min 43 s. Its lock check found no
locked limits beside the clone, so it was run again there with them and
passed:

.. code-block:: text

   SIGNOFF PASS thrift_bf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: 9 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
