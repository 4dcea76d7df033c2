r33: release run at f027ab3, after the census
==============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of f027ab3, with an empty build
folder and an empty HOME, in 141 minutes. f027ab3 holds release 1.3's RTL, layout flow and
limits unchanged, the benches that take IDENT's expected value from ``+ident``, the
design files' runs that pass it, and the two censuses as steps of ``make signoff``. The
run shows that these changes leave every check of release 1.3 as it was.

==========================  ======  =======
Step                        Result  Seconds
==========================  ======  =======
layout-base                 pass        292
layout-base12               pass        374
layout-release121           pass        206
layout-tile                 pass        105
layout-top                  pass        229
tile-unchanged              pass          0
scan-shift-routed-tile      pass          6
scan-shift-top              pass         67
release                     pass        678
signoff-run-tile            pass        646
signoff-run-top             pass      2,084
flat-timing                 pass        466
level-clocks                pass        339
clock-groups                pass         54
tile-arrangement            pass          2
routed-tile                 pass          1
slvt-share                  pass          2
spare-report-tile           pass        141
spare-report-top            pass        200
spare-ledger                pass         11
ir-split                    pass          2
power-census                pass         36
cts-hold-census             pass         19
reset-xsim                  pass          1
proofs                      pass        325
own-check-faults            pass      2,202
==========================  ======  =======

All 26 steps pass (``signoff: 26 passed, 0 failed``, exit 0), the two censuses and their
four planted faults, and ``fault-bench-ident`` and ``fault-bench-ident-missing`` among
them (37 planted faults found in ``own-check-faults``).

Verdicts and figures
--------------------

* tile: SIGNOFF PASS, 30 checks passed; setup +55.1 ps, hold +11.0 ps, power 6.061 mW,
  lines 99.87%, branches 99.30%, mutants 93.3% and 85%, as in run r31.
* top: SIGNOFF PASS, 32 checks passed, record among them (35 of 35 figures); setup
  +36.2 ps, hold +8.2 ps, power 96.995 mW on the run ``test=workload,ident=49545504``,
  lines 99.93%, branches 99.21%, mutants 100% and 95%, as in run r31.
* The top's final DEF is byte-equal to run r31's, and the own checks give r31's figures:
  level clocks -20.8 / -16.3 / -16.4 ps (SS / TT / FF), flat func setup +36.46 ps at SS
  and hold +19.76 ps at SS, clock groups (ingress +9.4 ps at FF), and the IR split passes.
* The censuses in this run give run r32's tables line for line.

Nothing was left out of the run.
