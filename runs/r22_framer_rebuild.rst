r22: the output stage's framer back on the top's tree, rebuilt from r21
=======================================================================

Run r21 showed the output stage's framer registers 82 ps after the top's
registers at SS on the branch of their own, and the late change's ECO
stopped on ``dec_ready``. We tried three fixes on r21's own placed top (the
same netlist and partition), and then rebuilt the top and the revision at
commit ``71de98c`` in a copy of r21's clone, from 06:59. The partition was
rebuilt there too, since the clock script that it shares changed; its routed
DEF equals r21's, and the top's equals the development build of the kept fix.

.. list-table::
   :header-rows: 1

   * - build on r21's placed top
     - framer after the top's registers, SS / FF
     - framer spread at SS
     - output bank after its partition's, SS / FF (route stage)
   * - r21: framer on its own branch behind the east tap
     - +82.0 / +75.1 ps
     - 84 ps
     - -3.5 / +6.7 ps
   * - chain stub measured as added wire
     - +70.4 / +66.7 ps
     - 84 ps
     - not routed
   * - and the framer fed ahead of the tap's delay stages
     - +22.7 / +37.5 ps
     - 41 ps
     - not routed
   * - framer on the top's register tree (kept)
     - part of the top's registers
     - 28 ps over all of them
     - -7.9 / +5.3 ps

The framer's own tree, six levels for 472 registers spread over the output
stage, is slower than the top's tree by more than the delay stages of the east
tap, so no stage ahead of it could bring it back. On the top's tree the
builder balances it with the other top registers. The flat timing of the kept
build passes every figure:

.. code-block:: text

   link banks u_proc3|u_output, mean offset at SS / FF  -7.6 / 5.3     |x| <= 10  ok
   macro clock lag, top, at SS / FF   -32.1 to -5.9 / -25.7 to -9.6    max <= 0   ok
   skew of clk at SS / FF                               58.5 / 31.7    <= 100     ok
   setup at SS between registers, worst                 57.8           >= 0       ok
   hold at FF between registers, worst                  8.1            >= 0       ok

The late change on this base still stops at its gate on global routes, now
on the LLR inputs:

.. code-block:: text

   eco: 786 cells placed by the ECO
   LLR inputs setup at slow        -21.5 ps
   dec_ready setup at slow          -7.9 ps
   decoded outputs setup at slow    94.8 ps

The base's ``llr_valid`` fans out to the 160 capture registers' enables
through three rebuffers, and the worst path carries three hold buffers ahead
of its register; its setup at the base's budgets is +89.1 ps after routing,
where r19's base kept +164.0 ps. The ECO adds 100 ps to each LLR budget and
has 14 of its 800 instances left. We have not found why the hold repair now
pads these paths; the revision stays open in the pending list.

Sign-off of the rebuilt top
---------------------------

``make signoff-forestay_fec SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``, then the
revision and the own checks, ran in the copy of r21's clone (06:59 to 08:13).

.. code-block:: text

   SIGNOFF PASS forestay_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   Error: north.tcl, 634 eco: ports at -21.511108 ps setup and 13.019744 ps hold on global routes

.. list-table::
   :header-rows: 1

   * - figure
     - forestay_fec, r21
     - forestay_fec, r22
   * - setup at SS, hold at FF
     - +15.7, +9.2 ps
     - +56.6, +8.9 ps
   * - clock skew, latency at SS
     - 75.3, 594.8 ps
     - 39.1, 616.4 ps
   * - static IR drop, VDD / VSS
     - 1.47% / 1.28%
     - 1.47% / 1.28%
   * - power at TT
     - 715.6 mW
     - 715.5 mW
   * - placed cells, tree-stage hold buffers
     - 24,435, 1,601
     - 24,624, 1,785
   * - flat skew of clk, SS / FF
     - 79.1 / 71.2 ps
     - 58.5 / 31.7 ps

The own checks that do not need the revision pass: flat timing with every
figure in its limit (partition pairs -5.1 to -6.2 ps, input stage +3.3 /
-4.3 ps), its failing inputs, utilization (45.9% and 5.3%), SLVT share (4.6%
and 0.5%), the floorplan and feed point checks and the scan shift through 4
and 19 chains. The four-state checks were not run again, nor the top's release
bars at this commit. The release bars of r21's top, run in r21's clone from
06:58 to 08:06, said ``SIGNOFF PASS forestay_fec: 29 passed``.
