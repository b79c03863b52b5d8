Run 7: padding on a dropped packet, and the second whole sign-off run
=====================================================================

The bench run ``oversubscribed`` had failed in run 6 with 11 idle words on
lane 1. A trace of line 1 at the failing period showed its ring at 580 words,
above the admission limit of 567, with 424 words of whole DTUs and an open DTU
100 words short. The line's next packets were dropped at their first word, and
each dropped packet kept taking line 1's share of the West stream through its
last word, so the open DTU filled too slowly for the lane.

Two changes were tried on the RTL against random start states of that run
(``+verilator+rand+reset+2``, seeds 30 to 59, and for the last row also
seeds 1 and 11):

================================================== ============== ===========
Change                                             Failing starts Head stalls
================================================== ============== ===========
none (RTL of run 6)                                22 of 30       not counted
padding a short lane's DTU while the line's packet
is dropped (adopted, commit aba3461)               2 of 30        not counted
the same, and admission counting the words the
symbol still reads (rejected)                      20 of 32       about 11 a
                                                                  run, up to
                                                                  280 cycles
================================================== ============== ===========

Admitting against the words that the rest of the symbol reads lets line 0,
offered twice its rate, keep more packets, and its input then exceeds the
staging write rate of 0.5 words per cycle, so its full input buffer holds the
ingress FIFO head for every line. The adopted change leaves admission alone.
The mapper reports a lane whose whole DTUs cannot fill the rest of its
symbol, and the framer pads its open DTU while the ingress is discarding that
line's packet, since no word of the line can arrive before the packet ends.
The two starts that still fail draw 256-word DTUs for line 1 and run short
while an admitted packet is still arriving (verification document, "Start
states").

The flow was rebuilt from synthesis on the new RTL (117,328 cells, 23,233
flops) and the whole sign-off run (``make signoff``, 8 cores) judged it in
95 minutes:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 1306 s
   PASS  slack        39 of 39 items passed, 2179 s
   PASS  drc          3 of 3 items passed, 4089 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 3491 s
   FAIL  gatesim      24 of 26 items passed, 3829 s
           fail pending/synth/test=oversubscribed: nothing fails under the pending row ...: remove the row
   OPEN  mutants      1 of 2 items passed, 4868 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  size         1 of 2 items passed, 58 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dtu_tx: run once with --record, and commit it

Every run of the bench now passes on the RTL and on both netlists from the
random and all-ones starts, so the two gate-level pending rows had nothing
left under them. Coverage reached 98.1% of lines and 96.2% of branches.
Worst setup slack was +0.477 ns (func, slow corner, ``stage_on[3]`` to
``stage_sid[1]`` in ``rtx_sched``) and worst hold slack +0.051 ns (fast
corner, a descriptor SRAM data pin). DRC ran the kit's main deck (590 rules)
with no marker; its extra rules were left out as at a release, and its
density rules were not run. Passed as well: lock, design, structure, equiv,
crossings, placement, grid, antenna, parasitics, electrical, corners, power,
exceptions, clocks, constrained, sdc, macros, ir, routing, rtl and goals.

The mutant survivors were answered with better checks in the bench after this
run (commit following this record): line 3 losing SIDs 5 and 7 at every
sending, ack words that run past the window, a NACK of a DTU whose write
response is held, B responses held across ``rst_sym_n``, and a counter read
that must not include an event sampled after its fetch. The record check
asks for ``runs/signoff.csv``, which a run with ``--record`` writes.

Own checks on the same layout (``make signoff``):

=========================================== ============ ============
Figure                                      Run 6        Run 7
=========================================== ============ ============
clk_sym insertion delay, latest sink        2.424 ns     2.327 ns
skew at flops and SRAM clock pins           0.358 ns     0.359 ns
spread of the regional gate outputs         0.096 ns     0.096 ns
clk_sym flops behind a regional gate        79.1%        79.1%
scan shift                                  48 chains    48 chains,
                                                         longest 533
four-state check                            pass         pass
utilization at the floorplan                56.0%        55.9%
=========================================== ============ ============
