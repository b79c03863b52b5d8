Run 8: the recorded sign-off run, and the workload goal
========================================================

The layout of run 7 (RTL of commit aba3461) was judged again by the whole
sign-off run with ``--record`` (6 cores, 105 minutes), now with the bench of
commit 1250709, whose new checks catch seven more mutants. The run wrote
``runs/signoff.csv``, the figures that later runs are held to.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed, 4860 s
   PASS  drc          3 of 3 items passed, 5356 s
   PASS  mutants      2 of 2 items passed, 5589 s
   FAIL  goals        0 of 1 items passed, 0 s
           fail bench_sym_words_per_kcycle: 998 (at least 1000)
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dtu_tx (not signed off): 27 passed; failed: goals; open: size

Mutants: 26 of 30 caught over all modules (19 in run 7) and 17 of 20 in
control logic. Coverage: 98.0% of lines and 95.9% of branches. Timing,
layout, DRC, LVS and power figures equal run 7's, since the layout is the
same: worst setup +0.477 ns, worst hold +0.051 ns, no DRC marker.

The workload figure fell from 1000 to 998. The new line 3 traffic of the
workload run changes the random packet stream, and at the sign-off start
lane 2 now sends 41 idle words in period 6. A trace of line 3 in that period:

.. code-block:: text

   L3 p6 rb_pops=256 fw_grants=351 fw_refused=183 head_blocked=224

A 256-word replay of line 3 was written into its staging. The readback wins a
write slot over the framer, which gets one slot in four while it is refused,
so line 3's framer fell behind its input of 0.37 words per cycle, its input
buffer filled, and it held the ingress FIFO head for 224 cycles. Line 2's open
DTU then filled too late for its lane. Over 30 random starts the figure is
1000 at 27, 999 at one and 998 at two.

One change was tried and not adopted: a framer whose input buffer is half
full wins the write slot, with the readback kept to one slot in eight. The
head block disappeared and the sign-off start gave 999 (two idle words on
lane 0, the ring limit of the run ``oversubscribed``), but at one random
start a line 3 replay was then not sent before the next acknowledgement, which
the bench checks. Admission that counts the words the rest of the symbol reads
was tried a second time, only when the line's input buffer is empty: the run
``oversubscribed`` then failed at 21 of 38 starts. The goal miss is listed in
signoff/pending.

A run of bench, goals and record alone after the pending row was added gave:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 306 s
   OPEN  goals        0 of 1 items passed, 0 s
   PASS  record       13 of 13 items passed, 0 s

so the whole run's verdict with the current pending list would be open on
goals and size, and not signed off.

After this run the IR check was given feed points where chip TopMetal2
straps, every 200 um for each rail, cross the block's TopMetal1 straps,
instead of the whole length of those straps. A run of lock, power and ir
alone on the same layout gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2118 s
           note: static, with ideal supplies: VDD at the 561 points of power.sources; VSS at the 510 points of power.sources

with a worst drop of 0.035% on VDD and 0.039% (0.47 mV) on VSS, against
0.037% fed over the whole straps.
