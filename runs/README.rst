Runs
====

One line a run that decided something. Times are at SS (0.63 V, 100 C) with 5% OCV
and 30 ps setup uncertainty, ideal clocks before the clock tree. The records beside
this table give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - window_proc
     - synthesis
     - +6 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 65,141 cells, 14,673.5 um2
     - ``r01_trial_synthesis.rst``
   * - r01
     - forestay_fec
     - synthesis
     - +17 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 17,445 cells, 4,093.5 um2
     - ``r01_trial_synthesis.rst``
   * - r02 outward
     - window_proc
     - global route
     - +9.9
     - 0
     - +0.1
     - 102 tracks on 99 gcells
     - not run
     - 158.98 x 206.82 um die, 52.0% placed
     - ``r02_macro_arrangement.rst``
   * - r02 facing
     - window_proc
     - global route
     - -51.1
     - -106.8
     - n/a
     - 172 tracks on 165 gcells
     - not run
     - same die
     - ``r02_macro_arrangement.rst``
   * - r03 3.14:1
     - forestay_fec
     - global route
     - +15.5
     - 0
     - -7.3 (placed)
     - 0
     - not run
     - 715.39 x 227.88 um die
     - ``r03_top_row.rst``
   * - r03 4:1 before
     - forestay_fec
     - placement
     - -96.0
     - -526.7
     - -9.8
     - not run
     - not run
     - 914.11 x 227.88 um die
     - ``r03_top_row.rst``
   * - r03 4:1 after
     - forestay_fec
     - placement
     - +93.0
     - 0
     - -9.6
     - not run
     - not run
     - 914.11 x 227.88 um die
     - ``r03_top_row.rst``
   * - r05
     - window_proc
     - detailed route
     - +48.6 (sign-off)
     - 0
     - +7.7 (FF)
     - 2 tracks on 2 gcells
     - 0
     - 83,807 cells, 55.2%
     - ``r05_partition_route.rst``
   * - r06
     - forestay_fec
     - detailed route
     - +80.9 (sign-off)
     - 0
     - +9.6 (FF)
     - 2 tracks on 1 gcell
     - 0
     - 26,233 cells, 66.6%
     - ``r06_top_route.rst``
   * - r07
     - window_proc
     - whole sign-off run
     - +48.6
     - 0
     - +7.7
     - n/a
     - drc pass
     - FAIL: gatesim, ir, structure, crossings, record
     - ``r07_partition_signoff.rst``
   * - r08
     - window_proc
     - detailed route, power, ir
     - +64.8
     - 0
     - +8.5 (FF)
     - 2 gcells
     - 0 router violations
     - IR 0.92% VDD, 0.83% VSS
     - ``r08_partition_ir.rst``
   * - r09
     - window_proc
     - whole sign-off run
     - +64.8
     - 0
     - +8.5
     - n/a
     - drc pass
     - SIGNOFF PASS, 84,048 cells, 55.3%
     - ``r09_partition_signoff.rst``
   * - r10
     - forestay_fec
     - whole sign-off run
     - +67.3
     - 0
     - +6.9
     - n/a
     - drc pass
     - FAIL: levels; open: power, ir
     - ``r10_top_signoff.rst``
   * - r11
     - both, flat
     - flat timing and own checks
     - +49.9
     - 0
     - +9.0
     - n/a
     - n/a
     - output link bank 47.7 ps early at SS
     - ``r11_flat_timing.rst``
   * - r12
     - forestay_fec_north
     - ECO on the routed top, routed
     - +6.5 (sign-off, ``dec_ready``)
     - 0
     - +5.1
     - none
     - 0 router markers
     - 737 instances changed (on the base before r17)
     - ``r12_north_eco.rst``
   * - r13
     - forestay_fec
     - power and IR on grid candidates
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - drop 3.46% -> 1.48% (VDD) with the chip's 8.7 um M8 lines
     - ``r13_top_ir.rst``
   * - r14
     - window_proc
     - clock tree stage, nine variants, then route
     - +37.3 (tree stage)
     - 0
     - +8.8 (tree stage)
     - passed the route check
     - 0 router markers
     - hold buffers 10,569 -> 6,899
     - ``r14_partition_clock.rst``
   * - r15
     - both, flat
     - end-stage link taps, three attempts
     - +46.6
     - 0
     - +6.5
     - n/a
     - n/a
     - output bank 47.5 ps early at SS, missed
     - ``r15_link_banks.rst``
   * - r16
     - both
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition control 85% -> 90%, top 70%
     - ``r16_mutants.rst``
   * - r17
     - window_proc
     - release: whole sign-off from a clean checkout
     - +52.0
     - 0
     - +8.4
     - n/a
     - drc pass
     - FAIL: ir 1.027%; 80,904 cells, 54.9%
     - ``r17_release_signoff.rst``
   * - r17
     - forestay_fec
     - release: whole sign-off
     - +106.0
     - 0
     - +6.4
     - n/a
     - drc pass
     - FAIL: gatesim, levels (and two stale pending rows); 24,044 cells
     - ``r17_release_signoff.rst``
   * - r17
     - forestay_fec_north
     - release: whole sign-off
     - +26.5
     - 0
     - +6.0
     - n/a
     - drc pass
     - FAIL: levels only; 710 instances changed, 24,220 cells
     - ``r17_release_signoff.rst``
   * - r17
     - both, flat
     - release: own checks
     - +46.6
     - 0
     - +5.8
     - n/a
     - n/a
     - end-stage banks +18.7 / -38.2 ps at SS; the rest pass
     - ``r17_release_signoff.rst``
   * - r18
     - both, flat
     - development builds: partition IR, top gate-level runs, end-stage banks
     - +44.7
     - 0
     - +8.1
     - n/a
     - n/a
     - partition IR 0.736%; end-stage banks +2.7 / -4.9 ps at SS, 0.0 / +7.6 ps at FF; top gate-level runs 24 of 24
     - ``r18_closure_builds.rst``
   * - r19
     - window_proc
     - whole sign-off from a clean checkout
     - +55.0
     - 0
     - +8.5
     - n/a
     - drc pass
     - SIGNOFF PASS; IR 0.736%; 80,506 cells, 54.7%
     - ``r19_closure_signoff.rst``
   * - r19
     - forestay_fec
     - whole sign-off from a clean checkout
     - +144.9
     - 0
     - +9.8
     - n/a
     - drc pass
     - SIGNOFF PASS; 24,286 cells
     - ``r19_closure_signoff.rst``
   * - r19
     - forestay_fec_north
     - whole sign-off from a clean checkout
     - +21.8
     - 0
     - +9.8
     - n/a
     - drc pass
     - SIGNOFF PASS; 755 instances changed
     - ``r19_closure_signoff.rst``
   * - r19
     - both, flat
     - own checks
     - +44.7
     - 0
     - +9.0
     - n/a
     - n/a
     - output bank +14.2 ps at FF and input-stage memory read clocks +9.9 ps, missed; the rest pass
     - ``r19_closure_signoff.rst``
   * - r20
     - window_proc
     - development build to detailed route, link input hold cells
     - +45.1
     - 0
     - +8.1
     - 7 tracks on 7 gcells
     - 0
     - hold cells and buffers 2,731 at the tree and 1,431 at global route
     - ``r20_clock_builds.rst``
   * - r20
     - both, flat
     - development builds: framer on its own branch, memory chains, stub limit
     - +64.6
     - 0
     - +8.1
     - n/a
     - n/a
     - output bank -3.5 / +3.9 ps, top macro lag at most -8.3 ps; every flat figure passes
     - ``r20_clock_builds.rst``
   * - r21
     - window_proc
     - whole sign-off from a clean checkout
     - +77.8
     - 0
     - +8.4
     - 7 tracks on 7 gcells
     - drc pass
     - SIGNOFF PASS, release bars PASS; IR 0.732%; 78,116 cells; 4,162 hold cells and buffers
     - ``r21_closure_signoff.rst``
   * - r21
     - forestay_fec
     - whole sign-off from a clean checkout
     - +15.7
     - 0
     - +9.2
     - n/a
     - drc pass
     - SIGNOFF PASS, release bars PASS; 24,435 cells
     - ``r21_closure_signoff.rst``
   * - r21
     - forestay_fec_north
     - late change ECO, global route
     - -64.4
     - n/a
     - +13.4
     - 0
     - not run
     - ECO stopped at its global-route gate (dec_ready); not built
     - ``r21_closure_signoff.rst``
   * - r21
     - both, flat
     - own checks
     - +18.7
     - 0
     - +8.1
     - n/a
     - n/a
     - every flat figure passes; output bank -3.3 / +6.8 ps; skew 79.1 / 71.2 ps
     - ``r21_closure_signoff.rst``
   * - r22
     - forestay_fec
     - rebuilt in a copy of r21's clone, whole sign-off
     - +56.6
     - 0
     - +8.9
     - n/a
     - drc pass
     - SIGNOFF PASS; 24,624 cells; framer on the top's tree
     - ``r22_framer_rebuild.rst``
   * - r22
     - forestay_fec_north
     - late change ECO, global route
     - -21.5
     - n/a
     - +13.0
     - 0
     - not run
     - ECO stopped at its global-route gate (LLR inputs); not built
     - ``r22_framer_rebuild.rst``
   * - r22
     - both, flat
     - own checks
     - +57.8
     - 0
     - +8.1
     - n/a
     - n/a
     - every flat figure passes; output bank -7.6 / +5.3 ps; skew 58.5 / 31.7 ps
     - ``r22_framer_rebuild.rst``
   * - r23
     - window_proc
     - whole sign-off from a clean checkout of ``5474810``
     - +77.8
     - 0
     - +8.4
     - n/a
     - drc pass
     - SIGNOFF PASS, release bars PASS; DEF equal to r21's
     - ``r23_release_signoff.rst``
   * - r23
     - forestay_fec
     - whole sign-off from a clean checkout of ``5474810``
     - +56.6
     - 0
     - +8.9
     - n/a
     - drc pass
     - SIGNOFF PASS, release bars PASS; DEF equal to r22's
     - ``r23_release_signoff.rst``
   * - r23
     - forestay_fec_north
     - late change ECO, whole sign-off
     - +3.5
     - 0
     - +9.3
     - 0
     - drc pass
     - SIGNOFF PASS at the revision's budgets, release bars PASS; 790 ECO instances of 800
     - ``r23_release_signoff.rst``
   * - r23
     - both revisions, flat
     - own checks
     - +57.8
     - 0
     - +8.1
     - n/a
     - n/a
     - every flat figure passes for the base and the revision
     - ``r23_release_signoff.rst``
   * - r24
     - window_proc
     - development builds from r23's placement, route (stage's extraction)
     - +23.3
     - 0
     - +6.0
     - 0
     - 0 violations
     - 1,787 hold cells and buffers (4,100 in r23), build j; cells by each end's need
     - ``r24_hold_cells.rst``
   * - r24
     - window_proc
     - sign-off of the candidate ``a589102`` (stopped after its timing checks)
     - n/a
     - n/a
     - -2.2
     - n/a
     - not run
     - slack FAIL: two scan ends at FF; the margin on extracted wires went from 2 to 6 ps
     - ``r24_hold_cells.rst``
   * - r24
     - forestay_fec_north
     - ECO to its global-route gate on three candidate bases, five runs
     - +63.8 (global routes)
     - 0
     - +7.0
     - 0
     - not run
     - 857, 828, 800, 972 and 763 ECO instances; the base of ``f12c0c3`` kept
     - ``r24_hold_cells.rst``
   * - r25
     - window_proc
     - whole sign-off from a clean checkout of ``f12c0c3``
     - +37.8
     - 0
     - +2.9
     - n/a
     - drc pass
     - SIGNOFF PASS, release bars PASS (release 1.1); 1,787 hold cells and buffers; 163.30 mW
     - ``r25_release11_signoff.rst``
   * - r25
     - forestay_fec
     - whole sign-off from a clean checkout of ``f12c0c3``
     - +163.0
     - 0
     - +5.1
     - n/a
     - drc pass
     - SIGNOFF PASS, release bars PASS (release 1.1); 991 hold cells and buffers; 713.98 mW
     - ``r25_release11_signoff.rst``
   * - r25
     - forestay_fec_north
     - late change ECO, whole sign-off
     - +63.0
     - 0
     - +5.9
     - 0
     - drc pass
     - SIGNOFF PASS at the revision's budgets, release bars PASS (release 1.1); 763 ECO instances of 800
     - ``r25_release11_signoff.rst``
   * - r25
     - both revisions, flat
     - own checks
     - +23.5
     - 0
     - +6.0
     - n/a
     - n/a
     - every flat figure passes; output bank -9.7 / +7.1 ps; skew 58.5 / 30.0 ps
     - ``r25_release11_signoff.rst``
   * - r26
     - window_proc
     - spare cells, development build and whole sign-off
     - +61.1
     - 0
     - +2.4
     - 3 tracks on 3 gcells
     - drc pass
     - SIGNOFF PASS; 21 spare groups, 296 cells; 1,829 hold cells and buffers; 163.41 mW
     - ``r26_spares_metal_revision.rst``
   * - r26
     - forestay_fec
     - spare cells, third base, whole sign-off
     - +95.2
     - 0
     - +2.1
     - 1 track on 1 gcell
     - drc pass
     - SIGNOFF PASS (first two bases failed electrical, the second also one hold end); 81 spare groups, 1,461 cells; 715.94 mW
     - ``r26_spares_metal_revision.rst``
   * - r26
     - forestay_fec_north
     - late change ECO on the third base, partial sign-off
     - +7.2
     - 0
     - +3.3
     - 0
     - not run
     - frozen, equiv, crossings, electrical, slack, constraints pass; 683 ECO instances
     - ``r26_spares_metal_revision.rst``
   * - r26
     - forestay_fec_a1
     - metal revision, whole sign-off
     - +7.2
     - 0
     - +1.9
     - n/a
     - drc pass
     - SIGNOFF PASS; 41 spares used, 71 nets changed on M1 to M4, no clock net changed
     - ``r26_spares_metal_revision.rst``
   * - r26
     - all revisions, flat
     - own checks
     - +47.2
     - 0
     - +6.0
     - n/a
     - n/a
     - every flat figure passes; output bank +2.2 / -0.2 ps; skew 88.7 / 72.7 ps
     - ``r26_spares_metal_revision.rst``
   * - r27
     - window_proc
     - mended handshake, development build and whole sign-off
     - +47.9
     - 0
     - +3.5
     - 23 tracks on 23 gcells
     - drc pass
     - SIGNOFF PASS; 1,800 hold cells and buffers; 163.10 mW
     - ``r27_reset_mend.rst``
   * - r27
     - forestay_fec
     - mended handshake, whole sign-off
     - +112.1
     - 0
     - +4.3
     - n/a
     - routing and lvs fail
     - SIGNOFF FAIL: routing and lvs at u_input's banks 3 and 4 (23 markers, two shorts)
     - ``r27_reset_mend.rst``
   * - r27
     - forestay_fec_north
     - late change ECO, sign-off stopped by memory
     - +12.0
     - 0
     - +4.3
     - n/a
     - not run
     - 15 checks passed before the stop; 754 ECO instances
     - ``r27_reset_mend.rst``
   * - r27
     - forestay_fec_a1
     - metal revision, whole sign-off
     - +11.0
     - 0
     - +4.3
     - n/a
     - not finished
     - 27 checks passed, drc still running; 41 spares, 72 nets differ, no clock net
     - ``r27_reset_mend.rst``
   * - r27
     - all configurations, flat
     - own checks
     - +37.3
     - 0
     - +4.1
     - n/a
     - n/a
     - base passes (skew 99.4 / 67.0 ps); north 103.7 ps and metal revision 102.8 ps of skew at SS fail
     - ``r27_reset_mend.rst``
   * - r28
     - forestay_fec (``ad2310b``)
     - route with the pin bands and marker gate, whole sign-off
     - +120.3
     - 0
     - +4.4
     - 0
     - 0
     - 209,196 um2 die
     - ``SIGNOFF FAIL`` on the die area goal alone (28 passed, routing and lvs among them); ``r28_bank_pins.rst``
   * - r28
     - forestay_fec_north (``ad2310b``)
     - late change ECO with hold cells on extracted wires, whole sign-off
     - +20.3
     - 0
     - +1.5
     - 0
     - 0
     - 209,196 um2 die
     - ``SIGNOFF FAIL`` on the die area goal alone (29 passed); 762 cells placed by the ECO; ``r28_bank_pins.rst``
   * - r28
     - forestay_fec_a1 (``ad2310b``)
     - metal revision, sign-off stopped for the narrower row
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 209,196 um2 die
     - 25 checks passed before the stop (routing, lvs, equiv, frozen, slack); ``r28_bank_pins.rst``
   * - r28
     - forestay_fec (``b07ffa8``)
     - row ratio 3.98, whole sign-off
     - +139.0
     - 0
     - -1.8
     - 0
     - 0
     - 208,013 um2 die
     - ``SIGNOFF FAIL`` on slack alone (hold at 7 ends of the output link bank); 28 passed, goals, routing, lvs, drc and ir among them; ``r28_bank_pins.rst``
   * - r28
     - all configurations, flat (``b07ffa8`` base)
     - own checks
     - +37.3
     - 0
     - +4.1
     - n/a
     - n/a
     - n/a
     - base and north pass (skew 62.6 / 46.9 ps); metal revision fails the output link bank at FF (10.1 ps against 10) on its database read from DEF; ``r28_bank_pins.rst``
   * - r29
     - forestay_fec (``dac8f91``)
     - route with the last hold cells on OpenRCX's wires, whole sign-off
     - +137.3
     - 0
     - +6.0
     - 0
     - 0
     - 208,013 um2 die
     - ``SIGNOFF PASS`` (30 checks); ``r29_openrcx_hold.rst``
   * - r29
     - forestay_fec_north (``dac8f91``)
     - late change ECO with the same step, whole sign-off
     - +37.2
     - 0
     - +6.0
     - 0
     - 0
     - 208,013 um2 die
     - ``SIGNOFF PASS`` (31 checks); 726 instances changed; ``r29_openrcx_hold.rst``
   * - r29
     - forestay_fec_a1 (``c002f59``)
     - metal revision with via resistance and spare buffers, whole sign-off
     - +34.8
     - 0
     - +4.9
     - 0
     - 0
     - 208,013 um2 die
     - ``SIGNOFF PASS`` (30 checks, ``--record``); 45 spares, 4 spare buffers; ``r29_openrcx_hold.rst``
   * - r29
     - all configurations, flat
     - own checks
     - +37.3
     - 0
     - +4.1
     - n/a
     - n/a
     - n/a
     - all pass (skew 62.6 / 46.9 ps, metal revision 62.8 / 47.1 ps; output link bank +3.7 ps at FF in each); ``r29_openrcx_hold.rst``

Function runs (``r04_function.rst``): the bench and the mutant draw, at both levels.
