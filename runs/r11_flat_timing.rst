r11: flat timing, skew and the own checks
=========================================

``make own-checks`` on the layouts of commit ``22c8ad5``. Flat timing reads the
routed top and four copies of the routed partition netlist, each with its own
extracted parasitics (``read_spef -path``), one session a mode and corner, with
the top's constraints and the partition's crossing exceptions repeated for each
copy. Each session took about 11 s and 2.1 GB.

.. code-block:: text

   setup at SS between registers, worst (total)         49.9 (0.0)     780.6 (0.0)   ok
   hold at FF between registers, worst (total)          9.0 (0.0)      9.0 (0.0)     ok
   hold at FF across u_input|u_proc0 (east / west)      30.7 / no path               ok
   hold at FF across u_proc0|u_proc1 (east / west)      59.5 / 56.2                  ok
   hold at FF across u_proc3|u_output (east / west)     109.0 / 31.4                 ok
   skew of clk at SS / FF                               74.6 / 28.0     <= 100       ok
   link banks u_input|u_proc0, mean offset at SS / FF   4.3 / 7.2       |x| <= 10    ok
   link banks u_proc0|u_proc1, mean offset at SS / FF   -2.8 / -1.6     |x| <= 10    ok
   link banks u_proc3|u_output, mean offset at SS / FF  -47.7 / -0.8    |x| <= 10    FAIL

The first flat run (on the top of r06's tree) found the two end stages' link
banks 22.7 and 29.9 ps before the partition banks that they face at SS, while
every pair of partitions was within 4 ps. The end stages' clock gates now hang
on taps of their own, fed from the middle node through repeaters every 100 um
and delayed to their neighbour's latency. That closed the input side. On the
output side the tap's estimate at the clock tree stage was within 1 ps at SS,
but the extracted bank came out 47.7 ps early at SS and 0.8 ps at FF, so the
cause lies between the tree stage's estimate and the extracted tree and is not
found yet. Hold at FF across that boundary is met by 31.4 ps.

Port paths are shown apart and not judged here, because a port's budget counts
from its own level's mean clock arrival, which a flat session reads over the
whole hierarchy (a top output read -5.0 ps against a partition register).

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - utilization
     - partition 47.4% of the free core (55.3% with macros), top 5.4%
   * - SLVT share
     - partition 4.0% of 84,048 cells, top 0.8% of 25,248
   * - scan shift, routed netlists
     - ``SCAN PASS``: 4 chains in the partition, 19 in the top, 6,000 shift cycles
   * - four-state reset check, routed netlists
     - ``XCHECK PASS``, one block out; fails with a one-cycle core reset
   * - flat timing bad inputs
     - the summary fails on a negative hold, an unreadable skew line, a missing
       session and a skew limit of 1 ps
