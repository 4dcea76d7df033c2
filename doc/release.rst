==============================
Wallaroo-ITU release notes
==============================

Release 1.0 of Wallaroo-ITU is commit a68517e. It is the matrix-motion instance
transform unit in ASAP7 at 1.0 GHz, a 684 x 114 um block of eight hardened tiles, the top
logic and seven 256 x 128 SRAMs, with the RTL frozen at e820d0e. Its figures come from
run r14, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with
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
Level  Sign-off (run r14, --release)  Checks
=====  =============================  ==========================================================
tile   SIGNOFF PASS                   29 passed; frozen, macros, antenna, levels and faults had
                                      nothing to judge
top    not signed off                 every check passed but goals, on the locked outline goal
                                      whose formula names figures that no run measures
=====  =============================  ==========================================================

The project's own checks in ``make signoff`` all passed in the same run. They are listed
with their figures in the README's targets table and in ``runs/r14_release.rst``.

Targets
=======

The README's targets table gives every target of the specification with its measured
figure from r14. The main ones:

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
