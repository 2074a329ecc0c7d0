r28: the top's routing at the input banks, the spare tap and the revisions' hold
===============================================================================

Run r27 left the base top with 28 routing markers and two shorts at the M4
pins of the input stage's banks 3 and 4, and both revisions with more than
100 ps of clock skew across the hierarchy. This run mends the top's layout
flow and the north revision's ECO, and builds the top and both revisions
again on the partition of r27 (whose layout inputs no commit since
``e542324`` changes), with the whole sign-off of each and the own checks.
The builds are development builds in the working build folder; the RTL,
testbench and constraints are those of r27. The first complete builds, of
commit ``ad2310b``, passed every sign-off check but the die area goal (the
top and the north revision); the top was then built again at ``b07ffa8``
with a narrower row.

.. image:: images/forestay_fec_r28_routed.png
   :width: 600
   :alt: the routed top of r28, drawn from its final DEF by the picture script

Changes
-------

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - change
   * - 28 markers and two shorts (VDD to ``net659``, VSS to ``_10325_`` and
       ``_11748_``) at banks 3 and 4 in r27
     - the banks stand flipped, their signal pins 24 nm squares at the east
       edge and their M4 supply pins ending 24 nm inside them; the router
       landed nine nets' vias on the M5 track 44 nm inside the edge, whose
       M4 landing (46 nm long) reaches across the supply pins' ends, where
       the other nets used the track 4 nm outside the edge
     - an M5 obstruction along each flipped bank's pin edge, from the bank's
       M4 obstruction to 34 nm short of the edge, leaves only the track
       outside (26 nm clear); the floorplan stops if no such track exists
   * - the route stage wrote a database with markers and went on
     - no gate after the last detailed route
     - the stage stops on any marker and keeps that database under its own
       name; ``make route-markers-fails`` shows the count stopping on r27's
       report (28 markers, ``r27/forestay_fec_route_markers.rpt``), on a
       missing report and on a line that opens no marker; the north
       revision's ECO keeps the same gate
   * - flat skew 99.4 ps (base), 103.7 ps (north) and 102.8 ps (metal
       revision) at SS, set by the north strip's spare flops
     - the repeaters of the spare tap's spine were set up the channel
       between processors 1 and 2, which has no room for cells, and the
       legalizer put two of the three in the south strip, where they added
       stages without shortening the wire: spare flops 755.6 ps against
       624.0 ps for the top's registers at the tree stage
     - one buffer at the channel's foot, fed from the trunk's root, drives
       the wire up to the tap
   * - with that feed, the tree stage balanced the spare flops (638.9 against
       639.4 ps) but flat timing read 123.3 ps of skew
     - extraction prices the spare tap's long branches along the north strip
       about 74 ps earlier than the tree stage's estimates (one spare flop
       670.9 ps estimated, 596.9 ps extracted at SS)
     - the route stage chooses the spare tap's count of delay stages again
       on the extracted wires, as it does for the link taps: -62.8 ps
       extracted with none, three stages kept
   * - input bank 0's read clock +15.3 ps after its earliest feeding register
       at SS (flat timing's memory clock lag fails above 0)
     - the read address registers stand about 100 um east of the bank, on
       two leaves 35 ps apart; from three levels up no chain was on time,
       nor with a fourth stage
     - memory clock chains may start four tree levels above the leaf; every
       chain is now at least 0.8 ps before its earliest feeding register at
       the tree stage
   * - the north revision's routed database read -0.2 ps of hold at FF at a
       spare flop's scan input (flat timing)
     - the ECO judged hold on global routes only
     - after its detailed route the ECO puts a hold cell at each end under
       6 ps on the extracted wires, as the base's route stage does (3
       cells), and routes the changed nets again
   * - the sign-off of the top and of the north revision on ``ad2310b``
       failed only the die area goal: 209,196 um2 against 208,500
     - the partition grew to 207.36 um in r26; with the row widened to 4.0:1
       and each end stage then rounded up to the 1.728 um step the die
       became 915.84 x 228.42 um
     - row ratio 3.98: 910.66 x 228.42 um, 208,013 um2 (the end stages are
       still wider than their utilization needs, 40% or 41% giving the same
       die)
   * - the own feed point check failed: the committed feed points were those
       of an older floorplan
     - the list is written from the floorplan DEF by ``make feeds`` and was
       not written again when the die grew
     - written again from the floorplan of ``b07ffa8``; the top's sign-off
       runs on ``ad2310b`` read the old list (one M7 strap pair fewer at the
       east edge) and passed ir with 1.45% and 1.29%

Tried and left
--------------

- Banks placed so that their signal pins' centres lie on M5 tracks (up to one
  pitch east of the planned place): the via then lands on the pin itself,
  13 nm from the supply pins' ends, and the first detailed route of that
  floorplan ended with 2,243 markers at all five banks. The obstruction
  above keeps the banks where r27 had them.
- A fourth stage for the memory clock chains without a fourth level: input
  bank 0's read clock stayed at +15.3 ps at SS.

Results
-------

Whole sign-off of each configuration on its development build
(``--record``), then the own checks. Worst paths are in ``r28/`` (written by
``flow/common/signoff_excerpt.py`` from each run's timing reports, with each
run's verdict lines).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
   * - forestay_fec on ``ad2310b``
     - ``SIGNOFF FAIL``: goals (die area 209,196 um2 against 208,500); 28
       checks passed, routing (no marker), lvs, drc and ir (1.45% / 1.29%)
       among them
     - +120.3 / +4.4 ps
   * - forestay_fec_north on ``ad2310b``
     - ``SIGNOFF FAIL``: goals (the same die area); 29 checks passed
     - +20.3 / +1.5 ps at its budgets
   * - forestay_fec_a1 on ``ad2310b``
     - stopped when the row was narrowed, after 25 checks had passed
       (routing, lvs, equiv, frozen, crossings and slack among them)
     - n/a
   * - forestay_fec on ``b07ffa8``
     - ``SIGNOFF FAIL``: slack (hold at FF -1.8 ps at 7 of 14,242 ends); 28
       checks passed, goals (die area 208,013 um2), routing, lvs, drc, ir
       (1.48% / 1.30% with the new feed points) and mutants (93.3% / 70%)
       among them
     - +139.0 / -1.8 ps

The top's hold misses on ``b07ffa8`` are seven ends; the five in the report
are at the output stage's link bank, whose gated clock is balanced to
``u_proc3``'s bank and arrives about 74 ps after the top's register tap at FF:
the scan input of ``u_output.link_signs[25]`` from ``spare_g017_dff_1`` (-1.8
ps, behind a hold cell) and the data inputs of ``srv_rd_data[489:492]`` from
the framer's ``coupled_row[61]`` (-1.1 to -0.8 ps), among them. The route
stage's own extraction read +6.1 ps as the design's worst hold at FF, and the
flat timing reads +4.1 ps between registers (a partition path) with these ends
above it. A probe on the route stage's database with the flow's own extraction
reads ``link_signs[25]`` at +8.7 ps: the launching clock at 331.3 ps (336.9 in
the sign-off), the capturing clock at 397.2 ps (410.5), the data path 81.2 ps
(78.2). The sign-off thus reads the link bank's clock, which runs through the
three 100 um repeaters of the east link tap and the output stage's gated tree,
13.3 ps later than the flow does, and the top's register tap 5.6 ps later; the
flow's margin of 6 ps on its extraction does not cover that difference at
these ends (probe script not committed). Not mended in this run: a scripted
hold ECO on the routed top, judged on the sign-off's parasitics, or a wider
wire-hold margin at the link bank ends, and the top's whole sign-off again,
are the next step.

On ``b07ffa8`` the top's route stage ended with no marker, +139.8 ps of
setup and +6.1 ps of hold on its own extraction; the spare tap kept no delay
stage (+16.3 ps from the top's registers on extracted wires). The north
revision's ECO changed 727 instances (limit 800; 201 added, 245 resized,
506 moved, by ``make eco-count``), one of them a hold cell on the
extracted wires, and ended at +39.2 ps setup and +6.0 ps hold at FF on its
extraction. The metal revision's patch took ``spare_g072_dff_0`` for
``unsat_seen``, ``spare_g072_dff_1`` and ``spare_g070_dff_2`` for bit 44 of
the held and readable status, and its stage passed its own rule check.

Flat timing on the ``b07ffa8`` base: the base and the north revision pass
(+37.3 ps setup at SS and +4.1 ps hold at FF between registers, skew 62.6 /
46.9 ps, every memory clock at least 7.9 ps before its earliest feeding
register, link banks within 5.0 ps); the metal revision fails one figure, the
output stage's link bank at 10.1 ps at FF against 10 (1.8 ps at SS), on its
database read from the DEF, which times the clock differently from the route
stage's database (a weakness recorded in r26; the north revision, with the
same clock wiring, reads 3.7 ps there). On ``ad2310b`` the same checks read
skew 59.9 / 45.9 ps (base and north) and 54.2 / 42.8 ps (metal revision),
against 99.4, 103.7 and 102.8 ps in r27.

Other own checks on the ``b07ffa8`` base (one ``make -k own-checks``, which
failed only on the metal revision's flat timing above): utilization (the
top's cells 5.5% of its free core, the partition's 45.0%), SLVT share (4.0%
and 1.0%), floorplans, feed points (now equal to the committed list), scan
shift (19 chains, 6,023 shift cycles, in the top and the metal revision),
the four-state checks on the top's and the metal revision's routed netlists
in both power-up orders, with the top's failing input (a short core reset)
failing as it must, ECO count (727), hold count of the partition (1,800),
spare checks, the metal revision's wiring comparison failing on its spoiled
copy, and the marker count failing on r27's report, each with its failing
input where it has one.

Not done or not checked
-----------------------

- The top's hold at FF on ``b07ffa8`` (-1.8 ps at 7 ends of the output
  stage's link bank, above).
- The north and metal revisions on the ``b07ffa8`` base are laid out but not
  signed off; their whole runs on ``ad2310b`` failed only the die area goal
  (north) or were stopped (metal revision). A run of the slack check alone on
  each (``--only slack``, its own ``--out``) fails with the top's hold misses:
  -1.8 ps, 7 ends in each, the worst the top's own
  (``r28/*_b07ffa8_slack_verdict.txt``),
  setup +38.9 ps (north, at its budgets) and +36.2 ps (metal revision).
- The metal revision's flat link bank figure (10.1 ps at FF).
- No release run: these are development builds.
