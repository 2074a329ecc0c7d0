r27: the configuration handshake and the reset ports mended
===========================================================

Simulation at the top-level ports found four faults in the RTL, three of which
corrupt decoded data in a system built as the documents say. The mend
changes the apply handshake of every ring node (``apply_link``, also inside
``window_proc``), the step sequencer, the processors' slot sequencer and the
port registers of the input and output stages, so both levels and all four
configurations were laid out again and signed off. The builds are development
builds in the working build folder, of commit ``11ec3dc`` (the partition
built at ``e542324``, whose layout inputs no later commit changes), with the
whole sign-off of each configuration (``--record``) and the own checks.

.. image:: images/window_proc_r27_routed.png
   :width: 300
   :alt: the routed partition of r27, drawn from its final DEF by the picture script

.. image:: images/forestay_fec_r27_routed.png
   :width: 600
   :alt: the routed top of r27, drawn from its final DEF by the picture script

The worst-path files in ``r27/`` were written by
``flow/common/signoff_excerpt.py`` from each run's timing reports; the metal
revision's patch, picks and wiring comparison are copies of what
``eco/a1_patch.py``, ``eco/a1.tcl`` and ``eco/a1_splice.py`` wrote in this
run.

Faults and mend
---------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a reset of one side replays the last apply, with its flush
     - a reset cleared only its own side's level, so the other side's level
       made the core capture the old snapshot again
     - during a core reset the acknowledge follows the request and nothing is
       captured; a ring reset raises ``ring_in_reset`` one ring cycle before
       it clears the request level, and the core side holds its acknowledge
       at 0 and captures nothing while it sees it; a reload never starts a
       flush
   * - an apply captured before the first step after a core reset is taken at
       that step by the top and lost in the processors that capture it later
     - the first step applied whatever was pending and cleared the apply due
     - the first capture after a core reset is kept as the reload, which the
       first step takes (``reload_values``, the slot sequencer's first
       start); every other capture applies at the second start after the top
       node's capture
   * - at power-up the core captures the ring side's power-up state
     - the core side compared the levels as soon as its own reset ended
     - the core side waits 63 ``clk`` cycles after its reset, so that a ring
       reset that overlaps the core reset (the integration notes now ask for
       the overlap) reaches every node first
   * - ``llr_ready`` and ``dec_valid`` fall one edge late
     - both were reset from the unit's registered reset, a sixth stage
     - both are cleared from the unit's incoming reset; they are low from the
       fifth edge after ``rst_n`` falls, ``llr_ready`` rises at the fifth edge
       after it rises and the first beat is taken at the sixth

Tests
-----

Each fault has a test in the project's testbench that failed on the RTL before
the mend and passes after it. The bench keeps twelve runs, so three pairs of
older runs were joined (the two back-pressure seeds with a core reset between
them, the two flush refills with both resets between them, and the stall run
after the top-only apply that the mixed run used to make).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - before the mend
   * - ``reset_flush``
     - a ring reset and a core reset in mid-block, each after an odd and an
       even number of top applies ending in a flush apply: ``STATUS[2]``
       stays 0, nothing leaves while the stream is idle, the defaults take
       effect two steps after a ring reset, every block bit-exact against the
       model (after the core reset decoded from erasures with the reloaded
       scale 6 and offset 2); a flush written while ``rst_n`` is low is
       dropped
     - ``STATUS[2]`` read ``0004`` after the odd resets, 240 output beats
       came where 80 were due, ``APPLIED_BLOCK`` read 6 for 7, and the
       blocks after the core reset were decoded after a refill of known zeros
   * - ``first_apply``
     - an apply at every node before block 0 completes after power-up and
       after a core reset (block 0 with the reloaded values, block 1 with the
       new, ``APPLIED_BLOCK`` 1); six rounds with the top capturing just
       before the first step and the processors just after it (offset 6 from
       the step that ``APPLIED_BLOCK`` names, bit-exact); an apply at the
       processor nodes alone waits for the top's next apply
     - block 0 took the new scale and ``APPLIED_BLOCK`` read 0; in the rounds
       with the last beat 62 to 94 cycles after the frame's header the
       processors kept offset 2 (117 to 161 failed checks a round)
   * - ``power_up``
     - both resets at their minimum length from Verilator's random two-state
       start, core first (``first_apply`` starts ring first), and three
       rounds from a prepared bad state (last top apply with a flush,
       ``START`` 1, scale 6, odd applies): no flush, the defaults, the
       blocks decoded as with them
     - the core-first round read ``STATUS[2]`` 1 and the long round decoded
       blocks wrongly
   * - every run
     - ``llr_ready`` and ``dec_valid`` low after edge 5 of the fall of
       ``rst_n``, low through edge 4 after the rise, ``llr_ready`` 1 after
       edge 5, so the first beat is taken at edge 6 (two edges earlier in test
       mode)
     - every run failed: both ports were still high after edge 5 of the
       fall, and ``llr_ready`` rose one edge late

The four-state reset check (``make xcheck``, and ``make xcheck-orders`` on the
RTL, ``xcheck-final-orders`` and ``xcheck-a1-orders`` on the routed netlists)
now also runs the resets overlapping as at a power-up in both orders. It
passed in all orders before the mend as well: the unknown request level of a
power-up reaches only conditions, which the simulator takes as false, so the
unknown outputs seen for that power-up elsewhere were not reproduced.

Layout
------

The mend adds a few registers to each node (the reload values, the
``ring_in_reset`` flag and its synchronizer, a 6-bit hold-off count) and a
first-start flag to each slot sequencer. The layout flow needed these changes
on the way, each found by a run of this record:

- Constraints and crossing entries: the reload registers take the held
  snapshot under the same bound as the pending registers (one ``clk`` period,
  false for hold), and ``ring_in_reset`` crosses to ``clk`` through its own
  ``sync_2ff``. The first partition sign-off failed crossings on both until
  the entries named them. The flat timing repeats each partition's crossing
  exceptions, and its first run on the mended RTL read -182.4 ps of hold at
  FF from ``u_proc1``'s snapshot to its reload registers until they were named
  there too.
- Partition routing: with the new constraint the partition's global route
  ended at 24 overflowing gcell edges, over the stage's allowance of 10. A
  first fix took M6's 5% adjustment away (8 overflows), but the global router
  then moved link nets, 247 link inputs fell under the 6 ps hold margin on
  extracted wires, and the partition carried 2,051 hold cells and buffers
  against 2,000. A probe of the route stage on the tree stage's database
  with M6's adjustment kept and the allowance lifted routed the 23
  single-track overflows with no fault and placed 68 cells on extracted
  wires. The adjustment stays, and the stage now lets up to 30 single-track
  overflows with free tracks go on to detailed routing.
- Scan enable: the partition's sign-off read 0.385 ns of slew (limit 0.32) at
  ``scan_en_root_2/A``, the repair's load buffer in the middle of the south
  edge driving all four root buffers, two of them 90 um up. In the partition
  the net into the roots is now split in halves (BUFx8, 100 um). The same
  split at the top put each half buffer 300 um or more from its driver and
  the north revision's sign-off read 0.374 ns at ``net2891_half_0/A``, so the
  top keeps the repair's buffering of that net, as in r26.
- Metal revision: the patch took other spare flops on each new base, and the
  stage's name check stopped each time, as it should, until the constraints
  and crossing entries named them (``spare_g073_dff_1`` holds and
  ``spare_g071_dff_2`` reads ``STATUS[4]`` on the final base).

Results
-------

Whole sign-off of each configuration on its development build (``--record``),
the top-level runs side by side (the north revision's at lower priority for
memory), then the own checks. Worst paths of every run are in ``r27/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - r26
   * - window_proc
     - ``SIGNOFF PASS``, 28 checks
     - +47.9 / +3.5 ps
     - +61.1 / +2.4 ps
   * - forestay_fec
     - ``SIGNOFF FAIL``: routing and lvs
     - +112.1 / +4.3 ps
     - +95.2 / +2.1 ps
   * - forestay_fec_north
     - stopped by the machine's memory after 15 checks, all passed
     - +12.0 / +4.3 ps at its budgets
     - +7.2 / +3.3 ps
   * - forestay_fec_a1
     - 27 checks passed (routing, lvs and ir among them); drc still running at this writing
     - +11.0 / +4.3 ps
     - +7.2 / +1.9 ps

The base top's routing check found 23 markers and its lvs two shorts (VDD to
``net659``, VSS to ``_10325_`` and ``_11748_``), all where signal wires reach
the M4 pins of ``u_input``'s banks 3 and 4. The banks are placed flipped, so
their signal pins face the input stage at x = 31.8 um, beside the banks' own
M4 supply pins. The route stage's last pass had left 28 markers there and the
stage does not stop on markers. Routing the nine nets again from their global
routes left 25 markers, with every net of the two banks 61, and with the fill
taken out first 25 again (probes on a copy of the route stage's database, not
committed). The north revision's ECO routes the region again and reaches the
same pins through a short M5 jog, and both revisions pass routing.

Static IR drop of the top and the metal revision, from the solver logs of
their runs: 1.45% on VDD and 1.29% on VSS (limit 2.0%); both runs passed ir.

Partition figures: 163.10 mW at TT on the workload (163.41 in r26), IR drop
0.77%, clock latency 355.8 ps at SS (390.8 in r26), skew 46.0 ps, 1,800 hold
cells and buffers, utilization 53.3% of the core with cells and macros, SLVT
4.0%, 20 spare groups with 282 cells (0.37%).

Own checks: flat timing of the base passes (+37.3 ps setup at SS, +4.1 ps hold
at FF between registers, boundaries +5.7 ps or more, skew 99.4 / 67.0 ps);
the north revision's and the metal revision's fail on skew (103.7 and
102.8 ps at SS against 100), both set by spare flops (earliest
``spare_g059_dff_0`` on the top's register tap at 574.6 ps, latest
``spare_g064_dff_1`` on the north strip's spare tap at 678.2 ps in the north
revision), with every other figure within its limit. The scan
shift passes on the partition (4 chains), the top and the metal revision (19
chains each); the four-state check passes on the top's routed netlist;
utilization, SLVT share, floorplan, feed points, ECO count (754 instances),
hold count (1,800), spare check (partition, base, north and metal revision)
and the metal revision's wiring comparison pass, each with its failing input.
The four-state check also passes on the metal revision's routed netlist and,
with the resets overlapping in both power-up orders, on the top's and the
metal revision's; its failing input on the top's routed netlist (a short core
reset) had not reached its end when this was written.

Metal revision: the patch is the same as in r26 (3 new registers, 1
changed, 11,070 end points compared); it took 41 spares (38 gates, 3 flops:
``spare_g073_dff_0`` for ``unsat_seen``, ``spare_g073_dff_1`` and
``spare_g071_dff_2`` for bit 44 of the held and readable status); 72 nets
differ from the north revision (38 new, 34 rerouted), their shapes on M1 to
M5 (M5 on 4 nets), and no clock net differs (``r27/forestay_fec_a1_*``).

Not done or not checked
-----------------------

- The base top's routing and lvs at the input banks' pins, and with it the
  top's whole sign-off. Routing those nets again from the route stage's
  database did not clear them; a pin access rule at the flipped banks (room
  between the supply pins and the signal pin edge) and a marker gate at the
  end of the top's route stage are the next step, then the top and both
  revisions again.
- The revisions' skew across the hierarchy (103.7 and 102.8 ps at SS) from
  the spare flops on the north strip's spare tap.
- The north revision's whole sign-off: three top-level runs side by side ran
  the machine out of memory, and the north revision's run, started at the
  lowest priority for that case, was the one stopped, after 15 checks had
  passed.
- No release run: these are development builds.
- The bench's ring-side reset check keeps one cycle of slack each side and
  does not judge the exact ``ring_out_valid`` edges now in the interface.
