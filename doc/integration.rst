Integration notes
=================

dtu_tx is delivered as one hard block with its GDS, LEF, Liberty views,
netlist, SPEF and the SDC of both modes. This page lists what the chip must
provide around it. Ports and registers are defined in the interface
specification.

Two blocks are built from the RTL, and a chip holds one of them. dtu_tx_w64,
with 64 ack window entries a line, is the block for full rate, because only
its window keeps every DTU of a downstream interval at 552 words a symbol
(specification, "Window protection"). dtu_tx, with 48 entries, stays as
release 1.2 for the chip that already holds it. Everything on this page
applies to both, except where "The derivative dtu_tx_w64" below says
otherwise.

Clocks
------

================ ============ ===============================================
Clock            Frequency    Source and entry
================ ============ ===============================================
``clk_sym``      105.984 MHz  sample-clock PLL divided by 2, North edge at its
                              centre, from the chip's clock spine
``clk_pkt``      125 MHz      Ethernet switch, West edge beside ingress
``clk_mem``      133.33 MHz   DRAM controller, North edge beside AXI
``clk_apb``      50 MHz       system bus, North edge beside APB
================ ============ ===============================================

The four clocks are asynchronous to each other. ``clk_sym`` must be driven
from the spine with a slew no worse than that of an sg13g2_buf_8 into the pin,
because the block's trunk starts at the pin and its insertion delay and skew
budgets count from there. The regional clock gates of the four line regions
are inside the block and need nothing from the chip.

Resets
------

Each reset is active low, may be asserted asynchronously, and is synchronized
inside the block. They may be released in any order. ``rst_mem_n`` must be
asserted only together with the reset of the AXI slave. After ``rst_sym_n`` or
``rst_apb_n`` the lines stay disabled until the register file has sent its
configuration to the ``clk_sym`` domain, which ``STATUS`` bit 0 shows. After
``rst_apb_n`` alone, the lines write what they hold at the ``DRAM_BASE`` in
force until every line has been flushed. The reset value, or a value written
in the meantime, comes into force only then, although ``DRAM_BASE`` reads it at
once.

Bring-up
--------

1. Release the resets and wait for ``STATUS`` bit 0.
2. Write ``DRAM_BASE`` (a 2 MiB aligned region of DRAM owned by the block) and
   ``RETRY_LIMIT``. ``DRAM_BASE`` may be written only while every line is
   disabled and its flush has finished.
3. Drive the South allocation word of every line that will be enabled, then
   enable the lines through ``LINE_CTRL``.

The block reads and writes DRAM only inside the region at ``DRAM_BASE``: line
k uses 512 KiB from ``DRAM_BASE + k * 512 KiB``.

Interface rules
---------------

- The switch must interleave the lines on the West port, sending at most 8
  consecutive words of one line while another line has data, and no more
  than 3/8 word per ``clk_sym`` cycle of one line for long (0.34 with 16-word
  DTUs and 64-byte packets), to reach the full rate. A line whose input
  buffer is full holds ingress for every line.
- Replays are guaranteed at two 256-word DTUs per line in four downstream
  periods, for a DRAM whose first read beat follows AR within 40 ``clk_mem``
  cycles (300 ns). A far end that asks one line for more in one acknowledgement can
  see the last replay after its next acknowledgement.
- ``rx_sym_start`` must come every 2208 ``clk_sym`` cycles, in periods
  without a downstream symbol too. A line admits a packet just before its
  next symbol on the expectation that the pulse comes one period after the
  last, once two periods had one length. A pulse that comes late, or not at
  all, holds such a packet, and with it the West port for every line, until
  it comes (interface reference, "South: acknowledgement, allocation and
  timing").
- Ack words must arrive at most one per ``clk_sym`` cycle. An ack word names
  at most 32 SIDs.
- The DTU length and the ack window size set the protection. A line keeps
  every DTU of a downstream interval until its acknowledgement only when its
  window holds the DTUs sent in the interval, those closed and waiting in its
  ring, and those closed before the acknowledgement is merged (specification,
  "Window protection"). At full rate (28 symbols of 552 words) that needs
  DTUs of at least 254 words in ``dtu_tx_w64``. ``dtu_tx`` (48 entries) never
  covers a whole interval at full rate, and with 256-word DTUs it covers up
  to 411 words per symbol. Beyond that the oldest entries of a full window
  are retired unprotected and counted in ``EXPIRED``. Both figures assume that
  an interval's first ack word reaches the South pins at least three cycles
  before the ``rx_sym_start`` of the next downstream interval.

Interleaving on the West port
-----------------------------

The four lines share one ingress FIFO, and its head word waits until its own
line's framer input buffer (16 words) has room. A line's framer writes
staging only in the line's write slots, at most 0.5 words per ``clk_sym``
cycle and at least 3/8 while the line's readback also writes, so a line that
receives words faster than that fills its buffer within a few dozen cycles
and then holds ingress for every line. The full rate of one word per
``clk_sym`` cycle over the four lines therefore needs the switch to send at
most 8 consecutive words of one line while another line has data, and no more
than 3/8 word per cycle of one line for long, 0.34 with 16-word DTUs and
64-byte packets (interface specification, "West: ingress (clk_pkt)", and specification,
"Write budget").

A switch that sends every packet whole, one after another, was measured with
the testbench run ``unleaved`` at the sign-off command's start
(``+verilator+seed+1``). It uses the workload's allocations and DTU lengths and
offers packets of 64 to 1522 bytes at 1.15 times each line's rate, without
losses. The four lanes carried 802 DTU words per 1000 ``clk_sym`` cycles over
periods 6 to 19, where the interleaved workload carries 1000. Lanes 1,
2 and 3 sent 1058, 1730 and 2440 idle words in those periods, and 99 of 447
packets were dropped at admission. Every admitted packet left intact and in
order. The RTL of c0008c5 gives the same figures as that of aba3461, since the
run has no replays. The limit is listed as case D3 of the design review.

Test
----

``test_mode`` high forces every clock gate open and lets the reset pins drive
the flops directly. ``scan_en`` high shifts the chains. In shift every clock
runs at 25 MHz. The chains, their clocks and lengths are listed in the
constraints (``constraints/scan_chains.tcl``). No chain mixes clocks, so shift
needs no lockup latch between domains. Both pins must be low in function.

The SRAM macros' BIST ports are tied off inside the block (``A_BIST_EN``
and the BIST clock, enables, address and data at 0), and ``A_DLY`` is tied to
1, as the macros' datasheet asks. The SRAMs are not reached by the scan
chains and have no memory test port at the block's pins, so a memory test
must run through the functional path (a line's staging through the framer and
the mapper) or be added at the chip.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are on TopMetal1 straps. The chip
feeds them from its TopMetal2 straps through TopVia2 where the two cross.
TopMetal2 over the block belongs to the chip. The static drop limit of 3% per
rail is shared between the chip's grid and the block's.

The block's own drop is judged with feed points at the crossings of its
TopMetal1 straps with chip TopMetal2 straps taken every 200 um for each rail
(561 points on ``VDD``, 510 on ``VSS``). ``signoff/power_sources.py`` writes
them from the routed DEF into ``signoff/power_sources.toml``, which the
sign-off file includes and which is committed with the script.
``make power-sources`` writes the file again whenever the content of the
routed DEF or of the script changes, and ``make signoff`` runs it ahead of the
sign-off command. At the workload's 145.9 mW the drop in run 14 (release
1.2) is 0.039% on ``VDD`` (0.468 mV) and 0.030% on ``VSS`` (0.359 mV), so
nearly the whole 3% is left to the chip.
A chip grid that crosses the block more sparsely needs its own analysis of
the block's share.

Fill and density
----------------

The block's GDS carries its own Activ fill and Metal1 to Metal5 fill, drawn
by ``flow/fill.py`` as rectangles on the kit's filler data type in the
block's top cell after the GDS is merged. The chip must not add Activ or
Metal1 to Metal5 fill inside the block's outline. The fill keeps, with a
margin over the kit's fill rules:

========================================== ============== ============
Distance or size                           Kept           Kit's rule
========================================== ============== ============
metal fill to the same layer's shapes      0.45 um        0.42 um
metal fill to metal fill                   0.45 um        0.42 um
metal fill width                           1.0 to 4.5 um  1 to 5 um
Activ fill to Activ, to Activ fill         0.45 um        0.42 um
Activ fill to GatPoly and Cont             1.15 um        1.1 um
Activ fill to an NWell edge, either side   1.05 um        1.0 um
Activ fill width                           1.0 to 4.0 um  1 to 5 um
========================================== ============== ============

Each box is then moved by at most 2 nm in x and y onto the kit's 5 nm grid,
which can take up to 4 nm off a distance in the table.

Activ fill stays outside every cell of the block (standard cells, filler
cells and macros), so it lies in the margin between the core and the die's
edge and around the SRAMs. The SRAMs and 2 um around them take no fill on
Activ and Metal1 to Metal4, which the SRAMs draw and block; they hold no
Metal5 and their abstracts leave it open, so Metal5 fill goes over them as
the router's wires may. Nothing is drawn within 1 um of the die's edge.

Over the die, the fill brings each layer to the density below (figures
printed by ``flow/fill.py`` in run 14, release 1.2; the kit's rules ask for 35% to 60% of
each layer over the die, 35% to 55% of Activ, and at least 25% in every
800 um window):

========= ============ ======= ======= ==========
Layer     Fill boxes   Drawn   Fill    Together
========= ============ ======= ======= ==========
Metal1    177,963      28.03%  17.79%  45.83%
Metal2    306,896      15.01%  24.23%  39.24%
Metal3    273,017      18.52%  21.80%  40.31%
Metal4    243,251      17.97%  28.87%  46.84%
Metal5    322,614      11.57%  41.56%  53.13%
Activ     19,330       34.09%   1.74%  35.84%
========= ============ ======= ======= ==========

The kit's density rules, read by the sign-off command's drc check in
``make drc-full`` on run 12's GDS, leave only the TopMetal1 and TopMetal2
minimums below (record of run 12); the kit's own runner gave the same two on
run 11's GDS. Every fill box sits on the kit's 5 nm grid, which run 12's
main deck checks (record of run 12).

The kit's extra rules (its maximal deck) find no marker on this layout: the
sign-off command's drc check with the extra and density rules (``make
drc-full``) left only TM1.c and TM2.c, reading the SRAMs as black boxes, and
the project's own run of the same extra rules on 6 x 4 tiles of the GDS
(``make extra-rules``), which reads the SRAMs' own shapes, found none (record
of run 13). The chip's own DRC, which reads the block in place, judges the
rules across its edge.

The database, the DEF, the SPEF views and the sign-off's parasitics hold no
fill, so the timing figures and views leave out the coupling of the metal
fill, which stands at least 0.45 um from every wire. ``make fill-timing``
measures it by putting the fill into a copy of the routed database before
extraction, in each mode and corner, with the fill floating and grounded,
and fails where a setup or hold check turns negative. The layout flow keeps
0.25 ns of func setup slack at the slow corner for the fill (ECO stage, on
the extraction with the sign-off spread of capacitance) and fails short of
it. On dtu_tx's layout (run 17) the fill adds 6.1% to the total capacitance
(10.6% grounded) and takes the worst func setup slack at the slow corner, in
the project's extraction, from +0.498 to +0.430 ns (+0.374 ns grounded); on
dtu_tx_w64's (run 18) it adds 4.3% (7.5% grounded) and takes it from +0.292
to +0.226 ns (+0.109 ns grounded). Worst hold slack moves by 0.023 ns at
most, and every slack stays positive (record of run 18). On single paths
with more slack the fill costs more: up to 0.25 ns of setup (0.42 ns
grounded) among the 50 worst paths of each group. A chip that times the
block from the SPEF views should keep that margin on the block's ports. TopMetal1 and TopMetal2
carry no fill in the block: TopMetal1 between the block's straps and
TopMetal2 are the chip's. The block alone has 19.6% TopMetal1 and no
TopMetal2 against the kit's global minimum of 25% (rules TM1.c and TM2.c),
so the chip's TopMetal1 and TopMetal2 fill over the block, 3 um from the
block's straps (TM1Fil.c), is needed to meet them.

Views
-----

The views are written by ``make views`` into ``views/`` of the build folder,
from the routed database after the filler cells, with the GDS after the Activ
and metal fill. The views described here were built by ``make views`` in run
14's clean checkout of release 1.2, after its sign-off run. Each
corner's Liberty and SPEF views are written in
a session of their own, with only that corner's libraries loaded, because with
several corners loaded the fast view gets the slow corner's clock-to-output.

=====================  ==========================  ===============  =====================================================
View                   File                        Target           How it is made
=====================  ==========================  ===============  =====================================================
Layout                 ``dtu_tx.gds``              ``make views``   copy of the final GDS, which ``make finish`` merges
                                                                    from the DEF and the kit's cell and SRAM layouts
Abstract               ``dtu_tx.lef``              ``make views``   ``write_abstract_lef -bloat_occupied_layers``, with
                                                                    the TopMetal1 obstruction cut back to the straps
Netlist                ``dtu_tx.v``                ``make views``   copy of the final netlist, fillers included
Timing, slow           ``dtu_tx_slow.lib``         ``make views``   ``write_timing_model`` at 1.08 V and 125 °C, on the
                                                                    slow parasitics
Timing, typical        ``dtu_tx_typical.lib``      ``make views``   the same at 1.20 V and 25 °C, on the typical
                                                                    parasitics
Timing, fast           ``dtu_tx_fast.lib``         ``make views``   the same at 1.32 V and −40 °C (SRAMs at −55 °C), on
                                                                    the fast parasitics
Parasitics             ``dtu_tx_slow.spef``,       ``make views``   ``extract_parasitics`` with the platform's rules, with
                       ``dtu_tx_typical.spef``,                     their capacitance and resistance tables scaled by
                       ``dtu_tx_fast.spef``                         1.11 (maximum RC), 1.0 and 0.89 (minimum RC)
Constraints, function  ``dtu_tx_func.sdc``         ``make views``   both constraint files with the mode set to ``func``
Constraints, shift     ``dtu_tx_shift.sdc``        ``make views``   both constraint files with the mode set to ``shift``
=====================  ==========================  ===============  =====================================================

The abstract has the outline of the die (3089.76 x 2215.08 um) and every
port as a pin on the edge and layer of its interface (Floorplan and clocking,
Pins). Metal1 to Metal5 are blocked over the whole block, signal pins
included, and the chip reaches the signal pins from outside the block. On
TopMetal1 only the supply straps are blocked, 6 um wide at a 30 um pitch with
``VDD`` and ``VSS`` alternating. They are the block's supply pins, which the
chip reaches from TopMetal2. TopMetal1 between the straps and every layer
above are free for the chip.

The timing models are made from the constraints of function with
``scan_en`` left free, so that the scan ports keep their arcs, and without
the driving cells of the ports, which would otherwise be counted into every
arc. ``test_mode`` is held low in them.

The platform provides nominal extraction rules only. The maximum and minimum
RC are taken as 11% either side of nominal, which is the spread of the kit's
own maximum and minimum rule sets on this layout.

In the mode constraints every conditional is resolved and the scan chain
table is read in. The port delays still count from the mean clock arrival at
the block's registers, which ``at_mean_arrival`` finds once the clock tree is
built. The constraints source it from the sign-off command's SDC helper, so
the chip must provide that procedure or replace the port delays.

On the views of run 14 the check read an abstract of 880 signal pins and 102
supply straps, Liberty views of 880 pins with 331 setup, 331 hold and 1018
clock-to-output arcs at each corner (the closest clock-to-output arc,
``sym_data[239]`` from ``clk_sym``, is 1.184, 1.777 and 2.835 ns at the fast,
typical and slow corners), SPEF views of 145,685 nets with 1869.4, 1684.2 and
1498.9 pF in all, mode constraints of 247 lines each, and a netlist of 880
ports and 395,995 instances. The abstract equals release 1.1's in its
outline, every pin's name, layer and shape, and its obstructions (``make
abstract-compare``), so a chip built around release 1.1 takes release 1.2's
views in its place.

``make views`` ends with a check of the views, which ``make check-views``
also runs alone. It fails when a view is missing or empty, or when one of the
following does not hold:

- The abstract is a block of the die's size. Every signal pin lies on the edge
  and layer that the floorplan settings give its interface, the supply pins
  are on TopMetal1 only, Metal1 to Metal5 are blocked over the whole block,
  the TopMetal1 obstruction is exactly the supply straps, and nothing above
  TopMetal1 is blocked.
- The pins of each Liberty view and the ports of the netlist are the
  abstract's signal pins.
- Each Liberty view has setup, hold and clock-to-output arcs, all from clocks
  of the mode constraints, and every corner has the same arcs. The nominal
  voltage rises from slow to fast, and every clock-to-output arc is faster at
  the fast corner than at the typical corner, and there faster than at the
  slow corner.
- Each SPEF view holds the same nets, and the total capacitance falls from
  slow to typical to fast.
- The function constraints hold ``scan_en`` and ``test_mode`` at 0 and the
  shift constraints hold them at 1, and both create clocks.
- The GDS has one top cell, ``dtu_tx``, whose extent is the abstract's
  outline, and no cell placed in it is empty.

``make check-views-fails`` gives the check a fast view made of the fast
header and the slow cells, as a session with both corners loaded would write
it, and passes only when the check refuses it.

The derivative dtu_tx_w64
-------------------------

dtu_tx_w64 has the ports, clocks, modes, registers, word formats, supply
straps and interface rules of dtu_tx. These differ for the chip:

- Its views carry its own name (``dtu_tx_w64.gds``, ``.lef``, ``.v``,
  ``dtu_tx_w64_func.sdc`` and so on, Liberty libraries ``dtu_tx_w64_slow`` to
  ``_fast``, cell and GDS top ``dtu_tx_w64``), so a chip library can hold it
  beside dtu_tx.
- Its outline is 3121.44 x 2237.76 um (6,985,034 um2), 31.7 um wider and 22.7
  um taller than dtu_tx's. Every pin keeps its edge, layer and order along
  the edge, and its place scales with the edge's length. Its abstract is not
  interchangeable with dtu_tx's, so the chip's floorplan must be made for the
  one it holds.
- The TopMetal1 straps are laid over the larger outline at the same width and
  pitch (103 straps in the abstract). The chip's TopMetal2 straps must cross
  them as for dtu_tx.
- ``clk_sym`` enters at the centre of the North edge as before. Its tree has
  the same trunk plan, with a latest-sink insertion delay of 2.448 ns and
  tap latencies of 0.980 to 0.992 ns (late) at the line gates (run 18).
- ``ID`` reads the same as in dtu_tx, so software must know which block it
  drives. The expected ``EXPIRED`` counts differ (specification, "Window
  protection").

On the views of run 18 the check read an abstract of 880 signal pins and 103
supply straps, Liberty views of 880 pins with 331 setup, 331 hold and 1018
clock-to-output arcs at each corner (the closest, ``axi_arlen[3]`` from
``clk_mem``, is 0.556, 0.837 and 1.343 ns at the fast, typical and slow
corners), SPEF views of 149,533 nets with 2453.9, 2210.7 and 1967.5 pF in
all, mode constraints of 247 lines each, and a netlist of 880 ports and
410,135 instances. ``make views DESIGN=dtu_tx_w64`` builds them and runs the same
check.

