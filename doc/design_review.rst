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
R3   medium   65-byte packets give 0.90 payload words per  The ingress FIFO delivers two words of one   bench ``packets65``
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
E10  low      Admission reserves for the old DTU length    Open. A change of the DTU length during a    none
              when the length changes during a packet.     packet is not tested.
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
              next start: whether the counted reads come   symbol is still sent, because the mapper's
              is not stated.                               words keep the gate open, and the packet is
                                                           cut at the boundary.
F7   low      Stale figures: the ring can now fill beyond  Fixed in the specification.                  none
              567 words before a symbol, the limit is 562
              for DTUs under 26 words, a closed DTU with
              its header pending was left out, and the
              idle figure did not name its RTL.
==== ======== ============================================ ============================================ ================================
