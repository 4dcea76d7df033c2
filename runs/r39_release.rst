r39: release run of release 1.5 at 151fe14
==========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 151fe14, with an empty build
folder and an empty HOME, in 118 minutes. It built release 1.0.1's, 1.2's, 1.2.1's, 1.3's
and 1.4's layouts from git side by side (``layout-releases``; ``layout-release14`` gives
run r36's DEFs of both levels), the 1.5 tile and top from their RTL, the package, and ran
both sign-offs with the release bars and every own check.

The layouts equal those of run r38 by DEF checksum:

=====  ====================================================================
Level  SHA-256 of the final DEF, in run r38 and in this run
=====  ====================================================================
tile   ``29f0459beea9a70fda0df814e4e6f832d0548928757bcc599d287d6aad379248``
top    ``95987a6508b5a475b3150a8328d8a110a177a32a00c947a0c45081f49a3eceee``
=====  ====================================================================

so the record that 151fe14 committed from run r38 comes from the layouts that this run
built, and the record check finds every figure within 2% of it (tile 33 of 33, top 35 of
35).

The five earlier releases' layouts ran side by side in 447 seconds, where release 1.4's
run took 1,197 seconds for four of them one after the other; the steps inside
``layout-releases`` are listed with their own times.

==========================  ======  =======
Step                        Result  Seconds
==========================  ======  =======
layout-base12               pass        317
layout-base                 pass        258
layout-release13            pass        294
layout-release14            pass        188
layout-release121           pass        115
layout-releases             pass        447
layout-tile                 pass         57
layout-top                  pass        140
scan-shift-routed-tile      pass          4
scan-shift-top              pass         35
release                     pass        660
signoff-run-tile            pass        512
signoff-run-top             pass      1,857
power-10                    pass        409
flat-timing                 pass        622
level-clocks                pass        250
clock-groups                pass         46
tile-arrangement            pass          2
routed-tile                 pass          0
slvt-share                  pass          1
spare-report-tile           pass        109
spare-report-top            pass        115
spare-ledger                pass         12
ir-split                    pass          2
power-census                pass         27
cts-hold-census             pass         13
reset-xsim                  pass          0
proofs                      pass        221
own-check-faults            pass      1,570
==========================  ======  =======

All 29 steps pass (``signoff: 29 passed, 0 failed``, exit 0), the proofs and every
planted fault of ``own-check-faults`` among them.

Verdicts and figures
--------------------

* tile: SIGNOFF PASS, 30 checks passed, record among them; ``func11`` setup +55.8 ps (SS),
  ``func`` +144.1 ps, hold +11.9 ps (FF), power 5.562 mW at 0.908 ns, cell area
  2,995.5 um2, lines 99.87%, branches 99.30%, mutants 29 of 30 and 19 of 20.
* top: SIGNOFF PASS, 32 checks passed, frozen, equiv, levels, rebuilt and record among
  them; ``func11`` setup +26.3 ps (SS), ``func`` +64.6 ps, hold +5.4 ps (FF), power
  74.985 mW on the run ``test=workload,period_ns=0.908,ident=49545506``, cell area
  7,031.9 um2, lines 99.93%, branches 98.67%, mutants 29 of 30 and 18 of 20.
* ``signoff/pending`` is empty.
* Power at 1.0 GHz (``power-10``): tile 5.058 mW, top 69.86 mW.
* The own checks give run r38's figures: skew between the levels -31.0 / -25.7 / -23.6 ps
  (SS / TT / FF), flat ``func11`` setup +17.9 ps at SS and hold +5.45 ps at FF (``func``
  +56.2 and +5.45 ps), ingress +5.9 / +4.6 / +3.8 ps and the feeder's stages 9.5 / 10.7 /
  11.6 ps apart, IR split 0.242% + 1.055% = 1.297% (VSS), SLVT 12.4% (tile), both levels
  together 10.4%, the censuses' sums within 0.01% of sign-off's power.

Against the release's targets: power (74.99 of 78 mW, 5.56 of 5.60 mW), cell area
(7,031.9 of 7,338.6 um2, 2,995.5 of 3,085.6 um2), SLVT share, IR drop and hold buffers
(2,839 of 3,000) are met. Of the project's own aims, the top's own setup at SS (+26.3 ps,
aim 30), flat setup at SS (+17.9 ps, aim 20), the skew between the levels at SS (31.0 ps,
aim 30), the ingress at SS (+5.9 ps, aim 5) and the tile's power (5.562 mW, aim 5.45) are
missed, as runs r37 and r38 give.
