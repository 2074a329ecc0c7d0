r07: first whole sign-off run of the partition
==============================================

The whole run of ``signoff run signoff/window_proc.toml -j 8`` on the routed
partition of r05 took 31 minutes and ended in SIGNOFF FAIL. These checks passed:
lock, design, bench, coverage, mutants, size, equiv, rtl, placement, macros,
grid, routing, power (160 mW), drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and next step
   * - gatesim
     - ``%Error: llr_input.sv:339: Assertion failed in forestay_fec_tb.dut.u_input``
       at 1 ns, in all 24 runs, on the synthesized and on the final netlist
     - the input stage's RTL assertion is disabled only by an unknown reset, and a
       random start gives its reset register a 1 before the reset has reached it;
       the assertion needs a qualifier that a random start cannot set
   * - ir
     - ``drop/VDD 1.6767 % (at most 1), 11.7 mV at u_fifo.g_bank[1].u_ram.u_macro``,
       ``drop/VSS 1.7046 %`` at ``u_fifo.g_bank[5]``
     - one or two M5 straps cross each 8.36 um bank; denser or wider M5 over the
       macros in the power grid, then a rebuild from the floorplan
   * - structure
     - ``1 unread inputs not listed under [[allow]]: test_mode``
     - the planned port has no use inside the partition; now listed with its reason
   * - crossings
     - ``6 crossings with no [[crossing]] entry``, the apply handshake of the ring
       node
     - now listed (synchroniser and qualified schemes)
   * - record
     - ``runs/signoff.csv has no row for window_proc``
     - needs a run with ``--record``

Drc and lvs passed on the partition's GDS.
