=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and rows R1 to R15 are their findings.
The revised design was reviewed again, and rows S1 to S6 are the findings of
that second review. Rows M1 and M2 are the counterexamples of the protocol
models (specification, section *Protocol models*). Every fix is part of the
specification or the interface document.

Release 1.1 changed the ordering rules of the write-merge buffer and the
scheduler (specification, sections *Write path* and *Scheduler and slots*).
Before its RTL was written, the changed specification and the requirements,
and nothing else, went to a reviewer who had no part in the change. Rows N1
to N19 are that review's findings, and rows M3 to M6 are the counterexamples
of the models brought up to the new rules. Rows S1 and S6 describe the rules
of release 1.0, which the new rules replace.

ECO 1 (release 1.2) bounds the write priority of the lookup, keeps a held
READ's data in the FIFOs, makes write-back reads wait for ready check words
and states the drain's bound (rows N9, N12 and N16). Its changed
specification and the requirements, and nothing else, went to a reviewer who
had no part in the change, and rows E1 to E10 are that review's findings.
Rows F1 to F11 are the findings of the review of the changed specification
for release 2.0. Rows G1 to G13 are the findings of a second review of the
changed specification for release 2.0, which covered the held-back entry and
the fixes of rows F1 to F11. The changed specification of release 2.1, a
metal-only change on release 2.0 that fixes row G7, went with the
requirements, and nothing else, to a reviewer who had no part in the change,
and rows H1 to H12 are that review's findings.

The column "covered by" names the testbench run (``+test=NAME``) and its
checks, or the flow run, that covers each case. The status is "passes" when
that testbench run passes, "done" when the flow run is recorded in runs/, and
"open" while the flow has not reached the step.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A full-line write issued two cycles after a read of the same line put
       its new check word into the cache before the read's data returned, so
       the read was decoded against the wrong check word.
     - serious
     - A write slot waits until every older read of its line has read its
       check word.
     - ``+test=ordering``, read then write of one line with data differing
       in 1, 2, 3, 4, 5, 8, 32 and 64 symbols, full and partial, checks
       ``read_data``, ``read_status`` and ``dram_check_word``
     - passes
   * - R2
     - Valid and dirty bits kept in the single-port tag macros were updated
       from stale copies. Two writes to words 0 and 1 of one check line left
       only word 1 dirty, and the eviction lost word 0.
     - serious
     - Per-word valid, dirty and fill-pending state in flops. The tag macro is
       written only at allocation.
     - ``+test=ordering``, checks ``write_back_all_words`` (dirty words
       1111), ``write_back_mask`` (0101, and DMI all or nothing in each
       cycle) and ``dram_check_line`` after a flush
     - passes
   * - R3
     - Four streaming reads of lines sharing one uncached check line each
       issued a fill, which cut the data rate while the PHY rate still looked
       full.
     - serious
     - A fill-pending bit per cached line, and the workload run also reports
       the data rate at the core port.
     - ``+test=ordering`` and ``+test=workload``, check
       ``fill_once_per_check_line``
     - passes
   * - R4
     - Sixteen return-buffer lines cover 32 cycles, but the loop from issue to
       the core port is about 48, so a stream of reads reached only 19 to 29
       bytes per cycle.
     - serious
     - 24 return-buffer lines, with the sequencers' 36-cycle read bound stated
       at the ports.
     - ``+test=workload``, ``phy_bytes_per_cycle`` over a window of at least
       4,000 cycles
     - passes
   * - R5
     - Sequencer A accepted a write slot at t and B at t+3, but both halves
       were driven one write latency after issue, so B wrote the wrong data.
       Waiting for both readies before raising valid could deadlock a legal
       sequencer.
     - moderate
     - A write-data queue per channel, released by that channel's own
       acceptance and the write latency.
     - ``+test=stalls`` and ``+test=random`` (seeds 1 to 3), checks
       ``write_latency``, ``dram_data_line``, ``slot_pairing``,
       ``slot_after_accept`` and ``command_spacing``, with ready stalls of
       25% and 10%, holds of 22 to 30 cycles and read latencies 2 cycles
       apart
     - passes
   * - R6
     - After rst_n the tag macros held stale rows. The first lookup made the
       sequencer valids unknown in a four-state simulation, and stale dirty
       bits sent garbage write-backs. The reset CHK_BASE sent fills to line 0.
     - serious
     - Cache state in flops, reset by rst_n. The core port stays closed until
       firmware sets CTRL.enable, and firmware flushes before a planned reset.
     - ``+test=resets`` and ``+test=regs``, checks
       ``accept_before_enable``, ``issue_before_enable``, ``slot_address``,
       ``port_in_reset`` and ``four_state_outputs``
     - passes
   * - R7
     - With rst_n released before PHY training, the FIFO write pointers
       (synchronous reset) kept random values until rclk started, so the core
       side popped phantom entries and the lanes slipped.
     - serious
     - Asynchronous-reset write pointers and a lane-ready flag. The core side
       treats a channel's FIFOs as empty until the flag arrives.
     - ``+test=resets``, checks ``read_before_lane_ready`` and
       ``drain_with_rclk_stopped``
     - passes
   * - R8
     - rst_n in mid-traffic cleared the read tracker, but reads already
       accepted by the sequencers still returned data, so every later read was
       paired with a stale line.
     - serious
     - seq_a_idle and seq_b_idle inputs. After rst_n nothing issues and PHY
       read data is discarded until both are idle and the FIFOs are empty.
     - ``+test=resets``, rst_n with 7 and 6 commands in flight and a
       half-taken slot, checks ``issue_after_reset`` and
       ``register_during_rst_n``
     - passes
   * - R9
     - A partial write merged into a line whose other codeword was
       uncorrectable re-encoded the bad data as clean, so later reads returned
       wrong data marked clean.
     - serious
     - The line is written with the poison pattern, the error is logged, and
       the write is acknowledged with status 2.
     - ``+test=errors``, ``write_ack_status`` of 2, ``read_status`` of 2 on
       both beats, the error log and the poisoned check word in DRAM
     - passes
   * - R10
     - With read DBI on, one DMI bit error inverted a bit in eight symbols of a
       codeword, and a stuck DMI pin made every line uncorrectable.
     - serious
     - Read DBI is not used, and the read DMI inputs are left unread. No test
       is needed because the function is removed.
     - every run, each of which drives random read DMI
     - passes
   * - R11
     - A scan flop's clock-to-output (97 ps at SS) against the wclk gate's
       31 ps put the write data 66 ps after wclk, and 102 ps with OCV and
       uncertainty, outside the 60 ps window at both corners.
     - serious
     - A matched delay after each wclk clock gate, sized at layout for both
       corners.
     - port report per lane and corner, and sign-off timing after the clock
       tree: every lane inside the window at SS and FF, least margin 12.5 ps
       (run10), and the sign-off slack check passes in both modes (run10)
     - done
   * - R12
     - With one pin marked failed, nearly every codeword had non-zero
       syndromes and went to the 12-cycle correction units, which gave 5.3
       bytes per cycle with two units.
     - serious
     - A full-rate erasure path repairs codewords whose only errors are on
       the marked pin. Only the rest go to the correction units.
     - ``+test=errors``, ``marked_pin_bytes_per_cycle`` with one stuck pin
       marked, 31.95 bytes per cycle
     - passes
   * - R13
     - The plan put the FIFO storage on a later rclk branch than the capture
       flops, which makes hold worse, about -49 ps at SS on every capture
       output.
     - moderate
     - The FIFO is written on the falling edge of rclk, which gives the path
       half a cycle of hold margin.
     - sign-off hold at SS and FF on the rclk domains after the clock tree:
       passes in both modes at SS, TT and FF (run10)
     - done
   * - R14
     - The cell estimate left out hold repair at about 1,400 macro inputs
       (55 ps of hold with the derate) and the clock trees.
     - moderate
     - Both are carried in the estimate, and the macro channels are sized for
       the hold buffers.
     - cell and buffer counts after the clock tree and repair, recorded in
       runs/: 142,579 routed cells (run10), utilization 55.82% of the fixed
       outline against 56%
     - done
   * - R15
     - Sizing for the nearest 50,000 instances picks one correction unit and
       halves the correction capacity.
     - moderate
     - Kept, because the requirements ask for it. The erasure path (R12)
       removes the cost of a marked pin, so one unit still serves random
       errors.
     - run03, synthesis for each correction-unit count: 122,802 cells with
       one unit, 135,364 with two, 146,081 with three and 160,656 with four.
       One unit was chosen.
     - done
   * - S1
     - The core sends a partial write W0 of line L, a read R of L and a write
       W1 of L. R waits for W0's write-merge entry, which stays open while its
       old-line read takes more than 40 cycles, so W1 merges into it. The entry
       issues with both writes and R returns W1's bytes, although R was
       accepted before W1. If the write instead waits for the older read of
       its line, entry and read wait on each other and both hang.
     - serious
     - Release 1.0: a read that hits an open write-merge entry waits at the
       core port, with core_req_ready at 0, until the entry's write has
       issued. Release 1.1: the read is accepted, marks the entry so that W1
       cannot merge into it, and waits in the read queue until the entry's
       WRITE is queued. W1 waits at the port behind the older read of its
       line and then opens a new entry (N6).
     - ``+test=ordering``, partial write, read and write of one line with
       the old line held 45 cycles
     - passes
   * - S2
     - After reset every set allocates the same way first. Reads of lines 0,
       4, 8 and so on each need a new check line in the next set, so the PHY
       delivers a fill and a data line every 4 cycles. With one macro per
       way, the fill's four words and the data line's check-word read make 5
       accesses in 4 cycles to one single-port macro. The backlog grows, and
       because the PHY cannot be stalled, the 8-entry FIFOs overflow within
       about ten reads.
     - serious
     - The cache data is banked by word. Macro w holds word w of every line
       at row {set, way}, a fill writes two macros a cycle and a write-back
       reads all four at once.
     - ``+test=workload``, reads four lines apart from a cold cache. An
       overflow shows as wrong data or status, because the FIFO occupancy is
       not visible at the ports.
     - passes
   * - S3
     - Nothing bounded the skew between the channels. With read latencies of
       20 cycles on A and 36 on B, both within the 36-cycle bound, and a read
       every two cycles, A delivers 16 beats before B's first. Likewise, if B
       holds ready low for 20 cycles during a refresh, A accepts ten more
       reads. Either way A's 8-entry FIFOs overflow.
     - serious
     - The next slot is offered only after both channels accepted the
       previous one, the interface limits the difference between the
       channels' read latencies to 2 cycles, and the FIFOs are sized for that
       difference plus the crossing.
     - as R5, ``+test=stalls`` and ``+test=random``, with holds of 22 to 30
       cycles and read latencies 2 cycles apart
     - passes
   * - S4
     - Read capture needs rclk edges before and after the data, but rclk could
       be stopped then. If rclk is stopped when rst_n ends, its first edges
       come with the data while the rclk reset synchronizer still needs about
       two edges to release, so beats of a line are lost and the lanes stay
       misaligned. If rclk stops right after a burst, the last beat stays in
       the capture flops.
     - serious
     - The interface requires rclk to run whenever read data can arrive and
       for at least 8 cycles after it. No read or fill issues until both
       synchronized lane-ready flags are set.
     - ``+test=resets``, checks ``read_before_lane_ready`` and
       ``drain_with_rclk_stopped``. Reads must finish with rclk stopped 8
       cycles after the last data.
     - passes
   * - S5
     - With a write latency of 12 and a write every two cycles, at least 6
       half-lines per channel wait for their data cycles, but the write-data
       queues held two half-lines, and the plan gave no maximum write
       latency. Write slots were held back and writes could not reach full
       rate.
     - serious
     - WRITE_LAT is limited to 6 to 12, the queues hold 8 half-lines per
       channel, and their flops are carried in the cell estimate.
     - ``+test=workload``, full writes at WRITE_LAT 12. ``+test=regs``,
       check ``write_latency_range``. ``+test=stalls``, WRITE_LAT 12 and
       then 6.
     - passes
   * - S6
     - A partial write of line L is followed by 16 reads of L. The reads fill
       the 16-entry scheduler queue while they wait for the write-merge entry,
       and the entry's write then finds no free queue entry, so nothing
       issues again.
     - serious
     - Reads that hit an open write-merge entry wait ahead of the lookup and
       never inside the queue: at the core port in release 1.0, in the read
       queue in release 1.1, where the lookup still takes the entry's
       old-line read and its WRITE (N8).
     - ``+test=ordering``, 16 reads behind a partial write of one line, with
       the old line held 45 cycles
     - passes
   * - M1
     - The message model flushed while an acknowledged full write still sat
       in the write-merge buffer, and a reset then lost it. The walker could
       also pass a check line that a queued WRITE dirtied afterwards.
     - serious
     - The walk starts once the write-merge buffer is empty, every buffered
       write has issued and every check-word write is done. flush_busy falls
       once both channels have accepted the last write-back.
     - ``+test=ordering``, "flush with writes in flight", check
       ``flush_writes_in_flight``
     - passes
   * - M2
     - In the lookup model a write-back's cache read waited behind an older
       WRITE's check-word write, both halves of a fill and a READ's
       check-word read, so its data reached the write-data queues too late
       for a channel that accepts in the issue cycle.
     - serious
     - A write-back fetches its dirty words into a four-word buffer as soon
       as it is queued, ahead of pending check-word writes, and its slot is
       offered only once the words are in the buffer.
     - ``+test=ordering``, "write-back read collision"
     - passes

   * - N1
     - A read R0 of L whose check line is not cached queues FILL C and READ
       L. A full write of L follows, and its WRITE issues behind them and
       sets word L valid, while its check-word write waits for R0. The FILL
       returns, skips the valid word, and R0 decodes against a word that
       was never written.
     - serious
     - A word is marked valid when its check word is written into the cache,
       not when its WRITE issues, and a fill writes every word that is not
       valid. The held check-word write overwrites the filled word later.
     - unit bench ``tests/unit/issue``, "write behind a read of the same
       line" (read, full write, read of one line, cold check line). With the
       valid bit set at issue, it and ``+test=workload`` and
       ``+test=ordering`` fail.
     - passes
   * - N2
     - A write merges into an entry in the cycle in which the entry's WRITE
       is first offered, so its beats arrive after the rows were read.
     - serious
     - No write merges into an entry once its WRITE is queued, so none can
       merge at the offer. A WRITE does not issue while a merged write of its
       entry still has beats to write, which covers a merge decided in the
       cycle in which the entry is queued.
     - ``+test=ordering`` and ``+test=random``; unit bench, "writes merging
       into a READY entry". No directed sweep of the merge cycle against
       the queueing was run.
     - passes
   * - N3
     - The protocol models still described the rules of release 1.0.
     - serious
     - Both models were brought up to the new rules and run, with every
       new rule broken once (specification, section *Protocol models*).
       Their counterexamples are M3 and M4.
     - ``make model``, ``make model-variants``
     - passes
   * - N4
     - The text left open whether the partial opener's late acknowledge
       counts as the entry's one late acknowledge, and whether a write
       merging into a filling entry, whose opener may still prove partial,
       takes that place.
     - moderate
     - Besides its partial opener, an entry holds at most one merged write
       whose acknowledge may wait. The write takes the place when it merges
       into a filling or waiting entry, and a further write that would need
       it waits at the port. The places live in a table of four.
     - unit bench (every acknowledge's id and status); ``+test=errors``,
       "partial write onto an uncorrectable line (R9)", whose full write now
       merges into the waiting entry and must be acknowledged with status 2
     - passes
   * - N5
     - A full write that merges into an entry waiting for its old line
       would make the entry ready before the old line returns.
     - moderate
     - An entry whose opener is partial becomes ready only once its old
       line has merged, whatever merged writes cover.
     - ``+test=errors`` (R9 case); unit bench, "merges around the old-line
       merge"
     - passes
   * - N6
     - A read of L finds the line's entry already queued and is not held. A
       later write of L then merges into that entry, and the read returns
       the later write's data.
     - moderate
     - No write merges into a queued entry. A write that follows the read
       waits at the port until the read has been looked up, and then opens
       a new entry. (A first version marked the entry on a read instead;
       forbidding merges into queued entries cost no throughput, at most
       0.01 bytes per cycle by seed, and less state.)
     - unit bench, "write after a read of a queued entry" and "write, read
       and write of one line back to back"; with merges into queued entries
       allowed, the unit bench fails 13 checks
     - passes
   * - N7
     - The old-line merge reads the mask row one cycle before it writes the
       data. A merged beat written in between, or in the cycle of the read,
       would be overwritten with old bytes.
     - moderate
     - The merge owns the write port in its second cycle, so no beat is
       written then. A beat written in the cycle of the mask read is added
       to the merge's mask by a bypass register. The opener's beats write
       the whole mask row.
     - unit bench, "merges around the old-line merge": 192 pairs of
       partial writes at every distance from the old-line merge, with
       random beat gaps (7 beats land in the cycle of a mask read). Without
       the bypass, the unit bench fails five checks.
     - passes
   * - N8
     - If old-line reads waited in the read queue behind a held read, the
       held read, its entry and the old-line read would wait on each other.
     - moderate
     - Old-line reads wait in a queue of their own, and the lookup takes
       them and ready writes while a read is held.
     - ``+test=ordering``, ``+test=random``; unit bench, "read of an open
       entry waits in the read queue"
     - passes
   * - N9
     - While the write-merge buffer stays more than half full, ready writes
       go first in the lookup, so an endless stream of full writes could
       starve reads and old-line reads. Shown on release 1.1 by the read
       wait test: with streams of 200, 400 and 800 full writes, a read saw
       168, 369 and 769 WRITEs pass it, and an old-line read 159, 360
       and 759.
     - moderate
     - ECO 1: after three write lookups in a row the writes sit out each
       decision in which a read or an old-line read waits, and those two
       take turns in such decisions, so either is looked up within seven
       decisions (specification, *Lookup pipeline*). On the ECO the same
       streams let 17 to 19 WRITEs pass a read and 19 pass the old-line
       read, and writes per cycle fall by under 2%.
     - tests/read_wait (fails on 1.1, passes on the ECO)
     - passes
   * - N10
     - The depth of the check-word queue and the WRITE's condition on it
       were not given.
     - moderate
     - Four check-word places, of which the oldest check word that waits for
       no READ is written first, so a held one does not stop the others. A
       WRITE issues only when a place is free. Placed in issue order, four
       places cost up to 0.4 bytes per cycle and eight cost 1% more cell
       area (specification, section *Idle slots in the mixed phase*).
     - ``+test=workload`` (mixed phase figures); unit bench
     - passes
   * - N11
     - After rst_n alone, the SoC keeps the second beat of a write whose
       first beat was taken, and a later write takes it as its own beat.
     - moderate
     - None in this release. The interface already drops every request
       that is not completed at rst_n, and the SoC's side of the write
       beats is not stated.
     - not tested
     - open
   * - N12
     - rst_n released between the two channels' beats of one READ may leave
       a half codeword in one channel's FIFOs, so the drain never finishes.
     - none
     - None needed. Before STATUS.drained the alignment stage pops each
       lane on its own, so a split codeword is discarded like any other
       data. The drain test releases rst_n in every cycle from 6 before
       the first beat to 3 after the last, with the other channel's beats
       5.7 cycles early to 5.4 late (122 cases, 30 of them with unequal
       beats in the two channels' FIFOs). STATUS.drained was set within
       the bound of 24 cycles in every case, and the first core access
       after the drain returned the right data. The bound is now in the
       specification (*Resets*) and the interface (*Registers*).
     - tests/drain (passes on 1.1 and on the ECO)
     - passes
   * - N13
     - A write-back accepted but not driven before rst_n can overwrite the
       clean words of its check line as well.
     - moderate
     - The interface now says that every line whose check line had a
       write-back accepted but not driven can read as uncorrectable.
     - not tested
     - open
   * - N14
     - The flush bound counts the walk, not the drain of the write-merge
       buffer before it.
     - minor
     - The specification says that the drain comes first and is not in the
       bound.
     - ``+test=ordering``, check ``flush_walk_cost``
     - passes
   * - N15
     - A full write merged into an entry whose old line is uncorrectable is
       written poisoned, although every byte is its own.
     - minor
     - Kept as specified: the poison travels with the entry, as in release
       1.0 for a full write that merged after the old line.
     - ``+test=errors`` (R9 case)
     - passes
   * - N16
     - A READ behind a held check-word write waits at the tracker head until
       that word is written, which the text did not argue. Worse than an
       overrun on release 1.1: while the head READ is held, the alignment
       stage discards every lane's data as data without a record, so the
       held READ loses its earlier channel's codeword and every later read
       pairs codewords of different reads. The read FIFO test shows it
       (rclk phases 0, read latencies 16 and 18: line 0x0004007 returned
       status 2 with 16 bytes wrong in each beat).
     - serious
     - ECO 1: data is discarded only while the tracker holds no record, and
       write-back reads wait while a check word is ready, so the held READ
       waits only for older check words and is released at most four
       cycles after the older READ's second take. Its first pop is delayed
       by at most one cycle, and a lane holds at most 7 of 8 entries
       (specification, *Crossing FIFOs*). The overrun checker saw at most 6
       in the read FIFO test and 5 in the testbench's workload run. It
       stays silent with the FIFOs taken as 7 or 6 entries deep and fires
       once at 5, one below the most that any test reached.
     - tests/read_fifo (fails on 1.1, passes on the ECO)
     - passes
   * - N17
     - The list of stalls did not give the queue depths.
     - minor
     - The interface gives the read queue (16), the scheduler queue (16),
       the acknowledge queue (4) and the four check-word places.
     - ``+test=stalls``
     - passes
   * - N18
     - A read and a write of one line in back-to-back cycles: the text did
       not say that the write is compared with the read that just left the
       decision stage.
     - minor
     - A request enters the decision stage only when it is empty, so the
       read is in the read queue when the write is compared with it.
     - ``+test=ordering``, read then write of one line
     - passes
   * - N19
     - A write of 1 to CTRL.flush while a flush is busy is not defined.
     - minor
     - None needed in the design: the walker takes a start only while idle.
       The interface (Registers) and the specification now state that the
       write is ignored and the running flush goes on, which loses nothing
       because the core port stalls throughout the flush.
     - tests/ctrl, a second write of CTRL.flush at every third cycle of a
       flush, at every cycle near its end and while held writes drain, with
       one flush-done event, the flush time and the DRAM contents checked. A
       walker that restarts on such a write fails it.
     - passes
   * - M3
     - The message model with valid bits set at WRITE issue: the FILL of a
       read's check line skips the word of a later WRITE whose check-word
       write is held, and the read decodes an undefined word (N1).
     - serious
     - Valid bits follow the check-word write.
     - unit bench, "write behind a read of the same line"
     - passes
   * - M4
     - The first fix for M3, a fill that also writes words with a queued
       check-word write: W1, R and W2 of one line with the check line not
       cached. The fill overwrites W1's check word, already in the cache,
       with the DRAM word, and R reads it.
     - serious
     - A fill skips every valid word, including one written in the cycle
       before, and valid follows the check-word write.
     - unit bench, "write after a read of a queued entry"; without the
       skip of the word written the cycle before, ``+test=ordering`` fails
     - passes

   * - M5
     - With merges into a queued entry allowed: full write W1 of L, a read R
       of L held until W1's entry is queued, and a full write W2 of L that
       then merges into the queued entry. R's READ follows the WRITE, which
       now carries W2's data, so R returns a write accepted after it.
     - serious
     - No write merges into a queued entry; W2 opens a new one.
     - unit bench, "write, read and write of one line back to back" and
       "write after a read of a queued entry"
     - passes
   * - M6
     - With any ready check word written first: two WRITEs of one line both
       wait for the same older READ and become ready together, and the
       younger check word is written first, leaving the older one in the
       cache.
     - serious
     - The oldest ready check word is written first.
     - unit bench, "two writes behind a read of the same line"; written in
       any order, the unit bench fails two checks
     - passes

   * - E1
     - If a read held for its line's unqueued entry counted as waiting, the
       writes would sit out every decision after three, the held read could
       not take it, its entry would never be looked up, and the lookup and
       the port would deadlock.
     - serious
     - None needed in the design. A held read is not valid at the lookup
       (the read queue's head is valid only while not held), so it never
       makes the writes sit out. The specification now says that a read
       counts as waiting only when it can be looked up.
     - ``+test=ordering`` and ``+test=random`` (held reads under load), unit
       bench "read of an open entry waits in the read queue" and "read held
       while the write count is full", which fails unless a write is looked
       up while the read is held and the count is at three. With a held read
       counted as waiting, the unit bench deadlocks in that case.
     - passes
   * - E2
     - The order of ready writes was not stated, so the entry that a held
       read waits for could be passed over for as long as a stream of writes
       lasts.
     - moderate
     - None needed in the design: ready writes wait in a queue and are looked
       up in the order in which they became ready, so at most 63 go first.
       The specification now states the order and the bound.
     - ``+test=ordering``
     - passes
   * - E3
     - The interface's read bound ("within seven decisions, 14 cycles") was
       off by one, is not a bound in cycles, and does not hold for a held
       read.
     - moderate
     - The interface now says that a read that is not held waits at most
       seven decisions and is looked up at the eighth, and that decisions
       are at least two cycles apart.
     - tests/read_wait
     - passes
   * - E4
     - The turn rule covered only the decisions that the writes sit out, so
       a read could seemingly wait ten decisions if an old-line read took a
       decision with no write ready.
     - minor
     - None needed in the design. Outside those decisions the rotation of
       release 1.1 applies (read, old-line read, ready write, after the last
       decision's source), so after a write the read comes first. The
       specification now states the rotation.
     - tests/read_wait (old-line read and reads in one stream)
     - passes
   * - E5
     - The finer FIFO count of 6 entries is false: channels that accept a
       slot a cycle apart give 7 without any hold, and with a release at
       T+4 a lane holds 8 of 8 at the pop.
     - moderate
     - The specification drops the finer count and states 8 entries at the
       pop in that case. The next entry is written after the pop, so no FIFO
       overruns, but no entry is to spare. A rule that writes the tracker
       head's check word first would give a margin and was not made.
     - tests/read_fifo with the overrun checker (at most 6 reached)
     - closed by the update below
   * - E5 (update)
     - Row E5's count of 8 entries at the pop needed the channels to accept
       every slot a cycle apart and a held READ released at T+4 behind three
       older check words. Neither occurs.
     - moderate
     - None needed in the design. A channel accepts the next slot two cycles
       after the later acceptance, not one, so a late acceptance adds no
       entry. Each older check word's WRITE slot leaves a gap in the read
       data in which the word is written, or delays the held READ's data by
       two cycles, so the READ is released at T+1 behind a single WRITE and
       never after its data can be taken. The specification now derives 6
       entries at the pop, 2 to spare.
     - tests/fifo_worst (held READs at the worst phases, latencies and
       acceptance, and behind three older check words), which reaches 6
       entries, sees the overrun check fire at 5 and fails on a copy of the
       RTL that releases held READs three cycles late (7 entries)
     - passes
   * - E6
     - R2's data can be taken at T+2, not T+3, when the synchronizers see
       R1's last entry late and R2's first entry early, so the hold can
       delay R2's first pop by 2 cycles.
     - minor
     - The specification's table now gives T+2 and 2 cycles. The count of E5
       already allows for it.
     - tests/read_fifo
     - passes
   * - E7
     - The drain's budget named the lane-ready synchronizers without saying
       whether the drain waits for the flags. If it did, the drain would
       never end with rclk stopped.
     - minor
     - None needed in the design: a lane whose flag is clear reads as empty,
       so the drain ends. The specification now says so.
     - tests/drain, ``+test=resets``
     - passes
   * - E8
     - The specification's section on the protocol models still said that
       write-back fetches go ahead of pending check-word writes.
     - minor
     - Reworded, and the section says what the lookup model covers of the
       new rule.
     - make model
     - passes
   * - E9
     - A check-word write in the first cycle of a fill of its check line
       could be overwritten by the fill's second cycle if the fill took its
       valid mask early.
     - minor
     - None needed in the design: each fill cycle takes the valid bits as
       they stand in that cycle, with a bypass for a check-word write granted
       in the cycle before (rows M3 and M4).
     - unit bench, check-word order check; ``+test=random``
     - passes
   * - E10
     - A CTRL write of enable and flush that meets the start of rst_n can
       take effect after the release, enabling the block with CHK_BASE at 0.
       This predates ECO 1.
     - minor
     - The register port marks a request that its clk_core side sees in
       reset as stale, and the bank refuses a stale write with reg_err = 1.
       Such a write is either done before the reset, which clears it, or
       refused after the release (interface document, Requests that meet).
     - tests/ctrl, writes of CTRL and CHK_BASE with rst_n asserted at every
       quarter cycle from 4 cycles before to 60 cycles after the request,
       also in traffic, and accesses at every quarter cycle around the
       release. The RTL of release 1.2 fails it. Unit bench tb_regs.
     - passes
   * - F1
     - A register access that the bank answered just before rst_n, with
       reg_req still 1, is answered again after the release, so reg_ack rises
       a second time while reg_req is 0 and the handshake stays one phase out
       of step.
     - serious
     - None needed in the RTL, which never had the fault. The request
       synchronizer has no core reset and the acknowledge flop keeps its state
       through rst_n while the request is 1, so an answered access is not
       served again. The cfg_clk side also raises reg_ack only while its own
       request is up and lowers it only after the request has fallen. The
       interface document now says that an answered access keeps its answer
       through rst_n (Requests that meet).
     - tests/ctrl, rst_n pulses of 1 to 20 cycles at every cycle from 0 to 48
       cycles into a PIN_FAIL_A write, with a checker of one reg_ack rise per
       access and none while reg_req is 0. It fails on a copy whose core reset
       clears the acknowledge and whose reg_ack follows the synchronizer.
     - passes
   * - F2
     - A read that the bank answered just before rst_n is acknowledged
       during the reset, with the value from before it, while the interface
       promised the value after the reset.
     - moderate
     - Text only. A read that meets the start of rst_n returns the value from
       before or after the reset, and which is free. The reg_ack row of the
       reset table says that an answered access can be acknowledged while
       rst_n is asserted.
     - tests/ctrl, the run of F1 with reads of WRITE_LAT set to 10, which
       return 10 or 8 (both seen). It fails on a copy whose core reset
       overwrites the held answer.
     - passes
   * - F3
     - With both resets asserted together and cfg_rst_n released first, a
       write in the first cfg_clk cycle after cfg_rst_n is refused, while the
       interface said that it is served normally.
     - minor
     - Text only. An access in the first cycle after either reset is served
       normally while the other reset is not asserted, and one that starts
       while rst_n is asserted waits as in reset.
     - tests/ctrl, both resets released in either order with gaps of 5 to
       205 ns, a CHK_BASE write and an ID read in the first cfg_clk cycle
       after each release. It fails on a bank without the stale mark.
     - passes
   * - F4
     - After a planned reset with rclk stopped, the lane-ready flags stay
       clear and the first read never issues, because nothing in the
       interface made the PHY run rclk without read data.
     - serious
     - Interface rule instead of a design change. After each release of
       rst_n each rclk gives at least 4 rising edges without waiting for a
       command. Two release the rclk reset synchronizer, the third sets the
       flag, and the fourth covers an edge too close to the release. The
       reset table now says that no command issues before both flags are
       set.
     - tests/ctrl, a planned reset whose PHY model gives exactly 4 edges
       after the release and otherwise runs rclk only with commands in
       flight. The first 16 reads return. It fails on a copy whose flag waits
       for read data.
     - passes
   * - F5
     - The turn of the write priority moved only at a full run, and the
       rotation started at the read after every write. When the priority
       began during the rotation, an old-line read could take two sit-out
       decisions in a row, and a read waited 8 decisions (O W W W O W W W,
       then R). Under the priority, reads that alternate with single ready
       writes (W R W R ...) never fill a run and held an old-line read for as
       long as they lasted. The RTL of release 1.2 does both.
     - moderate
     - The turn now records which of the read and the old-line read took the
       latest decision given to either, in both regimes, and after a write
       the rotation starts with the other one. The worst case is W W W O W W
       W R, 7 decisions for either source. The RTL keeps the turn in the
       spare code of its 2-bit rotation register, so the selection has the
       same inputs as before and the reload in the cycle after a write is
       gone. The interface now gives the bound for old-line reads too, with
       walker lookups not counted (specification, Lookup pipeline).
     - unit bench ``tests/unit/issue``, which checks every lookup decision
       against the bound and drives both cases on a second lookup. Release
       1.2's RTL fails it (waits of 8 in case A and in random traffic, 24
       and no end in case B). make model (the lookup model's new invariant,
       which its sizes never bring above 1); tests/read_wait
     - passes
   * - F6
     - CTRL = 0x2 written during a flush clears CTRL.enable, which stops the
       write clocks and loses the write-backs.
     - moderate
     - The bank refuses with reg_err = 1, and changes nothing, a CTRL write
       that would clear CTRL.enable while flush_busy is 1 or in the write
       that starts a flush. The planned reset writes CTRL = 0x3.
     - tests/ctrl, CTRL = 0x2 while enabled and CTRL = 0x2 and 0x0 at every
       twelfth cycle of a flush, checking CTRL.enable, one flush end and
       every write-back in DRAM. It fails on the RTL before the change. Unit
       bench tb_regs.
     - passes
   * - F7
     - The plan let the walker take a start once it had visited every line,
       while flush_busy was still 1 and the interface called such a write
       ignored.
     - minor
     - None needed in the RTL, where the walker takes a start only in its idle
       state, which is flush_busy = 0. The plan now says so.
     - tests/ctrl, a second CTRL.flush write at every third cycle of a flush
       and every cycle of its last 60, which must meet the walker in its
       finishing state. It fails on a copy whose walker restarts there.
     - passes
   * - F8
     - With 32 reads queued at the flush start, flush_busy can fall later
       than 256 + 4D + 24 cycles.
     - minor
     - The walk starts only once the write-merge buffer and the read queue
       are empty, so reads queued at the flush start are looked up during
       the drain, before the walk, and none meets the walker in the lookup
       (row G3). The bound is kept for empty read and scheduler queues, as
       after the first step of the planned reset. Queued reads add their own
       time, which is not bounded.
     - tests/ctrl, 16 dirty lines and 32 queued reads. Every read and
       write-back completes, and the flush takes 377 ns against the 344 of
       the bound, which is reported and not checked.
     - open
   * - F9
     - The interface gave the read latency in cycles without saying how they
       are counted. In the FIFOs' worst case the two channels capture 2.625
       cycles apart, which a difference of 2 cycles in time excludes.
     - minor
     - The latency is now a whole number n of cycles: the last beat is
       captured after the edge n - 1 cycles after the acceptance and no
       later than the edge n cycles after it, n is 16 to 36 and differs by
       at most 2 between the channels, and each rclk's phase is free. This is
       what the testbench's sequencer model does. The worst case has n = 17
       and 19, and the return loop stays within 48 cycles.
     - tests/fifo_worst (latencies 16 and 18, 34 and 36, both ways round, at
       every phase step)
     - passes
   * - F10
     - The read path had the check word read once both codewords had
       crossed, the clean-read table had it read at the pop, and the pop
       rule asked for the READ at the tracker head. The held-READ table had
       R1's record leave at its first take and its second codeword taken
       after that.
     - minor
     - None needed in the design. The RTL fetches a READ record once it is
       at the tracker head and the queue of two fetched records has room.
       The record leaves the tracker and its check word is read in that
       cycle, at the first pop at the latest, and a codeword is popped for
       the oldest fetched READ or a FILL at the head. The three places now
       say so. The held-READ table stands: R2 is released and fetched at
       T+1. A release at T+2 needs another slot between R1 and R2, which
       delays R2's data by 2 cycles.
     - tests/fifo_worst, whose hold check finds no held READ at the head
       while its data waits in all four lanes (least margin 2 cycles from
       release to first take)
     - passes
   * - F11
     - A requester that keeps reg_req at 1 through cfg_rst_n gets its access
       performed a second time after the release.
     - minor
     - Text only. The requester lowers reg_req while cfg_rst_n is asserted
       and raises it again only after the release. A request still 1 after
       the release is a new access.
     - tests/ctrl, cfg_rst_n pulses of 1 to 3 cfg_clk cycles at every
       0.75 cycle of a PIN_FAIL_B write, with the checker of F1 and an ID read
       after each. It fails on a front end that keeps its request through
       cfg_rst_n.
     - passes
   * - G1
     - The held-back count left open when a read leaves the read queue and
       whether a commit in the cycle of the write's decision is subtracted.
       Counted one too high (R commits while W1 of its line is decided), the
       entry waits for a read held behind it and the port stops. Counted one
       too low, R reads W1's data.
     - serious
     - None needed in the RTL, which never had the fault. A read leaves the
       queue when its lookup commits, and a retry leaves it there. The count
       loaded at the decision is the reads in the queue at the start of the
       cycle less one whose lookup commits in it, and only later commits
       lower it. The specification now says so (Write path). The count has
       no assertion of its own in the RTL.
     - make model (the lookup model's invariant that the count is exactly
       the reads accepted before the entry, which fails on a count one off
       either way, with requests free to arrive in any cycle);
       tests/unit/issue, case "write behind a read of the same line"
     - passes
   * - G2
     - The model text did not contain the held-back entry, its count or the
       limit of one held-back entry.
     - moderate
     - Text only. Both models were brought up to the rule after the reviewed
       copy (rule HOLD_WRITE_BEHIND_OLDER_READ), and the section Protocol
       models describes the count, its load after the cycle's lookup, the
       invariant and the limit, consistent with the RTL. One broken variant
       removes the whole rule. The separate variants for a commit missed in
       the load cycle, a push while the count is not zero and two held-back
       entries are not written. The lookup model's size figures are updated
       from a new run (1,328,937 states, 242 s).
     - make model; make model-variants (variant HOLD_WRITE_BEHIND_OLDER_READ)
     - passes, variants open
   * - G3
     - The write path let the flush walk start with a read still queued,
       the flush text had reads looked up between walker lookups, and the
       proof of the lookup_idle mutant assumed that none is.
     - moderate
     - Text only. The walk waits for an empty read queue as well as an empty
       write-merge buffer (drain_idle includes it), with the port stalled,
       so no read is looked up during the walk. Reads queued at the flush
       start are looked up during the drain. The write path, the flush text,
       the lookup text and row F8 now say so, and the proof stands.
     - tests/flush_rules, bound into every testbench run; tests/ctrl, flush
       of 16 dirty lines with 32 reads queued
     - passes
   * - G4
     - The Stalls list released a write that waits for an older read of its
       line when either the read was looked up or another held-back entry
       was released. With R_L, W1_L held back, W0_M, R_M held for F and
       W2_M, W2_M merged into F ahead of R_M.
     - moderate
     - None needed in the RTL, which releases by cause. A write of a line
       with an entry not yet queued waits for the older reads of its line. A
       write whose only cause is another held-back entry waits for those
       reads or the release of that entry, and then opens its own held-back
       entry. The Stalls list, the interface row and the write path now give
       both.
     - not tested by a directed case; random traffic of tests/unit/issue
       and ``+test=random`` check every read's data
     - passes
   * - G5
     - "Then opens a new entry" is wrong for R, W1, W2 of one line. W2 waits
       for R's lookup while W1's held-back entry E is still not queued.
     - moderate
     - None needed in the RTL. After R's lookup W2 merges into E by the
       usual rule, and E is still held back for older reads of other lines.
       A new entry is opened only when the read was held for the line's
       entry, which is queued by then. The write path and the row "two
       writes of L" now say so.
     - make model (the lookup model's R, W1, W2 of L0, with the cover "a
       write merges into a held-back entry" and the read data checked); no
       directed unit-bench case
     - passes
   * - G6
     - A READ fetched at once after the drain leaves the tracker empty, and
       the discard rule then dropped its data.
     - moderate
     - None needed in the RTL. After the drain, data is discarded only while
       the tracker holds no record and the queue of fetched records is
       empty. The read path now says so.
     - ``+test=latency``, whose 144 timed reads each go alone into an empty
       tracker; tests/drain for the discards
     - passes
   * - G7
     - The CTRL refusal ends when flush_busy falls, up to WRITE_LAT + 1
       cycles before the last write-back is driven. A retried CTRL = 0x0
       then stops the write clocks and the write-back is lost.
     - moderate
     - In the RTL from release 3.0 (release 2.1 had it as a metal-only
       change). While CTRL.enable is 1, the
       register bank also refuses a CTRL write with bit 0 at 0 if
       seq_a_idle or seq_b_idle was 0 in the cycle before it takes the
       write. seq_x_idle is 0 from the cycle after the acceptance of the last
       write-back until its data has been taken, and flush_busy falls one
       cycle after that acceptance at the earliest, so the refusal covers the
       fall of flush_busy without a gap. The
       specification (Write path) and the interface (Registers, Requests
       that meet, Resets at the ports) now say so.
     - tests/ctrl_retry, a port-level test that retries CTRL = 0x0 in every
       cycle from the fall of flush_busy until after the last write-back is
       driven, at WRITE_LAT 6 and 12, on both channels. It fails on release
       2.0's RTL.
     - passes
   * - G8
     - CTRL = 0x2 during a flush met both the note that ignores a flush
       write with reg_err = 0 and the note that refuses it.
     - minor
     - Text only. The first note now speaks of CTRL = 0x3. The RTL refuses
       CTRL = 0x2 while enabled and ignores CTRL = 0x3 during a flush.
     - tests/ctrl, CTRL = 0x2 and 0x0 during a flush and a second CTRL.flush
       write at every third cycle of one
     - passes
   * - G9
     - "After a write, the rotation starts with the one that does not hold
       the turn" also reads as a cyclic order that gives the next decision to
       a write when no old-line read waits.
     - minor
     - Text only. After a write the order is the one that does not hold the
       turn, then the other, then the write, as the RTL's two after-write
       codes of the rotation register do.
     - tests/unit/issue, turn sequences A and B with the priority on; the
       priority off with no old-line read waiting is not tested directly
     - passes
   * - G10
     - A read whose lookup is retried, because every way of its set is
       pinned, is not looked up at its eighth decision.
     - minor
     - Text only. The source is given the eighth decision, the retry counts
       as its decision, and it then waits again under the same bound.
     - tests/unit/issue, whose check of every decision counts a retry as a
       decision of its source; all four ways pinned is not a directed case
     - passes
   * - G11
     - A read that would be held on a second entry waits at the port, while
       the interface said that a read never stalls the port by itself.
     - minor
     - Text only. The RTL has one hold tag for the read queue, so a read of a
       line with an entry not yet queued waits at the port while reads are
       held for another entry, with or without a held-back entry. The Stalls
       list now has the case.
     - ``+test=random +seed=2``, in which the idle-slot monitor finds this
       wait (specification, Idle slots in the mixed phase)
     - passes
   * - G12
     - A write performed just before rst_n is acknowledged after the reset
       has undone it, against "a write has taken effect when reg_ack rises".
     - minor
     - Text only. The sentence now has the exception.
     - tests/ctrl, rst_n pulses through PIN_FAIL_A writes, which count the
       writes undone by the reset
     - passes
   * - G13
     - The pipeline table gave 7 or 8 cycles of clean-read latency and the
       targets table 10 measured, with nothing to explain the difference.
     - minor
     - Table corrected from the RTL. The erasure path has two stages, so the
       output register is loaded 8 or 9 edges after the capture, and the
       testbench samples core_rd_last at the next edge. The run measures
       8.75 to 9.50 cycles of time, reported rounded up as 10. The margin is
       half a cycle of time.
     - ``+test=latency`` (FIGURE clean_read_latency_cycles 10)
     - passes
   * - H1
     - A CTRL = 0x0 repeated in the first cycle in which flush_busy is 0
       seemed to meet neither term, because the text gave the cycles of the
       two terms but not the edges at which flush_busy falls and seq_x_idle
       falls, so the write clocks could seem to stop one cycle early.
     - major as raised
     - None needed in the RTL, which has no such cycle. The specification
       (Write path) now gives the edges once. With E the later channel's
       acceptance of the last write-back, flush_busy falls at E + 1, the
       sample that the bank takes at E + 1 shows that channel busy in the
       first cycle with flush_busy at 0, and the first CTRL = 0x0 that can
       be performed takes effect at E + WRITE_LAT + 3, two edges after the
       last beat. A table shows the overlap.
     - tests/ctrl_retry, CTRL = 0x0 at every W from E - 4 to
       E + WRITE_LAT + 6 at WRITE_LAT 6 and 12, with both channels in one
       cycle and 5 cycles apart either way, checking that every write-back
       is driven while wclk runs and reads back after a planned reset.
       Every W up to E + WRITE_LAT + 2 is refused. On release 2.0's RTL the
       writes at E + 2 to E + WRITE_LAT are performed and lose the last
       write-back.
     - passes
   * - H2
     - A write command accepted at edge W - 1 is not in the sample that the
       bank takes at W - 1, so a CTRL = 0x0 performed at W stops wclk_x
       before its data, while the row "CTRL.enable cleared during traffic"
       promised every command accepted before W. The row also both
       guaranteed and disclaimed.
     - moderate
     - None needed in the RTL. The row now says first that clearing
       CTRL.enable during traffic is not supported. Write commands accepted
       at edge W - 2 or earlier have their data taken. Later ones, writes
       still in the buffer or the queues, and their check words are not
       guaranteed. You recover with rst_n, after which lines written since
       the last flush can read as uncorrectable. A term from the write-data
       queues was not taken, because the flush is the case that the fault
       concerns and the traffic case stays unsupported.
     - not tested
     - open
   * - H3
     - A WRITE slot offered before the walk and not yet accepted by one
       channel when flush_busy falls would have its data outside both
       terms. The text said only that flush_busy falls once both sequencers
       have accepted the last write-back.
     - moderate as raised
     - None needed in the RTL, which has no such case. The walker's
       finishing state ends only at an edge at which no slot is offered, so
       flush_busy falls one edge after both channels have accepted every
       offered slot, at E + 1 at the earliest. The specification (Write
       path) and the interface (row "CTRL.flush set during traffic") now say
       so.
     - tests/ctrl_retry, whose last write-backs stay offered past the end of
       the walk while both seq_x_idle inputs are 1, so that only flush_busy
       refuses the CTRL = 0x0 repeated meanwhile, and every write-back is
       driven. Its skews of 5 cycles are shorter than the write latency, so
       there the earlier channel's sample covers as well. tests/flush_rules
       does not check this rule.
     - passes
   * - H4
     - The timing of seq_x_idle was stated only in the specification. The
       interface's Sequencer rules said only that it is 1 when nothing is in
       flight, which a sequencer that lowers it a cycle late also meets.
     - moderate
     - None needed in the RTL. The interface's Sequencer rules and the
       specification's table of sequencer assumptions now say that for a
       command accepted at edge t, seq_x_idle is 0 in every cycle from the
       cycle after t until its last data beat has been taken, and that the
       block does not depend on when it rises again, except in the drain
       after rst_n and the refusal.
     - the testbench's sequencer model, which drives seq_x_idle so in every
       run. No assertion checks it.
     - passes
   * - H5
     - The text gave no edge for W against the register handshake, for the
       stop of wclk_x after CTRL.enable is cleared or for the last beat of a
       write, so a test could not place a retry against the fall of
       flush_busy.
     - moderate
     - None needed in the RTL. The interface now gives W = k + 3, with k the
       first clk_core edge at which the request synchronizer takes the
       request, the answer at k + 4 and reg_ack at the third cfg_clk edge
       after it (Register port). When CTRL.enable is cleared at W, the last
       rising edge of wclk_x belongs to W, and when it is set at W, the first
       belongs to W + 1. The last beat of a write accepted at t is taken at
       t + WRITE_LAT + 1 (PHY lanes, Write data).
     - tests/ctrl_retry, which checks that wclk_a and wclk_b stop at the same
       edge, the same number of edges after the request in every phase, and
       whose outcomes place the first performed CTRL = 0x0 at
       W = E + WRITE_LAT + 3 in all four configurations
     - passes
   * - H6
     - A register write requested in the last two cfg_clk cycles before the
       release of rst_n can be served after the release. The new subsection
       Resets at the end of a flush stated this exception again in its own
       words, beside the row "rst_n during a register access", so the two
       read as different rules.
     - moderate
     - None needed in the RTL. The exception is stated once, in the row
       "rst_n during a register access", and the subsection refers to it.
     - tests/ctrl, CHK_BASE writes, CTRL = 0x1 writes and ID reads requested
       at every quarter cycle from 16 cycles before to 6 cycles after the
       release of rst_n, which count the writes of the last two cfg_clk
       cycles served and refused; both resets released in either order, and
       rst_n pulses through PIN_FAIL_A writes. A CTRL = 0x0 in that window
       is not a case.
     - passes
   * - H7
     - After rst_n, a write-back that a sequencer accepted but that was never
       clocked out could keep seq_x_idle at 0, so the drain after rst_n
       never ends. The Sequencer rules did not say when a sequencer retires
       a write whose data never came.
     - moderate
     - None needed in the RTL. The interface's Sequencer rules now require a
       sequencer to retire a write command at edge t + WRITE_LAT + 1 whether
       or not wclk_x gave its edges.
     - not tested. The testbench's sequencer model retires writes so.
     - open
   * - H8
     - The text gave no minimum length for cfg_rst_n and did not say how the
       acknowledge of an abandoned access is retired, so a short pulse
       seemed able to leave it up for the next access.
     - minor
     - None needed in the RTL. The interface (Resets at the ports) now says
       that cfg_rst_n needs no minimum length of its own, because its
       synchronizer clears at once and releases two cfg_clk edges after the
       release. The front end drops its request at the next cfg_clk edge,
       the clk_core side lowers the acknowledge within six clk_core cycles,
       and the front end samples it again only from the third cfg_clk edge
       after the release.
     - tests/ctrl, cfg_rst_n pulses of 1 to 3 cfg_clk cycles at every 0.75
       cycle from 0 to 40 cycles into a PIN_FAIL_B write, each followed by
       an ID read that must return its own answer. Pulses shorter than one
       cfg_clk cycle and an access at the first edge that the front end
       allows after the release are not cases.
     - passes, shorter pulses open
   * - H9
     - CTRL = 0x2 written while CTRL.enable is 0 had no stated outcome.
     - minor
     - None needed in the RTL, whose refusal of CTRL writes needs
       CTRL.enable at 1. The interface (Registers) now says that the write is
       performed with reg_err = 0, leaves CTRL.enable at 0 and starts a
       flush, which on a clean cache walks it and ends as usual, while
       write-backs of dirty lines would be driven without a write clock.
     - unit bench tb_regs, "disable, then flush with CTRL.enable at 0"
       (reg_err = 0, one flush start, CTRL.enable at 0), which passes on
       release 2.0's bank and on release 3.0's, where the bench holds both
       seq_x_idle inputs at 1 around its CTRL = 0x0 writes.
     - open
   * - H10
     - "Up to WRITE_LAT + 1 cycles" after the fall of flush_busy does not
       follow from a fall one edge after the acceptance. The Sequencer rules
       said that write data is taken exactly WRITE_LAT cycles after
       acceptance, and Write data gave the edges t + WRITE_LAT and
       t + WRITE_LAT + 1.
     - minor
     - None needed in the RTL. The interface (PHY lanes, Write data) gives
       the edges once. The write-data queue launches the two halves at
       t + WRITE_LAT - 1 and t + WRITE_LAT, and the PHY takes them at
       t + WRITE_LAT and t + WRITE_LAT + 1, so the last beat is taken at
       t + WRITE_LAT + 1. After a fall at E + 1, the last write-back's last
       beat comes at E + WRITE_LAT + 1, up to WRITE_LAT cycles later. The
       Sequencer rules and the specification refer to these edges.
     - every testbench run, whose sequencer model checks phy_x_wvalid at
       exactly t + WRITE_LAT and t + WRITE_LAT + 1 (``write_latency``);
       tests/ctrl_retry at the end of a flush
     - passes
   * - H11
     - The text did not say whether STATUS.seq_idle_a and seq_idle_b show
       the inputs or the bank's sample, so a STATUS read that shows
       flush_busy = 0 with a sequencer busy seemed to contradict the end of
       the flush.
     - moderate
     - None needed in the RTL, where STATUS reads the seq_x_idle inputs
       directly. The interface (Registers) now says that STATUS shows the
       inputs of the cycle in which the bank performs the read, so after a
       flush a read that shows flush_busy = 0 can show a sequencer busy
       until the last beat of the last write-back.
     - tests/ctrl_retry, STATUS read with each seq_x_idle input held at 0
       and with both at 1, checking bits 5 and 6; ``+test=ordering``, which
       after a flush with writes in flight reads STATUS until flush_busy is
       0 and both bits are 1
     - passes
   * - H12
     - The refusal was stated seven times in different words, in the
       interface's Registers notes, three rows of Requests that meet,
       Planned reset, Resets at the end of a flush and the specification,
       with release history and the reason for the choice inside the
       interface and several names for the same signals.
     - minor
     - Text only. The rule is stated once, in the interface's Registers
       notes, and the other places refer to it. The reason why there is no
       gap is derived once, in the specification's Write path, with one
       sentence of history and the reason for the choice. The interface
       has no release history. The inputs are called seq_x_idle and the
       register bits STATUS.seq_idle_a and seq_idle_b.
     - tests/ctrl_retry, for the behaviour of the rule as in H1 and H5
     - passes

All ten runs of the testbench pass on release 1.1 and on ECO 1: workload, latency, errors, ordering,
stalls, resets, regs, and random with seeds 1, 2 and 3. R11, R13 and R14 are
covered by the routed design and its sign-off (run06 to run10).
