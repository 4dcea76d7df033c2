r17: release 1.1 as a functional ECO of the routed top
=====================================================

Release 1.1 adds CONTROL.COUNT_CLEAR. We did not lay the top out again for it: the routed
top of release 1.0.1 takes on the new netlist by a functional ECO, and the tile is not
touched. The run was made from the sources of 9733c85, in an incremental build folder.

``make layout-top-base`` takes ``rtl/`` and ``design.json`` at 1e83701 from git and runs
the top's own stages on them. Its synthesized netlist and its final DEF are byte for byte
those of the flow on 1e83701 (same checksums). ``make final-top`` then runs the ECO steps
of ``flow/wallaroo/eco.tcl`` on that routed database and the flow's final stage on the
result.

The patch compares every register, clock-gate pin, macro input and output port of the two
netlists by the function of its fan-in cone. A purely structural comparison flagged 3,725
endpoints, because synthesis maps unchanged logic differently once the RTL changes (the
LVT share alone went from 9.8% to 2.6%). Simulating both netlists over 4,096 patterns left
exactly the 192 counter registers, and the four new flops. The cones came to 921 gates.
That the patched layout equals the new netlist is then the equivalence check's to prove.

Two things needed a fix after the first round. The new gates were first placed at the
middle of their placed neighbours, which left some of the 25-gate counter carry chains
strewn over 30 um, and after routing they missed setup at SS by 35.7 ps where the
placement's estimate had given +18.6. Placing each new gate at the weighted middle of its
neighbours over 30 rounds pulled the chains together (-110 ps to +18.6 ps before any
repair), and a second repair on extracted parasitics follows the first route. Sign-off's
electrical check also found ``ahb_hwdata[2]`` feeding logic with no port buffer, since the
released netlist never read it, so the ECO now gives such a port a buffer of the flow's
kind.

Steps
-----

Times are wall-clock seconds on this machine, four threads, each step from the database
that the step before it saved.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Time (s)
   * - ``layout-top-base``
     - 1.0.1 RTL from git, synthesis, the top's flow to GDS
     - 142
   * - ``eco-patch``
     - cones compared, patch written (921 gates, 4 flops, 225 sources)
     - 9
   * - ``eco-netlist``
     - patch applied, 192 data pins moved, 696 dead cells removed
     - 6
   * - ``eco-place``
     - fillers out, 926 new cells placed with every other cell LOCKED
     - 7
   * - ``eco-scan``
     - new flops on clock leaves and in chains 19 and 20
     - 5
   * - ``eco-repair``
     - repair on the placement's estimate, touched cells and nets only
     - 16
   * - ``eco-route``
     - incremental global route of 1,355 nets, detailed route, 0 violations
     - 12
   * - ``eco-rc-repair``
     - repair on extracted parasitics
     - 13
   * - ``eco-reroute``
     - the 15 nets that it touched, 0 violations
     - 10
   * - ``eco-fill``
     - fillers and decaps back, supplies connected
     - 4
   * - ``final-top``
     - the flow's final stage, merged GDS and picture
     - 36

Results
-------

From ``signoff run signoff/wallaroo.toml`` with ``--only frozen,structure,equiv`` and
then ``--only slack,electrical,routing,placement,clocks`` (``-j 4``), each with its own
output folder. Every check of both runs passed::

  frozen     ports, pins, pin_order, outline: 0 changes; placement: 696 removed cells
             listed; clock_tree: 4 added flops listed
             cells_added 939, cells_removed 696, cells_resized 0, cells_moved 0,
             nets_rerouted 2280
  equiv      6 of 6 items, scan_en held at 0
  routing    0 violations, 0 of 48387 signal nets open, 0 shorts
  clocks     16 of 16 items, skew 37.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (r14)
     - 1.1 (r17)
   * - Setup slack, func SS / TT / FF (ps)
     - +33.8 / +145.5 / +205.5
     - +37.0 / +146.2 / +205.6
   * - Hold slack, func SS / TT / FF (ps)
     - +19.9 / +12.0 / +6.2
     - +22.5 / +12.4 / +6.2
   * - Setup slack, shift SS (ps)
     - +598
     - +598
   * - Cell area (um2)
     - 7313
     - 7328
   * - Flops in scan chains
     - 43,458 of 43,467
     - 43,461 of 43,471

On the new logic alone, from the final stage's extraction, the worst setup path is a
counter's carry chain (``counts[1]`` to ``counts[31]``, +47.4 ps at SS) and the worst hold
is the clear synchronizer's second stage (+32.3 ps at FF). The toggle has +712.6 ps of
setup on hclk, and its path into the synchronizer is 863.9 ps inside the 1 ns bound on
crossings. ``make scan-shift-top`` shifts every chain of the ECO'd top with the new first
stage left out, and ``make release`` rebuilt the package: the tile's views and the top's
abstract and constraints came out unchanged, and the top's Liberty views and chain
description are new.

The tile was checked against the build of 1e83701: the final DEF has the same checksum,
the abstract and the three Liberty views are the same files, and both GDS files have the
same geometry (``flow/release/gds_compare.py``), since a GDS stream carries its dates.

Separate runs of ``--only`` lock, rebuilt, crossings, and rtl with gatesim also passed on
the same layout: the committed views and ``flow/wallaroo/eco_frozen.toml`` equal the built
ones, the clear's synchronizer has the synchroniser scheme's structure, the final netlist
matches the RTL, and the bench passes on the synthesized and final netlists (24 of 24).

Whole run
---------

After the views were rebuilt (9f9dec1), a whole ``signoff run signoff/wallaroo.toml
--record`` (``-j 4``) on the same layout, after a whole run of the tile, ended in SIGNOFF
PASS with 31 checks, frozen, drc, lvs, ir, power, exceptions, mutants and goals among
them. It wrote the top's figures to ``runs/signoff.csv`` (9d6a069), so record was not
compared in it. From its ``report.json``::

  frozen      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
              placement: frozen.except allows 696 changes; clock_tree: frozen.except allows 4 changes
              listed: 0 frozen.except names that match no change
              cells_added 939, cells_removed 696, cells_resized 0, cells_moved 0, nets_rerouted 2280
  slack       setup func SS +0.03704 ns, hold func FF +0.006241 ns, setup shift SS +0.597512 ns
  ir          drop/VDD 0.94471 % at u_tile_w1, drop/VSS 1.3016 % at u_tile_e3 (at most 1.5)
  drc         0 wires or cells differ from the database, ran 258 rules on 166 of the die's 828
              windows, 144614 markers in 14 rules that stock blocks break too, not judged
  lvs         0 shorts, 0 of 48387 nets open, 0 of 760 ports without their label
  crossings   synchroniser/u_regs.count_clear_toggle: 1 crossing; 204 crossings in all
  exceptions  13 exceptions over 1250 endpoints of 66764
  power       104.47 mW
  SIGNOFF PASS wallaroo: 31 passed; not applicable: antenna, faults, record

Every own check across the levels then passed on the ECO'd top with the 1.0.1 tile
(``make flat-timing level-clocks tile-arrangement routed-tile slvt-share ir-split
reset-xsim proofs own-check-faults``)::

  flat timing: PASS func SS, setup +39.16 ps, hold +14.97 ps
  flat timing: PASS func FF, setup +208.63 ps, hold +2.42 ps
  flat timing: PASS shift SS, setup +597.51 ps, hold +14.97 ps
  flat timing: PASS shift FF, setup +806.10 ps, hold +2.42 ps
  level clocks: PASS SS, largest skew -34.4 ps, bound 40 ps
  level clocks: PASS FF, largest skew -27.9 ps, bound 40 ps
  PASS  wallaroo: SLVT 1.8% of 45520 cells (R 43146, L 1570, SL 804), limit 32%
  PASS  sum: 0.184% + 1.302% = 1.485% (at most 2.0%)
  RESET XSIM PASS
  scratch reads, FMA timing, return schedule: proved; every planted fault found

The flat hold margin is +2.42 ps against release 1.0.1's +2.02 ps (r16), so the ECO kept
it. The release run of 1.1 from a clean checkout is r18.
