r04: testbench and mutants
==========================

The testbench's twelve runs pass at both levels in the sign-off's bench check
(``--only lock,design,bench``), 38 to 40 s of simulation in all, and the workload
prints ``FIGURE block_cycles 163``, which is 15.7 Gb/s coded at 1.0 GHz.

The first mutant run failed before any mutant was drawn: with no mutant on, run
``test=mixed`` failed on the RTL as the mutant tool's front end reads it::

    BENCH FAIL: 961 errors ... ERROR: block 0 beat 0: got 0045041492d509d2,
    expected 02efa61692d509d2

The wrong bits were the odd positions of lanes 16 to 47, which are the odd
quarters 1 and 2 of each block column in the input stage. The odd row was
assembled through a part-select written at a variable base, which that front end
reads differently. It is now one enable a quarter.

The second run passed both bars (at least 26 of 30 mutants over all modules and 14
of 20 in control logic), in 509 s with 8 cores. Five mutants were set aside by the
tool's rule (RAM pins while idle, scan mode). Each survivor was then traced from
the RTL to the ports, and one of them was reachable:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - finding
   * - top 22
     - a macro's write clock inverted in the input stage
     - writes half a cycle early from the same registers, and no row is read
       within a cycle of its write, so no port shows it
   * - top 90
     - ``u_proc0.u_slot.read_own`` stuck at 1
     - processor 0 has no west reader, so the extra reads are never sampled
   * - top 92
     - ``u_proc2.u_pm.own_write`` stuck at 1 in the write-data select
     - loads data only in cycles that write nothing
   * - top 96, partition 106
     - the reset of one ``kind_stage`` register removed
     - the stray write meets the fill, which has the write port, and is dropped
   * - top 103
     - ``kind_stage[8] == KIND_COUPLED`` stuck at 1 in lane 0's final load
     - every pass end is an own or coupled read
   * - top 105
     - ``u_proc2.u_csm.clash`` inverted as the bypass load
     - the bypass is read only on a clash, which the table proof excludes
   * - top 107, partition 91
     - a write enable stuck at 1 in a PM whose other writers are tied off
     - rewrites the last row with its own data
   * - top 9
     - one row left out of the newest hold look-ahead entry
     - the row written one table time later raises the same request in the
       same cycle, because the framer takes rows in order
   * - partition 97
     - the snapshot loaded when no apply is issued
     - the core captures within three clk cycles, before the next ring edge
   * - partition 13
     - a register index bit stuck at 0 in the apply decode
     - reachable: a ``SCALE`` write acted as an apply at a processor. The
       ``mixed`` run now writes OFFSET and SCALE everywhere and applies only at
       the top node, and catches it

With the new tests the draw gives 28 of 30 and 14 of 20 (the bar) at the top,
and 30 of 30 and 17 of 20 in the partition. The unreachable survivors are
readings from the RTL, not proofs.

Coverage with the added gain case (scale 12, LLRs at +15 and -15) is 100% of
lines and of branches at both levels, with one exclusion: the CSM clash branch.
