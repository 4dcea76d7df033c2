==========================
Wallaroo-ITU design review
==========================

Wallaroo-ITU orders key writes among rays in its feeder, runs two ray contexts per tile on
a fixed schedule and keeps its registers on a separate clock. Each row below is a
case in which the plan of this design was shown to fail, with its severity, the fix now in
the design and the testbench run, assertion or flow run that covers it. Runs are those
of the top testbench, and assertion names are those in the RTL. The table names the
covering runs and does not report their results.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A descriptor write for slot 5 is accepted with ray R0, and ray R1 for slot 5 one
       cycle later. Reads had priority, so the write landed after R1's read and R1 used
       the old descriptor. A burst of rays could hold a write off for its whole length,
       and the keyframe macros failed the same way.
     - high
     - Key writes travel down the feeder as write items in acceptance order, a ray of the
       same cycle first, and land at the stage where rays read that macro.
     - ordering run (every write boundary, the write swept over 0 to 11 cycles after a
       ray, with and without result back-pressure), mixed run (a keyframe write inside
       bursts), assertions ``desc_read_write_exclusive``,
       ``even_read_write_exclusive``, ``odd_read_write_exclusive``
   * - R2
     - Ray R0 for instance 5 misses and reads keyframes 6 and 7 in cycle c. A write to
       keyframe 6 row 0 lands in c + 1 and clears the slots, then R0's data fills a slot
       in c + 2 with the old row, which rays long after hit. The descriptor had the same
       race.
     - high
     - A landing write clears the slots that hold what it wrote and cancels the
       pending fill of any older ray whose fill would hold the written address, so
       the clear always comes last.
     - ordering run (a ray to slot S, descriptor and keyframe writes of S one operation
       later, then a stream to S), bypass run, assertions ``slot_descriptor_current``,
       ``slot_pair_current``
   * - R3
     - At the start of a stream ray 8 reaches w0 32 cycles after ray 0. Starting it at
       once puts at least 88 operations into the 80 pipe slots of the next 40 cycles.
       Waiting for the tile to go idle (66 cycles) gives one ray every 8.25 cycles.
     - high
     - A busy tile starts its other context exactly 40 cycles after the running ray's
       start, the only overlap the schedule is built for. A later ray waits until the
       tile is idle.
     - tiles run (groups of eight rays spread over 30 to 60 cycles), assertions
       ``one_issue_per_pipe``, ``one_write_per_pipe``, ``starts_one_interval_apart``,
       ``ray_into_free_context``
   * - R4
     - The plan checked 12L + 6 = 78 <= 80 at L = 6, but a freed context is refilled
       only after the done pulse climbs the spine (3 cycles), dispatch loads (1) and the
       next beat 0 comes down (3). At L = 6 an end tile turns a context over every 85
       cycles, 5.31 cycles per ray.
     - medium
     - The budget is 12L + 13 <= 80, so L = 5. A deeper ``fma32`` needs the credit
       returned early from a fixed schedule step, and its own review.
     - workload run (``ray_interval_cycles``), tiles run (each tile position's
       turnaround against 80 cycles)
   * - R5
     - CONTROL is written, then ``hresetn`` is held for its minimum length with no AHB
       transfer. The register's clock gate stays closed and the old value survives. From
       an unknown start, bypass-slot valid bits behind closed gates stay unknown through
       the core reset and make ``key_ready`` unknown.
     - medium
     - The enable of each clock gate is ORed with its domain's reset.
     - ahb run (CONTROL set to 0, fabric reset, a read in the first cycle after
       ``hresetn`` must give 0x3), every run (``ray_in_ready``, ``key_ready`` and
       ``result_valid`` known after reset in four-state simulation), and the four-state
       reset simulation from X (``make reset-xsim``), which was seen to fail with the
       reset of a control register removed.
   * - R6
     - Key count 2, translation x of A 100.0 and of B 0.001, time 1.0. The clamp gives
       w = 1, and fma(1, B - A, A) returns 0.0009994507, so all times at or past the
       last key missed B.
     - medium
     - Interpolate as T = f(-w, A, A), then f(w, B, T). It is still 24 operations with a
       chain of 2, and exact at w = 0 and w = 1.
     - edges run (these keys at times 0, 0.5, 1.0 and 7.0, B exactly at 1.0 and 7.0),
       the model's self-check (``check_last_keyframe``)
   * - R7
     - Had the first count set ``FMA_PIPES`` to 1, the workload run would print a ray
       interval of 10.0 and fail the locked 5.0, although one pipe is accepted.
     - low
     - The 5.0 stands for the planned two pipes and becomes 10.0 only if the first count
       chooses one pipe.
     - first synthesis count, run r01: 16,087 cells at ``FMA_PIPES`` = 2 and 11,620 at 1.
       Two pipes come nearer the planned 26,000 and keep the 5.0 limit.
   * - R8
     - 4,700 flip-flops at 0.36 um2 and 21,000 cells at 0.12 um2 are 4,212 um2, not the
       4,700 um2 that sized the tile, so the first outline would end near 52% instead of
       58%.
     - low
     - The tile is sized from its own synthesis count, not the estimate: 2,940 um2 of
       cells with scan and placement repair, a 5,069 um2 core at 58% (54.6 x 96.9 um)
       and a 684 x 114 um die.
     - runs r01 and r04, and the floorplan check on the placed tile (``make
       check-floorplan``, utilization 58.4%)
   * - R9
     - An AHB write in the first cycle after ``hresetn`` rises was acknowledged while
       the fabric logic was still in reset, and lost.
     - medium
     - The address-phase registers have no reset and capture in each cycle with
       ``ahb_hready`` high. The data phase is held with ``ahb_hreadyout`` low until the
       fabric logic leaves reset.
     - ahb and reset runs (a write to CONTROL in the first cycle after ``hresetn``, read
       back), regs unit testbench
   * - R10
     - Each key write drained the feeder, because ``ray_in_ready`` stayed low from the
       write's acceptance until it landed, so rays lost about one slot in five while
       instances load.
     - medium
     - Key writes travel as write items in the feeder, in order with rays, and cost one
       feeder slot each.
     - mixed run (a key write after about every second ray, ray interval limit 5.1)
   * - R11
     - The C library's fused multiply-add rounds on the subnormal grid, so
       (1 - 2^-24) x 2^-126 + 0 comes back as 2^-126, while an FMA that flushes gives
       +0. A model that flushed only results below 2^-126 disagreed with the RTL at the
       smallest normal.
     - medium
     - A result is flushed when its exact value before rounding is below 2^-126. The
       model decides the case of a rounded 2^-126 exactly from the rounding error of
       the sum, and directed vectors cover it.
     - fma32 unit testbench on the generated fma32 vectors (products and sums that
       round to 2^-126, all signs), edges run (a determinant that rounds to 2^-126)
   * - R12
     - The port budgets gave a share of the period outside the block but no clock
       reference. The tree puts the port registers well after the clock pin, so the
       block and a neighbour would each count that delay differently.
     - medium
     - Budgets count from the mean clock arrival at the port registers. The arrival
       window per corner is measured after the clock tree and published in the
       integration notes.
     - sign-off clocks and sdc checks on the routed top (runs r07 and r10: port-register
       spread 28 ps), arrival table in the integration notes
   * - R13
     - A fix found after the base masks are made should cost metal masks only. The 1.1
       layouts had no spare cells, and IDENT's revision byte was a constant that synthesis
       folded into the read logic, so even a new revision number needed new base layers.
     - medium
     - Release 1.2 is a new base with spare groups at both levels (*Wallaroo-ITU
       specification*, section Spare cells). IDENT[7:0] comes from a pair of kept tie
       cells per bit (section Revision byte).
     - ahb run (IDENT = 0x49545502), spare reports of both levels, the trial metal-only
       ECO (``make metal-eco-signoff``: frozen with base_layers, equiv, routing)
   * - R14
     - The latency goal read 91 cycles from the near column. The far tiles' 95 cycles came
       from a probe outside the testbench.
     - low
     - The workload run sends a lone ray to every tile position and reports the worst
       as ``latency_cycles``.
     - workload run (eight latencies, each against 120 cycles)
   * - R15
     - BYPASS_HITS was read but not modelled by the testbench, before or after a clear.
     - low
     - The testbench models the bypass slots and checks every BYPASS_HITS read, exactly
       where its model knows the slots and within a range elsewhere.
     - bypass and clear runs
   * - R16
     - A CONTROL write that clears and changes COUNT_EN had no specified outcome. COUNT_EN
       and the clear cross in separate synchronizers, so in silicon a write of 0x5 could
       leave 1 in a counter whose event came in the clear's cycle.
     - medium
     - *Wallaroo-ITU interface*, section Counters, gives the outcome where a clear meets
       COUNT_EN, a CONTROL write, an event or a copy. The counters clear a stopped
       counter again in the cycle after a clear.
     - clear run, counters' clear proof (either order of arrival) with its planted faults
   * - R17
     - Mutant survivors 27, 99 and 102 were argued by reading only, survivor 8's proof
       timed out, and the return-schedule proof missed a far tile's latency one cycle
       short.
     - low
     - Proofs now cover survivors 8 and 27, and the return schedule's base case reaches
       the far tiles. Survivors 99 and 102 stay argued by reading, with the reason.
     - ``make proofs`` and ``make proofs-fault``
   * - R18
     - The packaged SDCs named one reference pin for all corners, where the flow's SDC
       picks one per corner, so a standalone read missed the flow's slack by up to
       1.86 ps.
     - low
     - The package holds an SDC per mode and corner, each with the pin and mean arrival
       of that corner.
     - ``make release-sdc-check``
   * - R19
     - Release 1.2's repair after routing added 2,934 hold buffers where sign-off had
       found 26 failing endpoints, and the early clock at the gated key registers at SS
       was not looked into.
     - medium
     - Census (run r25): the repair pads endpoints that already meet its margin (1,159
       of the 1,261 buffered pins), and the ingress registers are clocked 21 to 23 ps
       late, not early, from the buffer that feeds their branch. The base fix is listed
       in the integration notes, section Hold repair. Release 1.2.1
       bypasses 45 of the padded buffers, the part that metal alone can do.
     - ``make hold-census`` with its planted faults, ``make hold-census-probe``
   * - R20
     - The fix for the tiles' early clocks (run r23) was judged by partial runs only.
     - medium
     - Release 1.2.1 is judged by whole sign-off runs of both levels (r27) and a release
       run from a clean checkout (r28).
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - R21
     - The power figures of releases 1.1 and 1.2 came from different workload runs.
     - low
     - Release 1.2's rebuilt top is measured again on the present workload run
       (96.54 mW, as in r22), beside release 1.2.1's.
     - ``signoff run signoff/wallaroo_base12_power.toml --only power``
   * - R22
     - The clock budget's estimate from placement read about half the gain of a spare
       that drives a long wire to two tiles, because the tile's clock root slows on the
       slower edge, which only a flat session sees.
     - low
     - The revision was chosen from routed trials judged by sign-off and the own checks
       (run r24). The estimate stays as it is and the record says where it is off.
     - trials A to C of run r24
   * - R23
     - Release 1.2.1 met its own checks by metal on a base whose margins were thin: the
       top's own hold +1.9 ps at FF, 36.2 ps of skew between the levels at FF, and a flat
       setup at SS that rested on 45 bypassed hold buffers.
     - medium
     - Release 1.3 is a new base of the top, laid out again from the RTL with the clock
       plan of run r29, and signed off without a metal-only revision stage.
     - runs r29 to r31, ``make signoff SIGNOFF_FLAGS=--release``
   * - R24
     - The repair after routing padded ends that already met its margin (run r25).
     - medium
     - It buffers only ends below the margin, and aims at 11 ps at FF, since its session
       takes one reference pin for both corners and that pin lay up to 5 ps later at FF
       than sign-off's. It first repairs setup at SS to 30 ps on the routed wires, without
       moving or removing a cell.
     - hold repair after routing in ``make final-top``, ``make hold-census`` with its
       planted faults (run r31)
   * - R25
     - The ingress registers were clocked 21 to 23 ps after the mean of the clk
       registers, and the feeder's stage gates 33 ps apart at FF (run r25).
     - low
     - ``make clock-groups`` reads both against the mean at SS, TT and FF in every release
       run. The feeder's stages are now 17.5 ps apart at FF. The ingress is still late
       (+21.7 ps at SS, +9.4 ps at FF): the first 1.3 layout clocked it at the mean, but
       the copies of the clock gates that its key gates' setup needed (row R27) moved it
       later. It stays open in the integration notes, section Known weaknesses.
     - ``make clock-groups`` with its planted fault (runs r29 to r31)
   * - R26
     - The own checks level-clocks and flat-timing ran at SS and FF only.
     - low
     - Both run at TT too, in ``make signoff`` and in ``make clock-plan``.
     - ``make signoff`` (run r31)
   * - R27
     - The enable paths from ``key_valid`` and ``ray_in_valid`` into the ingress's clock
       gates kept only +13.4 ps at SS in the first 1.3 layout, because each gate's clock
       pin sat about 170 ps before its 139 registers, behind two buffer levels.
     - medium
     - The clock tree copies clock gates (188 copies), so each copy drives its share of
       the registers from closer and its clock pin is reached later.
     - run r29, rows 1 and 2
   * - R28
     - The flow's own extraction after routing put the clk registers' mean arrival about
       180 ps earlier at SS than sign-off, so a clock plan judged on it would be wrong,
       and an added buffer stage in front of a tile pair cost 55 to 60 ps at SS, far more
       than the 16 to 25 ps the west tiles needed.
     - medium
     - The plan is judged on the placement's estimate before routing, which agreed with
       sign-off on the tiles within about 10 ps, and on sign-off after routing. The west
       pairs' leaf buffers are resized to BUFx6f instead of gaining a stage.
     - ``make clock-plan`` and run r29, rows 3 to 7
   * - R29
     - The testbench and the regs unit bench held IDENT's expected value in their source, so
       every new base had to edit both, and a bench held unchanged for a release would
       forbid the next revision number.
     - low
     - Both benches take the value from ``+ident=HEX`` and stop at time zero without it.
       Every run of the bench in the design file carries it, and the own bench targets
       pass ``IDENT_EXPECTED``.
     - ``make unit-regs``, ``make bench-run``, the faults ``fault-bench-ident`` and
       ``fault-bench-ident-missing``, the bench, coverage and mutant checks of both levels
   * - R30
     - The power of release 1.3 was known only as sign-off's totals. Each SRAM counts
       5.33 mW, of which 2.5 mW is the specification's figure and 2.69 mW the Liberty's
       clock pin, charged on every cycle although the workload enables a macro in 3.6 to
       10.6% of them.
     - medium
     - ``make power-census`` splits both levels' power and area into groups that sum to
       sign-off's figure within 1%. The SRAM clock is the first recovery candidate for
       the next release; release 1.3 keeps it.
     - ``make power-census`` and ``make power-census-fault`` (run r32)
   * - R31
     - The hold repair at the clock tree step pads on the placement's estimate and had
       not been counted: 4,965 buffers in the top and 543 in the tile.
     - low
     - ``make cts-hold-census`` counts them by class with their area and power and times
       their ends at FF with and without them. By its estimate +5 ps needs 2,677 of the
       top's and 525 of the tile's 633, an estimate that reads low. Release 1.3 keeps
       them.
     - ``make cts-hold-census`` and ``make cts-hold-census-fault`` (run r32)
   * - R32
     - Registers outside any clock gate take 86% of a tile's clock-pin power (1,200
       registers, 1.39 mW) and 60% of the top's (1,917, 2.19 mW). In the top, 1,855 of
       them change their output in under 10% of the cycles, in a tile 529.
     - medium
     - Ranked with the other recovery candidates in run r32, with the saving bound and the
       risk to 1.3's margins. Release 1.3 keeps them.
     - ``make power-census`` (run r32)
   * - R33
     - A recovery release could change what the power check counts along with the design:
       the testbench, the fakeram model, the workload's data or the power settings.
     - medium
     - The testbench, the fakeram model and ``tests/cases/`` are held by sign-off's lock
       check, and neither level's configuration sets the power check's mode, corner,
       window or ``macro_mw``. The runs change only in ``+ident``.
     - lock check of both levels (runs r35 and r36)
   * - R34
     - Release 1.3 counts 96.99 mW at the top and 6.06 mW in a tile, most of it clock:
       each SRAM's clock pin on every edge and 1,200 ungated registers a tile.
     - high
     - Each SRAM is clocked through a gate on its chip enable and its read capture
       through one on the read's next cycle; the tile's FMA pipes, sequencer state and
       ROM and return register, and the top's feeder FMA and counters, sit behind gates.
       Each idea was judged with ``make power-estimate`` on the clock tree database.
     - runs r34 (estimates) and r36 (sign-off)
   * - R35
     - The top's cell area (7,338.6 um2) and its 4,988 hold buffers exceed what its
       timing needs, and placement's repair added 3,862 buffers whose cause was unknown.
     - medium
     - Hold at the clock tree step is repaired only at ends below a measured margin
       (``make hold-margin``: 5 ps plus the 98% difference of 7.2 ps), with the kit's
       delay cells. The placement's buffers were found to be timing rebuffering on short
       nets, which the timing needs, and only the placer's pass at 18% overflow is kept.
     - runs r34 and r36
   * - R36
     - Release 1.3's ingress registers are +21.7 ps (SS) and +9.4 ps (FF) after the clk
       mean, because the key gates' enables came from the ports and the gates were
       copied to gain setup.
     - medium
     - The ingress entries' gates open on a free slot, from registers only. The copies stay,
       since the tree without them breaks the west leaf plan; the ingress is within 1 ps of
       the mean in the plan.
     - run r34, rows 4 to 9, and run r36 (``make clock-groups``)
   * - R37
     - The 1.4 tile's views give 40 ps more insertion delay than 1.3's, and the top's tree
       then clocked every tile's port registers 13 to 48 ps before the spine registers at
       SS, over the 40 ps bound.
     - high
     - Every tile pair gets a BUFx5 leaf, and three pairs a BUFx6f in front of it, chosen
       from the estimate of each cell's arrival at the pins.
     - run r34, rows 8 and 9, and run r36 (``make level-clocks``)
   * - R38
     - A clock gate for each FMA stage put the stages on separate branches of the tile's
       tree, 40 ps apart, and the tile kept +19.2 ps of setup at SS.
     - medium
     - One gate for each pipe; the stage timing proof reads the pipe gates' enable.
     - run r34 and ``make proof-fma-timing``, ``make proof-fault-fma-timing``
   * - R39
     - The SRAM's clock gate as the RTL names it (ICGx1) clocked the SRAMs 46 to 90 ps after
       the flops, so their inputs would have needed hold buffers.
     - medium
     - The flow cuts the gate's clock pin off for the tree, sizes it to ICGx4 and feeds it
       up to eight levels higher.
     - run r34, rows 1 and 2
   * - R40
     - The new bases, the sign-off, the comparison with 1.3 and the records of release 1.4
       (IDENT 0x05, frozen ports, pins and outline, full scan through the new gates, free
       spares with a 1.4 column, the tile-unchanged step retired).
     - high
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit,
       with the release notes' table against 1.3 from run r36 and run r31.
     - run r36
   * - R41
     - The 1.1 GHz part needs timing of its own at both levels. Release 1.4 was timed in
       func and shift only, and on its layouts ``func11`` misses setup at SS by 41.2 ps in
       the tile and 50.4 ps at the top (run r37).
     - high
     - The mode ``func11`` at both levels: ``clk`` at 909 ps with 27.3 ps of setup
       uncertainty, ``hclk`` unchanged, the top's port shares of func. Synthesis and both
       layouts read its constraints, and sign-off times func, func11 and shift at SS, TT
       and FF.
     - runs r37 and r38, the placed tile's check in func11 (CI)
   * - R42
     - A speed grade could change what the checks measure along with the design: the
       testbench, the fakeram model, the vectors or the clocks of the bench's runs.
     - medium
     - The testbench, the fakeram model and ``tests/cases/`` stay held by sign-off's lock
       check. The design files change only in ``+ident=49545506`` and in the workload run's
       ``+period_ns=0.908``, and the other eleven runs stay at 1.0 ns.
     - lock check of both levels (runs r38 and r39), the held bench's tiles and workload
       runs, ``make unit-regs``, ``fault-bench-ident``
   * - R43
     - At 909 ps release 1.4's layouts miss setup at 119 ends of the tile and 203 of the
       top (run r37). A fix chosen before knowing which paths fail could go to the wrong
       place, such as a pipeline stage where sizing would do.
     - medium
     - ``make grade-ends`` sorts every setup end below a slack at SS, in func and func11,
       into the grade's classes. All of the tile's misses lie in the FMA stages (median
       -14.7 ps). The top's lie in the ports, ``scan_en`` and the clock gates' enables, the
       spine and tile ports, and the feeder's time-map FMA. Each class got its own fix
       (rows R46 and R51).
     - ``make grade-ends`` on runs r37 and r38
   * - R44
     - The grade needs targets of its own: the period, the uncertainty, the aims and the
       power limits at its clock.
     - medium
     - ``clk`` at most 0.909 ns with 3% setup uncertainty (27.3 ps) and 8 ps of hold.
       The aims of 1.4 stand and are reported in func11 too: own setup +30 ps at SS and
       hold +5 ps at FF, flat +20 ps and +5 ps, skew between the levels 30 ps, the
       ingress within 5 ps, the feeder's stages within 25 ps, 3,000 hold buffers. A tile
       takes at most 5.60 mW (aim 5.45) at 0.908 ns.
     - runs r38 and r39, ``make flat-timing`` in func11
   * - R45
     - The top's port budgets are shares of the period, so at 909 ps the logic outside the
       block gets 409 ps at the ray input, 364 ps at the result port and 500 ps at the key
       port, 9% less than at 1.0 GHz.
     - medium
     - *Wallaroo-ITU interface*, section Port timing, gives each part's budgets, and the
       packaged SDCs of func11 time the 1.1 GHz part. AHB-Lite keeps 1000 ps of ``hclk``
       and the scan ports their fixed budgets. The tile's budgets stay (row R52).
     - sign-off's port check in func11 (run r38), ``make release-sdc-check``
   * - R46
     - Closing func11 needs new cells and places at both levels: the tile's FMA stages need
       faster cells, the ``scan_en`` ends of the clock gates and the top's fabric flops
       miss, and the tile pairs' clocks move with the new tile.
     - high
     - Release 1.5 is a new base of both levels at IDENT 0x49545506, the RTL otherwise
       unchanged. The tile repairs setup with 15 ps in hand. The clock gates, and at the top
       the fabric's flops, take ``scan_en`` from buffers of their own on the port's net. Each
       tile pair gets a leaf of its own, and the delay buffer moves from the east far pair
       to the west far pair.
     - run r37 (the tile's three repairs, the top's layouts a1 to a11), run r38
   * - R47
     - The grade is sold only if both levels sign off in all three modes on the release
       layouts, with every own check.
     - high
     - Whole sign-off runs of both levels with ``--record``, then ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit.
     - runs r38 and r39
   * - R48
     - The release must show what the grade costs against 1.4: slack, SLVT share and
       leakage, power at both clocks, area, repair and skew.
     - medium
     - *Wallaroo-ITU release notes*, section Release 1.5, compares both levels with
       release 1.4. ``make layout-release14`` builds 1.4 from git, checked against run
       r36's DEFs, and ``make power-10`` gives the 1.0 GHz part's power.
     - runs r35 to r38, ``make layout-release14``, ``make power-10``
   * - R49
     - The records, the spare ledger and the package hold release 1.4's figures and
       layouts.
     - medium
     - Run r38 renews both levels' records. The spare ledger takes a 1.5 column from the
       1.5 layouts, the package takes their views, and the run records r37 to r39 give the
       layouts, the sign-off and the release run.
     - record check and ``make spare-ledger`` (runs r38 and r39)
   * - R50
     - The speed grade's design review, finding G1: sign-off judged power in func with the
       workload at 1.0 ns, so the 1.1 GHz part's power, about 10% more, was held to no
       limit.
     - high
     - Both levels' sign-off configurations judge power in func11, on the workload run at
       ``+period_ns=0.908``, within 1% of 0.909 ns and a whole picosecond each half period.
       ``make power-10`` gives the 1.0 GHz part's power from power-only runs in func.
     - run r38 (the power check at 0.908 ns), ``make power-10``, run r39
   * - R51
     - Finding G2: closing 909 ps with a fifth ``fma32`` stage or an operand stage makes
       L = 6, and a context would then turn over in 12 x 6 + 13 = 85 cycles by the
       specification's count, more than the 80 that two contexts allow. The far tiles
       measure two cycles more than the count.
     - high
     - No stage is added. The FMA stages close by sizing, L stays 5, and the turnaround is
       12L + 13 = 73 cycles by the count (*Wallaroo-ITU specification*, section
       Throughput and latency). The tiles run measures 73 cycles at the near tiles and 75
       at the far ones (run r38).
     - the held bench's tiles run (each position's turnaround against 80 cycles) and
       workload run (interval 5.0, latency 95), run r38
   * - R52
     - Finding G3: the tile's port budgets scaled with the period would give 318 ps at an
       input, below the 320 ps that the spine wire needs at SS with its derate and the
       skew between the levels.
     - medium
     - The tile keeps 350 ps in and 300 ps out in func11, which leaves 559 ps after an
       input and 609 ps before an output inside the tile. The 40 ps bound and 30 ps aim on
       the skew stand.
     - the placed tile's check in func11 (CI), the tile's sign-off in func11 and the level
       clocks (run r38)
   * - R53
     - Finding G4, smaller points: 3% of 909 ps is 27.27 ps, short of the locked 27.3 ps;
       which of the bench's runs change their clock; hold judged against the buffer count;
       the tile's utilization after the grade's sizing; the time of the release run.
     - low
     - The constraints write 27.3 ps, rounded up. Only the workload run moves to 0.908 ns,
       since sign-off wants a run at the design file's period and at 0.908 ns some seeds
       put ``clk`` and ``hclk`` edges on the same picosecond. The hold aims stay, and the
       count is held to 3,000 (2,839 on the release layout a11, run r37). The placed tile
       is at 57.0%, within 2 points of the specification's 58%. The release run's time is
       measured.
     - run r37, ``make cts-hold-census`` (run r39), the placed tile's check, run r39
       (118 minutes)
   * - R54
     - ``make clock-plan`` estimated the wires from the placement, with the clock wires on
       M5, and missed the router's detour of the east trunk. On release 1.4 it read 15.7 ps
       of skew between the levels at SS, where sign-off read 32.1 ps.
     - medium
     - The plan routes its database globally, as the flow does, and estimates the wires
       from those routes with the extraction rules.
     - ``make clock-plan`` on release 1.4's database against run r35 (33.7 ps at SS
       against sign-off's 32.1 ps, run r37). It was not run on 1.5's clock tree database,
       since the 1.5 layouts were judged routed (run r37).
   * - R55
     - The top's scan stitch sorted each group's flops into strips whose bounds it
       computed apart. In layout a4 a flop on a bound
       (``u_feeder.u_time_fma.s2_magnitude[4]``) fell between two strips by rounding and
       was left on no chain, and the layout went on to routing.
     - high
     - Each flop falls in exactly one strip, by its index, and the step stops unless every
       scan flop is on a chain, the synchronizer first stages excluded.
     - the top's scan shift check (run r37 on a4 and a11, runs r38 and r39)
   * - R56
     - The top's repairs after routing reroute the nets of the cells that they add or
       resize, after the slew repair has looked at them. In layout a7 one net ended over
       the 320 ps slew limit at SS (four pins, up to 327 ps), and a slew repair before the
       other repairs, with up to 35% in hand, still left six pins over (336 ps).
     - medium
     - Slew is repaired once more on the final routes, and what that changes is routed
       again (one buffer on that net in a11).
     - sign-off's electrical check at SS, TT and FF (run r37 on a7 to a11, runs r38 and
       r39)
   * - R57
     - The unit holds one ray, and a new ray is taken at the same ``clk`` edge as that ray's
       result. A ray is inside at every moment, but collect counted the ray one register
       later than the result, so its count of rays inside stepped 1, 0, 1 and its busy
       flag fell for one ``clk`` cycle. STATUS.BUSY read 0 whenever an ``hclk`` edge fell
       in that cycle (four reads of 0x00000000 in eight hand-overs at seed 7), and software
       that polls it for an idle unit acted with a ray inside. The assertion on busy
       compared it with the same count, so both dipped together.
     - high
     - The count and the flag take ``ray_accepted``, one register after the ray handshake
       as ``result_delivered`` is after the result's (release 1.5.1, IDENT 0x49545507, a
       metal-only revision of the 1.5 top).
     - ahb run, section BUSY across a hand-over (eight hand-overs, both ``clk`` edges of
       an ``hclk`` cycle in turn, 16 STATUS reads each); assertion
       ``busy_while_ray_inside`` in the top, which counts rays inside at the ports
