r32: power and area census of release 1.3
==========================================

We split the power and area of both levels of release 1.3 into the groups that a
recovery would work on, counted the hold repair of the clock tree step, and ranked what
could be recovered. Nothing was laid out again: the census reads the layouts and sign-off
runs of run r31 (the release run of 291c848, top DEF 95e3f4ad...) with::

    make power-census cts-hold-census CENSUS_BUILD=<r31's build folder>
    make power-census-fault cts-hold-census-fault CENSUS_BUILD=<r31's build folder>

at f027ab3. The censuses took 55 s together, and both passed, as did all four planted
faults. The same targets on a build whose sign-off folders are run r30's on the same
layout gave the same tables. The last lines of the two power reports::

    against sign-off's 96.9949 mW: -0.001%
    power census: PASS, 120294 instances in 22 groups, sum within 0.001% of sign-off's power
    against sign-off's 6.0611 mW: +0.000%
    power census: PASS, 37199 instances in 18 groups, sum within 0.000% of sign-off's power

IDENT from the run arguments
----------------------------

The testbench and the regs unit bench read IDENT's expected value from ``+ident=HEX``
and stop at time zero, naming the argument, without it. Every run of both design files
passes ``+ident=49545504`` (the tile's bench is the top's testbench, so its ten runs carry
it too), and ``make unit-regs`` and ``make bench-run`` pass ``IDENT_EXPECTED``. The value
is read in a process that already existed: a new initial block reseeded the processes
after it, which moved the regs unit bench to 8,700 checks and the ahb run's stimulus.
This is the whole change of the two benches::

    -  // IDENT[7:0] is the revision, 0x04 in release 1.3
    -  localparam logic [31:0] IDENT_VALUE = 32'h4954_5504;
    +  // IDENT[7:0] is the revision, which every new base advances, so the run gives the expected value
    +  logic [31:0] IDENT_VALUE;
    ...
    +    if (!$value$plusargs("ident=%h", IDENT_VALUE)) $fatal(1, "missing plusarg +ident=HEX, IDENT's expected value");

with the same two lines (and a two-line comment before the read) in the regs unit bench.
All twelve runs gave the same log as the benches of 5fef237, line for line, and the regs
unit bench the same 8,697 checks.

==========================================  =====================================================
Run                                         Result
==========================================  =====================================================
regs unit bench, +ident=49545504            exit 0, 8697 passed, 0 failed
regs unit bench, +ident=49545503            exit 2, ``IDENT: read 49545504, expected 49545503``,
                                            8227 passed, 470 failed
ahb run, +ident=49545504                    exit 0, BENCH PASS
ahb run, +ident=49545503                    exit 2, BENCH FAIL after 20 errors
either bench without +ident                 exit 2, ``missing plusarg +ident=HEX``
``make fault-bench-ident``                  fault found (+ident=49545503)
``make fault-bench-ident-missing``          fault found
top: lock, design, bench, coverage,         pass: 12 runs, lines 99.93%, branches 99.21%,
mutants (``--only``)                        mutants 100% and 95%, as in r31
tile: the same                              pass: 10 runs, lines 99.87%, branches 99.30%,
                                            mutants 93.3% and 85%, as in r31
==========================================  =====================================================

Nothing checks the three places that hold the value (the two design files and
``IDENT_EXPECTED``) against each other or against ``rtl/revision.sv``, but a wrong value
in any of them fails the ahb run or the regs unit bench against the RTL. ``make
fault-bench-ident-missing`` was not itself seen to report a miss. The runs' names now
carry the argument (``test=workload,ident=49545504``); sign-off's power check still finds
its workload run by name.

How the census works
--------------------

Power is sign-off's own: the instance table of its power check (each instance's internal,
switching and leakage power at TT on the workload run), and its report's figures. Each
instance goes into exactly one group, by its cell and by the first stage database whose
instance list holds it (floorplan, placement, clock tree, global route, routing). A cell
from synthesis whose cell changed at a repair step counts as resized by the last step
that changed it. The SRAMs' 2.5 mW each and the tiles' own runs are what sign-off adds
for each macro instance.

A register's clock pin is not a cell of its own, so a session of the router's timing
engine on the final database and sign-off's TT parasitics reads the activity of
sign-off's workload run. It first gives each register the activity of all its pins,
which reproduces sign-off's register internal power within 0.003% (tile) and 0.01%
(top), then holds every pin but the clock still. That remainder is the clock pin's share.
The same session traces each register's clock back to a clock gate or to the port, reads
the gates' enable activity and lists the routed nets from 20 um up. A second session at
SS on sign-off's SS parasitics gives each cell's worst setup slack.

The census fails when its groups do not sum to sign-off's power within 1%, when the
split session's register power differs from sign-off's by more than 1%, or when a line
of its inputs is not understood. Its planted faults (sign-off's figure 2% high, a line of
the instance table cut short) both fail it. The hold census fails on a repair buffer that
its timing session does not find and on a cut timing report, and both faults fail it.

Power and area by group
-----------------------

=============================================  ======  ========  =========  ======
Top (sign-off: 96.995 mW, cell area 7,338.6)   Cells   um2       mW         Share
=============================================  ======  ========  =========  ======
Tiles, eight at 6.061 mW (their own run)       8       42,376    48.488     50.0%
SRAMs, Liberty's figure                        7       9,831     19.872     20.5%
SRAMs, the specification's 2.5 mW each         7       -         17.500     18.0%
Register clock pins                            12,008  -         3.613      3.7%
Clock tree buffers and inverters               629     125.2     2.911      3.0%
Clock gates from synthesis                     37      14.1      0.042      0.0%
Clock gate copies of the tree step             188     58.5      0.250      0.3%
Registers, clock pins apart                    12,008  4,393.1   1.185      1.2%
Spare flops (clock pins included)              32      11.7      0.038      0.0%
Spare gates and ties                           480     46.7      0.000      0.0%
Port buffers (placement)                       715     52.3      0.053      0.1%
Scan enable tree (placement)                   549     59.7      0.000      0.0%
Repair buffers of placement                    3,862   268.1     1.465      1.5%
Setup repair, clock tree step                  459     38.9      0.100      0.1%
Clock gate enable buffers, clock tree step     32      2.9       0.013      0.0%
Hold buffers, clock tree step                  4,965   391.3     0.201      0.2%
Hold buffers, after routing                    23      1.7       0.001      0.0%
Logic resized at the clock tree step           1,345   154.6     0.190      0.2%
Logic resized after routing                    4       0.5       0.000      0.0%
Other combinational logic and ties             19,928  1,719.4   1.072      1.1%
Fill, decap and tap cells                      75,023  10,705.9  0.000      0.0%
Sum                                                              96.994     -0.001%
=============================================  ======  ========  =========  ======

=============================================  ======  ========  =========  ======
Tile (sign-off: 6.061 mW, cell area 3,085.6)   Cells   um2       mW         Share
=============================================  ======  ========  =========  ======
Register clock pins                            3,933   -         1.615      26.6%
Clock tree buffers and inverters               116     29.7      1.279      21.1%
Clock gates from synthesis                     69      48.3      0.087      1.4%
Registers, clock pins apart                    3,933   1,436.6   0.693      11.4%
Spare flops and gates                          256     29.1      0.019      0.3%
Port buffers and scan enable tree              577     49.1      0.025      0.4%
Repair buffers of placement                    594     45.1      0.351      5.8%
Setup repair, clock tree and global route      62      4.9       0.024      0.4%
Hold buffers, clock tree step                  543     53.4      0.060      1.0%
Hold buffers, global route step                90      6.6       0.002      0.0%
Logic resized, clock tree and global route     1,381   174.5     0.348      5.7%
Other combinational logic and ties             10,678  1,208.1   1.559      25.7%
Fill, decap and tap cells                      18,900  1,991.1   0.000      0.0%
Sum                                                              6.061      +0.000%
=============================================  ======  ========  =========  ======

Internal, switching and leakage power sum to sign-off's own figures as well: top 24.950,
5.138 and 0.918 mW, tile 3.613, 2.438 and 0.010 mW. The clock tree and the clock gates
sum to sign-off's clock power (top 3.204 mW, tile 1.366 mW), which leaves the registers'
clock pins out. The areas of all groups but fill, taps and macros sum to sign-off's cell
area at both levels.

Leakage at TT by threshold class: top RVT 0.0064 mW (115,237 cells with fill), LVT
0.0013 (3,353), SLVT 0.0075 (1,689), SRAMs 0.902; tile RVT 0.0024, LVT 0.0013, SLVT
0.0060 mW. Nearly all of the top's leakage is the SRAMs' 128.9 uW each.

What sign-off counts for each SRAM
----------------------------------

Every SRAM counts about 5.33 mW: 2.69 mW internal, 0.002 to 0.030 mW switching and
0.129 mW leakage from its Liberty, plus the specification's 2.5 mW. The Liberty gives the
clock pin 1.345 pJ for each edge whatever the macro does, and the workload toggles the
pin on every cycle, so the 2.69 mW do not depend on accesses. The macros are enabled in
3.6% (descriptor RAM, 119 accesses with 6 writes) and 10.6% (each keyframe RAM, 348
accesses with 33 writes) of the 3,294 cycles. Of the 37.37 mW that the seven SRAMs count,
the 17.50 mW of the specification are fixed per instance and the 0.90 mW of leakage
follow the macro, so what the design can change is the 18.85 mW of internal power, nearly
all of it on the clock pin.

The workload ran 407 rays with 92 bypass hits. Each keyframe RAM was read 315 times, once
for each ray that missed the bypass slots, and the descriptor RAM 113 times.

The files that fix the power workload are ``design.json`` (the bench's files
``tb/wallaroo_tb.sv`` and ``tb/fakeram_256x128.sv``, its data folder ``tests/cases``, of
which the workload run reads ``workload.hex`` and ``workload_results.hex``, the run
``+test=workload``, and the clocks of 1 ns and 2 ns), ``designs/tile.json`` for the tile
(the same bench, the run ``+test=workload``), the reference model's generator that writes
``tests/cases`` (``make model``, checked by CI), and ``[power]`` of the top's limits
(``macro_mw``). Neither level's configuration sets the power check's mode, corner or
window, so sign-off takes ``func``, TT and the whole run.

Hold repair of the clock tree step
----------------------------------

The repair inserts 4,965 hold buffers in the top and 543 in the tile at the clock tree
step, with a margin of 20 ps (top) and 6 ps (tile) on the placement's estimate. The tile
adds 90 more at global route. The census times each buffer's ends on the routed layout
at FF with sign-off's parasitics, then takes the arc delay of every repair buffer on each
end's worst hold path out of its slack.

=====  =============  =======  =====  =====  =====  ===================  ================  ======
Level  Class          Buffers  um2    mW     Ends   Slack with, min/med  Without, min/med  Needed
=====  =============  =======  =====  =====  =====  ===================  ================  ======
top    port input     2,603    209.2  0.117  839    +8.1 / +18.2         -48.1 / -28.4     2,274
top    scan hop       550      44.2   0.017  444    +8.5 / +27.7         -51.0 / +6.1      236
top    other          1,812    137.9  0.067  1,772  +14.4 / +28.8        -18.9 / +14.9     167
top    after routing  23       1.7    0.001  23     +16.5 and up         5 below +5 ps     5
tile   port input     515      51.2   0.059  350    +14.2 / +19.2        -14.7 / -13.1     508
tile   scan hop       28       2.2    0.001  26     +15.9 / +20.2        -16.6 / +4.7      15
tile   global route   90       6.6    0.002  90     +19.4 and up         4 below +5 ps     2
=====  =============  =======  =====  =====  =====  ===================  ================  ======

"Needed" keeps, for each end whose slack without the buffers is below +5 ps, the fewest
of its own path's repair buffers (largest delay first) that bring it to +5 ps, and counts
the union. By that estimate the top's clock tree step needs 2,677 of its 4,965 buffers and
the tile 525 of its 633. The 2,288 buffers that the top would not need have 171.9 um2
(2.3% of the cell area) and 0.086 mW. No end misses +5 ps with all of its own buffers:
the worst is +8.1 ps.

The estimate reads low. Taking the four worst paths of each end in place of the worst
puts 1,171 of the top's ends below +5 ps in place of 1,088, and the greedy union is no
minimum either way. It leaves the split wires in place (wire delay into and out of the
buffers: median 0.2 ps, at most 18.0 ps) and looks at FF only. The same census with the
shift mode's constraints (``scan_en`` held at 1, ``CTS_HOLD_SDC_wallaroo`` and
``CTS_HOLD_SDC_tile`` set to the shift SDCs) timed every end and gave the same tables to
0.1 ps at both levels: the kit's scan flops' hold checks do not depend on SE, and both
modes take 8 ps of hold uncertainty.

The setup repair, counted between the stage databases: at the top's clock tree step 459
new cells (133 buffers), 504 removed and 3,171 resized; after routing 9 resized. At the
tile's clock tree step 56 new (27 buffers), 82 removed, 248 resized; at its global route
7 new, 17 removed, 1,544 resized. The repair's own log counts differ (5,339 resized at
the top's tree step, where one cell can be resized more than once); the log lines are in
``tools/census_logs.txt``.

Recovery candidates
-------------------

Ranked by the estimated saving on sign-off's power figure (TT, the workload). Every
figure is an estimate from this census, not a measured layout.

==  ===============================================  ===========  ==========================================
#   Candidate                                        Saving       Risk to timing and to 1.3's margins
==  ===============================================  ===========  ==========================================
1   Gate each SRAM's clock with its chip enable      about 17 mW  RTL (the SRAM wrapper). The enable reaches
                                                                  a gate ahead of the macro's clock, earlier
                                                                  than the macro's pin today, so its setup
                                                                  at SS must be planned; the SRAMs' clock
                                                                  branches move against the registers.
2   Gate the tiles' ungated registers (FMA pipes,    up to 9.4    RTL and layout of the tile. New gated
    sequencer, port), 1,200 a tile                   mW (eight    branches in the tile's tree move its
                                                     tiles)       insertion, which the top's tree balances
                                                                  against; skew between the levels (20.8 ps
                                                                  at SS against the 30 ps aim) must be
                                                                  planned again.
3   Gate the top's ungated registers: feeder 480,    up to 2.1    RTL. Gates on the feeder's stages add to
    counters 397, SRAM read registers 129 each       mW           the gated stages' spread (17.5 ps at FF,
                                                                  aim 25).
4   No padding at the clock tree step's hold repair  0.09 mW,     Hold at FF: the estimate needs 2,677 of
                                                     172 um2      4,965 and reads low; hold at TT and
                                                                  SS was not measured.
5   Drop the clock gate copies                       below 0.26   The key gates' enable setup falls back to
                                                     mW           about +13.4 ps at SS (run r29, row 1),
                                                                  under the top's 30 ps aim; the ingress
                                                                  moves back towards the mean.
6   Switching of the spine's long wires              unknown,     The nets touching the spine from 20 um up
                                                     at most      have 142.6 mm of wire; holding the buses
                                                     0.76 mW      still when idle is RTL, timing neutral.
7   RVT for LVT and SLVT cells with 30 ps of setup   0.065 mW     Setup at SS on those paths. At SS, where
    slack at SS (top 2,327 cells, tile 2,542)        at TT        leakage is several times larger, it would
                                                                  count more, but sign-off's power is at TT.
8   Fewer SRAM reads per ray (bypass slots)          0 today      Each keyframe RAM reads once per bypass
                                                                  miss, but the Liberty charges every cycle
                                                                  alike, so reads cost nothing until
                                                                  candidate 1 is in; then each of the 92
                                                                  hits saves 16.1 pJ (0.45 mW on the run).
==  ===============================================  ===========  ==========================================

Candidates 1, 2, 3, 6 and 8 would change the RTL. Candidate 1 rests on sign-off's power
table (``power/instances.tsv``, the SRAM rows), the fakeram Liberty's clock pin energy
and the macros' ``ce_in`` activity in the workload run, which the census's SRAM table
gives. Candidate 6 rests on the census's table of long nets and candidate 8 on its SRAM
table and the workload's counters. Candidates 2 and 3 rest on the census's clock gating
table (``build/census/power/LEVEL.txt`` and ``LEVEL/registers.tsv``): the bound takes each
ungated register's clock pin power times the share of cycles in which its output does not
change, so a gate's own power and an enable that is on more often than the output changes
both make it smaller. By module, the tile's ungated registers are the two FMA pipes (407
each, 0.46 mW), the sequencer (223, 0.26 mW) and the tile port (153, 0.18 mW); the top's
are the feeder (480, 0.55 mW), the counters (397, 0.47 mW) and the six keyframe RAMs'
read data registers (129 each, 0.14 mW). The clock gates that exist are enabled in a
median 13.4% (top) and 2.6% (tile) of cycles. Candidate 5's bound is the copies' and their
enable buffers' own power; the gates that stay would drive the copies' registers, so the
saving is smaller.

What was not checked
--------------------

* The census changes nothing, and no candidate was tried.
* The register clock pin split is the split session's, scaled to sign-off's register
  power. Glitch power is not in sign-off's figure (its activity comes from a run without
  cell delays).
* The slack session at SS reads the top's worst setup slack as +29.8 ps against
  sign-off's +36.2 ps, since it uses the project's SDC in place of sign-off's own port
  constraints. Cells near the 30 ps line may fall on either side.
* Leakage by class rests on the mean state leakage of each cell in the TT Liberty.
* The hold census's limits are listed above. The repair's log counts and the stage
  databases differ, and the difference was not traced.
