r01: first synthesis count
==========================

We synthesized the tile on its own and the top with the tile as a black box, at the
slow corner and 1000 ps, with RVT flops and LVT and SLVT logic allowed, registers
kept and same-polarity outputs. The RTL was that of commit 4b514ec.

.. list-table::
   :header-rows: 1

   * - Level
     - FMA_PIPES
     - Cells
     - Registers
     - Area (um2)
     - SLVT share
   * - tile
     - 2
     - 16,087
     - 3,933
     - 2,546
     - 3.6%
   * - tile
     - 1
     - 11,620
     - 3,399
     - 1,942
     - not counted
   * - top
     - (tiles excluded)
     - 33,687
     - 12,003
     - 5,388
     - 1.4%

Decision: ``FMA_PIPES`` stays at 2. Both counts lie below the planned 26,000 cells
of a tile, and two pipes come nearer. They also keep the interval of 5 cycles per ray,
so the throughput limit of 5.0 stands as locked. The two fma32 pipes are about half
the tile (4,101 cells each). The scratch file needs only the 32 input words per
context, because the schedule generator reuses dead input words for temporaries,
which is why the tile is smaller than the plan's estimate of about 48 words per
context and 4,700 flops.

The top is nearly twice the planned 18,000 cells but below the ceiling of 36,000 in
its limits. Most of it is the ray payload carried through the feeder's twelve stages
(about 2,500 flops), the bypass slots (1,750 flops), the ingress holding registers and
the inverters that the same-polarity rule puts after every QN-only flop (about 6,400
cells at the top's front end alone).

The tile's latest estimated path is inside fma32 (stage 2, the 77-bit add). The top's
latest is a reset synchronizer to ``key_ready``, an artefact of the estimate's assumed
clock latency, which port budgets cancel once the tree is built.

Sources of the figures: ``build/tile/synth.log`` and ``build/wallaroo/synth.log``
(notes FLOW-040 and FLOW-046 of the synthesis tool), and the schedule generator's
count for one pipe.
