r16: release 1.0.1 from a clean checkout
=======================================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 7f23efa, with an empty
build folder and an empty home folder, on this machine (15 cores, 47 GB). Thread counts are
pinned (four per layout step and per sign-off run). Another build of the same sources ran
beside it, so the times are longer than r14's.

Both levels ended in SIGNOFF PASS: the tile with 29 checks, the top with 31, the locked
outline goal, lock, rebuilt and record among them. ``signoff/pending`` is empty. Every
figure equals r14's, and the new outline figure is 684 / 114 = 6.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - layout-tile (synthesis, layout to GDS, views)
     - pass
     - 70
   * - layout-top (synthesis, layout to GDS with the tiles merged)
     - pass
     - 125
   * - scan-shift-routed-tile
     - pass
     - 5
   * - scan-shift-top
     - pass
     - 40
   * - release (hand-off package, packaged SDCs checked, manifest)
     - pass
     - 140
   * - signoff-run-tile (``--release``)
     - pass, SIGNOFF PASS
     - 565
   * - signoff-run-top (``--release``)
     - pass, SIGNOFF PASS
     - 2,111
   * - flat-timing (func and shift at SS and FF)
     - pass
     - 1,611
   * - level-clocks (SS, FF)
     - pass
     - 636
   * - tile-arrangement, routed-tile, slvt-share, ir-split, reset-xsim
     - pass
     - 5
   * - proofs
     - pass
     - 233
   * - own-check-faults (fourteen planted faults and the three proofs' faults)
     - pass
     - 813
   * - whole run
     - 16 passed, 0 failed
     - 6,354 (106 minutes)

Layouts
-------

The layouts are release 1.0's. The package's files have release 1.0's checksums (its
manifest at a68517e) except the six packaged SDCs, which this release rewrote, and the two
GDS files, whose streams carry their dates. The final netlists and the parasitics, which
hold every wire, are among the equal files. The final DEFs have these SHA-256 checksums,
the same as those of a second build of the same sources made beside this run::

  84711cd6d528b24ff65c219249c7ad98b6bb1503e6143b62fa0a91d80cfba593  build/tile/final.def
  a200e0ab3627fd148ca81d754799d2b0f6fe97efe55c460a42ccedaec2af61ba  build/wallaroo/final.def

``flow/release/gds_compare.py`` found the same geometry in both builds' GDS files (tile
and merged top). r14's own DEF and GDS files were not at hand, so they were compared only
through the package's checksums above.

Excerpts
--------

From ``build/signoff/tile/report.json`` and ``build/signoff/wallaroo/report.json``::

  tile      setup/func/SS   +0.039165 ns  g_second_pipe.u_fma1.s1_product_carry[10] to s2_magnitude[42]
            hold/func/FF    +0.010494 ns
            drop/VDD 0.18357 % (at most 0.5), drop/VSS 0.17129 % (at most 0.5)
            drc: 0 wires or cells differ from the database, ran 258 rules on 36 of the die's 60 windows,
                 14110 markers in 9 rules that stock blocks break too, not judged
            lvs: 0 shorts, 0 of 19098 nets open, 0 of 397 ports without their label
            SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  wallaroo  setup/func/SS   +0.033842 ns  key_valid to u_ingress.g_entry[0].u_key_gate.u_icg/ENA
            hold/func/FF    +0.006241 ns
            hold/func/SS    +0.019911 ns  result_ready to u_collect.result_delivered/D
            drop/VDD 0.94471 % (at most 1.5) at u_tile_w1, drop/VSS 1.3016 % (at most 1.5) at u_tile_e3
            drc: 0 wires or cells differ from the database, ran 258 rules on 166 of the die's 828 windows,
                 144160 markers in 14 rules that stock blocks break too, not judged
            lvs: 0 shorts, 0 of 48144 nets open, 0 of 760 ports without their label
            goals: outline_aspect 6 (at least 5.8, at most 6.2), die_area_um2 77976 (at most 78750),
                   bench_latency_cycles 91 (at most 120), bench_ray_interval_cycles 5 (at most 5)
            record: 18 of 18 items passed; lock: 0 of 2 locked files missing or changed
            SIGNOFF PASS wallaroo: 31 passed; not applicable: frozen, antenna, faults

Own checks
----------

From ``build/owncheck/signoff/*.log`` of this run::

  flat timing: PASS func SS, setup +39.17 ps, hold +15.23 ps
  flat timing: PASS func FF, setup +207.84 ps, hold +2.02 ps
  flat timing: PASS shift SS, setup +597.56 ps, hold +15.23 ps
  flat timing: PASS shift FF, setup +806.13 ps, hold +2.02 ps
  level clocks: PASS SS, largest skew -34.8 ps (u_spine_west.center_pull[0] to u_tile_w0/u_port.ret_data[85]), bound 40 ps
  level clocks: PASS FF, largest skew -27.9 ps (u_spine_west.center_feed_data[74] to u_tile_w0/u_port.beat_lane[74]), bound 40 ps
  PASS  utilization 61.01% (3097.2 um2 of 5076.6 um2 of rows, taps included, fill and decap left out), band 56 to 64%
  PASS  bit columns: 2920 registers in their columns of 1.674 um, centres at most 0.162 um from their column's centre
  PASS  tile: SLVT 11.1% of 18001 cells (R 13699, L 2302, SL 2000), limit 32%
  PASS  wallaroo: SLVT 1.7% of 45277 cells (R 42952, L 1547, SL 778), limit 32%
  PASS  sum: 0.184% + 1.302% = 1.485% (at most 2.0%)
  RESET XSIM PASS
  SCAN SHIFT PASS (tile and top)
  scratch reads: proved in 184 s; FMA timing: proved in 33 s; return schedule: proved in 15 s
  fault found: flat-timing, level-clocks, tile-arrangement, routed-tile-columns, routed-tile-rows,
               slvt-share, ir-split, scan-cut, scan-swap, release-sdc-source, release-sdc-pin,
               release-sdc-gated, scratch_reads, fma_timing, return_schedule

Not run
-------

``make release-sdc-check`` is not part of ``make signoff``. Run afterwards in this run's
build folder, it failed on the same two of its 48 figures as on release 1.0's layouts, with
the same values (top, shift mode, hold from ``result_ready``: packaged +17.77 against
+16.71 ps at TT, +10.89 against +9.78 ps at FF; *Wallaroo-ITU integration notes*, section
Packaged constraints). The sign-off DRC ran on a sample of
windows, as the excerpt says.
