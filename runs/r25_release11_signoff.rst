r25: one make signoff of the release 1.1 candidate
==================================================

One ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` from a clean clone
of commit ``f12c0c3``, with an empty home folder, started at 01:30 and
ended at 04:18 with ``signoff: every part ran and passed``. It rebuilt both levels and the late change's revision to GDS, ran
the whole sign-off of the three configurations and then the own checks. The
partition's and the top's routed DEFs equal those of the development
candidate built from another clean clone of the same commit (run r24), and
the ECO changed the same 763 instances.

.. image:: images/window_proc_r25_routed.png
   :width: 300
   :alt: the routed partition of r25, drawn from its final DEF by the picture script, with the wiring over the cells

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r23)
     - candidate (r25)
   * - ``window_proc`` verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - ``forestay_fec`` verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``forestay_fec_north`` verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - partition hold cells and buffers (``make hold-count``)
     - 4,100
     - 1,787 (1,558 at the link inputs)
   * - top hold cells and buffers (same count)
     - 3,521
     - 991
   * - partition setup at SS / hold at FF
     - +77.8 / +8.4 ps
     - +37.8 / +2.9 ps
   * - top setup at SS / hold at FF
     - +56.6 / +8.9 ps
     - +163.0 / +5.1 ps
   * - revision setup at SS / hold at FF, its own budgets
     - +3.5 / +9.3 ps
     - +63.0 / +5.9 ps
   * - late change's ECO
     - 790 instances of 800
     - 763 of 800 (238 added, 216 resized, 507 moved)
   * - partition clock latency at SS / skew
     - 344.7 / 47.8 ps
     - 343.7 / 49.4 ps
   * - top clock latency at SS / skew
     - 616.4 / 39.1 ps
     - 635.4 / 30.6 ps
   * - partition power / clock power (workload, TT)
     - 163.65 / 13.63 mW
     - 163.30 / 13.61 mW
   * - top power / clock power (four partitions included)
     - 715.52 / 3.43 mW
     - 713.98 / 3.40 mW
   * - static IR drop, partition / top
     - 0.73% / 1.47%
     - 0.71% / 1.47%
   * - placed cells, partition / top
     - 78,116 / 24,624
     - 75,782 / 23,007

The clock figures are the sign-off's: the mean clock arrival at the
registers at SS (``clock_latency_ns``) and its ``clock_skew_ns``. The clock
trees of both levels are built as in release 1.0; the top's latency rose by
19 ps on its rebuilt placement, and its skew fell by 8.5 ps.

The own checks of the run all passed: flat timing of both revisions (+23.5 ps
setup at SS and +6.0 ps hold at FF between registers, FF hold across every
boundary +3.6 ps or more, skew 58.5 / 30.0 ps, the output stage's link bank
-9.7 ps at SS against 10 ps), utilization, SLVT share (4.6% and 1.3%), the
floorplan and feed point checks, the four-state and scan checks on the routed
netlists, the ECO count (763) and the hold count (1,787), each with its
failing input.

Against r23, hold across the boundaries from the top into the partitions fell
from +17.1 ps to +3.6 ps, and the partition's hold at sign-off from +8.4 to
+2.9 ps: the padding that the repairs gave those ends is gone, and what is left
rests on the margins of r24. The LLR ports now agree between the layout flow
and the sign-off: the ECO's report on extracted wires reads the LLR inputs at
+78.0 ps and ``dec_ready`` at +63.5 ps at SS, the sign-off +79.5 and +63.0 ps.
The run wrote its figures into ``runs/signoff.csv`` (``--record``), which is
committed from its clone.

Release bars and hand-off
-------------------------

In the same clone, after the run, the release bars (``signoff run
signoff/NAME.toml --release``, each configuration with its own ``--out``)
ran for the partition and the top side by side on 5 jobs each from 05:10
(``window_proc`` ended at 05:56, ``forestay_fec`` at 06:32), and for the
revision on 8 jobs from 05:59 to 06:52. A first start of the revision beside
the other two and a 4-thread layout probe, at 05:10, was ended by the
machine's out-of-memory killer after its equivalence check; it ran again alone as above. All three pass:

.. code-block:: text

   SIGNOFF PASS window_proc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS forestay_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS forestay_fec_north: 30 passed; not applicable: lock, antenna, rebuilt, faults

Their longest checks were drc (1,908, 4,916 and 3,156 s), ir (1,312,
2,689 and 2,796 s), mutants (2,096, 2,272 and 1,274 s) and lvs at the top
(1,790 and 1,813 s). The record check compared 16, 17 and 17 figures with
``runs/signoff.csv`` as r25 wrote it, and all passed. The mutant draw gave
the partition 100% of 30 and 90% of 20 control mutants, the top and the
revision 93.3% and 70%, as in release 1.0.

``make handoff`` then ran in the clone from 06:43 to 06:44 and wrote every
view of the three levels: 17 files each for the partition and the top, 18
for the revision with its instance list, each folder with its manifest. Its
timing reports, on the layout flow's extraction, read:

.. code-block:: text

   window_proc         func setup at SS  +23.3 ps   hold at FF  +6.0 ps   shift setup +827.6 ps
   forestay_fec        func setup at SS +161.0 ps   hold at FF  +7.2 ps   shift setup +822.8 ps
   forestay_fec_north  func setup at SS  +60.9 ps   hold at FF  +8.1 ps   shift setup +822.8 ps

Extraction read once or per corner
----------------------------------

The sign-off command's notes on layout flows warn that a report which reads
one SPEF for several corners can leave hold at the fast corner off by a few
ps. A probe (``tools/probes/extraction_corners.tcl``) opened r25's routed
partition in a session with the slow and the fast corner loaded, as the route
stage does, and read hold at FF three ways: on the stage's own extraction in
the session, on that extraction written out and read back once for each corner
(``read_spef -corner``), and read back once for both. All three gave the same
figures: hold +6.04 ps at FF and +6.06 ps at SS, setup +23.30 ps at SS, with
the same five worst ends, as the route stage's own report reads them (23.3,
6.1 and 6.0 ps). The 3.1 ps between the route stage's +6.0 ps and the sign-
off's +2.9 ps at FF is therefore not the corner annotation; it is the
difference between the two extractions that r24 measured, which the margin of
6 ps on extracted wires covers.
