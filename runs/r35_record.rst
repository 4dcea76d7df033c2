r35: whole sign-off runs of the 1.4 bases, with the record, and the own checks
==============================================================================

Both levels' layouts of run r34's row 9 (tile DEF 56089389..., flow at 9f07e4e) were
signed off whole with ``--record``, which renewed ``runs/signoff.csv`` at 8d8f58e, and then
the own checks of ``make signoff`` ran on those sign-off runs one step at a time::

    signoff run signoff/tile.toml -j 8 --record          13.5 min
    signoff run signoff/wallaroo.toml -j 8 --record      37.1 min

::

    SIGNOFF PASS tile: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS wallaroo: 31 passed; not applicable: antenna, faults, record

A first tile run on the tile with a gate for each FMA stage (before b3e1f7e) failed only
its record, as expected of a changed layout, and read +19.2 ps of setup at SS, which run
r34 gives the cause of.

Main figures
------------

=========================  ==================  ==================
Figure                     Tile                Top
=========================  ==================  ==================
Power, TT, workload        4.895 mW            68.557 mW
Clock power                1.062 mW            2.951 mW
Cell area                  2,972.0 um2         7,052.2 um2
Setup SS / TT / FF         +47.1 / +302.8 /    +37.9 / +153.1 /
                           +375.0 ps           +211.3 ps
Hold SS / TT / FF          +32.5 / +19.6 /     +29.4 / +20.7 /
                           +9.4 ps             +4.9 ps
IR drop VDD / VSS          0.17 / 0.18%        0.67 / 0.93%
Mutants, all / control     29 of 30 /          29 of 30 /
                           19 of 20            18 of 20
Lines, branches covered    99.87%, 99.30%      99.93%, 98.67%
=========================  ==================  ==================

The top's worst hold end at FF is the feeder's shift from stage 2 to stage 3
(``u_feeder.g_stage[2].payload_q[102]`` to ``g_stage[3].payload_q[102]``, +4.9 ps), and the
next one +6.1 ps. Its worst setup end at SS is ``scan_en`` into ``u_tile_w3/scan_en``.

Own checks
----------

=========================  ======  ================================================
Step                       Result  Figures
=========================  ======  ================================================
flat-timing                pass    func SS setup +33.5 ps, FF hold +4.9 ps; TT
                                   +152.1 / +19.7 ps; shift alike
level-clocks               pass    largest skew -32.1 ps (SS), -27.9 (TT), -28.4
                                   (FF), bound 40
clock-groups               pass    ingress +4.7 / +3.3 / +2.6 ps, feeder spread
                                   15.9 / 18.1 / 18.0 ps (SS / TT / FF)
scan shifts                pass    tile 2 chains, 3,949 flops; top 21 chains,
                                   43,622 flops, 10 first stages left out
tile-arrangement,          pass
routed-tile, slvt-share    pass    SLVT tile 3.3%, top 1.9%
spare reports and ledger   pass    every spare free at both levels
ir-split                   pass    0.179% + 0.929% = 1.108% (VSS)
power-census               pass    groups within 0.003% of sign-off at both levels
cts-hold-census            pass    2,586 at the tree step, 393 after routing
reset-xsim                 pass
=========================  ======  ================================================

The proofs and the planted faults of the own checks ran on the same build after these
and are reported in run r36, whose release run repeats every step.

What this run shows against the aims
------------------------------------

Met: both power limits and aims, both cell area limits, the hold buffer count, the
ingress, the feeder's stages, flat and own setup at both levels, the tile's hold. Missed
by small amounts: the skew between the levels at SS (32.1 ps against 30) and the hold at
FF of one end, own and flat (+4.9 ps against +5). The clock plan before routing read
15.7 ps of skew at SS, so the estimate was 16 ps short of sign-off there, more than the
10 ps of run r29, and the repair after routing read the feeder end more than 6 ps better
than sign-off on its own extraction.

The package views were rebuilt from these layouts with ``make release-update``. The first
update took the scan chain files before the scan shift runs had been redone, so they were
1.3's; 9794660 replaced them, and the release run started from that commit.
