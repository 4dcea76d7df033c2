r23: a trial of the tiles' clock one buffer later, not released
===============================================================

Release 1.2 (run r22) fails two of the project's own checks: flat timing misses hold at
FF by 7.4 ps on key inputs, and the near tiles' port registers are clocked up to 58.4 ps
before the spine stages that talk to them. Both point at the tiles being clocked too
early against the top: the relaid tile's insertion fell from 205 to 193 ps at SS, and the
flat session's mean arrival over both levels lies 9.5 ps before the top's own, which takes
the key inputs' hold.

The trial puts one BUFx4 in front of each tile's clock pin after the top's tree is built
(``flow/wallaroo/tile_clocks.tcl`` on the branch ``tile-clock-trial``, c49cb35, from
2d87210), before the repair that follows the tree. It was laid out in a build folder of
its own and judged by partial sign-off runs and the own checks, with release 1.2's tile
and its sign-off run.

=========================================  ================  =====================
Figure                                     Release 1.2, r22  Trial
=========================================  ================  =====================
Top setup, SS (sign-off slack)             +9.2 ps           +24.4 ps
Top hold, FF (sign-off slack)              +1.9 ps           +4.3 ps
Skew between the levels, SS                58.4 ps, FAIL     22.7 ps, PASS
Skew between the levels, FF                52.4 ps, FAIL     20.0 ps, PASS
Flat hold, func FF                         -7.4 ps, FAIL     +8.4 ps, PASS
Flat setup, func FF                        +224.9 ps         +212.7 ps
Hold buffers of the repair after routing   2,934             1,969
=========================================  ================  =====================

Not run on the trial: the whole sign-off of the top, the flat sessions at SS and in shift
mode, the package and the other own checks. The trial is not in release 1.2. It is the
fix we propose for the next base, after a whole sign-off of both levels and a release
run.
