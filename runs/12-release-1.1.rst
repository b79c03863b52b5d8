Run 12: release 1.1, the staging SRAMs parted, from a clean checkout
====================================================================

Run 11 judged the fill of commit a452aee and found two faults in the layout:
the fill lay off the kit's 5 nm grid, and the staging SRAMs of lines 1 and 2,
which the floorplan abutted top edge to top edge, broke M2.b and NW.b1 along
the seam. Its drc check had not ended after almost three hours, so it gave no
verdict. This run builds the layout with both faults removed and judges it
with the whole sign-off run.

What changed since run 11
-------------------------

- Commits 9557752, e3b40f4 and 6eff51b: ``flow/fill.py`` moves each fill box
  onto the kit's 5 nm grid, by at most 2 nm in x and y, keeping its size.
- Commit f66bbc4: the floorplan leaves 20 um, two macro halos, between the
  staging SRAMs of lines 1 and 2, and the two other staging channels give up
  10 um each (413.3 um). The floorplan check refuses any two macros closer
  than 10 um. Run on the floorplan database of runs 10 and 11, it failed with
  ``FAULT: macros u_line1.u_staging.u_sram.u_macro and
  u_line2.u_staging.u_sram.u_macro are 0.00 um apart, under 10.0 um``, and
  ``make check-floorplan-fails`` now also moves line 1's SRAM back onto line
  2's in a copy of the database and requires that fault.
- Commit 61b08f0: the whole sign-off run takes the kit's main deck, as a
  release of over 10,000 cells does (``[decks] extra_rules = false``), and
  ``make drc-full`` runs the extra rules with the density rules and the main
  deck (below).
- Commit 8728a05: the floorplan notes.

The RTL, constraints, bench and the rest of the flow are those of release 1.0.

The build
---------

Commit 8728a05 was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=6`` built everything from
the RTL and ran the project's own checks and the whole sign-off run, in 127.5
minutes in all. Synthesis to the filled GDS took 16 minutes, beside other
runs. The flow's own timing after the ECO read +0.619 ns of setup slack and
+0.117 ns of hold slack, and the router ended with no violation. The routed
DEF (SHA-256 beginning c62d263c) and the filled GDS (38b3a30d) are
byte-identical to those of a working-tree build of the same files at
THREADS=8, from which the views, the picture and ``make drc-full`` were made.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
           note: the design has 107895 of the 216000 cells planned
   PASS  structure    7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  antenna      1 of 1 items passed, 994 s
   PASS  grid         7 of 7 items passed, 1119 s
   PASS  placement    3 of 3 items passed, 1225 s
   PASS  crossings    11 of 11 items passed, 1388 s
   PASS  coverage     3 of 3 items passed, 2175 s
   PASS  parasitics   3 of 3 items passed, 2468 s
   PASS  electrical   19 of 19 items passed, 2468 s
   PASS  corners      12 of 12 items passed, 2473 s
   PASS  slack        39 of 39 items passed, 2474 s
   PASS  bench        18 of 18 items passed, 2666 s
   PASS  lvs          11 of 11 items passed, 3387 s
   PASS  macros       11 of 11 items passed, 3717 s
   PASS  power        6 of 6 items passed, 4105 s
   PASS  drc          3 of 3 items passed, 4277 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  exceptions   3 of 3 items passed, 4616 s
   PASS  constrained  19 of 19 items passed, 4617 s
   PASS  clocks       28 of 28 items passed, 4617 s
   PASS  sdc          23 of 23 items passed, 4620 s
   PASS  gatesim      24 of 24 items passed, 4831 s
   PASS  routing      6 of 6 items passed, 5060 s
   PASS  ir           2 of 2 items passed, 5384 s
   PASS  mutants      2 of 2 items passed, 5715 s
   PASS  rtl          6 of 6 items passed, 6656 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dtu_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main deck (590 rules) found no marker, so the fill is on the 5 nm grid.
The drc check's note says that it read the kit's SRAMs as black boxes in this
run, as in run 10; run 11's M2.b and NW.b1 markers at the seam lay in the two
macros' own Metal2 and NWell, so this run does not show that the gap removes
them. ``make drc-full`` reads them (below). runs/signoff.csv is this run's
record.

=================================== ================ ================
Figure                              Run 10 (1.0)     Run 12 (1.1)
=================================== ================ ================
Worst setup slack (func, slow)      +0.568 ns        +0.667 ns
Worst hold slack (fast)             +0.134 ns        +0.138 ns
Workload figure, sign-off start     1000             1000
Logic cells                         107,895          107,895
Die area                            6,844,066 um2    6,844,066 um2
Static drop, VDD / VSS              0.40 / 0.43 mV   0.342 / 0.364 mV
Power (workload)                    145.9 mW         146.7 mW
Wire length                         10.43 m          10.81 m
Coverage, lines / branches          98.0% / 95.9%    98.0% / 95.9%
Mutants caught, all / control       26 of 30, 17/20  26 of 30, 17/20
clk_sym insertion delay             2.430 ns         2.357 ns
Skew at flops and SRAM pins         0.460 ns         0.503 ns
Spread of regional gate outputs     0.095 ns         0.085 ns
=================================== ================ ================

The mutant survivors are the seven of run 10.

Own checks, from the same run:

.. code-block:: text

   floorplan and scan targets met
   clk_sym insertion delay, latest sink (ns)                2.357                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.503                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.085                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.1 (16144 of 20405)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23233 flops, longest 533, 1130 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output

The same report read 1,422 sinks and 0.900 ns of skew on ``clk_mem``. The
router's antenna repair had put one diode (``ANTENNA_1``, an
sg13g2_antennanp) on the ``clk_mem`` root net, and the report took its pin
for a sink, at 0.053 ns against 0.891 to 0.953 ns at the flops. Commit
37b9759 counts diodes apart; ``make clock-trunk`` at that commit, on the
working-tree database that is byte-identical to this run's, reads 1,421
sinks, one diode and 0.062 ns of skew. The ``clk_sym`` figures, which the
report judges, do not change.

Continuous integration (``.ci/run`` from a clean clone of 61b08f0, with an
empty HOME, on 5 cores beside this run and ``make drc-full``) passed in 40.5
minutes, with both refusals of ``make check-floorplan-fails``.

Extra and density rules
-----------------------

``make drc-full`` runs the sign-off command's drc check alone with
signoff/dtu_tx_decks.toml, which adds the kit's extra rules (in six parts) and
its density rules to the main deck. It ran on the working-tree GDS, which is
byte-identical to this run's.

A first attempt with ``SIGNOFF_THREADS=10`` started at 16:44, before the
release run, and ran beside it. Its density step ended at 17:42 with two
markers, TM1.c and TM2.c, and extra parts 1, 2 and 3 ended with no marker.
At 18:08, with extra parts 0, 4 and 5 running and the main-deck steps not yet
started, the memory available fell to 2 GB, and a watchdog written for the
purpose stopped the attempt so as to keep the release run alive. It has no
verdict.

The seam between the staging SRAMs
----------------------------------

The whole run reads the kit's SRAMs as black boxes, so it does not show what
happens to the macros' own shapes at the new gap. ``make seam-drc``
(commit a8ef561) clips the GDS hierarchically to the SRAM column and 40 um on
either side of the gap between the staging SRAMs of lines 1 and 2, keeping
the macros' own shapes, and runs the kit's own DRC runner (flat, tables
``metaln`` and ``nwell``) on the clip. Markers within 2 um of the clip's
edge, where the clip cuts shapes, do not count.

============================ ========== ======================================
GDS                          Gap        Result
============================ ========== ======================================
Run 11 (commit a452aee)      0.000 um   fails: 1288 M2.b markers; 2 at the
                                        clip's edge not counted
Run 12 (release 1.1)         20.000 um  passes; 2 markers (M2.a) at the clip's
                                        edge not counted
============================ ========== ======================================

The clip does not reproduce run 11's NW.b1 markers, because the well rules
judge nets by connectivity that the clip cuts, so the check stands in for
M2.b only. For NW.b1 the two macros' NWell now stand 20 um apart, against
the rule's 1.8 um.

A second attempt, ``make drc-full SIGNOFF_THREADS=4``, started at 18:46,
when the release run's own drc check had ended, so that at most four steps
ran at once. Its steps began at 19:06 and ended as below (markers read from
each step's report file in the run's drc folder):

=================================== ========== ========================================
Step                                Ended      Markers
=================================== ========== ========================================
density rules                       19:48      TM1.c (TopMetal1 19.611%), TM2.c
                                               (TopMetal2 0%), against a global 25%
extra rules, part 1 (LU.a)          19:35      none
extra rules, part 2 (LU.d)          20:33      none
extra rules, part 3 (LU.d1)         20:41      none
extra rules, part 4 (LU.c, LU.c1)   20:57      none
wells (NWell and nBuLay tables)     21:00      none
extra rules, part 5 (88 rules)      21:09      none
front end                           21:21      none
main deck, back end (tiled)         21:36      none
extra rules, part 0 (179 rules)     22:06      not ended: stopped by the
                                               command's time-out
=================================== ========== ========================================

Part 0 holds the kit's extra front-end rules (NWell, pWell block, nBuLay,
Activ, Activ fill, thick gate oxide, GatPoly, GatPoly fill, pSD and the rest
of the front-end tables), which the sign-off command runs as one KLayout
process. At 22:06, after 180 minutes, the sign-off command stopped it at its
time-out (its default patience of 3 triples each tool's time-out), and the
attempt ended with:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 12016 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc_full/drc/extra0.log
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   SIGNOFF FAIL dtu_tx (not signed off): 0 passed; failed: drc; not run: ...

The kit's extra front-end rules are therefore not judged on release 1.1's
layout; run 11's part 0 had not ended after 2.8 hours either. Commit
7891f18 gives ``make drc-full`` a patience of 8 (480 minutes), and the run
must be repeated on the machine alone. The note shows that this run, too,
read the kit's SRAMs as black boxes.

TM1.c and TM2.c are the chip's: TopMetal1 between the block's straps and
TopMetal2 over the block are the chip's to draw and fill (integration notes,
"Fill and density"). They stay listed and are not waived.
