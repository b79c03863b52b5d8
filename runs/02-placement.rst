Run 2: placement on the designed floorplan
==========================================

The RTL of commit 36b7c87 carries the timing fixes (candidate SIDs registered
in the window, the registered expiry event, a decoded copy of the pipeline's
line) and the area cuts (AXI write data streamed from the crossing FIFO,
counters fetched per read). Synthesis gave 115,669 cells (104,931 without
buffers and ties) and 22,804 flops.

The placement regions of the line units had left port buffers, ties and repair
buffers outside every group, so legalization pushed them out of the regions.
Each cell is now put in the region it sits in before detailed placement,
placement runs timing driven with setup repair, and the 384 SRAM read-capture
flops are fixed in the first rows under their pins.

============================= ============= =============
Figure                        Run 1         Run 2
============================= ============= =============
Mean / max displacement (um)  51.5 / 1,813  2.2 / 240
Wire length growth            +75%          +2%
clk_sym WNS (ns)              -3.282        +1.163
clk_pkt WNS (ns)              -0.099        +2.266
clk_mem WNS (ns)              -0.240        +1.080
clk_apb WNS (ns)              +0.486        +5.204
Utilization                   56.0%         56.0% (57.6% placed)
============================= ============= =============

Slacks are at the slow corner with 5% derates and uncertainty, ideal clocks and
placement parasitics. The worst clk_sym path is the staging read capture.
