r28: release run of 1.2.1
=========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 5f1d486, with an empty build
folder and an empty HOME, in 135 minutes. It built release 1.0.1's layouts and release
1.2's from git, the tile from its sources (equal to release 1.2's), the revision of the 1.2
top, the package, and ran both sign-offs with the release bars and every own check.

==========================  ======  =======
Step                        Result  Seconds
==========================  ======  =======
layout-base                 pass        285
layout-base12               pass        358
layout-tile                 pass        103
layout-top                  pass         59
tile-unchanged              pass          1
scan-shift-routed-tile      pass          5
scan-shift-top              pass         58
release                     pass        619
signoff-run-tile            pass        609
signoff-run-top             pass      1,808
flat-timing                 pass      1,406
level-clocks                pass        561
tile-arrangement            pass          1
routed-tile                 pass          1
slvt-share                  pass          2
spare-report-tile           pass        133
spare-report-top            pass        158
spare-ledger                pass          8
mask-compare                pass         48
ir-split                    pass          2
reset-xsim                  pass          1
proofs                      pass        302
own-check-faults            pass      1,580
==========================  ======  =======

All 23 steps pass. The planted faults of every own check were found as planted (``own-check-faults``),
among them the new ones of the tile comparison, the spare ledger, the spare report, the
picture, the masks and the revision stage.

Verdicts
--------

* tile: SIGNOFF PASS, 30 checks passed (frozen against release 1.0.1's tile, record among
  them); macros, antenna, levels and faults had nothing to judge.
* top: SIGNOFF PASS, 32 checks passed (frozen against the routed 1.2 top with base_layers,
  equiv against the 0x03 RTL, levels and record among them); antenna and faults had
  nothing to judge.
* ``signoff/pending`` is empty.

Own checks
----------

=====================================  =============================================
Check                                  Result
=====================================  =============================================
tile unchanged                         DEF, LEF and three Liberty views equal to 1.2's
level clocks, SS                       +33.1 ps, ``mid_feed_data[14]`` to ``u_tile_w2``
level clocks, FF                       -36.2 ps, ``center_pull[0]`` to ``u_tile_e0``
flat func SS, setup / hold             +9.97 / +22.47 ps
flat func FF, setup / hold             +213.63 / +4.38 ps
flat shift SS, setup / hold            +725.63 / +22.47 ps
flat shift FF, setup / hold            +874.07 / +4.38 ps
flat mean clock arrival SS / FF        448.8 / 249.5 ps
across the tiles' pins (flat)          setup +54.0 ps, hold +34.8 ps or more
spare ledger                           matches the committed ledger (11 of 512 used)
mask comparison                        12 of 41 layers changed, all metal or via
IR split                               VDD 1.020%, VSS 1.325% of 2%
=====================================  =============================================

The layouts equal those of the main build: the top's DEF is f71f31ca... as in r24 and r27,
and the tile's ebafb3f3... as in r22.
