r41: release run of release 1.5.1 at 48ad0f8
=============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 48ad0f8, with an empty build
folder and an empty HOME, in 227 minutes. It built release 1.0.1's, 1.2's, 1.2.1's,
1.3's and 1.4's layouts from git side by side, release 1.5's tile and top from git at
151fe14 (``layout-base15``, inside ``layout-top``), this tree's tile from its RTL, the
top's revision of release 1.5, the package, and ran both sign-offs with the release bars
and every own check.

The layouts equal those of the main build in run r40 by DEF checksum, and release 1.5's
equal run r39's:

=================  ====================================================================
Layout             SHA-256 of the final DEF
=================  ====================================================================
tile (1.5, 1.5.1)  ``29f0459beea9a70fda0df814e4e6f832d0548928757bcc599d287d6aad379248``
top, release 1.5   ``95987a6508b5a475b3150a8328d8a110a177a32a00c947a0c45081f49a3eceee``
top, 1.5.1         ``586d223875cb2af77826fa3613d15b11176bfa9f4be3e34db1dcc2426e72bce5``
=================  ====================================================================

``layout-top`` compares no checksum itself. The spare ledger's check does: it lists
release 1.5's DEF by its checksum, so a start that differed from r39's would fail it.

Verdicts
--------

* The tile: SIGNOFF PASS, 30 checks passed (macros, antenna, levels and faults not
  applicable). Its figures equal release 1.5's: setup +55.8 ps in ``func11`` at SS and
  +144.1 ps in ``func``, hold +11.9 ps at FF, 5.562 mW, mutants 29 of 30 and 19 of 20,
  lines 99.87% and branches 99.30%.
* The top: SIGNOFF PASS, 32 checks passed (antenna and faults not applicable), the record
  among them with 35 of 35 figures within 2% of run r38's, which were written for release
  1.5. From its report:

==========  =============================================================================
Check       Result
==========  =============================================================================
frozen      base_layers, ports, pins, pin order, outline: 0 changes against release 1.5's
            routed top; 0 cells added, removed, resized or moved
equiv, rtl  12,039 of 12,039 registers proved equal to the netlist synthesized from the
            0x07 RTL, and to the RTL
slack       ``func11`` SS setup +26.3 ps, FF hold +5.45 ps; ``func`` SS setup +64.6 ps
bench       12 of 12 runs pass, the ahb run with its hand-over section; gate-level runs
            pass on the synthesized and final netlists from three random starts and ones
mutants     29 of 30 and 18 of 20 caught; survivors 9, 96 and 98, as in release 1.5
coverage    lines 99.93%, branches 98.70%
power       74.99 mW (74.986) on the workload at 0.908 ns, TT; clock 3.174 mW
ir          VDD 0.763%, VSS 1.055%
drc         the deck on 166 of 828 windows, 143,133 stock-rule markers not judged
size        32,397 cells synthesized, buffers and ties aside (32,477 in all)
==========  =============================================================================

Own checks
----------

===========================  ======  ======================================================
Step                         Result  Figures
===========================  ======  ======================================================
power-10                     pass    1.0 GHz part: top 69.86 mW, tile 5.058 mW
flat-timing                  pass    ``func11`` SS setup +18.63 ps (aim 20 missed), FF hold
                                     +5.45 ps; ``func`` SS +56.88 ps, FF +5.45 ps
level-clocks                 pass    largest skew -31.0 / -25.7 / -23.6 ps at SS / TT / FF,
                                     bound 40
clock-groups                 pass    ingress +5.9 / +4.6 / +3.8 ps (aim 5 missed at SS),
                                     feeder spread 9.5 / 10.7 / 11.6 ps
spare reports, ledger        pass    every spare free at both levels; the top's 1.5.1
                                     column matches
mask-compare                 pass    12 of 41 layers changed (M2 to M7, V1 to V6), no base
                                     layer, against release 1.5's GDS
ir-split                     pass    tile 0.242% + top 1.055% = 1.297% (at most 2.0%)
power-census                 pass    tile and top, each within 0.005% of sign-off's power
cts-hold-census              pass    the top's 2,839 repair buffers, as in release 1.5
reset-xsim                   pass    the top from an unknown state through both resets
proofs                       pass    the five proofs, the return schedule's with the new
                                     collect among them
own-check-faults             pass    every planted fault found, the revision stage's
                                     three among them
===========================  ======  ======================================================

Every figure of the revised top came out as release 1.5's, but the flat sessions' setup,
which reads +18.63 ps in ``func11`` at SS and +56.88 ps in ``func`` against r38's +17.9 and
+56.2 ps (and +124.6 ps at TT against +125.2). The revision moves no clock cell, and r38's
flat sessions ran on run r37's sign-off runs, which this run does not have, so the cause of
these sub-picosecond moves was not traced.

Steps and times
---------------

The run ended with "signoff: 30 passed, 0 failed" and exit 0 after 13,636 s. It took 227
minutes, where run r39 took 118: the package (1,386 s against 660), the top's sign-off
(3,243 s against 1,857) and the planted faults (2,773 s against 1,570, the revision
stage's three faults and the masks' now among them) took most of the difference, and
``layout-top`` now builds release 1.5 from git (573 s). CI ran at 48ad0f8 beside the run
for its last 25 minutes, and the cause of the rest was not looked into.

============================  ======  =======
Step                          Result  Seconds
============================  ======  =======
layout-base12                 pass        618
layout-base                   pass        448
layout-release13              pass        553
layout-release14              pass        487
layout-release121             pass        312
layout-releases               pass        936
layout-tile                   pass        156
layout-top                    pass        573
scan-shift-routed-tile        pass          8
scan-shift-top                pass         78
release                       pass      1,386
signoff-run-tile              pass        907
signoff-run-top               pass      3,243
power-10                      pass        816
flat-timing                   pass      1,234
level-clocks                  pass        409
clock-groups                  pass         83
tile-arrangement              pass          2
routed-tile                   pass          1
slvt-share                    pass          2
spare-report-tile             pass        185
spare-report-top              pass        220
spare-ledger                  pass         24
mask-compare                  pass         50
ir-split                      pass          3
power-census                  pass         44
cts-hold-census               pass         25
reset-xsim                    pass          1
proofs                        pass        476
own-check-faults              pass      2,773
============================  ======  =======

