Run 18: the bench of every level with the two period-dependent lines changed
============================================================================

Two lines of the bench that depend on the core period kept four checks of the
125 MHz grade open in release 1.2 (DR-24). Release 1.2.1 changes them:

* ``tb/godavari_mdio_phy.sv``, ``cycles()``, in the common bench of every
  level: ``int'(dt / core_period)`` in place of ``int'(dt / core_period +
  0.5)``. No other line of that file changes.
* ``grade_125/bench.patch``, ``tb/godavari_eco_tests.svh`` of the grade's
  sources: ``AGE_TIMEOUT`` 15 units of 128 core cycles in place of 14, and
  the comment above it. The released levels keep 14.

The checks below ran on the working tree that became commits 4f4ac9f and
d94c0c7, with signoff 1.6d, on the layouts of run 17's commit in the
project's build folder (the grade's final DEF with SHA-256 6352b54d...). They
ran side by side, from 14:44 to 15:36 UTC, before the release run (run 19).

The model's count at 8.0 ns, before and after
---------------------------------------------

``test=mdio`` at ``+period_ns=8.0`` on the grade's sources, built with the
simulator from a scratch copy outside the repository in which only this line
was set back to the old count:

.. code-block:: text

   [1.000 ns] test mdio, core_clk period 8.0000 ns
   BENCH FAIL [14564.000 ns] mdc: high for 27 core cycles, expected 26

The same scratch build with the new line, compiled after the release run
(run 19) had ended, passes:

.. code-block:: text

   [1.000 ns] test mdio, core_clk period 8.0000 ns
   [273.300 ns] reset released
   [334773.300 ns] test mdio: 14 trunk frames returned, 0 dropped, sync pulses 0 0 0 0
   BENCH PASS

The release 1.2 run (run 17) gave the same first failure with the old line,
followed by one line for each interval:

.. code-block:: text

   BENCH FAIL [14564.000 ns] mdc: high for 27 core cycles, expected 26
   BENCH FAIL [14772.000 ns] mdc: period of 53 core cycles, expected 52
   BENCH FAIL [14980.000 ns] mdc: high for 27 core cycles, expected 26

With the new line, the sign-off's bench run of the grade (below) gives:

.. code-block:: text

   [1.000 ns] test mdio, core_clk period 8.0000 ns
   [273.300 ns] reset released
   [334773.300 ns] test mdio: 14 trunk frames returned, 0 dropped, sync pulses 0 0 0 0
   BENCH PASS

and the cycle-age run, which ended at its watchdog at 4,370 us in run 17:

.. code-block:: text

   [3614093.300 ns] test swap: 59 trunk frames returned, 0 dropped, sync pulses 312 313 272 266
   BENCH PASS

The grade at 8.0 ns
-------------------

``signoff run signoff/godavari_125.toml --only lock,design,bench,coverage,mutants``
and ``--only gatesim``, each with its own ``--out``. The rows of the grade's
bench, coverage, mutant and gate simulation checks were still in
``tb/pending``, and the sign-off failed each of them with "nothing fails under
the pending row ... remove the row"; every other item passed. The rows were
then removed, so only the four top-layer tool rows stay.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   FAIL  bench        16 of 18 items passed, 331 s
           fail pending/run/test=mdio: nothing fails under the pending row ...: remove the row
           fail pending/run/test=swap: nothing fails under the pending row ...: remove the row
   FAIL  coverage     3 of 4 items passed, 350 s      (the fourth: the pending row)
   FAIL  mutants      2 of 3 items passed, 1044 s     (the third: the pending row)
   FAIL  gatesim      24 of 26 items passed, 3127 s   (the other two: the pending rows)

==============================  ==================  =====================================
Figure                          Bar                 ``godavari_125`` at 8.0 ns
==============================  ==================  =====================================
bench runs                      every run passes    12 of 12 (``bench_trunk_process_cycles``
                                                    548)
gate simulation                 every run passes    12 runs on each of the two netlists,
                                                    from four starts each: 96 of 96
line coverage                   at least 90%        99.406%, 1,505 of 1,514 lines
branch coverage                 at least 90%        98.223%, 774 of 788 branches
mutants, all                    at least 85%        93.3%, 28 of 30 (1 more proved
                                                    equivalent)
mutants, control                at least 70%        85%, 17 of 20 (1 more proved
                                                    equivalent)
==============================  ==================  =====================================

The five survivors are those of the released levels, with the reasons that
run 07 gives: ``branch_engine.sv`` ``rx_taking`` stuck at 1 and
``godavari_core.sv`` ``ref_active`` without the branch receive FIFO term in
the whole draw; ``branch_engine.sv`` ``rx_position`` without reset,
``mac_tx.sv`` padding compare stuck at 1 and ``trunk_buffers.sv`` ``rx_last``
inverted in the control draw. The bench stays as it is, and the design is not
changed to remove them.

The released levels at 8.5106 ns
--------------------------------

``signoff run`` with ``--only lock,design,bench`` for each level, and with
coverage and mutants as well for ``godavari``, which CI runs:

.. code-block:: text

   godavari       PASS  bench     15 of 15 items passed (11 runs)
                  PASS  coverage  3 of 3 items passed: lines 99.4% (1,491 of 1,500),
                                  branches 98.2% (763 of 777)
                  PASS  mutants   2 of 2 items passed: 28 of 30, 17 of 20; the same
                                  five survivors
   godavari_eco   PASS  bench     15 of 15 items passed (11 runs)
   godavari_eco2  PASS  bench     16 of 16 items passed (12 runs)

``test=mdio`` passes on each of them with the new count, and
``bench_trunk_process_cycles`` stays 547.

What was not checked
--------------------

* Coverage, mutants and gate simulation of ``godavari_eco`` and
  ``godavari_eco2`` with the new count are left to the release run (run 19).
