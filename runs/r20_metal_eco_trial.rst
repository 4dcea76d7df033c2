r20: a trial metal-only ECO on the 1.2 base
===========================================

A fix after tape-out may change metal and vias only, so release 1.2 is a base with spare
cells and a revision byte that a metal change can flip. This run tries one such fix on
the routed 1.2 top, outside the release and in a build folder of its own
(``build/metal_eco``, flow variant ``metal_eco``), from the sources of fbef20d.

The fix has two edits, both in ``flow/wallaroo/metal_eco.tcl``:

* IDENT[7:0] goes from 0x02 to 0x03. Bit 0's one load moves from its revision bit's
  tie-low to the tie-high beside it.
* The spare buffer nearest ``u_regs.control[0]``, ``spare_g17_c10`` (BUFx2, 24.2 um away),
  is taken off its tie net and put in front of that register's D pin.

The matching RTL is the branch ``metal-eco-trial`` (2ad9594): release 1.2's RTL with
``revision`` at 0x03. ``make metal-eco`` synthesizes it, rewires the routed top to it,
reroutes only the touched nets and runs the flow's final stage, and ``make
metal-eco-signoff`` runs the three sign-off checks, each with an output folder of its own.

.. code-block:: text

   revision bit 0: 1 loads moved from _14013_ to _35808_
   spare spare_g17_c10 (BUFx2_ASAP7_75t_R) drives u_regs.control[0]$_DFFE_PP_/D from net11880, 24.2 um away
   global route: 5 nets rerouted
   cells: 122529, none added, removed, resized or moved

=========  =======  =================================================================
Check      Result   Figures
=========  =======  =================================================================
frozen     PASS     base_layers, ports, pins, pin_order and outline: 0 changes;
                    0 cells added, removed, resized or moved, 6 nets rerouted
equiv      PASS     12,035 registers, 261 outputs and 3,077 macro inputs proved equal
                    to the netlist of the 0x03 RTL, with scan_en at 0
routing    PASS     wire length 739,820 um
=========  =======  =================================================================

Nothing in the base stopped the fix, so the base was not changed for it. The script's own
check that no cell moved was seen to fail once (``make metal-eco-fault``, a revision tie
cell moved by its width). The router refuses to disconnect pins of dont_touch nets and
cells, so the script lifts dont_touch for each edit and sets it again.

Not run on the trial: timing, DRC, LVS and the rest of sign-off. The trial's detailed
route may also move wires of untouched nets, which the frozen check allows, since it
holds cells and fill (base_layers) and not the wires of any layer. The spare flops, the
spare gates other than a buffer and any edit that needs a new net through congested
metal were not tried.
