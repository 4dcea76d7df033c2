=================================
Wallaroo-ITU integration notes
=================================

Wallaroo-ITU is a hard block of 684 x 114 um in ASAP7 that sits between traversal
to its north and intersection to its south. It contains eight copies of the hardened
partition ``tile``, the top logic and seven 256 x 128 SRAMs, runs its core on ``clk`` at
1.0 GHz or 1.1 GHz according to its part, and its AHB-Lite registers on ``hclk`` at
500 MHz. Its ports and registers are given in *Wallaroo-ITU interface* and its design in
*Wallaroo-ITU specification*.

Speed grades
============

From release 1.5 one layout is sold as two parts, the 1.0 GHz part and the 1.1 GHz part.
The masks, pins, netlists and scan chains are the same, and the parts differ only in the
``clk`` period at which they are timed. Each part has a functional mode of its own, and
scan shift serves both:

=======  ======  =========  =========  ==================  =============================
Part     Mode    ``clk``    ``hclk``   Setup uncertainty,  Packaged SDCs
                                       ``clk`` / ``hclk``
=======  ======  =========  =========  ==================  =============================
1.0 GHz  func    1000 ps    2000 ps    30 / 60 ps          ``LEVEL_func_CORNER.sdc``
1.1 GHz  func11  909 ps     2000 ps    27.3 / 60 ps        ``LEVEL_func11_CORNER.sdc``
both     shift   10,000 ps  10,000 ps  300 / 300 ps        ``LEVEL_shift_CORNER.sdc``
=======  ======  =========  =========  ==================  =============================

The hold uncertainty is 8 ps on both clocks in every mode. CORNER is ``slow``, ``typical``
or ``fast``, and section Packaged constraints tells how each SDC is read.

The port budgets keep their shares of the period, so the 1.1 GHz part leaves the logic
outside the block 409 ps at the ray input, 364 ps at the result port and 500 ps at the key
port, against 450, 400 and 550 ps at 1.0 GHz. AHB-Lite keeps 1000 ps of ``hclk`` in both,
and the scan ports 400 ps (``scan_en`` 100 ps) in every mode (*Wallaroo-ITU interface*,
section Port timing). The tile's ports keep 350 ps in and 300 ps out at both grades,
because those budgets come from the spine wire and not from the period (*Wallaroo-ITU
specification*, section Floorplan).

Timing in each mode
-------------------

Both levels are laid out for func11. Synthesis, both levels' placement, clock tree and
repairs read the func11 constraints, and the 1.0 GHz part is then timed on the same
layouts in func. The checks of each mode:

================================================  ======  ======  =====
Check                                             func    func11  shift
================================================  ======  ======  =====
Sign-off timing of each level at SS, TT and FF    yes     yes     yes
Flat timing across the levels at SS, TT and FF    yes     yes     yes
Aims of flat timing reported                      yes     yes     no
Power at TT on the workload                       yes     yes     no
Packaged SDCs against the flow's                  yes     yes     yes
The placed tile's constraint check (CI)           yes     yes     yes
Setup ends by class at SS (``make grade-ends``)   yes     yes     no
================================================  ======  ======  =====

The skew between the levels and the clock groups read clock arrivals only, which no mode
changes, so they run once at each corner, in func (sections Skew between the levels and
Hold repair). The flat aims are +20 ps of setup at SS and +5 ps of hold at FF.

Power of each part
------------------

Sign-off judges power in func11, the mode of the faster part, on the workload run at
0.908 ns (section Workload period). ``make power-10`` gives the 1.0 GHz part's power from
power-only runs in func on the same layouts, with the workload at 1.0 ns. Both are taken at
TT on the held workload, with the same window, SRAM figure, views and vectors.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - Tile
     - Top, the tiles included
   * - 1.1 GHz, sign-off (run r38)
     - 5.562 mW
     - 74.98 mW
   * - 1.0 GHz, release 1.4 (run r35)
     - 4.895 mW
     - 68.56 mW

The 1.0 GHz part's power on the 1.5 layouts is 5.058 mW for the tile and 69.86 mW for
the top at TT on the workload at 1.0 ns (``make power-10``, run r39). Of the tile's 0.67 mW over release 1.4, 0.49 mW is the
clock: release 1.4's tile reads 5.385 mW with the workload at 0.908 ns (run r37). The rest
is the grade's sizing (section Where the power goes).

Views
=====

``make release`` builds the hand-off package of both levels from the routed databases
into ``build/release/``, with a manifest (``release/MANIFEST.rst``) that gives each file's
level, corner or mode, the step that made it, its commit and its SHA-256. The small views
are committed under ``release/tile/`` and ``release/wallaroo/``, and each sign-off run
holds them to a fresh build. The large ones are rebuilt by ``make release`` and compared
by their checksums in the manifest. Two builds of the package from the same databases
gave the same bytes in every file. A GDS stream also holds the dates it was written, so
after the layouts are built again the GDS files differ in their bytes, and ``make
release-gds-compare`` compares them by geometry (two clean builds compared equal).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Contents
     - Where
   * - GDS
     - Each level. The top's has the tiles merged in, as sign-off reads it. The SRAMs are
       the kit's abstracts with no layout, so the chip merges the real macros.
     - ``build/release``
   * - LEF
     - The tile's abstract as the top uses it. The top's abstract for the chip, 684 x 114
       um, with 758 signal pins on M5 at the north and south edge centres, VDD and VSS
       straps on M9, and obstructions over the whole die on every layer.
     - ``release/``
   * - Liberty
     - Each level at SS, TT and FF, each corner written in a session of its own from the
       SDC without ``set_driving_cell``
     - ``release/``
   * - Netlist
     - Synthesized and final Verilog of each level. The top's final netlist holds
       ``tile`` as a cell.
     - ``build/release``
   * - SPEF
     - Each level at each corner. The kit has one set of extraction rules, so the three
       files of a level are identical.
     - ``build/release``
   * - SDC
     - Each level in ``func``, ``func11`` and ``shift``, and the SDC without
       ``set_driving_cell`` that the timing views come from, each with its reference pins
       written out and no file sourced (see Packaged constraints)
     - ``release/``
   * - Scan
     - Each chain's ports, length, clock, order and inversion (``scan/chains.txt``), and
       the shift mode's settings (``*_shift.txt``)
     - ``release/``

Pins
====

All signal pins are on M5 at the middle of the north and south edges. The north edge
holds the 532 pins of the ray input, key port, AHB-Lite, clocks, resets and scan, within
66 um of the middle (x = 276 to 408 um). The
south edge holds the 226 pins of the result port, kept within 40 um of the middle
(x = 302 to 382 um). Each interface has its own region of the north group, from west to
east: the west tiles' scan bits, the ray input, the clocks and resets with the top's own
chains (bits 16 to 20), the key port, AHB-Lite and the east tiles' scan bits.

Release 1.2 keeps every pin where release 1.0.1 placed it, so the chip's floorplan stays
valid. The top's flow places each pin from ``flow/wallaroo/pin_places.tcl``, which
``flow/wallaroo/pin_table.py`` wrote from release 1.0.1's routed top, and the frozen check
of each level's sign-off compares ports, pins, pin order and outline with release 1.0.1's
routed layouts. The tile's pins come from its own script, as before. Release 1.2.1 keeps
release 1.2's pins, and the top's frozen check compares them with the routed 1.2 top.

The pins use every other M5 track (0.096 um). They keep off the tracks on which the
top's M5 supply straps end at the core edge, so a run of pins has gaps, and its mean
spacing is larger than the pitch in the table. The spans are from the first to the last
pin centre.

.. include:: pin_map.rst

The tables come from the routed top of run r13 and the tile's abstract, and are made
again with::

    python3 scripts/pin_map.py --def build/wallaroo/final.def \
        --lef build/tile/views/tile.lef --output doc/pin_map.rst

The chip does not see the tile's pins. They are listed because the top's wires reach
them on M5 from the spine above each tile.

Supply pins
===========

The supply pins are the M9 straps of the block's mesh, a VSS and a VDD strap in every
6 um across the whole width, and the chip connects to them. ``flow/wallaroo/pdn.tcl``
sets them with a width of 2.0 um, a spacing of 1.0 um, a pitch of 6.0 um and an offset
of 2.0 um, which in the routed top of run r13 puts them here:

=====  =====  ======  ==========  ==========  =====================  ==================
Net    Layer  Straps  Width (um)  Pitch (um)  Centres, x (um)        Extent, y (um)
=====  =====  ======  ==========  ==========  =====================  ==================
VSS    M9     114     2.0         6.0         2.54 to 680.54         1.071 to 112.869
VDD    M9     113     2.0         6.0         5.54 to 677.54         1.071 to 112.869
=====  =====  ======  ==========  ==========  =====================  ==================

The M9 straps feed an M8 mesh of the same widths and pitch, which reaches the top's M5
straps and, through via stacks, the M5 straps that are the tiles' supply pins.

The IR analysis assumes bumps until the package fixes them. ``flow/wallaroo/bumps.tcl``
places a square array on a 40 um pitch centred on the die, 17 columns (x = 22 to 662 um)
by 3 rows (y = 17, 57 and 97 um), with 16 um pads. VDD and VSS alternate in a
checkerboard with VDD in the middle, so each rail repeats every 80 um along a row and
shifts by 40 um from one row to the next. Each M9 strap of the bump's net under its pad
becomes a supply point of the analysis (``flow/wallaroo/bumps.toml``):

=====  =====  =============================  ===============================  =========
Rail   Bumps  Sites in the row y = 57 um     Sites in the rows y = 17, 97 um  M9 points
=====  =====  =============================  ===============================  =========
VDD    25     9, x = 22 to 662 um            8 each, x = 62 to 622 um         66
VSS    26     8, x = 62 to 622 um            9 each, x = 22 to 662 um         70
=====  =====  =============================  ===============================  =========

The analysis is static and holds each point at the ideal supply (0.70 V and 0), so the
bumps, the package and the chip's grid above the block are outside it. The static drop
split between the tiles and the top comes from the sign-off runs of the two levels,
each with its own supply points. **Drop figures: see the table in section Power.**

Power
=====

The block has one supply pair, VDD and VSS. The static IR drop budget is 2% per rail
inside the block, split into 0.5% in a tile and 1.5% in the top. The drop in the chip's
grid above the block is outside this budget. Each level is analysed in its own sign-off
run at the workload's power (TT), the tile with ideal supplies at its M5 straps and the
top at the bump points above, and the split check adds the two. From release 1.5 that
power is the 1.1 GHz part's, so the drop is judged at the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - Level
     - Limit
     - Release 1.4, VDD / VSS (run r35)
     - Release 1.5, VDD / VSS
   * - tile
     - 0.5%
     - 0.17 / 0.18%
     - 0.23 / 0.24% (run r38)
   * - top
     - 1.5%
     - 0.67 / 0.93%
     - 0.76 / 1.06% (run r38)
   * - sum
     - 2.0%
     - 0.85 / 1.11%
     - 1.00 / 1.30% (run r39)

In release 1.3 (run r30) the top's peaks lay inside tiles, at mid-height, and the tile's at
clock buffers. So they do in release 1.5 (run r38): the top's VDD peak lies in tile w1 and
its VSS peak in tile e3, both at mid-height, and the tile's at a clock leaf buffer. Both
levels' drops rose over release 1.4's with the 1.1 GHz part's power. The power of each part is given in section Speed grades. Release 1.3 read
96.99 mW at the top and 6.06 mW in a tile on the same workload at 1.0 GHz (run r31).

Each SRAM counts as 2.5 mW in the specification. Its models are the kit's abstracts, not
real macros, so power and IR figures that include them are estimates (see SRAM views).

Workload period
---------------

From release 1.5, sign-off judges power in ``func11``, the mode of the 1.1 GHz grade, and
wants the workload's busiest clock within 1% of that mode's period of 0.909 ns. The design
files' timescale is 1 ns / 1 ps, so the simulator rounds each half period of ``clk`` to a
whole picosecond, and a half period of 454.5 ps cannot be run. The workload run of both
design files is therefore given ``+period_ns=0.908`` (454 ps a half period). Sign-off
appends the first clock's period from the design file as one more ``+period_ns`` after a
run's own arguments, and the testbench takes the first one it finds, so the workload run's
log reads ``clk period 0.908 ns``.

Every other run stays at the design files' 1.0 ns. Sign-off wants some run at the period
that the design file gives, and at 0.908 ns some seeds put a ``clk`` edge and an ``hclk``
edge on the same picosecond, where the order of the two is left to the simulator.

The 1.0 GHz part's power comes from power-only runs of the same layouts in ``func``
(``make power-10``, configurations ``signoff/tile_power10.toml`` and
``signoff/wallaroo_power10.toml``). They name the workload run by its plusargs without
``+period_ns``, so it runs at the 1.0 ns that sign-off appends, and keep the main runs'
corner, window, SRAM figure, views and vectors. The tile runs first, and each tile copy at
the top counts with its figure.

Where the power goes
--------------------

``make power-census`` splits each level's sign-off power into groups, from sign-off's own
instance table and the stage databases of the layout, and sums them back to sign-off's
figure. The main groups, in mW at TT on the workload, for release 1.4 (run r35) and
release 1.3 (run r32):

==========================================  =======  =======  =======  =======
Group                                       Top 1.4  Top 1.3  Tile     Tile
                                                              1.4      1.3
==========================================  =======  =======  =======  =======
Tiles (eight, each its own run)             39.160   48.488   -        -
SRAMs, the Liberty's figure (seven)         2.739    19.872   -        -
SRAMs, the specification's 2.5 mW each      17.500   17.500   -        -
Register clock pins                         2.240    3.613    1.030    1.615
Clock tree buffers and inverters            2.337    2.911    0.962    1.279
Clock gates and their copies                0.605    0.293    0.099    0.087
Registers, clock pins apart                 1.135    1.185    0.689    0.693
Repair buffers of placement                 1.257    1.465    0.330    0.351
Hold buffers, clock tree step               0.057    0.201    0.060    0.060
Other logic, spares, ports, resized cells   1.526    1.467    1.725    1.977
Sum of the groups                           68.555   96.994   4.895    6.061
Sign-off's power figure                     68.557   96.995   4.895    6.061
==========================================  =======  =======  =======  =======

Each SRAM is clocked through a gate on its chip enable, so its clock pin is charged only in
the 3.6% (descriptor) or 10.6% (keyframe) of cycles with an access, and counts 2.73 to
2.92 mW in place of 5.33 mW. In a tile, 40 of its 3,933 registers are left outside a gate,
against 1,200 in release 1.3, and the clock takes 41% of its power against 48%. The top has
343 gates and their copies and 275 ungated registers. The copies cost more than in 1.3
(284 against 188), since the tree builder copies the new gates too. Leakage is 1.3% of the
top's power, and nearly all of it is the SRAMs'.

The 1.5 tile at 0.908 ns (run r37, TT, workload), in the groups of its own power report:

=================================  ======
Group                              mW
=================================  ======
Logic                              2.02
Flip-flops                         1.94
Clock tree                         1.02
Repair buffers                     0.41
Clock gates                        0.11
Hold buffers                       0.07
Sign-off's power figure            5.562
=================================  ======

Of the total, leakage is 23 uW: 18.5 uW in SLVT cells, 2.4 uW in LVT and 2.1 uW in RVT.

Against release 1.4's 4.895 mW at 1.0 GHz the tile takes 0.67 mW more. The faster clock
accounts for 0.49 mW of that, since release 1.4's tile reads 5.385 mW on the workload at
0.908 ns (run r37), and the grade's sizing for the other 0.18 mW: the setup repair with
15 ps in hand raised the SLVT cells from 3.3% to 12.4% of the tile's cells, and the leakage
rose from 8 to 23 uW with them. The census of both 1.5 levels (``make power-census``, run r39) sums to sign-off's
power within 0.01%. In the tile the clock tree takes 1.02 mW, the registers' clock pins
1.15, the registers 0.77, the logic resized at the clock tree step 1.11, the other logic
0.87, the placement's repair buffers 0.38 and the hold buffers 0.07 mW. At the top the
tiles take 44.50 mW (59%), the SRAMs 17.50 by the specification and 2.92 by Liberty, the
clock tree 2.66, the registers' clock pins 2.47, the placement's 3,109 repair buffers 1.37,
the registers 1.26, the other logic 1.09, the 224 clock gate copies 0.40 and the 2,839 hold
buffers 0.07 mW.

Power can be estimated before routing with ``make power-estimate``, which simulates the
workload on the clock tree step's netlist and reads the activity into a session with the
placement's parasitics. On release 1.3 it came within 0.4% of sign-off at both levels, and
on release 1.4 it read 68.38 mW against sign-off's 68.56 (run r34).

Clock arrival at the port registers
===================================

Each port budget counts from the mean clock arrival at the block's registers, not from
the clock pin. The mean arrival in release 1.3, from the sign-off run of run r30 (the
release layout), and the largest spread of the port registers around it that sign-off
measured (bound 50 ps):

========  ==========  ==========  ==========  ============================
Clock     SS (ps)     TT (ps)     FF (ps)     Port registers within (ps)
========  ==========  ==========  ==========  ============================
``clk``   441         323         254         32.3
``hclk``  185         129         97
========  ==========  ==========  ==========  ============================

These are times after the edge at the clock pin. The core clock's insertion is large
because the top's tree is balanced against the tiles' own tree (about 200 ps at SS in
their views). The sign-off's bound on the spread is 5% of the period, 50 ps for ``clk``
and 100 ps for ``hclk``.

With t the mean arrival from this table, T the period and b the share of the period that
belongs outside the block, a neighbour must meet:

* at an input, new data may reach the pin from t after the launching edge and must have
  reached it by t + b T,
* at an output, the block changes the pin no earlier than t and no later than
  t + (1 - b) T after the launching edge.

The windows that follow, in ps after the launching edge at the clock pin:

===============  =====  ====  ================================  ================================
Group            Clock  b     Input settles by (SS, TT, FF)     Output valid from, until (SS)
===============  =====  ====  ================================  ================================
Ray input        clk    45%   891, 773, 704                     441 to 991 (``ray_in_ready``)
Result           clk    40%   841, 723, 654 (``result_ready``)  441 to 1041
Key port         clk    55%   991, 873, 804                     441 to 891 (``key_ready``)
AHB-Lite         hclk   50%   1185, 1129, 1097                  185 to 1185
===============  =====  ====  ================================  ================================

At TT and FF the output windows start at 323 and 254 ps (``clk``) and 129 and 97 ps
(``hclk``) and keep their lengths. Release 1.2.1's windows started at 435, 314 and 245 ps
(``clk``) and 220, 153 and 117 ps (``hclk``), so a neighbour timed against 1.2.1 sees the
``clk`` windows 6 to 9 ps later and the ``hclk`` windows 20 to 35 ps earlier. The result input ``result_ready`` has the least hold
margin. With the sign-off's driver (BUFx4) it holds by 6.2 ps or more at FF (r13), and
by 2.0 ps in flat timing, where the mean arrival also counts the tiles' registers. The
timing views have no driver on the port, and there it misses hold by up to 10.5 ps (SS)
against a change at t. A neighbour must therefore keep ``result_ready`` steady until
11 ps after t.

The same rules hold for the 1.1 GHz part with T = 909 ps, so its windows close earlier by
the share b of 91 ps. The mean arrivals of release 1.5's layouts, the same in every mode
(run r38):

========  ==========  ==========  ==========  ============================
Clock     SS (ps)     TT (ps)     FF (ps)     Port registers within (ps)
========  ==========  ==========  ==========  ============================
``clk``   480.3       351.0       275.8       30.8
``hclk``  165.7       112.9       83.9        4.7
========  ==========  ==========  ==========  ============================

The latest ``clk`` port register is the west spine's center return register
(``u_spine_west.center_ret_data[100]``, 511.0 ps at SS). In func11 sign-off bounds the
spread at 5% of 909 ps, 45.5 ps.

Packaged constraints
--------------------

The package holds an SDC for each level, mode and corner. The one layout is sold as two
parts, and each part is timed with its own functional mode:

==========  ======================================  ==========================================
Mode        Serves                                  SDCs in ``release/LEVEL/``
==========  ======================================  ==========================================
``func``    the 1.0 GHz part (``clk`` 1000 ps)      ``LEVEL_func_CORNER.sdc``
``func11``  the 1.1 GHz part (``clk`` 909 ps)       ``LEVEL_func11_CORNER.sdc``
``shift``   scan shift of both parts (100 MHz)      ``LEVEL_shift_CORNER.sdc``
views       the Liberty views, written from func    ``LEVEL_views_CORNER.sdc``
==========  ======================================  ==========================================

CORNER is ``slow``, ``typical`` or ``fast``. ``hclk`` runs at 2.0 ns in both functional
modes. Each SDC is read in a timing session of its own corner, with the release netlist,
that corner's Liberty files (the SRAM's one typical view at every corner, and at the top
also the tile's view of the corner from the package) and that corner's SPEF, and with the
clocks propagated, as sign-off does:

======  ===================================================================
Corner  Read with
======  ===================================================================
SS      SS cell libraries, ``tile_slow.lib`` at the top, ``LEVEL_slow.spef``
TT      TT cell libraries, ``tile_typical.lib`` at the top, ``LEVEL_typical.spef``
FF      FF cell libraries, ``tile_fast.lib`` at the top, ``LEVEL_fast.spef``
======  ===================================================================

The views SDC of a corner is the functional one of that corner without
``set_driving_cell``, for timing views. An SDC read at another corner loads without a
warning, but its port delays then count from a register that lies off that corner's mean,
and a port slack can move by several picoseconds (4.2 ps in the planted fault below).

The flow's SDCs in ``constraints/`` source the sign-off helper and take the clock and
reference pin of every port delay from its ``at_mean_arrival``. With one corner loaded, as
in each sign-off session, it returns the clock pin of the register whose arrival lies
nearest that corner's mean. On our layouts that is another register at every corner.
``make release`` therefore reads each flow SDC in an OpenSTA session of one corner with
only the release netlist, the corner's Liberty files and its SPEF, and writes the pin that
the helper returns there into every port delay, with the mean arrival in a comment.
Nothing else differs from the flow's text. For example, the top's ray input at SS reads::

    set_input_delay -clock clk -reference_pin [get_pins {u_key_even_row1.read_data[31]$_DFFE_PP_/CLK}] -max [expr {0.45 * $clk_period}] $ray_inputs ;# mean clk arrival 457.1 ps (slow)

The reference pins on the layouts of release 1.1 (the build of r18):

========  =====  ======  =====  ===========================================================  =================
Level     Mode   Corner  Clock  Reference pin                                                Mean arrival (ps)
========  =====  ======  =====  ===========================================================  =================
tile      func   SS      clk    ``u_scratch.g_context[0].g_word[1].stored[15]$_DFF_P_/CLK``  206.4
tile      func   TT      clk    ``u_fma0.s1_top_exponent[7]$_DFFE_PP_/CLK``                  145.6
tile      func   FF      clk    ``u_scratch.g_context[0].g_word[9].stored[15]$_DFF_P_/CLK``  111.8
tile      shift  SS      clk    ``g_second_pipe.u_fma1.s1_addend[3]$_DFFE_PP_/CLK``          204.2
tile      shift  TT      clk    ``g_second_pipe.u_fma1.s1_product_sum[42]$_DFFE_PP_/CLK``    144.7
tile      shift  FF      clk    ``u_fma0.s3_exponent[1]$_DFFE_PP_/CLK``                      111.6
wallaroo  func   SS      clk    ``u_key_even_row1.read_data[31]$_DFFE_PP_/CLK``              457.1
wallaroo  func   SS      hclk   ``u_regs.counts[89]$_DFFE_PP_/CLK``                          203.7
wallaroo  func   TT      clk    ``u_dispatch.record[990]$_DFF_P_/CLK``                       333.6
wallaroo  func   TT      hclk   ``u_regs.counts[183]$_DFFE_PP_/CLK``                         142.0
wallaroo  func   FF      clk    ``u_feeder.g_stage[2].payload_q[73]$_DFF_P_/CLK``            262.6
wallaroo  func   FF      hclk   ``u_regs.counts[121]$_DFFE_PP_/CLK``                         107.7
wallaroo  shift  SS      clk    ``u_feeder.u_time_fma.s3_normalized[16]$_DFFE_PP_/CLK``      458.7
wallaroo  shift  SS      hclk   ``u_regs.transfer_address[4]$_DFFE_PP_/CLK``                 205.2
wallaroo  shift  TT      clk    ``u_feeder.stage_write[5]$_DFFE_PP_/CLK``                    334.7
wallaroo  shift  TT      hclk   ``u_regs.transfer_address[2]$_DFFE_PP_/CLK``                 140.0
wallaroo  shift  FF      clk    ``u_desc_ram.read_data[30]$_DFFE_PP_/CLK``                   263.3
wallaroo  shift  FF      hclk   ``u_regs.captured_in_reset$_DFFE_PP_/CLK``                   103.9
========  =====  ======  =====  ===========================================================  =================

These means are the helper's, over every register that it ranks. For ``clk`` at the top
they lie 7 to 8 ps below the clocks check's figures in the table above (457.1 against 465
ps at SS), and for ``hclk`` within 1 ps of them. The release stops if a packaged SDC still
sources a file or calls the helper, if it names a pin, port or cell that the release
netlist lacks, or if OpenSTA sees no rising clock edge at one of its reference pins.

The tile's Liberty views are still written in its flow from ``constraints/tile_func.sdc``
without ``set_driving_cell``, and the top's from the packaged views SDC of the same corner.
A timing model leaves the port delays out, so the six Liberty files kept release 1.1's
checksums when the pins changed. The report of the top's view session at SS did move. Its
worst setup went from +19.2 to +38.7 ps, because the output ``key_ready`` now counts from a
pin that shares more of its launching register's clock path (45.5 ps of reconvergence
credit), and its worst hold on ``result_ready`` went from -8.6 to -9.8 ps.

Shift mode
^^^^^^^^^^

In the shift mode ``scan_en`` holds every clock gate open. OpenSTA passes no rising edge
through such a gate, so a register behind one has no clock there, and a port delay that
counts from it is dropped without a warning. The helper ranks only the registers that the
session sees clocked, so in an OpenSTA session the shift SDCs count from registers that no
gate drives. Up to release 1.1 the pins were chosen in the layout tool, which does pass
the edge, and its session had to cut the gates' arcs first. The same limit leaves the gated
registers' own paths untimed in an OpenSTA session in shift mode, so the shift figures
below cover the port paths of ungated registers only. Sign-off times the gated registers
too.

Check in a timing session of their own
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make release-sdc-check`` reads each packaged SDC in a fresh OpenSTA session of its mode
and corner, with the release netlist, that corner's Liberty files and SPEF and nothing else,
and fails on any name that is not found. The same session with the flow's SDC, which
sources the helper, gives the figures to compare. The target fails where a worst port
slack of the two differs by more than 1 ps. On the layouts of release 1.1 (the build of
r18), in ps, with the largest of the four differences (packaged minus flow SDC) for release
1.1's package and for the per-corner one:

========  =====  =======  ==========  ==========  ==========  ==========  =========================  ==========
Level     Mode   Corner   Setup from  Setup to    Hold from   Hold to     Largest difference,        Per corner
                          inputs      outputs     inputs      outputs     release 1.1
========  =====  =======  ==========  ==========  ==========  ==========  =========================  ==========
tile      func   slow     +137.59     +410.52     +36.51      +122.32     +0.81 (hold from inputs)   0.00
tile      func   typical  +289.35     +464.81     +22.77      +75.97      -0.66 (setup from inputs)  0.00
tile      func   fast     +372.88     +496.28     +12.02      +50.50      -0.13 (hold to outputs)    0.00
tile      shift  slow     +8872.31    +9219.37    +36.79      +122.04     -0.31 (setup from inputs)  0.00
tile      shift  typical  +9020.69    +9285.27    +22.33      +76.42      +0.07 (setup from inputs)  0.00
tile      shift  fast     +9103.54    +9320.96    +12.31      +50.21      -0.40 (setup to outputs)   0.00
wallaroo  func   slow     +32.91      +75.96      +23.74      +135.21     +1.10 (hold from inputs)   0.00
wallaroo  func   typical  +144.34     +179.60     +15.12      +86.33      +1.14 (setup from inputs)  0.00
wallaroo  func   fast     +205.21     +236.30     +9.60       +58.68      -0.39 (hold from inputs)   0.00
wallaroo  shift  slow     +926.29     +3857.53    +25.22      +132.52     -1.86 (hold to outputs)    0.00
wallaroo  shift  typical  +951.11     +3959.99    +16.97      +87.02      +1.28 (setup to outputs)   0.00
wallaroo  shift  fast     +963.32     +4017.74    +9.52       +60.62      +1.04 (hold from inputs)   0.00
========  =====  =======  ==========  ==========  ==========  ==========  =========================  ==========

Release 1.1's package had one SDC for each mode, whose pins the layout tool had chosen with
all three corners loaded. It failed on eight of the 48 figures, all at the top (release
1.0.1's on two), by up to 1.86 ps. The mean arrival of a pin does not settle a figure
alone: the timer also credits the clock path that the reference pin shares with the
register at the other end, so two pins with nearly the same arrival can give port slacks
apart by more than 1 ps. With a package for each corner the pins are the helper's at every
mode and corner, and all 48 figures equal the flow SDC's. The check was seen to fail on a
planted fault (``make fault-release-sdc-corner``). The top's fast functional SDC with the
slow corner's pins differed from the flow's by -4.21 ps (setup from the inputs), +4.21 ps
(setup to the outputs), +2.56 ps (hold from the inputs) and -0.84 ps (hold to the outputs).

Sign-off extracts its own parasitics and picks its own pins in each session, the same in
both modes (``timing/MODE/CORNER/effective.sdc`` of each run), and none of them is a
packaged SDC's. It also clocks the gated registers in shift mode, so the shift mode's setup
to the tile's outputs is 78 to 94 ps higher in the OpenSTA session, where the register
before ``scan_out[1]`` that is worst in sign-off is not timed. Apart from that, sign-off's
figures for the same paths in r18 differ from the packaged SDCs' by up to 4.59 ps (top,
shift mode, hold from the inputs at TT), against 5.10 ps for release 1.1's package. A
figure from the inputs is compared only where sign-off's worst path of all starts at an
input.

Skew between the levels
=======================

The tile's port budgets (350 ps in, 300 ps out, at both grades) allow 40 ps of skew
between a spine register and the tile register at the other end of the wire, and the
project aims at 30 ps. The level-clocks check measures every such pair in a flat session
of both netlists, at SS, TT and FF. It reads clock arrivals alone, and ``func11`` differs
from ``func`` only in the period and the setup uncertainty, so it runs in ``func``. The
flat-timing check runs in ``func``, ``func11`` and ``shift`` at each corner, and reports
the aims of +20 ps setup at SS and +5 ps hold at FF in both functional modes.

Tile pair clocks
----------------

The top's tree reaches each tile's clock pin by the insertion delay in the tile's Liberty
view. Since release 1.4 most of the tile's registers sit behind gates, and its views give
about 217 ps at SS (run r34), so a tree left to itself clocks the tiles' port registers
before the spine registers. Each tile pair therefore has its own BUFx5 leaf, moved between
the pair's two clock pins, and three pairs a BUFx6f beside the leaf that drives only its
input (``flow/wallaroo/tile_clocks.tcl``). A weaker leaf would break the 60 ps clock slew
aim on the pair's wire.

Two things changed for the 1.5 layouts:

* The tree builder put w1 and w0 on two leaves. The script now gives a pair whose pins
  lie on other leaves, or whose leaf drives other loads, a leaf of its own from the same
  net, and removes a leaf that is left with no load.
* The BUFx6f in front of the east far pair (e3 and e2) moved to the west far pair (w3 and
  w2), so the near pairs and the west far pair have one. With release 1.4's setting, the
  east far tiles' port registers came 4 to 40 ps after the middle spine stage at SS, and
  level clocks read 40.1 ps, over the bound, while the west far tiles sat up to 24 ps early
  (run r37).

Run r37 laid out the 1.5 top eleven times, a1 to a11, and the release layout is a11 (the
flow of a4 with the scan stitch's strip fix and a slew repair on the final routes). The
largest skew between the levels on the layouts that moved it, in ps, against the bound of
40 ps at every corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - SS
     - TT
     - FF
   * - Release 1.4 (run r35), tiles early
     - 32.1
     - 27.9
     - 28.4
   * - a1, 1.4's top settings on the 1.5 tile (run r37)
     - 41.6
     - 34.2
     - 30.2
   * - a2, early ``scan_en`` tree and pair leaf (run r37)
     - 40.1
     - 27.5
     - 23.9
   * - a3, pair delays moved (run r37)
     - 29.1
     - 23.1
     - 24.9
   * - a4, a3 at IDENT 0x06 (run r37)
     - 31.1
     - 31.2
     - 30.4
   * - a11, the release layout (run r37)
     - 31.0, ``u_spine_west.center_ret_data[100]`` to ``u_tile_w0/u_port.ret_data[100]``
     - 25.7
     - 23.6

On a11 the largest skew at every corner lies between the west spine's center return
register and tile w0's return register, whose clock comes 31.0 ps earlier at SS, 1.0 ps
over the aim of 30 ps. The spine registers that face w0 and w1 are clocked up to 511.0 ps
at SS, the latest of the top's clk registers, while the port registers of those two tiles
lie within 477.9 to 482.8 ps. a4 changed only the revision byte's two tie cells against
a3, yet its placement and tree came out different, and the pair delays chosen on a3 were
kept.

Flat timing across both levels on a11 reads +17.90 ps of setup at SS and +5.45 ps of hold at
FF in ``func11``, and +56.15 ps and +5.45 ps in ``func`` (run r37, on sign-off's parasitics
of the layouts). Release 1.4's layouts read -49.8 ps and +4.9 ps in ``func11`` (run r37).
The ``func11`` setup misses the aim of +20 ps by 2.1 ps, at ``scan_en`` into the SE pin of
``clone_2_u_regs_u_copy_gate_u_icg``, a copy of the fabric's copy gate. The ``scan_en``
crossing bounds that path to one core period counted from the clk mean. Into the tiles the
flat ``func11`` setup at SS is +30.60 ps, and out of them +126.26 ps.

The skew between the levels moves by 10 to 40 ps from one layout to the next, because every
new placement or tile moves the tree. The pair delays above are set for the 1.5 layouts
only, and a later base needs them chosen again.

``scan_en`` trees
-----------------

``scan_en`` is timed in the functional modes too, with 100 ps outside the block, and it
reaches the SE pin of every scan flop and clock gate. At the end of the main ``scan_en``
tree two groups of loads missed the 909 ps of ``func11``, so each level gives them shallow
trees of their own on the port's net, ahead of the main tree:

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Level
     - Loads and buffers
     - Why
   * - tile
     - The 74 clock gates, on five BUFx6f
     - A gate's clock arrives early in the tree and its enable setup is long. At the end of
       the tree the gates gave the tile's ``scan_en`` pin 277 ps of setup at the top, so the
       top's ``scan_en`` to the far tiles missed.
   * - top
     - The fabric's flops and every clock gate, 278 loads on 18 BUFx6f
     - The fabric's ``scan_en`` paths are bounded within one core period, and the gates'
       enables have the same long setup. At the end of the tree they missed ``func11`` at
       SS by up to 15 ps (4 ends on layout a1).

Each buffer drives at most 16 loads. The other flops keep the main tree.

Clock plan before routing
-------------------------

``make clock-plan`` runs the flat sessions of level-clocks, flat-timing and clock-groups on
the clock tree step's database, before routing. It used to take the placement's estimate
of the wires, with the clock wires on M5. That estimate missed the router's detour of the
east trunk, and on release 1.4 it read 15.7 ps of skew at SS where sign-off read 32.1 ps.
The plan now routes the database globally, as the flow does, and estimates the clock nets
from those routes with the extraction rules and sign-off's cut resistances. Every other net
keeps the placement's estimate, and the two are merged. The global routes' estimate alone
gave the spine's long inverter chains 25 to 35% more capacitance than extraction and read
-103 ps of flat setup at SS.

On release 1.4's clock tree database the corrected plan reads the skew between the levels as
33.7 / 27.7 / 26.6 ps at SS / TT / FF, against sign-off's 32.1 / 27.9 / 28.4 ps after
routing, and flat ``func`` setup at SS as +37.3 ps against +33.5 ps (run r37). It was not
run on release 1.5's clock tree database, since the 1.5 layouts were judged routed, on
sign-off's parasitics (run r37).

Hold repair
===========

The top repairs hold twice, at the clock tree step on the placement's estimate and after
detailed routing on extracted wires.

At the clock tree step (``flow/wallaroo/cts_repair.tcl``) setup is repaired first, then
hold at FF to 12 ps, only at ends below that margin, with the kit's delay cells (HB1xp67 to
HB4xp67) free for this step alone. The margin is the 5 ps aim plus 7.2 ps, the difference
between this step's estimate and sign-off's parasitics that 98% of the ends near the
margin stay within on release 1.3's layout (``make hold-margin``: median +0.2 ps, 99%
+9.1 ps, max +18.7 ps). Release 1.3 padded every end to 20 ps and added 4,965 buffers
(391 um2) there. A delay cell does the work of a chain of two or three small buffers on a
port input.

After routing (``flow/wallaroo/hold_repair.tcl``) the top first repairs setup at SS to
30 ps, sizing cells and adding buffers but moving and removing none, since only the nets of
new and resized cells are routed again. It then repairs hold at FF to 11 ps, keeping 10 ps
of setup at SS, and buffers only the ends below that margin. That margin is the 5 ps aim,
5 ps for the reference pin and 1 ps more: with both corners loaded, the constraints pick
one reference pin for the port delays at both corners, and at FF that pin lay up to 5 ps
later than the one sign-off picks (run r29). From release 1.5 both repairs read the
``func11`` constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Hold buffers of the top
     - Release 1.5, a11 (run r37)
     - a4 (run r37)
     - Release 1.4
     - Release 1.3
   * - Clock tree step
     - 2,630 (25 + 2,605)
     - 2,878
     - 2,586
     - 4,965
   * - After routing
     - 209 (1 + 208)
     - 200
     - 393
     - 23
   * - All
     - 2,839
     - 3,078
     - 2,979
     - 4,988

The 1.5 counts are taken from the DEF and the repair logs, each step's two repairs apart.
The project's budget is 3,000 buffers, and a11 keeps 161 under it. With 1.4's margins the
tree step takes 44 more than in 1.4 and the repair after routing 184 fewer. The count moves
with placement: a3 took 2,977, a4 3,078 and a7, whose placement a11 keeps, 2,839. By unit
(not counted on a11), a3's buffers lie in the feeder (1,487, of them 701 on the stage
payloads and 357 on the bypass slot rows), the ingress (866) and dispatch (117), and 507
elsewhere. In the ingress, 479 lie on paths into the ray entries, 456 on paths into the key
entries and 225 on the ``ray_in_data`` port nets; a buffer can count in more than one of
these.

The feeder's worst hold path is a shift from one stage to the next, stage 3 to stage 4 at
FF (path report of layout a2). The capturing stage's gate sits higher in the tree, with
three buffer levels below it, and clocks its registers 50 ps after the launching stage's
gate copy, so the shift needs its hold buffers. In release 1.4 the one end below 5 ps was
also a shift of the feeder, from stage 2 to stage 3 (+4.9 ps at FF, run r35). On the release
layout the top keeps +5.4 ps of own hold at FF in both ``func`` and ``func11`` (run r38),
at a feeder stage's write into a keyframe SRAM (``u_feeder.g_stage[10].payload_q[7]`` to
``u_key_even_row1.u_macro/wd_in[7]``), so no shift between stages is the worst end any
more.

The clock groups, against the mean of the clk registers (``make clock-groups`` on a
sign-off run's parasitics, in ``func`` only since no mode moves a clock arrival). The aims
are 5 ps for the ingress at every corner and 25 ps for the feeder's stages at FF:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.4, SS / TT / FF (run r35)
     - a3, SS / FF (run r37)
     - Release 1.5, a11, SS / TT / FF (run r37)
   * - Mean of the clk registers
     - 495.2 / 362.1 / 285.1 ps
     - \-
     - 480.3 / 351.0 / 275.8 ps
   * - Ingress registers, mean against it
     - +4.7 / +3.3 / +2.6 ps
     - +4.8 / +4.7 ps
     - +5.9 / +4.6 / +3.8 ps
   * - Feeder's 11 gated stages, spread of means
     - 15.9 / 18.1 / 18.0 ps
     - 11.4 / 10.4 ps
     - 9.5 / 10.7 / 11.6 ps

On a1, with 1.4's top settings, the ingress read +12.6 ps at SS and missed its aim. a3 met
it at SS and FF, and a4 missed it again (+8.0 ps at SS) with the same flow on another
placement. On a11 it is missed at SS by 0.9 ps and met at TT and FF. The feeder's stages
lie well within their aim at every corner. The ingress entries' gates open whenever a push
could land in the entry, from registers only, where release 1.3's opened on the port's
valid: that enable came with 55% of the period as input delay into a gate clocked about
170 ps ahead of its registers, and the clock gate copies that mended its setup moved the
ingress late. The copies stay, since a tree without them ends the west near leaf on more
than its pair.

The feeder's stage gates
------------------------

The feeder's shifts take a large share of the hold buffers: in a4 about 855 of the 3,078
ended at the stages' payload registers (run r37). In release 1.4 the gates of stages 2, 3,
6 and 8 were copied by the tree builder, and 20 of the copies hung from the east half of the
tree, whose trunk into the center the router lengthened. So the stage 2 to 3 shift kept
only +4.9 ps of hold at FF.

A flow change hangs every copy of a stage's gate from one half of the tree. Tried on a
layout of release 1.4's placement (run r37), it gave:

====================================  ==========  ===========  ============
Layout of 1.4's placement             Own hold    Own setup,   Hold buffers
                                      FF (ps)     ``func``,
                                                  SS (ps)
====================================  ==========  ===========  ============
Release 1.4                           +4.9        +37.9        2,979
Copies on one half                    +6.8        +32.7        2,559
Copies on one half, emptied tree      +5.6        +29.2        2,634
buffers removed
====================================  ==========  ===========  ============

The stage 2 to 3 shift rose to +47.8 ps there. The change is not in release 1.5: it came
after the 1.5 layouts had been chosen, and every change of the tree moves the skew between
the levels and the ingress by 10 to 40 ps, which would have meant choosing the pair delays
again. It is the first change for the next base, with the pair delays and the clock groups
checked again on its layout.

Timing exceptions
=================

Each exception bounds a crossing or an asynchronous input. The sign-off lists the
endpoints that each one covers (run r17, timing audit at SS, on the top of release 1.1):

=============================================  ======  ========  ==========================================
Exception                                      Mode    Covers    Reason and scheme
=============================================  ======  ========  ==========================================
``set_max_delay 1000`` from ``rst_n``,         both    2 each    Each reset pin feeds only the first stage
``hresetn``, and ``set_false_path -hold``                        of its two-flop synchronizer (crossing
                                                                 scheme reset)
``set_max_delay 1000`` from ``clk`` to         func    416 each  Two-flop synchronizers for STATUS.BUSY,
``hclk``, and ``set_false_path -hold``                           the acknowledge and the core reset; the
                                                                 counter copy held still by the handshake
                                                                 (scheme qualified); and the SE pins of the
                                                                 fabric chain's registers, which ``scan_en``
                                                                 reaches from its ``clk`` delay. The core
                                                                 reset crosses as the AND of the
                                                                 synchronized core reset and the two
                                                                 spines' release flops, three ``clk``
                                                                 cycles behind it. With ``rst_n`` held low
                                                                 for its minimum length and then high until
                                                                 the ports are ready, its inputs never
                                                                 switch in opposite directions, so it
                                                                 cannot glitch.
``set_max_delay 1000`` from ``clk`` to         shift   195 each  As in func, without the SE pins, which
``hclk``, and ``set_false_path -hold``                           case analysis holds at 1
``set_max_delay 1000`` from ``hclk`` to        both    5 each    Two-flop synchronizers for the request,
``clk``, and ``set_false_path -hold``                            both CONTROL bits, the fabric reset and
                                                                 the COUNT_CLEAR toggle
``set_case_analysis 1`` on ``scan_en``         shift   none      Shift mode
=============================================  ======  ========  ==========================================

That is 13 exceptions over 1,250 endpoints of 66,764 in all (r17). Release 1.1 added six:
the first stage of the clear's synchronizer under the ``hclk``-to-``clk`` bound in each
mode (twice, for the max delay and the hold false path), and the SE pin of the toggle,
a new register of the fabric chain, under the ``clk``-to-``hclk`` bound in func mode
(twice again). Release 1.0.1 had 1,244 of 66,747 (r13, r16). Until r13 ``scan_en``
also had an input delay on ``hclk``, which put the SE pin of every ``clk`` register under
the ``hclk``-to-``clk`` bound, 24,882 endpoints in all. The crossing check of the
sign-off proves that each listed crossing has its scheme's structure, and the handshake
run of the testbench exercises the counter copy at every clock phase. The tile has one
exception, a ``set_case_analysis`` in its shift mode, and no endpoint under a path
exception. In ``func11`` the rows that apply in func hold with the bounds at the mode's period,
909 ps in place of 1000 ps.

Bit-sliced datapath
===================

In the tile, the capture and return registers, the output register, the scratch words,
the operand registers and the result and seed registers are placed by script in 32 bit
columns of 31 sites (1.674 um), in bit order. After routing, the routed-tile check finds
all 2,920 scripted registers in their columns (port 384, output 216, scratch 2,032,
operands 192, results 96), their centres at most 0.162 um from their column's centre,
and the tile meets every target (run r13)::

  PASS  utilization 61.01% (3097.2 um2 of 5076.6 um2 of rows, taps included, fill and decap left out), band 56 to 64%
  PASS  bit columns: 2920 registers in their columns of 1.674 um (port 384, output 216, scratch 2032,
        operands 192, results 96), centres at most 0.162 um from their column's centre
  PASS  register count: 2920 in the routed tile, 2920 placed by the column script

Register map
============

The registers are 32 bits wide at byte offsets on ``ahb_haddr[11:0]`` and are reached
only with ``ahb_hsize`` = 2. The details are in *Wallaroo-ITU interface*, sections
Registers, Counters and AHB-Lite behaviour.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 22 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - IDENT
     - RO
     - 0x49545507
     - Bits 31:8 0x495455, bits 7:0 the layout revision (0x06 for the 1.5 base, 0x07 for
       release 1.5.1, its first metal-only revision; *Wallaroo-ITU interface*, section
       Registers)
   * - 0x004
     - CONTROL
     - RW
     - 0x00000003 (fabric reset only)
     - Bit 0 BYPASS_EN, bit 1 COUNT_EN, bit 2 COUNT_CLEAR (write 1 to clear all six
       counters; reads 0). Other bits read 0 and ignore writes.
   * - 0x008
     - STATUS
     - RO
     - see *Wallaroo-ITU interface*, section Registers
     - Bit 0 CORE_RESET, bit 1 BUSY. Other bits read 0.
   * - 0x010
     - RAYS_IN
     - RO, core
     - 0 (core reset or COUNT_CLEAR)
     - Ray handshakes
   * - 0x014
     - RESULTS_OUT
     - RO, core
     - 0 (core reset or COUNT_CLEAR)
     - Result handshakes
   * - 0x018
     - KEY_WRITES
     - RO, core
     - 0 (core reset or COUNT_CLEAR)
     - Key handshakes
   * - 0x01C
     - BYPASS_HITS
     - RO, core
     - 0 (core reset or COUNT_CLEAR)
     - Rays whose keyframe reads a bypass slot skipped (descriptor hits are not counted)
   * - 0x020
     - SINGULAR
     - RO, core
     - 0 (core reset or COUNT_CLEAR)
     - Results delivered with the singular bit set
   * - 0x024
     - STALL_CYCLES
     - RO, core
     - 0 (core reset or COUNT_CLEAR)
     - ``clk`` cycles with ``ray_in_valid`` high and ``ray_in_ready`` low while the core
       is out of reset

The six counters are 32 bits wide and wrap, count only while COUNT_EN is 1, and are read
as a copy in ``hclk``. *Wallaroo-ITU interface*, section Counters, gives the copies' age
and what a write of 1 to CONTROL.COUNT_CLEAR does. The clear crosses into ``clk`` as a
toggle through a two-flop synchronizer (section Timing exceptions). Writes to RO registers
are ignored with OKAY. An unmapped address, a size other than 32 bits, or any access to a
counter while STATUS.CORE_RESET is 1 gets the two-cycle ERROR response and has no effect.
Every other transfer completes with OKAY and no wait state, except just after ``hresetn``
rises (*Wallaroo-ITU interface*, section AHB-Lite behaviour).

Reset sequencing
================

At power-up both resets must be held low with both clocks running, ``rst_n`` for at
least 32 ``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles. Once released,
``rst_n`` must stay high until ``ray_in_ready`` and ``key_ready`` have risen. The resets may
be released in either order, and later each may be applied alone.

After ``rst_n`` rises, ``ray_in_ready`` and ``key_ready`` rise six or seven ``clk``
cycles later. The SRAMs are not cleared by reset, so a descriptor or keyframe must be
written before a ray uses it. A core reset alone drops key writes still inside the
unit, and keys written shortly before it must be written again. Counter reads answer
ERROR until STATUS.CORE_RESET is 0.

What the block expects of its neighbours
========================================

Traversal sends rays on the ray input. The block takes one ray per cycle into a
two-entry buffer and sustains one ray every 5 cycles, so in a long stream
``ray_in_ready`` is low most of the time. ``ray_in_ready`` comes from a register.

Intersection takes results on the result port in the order the rays were accepted.
``result_valid`` and ``result_data`` come from registers and hold until
``result_ready``, which the block samples each cycle. A low ``result_ready`` backs
up through the block to ``ray_in_ready`` and ``key_ready`` without loss.

Instance fetch writes descriptors and keyframe rows on the key port. It is far from the
block, so it gets 55% of the period outside. ``key_ready`` comes from a register. A ray
sees exactly the key writes accepted before it, with a ray of the same cycle first.
Traversal must therefore not send a ray that needs a key until instance fetch's write of
that key has been accepted.

The fabric reaches the registers over AHB-Lite with no wait states, except the two-cycle
ERROR response and the wait of a transfer that starts just after ``hresetn`` rises
(*Wallaroo-ITU interface*, section AHB-Lite behaviour).

SRAM views
==========

The seven memories are instances of the kit's ``fakeram_256x128``. The top's sign-off
configuration names the macro with its simulation model only, so the layout, timing and
power take the kit's own views:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - What the block uses
     - What follows
   * - LEF
     - The kit's abstract, 16.72 x 84.0 um, pins on M4 along one long edge,
       obstructions on M1 to M4
     - No layout exists. The top's DRC and LVS take the macro as a black box of its LEF
       pins (run r10), and the chip must merge the real macro.
   * - Liberty
     - One file with a single typical condition (0.7 V, 25 C), which serves the SS, TT
       and FF corners alike
     - Both SDCs (``func`` and ``shift``) derate the macro's own arcs by 10% each way
       (early 0.90, late 1.10) at every corner, against 5% on other cells and on all
       wires. Sign-off marks every path that touches the macro as an estimate.
   * - Power
     - ``macro_mw.fakeram_256x128 = 2.5`` in the top's locked limits
       (``signoff/wallaroo.limits.toml``), and the Liberty's own power tables
     - See below

The specification counts each SRAM as 2.5 mW. The sign-off adds that figure to what the
Liberty gives rather than using it in its place: in run r32's census of release 1.3, its
instance table gives each SRAM 2.82 to 2.85 mW from the Liberty (19.87 mW for the seven),
and its power figure is the table's sum plus 7 x 2.5 mW plus the eight tiles' own runs,
within 0.001%. Each SRAM then counts as about 5.33 mW in the power and IR figures. Of the
Liberty's share, 2.69 mW is the clock pin's 1.345 pJ an edge, charged on every cycle.

Scan and test mode
==================

The block has 21 scan chains of SDFH flip-flops (``scan_in[20:0]``, ``scan_out[20:0]``).
In the shift mode both clocks run at 100 MHz and ``scan_en`` is high, which also opens all
clock gates. ``scan_en`` must be 0 in functional mode. SDFH has only an inverted output,
so a chain returns its data inverted or not according to the inversions along it. The
chain files in the release package (``release/<level>/scan/chains.txt``) give every
flop's position and the inversion before and after it.

=========  ==================  =====  =========  ========
Chains     Part                Flops  Clock      Output
=========  ==================  =====  =========  ========
0 to 15    two in each tile    1,974  ``clk``    plain
           (even, odd)         1,975             inverted
16, 18     top, core           2,953  ``clk``    inverted
17, 19     top, core           2,952  ``clk``    plain
20         top, fabric         220    ``hclk``   plain
=========  ==================  =====  =========  ========

Chains 2t and 2t + 1 belong to tile t in the order w0, e0, w1, e1 and so on. 43,622 of
the block's 43,632 flops are on chains, the 160 spare flops among them (16 in each tile,
32 at the top). The ten others are synchronizer first stages, kept off the chains because
each may go metastable and feeds only its second stage: the core and fabric reset
synchronizers, and in the counters and registers the request, both CONTROL bits, the
COUNT_CLEAR toggle, the acknowledge, STATUS.BUSY and the resets of the other domain. The
chains are stitched by location, so their lengths and polarities change with every new
base: patterns must be built from release 1.2's chain files, which give every flop's
position, spares included. The routed netlists of both levels shift a maximal-length
sequence, 1100, a walking one and a walking zero through every chain with every bit
compared at ``scan_out`` (``make scan-shift-tile`` and ``make scan-shift-top``).

Capture-mode constraints and test patterns are not part of the views.

Spare cells
===========

From release 1.2 on, both levels carry spare cells for fixes that change metal and vias
only. *Wallaroo-ITU specification*, section Spare cells, gives the plan and its reasons.
This section tells how to find the spares, what they cost and how a fix uses them.

Names
-----

Every spare belongs to a group, and every name that the spares bring starts with
``spare_``, so the spares can be counted apart from the design's cells by name alone:

============================  ==========================================================
Name                          Object
============================  ==========================================================
``spare_gNN``                 A group, numbered from 00 (tile 00 to 15, top 00 to 31)
``spare_gNN_c00``             The group's SDFHx1
``spare_gNN_c01`` to ``c14``  The group's other spares, widest first
``spare_gNN_tie``             The TIELOx1 that ties the group's inputs
``spare_gNN_low``             The tie net
``spare_gNN_c00_chain``       The net from the spare flop's QN to the next scan stage
============================  ==========================================================

``make spare-report-tile`` and ``make spare-report-top`` list every spare with its cell,
place and orientation (``build/spares/LEVEL/final.txt``), check that each group is whole,
tied, open and fixed, and that the final layout has the same spares in the same places as
the placed one. ``make spare-picture`` draws the top's spares among the macros
(``build/spares/wallaroo_spares.png``). The tile's spares lie inside each tile's abstract
and do not show there.

Figures
-------

The figures below come from layouts built for this plan at commits f65371d (tile) and
5e928d2 (top). The top was laid out from release 1.0.1's netlist (``make
final-top-base`` at that commit) with the spare tile's views, so its chain lengths and slacks will move
when the top of release 1.2 is laid out from its own netlist. "Before" is the same build
without spares. Utilization is from the placed layout, and slack from sign-off with
``--only`` on the routed layout.

==============================================  ====================  ================
Figure                                          Tile                  Top
==============================================  ====================  ================
Groups, on the grid and extra                   12 + 4                28 + 4
Spare cells                                     256                   512
Share of the synthesized cells                  1.6% of 16,087        1.5% of 33,785
Spare area                                      29.2 um2              58.3 um2
Utilization at placement, before and after      58.4%, 59.0%          37.7%, 38.0%
Leakage of the spares, typical corner           31.5 nW               63.0 nW
Clock power of the spare flops, typical, 1 GHz  23.3 uW               45.9 uW
Cell area in sign-off, before and after         3,066.4, 3,085.6 um2  7,161, 7,339 um2
Setup slack, before and after                   +39.2, +55.1 ps       +16.9, +27.3 ps
Hold slack, before and after                    +10.5, +11.0 ps       +8.0, -2.6 ps
==============================================  ====================  ================

Each level holds its groups' cells in equal numbers, so the tile has 16 of each cell of
the group (32 INVx1 and 32 BUFx2) and the top 32 (64 INVx1 and 64 BUFx2). The tile's
spare clock power is 0.34% of the tile's 6.86 mW. The utilization of the top counts the
center and the spine strip only, since no rows lie under the tiles.

In release 1.2 itself the top is laid out from its own netlist, and a hold repair on the
routed, extracted layout cures the miss described next (run r19). That repair added 2,934
buffers, and the top's margins are thinner than in release 1.1 (see the README's targets
table).

In the test build, the top missed hold by 2.6 ps at FF on one scan path, from
``u_feeder.even_hold[2][80]`` to ``u_spine_west.center_feed_data[196]``. It runs between
the subtrees of two clock gates, whose clocks arrive 53 ps apart there. The spares are not
on that path, but they moved the tree and the chain order that the scan reorder after the
tree makes. The flow's hold margin does not cure it. The same build with
HOLD_SLACK_MARGIN = 25 in place of 20 took 9,031 hold buffers and still missed by 3.8 ps
on the same path, because the flow repairs hold on the placement's estimate, which
misjudges this skew, and repairs nothing after routing.

The spares also raised the hold buffers of the repair after the tree from 3,923 to 5,679
(4,411 with the logic spares alone and no spare flops). The rise is almost all on the
inputs of ``u_ingress``, whose registers took 2,000 hold buffers on D against 23. In that
build all flops are clocked about 14 ps earlier at FF than without spares, and the ingress
registers' mean arrival is 7 ps after that of all flops, against 2 ps without spares
(OpenSTA on sign-off's FF extraction of each build). Four of the top's groups and their
flops stand among those port registers, as the plan asks. Each of these builds ran once.
The flow is repeatable (a second build of the spare top gave the same DEF), and we have
not tried to separate the effects further.

Scan chains
-----------

The spare flops join the chains that pass them (section Scan and test mode gives the
lengths). A spare flop loads 0 in functional mode, so capture tests it with a constant
only. Shift passes through every spare flop like any other stage.

Using a spare
-------------

A fix after release 1.2 changes metal and vias only, from M1 and V1 up: M1 to M5 and
V1 to V4 in a tile, M1 to M9 and V1 to V8 at the top. No cell, filler or decap is added,
removed, resized or moved. A fix that uses a spare takes these steps in the layout
database:

#. Clear dont_touch on each spare that the fix uses and on its group's tie net. The flow
   set both, and the tools refuse to rewire an untouchable cell.
#. Disconnect the used input pins from ``spare_gNN_low`` and connect them to the logic.
   Inputs that the fix leaves unused stay on the tie net, and so do the other spares.
#. Connect the used outputs. A spare flop keeps its clock, SE, SI and the QN link to
   the next scan stage, and gets its D and its QN loads from the fix.
#. Route the changed nets only, with every cell where it stands.

A hold fix inserts the group's BUFx2, each about 12.4 ps at FF, and its BUFx4 and
inverter pairs if it needs more. An AOI22x1 or OAI22x1 becomes the 21 form with one input
on the group's TIEHIx1.

Each level is then signed off again against its release 1.2 layout by the frozen check.
Its ``[frozen]`` section names that layout as ``start`` and keeps ``ports``, ``pins``,
``pin_order``, ``outline`` and ``base_layers``. The last one holds the same cells in the same
places, fillers too, which is what makes the revision metal-only. A fix on a clock net also
changes the clock tree, so ``clock_tree`` is kept only by a fix that leaves the clocks alone.
A fix in the tile also needs new tile views, and the top signed off again with them.

The spare ledger (``doc/spare_ledger.rst``, written by ``make spare-ledger-doc`` from the
1.2 layouts and each revision's final layout) lists every spare as free or used, revision
by revision, with what a used one drives. A revision starts from the spares that it gives as
free, and ``make spare-ledger`` fails when the committed ledger no longer matches the
layouts. The spare report checks the spares that the ledger gives as used as wired, and the
rest as tied and open.

Release 1.2.1
-------------

The 1.3 base uses no spare: all 512 of the top's spares and all 256 of each tile's are free
(``doc/spare_ledger.rst``). What follows is how release 1.2.1 used the spares of the 1.2
base, for a later metal-only revision to go by.

Release 1.2.1 is the first metal-only revision of the 1.2 top. It uses six spare BUFx4 on the
tiles' clocks and the tie-low cells of groups 16, 23, 24, 28 and 29, which go on tying their
own groups too (``doc/spare_ledger.rst``): 501 of the
top's 512 spares are left, and all 256 of the tile's. Its revision stage
(``flow/wallaroo/metal_eco.tcl`` with ``flow/wallaroo/revision_1_2_1.tcl``, in the tree of
5f1d486) makes these edits
on the routed 1.2 top and reroutes the 113 nets they touch:

* IDENT bit 0 moves from its tie-low to its tie-high cell (0x03).
* Each far tile gets a spare BUFx4 after its leaf buffer. Each near pair's spare takes the
  place of its leaf buffer (``clkbuf_leaf_1_clk``, ``clkbuf_leaf_4_clk``), fed from that
  buffer's input net, and the leaf buffer stays with its input tied low.
* 45 hold buffers on key and ray input paths of ``u_ingress`` are bypassed. Their loads move
  to their input nets, and each stays in place with its input on the nearest spare group's
  tie-low net. The later tile clocks move the flat sessions' port budgets later at SS, and
  these paths had been padded for more hold than they need (section Hold repair after
  routing).

The choice, with the trials that led to it, is in the record of run r24.

Limits
------

* The spares are RVT x1 and x4 cells. A fix on a path with little slack may need a faster
  cell than they offer, which only a new layout can give.
* There is one spare flop a group, 16 in a tile and 32 at the top, so a fix that needs a
  register of many bits will not fit.
* There is no spare clock gate, so a fix cannot gate a new set of registers.
* The top was tested on release 1.0.1's netlist, and it missed hold by 2.6 ps as given
  under Figures. Its sign-off also failed structure, without spares too, on
  ``ahb_hwdata[2]``, an input that release 1.0.1 leaves unread and the current
  configuration does not list.
* The spares cost the test top 1,756 more hold buffers (178 um2 more cell area in
  all), far more than their own 58.3 um2, and the cause is only partly known.

Known weaknesses
================

Sign-off state
--------------

* Release 1.5.1 is a metal-only revision of release 1.5's routed top that mends
  STATUS.BUSY at a hand-over (*Wallaroo-ITU release notes*, section Release 1.5.1). Its
  release run gives SIGNOFF PASS at both levels, with 30 checks in the tile and
  32 at the top, and every step of ``make signoff`` passing (run r41). The tile is
  release 1.5's byte for byte, and the revision leaves the top's slack, clock arrivals and
  hold buffers as they were, so the margins below hold for 1.5.1 too (runs r40 and r41).
  Only the flat sessions' setup reads 0.7 ps higher in run r41 (+18.63 ps in ``func11``
  at SS), still short of its aim of +20 ps.
* The revision leaves ``ray_counted``, the register that collect no longer reads, in
  place as a link of its scan chain. It is still clocked and loads ``ray_accepted`` every
  cycle, which costs about 1.8 uW of clock power at TT, as a spare flop does (the spare
  report gives 57.1 uW for the top's 32), and it drives only the next flop's scan input. The
  next base drops it with the RTL.
* The revision costs twelve masks (M2 to M7, V1 to V6) for four short nets, because the
  router took one of them up to M7 (run r40). A later revision that must spare masks
  needs its wires held to fewer layers by other means.
* Release 1.5 is a new base of both levels, laid out again from the RTL for ``func11``
  and signed off in ``func``, ``func11`` and ``shift``. Its whole sign-off runs (run r38)
  give SIGNOFF PASS at both levels, with 29 checks passed in the tile and 31 at the top,
  and its release run gives SIGNOFF PASS at both levels, with 30 checks in the tile and 32 at
  the top, the record among them, and every one of the 29 steps of ``make signoff``
  passing (run r39). Its margins against the aims that the project set itself beyond the
  specification, on the release layouts (tile a2, top a11):

  .. list-table::
     :header-rows: 1
     :widths: 34 40 26

     * - Aim
       - Release 1.5
       - Result
     * - Tile at most 5.60 mW (aim 5.45), TT, workload at 0.908 ns
       - 5.562 mW (run r38)
       - limit met, aim missed by 0.11 mW
     * - Top's hold buffers at most 3,000
       - 2,839 (run r37)
       - met
     * - Skew between the levels 30 ps at SS, TT and FF (bound 40)
       - 31.0 / 25.7 / 23.6 ps (run r37)
       - bound met, aim missed at SS by 1.0 ps
     * - Flat setup +20 ps at SS, hold +5 ps at FF, ``func`` and ``func11``
       - ``func11`` +17.90 / +5.45 ps, ``func`` +56.15 / +5.45 ps (run r37)
       - ``func11`` setup missed by 2.1 ps
     * - Top's own setup +30 ps at SS, hold +5 ps at FF
       - ``func11`` +26.3 / +5.4 ps, ``func`` +64.6 / +5.4 ps (run r38)
       - ``func11`` setup missed by 3.7 ps
     * - Tile's own setup +30 ps at SS, hold +5 ps at FF
       - ``func11`` +55.8 / +11.9 ps, ``func`` +144.1 / +11.9 ps (run r38)
       - met
     * - Ingress within 5 ps of the clk mean
       - +5.9 / +4.6 / +3.8 ps at SS / TT / FF (run r37)
       - missed at SS by 0.9 ps
     * - Feeder's gated stages within 25 ps at FF
       - 11.6 ps (run r37)
       - met

* The tile misses its power aim by 0.11 mW at 0.908 ns (5.562 mW against 5.45, run r38)
  and meets the limit of 5.60 mW. The clock is 10% faster than release 1.4's 1.0 GHz, and
  the setup repair with 15 ps in hand, which the grade's FMA stages needed, raised the SLVT
  share to 12.4% and the leakage with it.
* The top's own setup in ``func11`` at SS misses the aim of +30 ps on the release layout
  (+26.3 ps, run r38). The worst end is the key port's bit 42 into
  ``u_ingress.g_entry[0].key_q[42]``: two hold buffers (HB3 and HB2, 145 ps together) lie
  on the port path, and the copy of the key entry's gate clocks the entry 63 ps before the
  port delay's reference register at SS (run r37).
* Flat setup in ``func11`` at SS misses the aim of +20 ps by 2.1 ps (+17.90 ps, run r37),
  at ``scan_en`` into the SE pin of the fabric's copy gate clone
  ``clone_2_u_regs_u_copy_gate_u_icg``, which the ``scan_en`` crossing bounds to one core
  period from the clk mean.
* The skew between the levels misses the aim of 30 ps at SS by 1.0 ps (31.0 ps between the
  west spine's center return register and tile w0's, run r37), and the ingress its aim of
  5 ps at SS by 0.9 ps (+5.9 ps). The pair delays were chosen on a3, which met both, and
  a4's placement moved the tree. The skew between the levels and the clock groups move by
  10 to 40 ps from layout to layout with the tree, so the tile pairs' delays are set for
  this layout only. A new placement or tile needs them chosen again, with ``make
  clock-plan`` before routing and the own checks after it.
* The hold buffers are 161 under the budget of 3,000 on the release layout (2,839, run
  r37), but the count moves by up to 240 with placement alone (a4 took 3,078 with the same
  flow). The feeder's shifts take a large share of them. Hanging every copy of a feeder
  stage's gate from one half of the tree took 2,559 in place of 2,979 on a layout of release
  1.4's placement (run r37), and it is the first change for the next base (section Hold
  repair). The tree step's margin was still measured on release 1.3's layout, whose ends
  and tree differ from 1.5's.
* The release tile (a2) is the one repaired with 15 ps in hand (12.4% SLVT, 2,995.5 um2). A
  tile repaired with 8 ps read +43.7 ps of setup in sign-off (+39.8 ps in the flow's own
  report) with 9.9% SLVT, 2,987.2 um2 and 5.494 mW (run r37). It was not taken, because the
  top had been balanced on the 15 ps tile, and a new tile moves the top's tree and with it
  the pair delays above.
* ``make grade-ends`` reads the top's setup 2 to 3 ps below sign-off on the same
  parasitics (its session takes the kit's Liberty where sign-off has no edited copy, and
  its port delays may take other reference pins), so its counts of ends near a bound
  differ from sign-off's.
* The 1.1 GHz part's power is measured at 0.908 ns, 0.1% faster than the part's 909 ps,
  so it reads a little high.
* The hold repair's margin of 11 ps after routing carries the 5 ps by which its session's
  reference pin differed from sign-off's at FF. A session that picks the pin of each corner
  as sign-off does would need no such allowance.
* The clock gate copies stay (284 and 0.52 mW in release 1.4), since a tree without them
  ends the west near leaf on more than its pair, and the leaf plan would have to be drawn
  again.
* The flow's own extraction after routing puts the clock far earlier than sign-off (the
  mean of the clk registers at 279 ps against 462 ps at SS in run r29), so the flow's own
  slack reports after routing are not to be compared with sign-off's.

Views and assumptions
---------------------

* The SRAM views are the kit's abstract LEF and a single typical Liberty. Timing through
  the SRAMs rests on a 10% derate, not on slow and fast views, and their power is an
  estimate: the Liberty charges the clock pin on every cycle, whatever the macro does
  (see SRAM views).
* The bumps are assumed. The IR analysis takes a regular array on a 40 um pitch as ideal
  sources until the package fixes them.
* The packaged SDCs fix each reference pin for this layout, one SDC for each mode and
  corner. An SDC read at another corner loads without a warning and gave port slacks up to
  4.2 ps off on release 1.1's layouts. Sign-off picks its own pins, and its figures
  differed from the packaged SDCs' by up to 4.6 ps there, apart from the paths of gated
  registers in shift mode (see Packaged constraints). ``make release-sdc-check`` agrees
  with the flow's SDC by construction, since both take their pins from the same kind of
  session, and its planted fault shows that it finds a pin of the wrong corner.
* OpenSTA clocks no register behind a clock gate that case analysis holds open, so the
  shift SDCs count from ungated registers, and an OpenSTA session in shift mode leaves the
  gated registers' paths untimed.
* The top's timing views leave out the crossing bounds (``set_max_delay`` with ``-to``),
  which the model cannot carry, and have no driver on the ports, so ``result_ready``
  shows a hold miss of up to 10.5 ps there.
* The kit has one set of extraction rules, so the slow and fast parasitics are the same.
* Capture-mode constraints and test patterns are not part of the views, and no pattern
  has been generated.

Checks that did not run in full
-------------------------------

* The kit has no LVS deck. The top's metal and vias were traced to the cells' pins, no
  device was extracted, and the tiles were checked only up to their pins (r13).
* The sign-off DRC checks a sample of a large die. A die of more than 36 windows of
  10 um is checked on 36 windows or a fifth of them, whichever is more, so the deck ran on
  36 of the tile's 60 windows (60%) and on 166 of the top's 828 (20%). The other windows
  were not checked by any DRC run of the project, so the chip team must run the full deck
  on the merged layout.
* The same DRC counts, and does not judge, the markers of the rules that the kit's stock
  blocks also break: 14,110 markers in 9 rules in the tile and 144,160 in 14 rules at the
  top of release 1.0.1 (r16), 144,614 at the top of release 1.1 (r17). A marker of those
  rules in the project's own wiring would go unseen.
* Equivalence was checked with ``scan_en`` = 0 only, and the ``scan_out`` bits were not
  compared. The crossing check is structural.
* The scan shift runs without delays and does not simulate capture. Its planted faults
  are in the tile only, and without a reference chain file it expects the chains as
  traced (r12).
* The power activity comes from a simulation without cell delays, so glitch power is
  left out.

Verification
------------

* In release 1.5, with the RTL changed only in IDENT, the tile catches 29 of 30 mutants and
  19 of 20 of the control mutants, and the top 29 of 30 and 18 of 20 (run r38), the same
  counts as release 1.4, with lines and branches covered 99.87% and 99.30% in the tile and
  99.93% and 98.67% at the top. The tile's survivors are 28 (bit 1 of the sequencer's slot stuck
  at 0 in the schedule ROM's decode of step 33) and 98 (the operand gate's enable stuck at
  1), the top's 9 (in the reset branch of the west spine's ``center_ret_valid``), 96
  (``!count_enable`` inverted in the counters' gate enable) and 98 (the reset input of tile
  e2's capture gate stuck at 0). Mutant numbers are those of each run's own draw, and the
  survivors were not compared with release 1.4's one by one. The top's 9 is the same
  mutation as survivor 8 below (the west spine's ``center_ret_valid`` held low in reset).
  The top's 98 keeps tile e2's capture gate shut during reset unless ``feed_valid`` is
  high, so ``beat_lane``, which has no reset, does not load the feed bus in reset; by
  reading, ``beat_lane`` is read only under ``beat_write``, which reset clears and only a
  beat that loads ``beat_lane`` sets, so no output changes. That is argued by reading only,
  and the held testbench cannot show it. Release 1.4's figures and survivors follow.
* In release 1.4, mutants survive at both levels: the tile catches 29 of 30 and 19 of 20,
  the top 29 of 30 and 18 of 20 (run r35; release 1.3's runs r31 gave 28 of 30 and 17 of
  20, and 30 of 30 and 19 of 20). Of the new survivors, the top's 96 (``!count_enable``
  inverted in the counters' gate enable) is caught by the ``gates`` task of the counters'
  clear proof, which sign-off's mutant check does not run; the tile's 98 (the operand
  gate's enable stuck at 1) loads the operand registers in cycles with no issue, which the
  pipe passes on but no result read takes, argued by reading only. The testbench is held,
  so no bench change was made for them. The other survivors are release 1.3's.
* The proofs model each clock gate as a cell that passes the clock through, so the
  sequencer's state, gated since release 1.4, is modelled there as ungated. By reading, a
  closed gate differs only in registers that nothing reads until the next start; that is
  not proved.
* Earlier figures: tile 28 of 30 and 17 of 20, top 30 of 30 and 19 of 20 (r21). ``make proofs`` proves the properties that argue the survivors of run r09
  equivalent, all but 99 and 102. Each proof still leaves the step from its property to
  the mutant to reading, as r09 lists.
* Survivor 8 of the top holds the west spine's ``center_ret_valid`` low, so the center
  return register keeps its last beat instead of loading the idle bus. The return-schedule
  proof shows that collect samples a side's bus only in the cycle after that register
  loaded a beat (or during reset), when the mutant's register loads too. That collect
  takes return data nowhere else, and reads ``ret_valid_west`` only in its assertions, is
  read from its RTL. The mutant itself, planted in ``make proofs-fault``, breaks the
  schedule's check on ``ret_valid``. The direct proof that the mutant equals the design
  (2,400 s, no result) was not repeated.
* Survivor 27 of the tile also writes pipe 1's result into word 12, the determinant, at
  step 35. The dead-word proof shows that no operand port, move or determinant flag reads
  that word between this write and the determinant's own at step 36, and fails on the
  mutant, which ``make proofs-fault`` plants. Its check on moves takes three invariants of
  the tile as given, each proved in a task of its own: a ray's first beat goes only into a
  context that holds no ray and is not finishing one, a stale word belongs to an active
  context, and no context is active while its result waits to move.
* Survivors 99 and 102 of the top are still argued by reading the RTL only. Mutant 99
  clocks feeder stage 6 on every advance, so a bubble overwrites the stage's registers,
  and 102 leaves entry 0 of the ray buffer out of the loads during reset, so that the
  feeder's stages load its old ray instead of the port's input while the reset lasts.
  Each changes only values that no logic uses before a ray or key write replaces them,
  but the reset's own loads carry some of them on through the feeder, dispatch and the
  spine into the tiles. That a tile's scratch words are read only after a write since the
  reset is proved (scratch reads), and the rest is read from the RTL. A proof needs the
  design and the mutant side by side across that path, which no harness here has, and no
  test can show a mutant that changes no port.
* The context turnaround is measured from the ports, through the gap that the wait for a
  credit leaves between input handshakes. The far tiles take 75 cycles and the near ones
  73 (run r38), two more at the far tiles than the specification's count of 12L + 13, so
  they have 5 cycles to spare against 80, not 7.
* The COUNT_CLEAR runs check that an event in the ``clk`` cycle of the clear is counted
  after it. The simulator has no metastability, so the runs see the synchronizer take the
  toggle at a fixed edge. In silicon it may take it one ``clk`` cycle later, which moves
  the clear's cycle but keeps every event counted once.
* The testbench's model of the bypass slots is exact only for rays that enter an empty
  feeder after a core reset or after the bench has written again every descriptor that the
  slots might hold. Under denser traffic it knows the slots no longer, and holds
  BYPASS_HITS to a range: from the hits that must have happened to every ray that could
  have hit. It knows a keyframe pair only by the ray's instance and time, so two rays of one
  instance at different times, or a keyframe write, leave a possible hit.
* A write that sets COUNT_CLEAR and changes COUNT_EN reaches the core through two
  separate synchronizers. The simulator takes both at the same edge, so the clear run sees
  only that order. In silicon COUNT_EN can arrive one ``clk`` cycle after the clear. The
  counters therefore clear a stopped counter again in the cycle after a clear. The
  counters' proof (``make proofs``) drives every input of the counters freely, resets and
  the copy handshake included, and lets the clear and the fall of COUNT_EN reach their
  synchronizers in the same cycle or one cycle apart in either order. It proves that every
  counter then reads 0 from the third ``clk`` cycle after the later of the two until COUNT_EN
  arrives set again, and that a copy taken in that time reads 0 until the next copy. It also
  proves that while COUNT_EN stays set from a clear's arrival on, each counter holds exactly
  the events since the clear reached it, the clear's own cycle included. The prover ends
  with an invariant, so these hold for runs of any length.
* The counters' proof stops at the counters' held registers. The regs unit's copies, the
  handshake that fills them on ``hclk`` and the 18 ``hclk`` cycles after which the interface
  has a cleared counter read 0 are not part of it, and neither is the netlist. It models a
  synchronizer that resolves late as a change arriving one cycle later, so a skew of more
  than one cycle is outside it. A clear written with COUNT_EN set whose COUNT_EN arrives
  after the clear, which may miss the event of the clear's cycle, is not checked, and
  neither is counting while COUNT_EN changes.
* The testbench allows the counter copies' age that the interface gives (section
  Counters) when it compares a read with its own count, and does not measure the age.
* Short simulations of RTL copies showed gaps in the tile's own assertions. Nothing checks
  that a ray's four beats come on consecutive cycles. The sequencer's check on a ray that
  enters a free context leaves out the cycle in which a context finishes, so a beat 0 that
  reaches the port three cycles before the done pulse passes it, and only the scratch's
  check on a beat written over a result catches it. Dispatch keeps both rules inside the
  block (*Wallaroo-ITU interface*, section The tile's ports).
