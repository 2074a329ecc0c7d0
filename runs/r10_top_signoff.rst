r10: whole sign-off runs of the top
===================================

``signoff run signoff/forestay_fec.toml -j 8 --record`` on the top built from
the RTL of ``2b7d8c0`` and the scripts of ``22c8ad5``, with the four partitions
placed on the routed views of r09. It took 42 minutes, most of it drc, and
ended in ``SIGNOFF FAIL forestay_fec (not signed off): 26 passed; failed:
levels; open: power, ir``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 83 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  gatesim      24 of 24 items passed, 464 s
   OPEN  power        0 of 1 items passed, 528 s
   OPEN  ir           0 of 1 items passed, 528 s
   PASS  rtl          7 of 7 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2493 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail window_proc: no run of its own has judged this GDS

The first whole run, before commit ``22c8ad5``, failed equiv, rtl and four
gate-level runs with holds (backpressure, stall, flush with START at 0). The
memories of the input and output stages read and write on different clocks,
and the macro clock taps hung both pins of each memory on one clock:

.. code-block:: text

   fail macros: 6 of 7202 macro inputs differ from the synthesised netlist:
     u_output.u_ram.u_macro/wclk, u_input.g_bank[4].u_ram.u_macro/wclk, ...
   fail final/test=stall: fails from seed1, seed2, seed3, ones: BENCH FAIL: 148 errors

Each clock pin now gets a tap in its own clock's tree, and the second run
passed all three checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (layout checks only)
     - r10
   * - setup at SS, func
     - +80.9 ps
     - +67.3 ps
   * - hold at FF, func
     - +9.6 ps
     - +6.9 ps
   * - clock skew, latency at SS
     - 31.3 ps
     - 71.6 ps, 647.4 ps
   * - placed cells, utilization with macros
     - 26,233, 66.6%
     - 25,248, 66.6%
   * - drc, lvs
     - not run
     - pass, pass (the deck on 424 of 2,116 windows; 291,200 markers in 13
       rules that stock blocks break too, not judged)
   * - mutants
     - 28 of 30, 14 of 20 (r04)
     - 93.3%, 70% in control logic

Power and IR stop on the locked ``[power.macro_mw]`` entry for
``fakeram7_64x256``, a memory inside the partition that the top's layout does
not hold. With a copy of the limits without that entry
(``--only power,ir`` into its own folder) the top drew 703.8 mW and dropped
``3.4579 % (at most 2), 24.2 mV at u_proc0`` on VDD and 3.218% on VSS, fed at
the 1,352 and 1,691 points of the assumed chip grid. Before the M7 straps went
from 10.8 to 2.7 um the same run read 8.07% and 7.54%.

Levels failed because the partition's clock script changed after its run
(one tap a macro clock), which rebuilt the partition from its clock tree: the
routed DEF came out identical (same SHA-256), but the GDS was streamed again.

The partition's whole run was then repeated on that GDS and ended in
``SIGNOFF PASS window_proc: 28 passed`` again, after which
``signoff run signoff/forestay_fec.toml --only levels`` passed its item for
``window_proc``.
