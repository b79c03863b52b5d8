Run 10: release 1.0, the whole sign-off from a clean checkout
=============================================================

Commit 385a626 was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` built everything from the RTL (synthesis
to GDS in about 15 minutes), ran the project's own checks and then the whole
sign-off run. The RTL is that of commit c0008c5 (run 9). The netlist has
107,895 logic cells against the ceiling of 216,000, and the floorplan is the
fixed outline at 56.1%.

An attempt before this one, from a clean clone of commit 6c969b6, failed the
sign-off command's design check after the build, because design.json then
listed fourteen bench runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 14 runs (at most 12)

It was stopped there. Commit 385a626 took ``unleaved`` and ``axi_errors`` out of
that list (they run in ``make bench`` and in continuous integration), and a new
clean clone of 385a626 was built. The first sign-off command of that clone was stopped by the kernel's
out-of-memory killer after 50 minutes, with every check passed so far, because
the kit's extra DRC rules ran beside it on a first clone of the same layout
(below). Those were stopped, and ``make signoff`` was started again in the
same clone. It rebuilt nothing, since no input had changed, and ran the own
checks and the whole sign-off run again:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  bench        18 of 18 items passed, 1598 s
   PASS  coverage     3 of 3 items passed, 1866 s
   PASS  gatesim      24 of 24 items passed, 2622 s
   PASS  slack        39 of 39 items passed, 2989 s
   PASS  lvs          11 of 11 items passed, 3505 s
   PASS  drc          3 of 3 items passed, 4460 s
   PASS  ir           2 of 2 items passed, 4462 s
   PASS  mutants      2 of 2 items passed, 4676 s
   PASS  rtl          6 of 6 items passed, 6416 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dtu_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup slack is +0.568 ns (mode func, slow corner) and worst hold slack
+0.134 ns (fast corner), from the sign-off command's timing reports with 5%
derates and extracted parasitics. The static drop is 0.40 mV on ``VDD`` and
0.43 mV on ``VSS`` (0.04%). The kit's main DRC deck found no marker, and LVS
passed. Coverage is 98.0% of lines and 95.9% of branches, and 26 of 30 and 17
of 20 mutants are caught, with the same seven survivors as before.

=================================== ================ ================
Figure                              Run 8 (aba3461)  Run 10 (c0008c5)
=================================== ================ ================
Worst setup slack                   +0.477 ns        +0.568 ns
Worst hold slack                    +0.051 ns        +0.134 ns
Workload figure, sign-off start     998              1000
Logic cells                         107,671          107,895
clk_sym insertion delay             2.327 ns         2.430 ns
Skew at flops and SRAM pins         0.359 ns         0.460 ns
=================================== ================ ================

Own checks, from the same run:

.. code-block:: text

   floorplan and scan targets met
   clk_sym insertion delay, latest sink (ns)                2.430                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.460                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.095                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.1 (16144 of 20405)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23233 flops, longest 533, 1130 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output

Extra and density DRC rules
---------------------------

``make drc-full`` ran the kit's density rules and its extra rules on the
layout of a first clean clone at commit 6c969b6, whose routed DEF is
byte-identical to run 10's (the GDS files differ only in their time stamps).
The density rules finished in 63 minutes with 137 markers in 13 rules:

==================================== ======== ==========================================
Rule                                 Markers  Reading
==================================== ======== ==========================================
AFil.g (Activ, whole die)            1        34.10% against at least 35%
M1.j to M5.j (Metal1 to Metal5)      5        27.94, 14.99, 18.74, 17.80 and 12.45%
                                              against at least 35%
TM1.c, TM2.c (TopMetal1, TopMetal2)  2        19.61% and 0% against at least 25%
M1Fil.h to M5Fil.h (windows)         129      4, 34, 28, 28 and 35 windows below the
                                              minimum local density
==================================== ======== ==========================================

The cause is the same for all: the flow fills the rows with filler cells but
draws no Activ or metal fill, and TopMetal2 over the block belongs to the
chip. No marker is waived. A fill step in the block, or fill drawn by the
chip over the block, is needed before tape-out.

Of the extra rules, which the kit runs in six parts, part 2 finished with no
marker. Parts 0, 3, 4 and 5 were still running after 95 minutes when they were
stopped to free memory for the release run, and part 1 left no result. The
extra rules are not judged.
