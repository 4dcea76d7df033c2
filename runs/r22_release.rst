r22: release run of 1.2
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 2d87210, the release 1.2
commit, with an empty build folder and an empty home folder, in 107 minutes. It built
release 1.0.1's tile and top from git for the frozen checks, both levels of 1.2 to GDS,
the scan shifts and the package, signed off both levels with the release bars and ran the
project's own checks.

Both levels are signed off. Their figures, DEF checksums and package checksums equal those
of the incremental build of r21, GDS included, so the record check passed at both levels.

=====  ============  ================================================================
Level  Verdict       Checks
=====  ============  ================================================================
tile   SIGNOFF PASS  30 passed, frozen and record among them; macros, antenna, levels
                     and faults had nothing to judge
top    SIGNOFF PASS  32 passed, frozen and record among them; antenna and faults had
                     nothing to judge
=====  ============  ================================================================

Steps of ``make signoff`` (seconds):

.. code-block:: text

   step                     result seconds
   layout-base              pass   201
   layout-tile              pass   76
   layout-top               pass   179
   scan-shift-routed-tile   pass   5
   scan-shift-top           pass   41
   release                  pass   478
   signoff-run-tile         pass   465
   signoff-run-top          pass   1706
   flat-timing              FAIL   1235
   level-clocks             FAIL   484
   tile-arrangement         pass   2
   routed-tile              pass   1
   slvt-share               pass   1
   spare-report-tile        pass   119
   spare-report-top         pass   139
   ir-split                 pass   1
   reset-xsim               pass   1
   proofs                   pass   258
   own-check-faults         pass   1049

Two own checks fail, both from the top's clock tree:

.. code-block:: text

   flat timing: FAIL func FF, setup +224.89 ps, hold -7.42 ps
   flat timing: FAIL shift FF, setup +874.07 ps, hold -7.42 ps
   level clocks: FAIL SS, largest skew -58.4 ps (u_spine_east.center_pull[1]$_DFF_P_/CLK to u_tile_e1/u_port.ret_data[66]$_DFF_P_/CLK), bound 40 ps
   level clocks: FAIL FF, largest skew -52.4 ps (u_spine_east.center_pull[1]$_DFF_P_/CLK to u_tile_e1/u_port.ret_data[73]$_DFF_P_/CLK), bound 40 ps

The flat sessions' worst hold paths run from ``key_data`` into ``u_ingress.g_entry[0].key_q``
(220 endpoints), where the top's own run leaves +1.9 ps: the flat session takes its mean
clock arrival over both levels' registers (235.8 ps at FF) and the top's run over its own
(245.3 ps), so the port budgets count from an edge 9.5 ps earlier. The skew between the
levels fails because the near tiles' port registers are clocked before the spine stages
near the center. Every path across the tiles' edge meets timing in the flat sessions.
Run r23 tried one buffer before each tile's clock pin, which passed both checks in partial
runs. It is not in this release.

Not judged by this run: ``make release-sdc-check`` (run on r21's build of the same layouts:
PASS, every port figure of the 18 packaged SDCs within 1 ps of the flow's), and the trial
metal-only ECO (r20).
