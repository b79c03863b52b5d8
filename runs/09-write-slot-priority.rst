Run 9: the framer first in the staging write slot
=================================================

Run 8 left the workload goal at 998 at the sign-off start. A 256-word replay of
line 3 took line 3's staging write slots, because the readback won them, and
line 3's full input buffer held the ingress FIFO head for 224 cycles while
lane 2 ran dry. Two changes had been tried and not adopted (run 8 record). The
third attempt started from the write budget of a line, now derived in the
specification ("Write budget"): with the readback first, a replay holds the
framer to 1/8 word per cycle for up to 683 cycles, a line offered 0.37 words
per cycle fills its 16-word buffer in 65 cycles, and the West stream then
runs at 0.39 words per cycle. With the framer first it writes at least 3/8
word per cycle, above any line's input in the workload run.

The bench run ``oversubscribed`` had its own cause. Its three failing starts
(seeds 11, 41 and 54) began a period with 270 to 285 words of whole DTUs for a
552-word symbol. In the period before, the line had dropped a packet after
its symbol's reads had ended, so the mapper did not report the lane short and
the framer did not pad. The padding rule now counts the line's next symbol as
well.

Variants
--------

Each variant was built from the RTL of aba3461 with the bench as it stood at
the time, whose runs ``workload`` and ``oversubscribed`` draw the same numbers
as at commit 06cd11d, and run at the simulator's default start and at 98
random starts (``+verilator+rand+reset+2``, seeds 2 to 99). The builds carried observer
modules that print internal state and draw no random numbers; two builds of
variant B with different observers gave the same counts.

========================================== ============ ============= ==============
Variant (on the RTL of aba3461)            Workload     Workload run  oversubscribed
                                           below 1000   fails (late   fails
                                                        replay)
========================================== ============ ============= ==============
none                                       12 of 99     2 (1)         7 of 99
framer first                               4            1 (1)         7
framer first, padding counts the next      6            0             7
symbol once this one's reads end
framer first, padding counts this symbol   2            2 (2)         3
and the next (adopted)
framer first, padding counts the larger of 4            3 (3)         2
the two
adopted, 16-word readback buffer           8            4 (4)         3
adopted, padding after the readback        8            3 (3)         3
the same, 16-word readback buffer          12           1 (0)         3
adopted, no admission while the framer     4            2 (2)         3
pads for a drop
========================================== ============ ============= ==============

A late replay is one that the far end had asked for and that was not sent
before its next acknowledgement. Traces of the late replays showed the replay
ring, which holds one 256-word DTU, as the limit: five replays asked of line 3
in one acknowledgement went out one a period. Putting the framer's padding
behind the readback sped replays up, but a pad then lasted up to 590 cycles,
the line's next packet arrived behind it, and line 3 held the ingress head for
452 to 735 cycles in the period after the upstream period. A 16-word readback
buffer did not help, because the readback mostly waited for ring room. The
adopted variant is the simplest with the fewest misses of the goal and of
``oversubscribed``.

The change was reviewed from the requirements and the changed sections
before the RTL was committed (design review, cases E1 to E11). The review's
case E1, a pad that holds the ingress head when the dropped packet ends
first, is the last row of the table, which was not adopted.

Fix
---

Commit c0008c5: the framer wins the write slot unless the readback was refused
three write slots running, and the mapper reports the lane short while the
whole DTUs hold fewer words than this symbol's rest and the line's next
symbol. Three assertions in ``staging`` check the slot rules in every run: no
write in a read slot, the framer loses a slot only to a readback refused
three running, and such a readback gets the next one. With the old priority
put back, the workload run stops at the first replay of line 3:

.. code-block:: text

   %Error: staging.sv:233: Assertion failed in dtu_tx_tb.dut.u_line3.u_staging.a_framer_first: 'assert' failed.

The fixed starts of ``oversubscribed`` failed on the RTL of aba3461 and pass
on the new RTL.

Robustness
----------

``make robustness`` runs both runs at the 39 starts of tb/robustness_starts.
The records are runs/robustness-aba3461.rst (before) and runs/robustness.rst
(after).

========================================== ================== ==================
Over the 39 starts                         RTL of aba3461     RTL of c0008c5
========================================== ================== ==================
workload figure 1000                       34                 38
workload run passes                        38                 37
``oversubscribed`` passes                  36                 39
========================================== ================== ==================

What still misses has a cause that the change does not touch. The late
replays need more than the three 256-word replays per four downstream periods
that the specification guarantees. The workload and ``oversubscribed`` misses
at the remaining starts come at the end of a symbol on a line that had dropped
whole packets, with its ring below 260 words and no ingress head held: a
dropped packet of up to 191 words keeps its line's share of the West stream
for up to 700 cycles, and the 768-word ring under the admission limit holds
about two whole 256-word DTUs. Each is listed in signoff/pending.
