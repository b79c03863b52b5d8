Run 5: balanced region trees and the ECO stage
==============================================

The RTL of commit 1f5f64d (power-up, ingress and reset fixes) gave 117,469
cells and 23,229 flops. The flow of commit 5d9624b builds each region tree
behind a fixed root buffer at its gate, hangs the SRAM clock pins on a leaf of
their own region, and delays earlier trees until their latest sink meets the
latest tap. Run 4's skew had come from region trees that the tree builder
started differently (median sink latency 2.14, 2.31, 2.01 and 2.00 ns for
lines 0 to 3) and from SRAM clock pins one level above their flops.

.. code-block:: text

   clk_sym insertion delay, latest sink (ns)                2.424                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.358                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.096                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 79.1 (16140 of 20401)  >= 60.0    met

================================ ======== ========
Figure                           Run 4    Run 5
================================ ======== ========
Insertion delay (ns)             2.470    2.424
Skew (ns)                        0.680    0.358
Gate output spread (ns)          0.146    0.096
Gated share                      79.1%    79.1%
Setup WNS after the ECO (ns)     +0.546   +0.685
Hold WNS after the ECO (ns)      +0.100   +0.119
Router markers / antennas        0 / 0    0 / 0
================================ ======== ========

The ECO stage repairs slew, capacitance and hold with a 0.1 ns margin in an
incremental route. A run of the sign-off command's slack, electrical and
clocks checks on the layout before this one had found one input buffer over
its capacitance limit (332.7 fF against 300), which the ECO's 15% margin is
meant to keep away; on this layout those checks passed. Sign-off's netlist
reader then refused the final netlist, because the trunk buffers' output nets
had the same names as the buffers (run 6).
