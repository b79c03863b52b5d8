Protocol models
===============

The retransmission protocol and the replay pipeline of dtu_tx are checked with
two Murphi models, written for rumur. Both are explicit-state models at the
smallest size at which requests collide. ``make model`` generates the C
verifier of each, compiles it (``cc -O2 -mcx16``), runs it with four threads and
fails when a model reports an error, gives no verdict or runs past five minutes.
The target runs outside CI. Slots of a queue or a table that hold nothing are
undefined, so that idle contents do not multiply the states.

Each fix that a model needed is a boolean constant at the top of its file.
Clearing one of them reproduces the counterexample described below.

Message model
-------------

``model/retransmission.m`` holds one line as a set of atomic messages:

- DTU close, which takes a window entry, retires the head of a full window as
  expired, writes the descriptor and queues the DRAM write and the new send,
- DRAM write landing and its B response (written),
- mapper start of a new DTU and of a replay (replay ring first),
- upstream interval start (covered),
- ack word over a range of SIDs with any mix of ack and NACK bits, including
  SIDs outside the window and SIDs of an earlier lap,
- pick, retry check with retirement at ``RETRY_LIMIT``, replay read issue and
  replay data returned into the replay ring.

Every message is checked against the state of the entry it names. A message
for an entry in the wrong state, or for a newer DTU with the same SID, is an
error. A ghost lap bit is carried with every DTU, in DRAM and in the
descriptor, so that an old DTU and a newer one with the same SID can be told
apart. Nothing in the design reads it.

======================= ======= ==============================================
Size                    Value   Reason
======================= ======= ==============================================
SIDs                    4       wraps within a few closes
window                  3       a full window expires while replays are open
``RETRY_LIMIT``         2       one replay, one further replay, one failure
bits in an ack word     1 to 2  ranges that straddle the window edge
DRAM writes outstanding 4       the largest count that is safe (below)
new-DTU ring            4 DTUs  the largest count that is safe (below)
request queue           2
replay reads in flight  1
replay ring             2 DTUs
======================= ======= ==============================================

It explores 984,177 states in about 165 s.

The checks are:

- ownership: a pending entry has exactly one replay in the pick register,
  request queue, reads in flight or replay ring, and every replay there belongs
  to a pending entry of the same lap. Resend and pending are never both set.
- one replay read per accepted NACK, and a descriptor retry count equal to the
  replays requested for that DTU,
- data: the written flag is set only by the DTU's own B response, a replay read
  finds its own DTU in DRAM, and a replay sends the DTU of its entry,
- order: new DTUs are sent in SID order,
- no replay read before the DTU's write has completed,
- deadlock: whenever work is outstanding some internal message is enabled, and a
  quiescent state is reachable from every state (rumur ``liveness``).

The model leaves out timing, the slot table, word counts and burst lengths, the
symbol plan (the mapper may send at any time), disable, flush, low power and
resets, ``EXPIRED``, ``FAILED`` and ``ACK_DROPS`` counting, and AXI error
responses. Ack words are arbitrary, so the far end is not modelled and an ack
may acknowledge a DTU that was never sent.

Pipeline model
--------------

``model/replay_pipeline.m`` advances the whole pipeline of "Ack to replay
request" by one ``clk_sym`` edge per rule. It holds the South input register,
the decoded ack word, the window flags, the first-level candidate registers,
the registers of edges 5 to 8 with the retry count, the descriptor SRAM (read
old data on a read during a write), the request queue of each line, the round
robin pointer and the gate enable flops. Regional flops (window flags and
candidates) change only at an edge that their gate lets through. A window
merge, pick or retirement presented to a closed region is an error. Replay
starts from the mapper are held on the shared side until the gate is open.

Line 0 can change between quiet (enabled, no downstream symbol), a downstream
symbol and low power at any edge. Line 1 stays quiet. A replay request leaves
the queue and is sent as one step, which sets covered, so that a DTU can be
marked again as early as possible.

========================= ======= ============================================
Size                      Value   Reason
========================= ======= ============================================
lines                     2       round robin and shared pipeline collide
entries per line          2       two groups of one entry
``RETRY_LIMIT``           1       one replay, then failure
request queue             2       1 to show the overflow below
ack words                 \-      one every second edge
========================= ======= ============================================

It explores 2,601,666 states in about 80 s.

The checks are:

- one accepted NACK gives exactly one request or one failure, and the pick
  never takes an entry that is not marked,
- the retry count captured at edge 8 equals the descriptor's count after every
  earlier write-back, so it never skips or repeats,
- no merge, pick or retirement reaches a closed region, and the request queue
  never overflows,
- an ack word that marks one entry while nothing else is in flight and the
  line's queue has room gives its request at edge 9 exactly,
- deadlock: the pipeline has no stall other than the queue credit, so the model
  checks that a line that is not in low power and has a marked entry, a held
  event or an entry in edges 2 to 8 keeps its gate open at the next edge.

The pipeline model leaves out groups of more than one entry (three entries in
groups of two ran past the time limit), the acknowledgement bits, closes and
expiry, the new descriptor on port A, written events (every entry starts
written and covered), disable and flush, and more than two lines.

Findings
--------

Each finding is written as a proposed rule for the specification. The bench
run or assertion that each counterexample became is given in the table at the
end.

Double pick of one NACK
~~~~~~~~~~~~~~~~~~~~~~~

The mask of edge 4 compares candidates with the registers of edges 5 to 8. The
entry that the second level selects in the same edge is not yet in the edge-5
register, and its resend flag is cleared only by that edge, so the next
candidate register names the same entry again. Trace, line 0 with one entry
NACKed and nothing else in flight: ack word (edge 1), decode (2), merge (3),
first level (4), pick of SID 0 (5), the new candidate is SID 0 again, pick of
SID 0 at the next edge, which finds the entry pending and not marked.

Proposed rule: the second level takes no candidate whose entry is held in edges
5 to 8 of the same line. The first-level mask stays, so that a group can offer
its next entry.

Request queue overflow
~~~~~~~~~~~~~~~~~~~~~~

A line can have as many entries pending as its window holds, and the pipeline
does not stall, so edge 9 can find the line's request queue full. The committed
model has a queue as deep as a line's window and cannot show this. It appears
with ``QUEUE_DEPTH`` set to 1 and ``QUEUE_CREDIT`` cleared. Trace: NACK of SID 0
on line 1 (edge 1), NACK of SID 1 on line 1 two edges later, both picked two
edges apart, and the second request reaches edge 9 while the first is still in
the queue because payload_store has not taken it.

Proposed rule: the second level selects a line only when the line's request
queue has room for one more request after every request of that line in edges
5 to 8.

Gate closes on a marked entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the enable conditions read literally, a quiet line's gate closes at the
edge after the merge, because no ack word is left in edges 1 and 2 and no pick
has started. The marked entry then waits for the line's next downstream symbol,
and the 9-edge bound is lost. Trace: NACK for line 0 (edge 1), an idle edge
(edge 2), a NACK for line 1 (edge 3, when line 0's merge takes effect). The
gate of line 0 closes with its entry marked.

Proposed rule: a pick in progress includes an entry of the line that is marked
for resend.

Low-power entry during a pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable requires that the line is enabled and not in low power, so the gate
closes at the boundary even while the line has a word or a pick in edges 2 to
8. The frozen window keeps a stale first-level candidate, and when the line
wakes the second level picks an entry that is already pending. A retirement at
edge 8 into the closed region would be lost as well. Trace: NACK of SID 0 on
line 0 in a symbol period, picks while line 0 enters low power, then line 0
returns to quiet and the stale candidate is picked after its request has been
sent.

Proposed rule: the gate also stays open at a disable or low-power boundary
until the line has no ack word in edge 2 and nothing in edges 5 to 8.

Pending entry leaves the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry that is pending can be retired, by an ack bit or by expiry at a full
window, while its replay is in the pipeline, the request queue, the reads or the
replay ring. After the SIDs wrap, a newer DTU takes the same SID, the same
descriptor and the same DRAM slot, and the old replay's retry check, read and
mapper start reach the newer DTU. Trace at a window of 2: close SID 0 and 1,
both written and sent, upstream interval start, NACK of SID 0, pick of SID 0,
close SID 2 (SID 0 expires while pending), close SID 3, close SID 0 of the next
lap. The retry check of the old pick then finds the new DTU 0 and its
descriptor.

Proposed rule: a pending entry leaves the window only when its replay is sent
or it fails at the retry limit. An ack bit for a pending entry is kept in the
entry and retires it when its replay starts. A close that finds the window full
with a pending head waits until the head's replay has started. This qualifies
the statement that a full window never stalls the line. The wait lasts until
the replay is sent, which can be one symbol period or more. The cost is one flop
per entry for the held ack.

SID reuse against writes and new sends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The B response names its DTU by SID. With five DTUs closed and not yet written
in a SID space of 4, the B of the old DTU 0 sets the written flag of the newer
DTU 0, which can then be read back before its own write has completed.
Likewise, with five DTUs closed and not yet sent, the mapper's start of the old
DTU 0 marks the newer DTU 0 as sent. The checks hold with four of each, so a
line must never have 256 or more DTUs closed and not yet written, nor 256 or
more closed and not yet sent. The new-DTU ring (768 words) holds at most 48
DTUs, so the second bound holds by construction.

Proposed rule: the framer waits while the line's DRAM queue is full, and the
DRAM queue with the writes in flight holds fewer than 256 DTUs of one line.

Decisions
---------

These choices are not settled by the specification. The models assume them.

=================================== ===========================================
Question                            Decision in the models
=================================== ===========================================
written event target                the B of a DTU's header names its SID, and
                                    sets written on the entry with that SID
second-level group choice           lowest group with a candidate in the
                                    selected line
replay start for an entry that      ignored when the entry has left the window
left the window                     (only without the pending rule above)
descriptor read during a write      port B returns the old word, and the
                                    capture of edge 7 takes the write-back of
                                    edge 8, or of the edge before, for the same
                                    line and SID
replay start held at a closed gate  held on the shared side and counted as an
                                    event that opens the gate
=================================== ===========================================

The forwarding from the write-back to the descriptor capture never acts in the
pipeline model once the pick masks are in place. A DTU is marked again only
after its replay is sent, well after its write-back. The forwarding is kept
because it costs little and covers a mask fault.

Counterexamples as tests
------------------------

Runs are those of the testbench (doc/verification.rst). Runs and assertions
not yet there are marked as to be added.

================================== ============================================
Counterexample                     Bench run or assertion
================================== ============================================
double pick of one NACK            run ``replay_request`` (one replay read per
                                   NACK), and assertion ``a_pick_marked`` in
                                   ``rtx_sched`` (a selected candidate's entry
                                   is marked), to be added
request queue overflow             run ``nack_burst`` (a whole window of one
                                   line NACKed while AR is held off), and
                                   assertion ``a_queue_room`` in ``rtx_sched``
                                   (edge 9 never writes a full queue), both to
                                   be added
gate closes on a marked entry      run ``replay_request`` with the NACK sent
                                   to a line without a downstream symbol in
                                   the current or next period, checking the
                                   9-edge bound, to be added to that run
low-power entry during a pick      run ``gates`` with line 2 entering low
                                   power while a NACK of it is in edges 2 to
                                   8, and assertion ``a_region_transfer`` (a
                                   merge, pick or retirement is presented only
                                   with the gate enable high), to be added
pending entry leaves the window    run ``pending_expire`` (pending entries
                                   acknowledged and expired while the SIDs
                                   wrap, replayed headers checked against the
                                   reference model), to be added
SID reuse against writes           run ``write_stall`` (B responses held off
                                   until the DRAM queue is full), and
                                   assertion ``a_written_once`` in
                                   ``ack_window`` (a written event finds its
                                   entry not yet written), to be added
================================== ============================================
