r13: both levels through whole sign-off runs
============================================

Whole runs of ``signoff run signoff/tile.toml`` and then ``signoff/wallaroo.toml``
(``-j 8 --record``), each on its level's layout rebuilt from the sources of 2456868. The
tile's database is the same as r08's, byte for byte (r11). The top changed from r10 only
in its ``scan_en`` constraint, which the flow reads, so the top was placed, clocked and
routed again. Both runs wrote their figures to ``runs/signoff.csv``.

The tile ended in SIGNOFF PASS, with 27 checks passed, in 9 minutes. The top ran 31 checks
in 38 minutes and failed one, goals, on the outline's aspect. Its locked formula is
``width_um / height_um``, and no run measures figures of those names (sign-off gives
``die_width_um`` and ``die_height_um``), so the goal errors on any layout. The same ratio
as the project's goal ``die_aspect`` is 684 / 114 = 6.0, within 5.8 to 6.2 (a run of
``--only placement,goals`` on the same layout). The locked goal stands in
``signoff/pending`` as ``wallaroo:goals:outline_aspect``, and every other check passed,
ir among them::

  drop/VDD: 0.94471 % (at most 1.5), 6.61 mV at u_tile_w1 (141.468, 54.412)
  drop/VSS: 1.3016 % (at most 1.5), 9.11 mV at u_tile_e3 (655.98, 54.398)
  setup/func/SS: 0.033842 ns, key_valid to u_ingress.g_entry[0].u_key_gate.u_icg/ENA
  hold/func/FF: 0.006241 ns, u_feeder.g_stage[6].payload_q[161]$_DFF_P_/QN to
    u_feeder.g_stage[4].payload_q[165]$_DFF_P_/SI
  excepted_endpoints 1244 (24882 in r10), 13 exceptions

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile r08
     - Tile r13
     - Top r10
     - Top r13
   * - Setup slack, SS (ps)
     - +39.2
     - +39.2
     - +22.6
     - +33.8
   * - Hold slack, FF (ps)
     - +10.5
     - +10.5
     - +8.3
     - +6.2
   * - Static drop VDD, VSS (%)
     - 0.18, 0.17
     - 0.18, 0.17
     - not judged
     - 0.94, 1.30
   * - Power, TT workload (mW)
     - 6.86
     - 6.86
     - 104.6
     - 104.5
   * - Endpoints under an exception
     - 0
     - 0
     - 24,882
     - 1,244
   * - Mutants, all and control
     - 28/30, 17/20
     - 28/30, 17/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - Routed wire (um)
     - 123,189
     - 123,189
     - 732,810
     - 744,512

The exceptions fell because ``scan_en`` now has one input delay, on ``clk``. With a second
one on ``hclk`` every SE pin of a ``clk`` register was also reached from ``hclk`` and fell
under the ``hclk``-to-``clk`` bound (11,823 endpoints in each of its two lines). Each
exception with the endpoints it covers is listed in *Wallaroo-ITU integration notes*,
section Timing exceptions.

Hold at the top went from +8.3 to +6.2 ps with the new tree. The worst hold path is a
scan path inside the feeder, and the top's flow repairs hold with a 20 ps margin at FF,
so the smaller figure is the router's and extraction's share, not a missed repair.

Not run here: the faults check (no entry), antenna (the kit has no rules), frozen (no
ECO). The DRC deck judged 258 rules and, as in r10, left out the classes that stock
blocks break. The SRAMs are black boxes with their LEF pins in DRC and LVS.
