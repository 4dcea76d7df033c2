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

* Registers that load only during reset, or FMA stage registers that load or hold while no
  operation is in flight (8, 96, 97, 6, 93, 17, 103, 104, 109, 25, 100, 106). The proofs
  below, with the reading listed after them, show that no such value is read.
* A schedule ROM write at step 35 to a word that nothing reads before the determinant
  overwrites it at step 36 (27), by reading the schedule only.
* A feeder stage that loads bubbles nobody reads (99), and an ingress entry not loaded
  in reset whose value only reaches logic that first checks for a ray (102), by reading
  the RTL only.

Proofs
------

The proofs are in ``proofs/``, one SBY file and one property module each, and ``make
proofs`` runs all three (one target each, as in the table). Each reads the RTL as it is,
with ``SYNTHESIS`` defined so that the units' own concurrent assertions drop out, and binds
its property module into the unit. They ran on the RTL of 5148bf5, which no later commit
has changed. The core reset is low in the first cycle and lasts at least 32 cycles each
time (Wallaroo-ITU specification, "Minimum reset lengths"). In the two tile proofs the
tile's inputs keep the rules of dispatch, the spine and collect: four beats on consecutive
cycles, at most two rays without a done, a pull only for a done already seen and never in
two cycles running, nothing during the tile's reset, and no beat or pull in the first two
cycles after it. The return schedule leaves every port's ``complete`` input and all feed
inputs free.

.. list-table::
   :header-rows: 1

   * - Target
     - Property
     - Mutants
     - Engine
     - Result
   * - ``proof-scratch-reads``
     - Every scratch word that an issuing operation selects, or that a move copies into the
       output register, was written by a beat lane or a result since the scratch's reset.
       The seed register is read only after a capture since the reset, and the lanes write
       the scratch only in the cycle after the capture register took a beat.
     - 6, 93, 96 (top), 106 (seed)
     - abc pdr, 11 assertions in three tasks run side by side
     - proved, 133 s
   * - ``proof-fma-timing``
     - Every use of an FMA result (scratch write, forward, seed capture) comes exactly five
       cycles after its pipe issued, with the pipe's enable high in the four cycles between.
       A result write goes only to words of its own pipe's mask, one pipe per word. No
       operation issues from the third cycle of a reset on.
     - 17, 25, 96 (tile), 100, 103, 104, 109, 106
     - abc pdr, 3 assertions
     - proved, 29 s
   * - ``proof-return-schedule``
     - Each side's return bus carries a beat in exactly the cycles where collect's schedule
       samples it. Every pull finds the tile's output register full, filled by a move since
       the port's reset, and no second beat still going out.
     - 8, 97
     - smtbmc with yices, k-induction, depth 48
     - proved, 12 s

The return schedule also proves two invariants that make it inductive: collect has exactly
one turn bit set, and for every tile the dones on their way to collect, collect's done count
and the pulls on their way back add up to one while the output register holds a result that
no pull has reached, and to zero otherwise. The scratch reads split their checks into the
operand ports of pipe 0 (132 s), those of pipe 1 (61 s) and the rest (27 s), because with all
eleven in one task the prover took between 192 s and 397 s. The times are those of one
``make proofs`` run (2 min 54 s in all), and every proof fails at 540 s. A target fails on a
counterexample, an undecided result, a time-out or a changed count of assertions.

``make proofs-fault`` runs each proof once more on a copy of one RTL file with a planted
error, under ``build/proofs/faults/``, and passes only on a counterexample against the
expected assertion. All three were found:

.. list-table::
   :header-rows: 1

   * - Proof
     - Planted error
     - Counterexample
   * - Scratch reads
     - beat lane of word 17 dropped
     - ``operand_written`` of pipe 0, first port, step 54
   * - FMA timing
     - each pipe's enable low in the fourth cycle after an issue
     - ``results_on_time``, step 60
   * - Return schedule
     - near latency 2 instead of 3 (far 4 instead of 5)
     - ``west_on_schedule``, step 40

A wrong latency at the far tiles alone was not found. The base case ends 16 cycles after the
first reset, before a far tile is pulled, and the run timed out in the induction step.

What is still argued by reading
-------------------------------

* The step from each property to its mutants. A word takes lane data only with a lane write,
  the scratch takes the result of the pipe whose write it is, and the operand register feeds
  only stage 1. Collect loads its first-beat register and its FIFO only where a beat is
  due, so the center return register, which mutant 8 leaves holding the last beat, is read
  only in the cycle after it loaded one. Mutant 106 leaves the pipes' activity register
  out of reset, but since no operation issues from the third cycle of a reset, any reset
  of six cycles or more empties it.
* The clock-gating cell is modelled as passing the clock, so every gated register loads in
  every cycle of a proof. No property reads a gated register. Each one tracks the gate's
  enable, which is computed on the ungated clock.
* The tile's input rules above are taken from dispatch, the spine and collect, and are not
  proved at the top.
* Mutants 27, 99 and 102, as listed above.

A direct proof that mutant 8 equals the design timed out after 2,400 s and counts for
nothing. The copy-spacing bound of 6 hclk cycles in the handshake run is one cycle above
what the mutant gives at one clock phase.

Corrections
-----------

The three draws with survivors were repeated on the sources of 483d59b (``signoff run
CONFIG --only mutants``, with ``--seed 2`` for the second draw of the top). They gave the
same scores and survivors as the After column. Since 5148bf5 the ECO of release 1.1 has
changed ``counters.sv``, ``regs.sv`` and ``wallaroo.sv``, which no proof reads. The
sign-off command names each change of the four survivors that the proofs did not cover:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Change
   * - 8
     - top, seed 1
     - ``spine.sv`` line 74: the west spine's ``center_ret_valid`` is never set (the
       value of its reset ``if`` stuck at 0)
   * - 27
     - tile, seed 1
     - ``schedule_rom.sv`` line 621: slot bit 1 stuck at 0 in the compare with step 33
       that drives ``written_1_stage0``, so step 35 also writes word 12
   * - 99
     - top, seed 2
     - ``feeder.sv`` line 284: ``incoming_ray[n] || incoming_write[n]`` stuck at 1 for
       stage 6 (as the mutated netlist shows), which then loads on every advance
   * - 102
     - top, seed 2
     - ``ingress.sv`` line 137: the reset input of ray entry 0's clock gate stuck at 0

Two statements above are loose. Mutant 8 is no register that loads only during reset. It
holds a valid flag low, so that the center return register keeps its last beat. Mutant
102's entry reaches more than logic that checks for a ray: its instance field drives the
descriptor macro's address while no ray waits, and the feeder's stages load its ray
during reset. Survivors 8 and 27 and the far tiles' latency were later covered by proofs
(*Wallaroo-ITU integration notes*, section Known weaknesses).
