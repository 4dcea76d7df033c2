r27: the revision of release 1.2.1 and the top's record
=======================================================

The revision stage ran on the 1.2 top that ``make layout-base12`` built from 2d87210 in the
main build folder (its top and tile DEFs equal r22's, 8a755672... and ebafb3f3...), with
the settings of a14b48c, and the top was then signed off whole with ``--record`` at
74fc9c1. The tile was not run again: ``make tile-unchanged`` found its DEF, LEF and three
Liberty views byte-equal to the 1.2 build's, and its record stands from r21.

Revision stage
--------------

From ``build/wallaroo_pnr/results/asap7/wallaroo/metal_eco/6_1_fill.rpt``::

    revision 0x03
    revision bit 0: 1 loads moved from _14013_ to _35808_
    spare spare_g24_c06 (BUFx4_ASAP7_75t_R) drives u_tile_e0 and u_tile_e1 from clknet_2_3__f_clk, 30.4 um from u_tile_e0/clk
    spare spare_g23_c06 (BUFx4_ASAP7_75t_R) drives u_tile_w1 and u_tile_w0 from clknet_2_0__f_clk, 33.5 um from u_tile_w1/clk
    spare spare_g26_c06 (BUFx4_ASAP7_75t_R) drives u_tile_e2 from clknet_leaf_5_clk, 14.5 um from u_tile_e2/clk
    spare spare_g27_c06 (BUFx4_ASAP7_75t_R) drives u_tile_e3 from clknet_leaf_5_clk, 6.5 um from u_tile_e3/clk
    spare spare_g21_c06 (BUFx4_ASAP7_75t_R) drives u_tile_w2 from clknet_leaf_0_clk, 17.0 um from u_tile_w2/clk
    spare spare_g20_c06 (BUFx4_ASAP7_75t_R) drives u_tile_w3 from clknet_leaf_0_clk, 10.0 um from u_tile_w3/clk
    cell clkbuf_leaf_1_clk (BUFx8_ASAP7_75t_R) bypassed: 0 loads moved from clknet_leaf_1_clk to clknet_2_0__f_clk, input tied to spare_g23_low
    cell clkbuf_leaf_4_clk (BUFx8_ASAP7_75t_R) bypassed: 0 loads moved from clknet_leaf_4_clk to clknet_2_3__f_clk, input tied to spare_g24_low
    47 cells bypassed
    global route: 113 nets rerouted
    cells: 122529, none added, removed, resized or moved

The stage takes about a minute, the final report and GDS another three. Its DEF
(f71f31ca...) is the same in the trial folder of r24 and in the main build. The flow's own
final report reads setup -15.8 ps at SS on a key input in an earlier trial, since its
two-corner session picks another reference pin than sign-off's one-corner sessions; the
sign-off figures below are the ones that count.

``make metal-eco-fault`` moves one revision tie cell by its width inside the stage, and the
stage stops with "metal eco: 1 cells changed or moved" and writes no database.

Sign-off of the top, with --record
----------------------------------

``signoff run signoff/wallaroo.toml -j 8 --record``: 30 checks passed, levels failed, and
antenna, faults and record had nothing to judge (record wrote 33 figures). The levels check
failed because the tile's last run (r21) predates the change of ``rtl/revision.sv`` and
``rtl/regs.sv``, which the tile does not contain. The release run signs the tile off first
(r28).

=================  ==========================================================================
Check              Result
=================  ==========================================================================
frozen             base_layers, ports, pins, pin_order, outline: 0 changes against the routed
                   1.2 top; cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 420
equiv, rtl         12,035 of 12,035 registers' next states proved equal to the netlist
                   synthesized from the 0x03 RTL, and to the RTL
slack              setup +23.9 ps (func SS, inside ``u_feeder``), hold +1.9 ps (func FF,
                   ``key_data[41]`` into ``g_entry[0].key_q[41]``)
power              96.55 mW on the workload run (TT), clock 2.636 mW
ir                 VDD 0.836%, VSS 1.149%
routing, lvs, drc  pass; drc on 166 of 828 windows, 146,146 stock-rule markers not judged
gatesim, bench     pass; latency 95 cycles, ray interval 5.0, turnaround 75
=================  ==========================================================================

Against r22 the top's worst setup moved from the key inputs (+9.2 ps) into ``u_feeder``
(+23.9 ps): the bypassed hold buffers gave the key inputs their setup back. The hold at FF
stays on the key inputs that the repair after routing left at +1.9 ps.

Release 1.2's power on the present workload
-------------------------------------------

``signoff run signoff/wallaroo_base12_power.toml --only power -j 4`` on the rebuilt 1.2 top,
with the testbench of this commit: 96.54 mW, the figure of r22. The workload did not change
between the two releases, so the two figures compare.

Other steps on the revised top
------------------------------

* ``make spare-ledger-doc``: tile 256 spares, none used; top 512, 11 used (six BUFx4, five
  TIELOx1), 501 left.
* ``make spare-report-top``: PASS, the placed (1.2 base) and final layouts hold the same 512
  spares in their cells and places, the used ones wired.
* ``make mask-compare``: PASS, 12 of 41 layers changed (M2 to M7, V1 to V6), no base layer,
  46 s.
* ``make revision-picture``: 11 spares, 113 nets (``doc/images/wallaroo_revision.png``).
* ``make port-paths`` on this run's parasitics: the five registers behind two bypassed
  buffers keep +10.3 to +24.4 ps of hold at FF, the worst port-fed register +1.5 ps (the
  session reads 0.4 ps below sign-off's +1.9 ps).

Not run here: the flat sessions and level clocks on this run's folder (they ran on the
same layout in r24's trial folder, and run again in r28), and the whole tile run.
