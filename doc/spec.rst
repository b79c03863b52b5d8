dtu_tx specification
====================

dtu_tx is the downstream DTU framer and retransmission scheduler of a four-line
G.fast distribution-point unit. Packets from the Ethernet switch are packed into
DTUs for each line, every DTU is written to DRAM, and DTUs that the far end does
not acknowledge are read back and sent again ahead of new ones. Each line's
outgoing DTUs wait in a staging SRAM until the symbol mapper sends them to the
encoder. The block is built on IHP SG13G2 as one flat level with eight SRAM
macros, in two configurations that differ only in the size of the ack window
(``dtu_tx`` and ``dtu_tx_w64``, see "Ack window"). Ports, registers and word formats are given in the interface
specification.

Clocks and resets
-----------------

============ ============ ================ ==========================================
Clock        Period (ns)  Reset            Contents
============ ============ ================ ==========================================
``clk_sym``  9.435        ``rst_sym_n``    everything not listed below
``clk_pkt``  8.000        ``rst_pkt_n``    ingress input registers, write side of the
                                           ingress FIFO
``clk_mem``  7.500        ``rst_mem_n``    AXI4 master, the clk_mem sides of its FIFOs
``clk_apb``  20.000       ``rst_apb_n``    APB register file
============ ============ ================ ==========================================

The four clocks are asynchronous to each other. Every reset is active low, is
asserted asynchronously and is released through a ``reset_sync`` in its own
domain. Every crossing uses ``sync_bit``, a handshake built on it, or
``cdc_fifo`` (Gray-coded pointers, two-flop synchronizers). A reset reaches
another domain only through that domain's synchronizers, never as the
asynchronous reset of its flops.

A symbol period is 2208 ``clk_sym`` cycles (211.968 MHz / 2 / 48 kHz). The block
follows ``rx_sym_start`` and generates no symbol timing of its own. It counts
the cycles between two ``rx_sym_start`` pulses (up to 4094, a longer period
counts as unknown, and ``rst_sym_n`` clears the count) only to expect the next
one, which admission uses (see "Admission before a symbol"). One 64-bit word per
``clk_sym`` cycle is 6.783 Gb/s.

Units
-----

============== ========= ================ ==================================================
Unit           Region    Clock            Function
============== ========= ================ ==================================================
ingress        shared    clk_pkt, clk_sym input registers, ingress FIFO, admission, steering
dtu_framer x4  line      clk_sym (gated)  input buffer, byte packer, DTU header, DRAM queue
staging x4     line      clk_sym (gated)  1024x64 SRAM, slot table, two rings, readback buffer
sym_mapper x4  line      clk_sym (gated)  lane output, DTU start events, close request
ack_window x4  line      clk_sym (gated)  ACK_WINDOW entries in flops, merge, first-level pick
ack_decode     shared    clk_sym          South ack registers, line check, alignment
rtx_sched      shared    clk_sym          pick, descriptor port, retry count, gate enables
payload_store  shared    clk_sym, clk_mem DRAM write bursts, replay reads, readback steering
sym_timer      shared    clk_sym          symbol boundaries, downstream schedule, words
apb_regs       shared    clk_apb, clk_sym registers, counters, configuration transfer
============== ========= ================ ==================================================

The line units of line N sit in instance ``u_lineN`` of ``line_region``, clocked
by the output of the regional gate ``u_line_gateN``. Four descriptor SRAMs
(``sram_256x32``) sit in the shared region beside ``rtx_sched``.

Normal operation
----------------

Ingress and admission
~~~~~~~~~~~~~~~~~~~~~

Words on the West stream are registered on ``clk_pkt`` and written into one
asynchronous FIFO of 16 entries. Each entry holds the data, the number of valid
bytes (1 to 8, from ``pkt_keep``, which must be contiguous from byte 0 and may
be partial only on the last word), the last flag and the line. The clk_sym side
pops up to two words per cycle, both of one line, and writes them into that
line's framer input buffer (16 words). Two words per cycle use the ratio of
1.18 between ``clk_pkt`` and ``clk_sym``, so that partial last words cost no
throughput.

A packet is admitted or dropped at its first word. It is dropped, and counted in
``DROP_PKTS``, when its line is disabled or in low power, or when the line
cannot take a packet of the maximum size. The line can take one when the free
space of its new-DTU ring, less the words held in its framer input buffer and
packer and the padding still to be written, is at least 200 words (1522 bytes
and the two-byte trailer in 191 words, plus DTU headers), or up to 205 words
for DTUs shorter than 26 words, which need more headers. Between two symbols
of the line the words that its next symbol reads first count as free space as
well, under the rule of "Admission before a symbol". Ring words are taken one
at a time as they are written (the header's word when the DTU opens), not
reserved for a whole DTU. A packet of more than 191 words (1528 bytes) is cut
after its 191st word: the rest of its words are discarded and the framer closes
it as aborted.

Every word of a dropped packet is discarded at the head of the ingress FIFO,
up to two a cycle, through its last word. The block cannot make the switch
send those words sooner, so a dropped packet leaves the West stream at the
rate that the switch gives its line, and no word of that line reaches the
framer until it has passed. A line offered *r* words per cycle is without
input for *P* / *r* cycles while a packet of *P* words is dropped: 695 cycles
for a 191-word packet at *r* = 0.275, which is a line of 552 words a symbol
offered 1.1 times that, or 0.31 of a symbol period.

The switch may interleave lines word by word. A line whose input buffer is full
holds the head of the FIFO, which stops ingress for every line. Sustained full
rate therefore needs the switch to interleave lines, so that no line receives
more than 3/8 word per cycle for long (see "Write budget"). This is an interface rule
(interface specification) and a known limit (design review).

Admission before a symbol
~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of a period a line that is offered more than its rate holds a full
ring, because its lane reads nothing between its symbols. Its next symbol is
about to free up to 552 words, but a packet that arrives then finds less than
200 words of room. Were it dropped, the line would have no input for up to
695 cycles of that symbol. That period would then bring 607 - 191 = 416 words
against the 552 that the lane sends, and the following symbol would start
with about 430 words in the ring, of which only whole DTUs can be sent. With
256-word DTUs its last DTU is then whole too late, and the lane sends idle
words at the end of that symbol.

Between two symbols of a line (the mapper has no word left to send in the
current one), the line therefore also takes a packet when both of these hold:

- The free space, counted as above, plus *N* is at least 200 words, where *N*
  is the number of words that the line's next symbol reads from whole DTUs of
  the new-DTU ring: the smaller of the whole unsent words in that ring and the
  words of the next symbol. *N* is 0 when the next period has no symbol for
  the line, and while any replay of the line is under way (a DTU marked for
  resend, picked, read back, whole in the replay ring or being sent), because
  replays are sent first and free no word of the new-DTU ring.
- The words that the packet can bring before that symbol's reads begin fit in
  the free space now. A line receives at most 3/8 word per cycle beyond what
  its 16-word input buffer covers (see "Write budget"). With *t* cycles to the
  expected start, the free space *F* must satisfy 8 (*F* - 16) >= 3 *t*. The
  block expects the next start one period after the last, once the last two
  periods, counted in ``clk_sym`` cycles from ``rx_sym_start`` to
  ``rx_sym_start``, were of one length. Until then (after ``rst_sym_n``,
  from the third pulse on), after a period of another length, and once the
  expected start has passed, no packet is admitted on *N*.

From the first read slot after ``rx_sym_start`` on, the mapper reads one word
of the new-DTU ring in every read slot, half a word per cycle, and the framer
writes at most one word in every write slot, which is no faster. The room of
the *N* words therefore appears at least as fast as the packet can be written.
An admitted packet waits for ring room, and while it waits its line's full
input buffer holds the ingress FIFO head and stops every line, in these
cases, which are known limits (design review, cases F1, F3, F4 and F6):

- ``rx_sym_start`` comes later than one period after the last, or not at all.
  The wait lasts until it comes. The interface rule is that the pulses come
  every 2208 cycles, in periods without a downstream symbol too.
- An acknowledgement marks a DTU of the line for resend after the decision.
  The replay is sent first, and the wait lasts until the counted words are
  read, in the line's next symbol at the latest.
- An allocation word between the decision and the start makes the next
  symbol shorter than the counted reads. The counted words are then read in
  the line's next symbol. The rule is judged for the allocation in force at
  the decision.
- The line is disabled or put in low power at that start. The symbol of that
  period is still sent, because a symbol's words are set by the line's state
  before the boundary, and the packet is cut at the boundary as the
  specification says ("Disable and low power").

A packet is dropped between symbols only when *H* > 567 + *N* (562 + *N* for
DTUs shorter than 26 words), where *H* is the ring's words counted as above,
or when the second condition fails. Take a next symbol of *W* words, with no
replay under way and the start expected. If *N* < *W*, *N* is all the whole
unsent words of the new-DTU ring, and *H* - *N* is the open DTU (at most 255
words), a closed DTU whose header is still to be written (at most 256), the
input buffer and packer (at most 19) and read words not yet freed (a few). In
the first case *N* is therefore *W*: the ring already holds whole DTUs for
every word of the next symbol, and that symbol sends no idle word however long
the dropped packet lasts.

A lane can still send idle words in these cases:

- The start is more than 8 (*F* - 16) / 3 cycles away, at most 488 cycles
  for *F* below 200, and the dropped packet lasts longer than that.
- *N* is 0 because a replay is under way or the start is not expected (the
  first periods after ``rst_sym_n``, a period of another length), and the
  packet is dropped on the room rule alone.
- A packet is dropped while a symbol is being sent (*N* is 0 then), which
  leaves the line without input for up to 695 cycles. The framer then pads its
  open DTU (see "Symbol plan and mapper") under the room rule of a close, so
  the rest of that symbol and the next one depend on the line's input after
  the drop.
- A symbol of more words than the ring holds whole at its start must have its
  last DTUs written while it is sent, and a drop during it can leave them late
  (lane 3 of the testbench's workload run, 708 words a symbol, see the
  verification document, "Start states").

Framing
~~~~~~~

A DTU is L words long, where L is the line's DTU length from its last allocation
word (16 to 256, ``rx_alloc_dtu_words``). A new L takes effect at the next DTU
that is opened. Word 0 is the header and words 1 to L-1 carry payload bytes.
The payload of a line is one byte stream across its DTUs. Every packet is
followed in that stream by a two-byte trailer that holds its length in bytes,
with bit 15 set for an aborted packet. Bytes are in little-endian order within
a word, as on the West port.

The framer packs up to eight bytes per cycle into payload words and writes them
to the new-DTU ring of staging and, in the same order, to the line's DRAM queue.
A DTU opens with its first payload byte. The header is written last, to the
DTU's first word in staging and as the last entry of its DRAM queue, because it
holds the number of payload bytes and the end offset of the last packet, which
are known only at the close. When the line asks for a close (see Symbol plan)
and the DTU holds at least one payload byte, the rest of the DTU is filled with
zero bytes, which the header's byte count excludes. A close request applies to
the DTU open at that moment only. Padding takes the packer for two cycles a
word or more (8/3 while the readback takes one write slot in four), so the
framer declines a close while a packet of the line is arriving,
or when the padding would leave less than 200 words of room in the ring and
the new symbol frees fewer words than it takes. Each DRAM queue entry holds up
to two payload words, and the queue has 8 entries. SIDs are given in order,
modulo 256, starting at 0 after a reset or a flush of the line. The time stamp
is the count of ``rx_sym_start`` pulses since ``rst_sym_n`` when the DTU opened.

At the close the framer hands the DTU (SID, L) to the line's ack window and,
through ``rtx_sched``, to the descriptor SRAM. ``payload_store`` writes the
payload to DRAM in bursts of at most 8 beats and then the header as one beat.
The DTU's DRAM address is ``DRAM_BASE + line * 512 KiB + SID * 2 KiB``. The
clk_sym domain takes a new ``DRAM_BASE`` into force only while every line is
off and flushed; one that reaches it earlier waits until every line is.

Descriptors
~~~~~~~~~~~

Each line has a 256x32 two-port SRAM indexed by SID. Port A writes, port B
reads. A descriptor holds the DRAM address (in 2 KiB units), L and the retry
count (interface specification). Port A has two writers: the retry write-back of the
replay pipeline, which wins, and the new descriptor of a closed DTU, which waits
one cycle when it loses. Both never name one SID in one cycle, because a SID is
picked for replay only after its DRAM write has completed.

Staging and the slot table
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line has one 1024x64 single-port SRAM. Words 0 to 767 are the new-DTU ring
and words 768 to 1023 the replay ring. Access follows a fixed table of four
slots that repeats every four cycles. Slots 0 and 2 are mapper reads and are
never given to a writer, so that the mapper's timing does not depend on
traffic. Slots 1 and 3 are writes. In a write slot the framer wins over the
readback writer, except that a writer that was refused three write slots
running gets the next one. This follows the fixed display and system slots of
the MCD212 (MCD212 reference, "DRAM arbitration") and the Agnus rule that
releases the bus after three unsatisfied cycles (Agnus reference, "The 68000
and chip RAM").

One line can therefore send at most 0.5 words per cycle, and the four lines
together at most 2, above the required 1. A readback word is moved from the
line's readback buffer (8 words) into the replay ring in a write slot.
``payload_store`` issues a replay burst for a line only when the burst fits in
both the readback buffer and the replay ring, counting the words already in
flight, so the shared readback path never waits on one line.

Write budget
~~~~~~~~~~~~

A symbol period of 2208 cycles gives each line's staging 1104 write slots.
Every word that a lane sends was written once, by the framer (payload, header
and padding) or by the readback (replayed DTUs), so over a period a line's
writes equal the words its lane sends, at most 1104. The slots suffice on
average, and the priority only decides which writer waits for a while. Under
the refused-three rule, while both writers ask in every write slot, the loser
gets one slot in four and the winner three.

====================== ============================ ============================
Write slot winner      Framer while both ask        Readback while both ask
====================== ============================ ============================
readback               1/8 word per cycle, 276 a    3/8 word per cycle, 828 a
                       period                       period
framer (this build)    3/8 word per cycle, 828 a    1/8 word per cycle, 276 a
                       period                       period
====================== ============================ ============================

The readback can run ahead of the mapper only by the 256 words of the replay
ring, so one run of replays holds the losing writer to its floor for at most
256 readback words, and after that the readback follows the lane as it sends
replays.

With the readback first, those 256 words take 683 cycles, during which the
framer writes at most 85 words. A line whose input arrives at *a* words per
cycle fills its 16-word input buffer after 16 / (*a* - 1/8) cycles, 65 cycles
for line 3 of the workload run (708 words a symbol, offered 1.15 times that,
so *a* = 0.37), and then holds the ingress FIFO head. From then on the West
stream moves only as fast as that framer drains. With line 3 sending 32% of
the stream's words, the four lines together get 0.125 / 0.32 = 0.39 words per
cycle for the remaining 618 cycles, against the 1.15 words per cycle offered,
and every other line receives 34% of its input. A line whose open DTU needed those words runs out of whole DTUs (lane 2
sent 41 idle words in one period of that run).

With the framer first, a line's framer writes at least 3/8 word per cycle
whatever its readback does. A line that receives at most 3/8 word per
cycle therefore never fills its input buffer because of a replay, and never
holds the ingress head for that reason, apart from a packet admitted before
a symbol when an acknowledgement asks for a replay after the decision (see
"Admission before a symbol"). The framer's floor counts written
words, and every input word costs a little more than one: a header in each DTU
of L words (L / (L - 1)), and a two-byte trailer for each packet. For DTUs of
256 words and packets of 1522 bytes the factor is 1.005, for DTUs of 16 words
and 64-byte packets 1.10. The bound on a line's input is an interface rule: no
line may receive more than 3/8 word per cycle divided by that factor for longer
than its input buffer covers, which is 0.34 word per cycle (2.31 Gb/s) in the
worst case of 16-word DTUs and 64-byte packets.

The cost falls on replays. The 256-word replay ring holds only one DTU of more
than 128 words, so replays of long DTUs go one at a time: the readback fills
the ring behind the mapper while the mapper sends the replay before, and the
next replay starts at the lane's next DTU boundary once it is whole. While the
framer asks in most write slots, and above all while it pads, the readback of a
256-word DTU takes about a period, and a line whose symbol reads end before the
replay is whole sends it in the next period. The replays that one
acknowledgement asks for must all start before the next one (verification
document, "Far end"). Five 256-word replays of one line after one
acknowledgement take at least 5 x 2048 = 10,240 cycles at the readback's floor,
more than the four downstream periods (8,832 cycles) of the testbench's frame,
and even four can miss it when the framer asks in every slot. Three take
6,144 cycles at the floor, but one long replay at a time, each sent only once
it is whole, comes to about one a period, and the frame then has no room for
the memory's round trip (a line has one 8-beat burst in flight, and the next
is issued only when the readback buffer is empty) or for a cut in the line's
symbol words. With the admission before a symbol the framer asks in more
write slots, and at two of 99 random starts of the testbench's workload run
three replays asked by one acknowledgement (256-word DTUs on a 300-word line,
242-word DTUs on a line just cut to 200 words) went out in the fourth period
after it, after the next acknowledgement (verification document, "Start
states"). The rate that holds with margin is two replays of 256-word DTUs per
line in a frame of four downstream periods (4,096 cycles at the floor against
8,832), for a DRAM whose first read beat follows AR within 40 clk_mem cycles
(300 ns). At 60 clk_mem cycles and more it is missed. The testbench's far end asks for more at some random starts.

Symbol plan and mapper
~~~~~~~~~~~~~~~~~~~~~~

``sym_timer`` registers the South timing inputs. At each ``rx_sym_start`` it
shifts the next period's schedule into the current one and takes the new next
one: for each line, whether it has a downstream symbol, and whether that symbol
is the RMC symbol. A line's words for a symbol are ``rx_alloc_rmc_words`` for
the RMC symbol and ``rx_alloc_data_words`` otherwise, capped at 1104.

In a period with a downstream symbol of a line that was enabled and not in
low power before that ``rx_sym_start``, the mapper of the line sends exactly
that many words on its lane, one in every read slot from the first slot 0 after
``rx_sym_start``, with ``sym_start`` on the first. It sends the words of DTUs in
order: first the DTU that was in progress at the end of the last symbol, which
continues in this one, then whole DTUs of the replay ring, then whole DTUs of
the new-DTU ring. A DTU is started only when all its words are in staging. When
none can be started the mapper sends an idle word (``sym_idle`` high, data
zero), so idle words fall only between DTUs. A DTU may span symbols, so that a
cut in the line's rate never leaves a DTU that no longer fits.

At each ``rx_sym_start`` after which the line has a downstream symbol, the line
compares the words of whole unsent DTUs in staging with the words of that
symbol. When they are fewer and the framer holds an open DTU, the framer is
asked to close it, so that a single packet on an idle line leaves within two
symbol periods. A close that is declined is not kept, so a packet that
arrives across ``rx_sym_start`` waits for the next symbol's request.

While the whole DTUs in staging hold fewer words than the lane still sends in
this symbol and in the line's next one (none when the next period has no
downstream symbol for the line), and the line's current packet is being
dropped at ingress, the framer also pads its open DTU, under the same room rule
as a close request. No word of the line reaches the framer before the dropped
packet's last word. A pad of up to 255 words takes 510 cycles or more, though,
longer than a short dropped packet lasts, and a packet admitted behind it
waits with its first 16 words in the input buffer and the rest at the ingress
FIFO head, which holds every line. This is a known limit (design review, case
E1). Without it, a line offered more
than its rate drops packets at their first word while its ring is above the
admission limit, and its lane runs out of whole DTUs while the dropped packet's
words pass. The next symbol counts as well, because a dropped packet of 191
words passes in about 700 cycles at 0.28 words per cycle (552 words a symbol
offered 1.1 times), which can outlast this symbol's reads, and the next period
must then begin with whole DTUs for its symbol. Counting only this symbol left
three random starts of the bench run ``oversubscribed`` with periods that began
with too few whole words, after a packet dropped late in the period before.

When the mapper starts a DTU it reports the SID to the ack window, marked new
or replay.

Ack window
~~~~~~~~~~

Each line has ACK_WINDOW entries in flops. The RTL takes 48 to 96 in steps of
16, and two blocks are built from it:

================ ============ ==============================================
Block            ACK_WINDOW   Groups of 16 in the first level of the pick
================ ============ ==============================================
``dtu_tx``       48           3
``dtu_tx_w64``   64           4
================ ============ ==============================================

The planned size is 64. ``dtu_tx`` uses 48, which was chosen when the first
synthesis gave 128,107 cells at 64 against the first plan's estimate of
32,000, and release 1.2 keeps it. In that synthesis 64 cost about 2% more
cells than 48. ``dtu_tx_w64`` is the same RTL with 64 entries, and its top is
generated from that of ``dtu_tx`` by ``rtl/derive.sh``, which changes only the
module name and the default of ACK_WINDOW. The size decides how much of a
downstream interval a line protects (see "Window protection").

Entries are taken in order, one for each closed DTU, from a tail pointer, and
the oldest live entry is at the head. An entry holds these flags:

========== ============================================================
Flag       Set when
========== ============================================================
valid      the DTU closed
written    its DRAM write, header included, has completed (AXI B)
sent       the mapper started it, new or replayed
covered    an upstream interval started after it was last sent
resend     a NACK marked it, and it was not picked yet
pending    it was picked for replay and has not been sent again
========== ============================================================

An ack word names a line, the SID of its first bit and a count of 1 to 32 bits.
A bit of 1 acknowledges its DTU, which is retired. A bit of 0 is a NACK. It
marks the entry for resend only when the entry is valid, covered and neither
marked nor pending. The covered rule keeps a DTU whose replay has not been sent,
or was sent after the acknowledgement was formed, from being marked again. Bits
for SIDs outside the window are ignored. An ack word none of whose bits names
a SID from the head's to that of the newest closed DTU is counted in
``ACK_DROPS``, so bits for SIDs that have not closed yet do not count, and every
ack word is counted while the window is empty.

When a DTU closes while the window is full, the oldest entry is retired first
and counted in ``EXPIRED`` if it was not acknowledged. A full window therefore
never stalls the line.

Window protection
~~~~~~~~~~~~~~~~~

The acknowledgement of a downstream interval names the DTUs received whole in
that interval, whose last word was sent in it. It finds all of them in the window only when the
window holds every entry from the oldest of them to the newest DTU closed when
the acknowledgement is merged (edge 3 of "Ack to replay request"). The count is
taken here at full rate, with 28 downstream symbols of 552 words in an interval
(*S* = 15,456 words) and every DTU *L* words long.

Neither this specification nor the interface specification limits the time
from the end of an interval to its acknowledgement, because an ack word may
come in any cycle. The figures assume that the ack word that names the
interval's oldest SID reaches the South pins in the upstream interval that
follows, at the latest three cycles before the ``rx_sym_start`` that begins
the next downstream interval, so that it is merged before the lane reads a
word of that interval.

The entries fall into three parts:

- DTUs that end in the interval. The first of them can have started up to
  *L* - 1 words before the interval.
- DTUs that are closed but not wholly sent when the interval ends, which are
  the DTU that the lane left part-sent and the whole DTUs behind it. A closed
  DTU stays in the new-DTU ring until it is sent, and the ring holds 768
  words. The admission limit keeps 200 words free only until a packet is
  admitted, and a packet admitted before a symbol may fill the rest (see
  "Admission before a symbol"), so closed DTUs can take all 768 words.
- DTUs that close between the end of the interval and the merge, including
  the three edges from the South pins to the merged window. The lane reads
  nothing in the upstream interval and frees no ring word, so these DTUs are
  written into ring words that the second part already counts.

The three parts together span at most *S* + 768 + *L* - 1 words of the line's
stream in whole DTUs, and a line needs

   *E* (*L*) = floor((*S* + 767) / *L*) + 1

entries. With 256-word DTUs, *E* = floor(16,223 / 256) + 1 = 64, reached when
the first DTU sent 255 words before the interval:

=========================================== =======
Part, 256-word DTUs                         Entries
=========================================== =======
DTUs that end in the interval               61
part-sent DTU (161 words left in the ring)  1
whole DTUs behind it (512 words)            2
DTUs closed before the merge                0
Total                                       64
=========================================== =======

A window protects a whole interval when *E* (*L*) is at most ACK_WINDOW, that
is for *L* > 16,223 / ACK_WINDOW. At 64 entries the DTUs must be at least 254
words long, and at 256 words no entry is spare. At 48 they would have to be
338 words long, more than the maximum of 256, so ``dtu_tx`` protects no whole
interval at 552 words a symbol. With 256-word DTUs it protects up to 411 words
a symbol (28 x 411 + 767 = 12,275, below 48 x 256 = 12,288).

Below that length the oldest *E* (*L*) - ACK_WINDOW DTUs of the interval are
retired before the merge and counted in ``EXPIRED``. Their ack bits fall
outside the window and are ignored, so a lost DTU among them is never resent.
*E* (*L*) is a bound, which a line reaches only when its first DTU started
early enough and its ring is full of closed DTUs at the merge.

====== ========= ===================== =====================
*L*    *E* (*L*) Expired, ``dtu_tx``   Expired, ``dtu_tx_w64``
====== ========= ===================== =====================
256    64        16                    0
254    64        16                    0
253    65        17                    1
242    68        20                    4
192    85        37                    21
128    127       79                    63
====== ========= ===================== =====================

An acknowledgement merged after the lane has read *r* words of the next
interval needs floor((*S* + 767 + *r*) / *L*) + 1 entries, because every word
read frees a ring word for a closed DTU. With 64 entries and 256-word DTUs, *r*
may be up to 160 words, which the lane reads in no fewer than 320 cycles of the
first symbol.

The count holds for one line under these conditions, and each of them is a
limit of the protection:

- The line's symbols carry 552 words. In general a line with *W* words a
  symbol needs floor((28 *W* + 767) / *L*) + 1 entries, so 64 entries and
  256-word DTUs protect up to 557 words a symbol, and a line given more of
  the 1104 words of a period expires its oldest DTUs (17 an interval at 708
  words).
- The interval has 28 downstream symbols. Each further symbol adds *W* words
  to *S*.
- The DTU length stays the same through the interval and the ring. A length
  cut near the end of an interval fills the ring with short DTUs, and each
  adds an entry (up to 48 at 16 words).
- The interval spans fewer than 256 SIDs, which needs DTUs of at least 64
  words at full rate. SIDs are counted modulo 256, so with shorter DTUs an ack
  bit for an old SID can fall on a newer live entry of the same SID and
  acknowledge it.

Replays and NACKs use entries as well. A replay keeps the SID and entry of its
DTU, and the window holds only the 64 SIDs from its oldest live entry. At full
rate with 256-word DTUs, the entry of a DTU replayed in the interval after its
loss is retired before the acknowledgement that names the replay, so a replay
that is lost again is counted in ``EXPIRED`` and is not resent, and a
``RETRY_LIMIT`` above 1 has no effect there. A window that is full when an
acknowledgement with several NACKs is merged retires its head at the next
close, which can come before the pick (lowest group first, see "Ack to replay
request") has reached a NACKed head entry. That DTU is then not resent either.
Both cases are limits of a window that is exactly as large as one interval
needs.

The window is checked in the testbench in this case:

- Four lines, each with a symbol of 552 words in every one of the 28 periods
  of a downstream interval (the RMC symbol included) and *L* = 256, for two
  whole intervals, each followed by an upstream interval of at least one
  period.
- Every line offered more than its rate, and every ring holding whole DTUs
  when the first interval starts, so that the interval starts with the first
  word of SID 0. A lane can still send idle words in the cases that "Admission
  before a symbol" lists.
- No DTU resent, each interval acknowledged in runs of up to 32 SIDs from the
  oldest, and the first ack word coming at the latest time assumed above. The
  DTUs that the far end loses are retired at a ``RETRY_LIMIT`` of 0.

The first interval then starts at a DTU boundary and the second 96 words into
SID 60 (15,456 = 60 x 256 + 96), so neither reaches 64 entries:

========= ============== ============== ========== ==================
Interval  DTUs that end  Part-sent DTU  Entries    Expired, ``dtu_tx``
========= ============== ============== ========== ==================
1         SIDs 0 to 59   SID 60         62 or 63   14 or 15
2         SIDs 60 to 119 SID 120        62 or 63   14 or 15
========= ============== ============== ========== ==================

The last entry depends on the ring's fill at the merge, which this
specification bounds but does not fix. A line offered more than its rate stops
admitting at 568 counted words, so its ring then holds 568 to 768 words. The
second whole DTU behind the part-sent one (SID 62, SID 122) is closed only when
the ring holds at least 672 words after the first interval (160 of SID 60 and
512) and 576 after the second (64 of SID 120 and 512). ``dtu_tx`` therefore
counts 14 or 15 expiries per line and interval, which is 28 to 30 per line and
112 to 120 for the four lines, 120 when every ring is full at both merges. The
expired DTUs are the oldest of each interval (from SID 0 and from SID 60), and
each interval's first ack word still names live entries, so ``ACK_DROPS``
stays 0. ``dtu_tx_w64`` needs at most 63 entries in both intervals and counts
no expiry.

Ack to replay request
~~~~~~~~~~~~~~~~~~~~~

From an ack word at the South pins to its replay request entering the line's
memory request queue takes exactly 9 ``clk_sym`` edges when no other pick
competes. The pipeline has no spare stage.

====== ==================================================================
Edge   Register written
====== ==================================================================
1      South input registers of ``ack_decode``
2      decoded ack word (line, ack and NACK vectors aligned to the
       window's entries), broadcast to the four windows; the line's gate
       enable is set in the same edge
3      window merged
4      first level of the pick in each window: the first marked and
       written entry in each group of 16 (three groups at 48 entries,
       four at 64)
5      ``rtx_sched`` selects one line and one group (round robin over
       lines, lowest group of the line), from 12 candidates at 48 entries
       and 16 at 64; the selected SID drives the descriptor read address
6      descriptor SRAM clocked; the entry's resend flag is cleared and
       its pending flag set
7      descriptor word captured beside the SRAM
8      replay request built, retry count checked and written back
9      request written into the line's memory request queue
====== ==================================================================

Both blocks have these nine edges. At 64 entries the merge of edge 3 is the
same logic per entry as at 48, and slot numbers stay 6 bits wide, so only the
fan-out of the decoded word and of the slot decoders grows. Edge 4 adds a
fourth group beside the other three, and edge 5 selects from four groups of
each line instead of three. The timing of both edges at 64 is shown by the
timing runs of ``dtu_tx_w64`` itself.

A candidate of edge 4 whose entry is held in edges 5 to 8 of the same line is
masked, as is the entry that the window's head left in the cycle before, and the retry write-back of edge 8 is forwarded to a descriptor read of
the same SID, so that one NACK gives exactly one replay read. A DTU whose retry
count has reached ``RETRY_LIMIT`` is not read again. Its entry is retired and
counted in ``FAILED``.

A replay is read only for a DTU whose write has completed, because AXI4 does not
order a read after a write on the other channel. The pick takes only entries
that are written.

The protocol models fixed these rules of the pipeline:

- The second level takes no candidate whose entry is held in edges 5 to 8 of
  the same line, and selects a line only when the line's request queue has
  room for every request of that line in edges 5 to 8.
- A marked and written entry, an ack word in edges 1 to 3 and a pick in edges 5
  to 8 each keep the line's gate open, the last two also across a disable or
  low-power boundary, so the 9-edge bound holds on a quiet line and no
  first-level candidate is left stale.
- An entry may retire (acknowledged or expired) while its replay is in flight.
  The replay then completes and is sent, which the far end discards as a
  duplicate. Its DRAM slot and descriptor stay the DTU's own because a SID is
  reused only after 256 further closes, and far fewer can close before the
  replay is sent: the new-DTU ring holds at most 48 DTUs, and the mapper sends
  a whole replay DTU ahead of new ones.
- A written event names its SID, and at most the 16 words of the DRAM queue and
  the bursts in the write path are unwritten at once, so an old B response never
  meets a newer DTU with the same SID.

Payload store and AXI4 master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the clk_sym side, ``payload_store`` moves write bursts from the four DRAM
queues into the crossing to ``clk_mem``: payload data through a FIFO of 16
words, and each burst's command (address, length, line) through a FIFO of 8
entries, written in the same edge as the burst's last word. The master issues
AW only once the whole burst is visible to the ``clk_mem`` side, and streams W
straight from the data FIFO. Up to two bursts' AW may be issued ahead of their
W. All writes and reads of a line use AXI ID equal to the line number, so
responses of one line return in order.

Replay requests wait in one queue of 4 entries per line. Bursts of at most 8
beats are issued round robin over the lines whose next burst fits (see Staging).
Read data returns through a clk_mem to clk_sym FIFO and is steered by AXI ID to
the line's readback buffer. The last word of a replayed DTU is marked, so that
the replay ring counts whole DTUs. A replay is read in address order from its
first word, and a line's replays are read and sent in the order of their
requests. B responses return through the same kind of FIFO. The B of a DTU's
header beat sets the entry's written flag.

Regional clock gates
~~~~~~~~~~~~~~~~~~~~

Each line region is clocked through ``clk_gate`` (a latch-based integrated gate
with a test enable) whose enable is a flop in ``rtx_sched``. The enable flop
resets to 1, so that every region is clocked while ``rst_sym_n`` is asserted
and its flops take their reset whatever their state at power-up. The enable is high
when the line is enabled and not in low power, and any of these holds:

- the line has a downstream symbol in the current or the next period,
- an ack word for the line is in the pipeline, or a pick, a replay burst, a
  readback word or a DRAM queue burst of the line is in progress,
- an ingress word for the line is waiting,
- the line's framer, staging or mapper has work in progress,
- an event for the line is held on the shared side (below),
- the line is being flushed after a disable, or is closing an aborted packet.

Two rules keep transfers whole across the gate:

1. A transfer from the shared side into a region (a word, an event, a pop) is
   presented only in a cycle in which the region's enable flop is high, so that
   the next edge reaches the region. Otherwise it is held on the shared side.
2. A region's outputs are register values that the shared side may read at any
   time. Events out of a region are handshakes whose acknowledge is a transfer
   under rule 1, or free-running counts.

The mapper drives ``sym_valid`` and ``sym_start`` low at its last open edge, so
a closed gate never leaves a lane valid. In mode shift ``test_mode`` forces
every gate open.

Special cases
-------------

Disable and low power
~~~~~~~~~~~~~~~~~~~~~

``LINE_CTRL`` enables a line and puts it in low power. A change takes effect at
the next ``rx_sym_start``. At that boundary the ingress discards the rest of an
open packet of the line through its last word, and the framer closes that
packet as aborted (trailer bit 15) and pads the open DTU. The gate stays open
until that is done and until every replay burst in flight for the line has been
written into staging. On disable, the line is then flushed: framer, window,
staging pointers, mapper and the line's queues in ``payload_store`` are cleared,
the SID restarts at 0, and the gate closes. A line enabled again before its
flush has finished stays disabled until the first boundary after the flush.
Ack words and ingress packets of a disabled or low-power line are dropped and
counted. No replay burst is issued for a line that is off. Readback words of
bursts already in flight are still written into staging. On disable the flush
then clears the queued replay requests and the rest of the replay being read.
A line in low power keeps them, and its replay reads go on when it returns.
The flush waits until the line's DRAM queue has been written, so a line whose
writes are held back stays off until they are written. A line enabled at a
boundary sends its first symbol in the period after that boundary.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while its own domain is in reset. A reset of
one domain alone flushes both sides of every FIFO that it touches, through the
other side's synchronizers, and the interface stays not ready until both sides
are out of reset.

============== =============================================================
Reset alone    Effect
============== =============================================================
``rst_pkt_n``  ``pkt_ready`` low. The ingress FIFO is flushed. A packet that
               was open on any line is closed by the framer as aborted
               (trailer bit 15), and the framer pads the DTU that holds the
               end of that trailer at once, without the room rule of a close
               request. Only bytes of the line's next packet that have
               already reached the packer, at most 8, can come between the
               trailer and the padding. ``pkt_ready`` also falls within
               three ``clk_pkt`` cycles after ``rst_sym_n`` is asserted, and
               words taken in that time are discarded with the rest of the
               FIFO.
``rst_sym_n``  All line state, windows, queues, SIDs and symbol timing are
               cleared. The clk_sym sides of every FIFO are flushed and the
               other sides flush through their synchronizers. The rest of a
               packet that was open at the West port is discarded through
               its last word, so the switch must go on sending it and must
               not start a new packet in its place. The clk_mem side
               finishes every burst whose AW it has issued, with zero data
               for words that the flush removed, drops a burst whose AW it
               has not issued, and discards responses that predate the
               reset. Every line's allocation returns to 0 words a symbol
               and L = 64 until the line's next allocation word. The lines
               stay disabled until ``apb_regs`` has sent the configuration
               again.
``rst_mem_n``  Must be asserted only together with the AXI slave's reset.
               The master drops everything. A DTU is never marked written,
               and so never replayed, when its header burst was outstanding
               at the reset, or when any write burst of its line was
               outstanding while the DTU was being written. Such a DTU
               leaves its window when it is acknowledged or expires. A
               replay whose header had not reached staging is read again
               from its first word after the release. One whose header had
               reached staging gets zero words for the beats that the reset
               lost, and the rest of it is read after the release, so the
               replay ring stays aligned to whole DTUs.
``rst_apb_n``  Registers return to their reset values and are sent to the
               clk_sym domain again, so every line is disabled. The lines
               write what they hold at the ``DRAM_BASE`` in force until
               every line has been flushed, and the reset value of
               ``DRAM_BASE`` comes into force only then. Counters in the
               other domains are kept: a read of one or of ``STATUS`` whose
               setup phase falls in the reset or just after it waits until
               it can be fetched (see Interface, "North: APB3").
============== =============================================================

After any reset ``apb_regs`` sends every configuration register to the clk_sym
domain again, and the lines stay disabled until it has. An APB write completes
without waiting for the other domains.

SIDs restart at 0 after ``rst_sym_n``, as after a disable, while the far end
may still acknowledge DTUs sent before the reset. Ack words that reach the
block after the reset are decoded against the new window, so one that names
old SIDs can acknowledge or mark new DTUs of the same SIDs, up to a whole
window. The chip must hold or discard the far end's acknowledgements until
the line is enabled again, as it must after a disable.

Scan
----

Every flop is on a scan chain. Chains never mix clocks, hold at most 600 flops
and are stitched by location within a region. The chain count is set from the
first synthesis, and fixes the width of ``scan_in`` and ``scan_out``. No chain
ends on the first stage of a synchronizer. In mode shift every clock runs at 25
MHz, ``test_mode`` and ``scan_en`` are high, and every clock gate is open.
