Run 13: the kit's extra rules on release 1.1's layout
=====================================================

Run 12 left the kit's extra front-end rules unjudged on release 1.1's layout:
part 0 of ``make drc-full`` (the front-end rules in one KLayout process) had
not ended when the sign-off command stopped it after 180 minutes. This run
repeats ``make drc-full`` with a patience of 8 (commit 7891f18), and runs the
same deck of the kit a second way, on tiles of the layout, with ``make
extra-rules`` (commits b8c615c, 5e407eb and 5c2495c). Part 0 ended this time,
after 205 minutes, with no marker.

Both ran on the working-tree GDS of run 12 (SHA-256 beginning 38b3a30d), the
layout of release 1.1; nothing was rebuilt.

``make drc-full`` with a patience of 8
--------------------------------------

``make drc-full THREADS=8 SIGNOFF_THREADS=6`` started at 22:35;
``make extra-rules`` (below) ran beside it from 22:59 to 01:21, and
continuous integration from 01:30 to 02:13. Its steps began at 22:51 and
ended as below (markers read from each step's report file in the run's drc
folder):

=================================== ========== ========================================
Step                                Ended      Markers
=================================== ========== ========================================
extra rules, part 1                 23:20      none
density rules                       23:31      TM1.c (TopMetal1 19.611%), TM2.c
                                               (TopMetal2 0%), against a global 25%
wells (NWell and nBuLay tables)     23:43      none
extra rules, part 2                 23:47      none
front end                           00:10      none
main deck, back end (tiled)         00:21      none
extra rules, part 4                 00:45      none
extra rules, part 5 (back end)      00:57      none
extra rules, part 3                 01:18      none
extra rules, part 0 (front end)     02:16      none
=================================== ========== ========================================

Part 0 ran for 12,292 s (204.9 minutes) and held up to 6.9 GB; its log
lists 194 rule results, each with 0 errors, and ends with ``Number of DRC
errors for maximum rule set: 0``. Parts 1 to 5 list 1, 1, 1, 2 and 93 rule
results, all with 0 errors. The command's verdict:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 13270 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1544.88, 1107.54) in dtu_tx
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1544.88, 1107.54) in dtu_tx
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   SIGNOFF FAIL dtu_tx (not signed off): 0 passed; failed: drc; not run: ...

The three items that passed are the GDS's wires and cells against the
database and the deck item, which reads "ran 862 KLayout rules, density".
So the kit's extra rules, front-end and back-end, find no marker on release
1.1's layout, and the only markers of the drc check with the extra and
density rules are TM1.c and TM2.c.

The density markers are run 12's: TopMetal1 between the block's straps and
TopMetal2 over the block are the chip's to draw and fill (integration notes,
"Fill and density"). They stay listed and are not waived.

``make extra-rules``: the same deck on tiles
--------------------------------------------

The sign-off command runs part 0 as one flat KLayout process with one
thread. ``flow/extra_rules.py`` runs the kit's maximal deck, unchanged and
whole (the 272 rules of parts 0 to 5: front-end, back-end, fill and latch-up
rules), in the same flat mode, on pieces of the layout at once:

- the die (3089.76 x 2215.08 um) is cut into 6 x 4 inner boxes that cover it
  without overlap;
- each tile is the GDS clipped hierarchically to its inner box enlarged by
  50 um on every side, so the standard cells', SRAMs' and fill's own shapes
  stay; 50 um is more than the longest reach of any rule in the deck that
  this layout has layers for (LU.a, 20 um);
- a marker counts for the tile whose inner box holds the centre of its
  bounding box, so a real marker counts once, and markers of the halo (where
  the clip cuts shapes, or counted in the neighbouring tile) do not count.

The script fails on any counted marker, on a tile without a report or whose
report names no rule, on a marker without coordinates and on a failed
KLayout run. ``make extra-rules-fails`` writes a GDS whose only shape is an
NWell 0.3 um wide across the corner of 2 x 2 tiles, and requires one NW.a
marker, counted once, and a failing verdict; it did so, and it runs in
continuous integration's flow checks.

A first try (commit b8c615c) ran the deck whole in KLayout's hierarchical
(deep) mode with six threads; it used one core, and it was stopped after
about 18 minutes in favour of the tiles, with no verdict.

``make extra-rules THREADS=8`` ran 8 tiles at once beside ``make drc-full``,
from 23:18 to 01:21 (123.3 minutes). Each tile took 9.0 to 63.6 minutes
(793.6 minutes in all) and at most 2.5 GB; the tiles of the two East columns,
which hold the SRAMs, took 44.6 to 63.6 minutes. Its verdict, and that of
``flow/extra_rules.py --recount`` (commit 5c2495c) on the same reports:

.. code-block:: text

   extra_rules: 272 rules in every tile's report; 106473 markers in the halos, the farthest 0.50 um inside its window's edge, not counted
   EXTRA RULES PASS: no marker

Every one of the 106,473 uncounted markers has its centre within 0.50 um of
its window's edge, where the clip cuts shapes; none lies in an inner box.
The tiles read the SRAMs' own shapes, which the sign-off command's drc check
reads as black boxes, so this run judges them too.

What this shows and what it does not
------------------------------------

The sign-off command's drc check with the kit's extra and density rules
judged release 1.1's layout: no marker but TM1.c and TM2.c, which stay open
as the chip's (signoff/pending, row density-chip-layers). It read the kit's
SRAMs as black boxes. ``make extra-rules``, the project's own run of the
extra rules on tiles, read the SRAMs' own shapes as well and found no marker
either; it is not the sign-off command's verdict, and it takes about two
hours on eight cores against three and a half for ``make drc-full``. A rule
whose reach passes 50 um would not be judged across its tile edges; the
deck's rules that reach further (the pad, passivation, MIM and LBE rules, up
to 150 um) find no layer to read in this block, whose GDS has no Passiv, MIM
or LBE shape.
