r07: top routed
===============

The top went through scan insertion, the clock tree, routing and the GDS merge with the
tile's routed views (flow of commit 4241448). Its own flops were swapped to scan flops
and stitched into four core chains of 2,944 flops from west to east and one fabric chain
of 218. The nine synchronizer first stages stay outside every chain.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Notes
   * - global placement
     - +21.7
     - -
     - 38,511 + 5,100 taps
     - ideal clocks
   * - clock tree and repair
     - +24.3
     - +20.0
     - 45,266
     - 679 clock cells, 6,034 hold buffers
   * - global route
     - -24.3 (estimate)
     - -11.4 (estimate)
     - 45,266
     - no overflow, not repaired
   * - final, extracted
     - +23.6
     - +4.7
     - 45,266
     - 0 router violations

Three fixes decided the run. The router's repair against crosstalk, which no limit asks
for, added 21,625 buffers after global route, against 41 with it off, and is now turned
off. Repair on the global-route estimate over-padded the key_data inputs by about 80 ps
(its clock estimate runs 45 to 75 ps later than extraction), so repair now runs once,
after the tree, with 15 ps of setup and 20 ps of hold in hand. Each SRAM's clock pin
gets its own buffer on the register tree, since hanging it on a leaf made that leaf's
flops about 40 ps late.

Sign-off run with ``--only slack,electrical,clocks``::

  setup +22.6 ps at SS (key_valid -> u_ingress.rays_ahead)
  hold +8.3 ps at FF (feeder g_stage[2] -> g_stage[3], two clock gates apart)
  worst slew 274 ps against 320 ps; register spread 41.8 ps; port-register spread 28 ps (limit 50)
  clock slew 45.1 ps at TT (limit 60)
  mean clock arrival at the registers: clk 459 / 335 / 264 ps (SS / TT / FF), hclk 206 / 129 / 109 ps

The hold margin is thin and rests on a 20 ps margin at repair. Not run in this record:
crossings, equivalence, DRC, LVS, power, IR and the top's scan shift simulation.
