r26: which masks a metal-only revision changes
==============================================

Release 1.2.1 may change metal and vias only, so its top GDS must match release 1.2's on
every other layer. ``make mask-compare`` compares the two files layer by layer
(``flow/mask_compare.py``, KLayout's Python module) and writes the table for the release
notes as ``build/masks/masks.rst`` and as ``build/masks/masks.json``. This run measured it
on release 1.2's top (r22, clean build of 2d87210), on planted copies of it and on the
trial metal-only ECO of r20.

Layers
------

The layer names come from the kit's KLayout layer properties and LEF/DEF map in the flow's
ASAP7 platform. A layer of M1 to M9 or V1 to V8, drawing, pin or label, may change. Every
other layer is a base layer and must not change. In release 1.2's top these are the well
(1/0), well pin (1/251), fin (2/0), P_SUB pin (3/251), Gate (7/0), GCut (10/0), Active
(11/0), Nselect (12/0), Pselect (13/0), LIG (16/0), LISD (17/0), V0 (18/0), SDT (88/0),
SLVT (97/0), LVT (98/0), BOUNDARY (100/0) and DIEAREA (235/0). They draw the devices, the
local interconnect and the cells' and die's outlines, so a change on any of them means that
a cell or a fill cell moved or changed, which a metal-only revision forbids. A layer that
the kit's names do not list as metal or via counts as base too.

The SRAMs (``fakeram_256x128``) are abstract in the kit and have no geometry in the GDS, so
no layer would show one move. Their seven placements are compared instead, as one more base
row.

How it compares
---------------

Each file is read once. Cells are matched by name, and each layer is first compared through
the hierarchy: it is the same when every cell has the same shapes on it and the same
placements of its children. This is exact in one direction only, since the same geometry in
other cells or other shapes also shows as a difference. Each layer that differs is then
XORed over the boxes of the differing shapes and placements, which gives the same result as
a whole-layer XOR because a shape that touches no box is the same in both files. Texts are
compared by string and place. Stream dates and cell order do not count, and a layer drawn
in other shapes with the same geometry comes out unchanged, as the trial ECO's M1 below.
``--whole`` XORs each such layer whole instead.

Exit status 1 is a base layer changed, 2 a layer in one file only, 4 a file that could not
be read and 8 a comparison that stopped, and the codes add up.

Results
-------

Times are wall clock with four threads on the 684 x 114 um top, while other runs loaded
the machine (load average 22 on 15 cores). Reading both files took 8 to 16 s of each run,
and memory peaked at 1.5 GB.

=========  ============================================  ====  ====  ==============================
Case       Change against release 1.2's top              Exit  Time  Layers changed
=========  ============================================  ====  ====  ==============================
itself     none                                          0     38 s  none of 41
trial ECO  r20: revision byte and one spare buffer       0     40 s  M2 to M6, V1 to V5
stream     structures in reverse order, new dates        0     41 s  none
rewrite    read and written again by KLayout             0     37 s  none
metal      one 0.1 um box on M4 in the top cell          0     37 s  M4
gate       one 0.1 um box on Gate in the top cell        1     52 s  Gate
moved      one DECAPx10 moved by one site (54 nm)        1     48 s  14 base layers (two of them pin
                                                                     texts), M1 and M1 pin
tile       one Gate box inside the tile (8 placements)   1     34 s  Gate, 8 shapes more
master     one Active box inside DECAPx10 (46,584        1     53 s  Active, 46,584 shapes more,
           placements)                                               XOR 341.55 um2
sram       one SRAM moved by 1 um                        1     51 s  SRAM placements
layer      one box on SRAMDRC (99/0), a new layer        2     33 s  none, 99/0 in one file only
cut        the stream cut at 1,000,000 bytes             4     4 s   not read
=========  ============================================  ====  ====  ==============================

The first two rows are ``make mask-compare`` with ``MASKS_AFTER`` set to the file and
``MASKS_OUT`` to a folder of their own, the cut file was run alone, and the rest are the
last ``make mask-compare-fault`` (7 min 43 s in all, every case as planted). The trial ECO
against release 1.2's top:

.. code-block:: text

   M2 drawing     20/0 metal   5,112,291   5,112,347  changed  XOR 0.2615 um2 in 27 polygons
   V1 drawing     21/0 metal   8,974,644   8,974,646  changed  XOR 0.0042 um2 in 13 polygons
   V2 drawing     25/0 metal   2,308,222   2,308,266  changed  XOR 0.0130 um2 in 40 polygons
   M3 drawing     30/0 metal   3,831,078   3,831,179  changed  XOR 0.2582 um2 in 27 polygons
   V3 drawing     35/0 metal   1,031,722   1,031,758  changed  XOR 0.0078 um2 in 18 polygons
   M4 drawing     40/0 metal   1,723,298   1,723,359  changed  XOR 0.5163 um2 in 12 polygons
   V4 drawing     45/0 metal     609,198     609,210  changed  XOR 0.0035 um2 in 6 polygons
   M5 drawing     50/0 metal     674,598     674,618  changed  XOR 0.0922 um2 in 4 polygons
   V5 drawing     55/0 metal      93,947      93,949  changed  XOR 0.0015 um2 in 2 polygons
   M6 drawing     60/0 metal     146,967     146,970  changed  XOR 0.1858 um2 in 1 polygons
   mask compare: PASS, 10 of 41 layers changed, all of them metal or via, and no base layer.

Its M1 has two more shapes than release 1.2's but the same geometry, so M1 is listed as
unchanged. The trial was made on an older build of the base, yet none of its base layers
differs from r22's. Had the fix been taped out as it stands, it would have cost the ten
masks M2 to M6 and V1 to V5.

Cross-checks
------------

``--whole`` gave the same figures for the trial ECO in 254 s against 40 s, and for the
master case in 53 s. KLayout's own XOR tool (``strmxor -u -n 4``) found the same ten
layers on the trial ECO, with the same counts on the via layers, in 2 min 20 s, and the
same 13 shape layers for the moved cell in 1 min. It compares no texts, so the three text
layers of the moved cell were not checked this way. The judge of the planted copies
(``flow/mask_expect.py``) was seen to report a miss when given a wrong exit status, a wrong
changed layer and a reason that did not match.

Open points
-----------

* The SRAMs have no geometry in the GDS, so the comparison sees their placements and not
  their masks.
* GDS properties on shapes and instances, and the size and orientation of texts, are not
  compared. A cell renamed with the same geometry passes.
* A layer is compared whole when more than 100,000 boxes would be needed. No planted case
  went past that limit, so that path ran only through ``--whole``.
* Nothing builds ``build/base12/wallaroo.gds``. It must be copied from release 1.2's build,
  and without it the comparison fails as unreadable (exit 4), as it did here for the
  default ``MASKS_AFTER``, since this build folder holds no routed top.
* Release 1.2.1's own top was not compared, because it was not built in this run.
