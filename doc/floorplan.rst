Floorplan and clocking
======================

The floorplan follows the data flow. Ingress enters on the West edge, the
South edge carries acknowledgement, allocation and timing words and the scan
ports, the four symbol lanes leave on the East edge, and the AXI4 and APB
interfaces sit on the North edge. The staging SRAMs, which feed the lanes,
form one column on the East edge. The descriptor SRAMs and the scheduler sit
in the middle of the shared region to the West. The scripts that build it find
every object by query (flow/floorplan.tcl, flow/pdn.tcl, flow/cts.tcl), and
the sizes below are recomputed from the netlist at every run. Figures in this
page are from run 12, release 1.1 (runs/runs.rst), in the outline, the
macros and the clock trunk, and from run 7 elsewhere. The netlists of runs 7
and 12 differ by 0.4% of standard-cell area, and the outline and pins are
the same; run 12's floorplan parts the staging SRAMs of lines 1 and 2
(Macros, below).

Outline
-------

The core is sized for 56% starting utilization, counted as standard cells
after the scan swap plus macros over the core area, at 1.4:1 width to height.

=========================================== ===================
Item                                        Run 12
=========================================== ===================
Standard cells after the scan swap          2,333,431 um2
Macros (4 x 1024x64, 4 x 256x32)            1,440,851 um2
Core, rows of 3.78 um and sites of 0.48 um  3069.6 x 2192.4 um
Core area                                   6,729,791 um2
Utilization at the floorplan                56.1%
Die, with a 10 um margin                    3089.8 x 2215.1 um
=========================================== ===================

The standard cells are about twice the area that the first plan estimated,
because the flop-based buffers hold 23,233 flops instead of 13,000, so the
core is 6.73 mm2 rather than 4.45 mm2. The netlist has about 108,000 logic
cells against the planned 32,000, and the size check allows 48,000, so size
is not met. The outline is a limit: a die of at most 6,850,000 um2 (this die
is 6,844,066 um2). The outline stays fixed, and utilization may rise with
repair.

Macros
------

The four staging SRAMs (784.48 x 336.46 um) stand in one column against the
East edge of the core, line 0 at the top. Lines 0 and 1 face each other with
their pin edges across one channel, and lines 2 and 3 across the other. Lines
1 and 2 stand back to back with a gap of 20 um, two halos, between them: the
kit's SRAMs draw Metal2 and NWell up to their top edges, and the floorplan of
runs 10 and 11, which abutted the two, broke M2.b and NW.b1 along the seam in
run 11. Each channel is (2192.4 - 4 x 336.46 - 20) / 2 = 413.3 um high. The
floorplan check refuses any two macros closer than 10 um. Each channel holds
both lines' read-capture flops, the hold delay cells on the SRAM inputs and
the mapper lanes that run to the East pins. The 64 read-capture flops of each
SRAM are fixed in the first rows under its pins, because the read access of
about 7.4 ns at the slow corner leaves little of the 9.435 ns period for wire.

The four descriptor SRAMs (702.83 x 136.97 um) are stacked in the middle of
the shared region in two pairs, the upper pair with pins down and the lower
pair with pins up. A band of 150 um between the pairs holds the scheduler and
its 32 read-capture flops per SRAM, and 40 um separate the SRAMs of a pair.
Every macro has a 10 um halo with a hard placement blockage. No macro is
rotated by 90 degrees, because the Metal5 straps must cross their vertical
Metal4 supply pins.

Line regions
------------

Each line region is the band of its staging SRAM, its half of the channel, and
the logic block West of the SRAM, sized so that the line's cells fill it to
55%. The regions span x from 1230.3 to 3079.7 um and hold about 20,200 cells
each. Cells created by repair inside a region join it before legalization, so
no cell is pushed out of its region. The regions are removed before the clock
tree, so that clock buffers can sit at their sinks.

Power grid
----------

============ ============================================ =========================
Layer        Use                                          Size
============ ============================================ =========================
Metal1       standard-cell rails                          0.44 um, every row
Metal5       straps over the SRAMs, crossing their Metal4 2 um at a 30 um pitch
             supply pins (VDD!, VDDARRAY!, VSS!)
TopMetal1    straps over the whole core, the block's      6 um at a 60 um pitch
             supply pins
============ ============================================ =========================

Metal1 and Metal5 both run horizontally, so the rails drop straight to the
TopMetal1 straps through stacked vias. The Metal5 straps are kept to a 30 um
pitch so that most Metal5 tracks over the SRAMs stay free for signals, which
have no other layer across a macro. TopMetal2 is not used. The chip feeds the
TopMetal1 straps from its own TopMetal2 straps.

Pins
----

============ ===================================================================
Edge         Pins
============ ===================================================================
West         ``pkt_*``, ``clk_pkt``, ``rst_pkt_n``
South        ``rx_*``, ``scan_*``, ``test_mode``, ``rst_sym_n``
East         ``sym_*``, each lane beside its staging SRAM's band
North        ``axi_*``, ``clk_mem``, ``rst_mem_n``, ``apb_*``, ``clk_apb``,
             ``rst_apb_n``, ``clk_sym`` at the centre
============ ===================================================================

Signals route on Metal2 to Metal5, with Metal1 for pin access only.

Clock trunk
-----------

``clk_sym`` enters at the centre of the North edge. A trunk of sg13g2_buf_16
cells on double-width, double-spaced wires runs down to a split point at
mid-height, on the centre line of the line-region logic. From there an H of
equal branches reaches the four line taps, each with its regional gate
(``u_line_gateN``, an sg13g2_slgcp_1) at the tap, and a fifth branch runs West
to the shared tap. Each gate and the shared tap drive one fixed sg13g2_buf_16
root, so every gate sees the same load and every region tree starts alike. A
tree that is faster than the slowest gets delay stages behind its root until
its latest sink meets the latest sink of the slowest. The SRAM clock pins and
the read-capture flops of a line hang on that line's region tree.

The trunk as built in the routed database of run 12 (release 1.1) is as
follows. The common segment has three cells: ``clk_sym_entry`` just inside the
edge at (1545.4, 2201.8), ``clk_sym_common_1`` at (1547.8, 1468.5) and
``clk_sym_common_2`` at the split point (1914.0, 1109.4), with 1512 um of wire
from the pin at (1545.1, 2214.7). The split net feeds the upper arm
(``clk_sym_upper`` at (1914.0, 1661.3)), the lower arm (``clk_sym_lower`` at
(1914.0, 557.5)) and the shared branch, in 2261 um of wire. Each arm feeds two
line branches of two cells each, whose second cell drives the line's gate.

=========== ========================== ================== ========== ============
Tap         Cell at the tap            Location (um)      Trunk      Delay stages
                                                          cells      behind the
                                                          from pin   root
=========== ========================== ================== ========== ============
line 0      ``u_line_gate0``           (1915.9, 1933.5)   6          2
line 1      ``u_line_gate1``           (1916.4, 1385.4)   6          3
line 2      ``u_line_gate2``           (1915.0, 833.5)    6          2
line 3      ``u_line_gate3``           (1915.9, 285.4)    6          2
shared      ``clk_sym_tap_shared``     (789.6, 1343.8)    4          0
            (sg13g2_buf_4)
=========== ========================== ================== ========== ============

The shared branch is one sg13g2_buf_16 (``clk_sym_shared``) beside the shared
tap, at the far end of the split net. The shared tap is reached through two
cells fewer than the line taps, about 0.2 ns earlier, because the shared tree
is slower than the line trees. In run 12 the shared tree is the slowest
even so, and the line trees are delayed to it by two or three stages.

================================ ========= ===================== =============
Figure                           Limit     Run 12 (measured)     Plan
================================ ========= ===================== =============
Insertion delay, latest sink     2.7 ns    2.357 ns              2.31 ns
Skew at flops and SRAM pins      0.6 ns    0.503 ns              0.46 ns
Spread of regional gate outputs  0.15 ns   0.085 ns              0.13 ns
Tap latency, line 0              none      0.875 / 0.980 ns      1.0 ns
Tap latency, line 1              none      0.876 / 0.982 ns      1.0 ns
Tap latency, line 2              none      0.867 / 0.972 ns      1.0 ns
Tap latency, line 3              none      0.868 / 0.973 ns      1.0 ns
Tap latency, shared              none      0.680 / 0.762 ns
clk_sym flops behind a gate      60%       79.1% (16,144 of      70%
                                           20,405)
================================ ========= ===================== =============

Tap latencies are the early and late arrivals at the gate's clock pin, or at
the input of the shared tap buffer. Skew and spread count late against early
arrivals, less the credit of the last trunk pin that the two paths share.

The other clocks have plain trees from their pins. Their skew below is the
spread of the late arrivals at the sinks.

========= ====== ======= =========== ====== =============== ========
Clock     Sinks  Buffers Clock gates Diodes Insertion delay Skew
========= ====== ======= =========== ====== =============== ========
clk_pkt   1,311  203     0           0      0.734 ns        0.024 ns
clk_mem   1,421  248     0           1      0.953 ns        0.062 ns
clk_apb   96     22      5           0      0.668 ns        0.055 ns
========= ====== ======= =========== ====== =============== ========

An antenna diode that the router's antenna repair put on the ``clk_mem``
root net is counted apart and is no sink. The report of the release run
itself, made before that change, counted its pin as a sink at 0.053 ns and
read 1,422 sinks and 0.900 ns of ``clk_mem`` skew; the figures above are
``make clock-trunk`` of the corrected report on the same routed database.

Every figure of this section is from the routed database of run 12 after
the filler cells, at the slow corner with the 5% derates of the constraints and
parasitics extracted with the platform's nominal rules. ``make clock-trunk``
writes them all to ``clock_trunk.txt`` in the build's layout folder, and
fails when a limit is missed.

The enable of each regional gate is a flop in ``rtx_sched`` that is clocked
at a leaf, later than the gate's own clock pin, so the enable path loses the
tap-to-leaf latency. It is timed as an ordinary clock-gating check, with
5.9 ns of setup slack after the tree on the development placement.

Scan
----

The flops are stitched by location into 48 chains after a first global
placement: 40 on ``clk_sym``, 3 on ``clk_pkt``, 3 on ``clk_mem`` and 2 on
``clk_apb``. No chain mixes clocks or ends on the first stage of a
synchronizer, and the longest holds 533 flops. The chain table is
constraints/scan_chains.tcl.

Derivative dtu_tx_w64
---------------------

dtu_tx_w64 is the same RTL with 64 ack window entries a line, built by the
same scripts into an outline of its own. Its settings (flow/dtu_tx_w64.tcl)
hold only what differs from dtu_tx's.

- Outline. The core is sized from its own netlist for 56% starting
  utilization at 1.4:1, as above, and is not held to release 1.1's outline.
  The first synthesis at 64 entries gave about 2% more cells than at 48
  (run 1), which estimated a die of about 6,940,000 um2 against the
  derivative's own ceiling of 7,150,000 um2.
- Macros. The staging column stands against the East edge and the descriptor
  stack in the middle of the shared region, placed by query as above, with
  the 20 um gap between lines 1 and 2 and the 10 um halos. The channels grow
  with the core height.
- Line regions. Each line region is sized so that its own cells fill it to
  55%, so every line keeps a region of its own behind its regional gate and
  can be shut down alone. The wider window adds its flops to the line
  regions.
- Power grid. The same Metal5 and TopMetal1 straps at the same pitches, laid
  over the new outline, with the chip's TopMetal2 straps every 200 um as the
  feed points of the IR check.
- Pins. Every pin keeps dtu_tx's edge and its order along that edge. Its
  place in release 1.1's pin table moves with its edge and scales with the
  edge's length, so the lanes stay beside their staging SRAMs' bands and the
  North pins stop short of the staging column.
- Clock trunk. The same plan: a common trunk from the North centre to a split
  point on the centre line of the line-region logic, an H of equal branches
  to the four regional gates, and a shorter branch to the shared tap. Tap
  latencies, skew and the share of gated flops are measured by ``make
  clock-trunk`` on the routed derivative, against the same limits.

The derivative as built in run 15:

=========================================== ==================== ====================
Item                                        dtu_tx (run 12)      dtu_tx_w64 (run 15)
=========================================== ==================== ====================
Synthesized cells                           118,157              122,448
Standard cells after the scan swap          2,333,431 um2        2,404,635 um2
Core                                        3069.6 x 2192.4 um   3101.3 x 2215.1 um
Die                                         3089.8 x 2215.1 um   3121.4 x 2237.8 um
Die area                                    6,844,066 um2        6,985,034 um2
Staging channels                            413.3 um             424.6 um
Line regions (x)                            1230.3 to 3079.7 um  1228.4 to 3111.4 um
clk_sym insertion delay, latest sink        2.357 ns             2.322 ns
Skew at flops and SRAM pins                 0.503 ns             0.416 ns
Spread of regional gate outputs             0.085 ns             0.093 ns
Tap latency, lines 0 to 3 (early / late)    0.867 to 0.876 /     0.849 to 0.860 /
                                            0.972 to 0.982 ns    0.952 to 0.964 ns
Tap latency, shared (early / late)          0.680 / 0.762 ns     0.666 / 0.746 ns
clk_sym flops behind a gate                 79.1% (16,144 of     79.3% (16,628 of
                                            20,405)              20,969)
=========================================== ==================== ====================

The clock figures are from ``make clock-trunk`` on each routed database after
the filler cells. The trunk of dtu_tx_w64 has the same cells as dtu_tx's: three
in the common segment, six from the pin to each line gate and two or three
delay stages behind each line root.

