======================
Wallaroo-ITU interface
======================

Wallaroo-ITU takes rays on a 256-bit valid/ready port and returns them, transformed into
object space, on a 224-bit valid/ready port in the order in which they were accepted.
Instance descriptors and keyframes are written through a 128-bit valid/ready key port.
A 32-bit AHB-Lite slave on a separate clock holds the control, status and counter
registers. Everything below is what can be seen at these ports. How the unit works is in
*Wallaroo-ITU specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz, or 1.1 GHz for the 1.1 GHz part
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - Fabric reset, active low
   * - ``ray_in_valid``, ``ray_in_ready``, ``ray_in_data[255:0]``
     - in, out, in
     - ``clk``
     - Ray input
   * - ``result_valid``, ``result_ready``, ``result_data[223:0]``
     - out, in, out
     - ``clk``
     - Result
   * - ``key_valid``, ``key_ready``, ``key_addr[10:0]``, ``key_data[127:0]``
     - in, out, in, in
     - ``clk``
     - Key writes (descriptors and keyframe rows)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - see Scan
     - Scan chains

Port timing
===========

One layout is sold as two parts. The 1.0 GHz part is timed with ``clk`` at 1000 ps (mode
``func``) and the 1.1 GHz part at 909 ps (mode ``func11``). ``hclk`` runs at 2000 ps in
both. Each group of ports leaves a share of the period to the logic outside the block,
counted from the mean clock arrival at the block's registers, which *Wallaroo-ITU
integration notes*, section Clock arrival at the port registers, gives per corner with the
port registers' spread around it:

======================================  =====  ===============  ===============
Ports                                   Share  1.0 GHz part     1.1 GHz part
======================================  =====  ===============  ===============
Ray input (``clk``)                     45%    450 ps           409 ps
Result (``clk``)                        40%    400 ps           364 ps
Key port (``clk``)                      55%    550 ps           500 ps
AHB-Lite (``hclk``)                     50%    1000 ps          1000 ps
``scan_in``, ``scan_out``               -      400 ps           400 ps
``scan_en``                             -      100 ps           100 ps
======================================  =====  ===============  ===============

Each part is timed with its own packaged SDCs, ``LEVEL_func_CORNER.sdc`` for the 1.0 GHz
part and ``LEVEL_func11_CORNER.sdc`` for the 1.1 GHz part, at the corners ``slow``,
``typical`` and ``fast``. ``LEVEL_shift_CORNER.sdc`` serves scan shift in both.
*Wallaroo-ITU integration notes*, section Packaged constraints, tells how to read them.

Valid/ready handshakes
======================

The ray, result and key ports use the same handshake. A transfer happens on a rising
edge of ``clk`` at which valid and ready are both high, and only then. ``ray_in_ready``
and ``key_ready`` come from registers and do not depend on the valid of their port in the
same cycle, so a source may wait for ready before raising valid. The block places no
rule on how a source drives valid between transfers.

Once ``result_valid`` is high it stays high, with ``result_data`` unchanged, until a
cycle in which ``result_ready`` is high. ``result_ready`` may be low for any number of
cycles and may depend on ``result_valid``. Nothing is dropped while it is low.

Each input port has a two-entry buffer, so it takes one transfer per cycle while the
unit keeps up. ``ray_in_ready`` or ``key_ready`` is low only while its buffer is full or
while the core is in reset.

Ray input
=========

=================  =====================================
Bits               Field
=================  =====================================
31:0               origin x (binary32)
63:32              origin y
95:64              origin z
127:96             direction x
159:128            direction y
191:160            direction z
223:192            time (binary32)
231:224            instance slot (0 to 255)
255:232            tag, returned unchanged
=================  =====================================

Result
======

=================  ===========================================================
Bits               Field
=================  ===========================================================
31:0               origin x in object space (binary32)
63:32              origin y
95:64              origin z
127:96             direction x in object space
159:128            direction y
191:160            direction z
215:192            tag of the ray
216                singular: the determinant was zero or not finite
223:217            zero
=================  ===========================================================

Results leave in the order in which their rays were accepted. When the singular
bit is 1 the six values are +0. The values are bit-exact against the C reference model
(``model/``), whose arithmetic and operation order are in *Wallaroo-ITU specification*,
section Arithmetic. Its latency and throughput are in section Throughput and latency of
the same document.

Key port
========

``key_addr`` is ``{row[1:0], index[8:0]}``:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - ``key_addr[10:9]``
     - Written
     - Notes
   * - 0, 1, 2
     - Matrix row ``row`` of keyframe ``index`` (0 to 511)
     - Each index is a separate keyframe
   * - 3
     - Descriptor of instance slot ``index[7:0]``
     - ``index[8]`` is ignored, so ``key_addr`` 0x600 + s and 0x700 + s write the same
       descriptor

A keyframe row holds one row r of the 3x4 matrix [L | t] that maps object space to world
space:

===========  ===================================
Bits         Field
===========  ===================================
31:0         L[r][0]
63:32        L[r][1]
95:64        L[r][2]
127:96       translation t[r]
===========  ===================================

A descriptor describes one instance slot:

===========  ===================================================================
Bits         Field
===========  ===================================================================
31:0         time scale (binary32)
63:32        time offset (binary32)
73:64        key count, 0 is taken as 1 and counts above 512 as 512
82:74        base keyframe, 0 to 511 (keyframe indices wrap modulo 512)
127:83       stored but never used
===========  ===================================================================

The SRAMs are not cleared by either reset, and their contents at power-up are undefined.
A descriptor or keyframe must be written before a ray uses it. A ray that reads one
that was never written gets an undefined result.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A ray and a key write accepted in the same cycle
     - The ray is ordered first and does not see the write.
   * - A key write and rays that use the same instance slot or keyframe, accepted in
       different cycles
     - Acceptance order decides. A ray sees every key write accepted before it and none
       accepted after it.
   * - A key write and the bypass-slot fill of an older ray for the same descriptor or
       keyframe
     - The write's clear of the slot always comes after the fill, and a fill still
       pending when the write lands is cancelled, so no slot ever holds stale data.
       Results are the same as if all rays read the SRAM. Only BYPASS_HITS depends on
       the slots.
   * - Two key writes to the same address (for a descriptor, ignoring ``index[8]``)
     - The later one wins. A ray accepted between them sees the first.
   * - Key writes while ``result_ready`` is held low
     - The feeder stalls as a whole, and writes wait in order behind the rays accepted
       before them. ``key_ready`` falls once its buffer is full. Nothing is dropped.
   * - A CONTROL write and rays in flight
     - BYPASS_EN and COUNT_EN reach the core through a synchronizer a few ``clk`` cycles
       after the write completes. Which rays the change applies to is free. Results never
       depend on BYPASS_EN, and the counters count what the core sees of COUNT_EN.
   * - A COUNT_CLEAR write and the events being counted
     - Each event is counted exactly once, before the clear or after it. Which side of the
       clear an event close to the write falls on is free.
   * - A COUNT_CLEAR write and the handshake that falls in the ``clk`` cycle in which the
       clear reaches the counters
     - The handshake is counted after the clear, so its counter reads 1. Section Counters
       says which handshake that is.
   * - A COUNT_CLEAR write that also changes COUNT_EN
     - The counters are cleared, and from the clear's own ``clk`` cycle on they count as
       the new COUNT_EN says. With COUNT_EN = 0 in the write every counter reads 0 and
       stays at 0. With COUNT_EN = 1 the counters count from the clear, except that a
       counter started by the write may miss the event of the clear's own cycle (section
       Counters).
   * - A CONTROL write while an earlier COUNT_CLEAR is on its way to the core
     - The clear takes place. The later write's BYPASS_EN and COUNT_EN reach the core
       after the clear, in the order of the writes.
   * - A COUNT_CLEAR write and a counter copy in flight
     - A copy captured before the clear reached the counters carries the old values, and
       a later one the cleared values. Section Counters gives the bound.
   * - A counter read and the events it counts
     - The read returns the fabric's copy, whose age is given under Counters. Whether an
       event younger than that is in the value read is free.
   * - An AHB access to a counter (0x010 to 0x024) and a core reset
     - ERROR while STATUS.CORE_RESET is 1, with no effect. IDENT, CONTROL and STATUS are
       accessed normally.
   * - An AHB transfer whose address phase ends just after ``hresetn`` rises
     - Kept. A transfer whose address phase ends at the first rising edge of ``hclk``
       after ``hresetn`` rises waits one cycle, or two when the reset synchronizer
       resolves late, in which case a transfer whose address phase ends at the second
       edge waits one cycle. It then completes normally.
   * - An AHB transfer in its data phase when the fabric reset reaches the fabric
       logic
     - Completes at once with OKAY and no effect. A write is not done and a read returns
       zero.
   * - A core reset and rays, results or key writes inside the unit
     - Rays and results are lost. A key write that has landed in its SRAM is kept, and
       one that has not is lost. Which of the writes accepted shortly before the reset
       had landed is free, so keys that matter must be written again after the reset.

Registers
=========

The registers are 32 bits wide at byte addresses ``ahb_haddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 9 17 13 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - IDENT
     - RO
     - 0x49545507
     - Bits 31:8 are 0x495455 ("ITU"). Bits 7:0 are the revision (see Revision).
   * - 0x004
     - CONTROL
     - RW
     - 0x00000003
     - Bit 0 BYPASS_EN, bit 1 COUNT_EN, bit 2 COUNT_CLEAR (W1, reads 0). Other bits read
       0 and ignore writes.
   * - 0x008
     - STATUS
     - RO
     - see text
     - Bit 0 CORE_RESET, bit 1 BUSY. Other bits read 0.
   * - 0x010
     - RAYS_IN
     - RO, core
     - 0
     - Ray handshakes
   * - 0x014
     - RESULTS_OUT
     - RO, core
     - 0
     - Result handshakes
   * - 0x018
     - KEY_WRITES
     - RO, core
     - 0
     - Key handshakes
   * - 0x01C
     - BYPASS_HITS
     - RO, core
     - 0
     - Rays whose keyframe reads a bypass slot skipped (descriptor hits are not counted)
   * - 0x020
     - SINGULAR
     - RO, core
     - 0
     - Results delivered with the singular bit set
   * - 0x024
     - STALL_CYCLES
     - RO, core
     - 0
     - ``clk`` cycles with ``ray_in_valid`` high and ``ray_in_ready`` low while the core
       is out of reset. After a core reset, the last cycle before ``ray_in_ready`` rises
       is the first that can count.

IDENT[7:0] tells software which revision of the layout it runs on:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - IDENT[7:0]
     - Layout
   * - 0x01
     - Releases 1.0, 1.0.1 and 1.1
   * - 0x02
     - Release 1.2, the base layout with spare cells
   * - 0x03
     - Release 1.2.1, the first metal-only revision of the 1.2 base
   * - 0x04
     - Release 1.3, a new base layout
   * - 0x05
     - Release 1.4, a new base layout of both levels
   * - 0x06
     - Release 1.5, a new base layout of both levels, timed for the 1.1 GHz grade too
   * - 0x07
     - Release 1.5.1, the first metal-only revision of the 1.5 base
   * - 0x08 and up
     - The next base, or one more for each further metal-only revision of the 1.5 base

The revision byte comes from tie cells that a change of metal and vias alone can swap, so
a metal-only revision always shows in IDENT.

RO registers ignore writes and answer OKAY. "RO, core" registers are read-only copies
of core counters, which answer any access with ERROR while STATUS.CORE_RESET is 1.
All other addresses are unmapped.

CONTROL.BYPASS_EN = 0 makes all bypass-slot lookups miss. CONTROL.COUNT_EN = 0
stops all counters. Writing 1 to CONTROL.COUNT_CLEAR clears all six counters, and writing
0 does nothing. The bit always reads 0, and the same write sets BYPASS_EN and COUNT_EN
as usual. A COUNT_EN written together with the clear applies from the clear on, so a
write of 0x5 clears the counters and stops them at 0, and a write of 0x7 clears them and
lets them count from the clear. The fabric reset returns CONTROL to 0x3, and the core reset leaves it alone.

STATUS.CORE_RESET is 1 while the core, synchronized into ``hclk``, is in reset. It rises
at most 5 ``hclk`` cycles after ``rst_n`` falls and falls at most 3 ``hclk`` cycles after
``ray_in_ready`` rises. STATUS.BUSY is 1 while a ray has been accepted and its result not
yet delivered. A read whose data phase starts 4 ``hclk`` cycles or more after the
handshake that changes STATUS.BUSY sees the change.

Counters
--------

The six counters are 32 bits wide and wrap. They count only while COUNT_EN is 1 and are
cleared by the core reset and by COUNT_CLEAR. They run on ``clk`` and are copied to
``hclk`` continuously by a four-phase handshake, and a read returns the copy. A read
includes every event whose handshake came 16 ``hclk`` cycles or more before its data phase
starts, also after a core reset. A ray's bypass hit comes with its keyframe lookup in the
unit, some cycles after its handshake. After a fabric reset, reads return the last copy
taken before it until a new copy lands, at most 10 ``hclk`` cycles after ``hresetn``
rises. The copies are cleared by the core reset too, and a fabric reset alone keeps
them.

A clear reaches the counters a few ``clk`` cycles after the write, and the copies follow
through the running handshake. With no events after it, every counter register reads 0
from 18 ``hclk`` cycles after the end of the write's data phase. With events, a counter
then reads the events counted since the clear reached it, and earlier reads may still
return the old value. Events reach the counters one ``clk`` cycle after their handshake,
so the handshake at the second rising edge of ``clk`` after the end of the write's data
phase (the third when the synchronizer resolves late) is the first counted after the
clear, and its counter starts from 1. No event is lost, and the counts between clears add
up to the total.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - COUNT_CLEAR written
     - Outcome
   * - While COUNT_EN is 0
     - The counters are cleared and stay at 0 until COUNT_EN is set again.
   * - While STATUS.CORE_RESET is 1
     - No clear. The core reset holds the counters and their copies at 0 anyway, and
       BYPASS_EN and COUNT_EN are written as usual.
   * - Just after ``hresetn`` rises
     - The write may wait as in AHB-Lite behaviour and then clears as usual.
   * - Shortly before a fabric reset
     - The clear still takes place. A fabric reset never clears the counters.
   * - In two consecutive transfers
     - Two clears, each as above.
   * - Together with a change of COUNT_EN
     - The counters are cleared and then count as the new COUNT_EN says. With COUNT_EN =
       0 they read 0 until COUNT_EN is set again. COUNT_EN and the clear reach ``clk``
       through separate synchronizers and can arrive one ``clk`` cycle apart, so a
       counter started by the write may miss an event in the clear's own cycle. A counter
       stopped by the write is cleared again in the cycle after the clear, so it still
       reads 0.
   * - Followed at once by a CONTROL write without COUNT_CLEAR
     - The clear takes place, and the second write's COUNT_EN reaches the counters one
       ``hclk`` cycle after it. Events in between are counted as the first write's
       COUNT_EN says.
   * - Before a core reset
     - The core reset clears the counters. No clear follows after it ends.

AHB-Lite behaviour
==================

A transfer starts in a cycle with ``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or SEQ and
``ahb_hready`` high. SEQ is taken as a single transfer, and there are no HBURST, HPROT or
HMASTLOCK inputs. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get an OKAY
with no wait state.

A good transfer completes in the next cycle with OKAY and no wait state. A write takes
``ahb_hwdata`` in its data phase.

These transfers get an ERROR response and have no effect:

* an address other than 0x000, 0x004, 0x008 and 0x010 to 0x024 in steps of 4, which
  includes all addresses with ``ahb_haddr[1:0]`` not 0,
* ``ahb_hsize`` other than 2 (32 bits),
* any access to 0x010 to 0x024 while STATUS.CORE_RESET is 1.

The ERROR response takes two cycles: ``ahb_hreadyout`` low and ``ahb_hresp`` high in the
first, both high in the second. ``ahb_hrdata`` is zero except in the data phase of a read
that completes with OKAY.

The address-phase registers have no reset and capture in every cycle with
``ahb_hready`` high, so a transfer started just after ``hresetn`` rises is not lost. A
transfer whose address phase ends at the first rising edge of ``hclk`` after ``hresetn``
rises waits one cycle, or two when the reset synchronizer resolves late, in which case a
transfer whose address phase ends at the second edge waits one cycle. The wait holds
``ahb_hreadyout`` low until the fabric logic has left reset, and the transfer then
completes as above. A transfer in its data phase when the fabric reset reaches the fabric
logic ends at once with OKAY and no effect.

Resets seen at the ports
========================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset (``rst_n``)
     - Fabric reset (``hresetn``)
   * - Ray and key ports
     - ``ray_in_ready`` and ``key_ready`` fall within three ``clk`` cycles of ``rst_n``
       falling and rise six or seven ``clk`` cycles after ``rst_n`` rises, when all
       stages behind them have left reset.
     - Not affected
   * - Result port
     - ``result_valid`` falls within four ``clk`` cycles. Results in flight are lost.
     - Not affected
   * - AHB-Lite
     - Counter registers answer ERROR while STATUS.CORE_RESET is 1. CONTROL is kept.
     - As in AHB-Lite behaviour. CONTROL returns to 0x3, which the core then sees as
       BYPASS_EN = 1 and COUNT_EN = 1.
   * - Counters
     - Cleared, with their copies. A clear written before the reset has no effect after
       it.
     - Kept, and the copy handshake restarts. A clear written before the reset still
       takes place.
   * - Key memory
     - Kept, but writes still inside the unit are lost
     - Not affected

The minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles for
``hresetn``, with both clocks running. Once released, ``rst_n`` must stay high until
``ray_in_ready`` and ``key_ready`` have risen. Either reset may be applied alone, and in
either order with the other.

Scan
====

``scan_in[k]`` and ``scan_out[k]`` are the two ends of chain k. In the shift mode both
clocks run at 100 MHz with ``scan_en`` high. ``scan_en`` must be 0 in functional mode.
A shift leaves every register and the SRAM contents undefined, so both resets must follow
it, and descriptors and keyframes must then be written again.

==========  ===============================================================
Chains      Contents
==========  ===============================================================
2t, 2t + 1  the two chains of tile t, t = 0 to 7 in the order w0, e0, w1, e1,
            w2, e2, w3, e3 (chains 0 and 1 are in ``u_tile_w0``)
16 to 19    the top's core chains, on ``clk``
20          the fabric chain, on ``hclk``
==========  ===============================================================

The chains are made of SDFH flip-flops, whose output is inverted, so a chain inverts its
data once per flip-flop. In the RTL all ``scan_out`` bits are tied to 0, because the chains
are stitched in the layout.

The tile's ports
================

The tile (``tile``) is delivered as a partition of its own, with its own views and
sign-off. Inside the block, dispatch, the spine and collect drive its ports, and the tile
relies on the rules below, which they keep.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Reset, synchronous and active low
   * - ``feed_valid``, ``feed_data[255:0]``
     - in
     - Feed beat
   * - ``done``
     - out
     - Pulse for a result that has entered the output register
   * - ``pull``
     - in
     - Request for the two return beats of the output register
   * - ``ret_valid``, ``ret_data[127:0]``
     - out
     - Return beat
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - The tile's two scan chains (chains 2t and 2t + 1 of the block, section Scan)

* ``done`` and ``ret_valid`` are low from the second ``clk`` edge of reset.
* A ray is four beats with ``feed_valid`` high on consecutive cycles, beat b carrying
  record words 8b to 8b + 7 (*Wallaroo-ITU specification*, section Dispatch and spine).
  Beat 0 of a ray comes only while the tile holds fewer than two rays whose done pulse
  has not come, at the earliest in the cycle after that pulse, and dispatch sends each
  tile at most one ray every 32 cycles.
* ``done`` is a one-cycle pulse as a result enters the output register.
* ``pull`` is a one-cycle request, only for a result whose done pulse has come (from the
  pulse's own cycle on) and that has not been pulled, and never in the cycle after
  another pull.
* The two return beats are on ``ret_data`` with ``ret_valid`` high in the first and
  second cycle after the pull. The first carries result bits 127:0, and the second
  result bits 223:128 in ``ret_data[95:0]`` (bits 223:217 zero) with ``ret_data[127:96]``
  zero. ``ret_data`` is zero in every other cycle.
