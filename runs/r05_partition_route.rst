r05: clock tree and routing of the partition
============================================

Starting from the placed partition of r02 (outward arrangement).

Clock tree. The tree runs from the south edge with M5 clock wire values and
BUFx12 buffers, 310 to 319 ps of insertion at SS and 8.7 ps of skew by the tree
builder. The macros' clock pins were first hung on one BUFx12 of the leaf net,
which put them 55 to 71 ps after their registers, because each clock pin is
25 fF. Moving the tap to the leaf buffer's input and trying chains of one to three
stages gave:

.. list-table::
   :header-rows: 1

   * - macro tap
     - macro lag at SS
     - hold buffers
   * - aimed at 40 ps
     - 31 to 56 ps
     - 9,485
   * - one stage
     - 11 to 22 ps
     - 8,313

A later macro clock makes hold at the macro inputs harder, not easier, so the
one-stage tap is kept. The specification's 40 ps is not met; the hold-buffer
count is still far above the 2,000 that the plan allowed. Of the endpoints under
10 ps at FF before repair, 1,570 are link input registers, 1,361 scan inputs,
549 macro pins and 245 output ports. The link inputs cost most because the 5%
derate applies early to the reference pin and late to the capture flop
(``cpl_rd_data[509]``: 174.7 + 10 ps against 208.2 + 8 + 6.8 ps, -37.4 ps before
repair).

Congestion. With an adjustment of 0.25 on every layer, global routing left 136
overflowing tracks (75 on M6, 27 on M4) at the CSM's west pin edge under the east
link nets and at the FIFO banks' pin edges. Routability-driven placement gave the
same result. Graded adjustments (M2 0.3, M3 0.25, M4 0.2, M5 0.15, M6 0.05)
brought it to 2 tracks on 2 gcells, and detailed routing then ended with 0
violations. Detailed routing was allowed to start with up to 10 overflowing
single-track edges.

Electrical. The first check failed on the scan-enable tree (1.49 ns slew at
``scan_en_tree_1_8/A``) and on 16 inputs without a buffer. A buffer on every input
that meets logic, a root buffer and one buffer a quarter on the scan enable, and a
10% slew margin in the repair after global routing cleared it. Several nets
shared their name with an instance (tap, trunk and scan buffers), which made the
sign-off's reader refuse the netlist; the names are now made unique at their
source and checked after routing.

Sign-off of the layout checks (``--only slack,electrical,clocks,placement,routing``)::

    PASS placement   83,807 cells, 55.2% of the core, cell area 12,731 um2
    PASS routing     0 router violations, 837,516 um of wire
    PASS slack       setup +48.6 ps (SS), hold +7.7 ps (FF), func and shift
    PASS clocks      latency 301 ps, skew 18.3 ps, port skew 9.3 ps, slew 38.7 ps
    PASS electrical

Link banks at SS: west 308.7 ps (304.4 to 312.6), east 308.2 ps (302.6 to 315.1).
