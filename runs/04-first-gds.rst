Run 4: the committed flow to GDS
================================

The committed flow ran from the RTL of commit 36b7c87 through placement, the
clock trunk, routing and finish with 8 threads. Routing ended with 0 router
markers and 0 antenna violations. Setup slack after routing was +0.546 ns and
hold +0.100 ns in the flow's own timing. The trunk measurement missed skew:

.. code-block:: text

   clk_sym insertion delay, latest sink (ns)                2.470                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.680                  <= 0.600   MISSED
   latency at tap shared, clk_sym_tap_shared/A (ns)         0.664 / 0.744
   spread of the regional gate outputs (ns)                 0.146                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.1 (15808 of 19973)  >= 60.0    met

The new placement moved the balance that run 3 had found: skew rose from 0.493
to 0.680 ns and the gate spread from 0.116 to 0.146 ns. The sign-off command
was not run on this layout.
