Run 3: clock trunk and routing on the development placement
===========================================================

The trunk, the regional gates and the region trees were built on the
development placement of run 1 (old RTL, about 147,000 instances), then routed
and finished to GDS. The line regions had to be removed before the tree,
because the placer kept clock buffers out of them and the first leaf buffers
sat up to 800 um from their flops (about 1 ns of slew). The trees behind the
shared region's local clock gates are now built first, which took their flops
from 0.75 ns late to balanced, and the shared branch has one stage fewer than
the line branches.

.. code-block:: text

   clk_sym insertion delay, latest sink (ns)                2.383                  <= 2.700   met
   skew at flops and SRAM clock pins (ns)                   0.493                  <= 0.600   met
   spread of the regional gate outputs (ns)                 0.116                  <= 0.150   met
   clk_sym flops behind a regional gate (%)                 76.4 (16040 of 20986)  >= 60.0    met

Detailed routing ended with 0 markers from its fifth round, antenna repair
left 0 violations, setup was +0.659 ns and hold +0.070 ns after routing. The
sign-off command, KLayout DRC and LVS were not run on this layout.
