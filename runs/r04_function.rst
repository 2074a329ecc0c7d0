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
tool's rule (RAM pins while idle, scan mode). Seven survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 22
     - a macro's write clock inverted in the input stage
     - the write data and address are registered a cycle earlier and never read
       in the same cycle, so no port shows it in a simulation without delays
   * - 90
     - ``u_proc0.u_slot.read_own`` stuck at 1
     - processor 0 is never read by a west neighbour, so its read port is free
       in every coupled slot
   * - 92
     - ``u_proc2.u_pm.own_write`` stuck at 1 in the write-data select
     - selects data only for cycles without a write
   * - 96
     - a reset value of ``u_proc3.u_slot.kind_stage`` inverted
     - the fill overwrites whatever it starts
   * - 103
     - ``kind_stage[8] == KIND_COUPLED`` stuck at 1 in lane 0's final load
     - a pass ends only on a read, so the load is taken anyway
   * - 105
     - ``u_proc2.u_csm.clash`` inverted as the bypass register's load
     - the bypass is read only on a clash, which the slot table excludes
   * - 107
     - a constant in ``u_proc0.u_pm.write_enable``
     - the held write register rewrites its own row with the same data

These readings are not proofs. Each survivor is still open for a better test where
one can show it at the ports, and the list is kept in the README until then.
