r36: release run of release 1.4 at 9794660
==========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 9794660, with an empty build
folder and an empty HOME, in 141 minutes. It built release 1.0.1's, 1.2's, 1.2.1's and
1.3's layouts from git (``layout-release13`` gives run r31's DEFs of both levels), the 1.4
tile and top from their RTL, the package, and ran both sign-offs with the release bars and
every own check. A first start from 0ae574a was stopped after its layout steps, since that
commit's package held release 1.3's scan chain files (run r35), and the run was started
again from 9794660.

The layouts equal those of run r35 by DEF checksum:

=====  ====================================================================
Level  SHA-256 of the final DEF, in run r35 and in this run
=====  ====================================================================
tile   ``5608938921749ff9a3d694d53068e44c61bd80b69cdcc514f484eac2f90552db``
top    ``e9e8d3c56dde0133be9c72ed7ec4ce4cac1d5c5826ea58b0a39b8dd92f4d1288``
=====  ====================================================================

so the record that 8d8f58e committed from run r35 comes from the layouts that this run
built, and the record check finds every figure within 2% of it (tile 33 of 33, top 35 of
35).

==========================  ======  =======
Step                        Result  Seconds
==========================  ======  =======
layout-base                 pass        287
layout-base12               pass        393
layout-release121           pass        185
layout-release13            pass        332
layout-tile                 pass         93
layout-top                  pass        195
scan-shift-routed-tile      pass          6
scan-shift-top              pass         90
release                     pass        675
signoff-run-tile            pass        695
signoff-run-top             pass      2,134
flat-timing                 pass        465
level-clocks                pass        311
clock-groups                pass         56
tile-arrangement            pass          2
routed-tile                 pass          1
slvt-share                  pass          2
spare-report-tile           pass        150
spare-report-top            pass        183
spare-ledger                pass         14
ir-split                    pass          1
power-census                pass         36
cts-hold-census             pass         16
reset-xsim                  pass          1
proofs                      pass        319
own-check-faults            pass      1,867
==========================  ======  =======

All 26 steps pass (``signoff: 26 passed, 0 failed``, exit 0), the proofs and every
planted fault of ``own-check-faults`` among them.


Verdicts and figures
--------------------

* tile: SIGNOFF PASS, 30 checks passed, record among them; setup +47.1 ps (SS), hold
  +9.4 ps (FF), power 4.895 mW, cell area 2,972.0 um2, lines 99.87%, branches 99.30%,
  mutants 29 of 30 and 19 of 20.
* top: SIGNOFF PASS, 32 checks passed, frozen, equiv, levels, rebuilt and record among
  them; setup +37.9 ps (SS), hold +4.9 ps (FF), power 68.557 mW on the run
  ``test=workload,ident=49545505``, cell area 7,052.2 um2, lines 99.93%, branches 98.67%,
  mutants 29 of 30 and 18 of 20.
* ``signoff/pending`` is empty.
* The own checks give run r35's figures: skew between the levels -32.1 / -27.9 / -28.4 ps
  (SS / TT / FF), flat func setup +33.5 ps at SS and hold +4.9 ps at FF, ingress +4.7 /
  +3.3 / +2.6 ps and the feeder's stages 18.0 ps apart at FF, IR split 1.108%, SLVT 1.9%
  (top) and 3.3% (tile), the censuses' tables of r35.

Against the release's targets: power (68.56 of 78 mW, 4.90 of 5.50 mW), cell area (7,052.2
of 7,100 um2, 2,972.0 of 3,085.6 um2) and hold buffers (2,979 of 3,000) are met. Of the
project's own margins, the skew at SS (32.1 ps, aim 30) and the hold at FF, own and flat
(+4.9 ps, aim 5), are missed, as run r35 gives.

Nothing was left out of the run.
