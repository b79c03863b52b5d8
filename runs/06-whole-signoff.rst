Run 6: the whole sign-off run
=============================

The layout of run 5 was rebuilt from the clock tree on with distinct names
for the trunk buffers' output nets (commit 5167e49), because the sign-off
command's netlist reader had refused a net and a cell of one name
(``clk_sym_common_1``). The layout is otherwise that of run 5. The whole
sign-off run (``signoff run signoff/dtu_tx.toml``, 11 cores) then judged it.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1284 s
   PASS  electrical   19 of 19 items passed, 1262 s
   PASS  clocks       28 of 28 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2307 s
   PASS  lvs          11 of 11 items passed, 2942 s
   PASS  rtl          6 of 6 items passed, 3387 s
   OPEN  size         1 of 2 items passed, 42 s
   FAIL  structure    4 of 6 items passed, 150 s
   OPEN  bench        17 of 18 items passed, 450 s
   FAIL  gatesim      22 of 24 items passed, 1481 s

Worst setup slack was +0.715 ns (func, slow corner, ``axi_wready`` into the
write data register) and worst hold slack +0.131 ns (func, fast corner, a
descriptor SRAM address pin). Passed as well: lock, design, placement, grid,
equiv, antenna, crossings, parasitics, corners, macros, power, routing,
exceptions, constrained and sdc.

The structure check found 18 constant outputs (the AXI burst type, size and
strobes, fixed by the interface) and 20 unread inputs (APB write bits that no
register holds, the upper AXI ID bits, bit 0 of the AXI responses and
``pkt_keep[0]``) without an ``[[allow]]`` entry. The entries were added to
signoff/dtu_tx.toml after the run, with their reasons, and a run of the
structure check alone on the same layout then passed (7 of 7 items).

The bench, coverage, mutants and gate-level simulation all stop on the run
``oversubscribed``: lane 1 sends 11 idle words in one period while line 0 is
offered twice its rate. The cause is the admission rule: line 1's own packets
are dropped at their first word while its ring is above the limit, and each
dropped packet keeps taking line 1's share of the West stream through its
last word, so the line runs short of whole DTUs. Every other run passes, also
on both netlists from random and all-ones starts. Coverage and mutants were
not judged, because both need every run to pass.

The kit's DRC deck (main and extra rules) had not finished when this record
was written: the extra rules run in six parts of one thread each, one of which
had ended with no marker after 27 minutes, and the other five were still
running after 45. DRC is therefore not judged in this run.
