r24: the partition's hold cells, by each end's need
===================================================

Release 1.0 (commit ``5474810``, run r23) left the partition with 4,100 hold
cells and hold buffers in its routed DEF (the own count below; the stage
reports had summed 4,162) against the specification's 2,000. This record
traces where the cells went, gives the changes that were kept and the
attempts that were not, at both levels, and the candidates that were built
from clean clones through ``make own-checks``. The release run of the last
candidate is r25. Every development build of the partition below starts from
release 1.0's placed partition, whose database equals r23's byte for byte,
and runs the tree and route stages with four or eight threads; the DEF does
not depend on the thread count (builds h and i below are equal).

Where the cells went
--------------------

The release build's logs and databases were read stage by stage, with the
FF hold slack of every end under 40 ps taken from the placement estimate of
the tree stage's database, from a fresh global route of the same database,
and from the routed database with the sign-off's own SPEF.

- At the tree stage, after the 1,558 link-input hold cells, the general
  repair found 342 ends under the 5 ps margin (worst -63.0 ps, -356 ps in all
  below zero) and put in 1,173 buffers, 3.4 for each end. The router's hold
  repair pads ends that already meet a margin above zero; with a margin just
  under zero it pads none (the tools' notes, *Layout repair and
  estimates*).
- At global routing the hold repair found 75 ends under zero (-69.8 ps in
  all) and put in 1,329 buffers at its 6 ps margin, 17.7 for each end that
  missed. The setup repair before it also mends every hold miss that it
  finds, with buffers, whatever hold margin it is given (25 buffers in r23).
- The estimate on global routes prices the clock nets without the tree's
  wider spacing. On the routed release partition it put the clock's mean
  arrival at 380.3 ps at SS, against 345.9 ps extracted and 356.4 ps on the
  placement estimate. Its error differs from tap to tap: on the release
  partition it read the output ports' hold 15 to 25 ps worse than the
  sign-off's extraction did, and in build a below 296 output ports stood
  under 4 ps on global routes after only 5 had missed the tree stage's
  margin.
- The placement estimate of the tree stage, with the clock nets priced on
  M5, came within 8.5 ps of extraction at every tap's mean at FF, and at the
  ends the repair looks at it read hold at most 2.9 ps better than the
  sign-off's extraction (register ends; scan ends 2.2 ps, link inputs
  0.2 ps).

.. list-table:: FF hold slack, extracted less estimated, at ends estimated under 15 ps (release 1.0's partition)
   :header-rows: 1

   * - estimate
     - ends
     - worst
     - median
   * - placement, tree stage: register inputs
     - 79
     - -2.9 ps
     - +11.0 ps
   * - placement, tree stage: scan inputs
     - 445
     - -2.2 ps
     - -0.1 ps
   * - placement, tree stage: link inputs
     - 1,167
     - -0.2 ps
     - +6.3 ps
   * - global routes of the tree stage's database: output ports
     - 281
     - +15.0 ps
     - +25.2 ps
   * - global routes of the global-route stage's database: all
     - 970
     - -3.3 ps
     - +0.3 ps

Changes kept
------------

- One hold cell for each end (``flow/common/hold.tcl``). After the link
  inputs' cells, every other end under a stage's margin gets one of the
  kit's hold cells ahead of it, sized up from HB1 until the end keeps the
  margin, while its setup at SS keeps the stage's setup margin; an end that
  the largest cell leaves short gets a second one. The general hold repair
  runs last with a margin of -0.1 ps, so it only mends what still fails.
- The link output registers take the RVT scan flop (1,558 registers), whose
  later output at FF meets the output ports' hold: ports under the tree
  stage's margin fell from 176 to 5. While the setup repair runs, these
  registers and their ports' drivers are kept from it, since its sizing of
  every cell sped them up again (213 ports under the margin after it in
  build c).
- On global routes the clock nets keep their placement estimate
  (``flow/common/estimates.tcl``): the stage writes it as SPEF and reads it
  over the estimate on global routes, and the constraints are read again on
  those wires, so that the budgets' reference register is chosen on them.
  The hold cells of that stage go in ahead of its setup repair.
- A last round on extracted wires after detailed routing: each end under
  the margin at FF or SS gets an HB1 cell where its setup at SS keeps 60 ps,
  only the new cells are legalized, and the changed nets are routed again.
- Margins from each stage's difference to extraction. At the tree stage
  3 ps, the worst difference of the placement estimate on release 1.0's
  partition (-2.9 ps). In build g the placement estimate and the global
  routes read three scan inputs of the output banks 6 to 10 ps better than
  extraction did, which no margin before routing catches at an affordable
  count, so the last round on extracted wires mends them; global routing
  keeps 2 ps, and mends only what its wires clearly take under that. On
  extracted wires first 2 ps, where the route stage's extraction had read
  release 1.0's partition hold 0.3 ps worse than the sign-off did (+8.1
  against +8.4 ps); the partition's sign-off run on the candidate of commit
  ``a589102`` then failed hold at FF by 2.2 ps at two scan ends. With the
  sign-off's own SPEF, the hold of the ends under 10 ps read up to 5.9 ps
  worse than the route stage's extraction (1% of them by 4.0 ps or more;
  the difference did not move when the stage's extraction was given the
  sign-off's via resistances), so the margin on extracted wires is 6 ps
  since commit ``51da469``: 123 cells there, 1,787 in all.

Builds
------

Counts are of the instances that the stages name for hold in the stage's
database; the global-route overflow is the stage's first global route,
against its allowance of 10 gcells.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - tree stage: link / other ends / repair
     - global route
     - extracted wires
     - total
     - overflow
     - routed hold FF / SS
   * - r23
     - release 1.0
     - 1,558 / 1,173 buffers
     - 1,431 cells
     - none
     - 4,100 in the DEF
     - 7 gcells
     - +8.1 / +22.6 ps
   * - a
     - one cell an end at 5 ps, RVT link output registers, 4 ps on global routes
     - 1,558 / 151 / 4
     - 379 buffers of the setup repair, 199 cells
     - none
     - 2,306
     - 18, stopped
     - not routed
   * - c
     - tree balanced and hold judged on global routes, cells ahead of the setup repair
     - 1,558 / 614 / 52
     - 0
     - none
     - 2,224
     - 13, stopped
     - not routed
   * - e
     - c with the output registers and drivers kept from the setup repair, 4 ps
     - 1,558 / 416 / 9
     - 3
     - none
     - 1,986
     - 24
     - -7.1 / -22.4 ps
   * - g
     - tree on placement estimates as in r23, clock nets on their placement estimate on global routes, 4 ps
     - 1,558 / 116 / 3
     - 2 cells, 5 buffers
     - none
     - 1,684
     - 12
     - -4.8 / +1.1 ps
   * - h, i
     - g with 3 ps at the tree, 2 ps on global routes, cells on extracted wires at 2 ps
     - 1,558 / 94 / 7
     - 5 buffers of the setup repair
     - 12 cells
     - 1,676
     - 0
     - +2.2 / +2.5 ps; the sign-off's -2.2 ps at FF
   * - j (kept)
     - h with cells on extracted wires at 6 ps
     - 1,558 / 94 / 7
     - 5 buffers of the setup repair
     - 123 cells
     - 1,787
     - 0
     - +6.0 / +6.1 ps

Builds e and g were routed with the overflow allowance raised to 40 in a copy
of the route script, to read their extracted hold; both routed with no
violation. Build c's tree, balanced on global routes, carried 19 ps more
insertion delay at SS than r23's on the same estimate (396.8 against
378.1 ps), and on extracted wires its clock ran 36 ps faster than on global
routes, so the tap of the 13 registers on ``clk`` itself, which had taken 16
delay stages, came late and the sequencer inputs failed hold by 22.4 ps at
SS in build e. That attempt was not kept.

Kept build, stage by stage
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ends under the margin
     - cells placed (an end)
     - delay owed / added at the ends
   * - tree, link inputs (aim 10 ps)
     - 1,558
     - 1,558 (1.00); the DEF holds 213 HB1 from all stages, 4 HB2, 759 HB3 and 799 HB4
     - 48,600 / 57,725 ps
   * - tree, other ends (3 ps)
     - 94: 38 scan, 50 register, 2 port, 4 input
     - 94 (1.00)
     - 495 / 1,412 ps
   * - tree, general repair (-0.1 ps)
     - 2
     - 7 buffers
     - not measured
   * - global routes (2 ps), before and after the setup repair
     - 0 and 0
     - 0; the setup repair's own hold step put in 5 buffers at 4 ends
     - none
   * - extracted wires (6 ps, FF or SS)
     - 123: 35 scan, 62 register, 22 port, 4 input
     - 123 (1.00)
     - not measured

The top and the late change
---------------------------

The partition's new views changed the top's synthesis (the netlist of commit
``a589102`` differs from r23's in most lines), so each candidate has a new
base for the late change, and its ECO was run on each (rule R16 of the
design review: keep a base only at about 780 ECO instances or fewer).

.. list-table::
   :header-rows: 1

   * - candidate
     - top hold cells and buffers
     - ECO: capture gates moved, repeaters added, hold stages
     - ECO instances
     - revision on global routes, setup SS / hold FF
   * - r23 (release 1.0)
     - 3,521
     - 262, 26, 6
     - 790
     - +5.7 / +10.0 ps
   * - ``a589102``, ECO as in r23
     - not counted
     - 288, 97, 55 + 5
     - 857, stopped at the global-route gate
     - -12.3 / -1.1 ps
   * - ``a589102``, budgets read again on estimated wires
     - not counted
     - 288, 97, 26 + 5
     - 828, stopped at the gate
     - -33.0 / +8.9 ps
   * - ``a589102``, unchanged nets on the base's extracted wires (kept, ``048164b``)
     - not counted
     - 288, 97, 0
     - 800
     - +5.8 / +8.3 ps
   * - ``048164b``, partition at 6 ps on extracted wires
     - 3,210
     - 314, 17, 0
     - 972
     - -8.6 / +9.3 ps
   * - ``f12c0c3`` development build: the top's hold cells by need
     - 991
     - 286, 152, 86
     - 763
     - +63.8 / +7.0 ps

- The ECO judged its ports on global routes, with the budgets' reference
  register chosen when the constraints were read, before any wire was
  estimated. On release 1.0's revision that choice alone read the LLR ports
  17.1 ps better at SS (+36.3 against +19.2 ps on the same extracted wires),
  and the estimate on global routes prices the top's clock wires without
  their wider spacing, as in the partition. Judged with every net that it
  leaves as it was on the base's extracted wires, the ECO placed no hold
  stage where it had placed 55.
- On the base of ``048164b`` the ECO moved or resized 447 of the base's hold
  buffers (296 in release 1.0's revision, from its instance list): the top's
  own hold repair padded ends at its 10 ps margin
  (1,820 buffers in one call of the route stage, for 185 ends that missed),
  among them the chains of two to four buffers at the LLR capture registers
  that the ECO moves to the new pins. The top now places its hold cells as
  the partition does (``f12c0c3``): one cell for each end under the margin,
  the general repair at -0.1 ps, and on extracted wires the repair without
  padding and one cell at each end under 6 ps. The ECO then takes 86 hold
  stages of its own at the moved ports, and changes 763 instances.
- Two settings of the ECO's capture reach were also tried on the base of
  ``a589102`` (781 instances at 25 um, 769 at 30 um, setup on global routes
  +0.3 and -2.4 ps); neither was kept, and the reach stays at 20 um.

The LLR ports: the layout flow's timer against the sign-off
-------------------------------------------------------------

On release 1.0's revision the ECO's extracted report read the LLR inputs at
+36.3 ps of setup at SS and the sign-off at +3.5 ps. Of the 32.8 ps, 17.1 ps
came from the reference register chosen before any wire was estimated (read
again on the extracted wires: +19.2 ps). On the worst path of the sign-off
(``llr_data[142]``) the rest is the two extractions: the flow's timer put the
reference register's clock 14.9 ps earlier and the data path 23.2 ps faster
than the sign-off's did, for a path of 25.1 ps against 3.5 ps. The ECO now
reads the budgets again on its wires (both fixes above); it does not add a
margin for the difference between the two extractions. On the kept base the
two agree within 1.5 ps at the LLR inputs and ``dec_ready`` (r25).

Not attempted
-------------

- New link budgets from a bound on the latest receiver less the earliest
  sender of every facing register pair, with slower sending flops counted in
  them: the count was met without new budgets, so the link budgets, the bank
  rule and the flat timing's bank rows stay as in release 1.0. The RVT flops
  at the link outputs are used only for the partition's own output ports.
- Insertion delay as a designed figure at either level. One attempt went the
  other way: build c balanced the partition's taps on global routes and
  carried 19 ps more insertion delay at SS on the same estimate (396.8
  against 378.1 ps), and was not kept. The trees of both levels are as in
  release 1.0.
- Where the LLR capture registers are clocked against the budgets' reference:
  the capture registers keep release 1.0's tree. The revision's setup margin
  rose instead through the base's shorter hold chains: the ECO's extracted
  report of the candidate reads +63.5 ps at SS with the budgets read on the
  extracted wires, where r23's read +23.5 ps with the reference chosen
  before them (the sign-off's figure is in r25).

Noticed and left alone
----------------------

- The top's synthesis reads the partition's slow view when it exists. A
  parallel make (``-j3``) of a clean clone synthesized the top first against
  the black box and again once the views were built, and rebuilt the top
  behind the checks that had already used it; the serial ``make signoff``
  builds the partition first. The utilization check's missing prerequisite
  on the partition's LEF, which the same parallel run showed, is fixed.
- The output stage's link bank stands 9.7 ps from ``u_proc3``'s at SS in the
  candidate's flat timing (limit 10 ps; 7.6 ps in r23).
