r03: first top placement, 750 x 125 um
======================================

The first top floorplan followed the plan's estimate: a 750 x 125 um die, the spine
strip in the top 37 rows, the tiles (stand-in views written from r02's placed tile)
hanging from the strip, and the seven SRAMs in the center with their pin edges
toward the feeder. The netlist came from the top's synthesis of r01. Flow settings of
commit ad02acb.

::

  cells 42,109 after repair (taps aside)     center rows 39.7%, strip 20.0%
  setup WNS -38.5 ps after global placement, -28.0 ps after repair
  all failing endpoints: scan_en -> u_tile_*/scan_en; worst functional path +43 ps
  global route estimate: overflow 152 on 148 gcell edges, mostly in the strip by w0/w1 and e0/e1
  static IR estimate at TT: 1.41% VDD, 1.28% VSS (tiles counted at 43 mW each)

The scan_en misses came from the constraint. The functional SDC gave scan_en 400 ps
outside the block, the tile's own scan_en tree takes about 340 ps inside, and the pin
is over 300 um from the end tiles. scan_en is static during capture, so commit
b2e1e61 gives it 100 ps at both levels.

The picture showed the real fault of this floorplan: the tiles (81.5 um tall) left
an empty band of about 34 um under each of them, some 18,000 um2 of die. That led to
r04.

Not judged here: hold, the clock tree, detailed routing and DRC.
