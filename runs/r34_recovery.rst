r34: the 1.4 base, power and area recovery of both levels, and the layouts that decided it
==========================================================================================

Release 1.4 lays both levels out again from the RTL at IDENT 0x05, on release 1.3's
floorplan, pins, grid and spare grid at the top and release 1.2's in the tile, to recover
the power and area that the census of run r32 found. This record gives every layout that
decided something, failed ones too, from 6d76996 to 9f07e4e. Each idea was judged before
routing: power with ``make power-estimate`` on the clock tree step's database with the
workload's activity, clocks with ``make clock-plan`` on the same database. The routed
layouts that follow each row were only read for their repair and area counts.

The power estimate
------------------

``make power-estimate`` writes the stage database's netlist, runs the testbench's workload
run on it in the simulator (the top's netlist with the tile's netlist of the same build),
gives each pin its net's toggle count from the run's SAIF, and reports power at TT with the
placement's parasitics. The top counts the tiles as eight times the tile's own estimate and
adds the specification's 2.5 mW for each SRAM, as sign-off does. On release 1.3's clock
tree databases it read, against run r31's sign-off on the routed layouts:

=========  ==============  ==========  =========
Level      Estimate (mW)   Sign-off    Off by
=========  ==============  ==========  =========
tile       6.076           6.061       +0.25%
top        96.603          96.995      -0.40%
=========  ==============  ==========  =========

Its switching at the top reads 9.5% low, since the placement's estimate of the spine's long
wires is short, and clock power 2 to 2.5% high. On a placed database without the tree it
reads 14 to 21% low, so ideas were judged on the tree step only. ``make
power-estimate-fault`` plants four faults (an empty SAIF, nets without counts, pins
without activity, a cut report row), and each fails it.

RTL changes and their estimates
-------------------------------

================================================  =============  =======================
Change                                            Reason (run)   Top estimate (mW)
================================================  =============  =======================
none, release 1.3's databases                     -              96.60
SRAM macro clocked on chip enable, read capture   r32, row 1     79.97 (old tile)
on the read's next cycle
Feeder's time-map FMA and the counters gated,     r32, row 3     78.78 (old tile)
ingress entries on a free slot
Tile: FMA stages, sequencer state and ROM,        r32, row 2     68.00 (tile 4.878)
return register gated
Tile: one gate for each FMA pipe in place of one  tile setup     68.37 (tile 4.917)
for each stage                                    at sign-off
================================================  =============  =======================

The workload enables the descriptor SRAM in 3.6% of cycles and each keyframe SRAM in 10.6%,
so gating the macro's clock took its Liberty power from 19.75 to 2.74 mW in the estimate.
Bypass hits already skip the keyframe reads (``keyframe_read`` holds ``!pair_hit_now``),
so row 8 of run r32 needed no change once the clock was gated. The spine's feed buses and
its return stages already load only on beats. A change that kept the center return
registers on the last beat was reverted: with its valid register gone, the near tiles'
``ret_valid`` reached no register in the top and level-clocks could not time that port,
and the nets it quieted are short.

Gating each FMA stage on its own left the stages on separate branches of the tile's tree.
The tile's first sign-off run of 1.4 read +19.2 ps of setup at SS on pipe 1's stage 1 to
stage 2 paths, whose clocks lay 40 ps apart (``clkbuf_leaf_0_clk``, a BUFx3 in front of
stage 1's gate). The workload keeps the stage gates open in 1,989 of the 2,064 cycles in
which the pipe gate is open, so one gate for the pipe costs 0.04 mW a tile and keeps its
stages on one branch. The tile's second run read +47.1 ps.

Layouts of the top
------------------

Hold is counted over the clock tree step and the repair after routing. Area is the cell
area without macros, fill and taps, summed as sign-off does (it reproduces release 1.3's
7,338.6 um2). Before routing, the clock figures are the plan's estimate.

===  ==========================================  =========  =========  =============================
Row  Change                                      Hold       Area um2   Result
                                                 buffers
===  ==========================================  =========  =========  =============================
1    SRAM gates as the RTL names them (ICGx1),   2,616      -          SRAMs clocked 46 to 90 ps
     hold at the tree step to 14 ps at ends      at the                after the flops' mean (SS)
     below it, with delay cells; the placer      tree step
     keeps its pass at 18% overflow
2    row 1, SRAM gates sized to ICGx4 and fed    2,575 +    -          SRAMs 10 to 35 ps before the
     up to eight levels higher                   27                    mean; 79.97 mW
3    row 2, the placer keeps no repair pass      2,566      -          3,557 buffers against 3,051,
                                                                       rejected
4    row 2 with the top's gating, the ingress    2,681      -          ingress +1.9 ps (SS), -7.8
     change and 1.3's tile                                             (FF), groups 9.2 / 22.8 ps;
                                                                       level-clocks could not run
5    row 4 without the clock gate copies         -          -          tree step stopped: the
                                                                       west near leaf drove more
                                                                       than its pair
6    new tile (a gate per FMA stage)             2,987 +    -          3,065 hold buffers, over
                                                 78                    the 3,000 aimed at
7    row 6, hold at the tree step to 12 ps       2,569 +    7,032.6    level-clocks -44.1 ps (SS),
                                                 400                   ingress within 1 ps
8    tile with one gate for each pipe            2,585 +    7,029.8    level-clocks -48.3 ps (SS),
                                                 284                   every tile early
9    row 8, leaves of all four pairs set         2,586 +    7,052.2    level-clocks -15.7 / -14.9 /
     (the 1.4 base)                              393                   -14.4 ps, flat +28.3 ps SS
                                                                       and +9.4 ps FF, 68.38 mW
===  ==========================================  =========  =========  =============================

Rows 1 and 2. The SRAM's clock gate, not the macro, is cut off for the tree and hung on the
register tree after it. As the RTL names it, the kit's smallest gate drove the macro's
25 fF pin slowly, and four steps up the tree did not bring the SRAMs to 10 ps before the
flops' mean, so their inputs would have needed hold buffers. The ICGx4 and up to eight
steps put them 10 to 35 ps before it.

Row 3. The placer's repair at the top is timing rebuffering, not slew on long nets: of
the 3,483 cells it left in row 6's placement, 2,603 are inverters (INVx1 and INVx2 in
pairs) and 860 buffers, and 3,019 sit on nets of six loads or fewer, 1,982 of them under
40 um. Without them the repair after placement added 1,655 buffers on 1,188 nets and the
tree step's setup repair 2,447 more, 506 buffers more in all at nearly the same setup
(+38.1 against +34.2 ps on the estimate). Keeping only the pass at 18% overflow is what the
timing needs, and it added 232.8 um2 in row 9 against 272.8 um2 in release 1.3, where the
pass at 30% overflow was kept too.

Rows 4 and 5. The ingress entries' gates now open on a free slot, without the port's
valid. The clock gate copies stay: the tree without them ends the west near leaf on more
than its pair, so the leaf plan of run r29 would have to be drawn again, and with the
ingress change the copies cost the ingress nothing (rows 7 to 9: within 1 ps of the mean
at SS, TT and FF). Row 4's spine change was reverted as said above.

Rows 6 and 7. The hold margin at the tree step is the 5 ps aim plus the difference between
the estimate and sign-off that most ends near the margin stay within. ``make hold-margin``
measures it on release 1.3: every end within 60 ps at FF on the tree step's database with
the placement's estimate, against the same end on run r31's sign-off parasitics.

::

    hold margin: 22679 ends up to 60 ps on the estimate, 22203 on sign-off's parasitics
    ends below 30 ps on the estimate: 12675, of which 12675 within 60 ps at sign-off and 0 above
    estimate minus sign-off, ps: median +0.2, 90% +1.7, 99% +9.1, max +18.7
    least slack: estimate +20.0 ps, sign-off +8.9 ps

The 99% difference gives 14 ps (row 6), and the count went over 3,000 with the new tile.
The 98% difference (+7.2 ps) gives 12 ps, and the repair after routing, on extracted
wires, takes the ends that fall below its own margin. The delay cells (HB1xp67 to HB4xp67,
free for this step alone) replace chains of small buffers: row 2 used 994, 752, 657 and 134
of them and 38 buffers.

Rows 8 and 9. The 1.4 tile reports 40 ps more insertion delay in its views than 1.3's
(``max_clock_tree_path`` 217 against 177 ps at SS at the smallest slew), since most of its
registers now sit behind a gate, and the top's tree then clocked every tile's port
registers 13 to 48 ps before the spine registers at SS. Each pair's leaf was chosen from
the estimate of the pins' arrival at SS for each cell, with the leaf between the pins
(row 8's database):

=============  ======  ======  ======  ======  =================
Pair           BUFx3   BUFx4   BUFx5   BUFx6f  BUFx5 and BUFx6f
                                               in front
=============  ======  ======  ======  ======  =================
w3 and w2      297.5   307.2   296.1   280.8   313.3
w1 and w0      279.5   287.3   276.7   262.0   293.7
e1 and e0      277.6   281.9   272.2   260.9   292.9
e3 and e2      277.8   282.2   272.5   261.1   294.2
=============  ======  ======  ======  ======  =================

Arrival at the tile's clock pin in ps, SS. A weaker leaf breaks the 60 ps clock slew aim
(BUFx4 66 ps, BUFx2 117 ps), while a buffer beside the leaf, driving only its input, adds
20 to 22 ps at 54.7 ps of slew. Row 9 takes BUFx5 for all four leaves and the buffer in
front for the near pairs and the east far pair, which moves the pairs by +15 to +32 ps.

Clock plan of the 1.4 base
--------------------------

Row 9's tree step database, with the tile's routed netlist and sign-off parasitics of the
tile's second run::

    level clocks: PASS FF, largest skew -14.4 ps (u_spine_west.center_ret_data[118] to u_tile_w0/u_port.ret_data[118]), bound 40 ps
    level clocks: PASS SS, largest skew -15.7 ps (u_spine_west.center_ret_data[125] to u_tile_w0/u_port.ret_data[125]), bound 40 ps
    level clocks: PASS TT, largest skew -14.9 ps
    flat timing: PASS func FF, setup +220.19 ps, hold +9.38 ps
    flat timing: PASS func SS, setup +28.26 ps, hold +25.23 ps
    clock groups: FF aims MET, ingress +0.3 ps (aim 5), gate spread 9.2 ps (aim 25)
    clock groups: SS aims MET, ingress +1.0 ps (aim 5), gate spread 8.2 ps (aim 25)
    clock groups: TT aims MET, ingress +0.4 ps (aim 5), gate spread 8.0 ps (aim 25)

The new SRAM gates and register gates are in this plan, as both trees changed. The plan's
figures are estimates; the sign-off runs of run r35 give the release's.

What was not checked
--------------------

* The power estimate was judged only against release 1.3's sign-off, not against 1.4's
  before routing; run r35 gives the comparison on the 1.4 base.
* The leaf table is one estimate of one database, and sign-off put the west tiles 8 to
  12 ps earlier than the estimate in run r29.
* Rows 1 to 8 were not signed off, and row 3's setup was compared on the estimate only.
* The hold margin was measured on release 1.3's layout, whose ends and tree differ from
  1.4's, and the count of row 9 (2,979) lies 21 under the aim.
