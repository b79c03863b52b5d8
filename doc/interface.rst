dtu_tx interface
================

This is what is seen at the ports and registers of dtu_tx. The function behind
it is given in the specification (doc/spec.rst).

Configurations
--------------

Two blocks are built from the same RTL. They differ only in the size of the
ack window, and everything below applies to both.

================ ============ ===================================================
Block            ACK_WINDOW   For the chip
================ ============ ===================================================
``dtu_tx``       48           release 1.2
``dtu_tx_w64``   64           same ports, clocks, modes, registers and word
                              formats as ``dtu_tx``, with its own outline and
                              views (GDS, LEF, Liberty, netlist, SPEF, SDC)
                              under its own name
================ ============ ===================================================

``ID`` reads the same in both. The window size sets the shortest DTU for which
a line keeps every DTU of a downstream interval until its acknowledgement, and
with it the count in ``EXPIRED`` (specification, "Window protection").

Ports
-----

Every port belongs to one clock. A port is sampled or driven on its clock's
rising edge.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==================================================
Port                Dir   Width   Function
=================== ===== ======= ==================================================
``clk_sym``         in    1       105.984 MHz, North centre
``clk_pkt``         in    1       125 MHz, West
``clk_mem``         in    1       133.33 MHz, North
``clk_apb``         in    1       50 MHz, North
``rst_sym_n``       in    1       reset of clk_sym, active low, asynchronous assertion
``rst_pkt_n``       in    1       reset of clk_pkt
``rst_mem_n``       in    1       reset of clk_mem, only together with the AXI slave
``rst_apb_n``       in    1       reset of clk_apb
``scan_en``         in    1       scan shift enable, 0 in function
``test_mode``       in    1       forces every clock gate open and bypasses reset
                                  synchronizers, 0 in function
``scan_in``         in    N       scan chain inputs, one per chain
``scan_out``        out   N       scan chain outputs
=================== ===== ======= ==================================================

West: ingress (clk_pkt)
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==================================================
Port                Dir   Width   Function
=================== ===== ======= ==================================================
``pkt_valid``       in    1       a word is offered
``pkt_ready``       out   1       the word is taken when valid and ready are high
``pkt_data``        in    64      payload, byte k in bits 8k+7 to 8k
``pkt_keep``        in    8       valid bytes, contiguous from byte 0; not all ones
                                  only with ``pkt_last``
``pkt_last``        in    1       last word of a packet
``pkt_line``        in    2       line of the word
=================== ===== ======= ==================================================

Words of one line arrive in order. Lines may be interleaved word by word. A
packet is at most 1522 bytes. ``pkt_ready`` is low while ``rst_pkt_n`` is
asserted, from at most three ``clk_pkt`` cycles after ``rst_sym_n`` is
asserted, and until the ingress FIFO has been flushed after either. A sustained rate of one word per ``clk_sym`` cycle needs the switch to
send at most 8 consecutive words of one line while another line has data, and
no more than 3/8 word per ``clk_sym`` cycle of one line for longer than its
16-word input buffer covers.

South: acknowledgement, allocation and timing (clk_sym)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ====== ================================================
Port                     Dir   Width  Function
======================== ===== ====== ================================================
``rx_ack_valid``         in    1      an ack word is present (one cycle)
``rx_ack_line``          in    2      its line
``rx_ack_sid``           in    8      SID of bitmap bit 0
``rx_ack_count``         in    6      bits that count, 1 to 32
``rx_ack_bitmap``        in    32     bit k for SID ``rx_ack_sid + k`` modulo 256:
                                      1 acknowledged, 0 lost
``rx_alloc_valid``       in    1      an allocation word is present (one cycle)
``rx_alloc_line``        in    2      its line
``rx_alloc_data_words``  in    11     words in a data symbol (capped at 1104)
``rx_alloc_rmc_words``   in    11     words in the RMC symbol (capped at 1104)
``rx_alloc_dtu_words``   in    9      DTU length L, 16 to 256
``rx_sym_start``         in    1      first cycle of a symbol period (one cycle)
``rx_sym_down``          in    4      with ``rx_sym_start``: line k has a downstream
                                      symbol in the next period
``rx_sym_rmc``           in    1      with ``rx_sym_start``: the next period's symbol
                                      is the RMC symbol
``rx_tdd_up``            in    1      high during the upstream interval of the TDD
                                      frame
======================== ===== ====== ================================================

An allocation word takes effect for DTUs opened after it and for the symbol of
a period whose ``rx_sym_start`` is sampled in the same cycle as the word or
later. Ack words may arrive in any cycle, at most one per cycle.
``rx_sym_start`` comes every 2208 ``clk_sym`` cycles, in periods without a
downstream symbol too. A pulse that comes late, or not at all, after two
periods of one length can hold a packet admitted before a symbol, and with it
the West port for every line, until it comes (specification, "Admission
before a symbol").

East: symbol lanes (clk_sym)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==================================================
Port                Dir   Width   Function
=================== ===== ======= ==================================================
``sym_valid``       out   4       bit k: lane k carries a word this cycle
``sym_start``       out   4       bit k: first word of lane k's symbol
``sym_idle``        out   4       bit k: the word is idle, data zero
``sym_data``        out   256     lane k in bits 64k+63 to 64k
=================== ===== ======= ==================================================

The encoder always accepts. A lane carries exactly its symbol's words, at most
one in every two cycles.

North: AXI4 master (clk_mem)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master uses AW, W, B, AR and R with these fields: ``axi_awid``,
``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_wvalid``,
``axi_wready``, ``axi_bid``, ``axi_bresp``, ``axi_bvalid``, ``axi_bready``,
``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
``axi_arvalid``, ``axi_arready``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``,
``axi_rlast``, ``axi_rvalid``, ``axi_rready``. IDs are 4 bits and carry the line
number. Data is 64 bits. Every burst is INCR, size 3 (8 bytes), at most 8 beats,
with every strobe set, inside one 2 KiB DTU slot. AW is issued only when all of
the burst's data has crossed to the clk_mem side. An error response is counted in
``AXI_ERRORS`` and otherwise treated as a normal response.

North: APB3 (clk_apb)
~~~~~~~~~~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` (12 bits, byte
address, word aligned), ``apb_pwdata`` (32), ``apb_prdata`` (32),
``apb_pready``, ``apb_pslverr``. A read of ``STATUS`` or of a counter fetches
the value from the clk_sym domain and holds ``apb_pready`` low until the value
is back, for three to five wait states (see Registers). Every other access
completes in its first access cycle. ``apb_pready`` is low while ``rst_apb_n``
is asserted and at the first three ``clk_apb`` edges after its release, so an
access whose setup phase falls in reset or in the first two cycles after it
completes at the fourth edge, unless it reads ``STATUS`` or a counter. Such a
read waits for the exchange with the clk_sym domain that follows the reset and
is then fetched, since that domain keeps its values: with its setup phase in
the reset or at one of the first five ``clk_apb`` edges after the release, it
completes at the 13th edge after the release at the latest (the 10th or 11th
in simulation, where every synchronizer resolves at once), and from the sixth
edge on it takes three to five wait states. ``apb_pslverr`` is high for an address
that is not in the register map, and for a write to a read-only register, which
then has no effect.

Registers
---------

Offsets are bytes. Fields not named read as zero.

======= ================ ====== ========== ===============================================
Offset  Name             Access Reset      Fields
======= ================ ====== ========== ===============================================
0x000   ``ID``           RO     0x44540001 block identifier and version
0x004   ``LINE_CTRL``    RW     0          bits 3..0 enable of line 0..3, bits 7..4 low
                                           power of line 0..3
0x008   ``RETRY_LIMIT``  RW     2          bits 2..0: replays allowed for one DTU, 0 to 7
0x00C   ``DRAM_BASE``    RW     0          bits 31..21: base of the four DRAM rings
                                           (2 MiB aligned), written only while every
                                           line is disabled and its flush has finished;
                                           in force in the clk_sym domain only once
                                           every line is off and flushed
0x010   ``STATUS``       RO     0          bit 0: configuration in force in the clk_sym
                                           domain; bits 7..4: gate enable of each line
0x100   counters         RO     0          line k at 0x100 + 0x20 k, see below
======= ================ ====== ========== ===============================================

Every line has these counters, 16 bits each, wrapping, cleared only by the
reset of the domain that counts them:

====== ================ ===========================================================
Offset Name             Counts
====== ================ ===========================================================
0x00   ``ADMIT_PKTS``   packets admitted
0x04   ``DROP_PKTS``    packets dropped at admission
0x08   ``DTUS``         DTUs closed
0x0C   ``REPLAYS``      replay requests written into the memory request queue
0x10   ``EXPIRED``      entries retired from a full window without acknowledgement
0x14   ``FAILED``       DTUs retired at the retry limit
0x18   ``ACK_DROPS``    ack words dropped (line disabled or in low power, or no bit
                        in the window)
0x1C   ``AXI_ERRORS``   error responses on B or R for the line
====== ================ ===========================================================

A read of ``STATUS`` or of a counter sends a request to the clk_sym domain
through a toggle handshake. The addressed value is sampled there after the
access has started and returned to the read data register. The request needs at
most four ``clk_sym`` periods (37.7 ns) to be answered, counting one edge for a
synchronizer that resolves late, so the answer changes before the second
``clk_apb`` edge of the access. Two synchronizer edges and the edge that
registers the read data follow, and one more edge covers a late synchronizer,
so the access takes at most five wait states. While ``rst_sym_n`` is asserted
such a read returns zero. It completes without wait states when its setup phase
comes at least two ``clk_apb`` cycles after the assertion, and with at most two
wait states otherwise. After the release it still completes without wait states
and returns zero for up to three ``clk_apb`` cycles, and from the sixth cycle on
it is fetched. In between it does either, and a fetched read takes at most five
wait states.

Word formats
------------

DTU header (word 0 of every DTU, on the lanes and in DRAM):

========== ======================================================================
Bits       Field
========== ======================================================================
63..56     SID
55..48     L - 1
47..37     payload bytes: bytes of the byte stream in this DTU, padding excluded
36..26     end offset: byte offset, counted from the first payload byte, just past
           the last trailer that ends in this DTU; 0 when none does
25..24     line
23..0      time stamp: ``rx_sym_start`` count when the DTU opened, low 24 bits
========== ======================================================================

Packet trailer, in the byte stream after each packet: two bytes, low byte
first, bits 10..0 the packet's length in bytes, bit 15 set when it was aborted.
Padding bytes are zero.

Descriptor (256x32 SRAM word, one per SID):

========== ======================================================================
Bits       Field
========== ======================================================================
31..29     retry count
28..21     L - 1
20..0      DRAM address bits 31..11
========== ======================================================================

Where requests meet
-------------------

================================ ================================================
Resource                         Outcome
================================ ================================================
Staging write slot               framer writer first; a writer refused three
                                 write slots running gets the next one
Staging read slot                mapper only
Descriptor port A                retry write-back first, new descriptor next cycle
Descriptor port B                replay pipeline only
Memory request queue             one write per cycle, from edge 9 of the pipeline
Window merge against pick        both in one edge on one entry: the merge sees the
                                 flags before the pick; a NACK on an entry being
                                 picked is ignored because the entry is marked
Window merge against close       an entry taken in the two edges before the
                                 merge is not merged
Ack and written event            independent flags, both take effect
Ack word against retirement      the head passes retired entries one a cycle;
                                 an ack word takes the head as it stands when
                                 the word is sampled, so a SID that the head has
                                 not yet passed counts as in the window
AXI write bursts                 round robin over the lines' DRAM queues
AXI replay bursts                round robin over lines whose burst fits
Ingress FIFO head                the head word waits for its line; other lines wait
================================ ================================================
