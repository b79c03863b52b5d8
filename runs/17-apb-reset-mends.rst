Run 17: both configurations again, with the clk_apb reset mends
================================================================

Two faults of ``apb_regs`` in a reset of the clk_apb domain alone, shared by
dtu_tx and dtu_tx_w64, were mended (commit a06962d), and both
configurations were built and judged again from a clean checkout.

- The clk_sym side loaded the reset configuration, ``DRAM_BASE`` = 0
  included, as soon as it saw the clk_apb reset, and again when the
  configuration was sent after the reset exchange. The lines stayed enabled
  until the next ``rx_sym_start``, and their flush then wrote their DRAM
  queues at base 0. The base in force now changes only while every line is
  off and flushed (``rtx_sched``'s flushed flags, brought out as
  ``line_flushed``); a base that reaches the clk_sym side earlier waits.
- A read of ``STATUS`` or a counter needed the reset exchange to have ended,
  so after a clk_apb reset alone it was answered at once with zero for about
  five ``clk_apb`` edges after the release, although the clk_sym side keeps
  its values. Such a read now waits for the end of the exchange and is
  fetched.

The bench run ``reset_apb`` now asserts ``rst_apb_n`` alone 700 cycles into
a period in mid-traffic, allows only the base in force before the reset
until the lines are flushed and then only the new one, and ends with 49
resets of 60 to 200 ns, each with one fetched read set up in the reset or at
``clk_apb`` edge 1 to 7 after it. On the RTL before the mend it fails in both
configurations:

.. code-block:: text

   ERROR 182903.050 ns: AW address 00004388 outside the dram base
   ERROR 189173.050 ns: header of slot 00188800 written after 231 of 255 payload words
   ERROR 636666.400 ns: line 0: ADMIT_PKTS read set up at edge 0 after rst_apb_n gives 0, kept 70
   run reset_apb failed with 369 errors in 6003 checks

After the mend it passes in both, from seeds 1 to 24 for dtu_tx, and a read
set up in the reset or at edges 1 to 5 completes at edge 10 or 11 after the
release. Every other bench run and fixed start passes in both
configurations.

The build
---------

Commit ``44e6ec2`` was cloned into an empty folder at 20:19, and ``make
signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=6`` built dtu_tx and
began its checks. The gate-level runs of the sign-off command failed
``reset_apb`` from seed 3: a packet open at the boundary that disables the
lines after the reset was closed as aborted, as the specification says of
any disable, and the bench did not allow it (from seeds 3 to 8 in the RTL
bench too). The run was stopped, commit ``eedd6dd`` allows one abort per
line there, and the clone was brought to ``f029559`` (that and a pending
list change). dtu_tx_w64's layout was then built in the same clone by
``make finish DESIGN=dtu_tx_w64 THREADS=8``, and ``make signoff`` was started
again; it found both layouts current and judged both configurations in
turn. dtu_tx's sign-off process was killed by the kernel for lack of memory
after 21 minutes, while two ``make drc-full`` runs (stopped then) and
continuous integration ran beside it, so dtu_tx was judged again alone by
``make signoff-design DESIGN=dtu_tx SIGNOFF_FLAGS=--record`` at the same
commit. Both verdicts below are ``f029559``'s.

The routed DEF and filled GDS have SHA-256 c7131d4b and 97ea000d for
dtu_tx, and 10eca3b0 and 0c980144 for dtu_tx_w64.

.. code-block:: text

   dtu_tx
   clk_sym insertion delay, latest sink (ns)                2.460                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.495                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.086                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.0 (16192 of 20498)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23314 flops, longest 539, 1142 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   OPEN  size         1 of 2 items passed, 27 s
           fail cells: 1.0862e+05 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  frozen       3 of 3 items passed, 830 s
   PASS  crossings    11 of 11 items passed, 2741 s
   PASS  slack        39 of 39 items passed, 2909 s
   PASS  gatesim      24 of 24 items passed, 3624 s
   PASS  mutants      2 of 2 items passed, 3992 s
   SIGNOFF OPEN dtu_tx_eco (not signed off): 28 passed; open: size; not applicable: lock, rebuilt, levels, faults, record

   dtu_tx_w64
   clk_sym insertion delay, latest sink (ns)                2.448                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.435                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.094                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.3 (16628 of 20966)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23782 flops, longest 543, 1150 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   OPEN  size         1 of 2 items passed, 37 s
           fail cells: 1.1203e+05 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  slack        39 of 39 items passed, 2808 s
   PASS  mutants      2 of 2 items passed, 4571 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN dtu_tx_w64 (not signed off): 27 passed; open: size; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone's folder, which has no locked
limits beside it.

======================================= ============ ============ ============ ============
Figure                                  dtu_tx       dtu_tx       dtu_tx_w64   dtu_tx_w64
                                        (run 16)     (run 17)     (run 16)     (run 17)
======================================= ============ ============ ============ ============
Worst setup slack (func, slow)          +0.706 ns    +0.647 ns    +0.788 ns    +0.049 ns
Worst hold slack (fast)                 +0.118 ns    +0.137 ns    +0.135 ns    +0.128 ns
Synthesized cells                       119,538      119,022      122,877      122,762
Logic cells (size check)                109,283      108,617      111,816      112,030
Registers                               23,303       23,314       23,771       23,782
Power (workload, typical)               144.4 mW     150.6 mW     153.2 mW     155.3 mW
Static IR drop, VDD                     0.032%       0.031%       0.032%       0.041%
Coverage, lines / branches              98.5 / 97.0  98.5 / 97.0  98.5 / 97.0  98.5 / 97.0
Mutants, all / control                  26 / 17      26 / 18      27 / 17      27 / 18
``expired_at_full_rate``                118          118          0            0
======================================= ============ ============ ============ ============

dtu_tx_w64's setup margin
-------------------------

dtu_tx_w64 passes every timing check of the sign-off command, but its worst
setup slack fell from +0.788 to +0.049 ns (func, slow: ``axi_wready`` to the
read pointer ``u_payload_store.u_data_fifo.rd_gray[2]``). The flow's own
timing read the same layout as short: -1.126 ns after routing and -0.918 ns
in the ECO stage, whose repair did not close it (run 16: +0.808 ns there);
its placement already read -0.196 ns where dtu_tx's read +0.885 ns. The
RTL change is eleven flops and a few gates, so the loss is the flow's
result on a slightly different netlist, not a longer path in the RTL; the
cause was not traced further.

``make fill-timing DESIGN=dtu_tx_w64`` (in the clone, one thread) fails:
the project's extraction reads -0.162 ns of setup without fill (clk_sym,
``u_rtx_sched.stage_sid[7]``; clk_mem, ``rd_gray[2]`` at -0.088 ns), -0.239
ns with the GDS's fill and -0.283 ns with it grounded. The fill costs 0.077
ns (0.120 ns grounded) there, more than sign-off's +0.049 ns, so with the
fill in its parasitics dtu_tx_w64 would most likely miss setup at the slow
corner. Hold stays positive in every mode and corner (+0.108 ns at least).
The sign-off parasitics hold no fill, as before. No ECO was attempted in
this run.

.. code-block:: text

   mode  corner  check  without_fill_ns  with_fill_ns  grounded_fill_ns
   func  slow    setup  -0.1622          -0.2393       -0.2826
   func  slow    hold   +0.3699          +0.3384       +0.3315
   func  fast    hold   +0.1089          +0.1081       +0.1081
   FAULT: setup slack -0.2393 ns in func at slow with fill

Other checks on the new RTL
---------------------------

In the working checkout: ``make robustness`` in both configurations gives
what the pending rows list (workload figure 999 at seed 90, the workload run
failing at seeds 75 and 76, oversubscribed passing at all 99), and ``make
full-rate-stimuli`` passes 12 of 30 streams on dtu_tx and 15 on dtu_tx_w64,
with the same streams failing as at ``ea3da62``. Continuous integration
(``.ci/run`` on a clean clone of ``f029559`` with an empty HOME, 8 cores)
passed in 57 minutes beside the sign-off run, its mutant check catching 26
of 30 and 18 of 20.

In the clone, beside dtu_tx's judgement: ``make views`` and its check passed
for both configurations, ``make abstract-compare`` found dtu_tx's abstract
equal to release 1.1's (882 pins with 982 shapes, 107 obstruction shapes on
6 layers), and ``make picture-routed`` drew dtu_tx_w64's routed picture. It
shows the same column of dense wiring left of the centre as run 16's,
longer and narrower.

Not run on run 17's layouts: ``make drc-full`` and ``make fill-timing`` of
dtu_tx (each started and stopped to leave memory to the sign-off run),
``make extra-rules``, ``make exception-reach``, ``make admission-check``
and ``make mutants-admission``.
