==============================
Wallaroo-ITU release notes
==============================

Release 1.0.1 of Wallaroo-ITU is commit 7f23efa. It is the matrix-motion instance
transform unit in ASAP7 at 1.0 GHz, a 684 x 114 um block of eight hardened tiles, the top
logic and seven 256 x 128 SRAMs, with the RTL frozen at e820d0e. Both levels are signed
off. Its figures come from run r16, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of that commit with an empty build folder. The layouts are those of release 1.0
(a68517e, run r14).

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
Constraints   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, and                ``release/LEVEL/``
              ``LEVEL_views.sdc`` without ``set_driving_cell``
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

The packaged SDCs were rewritten after the release to stand alone (commit 321b14d, on
the same layouts). Each names the reference pin of every port delay outright and sources
no file, and ``make release-sdc-check`` reads it in OpenSTA with only the release netlist,
Liberty and parasitics (*Wallaroo-ITU integration notes*, section Packaged constraints).

Verdicts
========

=====  =============================  ==========================================================
Level  Sign-off (run r16, --release)  Checks
=====  =============================  ==========================================================
tile   SIGNOFF PASS                   29 passed; frozen, macros, antenna, levels and faults had
                                      nothing to judge
top    SIGNOFF PASS                   31 passed; frozen, antenna and faults had nothing to judge
=====  =============================  ==========================================================

``signoff/pending`` is empty. The project's own checks in ``make signoff`` all passed in
the same run. They are listed with their figures in the README's targets table and in
``runs/r16_release.rst``.

Release 1.0.1
=============

Release 1.0 left the top one check short of SIGNOFF PASS. The locked goal on the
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

Checksums from the manifest of r16 (SHA-256, first 16 digits; ``release/MANIFEST.rst``
has them in full with sizes):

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
figure from r16. The main ones:

===============================  ======================  ==================================
Target                           Limit                   Measured
===============================  ======================  ==================================
Core clock                       1.0 GHz, SS, OCV 5%     setup +39.2 ps (tile), +33.8 ps
                                                         (top), +39.2 ps (flat)
Hold                             0 ps                    +10.5 ps (tile), +6.2 ps (top),
                                                         +2.0 ps (flat), at FF
Throughput                       5.0 cycles per ray      5.0
Latency                          120 cycles              91
Static IR drop per rail          0.5% tile, 1.5% top,    VDD 0.18% + 0.94% = 1.13%,
                                 2% in all               VSS 0.17% + 1.30% = 1.47%
Outline                          78,750 um2, 6:1         77,976 um2, 684 x 114 um (6.0)
SLVT share                       32%                     11.1% (tile), 1.7% (top)
Full scan                        every flop              43,458 of 43,467, nine
                                                         synchronizer first stages left out
===============================  ======================  ==================================

Known weaknesses
================

The full list is in *Wallaroo-ITU integration notes*, section Known weaknesses. The main
ones:

* Hold is thin at the top (+6.2 ps alone, +2.0 ps flat, both on paths at FF), and the
  neighbour must keep ``result_ready`` steady until 11 ps after the mean clock arrival.
* The SRAMs are the kit's abstracts with a typical-only Liberty, so their timing and
  power are estimates, and the chip must merge the real macros.
* The bumps are assumed, and the drop figures take them as ideal supplies.
* The packaged SDCs fix the reference pins that the layout tool chose from all three
  corners. The flow's SDC, one corner at a time, chooses others, and at the top in shift
  mode the hold slack from ``result_ready`` then differs by up to 1.11 ps, over the 1 ps
  that ``make release-sdc-check`` allows.
* The top's timing views leave out the crossing bounds.
* The kit has no LVS deck for devices, and its one set of extraction rules serves every
  corner.
* The sign-off DRC checks 36 of the tile's 60 windows of 10 um and 166 of the top's 828,
  and does not judge the markers of the 9 (tile) and 14 (top) rules that stock blocks
  break too. The chip team must run the full deck on the merged layout.
* Mutant survivors remain at both levels. Most are covered by proofs, three are argued
  by reading.
