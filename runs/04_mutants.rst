=======================================
Runs mut-1 and mut-2: surviving mutants
=======================================

``signoff run --only lock,design,bench,coverage,mutants`` at commit 44fe4d7
(run mut-1) passed the bars but left three survivors, all in the reset
synchronizers:

.. code-block:: text

   note: survivor 7 (all): rtl/reset_sync.sv:15: u_handshake_reset.second_stage stuck at 1
   note: survivor 98 (control): rtl/reset_sync.sv:27: u_compute_reset.test_mode stuck at 0
         as the condition of 'test_mode ? rst_n : second_stage', in the logic of
         u_reg_port.u_request_sync.rst_n
   note: survivor 103 (control): rtl/reset_sync.sv:15: u_compute_reset.first_stage stuck at 1

Survivor 103 releases rst_n one clk edge early, and survivor 98 (by the
mutated netlist it is the handshake's synchronizer that ignores test_mode) and
the test-mode bypass of rst_n change only when the logic leaves reset. The
specification gave the bank clear's length but not the edge at which
stave_tready rises, so no test could tell one edge from the next. It now
states edge 514 with test_mode low and edge 512 with test_mode high
(Thrift-BF Specification, section 6.2), and every rst_n release in the bench
is held to that edge; rst_reset adds a test_mode section with four reg_clk
phases.

Survivor 7 leaves the compute side of the handshake unreset. It differs from
the design only in the two or three clk cycles after reg_rst_n falls, while
the request synchronizer still holds a one. reg_reset now pulses reg_rst_n for
3 ns between the synchronizer's second and third clk edges after a coefficient
write is captured, with address and data still on the port: the write must be
abandoned. A read with a short pulse, tried first, passed on the mutant and
was dropped.

Each new check failed on a copy of the RTL with its mutant applied by hand and
passed on the real RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Mutants caught, all
     - Mutants caught, control
     - Survivors
   * - mut-1
     - 44fe4d7
     - 29 of 30
     - 18 of 20
     - 7, 98, 103
   * - mut-2
     - abacb47
     - 30 of 30
     - 20 of 20
     - none
