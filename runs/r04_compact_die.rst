r04 and r05: compact die
========================

The tile's area is set by its cell count and the 58% utilization, about 5,070 um2 of
core. Its width is set by the 32 bit columns. The die is a 6:1 rectangle whose height is
the tile's height plus the spine strip, and whose center must hold the seven SRAMs and
the top's logic at a reasonable density. With 2.0 um columns the tiles were 81.5 um tall
and the die 125 um, so a band under every tile stayed empty (r03). Narrowing the columns
to 31 sites (1.674 um) gives a tile of 54.6 x 96.9 um, which fills the height under the
strip of a 684 x 114 um die with a center of about 230 um. The die shrinks from 93,750
to 77,976 um2. Flow settings of commit f95ccbb, constraints before b2e1e61.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 / r03
     - r04 / r05
   * - tile die (um)
     - 65.0 x 81.5
     - 54.6 x 96.9
   * - tile utilization
     - 58.4%
     - 58.4%
   * - tile WNS after global placement (ps)
     - +24.8
     - +31.1
   * - top die (um)
     - 750 x 125
     - 684 x 114
   * - top WNS after global placement (ps)
     - -38.5
     - -41.6
   * - top worst functional path (ps)
     - +43.0
     - +66.1
   * - top row utilization
     - 32.2%
     - 33.4%

The top's remaining misses in r05 are still the scan_en paths into the tiles, because
this run read the SDC from before b2e1e61. Every functional path met with 66 ps to
spare.
