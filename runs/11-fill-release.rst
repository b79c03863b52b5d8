Run 11: Activ and metal fill, whole sign-off with the extra rules (stopped)
===========================================================================

Release 1.0 (run 10) drew no Activ or metal fill, and the kit's density rules
gave 137 markers in 13 rules on its layout. Its extra DRC rules had not
finished in a run of their own. This run adds the fill and judges the
release layout with the extra rules inside the whole sign-off run.

What changed
------------

- Commit 41e5a08: ``flow/fill.py`` draws Activ fill and Metal1 to Metal5 fill
  into the merged GDS, on the kit's filler data type in the block's top cell.
  ``flow/finish.tcl`` now writes ``unfilled.gds``, and make builds
  ``final.gds`` from it. The routed database and DEF do not change. The
  distances the fill keeps are in the integration notes ("Fill and
  density").
- Commit 1e52b99: the whole sign-off run checks the kit's extra DRC rules as
  well as its main deck (``[decks] extra_rules = true``). ``make drc-full``
  runs the main deck and the density rules, which stay out of the whole run
  because TopMetal1 between the block's straps and TopMetal2 are the chip's.
- Commit a452aee: tools/README.rst names the fill step.

The RTL, constraints and layout scripts are those of release 1.0.

Making the fill
---------------

The first version chose rectangles in 200 um tiles with a loop in Python. It
had not finished after 30 minutes and was dropped. KLayout's ``fill_region``
over the whole die, one process a layer, took 7.5 minutes for Metal1 and
Metal2, and the Activ process grew to 26 GB before it was stopped. The fill
now runs in 400 um tiles, one layer and tile a process. Free space narrower
than the smallest fill footprint is dropped before filling, which cut the
polygons of a 1 mm2 test window from 162,751 to 3,234 with the same fill. With
8 processes the whole die takes about 7.5 minutes.

Two settings were tried before the one committed, each read with the kit's
own DRC runner on its tables ``activfiller`` and ``metalnfiller`` and on its
density rules. These were development runs, outside the sign-off command:

================================ ======= ======= ======= ======= ======= =======
Fill over the die, with drawn    Metal1  Metal2  Metal3  Metal4  Metal5  Activ
================================ ======= ======= ======= ======= ======= =======
none (release 1.0)               27.93%  14.99%  18.74%  17.80%  12.45%  34.10%
fill 2.0 to 4.5 um, gap 0.65 um  43.94%  33.28%  33.68%  40.33%  31.95%  35.00%
fill 1.0 to 4.5 um, gap 0.45 um  45.86%  39.39%  40.25%  47.15%  39.30%  35.69%
the same, Metal5 over the SRAMs  45.86%  39.39%  40.25%  47.15%  52.79%  35.69%
================================ ======= ======= ======= ======= ======= =======

On the third setting the fill tables of the main deck found no marker. Its
density rules left three: TM1.c and TM2.c (below), and M5Fil.h in one 800 um
window over the column of staging SRAMs on the East edge (18.6% against at
least 25%). The SRAMs draw no Metal5, and their abstracts leave Metal5 open,
so Metal5 fill now also goes over them (the fourth setting, committed).

The release run
---------------

Commit a452aee was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=6`` built everything from
the RTL and ran the own checks and the whole sign-off run. The sign-off
command ran at most six checks at once, since each DRC part holds up to
6 GB. The routed DEF and the filled GDS of the clone are byte-identical to
those of the working tree (SHA-256 ``5b1fe270…`` and ``dac1a007…``), in
which ``make drc-full`` ran at the same time with two checks at once.

Density rules on the release layout
-----------------------------------

``make drc-full`` (the sign-off command with the density rules) was started
in the working tree beside the whole run, with a watch that stopped it when
less than 7 GB of memory was left, so that the whole run would not be killed
as in run 10. It was stopped 64 minutes in, before its result. The kit's
density rules were then run with the kit's own DRC runner
(``run_drc.py --density_only``) on the same GDS, outside the sign-off
command, in 31 minutes. Its readings:

.. code-block:: text

   Activ      Density % = 35.70%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.43%  [Min = 15.00%]
   Metal1     Density % = 45.86%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 39.39%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.25%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 47.15%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.79%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 19.61%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM1.c', 'TM2.c'}

Two markers are left of release 1.0's 137, one each in TM1.c and TM2.c, the
global minimum of TopMetal1 and TopMetal2. Their cause: the block draws
TopMetal1 only as its supply straps and no TopMetal2, since TopMetal1
between the straps and TopMetal2 over the block are the chip's (integration
notes, "Fill and density"). No 800 um window of any layer is below or above
its local limits, and the metal slit rules found nothing. Neither marker is
waived; both stay open until the chip's layers are drawn over the block.

Extra rules and the whole run
-----------------------------

The own checks gave the figures of run 10 again: floorplan and scan targets
met, clk_sym insertion delay 2.430 ns, skew 0.460 ns, gate spread 0.095 ns,
79.1% of clk_sym flops gated, ``SCAN SHIFT PASS: 48 chains, 23233 flops,
longest 533`` and ``FOUR STATE PASS``. The sign-off command's lines, as they
came:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  crossings    11 of 11 items passed, 730 s
   PASS  placement    3 of 3 items passed, 1140 s
   PASS  antenna      1 of 1 items passed, 1370 s
   PASS  bench        18 of 18 items passed, 1395 s
   PASS  grid         7 of 7 items passed, 1822 s
   PASS  coverage     3 of 3 items passed, 2105 s
   PASS  electrical   19 of 19 items passed, 2506 s
   PASS  parasitics   3 of 3 items passed, 2514 s
   PASS  corners      12 of 12 items passed, 2522 s
   PASS  slack        39 of 39 items passed, 2523 s
   PASS  power        6 of 6 items passed, 3181 s
   PASS  exceptions   3 of 3 items passed, 4000 s
   PASS  constrained  19 of 19 items passed, 4001 s
   PASS  clocks       28 of 28 items passed, 4001 s
   PASS  sdc          23 of 23 items passed, 4003 s
   PASS  routing      6 of 6 items passed, 4410 s
   PASS  macros       11 of 11 items passed, 4475 s
   PASS  gatesim      24 of 24 items passed, 4536 s
   PASS  ir           2 of 2 items passed, 5071 s
   PASS  lvs          11 of 11 items passed, 6128 s
   PASS  rtl          6 of 6 items passed, 7906 s
   PASS  mutants      2 of 2 items passed, 8083 s

The drc check, with the kit's main deck and its extra rules in six parts,
began about 13:05. The run was stopped at 15:58, with extra parts 0 and 3
still running, so it has no verdict, and commit a452aee is not signed off.
The steps that had ended already make the check fail, as below.

Of the drc check's steps, these had ended when this record was written, read
from their report files in the run's drc folder:

=================================== ========== ==================================
Step                                Ended      Markers
=================================== ========== ==================================
extra rules, part 1 (3 rules)       13:40      none
wells (NWell and nBuLay tables,     14:14      258, all NW.b1
with connectivity)
front end                           14:43      none
extra rules, part 2 (3 rules)       14:43      none
extra rules, part 4 (4 rules)       15:09      none
main deck, back end (tiled)         15:16      M2.b 2576; off-grid fill on Activ
                                               55,524, Metal1 339,348, Metal2
                                               367,616, Metal3 389,168, Metal4
                                               489,280, Metal5 866,436
extra rules, part 5 (90 rules)      15:25      none
=================================== ========== ==================================

The off-grid markers are the fill's. ``flow/fill.py`` of commit a452aee lets
the fill pattern take its origin on the 1 nm database grid, and the kit's
manufacturing grid is 5 nm. The development runs of the fill tables before
the commit had not shown it, since the off-grid rules run outside those
tables. ``flow/fill.py`` now moves each box to the
5 nm grid (by at most 2 nm in x and y, keeping its size). On the same
unfilled GDS it drew the same boxes and densities, and a scratch count of
fill coordinates off the 5 nm grid, not kept in the repository, read
626,843 of 1,330,806 boxes on a452aee's fill and none on the new one. That
fill has not been through the sign-off command or the kit's fill tables.

The 2576 M2.b markers ("Min. Metal2 space or notch: 0.21 um") lie between
y = 1107.515 and 1107.565 um, at the seam where the staging SRAMs of lines 2
and 1 abut: the two macros' own Metal2 comes 0.05 um apart across it. The
fill keeps 2 um from every SRAM on Metal2, so the fill does not take part.
The same layout passed the main deck in run 10 with no marker; why this run
reads the seam differently was not found.

The 258 NW.b1 markers ("Min. PWell width between NWell regions (different
net) is 1.8 um") are each a PWell strip 1.66 um wide, and all of them reach
from y = 816.52 to 1398.56 um, from x = 2294.16 to 3077.08 um. That is inside
the staging SRAMs of line 2 (placed N at y = 770.855 to 1107.54 um in the
GDS) and line 1 (placed FS at 1107.54 to 1444.225 um). The floorplan abuts
the two macros top edge to top edge, and the NWell of each macro reaches its
top edge (the cell's NWell spans its whole outline, y = -0.225 to 336.46 um),
so the NWell columns of the two macros join across the seam into regions
that the connectivity rules see as different nets 1.66 um apart. The other
two staging SRAMs and the four descriptor SRAMs abut no other macro and have
no marker. A channel between the two macros would part them; it changes the
floorplan, routing and every figure after it, and was not made in this run.
