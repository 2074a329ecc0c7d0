r20: the output stage's link bank, the end-stage memories and the link input hold cells
========================================================================================

The release run r19 left two own targets open: the flat timing put the output
stage's link bank 14.2 ps after ``u_proc3``'s at FF (-9.1 ps at SS), and the
input stage's memories' read clocks up to 9.9 ps after their read address
registers; and the partition carried 5,153 hold buffers at the tree and 1,399
at global routing against 2,000. We worked both on development builds from
the r19 databases, judging the top with the flat timing and the partition at
global route. The release run r21 repeats the result from a clean checkout.

Repeatability
-------------

r19's tree stage put one delay stage on the output stage's tap where an
earlier development build had three. We rebuilt the partition from a fresh
clone of ``59c0cd8``: its netlist and its floorplan, placement, tree and
routed DEFs, and its bank files, equal r19's byte for byte. The development
build had been made from scripts of an earlier state, which explains the
difference. The tree stage chooses the chain on estimated wires, and the
route stage chooses it again on extracted ones (one stage at the tree, two
after routing in r19).

Output stage's link bank
------------------------

The extracted clock paths of r19 (flat, SS and FF) show where the two sides
differ. The partition's side is mostly cells, with an SS/FF ratio of 1.66
over its 552 ps. The output stage's side had a ratio of 1.59: its clock gate
hung below the root of a tree that the builder built for the stage's framer
registers, and that root stood near the south strip.

.. code-block:: text

   clock_link_east/Y               (801.0, 100.4)  28.4 / 15.7 ps
   clkbuf_0_clock_link_east_out    (786.2,   6.2)  46.6 / 31.0 ps
   clkbuf_leaf_0_clock_link_east_out (800.6, 35.6) 35.1 / 20.8 ps
   u_output.u_gate.u_icg/GCLK      (799.9, 100.2)  45.3 / 25.8 ps

The gate's clock ran about 190 um down and back up, wire whose delay changes
less between corners than cells. With no delay stage the bank was 43.3 ps
early at SS and 3.6 ps at FF, and every stage added more at FF than the 10 ps
budget allowed before SS came in. The framer registers (472, all on ``clk``
itself) now hang on a buffer of their own beside the tap, with their own
tree, and the tap drives the gate and that buffer only. The whole link bank
(607 registers) is gated.

End-stage memories
------------------

A read clock's chain was aimed at the mean of every register feeding the
memory, most of them write-side registers on another tree. The chains now aim
at the earliest register that feeds the pins the clock samples, at SS and FF,
and are searched over one to three levels and one to three stages. The fifth
review (design review, fifth review) showed three faults of the first
version: the chains were hung after the balance, on shared tree nets, and
moved the banks and the top's registers; the choices were installed as an
untimed mix; and no margin to the flat check was kept. The chains now hang
before the balance, each is chosen again with the others held, a chain later
than 3 ps before its register is kept only where none is on time, and a
chain whose first stage stands over 40 um from the tree buffer that feeds it
is not kept where another will do. One such stub of 174 um, on the framer's
tree, had spread the framer over 73 ps at SS.

.. list-table::
   :header-rows: 1

   * - build
     - u_proc3|u_output, SS / FF
     - top macro lag, max at SS / FF
     - skew of clk, SS / FF
     - hold between registers at FF
   * - r19
     - -9.1 / +14.2 ps
     - +6.2 / +9.9 ps
     - 64.9 / 39.0 ps
     - +9.0 ps
   * - framer on its own branch, chains on the earliest register (r19 partition)
     - -1.7 / +5.0 ps
     - -4.4 / -5.3 ps
     - 76.1 / 42.7 ps
     - +9.0 ps
   * - and the review's fixes, partition with hold cells
     - -1.6 / +5.5 ps
     - +5.3 / +1.7 ps
     - 56.9 / 38.6 ps
     - +6.4 ps
   * - and the 40 um stub limit (kept)
     - -3.5 / +3.9 ps
     - -8.3 / -8.3 ps
     - 56.7 / 36.9 ps
     - +8.1 ps
   * - first stage at the tree buffer instead
     - not timed flat
     - tree stage +29.2 / +36.5 ps
     - not timed flat
     - not timed flat

The other pairs stay at -6.1 to -6.4 ps and the input stage's at -0.3 /
+0.2 ps. The kept build passes every figure of the flat timing. The route
stage's trim now compares its closest chain with the present one and
legalizes only the chains' cells.

Partition hold cells
--------------------

Before repair 1,564 link inputs, 176 outputs, 69 scan inputs and 87 other
ends miss the tree stage's 5 ps hold margin at FF. A link input needs 25 to
45 ps of hold delay, which the repair built from two to four buffers. Each
link input now gets one of the kit's hold cells (HB1xp67 to HB4xp67, R) ahead
of its register, sized up from the smallest until its end keeps 10 ps at FF;
the repair mends what is left. At 10 ps, 799 inputs take HB4 and none needs a
second cell. We also tried cells behind the link outputs' drivers, and an aim
of 15 ps.

.. list-table::
   :header-rows: 1

   * - build
     - hold cells and buffers at the tree
     - repair cells at global route
     - global route overflow
   * - r19
     - 5,153
     - 1,399
     - 2 gcells
   * - link inputs, aim 10 ps, first build
     - 2,730 (1,562 hold cells)
     - 1,582
     - 1 gcell
   * - link inputs, aim 10 ps, link ports only, setup checked after each change (kept)
     - 2,731 (1,558 hold cells)
     - 1,431
     - 7 gcells
   * - link inputs and outputs, aim 10 ps
     - 2,441
     - 1,529
     - 12 gcells, stopped
   * - link inputs and outputs, aim 15 ps
     - 2,497
     - 1,418
     - 18 gcells, stopped
   * - link inputs, aim 15 ps
     - 2,737
     - 1,349
     - 12 gcells, stopped

The kept step halves the tree stage's count, and the total falls from 6,552
to 4,162, still over the 2,000 of the target. We traced the repair's cells of
the first build with hold cells (1,562 cells, before the step was held to
link ports) to their ends: at the tree stage 686 sit on output paths, 341 on
register paths and 152 on scan paths; at global route the link inputs take
591 more, since the estimates on global routes read them worse, and the
output and register paths 417 and 451. The kept partition's worst
setup after routing is +45.1 ps (r19 +31.0 ps), its hold +8.1 ps at FF, and
detailed routing ended with no violation. Its global route leaves 7
overflowing gcells against the stage's allowance of 10, where r19 left 2. The target stays in the pending list.
