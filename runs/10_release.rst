=============================
Run rel-1: release 1.0
=============================

Release 1.0 is commit b4eb0e7. Run rel-1 took a clean clone of it, with an
empty HOME and the locked limits beside the clone, and ran ``make signoff``
(without ``--record``) and then, on the same build, ``signoff run
signoff/thrift_bf.toml --release --out build/signoff/release``. The second run
started once the layout was built and ran beside the first.

``make signoff`` took 28 min 38 s and passed the sign-off and all eleven of
its own steps:

.. code-block:: text

   SIGNOFF PASS thrift_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_frame_cycles=1048 synth_cells=27632 die_area_um2=2.312e+06 core_area_um2=2.2589e+06
            cell_area_um2=6.2855e+05 wire_length_um=1.7829e+06 power_mw=31.521 period_ns=8.51
            setup_slack_ns=1.2509 hold_slack_ns=0.11347 timed_endpoints=24391 exceptions=19
            excepted_endpoints=144 max_delays_ns=8.51
   PASS  record       16 of 16 items passed
   signoff: 11 passed, 0 failed

The release run took 10 min 20 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 539 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thrift_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the sign-off leaves out the kit's extra DRC
rules; the ``make signoff`` run of the same build ran them (1,385 s) and
passed. The four checks that were not applicable have nothing to judge in
this configuration: it freezes nothing, lists no rebuilt view and no fault,
and has no hardened block below it. The record check compared the run with
runs/signoff.csv of run so-8 and passed. The routed DEF is byte for byte
that of runs so-8 and vw-4, so every layout figure of those runs holds for
the release.

Continuous integration on a fresh clone of the commit that names this run
is in runs/README.rst.
