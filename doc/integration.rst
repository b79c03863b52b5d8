Integration notes
=================

dtu_tx is delivered as one hard block with its GDS, LEF, Liberty views,
netlist, SPEF and the SDC of both modes. This page lists what the chip must
provide around it. Ports and registers are defined in doc/interface.rst.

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
configuration to the ``clk_sym`` domain, which ``STATUS`` bit 0 shows.

Bring-up
--------

1. Release the resets and wait for ``STATUS`` bit 0.
2. Write ``DRAM_BASE`` (a 2 MiB aligned region of DRAM owned by the block) and
   ``RETRY_LIMIT``.
3. Drive the South allocation word of every line that will be enabled, then
   enable the lines through ``LINE_CTRL``.

The block reads and writes DRAM only inside the region at ``DRAM_BASE``: line
k uses 512 KiB from ``DRAM_BASE + k * 512 KiB``.

Interface rules
---------------

- The switch must interleave the lines on the West port, sending at most 8
  consecutive words of one line while another line has data, to reach the
  full rate. A line whose input buffer is full holds ingress for every line.
- Ack words must arrive at most one per ``clk_sym`` cycle. An ack word names
  at most 32 SIDs.
- The DTU length and the ack window size set the protection. The window
  (ACK_WINDOW = 48 in this build) covers every DTU sent between two
  acknowledgements only when the words sent in that time are at most 48 times
  the average DTU length. With 28 downstream symbols and DTUs of 256 words,
  that is 438 words per symbol, below the average of 552 that four equal lines
  carry at full rate. Above it the oldest entries of a full window are retired
  unprotected and counted in ``EXPIRED``. ACK_WINDOW = 64 would cover 552
  words per symbol with DTUs of 242 words or more.

Test
----

``test_mode`` high forces every clock gate open and lets the reset pins drive
the flops directly. ``scan_en`` high shifts the chains. In shift every clock
runs at 25 MHz. The chains, their clocks and lengths are listed in the
constraints (``constraints/scan_chains.tcl``). No chain mixes clocks, so shift
needs no lockup latch between domains. Both pins must be low in function.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are on TopMetal1 straps. The chip
feeds them from its TopMetal2 straps through TopVia2 where the two cross.
TopMetal2 over the block belongs to the chip. The static drop limit of 3% per
rail is shared between the chip's grid and the block's.

The block's own drop is judged with feed points at the crossings of its
TopMetal1 straps with chip TopMetal2 straps taken every 200 um for each rail
(561 points on ``VDD``, 510 on ``VSS``, written by ``signoff/power_sources.py``
into ``signoff/power_sources.toml``). At the workload's 150.6 mW it is
0.035% on ``VDD`` and 0.039% on ``VSS`` (0.47 mV), so nearly the whole 3%
is left to the chip. A chip grid that crosses the block more sparsely needs
its own analysis of the block's share.

Views
-----

The views are written from the routed database by ``make views``. Each
corner's Liberty and SPEF views are written in a session of their own, with
only that corner's libraries loaded.

=====================  ==========================  =====================================================
View                   File                        How it is made
=====================  ==========================  =====================================================
Layout                 ``dtu_tx.gds``              copy of the final GDS
Abstract               ``dtu_tx.lef``              ``write_abstract_lef -bloat_occupied_layers``: every
                                                   pin, and each occupied layer (Metal1 to TopMetal1)
                                                   blocked over the whole block
Netlist                ``dtu_tx.v``                copy of the final netlist, fillers included
Timing, slow           ``dtu_tx_slow.lib``         ``write_timing_model`` at 1.08 V and 125 °C, on the
                                                   slow parasitics
Timing, typical        ``dtu_tx_typical.lib``      the same at 1.20 V and 25 °C, on the typical
                                                   parasitics
Timing, fast           ``dtu_tx_fast.lib``         the same at 1.32 V and −40 °C (SRAMs at −55 °C), on
                                                   the fast parasitics
Parasitics             ``dtu_tx_slow.spef``,       ``extract_parasitics`` with the platform's rules, with
                       ``dtu_tx_typical.spef``,    their capacitance and resistance tables scaled by
                       ``dtu_tx_fast.spef``        1.11 (maximum RC), 1.0 and 0.89 (minimum RC)
Constraints, function  ``dtu_tx_func.sdc``         both constraint files with the mode set to ``func``
Constraints, shift     ``dtu_tx_shift.sdc``        both constraint files with the mode set to ``shift``
=====================  ==========================  =====================================================

The timing models are made from the constraints of function with
``scan_en`` left free, so that the scan ports keep their arcs, and without
the driving cells of the ports, which would otherwise be counted into every
arc. ``test_mode`` is held low in them.

The abstract's blockages also cover the signal pins on the block's edges
and the supply straps on TopMetal1. The chip reaches the signal pins from
outside the block and the supply pins from TopMetal2.

The platform provides nominal extraction rules only. The maximum and minimum
RC are taken as 11% either side of nominal, which is the spread of the kit's
own maximum and minimum rule sets on this layout.

In the mode constraints every conditional is resolved and the scan chain
table is read in. The port delays still count from the mean clock arrival at
the block's registers, which ``at_mean_arrival``, sourced by the constraints, finds once
the clock tree is built.
