Run 15: release 1.3, the 64-entry derivative dtu_tx_w64 beside dtu_tx
=======================================================================

With 48 entries a line, dtu_tx retires unacknowledged DTUs whenever four
lines run at full rate, because one downstream interval of 28 symbols of 552
words, the DTUs closed in the ring and those closed before the
acknowledgement is merged take 64 entries at 256-word DTUs (specification,
"Window protection"). Release 1.3 adds the derivative dtu_tx_w64, the same
RTL with 64 entries, in an outline of its own, and keeps dtu_tx as release
1.2 for the chip that holds it.

The change
----------

The specification was extended first (commit 89b3fc5): the entries that an
interval needs, the DTU length from which 64 entries protect a whole interval
(254 words; 48 entries never do at 552 words a symbol), the expiries below it,
and those of the bench's full-rate case (112 to 120 for dtu_tx, none for
dtu_tx_w64). The changed sections and the derivative's floorplan plan were
reviewed against the requirements before the first build (design review,
"Fifth review", cases G1 to G13, commit 60a9d1b). No case called for an RTL
change. G1, G5 and G6 are limits of a window exactly one interval deep and of
8-bit SIDs, now stated in the specification.

The RTL is unchanged. ``rtl/derive.sh`` writes the derivative's top
(``rtl/dtu_tx_w64.sv``) from ``rtl/dtu_tx.sv`` with the module name and the
default of ``ACK_WINDOW`` changed, and ``make check-derived`` in continuous
integration fails when the committed top differs from its output. The
Makefile builds either configuration (``DESIGN``), each in a folder of its
own, and the flow's settings for the derivative (``flow/dtu_tx_w64.tcl``)
only free the outline and line regions and spread release 1.1's pins over
the new edges. With ``DESIGN=dtu_tx`` the routed DEF and filled GDS are
release 1.2's, byte for byte (SHA-256 67495745 and 0b05dd92).

The first synthesis of dtu_tx_w64 gave 122,448 cells and 23,797 registers,
against 118,516 and 23,329 for dtu_tx from the same RTL (3.3% more cells).
Its estimate, with ideal clocks and wires by fan-out, put the framer's room
check first in both (-2.03 ns at 64, -1.74 ns at 48) and the acknowledgement
decoder's snapshot registers second at 64 (-1.42 ns). Layout closed both, so
no report of the 64 build called for an RTL change, and the pick of four
groups of 16 met timing as built.

Implementation of dtu_tx_w64
----------------------------

The floorplan scripts sized the core from the netlist for 56% starting
utilization at 1.4:1: standard cells of 2,404,635 um2 after the scan swap
and macros of 1,440,851 um2 gave a core of 3101.3 x 2215.1 um and a die of
3121.44 x 2237.76 um (6,985,034 um2, against the derivative's ceiling of
7,150,000 um2). The staging channels are 424.6 um high, and the four line
regions span x from 1228.4 to 3111.4 um with about 21,200 cells each. All
880 pins keep the edge, layer and order of release 1.1's pin table, and
their places scale with the edge. Synthesis to the filled GDS took 7 minutes
on 8 threads. The flow's own timing after the ECO stage read +0.631 ns of
setup slack and +0.078 ns of hold slack, and the router ended with no
violation and no antenna violation.

.. code-block:: text

   clk_sym insertion delay, latest sink (ns)                2.322                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.416                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.093                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.3 (16628 of 20969)  >= 60.0    met
   views: abstract dtu_tx_w64 3121.44 x 2237.76 um, 880 signal pins, 103 supply straps, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   views: GDS top dtu_tx_w64, 3121.44 x 2237.76 um, 80 child cells
   views check passed

A first sign-off run of this database (``--only logic,timing,decks,placement,
routing,grid``, 46 minutes) passed all 18 of its checks: setup +0.715 ns
(func, slow), hold +0.132 ns (fast), DRC and LVS clean, 111,845 logic cells.

The bench
---------

The bench runs either configuration (define ``DTU_TX_W64``). The new run
``full_rate`` holds the four lines at 552 words a symbol with 256-word DTUs
through two whole intervals, sends each interval's first ack word 3 to 6
cycles before the next interval, and prints ``FIGURE
expired_at_full_rate``. ``short_dtus`` took the former ``packets65`` run as
its first phase and the test of review case E10 (a DTU length change in the
middle of a packet), so each sign-off list keeps 12 runs.

A first clean-checkout run of commit 6c37aa3 was stopped after dtu_tx's
sign-off: its gate runs of ``full_rate`` failed from two random starts on
idle lane words, because the run's packet stream followed the start state.
The run now seeds its own stream (commit c47e9be), and ``make
full-rate-stimuli`` runs 30 other streams: a lane idles at 13 of them at both
windows (lines offered 1.1 times their rate drop packets, review case E1),
dtu_tx's window model counts one expiry short of the design at 5 (both inside
the specification's range), and dtu_tx_w64 counts no expiry at any of the
30. That stands as the pending row full-rate-stimuli.

``make robustness DESIGN=dtu_tx_w64`` over the 99 fixed starts
(runs/robustness-dtu_tx_w64.rst) gives what release 1.2 gave for dtu_tx:
``oversubscribed`` passes at 99, the workload figure is 1000 at 98 (999 at
seed 90), and ``workload`` passes at 97 (seeds 75 and 76 fail on a late
replay).

Fill in the parasitics
----------------------

``make fill-timing DESIGN=dtu_tx_w64`` (9 minutes on 2 threads) put the
GDS's metal fill into a copy of the routed database before extraction. It
adds 5.61% to the total capacitance (9.76% grounded):

============== ========= =========== ========== ============
Mode, corner   Check     Without     With fill  Fill grounded
============== ========= =========== ========== ============
func, slow     setup     +0.420 ns   +0.340 ns  +0.283 ns
func, slow     hold      +0.326 ns   +0.356 ns  +0.364 ns
func, typical  setup     +1.952 ns   +1.908 ns  +1.879 ns
func, fast     hold      +0.099 ns   +0.111 ns  +0.115 ns
shift, slow    setup     +23.197 ns  +22.904 ns +22.720 ns
shift, fast    hold      +0.099 ns   +0.111 ns  +0.115 ns
============== ========= =========== ========== ============

These are the flow's own timing, which reads lower setup slack than the
sign-off command's. Every slack stays positive.

The build
---------

Commit c47e9be was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=6`` built both
configurations from the RTL, built release 1.1's views for dtu_tx's
``frozen`` table, ran the project's own checks and the whole sign-off run of
each, one after the other, in 135 minutes in all. dtu_tx's routed DEF
and filled GDS are release 1.2's (SHA-256 67495745 and 0b05dd92), and
dtu_tx_w64's are 975df8dd and 30b2ae65, the same as the working build that
the drc-full, extra-rules, fill-timing and views runs read.

.. code-block:: text

   floorplan and scan targets met
   clk_sym insertion delay, latest sink (ns)                2.289                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.399                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.097                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.0 (16192 of 20501)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23329 flops, longest 539, 1142 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
           note: the design has 107810 of the 216000 cells planned
   PASS  structure    7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  frozen       3 of 3 items passed, 492 s
   PASS  crossings    11 of 11 items passed, 512 s
   PASS  placement    3 of 3 items passed, 1435 s
   PASS  bench        18 of 18 items passed, 1447 s
   PASS  grid         7 of 7 items passed, 1477 s
   PASS  antenna      1 of 1 items passed, 1497 s
   PASS  electrical   19 of 19 items passed, 1538 s
   PASS  parasitics   3 of 3 items passed, 1543 s
   PASS  corners      12 of 12 items passed, 1546 s
   PASS  slack        39 of 39 items passed, 1546 s
   PASS  coverage     3 of 3 items passed, 2040 s
   PASS  power        6 of 6 items passed, 2209 s
   PASS  drc          3 of 3 items passed, 2335 s
   PASS  macros       11 of 11 items passed, 2365 s
   PASS  clocks       28 of 28 items passed, 2529 s
   PASS  constrained  19 of 19 items passed, 2529 s
   PASS  exceptions   3 of 3 items passed, 2529 s
   PASS  sdc          23 of 23 items passed, 2529 s
   PASS  gatesim      24 of 24 items passed, 2653 s
   PASS  lvs          11 of 11 items passed, 2737 s
   PASS  ir           2 of 2 items passed, 2927 s
   PASS  routing      6 of 6 items passed, 2971 s
   PASS  mutants      2 of 2 items passed, 3288 s
   PASS  rtl          6 of 6 items passed, 3505 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu_tx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. code-block:: text

   floorplan and scan targets met
   clk_sym insertion delay, latest sink (ns)                2.322                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.416                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.093                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.3 (16628 of 20969)  >= 60.0    met
   SCAN SHIFT PASS: 48 chains, 23797 flops, longest 543, 1150 cycles at 25.0 MHz
   FOUR STATE PASS: 5000 clk_sym cycles after reset to 47369.000 ns, no unknown control output
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  placement    3 of 3 items passed, 822 s
   PASS  antenna      1 of 1 items passed, 1077 s
   PASS  grid         7 of 7 items passed, 1742 s
   PASS  bench        18 of 18 items passed, 1742 s
   PASS  crossings    11 of 11 items passed, 1866 s
   PASS  coverage     3 of 3 items passed, 1878 s
   PASS  lvs          11 of 11 items passed, 1879 s
   PASS  parasitics   3 of 3 items passed, 2092 s
   PASS  electrical   19 of 19 items passed, 2092 s
   PASS  power        6 of 6 items passed, 2098 s
   PASS  slack        39 of 39 items passed, 2099 s
   PASS  corners      12 of 12 items passed, 2100 s
   PASS  macros       11 of 11 items passed, 2280 s
   PASS  drc          3 of 3 items passed, 2500 s
   PASS  exceptions   3 of 3 items passed, 2543 s
   PASS  clocks       28 of 28 items passed, 2543 s
   PASS  constrained  19 of 19 items passed, 2544 s
   PASS  sdc          23 of 23 items passed, 2545 s
   PASS  routing      6 of 6 items passed, 2665 s
   PASS  gatesim      24 of 24 items passed, 2714 s
   PASS  ir           2 of 2 items passed, 2884 s
   PASS  rtl          6 of 6 items passed, 3137 s
   FAIL  mutants      1 of 2 items passed, 3213 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dtu_tx_w64 (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

dtu_tx is signed off again (SIGNOFF PASS dtu_tx_eco). dtu_tx_w64 failed
only its mutant check: the draw on its RTL caught 24 of 30 against the bar
of 26 (19 of 20 in control logic). Beside dtu_tx's known survivors (13, 15,
16 and 91), three fell in the 64-entry window, where the draw differs from
dtu_tx's: entry 51's retire decode of line 0 stuck at 0, the retire enable
of line 0's kill logic stuck at 0, and bit 0 of a group's first index
inverted in line 2. No bench case retires the head from slot 51 and then
checks that slot's reuse, or picks a marked entry through that index bit.
Those cases were not written in this run, so dtu_tx_w64 is not signed off
and the row dtu_tx_w64:mutants:all stands in signoff/pending.

The lock check compares the limits files with the locked copies kept outside
the repository, which the clone's folder did not have. ``signoff run ...
--only lock`` in the working checkout passed for both configurations.
dtu_tx's full-rate figure is 118 (29 or 30 a line), inside the
specification's 112 to 120, and dtu_tx_w64's is 0, its goal.

A first clean-checkout run of commit 6c37aa3 (bench before c47e9be) ended
dtu_tx's sign-off with one failure, the gate runs of ``full_rate`` from two
random starts (28 checks passed before it was stopped), as told under "The
bench".

DRC with the extra and density rules
------------------------------------

``make drc-full DESIGN=dtu_tx_w64`` read the final GDS with the kit's main,
extra and density rules in 104 minutes on three threads, beside other runs,
and failed only on the density of the chip's layers, as on dtu_tx (pending
row density-chip-layers):

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 6214 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1560.72, 1118.88) in dtu_tx_w64
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1560.72, 1118.88) in dtu_tx_w64

TopMetal1 covers 19.60% of the die (the block's straps) and TopMetal2 none.
``make extra-rules DESIGN=dtu_tx_w64``, the kit's extra rules on 6 x 4 tiles
with the SRAMs' own shapes, found no marker in 84.1 minutes on four
threads (``EXTRA RULES PASS: no marker``, 272 rules in every tile).

Continuous integration
----------------------

``.ci/run`` from a clean clone of c47e9be with an empty HOME passed in 32
minutes on ten cores, beside the sign-off run and ``make drc-full``. It
caught 27 of 30 and 19 of 20 mutants of dtu_tx and passed dtu_tx_w64's
lock, design and bench checks. An earlier CI run of f7d2874, before the
derivative's checks ran beside dtu_tx's and before the bench change, passed
in 32 minutes too.

Not done
--------

- dtu_tx_w64 was not patched from dtu_tx's database; it is a layout of its
  own.
- The sign-off command's coverage and mutant checks of dtu_tx_w64 ran only
  in the whole sign-off run, not in continuous integration.
- ``make exception-reach`` and the admission check were not run on
  dtu_tx_w64.
- The traces of the idle words under other ``full_rate`` streams were read
  only as far as the drops that precede them.
