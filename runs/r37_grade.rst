r37: the 1.1 GHz grade, release 1.4 timed in func11 and the layouts that decided the 1.5 base
================================================================================================

Release 1.5 adds the mode ``func11`` (``clk`` at 909 ps, 27.3 ps of setup uncertainty) and
lays both levels out again for it. This record gives release 1.4's layouts timed in
``func11`` before anything changed, sorted by class of path, and every layout after it
that decided something, failed ones too, from 8d861b7 to the release layout. Sign-off
figures come from ``signoff run ... --only slack,electrical`` (and ``--only power``) with an
own ``--out`` for each layout, the skew between the levels and the clock groups from
``make level-clocks`` and ``make clock-groups`` on those runs, the classes from ``make
grade-ends``, and the hold buffer counts from the layouts' DEFs and the repair logs.

Layouts took about 3 minutes (tile) and 6 minutes (top) here, so the top's ideas were
judged on routed layouts with sign-off's parasitics, not on the clock tree database as the
work asked. ``make clock-plan`` read 15.7 ps of skew at SS on release 1.4 where sign-off
read 32.1, and it was being corrected at the same time (section The clock plan), so no
estimate before routing was trusted for the skew between the levels.

Release 1.4 in func11
---------------------

Release 1.4's layouts were built again from 9794660's flow (DEFs equal run r36's by
checksum) and timed in ``func11``. Sign-off read the tile's setup at SS as -41.2 ps with
119 of 11,949 ends below zero, and the top's as -50.4 ps with 203 of 39,800 ends. The top
also failed ``min_period`` at the tiles' clock pins (-50.8 ps), since the tile's view gives
its own worst register path as a minimum period. In ``func`` neither level had an end
below zero. ``make grade-ends`` reads the same layouts and parasitics in a session of its
own, with every end below 0 ps at SS:

========================================  ==========  ==========  ===================================================
Class                                     Worst (ps)  Ends        Worst path
========================================  ==========  ==========  ===================================================
tile: FMA stages                          -41.2       123         ``g_pipe[1].operand_held[34]`` to
                                                                  ``g_second_pipe.u_fma1.s1_product_sum[14]``
tile: sequencer                           none        0
tile: tile ports                          none        0
tile: ``scan_en`` and gate enables        none        0
top: ports, ``scan_en``, gate enables     -52.8       74          ``scan_en`` to ``u_tile_w3/scan_en``
top: spine and tile ports                 -38.6       15          ``u_spine_west.center_feed_data[127]`` to
                                                                  ``u_tile_w1/feed_data[127]``
top: feeder and SRAM reads                -39.5       138         ``u_feeder.operand_scale[23]`` to
                                                                  ``u_feeder.u_time_fma.s1_addend[54]``
========================================  ==========  ==========  ===================================================

The session counts 123 and 227 ends where sign-off counts 119 and 203, and reads the top's
worst 2.4 ps lower; it takes the kit's Liberty where sign-off has no edited copy, and its
reference pins of the port delays may differ. Its classes go by register names, first
match on the end, then on the start.

Every miss of the tile is in the FMA stages: the first stage's product (``s1_product_sum``
and ``s1_product_carry``, 72 ends), the second stage's magnitude (46) and the result (5),
median -14.7 ps. The worst path runs from an RVT scan flop through a NAND, an OA21 that
drives 24 loads, and four full adders (FAx1, RVT, 45 to 70 ps each), which synthesis and
repair had left in RVT at 1.0 ns. So the logic depth fits the period with sizing and a
faster threshold, and the tile needed no RTL change.

At the top, the ``scan_en`` ends were the far tiles' ``scan_en`` pins, whose view asks
277 ps of setup, and the fabric's registers and clock gates, whose ``scan_en`` paths are
bounded within one core period. The spine's paths to tile w1 ran through a chain of INVx1
on 10 fF of wire each, and a keyframe SRAM's gate enable (``dispatch_ready`` to
``u_key_odd_row2.u_macro_gate``, -33.7 ps) the same way: repair had left them weak at
1.0 GHz. The feeder's misses are its time-map FMA.

The tile
--------

======================================  ============  =======  ======  =========  =======  =====
Tile layout                             Setup func11  Hold FF  SLVT    Cell area  Power    Taken
                                        SS (ps)       (ps)             (um2)      (mW)
======================================  ============  =======  ======  =========  =======  =====
release 1.4                             -41.2         +9.4     3.3%    2,972.0    4.895    \-
a1: flow at 909 ps, no setup margin     +27.9         +11.2    6.6%    2,992.8    \-       no
a2: 15 ps setup margin, gates' scan_en  +55.8         +11.9    12.4%   2,995.5    5.562    yes
a3: 8 ps setup margin                   +43.7         +11.8    9.9%    2,987.2    5.494    no
======================================  ============  =======  ======  =========  =======  =====

Power is sign-off's at TT on the workload at 0.908 ns (``--only power``; 1.4's is its
1.0 ns figure from run r35, and the same layout reads 5.385 mW at 0.908 ns). a1 missed the
tile's 30 ps aim. a2 keeps the limit of 5.60 mW and misses the 5.45 mW aim; a3 would have
saved 0.068 mW a tile, but it came after the top had been balanced on a2, and the top's
tree and its hold repair move by tens of picoseconds with a new tile (a5 below), so a2
stands. In a2 the tile's 74 clock gates take ``scan_en`` from five BUFx6f on the port's net;
placed utilization is 57.0% (the specification's 58 +- 2).

The top
-------

Every top layout below uses tile a2. Setup and hold are sign-off's worst over the modes
(setup in ``func11`` at SS, hold at FF), hold buffers are counted in the DEF (the clock
tree step's two repairs, then the repair after routing), and level clocks and clock groups
are the own checks on the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 32 9 8 14 16 14 7

   * - Top layout
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Level clocks SS / TT / FF (ps)
     - Ingress SS / FF, feeder SS (ps)
     - Taken
   * - a1: 1.4's flow at 909 ps
     - -15.1
     - +7.5
     - 3,059
     - 41.6 (fails) / 34.2 / 30.2
     - +12.6 / +3.9, 26.6
     - no
   * - a2: early ``scan_en`` tree, the w1+w0 pair's own leaf
     - +25.6
     - +4.8
     - 3,035 (2,771 + 264)
     - 40.1 (fails) / 27.5 / 23.9
     - +5.8 / +5.6, 9.6
     - no
   * - a3: delay buffer moved from e3+e2 to w3+w2 (IDENT 0x05)
     - +28.6
     - +8.1
     - 2,977 (2,774 + 203)
     - 29.1 / 23.1 / 24.9
     - +4.8 / +4.7, 11.4
     - no
   * - a4: a3 at IDENT 0x06
     - +28.8
     - +6.7
     - 3,078 (2,878 + 200)
     - 31.1 / 31.2 / 30.4
     - +8.0 / +6.2, 19.8
     - no, see a7
   * - a5: tile a3, the feeder's stage gates kept whole
     - +26.6
     - +5.8
     - 3,428 (2,979 + 449)
     - not run (electrical fails)
     - not run
     - no
   * - a6: a4 with the tree step's hold margin at 11 ps
     - +31.1
     - +4.8
     - 3,078 (2,762 + 316)
     - 31.5 / - / 29.9
     - +8.7 / -, 21.0
     - no
   * - a7: a4 with the scan stitch's strip fix
     - +24.4
     - +5.4
     - 2,839 (2,630 + 209)
     - 31.0 / 25.7 / 23.6
     - +5.9 / +3.8, 9.5
     - no, slew fails
   * - a8 to a10: a7 with slew repair before the routed repairs, 5, 15 and 35% in hand
     - a8: +24.4, a10: +25.9
     - a8: +5.4, a10: +4.6
     - 2,839
     - not run
     - not run
     - no, slew fails
   * - a11: a7 with slew repair after the final routes
     - +26.3
     - +5.4
     - 2,839 (2,630 + 209)
     - 31.0 / 25.7 / 23.6
     - +5.9 / +3.8, 9.5
     - yes

a1 left only four ends below zero, all ``scan_en`` to the fabric's clock gates (-15.1 ps),
and ``make grade-ends`` found its 189 ends below +30 ps all in the class of the ports,
``scan_en`` and gate enables: the flow at 909 ps sized the feeder's FMA, the spine's wires
and the gate enables. a2 gave the fabric flops and every
clock gate 18 buffers of their own on the ``scan_en`` port's net, which closed those ends,
and its tile pair clock step, which had stopped on a pair whose pins the tree builder had
put on two leaves, now gives such a pair a leaf of its own.

The skew between the levels moved with every layout. In a1 the west near tiles' port
registers were up to 41.6 ps before the center spine stage at SS, in a2 the east far tiles'
up to 40.1 ps after the middle stage, both beyond the 40 ps bound. In a2 the spine's middle
stage spread 34 ps across its gate copies and three ungated leaves, and the east far pair,
behind a delay buffer tuned on 1.4's tile, came 25 ps late. a3 moved that buffer to the
west far pair, whose port registers were 24 ps early, and every tile's skew fell within
30 ps at SS. The same flow at IDENT 0x06 (a4) changes only the revision byte's two tie
cells, yet placement and the tree came out different: the skew rose to 31.1 ps at SS and
the ingress to +8.0 ps, and the hold buffers to 3,078.

a4 was to be the release layout until the scan shift check found a flop of the feeder's
time-map FMA (``u_feeder.u_time_fma.s2_magnitude[4]``) on no chain. The top's scan stitch
sorts each group's flops into strips whose bounds it computed apart, and a flop that lay on
a bound fell between two strips by rounding. With each flop put in one strip by its index,
and the step stopping unless every scan flop is on a chain, a7 chains 43,622 of 43,632 flops
(the 10 synchronizer first stages excluded). That one changed connection gave another
placement and tree: 2,839 hold buffers, but four pins on one net over the 320 ps slew limit
at SS (the net from ``u_ingress.g_entry[0].key_q[110]`` to two gates and the next flop's
scan input, 327 ps). The routed repair then got a slew repair before its setup and hold
repairs (a8 to a10), which found nothing to mend at 5% and 15% in hand and 249 nets at 35%,
and sign-off still read six pins over the limit (336 ps): the repairs' own rerouting had
lengthened the net, after the slew repair had looked at it. a11 repairs slew once more on
the final routes, and routes again what that changed (one buffer on that net).

a5 took tile a3 for its power and kept the feeder's stage gates whole for the tree (no
copies), the cause that the feeder's worst hold path pointed to: in a2 stage 4's registers
were clocked 50 ps after stage 3's at FF, stage 3 on a gate copy one level above its
registers and stage 4 on its original gate three levels above. With whole gates each stage
spread 12 to 20 ps at SS, but the stages still sat up to 35 ps apart (stage 9 early, stage
10 late), the ingress came later, and the hold buffers rose to 3,428 with one hold buffer
over the slew limit. a6 lowered the tree step's hold margin from 12 to 11 ps: the tree step
took 116 fewer buffers and the repair after routing, at its own 11 ps margin, took them
back, with hold at FF down to +4.8 ps.

Hold buffers by unit
--------------------

Counted by the module of the registers that each buffer chain ends at:

=================================  ======  ======  ======
Unit and registers                 1.4     a3      a4
=================================  ======  ======  ======
feeder                             1,348   1,487   1,538
of it stage payloads               -       -       855
ingress                            1,230   866     1,118
of it ray and key entries          -       -       1,099
dispatch                           124     117     201
other                              277     507     221
all                                2,979   2,977   3,078
=================================  ======  ======  ======

In a4, 86% of the buffers end at the feeder's and the ingress's gated registers. The
ingress takes the ports' data with a minimum delay of 0 from the clk mean, and its entries
are clocked up to about 35 ps after it at SS, so almost every bit needs one buffer; the feeder's stages
shift into each other with no logic between them, and every pair whose capture stage is
clocked later needs one a bit. Neither the repair's margin (a6) nor whole stage gates (a5)
brought the count under 3,000 with the grade's tile, and a3 met it only by chance of
placement. The count is 78 over the budget in the release layout.

The clock plan and the feeder's hold
------------------------------------

``make clock-plan`` exported the clock tree database with the placement's estimate and the
clock wires on M5, and on release 1.4's database it read 15.7 ps of skew at SS where
sign-off read 32.1 ps after routing. The router detours the east half's clock trunk into
the center, which an estimate without routes cannot see. The plan now routes the database
globally as the flow does and estimates the clock nets from those routes with the
extraction rules, and every other net from the placement; on release 1.4 it reads 33.7,
27.7 and 26.6 ps at SS, TT and FF against sign-off's 32.1, 27.9 and 28.4. The study, and
the cause of release 1.4's short hold on the feeder's stage 2 to 3 shift with a change of
the tree step that lifts it (tried on layouts of the 1.4 placement, not taken into 1.5),
are in the record's second part, *r37, continued*. The corrected plan came after the 1.5 layouts had been
chosen, and it was not run on them.

What was not checked
--------------------

* The ideas were judged on routed layouts, not on the clock tree database.
* Top power was measured on a3 only (30.555 mW without the tiles); the release layout's is in
  run r38.
* a1's repair logs were overwritten by a2's, so its split of the hold buffers is not known.
* a5 and a6 were not timed flat, and a6 not at TT; a5's level clocks were not run.
* The classes of ``make grade-ends`` were read on release 1.4, on a1 and on the release
  layout (run r38), not on the other layouts. A first version of its session took the
  bound in the wrong unit and read every bound as 0 ps; the figures here come from the
  corrected session.
