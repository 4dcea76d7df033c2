r40: the revision of release 1.5.1
==================================

STATUS.BUSY could read 0 with a ray inside. When the unit held one ray and a new ray was
taken at the same ``clk`` edge as that ray's result, collect counted the new ray one
register later than the result (``ray_counted`` after ingress's ``ray_accepted``), so its
count of rays inside stepped 1, 0, 1 and ``busy`` fell for one cycle. Commit b789b95 makes
the count and ``busy`` take ``ray_accepted``, which is one register from the ray handshake
as ``result_delivered`` is from the result's. Release 1.5's base masks are made, so the fix
is a metal-only revision of its routed top (8d0f3c2), and the tile is release 1.5's.

The bench before and after
--------------------------

The held testbench's ahb run has a section "BUSY across a hand-over": eight hand-overs,
both ``clk`` edges of an ``hclk`` cycle in turn, each with 16 back-to-back STATUS reads.
At seed 7, ``make bench-run`` on the RTL:

=======================================  ======================================================
RTL                                      ahb run, seed 7
=======================================  ======================================================
release 1.5 (151fe14)                    4 reads of 0x00000000 (``BENCH FAIL (4 errors)``)
the fix (b789b95)                        ``BENCH PASS``
=======================================  ======================================================

The new assertion ``busy_while_ray_inside`` counts rays inside from the handshakes at the
ports and requires ``core_busy`` to follow one cycle later. On release 1.5's collect it
failed 23 times in the same run: at all eight hand-overs (a probe that flags only a low
with a ray inside in two cycles running found exactly those), and once for each ray taken
into an empty unit, since ``busy`` also rose a cycle late. On the fix it held in all twelve
bench runs, and ``make proofs`` proved all five proofs again (the return schedule's
includes collect).

The revision stage
------------------

``make layout-base15`` built release 1.5's tree at 151fe14 in ``build/base15``: its top and
tile DEFs equal run r39's (95987a65... and 29f0459b...), and this tree's tile equals that
tile in its DEF, LEF and three Liberty views. In release 1.5's netlist the five gates of the
count and the flag read ``ray_counted``'s inverted output ``_11944_``, and ingress's
``ray_accepted`` register, 10 um away, drives ``_11901_``. From the stage's report
(``6_1_fill.rpt``)::

    revision 0x07
    revision bit 0: 2 loads moved from _14075_ to _34664_
    load _54818_/B moved from _11944_ to _11901_
    load _54817_/B moved from _11944_ to _11901_
    load _54811_/A2 moved from _11944_ to _11901_
    load _54809_/A moved from _11944_ to _11901_
    load _36222_/C moved from _11944_ to _11901_
    register u_collect.ray_counted$_SDFF_PP0_: 5 loads moved to the output of u_ingress.ray_accepted$_SDFF_PP0_, its scan link kept
    global route: 4 nets rerouted
    cells: 116561, none added, removed, resized or moved

``ray_counted`` stays as a link of its scan chain. The stage takes about 80 s with the
final report and GDS, and runs to the same DEF each time (586d2238...). The detailed router
also moved one neighbour, ``_34317_``, so five nets differ from release 1.5's DEF, and
``_11901_`` now climbs to M7.

The flow's own final report reads hold -0.0 ps at the fast corner and 21.7 ps at the slow
one, where release 1.5's read +6.5 and 28.7 ps, with setup unchanged (+11.8 ps). The
revision's SDC is written from the stage's own session, which takes other registers as the
reference pins of the port delays (``u_feeder.u_time_fma.result[20]`` and
``u_regs.counts[173]`` in place of ``u_desc_ram.read_data[31]`` and ``u_regs.counts[68]``),
as release 1.2.1's did. Sign-off's one-corner sessions give the figures below.

Sign-off of the top, checks that the revision touches
------------------------------------------------------

``signoff run signoff/wallaroo.toml --only equiv,rtl,frozen,structure,crossings,timing
-j 8`` into a folder of its own: SIGNOFF PARTIAL, all 13 checks run passed (23 min).

==========  =============================================================================
Check       Result
==========  =============================================================================
frozen      base_layers, ports, pins, pin order, outline: 0 changes against release 1.5's
            routed top; cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 5
equiv, rtl  12,039 of 12,039 registers' next states, 261 outputs and 3,077 macro inputs
            proved equal to the netlist synthesized from the fix, and to the RTL
slack       54 of 54; the worst slacks equal release 1.5's (r38): ``func11`` SS setup
            +26.3 ps, ``func`` SS +64.6 ps, FF hold +5.45 ps
others      structure, crossings, parasitics, electrical, corners, clocks, sdc,
            constrained, exceptions pass
==========  =============================================================================

The count's and the flag's registers keep +284 ps of setup at SS in ``func11`` and
+52 ps of hold at FF.

Own checks
----------

* ``make mask-compare`` (metal-only, against release 1.5's GDS): PASS, 12 of 41 layers
  changed (M2 to M7, V1 to V6), no base layer, the SRAMs in place. The largest XOR is
  0.31 um2 (M3 and M7).
* ``make metal-eco-fault``: each planted fault stops the stage without a database, with
  "1 cells changed or moved" (a revision tie moved by its width), "has 0 scan links" (a
  result register of collect) and "has loads that are buffers or inverters" (a beat
  register of dispatch).
* ``make scan-shift-top``: SCAN SHIFT PASS on the revised netlist.
* ``make unit-regs`` passes with IDENT 0x49545507, and both IDENT faults are found.

One trial was not kept: holding the touched nets' global routes to M2 to M4, so that the
revision would change fewer masks, left the same 12 layers changed, because the detailed
router still took ``_11901_`` up to M7. The settings went back, and the stage ran again to
the DEF above.

Not run here: the whole sign-off of either level, the power, IR, DRC and LVS checks, and
the own checks that read a whole sign-off run. The release run (r41) runs them all.
