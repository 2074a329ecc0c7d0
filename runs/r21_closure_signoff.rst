r21: one make signoff of the clock changes from a clean checkout
================================================================

A clean clone of commit ``91b701e`` was built and judged by ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` with an empty home folder, from 04:37
to 07:06. A clean clone of the same commit passed the landing checks (``make
ci``) in 1,242 s beside it.

.. code-block:: text

   SIGNOFF PASS window_proc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS forestay_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   Error: north.tcl, 634 eco: ports at -64.352783 ps setup and 13.405761 ps hold on global routes
   signoff: failed: signoff-forestay_fec_north own-checks

The partition and the top sign off. The late change's ECO stopped at its
global-route gate, so the revision was not built, and its sign-off, its flat
timing and the ECO count could not run.

.. list-table::
   :header-rows: 1

   * - figure
     - window_proc (r19 / r21)
     - forestay_fec (r19 / r21)
   * - verdict
     - PASS / PASS
     - PASS / PASS
   * - setup at SS, hold at FF
     - +55.0, +8.5 / +77.8, +8.4 ps
     - +144.9, +9.8 / +15.7, +9.2 ps
   * - clock skew, latency at SS
     - 49.4, 347.7 / 47.8, 344.7 ps
     - 52.5, 579.5 / 75.3, 594.8 ps
   * - static IR drop, VDD / VSS
     - 0.705% / 0.736%, 0.631% / 0.732%
     - 1.48% / 1.28%, 1.47% / 1.28%
   * - power at TT
     - 164.1 / 163.6 mW
     - 717.7 / 715.6 mW
   * - placed cells
     - 80,506 / 78,116
     - 24,286 / 24,435
   * - hold cells and buffers, tree and global route
     - 5,153 and 1,399 / 2,731 and 1,431
     - 1,251 / 1,601 at the tree
   * - gate-level runs, mutants all and control
     - 24 of 24, 100% 90% / the same
     - 24 of 24, 93.3% 70% / the same

The partition's tree stage placed 1,558 hold cells at the link inputs (3
HB1, 756 HB3 and 799 HB4), and its global route left 7 overflowing gcells.
Its release bars, run afterwards in the same clone (``signoff run
signoff/window_proc.toml --release``, 05:48 to 06:46), said:

.. code-block:: text

   SIGNOFF PASS window_proc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

The flat timing of the base passes every figure:

.. code-block:: text

   link banks u_input|u_proc0, mean offset at SS / FF   1.8 / -4.3     |x| <= 10  ok
   link banks u_proc3|u_output, mean offset at SS / FF  -3.3 / 6.8     |x| <= 10  ok
   macro clock lag, top, at SS / FF   -77.9 to -10.7 / -44.7 to -0.1   max <= 0   ok
   skew of clk at SS / FF                               79.1 / 71.2    <= 100     ok
   hold at FF between registers, worst                  8.1            >= 0       ok
   flat timing: every figure read and within its limit

Utilization (45.9% and 5.3%), SLVT share (4.6% and 0.7%), the floorplan and
feed point checks, the four-state checks (RTL and routed; the short-reset run
fails by its watchdog, as it must) and the scan shift through 4 and 19 chains
pass. The flat timing of the revision and the ECO count did not run.

The late change
---------------

The top's setup fell from +144.9 to +15.7 ps, on ``llr_valid`` to the input
stage's capture registers, and the ECO then needs 100 ps more on the LLR and
decoded ports. On global routes it read:

.. code-block:: text

   LLR inputs setup at slow        -22.0 ps
   dec_ready setup at slow         -64.4 ps
   decoded outputs setup at slow    16.3 ps

The ``dec_ready`` path to ``u_output.dec_last`` carries ten hold buffers
(about 290 ps at SS) from the base's repair. The output stage's framer
registers, on the branch of their own that this commit gave them, were
clocked 82 ps after the top's registers at SS (705.7 against 623.7 ps at the
tree stage) and spread over 84 ps, so their hold from ``dec_ready``, timed
against the top's mean, needed that delay. One memory chain hung on that
branch's tree with a stub of 189 um. The development build of r20 had not
shown this because its top was synthesized before the partition's new views
existed: make does not rebuild the top's netlist when the views change, and
a clean build does. Run r22 takes the framer back onto the top's tree.

The top's release bars, run afterwards in the same clone (06:58 to 08:06),
said:

.. code-block:: text

   SIGNOFF PASS forestay_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Not run: the revision's release bars and ``make handoff``, which need the
revision's database.
