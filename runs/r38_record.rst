r38: whole sign-off runs of the 1.5 bases, with the record
==========================================================

Both levels' release layouts of run r37 (tile a2, DEF 29f0459b...; top a11, flow at
09bf53b) were signed off whole with ``--record``, which renewed ``runs/signoff.csv`` at
151fe14, the release commit. The committed package views were built again from these
layouts first (``make release`` at d578dbe and 074558f)::

    signoff run signoff/tile.toml -j 6 --record          about 14 min
    signoff run signoff/wallaroo.toml -j 8 --record      about 34 min

::

    SIGNOFF PASS tile: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS wallaroo: 31 passed; not applicable: antenna, faults, record

A first top run was killed by the machine's memory limit after its bench check, with six
flat timing sessions running beside it; the run above started again from an empty folder
with nothing else of size running.

Main figures
------------

Power is at TT on the workload run at 0.908 ns, in ``func11``; each tile copy counts at the
top with the tile run's 5.562 mW.

===========================  ==================  ==================
Figure                       Tile                Top
===========================  ==================  ==================
Power, TT, workload          5.562 mW            74.985 mW
Clock power                  1.124 mW            3.174 mW
Leakage                      0.023 mW            0.924 mW
Cell area                    2,995.5 um2         7,031.9 um2
Cells placed, synthesized    17,208, 15,037      41,777, 32,577
func11 setup SS / TT / FF    +55.8 / +258.1 /    +26.3 / +130.7 /
                             +313.2 ps           +183.6 ps
func setup SS / TT / FF      +144.1 / +346.4 /   +64.6 / +168.9 /
                             +401.5 ps           +221.9 ps
Hold SS / TT / FF            +38.9 / +21.9 /     +30.5 / +20.0 /
                             +11.9 ps            +5.4 ps
IR drop VDD / VSS            0.23 / 0.24%        0.76 / 1.06%
Mutants, all / control       29 of 30 /          29 of 30 /
                             19 of 20            18 of 20
Lines, branches covered      99.87%, 99.30%      99.93%, 98.67%
===========================  ==================  ==================

Hold is the same in every mode, since no mode changes a clock. The top's worst setup end
in ``func11`` at SS is ``key_data[42]`` into ``u_ingress.g_entry[0].key_q[42]``, with two
hold buffers of the tree step on the port path, and its worst hold end at FF a shift of
the feeder's stages. ``make grade-ends`` on these runs reads no tile end below +30 ps in
``func11`` at SS, and 9 top ends, all in the class of the ports, ``scan_en`` and gate
enables (worst +23.4 ps in its own session).

The top's mutant survivors are 9 (the reset branch of the west spine's
``center_ret_valid``), 96 (``!count_enable`` inverted in the counters' gate enable, caught
by the counters' clear proof) and 98 (the reset input of tile e2's capture gate stuck at
0); the tile's 28 and 98. They were not compared with release 1.4's one by one, and no
bench change was made, since the testbench is held.

Own checks
----------

The own checks across the levels ran on run r37's ``--only`` sign-off runs of the same
layouts (the top's a11 and the tile's a2, with the same parasitics as here), one session a
corner:

=========================  ======  ================================================
Step                       Result  Figures
=========================  ======  ================================================
flat-timing                pass    func11 SS setup +17.9 ps (aim 20 missed), FF hold
                                   +5.45 ps; func SS +56.2 ps, FF +5.45 ps; TT
                                   func11 +125.2 / +20.1 ps
level-clocks               pass    largest skew -31.0 ps (SS), -25.7 (TT), -23.6
                                   (FF), bound 40
clock-groups               pass    ingress +5.9 / +4.6 / +3.8 ps (aim 5 missed at
                                   SS), feeder spread 9.5 / 10.7 / 11.6 ps
scan shifts                pass    tile 2 chains, 3,949 flops; top 21 chains,
                                   43,622 flops, 10 first stages left out
spare reports              pass    every spare free at both levels; the ledger's
                                   1.5 column written (its check ran in r39)
grade-ends                 pass    classes above, and its planted fault found
=========================  ======  ================================================

The remaining steps of ``make signoff`` (power at 1.0 GHz, slvt-share, ir-split, both
censuses, tile-arrangement, routed-tile, reset, proofs, planted faults) ran only in the
release run, r39.
