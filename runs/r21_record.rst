r21: whole sign-off runs of the 1.2 base, with the record renewed
=================================================================

The layouts of r19's last commit (85af8b5), with the hand-off views of fbef20d, were signed
off whole at both levels with ``--record``, one level after the other, in the incremental
build folder. The runs renewed ``runs/signoff.csv`` (commit cbc3a5e), since the new
layouts, the per-position latency figures and the new workload moved most figures.

=====  ================  ==========================================================
Level  Verdict           Checks
=====  ================  ==========================================================
tile   SIGNOFF PASS      29 passed; macros, antenna, levels, faults and record had
                         nothing to judge (record wrote 31 figures)
top    SIGNOFF PASS      31 passed, frozen against release 1.0.1 among them; antenna,
                         faults and record had nothing to judge (record wrote 33)
=====  ================  ==========================================================

Main figures against release 1.1's release run (r18):

==========================  ==================  ==================
Figure                      r18                 r21
==========================  ==================  ==================
Tile setup, SS              +39.2 ps            +55.1 ps
Tile hold, FF               +10.5 ps            +11.0 ps
Top setup, SS               +37.0 ps            +9.2 ps
Top hold, FF                +6.2 ps             +1.9 ps
Top port skew               23.1 ps             29.4 ps
Top IR drop, worst rail     1.30% (VSS)         1.15% (VSS)
Tile cells placed           18,001              18,299
Top cells placed            45,520              49,157
Top cell area               7,328 um2           7,635 um2
Top mutants killed          29 of 30            30 of 30
==========================  ==================  ==================

The frozen checks counted, for information, how far each level moved from release 1.0.1
(they keep only ports, pins, pin order and outline): the tile 498 cells added, 216
removed, 4,335 resized and 14,555 moved, the top 6,819 added, 2,971 removed, 18,052
resized and 42,305 moved.

Power is not comparable with r18. The testbench's workload run now sends one ray to each
tile position as well, so the window over which sign-off averages grew from 2,555 to
3,294 ns and the mean power fell (top 104.5 to 96.5 mW), while the energy rose (267 to
318 nJ at the top).

What failed or was not run: nothing failed. The project's own checks were run on the same
build folder after these runs and are recorded with the release run (r22).
