=================================
Wallaroo-ITU integration notes
=================================

Wallaroo-ITU is a hard block of 684 x 114 um in ASAP7 that sits between traversal
to its north and intersection to its south. It contains eight copies of the hardened
partition ``tile``, the top logic and seven 256 x 128 SRAMs, runs its core on ``clk`` at
1.0 GHz and its AHB-Lite registers on ``hclk`` at 500 MHz. Its ports and registers are
given in *Wallaroo-ITU interface* and its design in *Wallaroo-ITU specification*.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Contents
     - State
   * - GDS
     - Top with the tiles merged in. The SRAMs are the kit's abstracts, which have no
       layout, so the chip merges the real macros.
     - planned
   * - LEF
     - Abstract of the top, with its pins and the obstructions on all layers it uses
       (M1 to M9)
     - planned
   * - Liberty
     - Timing model of the top, per corner: SS (0.63 V, 100 C) for setup, FF for hold,
       TT for power
     - planned
   * - Netlist
     - Verilog of the top and of ``tile``, scan stitched
     - planned
   * - SPEF
     - Parasitics of the top and of ``tile``, per extraction corner
     - planned
   * - SDC
     - Per level and mode: functional (``func``) and scan shift (``shift``)
     - written, ``constraints/``

The views are built by the project's Makefile from a clean checkout. Its hand-off target
is planned.

Clock arrival at the port registers
===================================

Each port budget counts from the mean clock arrival at the block's port registers, not
from the clock pin. A neighbour must budget against this window:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 459
     - 335
     - 264
   * - ``hclk``
     - 206
     - 129
     - 109

These are mean arrival times at the block's registers after the edge at the clock pin,
from the routed top of run r07 (sign-off clock report). The registers on port paths lie
within 28 ps of that mean at every corner. The core clock's insertion is large because
the top's tree is balanced against the tiles' own tree (about 200 ps in their views).

With t the mean arrival from this table, T the period and b the share of the period that
belongs outside the block, a neighbour must meet:

* at an input, new data may reach the pin from t after the launching edge and must have
  reached it by t + b T,
* at an output, the block changes the pin no earlier than t and no later than
  t + (1 - b) T after the launching edge.

=====================  ===================================  =====
Group                  Neighbour                            b
=====================  ===================================  =====
Ray input              traversal                            45%
Result                 intersection                         40%
Key port               instance fetch                       55%
AHB-Lite               fabric                               50%
=====================  ===================================  =====

Power
=====

The block has one supply pair, VDD and VSS. Its M8 and M9 mesh covers the whole block
and carries the supply down to the top's M5 straps and, through via stacks, to the M5
straps that are the tiles' supply pins. The chip connects to the M9 straps.

The static IR drop budget is 2% per rail inside the block, 0.5% in a tile and 1.5% in the
top. The drop in the chip's grid above the block is outside this budget. Each SRAM counts
as 2.5 mW. The SRAM models are the kit's abstracts, not real macros, so IR figures that
include them are estimates.

Pins
====

Ray input, key port, AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn`` and the scan
ports are at the center of the north edge, 532 signal pins in about 106 um. The result
port is at the center of the south edge, 226 pins in about 45 um. The pin layers and
exact positions are set with the top floorplan.

Scan and test mode
==================

The block has 21 scan chains of SDFH flip-flops (``scan_in[20:0]``, ``scan_out[20:0]``).
Chains 0 to 15 are two per tile, 16 to 19 the top's core chains on ``clk``, and 20 the
fabric chain on ``hclk``. In the shift mode both clocks run at 100 MHz and ``scan_en`` is
high, which also opens all clock gates. The SDFH output is inverted, so each chain
returns its data inverted or not according to its length. The chain lengths come from
the scan stitching of the first routed run. ``scan_en`` must be 0 in functional mode.

Reset sequencing
================

At power-up both resets must be held low with both clocks running, ``rst_n`` for at
least 32 ``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles. They may be
released in either order, and later each may be applied alone.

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
ERROR response and the wait of a transfer that starts in the first cycle after
``hresetn`` rises.

Open items
==========

* The clock arrival window above is from run r07. It moves with every new layout and must
  be read again from the release run.
* The chip's bumps over the block. The IR analysis takes a regular array on a 40 um
  pitch (``flow/wallaroo/bumps.tcl``) as its sources until the package fixes them.
* The SRAM views are the kit's abstract LEF and a single TT Liberty. Timing and power
  through the SRAMs are estimates until real macro views replace them.
* The SDC takes the mean clock arrival from a procedure of the sign-off tool. The hand-off
  SDC must carry that figure itself.
* Capture-mode constraints and test patterns are not part of the views.
* The hand-off target of the Makefile.
