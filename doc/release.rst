==============================
Wallaroo-ITU release notes
==============================

Release 1.2 of Wallaroo-ITU is commit 2d87210. It is the matrix-motion instance
transform unit in ASAP7 at 1.0 GHz, a 684 x 114 um block of eight hardened tiles, the top
logic and seven 256 x 128 SRAMs. Release 1.2 is a new base of both levels, laid out again
with spare cells and a revision byte that a metal-only change can flip, and both levels
are signed off. Two of the project's own checks fail (see Verdicts). Its figures come from
run r22, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with
an empty build folder.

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
Constraints   ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``,     ``release/LEVEL/``
              and ``LEVEL_views_CORNER.sdc`` without
              ``set_driving_cell``, for each of ``slow``, ``typical``
              and ``fast``
Liberty       ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,                 ``release/LEVEL/``
              ``LEVEL_fast.lib``, one session each
Parasitics    ``LEVEL_slow.spef``, ``LEVEL_typical.spef``,               no
              ``LEVEL_fast.spef``
Scan          ``scan/chains.txt`` and ``LEVEL_shift.txt``                ``release/LEVEL/``
============  =========================================================  ===================

The specification (``doc/specification.rst``), the interface (``doc/interface.rst``),
the integration notes (``doc/integration.rst``) and the reference model (``model/``)
complete it. Each sign-off run holds the committed views to a fresh build. A GDS stream
carries the dates it was written, so ``make release-gds-compare`` compares two builds'
GDS by geometry instead of by checksum.

The packaged SDCs stand alone since release 1.0.1. Each names the reference pin of every
port delay outright and sources no file, and ``make release-sdc-check`` reads it in
OpenSTA with only the release netlist, Liberty and parasitics. There is one for each mode
and corner, since the flow's SDC picks another reference pin at each corner, and each must
be read with its own corner's Liberty files and parasitics (*Wallaroo-ITU integration
notes*, section Packaged constraints).

Verdicts
========

=====  =============================  ==========================================================
Level  Sign-off (run r22, --release)  Checks
=====  =============================  ==========================================================
tile   SIGNOFF PASS                   30 passed, frozen and record among them; macros, antenna,
                                      levels and faults had nothing to judge
top    SIGNOFF PASS                   32 passed, frozen and record among them; antenna and faults
                                      had nothing to judge
=====  =============================  ==========================================================

``signoff/pending`` is empty. Of the 19 steps of ``make signoff``, 17 pass and 2 fail. The two
failing own checks, flat timing across the levels and the skew between the levels, are
described under Known weaknesses, and ``runs/r22_release.rst`` gives every step.

Release 1.2
===========

Release 1.2 is a new base. A fix found after the base masks are made should cost metal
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
ones in release 1.2:

* Two of the project's own checks fail, both from the top's clock tree (run r22). Flat
  timing across the levels misses hold at FF by 7.4 ps on 220 key inputs into
  ``u_ingress``, and the near tiles' port registers are clocked up to 58.4 ps before the
  spine stages that talk to them, against the 40 ps that the tile's budgets allow. The
  paths across the tiles' edge meet timing.
* The top's margins are thin: setup +9.2 ps at SS and hold +1.9 ps at FF, both on those
  key inputs, and the neighbour must keep ``result_ready`` steady until 11 ps after the
  mean clock arrival.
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
* The trial metal-only ECO was judged by frozen, equiv and routing alone, and used only
  the revision bits and one spare buffer.
