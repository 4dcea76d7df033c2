r08: tile signed off
====================

A whole run of ``signoff run signoff/tile.toml`` on the routed tile of r06 ended in
SIGNOFF PASS: 27 checks passed, and frozen, macros, antenna, rebuilt, levels, goals
and faults had nothing to judge. The sources were commit 26db43a with the edges vectors
that 5148bf5 committed, and the run before it wrote the figures in
``runs/signoff.csv`` (``--record``), which this run matched.

::

  setup slack 39.2 ps (SS), hold slack 10.5 ps (FF), 20,104 timed endpoints
  cell area 3,066 um2 in a 5,077 um2 core, 16,087 synthesized cells
  power 6.86 mW on the workload, IR drop 0.18% (limit 0.5%)
  coverage: lines 99.9%, branches 99.3%
  mutants: 28 of 30 (93%), control 17 of 20 (85%)
  gatesim: 20 of 20 runs pass on the synthesized and routed netlists from three random starts and all ones

Two things changed between r06 and this run. The RTL's assertions now arm only after
eight consecutive reset cycles (e820d0e), which let the gate-level runs pass from random
starts. New edges vectors drive the time map's normalization through every shift and
fma32 through more rounding and special cases (5148bf5), which took the tile's mutants
from 24 to 28 of 30. The remaining survivors are recorded in :doc:`r09_mutants`.
