r37, continued: the clock plan against sign-off on the 1.4 top, and the feeder's hold at FF
===========================================================================================

Release 1.4 missed two of the project's own aims by small amounts (run r35). The skew
between the levels read 32.1 ps at SS against the aim of 30, where the clock plan before
routing had read 15.7 ps, and the top's own hold at FF read +4.9 ps against +5 on the
feeder's shift from stage 2 to stage 3. Both aims stand for the 1.1 GHz grade. This record
finds both causes on the release layouts (a copy of the release build, whose DEFs have run
r35's checksums), corrects the plan's model and tries three changes of the top's clock tree
step for the hold.

Sign-off's parasitics of the release layouts come from ``signoff run signoff/wallaroo.toml
--only slack`` and the same for ``signoff/tile.toml``. On them ``make level-clocks-SS`` read
32.1 ps on ``u_spine_east.mid_pull[0]`` to ``u_tile_e2/u_port.second_beat``, and the top's
hold at FF was +4.889 ps, both as in run r35. Every plan below uses the tile's netlist and
parasitics of that tile run, so the plan and sign-off differ only in the top's parasitics.

Skew between the levels
-----------------------

The top's clock tree is the same from the clock tree step to the final layout. Its 913 clock
nets keep their drivers, loads, cells and places through routing and the repair after it,
and that repair rerouted four leaf nets locally around new hold buffers. The tiles' side was
right in the plan too: in every tile its port registers came within 5 ps of sign-off. The
spine registers were not. Against the plan, sign-off clocked those that talk to the east
tiles 18 to 23 ps later (median per tile) and those of the west center tiles 6 ps earlier:

==========================================  ========  ===========  ========
Pair, arrival at SS in ps                   Plan 1.4  Plan, model  Sign-off
                                                      of this run
==========================================  ========  ===========  ========
``u_spine_east.mid_pull[0]``                501.3     521.4        523.3
``u_tile_e2/u_port.second_beat``            490.0     487.8        491.3
skew                                        -11.3     -33.6        -32.1
``u_spine_west.center_ret_data[125]``       510.0     502.8        500.4
``u_tile_w0/u_port.ret_data[125]``          494.3     497.6        497.8
skew                                        -15.7     -5.2         -2.6
==========================================  ========  ===========  ========

Along the clock path of ``u_spine_east.mid_pull[0]`` the plan of 1.4 parts from sign-off
at one net, the east half's trunk into the center behind ``clkbuf_4_2_0_clk``:

=======================  ========  ===========  ========  =============
Cell output, SS (ps)     Plan 1.4  Plan, model  Sign-off  Sign-off less
                                   of this run            plan 1.4
=======================  ========  ===========  ========  =============
``clkbuf_0_clk``         64.1      62.4         62.1      -2.0
``clkbuf_1_1_0_clk``     122.8     125.4        128.3     +5.5
``clkbuf_2_1_0_clk``     197.5     199.5        202.1     +4.6
``clkbuf_3_2_0_clk``     240.9     246.0        248.1     +7.2
``clkbuf_4_2_0_clk``     285.5     290.2        293.3     +7.8
``clkbuf_5_3_0_clk``     341.0     356.7        359.6     +18.7
``clkbuf_6_20__f_clk``   378.6     395.1        397.3     +18.7
``clkbuf_leaf_132_clk``  500.7     520.7        522.6     +22.0
=======================  ========  ===========  ========  =============

The wire from ``clkbuf_4_2_0_clk`` to ``clkbuf_5_3_0_clk`` takes 17.2 ps at sign-off
against 10.6 ps in the plan, and the next cell 4.2 ps more on the slower edge. The router
took that net from its driver at y = 103 um down to 92 um, up to the die's north edge at
112 um, and down again to 72 um for ``clkbuf_5_2__f_clk``. The net's total resistance and
capacitance are within 7% of extraction in the placement's estimate, but that estimate
knows no routes and took the shortest tree, so the far loads share less wire there.

Each model below was timed flat with the tile at SS and compared with sign-off pair by pair
(4,248 pairs, 1,568 spine registers):

======================================  =====  ==========  ==========  ===========
Model of the top's parasitics           Worst  Skew of     Skew of     Spine
                                        skew   each pair,  each pair,  registers,
                                        (ps)   sign-off    95% and     95% within
                                               less model  most off    (ps)
                                               (median)    (ps)
======================================  =====  ==========  ==========  ===========
Clock tree step, placement, clock       -15.7  -16.0       21.0, 21.4  24.2
wires on M5 (the plan of release 1.4)
Clock tree step, placement,             -11.6  -14.3       21.0, 26.6  37.0
extraction rules
Global routes, the platform's layer     -54.8  +11.6       24.6, 32.4  79.0
values (the flow's own estimate)
Global routes, extraction rules, for    -33.7  +1.8        6.8, 11.0   5.1
the clock nets (the plan's model now)
Routed, before the repair after         -31.3  -0.4        3.5, 4.3    4.4
routing, the flow's extraction
Sign-off                                -32.1  0           0           0
======================================  =====  ==========  ==========  ===========

The plan and sign-off part at routing, and the global routes already carry the detour.
With the platform's layer values the router's estimate puts the clk registers 60 to 85 ps
late, and with the extraction rules (the router's own command, ``tools/plan_rules.tcl``)
within 5 ps for 95% of the spine registers. The same estimate of the data nets gave the
spine's long inverter chains 25 to 35% more capacitance than extraction (``_14324_``, 31.1
against 25.3 fF) and read -103 ps of flat setup at SS on ``u_tile_w1/u_port.beat_lane[102]``,
so the plan takes only the clock nets (920) from the global routes and every other net from
the placement, as before. The global router reads the stage's own SDC: with it the routes
equal those of the flow's global route step (858,915 um), with the project's SDC they do not
(857,703 um).

The plan before and after the correction, on the clock tree step's database of release 1.4:

=========================  ================  ================  ================
Figure                     Plan 1.4 (r34)    Plan, this model  Sign-off (r35)
=========================  ================  ================  ================
Level clocks, SS           -15.7             -33.7             -32.1
Level clocks, TT           -14.9             -27.7             -27.9
Level clocks, FF           -14.4             -26.6             -28.4
Flat setup, func, SS       +28.3             +37.3             +33.5
Ingress, SS / FF           +1.0 / +0.3       +5.9 / +3.4       +4.7 / +2.6
Feeder stages' means,      8.2 / 9.2         16.1 / 16.0       15.9 / 18.0
spread, SS / FF
=========================  ================  ================  ================

The plan reads within 2 ps of sign-off's largest skew at every corner. At FF its worst pair
is sign-off's, and at SS it reads sign-off's worst pair at -33.6 ps. Its hold figures are
not comparable with sign-off's, since the plan's database lacks the 393 buffers of the
repair after routing: flat hold at FF reads -7.6 ps there, on the feeder and the spine.

The plan was also compared with sign-off on a second layout, row 4 of the next section.

Hold at FF of the feeder's stage 2 to stage 3 shift
---------------------------------------------------

Sign-off's path, FF::

    0.0714 ^ clkbuf_1_0_0_clk/Y (BUFx24_ASAP7_75t_R)
    0.1819 ^ clkbuf_leaf_8_clk/Y (BUFx16f_ASAP7_75t_R)
    0.2484 ^ clone_7_u_feeder_g_stage_2__u_gate_u_icg/GCLK (ICGx5p33DC_ASAP7_75t_R)
    0.2515 ^ u_feeder.g_stage[2].payload_q[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.3078 ^ u_feeder.g_stage[2].payload_q[102]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.3376 v _51206_/Y (INVx1_ASAP7_75t_R)
    0.3411 v u_feeder.g_stage[3].payload_q[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
    0.0789 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_R)
    0.1829 ^ clkbuf_4_2_0_clk/Y (BUFx24_ASAP7_75t_R)
    0.2499 ^ clkbuf_5_2__f_clk/Y (BUFx16f_ASAP7_75t_R)
    0.3302 ^ clone_15_u_feeder_g_stage_3__u_gate_u_icg/GCLK (ICGx4_ASAP7_75t_R)
    0.3309 ^ u_feeder.g_stage[3].payload_q[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0039    0.3350   clock reconvergence pessimism
               0.0049   slack (MET)

The shift has no logic between its registers. Its launch register hangs from a copy of
stage 2's gate on the west half of the tree (early arrival 251.5 ps) and its capture
register from a copy of stage 3's gate on the east half (late arrival 330.9 ps). The two
paths share only ``clkbuf_0_clk``, so reconvergence gives back 3.9 ps of the derates. The
tree builder copies four of the feeder's eleven stage gates, and each of those straddles the
two halves, while the seven it leaves whole and the feeder's other copied gates hang from the
west half alone:

=====  ===========  ===========  ===================  ==================
Stage  Gate and     On the east  Spread of the        Least hold at the
       copies       half         stage's registers,   stage's payload
                                 FF (ps)              inputs, FF (ps)
=====  ===========  ===========  ===================  ==================
2      11           1            38                   +6.3
3      16           3            38                   +4.9
6      23           8            39                   +8.5
8      21           8            41                   +6.9
other  1 each       0            5 to 12              +9.9 to +14.2
=====  ===========  ===========  ===================  ==================

The east copies are those of the east half's branch into the center, the trunk that the
router detoured. At the clock tree step the estimate had the two ends of the worst path
8.4 ps apart at SS, which sign-off puts 40.8 ps apart. On the tree step's database, timed at
FF with the tile's view, the plan of release 1.4 read that end at +16.6 ps, so the hold
repair there, which pads ends below 12 ps, left it alone. The plan's model of this run reads
-2.8 ps. The copies on
the east half came 21 to 22 ps later at SS at sign-off than in the plan of release 1.4, and
those on the west half 1 to 10 ps earlier.

Tries, each built from release 1.4's placement with release 1.4's flow and the one
change (the last two kept on the branch ``feeder-gate-trial``, commits ae30fa4 and
ee3d76a), and signed off with ``--only slack``. Hold buffers count the clock tree step and the
repair after routing:

===  ======================================  ========  =========  =======  =======  ============
Row  Change                                  Own hold  Own setup  Hold     Clock    Level clocks
                                             FF (ps)   SS (ps)    buffers  cells    SS / FF (ps)
===  ======================================  ========  =========  =======  =======  ============
0    none (release 1.4)                      +4.9      +37.9      2,979    572      -32.1 / -28.4
1    the feeder's stage gates not copied     +5.5      +21.9      3,092    871      not timed
2    the routed tree evened out by the       not       +6.0 in    2,589    572      not timed
     router's own command before the         signed    the
     repair after routing                    off       repair's
                                                       session
3    the copies of each feeder stage gate    +6.8      +32.7      2,559    572      -33.9 / -23.1
     hang from one half (gate_copies.tcl),
     first version
4    row 3, with the tree buffers that the   +5.6      +29.2      2,634    570      -28.4 / -23.1
     moves empty taken out (the proposal)
===  ======================================  ========  =========  =======  =======  ============

Row 1 keeps the eleven gates whole through the tree. The tree builder then gave each its
own subtree, which added 299 clock cells, and the whole tree came 21 to 38 ps earlier, so
the hold repair at the tree step took 243 more buffers and the count went over 3,000. The
shift held, but own setup at SS fell to +21.9 ps. Rejected.

Row 2 evened the routed clk tree with the router's own command. The repair after routing
then needed 3 hold buffers, but the evened tree took setup at SS in that session from +5.5
to -18.2 ps, and the setup repair that follows left +6.0 ps after 531 buffers and 734
resized cells.
It was not signed off. Rejected.

Row 3 moves each copy that hangs from the other half than most of its kin onto the nearest
leaf that feeds one of them: 4 copies of stages 2 and 3 (19 to 29 um away) and 16 of
stages 6 and 8 (33 to 55 um). The worst path's two ends then share the tree down to
``clkbuf_leaf_8_clk``, reconvergence gives back 25.8 ps, and it keeps +47.8 ps. Two leaf
buffers of the east half were left without loads, and row 4 takes them out. In row 4 the
shift keeps +62.7 ps, every feeder stage's payload inputs +9.7 ps or more, the stages
spread 5 to 36 ps, and the top's worst hold end is an SRAM write data input at +5.6 ps.

Row 4 costs no clock cells and saves 345 hold buffers. Its setup at SS (+29.2 ps, on
``scan_en`` into ``u_tile_w3``, the long net of run r29) and row 3's (+32.7 ps, on
``key_data`` into the ingress) are ports' paths, which each new layout routes anew. In row 3
the moves added about 25 fF to the ungated leaf nets at sign-off, which by C V^2 f is
0.012 mW at 1.0 GHz and 0.7 V, and the census of run r35 gave the tree step's 2,586 hold
buffers 0.057 mW, so the power should move by less than 0.02 mW. Sign-off's power check was
not run on the tries. In the grade's mode (func11) setup at SS read -50.4 ps on release 1.4,
-35.0 ps in row 3 and -59.1 ps in row 4, each on ``scan_en`` into a tile or the regs unit's
clock gate.

Rows 3 and 4 have the same tree, and their skew between the levels at SS differs by 5.5 ps,
which is what two routings of one tree give here. Row 4 meets the aim of 30 ps by that
alone. The plan on row 4's clock tree step, against row 4's sign-off:

==========================  ============  ==============
Figure                      Plan          Sign-off
==========================  ============  ==============
Level clocks, SS            -31.0         -28.4
Level clocks, FF            -23.5         -23.1
Ingress, SS / FF            +7.0 / +4.2   +5.6 / +3.2
Feeder stages' means,       23.3 / 15.8   20.9 / 15.4
spread, SS / FF
==========================  ============  ==============

Row 4 misses the ingress aim of 5 ps at SS by 0.6 ps (release 1.4: +4.7 ps). The moved
copies clock 263 registers up to 29 ps earlier (13 ps on average at FF), which moves the
mean of the clk registers that the ingress is held to, and the plan foresaw it (+7.0 ps).
On the same database the plan's flat hold at FF, before the repair after routing, no longer
names the shift from stage 2 to stage 3 but the shift from stage 7 to stage 8 (-5.0 ps),
which that repair took to +10.5 ps.

What was not checked
--------------------

* The tries ran from release 1.4's placement without a rebuilt baseline. The flow is
  known to repeat itself (run r36 rebuilt the same DEFs), and the tree step alone, run as a
  probe, made the same 284 copies.
* Sign-off's power check did not run on any try, so the power figures above are estimates.
* Rows 1, 3 and 4 were signed off with ``--only slack`` alone, not whole, and rows 1 and 2
  were not timed by level-clocks. Row 4 meets 30 ps of skew between the levels at SS only by
  the spread of routing (row 3, the same tree, reads 33.9 ps). A margin there needs the tile
  pairs' leaves chosen again with the corrected plan.
* The plan's model was compared with sign-off on release 1.4 and row 4 only, at SS, TT and FF
  on the first and at SS and FF on the second. It still puts the near tiles' largest positive
  skews up to 7 ps short (e0 +10.8 against +17.8 ps at SS).
* Row 4's setup at SS misses the aim of 30 ps by 0.8 ps on a port path, its ingress misses
  the aim of 5 ps at SS by 0.6 ps, and its hold at FF is 0.6 ps over the aim of 5 ps, so on
  one layout the change meets the hold aim with little to spare.
