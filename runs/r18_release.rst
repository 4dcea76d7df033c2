r18: release 1.1 from a clean checkout
=====================================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit c5e8749, with an empty
build folder and an empty home folder, on this machine (15 cores, 47 GB), four threads per
step. The release run of 1.0.1 (r16) finished while this one ran, and another build's own
checks ran beside it.

The run built the tile, then the top of release 1.0.1 from its RTL at 7f23efa (``make
layout-top-base``), then the functional ECO on that routed top, the package, both
sign-offs with the release bars, and every own check. Both levels ended in SIGNOFF PASS:
the tile with 29 checks, the top with 32, frozen and record among them. ``signoff/pending``
is empty. Every figure equals r17's, and the ECO'd top's final DEF has r17's checksum.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - layout-tile (synthesis, layout to GDS, views)
     - pass
     - 94
   * - layout-top (1.0.1's top from git to GDS, then synthesis of the new RTL and the ECO)
     - pass
     - 254
   * - scan-shift-routed-tile
     - pass
     - 6
   * - scan-shift-top (the ECO'd top)
     - pass
     - 52
   * - release (hand-off package, packaged SDCs checked, manifest)
     - pass
     - 146
   * - signoff-run-tile (``--release``)
     - pass, SIGNOFF PASS
     - 592
   * - signoff-run-top (``--release``)
     - pass, SIGNOFF PASS
     - 2,072
   * - flat-timing (func and shift at SS and FF)
     - pass
     - 1,658
   * - level-clocks (SS, FF)
     - pass
     - 542
   * - tile-arrangement, routed-tile, slvt-share, ir-split, reset-xsim
     - pass
     - 6
   * - proofs
     - pass
     - 211
   * - own-check-faults
     - pass
     - 600
   * - whole run
     - 16 passed, 0 failed
     - 6,233 (104 minutes)

The ECO's steps, from the times of the databases they saved: patch 1 s after the new
synthesis, netlist 4 s, place 5 s, scan 5 s, repair 13 s, route 9 s, repair on extracted
parasitics 10 s, reroute 9 s, fill 3 s, and the flow's final stage with the merged GDS
33 s. The ECO took about 90 s of the top's 254.

The ECO
-------

From ``flow/wallaroo/eco.tcl``'s reports (``build/wallaroo_pnr/results/asap7/wallaroo/eco``)::

  eco_1_netlist   added cells 922, registers 4: u_counters.clear_seen, u_counters.u_clear_sync.first_stage,
                  u_counters.u_clear_sync.second_stage, u_regs.count_clear_toggle
                  changed registers 192, removed cells 696
  eco_2_place     placed 926 new cells, at most 7.00 um from their start
  eco_3_scan      clear_seen and u_clear_sync.second_stage on clknet_leaf_99_clk and in chain 19,
                  count_clear_toggle on clknet_leaf_2_hclk and in chain 20; first_stage on clknet_leaf_99_clk, off the chains
  eco_4_repair    repair on placement parasitics: 7 cells added, 104 resized, 0 older cells
  eco_5_route     global route: 1355 nets rerouted
  eco_6_rc_repair repair on extracted parasitics: 6 cells added, 2 resized, 0 older cells
  eco_7_reroute   global route: 15 nets rerouted

The resized cells are new ones, so the frozen check counts none. From the top's sign-off
(``build/signoff/wallaroo/report.json``)::

  frozen      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
              placement: frozen.except allows 696 changes; clock_tree: frozen.except allows 4 changes
              listed: 0 frozen.except names that match no change
              cells_added 939, cells_removed 696, cells_resized 0, cells_moved 0, nets_rerouted 2280
  equiv       12007 of 12007 registers' next states, 261 of 261 outputs and 3077 of 3077 macro inputs
              proved equal to the synthesized netlist of the new RTL
  crossings   synchroniser/u_regs.count_clear_toggle: 1 crossing; 0 crossings with no entry

Worst paths through the new logic, from the ECO's repair on extracted parasitics (slack in
ps; the toggle's path into the synchronizer is under the 1 ns crossing bound)::

  slow max   u_counters.counts[1] -> u_counters.counts[31]                          +47.6
  slow max   u_regs.count_clear_toggle -> u_counters.u_clear_sync.first_stage      +863.9
  slow max   ahb_hwdata[2] -> u_regs.count_clear_toggle                             +712.7
  slow min   u_counters.u_clear_sync.first_stage -> second_stage                    +74.2
  fast max   u_counters.counts[1] -> u_counters.counts[31]                          +471.6
  fast min   ahb_hwdata[2] -> u_regs.count_clear_toggle                             +38.2
  fast min   u_counters.u_clear_sync.first_stage -> second_stage                    +32.2
  fast min   u_counters.counts[15] -> u_counters.counts[15]                         +50.2

The tile is 1.0.1's
-------------------

The tile's final DEF has r16's checksum (``84711cd6...``), and so has the top that the ECO
started from (``a200e0ab...``, r16's top). Its abstract, three Liberty views, both
netlists, three parasitics files, scan chains, SDCs and shift settings are byte for byte
r16's (``cmp``), and ``flow/release/gds_compare.py`` finds the same geometry in the tile's
GDS of both runs, and in the 1.0.1 top of this run and r16's.

Excerpts
--------

From ``build/signoff/tile/report.json`` and ``build/signoff/wallaroo/report.json``::

  tile      setup/func/SS   +0.039165 ns, hold/func/FF +0.010494 ns
            drop/VDD 0.18357 %, drop/VSS 0.17129 % (at most 0.5)
            drc: 0 wires or cells differ from the database, ran 258 rules on 36 of the die's 60 windows
            lvs: 0 shorts, 0 of 19098 nets open
            SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  wallaroo  setup/func/SS   +0.03704 ns  key_valid to u_ingress.g_entry[0].u_key_gate.u_icg/ENA
            hold/func/FF    +0.006241 ns
            hold/func/SS    +0.022469 ns  result_ready to u_collect.result_delivered/D
            setup/func/TT +0.14618 ns, setup/func/FF +0.205625 ns, setup/shift/SS +0.597512 ns
            drop/VDD 0.94471 % at u_tile_w1, drop/VSS 1.3016 % at u_tile_e3 (at most 1.5)
            drc: 0 wires or cells differ from the database, ran 258 rules on 166 of the die's 828 windows,
                 144614 markers in 14 rules that stock blocks break too, not judged
            lvs: 0 shorts, 0 of 48387 nets open, 0 of 760 ports without their label
            exceptions: 13 over 1250 of 66764 endpoints; power 104.47 mW
            record: cell_area_um2 7327.8, recorded as 7327.8; excepted_endpoints 1250, recorded as 1250
            SIGNOFF PASS wallaroo: 32 passed; not applicable: antenna, faults

Own checks
----------

From ``build/owncheck/signoff/*.log`` of this run::

  flat timing: PASS func SS, setup +39.16 ps, hold +14.97 ps
  flat timing: PASS func FF, setup +208.63 ps, hold +2.42 ps
  flat timing: PASS shift SS, setup +597.51 ps, hold +14.97 ps
  flat timing: PASS shift FF, setup +806.10 ps, hold +2.42 ps
  level clocks: PASS SS, largest skew -34.4 ps (u_spine_west.center_pull[0] to u_tile_w0/u_port.ret_data[85]), bound 40 ps
  level clocks: PASS FF, largest skew -27.9 ps (u_spine_west.center_feed_data[74] to u_tile_w0/u_port.beat_lane[74]), bound 40 ps
  PASS  utilization 61.01% (3097.2 um2 of 5076.6 um2 of rows, taps included, fill and decap left out), band 56 to 64%
  PASS  bit columns: 2920 registers in their columns of 1.674 um, centres at most 0.162 um from their column's centre
  PASS  tile: SLVT 11.1% of 18001 cells (R 13699, L 2302, SL 2000), limit 32%
  PASS  wallaroo: SLVT 1.8% of 45520 cells (R 43146, L 1570, SL 804), limit 32%
  PASS  sum: 0.184% + 1.302% = 1.485% (at most 2.0%)
  RESET XSIM PASS
  scan_shift: chain 19 PASS: 2946 flops, output plain
  scan_shift: chain 20 PASS: 219 flops, output inverted
  SCAN SHIFT PASS (tile and top)
  scratch reads: proved in 169 s; FMA timing: proved in 28 s; return schedule: proved in 14 s
  fault found: flat-timing, level-clocks, tile-arrangement, routed-tile-columns, routed-tile-rows,
               slvt-share, ir-split, scan-cut, scan-swap, release-sdc-source, release-sdc-pin,
               release-sdc-gated, scratch_reads, fma_timing, return_schedule

The flat hold margin across the levels is +2.42 ps, against +2.02 ps for release 1.0.1
(r16), so the ECO kept it. Chain 20 gained the toggle's flop, whose inverted output turns
the chain's output from plain (1.0.1) to inverted; the chain file says so and the shift
checks it.

Not run
-------

``make release-sdc-check`` is not part of ``make signoff``. On the same layouts in r17's
build it failed on eight of its 48 figures (*Wallaroo-ITU integration notes*, section
Packaged constraints). The sign-off DRC ran on a sample of windows, as the excerpt says.
