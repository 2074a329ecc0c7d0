r09: whole sign-off run of the partition, passed
================================================

The partition was rebuilt from synthesis with the RTL of commit ``2b7d8c0``
(checks armed by the first reset, kit-cell reset bypass) and the scripts of
``6306fdd``, and judged by ``signoff run signoff/window_proc.toml -j 8``. The
run took 29 minutes and ended in ``SIGNOFF PASS window_proc: 28 passed``, with
frozen, antenna, rebuilt, levels, goals and faults not applicable. A run on the
same layout with ``--record`` before it wrote the figures of
``runs/signoff.csv``; that run failed only on design, because the bench then
held a change under test, and on its record row.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 893 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  power        4 of 4 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 1086 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS window_proc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r09
   * - setup at SS, func
     - +48.6 ps
     - +64.8 ps
   * - hold at FF, func
     - +7.7 ps
     - +8.5 ps
   * - clock skew, latency at SS
     - 18.3 ps
     - 19.6 ps, 310.7 ps
   * - static IR drop
     - 1.68% (VDD), failed
     - 0.92% (6.4 mV)
   * - power at TT
     - 160 mW
     - 160.5 mW (112.6 mW of it in the macros)
   * - placed cells, utilization
     - 83,807, 55.2%
     - 84,048, 55.3%
   * - gate-level simulation
     - failed in 24 runs
     - 24 of 24
   * - control mutants killed
     - 85%
     - 85% (17 of 20), all mutants 100%

The gate-level runs pass because each unit's checks now wait until its reset
has been seen low once. The drop passes on the grid over the register-file
banks of r08. Drc and lvs ran on the rebuilt GDS; drc ran on 68 of the die's
336 windows, as the sign-off draws them, and left out 35,159 markers in 12
rules that stock blocks break too.

Not met, and not judged by the sign-off: the clock tree added 8,354 hold
buffers and global routing 2,215 more, against the plan's 2,000, and the macro
clocks are 3 to 29 ps after their registers at SS against about 40 ps.
