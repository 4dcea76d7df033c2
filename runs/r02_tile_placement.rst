r02: first tile placement
=========================

The first tile floorplan had 32 bit columns of 37 sites (1.998 um), a core of
63.9 x 79.4 um and all signal pins on the north edge on M5, bit j of every bus
above column j. The column script fixed 2,920 registers (scratch words, operand
and result registers, port registers) in their columns before global placement.
Flow settings of commit 920f0f8.

::

  cells 17,376 + 884 taps     utilization 58.4%     SLVT 6.4%
  setup WNS +24.8 ps, TNS 0 (ideal clocks, scan flops, clock gates and scan_en tree in)
  worst: u_fma0.s1_addend[17] -> u_fma0.s2_magnitude[49] (the 77-bit add)
  scan chains 1,966 and 1,967 flops

Nothing in the RTL needed a change at this stage. The floorplan check passed, and was
seen to fail on a moved pin, a pin on a strap, a cut scan connection, a wrong top
routing layer and a missing DEF.

This tile's shape was replaced in r04: at 63.9 x 81.5 um it left a band of about
34 um under every tile on a 6:1 die sized for the center.
