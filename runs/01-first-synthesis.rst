Run 1: first synthesis and placement
====================================

The first synthesis of the whole RTL (ACK_WINDOW = 64), at the slow corner and
the real clocks, gave 128,107 cells and 25,541 flops, against a planned
32,000 cells and 13,000 flops. The flop-based buffers dominate: each framer
holds 2,748 flops (input buffer and DRAM queue), the payload store about
4,600. The chain count at 600 flops per chain came to 47.

The development placement missed clk_sym by 3.28 ns:

.. code-block:: text

   u_rtx_sched.stage_sid[7]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.64   11.92   -3.28 (VIOLATED)
   u_line2.u_window.cnt_expired[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.80   10.97   -2.17 (VIOLATED)
   u_line1.u_staging.rd_data[42]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.45   10.56   -2.11 (VIOLATED)

The pick's second level computed each candidate's SID from the window's head
in the same cycle (28 logic levels), the expiry event fed a 16-bit increment
directly, and the SRAM read-capture flops were placed far from the macro pins.
Legalization moved cells by up to 1,813 um and grew the wire length by 75%.

Decisions: ACK_WINDOW was set to 48, the size nearest the planned cell count
(2% fewer cells than 64); the scan width was set to 48 chains; the long
paths were cut in the RTL (run 2).

============ ========== ========== ==========
Clock        WNS (ns)   TNS (ns)   Failing
============ ========== ========== ==========
clk_sym      -3.282     -392.0     809
clk_pkt      -0.099     -0.099     1
clk_mem      -0.240     -2.119     34
clk_apb      +0.486     0          0
============ ========== ========== ==========

Not run: clock tree, routing, sign-off.
