r15: the top's record renewed for the corrected outline goal
============================================================

The locked goal on the outline's aspect now divides ``die_width_um`` by
``die_height_um``, the figures that the placement check measures, and the project's own
goal ``die_aspect`` on the same figures was taken out (commit 1e83701). The top's record
in ``runs/signoff.csv`` still carried ``die_aspect`` and lacked ``outline_aspect``, so the
record check could not pass on it.

``signoff run signoff/wallaroo.toml --record`` was run once, incrementally, in the build
folder that held the layouts of release 1.0 (r14's, unchanged: same final DEFs), after a
whole run of the tile. Commit c65e6be holds the record it wrote:

* ``outline_aspect`` = 6 (684 / 114 um) replaces ``die_aspect``, within the goal's 5.8
  to 6.2;
* every other figure equals r14's: setup +33.8 ps (SS), hold +6.2 ps (FF), static drop
  0.945% VDD and 1.302% VSS, power 104.46 mW, cell area 7,313 um2;
* the run ended in SIGNOFF PASS with 30 checks passed, goals and lock among them; the
  tile's whole run before it ended in SIGNOFF PASS with 29.

This was a working run, not the release run: its build folder and logs were on a machine
that was replaced afterwards, so no excerpt of its reports is kept here. Run r16, the
release run from a clean checkout, repeats it with the release bars and gives the
excerpts (:doc:`r16_release`).
