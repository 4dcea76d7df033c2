Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Before the
clock tree, clocks are ideal and hold is not judged. Area is standard-cell area
without taps and macros. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Sources
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - tile, top
     - RTL of 4b514ec
     - synthesis
     - 0 (tile), -41 (top), estimates
     - -
     - -
     - -
     - -
     - 2546 (tile), 5388 (top)
     - :doc:`r01_first_count`
   * - r02
     - tile
     - 920f0f8
     - global placement
     - +24.8
     - 0
     - -
     - -
     - -
     - 2940
     - :doc:`r02_tile_placement`
   * - r03
     - top
     - ad02acb
     - placement and repair
     - -38.5 (after repair -28.0)
     - -119.0
     - -
     - 152
     - -
     - 6233
     - :doc:`r03_top_placement`
   * - r04
     - tile
     - f95ccbb
     - global placement
     - +31.1
     - 0
     - -
     - -
     - -
     - 2962
     - :doc:`r04_compact_die`
   * - r05
     - top
     - f95ccbb
     - global placement
     - -41.6 (functional +66.1)
     - -141.6
     - -
     - -
     - -
     - 6029
     - :doc:`r04_compact_die`
   * - r06
     - tile
     - 4fca8c1
     - sign-off (SIGNOFF OPEN)
     - +39.2
     - 0
     - +10.5
     - 0
     - 0
     - 3097
     - :doc:`r06_tile_routed`
   * - r07
     - top
     - 4241448
     - routed, sign-off slack, electrical and clocks
     - +22.6
     - 0
     - +8.3
     - 0
     - 0
     - -
     - :doc:`r07_top_routed`
   * - r08
     - tile
     - 26db43a, with the vectors of 5148bf5
     - sign-off (SIGNOFF PASS)
     - +39.2
     - 0
     - +10.5
     - 0
     - 0
     - 3066
     - :doc:`r08_tile_signed_off`
   * - r10
     - top
     - 2365ec8
     - sign-off (SIGNOFF FAIL on ir only)
     - +22.6
     - 0
     - +8.3
     - 0
     - 0
     - 7309
     - :doc:`r10_top_signoff`
   * - r11
     - tile
     - 2456868
     - routed, at three placement densities
     - +33.9 (0.66), +26.1 (0.58), +28.8 (0.52), flow's report
     - 0
     - +11.0 (0.66)
     - 0
     - -
     - -
     - :doc:`r11_tile_density`
   * - r12
     - tile, top
     - 2456868
     - scan shift on the routed netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r12_scan_shift`
   * - r13
     - tile, top
     - 2456868
     - sign-off (tile SIGNOFF PASS; top FAIL on the locked outline goal only)
     - +39.2 (tile), +33.8 (top)
     - 0
     - +10.5 (tile), +6.2 (top)
     - 0
     - 0
     - 3066 (tile), 7313 (top)
     - :doc:`r13_whole_runs`
   * - r14
     - tile, top
     - a68517e, clean checkout
     - release run of ``make signoff`` (tile SIGNOFF PASS; top FAIL on the locked outline goal only)
     - +39.2 (tile), +33.8 (top)
     - 0
     - +10.5 (tile), +6.2 (top)
     - 0
     - 0
     - 3066 (tile), 7313 (top)
     - :doc:`r14_release`
   * - r15
     - top
     - 1e83701, layouts of r14
     - sign-off with ``--record`` for the corrected outline goal (SIGNOFF PASS)
     - +33.8
     - 0
     - +6.2
     - 0
     - 0
     - 7313
     - :doc:`r15_record`
   * - r16
     - tile, top
     - 7f23efa, clean checkout
     - release run of ``make signoff`` (both levels SIGNOFF PASS)
     - +39.2 (tile), +33.8 (top)
     - 0
     - +10.5 (tile), +6.2 (top)
     - 0
     - 0
     - 3066 (tile), 7313 (top)
     - :doc:`r16_release`
   * - r17
     - top
     - 9733c85 to 9f9dec1, ECO of the routed 1.0.1 top
     - functional ECO to GDS; whole top sign-off with ``--record`` (SIGNOFF PASS, frozen
       included) and the own checks across the levels
     - +37.0
     - 0
     - +6.2
     - 0
     - 0
     - 7328
     - :doc:`r17_eco`
   * - r18
     - tile, top
     - c5e8749, clean checkout
     - release run of ``make signoff`` with the ECO (both levels SIGNOFF PASS, frozen included)
     - +39.2 (tile), +37.0 (top)
     - 0
     - +10.5 (tile), +6.2 (top)
     - 0
     - 0
     - 3066 (tile), 7328 (top)
     - :doc:`r18_release`
   * - r19
     - tile, top
     - 2e62a70 to 85af8b5
     - both levels laid out again with spares; partial sign-off runs after each layout
     - +55.1 (tile), +9.2 (top)
     - 0
     - +11.0 (tile), +1.9 (top)
     - 0
     - 0 (tile)
     - 3086 (tile)
     - :doc:`r19_new_base`
   * - r20
     - top
     - fbef20d and the branch metal-eco-trial
     - trial metal-only ECO: frozen (base_layers), equiv and routing
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`r20_metal_eco_trial`
   * - r21
     - tile, top
     - 85af8b5 (layouts), fbef20d (views)
     - whole sign-off of both levels with ``--record`` (both SIGNOFF PASS, frozen included)
     - +55.1 (tile), +9.2 (top)
     - 0
     - +11.0 (tile), +1.9 (top)
     - 0
     - 0
     - 3086 (tile), 7635 (top)
     - :doc:`r21_record`
   * - r22
     - tile, top
     - 2d87210, clean checkout
     - release run of ``make signoff`` (both levels SIGNOFF PASS, two own checks fail)
     - +55.1 (tile), +9.2 (top)
     - 0
     - +11.0 (tile), +1.9 (top)
     - 0
     - 0
     - 3086 (tile), 7635 (top)
     - :doc:`r22_release`
   * - r23
     - top
     - branch tile-clock-trial (c49cb35)
     - trial: one buffer before each tile's clock pin; partial sign-off and own checks
     - +24.4
     - 0
     - +4.3
     - 0
     - -
     - -
     - :doc:`r23_tile_clock_trial`
   * - r24
     - top
     - 1.2 base build (2d87210), settings up to a14b48c
     - clock budget and routed trials A to C of the revision, with partial sign-off runs
       and the own checks
     - +23.9
     - 0
     - +1.9
     - 0
     - -
     - 7635
     - :doc:`r24_clock_budget`
   * - r25
     - top
     - r22 build (2d87210)
     - census of the hold repair after routing
     - +9.2
     - -
     - +1.9
     - -
     - -
     - -
     - :doc:`r25_hold_census`
   * - r26
     - top
     - r22 build (2d87210) and the trial ECO
     - mask comparison and its planted faults
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r26_masks`
   * - r27
     - top
     - 74fc9c1
     - revision of release 1.2.1 and the top's whole sign-off with ``--record``
     - +23.9
     - 0
     - +1.9
     - 0
     - 0
     - 7635
     - :doc:`r27_revision`
   * - r28
     - tile, top
     - 5f1d486, clean checkout
     - release run of ``make signoff`` (both levels SIGNOFF PASS, all 23 steps pass)
     - +55.1 (tile), +23.9 (top)
     - 0
     - +11.0 (tile), +1.9 (top)
     - 0
     - 0
     - 3086 (tile), 7635 (top)
     - :doc:`r28_release`
   * - r29
     - top
     - 9fd36d2 to 28b62b8
     - clock plan before routing and eight layouts, each timed by sign-off or the estimate
     - +13.4 to +36.8
     - 0
     - +2.9 to +8.5
     - 0
     - 0
     - 7339 to 7342
     - :doc:`r29_clock_plan`
   * - r30
     - tile, top
     - 28b62b8 layout, record at b7c9018
     - whole sign-off of both levels, the top with ``--record``; own checks at SS, TT, FF
     - +55.1 (tile), +36.2 (top)
     - 0
     - +11.0 (tile), +8.2 (top)
     - 0
     - 0
     - 3086 (tile), 7339 (top)
     - :doc:`r30_record`
   * - r31
     - tile, top
     - 291c848, clean checkout
     - release run of ``make signoff`` (both levels SIGNOFF PASS, every step passes)
     - +55.1 (tile), +36.2 (top)
     - 0
     - +11.0 (tile), +8.2 (top)
     - 0
     - 0
     - 3086 (tile), 7339 (top)
     - :doc:`r31_release`
   * - r32
     - tile, top
     - f027ab3 on r31's build
     - power and area census of release 1.3 and of its hold repair; no layout
     - +55.1 (tile), +36.2 (top)
     - 0
     - +11.0 (tile), +8.2 (top)
     - 0
     - 0
     - 3086 (tile), 7339 (top)
     - :doc:`r32_census`
   * - r33
     - tile, top
     - f027ab3, clean checkout
     - release run of ``make signoff`` after the census (both levels SIGNOFF PASS, every step passes)
     - +55.1 (tile), +36.2 (top)
     - 0
     - +11.0 (tile), +8.2 (top)
     - 0
     - 0
     - 3086 (tile), 7339 (top)
     - :doc:`r33_release`
   * - r34
     - tile, top
     - 6d76996 to 9f07e4e
     - the layouts that decided the 1.4 base (power estimates, hold margin, leaf table, clock plan)
     - +28.3 (flat, plan estimate)
     - 0
     - +9.4 (flat, plan estimate)
     - 0
     - -
     - 2972 (tile), 7052 (top)
     - :doc:`r34_recovery`
   * - r35
     - tile, top
     - 9f07e4e layouts, record at 8d8f58e
     - whole sign-off runs of the 1.4 bases with --record (both SIGNOFF PASS) and the own checks
     - +47.1 (tile), +37.9 (top)
     - 0
     - +9.4 (tile), +4.9 (top)
     - 0
     - 0
     - 2972 (tile), 7052 (top)
     - :doc:`r35_record`
   * - r36
     - tile, top
     - 9794660, clean checkout
     - release run of ``make signoff`` for release 1.4 (both levels SIGNOFF PASS, every step passes)
     - +47.1 (tile), +37.9 (top)
     - 0
     - +9.4 (tile), +4.9 (top)
     - 0
     - 0
     - 2972 (tile), 7052 (top)
     - :doc:`r36_release`
   * - r37
     - tile, top
     - 8d861b7 to 09bf53b
     - release 1.4 timed in ``func11`` by class of path, and the layouts that decided the 1.5 base (``--only`` runs)
     - +55.8 (tile), +26.3 (top), ``func11``
     - 0
     - +11.9 (tile), +5.4 (top)
     - 0
     - 0
     - 2996 (tile)
     - :doc:`r37_grade`, :doc:`r37_clock_plan`
   * - r38
     - tile, top
     - 09bf53b (layouts), 151fe14 (record)
     - whole sign-off runs of the 1.5 bases with ``--record`` (both SIGNOFF PASS) and the own checks on them
     - +55.8 (tile), +26.3 (top), ``func11``
     - 0
     - +11.9 (tile), +5.4 (top)
     - 0
     - 0
     - 2996 (tile), 7032 (top)
     - :doc:`r38_record`
   * - r39
     - tile, top
     - 151fe14, clean checkout
     - release run of ``make signoff`` for release 1.5 (both levels SIGNOFF PASS, every step passes)
     - +55.8 (tile), +26.3 (top), ``func11``
     - 0
     - +11.9 (tile), +5.4 (top)
     - 0
     - 0
     - 2996 (tile), 7032 (top)
     - :doc:`r39_release`
   * - r40
     - top
     - b789b95 to 48ad0f8, release 1.5's top (151fe14) as the start
     - metal-only revision of release 1.5's top for STATUS.BUSY, the top's equiv, rtl, frozen, structure, crossings and timing (13 checks pass), masks and the stage's faults
     - +26.3 (top), ``func11``
     - 0
     - +5.4 (top)
     - 0
     - 0
     - 7032 (top)
     - :doc:`r40_revision`
   * - r41
     - tile, top
     - 48ad0f8, clean checkout
     - release run of ``make signoff`` for release 1.5.1 (both levels SIGNOFF PASS, every step passes)
     - +55.8 (tile), +26.3 (top), ``func11``
     - 0
     - +11.9 (tile), +5.4 (top)
     - 0
     - 0
     - 2996 (tile), 7032 (top)
     - :doc:`r41_release`
