r10: top through a whole sign-off run
=====================================

A whole run of ``signoff run signoff/wallaroo.toml --record`` on the routed top of r07,
with the tile of r08, ended in SIGNOFF FAIL with 28 checks passed and one failed. The
sources were those of commit 2365ec8 (RTL of the freeze at e820d0e).

::

  slack, electrical, clocks, sdc, constrained, exceptions, corners, parasitics: pass
  setup +22.6 ps, hold +8.3 ps, 66,747 timed endpoints
  routing: 0 violations, 0 opens, 0 shorts in 48,131 signal nets, nothing above M7
  drc: pass (258 rules on 166 of 828 windows; 145,078 markers in 14 rules that stock blocks break)
  lvs, grid, macros, placement, structure, crossings (203), equiv, rtl: pass
  bench, coverage (lines 99.9%, branches 99.2%), mutants (29 of 30, 19 of 20), gatesim: pass
  levels: the tile's own run passed; power 104.6 mW at TT (each SRAM 2.5 mW, each tile 6.86 mW)
  ir: ERROR "power.sources: ['M9', 737.54, 22.5] lies on no wire of VDD"

The bump list that the configuration includes was still the one written for the first
floorplan's 750 um die, so its sources lay beyond the 684 um die. Commit d566f70
replaces it with the list the current grid step writes and adds a ``rebuilt`` check that
holds the committed list to the built one. A run of only power and ir on that commit
then gave::

  drop/VDD: 0.945% (at most 1.5), 6.61 mV at u_tile_w1
  drop/VSS: 1.302% (at most 1.5), 9.11 mV at u_tile_e3

With the tile's own 0.18% the sum stays under the 2% budget. The top is not signed off
until a whole run at d566f70 or later passes. The row in ``signoff/pending`` says so.
