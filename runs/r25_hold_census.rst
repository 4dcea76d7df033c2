r25: where the top's hold repair after routing put its buffers, and why
=======================================================================

Release 1.2's top (run r22, a clean build of 2d87210) repairs hold once more after
detailed routing, with a margin of 4 ps at FF and 10 ps of setup kept at SS. The repair
added 2,934 buffers, although the layout before it had only 9 hold endpoints below 0 and
170 below the margin in a session timed as sign-off times it. This run counts where each
of those buffers sits, measures the clock arrivals at the key registers, and runs the
repair again on the database before it to see what it sees.

How it was run
--------------

All figures come from the r22 build folder, read in place, with the census at commit
a837e83::

   make hold-census HOLD_CENSUS_BUILD=/var/cache/wallaroo/rel12b/build
   make hold-census-fault HOLD_CENSUS_BUILD=/var/cache/wallaroo/rel12b/build
   make hold-census-probe HOLD_CENSUS_BUILD=/var/cache/wallaroo/rel12b/build
   make hold-census-probe HOLD_CENSUS_BUILD=/var/cache/wallaroo/rel12b/build \
     HOLD_CENSUS_PROBE=probe_missed HOLD_CENSUS_REPAIR_OPTIONS=OPTION

``hold-census`` writes a DEF, a netlist and an extraction of the databases before the
repair (``5_4_route_before_hold.odb``) and after it (``5_route.odb``), with the cut
resistances that sign-off uses. It then times the top in OpenROAD at SS and at FF, one
corner a session, with the tile by its Liberty view and the sign-off run's own Liberty
copies. The final layout is timed on sign-off's DEF and parasitics, and the layout before
the repair on the new extraction. On the final layout these sessions give exactly
sign-off's figures (setup +9.20 ps at SS and hold +1.87 ps at FF, as in its report.json),
and they pick the same reference pin for the port delays at each corner. The census
finds each inserted buffer as a cell that the database before the repair lacks, follows
its net through any other inserted buffer to the first original driver and to the final
loads, and walks the driver's combinational fan-in back to registers and ports. A buffer
whose final load is an SI pin, or whose fan-in reaches a ``scan_in`` port, is a scan hop.
One whose fan-in reaches any other data input is a port input, and the rest is "other".

``hold-census-probe`` runs the repair again on the database before it, with both corners
in one session and the same margins as the flow, and counts its buffers the same way. The
second probe passes the repair the tool's own option (OPTION above) that keeps nothing in
hand at endpoints that already meet the margin. The option belongs to the tool, so its name
stands in ``tools/README.rst``, section Notes, and not here. The probe writes only a DEF of the result, with new nets
estimated, not routed. Its slack after the repair is the tool's estimate.

Where the buffers are
---------------------

========================  =======  ==========================================================
Class                     Buffers  Final loads
========================  =======  ==========================================================
Port input                660      by the port in their fan-in key 264, ray 393,
                                   result_ready 3; 364 on D, 296 ahead of logic
Scan hop                  195      SI pins; 8 of them with a ``scan_in`` port in their fan-in
Other                     2,079    1,999 on D, 73 ahead of logic, 8 on SRAM pins
All                       2,934    2,479 BUFx2 and 455 BUFx4, and 207 older cells resized
========================  =======  ==========================================================

Of the other class, 1,422 buffers feed the registers of stages 10, 4 and 8 of ``u_feeder``
(577, 433 and 412), whose data come from stages 9, 3 and 7. Nearly every buffer drives a
single load (2,882 of 2,934).

Before the repair the layout had 9 hold endpoints below 0 at FF, worst -2.12 ps
(``u_feeder.odd_hold[2][100]`` to ``u_key_odd_row1.read_data[27]``): 5 port inputs into
``u_ingress.g_entry[0].key_q`` and 4 scan hops. The 26 endpoints that sign-off found in
run r19 were on another layout (5e594ba, not rebuilt here), and r19 lists them as scan-path
endpoints. Nothing missed hold at SS.

The repair pads endpoints that already meet its margin
------------------------------------------------------

The buffers went to 1,261 register pins. Their hold slack at FF before the repair, timed
as sign-off times it, was mostly well above the 4 ps margin:

============  =======  ======  =======  ========  ===========  ====  ===================
Class         Below 0  0 to 4  4 to 10  10 to 20  20 and more  Pins  Median before, after
============  =======  ======  =======  ========  ===========  ====  ===================
Port input    4        61      93       22        5            185   +5.4, +39.7 ps
Scan hop      4        14      30       43        25           116   +13.0, +36.5 ps
Other         0        19      229      605       107          960   +13.5, +37.8 ps
============  =======  ======  =======  ========  ===========  ====  ===================

The repair's own session saw nearly the same slacks. The probe reproduces it (123
endpoints below the margin before it, as in the flow's log, and 3,001 buffers after), and
in its view before any buffer the same pins had medians of +6.6, +13.0 and +12.2 ps,
with 45, 17 and 39 of them below the margin. So 1,160 of the 1,261 pins met the margin in
the repair's own view, and the repair still raised the medians to +36.5 to +39.7 ps. The tool's
repair does this by default to ends that meet hold narrowly. With the option that keeps
nothing in hand there, the same repair on the same database is far smaller:

================================  ========  ==========  ========  =====  ================
Repair of the database before     Port      Scan hops   Other     All    Hold FF, setup SS
================================  ========  ==========  ========  =====  ================
Flow, r22 (routed, extracted)     660       195         2,079     2,934  +1.87, +9.20 ps
Probe, as the flow                680       203         2,118     3,001  +4.12, +8.20 ps
Probe, nothing kept in hand       63        14          38        115    +4.00, +8.20 ps
================================  ========  ==========  ========  =====  ================

The probes' slacks are the repair's estimates before routing, and the flow's row is
sign-off's. The 115 buffers have not been routed, extracted or signed off.

The reference pin of the port delays is not the cause. With both corners loaded the
constraints would pick ``u_spine_west.mid_feed_data[26]``, whose early arrival at FF is
226.8 ps, against 227.8 ps for sign-off's pin at FF (``u_counters.held_counts[108]``). In
the repair's own view the buffered port-input pins had a median hold slack of +6.6 ps,
against +5.4 ps in sign-off's, so it asked them for less hold than sign-off does, not more.

The padding costs setup at SS on the port paths. The median setup slack of the buffered
port-input pins at SS fell from +232.2 to +150.6 ps. The worst setup at SS was +8.45 ps
before the repair and +9.20 ps after it, so the top's thin setup margin is older than this
repair.

Clock arrivals at the key registers
-----------------------------------

Rising edge, early and late, in ps, from the sessions on the final layout. The mean is
that of the constraints' helper, midway between early and late over the top's 11,823 clk
registers. The clock tree is the same before and after the repair.

=====================================================  ===============  ===============
Pin                                                    SS               FF
=====================================================  ===============  ===============
Mean of the clk registers                              434.8            245.3
Reference pin of the port delays at that corner        402.5 / 467.1    227.8 / 262.8
Key gate of entry 0, CLK                               307.0 / 355.3    186.1 / 216.3
Key gate of entry 0, GCLK                              350.3 / 407.4    209.0 / 243.3
Key gate of entry 1, CLK                               307.1 / 355.4    186.2 / 216.5
Key gate of entry 1, GCLK                              345.4 / 401.2    206.2 / 239.9
``g_entry[0].key_q``, 139 registers                    421.0-424.3 /    246.0-248.8 /
                                                       492.2-495.7      286.9-290.2
``g_entry[1].key_q``, 139 registers                    419.9-424.4 /    244.5-248.5 /
                                                       489.6-495.1      284.6-289.6
Ungated ingress registers (13, key_count among them)   428.9-429.7 /    247.8-248.8 /
                                                       497.6-498.8      286.7-288.0
=====================================================  ===============  ===============

The SS reference pin is ``u_spine_west.mid_feed_data[119]``. The key registers and the
other registers that key_valid, key_addr and key_data feed (key_count, key_room,
key_accepted, rays_ahead) are late, not early, at both corners: 21 to 23 ps after the
mean midway, and up to 27 ps after the reference pin's late arrival at FF. The ungated
registers of ``u_ingress`` are as late as the gated ones, and the ray registers of both
entries lie 21 to 26 ps late too. At SS the ingress's ``ray_room`` is 29.5 ps after the
mean, close to the top's port skew in sign-off's report (29.4 ps against a bar of 30 ps).
Run r19's note of an early clock at the gated key registers at SS does not hold for r22.

The late side of the tree at FF shows why. The three paths share the trunk to
``clkbuf_2_2__f_clk`` (102.6 ps). From there:

=============================  ==========================  ======  =====  ========
Path from clkbuf_2_2__f_clk    Stages                      Wire    Cells  Arrival
=============================  ==========================  ======  =====  ========
Reference pin                  4 buffers                   42.9    117.4  262.8
``g_entry[0].key_q[25]``       2 buffers, gate, 2 buffers  59.6    128.2  290.2
``key_count[0]`` (ungated)     4 buffers                   54.6    130.3  287.3
=============================  ==========================  ======  =====  ========

The tree builder balanced the gated branch against the free one inside the ingress: the
gate's own 27.0 ps and the 14.4 ps of wire to its CLK pin (a BUFx24 net of 16 loads) are
made up by two quicker buffers under the gate, and the two branches end 2.9 ps apart at FF
and 2.5 ps apart the other way at SS. The whole ingress branch is late because of the two
buffers that feed it. ``clkbuf_leaf_3_clk`` sits 28.4 ps of wire after the trunk, against
2.0 to 17.2 ps for each hop on the reference's path, and drives both ``clkbuf_leaf_10_clk``
(the ingress's gates and its level-4 buffer) and the gate of feeder stage 10. Of the 27.4 ps
by which the key registers trail the reference pin, wire gives 16.7 ps and cells 10.8 ps.
The depth is no cause: the reference and the ungated ingress registers each sit seven
buffers below the clk port, and the gated ones seven buffers and the gate.

The feeder's stage gates are balanced coarsely too. Midway against the mean at FF, stages
3, 7 and 9 are clocked 15.2, 8.9 and 12.0 ps early and stages 4, 8 and 10 are 7.6, 10.2 and
6.0 ps late, so each hop 3 to 4, 7 to 8 and 9 to 10 starts early and ends late. Those hops
take 1,422 of the other class's buffers, although sign-off saw only 19 of their pins below
4 ps before the repair.

The base fix
------------

For the next base, which builds a new placement and tree:

#. The repair after routing should keep nothing in hand at endpoints that already meet its
   margin. On this database that takes the repair from 3,001 buffers to 115 (63 port
   inputs, 14 scan hops, 38 other) with the same estimated result, +4.0 ps at FF and setup
   at SS unchanged. The margin must then carry what routing and extraction take from the
   estimate, so the setting needs a routed, extracted and signed-off layout before it is
   taken.
#. The tree should clock ``u_ingress`` at the mean of the clk registers, within about 5 ps
   at both corners, by feeding its gates and its free leaves from a point no later than
   the other leaves (the long hop into ``clkbuf_leaf_3_clk`` is the one to shorten). Each
   key and ray input then needs about 22 ps less hold at FF, about two BUFx2 a bit, and
   the top's port skew moves away from its 30 ps bar.
#. The feeder's stage gates should be balanced against each other within the tree's 25 ps
   skew aim, which today's spread of 33 ps at FF (stage 12 at -18.6 ps, stage 6 at
   +14.6 ps) misses.

Metal only
----------

None of this can be done in a metal-only revision of the 1.2 top. The 2,934 buffers are
cells of the base and must stay where they are. They could be bypassed by rewiring each
load to its source and tying the buffer's input, but each tie would have to come from one
of the 32 spare groups' tie cells, some 4,700 nets would be rerouted (as many as the repair
rerouted), and sign-off passes with the buffers in place, so nothing would be gained but the setup that they take at SS. The
ingress branch needs less clock delay, and spare buffers can only add delay. Adding a
spare to the tree, for example ahead of an early feeder gate, adds a cell to the clock tree,
which the frozen check (clock_tree) refuses. Moving a clock buffer's input to an earlier
driver would keep the tree's cells, places and sinks, but it would move 16 loads by tens of
picoseconds at once, and we have not tried it.

A bad input
-----------

``make hold-census-fault`` gives the census the database before the repair for both sides,
and then a LEF list without the tile. Both fail, as they must::

   hold census: FAIL, the database after the repair has no cell that the one before lacks
   fault_no_buffer: fault found
   hold census: FAIL, pin ret_data[0] of tile has direction None
   fault_no_tile_lef: fault found

What was not checked
--------------------

* The layout before the repair was timed on our own extraction, with sign-off's cut
  resistances but not by sign-off's own extraction step, which only ran on the final
  layout.
* The probes run the repair without the legalization, rerouting and extraction that
  follow it in the flow, so their figures are estimates. The probe as the flow gave 3,001
  buffers where the flow gave 2,934.
* r19's 26 endpoints were not timed again, since that layout was not rebuilt.
* The class of a buffer follows its structure. A buffer counts as a port input if any data
  port reaches its driver through logic, even where the worst path through it starts at a
  register. A scan hop is counted first.
* The base fix is not built or tried. The figures for the tree are those of r22's tree, and
  a new tree will move them.
