Design review
=============

The plan was reviewed five times by readers who had no part in it and worked
concrete cases through it, and the plans of release 1.1's and release 1.2's
jobs once more before those jobs started (sixth and seventh reviews). Each row below is a case that broke the plan as it
then stood, with the fix that the specification now carries and the test or
run that covers it. Where a covering run has not yet passed, the README's
status table says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A row whose last own read comes before a coupled read of it moves east
       early, the incoming block lands on its address, and the west
       neighbour's coupled read then gets the wrong block.
     - serious
     - Row classes. Own-last rows go east in their write slot, coupled-last
       rows are written locally and moved east after the last pass.
       Processor 0 follows the same classes.
     - Model proof of read-after-write and overwrite order over the slot
       table (``make model``), bench runs bit exact against the model over
       many steps.
   * - R2
     - With ``dec_ready`` low the hold also froze the framer's read port,
       so the hold never dropped, and a beat taken by a registered
       ``llr_ready`` in the first held cycle was lost.
     - serious
     - The hold stops only the decoding pipeline. LLR capture and the framer
       side run on their own handshakes, and the output read port serves the
       framer whenever it does not serve a coupled read.
     - Bench runs ``stall`` (``dec_ready`` low for more than a step while
       ``llr_valid`` stays high) and ``backpressure``.
   * - R3
     - A reset of one domain alone changed the configuration depending on
       the apply toggle's history.
     - serious
     - Level-compare handshakes instead of edge detectors. A core reset
       reloads the ring registers through an apply, a ring reset applies the
       defaults, a ring status bit shows the core in reset.
     - Bench runs ``core_reset`` and ``ring_reset`` with the request level at
       0 and at 1, each with an access in the first cycle after the reset.
   * - R4
     - The late change moved the LLR capture registers off the frozen clock
       tree, far from their leaf.
     - serious
     - Capture and ``llr_ready`` registers sit at the input stage's
       north-east corner in both revisions. The change moves port buffers
       and adds repeaters only.
     - Floorplan check, and the late change's own sign-off run.
   * - R5
     - Hold on partition links failed when two neighbouring link banks sat
       30 ps off their mean.
     - serious
     - Neighbouring link banks within 10 ps, fed from one trunk node, and
       partition port budgets with minimum delays that assume it.
     - Flat timing across the hierarchy at FF, every partition boundary.
   * - R6
     - The window ahead of the first block held whatever the memories
       contained after reset.
     - moderate
     - Every PM, CSM and the output buffer are filled before the first step
       (erasures after a reset, see S3), and the lanes clear their state.
     - Gate-level runs from random and all-ones starts, bench start-up.
   * - R7
     - Configuration changed at a different cycle in each partition, so an
       offset change between iterations subtracted another value than the
       one added.
     - moderate
     - Configuration takes effect at a step boundary broadcast with
       ``seq_apply``, and the check state stores offset-corrected minima.
     - Bench run ``config``, bit exact against the model for the block that
       ``APPLIED_BLOCK`` names.
   * - R8
     - The flop count and hold buffers exceeded the area estimate.
     - moderate
     - Sizes from the trial synthesis, macro clocks late so hold needs few
       buffers, hold buffers counted on their own line.
     - Trial synthesis counts and placed utilization in the run records.
   * - R9
     - The input stage's five macros stacked in one column were taller than
       the row.
     - moderate
     - Two columns of three and two macros, 101 um tall.
     - Floorplan check in CI.
   * - R10
     - The 13-cycle bound held only for a pass's first write-back.
     - moderate
     - The specification reads the bound as the loop latency to the first
       write-back and states the 27-cycle distance of the last.
     - Model check of both distances, and an RTL assertion on the first
       write-back of every pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With two own circulants in every column, the sum of a block's checks
       holds each own bit twice and every previous bit once, so it demands
       even weight of the previous block, and no parity part is invertible.
     - serious
     - One column has three own circulants and no coupled one, another one
       own and two coupled. Row and column weights are unchanged.
     - The model builds the encoder from the inverted parity part and checks
       every encoded block against all its checks.
   * - S2
     - A posterior rebuilt from a saturated 6-bit v2c is smaller than the
       true one, and one contrary message then reverses a well supported
       bit.
     - serious
     - Scaled LLRs are capped at 15 and stored check-to-variable magnitudes
       at 8, so no v2c of real data saturates.
     - The model asserts that no v2c of a real bit saturates in any case it
       generates, and the bench compares bit exact.
   * - S3
     - After a core reset in mid-stream the fill presented the dropped
       block's unknown bits as certain zeros.
     - serious
     - A core reset fills the window with erasures, and the output stage
       answers them with 0. Known zeros are used only for the refill after a
       flush when ``START`` announces an encoder start.
     - Bench run ``core_reset`` against the model's erasure start.
   * - S4
     - After a flush the next stream's first block met flush blocks of
       posterior 0 in three processors and got one useful iteration.
     - moderate
     - After the flushed blocks have left and the framer has taken them, the
       fill is repeated before the next step.
     - Bench run ``flush``, bit exact against the model's fresh start.
   * - S5
     - A reset of one side lost a pending status request, and the requester
       waited for ever.
     - moderate
     - Both handshakes compare levels, so every difference left after a
       reset is answered when it ends.
     - Bench run ``both_resets`` (a reset in each cycle of a handshake).

Third review: partition clock tree
----------------------------------

The partition's clock structure was changed from a stock tree to the tiled
tree with link bank taps that the specification now describes. A reader who
had no part in the change reviewed it against the requirements and the
specification before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - At FF each level's check derates the whole of its 179 ps tree by 5%
       and adds 8 ps, so a link bit launched 36 ps after its clock missed
       the planned 30 ps output and 20 ps input budgets on both sides.
     - serious
     - Budgets derived with the derate of both trees and the uncertainty:
       outputs 20 ps, inputs 15 ps, output banks clocked 5 ps after the
       tiles. The remaining hold cost on each link input is counted and
       listed as open.
     - Tree stage counts of hold ends by kind, the partition's sign-off
       slack, flat timing across every boundary.
   * - T2
     - The budgets were set against a bank's mean, but a link register 25 ps
       after the mean needed three hold buffers.
     - serious
     - Link banks on taps of their own, four along each edge for inputs and
       four for outputs, balanced at SS and FF; the tree stage reports each
       bank's spread.
     - Tree stage bank report.
   * - T3
     - The sequencer, reset and ring ports were given the link budgets,
       though top registers drive and take them.
     - moderate
     - Those ports keep 10 ps at an input and 20 ps at an output, which the
       top's balance within 12 ps of the partitions' mean covers.
     - Top sign-off slack and flat timing across the south boundary.
   * - T4
     - A macro lead of one to three stages was no designed figure: one stage
       left PM write data short of the macros' 50 ps hold.
     - moderate
     - Macros hang on their tile's tap behind one buffer, which puts them
       10 to 35 ps before their feeding registers at SS.
     - Tree stage macro lag report and hold ends at macro pins.
   * - T5
     - Shift paths between leaves of different taps still need hold buffers.
     - moderate
     - Chains ordered leaf by leaf, so only the leaf changes are exposed.
     - Tree stage count of hold ends at scan inputs.
   * - T6
     - Taps balanced at SS alone drift apart at FF, where hold is judged.
     - minor
     - Delay stages chosen for the worse of the two corners.
     - Tree stage tap offsets at SS and FF.

Fourth review: macro clocks and end-stage link taps
---------------------------------------------------

The macro clock taps of both levels and the top's end-stage link taps were
changed on the development builds of run r18. A reader who had no part in the
change reviewed it against the requirements and the specification after those
builds and before the release run. Where a row's fix does not begin with
"Not changed", the change went into the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The output stage's bank kept 2.4 ps to its 10 ps budget at FF, and the
       end-stage taps hang on a branch of their own from the middle node,
       not on the trunk node of the partition that they face.
     - moderate
     - Not changed. A tap fed from the partitions' trunk node could not be
       balanced by delay stages (r15). The route stage trims the taps on
       extracted wires, and the flat timing fails a bank beyond 10 ps at
       either corner.
     - Flat timing, link bank rows.
   * - F2
     - No check held the macros to "no later than the flops that feed
       them"; the flat timing only printed the lag.
     - moderate
     - The flat timing fails a macro clock pin that comes after any register
       that feeds it (limit 0 ps), and was seen to fail on a spoiled report.
     - Flat timing, macro clock lag rows; its failing input.
   * - F3
     - The partition's macro buffers are hung on the taps' feeds after the
       taps are balanced, and the partition pairs moved to 8.1 ps.
     - moderate
     - Not changed. Hanging the macros before the balance was built: the
       partition pairs came within 7.8 ps, but the new partition moved the
       top's tree, and the input stage's memories came 14.2 ps after their
       read address registers at FF. The flat timing holds both figures.
     - Flat timing, partition pair and macro clock lag rows.
   * - F4
     - The top's memory chains climb tree levels with no stop, and three
       levels moved a partition pair to 11.0 ps.
     - moderate
     - Two levels kept. In the routed top every chain starts inside its end
       stage's own tree or the top tap's tree.
     - Flat timing, partition pair rows.
   * - F5
     - The route stage's trim compares each chain with the best so far, not
       with the present chain, and can miss one closer by less than 1 ps.
     - minor
     - Not changed in the release. The flat timing judges the result.
     - Route stage trim report, flat timing.
   * - F6
     - Hold from macro outputs rests on typical-only views derated by 10%,
       and the partition's macros are now clocked up to 46 ps early at FF.
     - moderate
     - Not changed. The outputs change 218 ps after the clock. The README
       names macro paths as estimates.
     - Sign-off slack at FF.
   * - F7
     - The pending rows were removed on the evidence of development builds.
     - moderate
     - The release run judges the list, and its misses stand in it again.
     - Release run r19.
   * - F8
     - The revision starts from the changed routed top, with its tree
       frozen.
     - minor
     - The revision's flat timing and ECO count run in the sign-off.
     - Release run r19, own checks.
   * - F9
     - The route stage reads slews and views from report text and Liberty
       by pattern, and the bank patterns stand in two files.
     - minor
     - Not changed. Each read fails with a message when it finds nothing.
     - Tree and route stage logs.
   * - F10
     - The specification carried run history and said the tree builder
       sized cells from the buffer list only.
     - minor
     - History moved to the run record; the sentence corrected.
     - This specification.

Fifth review: output stage's direct branch, memory chains, link input hold cells
--------------------------------------------------------------------------------

The output stage's clock gate was taken off the tree that it shared with the
stage's framer registers, the end-stage memory chains were searched over more
settings, and the partition's link inputs were given hold cells, on the
development builds of run r20. A reader who had no part in the change
reviewed it against the requirements and the specification after the first
of those builds and before the release run. The fixes of G2 to G6 went into
the first clean run (r21); that of G1 was made after it, on development
builds (r22).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Every register of the output stage's link bank is gated. The direct
       branch holds the framer (472 registers), so the loop that balanced
       its "bank registers" against the gated ones fell back to all of them
       and could only make a late branch later. The specification said the
       direct branch held the link captures.
     - moderate
     - The framer is back on the top's register tree, and the east tap
       drives its gate only. In the first clean run (r21) the framer on its
       own branch came 82 ps after the top's registers at SS, the hold repair
       strung ten buffers on ``dec_ready``, and the late change's budget
       could then not be met there; fed ahead of the tap's delay stages it
       was still 23 ps late (r22). The specification names the framer.
     - Tree stage summary, flat timing.
   * - G2
     - The memory chains were timed with all twelve in one setting and then
       installed as an untimed mix. A chain moved 10.7 ps from its timed
       lag, and a lag of -0.4 ps at FF was kept with no margin to the flat
       check's 0 ps.
     - moderate
     - After the common sweep each chain is chosen again with the others
       held, and a chain later than 3 ps before its earliest register at
       either corner is kept only where none is on time.
     - Tree stage log, flat timing macro clock lag rows.
   * - G3
     - The memory chains were hung after the balance and the link trims, on
       shared tree nets. With them the east bank stood at +12.5 / +11.2 ps
       at the tree stage and the top's registers 25 / 33 ps after the
       partitions.
     - moderate
     - The chains hang before the balance, and are chosen again once after
       the link trims. A chain that adds over 40 um of wire to the tree it
       hangs on is not kept where another will do; one such stub of 174 um
       had spread the output stage's framer registers over 73 ps at SS. In
       r21 the stub was measured from the net's driver, which no chain met,
       so the limit chose nothing; it is measured from the nearest cell on
       the net since r22.
     - Tree stage summary, flat timing.
   * - G4
     - The hold-cell step took every port-fed register end, four of them not
       on a link (the ring reset and sequencer inputs).
     - minor
     - The step takes only ends whose path starts at a link port.
     - Tree stage log.
   * - G5
     - The setup floor was not checked at the first placement, and a size
       was judged before the swap. The hold cells bypass the platform's
       dont-use list without a written reason.
     - minor
     - Each placement and size is checked after it is made and taken back
       below the floor. The settings give the reason.
     - Tree stage log.
   * - G6
     - The specification placed the memory chain below the leaf, while the
       script hangs it on a net above the leaf.
     - minor
     - Reworded.
     - This specification.


Sixth review: hold recovery in the partition (release 1.1)
----------------------------------------------------------

The plan of this job, the recovery of the partition's hold cells and of the
margins that clock insertion delay takes, was reviewed before it started. The
review found five faults in its first draft. The rows give the fix that the
job's plan carried and what was built; runs r24 and r25
(``runs/r24_hold_cells.rst``, ``runs/r25_release11_signoff.rst``) hold the
figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Levers judged one at a time leave the count as it is: a slower
       sending flop gives about 9 ps at FF and the bank allowance about
       10 ps, against 25 to 45 ps needed at each link input, and removing
       every link input's cell would still leave about 2,000 cells at the
       other ends.
     - serious
     - The levers are judged together by each end's remaining need, and the
       count is aimed at the repair of the other ends. Built: one sized hold
       cell for each end at every stage, with the link output registers on
       RVT flops; the link inputs keep one cell each (1,558), and the other
       ends take 229 cells and buffers where they took 2,542; the top's hold
       repair works the same way (991 cells and buffers where it had 3,521).
     - Run r24's per-stage table; ``make hold-count``.
   * - R14
     - Matching estimates between stages was the wrong cause for the global
       route's cells: the tree stage's 1,173 buffers add over 11 ns where
       about 2 ns is owed, and global routing adds 1,431 cells for -69.8 ps
       of total slack because its margin exceeds the tree stage's.
     - serious
     - One sized hold cell for each remaining end before the general repair,
       which runs last with a margin just under zero; no stage repairs what
       an earlier one left inside its margin; margins from each stage's
       difference to extracted slack (3 ps at the tree stage, 2 ps on global
       routes with the clock nets on their placement estimate, 6 ps on
       extracted wires, where the sign-off's extraction read hold up to
       5.9 ps worse than the layout flow's).
     - Run r24's per-stage table and estimate table; ``make hold-count``.
   * - R15
     - A direction bound between link banks fails register by register:
       registers within one bank spread by up to 14 ps at FF, so the latest
       receiver comes about 6.5 ps after its neighbour's earliest sender.
     - serious
     - Any new rule bounds the latest receiver less the earliest sender of
       every facing register pair, at both corners on all five boundaries,
       and flat timing checks each pair. Not taken up: the count was met
       without new port budgets, and the link budgets and their bank rule
       stay as in release 1.0.
     - Flat timing's bank rows, as in release 1.0.
   * - R16
     - The late change's ECO has no headroom for a new base: it stood at 790
       of 800, and one base rebuilt only on new partition views counted 808.
     - serious
     - The ECO is run on every candidate base, and a base is kept only at
       about 780 instances or fewer.
     - ``make eco-count`` on each candidate base (runs r24 and r25: 857,
       828, 800 and 972 instances on the bases not kept, 763 on the kept
       one).
   * - R17
     - A slower flop at the top's LLR capture registers does not help their
       paths: the inputs are launched outside the engine, and up to 12 ps
       more setup at SS would take the revision's worst LLR input from
       +3.5 to about -9 ps.
     - moderate
     - Dropped. Where the capture registers are clocked against the budgets'
       reference is to be derived for both revisions instead; that
       derivation is not made in this job, and the capture registers keep
       release 1.0's tree.
     - Port slack of both revisions at SS and FF (runs r24 and r25).

Seventh review: spare cells and the first metal revision (release 1.2)
----------------------------------------------------------------------

The plan of release 1.2's job, spare cells at both levels and a metal-only
functional change on the late change's revision, was reviewed before it
started. The review found five faults in its first draft. The rows give the
fix that the job's plan carried and the run or check that covers it; run
r26 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The new bit's held and readable copies are spare flops, which keep
       their spare names under the frozen base layers and clock tree. The
       held-status crossing entry and the shared bound on the held status
       name ``u_status.held_status`` and ``u_status.ring_status``, so the
       revision would have an unlisted crossing and a 1 ns path with hold
       between the two flops.
     - serious
     - The revision's constraints (both modes) and its crossing entry name
       the two spare flops that the patch takes, with the held status's
       reason. The layout stage fails where its picks are other flops than
       those named.
     - The revision's crossings and timing checks; the name check of the
       revision's layout stage (seen failing once, when a rebuilt base moved
       the picks).
   * - R19
     - A spare flop behind a clock gate carries an enable that the change
       lacks: on the clock of the nearest registers, a top spare may sit
       behind the sequencer's table-timer gate, a unit's decode gate or a
       link bank's tap, and no metal change can move it to another branch.
     - serious
     - Top spare flops hang on the ungated ``clk`` (the register tap, or in
       the north strip a spare tap of its own) or, in the three groups
       nearest the ring node, on ``ring_clk``; partition spare flops on the
       decode clock, with one on ``clk`` and one on ``ring_clk`` in the
       group nearest the ring node.
     - Each spare flop's clock in the spare check's report; the revision's
       equivalence check.
   * - R20
     - Four configurations in series pass the six-hour landing window: the
       run grows from 2 h 48 min to about 3 h 50 min, and the release bars,
       two at a time, add at least 2 h 15 min.
     - serious
     - Each configuration's release bars start as soon as its part has
       passed, beside the next part, at most two sign-off runs at once after
       a memory trial; otherwise land between runs and finish on the same
       clone in the next session.
     - Start and end times of each part and bar in the release record.
   * - R21
     - The spare check as drafted failed every correct spare flop: it
       required every spare input tied and every output unloaded, while
       each spare flop has its clock on the tree, its scan enable and scan
       input on the chain, and its output driving the next scan input.
     - serious
     - The rule is per pin: gate inputs tied and outputs open; a flop's
       data input tied, its clock, scan enable, scan input and output as
       the tree and the chain left them; on the revision the used spares
       pass as listed.
     - ``make spare-check`` and ``make spare-check-fails`` (eight spoiled
       copies of the routed partition, each failing with its own message).
   * - R22
     - Routing the metal revision can move the top's clock trunk unseen:
       the router moves neighbouring wires and the clock trunks of a routed
       database, and the frozen clock tree compares only cells, places and
       sinks.
     - serious
     - The revision's stage turns every net that it does not change into
       special wiring, shape for shape, before it routes, and takes from
       that session only the changed nets' entries into the tapeout DEF.
       Every other net's entry is compared with the tapeout database's.
     - The revision's wiring report (no clock net differs) and its flat
       timing.
