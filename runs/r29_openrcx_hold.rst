r29: the last hold repair judged on OpenRCX parasitics
======================================================

Run r28 left the base top failing its sign-off on hold alone: -1.8 ps at FF at
seven ends of the output stage's link bank, which the route stage had read at
+6.1 ps or better on its own extraction. This run finds why the two readings
part, judges the last hold repair of the top's route stage and of the north
revision's ECO on the same parasitics as the sign-off, gives the metal
revision's database the via resistance that the other databases carry, and
signs off the top and both revisions whole on one base. The partition is
r27's (built at ``e542324``, ``SIGNOFF PASS``, 28 checks; no later commit
changes its layout inputs). The builds are development builds in the working
build folder, of commit ``dac8f91`` (the top and the north revision) and
``c002f59`` (the metal revision, whose stage alone changed); RTL, testbench
and constraints are those of r27.

.. image:: images/forestay_fec_r29_routed.png
   :width: 600
   :alt: the routed top of r29, drawn from its final DEF by the picture script

Finding
-------

Probes on the route stage's database of ``b07ffa8`` (scripts not committed):

- The sign-off's SPEF (its ``parasitics/FF.spef`` and ``SS.spef``) read into
  the route stage's own timing, with the route stage's libraries and
  constraints, gives -1.79 ps at the scan input of
  ``u_output.link_signs[25]``, the sign-off's figure, so the timing engines
  agree and the parasitics differ.
- The layout tool's extraction of the same database gives +8.71 ps there,
  with or without its coupling list, with the rules' model 0 chosen as the
  sign-off chooses it, and after a write and read of its SPEF: its reading
  does not move with these options.
- The database already carries the platform's via resistance (17.2 ohms per
  cut on V1 to V3 and so on), so the cut layers are not the cause at the
  top.
- The sign-off extracts in stock OpenROAD with OpenRCX, from the final DEF,
  after setting the platform's via resistance on the cut layers. The same
  done by the flow (``flow/common/openrcx.tcl``) writes a SPEF that equals
  the sign-off's ``FF.spef`` line for line, the date aside.

So the two extractors part at the link bank: on OpenRCX's wires the bank's
clock, behind the east link tap's three 100 um repeaters and the output
stage's gated tree, arrives 13.3 ps later at FF and the top's register tap
5.6 ps later than on the layout tool's wires, which the route stage's 6 ps
margin did not cover.

The metal revision's database, read from its DEF by ``eco/a1_db.tcl``, held
no via resistance at all (every cut layer 0 ohms), unlike the base's and the
north revision's, whose stages apply the platform's RC settings after the
cell libraries. This is why its flat timing read the output link bank at
10.1 ps at FF where the north revision, with the same clock wiring, read 3.7.

Changes
-------

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - the route stage's last hold repair was judged on the layout tool's
       extraction, which reads the link banks' clocks earlier than OpenRCX
     - after the hold cells on its own extraction, the route stage writes
       the routed top as DEF, extracts it with OpenRCX in stock OpenROAD
       (``EXTRACT_RUN``), reads that SPEF for both corners and puts a hold
       cell (HB1) ahead of each end under the wire hold margin (6 ps) whose
       setup keeps its floor (60 ps), routes the changed nets again and
       then runs its last detailed route and marker gate as before; its
       summary adds setup and hold on OpenRCX's wires of the final layout
   * - the north revision's ECO judged its last hold cells the same way
     - the same step after its own wire hold cells
   * - the metal revision's database had no via resistance
     - ``eco/a1_db.tcl`` reads a cell library (for the units) and the
       platform's RC settings before it writes the database, and stops
       unless every cut layer that they name holds its resistance in ohms
   * - the metal revision's sign-off on ``dac8f91`` failed electrical: at SS
       the far loads of the spare flop that holds ``unsat_seen``
       (``spare_g020_nand2_3/B``, ``spare_g073_nand2_1/A``) reached 321.1 and
       320.9 ps of slew against 320; that flop's QN drove four loads over
       122 um, on M4 and M3 (its stage routes on M2 to M4)
     - the metal revision's stage drives each changed net of a used spare
       whose pins span more than 60 um (half-perimeter) through the free
       spare buffer (BUFx2) nearest to its driver (``c002f59``); four nets
       take one, 45 spares are used and 77 nets change; on OpenRCX's wires of
       the new layout those loads read 150 and 152 ps at SS (probe), and the
       whole run was started again

Results
-------

Whole sign-off of each configuration on its development build, then the own
checks. Worst paths are in ``r29/`` (written by
``flow/common/signoff_excerpt.py`` from each run's timing reports, with each
run's verdict lines). The slack figures of the top and the north revision in
``runs/signoff.csv`` were written by a run of the slack check alone with
``--record`` (its own ``--out``), after their whole runs had passed the
record check; the metal revision's whole run was made with ``--record``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
   * - forestay_fec on ``dac8f91``
     - ``SIGNOFF PASS``: 30 checks passed (frozen, antenna, rebuilt and
       faults not applicable); goals (die area 208,013 um2), routing, lvs,
       drc, ir (1.48% / 1.30%) and mutants (93.3% / 70%) among them;
       714.86 mW
     - +137.3 / +6.0 ps
   * - forestay_fec_north on ``dac8f91``
     - ``SIGNOFF PASS``: 31 checks passed (antenna, rebuilt and faults not
       applicable); frozen, ir (1.48% / 1.30%) and mutants (93.3% / 70%)
       among them; 715.50 mW
     - +37.2 / +6.0 ps, with its budgets
   * - forestay_fec_a1 on ``c002f59``
     - ``SIGNOFF PASS`` (with ``--record``): 30 checks passed (antenna,
       rebuilt and faults not applicable, record not compared); frozen (0
       changes), equiv, electrical, ir (1.48% / 1.30%) and mutants (93.3% /
       70%) among them; 715.51 mW
     - +34.8 / +4.9 ps

The top's worst hold at FF is now +6.0 ps, from the framer's
``coupled_row[59]`` to ``srv_rd_data[477]`` at the output link bank, which
is the margin that the route stage kept on OpenRCX's wires; the seven ends of
r28 carry a hold cell each.

Route stage of the top (``dac8f91``): its hold cells on its own extraction
placed 2 cells (2 ends under 6 ps); on the OpenRCX SPEF 96 ends were under 6
ps at FF (worst -1.8 ps, ``link_signs[25]``, then ``srv_rd_data[489:494]``
from -1.1 to -0.6 ps, and 89 more: 80 data inputs of ``srv_rd_data`` in all,
12 ``dec_data`` ports, ``pop[2]``, ``fill_row`` and one input bank pin), and
each took one HB1 cell, none left for its setup. The stage ended with no
marker, at +140.3 ps setup and +7.2 ps hold on its own extraction and +136.8
and +6.0 ps on OpenRCX's wires; the whole stage ran for about three minutes at
8 threads (from its start to the last write of its log). The east link tap
kept 2 stages (-5.2 / +3.6 ps at SS / FF from ``u_proc3``'s bank), the west 3,
the spare tap none.

North revision's ECO (``dac8f91``): 726 instances changed (``make
eco-count``: 200 added, 245 resized, 506 moved), no hold cell on either
extraction; +39.2 ps setup and +7.2 ps hold on its own extraction, +36.1 and
+5.3 ps on OpenRCX's wires (the design, its ports included).

Flat timing: the base and the north revision (``dac8f91``) pass with +37.3 ps
setup at SS and +4.1 ps hold at FF between registers, skew 62.6 / 46.9 ps,
link banks within 5.0 ps, the output link bank -5.0 / +3.7 ps; the metal
revision passes on ``c002f59`` (skew 62.8 / 47.1 ps, output link bank -5.1 /
+3.7 ps, against 10.1 ps at FF in r28); on ``dac8f91``, before its spare
buffers and with the via resistance, it read -5.1 / +3.7 ps there and skew
63.0 / 47.2 ps.

Other own checks (``make own-checks`` on ``dac8f91``, and again after the
metal revision's rebuild at ``c002f59``, which made again the checks of the
metal revision): utilization (the top's cells 5.6% of its free core, the
partition's 45.0%), SLVT share (4.0% and 1.0%), floorplans, feed points,
scan shift (19 chains, 6,023 shift cycles, in the top and the metal
revision), the four-state checks on the top's and the metal revision's
routed netlists in both power-up orders with the top's failing input (a
short core reset) failing, ECO
count (726) with its failing input, hold count of the partition, spare checks,
the metal revision's wiring comparison on its spoiled copy, and the marker
count on r27's report, each with its failing input where it has one: all
passed.

Not done or not checked
-----------------------

- The partition was not built again; its sign-off is r27's.
- No release run: these are development builds.
- The probes named above (the sign-off's SPEF read into the route stage's
  timing, the layout tool's extraction with its options, the slew at the
  metal revision's spare loads) are scripts outside the repository.
