Run 16: both configurations again, with the reset, disable and replay mends
===========================================================================

Four faults of the RTL, shared by dtu_tx and dtu_tx_w64, were mended, and
both configurations were built and signed off again from a clean checkout.
The faults and their tests:

- A line that was disabled or in low power started the symbol that
  ``rx_sym_down`` announced whenever something held its gate open at
  ``rx_sym_start`` (an ack word in the pipeline, a write backlog, a replay
  read). ``sym_timer`` now gives no words to a line that was not active
  before the boundary (commit 1ff3935). The lane monitor fails any word of
  such a line after the symbol of its boundary, and ``gates`` and the new
  run ``line_off`` drive the cases.
- The flush after a disable waited until ``store_reader`` had read the
  line's whole replay queue, and went on issuing bursts for a line that was
  off. It now issues none and waits only for the burst in flight. ``line_off``
  checks the AR stream and the line's return.
- A replay whose first burst was outstanding at ``rst_mem_n`` was dropped
  while its window entry stayed pending, so it was never sent. It is read
  again from its first word. ``reset_mem`` has a phase for it.
- Each domain's synchronized reset was the asynchronous reset of alive
  flags in the other domains, and a writer's reset cleared FIFO storage that
  the reader could be taking. A reset now reaches another domain only
  through that domain's synchronizers (commit 2424a66). The test is the
  sign-off crossing check without the entry that listed those resets.

Each new bench case failed on the RTL before its mend, in both
configurations:

.. code-block:: text

   gates:     ERROR 551269.980 ns: lane 2: symbol starts in period 26, line 2 in low power since the start of period 23
   reset_mem: line 0 sid 14: replay whose first burst was outstanding at rst_mem_n sent 0 times in the 4 periods after it
   line_off:  line 1: AR at 6ae80080 790 cycles after the rx_sym_start that disabled it (period 8)
   line_off:  lane 1: no symbol in period 13
   crossings: FAIL  crossings    9 of 10 items passed
              fail unlisted/func: 35 crossings with no [[crossing]] entry: u_rst_apb.stage[1] (clk_apb) to u_apb_regs.u_apb_alive.stage[1] (clk_sym), ...

After the mends every bench run and start passes in both configurations, and
the crossing check passes 11 of 11 with no unlisted crossing. Two reset
checks of the bench had tested the old behaviour that needed the
unsynchronized path (``pkt_ready`` low at once when ``rst_sym_n`` is
asserted, and no wait state for an APB read that starts as it is asserted).
They now check the bounds that the specification states: ``pkt_ready`` low
from the fourth ``clk_pkt`` edge, and at most two wait states for a read
that starts within three ``clk_apb`` cycles of the assertion. The APB
figures were measured in a separate simulation of 80 resets at five phases.

The build
---------

Commit ``e5aefa8`` was cloned into an empty folder at 13:14, and ``make
signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=6`` built both
configurations from the RTL, built release 1.1's views for dtu_tx's
``frozen`` table, and ran the project's own checks and the whole sign-off run
of each, one after the other, in 133 minutes. Before dtu_tx's sign-off run
started, the clone was brought to ``ea3da62``, which changes only
signoff/pending (the row for dtu_tx_w64's mutants, which the mutant check of
both configurations on ``e5aefa8`` had shown met, was removed), so the whole
run is that commit's. The routed DEF and filled GDS have SHA-256 389da0a1
and dcc7a626 for dtu_tx, and fcd42a86 and f75c9334 for dtu_tx_w64.

The flow's own timing in its ECO stage read +0.657 ns of setup slack for
dtu_tx, and +0.068 ns of hold slack before the stage's repair and +0.105 ns
after it (dtu_tx_w64: +0.808, +0.051 and +0.111 ns). The router ended with no
violation in either. A working build of the same RTL at 6 threads gave the
same routed DEF for dtu_tx.

.. code-block:: text

   dtu_tx
   clk_sym insertion delay, latest sink (ns)                2.274                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.430                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.096                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.0 (16192 of 20487)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23303 flops, longest 537, 1138 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   OPEN  size         1 of 2 items passed, 20 s
           fail cells: 1.0928e+05 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  frozen       3 of 3 items passed, 585 s
   PASS  crossings    11 of 11 items passed, 527 s
   PASS  slack        39 of 39 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 3187 s
   SIGNOFF OPEN dtu_tx_eco (not signed off): 28 passed; open: size; not applicable: lock, rebuilt, levels, faults, record

   dtu_tx_w64
   clk_sym insertion delay, latest sink (ns)                2.288                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.434                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.082                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.4 (16628 of 20955)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23771 flops, longest 541, 1146 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   OPEN  size         1 of 2 items passed, 19 s
           fail cells: 1.1182e+05 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN dtu_tx_w64 (not signed off): 27 passed; open: size; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check of both passed. The size check now holds the requirements'
32,000 cells (48,000 allowed), and the pending rows dtu_tx_eco:size and
dtu_tx_w64:size list the miss. The lock check was not applicable in the
clone's folder, which has no locked limits beside it, and passed in the
working checkout.

======================================= ============ ============ ============ ============
Figure                                  dtu_tx       dtu_tx       dtu_tx_w64   dtu_tx_w64
                                        (run 15)     (run 16)     (run 15)     (run 16)
======================================= ============ ============ ============ ============
Worst setup slack (func, slow)          +0.794 ns    +0.706 ns    +0.715 ns    +0.788 ns
Worst hold slack (fast)                 +0.138 ns    +0.118 ns    +0.132 ns    +0.135 ns
Synthesized cells                       118,508      119,538      122,440      122,877
Logic cells (size check)                107,810      109,283      111,845      111,816
Registers                               23,329       23,303       23,797       23,771
Power (workload, typical)               145.9 mW     144.4 mW     148.1 mW     153.2 mW
Static IR drop, VDD                     0.039%       0.032%       0.038%       0.032%
Coverage, lines / branches              98.0 / 96.2  98.5 / 97.0  98.0 / 96.2  98.5 / 97.0
Mutants, all / control                  27 / 19      26 / 17      24 / 19      27 / 17
``expired_at_full_rate``                118          118          0            0
======================================= ============ ============ ============ ============

Each run draws its mutants from the RTL it judges, so the two columns of a
configuration draw different sets. In run 16 the draws of both
configurations left three new survivors in the changed code. One (the load
of a line's symbol words with ``start_q`` inverted) is caught by a workload
case added after the run (commit 201f6e3, 18 of 20 control mutants in the
mutant check of dtu_tx alone). The other two were found equivalent by
one-off formal comparisons (verification document, "Coverage and mutants").

After the run
-------------

In the same clone: ``make views`` and its check passed for both
configurations, ``make abstract-compare`` found dtu_tx's new abstract equal
to release 1.1's (882 pins with 982 shapes, 107 obstruction shapes on 6
layers), and ``make picture-routed`` drew both routed pictures. In the working
checkout, ``make admission-check`` passed its 25 runs (commit 2e63769 ties the
new ``line_active`` input in its ``sym_timer`` unit bench), and ``make
full-rate-stimuli`` passed 12 of 30 streams on dtu_tx and 15 on dtu_tx_w64
(pending row full-rate-stimuli).

``make fill-timing DESIGN=dtu_tx_w64`` (one thread, in the clone) put the
GDS's metal fill into the extraction. It adds 4.67% to the total
capacitance (8.14% grounded), and every slack stays positive:

============== ========= =========== ========== ============
Mode, corner   Check     Without     With fill  Fill grounded
============== ========= =========== ========== ============
func, slow     setup     +0.502 ns   +0.328 ns  +0.145 ns
func, slow     hold      +0.355 ns   +0.350 ns  +0.361 ns
func, fast     hold      +0.097 ns   +0.099 ns  +0.093 ns
shift, slow    setup     +22.573 ns  +22.341 ns +22.158 ns
============== ========= =========== ========== ============

``make fill-timing`` on dtu_tx's layout gave func slow setup +0.602 ns
without the fill, +0.514 ns with it and +0.312 ns with it grounded, and fast
hold +0.086, +0.092 and +0.113 ns. These are the flow's own timing, which
reads lower setup slack than the sign-off command's.

Continuous integration (``.ci/run``) passed at commit ``201f6e3`` from a clean
clone with an empty HOME, on six cores beside the sign-off run, in about 40
minutes; its mutant check of dtu_tx caught 26 of 30 and 18 of 20. It passed
again at ``e9b4b03``, which runs every run of ``make bench`` (``line_off``
included), in about 47 minutes on eight cores.

Not run on run 16's layouts or RTL: ``make drc-full``, ``make extra-rules``,
``make robustness``, ``make exception-reach`` and ``make mutants-admission``.
Their last results (runs 13 to 15) are of the RTL before the mends.
