r12: scan shift on the routed netlists
======================================

The scan shift now passes on the routed netlists of both levels: the tile of r08 (rebuilt
at 2456868 with the same database checksum, see r11) and the top rebuilt at 2456868,
whose only change from r10 is the ``scan_en`` constraint. The scan chains and their
stitching are the same as r10's, while the buffers on ``scan_en`` and on the top's chains
16 to 20 differ. ``make scan-shift-tile NETLIST=build/tile/final.def`` and
``make scan-shift-top`` both failed before, and in the tracer, not in simulation. It
took only BUF and HB cells as buffers and allowed no inverter on ``scan_en``, so it
stopped at the 8 SE pins in the tile's ``u_fma0`` (``s1_addend`` and ``s2_magnitude``
bits) that timing repair had put behind an inverter pair, and at every SE pin of the top,
whose ``scan_en`` tree has inverter pairs throughout. At the top it also failed the nine synchronizer first
stages, which the scan insertion keeps as plain flops on purpose.

The tracer now takes every kit cell whose model is one ``buf`` or ``not`` from its only
input to its only output (37 cells: BUF, HB, INV and CKINVDC) on the scan paths, on
``scan_en`` and on the clocks, and keeps the inversion along the way. Every SE pin of a
scan flop or clock gate must reach ``scan_en`` with an even number of inversions. A plain
flop off the chains is excluded only if it is named as a synchronizer first stage, its
output feeds only the D pin of its own second stage, and its D comes from a reset pin or
the other clock domain. Any other flop off the chains fails the check. For each flop the
tracer gives the inversion from ``scan_in`` to the register's value and from that value
to ``scan_out``, and writes them with the chain order to ``chains.txt``, the chain
description for the tester. Its header holds the shift mode: 100 MHz on every clock and
``scan_en`` at 1.

The testbench shifts all chains at once at 100 MHz with ``scan_en`` high. The streams
are part of a 16-bit maximal-length sequence (a different part for each chain), then
1100, a walking one and a walking zero, each as long as the longest chain. Every bit at
``scan_out`` is compared from the first edge at which the chain is full. In 16 edges in a
row during the sequence, the QN of every chained flop is also compared with what the
chain description says it holds. No two flops see the same 16 bits, so the snapshots
check the order and inversion of each flop and not only the length of its chain. The
verdict step joins the tracer's record and the simulation's log into ``summary.txt``,
whose last line is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - Chains (flops)
     - Flops in chains
     - Excluded
     - SE pins on ``scan_en``
     - Edges
     - Time (s)
   * - tile
     - 8 SE pins not driven from ``scan_en`` through buffers
     - 2 (1,966 and 1,967)
     - 3,933 of 3,933
     - none
     - 4,002 of 4,002
     - 11,821
     - 4 (simulation 2)
   * - top
     - 9 plain flops, 44,047 SE pins not driven from ``scan_en`` through buffers
     - 21 (8 x 1,966, 8 x 1,967, 4 x 2,944, 218)
     - 43,458 of 43,467
     - 9 first stages
     - 44,047 of 44,047
     - 17,682
     - 53 (simulation 30 to 36)

From ``build/owncheck/sim/scan/wallaroo/summary.txt``::

  chain  scan_in       scan_out       flops  clock         output    simulation
     16  scan_in[16]   scan_out[16]    2944  clk rising    plain     pass
     20  scan_in[20]   scan_out[20]     218  hclk rising   plain     pass
  u_regs.u_busy_sync.first_stage$_DFF_P_: first stage of the synchronizer u_regs.u_busy_sync
    on hclk, samples the clk domain, may go metastable and feeds only its second stage
  SE pins following scan_en: 44047 of 44047, through up to 16 buffers and inverters
  scan_shift: PASS, 21 chains, every bit at scan_out and every flop in 16 snapshots as expected
  SCAN SHIFT PASS

The excluded registers are the first stages of ``u_core_reset_sync`` (``rst_n``) and
``u_fabric_reset_sync`` (``hresetn``), and in ``u_regs`` of ``u_core_reset_sync``,
``u_busy_sync`` and ``u_acknowledge_sync`` on ``hclk``, and in ``u_counters`` of
``u_fabric_reset_sync``, ``u_request_sync`` and both bits of ``u_control_sync`` on
``clk``. The tile has no register off its chains.

Two planted faults on a copy of the routed tile, checked against the routed tile's own
``chains.txt``, fail as they must (``make fault-scan-cut`` and ``make fault-scan-swap``,
about 6 s each)::

  cut:  chain 0: SI of u_port.beat_lane[203]$_DFF_P_ is unconnected
        chain 0 FAIL: 9856 of 9856 bits wrong (9856 unknown)
        chain 0 FAIL: 966 of 1966 flops out of step in the snapshots, first at position 1000
  swap: 1 flop on no chain and not excluded: u_port.beat_lane[203]$_DFF_P_
        chain 0 FAIL: 7928 of 9856 bits wrong (0 unknown), ..., walking one out after 1965 edges inverted
        chain 0 FAIL: 966 of 1966 flops out of step in the snapshots, first at position 1000

In both, chain 1 passes. A floating SE pin and two renamed synchronizer first stages were also
tried by hand and failed, but have no target.

Not checked here: capture (``scan_en`` low), timing (the simulation has no delays, and
shift timing belongs to the shift-mode timing runs), and any fault at the top. The SRAMs
are left out of the flat netlist, since no chain passes them. Without a reference the
testbench expects the chains as traced, so two flops exchanged in a chain that stays well
formed would pass both the tracer and the simulation. Only a run against a released
``chains.txt`` (``SCAN_REFERENCE``) finds that.
