==============================
Wallaroo-ITU release notes
==============================

Release 1.5.1 of Wallaroo-ITU is commit 48ad0f8. It is the
matrix-motion instance transform unit in ASAP7, a 684 x 114 um block of eight hardened
tiles, the top logic and seven 256 x 128 SRAMs, and one layout of it is sold as two parts,
for 1.0 GHz and for 1.1 GHz. Release 1.5.1 is a metal-only revision of release 1.5's top
that mends STATUS.BUSY, with release 1.5's tile. Its figures come from run r41, ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty build
folder and HOME, and from run r40, the revision and its first checks. Release 1.5 is
commit 151fe14, a new base of both levels laid out for the 1.1 GHz grade, whose figures
come from runs r37 to r39.

Contents
========

The package is built by ``make release`` into ``build/release/``, and
``release/MANIFEST.rst`` lists every file with its checksum. Per level (``tile`` and the
top ``wallaroo``):

============  =========================================================  ===================
View          Files                                                      Committed
============  =========================================================  ===================
GDS           ``LEVEL.gds``, the top's with the tiles merged             no
LEF           ``LEVEL.lef``                                              ``release/LEVEL/``
Netlists      ``LEVEL_synth.v``, ``LEVEL_final.v``                       no
Constraints   ``LEVEL_func_CORNER.sdc``, ``LEVEL_func11_CORNER.sdc``,    ``release/LEVEL/``
              ``LEVEL_shift_CORNER.sdc``, and
              ``LEVEL_views_CORNER.sdc`` without ``set_driving_cell``,
              for each of ``slow``, ``typical`` and ``fast``
Liberty       ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,                 ``release/LEVEL/``
              ``LEVEL_fast.lib``, one session each
Parasitics    ``LEVEL_slow.spef``, ``LEVEL_typical.spef``,               no
              ``LEVEL_fast.spef``
Scan          ``scan/chains.txt`` and ``LEVEL_shift.txt``                ``release/LEVEL/``
============  =========================================================  ===================

*Wallaroo-ITU specification*, *Wallaroo-ITU interface*, *Wallaroo-ITU integration notes*
and the reference model (``model/``) complete it. The func SDCs time the 1.0 GHz part and
the func11 SDCs the 1.1 GHz part, and the shift SDCs serve both (*Wallaroo-ITU integration
notes*, section Speed grades). Each sign-off run holds the committed views to a fresh
build. A GDS stream carries the dates it was written, so ``make release-gds-compare``
compares two builds' GDS by geometry instead of by checksum.

The packaged SDCs stand alone since release 1.0.1. Each names the reference pin of every
port delay outright and sources no file, and ``make release-sdc-check`` reads it in
OpenSTA with only the release netlist, Liberty and parasitics. There is one for each mode
and corner, since the flow's SDC picks another reference pin at each corner, and each must
be read with its own corner's Liberty files and parasitics (*Wallaroo-ITU integration
notes*, section Packaged constraints).

Release 1.5.1
=============

Release 1.5.1 is a metal-only revision of the routed 1.5 top. It makes STATUS.BUSY keep to
*Wallaroo-ITU interface*, section Registers, when a ray is taken at the same ``clk`` edge
as the result of the only ray inside, where release 1.5 could return BUSY = 0 with a ray
inside. The tile is release 1.5's byte for byte, and both grades are sold from the revised
masks.

What changed
------------

* Collect's count of rays inside and its busy flag take ``ray_accepted``, one register
  after the ray handshake, as ``result_delivered`` is after the result's. STATUS.BUSY
  still shows a change within the 4 ``hclk`` cycles that the interface gives, and now rises
  one ``clk`` cycle sooner after a ray taken into an empty unit.
* The revision byte is 0x07, and IDENT reads 0x49545507.
* The top has the assertion ``busy_while_ray_inside``, which counts rays inside at the
  ports, and the testbench's ahb run has the section "BUSY across a hand-over" (design
  review row R57). Run r40 gives both on release 1.5's RTL and on 1.5.1's.

The revision
------------

``make layout-base15`` builds release 1.5's whole tree at 151fe14 from git (its DEFs equal
run r39's by checksum), and the revision stage (``flow/wallaroo/metal_eco.tcl`` with the
settings ``flow/wallaroo/revision_1_5_1.tcl``) rewires its routed top:

* The five gates of the count and the flag move from ``ray_counted``'s output to
  ``ray_accepted``'s, 10 um away. ``ray_counted`` stays in place as a link of its scan
  chain and drives nothing else.
* IDENT bit 0's two loads move from its tie-low to its tie-high cell.
* The four touched nets are rerouted, and the router moved one neighbour. No cell is added,
  removed, resized or moved, fill stays, and no spare is used.

The top's frozen check holds ``base_layers``, ports, pins, pin order and outline to the
routed 1.5 top, and the equivalence check proves the revised netlist equal to the netlist
synthesized from 1.5.1's RTL, 12,039 registers in all.

.. image:: images/wallaroo_revision_151.png
   :width: 700
   :alt: The revised top of release 1.5.1: the four rerouted nets, short, above the center
         of the die between the SRAMs, among the tiles and SRAMs drawn as outlines

The picture (``make revision-picture``) draws the nets that the revision rerouted.

Masks
-----

``make mask-compare`` compares the GDS of 1.5 and 1.5.1 layer by layer. Twelve layers
change, all metal and via: M2 to M7 and V1 to V6. The base layers and the SRAMs' places
show no change, and neither do M1 (the same geometry in other shapes), M8, M9, V7 and V8.
The revision therefore costs twelve masks, although its wires are short: the detailed
router took ``ray_accepted``'s net up to M7, also when its global route was held to M2 to
M4 in a trial (run r40).

=========================  ==============================  ============================
Layers                     Result                          Largest XOR
=========================  ==============================  ============================
base layers (17)           unchanged                       none
M1, M8, M9, V7, V8, the    unchanged
pin and label layers
M2 to M7                   changed                         M3, 0.31 um2 in 22 polygons
V1 to V6                   changed                         V2, 0.009 um2 in 28 polygons
=========================  ==============================  ============================

Package
-------

Every tile file is release 1.5's: the tile's views are byte-equal, and its GDS has release
1.5's geometry (``flow/release/gds_compare.py``) with other stream dates. The top's LEF,
packaged SDCs, shift settings and scan chain file are byte-equal to release 1.5's, since
no port, pin, reference register or scan path moved. The top's Liberty views follow the
rerouted nets, and its netlists, parasitics and GDS are new. Checksums of the top's files
from the manifest of run r41 (SHA-256, first 16 digits; ``release/MANIFEST.rst``):

===============================  ================  ==========================
Top                              SHA-256           Against release 1.5
===============================  ================  ==========================
``wallaroo.lef``                 25c1957bbc9e7221  equal
``wallaroo_slow.lib``            7fa63288e34abbd5  new
``wallaroo_typical.lib``         574e57e63ddf1817  new
``wallaroo_fast.lib``            b994cbf8e92695fe  new
``wallaroo_*.sdc``                                 equal, all 12
``wallaroo_shift.txt``           c408eb4b8c1c8192  equal
``scan/chains.txt``              01adc38845c9b498  equal
``wallaroo_synth.v``             78c9f344f1858dc8  new (0x07 RTL)
``wallaroo_final.v``             1a4cc771e258f854  new
``wallaroo_*.spef``              cb0b34d736b443a7  new
``wallaroo.gds``                 aea9b725aa6447ca  new
===============================  ================  ==========================

The chains are the same, so patterns shift as in release 1.5, but the five rewired gates
change what collect's count and busy flag capture, so expected responses must be made
again from 1.5.1's final netlist.

Sign-off
--------

The release run (r41) gives SIGNOFF PASS at both levels with the release bars: 30 checks in
the tile and 32 at the top, the record among them (tile 33 of 33 and top 35 of 35 figures
within 2% of the committed record, which run r38 wrote for release 1.5). The top's frozen,
equiv and rtl checks judge the revision as above, the bench and gate-level runs pass with
the new ahb section, and the mutants and coverage stay as in 1.5 (top 29 of 30 and 18 of 20
caught, the same survivors 9, 96 and 98; lines 99.93%, branches 98.70%).
Every one of the 30 steps of ``make signoff`` passes in the same run, the masks against
release 1.5 and the revision stage's planted faults among them.

Against release 1.5
-------------------

Release 1.5's figures come from runs r38 and r39, release 1.5.1's from run r41. Slack is
in ``func11``, at SS for setup and FF for hold. The tile is the same in both.

======================================  ===============  ===============
Figure (top)                            Top 1.5          Top 1.5.1
======================================  ===============  ===============
Setup, the level alone                  +26.3 ps         +26.3 ps
Hold, the level alone                   +5.4 ps          +5.4 ps
Setup, flat across both levels          +17.9 ps         +18.6 ps (3)
Hold, flat across both levels           +5.45 ps         +5.45 ps
Skew between the levels, SS / TT / FF   31.0 / 25.7 /    31.0 / 25.7 /
                                        23.6 ps          23.6 ps
IR drop, VDD / VSS                      0.76 / 1.06%     0.76 / 1.06%
Power, workload run at 0.908 ns         74.985 mW        74.986 mW (1)
Clock power                             3.174 mW         3.174 mW
Cells placed                            41,777           41,777
Cells synthesized                       32,577           32,477 (2)
Spares used                             0 of 512         0 of 512
Wire length                             725,412 um       725,412.7 um
Flops in scan                           43,622 of        43,622 of
                                        43,632           43,632
======================================  ===============  ===============

(1) 1 uW more, from the rerouted nets, among them ``ray_accepted``'s, which now also
reaches the five moved gates.

(2) The netlist that sign-off holds the layout to is synthesized again from 1.5.1's RTL.
It no longer has ``ray_counted`` and came out 100 cells smaller. The layout keeps release
1.5's cells, and the equivalence check proves it equal to the RTL.

(3) The flat sessions read +56.88 ps in ``func`` at SS against +56.2 ps. Release 1.5's
figures come from sessions on run r37's sign-off runs, which run r41 does not have, and
the revision moves no clock cell, so the cause of the 0.7 ps was not traced.

Release 1.5
===========

Release 1.4 signs off at 1.0 GHz. Release 1.5 adds a 1.1 GHz speed grade, sold from the
same masks as the 1.0 GHz part, and timed in a third mode, ``func11``, with ``clk`` at
909 ps. Both levels are laid out for it and signed off in it beside ``func`` and
``shift``. On release 1.4's layouts ``func11`` missed setup at SS by 41.2 ps in the tile
and by 50.4 ps at the top (run r37), so both levels are laid out again as a new base.

What changed and why
--------------------

* Both levels have the mode ``func11`` in their limits, constraints and sign-off
  configurations: ``clk`` at 909 ps with 27.3 ps of setup uncertainty and 8 ps of hold,
  ``hclk`` at 2.0 ns with 60 and 8 ps as in ``func``. 3% of 909 ps is 27.27 ps, which is
  written rounded up because it would fall short of the locked 27.3 ps. The top's port
  budgets are the func shares of 909 ps (ray input 409 ps, result 364 ps, key port
  500 ps, AHB-Lite 1000 ps of ``hclk``). The tile's stay 350 ps in and 300 ps out, because
  they come from the spine wire, and scaled with the period the input would get 318 ps,
  less than the 320 ps that the wire needs (*Wallaroo-ITU design review*, row R52).
* Synthesis and both layouts read the ``func11`` constraints, the tightest mode. Sign-off
  times ``func``, ``func11`` and ``shift`` at SS, TT and FF, and so does flat timing
  across the levels. Level clocks and clock groups read only clock arrivals, which no
  mode changes, so they still run once a corner.
* Power is judged in ``func11`` at both levels, on the workload run at
  ``+period_ns=0.908``: a whole picosecond each half period in the bench's 1 ns / 1 ps
  timescale and within 1% of 0.909 ns. The other eleven runs stay at 1.0 ns, since sign-off
  wants some run at the design file's period and at 0.908 ns some seeds put ``clk`` and
  ``hclk`` edges on the same picosecond. ``make power-10`` gives the 1.0 GHz part's power
  from power-only runs in ``func`` with the workload at 1.0 ns.
* ``make grade-ends`` sorts every setup end below a slack at SS into classes of paths, in
  ``func`` and ``func11``. On release 1.4's layouts it placed every miss of the tile in
  the FMA stages, and those of the top in the ports, ``scan_en`` and the clock gates'
  enables, the spine and tile ports, and the feeder's time-map FMA (table below).
* The tile's flow repairs setup with 15 ps in hand, so the FMA stages close at 909 ps by
  sizing. No stage was added to ``fma32`` and no operand stage in front of it, so L stays
  5. The specification's count for a context's turnaround, 12L + 13, gives 73 cycles, and
  the testbench's tiles run measures 73 at the near tiles and 75 at the far ones against
  the limit of 80 (run r38). A sixth cycle of L would add 12 cycles to each (*Wallaroo-ITU
  design review*, row R51).
* The tile's 74 clock gates take ``scan_en`` from five BUFx6f of their own on the port's
  net. At the end of the ``scan_en`` tree a gate's early clock and long enable setup gave
  the tile's ``scan_en`` pin 277 ps of setup at the top.
* The top's fabric flops and all its clock gates, 278 loads, take ``scan_en`` from 18
  buffers of their own on the port's net, since their ends missed ``func11`` by up to
  15 ps at the end of the main tree.
* A tile pair whose pins the tree builder put on two leaves, as it did w1 and w0, now gets
  a leaf of its own, and a leaf left empty is removed. The delay buffer in front of the
  pair clocks moved from the east far pair (e3 and e2) to the west far pair (w3 and w2):
  with 1.4's setting the east far tiles' port registers came 4 to 40 ps after the middle
  spine stage at SS, and level clocks read 40.1 ps against the bound of 40.
* The top's scan stitch puts each flop in exactly one strip, by its index, and stops
  unless every scan flop is on a chain. It used to compute each strip's bounds apart, and
  in layout a4 a flop on a bound (``u_feeder.u_time_fma.s2_magnitude[4]``) fell between
  two strips and was left off every chain, which the scan shift check found.
* The top's repair after routing repairs slew once more on the final routes and routes
  again what that changes. Its setup and hold repairs reroute nets after the slew repair
  has looked at them, and in layout a7 that left one net over the 320 ps slew limit at SS
  (four pins, up to 327 ps).
* The package has ``func11`` SDCs of both levels at ``slow``, ``typical`` and ``fast``,
  and ``make release-sdc-check`` reads them too.
* ``make layout-release14`` builds release 1.4's tile and top from git for the spare
  ledger, checked against run r36's DEFs, and the five earlier releases' layouts now run
  side by side in one step of ``make signoff``.

IDENT reads 0x49545506 (*Wallaroo-ITU specification*, section Revision byte), and that is
the only change of the RTL, since no path needed one. ``FMA_PIPES`` (2), the seven SRAMs,
the throughput (one ray every 5 cycles), the latency (95 cycles) and the FMA latency
(5 cycles) are unchanged. The testbench, the fakeram model and the vectors are held by
sign-off's lock check, and the runs change only in ``+ident`` and the workload run's
``+period_ns``. Both levels' frozen checks hold ports, pins, pin order and outline to
release 1.0.1's routed layouts.

The tile was repaired three ways (run r37, sign-off's ``func11`` setup at SS unless said
otherwise):

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Tile
     - Setup, ``func11``, SS
     - SLVT
     - Cell area
     - Taken
   * - Release 1.4's layout
     - -41.2 ps
     - 3.3%
     - 2,972.0 um2
     - \-
   * - Setup repair, no margin
     - +27.9 ps
     - 6.6%
     - 2,992.8 um2
     - no
   * - Setup repair, 15 ps in hand
     - +55.8 ps
     - 12.4%
     - 2,995.5 um2
     - yes
   * - Setup repair, 8 ps in hand
     - +43.7 ps (+39.8 ps in the flow's own report)
     - 9.9%
     - 2,987.2 um2
     - no

The tile with 8 ps in hand came last. It was not taken, because the top had been balanced
on the 15 ps tile and a new tile moves the top's tree. The placed tile's utilization is
57.0%, within 2 points of the specification's 58%.

The top was laid out eleven times on the 15 ps tile (run r37), and the release layout is
a11. The layouts that changed the course:

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 14 26

   * - Layout
     - Change
     - Own setup SS / hold FF, ``func11``
     - Hold buffers
     - Other checks
   * - a1
     - 1.4's top settings
     - -15.1 ps (4 ``scan_en`` ends)
     - 3,059
     - level clocks 41.6 ps at SS (fail), ingress +12.6 ps at SS (aim missed)
   * - a2
     - ``scan_en`` tree of its own for the fabric flops and clock gates, a leaf for each
       tile pair
     - +25.6 / +4.8 ps
     - 3,035
     - level clocks 40.1 ps at SS (fail)
   * - a3
     - the pair delay moved to the west far pair
     - +28.6 / +8.1 ps
     - 2,977
     - level clocks 29.1 / 23.1 / 24.9 ps, ingress +4.8 / +4.7 ps and feeder's stages
       11.4 / 10.4 ps at SS / FF, flat ``func11`` +23.2 ps at SS and +8.3 ps at FF
   * - a4
     - a3 at IDENT 0x06
     - +28.8 / +6.7 ps
     - 3,078
     - level clocks 31.1 / 31.2 / 30.4 ps, ingress +8.0 / +6.2 ps at SS / FF, one scan
       flop on no chain (fail)
   * - a7
     - a4 with the scan stitch's strip fix
     - +24.4 / +5.4 ps
     - 2,839
     - four pins over the slew limit at SS, 327 ps (fail)
   * - a8 to a10
     - a7 with a slew repair before the repairs after routing, 5, 15 and 35% in hand
     - \-
     - 2,839
     - up to six pins over the slew limit at SS, 336 ps (fail)
   * - a11
     - a7 with slew repaired once more on the final routes, the release layout
     - +26.3 / +5.4 ps
     - 2,839
     - level clocks 31.0 / 25.7 / 23.6 ps, ingress +5.9 / +4.6 / +3.8 ps and feeder's
       stages 9.5 / 10.7 / 11.6 ps at SS / TT / FF, flat ``func11`` +17.9 ps at SS and
       +5.45 ps at FF

a4, the same flow as a3 at the new revision byte, changed only the two tie cells of that
byte, yet it came out with another placement and tree, and it was to be the release
layout. The scan shift check then found one flop of the feeder's time-map FMA on no chain.
With the scan stitch mended, the one changed connection gave a7 another placement again,
with 239 fewer hold buffers than a4, and one net over the slew limit. a11 keeps a7's
placement and tree and adds one buffer on that net. a5 (the tile with 8 ps in hand and the
feeder's stage gates kept whole) and a6 (the tree step's hold margin at 11 ps) were not
taken, and run r37 gives them with the rest.

Masks
-----

A new base takes a full mask set at both levels. Every layer of the GDS is new, base and
metal alike, since both levels are placed and routed again. The 1.0 GHz and 1.1 GHz parts
share that one set of masks.

Spares
------

All 512 spares of the top and 256 of the tile are free in 1.5, as in every new base. The
spare ledger gives 1.5 a column at both levels beside release 1.4's, which ``make
layout-release14`` builds again from git. ``make spare-ledger-doc`` wrote it from the
release layouts of run r37 (tile a2, top a11), and it reads 256 of 256 spares free in the
tile and 512 of 512 at the top.

Package
-------

Both levels' Liberty views, packaged SDCs, scan chain files, netlists, parasitics and GDS
follow the new layouts, and the package adds the ``func11`` SDCs. The frozen abstracts
keep the LEFs and the shift settings: the committed ``tile.lef``, ``wallaroo.lef``,
``tile_shift.txt`` and ``wallaroo_shift.txt`` are byte-equal to release 1.4's, and every
other committed view is new. ``release/MANIFEST.rst`` gives each file's checksum, and the release run built the
package again and held the committed views to it (sign-off's rebuilt check, run r39). Test patterns need 1.5's scan chain files, since the chains were stitched again on
the new placement.

Verdicts
--------

The whole sign-off runs of both levels with ``--record`` on the release layouts (run r38):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level
     - Sign-off (run r38, --record)
     - Checks
   * - tile
     - SIGNOFF PASS
     - 29 passed; macros, antenna, levels and faults had nothing to judge, and the record
       was written, not compared
   * - top
     - SIGNOFF PASS
     - 31 passed, frozen (against release 1.0.1's top), equiv, levels and rebuilt among
       them; antenna and faults had nothing to judge, and the record was written, not
       compared

The release run gives SIGNOFF PASS at both levels with the release bars, 30 checks in the
tile and 32 at the top with the record (33 of 33 and 35 of 35 figures within 2% of run
r38's), nothing in ``signoff/pending``, and all 29 steps of ``make signoff`` passing, in
118 minutes (run r39).

Aims missed
-----------

Release 1.5 meets every limit of the specification and of sign-off. Five of the project's
own aims are missed on the release layouts, each by a small amount:

.. list-table::
   :header-rows: 1
   :widths: 28 16 8 48

   * - Aim
     - Release 1.5
     - Run
     - Cause
   * - Top's own setup in ``func11`` at SS, +30 ps
     - +26.3 ps
     - r38
     - The key port's bit 42 into the ingress's key entry 0
       (``u_ingress.g_entry[0].key_q[42]``). Two hold buffers (HB3 and HB2, 145 ps
       together) lie on the port path, and the copy of the key entry's gate clocks the
       entry 63 ps before the port delay's reference register at SS.
   * - Flat setup in ``func11`` at SS, +20 ps
     - +17.9 ps
     - r37
     - ``scan_en`` into the SE pin of ``clone_2_u_regs_u_copy_gate_u_icg``, a copy of the
       fabric's copy gate, which the ``scan_en`` crossing bounds to one core period from
       the clk mean.
   * - Skew between the levels, 30 ps
     - 31.0 ps at SS
     - r37
     - ``u_spine_west.center_ret_data[100]`` to ``u_tile_w0/u_port.ret_data[100]``. The
       pair delays were chosen on a3 (29.1 ps), and a4's placement moved the tree. The
       bound of 40 ps is met at every corner.
   * - Ingress within 5 ps of the clk mean
     - +5.9 ps at SS
     - r37
     - The ingress moved with the same tree (+4.8 ps on a3, +8.0 ps on a4). TT and FF
       meet the aim with +4.6 and +3.8 ps.
   * - Tile power 5.45 mW (limit 5.60 mW)
     - 5.562 mW
     - r38
     - The clock is 10% faster and the grade's sizing added SLVT cells (see (1) under
       Against release 1.4).

The hold aims are met (own hold +5.4 ps and flat hold +5.45 ps at FF), and so are the hold
buffer budget (2,839 of 3,000), the feeder's stages (11.6 ps apart at FF against 25 ps),
the tile's own setup and the level clocks' bound of 40 ps at every corner.

The first change for the next base is to hang every copy of a feeder stage's clock gate
from one half of the tree (*Wallaroo-ITU integration notes*, section Hold repair). Tried on
a layout of release 1.4's placement, it took 2,559 hold buffers in place of 2,979 and gave
+6.8 ps of own hold at FF and +32.7 ps of setup in ``func`` at SS (run r37). It came after the 1.5
layouts had been chosen, and every change of the tree moves the skew between the levels
and the ingress by 10 to 40 ps, so it is not in 1.5.

Against release 1.4
-------------------

Release 1.4's figures come from run r35 and its census, and in ``func11`` from run r37 on
release 1.4's layouts. Release 1.5's come from the whole sign-off runs of run r38 on the
release layouts, and the own checks across the levels (flat timing, level clocks, clock
groups) and the hold buffer counts from run r37's runs of the same layouts (tile a2, top
a11). Own slack is the level's sign-off, flat slack the flat sessions across both levels.
Power is sign-off's at TT on the held workload, at 1.1 GHz in ``func11`` (workload at
0.908 ns) and at 1.0 GHz by ``make power-10``.

Worst setup paths at SS in ``func11``, by class. Release 1.4's come from ``make
grade-ends``. Release 1.5's are sign-off's own setup ends of run r38 sorted by the same
classes, with the count of ends below the aim of +30 ps. ``make grade-ends`` on the same
runs reads no tile end below +30 ps and 9 at the top, all in the ports class, the worst
at +23.4 ps; its own session reads the top 2 to 3 ps below sign-off. In ``func`` neither level of release 1.4 had an end below zero:

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Level
     - Class
     - Release 1.4 (run r37)
     - Release 1.5 (run r38)
   * - tile
     - FMA stages (stage 1 product sum and carry, stage 2 magnitude, the result of both
       pipes)
     - -41.2 ps, 119 of 11,949 ends, median -14.7 ps
     - +55.8 ps, none of 3,128 ends below +30 ps: ``g_pipe[0].operand_held[82]`` to
       ``u_fma0.s1_addend[0]``
   * - tile
     - sequencer, tile ports, ``scan_en`` and gate enables
     - none below zero
     - +149.7 ps (tile ports), +167.3 ps (sequencer), +316.7 ps (``scan_en`` and gate
       enables)
   * - top
     - ports, ``scan_en`` and clock gate enables
     - -52.8 ps, 74 ends: ``scan_en`` to the far tiles' ``scan_en`` pins and to the
       fabric's clock gates and registers, dispatch to a keyframe SRAM's gate enable
       -33.7 ps, ``ray_in_valid`` and key ports -12.4 ps
     - +26.3 ps, 2 of 13,433 ends below +30 ps: ``key_data[42]`` and ``key_data[69]`` into
       the ingress's key entries (+29.7 ps)
   * - top
     - spine and tile ports
     - -38.6 ps, 15 ends: center feed data to tile w1, dispatch beat to center feed
       -24.7 ps
     - +31.0 ps, none of 5,647 ends below +30 ps: center feed data to tile w1
   * - top
     - feeder and SRAM reads
     - -39.5 ps, 138 ends, the feeder's time-map FMA stages
     - +43.8 ps, none of 15,869 ends below +30 ps: the feeder's time-map FMA

Sign-off itself read release 1.4's top at -50.4 ps with 203 of 39,800 ends below zero. The
class figures of release 1.4 come from ``make grade-ends``' own session on the same
parasitics, whose worst end and count differ from sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Top
     - 1.4
     - 1.5
   * - Power at 1.1 GHz
     - \-
     - 74.98 mW (run r38) (1)
   * - Power at 1.0 GHz
     - 68.56 mW
     - 69.86 mW (run r39) (1)
   * - Internal, switching, leakage, 1.1 GHz
     - 6.45, 4.53, 0.92 mW (1.0 GHz)
     - 7.14, 4.92, 0.92 mW (run r38) (1)
   * - Clock power, 1.1 GHz
     - 2.95 mW (1.0 GHz)
     - 3.17 mW (run r38) (1)
   * - Cell area
     - 7,052.2 um2
     - 7,031.9 um2 (run r38)
   * - Cells placed, synthesized
     - 41,953, 32,581
     - 41,777, 32,577 (run r38)
   * - Placement's repair buffers, setup repair at the tree step
     - 3,200 (238.4 um2), 738 cells
     - 3,109 (219.5 um2), 504 cells (run r39)
   * - Hold buffers, tree step and after routing
     - 2,586 and 393 (2,979)
     - 2,630 and 209 (2,839) (run r37) (2)
   * - Own setup SS / TT / FF, ``func``
     - +37.9 / +153.1 / +211.3 ps
     - +64.6 / +168.9 / +221.9 ps (run r38)
   * - Own setup SS / TT / FF, ``func11``
     - -50.4 ps at SS
     - +26.3 / +130.7 / +183.6 ps (run r38) (3)
   * - Own hold SS / TT / FF, ``func``
     - +29.4 / +20.7 / +4.9 ps
     - +30.5 / +20.0 / +5.4 ps (run r38) (11)
   * - Own hold SS / TT / FF, ``func11``
     - \-
     - +30.5 / +20.0 / +5.4 ps (run r38)
   * - Flat setup SS / TT / FF, ``func``
     - +33.5 / +152.1 / \- ps (4)
     - +56.15 / +163.48 / +217.31 ps (run r37)
   * - Flat hold SS / TT / FF, ``func``
     - \- / +19.7 / +4.9 ps (4)
     - +30.50 / +20.05 / +5.45 ps (run r37)
   * - Flat setup SS / TT / FF, ``func11``
     - -49.8 ps at SS
     - +17.90 / +125.23 / +179.06 ps (run r37) (9)
   * - Flat hold SS / TT / FF, ``func11``
     - +4.9 ps at FF
     - +30.50 / +20.05 / +5.45 ps (run r37)
   * - Minimum period at the tiles' clock pins, ``func11``
     - 959.8 ps, sign-off's ``min_period`` item -50.8 ps
     - 867.7 ps, the item +41.3 ps, at ``u_tile_e0/clk`` (run r38)
   * - Skew between the levels SS / TT / FF
     - 32.1 / 27.9 / 28.4 ps
     - 31.0 / 25.7 / 23.6 ps (run r37) (5)
   * - Ingress against the clk mean SS / TT / FF
     - +4.7 / +3.3 / +2.6 ps
     - +5.9 / +4.6 / +3.8 ps (run r37) (10)
   * - Feeder's gated stages apart SS / FF
     - 15.9 / 18.0 ps
     - 9.5 / 11.6 ps (run r37)
   * - Mean clk arrival SS
     - 495.2 ps
     - 480.3 ps (run r38)
   * - SLVT share
     - 1.9%
     - 3.8% (1,600 of 41,777 cells)
   * - IR drop VDD / VSS
     - 0.67 / 0.93%
     - 0.76 / 1.06% (run r38) (7)

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Tile
     - 1.4
     - 1.5
   * - Power at 1.1 GHz
     - \-
     - 5.562 mW (run r38) (1)
   * - Power at 1.0 GHz
     - 4.895 mW
     - 5.058 mW (run r39) (1)
   * - Leakage
     - 8 uW
     - 23.0 uW (run r38), of it SLVT 18.5, LVT 2.4 and RVT 2.1 uW (run r37) (6)
   * - Clock power, 1.1 GHz
     - 1.06 mW (1.0 GHz)
     - 1.124 mW (run r38) (1)
   * - Cell area
     - 2,972.0 um2
     - 2,995.5 um2 (run r38) (6)
   * - Cells placed, synthesized
     - 17,108, 14,964
     - 17,208, 15,037 (run r38) (8)
   * - Setup repair
     - no margin
     - 15 ps in hand; 10,301 cells resized, 2,587 added and 3,396 removed over all steps
       (run r38)
   * - Hold buffers, tree step and global route
     - 544 and 96
     - 537 and 99 (run r37, the flow's logs of a2) (12)
   * - Own setup SS / TT / FF, ``func``
     - +47.1 / +302.8 / +375.0 ps
     - +144.1 / +346.4 / +401.5 ps (run r38)
   * - Own setup SS / TT / FF, ``func11``
     - -41.2 ps at SS, 119 of 11,949 ends
     - +55.8 / +258.1 / +313.2 ps (run r38)
   * - Own hold SS / TT / FF, ``func``
     - +32.5 / +19.6 / +9.4 ps
     - +38.9 / +21.9 / +11.9 ps (run r38)
   * - Own hold SS / TT / FF, ``func11``
     - \-
     - +38.9 / +21.9 / +11.9 ps (run r38)
   * - SLVT share
     - 3.3%
     - 12.4%, 2,126 of 17,208 cells (run r37) (6)
   * - Utilization at placement
     - \-
     - 57.0% (run r37)
   * - IR drop VDD / VSS
     - 0.17 / 0.18%
     - 0.23 / 0.24% (run r38) (7)

(1) The 1.1 GHz figure is the faster clock plus the grade's sizing. Release 1.4's tile
reads 5.385 mW with the workload at 0.908 ns (run r37), so of the tile's 0.67 mW over
1.4's 4.895 mW at 1.0 GHz, 0.49 mW is the clock and 0.18 mW the sizing. The top's
74.98 mW is 6.43 mW over 1.4's 68.56 mW: the eight tiles take 5.34 mW more, and the top's
internal and switching power 1.08 mW more at the faster clock. The SRAMs count 17.5 mW in
both, as the specification gives. The clock power of both levels rises with the clock. The
1.0 GHz figure of the 1.5 layouts still carries the sizing.

(2) On a11 the tree step takes 44 more than 1.4's and the repair after routing 184 fewer,
2,839 in all against the budget of 3,000. Between the 1.5 layouts the count moved with
placement alone, from 2,839 to 3,078 (run r37).

(3) The aim is +30 ps, and a11 misses it by 3.7 ps (section Aims missed).

(4) Run r35's record gives flat setup at SS and TT and flat hold at TT and FF, and run
r37 timed release 1.4 in ``func11`` only for setup at SS and hold at FF.

(5) The skew moves by 10 to 40 ps from layout to layout with the tree. The pair delays of
1.5 were chosen on a3 and serve the 1.5 layouts only. At SS the skew misses the aim of
30 ps by 1.0 ps.

(6) The grade's sizing: the tile's setup repair with 15 ps in hand at 909 ps put SLVT
cells on the FMA stages, which raised the tile's SLVT share from 3.3% to 12.4%, its
leakage from 8 to 23 uW (18.5 uW of it SLVT) and its cell area by 23.5 um2. The share stays
far under the limit of 32%.

(7) The drop is judged at the 1.1 GHz part's power, higher than 1.4's at 1.0 GHz.

(8) Synthesis and every repair read the ``func11`` constraints, so the tile has 73 more
synthesized cells and 100 more placed ones.

(9) The aim is +20 ps, and the worst end, ``scan_en`` into a copy of the fabric's copy
gate, misses it by 2.1 ps (section Aims missed).

(10) The ingress moved later with the tree of the 1.5 placement (a3 read +4.8 ps at SS and
a4 +8.0 ps), and at SS it misses the aim of 5 ps by 0.9 ps.

(11) Hold is repaired at FF only, so SS and TT keep what the placement gives. At TT the
top's own hold is 0.7 ps under release 1.4's, far above any bar.

(12) A new placement: the tree step takes 7 fewer than 1.4's and the repair after global
routing 3 more.

Release 1.4
===========

Release 1.4 is commit 9794660, signed off at 1.0 GHz by run r36, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty build folder
and HOME, with figures from run r35 on the same layouts.

The census of release 1.3 (run r32) found that each SRAM's clock pin was charged on every
edge although the workload enables a macro in 3.6 to 10.6% of the cycles, that a tile spent
48% of its power on its clock with 1,200 registers outside any gate, and that the top's
tree step padded hold to 20 ps with 4,965 buffers. Release 1.4 recovers that power and area
in the RTL and the flow, on the held testbench and workload.

Verdicts
--------

=====  =============================  ==========================================================
Level  Sign-off (run r36, --release)  Checks
=====  =============================  ==========================================================
tile   SIGNOFF PASS                   30 passed, frozen and record among them; macros, antenna,
                                      levels and faults had nothing to judge
top    SIGNOFF PASS                   32 passed, frozen (against release 1.0.1's top), equiv,
                                      levels, rebuilt and record among them; antenna and
                                      faults had nothing to judge
=====  =============================  ==========================================================

``signoff/pending`` is empty, and every step of ``make signoff`` passes, the own checks
across the levels at SS, TT and FF among them. The record of run r36 gives every step.
Three of the project's own aims beyond the specification are missed by small amounts (see
Against release 1.3 below).

What changed and why
--------------------

* Each SRAM is clocked through a clock gate on its chip enable, and its read data capture
  through one on the read's next cycle (run r32, candidate 1). The flow cuts each SRAM
  gate's clock pin off for the tree, sizes the gate to ICGx4 and hangs it up to eight
  levels higher on the register tree, since the gate as the RTL names it clocked the SRAMs
  46 to 90 ps after the flops (run r34).
* In the tile, each FMA pipe is clocked through one gate open while any stage holds an
  operation, the sequencer's schedule state and ROM through gates open while a context
  runs, and the return register through one open on a pull (candidate 2). A gate for each
  FMA stage was tried first and cost 28 ps of the tile's setup, because the stages' gated
  branches were clocked 40 ps apart.
* In the top, the feeder's time-map FMA and the counters are gated (candidate 3). Bypass
  hits already skip the SRAM reads, and the spine's buses already hold still between
  beats, so candidates 6 and 8 needed no RTL change once the SRAM clock was gated.
* The ingress entries' gates open whenever a push could land in the entry, not on the
  port's valid, which came with 55% of the period as input delay into gates clocked ahead
  of their registers. The ingress registers are within 5 ps of the clk mean at every
  corner, the third attempt at that aim. The clock gate copies stay.
* Hold at the top's tree step is repaired to 12 ps, the 5 ps aim plus the 98% difference
  (7.2 ps) between the step's estimate and sign-off that ``make hold-margin`` measured on
  release 1.3, only at ends below the margin and with the kit's delay cells.
* The placer keeps only its repair pass at 18% overflow. The 3,200 buffers that placement
  leaves are timing rebuffering on short nets, which the timing needs (run r34, row 3).
* The 1.4 tile's views give 40 ps more insertion delay, so each tile pair gets a BUFx5
  leaf and three pairs a BUFx6f in front of it, chosen before routing from the estimate
  of each cell's arrival.
* ``make power-estimate`` judges power on the clock tree step's database with the
  workload's activity, within 0.4% of sign-off on release 1.3's layouts.

IDENT reads 0x49545505 (``rtl/revision.sv``, *Wallaroo-ITU specification*, section Revision
byte). ``FMA_PIPES``, the seven SRAMs, every unit's function, the throughput (one ray every
5 cycles) and the latency (95 cycles) are unchanged, and no cycle was added on the ray path.
The testbench, the fakeram model and the workload are held by sign-off's lock check; the
runs change only in ``+ident``. Both levels' frozen checks hold ports, pins, pin order and
outline to release 1.0.1's routed layouts. Every scripted register stays in its bit column,
and scan stays full through the new gates. The tile-unchanged step of releases 1.2.1 and
1.3 is retired, since the tile is laid out again.

A new base takes a full mask set at both levels.

Spares
------

All 512 spares of the top and 256 of the tile are free in 1.4, and
``doc/spare_ledger.rst`` gives 1.4 a column at both levels, with release 1.3's top built
again from git (``make layout-release13``, equal to run r31's DEFs).

Package
-------

Both levels' Liberty views, packaged SDCs, scan chain files, netlists, parasitics and GDS
follow the new layouts, and the LEFs and shift settings equal release 1.3's, as the frozen
abstracts require. ``release/MANIFEST.rst`` lists every file with its checksum. Test
patterns need 1.4's scan chain files.

Against release 1.3
-------------------

Release 1.3's figures come from run r31 and the census of run r32, release 1.4's from run
r35 and ``make power-census`` and ``make cts-hold-census`` on it; run r36 built the same
layouts again. Power is sign-off's, at TT on the same held workload run. Own slack is the
level's sign-off, flat slack the flat sessions in func mode.

=========================================  =====================  =====================
Top                                        1.3                    1.4
=========================================  =====================  =====================
Power, workload run                        96.99 mW               68.56 mW
Internal, switching, leakage               24.95, 5.14, 0.92 mW   6.45, 4.53, 0.92 mW
Tiles, eight (their own runs)              48.49 mW               39.16 mW
SRAMs, Liberty's figure                    19.87 mW               2.74 mW
Register clock pins, clock tree            3.61, 2.91 mW          2.24, 2.34 mW
Clock gates and copies                     0.29 mW (188 copies)   0.61 mW (284) (1)
Clock power (sign-off)                     3.20 mW                2.95 mW
Cell area                                  7,338.6 um2            7,052.2 um2
Cells placed, synthesized                  45,256, 33,710         41,953, 32,581
Placement's repair buffers                 3,862, 268.1 um2       3,200, 238.4 um2
Setup repair at the tree step              459 cells              738 cells (2)
Hold buffers, tree step (port input,       4,965 (2,603, 550,     2,586 (1,234, 241,
scan hop, other)                           1,812), 391.3 um2      1,111), 199.6 um2
Hold buffers after routing                 23                     393 (3)
Own setup SS / TT / FF                     +36.2 / +166.9 /       +37.9 / +153.1 /
                                           +222.3 ps              +211.3 ps (7)
Own hold SS / TT / FF                      +19.8 / +16.6 /        +29.4 / +20.7 /
                                           +8.2 ps                +4.9 ps (4)
Flat setup SS, hold FF                     +36.5, +9.0 ps         +33.5, +4.9 ps (4)
Skew between the levels SS / TT / FF       20.8 / 16.3 / 16.4 ps  32.1 / 27.9 / 28.4 ps
                                                                  (5)
Ingress against the clk mean SS / TT / FF  +21.7 / +13.7 / +9.4   +4.7 / +3.3 / +2.6 ps
Feeder's gated stages apart at FF          17.5 ps                18.0 ps
Mean clk arrival SS                        441.2 ps               495.2 ps (5)
SLVT share                                 1.6%                   1.9% (8)
IR drop VDD / VSS                          0.84 / 1.15%           0.67 / 0.93%
Wire length                                749,115 um             719,099 um
=========================================  =====================  =====================

=========================================  =====================  =====================
Tile                                       1.3                    1.4
=========================================  =====================  =====================
Power, workload run                        6.06 mW                4.90 mW
Internal, switching, leakage               3.61, 2.44, 0.010 mW   2.77, 2.12, 0.008 mW
Register clock pins, clock tree            1.62, 1.28 mW          1.03, 0.96 mW
Ungated registers                          1,200 of 3,933         40 of 3,933
Clock power (sign-off)                     1.37 mW                1.06 mW
Cell area                                  3,085.6 um2            2,972.0 um2
Cells placed, synthesized                  18,299, 16,087         17,108, 14,964
Hold buffers, tree step and global route   543 and 90             544 and 96
Own setup SS / TT / FF                     +55.1 / +317.0 /       +47.1 / +302.8 /
                                           +383.4 ps              +375.0 ps (6)
Own hold SS / TT / FF                      +22.5 / +17.1 /        +32.5 / +19.6 /
                                           +11.0 ps               +9.4 ps (9)
SLVT share                                 4.0%                   3.3%
IR drop VDD / VSS                          0.18 / 0.18%           0.17 / 0.18%
Wire length                                122,671 um             116,449 um
=========================================  =====================  =====================

(1) The tree builder copies the new gates too, so there are more copies; the gated
branches save more than they cost.

(2) More resizing and buffering of setup at the tree step, since the new gates' enables
and the later tree (see 5) leave less setup before repair; the own setup at SS is 1.7 ps
better than in 1.3.

(3) The tree step no longer pads ends that meet its margin, so the repair after routing
takes more: 2,979 in all against 4,988.

(4) One end, the feeder's shift from stage 2 to stage 3, keeps +4.9 ps at FF, 0.1 ps under
the aim of 5 ps; the next has +6.1 ps. The repair after routing read it more than 6 ps
better on its own extraction.

(5) The 1.4 tile's views give 40 ps more insertion delay, so the top's tree reaches the
tile pins earlier and its own registers later (495.2 ps mean at SS). The tile pairs' leaves
were set before routing, where the plan read 15.7 ps at SS; after routing the spine
registers spread over 46 ps at SS, and the east far tiles' pull registers sit 32.1 ps
early, 2.1 ps over the aim of 30 ps.

(6) The FMA pipes are clocked through gates, and the operand-to-stage-1 paths lost some of
1.3's margin; the tile keeps 17 ps over its aim.

(7) Worse at TT and FF, far above any bar: the port delays count from the mean clock
arrival, which is later (see 5), and the worst paths there start at input ports.

(8) 784 SLVT cells against 709 among fewer cells in all (41,953 against 45,256); the tree
step's setup repair touched more cells (738 against 459). Far under the 32% limit.

(9) The tile's worst hold end at FF is a spare flop's scan hop into a scratch word, as in
1.3, on a new placement; it keeps 4.4 ps over the aim.

After release 1.3
=================

Nothing in the package, the layouts, the RTL or the limits has changed since 291c848.
The testbench and the regs unit bench no longer hold IDENT's expected value: each reads
it from the run argument ``+ident`` and stops at time zero, naming it, when it is
missing, and every run of the design files passes ``+ident=49545504``. No check changed, and all twelve runs give the same log as before
(run r32). ``make power-census`` and ``make cts-hold-census`` read a build's layouts and
sign-off runs and now run in ``make signoff``; run r32 applied them to release 1.3. Run
r33, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of f027ab3, signed off
both levels again (tile 30 checks, top 32, SIGNOFF PASS) with every step passing, the
same layouts and the same figures as run r31.

Release 1.3
===========

Release 1.2.1 signs off at both levels and passes every step of ``make signoff``, but its
margins are thin and rest on a metal patch: the top's own hold is +1.9 ps at FF, the skew
between the levels reaches 36.2 ps at FF, and the flat setup at SS holds only because 45
padded hold buffers were bypassed. Runs r24 and r25 found the causes in the 1.2 base's
clock tree and in its hold repair after routing. Release 1.3 is a new base of the top that
mends them where they arise. The tile is release 1.2's, byte for byte (``make
tile-unchanged``), and so are the floorplan, pins, power grid and spare grid.

The new base
------------

The top is laid out again from the RTL at this commit. The RTL changes in one place:
``rtl/revision.sv`` gives IDENT's revision 0x04, since a new base takes the next number
(*Wallaroo-ITU specification*, section Revision byte), and IDENT reads 0x49545504. The
testbench changes only in IDENT's expected value::

   -  // IDENT[7:0] is the revision, 0x03 in release 1.2.1
   -  localparam logic [31:0] IDENT_VALUE = 32'h4954_5503;
   +  // IDENT[7:0] is the revision, 0x04 in release 1.3
   +  localparam logic [31:0] IDENT_VALUE = 32'h4954_5504;

The regs unit bench takes the same value. The build has no metal-only revision stage, and
the top's frozen check holds its ports, pins, pin order and outline to the routed top of
release 1.0.1, as the 1.2 base's did.

The clock plan (run r29) was judged before routing, with the flat sessions of the own
checks on the clock tree's database and the placement's estimate of its wires, and then on
sign-off's parasitics after routing:

* The tree builder copies clock gates, so that each copy drives its share of the
  registers from closer and is clocked later. The enable paths from ``key_valid`` and
  ``ray_in_valid`` into the ingress's gates gained 23 ps of setup at SS.
* The tree reaches each tile's clock pin by the insertion delay of the tile's Liberty
  view, which left the west tiles' port registers up to 41.5 ps early at SS. The leaf
  buffer of each west pair is a BUFx6f in place of a BUFx12f, between the pair's pins. A
  buffer stage added there cost 55 to 60 ps at SS, far more than the pairs needed.
* The repair after routing first repairs setup at SS to 30 ps on the routed wires, then
  hold at FF to 11 ps, and buffers only ends below that margin. It resized 11 cells and
  added 23 buffers, where release 1.2's added 2,934 (run r25).

A new base takes a full mask set: all 41 layers of the GDS, base and metal alike, since
the cells are placed and routed again. The layers were not compared with release 1.2.1's,
so whether some of them came out the same (the M8 and M9 mesh is drawn by the same grid
script, for one) was not measured. The comparison of ``make mask-compare`` serves a
metal-only revision, and its planted faults still run in ``make signoff``.

Spares
------

The top's 512 spares are all free in 1.3, and the tile's 256 stay free (``doc/spare_ledger.rst``
gives 1.3 a column of its own beside 1.2 and 1.2.1). The 28 groups of the grid stand where
1.2 had them. The four extra groups follow the register density of the new placement:
they take the same four cells of the fine grid as in 1.2, within 1.1 um each way, but in another
order, so ``spare_g28`` and ``spare_g29``, and ``spare_g30`` and ``spare_g31``, trade
places.

Package
-------

The tile's views are byte-equal to release 1.2's and 1.2.1's, and so are the top's LEF, as
the frozen abstract requires, and its shift settings. The top's Liberty views, packaged
SDCs, scan chain file, netlists, parasitics and GDS follow the new layout. Checksums of the top's
files from the manifest of r31 (SHA-256, first 16 digits; ``release/MANIFEST.rst``):

===============================  ================  ==========================
Top                              SHA-256           Against release 1.2.1
===============================  ================  ==========================
``wallaroo.lef``                 25c1957bbc9e7221  equal
``wallaroo_slow.lib``            807c6d75b5f61b2d  new
``wallaroo_typical.lib``         f1451ce21eb1d69e  new
``wallaroo_fast.lib``            0ea28ea04b8c3a22  new
``wallaroo_func_slow.sdc``       c6b0bc395380c42b  new
``wallaroo_shift.txt``           c408eb4b8c1c8192  equal
``scan/chains.txt``              693604d052dd3fee  new
``wallaroo_synth.v``             1fb75e381e727b58  new (0x04 RTL)
``wallaroo_final.v``             10ed3ed1cf4dc033  new
``wallaroo_*.spef``              b5ce18467217c14d  new
``wallaroo.gds``                 bf9c791a1cebe9ec  new
===============================  ================  ==========================

The scan chain file is new because the chains were stitched again on the new placement,
so test patterns need 1.3's. The top's DEF of the release run is 95e3f4ad..., the same as
r30's.

Against release 1.2.1
---------------------

Release 1.2.1's figures come from run r28, release 1.3's from run r30 on the layout that the
release run r31 built again (the same DEF). Both powers come from the present workload run:
release 1.2.1's top, rebuilt from git, was measured on it again (96.55 mW, as in r28). Own
slack is the level's sign-off, flat slack the flat sessions in func mode. The hold repair's
buffers for 1.2.1 are those of its 1.2 base (census r25), of which the revision bypassed 45.

=====================================  ========================  ========================
Figure (top; the tile is unchanged)    Top 1.2.1                 Top 1.3
=====================================  ========================  ========================
Cells placed                           49,157                    45,256 (1)
Cells synthesized                      33,492 (0x03 RTL)         33,710 (0x04 RTL) (2)
Repair after routing, buffers:         660, 195, 2,079;          1, 4, 18; 23 in all,
port input, scan hop, other            2,934 in all              and 11 cells resized
Cell area, utilization routed          7,635 um2, 78.6%          7,339 um2, 78.2%
Own setup, SS / TT / FF                +23.9 / +156.4 /          +36.2 / +166.9 /
                                       +219.6 ps                 +222.3 ps
Own hold, SS / TT / FF                 +42.8 / +19.9 / +1.9 ps   +19.8 / +16.6 / +8.2 ps
                                                                 (3)
Flat setup at SS, hold at FF           +10.0, +4.4 ps            +36.5, +9.0 ps
Flat at TT, setup and hold             not run                   +164.8, +16.6 ps
Skew between the levels, SS / TT / FF  33.1 / not run / 36.2 ps  20.8 / 16.3 / 16.4 ps
Ingress against the clk mean, SS / FF  +21 to +23 ps (r25)       +21.7 / +9.4 ps (4)
Feeder's gated stages apart, at FF     33 ps (r25)               17.5 ps
Port registers' spread (sign-off)      29.5 ps                   32.3 ps (4)
SLVT share                             1.6%                      1.6%
IR drop, VDD / VSS                     0.84 / 1.15%              0.84 / 1.15%
Clock power                            2.636 mW                  3.204 mW (5)
Power, workload run                    96.55 mW                  96.99 mW (5)
Wire length                            739,957 um                749,115 um (6)
Spares used                            11 of 512                 0 of 512
=====================================  ========================  ========================

(1) The repair after routing adds 23 buffers where the 1.2 base's added 2,934. The repair at
the clock tree step, which still pads to 20 ps on the placement's estimate, adds 4,965 hold
buffers (5,255 in the first 1.3 layout).

(2) The same count as release 1.2's netlist. The 0x03 netlist of release 1.2.1 came out 218
cells smaller, and its layout kept release 1.2's cells.

(3) Worse at SS, still far from the bar: the repair no longer pads ends that meet its
margin, so the hold at SS keeps what the layout gives (``u_collect.first_beat`` into its
ring). At FF, where the margin counts, hold gained 6.3 ps.

(4) Worse at SS: the copies of the clock gates moved the ingress's registers later (section
The new base). The port registers' spread, which sign-off bounds at 50 ps, grew with it.

(5) The 188 copies of clock gates switch with the clock, which we took to be most of the
0.57 mW of clock power added; the 2,911 fewer hold buffers give some of it back. Run
r32's census, made after this release, puts the copies at 0.25 mW and their 32 enable
buffers at 0.01 mW, so they are less than half of it. The rest lies in the tree's 629
buffers (2.91 mW in 1.3); release 1.2.1's clock power was not split by cell.

(6) A new placement and tree. The 1.2.1 figure is release 1.2's wiring less the bypassed
buffers' nets, rerouted by the revision.

Release 1.2.1
=============

Release 1.2 signs off at both levels, but two of the project's own checks fail there (run
r22), both because the tiles are clocked early against the top. Release 1.2.1 mends them as
a block whose base masks are made would be mended: by a metal-only revision of the routed
1.2 top that uses its spare cells. The tile is release 1.2's, byte for byte
(``make tile-unchanged`` compares its DEF, LEF and Liberty views with those of the 1.2
build), and the RTL changes only in the revision byte.

The revision
------------

``make layout-base12`` builds release 1.2's whole tree at 2d87210 from git (its DEFs equal
r22's by checksum), and the revision stage (``flow/wallaroo/metal_eco.tcl`` with the
settings ``flow/wallaroo/revision_1_2_1.tcl``) rewires its routed top:

* IDENT reads 0x49545503. Bit 0's load moves from its tie-low to its tie-high cell, and
  ``rtl/revision.sv`` gives 0x03, for the report of r22's failing checks.
* Six spare BUFx4 go in front of the tiles' clock pins. The far tiles each get one after
  their leaf buffer. Each near pair gets one in the place of its leaf buffer, fed from the
  leaf buffer's input net, and the two leaf buffers stay in place with their inputs tied
  low.
* 45 hold buffers on key and ray input paths are bypassed, their loads moved to their
  input nets and their inputs tied low, each left in place. The later tile clocks move the
  flat sessions' port budgets later at SS, and these paths had been padded by the repair
  after routing for far more hold than they need (run r25).
* The 113 touched nets are rerouted, and the router moved 420 nets in all. No cell is
  added, removed, resized or moved, and fill stays.

The budget, the estimates and the routed trials that led to this choice are in run r24.
The spares that drive a long wire to two tiles gained about twice what the estimate from
placement gave, so the choice rests on trials judged by sign-off and the own checks.

The top's frozen check holds ``base_layers``, ports, pins, pin order and outline to the
routed 1.2 top, whose abstract is release 1.0.1's, and the equivalence check proves the
revised netlist equal to the 0x03 RTL. The clock tree changes by design, so it is not held.

Spares used
-----------

From the spare ledger (``doc/spare_ledger.rst``, ``make spare-ledger``):

==========  ===========================================  ==================================
Spare       Cell                                         Drives in release 1.2.1
==========  ===========================================  ==================================
g24_c06     BUFx4, for ``clkbuf_leaf_4_clk``             ``u_tile_e0``, ``u_tile_e1`` clocks
g26_c06     BUFx4, after ``clkbuf_leaf_5_clk``           ``u_tile_e2`` clock
g27_c06     BUFx4, after ``clkbuf_leaf_5_clk``           ``u_tile_e3`` clock
g23_c06     BUFx4, for ``clkbuf_leaf_1_clk``             ``u_tile_w1``, ``u_tile_w0`` clocks
g21_c06     BUFx4, after ``clkbuf_leaf_0_clk``           ``u_tile_w2`` clock
g20_c06     BUFx4, after ``clkbuf_leaf_0_clk``           ``u_tile_w3`` clock
g16, g23,   TIELOx1 (``spare_gNN_tie``), each still      the tied inputs of the two leaf
g24, g28,   tying its own group                          buffers and the 45 bypassed buffers
g29
==========  ===========================================  ==================================

501 of the top's 512 spares are left, every BUFx2 and flop among them, and all 256 of the
tile's. The spare report checks the used spares as wired and the rest as tied and open.

.. image:: images/wallaroo_revision.png
   :width: 700
   :alt: The revised top: the six spare buffers above the tiles with their rerouted clock
         nets, and the bypassed hold buffers' nets near the key port in the center

The picture (``make revision-picture``) marks the used spares and draws the nets that the
revision rerouted.

Masks
-----

``make mask-compare`` compares the GDS of 1.2 and 1.2.1 layer by layer (runs r27 and r28).
Twelve layers change, all metal and via: M2 to M7 and V1 to V6. The base layers (wells,
fin, gate, gate cut, active, select, LIG, LISD, V0, SDT, the Vt layers, the cell boundary)
and the SRAMs' places show no change, and neither do M1 (the same geometry in other
shapes), M8, M9, V7 and V8. The revision therefore costs twelve masks.

======================  ==============================  =========================
Layers                  Result                          Largest XOR
======================  ==============================  =========================
base layers (17)        unchanged                       none
M1, M8, M9, V7, V8      unchanged
M2 to M7                changed                         M6, 29.8 um2 in 614 polygons
V1 to V6                changed                         V6, 0.80 um2 in 785 polygons
======================  ==============================  =========================

Package
-------

The tile's views and the top's LEF and shift settings are byte-equal to release 1.2's. The
top's GDS, final netlist, parasitics, Liberty views and packaged SDCs follow the revision,
the Liberty views for the tiles' later clocks and the SDCs for the reference pins and mean
arrivals that the revised top gives. The scan chain files are unchanged, since no
scan path moved.

Checksums of the top's files from the manifest of r28 (SHA-256, first 16 digits). The
LEF and the chain file equal release 1.2's, and so does every tile file but the GDS, whose
stream dates differ:

===============================  ================  ==========================
Top                              SHA-256           Against release 1.2
===============================  ================  ==========================
``wallaroo.lef``                 25c1957bbc9e7221  equal
``wallaroo_slow.lib``            e419ec95153a0362  new
``wallaroo_typical.lib``         36cb953ab28c5acf  new
``wallaroo_fast.lib``            a10aded9a86e18da  new
``scan/chains.txt``              914ae5915106c6ee  equal
``wallaroo_synth.v``             32c714ed2ce4d858  new (0x03 RTL)
``wallaroo_final.v``             741f3e995bd2b50e  new
``wallaroo_*.spef``              a3bf0c5302c12dd6  new
``wallaroo.gds``                 8a0ee5efe4d2f088  new
===============================  ================  ==========================

Against release 1.2
-------------------

Release 1.2's figures come from r22, release 1.2.1's from r28. Both power figures come
from the present workload run: release 1.2's rebuilt top was measured again on it
(``signoff/wallaroo_base12_power.toml``, 96.54 mW, the same as in r22). Slack is at SS for
setup and FF for hold.

======================================  ===============  ===============
Figure (top; the tile is unchanged)     Top 1.2          Top 1.2.1
======================================  ===============  ===============
Setup, the level alone                  +9.2 ps          +23.9 ps
Hold, the level alone                   +1.9 ps          +1.9 ps
Setup, flat across both levels          +23.9 ps         +10.0 ps (4)
Hold, flat across both levels           -7.4 ps, FAIL    +4.4 ps
Skew between the levels, SS / FF        58.4 / 52.4 ps,  33.1 / 36.2 ps
                                        FAIL
IR drop, VDD / VSS                      0.84 / 1.15%     0.84 / 1.15%
Power, workload run                     96.54 mW         96.55 mW (1)
Clock power                             2.622 mW         2.636 mW (1)
Cells placed                            49,157           49,157
Cells synthesized                       33,710           33,492 (2)
Spares used                             0 of 512         11 of 512
Utilization, routed                     78.6%            78.6%
Wire length                             739,764 um       739,957 um (3)
Flops in scan                           43,622 of        43,622 of
                                        43,632           43,632
======================================  ===============  ===============

(1) Six more BUFx4 in the clock, less the two leaf buffers now tied: 14 uW more clock
power.

(2) The netlist that sign-off holds the layout to is synthesized again from the 0x03 RTL,
and came out 218 cells smaller. The layout keeps release 1.2's cells, and the equivalence
check proves it equal to the RTL.

(3) The 113 rerouted nets, most of them the clock nets to the tiles and the tie nets of the
bypassed cells.

(4) The tiles' later clocks move the flat sessions' port budgets 31 ps later at SS (mean
arrival 448.8 ps against 417.6 ps), which the 45 bypassed hold buffers make up on the key and
ray inputs. The level alone gained setup for the same reason.

Release 1.2
===========

Release 1.2 is commit 2d87210 (run r22), and a checkout of it builds it whole. Both levels
signed off there (tile 30 checks, top 32), and 17 of its 19 ``make signoff`` steps passed:
flat timing across the levels and the skew between the levels failed, which release 1.2.1
mends. Release 1.2 is a new base. A fix found after the base masks are made should cost metal
masks only, and the layouts of release 1.1 had no spare cells, while IDENT's revision byte
was folded into the read logic. Release 1.2 lays both levels out again from the RTL of
release 1.1 with two changes, keeps release 1.0.1's floorplan, outline, pins, power grid
and clock plan, and adds spare groups at both levels.

The RTL changed after the freeze twice, each time for a finding of the review of release
1.1 (*Wallaroo-ITU design review*, rows R13 and R16). IDENT[7:0] comes from ``revision``,
eight ``revision_bit`` cells of one kept tie-high and one kept tie-low each, and reads
0x02, one more for each metal-only revision (*Wallaroo-ITU specification*, section
Revision byte). And the counters clear a stopped counter again in the cycle after a
clear, since COUNT_EN and the clear cross in separate synchronizers and a write of 0x5
could otherwise leave 1 in a counter (*Wallaroo-ITU interface*, section Counters).

Spares
------

*Wallaroo-ITU specification*, section Spare cells, gives the plan and its reasons, and
*Wallaroo-ITU integration notes*, section Spare cells, what the chip team must know. Each
group holds 16 RVT cells: an SDFHx1, two INVx1, an INVx4, two BUFx2, a BUFx4, NAND2x1,
NOR2x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1 (the mux, since the library has none),
TIEHIx1 and the TIELOx1 that ties the group's inputs. The groups stand on a grid over each
level's placed area, with four more where the registers are densest, and are fixed and
dont_touch. The spare flops sit on clock leaves and in the scan chains. The figures come
from ``make spare-report-tile`` and ``spare-report-top`` on the layouts of run r21:

==============================================  ==============  ==============
Figure                                          Tile            Top
==============================================  ==============  ==============
Groups, on the grid and extra                   12 + 4          28 + 4
Spare cells                                     256             512
Share of the synthesized cells                  1.6% of 16,087  1.5% of 33,710
Spare area                                      29.2 um2        58.3 um2
Utilization at placement, without and with      58.4%, 59.0%    37.5%, 37.8%
Leakage of the spares, typical corner           31.5 nW         63.0 nW
Clock power of the spare flops, typical, 1 GHz  39.8 uW         45.8 uW
==============================================  ==============  ==============

The tile holds to its 58% target without the spares (58.4%), and the spares come on top
(59.0%). The top's utilization counts the rows of the center and the spine strip only.

.. image:: images/wallaroo_spares.png
   :width: 700
   :alt: The routed top's 32 spare groups, small marks along the spine strip and in the
         center between the SRAMs, with the eight tiles and seven SRAMs outlined

The picture (``make spare-picture``) shows the top's 32 groups among the tiles and
SRAMs. The tiles' own groups lie inside their abstracts.

A trial fix, not released, showed that the base takes a metal-only ECO (run r20). On the
routed 1.2 top, ``make metal-eco`` moved IDENT bit 0 to its tie-high and put a spare
buffer before a register's D pin, to the RTL of the branch ``metal-eco-trial``. The
frozen check with the base layers kept found no cell added, removed, resized or moved (6
nets rerouted), the netlist was proved equal to the trial RTL, and routing passed.

Layout
------

The abstracts are release 1.0.1's. Each level's frozen check holds ports, pins, pin
order and outline to the routed layouts of release 1.0.1, which ``make layout-base``
builds from git, and both LEFs of the package are byte-equal to release 1.1's. The top's
pins are placed from a table written from release 1.0.1's top, since the placer had moved
620 of them on the new netlist. The spares cost the top hold: the flow now repairs hold
once more on the routed, extracted top (2,934 buffers), and the top's margins are
thinner than in release 1.1 (run r19).

Package
-------

Every file of the package but four is new. The two LEFs and the two shift settings
(``LEVEL_shift.txt``) are unchanged. The GDS, both netlists, the Liberty views, the
parasitics and the scan chain files follow the new layouts, and the chains now hold the
spare flops, so test patterns must be built from release 1.2's chain files. The packaged
SDCs now come one for each mode and corner (``LEVEL_func_slow.sdc`` and so on), each with
the reference pin and mean arrival that the flow's SDC picks at that corner, in place of
one SDC per mode, so ``make release-sdc-check`` passes on release 1.2's layouts, every
port figure of every mode and corner within 1 ps of the flow's SDC.

Checksums from the manifest of r22 (SHA-256, first 16 digits), which equal those of the
incremental build of r21, GDS included:

==============================  ================  ==============================  ================
Tile                            SHA-256           Top                             SHA-256
==============================  ================  ==============================  ================
``tile.lef``                    a42149ed29edf888  ``wallaroo.lef``                25c1957bbc9e7221
``tile_slow.lib``               c6c0dc83a6e03e4d  ``wallaroo_slow.lib``           50b84e02478dfbfa
``tile_typical.lib``            c0de431a48f514e8  ``wallaroo_typical.lib``        4cf94d6adb174962
``tile_fast.lib``               c28975ec16d953e5  ``wallaroo_fast.lib``           aafba9b38bd8db28
``scan/chains.txt``             287167b35086c6a8  ``scan/chains.txt``             914ae5915106c6ee
``tile_synth.v``                b7a51292cb9ddd09  ``wallaroo_synth.v``            c55e0a4812c1c068
``tile_final.v``                882b2085f1f36c35  ``wallaroo_final.v``            4c27b07dbbe8545a
``tile_*.spef``                 3ac538fa959e05a4  ``wallaroo_*.spef``             a31dff2861d2ea27
``tile.gds``                    0d33e0f6b37a9895  ``wallaroo.gds``                2516af0ad06e061d
==============================  ================  ==============================  ================

Against release 1.1
-------------------

Release 1.1's figures come from its release run r18, release 1.2's from r22. Slack is at
SS for setup and FF for hold, with the specification's uncertainty.

==================================  ===============  ===============  ===============  ===============
Figure                              Tile 1.1         Tile 1.2         Top 1.1          Top 1.2
==================================  ===============  ===============  ===============  ===============
Setup, the level alone              +39.2 ps         +55.1 ps         +37.0 ps         +9.2 ps (1)
Hold, the level alone               +10.5 ps         +11.0 ps         +6.2 ps          +1.9 ps (1)
Setup, flat across both levels      \-               \-               +39.2 ps         +23.9 ps (1)
Hold, flat across both levels       \-               \-               +2.4 ps          -7.4 ps (2)
Skew between the levels, SS / FF    \-               \-               34.4 / 27.9 ps   58.4 / 52.4 ps (3)
IR drop, VDD / VSS                  0.18 / 0.17%     0.18 / 0.18%     0.94 / 1.30%     0.84 / 1.15%
Power, workload run (4)             6.86 mW          6.06 mW          104.5 mW         96.5 mW
Clock power                         1.28 mW          1.37 mW (5)      2.72 mW          2.62 mW
Spares' leakage, typical            \-               31.5 nW          \-               63.0 nW
Spare flops' clock power, typical   \-               39.8 uW          \-               45.8 uW
Utilization, routed                 61.0%            61.4% (5)        78.2%            78.6% (5)
Cells, synthesized                  16,087           16,087           33,785           33,710
Spare cells                         \-               256              \-               512
Cells, placed                       18,001           18,299 (5)       45,520           49,157 (6)
SLVT share                          11.1%            4.0%             1.8%             1.6%
Flops in scan                       3,933 of 3,933   3,949 of 3,949   43,461 of        43,622 of
                                                                      43,471           43,632
==================================  ===============  ===============  ===============  ===============

(1) The spares changed the top's tree, and both worst paths run from ``key_data`` into
the entry registers of ``u_ingress``, behind the entry's clock gate. The repair after the
tree padded these inputs, and the repair after routing, which cured the scan-path hold
misses that the spares had caused, took the rest of their setup.

(2) The flat session's mean clock arrival lies 9.5 ps before the top's own, so the key
inputs' budgets count from an earlier edge, which the top's +1.9 ps of hold cannot cover.
The own check fails.

(3) The relaid tile's insertion fell from 205 to 193 ps at SS, and the top's tree clocks
the spine stages near the center late against the near tiles. The own check fails.

(4) Not comparable: the workload run now sends one ray to each tile position as well, so
sign-off averages over 3,294 ns instead of 2,555 ns. The top's energy over the run rose
from 267 to 318 nJ.

(5) The spares: 16 more clock sinks in the tile, and 29.2 um2 of cells in the tile and
58.3 um2 at the top.

(6) The 544 spare and tie cells, and 2,934 hold buffers from the repair after routing.

Release 1.1
===========

Software that reads the counters per frame had to keep the last values and subtract, and
could not tell a wrapped counter from a quiet one. Writing 1 to CONTROL bit 2,
COUNT_CLEAR, now clears all six counters. The specification changed first
(*Wallaroo-ITU interface*, sections Registers and Counters, and *Wallaroo-ITU
specification*, section Counter clear), and it is the reason for the RTL change after the
freeze. The clear crosses from ``hclk`` to ``clk`` as a toggle through a two-flop
synchronizer, listed among the top's crossings and under the ``hclk``-to-``clk`` bound.

The change was made the way a change after tape-out is made. The tile and the top's
floorplan, placement and clock trees are release 1.0.1's. At c5e8749, ``make layout-top-base``
builds the routed 1.0.1 top from the RTL at 7f23efa, taken from git, and the ECO stage
(``flow/wallaroo/eco.tcl``) brings the new netlist's changed cones into that database,
sweeps the dead cells, places only the new ones, joins the new flops to clock leaves and
scan chains, and reroutes the touched nets. The top's sign-off holds the result to the
routed 1.0.1 top with its frozen check, and proves it equal to the new RTL.

======================  ============================================================
ECO figure              Value (frozen check, run r18)
======================  ============================================================
Cells added             939: 926 of the patch, the four new flops among them, and 13
                        from the timing repair
Cells removed           696, each under ``except`` in ``flow/wallaroo/eco_frozen.toml``
Cells resized, moved    0, 0
Nets rerouted           2,280
Ports, pins, outline,   unchanged
placement, clock tree
======================  ============================================================

.. image:: images/wallaroo_eco.png
   :width: 700
   :alt: The ECO's 926 new cells alone in the north part of the top's center, around and
         between the SRAM outlines, with every other standard cell and all wiring left out

The picture (``make eco-picture`` at c5e8749, from the ECO'd top's final DEF) shows the patch's 926
cells alone, in the free sites of the top's center beside and between the SRAMs.

The top's setup slack went from +33.8 to +37.0 ps (SS), its hold stays +6.2 ps (FF), and
the flat hold across both levels went from +2.0 to +2.4 ps. Full scan keeps every flop
but ten synchronizer first stages, the clear's first stage being the tenth (43,461 of
43,471). Chain 19 grew by two flops and chain 20 by one, and chain 20 now returns its
data inverted, where it was plain in release 1.0.1, so test patterns must be built from
release 1.1's chain file.

The tile's files have release 1.0.1's checksums (LEF, Liberty, netlists, parasitics, scan
chains), its final DEF has the same checksum and its GDS the same geometry. At the top the
abstract and the shift settings are unchanged, and the packaged SDCs, the Liberty views,
the scan chains, the netlists, the parasitics and the GDS are new. Checksums from the
manifest of r18 (SHA-256, first 16 digits):

==============================  ================
Top                             SHA-256
==============================  ================
``wallaroo.lef``                25c1957bbc9e7221
``wallaroo_func.sdc``           0cff410388eec166
``wallaroo_shift.sdc``          013255bfca61dd4b
``wallaroo_views.sdc``          4da4deb3d7e62da7
``wallaroo_slow.lib``           6bca63b1914148f3
``wallaroo_typical.lib``        8656ffbf21ace501
``wallaroo_fast.lib``           0856f346ead655a0
``scan/chains.txt``             db4df3c00c7532f0
``wallaroo_synth.v``            edc63d524536921b
``wallaroo_final.v``            1981a2ae063389b6
``wallaroo_*.spef``             cb48d61c047c4233
``wallaroo.gds``                abc46e1e5718eda8
==============================  ================

Release 1.0.1
=============

Release 1.0.1 is commit 7f23efa (run r16), and both levels were signed off. Release 1.0
left the top one check short of SIGNOFF PASS. The locked goal on the
outline's aspect divided ``width_um`` by ``height_um``, figures that no sign-off run
measures, so the goal errored on every layout. The locked goal now divides
``die_width_um`` by ``die_height_um``, and the project's own goal ``die_aspect``, which
did the same, was taken out (1e83701). The top's record was renewed for the new figure
(r15, c65e6be).

Two defects of the hand-off were mended:

* The packaged SDCs sourced a file by a path of the build machine and called a procedure
  that a chip team's timing tool does not have. They now name each port delay's clock and
  reference pin outright, give the pin's mean arrival at each corner in a comment, and
  source nothing (321b14d). ``make release`` fails on a packaged SDC that sources a file
  or names a pin that the netlist lacks. *Wallaroo-ITU integration notes*, section Packaged
  constraints, gives the port slacks that each one yields alone at every corner.
* What the sign-off DRC covers is now stated (section Known weaknesses below).

The layouts are unchanged. Every file of the package has release 1.0's checksum except
the six SDCs of the change above and the two GDS files, whose streams carry the dates
they were written. The final DEFs of r16 are those of an independent build of the same
sources on this machine (SHA-256 ``84711cd6...`` tile, ``a200e0ab...`` top), and their GDS
geometry is the same (``flow/release/gds_compare.py``). Release 1.0's GDS files were not
at hand, so they were not compared.

Checksums from the manifest of r16 (SHA-256, first 16 digits):

==============================  ================  ==============================  ================
Tile                            SHA-256           Top                             SHA-256
==============================  ================  ==============================  ================
``tile.lef``                    a42149ed29edf888  ``wallaroo.lef``                25c1957bbc9e7221
``tile_func.sdc``               e7b1f10a4c714cde  ``wallaroo_func.sdc``           5ccf6471677126b9
``tile_shift.sdc``              9efe484d68feeddd  ``wallaroo_shift.sdc``          e4fbc6152eda9422
``tile_views.sdc``              382ffb50de572297  ``wallaroo_views.sdc``          fe191f182145c117
``tile_slow.lib``               603e02f5493115be  ``wallaroo_slow.lib``           3bd52261864a40d1
``tile_typical.lib``            c3d3852fd5bfb88e  ``wallaroo_typical.lib``        b2481cc198e1a891
``tile_fast.lib``               a46819a3fc90217f  ``wallaroo_fast.lib``           056068f131f27082
``scan/chains.txt``             20b528bfaba6a3f6  ``scan/chains.txt``             e3582614f565f81b
``tile_synth.v``                b7a51292cb9ddd09  ``wallaroo_synth.v``            2b1ced90fb38fe56
``tile_final.v``                dd20fd31a9215ec1  ``wallaroo_final.v``            8db483674f65688e
``tile_*.spef`` (all three)     6dc91014c34c0205  ``wallaroo_*.spef``             188908d8913df141
``tile.gds``                    6dbc1bdc87b8d7ba  ``wallaroo.gds``                b6b1c3424036f35f
==============================  ================  ==============================  ================

The three parasitics files of a level are the same, since the kit's one set of
extraction rules serves every corner.

Release 1.0
===========

Release 1.0 is commit a68517e (run r14). The tile was signed off, and the top passed
every check but the outline goal above.

Targets
=======

The README's targets table gives every target of the specification with its measured
figure from r18. The main ones:

===============================  ======================  ==================================
Target                           Limit                   Measured
===============================  ======================  ==================================
Core clock                       1.0 GHz, SS, OCV 5%     setup +39.2 ps (tile), +37.0 ps
                                                         (top), +39.2 ps (flat)
Hold                             0 ps                    +10.5 ps (tile), +6.2 ps (top),
                                                         +2.4 ps (flat), at FF
Throughput                       5.0 cycles per ray      5.0
Latency                          120 cycles              91
Static IR drop per rail          0.5% tile, 1.5% top,    VDD 0.18% + 0.94% = 1.13%,
                                 2% in all               VSS 0.17% + 1.30% = 1.47%
Outline                          78,750 um2, 6:1         77,976 um2, 684 x 114 um (6.0)
SLVT share                       32%                     11.1% (tile), 1.8% (top)
Full scan                        every flop              43,461 of 43,471, ten
                                                         synchronizer first stages left out
Counter clear                    copies read 0 within    at most 12 cycles in the testbench
                                 18 ``hclk`` cycles
===============================  ======================  ==================================

Known weaknesses
================

The full list is in *Wallaroo-ITU integration notes*, section Known weaknesses. The main
ones in release 1.2.1:

* The margins of the own checks that the revision mends are thin: the near east tiles' skew
  reaches 36.2 ps at FF against 40, and the flat hold at FF is +4.4 ps on the key inputs
  (run r28), whose hold in the top's own run stays +1.9 ps.
* The flat setup at SS rests on 45 bypassed hold buffers. Their choice counts 20 ps for each
  one at FF and does not add up two bypasses on one path, which five registers got; their
  hold on the revised top is +10.3 to +24.4 ps at FF in the top's own run.
* The clock budget's estimate from placement read about half the gain of a spare that
  drives two tiles, so the choice rests on routed trials (run r24). TT is not among the
  own checks' corners.
* The SRAMs are the kit's abstracts with a typical-only Liberty, so their timing and
  power are estimates, and the chip must merge the real macros.
* The bumps are assumed, and the drop figures take them as ideal supplies.
* An SDC of the package read at another corner than its own loads without a warning and
  gives port slacks several ps off.
* The top's timing views leave out the crossing bounds.
* The kit has no LVS deck for devices, and its one set of extraction rules serves every
  corner.
* The sign-off DRC checks 36 of the tile's 60 windows of 10 um and 166 of the top's 828,
  and does not judge the markers of the 9 (tile) and 14 (top) rules that stock blocks
  break too. The chip team must run the full deck on the merged layout.
* Mutant survivors remain at both levels. All but two, survivors 99 and 102 of the top,
  are covered by proofs, and those two are argued by reading.
* The simulator has no metastability. The counters' proof covers a clear that meets a
  change of COUNT_EN for either order of arrival, but not the fabric side of the copies.
* The repair after routing of release 1.2 padded endpoints that met its margin (run
  r25). The base fix is for the next base, and only the 45 bypasses of 1.2.1 use metal.
