r06: tile routed and through the sign-off run
=============================================

The tile went from its placed database through the clock tree, repair, global and
detailed routing, fill and the final report, and then through a whole run of the
sign-off command, rebuilt from committed files by ``make tile-signoff`` (flow of commit
4fca8c1). Four runs led there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Global route overflow
     - Router DRC
   * - 1
     - first settings
     - +26.4
     - +10.8
     - 42 edges, 23 after repair
     - 0
   * - 2
     - scan_en tree nets renamed, M3 and M5 hold back 15%
     - +48.6
     - +10.6
     - 2 edges
     - 0
   * - 3
     - M4 holds back 15% as well
     - +33.9
     - +10.7
     - 0
     - 0
   * - 4
     - clean rebuild through ``make tile-signoff``
     - +39.2 (sign-off)
     - +10.5 (sign-off)
     - 0
     - 0

Run 1's sign-off could not read the routed netlist as Verilog, because the scan_en tree
gave each buffer and its output net the same name, so rtl, structure, crossings, equiv,
power and ir could not run. The nets are now named apart. The global route overflow
sat in a band where the bit columns' read muxes cross the scratch rows. The platform
holds back 25% of each layer for the detailed router, which left those edges a track
short, and holding back 15% on M3 to M5 (M2 keeps 25% for pin access) cleared it.

Sign-off figures of run 4::

  setup slack 39.2 ps, hold slack 10.5 ps
  clock-pin slew 42 ps at typical (limit 60), clock skew 18 ps, port skew 9 ps
  power 6.82 mW, IR drop 0.18% (limit 0.5%), 0 DRC markers beyond a stock block's
  SIGNOFF OPEN: gatesim, mutants and record open

The clock tree has 201 to 215 ps of latency and 14 ps of skew, and repair added 520 hold
buffers. gatesim failed because the RTL's assertions fired from random start states
before the pipelined resets had acted. Commit e820d0e and the one before it arm them only after
eight consecutive reset cycles, and the top's gate-level runs then passed from every
start. The tile's mutants stood at 24 of 30 (80%, bar 85%).
