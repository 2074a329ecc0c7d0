r23: the late change built on the present base, and the release sign-off
========================================================================

Runs r21 and r22 left the late change's revision ``forestay_fec_north``
stopped at its global-route gate, with the LLR inputs 21.5 ps and
``dec_ready`` 7.9 ps short of the revision's budgets, and the cause of the
hold buffers on the base's ``llr_valid`` paths not found. This record gives
that cause, the change to the ECO's setup step, the development build of the
revision on r22's base, and then the release run: one ``make signoff`` from a
clean clone of commit ``5474810``.

Cause
-----

Every core port budget counts from the register whose clock arrival is
nearest the mean (``-reference_pin``). On r22's base that register
(``u_input.scale_table[10][1]`` in the sign-off's session at SS) hangs on the
west link tap's branch, 656 ps after ``clk`` at SS, while the capture
registers of the LLR bus hang on the top's register tree, 586 ps after it.
The two branches share only the trunk, and the timer gives an input budget's
reference no reconvergence credit (``clock reconvergence pessimism 0.0000``
in the sign-off's path). So 5% OCV falls on both whole latencies: at SS the
reference is taken late and the capture clock early, which costs the LLR
paths about 60 ps of setup; at FF it is the other way round, and the base's
hold repair met the LLR inputs' zero minimum budget with two to four hold
buffers at each capture register's D pin (about 30 ps each at SS). The
``llr_valid`` paths pass through those buffers as well, since they sit behind
the capture mux. Why r19's base kept +164.0 ps on these paths was not
settled: its top's latency at SS was 579.5 ps against 616.4 ps now, which
accounts for only a few ps of OCV, and which register served as its
reference was not read again.

The revision adds 100 ps to each budget and may not move registers or touch
the clock tree, so the ECO has to find the time on the data side. It can not
take the hold buffers out, since the LLR inputs' hold at FF needs them at the
revision's budgets as well.

Setup step
----------

The ECO's setup step tried the eight slowest stages of a port's worst path,
one path at a time, each with a faster threshold voltage of the same size.
``llr_valid`` drives the enable of 160 capture muxes through a tree of three
rebuffers, so each swap helped one register and the worst path moved to the
next; after sixteen swaps on the two ports the LLR inputs were still 21.5 ps
short (r22). The step now weighs
each cell by its stage delay summed over all the port's failing paths, so
that a buffer of the shared tree outweighs one register's mux. The six
heaviest each try a faster threshold voltage, the next stronger drive and
both, and the trial that most lowers the port's shortfall (the sum over its
failing paths of what each lacks to 5 ps) is kept, while the port's and the
design's hold at FF keep 12 ps or what they had. A new cell is taken only
while the ECO stays within 800 instances.

The first build with it placed the resized ``dec_ready`` buffers 60 um away:
the legalizer found no room next to them, since the fill there had stayed,
and ``dec_ready`` read -531 ps. A cell that grows now takes the fill within
2 um of it, and the fill is put back after routing.

Development builds on r22's base, in a copy of r22's clone, global routes:

.. list-table::
   :header-rows: 1

   * - ECO
     - LLR inputs setup at SS
     - ``dec_ready`` setup at SS
     - LLR inputs hold at FF
     - cells placed
   * - r22's setup step (Vt swaps on the worst path)
     - -21.5 ps
     - -7.9 ps
     - 13.0 ps
     - 786
   * - shortfall-weighted swaps and resizing
     - +5.4 ps
     - -531.3 ps (resized buffers placed 60 um away)
     - 13.0 ps
     - 790
   * - and room made beside grown cells (kept)
     - +5.7 ps
     - +14.5 ps
     - 13.0 ps
     - 790

The kept step changed six cells:

.. code-block:: text

   eco: llr_valid   rebuffer3008  BUFx3_ASAP7_75t_SL   shortfall 1304.2 ->  213.8 ps
   eco: llr_valid   rebuffer3053  BUFx4_ASAP7_75t_SL   shortfall  213.8 ->   10.3 ps
   eco: llr_valid   rebuffer1878  BUFx6f_ASAP7_75t_L   shortfall   10.3 ->    0.0 ps
   eco: dec_ready   hold6653      BUFx5_ASAP7_75t_SL   shortfall 1571.5 ->  309.7 ps
   eco: dec_ready   buf2633       BUFx3_ASAP7_75t_SL   shortfall  309.7 ->    1.3 ps
   eco: dec_ready   _35118_       AO21x2_ASAP7_75t_R   shortfall    1.3 ->    0.0 ps

The release run
---------------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran from a clean clone
of commit ``5474810`` from 09:35 to about 14:20, with a development build of
the revision in a copy of r22's clone beside it. It rebuilt both levels and
the revision to GDS and ended ``signoff: every part ran and passed``. The
partition's and the top's routed DEFs equal r22's byte for byte, and the
revision's sign-off figures equal those of the development build.

.. code-block:: text

   SIGNOFF PASS window_proc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS forestay_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS forestay_fec_north: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   flat timing: every figure read and within its limit          (both revisions)
   eco count: 32 added, 497 resized, 739 moved, 0 removed
   eco count: 790 instances changed, at most 800
   eco count: 163 pins moved, llr_data[*], llr_last, llr_ready, llr_valid
   eco count: supply wiring unchanged

The release bars (``signoff run CONFIG --release``, each with its own
``--out``):

.. code-block:: text

   release window_proc: SIGNOFF PASS window_proc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release forestay_fec: SIGNOFF PASS forestay_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release forestay_fec_north: SIGNOFF PASS forestay_fec_north: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make handoff`` ran after the sign-off in the same clone and wrote every view
of the three levels (17 files each for the partition and the top, 18 for the
revision). The revision's release bars were first started at 14:25 and were
stopped with the session before they ended; they ran again in the same clone,
unchanged, on 8 jobs from 15:20 to 16:17 of the next day and passed. Their
longest checks were drc (3,457 s), ir (3,284 s), lvs (1,958 s) and mutants
(1,308 s). The mutant draw gave the top's figures: 28 of 30 caught (93.3%)
and 14 of 20 control mutants (70%, at the bar), with the survivors that
``r16_mutants.rst`` works through. Its figures line:

.. code-block:: text

   figures: bench_block_cycles=163 synth_cells=16904 die_area_um2=2.0831e+05 core_area_um2=2.0585e+05 cell_area_um2=3535.8 wire_length_um=3.3045e+05 power_mw=716.19 period_ns=1 setup_slack_ns=0.003504 hold_slack_ns=0.009309 timed_endpoints=28296 exceptions=12 excepted_endpoints=224 max_delays_ns=1 coded_gbps=15.706

.. list-table::
   :header-rows: 1

   * - figure
     - window_proc
     - forestay_fec
     - forestay_fec_north
   * - setup at SS, hold at FF
     - +77.8, +8.4 ps
     - +56.6, +8.9 ps
     - +3.5, +9.3 ps
   * - power at TT
     - 163.65 mW
     - 715.52 mW
     - 716.19 mW
   * - cell area (top level only at the top)
     - 12,382 um2
     - 3,441.8 um2
     - 3,535.8 um2
   * - flat setup at SS, hold at FF between registers
     - (both levels) +57.8, +8.1 ps
     -
     - +57.8, +8.1 ps

The revision
------------

Pins (``build/forestay_fec_north/pins.txt``): 163 on M5 at y = 227.838 um,
0.024 x 0.084 um, from x = 143.868 um (``llr_valid``, then ``llr_ready`` and
``llr_last``) to 462.684 um (``llr_data[159]``), ``llr_data[0]`` at 149.772 um
and ``llr_data[79]`` and ``[80]`` at 305.244 and 307.212 um.

Repeater plan (``build/forestay_fec_north/repeaters.txt``): each chain is
spread along its route from the pin down to the north strip, along it and
down to its gate, as in r12, with ``BUFx12f_ASAP7_75t_L`` at most 120 um apart.
Routes run from 19.8 to 359.7 um (median 191.0 um); 5 ports have one stage,
34 two, 74 three, 49 four and one five. At SS the 500 ps budget leaves about
370 ps from an LLR pin to its register less the OCV of the Cause section; the
longest LLR path on the sign-off's extraction keeps +3.5 ps
(``llr_data[142]``: port buffer and two repeaters 139 ps, capture mux 73 ps,
the base's four hold buffers and a rebuffer 162 ps). ``llr_ready`` and the
decoded bus, with 550 ps, keep over 100 ps.

Port slack before and after, in the layout flow's own extraction and timer,
both corners in one session (``make forestay_fec_north-modes``, run on the
development build, whose layouts equal the release run's):

.. list-table::
   :header-rows: 1

   * - ports, at the revision's budgets
     - base, setup SS / hold FF
     - revision, setup SS / hold FF
   * - LLR inputs
     - -20.2 / 22.1 ps
     - +36.3 / 5.4 ps
   * - ``llr_ready``
     - +79.4 / 111.8 ps
     - +145.0 / 82.9 ps
   * - decoded outputs
     - +128.8 / 47.0 ps
     - +129.2 / 47.0 ps
   * - ``dec_ready``
     - -15.1 / 27.2 ps
     - +34.7 / 20.9 ps

The layout flow's timer reads the LLR inputs 32.8 ps better than the sign-off
(+36.3 against +3.5 ps). It picks its reference register with both corners
loaded, and the sign-off one corner at a time; the sign-off governs. The
revision's setup margin at SS is thin: the hold buffers that the base put at
the capture registers' D pins take 60 to 160 ps of each LLR path, and the ECO
may not remove or move them without breaking the LLR inputs' hold at FF.

Instance count: 790 of 800 (32 added, 497 resized, 739 moved, some both),
with the supply wiring unchanged; the count fails on a copy with 1,000 more
cells moved (1,789, ``FAIL: 1789 instances changed, more than 800``).

What stays open
---------------

The partition's routed DEF equals r21's, so its hold cells and buffers are
r21's 4,162 against 2,000, and that miss stands in the pending list. The
design is therefore not signed off, though all three configurations end in
``SIGNOFF PASS``.

.. image:: images/forestay_fec_north_routed.png
   :width: 100%
   :alt: the routed revision: the LLR pins on the north edge above u_proc0 and u_proc1, the decoded bus on the east edge, the ring on the south edge

The picture is drawn from r23's routed DEF of the revision by
``flow/common/picture.tcl``, without the supply wires.
