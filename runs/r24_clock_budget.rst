r24: the clock budget of release 1.2.1
======================================

Release 1.2 (r22) fails two own checks, both because the tiles are clocked early against the
top. The near tiles' port registers are clocked up to 58.4 ps (SS) and 52.4 ps (FF) before the
spine registers that talk to them, where the tile's port budgets allow 40 ps either way. The
flat session's mean clock arrival, over both levels, lies 9.5 ps before the top's own at FF,
and the key inputs, which keep only +1.9 ps of hold in the top's own run, miss hold in the
flat session by 7.4 ps. Release 1.2.1 brings the tiles' clocks later with spare buffers and
metal alone. This record gives the budget, the estimates from placement, what routed trials
measured, and the choice.

Budget per tile
---------------

A delay *d* added at a tile's clock pin moves all its port registers, so every pair's skew
moves by *d*. The skew ranges are r22's (level-clocks, sign-off parasitics). The window is the
delay that brings the whole range within 40 ps at that corner.

=======  ==================  ==================  ================  ================
Tile     Skew SS (r22)       Skew FF (r22)       Window SS         Window FF
=======  ==================  ==================  ================  ================
e0       -58.0 to -28.0 ps   -52.0 to -18.0 ps   18.0 to 68.0 ps   12.0 to 58.0 ps
e1       -58.4 to -23.8 ps   -52.4 to -18.3 ps   18.4 to 63.8 ps   12.4 to 58.3 ps
e2       -39.9 to -21.1 ps   -21.4 to -6.3 ps    0 to 61.1 ps      0 to 46.3 ps
e3       -40.2 to -21.4 ps   -21.7 to -6.6 ps    0.2 to 61.4 ps    0 to 46.6 ps
w0       -44.9 to -9.2 ps    -36.6 to +1.0 ps    4.9 to 49.2 ps    0 to 39.0 ps
w1       -45.4 to -9.7 ps    -37.1 to +0.5 ps    5.4 to 49.7 ps    0 to 39.5 ps
w2       -26.2 to -16.4 ps   -10.8 to +6.3 ps    0 to 56.4 ps      0 to 33.7 ps
w3       -24.1 to -14.5 ps   -8.6 to +8.4 ps     0 to 54.5 ps      0 to 31.6 ps
=======  ==================  ==================  ================  ================

The flat sessions take their port budgets from the register nearest the mean arrival over
both levels, 11,823 top registers and 31,592 in the tiles. A mean gain *m* over the eight
tiles therefore moves the flat reference by 0.728 *m*. The top's own reference is the mean of
the top's registers alone and does not move. In r22 the flat reference lay 17.2 ps before the
top's own at SS and 9.5 ps before it at FF, and the key inputs kept +9.2 ps of setup at SS and
+1.9 ps of hold at FF in the top's own run. The flat reference must land inside that window
at both corners, in both modes (the shift mode's budgets count from the same reference):

* hold at FF: -9.5 + 0.728 *m*\ :sub:`FF` >= -1.9, so *m*\ :sub:`FF` >= 10.4 ps
* setup at SS: -17.2 + 0.728 *m*\ :sub:`SS` <= +9.2, so *m*\ :sub:`SS` <= 36.3 ps

A spare buffer's delay at SS is about twice its delay at FF, so the two bounds leave room for
a mean gain of about 10.4 to 18 ps at FF. The margins across each tile's edge in the top's
own run (the clock budget's session) are wide: hold into the tiles is +45.4 ps at FF or more,
and setup out of them +136.7 ps at SS or more, so no tile path bounds the delay.

Spares near the tiles' clocks
-----------------------------

Each pair of tiles hangs on one leaf buffer of the macro tree, and each tile's clock pin sits
in the middle of its top edge, 96.9 um above the tile's origin. Spare groups stand in the
strip above the tiles. The nearest BUFx4 of each kind (the distance is from the spare's input
to the first tile's clock pin):

=======  ==========================  ==================  ==========
Tiles    Leaf buffer (input net)     Spare               Distance
=======  ==========================  ==================  ==========
e0, e1   clkbuf_leaf_4_clk, BUFx8    spare_g24_c06       30.4 um
e2       clkbuf_leaf_5_clk, BUFx12f  spare_g26_c06       14.5 um
e3       clkbuf_leaf_5_clk           spare_g27_c06       6.5 um
w0, w1   clkbuf_leaf_1_clk, BUFx8    spare_g23_c06       33.5 um
w2       clkbuf_leaf_0_clk, BUFx12f  spare_g21_c06       17.0 um
w3       clkbuf_leaf_0_clk           spare_g20_c06       10.0 um
=======  ==========================  ==================  ==========

``make clock-budget`` (flow/wallaroo/clock_budget.tcl, options in
flow/wallaroo/clock_budget_options.tcl) reads the routed 1.2 top from the 1.2 base build and
r22's sign-off parasitics, one session a corner, and estimates each option's gain from
placement, with and without the spares. Options tried: one BUFx4 or one BUFx2 after each
tile's leaf, a BUFx2 and a BUFx4 in series, one spare after each leaf for its pair, and the
near pairs' spare in the place of their leaf buffer, fed from its input net.

Estimated gains of the option chosen in the end (``release_1_2_1``), from placement, and
what r22's parasitics predict at the tiles' clock pins:

=======  ============================  ==============  ==============
Tiles    Chain                         Gain SS         Gain FF
=======  ============================  ==============  ==============
e0, e1   spare_g24_c06 for the leaf    +21.1, +22.8    +8.4, +10.0
e2       spare_g26_c06 after the leaf  +43.3           +21.5
e3       spare_g27_c06 after the leaf  +40.6           +20.3
w0, w1   spare_g23_c06 for the leaf    +22.9, +22.9    +10.2, +10.2
w2       spare_g21_c06 after the leaf  +44.5           +22.3
w3       spare_g20_c06 after the leaf  +40.3           +19.5
Mean                                   +32.3           +15.3
=======  ============================  ==============  ==============

By the estimate this option lands in both windows of every tile and in the flat window
(0.728 x 15.3 = 11.1 ps at FF against the 7.6 ps needed, 0.728 x 32.3 = 23.5 ps at SS against
26.4 ps allowed). The first option routed was ``mixed`` (a BUFx4 after the near east leaf for
both near east tiles), whose estimate also fitted.

Routed trials
-------------

Each trial was laid out by the revision stage on the rebuilt 1.2 top (about a minute), timed
by ``signoff run --only timing`` and judged by the own checks level-clocks and flat-timing at SS
and FF, with r22's tile run. The gains below are the move of each tile's port registers
against r22 in the level-clocks session, which reads the tile flat.

=================  ===============================================  ==============  ==============
Trial              Tiles' chains                                    Largest skew    Flat func
                                                                    SS / FF         setup SS /
                                                                                    hold FF
=================  ===============================================  ==============  ==============
A (``mixed``)      near east pair after its leaf, near west pair    +54.2 FAIL /    -5.61 FAIL /
                   for its leaf, e2 and e3 after theirs             -21.7           +4.31
B1                 both near pairs for their leaf, e2 and e3        +33.2 /         +0.11 /
                   after theirs                                     -36.1           +1.72
B2                 e0 and e1 each after their leaf, the rest as A   +57.3 FAIL /    -8.50 FAIL /
                                                                    +25.4           +5.47
C                  B1 and w2, w3 after their leaf                   +33.1 /         -8.61 FAIL /
                                                                    -36.2           +4.41
=================  ===============================================  ==============  ==============

Sign-off's gains run well above the estimates where a spare drives a long wire to two tiles:
the near east pair after its leaf gained +77.5 ps at SS and +34.1 ps at FF against an estimated
+52.0 and +25.1, and the same pair for its leaf +41.6 and +15.7 against +21.1 and +8.4. The
estimate misses that the tile's own clock root is slower on the slower edge that a BUFx4 at
the end of 60 um of wire gives it, which only the flat session sees. Where the spare sits near
the pin, estimate and sign-off agree within 12%: e3 +37.1 against +40.6 at SS.

Per-tile gains of trial C at sign-off, with the skew range that results:

=======  =======================  =======================
Tile     SS                       FF
=======  =======================  =======================
e0       +41.6 (-16.3 to +13.7)   +15.7 (-36.2 to -2.3)
e1       +42.2 (-16.2 to +18.4)   +16.2 (-36.2 to -2.1)
e2       +42.6 (+2.7 to +21.5)    +20.8 (-0.8 to +14.5)
e3       +37.1 (-3.1 to +15.7)    +18.4 (-3.4 to +11.8)
w0       +40.5 (-4.4 to +31.2)    +14.9 (-21.7 to +15.8)
w1       +43.0 (-2.4 to +33.1)    +17.4 (-19.7 to +17.8)
w2       +49.5 (+23.5 to +33.1)   +24.1 (+13.5 to +30.5)
w3       +47.3 (+23.5 to +33.0)   +24.2 (+15.9 to +32.7)
=======  =======================  =======================

The spares' delay at SS is 2.3 to 2.7 times their delay at FF at sign-off, not twice. With the
key inputs' window fixed by the top's own run, that ratio leaves at best about 1.3 ps of
margin at each end, as B1 shows. No choice of spares on the clocks alone passes both flat
checks with margin.

Choice
------

Release 1.2.1 takes trial C, whose later clocks hold the flat hold at FF at +4.4 ps and bring
every tile within 36.2 ps of its spine registers, and mends the flat setup at SS that it costs
on the input paths by metal. The registers it misses on are the key and ray input registers
of ``u_ingress``. Their paths carry three to six hold buffers each, which the repair after
routing added (run r25 finds that it padded endpoints that already met its margin), and the
setup-critical ones keep +40 to +45 ps of hold at FF in the top's own run.

``make port-paths`` (flow/wallaroo/port_paths.tcl) writes, on trial C's parasitics, the slack
of every register fed from ``key_*``, ``ray_in_*`` and ``result_ready`` (815) with the hold
buffers on its worst path, and ``scripts/hold_bypass.py`` picks one buffer on each path whose
flat setup at SS falls below 10 ps, nearest the register, where every register behind it
keeps 10 ps of hold at FF in the top's own run and flat, counting 20 ps for the buffer at FF.
The flat sessions' shifts against the top's own run are measured on trial C: setup at SS
17.0 ps less (``key_q[114]``: +8.38 ps in the top's own run, -8.61 ps flat), hold at FF 3.7 ps
more (``key_q[41]``: +0.73 and +4.41 ps). It chose 45 buffers (43 with one register behind
them, one with four and one with eight) and refused none. It does not add up two bypasses on one path, and five registers got
two (``rays_ahead[1][0]``, ``[1][1]``, ``[0][0]``, ``key_room``, ``key_accepted``); on the
revised top they keep +10.3 to +24.4 ps of hold at FF in the top's own run (r27). The list is
flow/wallaroo/revision_1_2_1_bypass.tcl. The revision stage moves each one's load to its input
net and ties its input to the nearest spare group's tie-low net, and the cell stays.

Trial C with the 45 buffers bypassed (the revision at a14b48c, DEF f71f31ca..., the same bytes
in the trial's folder and the main build) gives:

=====================================  ================  =================
Check                                  Release 1.2, r22  Release 1.2.1
=====================================  ================  =================
Level clocks, largest skew SS          -58.4 ps, FAIL    +33.1 ps, PASS
Level clocks, largest skew FF          -52.4 ps, FAIL    -36.2 ps, PASS
Flat func SS, setup / hold             +23.9 / +22.6 ps  +10.0 / +22.5 ps
Flat func FF, setup / hold             +224.9 / -7.4 ps  +213.6 / +4.4 ps
Flat shift SS, setup / hold            +725.6 / +22.6    +725.6 / +22.5 ps
Flat shift FF, setup / hold            +874.1 / -7.4     +874.1 / +4.4 ps
Top's own setup SS / hold FF (func)    +9.2 / +1.9 ps    +23.9 / +1.9 ps
Flat mean clock arrival SS / FF        417.6 / 235.8 ps  448.8 / 249.5 ps
=====================================  ================  =================

The flat-session figures are from partial runs in the trial folder with r22's tile run; the
release's own figures come from its whole runs (r27, r28). What is left of the margins: 3.8 ps
of skew at FF on the near east tiles, 4.4 ps of flat hold at FF on the key inputs (whose hold
in the top's own run is +1.9 ps, as in release 1.2), and 10.0 ps of flat setup at SS.

Not done: an estimate that sees the tile's slew-dependent clock root (the budget's placement
estimate read half of the near pairs' gain), and a trial at TT, which the own checks do not
run.
