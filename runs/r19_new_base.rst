r19: the 1.2 base, laid out again with spares
=============================================

Release 1.2 lays out both levels again from the working tree's RTL, with spare groups,
the revision byte's tie cells and the floorplan, outline, pins, grid and clock plan of
release 1.0.1. The runs below were made in an incremental build folder between commits
2e62a70 and 85af8b5, with partial sign-off runs (``--only``) after each layout. They found
four faults in the flow, each fixed before the next layout.

The top's IO placer had put 620 of the 758 signal pins elsewhere on the new netlist, so
the frozen check failed on pins and pin order against release 1.0.1. Every pin is now
placed from ``flow/wallaroo/pin_places.tcl``, which ``pin_table.py`` writes from 1.0.1's
routed top, and the frozen check passes. Since all pins then stand from the floorplan on,
the flow skips its placement without pins, so the scan stitch runs a first placement of
its own.

The floorplan step repairs setup before any later step has read the dont-use list. On the
new netlist it had two failing endpoints at the placement estimate, and the repair swapped
170 flops to LVT and SLVT cells that have no scan twin, which stopped the scan swap.
``flow/wallaroo/floorplan_pre.tcl`` now sets the list first.

Synthesis keeps all sixteen tie cells of the revision byte, and the floorplan's dead-logic
removal and tie repair would have removed the eight idle ones and copied the wired ones.
They are set dont_touch, with their nets, before either runs, and each bit's idle cell is
moved beside its wired one after global placement.

The spares cost the top hold. On the spared top, sign-off found 26 scan-path endpoints
missing hold at FF by up to 3.2 ps, which the flow's repair on the placement estimate had
passed. ``flow/wallaroo/hold_repair.tcl`` now repairs hold once more on the routed,
extracted top, adding buffers only and rerouting only their nets. Three forms were tried:

.. list-table::
   :header-rows: 1

   * - Session
     - Buffers added
     - Sign-off setup (SS)
     - Sign-off hold (FF)
   * - none (spared top, 5e594ba)
     - 0
     - +24.6 ps
     - -3.2 ps (26 endpoints)
   * - both corners, port paths left out, constraints read before the parasitics
     - 2,264
     - not run
     - -1.7 ps (19 port inputs)
   * - fast corner alone, constraints after the parasitics, margin 2 ps
     - 3,094
     - -16.7 ps (4 key inputs)
     - +2.2 ps
   * - both corners, constraints after the parasitics, setup kept at 10 ps (85af8b5)
     - 2,934
     - +9.2 ps
     - +1.9 ps

Two causes show in the table. With the constraints read before the parasitics, the
sign-off helper's reference pin for the port delays is chosen on ideal arrivals and is
another register than sign-off's. And a session of the fast corner alone cannot see setup
at SS, so it padded key inputs whose registers sit behind a clock gate that the tree
reaches early at SS. The last form keeps both corners, so no buffer takes setup at SS
below the margin, and reads the constraints after the parasitics as sign-off does.

The tile needed none of this. Its partial sign-off run at 5e594ba passed 27 checks (all but
mutants, rebuilt, levels, faults and record), with the spares in its chains and clock
leaves.

What this leaves open: the top's margins are thin (setup +9.2 ps at SS, hold +1.9 ps at
FF, against +37.0 and +6.2 ps in release 1.1), because the hold buffers take setup
margin from the same port paths. The cause of the early clock at the gated key
registers was not looked into further.
