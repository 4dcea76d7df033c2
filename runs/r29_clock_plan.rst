r29: the clock plan of the 1.3 base, and the layouts that decided it
=====================================================================

Release 1.3 lays the top out again from the RTL (IDENT 0x04) on release 1.2's floorplan,
pins, grid and spare grid, with the tile unchanged. This record gives the clock plan, how it
was judged before routing, and every layout that decided something, failed ones too. All
layouts were built at 9fd36d2 to 28b62b8 (the flow's files as each row says), from the same
synthesized netlist and the same placement, so only the clock tree step and what follows
differ between them.

How the tries were judged
-------------------------

Before routing, ``make clock-plan`` writes the netlist of the clock tree step's database and
the placement's estimate of its wires (clock wires on M5) as SPEF, and runs the own checks'
flat sessions on it with the tile's routed netlist and parasitics: level-clocks and
flat-timing at SS, TT and FF, and ``make clock-groups``, which gives the ingress registers'
and the feeder's gated stages' arrival against the mean of the top's clk registers. The
estimate's SPEF leaves out 766 nets with loads (the spares' tie nets and a few nets whose
loads share a cell), which the export adds without wire. After routing, the same sessions
ran on ``signoff run signoff/wallaroo.toml --only timing``, which gives sign-off's own
extraction and slack.

The estimate before routing and sign-off agreed on the tiles' arrivals within about 10 ps:
for the layout of row 6 the estimate put the west tiles 8 to 12 ps later at SS than
sign-off did, and the east tiles within 5 ps. The flow's own extraction after routing did
not: it put the mean of the clk registers at 279 ps at SS where sign-off measured 462 ps, and
the cut resistances that sign-off gives the vias did not change that. So the plan is judged
on the estimate before routing and on sign-off after it, and not on the flow's extraction.

Insertion delay and its scaling
-------------------------------

The tile's Liberty views give its clock tree from the pin to its registers as 177 to 240 ps
(max, SS) and 98 to 130 ps (max, FF), about 1.8 to 1 between SS and FF. The top's tree
scales alike: its registers' mean is 462 ps at SS, 337 ps at TT and 264 ps at FF in the first
layout (1.75 to 1). A buffer stage in front of a tile pair scales faster, about 2.3 to 2.7
(run r24), and costs 40 to 60 ps at SS in this kit whatever its size, since a BUFx12f alone
takes 44 ps at SS there. The plan therefore moves the west pairs by resizing the leaf buffer
that already drives them, not by adding a stage, and lets the tree builder place the tile
pins by their views' insertion delay.

The ingress and the feeder's stages
-----------------------------------

The 1.2 tree clocked the ingress 21 to 23 ps late because its feeding buffer sat 28 ps of
wire from the trunk (run r25). The new placement and tree put the ingress within 1 ps of
the mean at every corner at sign-off in row 1, and the feeder's gated stages within 15.7 ps
of each other at FF, so no fix of their own was needed. Copying the clock gates (row 2 on)
moves the ingress later: in row 8 it is +21.7 ps at SS, +13.7 ps at TT and +9.4 ps at FF
against the mean at sign-off (the estimate before routing read +11.8 ps at SS and +1.7 ps
at FF), which misses the release's aim of 5 ps. The feeder's gated stages spread 31.8 ps at
SS and 17.5 ps at FF, within the aim of 25 ps at FF. No fix of the ingress branch alone was
tried, since a buffer stage moves it by about 40 ps at SS.

Tries
-----

Skew is level-clocks' largest over all pairs (bound 40 ps, aim 30 ps). "Own" is the top's
sign-off slack, worst over func and shift. "Flat" is flat-timing in func mode. Before
routing the figures are the estimate's, after it sign-off's. The repair after routing counts
the buffers that the hold repair added.

===  ===============================================  =======================  ==================  ===================  ======
Row  Change                                           Skew SS / TT / FF (ps)   Own setup SS,       Flat setup SS,       Repair
                                                                               hold FF (ps)        hold FF (ps)         after
                                                                                                                        routing
===  ===============================================  =======================  ==================  ===================  ======
1    1.2's flow from the RTL, repair after routing    -41.6 / -31.9 / -26.2    +13.4, +7.5         +16.3, +2.0          0
     buffers only ends below 4 ps                     (sign-off)
2    row 1, clock gates copied by the tree builder    -41.5 / -27.8 / -22.0    +36.5, +4.0         +39.0, +4.6          5
3    row 1, a BUFx4 added at each near and west       +62.3 / +38.6 / +32.8    +17.0, +8.4         -8.9, +8.8           0
     pair's leaf, a BUFx8 at e0/e1
4    rows 2 and 3, repair to 7 ps                     +63.4 / +43.7 / +33.5    +36.8, +2.9         +3.3, +5.9           4
5    row 2, a BUFx4 added between the west pairs'     +70.3 / +50.6 / +40.8    not timed           +22.7, +10.9         352
     pins, repair to 11 ps                            (estimate)                                   (estimate)
6    row 2, the west leaves resized to BUFx4 between  +45.0 / not run / +24.1  +21.4, +8.5         not run              127
     the pins, repair to 11 ps                        (sign-off)
7    row 2, the west leaves resized to BUFx6f         +20.2 / - / -20.4        +15.8, +8.2         +37.0, +10.9         23
                                                      (estimate)                                   (estimate)
8    row 7, setup repaired to 30 ps at SS on the      -20.8 / -16.3 / -16.4    +36.2, +8.2         +36.5, +9.0          23, and
     routed wires before hold (the 1.3 base)          (sign-off)                                                        11 resized
===  ===============================================  =======================  ==================  ===================  ======

Row 1 shows that the new placement needs no fix for the ingress, but its key gates' enable
paths (``key_valid`` to the gate's ENA, +13.4 ps at SS) are short of the 30 ps aim. The gate's
clock pin sits about 170 ps before the registers it feeds, behind two buffer levels for its
139 registers. Row 2 copies the gates (188 copies) so that each drives its share of the
registers from closer, and the enable paths gain 23 ps. The skew at SS (-41.5 ps, the west
tiles early) is then the only own check that fails.

Rows 3 to 5 add a buffer stage and overshoot by 40 to 60 ps at SS. Placed at the leaf
(rows 3 and 4), the BUFx4 drives the leaf's long wire. Placed between the pins (row 5), it
drives 18.6 fF with an 81 ps slew and still takes 58 ps at SS, and the tile's own first stage
slows on that slew. Row 6 resizes the leaf instead, which takes the west tiles 45 ps later
at SS than row 2, still too much. Row 7 takes BUFx6f, which the estimate puts within 20.2 ps
at SS and 20.4 ps at FF (BUFx8 was estimated at 24.3 and 22.0 ps).

Row 7's own setup at SS fell to +15.8 ps on ``scan_en`` into ``u_tile_w2``: the net leaves
placement as a chain of eleven small inverters across 300 um, and the tile's own setup at
its ``scan_en`` pin is 304 ps. The placement's estimate did not see it (+36 ps at the clock
tree step). Row 8 repairs setup at SS to 30 ps on the routed wires, in the same session as
the hold repair and before it, sizing cells and adding buffers but moving and removing
none: 11 cells were resized and the top's own setup came to +36.2 ps. Row 8 is the 1.3
base. Its figures come from ``signoff run signoff/wallaroo.toml --only timing`` and the own
checks on it (level-clocks and flat-timing in func mode, clock groups), and they equal run
r30's on the same layout (DEF 95e3f4ad...), which ``make final-top`` built alike in two
folders.

The repair after routing aims at 11 ps at FF from row 5 on. Repaired to 7 ps (row 4), a port
input kept only +2.9 ps in sign-off: the repair's session loads both corners, so the port
delays count from one reference pin for both, and at FF that pin lay up to 5 ps later than
the one sign-off picks. Run r25's repair padded ends that met its margin and added 2,934
buffers; rows 1 to 6 added 0 to 352.

What was not checked
--------------------

* Row 7's skew and flat timing were not timed by sign-off, only estimated.
* Row 5 was not timed by sign-off; its estimate already failed.
* The estimate's SPEF lacks the wire of 766 nets, which the flat sessions then time with
  pin loads only.
* The plan estimates came from one placement. A new placement moves the tree, and the
  choice of BUFx6f rests on one estimate and on row 6's sign-off figures.
