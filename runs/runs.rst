Runs
====

Each run that decided something has a record beside this table, and the
releases have one of their own ("Releases"). Slacks are at
the slow corner (setup) and the fast corner (hold) with 5% derates, in the
flow's own timing, except runs 6 to 8, whose figures are the sign-off
command's. DRC is the router's marker count; in runs 7 and 8 the kit's
KLayout deck (main rules) also found no marker, and in run 6 it had not
finished. Run 8 judged the layout of run 7 with a stronger bench, and its
figures are recorded in runs/signoff.csv. Run 9 compared RTL variants in the
testbench alone and has no row here. Run 10 is release 1.0, built from a
clean checkout and judged by the whole sign-off run with ``--record``. Run 11
rebuilt run 10's routed database byte for byte at commit a452aee, added the
Activ and metal fill to its GDS, and ran the whole sign-off with the kit's
extra DRC rules; it was stopped before its DRC ended, and the DRC steps
that had ended already fail (off-grid fill, and M2.b and NW.b1 at the seam
of two abutted staging SRAMs), so it has no verdict. Run 12 is release 1.1:
the fill on the 5 nm grid and 20 um between the staging SRAMs of lines 1 and
2, built from a clean checkout and judged by the whole sign-off run with
``--record`` and the kit's main deck. Slacks of runs 10 to 12 and 14 are
the sign-off command's. Run 13 judged run 12's layout with the kit's extra rules
twice, by ``make drc-full`` and by ``make extra-rules`` on tiles; it built
nothing and has no row. Run 14 is release 1.2: admission before a symbol,
implemented again on release 1.1's frozen floorplan and pins, built from a
clean checkout and judged by the whole sign-off run with ``--record`` and the
ECO sign-off file (its ``frozen`` check holds pins and outline to release
1.1's). Run 15 is release 1.3: the derivative dtu_tx_w64 (64 ack window
entries) in an outline of its own, built from a clean checkout with
release 1.2's dtu_tx and judged with it by one whole sign-off run with
``--record``. Its row is dtu_tx_w64's; dtu_tx's layout is run 14's, byte
for byte. Run 16 builds both configurations again with the reset, disable and
replay mends of the RTL, dtu_tx on release 1.1's frozen floorplan and pins,
from a clean checkout judged by the whole sign-off run with ``--record``
(runs/16-reset-and-disable-mends.rst). Its row is dtu_tx's; dtu_tx_w64 read
+0.788 ns, +0.135 ns of hold, 122,877 cells and 58.8%. Run 17 builds both
again with the clk_apb reset mends, judged the same way, dtu_tx by ``make
signoff-design`` after its first judgement was killed for lack of memory
(runs/17-apb-reset-mends.rst). Its row is dtu_tx's; dtu_tx_w64 read +0.049
ns, +0.128 ns of hold, 122,762 cells and 59.2%. Run 18 builds dtu_tx_w64 again
with the ECO stage's setup repair and its fill allowance, judged by ``make
signoff-design`` (runs/18-fill-margin-eco.rst); its row is dtu_tx_w64's, and
dtu_tx's layout at its commit is run 17's.

=== ========= ================= ========= ========= ========= ======== ===== ========= =========
Run Commit    Stage reached     WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Cells     Util.
=== ========= ================= ========= ========= ========= ======== ===== ========= =========
1   (a)       placement         -3.282    -392.0    not run   not run  -     128,107   56.0%
2   36b7c87   placement         +1.163    0         not run   not run  -     115,669   57.6%
3   (a)       routing, GDS      +0.659    0         +0.070    0        0     128,107   not read
4   36b7c87   routing, GDS      +0.546    0         +0.100    0        0     115,669   59.2%
5   5d9624b   routing, ECO, GDS +0.685    0         +0.119    0        0     117,469   59.3%
6   5167e49   whole sign-off    +0.715    0         +0.131    0        0     117,469   59.3%
7   aba3461   whole sign-off    +0.477    0         +0.051    0        0     117,328   58.8%
8   1250709   whole, recorded   +0.477    0         +0.051    0        0     117,328   58.8%
10  385a626   whole, recorded   +0.568    0         +0.134    0        0     118,157   59.3%
11  a452aee   whole, with fill  +0.568    0         +0.134    0        0     118,157   59.3%
12  8728a05   whole, recorded   +0.667    0         +0.138    0        0     118,157   59.1%
14  4a1462f   whole, recorded   +0.794    0         +0.138    0        0     118,508   59.8%
15  c47e9be   whole, recorded   +0.715    0         +0.132    0        0     122,440   58.7%
16  ea3da62   whole, recorded   +0.706    0         +0.118    0        0     119,538   59.0%
17  f029559   whole, recorded   +0.647    0         +0.137    0        0     119,022   59.2%
18  87e6a44   whole, recorded   +0.421    0         +0.128    0        0     122,762   59.2%
=== ========= ================= ========= ========= ========= ======== ===== ========= =========

(a) The RTL as first integrated, before commit b53450e, which is close to it.
Cells are the synthesized netlist's. Run 3 used the development placement of
run 1. Overflow 0 means no global-route cell over its full capacity.
