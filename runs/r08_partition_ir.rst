r08: power grid over the register-file banks
============================================

The whole run of r07 measured 1.68% on VDD and 1.70% on VSS against the
partition's 1.0%, worst at the FIFO banks::

    drop/VDD 1.6767 % (at most 1), 11.7 mV at u_fifo.g_bank[1].u_ram.u_macro (83.668, 33.36)
    drop/VSS 1.7046 % (at most 1), 11.9 mV at u_fifo.g_bank[5].u_ram.u_macro (83.668, 169.44)

Only one or two of the core's M5 straps crossed each 8.36 um bank, so the banks'
M4 supply straps had few vias up to M6. The 14 register-file banks now have a
macro grid of their own: three VDD/VSS pairs of M5 straps a bank at a 2.7 um
pitch, joined to the M4 pins and to the core's M6 straps, with no halo so that
the rows beside each bank keep their rail vias. The CSM, 33 um wide, stays under
the core's straps. A first trial with straps at 2.16 um on every macro, the CSM
included, overflowed 17 gcells at global route and was dropped.

The partition was rebuilt from the floorplan in a scratch folder and judged with
``--only power,ir,grid,routing,slack``:

.. list-table::
   :header-rows: 1

   * - figure
     - before (r07)
     - after
   * - drop VDD
     - 1.68%
     - 0.92%, at a clock tap buffer east of the PM banks
   * - drop VSS
     - 1.70%
     - 0.83%
   * - router violations
     - 0
     - 0
   * - setup at SS / hold at FF
     - +48.6 / +7.7 ps
     - +64.8 / +8.5 ps
   * - power
     - 160.0 mW
     - 160.5 mW

VDD clears the limit by 0.08 points. The GDS, drc, lvs and electrical were not
run on this grid, nor the top on views made from it.
