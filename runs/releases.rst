Releases
========

Every release was built from a clean checkout of its commit and signed off
by the whole sign-off run with ``--record``. Release 1.3 is recorded in run
15's record.

======= =========== === ===================================================
Release Commit      Run Change
======= =========== === ===================================================
1.0     ``da1c552`` 10  first release
1.1     ``8728a05`` 12  Activ and metal fill in the GDS, 20 um between the
                        staging SRAMs of lines 1 and 2
1.2     ``4a1462f`` 14  admission before a symbol, on release 1.1's
                        floorplan
1.3     ``c47e9be`` 15  the derivative dtu_tx_w64 (64 ack window entries,
                        its own outline) beside dtu_tx, which stays
                        release 1.2
======= =========== === ===================================================

The RTL was frozen at 1f5f64d, changed at aba3461 (run 7), at c0008c5 (run 9),
at d54fe32 (release 1.2), at 2424a66 and 1ff3935 (run 16), and at a06962d
(run 17).

Run 16 (commit ``ea3da62``) built both configurations with the reset, disable
and replay mends of the RTL and ended with SIGNOFF OPEN for both, on the size
check alone, so it is not a release (runs/16-reset-and-disable-mends.rst).
dtu_tx keeps release 1.1's outline, pins and abstract.

Run 17 (commit ``f029559``) built both configurations again with the clk_apb
reset mends of the RTL (``a06962d``) and ended with SIGNOFF OPEN for both, on
the size check alone, so it is not a release (runs/17-apb-reset-mends.rst).

Run 18 (commit ``87e6a44``) built dtu_tx_w64 again with the ECO stage's func
setup repair and fill allowance, and ended with SIGNOFF OPEN dtu_tx_w64 on
the size check alone, so it is not a release (runs/18-fill-margin-eco.rst).
dtu_tx's layout at that commit is run 17's byte for byte.

Release 1.2
-----------

Release 1.2 is commit ``4a1462f``. ``make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_THREADS=4`` from a clean checkout of it (run 14) ended
with **SIGNOFF PASS dtu_tx_eco: 29 passed; not applicable: lock, rebuilt,
levels, faults, record**, so release 1.2 is signed off. The lock check was not applicable in the clone's folder, which has no
locked limits beside it, and passed in the working checkout.

Release 1.2 changes the admission rule of each line's framer. Between two
symbols a line also takes a packet when the words that its next symbol will
read from whole DTUs make room for it (specification, "Admission before a
symbol"). Release 1.1 dropped such packets, and each dropped packet kept its
line's share of the West stream while the ring ran low, so that at some
random starts a lane sent idle words at the end of a symbol. The block was
built again on release 1.1's floorplan: outline, pin places, macro places,
power grid and ``clk_sym`` trunk plan are unchanged, and the new abstract
equals release 1.1's in every pin, shape and obstruction (``make
abstract-compare``). The chip needs no change beyond the notes below.

=================================== ================ ================
Figure                              Release 1.1      Release 1.2
                                    (run 12)         (run 14)
=================================== ================ ================
Worst setup slack (func, slow)      +0.667 ns        +0.794 ns
Worst hold slack (fast)             +0.138 ns        +0.138 ns
Logic cells (sign-off size)         107,895          107,810
Cell area                           2,507,120 um2    2,553,130 um2
Power (workload, typical)           146.7 mW         145.9 mW
clk_sym insertion delay             2.357 ns         2.289 ns
Skew at flops and SRAM pins         0.503 ns         0.399 ns
Spread of regional gate outputs     0.085 ns         0.097 ns
clk_sym flops behind a gate         79.1%            79.0%
``oversubscribed`` passes, 99       96               99
starts
``workload`` figure 1000, 99 starts 97               98
``workload`` run passes, 99 starts  97               97
``unleaved`` figure (words per      802              796
1000 cycles)
=================================== ================ ================

The start figures are from ``make robustness`` (runs/robustness-release-1.1.rst
and runs/robustness-release-1.2.rst), the others from the sign-off runs and
``make clock-trunk`` of runs 12 and 14.

For the chip, release 1.2 changes nothing in the abstract, the pins, the
supply straps or the views' formats. The integration notes give the
``rx_sym_start`` spacing that admission expects, the replay rate that the
block guarantees (two 256-word replays per line in four downstream periods),
and the figures of the new views.

Run 14 also closed, on release 1.2's layout, the abstract and macro
comparisons with release 1.1, the views and their check, the reach of every
timing exception (``make exception-reach``, no row flagged), and the fill's
effect on timing (``make fill-timing``: at most 0.065 ns of setup, every
slack positive). ``oversubscribed`` passes at all 99 starts of ``make
robustness``. The 16 mutants of the changed admission logic are all caught
(``make mutants-admission``, runs/mutants-admission-release-1.2.rst): 2 by
the bench, the rest by the admission check, reference models of the decision
bound into the RTL outside the sign-off bench (``make admission-check``,
verification document).

The kit's extra rules were run on release 1.2's GDS in run 14 as well.
``make drc-full``, the sign-off command's drc check with the kit's extra and
density rules (862 rules), ended after 93 minutes with only the density items TM1.c and TM2.c, which
stay open because TopMetal1 between the block's straps and TopMetal2 are the
chip's.
``make extra-rules``, the project's own run of the same extra rules on 6 x 4
tiles of the GDS, which also reads the SRAMs' own shapes, found no marker in
54 minutes on six cores.

After the release commit, commit ``055fbda`` added bench checks for the two
mutants that survived the sign-off command's draw on release 1.2's RTL
(``single_packet`` and ``reset_mem``). The RTL and layout did not change.
Continuous integration (``.ci/run``, clean clone, empty HOME) passed at
``055fbda`` in 23.3 minutes on ten cores, and its mutant check caught 27 of
30 and 19 of 20. The whole sign-off run was not repeated on that bench.
Later commits change documents, records and the scripts of the admission
and mutant checks, which continuous integration does not run (commit
``f432923``: both checks passed again, and their fault cases failed).

Release 1.1 and 1.0
-------------------

Release 1.1 (commit ``8728a05``, run 12) added the fill to the GDS and parted
the staging SRAMs of lines 1 and 2 by 20 um, and release 1.0 (commit
``da1c552``, run 10) was the first release. Both were signed off.
