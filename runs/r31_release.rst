r31: release run of 1.3
=======================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 291c848, with an empty build
folder and an empty HOME, in 131 minutes. It built release 1.0.1's, 1.2's and 1.2.1's
layouts from git, the tile from its sources (equal to release 1.2's), the top from its RTL,
the package, and ran both sign-offs with the release bars and every own check.

==========================  ======  =======
Step                        Result  Seconds
==========================  ======  =======
layout-base                 pass        262
layout-base12               pass        352
layout-release121           pass        176
layout-tile                 pass        100
layout-top                  pass        227
tile-unchanged              pass          0
scan-shift-routed-tile      pass          7
scan-shift-top              pass         85
release                     pass        736
signoff-run-tile            pass        675
signoff-run-top             pass      1,916
flat-timing                 pass        422
level-clocks                pass        297
clock-groups                pass         52
tile-arrangement            pass          1
routed-tile                 pass          1
slvt-share                  pass          2
spare-report-tile           pass        134
spare-report-top            pass        177
spare-ledger                pass          7
ir-split                    pass          1
reset-xsim                  pass          1
proofs                      pass        243
own-check-faults            pass      2,034
==========================  ======  =======

All 24 steps pass (``signoff: 24 passed, 0 failed``, exit 0). The planted faults of every
own check were found as planted (``own-check-faults``), among them the new ones of the clock
groups, the clock picture and the new-base mode of the mask comparison. The flat sessions of
a step ran side by side, which took flat-timing from 1,406 s (four sessions in r28) to
422 s for six.

Verdicts
--------

* tile: SIGNOFF PASS, 30 checks passed (frozen against release 1.0.1's tile, record among
  them); macros, antenna, levels and faults had nothing to judge.
* top: SIGNOFF PASS, 32 checks passed (frozen against release 1.0.1's routed top: ports,
  pins, pin order and outline with 0 changes; equiv against the 0x04 RTL, 12,034 registers
  and 261 outputs; rebuilt, 16 committed views equal to the built ones; levels; record,
  35 figures within 2% of the committed record); antenna and faults had nothing to judge.
* ``signoff/pending`` is empty.

Own checks
----------

=====================================  =============================================
Check                                  Result
=====================================  =============================================
tile unchanged                         DEF, LEF and three Liberty views equal to 1.2's
level clocks, SS                       -20.8 ps, ``center_ret_data[105]`` to ``u_tile_w1``
level clocks, TT                       -16.3 ps, ``center_ret_data[105]`` to ``u_tile_w1``
level clocks, FF                       -16.4 ps, ``mid_ret_data[42]`` to ``u_tile_w3``
flat func SS, setup / hold             +36.46 / +19.76 ps
flat func TT, setup / hold             +164.78 / +16.64 ps
flat func FF, setup / hold             +220.17 / +9.04 ps
flat shift SS, setup / hold            +662.44 / +19.76 ps
flat shift TT, setup / hold            +775.21 / +16.64 ps
flat shift FF, setup / hold            +839.27 / +9.04 ps
clock groups, ingress SS / TT / FF     +21.7 / +13.7 / +9.4 ps against the clk mean
clock groups, feeder stages apart      31.8 / 22.6 / 17.5 ps (SS / TT / FF)
spare ledger                           matches the committed ledger (512 of 512 free)
IR split                               VDD 1.020%, VSS 1.326% of 2%
=====================================  =============================================

The top's own slack in the sign-off run: setup +36.2 ps at SS (``scan_en`` into
``u_tile_e3``), hold +8.2 ps at FF (``ray_in_data[53]`` into ``g_entry[0].ray_q[53]``).

The layouts equal those of the main build: the top's DEF is 95e3f4ad... as in r30, the
tile's ebafb3f3... as in r22, and release 1.2.1's top equals r28's (f71f31ca...). The
package's files equal those of the main build but the GDS, whose stream dates differ.
