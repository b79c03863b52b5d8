Design review
=============

The plan was reviewed before design work began, working from the
requirements and the plan alone. A second review of the plan later added the
cases D1 to D5. Each row gives a failing case, its severity, the fix that the
specification adopted, and the bench run, check or flow run that covers it.
Bench runs are named as in doc/verification.rst.

First review
------------

==== ======== ============================================ ============================================ ================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ================================
R1   high     Whole 191-word frames of one line throttle   The West stream may interleave lines word by bench ``workload`` (unequal
              ingress to the staging write rate of one     word. Per-line framer input buffer of 16     lines), ``oversubscribed``
              line, 0.5 words per cycle, and unequal lines words. A packet is dropped at its first
              hold all four to 54% of the rate.            word when its line cannot take a maximum
                                                           packet.
R2   high     A gate closes while the shared side still    Rules 1 and 2 of "Regional clock gates":     bench ``gates``; pipeline model
              hands the region a word, or a lane stays     every transfer into a region waits for the   (doc/models.rst)
              valid. A disable in mid-symbol leaves        enable, region outputs are registers or
              half-built state.                            handshakes. Disable and low power take
                                                           effect at a symbol boundary, and the gate
                                                           stays open for cleanup.
R3   medium   65-byte packets give 0.90 payload words per  The ingress FIFO delivers two words of one   bench ``short_dtus``
              cycle when the clk_sym side pops one word    line per cycle, and the framer packs up to
              per cycle.                                   eight bytes per cycle from its buffer.
R4   medium   One NACK selects one SID two or three times  The pick masks entries held in edges 5 to 8  bench ``replay_request``;
              through the pick pipeline, and the retry     and the write-back is forwarded. Pending and RTL assertions in ``rtx_sched``;
              limit is multiplied.                         covered flags stop a second mark.            both models
R5   medium   A 16-beat replay burst fills a 2-word        Per-line readback buffer of one burst (8     bench ``common_loss``
              buffer and stalls the shared readback path.  words), space reserved at issue, bursts
                                                           rotate over lines.
R6   high     A lone 64-byte packet waits in an open DTU   At a symbol boundary the line asks the       bench ``single_packet``
              forever, because only whole DTUs are sent.   framer to close and pad its open DTU when
                                                           staging cannot fill the next symbols.
R7   medium   Short DTUs fill a 64-entry window halfway    A full window retires its oldest entry and   bench ``short_dtus``
              through a downstream interval.               counts it. The minimum DTU length for full
                                                           protection is stated.
R8   high     A reset of one domain alone offsets every    AW is issued only with the whole burst on    benches ``reset_pkt``,
              later AXI burst, or loses B responses.       the clk_mem side, issued bursts complete,    ``reset_sym``, ``reset_mem``,
                                                           stale responses are dropped, and an open     ``reset_apb`` with the AXI
                                                           packet is closed as aborted.                 slave's burst checks
R9   medium   rst_sym_n alone resets the configuration     The register file resends the configuration  benches ``reset_sym``,
              shadows while the register file still reads  after any reset, and lines stay disabled     ``reset_apb``
              the programmed values.                       until it has.
R10  medium   16 chains of 600 flops hold fewer flops than Chain count from the first synthesis: 48     ``check-floorplan`` (chain
              the design has.                              chains of at most 600 flops.                 lengths), ``scan-shift``
R11  high     With 5% OCV below the last common point,     One common trunk to a split point beside the ``make clock-trunk`` on the
              gate-output spread and skew exceed their     macro column, symmetric branches, and SRAM   routed database (runs 4 to 6)
              limits.                                      hold met with delay cells only.
R12  medium   The standard cells were under-estimated, so  The outline is recomputed from the first     floorplan utilization check
              the core and channels shrink.                synthesis (see doc/floorplan.rst).           (``check-floorplan``)
==== ======== ============================================ ============================================ ================================

Second review
-------------

==== ======== ============================================ ============================================ ================================
ID   Severity Failing case                                 Outcome                                      Covered by
==== ======== ============================================ ============================================ ================================
D1   high     DTUs that cannot span symbols hang a line    Fixed. A DTU continues into the line's next  bench ``workload`` (DTU lengths
              after a rate cut, and two 242-word DTUs fill downstream symbol, so symbols are filled     that do not divide the symbol)
              only 512 of 552 words.                       exactly and idle words fall only between
                                                           DTUs.
D2   high     Low power in mid-packet blocks ingress for   Fixed. At the boundary the ingress discards  bench ``gates``
              every line, or joins the next packet to the  the rest of the packet and the framer closes
              first words of the old one.                  it as aborted. The gate stays open until
                                                           that and the line's replay bursts are done.
D3   high     Sustained rate needs the switch to           Open. The interface states the rule. A       bench ``unleaved`` (802 words per
              interleave lines; whole 191-word packets of  shared ingress buffer per line of 128 words  1000 cycles with whole packets,
              one line give about 0.55 words per cycle.    or more would need memory that the block     ``+verilator+seed+1``), listed
                                                           does not have.                               as a limitation
D4   medium   A DTU whose replay has not yet been sent is  Fixed. Pending and covered flags: a NACK     bench ``replay_request``;
              marked again by the next ack word.           marks an entry only after an upstream        message model
                                                           interval has begun since it was last sent.
D5   medium   Planning a whole symbol one period ahead     Fixed. No symbol is planned ahead. The       bench ``workload``
              needs more staging than the SRAM holds.      mapper takes whole DTUs as it reads, and the
                                                           gate follows the downstream schedule and
                                                           pending work.
==== ======== ============================================ ============================================ ================================

Third review
------------

The change of the staging write priority to the framer and the padding during
a dropped packet that counts the line's next symbol (specification, "Staging
and the slot table", "Write budget" and "Symbol plan and mapper") were
reviewed before the RTL was changed, working from the requirements and the
changed sections alone. The cases E1 to E11 came out of it.

==== ======== ============================================ ============================================ ================================
ID   Severity Failing case                                 Outcome                                      Covered by
==== ======== ============================================ ============================================ ================================
E1   high     A pad of up to 255 words takes 510 cycles or Open. A line that admitted no packet while   ``make robustness``
              more. A dropped packet can end sooner, and   its framer padded for a drop was tried: 4 of (runs/)
              the next packet of the line then waits       99 random starts missed the workload goal,
              behind the pad and holds the ingress head.   against 2 without it, so it was not
              A close at ``rx_sym_start`` can do the same. adopted. The limit is stated in the
                                                           specification.
E2   high     Five 256-word replays of one line after one  Open. The specification states the rate that far end of the bench, which
              acknowledgement need 10,240 cycles at the    holds with margin, two 256-word replays per  fails a run on a late replay;
              readback's floor, more than four downstream  line in four downstream periods. Three       ``make robustness``
              periods.                                     missed at two of 99 random starts once
                                                           packets were admitted before a symbol
                                                           (release 1.2), and the bench's far end asks
                                                           for more at some starts.
E3   high     A line region whose gate closes while its    Does not hold. The gate also stays open      bench ``gates``
              framer holds input words cannot frame, and   while the framer, staging or mapper has work
              its full input buffer holds the ingress      in progress. The list of the specification
              head.                                        now says so.
E4   medium   The 3/8 word per cycle rule counts input     Fixed in the specification: the bound is     interface rule
              words, but headers and trailers cost writes  divided by the header and trailer factor,
              too (1.10 for 16-word DTUs and 64-byte       0.34 word per cycle in the worst case.
              packets).
E5   medium   A pad may start on ring room that only later Open, part of E1: the packer then waits for  ``make robustness``
              reads free, which holds the packer longer.   the reads.
E6   medium   A symbol of more than the ring's whole DTUs  Open. The close and the padding pad more     bench ``workload`` figures
              asks for a close at every symbol boundary    than they need on long symbols, which costs  (payload delivered)
              between packets, and the padding compares    payload but no lane time.
              against reads beyond what a dropped packet
              can outlast.
E7   low      A close declined because a packet arrives    Stated in the specification. The two-period  bench ``single_packet``
              across ``rx_sym_start`` is not kept.         bound holds for a single packet on an idle
                                                           line.
E8   low      "The line's next symbol" is not defined      Fixed in the specification: none when the    bench ``oversubscribed``
              when the next period has no downstream       next period has no downstream symbol for
              symbol for the line.                         the line.
E9   low      The whole-DTU count leaves out the rest of   Open. It can cause a needless close or pad.  none
              the DTU in progress and requested replays.
E10  low      Admission reserves for the old DTU length    Holds. A cut from 256 to 16 words and a rise bench ``short_dtus`` (length
              when the length changes during a packet.     back, each in the middle of a packet, keep   change phase), both windows
                                                           the payload intact and every lane busy, and
                                                           at most 767 / L + 1 DTUs of the old length
                                                           start after the allocation word.
E11  low      The replay rate depends on the memory's      Stated in the specification. A line has one  none
              round trip, since one burst is in flight.    burst in flight.
==== ======== ============================================ ============================================ ================================

The slot arithmetic (1104 write slots a period, 3/8 and 1/8 word per cycle
under the refused-three rule, 828 and 276 words a period), the figures of the
readback-first case and the admission reserve were worked through and hold.

Fourth review
-------------

The admission before a symbol (specification, "Admission before a symbol")
was reviewed before the RTL was committed, working from the requirements and
the changed sections alone, with the RTL read only to see whether a case can
happen. The cases F1 to F7 came out of it, and the specification and the RTL
were changed for F1, F2, F4, F5, F6 and F7 before the commit.

==== ======== ============================================ ============================================ ================================
ID   Severity Failing case                                 Outcome                                      Covered by
==== ======== ============================================ ============================================ ================================
F1   medium   rx_sym_start late, early or missing. A       Early pulses fixed in the RTL: a start is    none (the bench's pulses are
              packet admitted on a period's length waits   expected only after two periods of one       regular)
              for ring room, and holds the ingress head    length. A late or missing pulse is a stated
              for every line, until the start comes: about limit, with the interface rule of one pulse
              2150 cycles when one pulse is missing.       every 2208 cycles.
F2   low      8F >= 3t leaves out a burst of one input     Fixed in the specification and the RTL: the  none
              buffer above 3/8 word per cycle, which then  free space is counted 16 words short.
              waits in the buffer and holds the head for
              40 to 50 cycles.
F3   medium   An allocation word between the decision and  Stated limit: the rule is judged for the     none
              the start can make the next symbol shorter   allocation in force at the decision.
              than the counted reads, and a packet then
              waits for the line's next symbol with the
              head held.
F4   high     A replay marked, picked or read back after   Fixed in the RTL: N is 0 while any replay of bench ``workload`` (NACKs at 40
              or around the decision is sent first. Seven  the line is under way (marked, picked or on  per mille), not aimed at it
              NACKed 64-word DTUs can take 896 cycles and  its way to the lane). An acknowledgement
              hold the head, not the 512 cycles first      after the decision remains, a stated limit.
              stated.
F5   medium   The guarantee leaves out the cases where N   Fixed in the specification: both are in its  none
              is 0 between symbols, a replay under way or  list of cases where a lane can still idle.
              no expected start, in which a drop can still
              cost idle words.
F6   medium   A line disabled or put in low power at the   Fixed in the specification: that period's    none (the RTL was read)
              next start: whether the counted reads come   symbol is still sent, because its words are
              is not stated.                               set by the line's state before the boundary,
                                                           and the packet is cut at the boundary.
F7   low      Stale figures: the ring can now fill beyond  Fixed in the specification.                  none
              567 words before a symbol, the limit is 562
              for DTUs under 26 words, a closed DTU with
              its header pending was left out, and the
              idle figure did not name its RTL.
==== ======== ============================================ ============================================ ================================

Fifth review
------------

The derivative ``dtu_tx_w64``, the same RTL with 64 ack window entries a line
(specification, the opening paragraph, "Ack window", "Window protection" and
"Ack to replay request", the interface specification, "Configurations", and
"Floorplan and clocking", "Derivative dtu_tx_w64"), was reviewed before its
first build, working from the requirements and the changed sections alone.
The RTL was read only to see whether a case can happen. The cases G1 to G13
came out of it.

==== ======== ============================================ ============================================ ================================
ID   Severity Failing case                                 Outcome                                      Covered by
==== ======== ============================================ ============================================ ================================
G1   high     A DTU NACKed in one interval is replayed in  Stated in the specification ("Window         none
              the next and keeps its entry live, but the   protection"): a replay keeps its DTU's
              window holds only consecutive SIDs from its  entry, so at full rate with 256-word DTUs a
              head. At 552 words a symbol and L = 256 the  replay lost again is counted in EXPIRED and
              replay of SID s is retired when SID s + 64   not resent. The wrong sentence was removed.
              closes. For every s up to 58 that close      The RTL was not changed, since that would
              falls in the next interval, before the       change dtu_tx as well.
              acknowledgement that names the replay. A
              replay lost again is never resent, a
              RETRY_LIMIT above 1 has no effect, and
              EXPIRED counts one per loss.
G2   medium   The derivation gives every line 552 words a  Stated in the specification: the count for W none
              symbol, an equal share of the aggregate      words a symbol, and 557 words as the limit
              rate, but a line may have up to 1104. At 708 of 64 entries at 256-word DTUs.
              words (lane 3 of the workload run) S is
              19,824 and E (256) = floor(20,591 / 256) + 1
              = 81, so dtu_tx_w64 expires 17 DTUs of each
              interval. A whole interval of 256-word DTUs
              is protected only up to 557 words a symbol.
G3   medium   The interval is taken as 28 symbols, but     Stated in the specification: the count is    none
              neither the requirements nor the interface   for the planned interval of 28 downstream
              specification bound the downstream interval. symbols, and each further symbol adds W
              At 29 symbols of 552 words E (256) =         words.
              floor(16,775 / 256) + 1 = 66, two above the
              window.
G4   medium   An allocation word that cuts L from 256 to   Stated in the specification as a limit: a    bench ``short_dtus`` (length
              16 near the end of an interval applies to    length cut near the end of an interval adds  change phase)
              the DTUs then opened, which fill the         an entry for each short DTU in the ring.
              768-word ring. Its closed part is then up to
              48 entries instead of 3, so 45 or more of
              the interval's oldest DTUs expire in
              dtu_tx_w64 although they were 256 words
              long. A rise in the line's words a symbol
              during the interval raises S the same way.
G5   medium   Full window with six NACKs, the ack word     Stated in the specification as a limit of a  none
              merged at the latest time assumed, the head  window exactly as large as one interval
              in slot 48 and SID 0 NACKed in group 3. The  needs: a NACKed head entry can be retired
              pick takes the lowest group, so five younger before the pick reaches it.
              entries fill the active replay and the
              4-entry request queue first. SID 0 waits
              until the first replay is read back (at
              least 512 cycles), but it is retired by the
              first close, after 161 words read (about 322
              cycles), counted in EXPIRED and never
              resent.
G6   medium   At 552 words a symbol an interval spans E    Stated in the specification: an interval     none
              (L) SIDs, which is more than 256 for L up to must span fewer than 256 SIDs, DTUs of at
              63. The ack words for its oldest DTUs then   least 64 words at full rate.
              name SIDs that live entries 256 closes newer
              also hold. The decode works modulo 256, so
              their bits land on those entries, and an
              acknowledgement of an old DTU retires a
              newer one that may have been lost.
G7   medium   rst_sym_n alone while a window is full. Once Stated in the specification ("Resets of one  none
              the configuration is sent again the lines    domain"): the chip must hold or discard the
              run from the next symbol boundary, SIDs      far end's acknowledgements until the line is
              restart at 0, and new DTUs close. The        enabled again.
              acknowledgement of the interval before the
              reset comes in the next upstream interval,
              and its bits for old SIDs that equal new
              ones retire the new entries, up to 64 of
              them in dtu_tx_w64.
G8   low      The latest time is assumed for the first ack Fixed in the specification: the assumption   bench full_rate
              word of an interval, but the interface does  names the ack word that holds the interval's
              not order the ack words of an interval. When oldest SID.
              the word that names the oldest DTUs comes
              later, the count of the section no longer
              bounds the window.
G9   medium   The derivative's die of about 6,940,000 um2  The derivative has limits of its own, a die  sign-off goals of dtu_tx_w64
              is above the 6,850,000 um2 that the          of at most 7,150,000 um2 (the locked
              floorplan states as the outline limit, and   estimate of its 56% outline) and 32,000 
              the ceiling of 7,150,000 um2 has no          cells. Its outline is 3121.4 x 2237.8 um
              derivation. The block cannot take the place  (floorplan, "Derivative dtu_tx_w64").
              of dtu_tx in the chip, and no outline target
              is given for it, though the outline joins
              the targets at RTL freeze.
G10  medium   The IR check of the derivative feeds the     As for dtu_tx: the feed points are the       sign-off ir of dtu_tx_w64
              grid from TopMetal2 straps every 200 um. The chip's TopMetal2 straps every 200 um, which
              requirements give TopMetal2 to the chip and  the integration notes ask the chip to
              share the 3% drop between the levels, and    provide.
              neither the feed pitch nor the block's share
              of the drop has a source.
G11  medium   The block has one instance in the chip and   Stated in the integration notes: a chip      none
              the repository holds one design, but the     holds one of the two blocks, dtu_tx_w64 for
              plan now builds two blocks, each with views  full rate, and dtu_tx stays for the chip
              of its own. The documents do not say which   that holds release 1.2.
              one is handed over, and dtu_tx_w64 is the
              size that the requirements plan (64).
G12  low      ID reads the same in both blocks, so         Stated in the interface specification. ID is none
              software cannot tell the window size, on     unchanged, because a new value would change
              which the expected EXPIRED count depends.    dtu_tx.
G13  low      The first paragraph and "Ack to replay       Fixed in the specification.                  none
              request" cite documents by file name, not by
              title and section.
==== ======== ============================================ ============================================ ================================

The arithmetic of "Window protection" was worked through and holds for its
stated case: *S* = 15,456, *E* (256) = 64 with the parts 61, 1, 2 and 0, the
limits of 254 and 338 words and of 411 words a symbol at 48 entries, the
table of *E* (*L*), *r* up to 160 words in no fewer than 320 cycles, and the
bench case of 62 or 63 entries with 112 to 120 expiries at 48. So do the
latest acknowledgement time (three edges to the merge, before the first read
slot after ``rx_sym_start``), an ack word across the SID wrap at 64 entries
(8-bit positions unrolled over 128, 6-bit slots and a 7-bit count), the nine
edges with four groups of 16 and 16 candidates at edge 5, the bound of 48
DTUs in the ring behind the reuse of a SID, and the floorplan estimate of a
3090 x 2208 um core, with pins scaled along their edges, the trunk plan, a
gated region for every line and chains of about 544 flops against 600.
