==========================
Wallaroo-ITU specification
==========================

Wallaroo-ITU is the instance transform unit of a ray-tracing core. It sits between
traversal and intersection, and for each ray that reaches a motion-blurred instance it
picks the two keyframes around the ray's time, interpolates their 3x4 matrices, inverts
the result and returns the ray's origin and direction in the instance's object space.
It is built in ASAP7 from eight copies of one hardened partition, ``tile``, around a top
level ``wallaroo`` that holds the ports, the feeder, seven SRAMs and the result
collection. One layout is sold as two parts, one for 1.0 GHz and one for 1.1 GHz.

Everything seen at the ports and registers is given in *Wallaroo-ITU interface*. This
document explains how the unit works and where its numbers come from.

Clocks and resets
=================

The core runs on ``clk``. The AHB-Lite registers run on ``hclk`` at 500 MHz, which is
asynchronous to ``clk``. ``hclk`` clocks only the register block and its side of the
crossings.

From release 1.5 the same layout serves two speed grades, the 1.0 GHz part and the
1.1 GHz part. Each part is timed in a functional mode of its own, and scan shift is a
third mode that serves both:

========  ==========================  ===========  ===========  ====================
Mode      Part                        ``clk``      ``hclk``     Setup uncertainty,
                                      period       period       ``clk`` / ``hclk``
========  ==========================  ===========  ===========  ====================
func      1.0 GHz                     1000 ps      2000 ps      30 / 60 ps
func11    1.1 GHz                     909 ps       2000 ps      27.3 / 60 ps
shift     scan shift of both parts    10,000 ps    10,000 ps    300 / 300 ps
========  ==========================  ===========  ===========  ====================

The ``clk`` period of func11 is at most 0.909 ns, the 1.1 GHz period rounded down to the
picosecond. The setup uncertainty is 3% of the period and the hold uncertainty 8 ps on
both clocks in every mode. For func11, 3% is 27.27 ps, and the constraints write 27.3 ps.
We round up there because sign-off's limits hold the grade's uncertainty as 27.3 ps, and
27.27 ps would fall short of them.

Both levels are laid out for func11, the tightest mode, and signed off in all three modes
at SS, TT and FF. The clock tree, the pipeline and every cycle count are the same in both
parts.

``rst_n`` and ``hresetn`` are active low and asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain, and from there on all flip-flops use a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous reset. Only
control state is reset (valid bits, counters, state machines, pointers). Datapath
registers and the SRAMs are not. The clock gates open while their domain is in reset, so
gated control state is cleared like the rest.

The core reset is pipelined along the spine. It reaches the near tiles one cycle and the
far tiles two cycles after the synchronizer, and comes back to the center one cycle
later. Ingress, which owns ``ray_in_ready`` and ``key_ready``, leaves reset only then, so
no port accepts a transfer while any stage behind it is still in reset. The result port
is held low by the same reset.

Minimum reset lengths
---------------------

With both clocks running, ``rst_n`` must be low for at least 32 ``clk`` cycles and
``hresetn`` for at least 8 ``hclk`` cycles. We sized both from the longest chain that
each reset has to clear, counting a synchronizer as up to three edges of its clock
(sampling plus two stages).

========================================================================  ==========
Core reset, longest chain                                                 clk cycles
========================================================================  ==========
``rst_n`` through the core synchronizer                                   3
Core reset through the ``hclk`` synchronizer (3 ``hclk``)                 6
Fabric side drops the counter request and clears its copies (1 ``hclk``)  2
Request seen low through the ``clk`` synchronizer                         3
Total                                                                     14
========================================================================  ==========

The reset pipeline to the far tiles is shorter (3 + 2 + 1 = 6 cycles). We ask for 32
cycles, a little over twice the 14 that the handshake needs, so that both sides of the
counter handshake are idle before the core leaves reset.

==========================================================================  ===========
Fabric reset, longest chain                                                 hclk cycles
==========================================================================  ===========
``hresetn`` through the fabric synchronizer                                 3
Fabric reset into ``clk``, and the core clears its acknowledge (4 ``clk``)  2
Acknowledge seen low through the ``hclk`` synchronizer                      3
Total                                                                       8
==========================================================================  ===========

Resets of one domain
--------------------

A core reset alone loses the rays, key writes and results still inside the unit, clears
the counters and the bypass slots, and keeps the SRAM contents and the AHB registers.
While it lasts, the fabric answers accesses to the counter registers with ERROR.

A fabric reset alone returns CONTROL to its default and restarts the counter handshake.
The core keeps running, and the fabric's copies of the counters are kept. A counter clear
that was written before the reset still takes place (section Counter clear).

Each reset, synchronized into the other domain, clears that domain's side of the
handshakes between them.

Counter clear
-------------

The six counters run on ``clk`` and the fabric reads copies of them. A four-phase
handshake moves the copies: the fabric raises a request, the core captures all six
counters into held registers and raises its acknowledge, and once the fabric sees the
acknowledge it copies the held registers and drops the request. Both then wait for the
other side to fall. Each of the four crossings takes up to three edges of the receiving
clock and one more for the register behind it, so one round is at most
2 x 4 ``clk`` + 2 x 4 ``hclk`` cycles, 12 ``hclk`` cycles. A read returns a copy until the
next round's copy lands, up to 4 ``hclk`` cycles after that round's capture, and an event
reaches the counters one ``clk`` cycle after its handshake. Together these give the age
of the copies in *Wallaroo-ITU interface*, section Counters.

A write of 1 to CONTROL.COUNT_CLEAR flips a flip-flop in the fabric,
``count_clear_toggle``. The toggle crosses into ``clk`` through its own ``sync_2ff``
(``u_clear_sync``), and a flip-flop without reset, ``clear_seen``, follows the
synchronized level one cycle later. The two differ for exactly one ``clk`` cycle after
each flip, and that cycle clears the counters. We send a level rather than a pulse
because two clears in consecutive transfers would merge into one long pulse. Each level
of the toggle lasts at least one ``hclk`` cycle, which is two ``clk`` cycles, so the
synchronizer sees every level and each write gives its own clear.

In the cycle of the clear a counter loads 1 if its event is counted in that cycle
(COUNT_EN and the event) and 0 otherwise. So no event is lost, and the counts between
clears add up to the total. The core reset wins over the clear, and a clear while
COUNT_EN is 0 still clears.

The copies are not cleared directly. The running handshake brings the cleared values
over, and in the worst case the capture at the edge of the clear still takes the old
values, so the cleared ones wait for the next round:

===============================================================================  ===========
From the ``hclk`` edge that ends the write's data phase                          hclk cycles
===============================================================================  ===========
Toggle through the ``clk`` synchronizer, counters cleared (4 ``clk``)            2
A capture at the clear's edge takes the old values, the next is one round later  12
Acknowledge through the ``hclk`` synchronizer, copy taken                        4
Total                                                                            18
===============================================================================  ===========

With no events after the clear, a read whose data phase starts 18 ``hclk`` cycles or more
after the write's data phase returns 0 from every counter register. The counters
themselves are cleared at the third or fourth rising edge of ``clk`` after the end of the
write's data phase, depending on whether the first stage of the synchronizer resolves at
once. Events reach the counters one ``clk`` cycle after their handshake, so the handshake
at the second rising edge of ``clk`` (the third when the synchronizer resolves late) is
the first counted after the clear. After a fabric reset the handshake starts its first
round as the fabric leaves reset, before a write held in its data phase can complete, so
the same bound holds.

The toggle is held at 0 by the core reset as the fabric sees it, that is while
STATUS.CORE_RESET is 1, and not by the fabric reset. A fabric reset therefore neither
clears the counters nor cancels a clear already written, and a COUNT_CLEAR write while
STATUS.CORE_RESET is 1 does nothing. A toggle at 1 that the core reset returns to 0 is a
flip like any other, and its clear must reach the core while the counters are still in
reset:

========================================================================  ==========
Core reset, the toggle's return to 0 seen by the counters                 clk cycles
========================================================================  ==========
``rst_n`` through the core synchronizer                                   3
Core reset through the ``hclk`` synchronizer (3 ``hclk``)                 6
Toggle returns to 0 (1 ``hclk``)                                          2
Toggle through the ``clk`` synchronizer, clear cycle                      4
Total                                                                     15
========================================================================  ==========

The counters stay in reset for as long as ``rst_n`` is low, give or take one edge of
their synchronizer, so for at least 31 cycles, and this clear lands on counters that are
held at zero. Once the core leaves reset the toggle stays at 0 until STATUS.CORE_RESET
falls, which is later, so a core reset never causes a clear after it ends.

Data path
=========

A ray passes these units in order:

=============  ===============================================================================
Unit           Job
=============  ===============================================================================
``ingress``    Two-entry holding buffers for the ray and key ports, merged into one stream
``feeder``     Descriptor read, time map, clamp and split, keyframe reads, bypass slots,
               key writes (through ``key_writer``)
``dispatch``   Sends ray n to tile n mod 8 as four 256-bit beats, two credits per tile
``spine``      Registered feed, done, pull and return buses along the north edge, per side
tiles          Interpolation, inversion and transform, 76 FMA operations per ray
``collect``    Pulls results in dispatch order into a four-entry FIFO, drives the result port
=============  ===============================================================================

Ingress
-------

Each port lands in a two-entry buffer whose ready is registered, so a port can take one
transfer every cycle while the feeder keeps up. The two buffers are merged into one
stream in acceptance order, and when a ray and a key write are accepted in the same cycle
the ray goes first. At most one item enters the feeder per cycle.

Feeder
------

The feeder is a twelve-stage pipeline that stalls as a whole while dispatch holds off a
ray record. A ray reads its descriptor in stage 1, computes the time map on a separate
``fma32`` in stages 4 to 7, splits the result in stages 8 and 9, reads both keyframes in
stage 10 and is offered to dispatch in stage 12.

The time map is ``u = fma(time, scale, offset)``, with the same arithmetic as the tiles.
The key count is clamped to ``count' = clamp(count, 1, 512)``. The split into index i and
weight w follows these rules, in this order:

========================================  ==============  ==========
Case                                      i               w
========================================  ==============  ==========
u is NaN, or count' = 1                   0               +0
u <= 0 (including -0 and -inf)            0               +0
u >= count' - 1 (including +inf)          count' - 2      1.0
otherwise                                 floor(u)        u - i
========================================  ==============  ==========

The weight u - i is exact, and it is +0 when u is an integer. The keyframes are
``kA = (base + i) mod 512`` and ``kB = (kA + 1) mod 512``. A is keyframe kA and B is
keyframe kB, except that B = A when count' = 1.

For example, a descriptor with scale 1.0, offset 0, count 4 and base 510 maps time 2.75
to u = 2.75, i = 2, w = 0.75, so A is keyframe 0 and B keyframe 1 after the wrap. Time
5.0 is past the last key and gives i = 2, w = 1.0, so the ray gets keyframe 1 exactly.

Bypass slots
------------

Two slots let rays that repeat an instance skip the SRAM reads. A slot holds an instance
slot number, its descriptor, and the keyframe index kA with the A and B rows (768 bits)
last read for it. A descriptor hit skips the descriptor read, and a keyframe hit (same
instance slot and same kA) skips the keyframe reads. A hit never skips a pipeline stage,
so the latency does not depend on hits.

A ray that misses reads the SRAM, and its read data fills a slot. A slot belongs to one
instance. A ray whose instance is in no slot claims the slot claimed least recently,
unless a fill of that slot is pending, in which case it simply reads. A ray whose instance
is in a slot but whose kA is not refills that slot's pair, unless a fill of it is
pending. A lookup matches a fill only once it has landed, two feeder stages after the ray
that fills it. Rays claim and fill slots also while CONTROL.BYPASS_EN = 0, which makes
all lookups miss.

Key writes
----------

A key write travels down the feeder as a write item, in order with the rays around it.
A descriptor write lands in stage 1, where rays read the descriptor macro, and a keyframe
write lands in stage 10, where rays read the keyframe macros. The stage that reads a
macro and the stage that writes it are the same, so the single port of each macro is
not asked to read and write in one cycle.

When a write lands it clears the bypass slots that hold what it wrote, and it cancels
the pending slot fill of any older ray still in flight whose fill would hold the
written address. The clear therefore always comes last, and no slot ever holds data older
than a landed write. A ray sees exactly the key writes accepted before it. Each write
costs one feeder slot, and since dispatch takes a ray at most every four cycles, the
feeder has room for writes between rays without slowing the stream.

Dispatch and spine
------------------

Dispatch copies a ray record into a holding register and sends it as four beats on
consecutive cycles to tile n mod 8, in the order w0, e0, w1, e1, w2, e2, w3, e3. Each
tile has two credits, one per context. Sending a ray takes a credit, and the tile's done
pulse gives it back when it reaches the center.

The 32-word ray record is the tile's input:

=========  ====================================================================
Words      Contents
=========  ====================================================================
0          w
1          tag in bits 23:0, upper bits zero
2 to 25    pairs (A_k, B_k) for k = 0..11, A_k in word 2 + 2k, B_k in 3 + 2k
26 to 28   origin x, y, z
29 to 31   direction x, y, z
=========  ====================================================================

Beat b carries words 8b to 8b + 7, word j of a beat in bits 32j + 31 to 32j. Matrix
element k = 4r + c holds row r and column c, with column 3 the translation.

The spine registers each bus once at the center and once between tiles 1 and 2 of each
side, because the far tiles are about 375 um from the center. The return buses of the
tiles are ORed, so a tile drives zeros whenever it has no beat to send.

Tiles
-----

A tile has two scratch contexts of 32 words each. The beat lanes write the ray's words
straight into fixed entries, so no write crossbar is needed, and results overwrite words
whose input is dead. Two ``fma32`` pipes issue the 76 operations of a ray from a fixed
schedule in a ROM, which ``scripts/gen_schedule.py`` generates. A seed table gives the
first reciprocal estimate.

An idle tile starts a ray in the cycle in which it captures the ray's beat 0. A busy tile
starts its other context exactly 40 cycles (80 with one pipe) after the running ray's
start, if that ray's beat 0 has arrived by then, because that is the only overlap the
schedule is built for.
A ray whose beat 0 arrives later waits until the tile is idle.

When a result moves into the tile's single output register, the tile frees the context
and sends a one-cycle done pulse. Dispatch counts it as a returned credit and collect as
a result ready to pull.

Collect
-------

Collect pulls results in the dispatch order and only from tiles whose done count is not
zero, so results leave in the order the rays arrived. It knows the fixed return latency
of each tile position (3 cycles from pull to first beat for a near tile, 5 for a far one)
and reserves the return-bus cycles before it pulls, so return beats never collide. A
result is joined from its two beats into a four-entry FIFO, whose head register drives
the result port.

Back-pressure runs from the result port through the FIFO, the tiles' output registers,
the tile contexts, the dispatch credits and the feeder to ``ray_in_ready`` and
``key_ready``. Nothing is dropped.

Arithmetic
==========

Each operation is a binary32 fused multiply-add ``f(a, b, c) = a * b + c`` with one
rounding to nearest even. ``fma32`` has exactly four register stages from its operand
registers to its registered result, and flags negate the product and the addend. These
rules apply, and the C reference model in ``model/`` copies them bit for bit:

* An input with exponent field 0 is a zero of the same sign (subnormals are flushed on
  input).
* A result whose exact value before rounding is below 2^-126 in magnitude is +0. This is
  decided on the exact value, so a product such as (1 - 2^-24) * 2^-126, which rounds to
  2^-126, still gives +0.
* A zero result is always +0.
* Any NaN result (NaN in, inf * 0, inf - inf) is the canonical 0x7FC00000.
* Overflow rounds to +-inf.

The tile's operations
---------------------

The table fixes the operands of each operation, so the result is bit-exact whatever step the
schedule issues it in. L[r][c] is matrix element 4r + c for c < 3, t[r] is element
4r + 3, o is the origin and d the direction.

=====  ==============================================================  =====
Group  Operations                                                      Count
=====  ==============================================================  =====
1      Interpolation, k = 0..11: T_k = f(-w, A_k, A_k),                24
       then M_k = f(w, B_k, T_k)
2      Cofactors: P = f(z, v, +0), then C = f(x, y, -P), for each      18
       entry of the cofactor table below
3      Determinant: D1 = f(L00, C00, +0), D2 = f(L01, C01, D1),        3
       det = f(L02, C02, D2)
4      Reciprocal: E1 = f(-det, r0, 1.0), r1 = f(r0, E1, r0),          4
       E2 = f(-det, r1, 1.0), r2 = f(r1, E2, r1)
5      Origin minus translation: q_i = f(o_i, 1.0, -t_i), i = 0..2     3
6      Adjugate times v, for v = q and then v = d, i = 0..2:           18
       S1 = f(C0i, v0, +0), S2 = f(C1i, v1, S1), y_i = f(C2i, v2, S2)
7      Scaling: origin_i = f(yq_i, r2, +0),                            6
       direction_i = f(yd_i, r2, +0)
Total                                                                  76
=====  ==============================================================  =====

Each cofactor is x * y - z * v:

=========================  =========================  =========================
C00 = L11 L22 - L12 L21    C01 = L12 L20 - L10 L22    C02 = L10 L21 - L11 L20
C10 = L02 L21 - L01 L22    C11 = L00 L22 - L02 L20    C12 = L01 L20 - L00 L21
C20 = L01 L12 - L02 L11    C21 = L02 L10 - L00 L12    C22 = L00 L11 - L01 L10
=========================  =========================  =========================

Interpolating as A - w A + w B, rather than A + w (B - A), is exact at both ends: w = 0
gives A and w = 1 gives B bit for bit.

The seed r0 comes from the determinant's sign s, exponent field e and top seven fraction
bits i:

* ``SEED[i] = min(255, round(256 * (256 / (128 + i + 0.5) - 1)))``, rounding half up.
* ``r0 = {s, 253 - e, SEED[i], 15'b0}`` when e <= 252, and +0 otherwise.

For det = 1.0, SEED[0] = 254 and r0 = 0.99609375, and the two Newton steps take this to
1.0. A determinant of magnitude 2^126 or more gets r0 = +0, so its outputs come out as
f(y, +0, +0), which is +0 for finite y.

The singular rule: a determinant whose exponent field is 0 or 255 (zero, or not finite)
sets the singular flag, and the six outputs are then +0.

The longest dependent chain is 2 + 2 + 3 + 4 + 1 = 12 operations.

Throughput and latency
======================

A ray needs 76 operations, and two pipes give 80 issue slots in 40 cycles, so a tile
starts a ray every 40 cycles. Eight tiles in turn give one ray every 40 / 8 = 5 cycles.
Dispatch needs four cycles per ray and the feeder one per item, so neither limits this.
With one pipe per tile (``FMA_PIPES`` = 1, which the tile accepts) the interval would be
80 cycles per tile and one ray every 10 cycles. With one pipe the other context starts 80
cycles after the running ray, and a ray takes 16 cycles more from start to done, so the
latency would be 107 cycles at a near tile and 111 at a far one.

L is the number of cycles from issuing an operation to issuing one that depends on it.
L = 5, the operand register plus the four ``fma32`` stages. The 12-operation chain then
takes 60 cycles, and the schedule generator's shortest schedule is 66 steps (12L + 6),
against a lower bound of 64 from the dependences alone.

Two contexts must hold a ray each for two intervals (80 cycles). A context is busy for
about 12L + 6 cycles from its first beat, and it can be refilled only after the done
pulse has climbed the spine (3 cycles from an end tile), dispatch has loaded (1) and the
next beat 0 has come down (3). So the budget is 12L + 13 <= 80, which L = 5 meets with
7 cycles to spare by this count and 5 as measured at the far tiles (below). One more cycle of L adds 12 cycles to a context's occupancy
(85 > 80) and breaks this budget. A fifth ``fma32`` stage would therefore need the credit
returned early from a fixed schedule step, and that change needs its own design review.

The 1.1 GHz grade keeps L = 5. Its FMA stages were closed at 909 ps by sizing, with no
stage added to ``fma32`` and no operand stage in front of it, so the count of 12L + 13
stays at 73 cycles, and a far tile's context still turns over in the 75 cycles measured
below. The throughput, the latency and every cycle count in this document hold for both
parts.

Latency without contention, from the input handshake to the result handshake:

==========================================================================  ====  ===
Step (cycles)                                                               near  far
==========================================================================  ====  ===
Input register, descriptor read and its wrapper register                    3     3
Time map (operand register, four ``fma32`` stages), clamp and split         7     7
Keyframe read and its wrapper register, dispatch register                   3     3
Spine out to the tile, beat 0 captured                                      1     2
Tile, from start to done pulse (66 steps, decode, move to output)           69    69
Done up the spine, pull down, two return beats back                         6     9
FIFO head register and result handshake                                     2     2
Total (limit 120)                                                           91    95
==========================================================================  ====  ===

The far tiles add the mid spine stage to the feed, the done pulse, the pull and the
return, four cycles in all. The 25 cycles to spare against 120 would allow a fifth
``fma32`` stage (13 cycles more, 12 in the tile and one in the time map), but the
two-context budget would not.

The testbench's workload run sends one ray alone to each tile position in turn and checks
each latency against 120 cycles. It measures 91 cycles for w0, e0, w1 and e1 and 95 for
w2, e2, w3 and e3, and ``latency_cycles`` is the worst of the eight.

The tiles run measures each position's context turnaround from the ports. After a drain
it sends a burst of 41 rays that starts at the position, so the first ray finds the tile
idle. The next fifteen leave dispatch every four cycles, and the seventeenth, which goes
into the first ray's context, waits for its credit. By then ingress and the feeder are
full, so each dispatch lets one ray in at the ray port, and the wait shows as the first
gap of more than four cycles between input handshakes. The turnaround is that gap plus
15 x 4 cycles. The run gives 73 cycles for the near tiles and 75 for the far ones, two
more than the 12L + 13 above, so an end tile has 5 cycles to spare against 80. The run
also checks that the second and third rays of the position come out 40 and 80 cycles
after the first.

Memories
========

The seven memories are ``sram_256x128`` wrappers around the kit's ``fakeram_256x128``.
A read in cycle c gives data registered by the wrapper from cycle c + 2, held until the
next read replaces it. Each macro has one port.

``u_desc_ram`` holds one descriptor per instance slot, at the slot number.

The keyframes are split into an even bank (``u_key_even_row0`` to ``row2``) and an odd
bank (``u_key_odd_row0`` to ``row2``). Each macro holds one matrix row, and keyframe k
lives in bank k[0] at address k[8:1]. A pair k, k + 1 is always one even and one odd
keyframe, so both are read in one access:

* the even bank reads address (k + 1) >> 1, which wraps within 8 bits,
* the odd bank reads k >> 1,
* for odd k, A comes from the odd bank and B from the even bank, so A and B swap.

For example, k = 6 reads even address 3 (keyframe 6, A) and odd address 3 (keyframe 7,
B), and k = 511 reads odd address 255 (keyframe 511, A) and even address 0 (keyframe 0,
B). With a single keyframe (count' = 1) only the bank that holds A is read.

Floorplan
=========

The die is a 6:1 rectangle with traversal to the north and intersection to the south.
Its size comes from the tile, whose area is set by its cell count at 58% utilization and
whose width is set by its 32 bit columns:

* The plan counted 26,000 placed cells for a tile. The first synthesis (run r01) counted
  16,087 cells and 3,933 flip-flops in 2,546 um2 at two FMA pipes, the top of the
  range, because the two fma32 pipes are half the tile and the scratch file needs only
  the 32 input words per context. The planned size is therefore corrected to about
  16,000 cells, with the ceiling at twice that (32,000).
* Scan flops add 280 um2, and taps, port buffers, the scan_en tree and repair in global
  placement about 121 um2, so the tile needs 2,940 um2 of cells, or 5,069 um2 of core
  at 58%.
* With 32 columns of 31 sites (1.674 um) the core is 53.6 um wide and needs 351 rows
  (94.8 um). With margins for the pins the tile is 54.648 x 96.93 um.
* The tile hangs from a 10 um spine strip, which with the core margins makes the die
  114 um tall, so a 6:1 die is 684 um wide. Eight tiles with 2.1 um channels take 452 um
  and leave a center of about 230 um for the seven SRAMs and the top's logic.

A first floorplan at the plan's 2.0 um columns (tiles of 65.0 x 81.5 um on a 750 x 125 um
die, run r03) left an empty band of about 34 um under every tile. The narrower columns
fill the height and shrink the die from 93,750 to 77,976 um2 (run r04).

=========================  ================================================================
Region                     Contents
=========================  ================================================================
North strip, about 10 um   Spine stages, the clock trunk and the reset pipeline
West and east              ``u_tile_w0`` to ``w3`` and ``u_tile_e0`` to ``e3`` in one row,
                           w0 and e0 against the center, channels of 10 um at most
Center, about 230 um       Ingress and feeder near the north pins, the seven SRAMs in the
                           middle, collect near the south pins
=========================  ================================================================

The SRAM abstract is 16.7 x 84.0 um with its pins on one long edge. The keyframe macros
stand upright with their pin edges facing the feeder, the even bank to the west of it
and the odd bank to the east, and the descriptor macro sits next to the ingress. Where a
pin edge faces another macro the channel is at least 8 um, so a bank of three takes
3 x 16.7 + 2 x 8 = 66 um and the two banks 132 um of the center. That leaves about 95 um
between them for the feeder, split by the descriptor macro into two columns of about
40 um.

Ray input, keyframe port, AHB-Lite, clocks, resets and scan are at the center of the
north edge, 532 signal pins on M5 within 66 um of the middle. The 226 result pins are at
the center of the south edge, within 40 um of the middle. The pins use every other M5
track (0.096 um) and leave out the tracks where the top's M5 supply straps end, so the
north group spans about 132 um. The pin map is in *Wallaroo-ITU integration notes*,
section Pins.

Tiles route on M1 to M5 only and have all their signal pins on their north edge on M5.
The top routes up to M7 and crosses the tiles on M6 and M7, and M8 and M9 carry power.
Each side's spine carries about 400 wires (256 feed bits, 128 return bits and control)
east and west on M6. At every other track of 0.064 um they use about 51 um of the height
over the north part of the tiles. Each mid spine stage holds about 390 flip-flops, about
240 um2 at 60%, so it takes about 24 um of the 10 um strip's length.

Inside a tile the capture and return registers, the output register, the scratch words,
the operand registers and the result and seed registers stand in 32 bit columns at a
1.674 um pitch, in bit order, each under the north-edge pins of its bit. Bit j of each
32-bit word of a bus or register goes to column j, so each column has 12 bus pins (8 feed
and 4 return bits). A script places these registers, the placer places the rest around them,
and a check after routing holds each of them to its column.

The tile's ports are budgeted from the spine wire. A tile pin sees 130 to 260 um of top
wire from or to a spine register. At SS a DFFHQNx2 driving 260 um with two repeaters
arrives after 266 ps, wire and clock-to-output together, and needs 28 ps of setup. With
5% derate and 40 ps of skew between the levels, an input needs 320 ps outside the tile,
which we round up to 350 ps. An output needs the wire, the setup, the derate and the skew
(210 ps), which we round up to 300 ps. The skew allowance was first 30 ps. The routed top
(run r10) measured up to 35.5 ps at FF between a spine register near the center and the
tile register it talks to, so the allowance is 40 ps. The budgets themselves did not
move, since the rounding already covered it, and a check after routing holds every such
pair to 40 ps. The project aims at 30 ps.

The tile's budgets are times, not shares of the period, because the wire, its derate and
the skew do not change with the clock. They stay 350 ps in and 300 ps out at the 1.1 GHz
grade. Scaled with the period, as the top's port budgets are, the input budget would be
318 ps, below the 320 ps that the wire needs. The tile keeps what is left of the period:

======================================  ======  ======
Time inside the tile                    func    func11
======================================  ======  ======
From an input pin to its register       650 ps  559 ps
From a register to an output pin        700 ps  609 ps
======================================  ======  ======

The 40 ps bound and the 30 ps aim on the skew between the levels stand at both grades.

Clocking and scan
=================

``clk`` enters at the north center and runs along the spine strip as a trunk to each
tile's clock pin, to the spine stages, the SRAMs and the center logic. The top tree is
balanced against the insertion delay in the tile's timing views, so a spine register and
the tile register it talks to see the same edge. ``hclk`` stays at the center.

The clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``, with
``ENA = enable | reset`` and ``SE = scan_en``. They gate the FMA operand registers, the
scratch write groups, the tile's capture and output registers, the feeder stages, the
bypass slots, the spine stages, the collect FIFO and the registers of the fabric side.

Release 1.4 puts most of the remaining registers behind gates, because the census of
release 1.3 found that a tile spent 48% of its power on its clock and each SRAM's clock pin
was charged on every edge:

=====================================  ==========================================  ======
Gated group                            Gate open                                   Reset
=====================================  ==========================================  ======
Each SRAM macro                        in a cycle with a read or a write           no
Each SRAM's read data capture          in the cycle after a read                   no
Each FMA pipe stage k (tile)           when stage k-1 holds an operation           no
Sequencer state and schedule ROM       while a context runs, at a start and one    yes
                                       cycle after
Tile return register                   on a pull and while a beat is out           yes
Feeder's time-map FMA                  while the pipeline advances a ray through   yes
                                       its stages
Each counter                           on its event or a clear                     yes
The counters' held copy                on a capture                                no
=====================================  ==========================================  ======

The gates without a reset input hold only data registers.
The ingress entries are clocked whenever a push could land in them, not on the port's
valid, because a gate enable that comes from a port arrives too late for a gate that is
clocked ahead of its registers. A free entry may then take the idle bus, which nothing
reads.

Scan is full scan with SDFH flip-flops, whose output is inverted, so a chain inverts once
per flip-flop. Each tile has two chains, the top has four core chains and one fabric
chain. No chain crosses a clock domain, so no lockup latch is needed. Chains are stitched
by location after a first placement, and ``scan_en`` gets a buffer tree. In the shift
mode both clocks run at 100 MHz with ``scan_en`` high, which also opens all clock gates.

Revision byte
=============

IDENT[7:0] is the layout's revision (*Wallaroo-ITU interface*, section Registers): 0x01
for releases 1.0 to 1.1, 0x02 for the 1.2 base, 0x03 for release 1.2.1 (a metal-only
revision of the 1.2 base), 0x04 for the 1.3 base, 0x05 for the 1.4 base, 0x06 for the 1.5
base, the first with the 1.1 GHz speed grade, and 0x07 for release 1.5.1 (a metal-only
revision of the 1.5 base). A new base takes the next number,
and each metal-only revision of a base takes one more. The value is the default of ``revision``'s
parameter ``VALUE`` in ``rtl/revision.sv``, which the register block takes as it is. Until 1.1 the whole IDENT value was a constant that synthesis folded into
the read multiplexer, so even a new revision number needed new base layers.

The byte now comes from ``revision``, a wrapper of eight ``revision_bit`` cells, in the
way that ``clock_gate`` wraps the kit's clock gate. Each ``revision_bit`` holds a
``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R``, both kept, and its output is
wired to one of them by the parameter ``VALUE``. A metal-only revision moves the bit's
wire from one tie cell to the other, so no cell is added or moved. Both tie cells of
every bit stay in the layout, also the one that drives nothing.

Power
=====

The static IR drop budget is 2% per rail. Because the drops of the two levels add, we
split it into 0.5% inside a tile and 1.5% in the top. At the TT supply of 0.7 V that is
3.5 mV and 10.5 mV.

Tiles have M1 and M2 rails and M5 straps, which are their supply pins. A VSS and VDD pair
sits on every third boundary between bit columns, so the north-edge pins of each column
stay clear of it. The top's rails and M5 straps cover the center and the spine
strip, and an M8 and M9 mesh over the whole die that reaches the tiles' M5 straps
through via stacks.

Each SRAM counts as 2.5 mW, 17.5 mW for the seven. The SRAM models are the kit's
abstracts, not real macros, so IR figures that include the SRAMs are estimates.

Flip-flops and clock buffers are RVT. Logic may use LVT and SLVT, and SLVT stays at 32%
of the cells or less at each level. The first tile synthesis used 3.6% SLVT.

Port budgets
============

Each budget is the share of the clock period that the logic outside the block may use.

======================  ===========================================================  =======
Group                   Ports                                                        Outside
======================  ===========================================================  =======
Ray input (``clk``)     ``ray_in_valid``, ``ray_in_ready``, ``ray_in_data[255:0]``    45%
Result (``clk``)        ``result_valid``, ``result_ready``, ``result_data[223:0]``    40%
Key port (``clk``)      ``key_valid``, ``key_ready``, ``key_addr[10:0]``,             55%
                        ``key_data[127:0]``
AHB-Lite (``hclk``)     ``ahb_*``                                                    50%
======================  ===========================================================  =======

The key port gets the largest share because instance fetch is far away.

The shares stay the same at both grades, so the budgets in picoseconds shrink with the
``clk`` period. ``hclk`` keeps its period, and so the AHB-Lite budget does not move. The
scan ports have fixed budgets in every mode, shift included:

=======================================  =====  ==============  ===============
Group                                    Share  func (1000 ps)  func11 (909 ps)
=======================================  =====  ==============  ===============
Ray input                                45%    450 ps          409 ps
Result                                   40%    400 ps          364 ps
Key port                                 55%    550 ps          500 ps
AHB-Lite (``hclk``, 2000 ps)             50%    1000 ps         1000 ps
``scan_in``, ``scan_out``                -      400 ps          400 ps
``scan_en``                              -      100 ps          100 ps
=======================================  =====  ==============  ===============

The func11 figures are rounded to the picosecond (45% of 909 ps is 409.05 ps).

A budget is counted from the mean clock arrival at the block's registers, which
*Wallaroo-ITU integration notes*, section Clock arrival at the port registers, gives per
corner with the port registers' spread around it. It is not counted from the ``clk`` or
``hclk`` pin, since the tree puts the registers well after the pin, so a neighbour must
budget against that arrival, not against the pin.

Spare cells
===========

From release 1.2 on, a fix after tape-out must cost metal masks only. A revision may
change every metal and via layer, but no cell, no cell's place and no filler. Both levels
therefore carry spare cells, placed and fixed with the rest of the layout, their inputs
tied low and their outputs open, so that a fix can be wired from them. Every spare's
instance name starts with ``spare_``, so that a table can count the spares apart from the
design's own cells. Sign-off's cell area and the floorplan checks count them with the rest.

Groups
------

Spares come in groups of 16 RVT cells:

===========  =========  ==============================================================
Cell         Per group  Use in a fix
===========  =========  ==============================================================
SDFHx1       1          A register, a scan flop like every other flop of the design
INVx1        2          An inversion, or the select inverter of a mux
INVx4        1          An inversion that drives a long wire or a large load
BUFx2        2          A repeater, or the delay cell of a hold fix
BUFx4        1          A repeater with more drive
NAND2x1      1          A missing or wrong term in an enable or a select
NOR2x1       1          The same, or a synchronous reset in front of the flop
AOI22x1      1          Also an AOI21, with one input on the group's tie-high cell
OAI22x1      1          Also an OAI21, likewise
XOR2x1       1          A compare bit, or an inversion under control
XNOR2x1      1          The same with the other polarity
AO22x1       1          A 2:1 mux, with an INVx1 on the select
TIEHIx1      1          A constant 1
TIELOx1      1          Ties every input of the group, and gives a constant 0
===========  =========  ==============================================================

A group takes 6.75 um of row, or 1.82 um2. The mix is what a fix after tape-out usually
needs: a gate missing from an enable or a select, an inversion, a compare bit, a mux, a
register, a repeater and a hold fix.

Only cells that the flow itself may place are used. Both levels bar the xp and x1p sizes
in synthesis and layout, so the spares are the x1 and larger sizes. The library has no
2:1 mux (asap7sc7p5t has no MUX cell), so an AO22x1 and an inverter stand in. The same
bar removes the kit's HB delay cells (HB1xp67 to HB4xp67), and the BUFx2 serves for hold
instead. It is about as slow as the smallest HB cell, 12.4 ps at FF against 13.4 ps for
HB1xp67, and 24.8 ps against 27.1 ps at SS, each cell driven by a BUFx2 and loaded by an
INVx1 on the kit's RVT Liberty (``make spare-delays``). One group's two BUFx2 in series
therefore add about 25 ps of hold, and its BUFx4 (16.8 ps at FF) and inverter pairs more.

The spares are RVT because a cell's threshold voltage is set by implant layers, which a
metal fix cannot change, and RVT leaks least of the three.

Count
-----

A metal fix usually needs a handful of gates close to the logic it mends, so we spread
many small groups rather than a few large ones. Their number follows the level's size at
about 1.5% of its synthesized cells, the usual share for a block that expects only small
fixes after tape-out. A functional change as large as release 1.1's counter clear (939
cells) would not fit in any spare budget and remains a new layout.

=====  ===========  ===========  ==============  ===========  ======  =========
Level  Synthesized  Grid pitch   Groups, grid    Spare cells  Share   Area
       cells                     and extra
=====  ===========  ===========  ==============  ===========  ======  =========
tile   16,087       18 x 24 um   12 + 4          256          1.6%    29.2 um2
top    33,710       48 x 28 um   28 + 4          512          1.5%    58.3 um2
=====  ===========  ===========  ==============  ===========  ======  =========

In the tile the pitch divides the 53.6 x 94.8 um core into 3 x 4 cells of 17.9 x 23.7 um,
and each cell's group stands at its center, so no point of the core is more than about
15 um from a group. The spares' 29.2 um2 are 0.6% of the tile's 5,077 um2 of rows, which
raises the utilization at placement from 58.4% (run r04) to about 59.0%. The floorplan's
58% sizes the core for the design's own cells, and the spares come on top of it.

At the top the logic lies in the 10 um spine strip and in the center. The pitch divides the core into 14 x 4 cells of 48.8 x 28.0 um. Each of the 14
cells along the north edge takes a group in the strip, or just below it in the center, so
no spine stage is more than about 25 um from a group. The center's other cells take 14
more, in the feeder's columns, the SRAM channels and the south band.

Spread
------

Each level's core is divided into a grid of its pitch. Every grid cell with at least four
times a group's area of free rows takes one group, at the centroid of that free area. Four
extra groups go where the registers are densest. They are dealt out on a grid of half the
pitch, one at a time, each to the cell with the most registers for each group it would
then hold, and stand at the centroid of that cell's registers. Port registers, which take
D from an input or drive an output through at most three buffers or inverters, count
twice. In the tile all four extras fall along the north edge, among the capture and
return registers of the bit columns.

The groups are placed after the first global placement, when the registers' places are
known. A group's cells take the free sites nearest its target, the widest first and the
others around it, each legal in its row and orientation, and are fixed there. The free
sites are found from the rows themselves, less the sites of cells already fixed, the
macros with their halos, and placement blockages.

In the tile, the cells already fixed are the taps and the registers of the bit columns,
so no spare takes a site reserved for a column register. Spares may take the free sites
between the column registers, which the placer fills with the operand muxes and the rest
of the bit-sliced logic. We allow that because a fix to the datapath needs its gates right
there. The band of the bit columns is the top 183 rows of the core (49.4 um), with about
5,800 um of free row, and the ten groups that fall in it take 68 um of that, about 1.2%.

At the top the floorplan cuts the rows around each SRAM with its halo (2 um at the sides
and one row above and below), and the spares keep the same clearance, so none lies in an
SRAM's halo or under a tile.

Ties and protection
-------------------

Every input of a group is tied low through the group's own TIELOx1, which stands among its
cells, and every output is open. The spare flop is the exception, since its clock, scan
enable and scan input are connected as below and its QN feeds the next stage of its chain.

The logic spares and their tie nets are marked dont_touch as they are placed, so that no
repair, buffer removal or resizing uses or moves them while the base layout is closed. The
spare flops are marked once the clock tree stands, before the repair that follows it,
because the tree builder cannot connect the clock pin of a dont_touch cell.

Spare flops
-----------

Each spare flop is clocked from the root of the clock that its nearest register uses,
before the tree is built, so the tree builder makes it an ungated sink of a nearby leaf.
At the top one group stands by the register block, and its flop is on ``hclk``.
We prefer that to a tied clock pin for two reasons. A flop on the tree can stand in a scan
chain and be tested with the rest, and a fix that uses it needs only wires to D and QN,
not a new clock route to a leaf whose load and skew the tree was not built for. The price
is clock power. At the typical corner and 1 GHz each spare flop of the routed tile takes
1.22 uW of internal power with D, SI and SE still, and 0.23 uW to switch its 0.48 fF clock pin at 0.7 V, or
1.45 uW in all. A tied clock would save that, and would leave the flop out of the chains.
The spare flops also change the tree they join, which in the top's test layout cost hold
buffers (*Wallaroo-ITU integration notes*, section Spare cells).

SDFH has no reset pin, and no scan flop of the kit has one. A register built from a spare
takes a synchronous reset through a gate in front of D, as every register of the design
does, for example the group's NOR2x1 with the inverted ``rst_n``.

The spare flops are placed in the same step as the scan chains are stitched, just before
it, so each joins the chain that passes it, with SE on the ``scan_en`` tree. In functional
mode it loads 0 every cycle. Full scan then counts the spare flops among the chains' flops.
A fix that uses a spare flop leaves its SI and the QN link to the next stage in place, so
the chain still shifts through it.

Metal-only fixes
----------------

A fix disconnects the spare pins it needs from the tie net and wires them into the logic,
and may move inputs of the design's own cells from one net to another. Its wires may use every metal and via layer of the level, M1 to M5 and V1 to V4 in the
tile and M1 to M9 and V1 to V8 at the top. Nothing below M1 changes (active, gate, the
implants and V0, which belong to the cells), no cell is added, removed, resized or moved,
and the filler and decap cells stay where they are. Sign-off judges such a revision
against its base's layout of the same level with its frozen check, keeping the base
layers (the same cells in the same places, fillers too): release 1.2.1 against release
1.2's top, release 1.5.1 against release 1.5's.

Figures
=======

The measured figures against every target, each with the run and commit that made it,
are in the README's targets table and in *Wallaroo-ITU release notes*. Those of the
testbench and of the first count:

========================================  ============  ===========  ====================================
Figure                                    Limit         Measured     Run
========================================  ============  ===========  ====================================
Latency, single ray (cycles)              120           95 (91 near  testbench run workload, RTL,
                                                        tiles)       each tile position once
Context turnaround (cycles)               80            75 (73 near  testbench run tiles, RTL,
                                                        tiles)       each tile position once
Ray interval, sustained (cycles)          5.0           5.000        testbench run workload, RTL
Ray interval with key writes (cycles)     5.1 (bench)   5.000        testbench run mixed, RTL, 204
                                                                     writes among 400 rays
Copies read 0 after a clear (hclk)        18            12           testbench runs clear and
                                                                     clear_reset, RTL, 31 quiet clears
                                                                     at two clock phases
Tile cells                                16,000 plan   16,087       first tile synthesis (r01)
========================================  ============  ===========  ====================================
