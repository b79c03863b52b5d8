Run 18: dtu_tx_w64 with the fill allowance in the ECO stage
===========================================================

dtu_tx_w64's layout of run 17 passed the sign-off command's timing checks
with +0.049 ns of setup, but ``make fill-timing`` failed on it: at func and
the slow corner the project's extraction read -0.162 ns without fill, -0.239
ns with the GDS's metal fill and -0.283 ns with that fill grounded, at the
staging SIDs of ``rtx_sched``, the read pointer of the payload store's data
FIFO (from ``axi_wready``), a framer's room check and some AXI write data
registers. This run finds the cause, mends the flow for both configurations
(commits ``1702765`` and ``87e6a44``), and builds and judges dtu_tx_w64
again. dtu_tx's layout does not change.

The cause
---------

Read on run 17's databases: the flow's own timing read dtu_tx_w64 as -1.126
ns after global routing and -0.918 ns after its ECO stage, against +0.049 ns
in sign-off. Those worst paths were not the func paths: they ran from the
port ``scan_en`` to the scan enables of clk_mem flops (the command FIFO's
read pointer, the reset synchronizer), in the group of the crossings'
``set_max_delay``. The flow times the layout mode, which leaves ``scan_en``
free so that the shift paths get hold repair; ``scan_en`` is constrained as
a clk_sym input at 30% of its period, and into another domain's flops it is
bounded by the crossing limit of 7.5 ns with the capturing clock's latency
ignored. By the constraints, once the tree is built the input delay counts
from the clock's arrival at a register near the mean (about 2.3 ns), so
these paths lose that much at the tree: the crossings' group read +0.818 ns
at worst after placement, and the flow's worst setup slack was -1.420 ns
after the tree. Neither sign-off mode times them, since both hold
``scan_en`` constant.

At global routing the setup repair took the worst of them (-1.190 ns) for
its target, judged it out of reach, resized 408 cells and swapped 24 pins,
and stopped with 1,438 endpoints still short; it added no buffer. The func
paths were left as they came, positive in the flow's nominal extraction
(+0.115 ns at the data FIFO's ``rd_gray[2]``, +0.319 ns at ``stage_sid[7]``),
so no later step touched them, but short of the margin that the sign-off
spread of capacitance and then the fill take away. The ECO stage repaired
hold only. On dtu_tx the same repair reached its target at global routing
(+0.390 ns), and its layout kept +0.498 ns in ``make fill-timing``'s
extraction.

The mend
--------

- The ECO stage, after its hold repair, holds ``scan_en`` low (the func
  mode, which sign-off times at these periods) and repairs setup on the
  routed database, extracted with the slow corner's capacitance 12% above
  the platform's rules (the spread that ``make fill-timing`` takes), keeping
  0.25 ns in hand for the fill (``eco_setup_margin``; grounded fill took up
  to 0.19 ns from a path near the worst slack of run 17's layout). The repair
  runs in rounds, each routed and extracted again.
- The stage ends with ``flow/setup_check.tcl``: func setup at the slow corner
  on that extraction, failing under the allowance. Run alone on run 17's
  dtu_tx_w64 ECO database it reads -0.162 ns and fails; ``make
  eco-check-fails`` asks for 2 ns on the current database and sees it fail.
- ``make signoff-design`` runs ``make fill-timing`` and ``make
  eco-check-fails`` beside its other checks, so a layout whose timing with
  its fill is negative fails it.

The routing stage still repairs in the layout mode. Changing it would give
dtu_tx a new layout, which it does not need; the ECO stage is where func
setup is closed with the allowance, for both configurations.

The build
---------

Commit ``87e6a44`` was cloned into an empty folder at 03:13, and ``make
signoff-design DESIGN=dtu_tx_w64 SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=6`` built dtu_tx_w64 from the RTL and judged it. Its ECO
stage started from -0.161 ns in the func mode at the slow corner and kept
two rounds, +0.242 and +0.293 ns, resizing 24 cells and swapping the pins of
18; hold stayed at +0.137 ns in the repair's reading. The routed DEF and
filled GDS have SHA-256 33a4aacc and 8445395c; the working checkout, at the
same commit with ``THREADS=8``, built the same two files.

In the working checkout the flow at ``87e6a44`` also rebuilt dtu_tx from the
RTL with ``THREADS=8``: its ECO stage read +0.504 ns and changed nothing, and
the routed DEF and GDS are run 17's byte for byte (c7131d4b, 97ea000d). Its
run 17 sign-off stands for this commit, and it was not judged again. Commit
``6d80fc2`` then moved the opening lines of the ECO stage and its check into
one script; at it, the working checkout rebuilt both configurations' ECO
stages and got the same routed DEF and GDS as above.

dtu_tx_w64's checks and verdict in the clone (excerpt):

.. code-block:: text

   clk_sym insertion delay, latest sink (ns)                2.448                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.435                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.094                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.3 (16628 of 20966)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23782 flops, longest 543, 1150 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   allowance of 2 ns refused as expected
   OPEN  size         1 of 2 items passed, 26 s
           fail cells: 1.1203e+05 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  slack        39 of 39 items passed, 3458 s
   PASS  gatesim      24 of 24 items passed, 3885 s
   PASS  mutants      2 of 2 items passed, 4407 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN dtu_tx_w64 (not signed off): 27 passed; open: size; not applicable: lock, frozen, rebuilt, levels, faults, record

The run took 86 minutes. The lock check was not applicable in the clone's
folder, which has no locked limits beside it. The sign-off command's worst
setup path at func and the slow corner is now ``axi_wready`` to
``u_payload_store.u_master.axi_wdata[17]``, +0.421 ns (run 17: +0.049 ns
to the data FIFO's ``rd_gray[2]``). The clock figures equal run 17's.

``make fill-timing`` on both layouts (dtu_tx_w64 in the clone, dtu_tx in the
working checkout), worst slack at func; shift was positive at every corner
too (+22.08 ns of setup and +0.076 ns of hold at least):

.. code-block:: text

   dtu_tx_w64
   mode  corner   check  without_fill_ns  with_fill_ns  grounded_fill_ns
   func  slow     setup  +0.2917          +0.2260       +0.1091
   func  slow     hold   +0.3548          +0.3384       +0.3314
   func  typical  setup  +1.6822          +1.6470       +1.6207
   func  typical  hold   +0.1889          +0.1998       +0.1964
   func  fast     setup  +2.4752          +2.4556       +2.4387
   func  fast     hold   +0.1228          +0.1081       +0.1081

   dtu_tx
   func  slow     setup  +0.4979          +0.4297       +0.3740
   func  slow     hold   +0.3116          +0.3200       +0.3199
   func  typical  setup  +1.7991          +1.7591       +1.7287
   func  typical  hold   +0.1609          +0.1650       +0.1672
   func  fast     setup  +2.5445          +2.5222       +2.5036
   func  fast     hold   +0.0756          +0.0785       +0.0799

The fill adds 4.3% to dtu_tx_w64's total capacitance (7.5% grounded) and
6.1% to dtu_tx's (10.6%). Among the 50 worst setup paths of each group at
func and the slow corner, it costs a single path up to 0.25 ns (0.42 ns
grounded), on paths with more slack than the worst.

======================================= ============ ============
Figure (dtu_tx_w64)                     run 17       run 18
======================================= ============ ============
Worst setup slack (func, slow)          +0.049 ns    +0.421 ns
Worst hold slack (fast)                 +0.128 ns    +0.128 ns
Synthesized cells                       122,762      122,762
Logic cells (size check)                112,030      112,030
Registers                               23,782       23,782
Utilization                             59.2%        59.2%
Power (workload, typical)               155.3 mW     155.3 mW
Static IR drop, VDD                     0.041%       0.041%
Coverage, lines / branches              98.5 / 97.0  98.5 / 97.0
Mutants, all / control                  27 / 18      27 / 18
``expired_at_full_rate``                0            0
``make fill-timing``, func slow setup   -0.239 ns    +0.226 ns
(with fill; grounded)                   (-0.283 ns)  (+0.109 ns)
======================================= ============ ============

Other checks
------------

In the working checkout: ``make views DESIGN=dtu_tx_w64`` and its check
passed on the new layout, and ``make picture-routed DESIGN=dtu_tx_w64``
drew the routed picture, which looks as run 17's. Continuous integration
(``.ci/run`` on a clean clone of ``6d80fc2`` with an empty HOME, 8 cores)
passed in 51 minutes beside ``make drc-full``, its mutant check catching 26
of 30 and 18 of 20.

``make drc-full DESIGN=dtu_tx_w64 SIGNOFF_THREADS=4`` (the sign-off
command's drc check with the kit's extra and density rules, 106 minutes, in
the working checkout on the same GDS) failed only on TM1.c (TopMetal1
19.605%) and TM2.c (TopMetal2 0%) against the global 25%, as on run 15's
layout; every other part of the deck found no marker.

Not run on the new layout: ``make extra-rules``, ``make exception-reach``,
``make admission-check`` and ``make mutants-admission``.
The RTL did not change, so ``make robustness`` and ``make
full-rate-stimuli`` were not run again.
