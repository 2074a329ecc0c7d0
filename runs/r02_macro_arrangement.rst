r02: macro arrangement of the partition
=======================================

Two arrangements of the 15 macros were placed and globally routed on the same
netlist (r01), die 158.98 x 206.82 um (1.30:1), 46.0% at the start and 52.0%
after the scan swap and placement.

- outward: the PM in the west third as four back-to-back pairs with pins facing
  out, the FIFO as three pairs in the middle, the CSM in the south-east.
- facing: the PM and FIFO columns face each other across a channel.

.. list-table::
   :header-rows: 1

   * - figure
     - outward
     - facing
   * - WNS / TNS at global route
     - +9.9 / 0 ps
     - -51.1 / -106.8 ps
   * - overflow
     - 102 tracks on 99 gcells
     - 172 tracks on 165 gcells (110 on M6)
   * - worst link slack (from west, from east, to west, to east)
     - 290.0, 331.9, 183.7, 67.9 ps
     - 301.8, 337.2, 171.3, 63.9 ps
   * - PM read / write path slack
     - 627.3 / 474.9 ps
     - 641.5 / 418.5 ps
   * - placed WNS
     - +70.8 ps
     - +34.0 ps

A third try, lifting the CSM to open a channel below it, gave 189 overflowing
gcells and -2.5 ps. Outward is the chosen arrangement. Its worst paths are lane
arithmetic (``g_lane[11].u_lane.final_state[23]`` to ``result[5]``), limited by
logic depth rather than wire. Its remaining overflow (0.5% of the die over 100%)
must be removed before detailed routing.
