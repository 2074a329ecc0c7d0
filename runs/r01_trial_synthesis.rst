r01: trial synthesis at full size
=================================

Both levels were synthesized at full size from the first run, at the slow corner
with LVT and SLVT cells, the macros as boxes with their typical Liberty, registers
kept as written, and the instantiated clock gates held. RVT was barred after an
earlier draw put 92% of the cells in RVT with 4 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - window_proc
     - forestay_fec (partitions as boxes)
   * - cells (standard cells and macros)
     - 65,141 (65,126 and 15)
     - 17,445 (17,435, 6 and the 4 partition boxes)
   * - flip-flops
     - 17,435
     - 3,711
   * - LVT / SLVT share of cells
     - 97.0% / 3.0%
     - 99.5% / 0.5%
   * - area (cells, macros)
     - 14,673.5 um2 (9,945.6, 4,727.9)
     - 4,093.5 um2 (2,488.2, 1,605.3)
   * - slack, synthesis estimate
     - +6 ps
     - +17 ps
   * - hold buffers at macro inputs, worst case
     - 6,780 (five for each of 1,356 driven pins)
     - 3,990 (five for each of 798)
   * - equivalence with the RTL
     - proved, 10.6 s
     - proved, 4.7 s

Excerpt of the synthesis log (window_proc)::

    [FLOW-040] 65141 cells, 17435 of them registers, area 14673.5; the clock of 1000 ps
    is met with 6 ps to spare, by an estimate of the layout
    [FLOW-046] the latest path runs from g_lane[47].u_lane.old_message[0] to
    g_lane[47].u_lane.minima[1]

The plan estimated 28,000 cells a partition and 7,000 to 12,000 flip-flops. The
partition has 17,435 flip-flops (3,116 edge register bits, 2,048 shifter stages, the
own read and write pads, and about 120 bits of check state a lane) and 2.3 times
the estimated cells. The locked size bar is 1.5 times 56,000 cells, which 65,141
meets.

Lane count. ``LANES`` stays at 64. With 32 lanes a pass serves 32 checks, a step
needs 16 passes and about 290 cycles, which breaks the locked goal of at most 172
cycles a block and 14.88 Gb/s. The row width of 64 x 8 bits is also what the
fakeregfile_64x64 set matches. 128 lanes would double the cells for a throughput
that the engine does not need. The cell count nearest 28,000 is therefore not
reachable at the throughput that the specification requires, and the partition is
sized from this synthesis instead.

The worst-case hold buffer figure assumes five buffers on every driven macro input;
the macro clocks are planned about 40 ps late, which should need far fewer. The
count after hold repair is recorded with the clock tree.
