dtu_tx verification
===================

The top-level testbench ``dtu_tx_tb`` drives every port of ``dtu_tx`` from the
interface specification (doc/interface.rst) and judges what comes out against a
reference model written from the specification (doc/spec.rst). The design
stands once, as ``dut``, with the default ``ACK_WINDOW`` of its top. The bench
reads nothing inside it. Scan inputs, ``scan_en`` and ``test_mode`` are held
at 0.

Configurations
--------------

The same bench checks both blocks built from the RTL. The define
``DTU_TX_W64`` makes it instantiate ``dtu_tx_w64`` and sets the window of the
reference model (``ACK_WINDOW`` in ``dtu_ref_pkg``) to 64.

============== ========== ================== ============== ================================
Block          Window     RTL list           Bench define   Sign-off design
============== ========== ================== ============== ================================
``dtu_tx``     48         rtl/files.f        none           design.json
``dtu_tx_w64`` 64         rtl/files_w64.f    ``DTU_TX_W64`` designs/dtu_tx_w64.json
============== ========== ================== ============== ================================

``make bench`` builds and runs ``dtu_tx``, and ``make bench DESIGN=dtu_tx_w64``
the derivative, each in a build folder of its own (``build/tb/DESIGN``). Both
design descriptions list the same twelve runs. The window enters the runs in
three places: the far end's lower bound on ``EXPIRED``, the SIDs of
``single_packet``, and the expiries that ``full_rate`` expects. Every other
expectation is the same at both sizes.

Structure
---------

=================== ==================================================================
File                Contents
=================== ==================================================================
``dtu_ref_pkg.sv``  reference model: packet contents, the byte stream of each line,
                    dtu bookkeeping, the far end that acknowledges, error reporting
``pkt_source.sv``   West stream: packets per line, interleaved at most 8 words at a
                    time, or each packet whole before the next, each line paced to
                    its symbol rate plus a surplus
``south_driver.sv`` TDD frames, ``rx_sym_start`` with the next period's plan,
                    allocation words and ack words
``lane_monitor.sv`` East lanes: symbol framing, dtu decode, words per period
``axi_slave.sv``    DRAM model with burst checks and per-SID read counts
``apb_master.sv``   APB3 accesses and register checks
``dtu_tx_tb.sv``    clocks, resets, the design and the runs
=================== ==================================================================

The four clocks run at their own periods from unrelated start phases. The
``clk_sym`` period comes from ``+period_ns`` (9.435 ns by default). Every reset
falls 0.1 ns after time 0, ahead of the first clock edge, so that it acts on a
random start as well, and outputs are judged only after reset has acted.
``rst_sym_n`` is released last, after the register file has been read with the
clk_sym domain still in reset. Inputs driven from a task change 1 ns after
their clock edge, never at it. Every run starts with the register checks, then
writes ``DRAM_BASE``, ``RETRY_LIMIT`` and ``LINE_CTRL``, waits for ``STATUS``
bit 0 and starts the frames. A TDD frame has four downstream symbol periods and one upstream period
of 2208 cycles each. The first downstream symbol of a frame is the RMC symbol.
Allocation words for every line are sent once before the first frame and again
ahead of every frame.

Packets carry their own identity. Bytes 0 and 1 hold the packet's sequence
number on its line, and every other payload byte is a hash of line, sequence
number and index that never equals the low byte of its own index. The model
can therefore parse each line's byte stream with one byte of lookahead, tell an
abort trailer from payload, and find dropped packets as gaps in the sequence.

Checks in every run
-------------------

East lanes:

- a lane carries words only in a period whose plan gave the line a symbol,
  starts with ``sym_start`` within 24 cycles of ``rx_sym_start``, never in two
  consecutive cycles, and carries exactly the symbol's words
  (``rx_alloc_rmc_words`` or ``rx_alloc_data_words``, capped at 1104)
- ``sym_valid`` and ``sym_start`` are low while ``rst_sym_n`` is asserted, and
  on each lane until the first period after the reset whose plan gives the line
  a symbol
- idle words have zero data and fall only between dtus
- a dtu whose SID is the next one in order is new: its line field, length, byte
  count, padding (zero), end offset and time stamp are checked, and its payload
  continues the line's byte stream, which must equal the admitted packets in
  order, each followed by its trailer
- any other SID is a replay, which must have been lost at the far end and must
  equal the first sending word for word
- a line that ``LINE_CTRL`` disables or puts in low power at an
  ``rx_sym_start`` sends the symbol of that period and nothing after it, even
  where ``rx_sym_down`` still announces the line, and a line enabled again
  sends the symbols announced from its return boundary on, starting at SID 0
  after a disable

The time stamp must not fall, must not exceed the bench's count of
``rx_sym_start`` pulses, and must not precede the arrival of the packet that
holds the dtu's first byte. An aborted packet is accepted only after an event
that allows one (low power, disable or a reset).

AXI slave:

- INCR bursts of size 3 and at most 8 beats, aligned, inside one 2 KiB slot,
  all strobes set, ``wlast`` on beat ``awlen`` + 1 and nowhere else
- the address is ``DRAM_BASE`` + line × 512 KiB + SID × 2 KiB, and the ID is
  the line
- a header is one beat at offset 0, names the slot's line and SID, and follows
  exactly L - 1 payload words
- a read names a slot whose header write has had its B response, and stays
  inside the dtu
- W is never offered ahead of its AW, no channel changes its payload or drops
  valid before the handshake, and ``wvalid`` stays high from the first beat of
  a burst to its last, because AW is issued only once the whole burst has
  crossed to the clk_mem side
- at most two bursts have been accepted on AW without any of their W beats
- no AR for a disabled line later than 32 ``clk_sym`` cycles after the
  ``rx_sym_start`` that disabled it, which leaves time only for a burst already
  on its way to the clk_mem side
- a write burst whose W was not complete when ``rst_sym_n`` was asserted, or
  whose AW came within 16 ``clk_mem`` cycles after the reset, may carry zero
  data, so its beats and its slot are not judged
- no valid is offered while ``rst_mem_n`` is asserted or in the first
  ``clk_mem`` cycle after it
- an error response to a write burst accepted before ``rst_sym_n`` predates
  the reset and is not counted in ``AXI_ERRORS``, whenever it is given

APB: register reset values, ``pslverr`` for addresses outside the map and for
writes to read-only registers (which then have no effect), and unnamed fields
read as zero. Wait states are judged on every access:

=================================== ===========================================
Access                              Wait states
=================================== ===========================================
read of ``STATUS`` or a counter     3 to 5
the same with ``rst_sym_n`` held    0 when the access starts at least three
through the access                  ``clk_apb`` cycles after the assertion,
                                    otherwise at most 2, and the data is zero
any other read, and every write     0
read of ``STATUS`` or a counter     any, but complete by the 13th ``clk_apb``
set up in ``rst_apb_n`` or at the   edge after the release
first five edges after it
any other access during             any, and ``apb_pready`` must stay low while
``rst_apb_n``                       the reset is asserted
=================================== ===========================================

A fetched value is sampled at most four ``clk_sym`` periods after the access
starts (its setup edge), so an event sampled at the South pins later than that
must not be in the value read.

A read during which ``rst_sym_n`` changes is not held to a count. Accesses
start at least five ``clk_apb`` cycles after ``rst_apb_n`` is released, and
fetched reads at least 20 ``clk_sym`` cycles after ``rst_sym_n``, so that the
reset synchronizers have let go, except the reads of ``reset_apb`` that are set
up in ``rst_apb_n`` or just after it on purpose. The bench's wait-state rule
would misjudge a fetched read set up in the first five ``clk_apb`` cycles after
``rst_sym_n`` is released, which may return zero at once, and no run makes one.

Reset values: ``STATUS`` and all 32 counters read zero while ``rst_sym_n`` is
held at the start of every run and in ``reset_sym``, and the counters read zero
again once it is released. ``STATUS`` bit 0 is not judged after the release,
because the time at which the configuration is in force again is not
specified, and neither are the gate bits in ``reset_sym``, where the lines are
enabled again. After every other reset the counters are kept, and ``STATUS``
bit 0 must rise again.

West: ``pkt_ready`` is low while ``rst_pkt_n`` is asserted, from the fourth
``clk_pkt`` edge after ``rst_sym_n`` is asserted while it stays asserted, and
in the first ``clk_pkt`` cycle after either ends.

At the end of every run the bench stops ingress, raises every line to 1104
words per symbol with no upstream period until the lanes fall quiet, and reads
all 32 counters. By default each must equal the model's count: packets seen
(delivered or aborted), packets missing from the stream, new dtus, replays,
expected failures, ack words it sent to be dropped, and error responses it
injected.

Far end
-------

At every upstream interval, 64 cycles after ``rx_tdd_up`` rises, the model
acknowledges every dtu that was completely received since the last interval,
new ones in runs of up to 32 SIDs and each replay in a word of its own. A run
marks dtus lost at random, by SID or by the symbol period they were sent in.
A lost dtu below the retry limit must be replayed before the next interval.
One at the limit is counted as an expected failure and must not be read again.
The replay of a dtu that was acknowledged while it was being read is checked
like any other and then discarded as a duplicate, without an answer.

Runs
----

Each run is selected with ``+test=NAME``. A failing run prints ``BENCH FAIL``
and ends through ``$fatal``, so that the simulator's exit status is non-zero. A
passing run ends with ``BENCH PASS`` as its last line.

================= ========================= ===============================================
Run               Design review finding     What it does and checks
================= ========================= ===============================================
workload          R1, R5 (load), D1         lines at 300, 552, 648 and 708 words per data
                                            symbol (352, 552, 652 and 652 per RMC symbol),
                                            dtus of 256, 242, 200 and 256 words, mixed
                                            packets of 64 to 1522 bytes at 1.15 times each
                                            line's rate, 4% of dtus lost, retry limit 3;
                                            lane 1 carries no idle word in frames 2 to 4
                                            and some dtus span symbols; in frame 5 line 1
                                            is cut to 200 words per symbol with its
                                            242-word dtus staged, and must go on with no
                                            idle word in the three symbols after, which
                                            complete three dtus or more, one of them new,
                                            and at least two that span symbols; line 2
                                            cut to 600 words by an allocation word
                                            sampled with ``rx_sym_start``, whose symbol
                                            must carry 600 words, and back to 648 and 652
                                            one cycle after a later start, whose symbol
                                            must still carry 600; SIDs 5 and 7 of line 3
                                            lost at every sending up to the retry limit
oversubscribed    R1                        line 0 offered twice its rate, the others 1.1
                                            times theirs: lines 1 to 3 carry no idle word
                                            in frames 2 and 3, line 0 drops packets, and
                                            ``DROP_PKTS`` matches the gaps in its stream
gates             R2, D2                    line 2 (128-word dtus) into low power and back:
                                            at the boundary a packet of 1522 bytes is held
                                            after 40 words, one replay of the line is
                                            being read and a second NACK was sampled about
                                            three edges earlier; the packet must end
                                            aborted with its other 151 words taken at the
                                            port, lines 0 and 3 must each take 200 words
                                            or more meanwhile, and both replays are read
                                            once and sent after the line returns; line 3
                                            disabled in the middle of its symbol and
                                            enabled again, line 1 with sparse packets and a
                                            symbol in one of three periods so its gate
                                            closes and reopens in traffic, acks and losses
                                            reaching line 1 while its gate is closed, one
                                            ack word to line 2 in low power (counted in
                                            ``ACK_DROPS``), ``STATUS`` gate bits polled;
                                            then line 2 in low power and line 3 disabled
                                            again while ``rx_sym_down`` announces both,
                                            with ack words for them sampled together
                                            with ``rx_sym_start``: both lanes silent after
                                            the boundary's symbol, the words counted in
                                            ``ACK_DROPS``
full_rate         window protection         four lines at 552 words in every symbol,
                                            256-word dtus, intervals of 28 downstream
                                            symbols and one upstream period, staging full
                                            of whole dtus before the first; retry limit
                                            0, every second dtu of each interval from
                                            its 20th lost and retired without a replay,
                                            ``FAILED`` read after each acknowledgement
                                            and an ack word for the newest lost SID then
                                            dropped (``ACK_DROPS``); the first ack word
                                            of every line sampled 6 to 3 cycles before
                                            the next interval's ``rx_sym_start``, the
                                            rest back to back after it; no idle word in
                                            the two intervals;
                                            ``EXPIRED`` and ``ACK_DROPS`` of each line
                                            equal to a model of the window driven by the
                                            header writes on AXI and the ack words at the
                                            pins, and ``EXPIRED`` within the
                                            specification's 14 to 15 per interval at 48
                                            entries, 0 at 64
replay_request    R4, D4, ack to request    frames of two downstream periods; one NACK sent
                                            three times and once more 20 cycles later gives
                                            exactly one replay read of the dtu, inside the
                                            bound below; the same dtu lost again is read
                                            once more, then fails at the default retry
                                            limit of 2; a dtu of line 1 acknowledged once
                                            the first AR of its replay has been seen and
                                            before its last R beat, whose replay must still
                                            be sent once, intact, and never read again; two
                                            NACKs to line 3 (128-word dtus) in an upstream
                                            period with no symbol of the line in it or the
                                            next, no ingress and its gate seen closed in
                                            ``STATUS``, whose first AR must meet the same
                                            bound; one ack word outside the window
                                            (``ACK_DROPS``); one B and one R error
                                            response (``AXI_ERRORS``); a second ack word
                                            outside the window, sampled more than four
                                            periods after a read of ``ACK_DROPS`` starts,
                                            is not in the value read
common_loss       R5                        dtus of 128 words, everything sent in one
                                            downstream period lost on all four lines,
                                            replays complete before the next upstream
                                            interval
single_packet     R6                        one 64-byte packet on an idle line leaves
                                            within two symbol periods; then lines 1 and 3
                                            with 16-word dtus of one 118-byte packet each
                                            (SIDs for 48 entries, *W* in general): an ack
                                            word from line 1's newest SID 46 (*W* - 2)
                                            running 31 SIDs past its window leaves the
                                            unanswered SID 22 live, so that its NACK is
                                            replayed; line 1's SID 48 (*W*), lost while the
                                            B of its header is held, is not read until the
                                            B is given; line 3 sends 44 dtus (*W* - 4)
                                            after an interval that empties its window, all
                                            of them are lost (entries 42 to 47 and, past
                                            the wrap, 0 to 37), and each must be replayed
                                            exactly once
short_dtus        R3, R7, E10               65-byte packets on every line at full ingress
                                            rate, lanes full in frames 2 and 3; then
                                            mixed packets at 1.1 times the rate, and each
                                            line's dtu length cut from 256 to 16 words
                                            once 64 words of a 1522-byte packet of the
                                            line are taken at the port; 16-word dtus fill
                                            the window, lanes stay full in frames 5 and 6
                                            and ``EXPIRED`` is at least the model's bound;
                                            the length raised back to 256 words in the
                                            same way; after each change the byte stream is
                                            intact, no lane carries an idle word in that
                                            frame, dtus of the new length follow those of
                                            the old one, and at most 767 / *L* + 1 dtus of
                                            the old length *L* start after the allocation
                                            word (the open one and those whole in the
                                            768-word ring)
reset_pkt         R8                        ``rst_pkt_n`` alone in mid-traffic, a first
                                            word waiting at the port through the reset,
                                            a packet open on every line: each line has one
                                            cut packet, at most 8 bytes follow its trailer
                                            before the padding, and line 3's next packet,
                                            offered with 567 words held while the cut dtu
                                            is padded, is delivered
reset_sym         R8, R9                    ``rst_sym_n`` alone, with packets open in the
                                            block but none waiting at the port: ``STATUS``
                                            and counters read zero during and after the
                                            reset, all lines restart at SID 0 without new
                                            register writes, an allocation and an ack word
                                            in the first cycle after, write bursts cut by
                                            the flush exempt from the burst checks; B
                                            responses held from 100 cycles before the
                                            reset until 20 cycles after it, all errors
                                            and none counted
reset_mem         R8                        ``rst_mem_n`` with the AXI slave's reset, while
                                            no replay read is outstanding and a line-1
                                            write burst is half pushed: line 0's dtu,
                                            written before, is replayed once, line 1's
                                            cut dtu is never read back, and every word
                                            that a line-1 burst given on AW after the
                                            reset writes into the cut dtu's slot is the
                                            word the lane sent; then every line's newest
                                            dtu lost, its replay read after 1500
                                            ``clk_mem`` cycles, and ``rst_mem_n`` 100
                                            cycles after the last line's first AR: every
                                            replay must be sent whole in the four
                                            downstream periods after the reset
reset_apb         R8, R9                    ``rst_apb_n`` alone 700 cycles into a period
                                            at 1.1 times each line's rate, with a write
                                            waiting at the port, which must not complete
                                            in the reset: registers back to reset values,
                                            counters kept, every AXI address at the base
                                            in force before the reset until the lines are
                                            flushed; then, once ``STATUS`` shows them off,
                                            a new ``DRAM_BASE`` and the lines enabled, with
                                            only the new base allowed; after the traffic,
                                            49 resets of 60 to 200 ns, each with one read
                                            of ``ADMIT_PKTS``, ``DROP_PKTS`` (lines 0 and 3)
                                            or ``STATUS`` set up in the reset or at edge 1
                                            to 7 after it: the counters' kept values, zero
                                            gate bits, each read fetched (3 or more wait
                                            states)
unleaved          D3                        the workload's allocations and dtu lengths,
                                            mixed packets at 1.15 times each line's rate,
                                            no losses, every packet sent whole before the
                                            next one of any line starts; the usual checks,
                                            and no word of another line inside a packet
                                            at the West port; the rate is only a figure
axi_errors        counter width             16-word dtus at 640 words per symbol on every
                                            line and every B response an error, until
                                            each line has had 4200 or more; ``AXI_ERRORS``
                                            must then equal the errors given, modulo 2^16
line_off          disable and low power     600 words per symbol, 256-word dtus, frames of
                                            two downstream and two upstream periods, one
                                            dtu lost per line and read back 1800
                                            ``clk_mem`` cycles a burst, line 1 disabled and
                                            line 3 put in low power 100 cycles later and
                                            both enabled four periods on: no AR for line 1
                                            past the burst in flight, line 1 back at the
                                            first boundary with SID 0, every other replay
                                            sent; the same loss with reads of 100 to 1500
                                            cycles and lines 2 and 3 put in low power;
                                            then 500 words, 128-word dtus, packets of 500
                                            to 1522 bytes, ``awready`` held low and line 1
                                            disabled 1000 cycles into a period
================= ========================= ===============================================

In ``reset_pkt``, ``reset_mem`` and ``reset_apb``, ``STATUS`` bit 0 must read
1 again after the reset.

The replay request bound follows the specification's pipeline. The ack word is
sampled at edge 1 and its request enters the queue at edge 9, 8 periods later.
Three more ``clk_sym`` edges are allowed for the queue read and the write into
the clock-crossing FIFO, and four ``clk_mem`` edges for the phase, the two
synchronizer stages and the AR register. The first AR must follow the ack word's
sampling edge within 11 × 9.435 ns + 4 × 7.5 ns = 133.8 ns, with ``arready``
held high. It is applied to the first NACK of ``replay_request`` and to the
NACKs to its quiet line.

Window protection at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``full_rate`` follows the case of the specification ("Window protection").
The interface allows an ack word in any cycle, so the run sends each
interval's acknowledgement as late as the specification's figures assume:
the first ack word of the last line is sampled 3 cycles before the
``rx_sym_start`` of the next interval, and those of the other lines in the 3
cycles before it. The bench checks these times at the pins. Its window model
takes an entry at each dtu's header write on AXI, which follows the close by
a few cycles, retires entries up to the last SID of each ack word two edges
after its sampling, and retires the oldest entry into ``EXPIRED`` when a close
finds the window full. No dtu closes within hundreds of cycles of an
acknowledgement in this run, so the order of those events is not in doubt.

``RETRY_LIMIT`` is 0 in this run, and every line loses the odd SIDs from 19
to 59 and from 79 to 119 (42 dtus). Each is retired at its pick and counted in
``FAILED``, and the lanes carry the same words as without the losses. The
oldest 16 dtus of an interval are not lost, because at 48 entries up to 15 of
them expire before the merge and their NACKs would be ignored. 400 cycles
after each acknowledgement the bench reads ``FAILED`` and ``ACK_DROPS`` of
every line and sends each line one ack word for its newest lost SID. Every
entry up to that SID must have been freed, so the word lies below the head
and must be dropped. An entry that was picked but not freed keeps the head
below it and takes the word instead. These two words are the only ack words
of the run that are dropped. At 64 entries the first interval's
losses sit in entries 19 to 59, and the second interval's start at entry 15,
the only marked entry of the first group of the pick.

The checks were seen to fail once each. Built for ``dtu_tx`` with the model's
window at 64, the run stops on "line 0 counter 4 is 29, expected 0" and on
"EXPIRED is 29 at full rate, 0 to 0 in two intervals". With every
acknowledgement sent 1000 cycles into the next interval, it stops on the
timing check ("came 2208 cycles before the next interval, not 3").

The run seeds its own packet stream (``+stimulus``, 2 unless given) when it
starts, so that it sends the same traffic from every start state. The sign-off
command's gate runs from random starts then replay the sign-off start's
traffic. As first written, with the stream taken from the start state, the
run failed those gate runs at two random starts on idle lane words, and
``make full-rate-stimuli`` shows why. Over the 30 streams
``+stimulus=1`` to ``30``, at least one lane sends idle words in the two
intervals (6 to 40 words) at 15 streams, the same 15 at both windows (1, 3, 5
to 9, 11, 15 to 17, 19 to 21 and 26). The lines are offered 1.1 times their
rate, so every line drops packets, and a drop can leave the lane short
(review case E1). Streams 3 and 21 (8 idle words on one lane) pass when the
run loses no DTU, so the losses of this run add those two. At six streams of
``dtu_tx`` (1, 5, 13, 19, 24, 27) one line counts one expiry more than the
bench's window model (29 or 30), inside the specification's 28 to 30 for a
line. ``dtu_tx_w64`` counts no expiry at any
of the 30 streams. Both stand as the pending row full-rate-stimuli.

================================ ==================== ====================
Result at the sign-off start     ``dtu_tx`` (48)      ``dtu_tx_w64`` (64)
================================ ==================== ====================
new dtus per line                124                  124
``expired_at_full_rate``         118                  0
specification, four lines        112 to 120           0
``ACK_DROPS`` of each line       2                    2
idle words in the two intervals  0                    0
streams passing of 30            12                   15
================================ ==================== ====================

Length change in a packet
~~~~~~~~~~~~~~~~~~~~~~~~~

Review case E10 is tested in ``short_dtus``. Admission reserves 200 words for
a packet of a line whose dtus are 26 words or longer and 205 for shorter ones,
and decides at the first word, so a cut from 256 to 16 words in the middle of
a packet frames the rest of it in dtus that need more headers than were
reserved. The run makes both changes on every line while a 1522-byte packet
is arriving. At both window sizes the byte streams are intact, the lanes carry
no idle word in the frames of the changes, and the dtus of the old length that
start after the allocation word stay within the bound (2 of 3 at 256 words,
28 to 36 of 48 at 16 words).
With the allocation word sent three periods after the model takes the new
length, the run fails with "7 dtus of 256 words started after the cut to 16
words, at most 3 can" and "119 dtus of 16 words started after the rise to 256
words, at most 48 can".

Figures
-------

========================================= ==================================================
Figure                                    Meaning
========================================= ==================================================
``sym_words_per_kcycle``                  workload: dtu words (new and replayed, headers
                                          included, idle words excluded) on the four lanes
                                          per 1000 ``clk_sym`` cycles over the downstream
                                          periods of frames 2 to 4, before the cut; the goal
                                          is 1000
``oversubscribed_other_words_per_kcycle`` the same over lines 1 to 3 in frames 2 and 3
``oversubscribed_drops``                  packets of line 0 dropped
``gate_reopenings_line1``                 times ``STATUS`` showed line 1's gate reopen
``expired_at_full_rate``                  full_rate: ``EXPIRED`` of the four lines read
                                          at the end, entries retired without
                                          acknowledgement
``packets65_words_per_kcycle``            short_dtus: as ``sym_words_per_kcycle``, frames
                                          2 and 3, with 65-byte packets
``ack_to_read_ps``                        ack word sampled to the first AR of its replay
``quiet_ack_to_read_ps``                  the same for the NACKs to a line without a
                                          symbol in the current or next period
``replay_words_per_kcycle``               replayed words on the four lanes per 1000 cycles,
                                          from the start of the next downstream interval to
                                          the last replay
``replay_cycles``                         cycles that the replays of the lost symbol took
``single_packet_cycles``                  last word of the packet accepted to the end of
                                          its dtu on the lane
``short_dtus_words_per_kcycle``           as ``sym_words_per_kcycle``, frames 5 and 6
``short_dtus_expired_bound_line0``        lower bound on ``EXPIRED`` for line 0
``unleaved_words_per_kcycle``             as ``sym_words_per_kcycle``, frames 2 to 4, with
                                          whole packets
``axi_errors_fewest``                     error responses given to the line that had the
                                          fewest
========================================= ==================================================

Coverage and mutants
--------------------

The twelve runs reach 98.5% of the RTL's lines and 97.0% of its branches.
In run 16 (bench of commit ea3da62) they caught 26 of the 30 mutants drawn
over all modules and 17 of the 20 drawn in control logic of ``dtu_tx``, and 27
and 17 of ``dtu_tx_w64``'s draw. The workload run's allocation word sampled
with ``rx_sym_start`` was added after that run and catches one more control
mutant, so the sign-off command's mutant check of ``dtu_tx`` alone then gave
26 of 30 and 18 of 20. The draw depends on the RTL. The table below gives the
survivors of the draws since release 1.1 with their tests.

The sign-off command takes at most 12 runs, so
``unleaved`` and ``axi_errors`` are not in its list (design.json). To make
room for ``full_rate``, the former run ``packets65`` became the first phase of
``short_dtus``, with its checks and figure unchanged. ``make
bench`` runs these fourteen, ``line_off`` and the fixed starts, and continuous
integration runs ``make bench`` after the sign-off command's checks. The
sign-off command's coverage and mutant figures come from the twelve runs
without ``unleaved``, ``axi_errors`` and ``line_off``, and its count still has
the ``AXI_ERRORS`` mutant as a survivor.

================================================ ===========================================
Mutant                                           Test, or why no run catches it
================================================ ===========================================
bit 12 of a line's ``AXI_ERRORS`` increment      caught by ``axi_errors``
stuck at 0
a synchronizer stage of the AXI data FIFO's      the stage keeps copying the real acknowledge
read acknowledge without reset                   during the reset, so the flush ends two
                                                 ``clk_sym`` cycles earlier, which no rule
                                                 fixes and no port shows
line 1's staging SRAM clocked on the falling     under the fixed slot table every read, and
edge                                             every write before it, gives the same data
                                                 half a cycle earlier, which a simulation
                                                 without delays cannot see
line 3's reserved padding words, bit 3 stuck     caught by ``reset_pkt``. Line 3 has 189-word
at 1                                             DTUs and no symbol until after the reset, so
                                                 its ring holds two closed DTUs and a third
                                                 that the cut packet leaves open. While that
                                                 DTU is padded the ring holds 3 x 189 = 567
                                                 words, the limit, and the line's next packet
                                                 must be delivered. The mutant drops it. Other
                                                 decisions are judged only by the gaps in each
                                                 stream, because the ports do not show the
                                                 ring's fill to a word
the wrap term of ack window entry 9 inverted     caught by ``single_packet``. Every ack word of
                                                 a line then retires entry 9, so a NACK of the
                                                 DTU in that entry is never replayed. Line 3
                                                 loses all 44 DTUs of a window that runs from
                                                 entry 42 through the wrap to entry 37, and
                                                 each must be replayed once. With the mutant,
                                                 SID 57 is replayed 0 times
``hold_last`` of the ingress input register      it is loaded before any valid word and never
without reset                                    read while the register is empty
line 1's mapper ``length_wait`` inverted while   it is read only while a DTU is active and is
no DTU is active                                 set again when one starts. A formal comparison
                                                 of the two mappers from reset (SymbiYosys, run
                                                 once and not kept in the tree) found every
                                                 output equal
the payload data FIFO's write side running       equivalent since the reset mend. The command
during its flush request (``flush_req`` stuck    FIFO flushes in the same cycles, and the writer
at 0 in ``wr_run``)                              offers data only while that FIFO shows no
                                                 flush. A formal comparison of the two FIFOs
                                                 under that condition, from equal start states,
                                                 found them equal (run once, not kept)
``start_q`` inverted in ``sym_timer``'s load of  caught by ``workload``. An allocation word
a line's symbol words                            sampled with ``rx_sym_start`` must set that
                                                 period's symbol, and with the mutant lane 2
                                                 sends 648 words where 600 were due
``chunk_abort`` of line 1 held at 0 after a      caught by ``reset_pkt``. Every line has a
load                                             packet open at the reset, and the DTU that
                                                 holds the end of each cut packet's trailer
                                                 must be padded after at most 8 more bytes.
                                                 With the mutant, line 1's DTU goes on with
                                                 the next packet
the payload store's burst push held off          caught by ``reset_mem``. Lines 0, 2 and 3
                                                 stop with their DTUs open and no symbol, and
                                                 W stops after the first beat of a burst of
                                                 line 1, so that the next burst of line 1 is
                                                 half pushed when the reset comes. The far end
                                                 then loses line 0's open DTU, whose bursts
                                                 were all answered, and the DTU of line 1
                                                 whose burst was cut. Line 0's must be
                                                 replayed once and line 1's never read. With
                                                 the mutant, line 0's is not replayed
================================================ ===========================================

Mutants of the 64-entry window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw of ``dtu_tx_w64`` has three survivors in its own window beside those
of ``dtu_tx``: line 0's decode of retire slot 51 stuck at 0, line 0's
``retire_valid`` stuck at 0 in the kill of entry 53, and bit 0 of the
first-level index of line 2's first group inverted after index 7. The first
two leave a DTU retired at the retry limit in its entry, and the third picks
the entry next to the marked one. The losses of ``full_rate`` catch all three.
With the first two, the ack word for line 0's SID 59 is taken by the window.
With the third, line 2 counts 129 failures where 42 were lost. The table
gives the sign-off command's mutant check on the RTL before the reset and
disable mends. On the mended RTL, run 16 caught 27 of 30 and 17 of 20.

===================== ============ ============
Mutant check          Before       After
===================== ============ ============
all modules           24 of 30     27 of 30
control logic         19 of 20     19 of 20
twelve runs, one core 13.4 s       16.3 s
===================== ============ ============

Mutants of the admission logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutants-admission`` builds each of the 16 mutants of
tests/mutants/admission.txt into a copy of the RTL and puts it through the
22 runs of the bench and through the admission check. The bench alone catches
2 of them, because it judges the decision only by the lanes' idle words and
its ``rx_sym_start`` pulses are always regular. The admission check
(tests/admission/, ``make admission-check``) binds reference models of
``start_due``, ``next_room``, ``room_now``, ``next_admit`` and ``line_room``,
written from the specification ("Admission before a symbol"), into the symbol
timer and every line's mapper and framer, and compares them in every cycle of
every bench run. Unit benches of the three units add the cases the bench never
reaches: late, missing and early pulses, a flush between symbols, a replay
whole in the replay ring, and a ring bound that decides. The check sits outside
the sign-off bench, which must read nothing inside the design. With it all 16
are caught (runs/mutants-admission-release-1.2.rst, generated by
tests/mutants/run.py). Four are caught only in a unit bench: an overdue start
and the first period after reset (``sym_timer``), a replay whole in the replay
ring or still being sent with no word there (``sym_mapper``), and the ring
bound (``dtu_framer``). ``make admission-check-fails`` requires the check to
flag ``rate_quarter``. The admission check and the mutants run outside
continuous integration (about 3 and 25 minutes).

Start states
------------

The sign-off command runs every test from one start (``+verilator+seed+1``),
and on the netlists also from three random starts and from all ones.
``make robustness`` runs ``workload`` and ``oversubscribed`` from that start
and from 98 random starts (``+verilator+rand+reset+2`` with
``+verilator+seed+N``): the 38 of tb/robustness_starts (N of 2, 3, 5, 7, 11,
13, 17, 23 and 30 to 59) and the 60 of tb/robustness_starts_further (N of 4,
6, 8 to 10, 12, 14 to 16, 18 to 22, 24 to 29 and 60 to 99). It also records
``unleaved``'s figure at the sign-off start, and writes a table of figure, idle
words and verdict for each. It runs outside continuous integration, and exits
with an error when any start misses. ``make robustness DESIGN=dtu_tx_w64``
does the same for the derivative. The table is written to
runs/robustness-DESIGN.rst. Its records are runs/robustness-aba3461.rst
and runs/robustness.rst (39 starts), and runs/robustness-release-1.1.rst and
runs/robustness-release-1.2.rst (99 starts), all of ``dtu_tx``.

============================================ ================== ==================
Over the 99 starts                           Release 1.1 RTL    Release 1.2 RTL
                                             (c0008c5)          (d54fe32)
============================================ ================== ==================
``workload`` figure 1000                     97 (999 at seed    98 (999 at seed 90)
                                             47, 998 at 99)
``workload`` run passes                      97 (seeds 46 and   97 (seeds 75 and
                                             54 fail)           76 fail)
``oversubscribed`` passes                    96 (seeds 21, 62   99
                                             and 70 fail)
``unleaved`` figure, sign-off start          802                796
============================================ ================== ==================

On release 1.1's RTL every miss came at the end of a symbol on a line that had
dropped whole packets. In the oversubscribed starts (lane 2 at seed 21, lane 1
at 62, lane 3 at 70) a packet was dropped 14 to 66 cycles before a symbol with
the ring just above the admission limit, the line had no input for the next
500 to 580 cycles, and the symbol after that, followed by a period with no
symbol for the line, began with 280 to 285 words of whole DTUs and an open DTU
that became whole 11 to 25 cycles too late. Release 1.2 admits such packets on
the first reads of the next symbol (specification, "Admission before a
symbol"). The misses that remain have these causes, read from traces of the
changed RTL:

- Seed 90, lane 2 (648 words a symbol, 200-word DTUs): three packets were
  dropped in the first cycles of a symbol of more words than the ring holds
  whole, and the line's last DTU of that symbol became whole 11 cycles late
  (2 idle words). This is the last case of the specification's list.
- Seed 75, line 1: one acknowledgement marked three 242-word DTUs as the run
  cut the line to 200 words a symbol. Two were sent in the next period and the
  third in the fourth, after the next acknowledgement.
- Seed 76, line 0 (300 words a symbol, 256-word DTUs): three replays asked by
  one acknowledgement went out in the first, third and fourth periods after it,
  the last after the next acknowledgement. With one long replay in the replay
  ring at a time and the readback at its floor, about one replay a period is
  sent, which the specification now states ("Write budget").

Each stays listed in signoff/pending (workload-starts, replay-deadline-starts).

The assertion ``a_room_before_symbol`` checks the new rule in every run. With
the old rule put back in ``line_room`` and the assertion kept, ``oversubscribed``
at seed 21 and ``workload`` at the sign-off start stop on it (``Assertion failed
in dtu_tx_tb.dut.u_line0.u_framer.a_room_before_symbol``).

The three starts of ``oversubscribed`` that failed on the RTL of aba3461, and
the five starts that failed on release 1.1's RTL, are fixed cases of the
bench. ``make bench-starts`` runs them, ``make bench`` runs them after its
runs, and continuous integration runs ``make bench`` after the sign-off
command's checks, on a bench build of its own. Each is judged like a run, and the two
``workload`` cases also by a figure of at least 1000. All five of release
1.1's fail on its RTL (``oversubscribed`` with 13, 2 and 11 idle words, the
figure 999 and 998) and pass on release 1.2's.

=========================================================== ============== ==============
Start of ``oversubscribed``                                 RTL of aba3461 RTL of c0008c5
=========================================================== ============== ==============
``+verilator+rand+reset+2 +verilator+seed+11``              fail, lane 3:  pass
                                                            11 idle words
``+verilator+rand+reset+2 +verilator+seed+41``              fail, lane 1:  pass
                                                            11 idle words
``+verilator+rand+reset+2 +verilator+seed+54``              fail, lane 1:  pass
                                                            19 idle words
=========================================================== ============== ==============

The runs ``unleaved`` and ``axi_errors`` draw their own random numbers, but no
draw was added to or moved in the code that ``workload`` and ``oversubscribed``
run. Both give the same FIGURE and NOTE lines at ``+verilator+seed+1`` with
and without the two new runs on one RTL.

The check of ``unleaved`` that no word of another line is sent inside a
packet was run once with a packet source that breaks whole-packet mode (it
moves to another line in three of four words of an open packet): the run
failed with "12032 words of another line were sent inside a packet".

The slot rules of staging are assertions in the RTL (``a_read_slot``,
``a_framer_first``, ``a_refused_three``), checked in every run. With the
readback put back ahead of the framer, ``workload`` stops at the first replay
of line 3 on ``a_framer_first``.

What is not checked
-------------------

- that AW waits until the whole burst is on the ``clk_mem`` side, beyond the
  gap-free W that follows from it
- the data of write bursts finished after ``rst_sym_n``, which may be zero for
  any word
- ``STATUS`` bit 0 between the release of a reset and the resend of the
  configuration, and the gate bits just after ``rst_sym_n``
- that the aborted packet of a low-power entry holds exactly the words taken
  before the boundary, which depends on the ingress FIFO's fill; its bytes
  must only be a prefix of the packet
- a replay read outstanding at ``rst_mem_n`` once its header has reached
  staging, which the specification finishes with zero words; ``reset_mem``
  cuts only replays whose first burst is outstanding
- the replay of a dtu whose write ran across ``rst_mem_n`` on lines other than
  1 (``reset_mem`` cuts a line-1 burst only)
- a line disabled while a replay of it is being read and enabled again right
  after the boundary, as a case of its own; ``line_off`` disables lines during
  replays but enables them again periods later
- the clk_apb side taking ``cfg_hold`` on a false idle while ``cfg_ack``, which
  still resets with ``rst_sym_n``, is low during the reset exchange; the
  clk_sym side takes nothing until the exchange ends, so it is judged harmless
  by reasoning only
- the FIFO write pointers' Gray copies and ``fetch_ack``, which have no reset
  and are unknown at power-up until the first flush or reset exchange ends,
  while the reading side is held stopped; the gate runs start from random
  states and pass
- the admission before a symbol decided to the cycle: the bench judges it by
  the lanes' idle words and the assertion ``a_room_before_symbol``, since the
  sign-off command allows the bench no reference inside the design, and it
  sends ``rx_sym_start`` every 2208 cycles, never late, early or missing
  (design review, cases F1 and F3)
- packets longer than 1522 bytes, which the interface does not allow
- the order of replays ahead of new dtus within a symbol, and the exact cycle
  of a close request
- exact ``EXPIRED`` and ``ACK_DROPS`` values when the window overflows outside
  ``full_rate``, and the packet counters of lines whose staging is flushed by a
  disable or a reset; these are held to bounds
- the admission decision for a packet whose line's dtu length changes after
  its first word, beyond the lanes' idle words and the byte stream (design
  review, case E10)
- the payload count of dtus written across a ``DRAM_BASE`` change or a
  ``clk_mem`` reset, which split a dtu between two slots or cut its bursts
- time stamps beyond the bounds above
- the rate of ``unleaved``, which is only a figure because the design does
  not reach full rate without interleaving
- scan shift and ``test_mode``, which have their own simulation
