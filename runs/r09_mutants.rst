r09: surviving mutants
======================

The sign-off command draws 30 mutants over all modules and 20 more in control logic.
We ran the draw of each level and a second draw (``--seed 2``), gave every survivor a test
where one could show it, and kept the design as it was. Sources: commit 5148bf5.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After (all, control)
     - Survivors left
   * - top, seed 1
     - 26/30, 18/20
     - 29/30, 19/20
     - 8, 96
   * - top, seed 2
     - 27/30, 16/20
     - 30/30, 16/20
     - 97, 99, 102, 106
   * - tile, seed 1
     - 24/30, 17/20
     - 28/30, 17/20
     - 17, 27, 103, 104, 109
   * - tile, seed 2
     - not run
     - 28/30, 17/20
     - 6, 25, 93, 96, 100

New tests caught the rest: rays whose time map cancels down to every leading-one position
(a mutant of fma32's leading-zero count), a counter read in every hclk cycle while rays
are refused, so that two copies closer than one handshake round trip fail (the request
raised before the acknowledge had fallen), w = 1 with keyframes near 2^100, inf - inf and
0 x inf in single components, outputs near 2^-133 that must flush, and a descriptor base
whose low bits alias the keyframe compare.

The survivors left change no port in any run that starts with a reset of at least 32
cycles. They are of three kinds:

* Registers that load only during reset, or FMA stage registers that load or hold while
  no operation is in flight (8, 96, 97, 6, 93, 17, 103, 104, 109, 25, 100, 106). Two
  properties were proved with SBY on copies of the units with their concurrent
  assertions removed: every scratch word that an operation or a move reads was written
  since reset, and every FMA result is used exactly five cycles after its pipe issued,
  with all four stages enabled over those cycles. A third proves that collect reads each
  side's return bus only in cycles where a beat is due. The harnesses are not in the
  repository, so these proofs are not repeated by any target.
* A schedule ROM write at step 35 to a word that nothing reads before the determinant
  overwrites it at step 36 (27), by reading the schedule only.
* A feeder stage that loads bubbles nobody reads (99), and an ingress entry not loaded
  in reset whose value only reaches logic that first checks for a ray (102), by reading
  the RTL only.

A direct proof that mutant 8 equals the design timed out after 2,400 s and counts for
nothing. The copy-spacing bound of 6 hclk cycles in the handshake run is one cycle above
what the mutant gives at one clock phase.
