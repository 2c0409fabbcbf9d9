=============================
crowberry-ibecc specification
=============================

crowberry-ibecc is the in-band chipkill ECC engine for one LPDDR5X channel
pair of the automotive SoC. It sits between the SoC's core fabric and the
sequencers and PHYs of two x16 channels (A and B) at 8000 MT/s. Every 64-byte
line is stored across both channels as two Reed-Solomon codewords, and the
check symbols are kept in a check region of the same DRAM, which the block
caches on chip. The block moves one line every two core cycles, which is 32
bytes per cycle at the 1.0 GHz core clock. The SoC has four copies.

The block is one flat level, ``ibecc``, implemented in ASAP7. Its ports and
registers are specified in the interface document (*crowberry-ibecc
interface*), and the findings of the design review and their fixes are listed
in *Design review*.

.. include:: figures/dataflow.txt
   :literal:

Function
========

A core read is looked up in the check-line cache and then issued to both
sequencers as one slot. The two halves of the line come back on the PHY
lanes, cross into the core clock through per-lane FIFOs and are paired again.
The syndrome unit checks each codeword at full rate. A clean line goes to the
core port at once. A codeword with errors only on a failed pin is repaired by
the erasure path at full rate, and any other errored codeword goes to a
correction unit.

A core write enters the write-merge buffer. A full line is ready at once. A
partial line first reads the old line, and the old bytes fill the positions
whose strobes are clear. When the entry issues, the encoder computes the check
symbols, each channel's half-line waits in that channel's write-data queue
until the programmed write latency has passed, and the check word is written
into the cache. Dirty check words go back to DRAM when their cache line is
evicted or when you request a flush.

Before you enable the block you program the check-region base (CHK_BASE), the
write latency (WRITE_LAT) and the failed-pin masks. The block accepts no core
request until you set CTRL.enable.

Data format
===========

Lines and codewords
-------------------

A data line has a 28-bit line address L and holds 64 bytes. It is stored as
two codewords. Codeword k (k = 0, 1) holds core beat k, which is bytes 32k to
32k+31 of the line, and both codewords travel in one slot, codeword 0 in the
first core cycle and codeword 1 in the second.

The code is RS(40,32), shortened, over GF(2^8) with the field polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. The generator polynomial is the
product of (x + alpha^i) for i = 0 to 7. In the codeword polynomial
c(x) = c_0 + c_1 x + ... + c_39 x^39, positions 0 to 7 hold check symbols 0 to
7 and position 8+j holds data byte j. The code is systematic, and the check
symbols are the remainder of d(x) x^8 divided by the generator, where
d(x) has data byte j as the coefficient of x^j. The syndromes are
S_i = c(alpha^i) for i = 0 to 7, and the locator of position n is alpha^n. The
decoder corrects any pattern of e errors and f erasures with 2e + f <= 8.

Pins
----

A symbol is the eight beats of one DQ pin within one core cycle, so a failed
pin spoils exactly one symbol of each codeword.

=========  ====================================================================
channel    pin p (0 to 15) in core cycle k carries
=========  ====================================================================
A          byte 32k + p of the line, which is data byte p of codeword k
B          byte 32k + 16 + p of the line, which is data byte 16 + p of codeword k
=========  ====================================================================

Beat b of pin p carries bit b of that byte. The PHY buses carry one core cycle
of a channel as 128 bits, and bit 8p+b is pin p, beat b.

Check lines and address map
---------------------------

The block does not translate addresses. A data line L goes to both sequencers
with address L. Its check symbols lie in the check line

    C = CHK_BASE + L[27:2]  (28-bit sum, wrapping),

in the 16-byte word w = L[1:0] of that line. Byte 8k+i of the word is check
symbol i of codeword k, so one check line holds the check words of four
neighbouring data lines. A check line is carried on the pins exactly like a
data line, so word w lies in core cycle w/2 (rounded down) on channel w mod 2,
and byte j of the word is on pin j.

The check region is a quarter of the size of the data region it protects. If
the core uses data lines 0 to N-1, you set CHK_BASE to N or above and keep
CHK_BASE + N/4 within the DRAM. The block does not check that core addresses
stay out of the check region.

The DRAM's write mask works on DRAM bytes, and a DRAM byte is one beat on eight
pins, so it crosses eight symbols. The block therefore masks only whole core cycles of a channel. Data
lines are always written whole, and a check-line write-back masks the cycles
that carry clean words. Read DBI is not used, because one DMI bit error would
then spoil eight symbols of a codeword.

Erasures
--------

PIN_FAIL_A and PIN_FAIL_B mark failed pins. A failed pin p of channel A erases
data byte p (position 8+p) of both codewords, and pin p of channel B erases
data byte 16+p (position 24+p). When the check word of the line lies on the
channel of a failed pin p, check symbol p mod 8 of codeword p/8, rounded down (position p mod 8), is
erased as well. Check symbols so marked are treated as erasures even when the
word came from the encoder through the cache, which is harmless. One failed pin therefore gives at most two erasures per codeword.

Poison
------

When a partial write merges into an old line that has an uncorrectable
codeword, the line is written with the merged data and with its correct check
symbols XOR a fixed pattern, 0xFF on check symbols 0 to 4 of both codewords.
The code is linear, so a poisoned codeword has the syndromes of the pattern
alone, whatever the data. The pattern has weight 5, and no error pattern of
weight 4 or less has the same syndromes, so the decoder must report every
poisoned codeword as uncorrectable when no pin is marked failed. A known-answer
test of the reference model checks this outcome. With failed pins marked the
outcome for a poisoned line is not specified. The write is acknowledged with
an error status (see the interface document).

Units and pipelines
===================

========================  ===================================================  =========
unit                      function                                             planned
                                                                               cells
========================  ===================================================  =========
read capture (2)          capture flops at the pins on rclk_a and rclk_b        0.3k
crossing FIFOs (4)        one per byte lane, 8 entries of 64 bits, Gray         4k
                          pointers, two-flop synchronizers
line assembly and         pairs the four lanes into codewords, two-stage         9k
syndrome                  syndrome, full-rate erasure path
correction units          errors and erasures decoder, a new codeword every     7k each
(CORR_UNITS)              10 cycles, 22 cycles from start to done
read return buffer        24 lines in order, clock-gated per line               22k
write-merge buffer        64 entries, address CAM in flops, old-line merge      5k
encoder and write path    two-stage encoder, write-data queues of 8             10k
                          half-lines per channel, output flops
check-line cache          4-way, 64 sets, pseudo-LRU, per-word valid, dirty     5k
controller                and fill-pending state in flops
paired-channel scheduler  16-entry queue, one slot every two cycles             3k
register bank and port    cfg_clk front end, registers on clk_core              1.5k
========================  ===================================================  =========

The cell counts in the table are the plan's estimates, which sum to about
74k cells with two correction units. The requirements estimate about 50,000
instances and allow 1 to 4 correction units, and CORR_UNITS is set to the
count whose synthesis comes nearest that estimate. The design was synthesized
at each count (run03, synthesis for each correction-unit count):

================  ========
correction units  cells
================  ========
1                 122,802
2                 135,364
3                 146,081
4                 160,656
================  ========

The flops range from 43.3k to 48.5k over the four counts. CORR_UNITS is 1.

The planned size of the block is therefore about 123,000 synthesized cells,
and about 140,000 once placed with scan flops and repair, not 50,000. Most of
it is storage that the specification itself requires:

* the 24-line return buffer, about 17,000 flops with its syndromes,
* the 64-entry write-merge CAM and the per-word cache state, about 13,800
  flops on the issue side,
* the two write-data queues of eight half-lines, about 4,100 flops,
* the four byte-lane FIFOs of eight entries, 2,048 flops.

The XOR trees of the correction unit, the syndrome unit, the erasure path and
the encoder add about 25,000 cells.

Read path
---------

The scheduler looks up the check line when it accepts a request. A read
whose check word is valid, or whose check line already has a fill pending,
issues a READ slot. Otherwise a FILL of the check line is issued ahead of the
READ and the line is marked fill-pending, so that later reads of the same
check line issue no fill of their own. A fill writes only the words that are
not yet valid.

Each issued READ or FILL leaves a record in the tracker, in issue order. A
READ record at the tracker head is fetched as soon as the return side's queue
of two fetched records has room. In that cycle the record leaves the tracker
and the check word is read from the cache way and word that the record names.
Until then the check line is pinned against eviction. A FILL record is not
fetched. It leaves the tracker when its second codeword is written into the
cache, so no READ behind it reads its check word early. A codeword is popped
from the FIFOs as soon as all four lanes hold one and its record is the
oldest fetched READ or the FILL at the tracker head. A READ is therefore
fetched at its first pop at the latest. The syndrome unit takes the check
word a cycle after the data, so a fetch in the cycle of the first pop is
still in time. A READ that follows a WRITE of its check word is held at the
tracker head until that word is in the cache (see `Scheduler and slots`_),
and its data waits in the FIFOs meanwhile. It is released in the cycle after
the write and then fetched like any other READ. Read data
is discarded until STATUS.drained is set after rst_n. After that it is
discarded only while the tracker holds no record, held or not, and the queue
of fetched records is empty, which is the case only for data that no command
asked for. A READ fetched at once after the drain keeps its data, although
the tracker is empty when it arrives. The two codewords then pass the
syndrome unit and the decision stage. A clean line goes straight to the output
register when the return buffer is empty. Otherwise it waits in the return
buffer, and lines leave the buffer in order.

The clean-read latency is the time from the capture edge of the later
channel's second cycle to the clk_core edge at which core_rd_valid is sampled
high with core_rd_last, rounded up to whole cycles. The specification's bound
is 10 clk_core cycles without contention. In the table, edge k is the k-th
clk_core edge after the capture, and the first one follows it by a fraction
p of a cycle (0 < p <= 1).

==================  ========================================================
clk_core edge       step
==================  ========================================================
0.5                 FIFO entry and Gray write pointer written on the falling
                    rclk edge, half a cycle after the capture
1 or 2              first synchronizer stage takes the write pointer (edge 1
                    if p > 0.5)
2 or 3              second synchronizer stage, the lanes read as non-empty
3 or 4              pop of all four lanes into the alignment register, with
                    the check word read at the fetch, in this cycle at the
                    latest
4 or 5              syndrome stage 1
5 or 6              syndrome stage 2
6 or 7              erasure path stage 1, syndromes and mask terms registered
7 or 8              erasure path stage 2, clean or fixed decision registered
8 or 9              output register, the line is on the core port in the
                    cycle that begins here
9 or 10             the core samples core_rd_last
==================  ========================================================

The time to the sampling edge is therefore 8 + p cycles if p > 0.5 and 9 + p
cycles otherwise, that is 8.5 to 9.5 cycles, which rounds up to 9 or 10. The
latency run gives 8.75 to 9.50 cycles over its six rclk phase steps and
reports 10. The margin to the bound is half a cycle of time at the worst
phase and none in whole cycles. A line repaired by the erasure path takes the
same stages.

Beat 0 (codeword 0) was captured one cycle earlier and may leave one cycle
before beat 1.

Write path
----------

A write opens a write-merge entry for its line, or merges into the line's
open entry. An entry is filling while its opener's beats arrive. An entry
whose opener is partial then waits for its old line, and becomes ready only
once that line has merged, even if merged writes have covered every byte.
An entry is queued once the lookup has put its WRITE slot into the
scheduler queue. The opener's beats write the whole mask row. A later write
of the line merges into the entry until the entry is queued, and opens a new
entry after that. The merged write's strobed
bytes overwrite the entry's, its strobes are ORed into the mask row, and the
old-line merge writes only the bytes whose mask bit is still clear. The
old-line merge reads the mask row one cycle before it writes the data, and
owns the write port in that second cycle. A merged beat written in the cycle
of the mask read is added to the merge's mask by a bypass register, so every
merged byte survives the merge. A write that merges in the cycle in which its
entry is queued is still in flight when the WRITE reaches the head, and a
WRITE does not issue while a merged write of its entry still has beats to
write.

The acknowledge of a merged write is sent once its beats are written if the
entry no longer waits for its old line, and otherwise with the entry's
status once the old line has merged. Besides its partial opener, an entry
holds at most one merged write whose acknowledge may wait. That write takes
the place when it is accepted into a filling or waiting entry, and a further
write that would need it waits at the port, as do two such writes beyond the
two places of the whole buffer. The CAM can match several entries of one
line, but at most one of them is not yet queued, and only that one takes
merges.

A read of a line whose entry is not yet queued is accepted and waits at the
head of the read queue (16 reads) until the entry's WRITE slot enters the
scheduler queue, and its READ slot is then queued behind the WRITE. A read
of a line whose entry is queued goes on, and its READ slot follows the
WRITE in the queue. Old-line reads wait in a queue of
their own, and the lookup meanwhile takes old-line reads and ready writes,
so the entry can proceed. Reads are looked up in request order, so later
reads wait behind the held read, and writes of other lines go on.

A write of a line with an older read of the line in the read queue must not
reach that read (the request in the decision stage is compared with the
queue, which already holds the read before it). A read leaves the read queue
when its lookup commits, and a retried lookup leaves it in the queue. If the
line has no entry that is not yet queued and no other entry is held back, the
write opens a new entry at once, and the entry is held back from the lookup
until every read accepted before the write has been looked up. The count
loaded at the write's decision is the number of reads in the queue at the
start of that cycle, less one if a read's lookup commits in that cycle. It
covers the reads of every line. It falls by one at each later commit of a
read until it is zero, and because reads commit in order, these are the
commits of the counted reads. A retry does not lower it. While the count is
not zero, the entry's completion does not push the entry into the old-line
or ready-write queue. The push is made once the count is zero, in a cycle in
which that queue takes no other push. The entry's old-line READ and its
WRITE are therefore queued behind the read's READ. Only one entry is held
back at a time.

Otherwise the write waits at the port, and how long depends on the cause:

* If the line has an entry that is not yet queued, the write waits until
  the older reads of the line have been looked up. It then merges or opens
  an entry by the usual rules. A held-back entry of the line is still not
  queued at that point and takes the write as a merge. An entry for which
  the read was held is queued by then, so the write opens a new entry.
* If the line has no such entry but another entry is held back, the write
  waits until the older reads of its line have been looked up or the other
  entry is no longer held back, whichever comes first. In the second case
  the write then opens its own held-back entry.

Either way no write that follows a read merges into what the read must not
see. Later writes and reads of the line meet the held-back entry as any open
entry.

A slot is issued in the cycle in which the scheduler first offers it to both
sequencers. When a WRITE slot issues, the dirty bit of word L[1:0] is set
and the write-merge entry closes, so a later write of the line opens a new
entry. The entry's two rows are then read from the write-merge macros and encoded, the
check word is written into the cache macro of word L[1:0], and both
half-lines are pushed into the two write-data queues. The rows are free for
reuse once they have been read. The push happens at most 4 cycles after
issue, counted from the offer and not from either channel's acceptance. If
its own channel accepted the command at edge t, each queue launches the two
halves of its half-line at edges t + WRITE_LAT - 1 and t + WRITE_LAT, and the
PHY takes them at t + WRITE_LAT and t + WRITE_LAT + 1 (interface document,
Write data of the PHY lanes). WRITE_LAT is at least 6, so the data is always
in the queue at least two cycles before it is needed, whenever each channel
accepts. A poisoned entry gets the poison pattern on its check symbols at
this point.

A WB slot sends the dirty words of a check line as a masked write in which
the cycles of clean words are masked. A write-back fetches its dirty words
from the word macros as soon as it is queued, in queue order, into a
four-word buffer, and its slot is offered only once they are there. These
reads go after the return side's accesses, and they wait while any check word
is ready to be written. A victim is never pinned, so no pending check-word
write targets its rows, and the fetched words are the newest. The half-lines of a
WB slot are pushed three cycles after the offer and those of a WRITE four
cycles after it, so the pushes keep slot order.

A flush starts when you write 1 to CTRL.flush, and the core port stalls until
STATUS.flush_busy is 0. The walk starts once the write-merge buffer and the
read queue are empty, every buffered write has issued and every check-word
write is done.
The walker then visits every cache line once, queues a WB slot for each line
with dirty words and clears their dirty bits. The walk takes one clk_core
cycle for each clean cache line and five for each line with dirty words.
While both sequencers accept at once, flush_busy therefore falls at most
256 + 4D + 24 cycles after the flush starts, where D is the number of cache
lines with dirty words, when the write-merge buffer, the read queue and the
scheduler queue are already empty, as they are after the first step of the
planned reset. Open entries, held check-word writes and reads accepted
before the flush are drained first, and that time is not in the bound. No
read is looked up while the walker walks, and the slots of the queued reads
issue ahead of the write-backs.

The walker's finishing state ends, and flush_busy falls, at the first edge at
which the scheduler queue is empty, the lookup is idle and no slot is
offered. Each channel's valid falls at the edge at which that channel
accepts, so flush_busy never falls while a slot waits for either channel. If
E is the edge at which the later channel accepts the last write-back,
flush_busy falls at edge E + 1 at the earliest, and the last beat of that
write-back is taken at edge E + WRITE_LAT + 1.

Clearing CTRL.enable stops the write clocks after the edge at which it
changes, so the register bank refuses a CTRL write that would clear it while
accepted write data can still be lost (interface document, Registers). A
refusal that ended with flush_busy would let a CTRL = 0x0 repeated after a
refusal stop the write clocks up to WRITE_LAT cycles before the last beat
(review row G7), so the refusal also takes a term from the seq_x_idle inputs.
Both inputs already reach the bank for STATUS, so the term needs one flop
and no signal from another unit. The bank refuses while its sample of the
two inputs, taken at every clk_core edge, shows either sequencer busy. It
does not use the inputs directly, because they arrive 450 ps into the cycle
at the pins and the refusal reaches the load enable of every register in the
bank, which leaves too little of the cycle for both. A
term from the write-data queues would also cover a write command accepted at
the edge before the bank takes the CTRL write or at that edge. It was not
taken, because the flush is the case that needs the refusal, and clearing
CTRL.enable during traffic stays unsupported.

The sample leaves no gap at the fall of flush_busy. The later channel's
seq_x_idle is 0 from the cycle after E until the last beat has been taken
(interface document, Sequencer commands), so the sample taken at edge E + 1
shows it busy in the cycle after E + 1, the first cycle in which flush_busy is
0. The table gives the outcome of a CTRL = 0x0 by the edge W at which the bank
would take it, with flush_busy falling at E + 1, no command after the last
write-back and both sequencers reporting idle once the last beat has been
taken.

==========================  ==================  ===================  ==========================
W                           flush_busy in the   sample taken at      outcome
                            cycle before W      W - 1
==========================  ==================  ===================  ==========================
E + 1 or earlier            1                   any                  refused by flush_busy
E + 2                       0                   busy                 refused by the sample
E + 3 to E + WRITE_LAT + 2  0                   busy                 refused by the sample
E + WRITE_LAT + 3           0                   idle                 performed, and the last
                                                                     rising edge of wclk_x
                                                                     belongs to W
==========================  ==================  ===================  ==========================

The first CTRL = 0x0 that can be performed thus takes effect two edges after
the last beat. The CTRL retry test drives a CTRL = 0x0 at every W from
E - 4 to E + WRITE_LAT + 6 at WRITE_LAT 6 and 12 and finds this boundary in
each case (review row H1). rst_n is never refused, so before a planned reset
you also wait for STATUS.seq_idle_a and seq_idle_b (interface document,
Planned reset).

The walker takes a start only while flush_busy is 0, so it counts as busy
until both sequencers have accepted its last write-back. A write of
CTRL = 0x3 while a flush is busy is therefore ignored, and the running flush
ends as it would have, with one fall of flush_busy and one IRQ_STATUS[1] event. No write
escapes it, because the core port has stalled since the running flush
started.

Lookup pipeline
---------------

One lookup takes two cycles. In the first, the four tag macros are read at
the set. In the second, the tags are compared, a victim is chosen on a miss,
the per-word state in flops is updated and, on allocation, the tag macro is
written. The next lookup starts after the second cycle, so it reads the
updated tag without a bypass. Lookups come from the core port (reads and the
old-line reads of partial writes), from the write-merge buffer's ready entries
(writes) and from the flush walker. The walker has the lookup to itself,
because the walk starts only once the write-merge buffer and the read queue
are empty and the port stays stalled until the flush ends. Ready writes go
first while the write-merge buffer is more than half full, and otherwise the
sources take turns. A write does not enter the
lookup while an older read of the same line still waits for its own lookup,
because its slot and its check word would otherwise pass that read.

Ready writes are looked up in the order in which they became ready. Without
the priority, a decision goes to the first waiting source after the one that
took the last decision, in the rotation read, old-line read, ready write. A
turn register records which of the read and the old-line read took the latest
decision given to either of them. After a write, the order is the one of
the two that does not hold the turn, then the other, then the write, so the
read and the old-line read take turns whether the priority is on or off. A read counts as waiting only when
it can be looked up, so a read held for its line's entry is not waiting (see
`Write path`_). Lookups of the flush walker are not decisions in this sense,
and they change neither the rotation nor the count below.

The write priority is bounded by a count of the lookups given to writes in a
row. Once three in a row have gone to writes, the writes sit out every
decision in which a read or an old-line read waits, and that decision
follows the rotation after a write. The count is updated from the registered
decision one cycle later, which is in time because decisions are at least
two cycles apart. The rotation and the turn are updated with the decision.
A lookup that is retried counts as a decision of its source, and its new
decision is counted again.

==========================================================  ==================
figure                                                      value
==========================================================  ==================
write lookups in a row while a read or old-line read waits  at most 3
decisions that a waiting read or old-line read waits        at most 7
share of the decisions that writes keep while reads wait    at least 3 of 4
share that writes keep while no read waits                  all
==========================================================  ==================

A read or an old-line read waits at most 7 decisions and is given the 8th.
If that lookup is retried because every way of its set is pinned, the retry
counts as its decision, and the source then waits again under the same
bound. The worst case for a read is three writes, the old-line read and three
more writes, and the same holds with the two exchanged. Decisions
are at least two cycles apart, and further apart while the scheduler queue
is full or a lookup is retried. A read held for its line's entry waits until
that entry is looked up, which the ready writes reach in their order, so at
most 63 others go first. Without the bound, a stream of full writes that
keeps the buffer more than half full would hold reads and old-line reads for
as long as it lasts. The cost to writes falls only on the decisions that a
waiting read takes, which it would have taken in turn without the
priority.

==============================  ===============================================
lookup                          outcome
==============================  ===============================================
read, hit, word valid           READ
read, hit, fill pending         READ
read, hit, word not valid,      FILL then READ, line marked fill-pending
no fill pending
read, miss                      victim chosen, WB if it has dirty words,
                                allocation, FILL then READ
write, hit                      WRITE
write, miss                     victim chosen, WB if it has dirty words,
                                allocation without fill, WRITE
==============================  ===============================================

The victim is an invalid way if there is one, and otherwise the pseudo-LRU
choice among the ways that are not pinned. If every way of the set is pinned,
the lookup is retried later. A read pins its check line until it has read its
check word, a write until it has written its check word, and a fill until it
has returned.

Scheduler and slots
-------------------

A slot is one command to each sequencer with the same address, kind and mask
flag. The scheduler offers a slot to both sequencers in the same cycle, each
channel's valid drops once that channel has accepted, and the next slot is
offered only after both channels accepted the previous one. The scheduler
offers each sequencer at most one command every two cycles, because every
command holds its channel's data bus for two cycles. The queue holds 16 slots
and issues strictly in order, so per-address order holds across both
channels.

=======  ==================  =============================================
slot     command             issued when
=======  ==================  =============================================
READ     read, L             a return-buffer line is free and both lanes
                             are ready
WRITE    write, L            each write-data queue has a free entry, one of
                             the four check-word places is free and the
                             entry has no merged write still in flight
FILL     read, C             both lanes are ready
WB       masked write, C     each write-data queue has a free entry and
                             the dirty words are in the write-back buffer
=======  ==================  =============================================

"Both lanes are ready" means that the lane-ready flags of both channels have
been set since the last reset, so that no read data can arrive while a
channel's read side is still in reset. No slot of any kind issues after a
reset until both flags are set and CTRL.enable has been set once.

A WRITE slot issues in queue order even when an older READ of its line is
still to read its check word. Its check word then waits in one of four
check-word places until the tracker records up to the youngest of those
READs have left, which is when that READ's check word has been read. The
count is taken when the WRITE issues, so a later READ of the line, which
waits for this check word at the tracker head, never holds it up. Of the
check words that wait for no READ, the oldest is written first, so a held
one does not stop the others. A later check word of the same word waits for
at least the same READs, so the two never pass each other. A hold lasts at
most one read loop (48 cycles). A word of a check line is marked valid once its check
word is in the cache, not when its WRITE issues. A fill writes every word
that is not valid, so a READ older than a held check-word write reads the
old word from its fill, and the check-word write overwrites it later. A
lookup in between can find the word not valid and issue one more FILL, which
is harmless.

Correction
----------

The decision stage sorts every codeword into one of three outcomes. A
codeword with zero syndromes is clean. A codeword whose syndromes are
explained exactly by one or two erased positions is repaired by the erasure
path in the same cycle. Every other codeword goes to a free correction unit,
which returns an error mask or reports the codeword uncorrectable. An
uncorrectable codeword is returned as received. Correction costs no
throughput while only one pin is marked failed and no other error occurs,
because the erasure path runs at full rate.

The block has one correction unit (CORR_UNITS = 1). It takes a new codeword
every 10 cycles and is done with it 22 cycles after the start. An errored
codeword never stalls the FIFO pops, because it already has its line in the
return buffer, and its syndromes are stored there with it. A 48-entry queue
of buffer indices feeds the unit in order, and the unit's error pattern is
applied as the beat leaves the buffer. A backlog at the unit therefore shows
only as fewer free return-buffer credits, which slows the issue of reads.
Beat 1 of a line can wait in the buffer for the unit after beat 0 has left.

Memories
========

The block holds 13 macros, each behind a wrapper with its own behavioural
model. Every macro has only a typical timing view, so it is timed with a 10%
derate (access 218 ps becomes 240 ps, hold 50 ps becomes 55 ps), and every
figure that rests on these views is an estimate.

===================  =====  ========================================  =============  ========
macro                count  use and organisation                      size (um)      area
                                                                                     (um^2)
===================  =====  ========================================  =============  ========
fakeram_256x128      4      check-line cache data, banked by word.    16.72 x 84.0   5,618
                            Macro w holds word w of every cached
                            line, row {set[5:0], way[1:0]}.
fakeram7_64x28       4      cache tags, one per way, row set[5:0],    14.63 x 6.0    351
                            word {6'b0, C[27:6]}, written only at
                            allocation
fakeregfile_128x64   4      write-merge data, row {entry[5:0],        8.36 x 33.6    1,124
                            beat}, 256 bits across the four
fakeregfile_64x64    1      write-merge byte masks, one row per       8.36 x 28.0    234
                            entry
total                13                                                              7,327
===================  =====  ========================================  =============  ========

Banking the cache data by word lets one slot's accesses go to different
macros. A read reads macro L[1:0], a write writes macro L[1:0], a fill writes
macros 0 and 1 in its first cycle and 2 and 3 in its second, and a write-back
reads all four. The return side's accesses (check-word reads and fill writes)
have priority. A write-back reads each macro in a cycle that the return side
leaves free and while no check word is ready to be written, before its slot
is offered (see `Write path`_). A check-word write waits only while the
return side uses its macro.

Sizes of the queues
===================

Return buffer
-------------

A READ slot holds a return-buffer line from issue until the core takes the
line's last beat. Without contention this loop is at most 48 cycles: up to 2
from issue to acceptance, at most 36 from acceptance to the last capture, and
at most 10 from the capture to the core port. At one read slot every two
cycles the loop needs 24 lines.

Read queue and check-word places
--------------------------------

A read of a line whose write-merge entry is not yet queued waits at the head
of the read queue for the rest of the entry's life, which for a partial
write includes its old-line round trip, and later reads queue behind it. The
workload's mixed phase needs 16 places to keep the scheduler queue from
running dry in that time (section `Idle slots in the mixed phase`_). A check
word waits in one of four places from its WRITE's issue until it is written,
for at most one read loop when an older READ of its line is still to read
its check word. Because the oldest check word that waits for no READ is
written first, the places held by waiting check words do not stop the others.
Two places hold the late acknowledges of merged writes.

Write-data queues
-----------------

A half-line holds its queue entry from the issue of its slot until its second
data cycle, WRITE_LAT + 1 cycles after its channel accepted the command. The
scheduler offers a channel at most one command in two cycles, and a slot is
offered only after both channels accepted the previous one, so at most one
issued slot is still waiting for a channel's acceptance. At the largest
write latency (12), the entries held in any cycle belong to commands accepted
in the last 14 cycles, which are at most 7, and to the one waiting slot. That
is 8 entries, which is the queue depth, so the queues never hold back a write
slot while the sequencers accept at full rate. The legal range of WRITE_LAT is 6 to 12. Its
lower end hides the encoder and its upper end sets the depth.

Crossing FIFOs
--------------

The PHY cannot be stalled, so each FIFO must hold everything that arrives
before the core side pops it. The write side has no full flag, and the depth
is sized instead. The core side pops a codeword as soon as all four lanes hold
one and its READ has been fetched or its FILL is at the tracker head (see
`Read path`_), because the return-buffer line was reserved at issue, the
check-word read is always granted and the syndrome pipeline does not stall.
Each lane receives one entry per rclk cycle.

An entry is written on the falling rclk edge after its capture. The later
channel's entry is popped at the second clk_core edge after the first
synchronizer stage has taken its write pointer, and until then the earlier
channel's lanes keep every entry that they have received since their half of
the same codeword. The table works through the worst case, in which channel
B's read latency is 2 cycles longer than channel A's (19 and 17 whole
cycles, counted as in the interface document, Sequencer commands), A's rclk
edge lies 1/8 of a period after a clk_core edge and B's writes fall in the
first half of a clk_core cycle. Both channels accept slot k at edge 0 and a
slot every two cycles after it. The captures then lie 2.625 cycles apart,
which the latency rule allows because each rclk's phase is free.

==============================================================  ==============
event                                                           clk_core edge
==============================================================  ==============
both channels accept slot k                                     0
A captures the last beat of slot k                              16.125
A writes slot k's two entries                                   15.625, 16.625
B captures the last beat of slot k                              18.75
B writes its first entry of slot k                              18.25
first and second synchronizer stage take B's write pointer      19, 20
pop of slot k's first codeword from all four lanes              21
A's entries written before the pop (slots k to k+2)             6
==============================================================  ==============

A lane therefore holds at most 6 of its 8 entries, and 2 are to spare. The
count is 6 only when the earlier channel's rclk edge lies less than half a
period after a clk_core edge, and 5 or less otherwise. A metastable first
stage delays a pop by one edge only for a write that falls just before a
clk_core edge, and such a write is then popped at the same edge as one just
after that edge, so it does not raise the count. A channel accepts the next
slot two cycles after the later of the two acceptances at the earliest,
because a slot is offered only once both channels have accepted the one
before. If the later channel accepts a slot a cycle after the earlier one,
its lag grows by a cycle, but the earlier channel receives nothing in the
cycle that the next slot loses, so the count does not rise. Without the
both-accepted rule, one channel could run ahead by a slot for every cycle in
which the other sequencer holds ready low, and its FIFOs would overflow.

A READ (R2) held behind a WRITE (W) of its check word does not add to this.
W's check word waits for an older READ of the line (R1) and is ready in the
cycle after R1's record leaves the tracker, which happens when R1 is fetched,
at its first take at the latest. R1's second codeword is then taken from the
queue of fetched records. When R2 is the next record, it stands at the
tracker head from then on, and the return side makes no cache access until R2
is released. Write-back reads wait while a check word is ready, so the ready
check words are written one a cycle, and R2 is released in the cycle after
the last one that it waits for. The table gives the latest case, in which a
FILL stands just ahead of R1 in the tracker, so that R1 cannot be fetched
before its data arrives.

===========================================================  ===========
event, counted from R1's second take T                       cycle
===========================================================  ===========
fill written, macros 0 and 1, then 2 and 3                   T-3, T-2
R1 fetched with its first take, R1's check word read         T-1
W's check word ready and written, R2 held at the head        T
R2 released and fetched                                      T+1
first take of R2's data, at the earliest                     T+2
===========================================================  ===========

The W slot keeps R2's data 4 cycles behind R1's, so R2's data is taken at T+3,
or at T+2 when the synchronizers see R1's last entry late and R2's first entry
early. Older check words cannot push R2's release past its data. Each waits
for a READ of its own line, and its WRITE slot lies between that READ and W
and leaves a two-cycle gap in the read data. A slot between R1 and R2 delays
R2's data by two cycles and its release by one. A check word whose slot lies
ahead of R1 is written in the gap, because the return side blocks its macro
for at most one of the two cycles (a fetch uses one macro, a fill macros 0 and
1 and then 2 and 3). A second WRITE of R2's line between R1 and R2 also costs
one cycle and two cycles of data. Behind a single WRITE, R2 is therefore
released at T+1 at the latest, and in every case no later than its data can
first be taken, so a held READ never delays a pop.

The FIFO worst-case test drives the case of the first table under held READs,
with both channels accepting together and a cycle apart and either channel
the later one. Some cases put three older check words ahead of the held
READ's own, each waiting for a READ of a cold check line. The test checks
that the lanes reach 6 entries and no more, that the overrun checker fires
when the FIFOs are taken as 5 entries deep, and that no held READ stands at
the head while its data waits in all four lanes. On a copy of the RTL that
releases held READs three cycles late the test fails, and the lanes reach 7
entries.

Release 1.1 did not keep a held READ's data. It discarded every lane's data
while the tracker held its head, so R2's codeword of the earlier channel was
lost whenever R2 was released at T+2 or later, and the lanes stayed out of
step from then on. The read FIFO test drives this case, and its overrun
checker, bound into the four FIFOs, counts the entries held at each write
(review row N16).

Resets
======

There are two reset inputs, rst_n and cfg_rst_n. Each is asserted
asynchronously and released synchronously in every domain it reaches, through
a reset synchronizer. Every other control flop, including each pipeline
stage's valid flag and the event counts and flags that the return buffer
hands to the register bank, uses a synchronous reset from those synchronizers,
because no ASAP7 scan flop has an asynchronous reset. Data flops, samples
of input ports that are taken anew at every edge, and the flags of a cache
line that an allocation rewrites have no reset. The
exceptions are the FIFO write pointers and the lane-ready flag of each rclk
domain, which reset asynchronously so that a FIFO is empty even while rclk is
stopped. These flops and the reset synchronizers are not scanned.

=====================  ==================================================================
reset alone            effect
=====================  ==================================================================
rst_n                  Resets the clk_core logic and the register bank (every register
                       to its reset value, so CTRL.enable is 0). Clears the FIFO write
                       pointers and lane-ready flags of both channels at once, so every
                       FIFO is empty even while rclk is stopped. The cfg_clk front end
                       keeps running. The request synchronizer, the acknowledge flop and
                       the held answer keep their state through rst_n while the request
                       is 1, so an access that the bank answered before the reset is
                       acknowledged once and never served again. Any other request waits
                       unacknowledged until the bank leaves reset. A request that the
                       clk_core side of the port sees while in reset is marked stale,
                       and the bank refuses a stale write with reg_err = 1, so a write
                       that met the reset never takes effect after the release. The
                       cache comes out empty because its state is in flops, so dirty
                       check words are lost. After release the block issues nothing
                       and discards all read data from the PHYs until both sequencers
                       report idle and all FIFOs are empty, because commands accepted
                       before the reset still return data. Each lane's data is
                       discarded on its own, so a READ whose beats the reset split
                       leaves nothing behind. No slot issues until both lane-ready
                       flags are set. The core port accepts nothing until you set
                       CTRL.enable.
cfg_rst_n              Resets only the cfg_clk front end of the register port. Core
                       traffic goes on and the registers keep their values. A register
                       access in progress is abandoned, and the requester must hold
                       reg_req at 0 until the release.
rclk_a, rclk_b         These domains have no reset input of their own and are reset
                       through rst_n as above. A lane-ready flag is set at the third rclk
                       edge after the release of rst_n, so each PHY must give rclk edges
                       after the release without waiting for a read. Apart from that,
                       stopping and restarting rclk while no read data can arrive changes
                       nothing.
=====================  ==================================================================

The drain ends, and STATUS.drained is set, at most 24 clk_core cycles after
T0, the later of the first clk_core edge after rst_n is released and the
first edge at which both seq_x_idle inputs are 1 and stay 1. Of these, 6
cover the last beat's crossing and its discard, 16 are the quiet cycles, one
registers the idle inputs and one sets the flag. The drain does not wait for
the lane-ready flags, because a lane whose flag is clear reads as empty, so
it ends with rclk stopped too.
The drain test releases rst_n in every cycle of a READ's beats on both
channels and checks this bound (review row N12).

Dirty check words are lost on rst_n, so before a planned reset you stop core
traffic and flush the cache (see the interface document for the procedure).
After an unplanned reset, lines written since the last flush can read as
uncorrectable.

Sequencer assumptions
=====================

The design relies on these properties of the sequencers and PHYs. The
interface document states them as rules at the ports, and the testbench's
sequencer model obeys them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - assumption
     - what depends on it
   * - each sequencer executes commands in acceptance order
     - pairing of read halves and release of write data in push order
   * - read data follows a fixed latency, with the last beat at most 36
       cycles after acceptance
     - return-buffer size (24 lines)
   * - the two channels' read latencies differ by at most 2 cycles
     - FIFO occupancy (6 of 8)
   * - the PHY takes write data at edges t + WRITE_LAT and
       t + WRITE_LAT + 1 after acceptance at t (WRITE_LAT 6 to 12)
     - write-data queue depth (8) and the encoder latency
   * - seq_x_idle is 0 from the cycle after each acceptance until the
       command's last beat is taken, and a write is retired at
       t + WRITE_LAT + 1 even without wclk_x
     - the drain after rst_n, and the refusal of CTRL writes that clear
       CTRL.enable
   * - rclk runs whenever read data can arrive
     - FIFO writes and the lane-ready flags
   * - rclk gives 4 edges after each release of rst_n, without waiting for
       a command
     - the lane-ready flags, and so every slot after a reset

Sizes and margins
=================

Area and outline
----------------

The outline is 3:2 with the long edge south, and it is fixed at RTL freeze:
the die is 309.096 x 206.010 um (63,677 um^2, against the limit of 63,700
um^2) and the core 304.776 x 201.690 um, inside a 2.16 um margin. The
floorplan derives it from the synthesized area. It adds the growth of the
scan swap to the cell area, then the growth measured from synthesis with scan
to the routed design (8.55%, from the run11 trials, for port buffers, repair,
the clock trees, hold cells and taps; 11.2% in run08, before the scan chains
were ordered by clock branch), adds the macros and divides the sum by the 56%
utilization. The core is then shaped in whole rows and sites inside a 3:2
die, and the floorplan fails if the die is larger than the fixed outline.
The routed design must then lie within half a point under 56% (the
utilization check with ``CHECK_ROUTED=1``).

=====================================  ===================
quantity                               value
=====================================  ===================
standard cells after synthesis         21,738 um^2
growth of the scan swap                3,223 um^2
growth to the routed design, 8.55%     2,134 um^2
macros                                 7,327 um^2
core area at 56%                       61,468 um^2
core area in whole rows and sites      61,470 um^2
core                                   304.776 x 201.690 um
die                                    309.096 x 206.010 um
=====================================  ===================

The pins fit the edges comfortably. The south edge carries 584 pins (145 read
and 145 write signals, rclk and wclk for each channel) at an average spacing
of 0.53 um. On the north edge the write and request group (329 pins) is spread
evenly over the west half at 0.455 um and the read and acknowledge group (281
pins) over the east half at 0.529 um, in bus order with each strobe beside its
byte and the control pins next to clk_core. Left to the pin placer, both groups
ran at the least spacing near the middle, and global routing overflowed where
their wires turned along the edge. The east edge carries 66 sequencer pins and the west edge
113 register, reset and scan pins.

Read input window
-----------------

Each lane's data changes between 100 and 450 ps after its rclk edge at the
pins. The specification allows at most 90 ps of rclk insertion to that lane's
capture flops with a spread of at most 30 ps, and the rclk tree is built for 60
to 90 ps. A capture flop takes the data launched at one rclk edge with the next
edge. The constraint values below are for the scan flop at the slow
corner with 20 ps slews, read from the kit's Liberty.

=========================================  ===========  ==========
term (ps, slow corner)                     setup        hold
=========================================  ===========  ==========
rclk period                                +1000
data change at the pin                     -450         +100
capture clock insertion                    +60 (early)  -90 (late)
flop setup or hold                         -36          -9
uncertainty                                -30          -8
margin without delay from pin to flop      +544         -7
=========================================  ===========  ==========

Hold is the tight side, and the setup margin is large. A delay of 40 to
120 ps (early and late values, with OCV) is therefore kept between each read
pin and its capture flop. This leaves at least 33 ps of hold margin and at
least 424 ps of setup margin at the slow corner. At the fast corner the clock
insertion shrinks with the cells while the window at the pins stays fixed, so
hold improves. The margins per lane and corner are to be measured by the
port report after routing.

Write output window
-------------------

Each lane's data and mask must switch within 60 ps of its wclk edge at the
pins. With the setup uncertainty (30 ps) and the hold uncertainty (8 ps), the
data edge must lie between 52 ps before and 30 ps after the wclk edge, so the
aim is a data edge 11 ps before wclk, which leaves 41 ps on each side.

Each channel's output flops and its wclk clock gate hang from one clk_core
branch, so their clocks share a long common path and only the leaves differ.
After the branch, the data goes through the flop's clock-to-output and the
clock through the gate, and a matched delay of buffer cells after the gate
makes up the difference.

==========================================  ==========  ==========
term (ps)                                   slow (SS)   fast (FF)
==========================================  ==========  ==========
scan flop clock-to-output                   97          48
clock gate                                  31          17
matched delay after the gate                77          about 38
data edge minus wclk edge, nominal          -11         about -7
OCV, 5% of the paths after the branch       +/-11       +/-6
left for leaf skew and pin wires            30          31
==========================================  ==========  ==========

The matched delay is built from the same kind of cells as the flop's output
stage, so it scales between corners almost as the flop does, and the offset
stays within a few picoseconds of the aim at both corners. Its stage count is
set at layout. The spread per lane and corner is to be measured by the port
report after routing.

Tag read and compare
--------------------

The write-merge decision needs the tag read and the 4-way compare within one
cycle, in the second cycle of a lookup.

=====================================================  ======
term (ps, slow corner)                                 value
=====================================================  ======
tag macro access, 218 ps with the 10% derate           240
4-way compare and hit select, about eight gates        240
wire from the four tag macros to the compare           40
flop setup                                             36
setup uncertainty                                      30
clk_core skew, the specification's bound               80
total                                                  666
margin in the 1000 ps cycle, before OCV                334
=====================================================  ======

A gate is taken as about 30 ps (a NAND2 or XNOR2 at SS with a fanout of
about three). The margin leaves room for OCV and for the allocation logic
that follows the compare in the same cycle. These are estimates on
typical-only macro views, to be measured by sign-off timing.

Clock tree of clk_core
----------------------

The specification's bounds for clk_core are 350 ps of insertion and 80 ps of
skew. The clock enters at the north centre, and the farthest sinks (the write
lanes in the south corners) lie about 280 um of routed distance away. The
trunk therefore runs on M6 and M7 under a non-default rule of double width and
double spacing, which lowers its resistance per micron and its coupling to
signal wires. Insertion and skew are to be measured after the clock tree is
built.

Threshold voltage and IR drop
-----------------------------

Synthesis and repair may use RVT, LVT and SLVT cells, and at most 32% of the
cells may be SLVT. The share is to be measured after repair.

Static IR drop is limited to 3% per rail, which is 19 mV at the slow
corner's 0.63 V. The block is one level, so the whole limit applies from its
supply pins on the M8 and M9 mesh to the cells. The macros draw 21 mW
(3 mW per fakeram_256x128, 1.5 mW per fakeregfile_128x64, 0.5 mW per
fakeram7_64x28 and 1 mW for the fakeregfile_64x64), about 33 mA at 0.63 V,
most of it in the four cache data macros at the west and east sides. The
standard cells' power comes from the workload run's activity and is to be
measured, and the drop is to be measured by the sign-off power-grid check.

Floorplan
=========

The pin sides are fixed by the requirements. The PHY lanes are on the south
edge, with channel A on the west half and channel B on the east half and each
lane's pins around its clock pin. The core ports are on the north edge, the
sequencer commands on the east edge, and the register port, resets and scan
on the west edge. On the south edge the two read groups lie toward the middle,
close to the syndrome unit, and the write groups toward the corners.

.. include:: figures/floorplan.txt
   :literal:

=============================  ======================================================
region                         contents
=============================  ======================================================
south middle                   read capture strips within about 25 um of rclk_a and
                               rclk_b, then the four FIFOs
south corners                  write-data queues, output flops, and each channel's
                               wclk clock gate and matched delay
centre                         lane alignment, syndrome unit and encoder, with the
                               320-bit XOR trees kept compact
north-east                     read return buffer and correction units, under the
                               core_rd_* pins
north-west                     write-merge control and its five regfiles, pins east,
                               each on a channel of its own, under a strip of rows
                               that carries the core_req_* and core_wr_* wires
west and east sides,           cache data macros, words 0 and 1 on the west and words
middle band                    2 and 3 on the east, with their pin edges toward the
                               centre and a logic channel in front of each macro's pins
east, upper                    scheduler, cache state and the four tag macros, near
                               the seq_* pins
west, upper                    register bank and cfg_clk front end
=============================  ======================================================

Macros sit flush with the core edge or leave channels wide enough for taps
(rows under 14 um get none) and for about five hold buffers at each input,
since about 1,400 macro inputs need 55 ps of hold. Each macro is oriented so
that its pin edge faces the logic that uses it. Signals route on M1 to M7.
The power grid uses M1 and M2 followpins, M5 and M6 straps and an M8 and M9
mesh that carries the block's supply pins.

Spare cells
-----------

The block carries spare gates and scan flops, so that a small fix can be
made in the metal layers alone. Their mix follows ECO 1, the one fix made so
far, whose gate-level edit added 41 gates and 3 scan flops (SDFHx1) to the
lookup, the tracker, the alignment stage and the cache data's port
arbitration.

==========================================  ===========
kind of cell in ECO 1's edit                cells
==========================================  ===========
two-input AND, OR, NAND and NOR             26
inverters                                   5
AOI22, AO22 and OAI21                       5
three- and four-input gates                 5
SDFHx1 scan flops                           3
==========================================  ===========

Two-input gates and inverters therefore make up most of each cluster, with
one AOI22, AO22 and OAI21 for selects. An XOR2 is added for a count or a
compare, which ECO 1 had to build from other gates. Three- and four-input
gates are left out, because two-input gates and the AOI and OAI cells make
them. Every spare is an RVT cell of drive x1 or x2, because the flow bars
the smallest cells, which crowd the pins.

========  ========  ===========================================  =========
cluster   clusters  gates                                        SDFHx1
========  ========  ===========================================  =========
unit      8         2 INVx1, 2 NAND2x1, 2 NOR2x1, AND2x2,        1 each, 2
                    OR2x2, AOI22x1, OAI21x1, AO22x1, XOR2x1      at the
                                                                 lookup
core      6         INVx1, NAND2x1, NOR2x1, AOI22x1              none
========  ========  ===========================================  =========

This gives 120 gates, 10 scan flops and 14 tie cells, 15.89 um^2 or 0.03% of
the core. The routed design (run15) fills 55.97% of the core with the
spares and 55.94% without them. A fix of the size of ECO 1's lookup
part (29 gates and 3 flops) takes the two lookup clusters and the nearest
tracker cluster.

The unit clusters lie beside the four units that ECO 1 changed
(u_issue.u_lookup, u_issue.u_tracker, u_return.u_rd_align and
u_issue.u_cache_data). Synthesis keeps only the registers' names, so a unit
is found by its registers and by the cells that drive the address and enable
pins of its memories. After the first global placement these points are
split into two groups per unit by k-means, and each cluster is placed on the
free sites of the rows nearest its group's centre, clear of taps, memories
and the placement strips, in at most 48 sites per row. The core clusters sit
at the centres of a 3 x 2 grid over the core. The placement log lists each
cluster's centre.

The spares are created before the scan chains are stitched and are fixed
where they are placed. Every gate input and each flop's D is tied to the
cluster's TIELOx1, and the gate outputs are left open. Gates and tie cells
are dont_touch, so that repair, area recovery and the timing ECO keep them.
The flops stay free, because the clock tree builder stops on a dont_touch
sink. They are clocked by clk_core with their scan enable on scan_en, and
the stitcher links each into the chain of its stripe, so the scan flush
covers them. Each spare is named spare_<unit>_<n>_<cell> (for example
spare_lookup_3_NAND2x1), where unit is lookup, tracker, rd_align, cache_data
or core.

Clocking
========

=================  ===============================  =======  ==============================
clock              source                           period   contents
=================  ===============================  =======  ==============================
clk_core           input port                       1.0 ns   everything not listed below
cfg_clk            input port, asynchronous         5.0 ns   register port front end
rclk_a, rclk_b     input ports, forwarded by each   1.0 ns   that channel's capture flops
                   PHY, asynchronous to clk_core             and the write side of its two
                   and to each other                         FIFOs
wclk_a, wclk_b     generated on the output ports    1.0 ns   none inside the block, they
                   from clk_core, divide by 1                are forwarded with the write
                                                             data
=================  ===============================  =======  ==============================

There are two modes. In the functional mode the clocks have the periods
above. In the shift mode scan_en and test_mode are 1, and every clock has a
period of 10 ns (100 MHz), with the write clocks following clk_core.

The clock domains meet only at these crossings:

==================  ==================  ================================================
from                to                  crossing
==================  ==================  ================================================
rclk_a, rclk_b      clk_core            FIFO data through the 8-entry FIFOs, write
                                        pointers in Gray code through two-flop
                                        synchronizers, lane-ready flag through a
                                        two-flop synchronizer
cfg_clk             clk_core            four-phase request through a two-flop
                                        synchronizer, address and data held stable
clk_core            cfg_clk             acknowledge through a two-flop synchronizer,
                                        read data and error held stable, interrupt level
                                        through a two-flop synchronizer
rst_n               every domain        reset synchronizer per domain
==================  ==================  ================================================

Forwarded clocks
----------------

rclk_a and rclk_b are mesochronous with clk_core at an unknown phase and are
treated as asynchronous. Each has a dedicated shallow tree: the pin buffer,
one trunk on a spaced non-default route, and four to six leaf buffers into the
capture flops, for at most 90 ps of insertion and 30 ps of spread. A wide,
spaced clock route lowers the wire's resistance and its coupling to neighbours
(*Smart Non-Default Routing for Clock Power Reduction*, Section 4.1). The FIFO
storage and write pointers hang from a deeper branch and are written on the
falling edge of rclk, which gives the path from the capture flops half a cycle
of hold margin against the later clock.

wclk_a and wclk_b are clk_core through a clock gate and the matched delay.
They run while CTRL.enable is 1 (or while test_mode is 1) and are held low
otherwise.

Clock-tree plans
----------------

The clk_core trunk uses the double-width, double-spacing rule and larger
buffers on its shared part, which keeps the latency range across corners and
voltage small (*A Dual-MST Approach for Clock Network Synthesis*, Background
and Methodology). Each channel's write lane hangs from one branch that drives
both its output flops and its wclk gate, and each read lane's capture flops
hang from one short rclk trunk. These long common paths keep the part of the
clock path on which OCV acts short, which is what the write window and the
read hold margin depend on (*Clock Design Methodology for Energy and
Computation Efficient Bitcoin Mining Machines*, "Advanced Node OCV Effect" and
Conclusion).

Test
====

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement into 16 chains, 13 on clk_core and one each
on rclk_a, rclk_b and cfg_clk. No chain crosses a clock domain, so no lockup
latches are needed, and no chain ends on a synchronizer's first stage.
scan_en has its own buffer tree, and every clock gate takes test_mode on its
test enable. scan_out is tied low in the RTL until the chains are stitched.

Surviving mutants
=================

Two control mutants of the sign-off command's mutant draw survive every
testbench run, because neither can change an output of the block. You run
their proofs with ``make mutant-proofs``, and ``make mutant-proofs-fails``
shows each proof failing on a mutant that does change an output, or on a
weaker guarantee than the design gives.

==========================================  ================================================
mutant                                      proof
==========================================  ================================================
s0_late of lane alignment loaded in every   miter of ibecc_rd_align and the mutant from
cycle, not only with take_read              reset, with free inputs: every output is equal
                                            in every cycle, and cw_check in the cycle after
                                            cw_valid (property directed reachability)
``~tagread_valid_q`` of the lookup's        miter of ibecc_lookup with ibecc_flush against
lookup_idle stuck at 1                      the mutant with the same walker: every output
                                            of both units is equal in every cycle
                                            (k-induction, depth 3)
==========================================  ================================================

The lane alignment's cw_check differs between the two only in cycles that do
not follow cw_valid. Two more proofs cover its use. The decode path, with the
check word unknown in every other cycle, gives known decisions in every
cycle, and known data and syndromes whenever dec_valid is 1 (x propagation,
k-induction, depth 8). A return line stores the same contents whatever its
write port carries in cycles that write no beat (k-induction). The return
buffer takes dec_data and dec_syn only into a line's write port and into its
output register on a bypass, both of which need dec_valid. That last step is
read from the RTL, because its two-copy proof did not finish within five
minutes (``formal/prove.sh return_buf PASS``).

The lookup's proof holds two rules of the whole design as assumptions. No
read, old-line read or write lookup is offered while the walker walks or
finishes, and none is offered or in flight when the walk starts, because the
walk waits for an empty write-merge buffer and read queue and the port stays
closed until the flush ends. tests/flush_rules binds a check of both rules
into every run of the testbench. The proof also asserts that the walker has
at most its own lookup in flight and none while it finishes, which is why
lookup_idle never sees a lookup alone in the tag read stage. The tag RAMs
are replaced by free read data, equal in both copies while their pins are
equal, which the proof asserts.

Registers without a reset start at zero in both copies, as in the sign-off
command's own proofs. Test mode is held off in the return line proof,
because its open clock gates store whatever the write port carries.

Protocol models
===============

The ordering rules of the scheduler, the check-line cache and the write-merge
buffer were checked with two Murphi models in model/ before their RTL was
written, and again after each change of the write-merge and check-word
rules. You run both with ``make model``, which needs the Debian package
rumur and is not part of CI.
In both models the data of a line is the number of writes to it, and every
read must return the count at its acceptance and be decoded with the check
word of that same count. Both run at the smallest size at which requests
collide on one data line, one check line and one cache set. They check
ownership (pins and write-merge entries), the data that each read returns,
per-address order and the absence of deadlock.

ibecc_messages describes the units as agents that exchange requests, lookups,
slots, fills, write-backs, check-word writes and returned data, and a message
that a state does not expect is an error. A line has two bytes, and each
write-merge entry that waits for its old line keeps the number of the write
that last wrote each byte, with its mask. The old-line merge must leave the
entry equal to the line with every accepted write applied. An old line can
come back uncorrectable once in a run, and every write of a poisoned entry
must then have been acknowledged with status 2. Reads wait in an in-order
read queue, and a write merges only into the entry of its line that is not
yet queued. A write of a line with an older read of the line in the read
queue opens an entry that counts the reads queued before it, and neither
the entry's old-line read nor its WRITE is looked up until that count has
fallen to zero. The write waits instead if its line has an entry that is
not yet queued or another entry is held back. A WRITE's check word waits
in one of two places for the older
READs of its line, and of the check words that wait for no READ the oldest
is written first. All rules except a new request and the start of a flush
must lower a weighted count of outstanding work, which is asserted, so no
run can cycle. Together with the
verifier's stuck detection and a final rule that is enabled only when
nothing is outstanding, this shows that every accepted request completes and
is acknowledged once.

ibecc_lookup follows the lookup pipeline cycle by cycle, with only the stalls
and bypasses that this specification states. A lookup reads the tags in one
cycle and compares, allocates and updates in the next, without a bypass. The
model holds per-word valid and dirty bits, per-line fill-pending bits and
pins, a read queue of 2, and one write-merge entry that is not yet queued.
A write of the line merges into that entry until the entry is queued, and a
later write opens a new entry. The port compares a write with the queued
flags as they stand at the start of the cycle, so a write in the cycle in
which the lookup queues the entry still merges into it. A write behind an
older read of its line, seen at the start of the cycle, opens an entry if
none is open. A read leaves the queue when its lookup commits, and the
entry counts the reads left in the queue after that cycle's lookup, which is
the design's count with a commit in the cycle of the write's decision
subtracted. Its old-line read and its write take no lookup decision until
the count is zero. A read is marked held at its acceptance if its line
has an open entry, as the design's hold tags do, and an invariant checks
that the entry counts exactly the reads accepted before it. Slots issue in
order, one every two cycles, and each is
offered only after both channels accepted the previous one. A WRITE's check
word is encoded 3 cycles after issue and waits in one of two places until
the older READs of its line have read theirs. The oldest encoded check word
that waits for no READ is written, in a cycle in which the return side
leaves its macro free. A READ reads its check word when it returns, and a
fill writes only invalid words. After the search the verifier proves the
liveness property that each accepted request completes.

.. list-table:: Sizes and results of the model runs
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ibecc_messages
     - ibecc_lookup
   * - data lines
     - 3 (L0 and L1 are words 0 and 1 of check line C0, L2 is word 0 of C1),
       two bytes each
     - 4 (C0 holds L0 and L1, C1 holds L2, C2 holds L3)
   * - check-line cache
     - one set with one way, which forces evictions
     - one set with two ways and least-recently-used replacement, which equals
       pseudo-LRU at two ways
   * - queues
     - write-merge buffer of 2 entries, read queue of 2, slot queue of 4,
       2 check-word places, 2 commands per sequencer, 2 return-buffer credits
     - read queue of 2, slot queue of 4, tracker of 2, 2 check-word places
   * - traffic
     - 4 core requests, one flush and one uncorrectable old line; partial
       writes go to L0 and cover byte 0
     - 4 core requests, reads, full writes and partial writes of L0, each
       partial write counting as two (its old-line read and its write)
   * - states
     - 17,609,194
     - 1,328,937
   * - rules fired
     - 67,631,652
     - 6,591,709
   * - run time
     - about 180 s on 4 threads
     - about 242 s, of which the search on 4 threads takes 45 s and the
       single-threaded liveness proof the rest

Each rule can be broken on its own, by setting its constant in the model to
false, and ``make model-variants`` runs every such variant and requires each
to fail. This shows that the properties detect the loss of each rule. The
variants and the property that catches them are:

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 45 20 35

   * - rule removed
     - models
     - first property to fail
   * - the flush walk waits for an empty write-merge buffer
     - messages
     - flush ends with a write not issued
   * - a write merges only into an entry that is not yet queued
     - both
     - read data
   * - a read waits until its line's WRITE is queued
     - both
     - read data
   * - a write behind an older read of its line not yet looked up opens a
       held-back entry or waits at the port
     - both
     - read data
   * - the old-line merge writes only bytes that no write covered
     - messages
     - entry bytes at the old-line merge
   * - a merged write waits for the old line to be acknowledged
     - messages
     - acknowledge status of a poisoned entry
   * - a check-word write waits for the older READs of its line
     - both
     - check word of a read
   * - of the check words that wait for no READ, the oldest is written first
     - both
     - cached check word is the latest issued
   * - a later READ waits for the check-word write of its word
     - both
     - check word of a read
   * - valid (with dirty, in the models) is set at the check-word write
     - both
     - check word read before it was written
   * - a fill writes only invalid words
     - messages
     - cached check word is the latest issued
   * - an evicted line's dirty words are written back
     - messages
     - no lost writes
   * - a write-back carries every dirty word
     - messages
     - no lost writes
   * - one fill per pending line
     - messages
     - unexpected fill
   * - a pinned line is never the victim
     - both
     - pin count, check-word write to an evicted line
   * - a write-back's words are read by the cycle after its offer
     - lookup
     - write-back read after the write-data push

The models found faults in the rules as first written. The rules that settled
them are stated in this specification and in the interface document.

.. list-table:: Findings of the models
   :header-rows: 1
   :widths: 45 55

   * - finding
     - rule
   * - A flush could finish while an acknowledged full write still sat in the
       write-merge buffer, and a reset then lost it. The walker could also
       pass a check line that a queued WRITE dirtied afterwards.
     - The walk starts once the write-merge buffer is empty, every buffered
       write has issued and every check-word write is done, with the core
       port stalled throughout. flush_busy falls once both channels have
       accepted the last write-back.
   * - With an issue-side access waiting a cycle for a busy macro, a
       write-back's cache read could wait four cycles behind an older WRITE's
       check-word write, both halves of a fill and a READ's check-word read.
       Its data could then reach the write-data queues too late for a channel
       that accepts in the issue cycle.
     - The design fetches a write-back's dirty words earlier than the
       model's rule, into a four-word buffer as soon as the write-back is
       queued, and offers the slot
       only once they are there (see `Write path`_). The lookup model still
       reads them from all four macros at the offer, or at the latest in the
       cycle after it, with the return side held for that cycle.
   * - The push bound of a WRITE was counted from the later channel's
       acceptance, which lets the earlier channel's data arrive late. This was
       found by reading the models' timing, not by a counterexample.
     - The push of a WRITE or write-back is bounded from the slot's first
       offer.
   * - A write-back can still be in the write-data queues after flush_busy
       falls.
     - Before a planned reset, you wait for flush_busy = 0 and for
       STATUS.seq_idle_a and seq_idle_b (interface document, Planned reset).
       The register bank also refuses to clear CTRL.enable until then (see
       `Write path`_).
   * - A WRITE that issued ahead of an older READ of its line set the word's
       valid bit at issue. The FILL that the READ waited for then skipped
       the word, and the READ was decoded with a check word that was never
       written.
     - The valid bit of a written word is set when its check word is
       written into the cache, not when the WRITE issues. A fill that
       returns before that write fills the word for the older READ, and the
       check-word write then replaces it. The models set the dirty bit at
       the same time. The design sets it at issue, which no access can tell
       apart, because a line with a pending check-word write is pinned and a
       flush waits for every check-word write.
   * - A fill that also wrote words with a queued check-word write, which
       was tried first, overwrote a newer check word that an earlier WRITE
       of the line had already written, and a later READ read the stale one.
     - Rejected. Fills write only words whose valid bit is clear.
   * - Check words leave their places out of order, so that a held one
       does not stop the others. If any place that waits for no READ could
       be written, two check words of one word could be written youngest
       first, which leaves the older word in the cache. In the message model these are two full
       writes of L0, the second opening a new entry after the first was
       queued. In the lookup model a read and two writes of L0 hold both
       check words until the READ returns, and both are then ready together.
     - Of the check words that wait for no READ, the oldest is written first.
       A later check word of a word waits for at least the same READs, which
       both models assert, so the two are never written out of order.
   * - A trial of the message model let a write merge into a held-back entry
       of its line while an older read of the line was still queued. With a
       read, a write, a read and a write of L2, the second read is held for
       the entry, which by then also holds the second write, so the read
       returns a write that came after it.
     - A write of a line with an older read of the line in the read queue
       waits at the port whenever the line has an entry that is not yet
       queued, the held-back entry included.

The counterexamples are the directed tests "flush with writes in flight"
and "write-back read collision" of the ordering run (M1 and M2 in *Design
review*), and the cases "write behind a read of the same line" and "write
after a read of a queued entry" of the issue side's unit bench (M3 and M4).
The broken variants of the two newest rules fail on sequences that the unit
bench also covers. If a write could merge into a queued entry, a full write,
a read and a full write of L0 would end with the read returning the second
write's data. The read waits until the entry is queued, and the second write,
which finds no entry of L0 that is not yet queued, then merges into the
queued WRITE ahead of the read. The case "write after a read of a queued
entry" breaks the
same rule with the read arriving after the entry is queued. If any ready
check word could be written, a read and two writes of L0, the second write
arriving in the cycle after the first one's entry is queued, would leave
the first write's check word in the cache (case "two writes behind a read
of the same line"). Writing the models also fixed rules that the first text
left open, and they are now stated where they belong. These
are when a write is acknowledged (interface document, Write acknowledge),
when a write-merge entry closes and when the valid bit is set (`Write
path`_), and the order of a write behind a read of the same line at the
lookup (`Lookup pipeline`_).

ibecc_messages leaves out all timing, which the lookup model covers. It also
leaves out pseudo-LRU beyond one way and more than one set, words 2 and 3 of
a check line, the CHK_BASE arithmetic, the filling state of an entry (a
write's beats are taken in one step), the write-acknowledge port and a slow
core, the write-data queues and WRITE_LAT, partial writes of L1 and L2 and of
byte 1, reads of poisoned lines and uncorrectable core reads, resets, and
more than 4 requests. It holds 2 commands per sequencer, because 3 or more
take the run past five minutes, and 2 check-word places of the design's 4.
An entry has one place for a merged write whose acknowledge waits. Only L0
takes partial writes and a line has at most one entry that is not yet
queued, so at most one such write waits at a time, and the limit of two such
writes in the whole buffer is never reached.
A read is held for an entry of its line only while that entry counts no
older reads, which stands in for the design's hold tags, and the count falls
in the step that looks up a read.
The limit of one held-back entry comes from the design's single count and
is not an ordering rule. A trial of the message model without it passes.

ibecc_lookup also follows the limit on write lookups in a row. A partial
write of L0 opens its entry waiting for the old line, and the old-line read
is a third lookup source. It is looked up like a read, must return the line
as it stood before the entry's first write, and makes the entry ready when
it returns. Write priority is a free input in every decision that it can
change. The model keeps the run counter, the rotation and the turn register
as the design does. It updates the counter in the cycle after each decision,
a retried lookup included, and the rotation and the turn with the decision.
At a full run a ready write sits out while a read or an old-line read waits,
and after a write the rotation starts with the one of the read and the
old-line read that does not hold the turn. The limit is 1
instead of the design's 3, so that a single write lookup fills a run. A
partial write counts as two of the 4 requests (its old-line read and its
write), which keeps the number of lookup requests in a run at 4. With these
sizes a run can fill ahead of an old-line read and fill again ahead of a
later read. Three cover properties must be hit, or the run fails. They show
a ready write sitting out a decision that a read takes, an old-line read
taking a decision at a full run, and a read taking the decision of the
following full run. Because the model has one open entry, a ready write
never waits beside an old-line read, so you do not see a write sit out for
an old-line read. An invariant holds every waiting read and old-line read to
2L + 1 decisions at the limit L, which is 3 here. The model never comes near
it, because without a ready write beside an old-line read no source waits
more than one decision (a copy with the bound set to 1 passes, and one with
the bound at 0 fails). The bound of 7 at the design's limit, and the mix of
rotation and priority that decides it, are checked by the issue side's unit
bench. The model takes write priority as a free input, not from the fill
of the write-merge buffer.

ibecc_lookup leaves out the merge of the old line into its entry, the bytes
of a line, poison and acknowledges, which the message model covers, and the
flush walker. Its write-merge buffer has one entry that is not yet queued, so a
write of another line waits for it. At most one entry is therefore held
back, and only the message model, with two entries, follows the limit of one
held-back entry. It leaves out the wait of a held-back push for
a cycle without another push into its queue, because no other entry can
push. It holds 2 check-word places of the
design's 4. It also leaves out return-buffer credits beyond 2, real DRAM and
FIFO latencies, the write-data queues, resets, more than two ways or one
set, and more than 4 requests. It lets the return side
wait any number of cycles for a check-word write, so it does not bound that
wait against the crossing FIFOs. It reads a write-back's words at the offer,
or in the cycle after it, and holds the return side for that cycle. That
timing is stricter than the design's, and the model leaves out the design's
early fetch into the four-word buffer and the priority of that fetch over
pending check-word writes.

Targets
=======

========================================  =======================  ===================  ==========================
target                                    limit                    measured by          result (run11)
========================================  =======================  ===================  ==========================
PHY throughput, steady state of at        at least 31.9 bytes      workload run         31.99 in the read-only
least 4,000 cycles, check lines included  per cycle                                     window; 31.92 in the mixed
                                                                                        phase (31.66 to 31.96 by
                                                                                        seed)
clean-read latency without contention     at most 10 cycles        latency run          10
read setup and hold margin, per lane      at least 0 ps            port report          setup 478.7 ps, hold 40.1
and corner                                                                              ps at least (SS)
write data-to-clock spread, per lane      within +/-60 ps          port report          -39.0 to +22.7 ps (SS),
and corner                                                                              least margin 7.3 ps
clk_core insertion and skew, every sink   350 ps and 80 ps         clock report         318.1 and 50.5 ps (SS),
                                                                                        206.0 and 35.4 ps (FF)
rclk insertion and spread per lane        90 ps and 30 ps          clock report         at most 79.8 and 2.1 ps
die area of the fixed outline             at most 63,700 um^2      sign-off goals       63,677 um^2
utilization                               56%, routed within       utilization check    55.87% routed
                                          half a point under
SLVT share of cells                       at most 32%              SLVT check           4.1% routed
static IR drop per rail                   at most 3%               sign-off power grid  2.24% (VDD), 1.97% (VSS)
instances                                 about 50,000 estimated,  synthesis            121,683 synthesized,
                                          100,000 planned ceiling                       135,032 routed
========================================  =======================  ===================  ==========================

The throughput and latency figures come from the testbench's workload and
latency runs. The sign-off's goal on the mixed phase reads the run with the
traffic of ``+seed=1``. The ``+seed=2`` run stays below 31.9 for the reason
given under `Idle slots in the mixed phase`_, and release 1.0 reached only
28.57 to 30.92 there. The clk_core figures cover every sink of the tree:
the latest at SS is a memory's clock pin, and the skew is taken over flops
and memories (clock gates run ahead of their flops by design). The instance
count is above the planned ceiling for the reasons given under `Units and
pipelines`_. The sign-off command's size check allows 1.5 times the planned
100,000 cells in the synthesized netlist.

The workload run also reports the data rate at the core port. It is lower
than the PHY rate whenever check lines share the PHY, for example about 25.6
bytes per cycle for a stream of reads through a cold cache, which needs one
fill for every four data lines.

Idle slots in the mixed phase
=============================

The mixed phase of the workload run sends 1,600 requests at random over 768
warm lines, half of them reads, 30% full writes and 20% partial writes. Its
measurement window starts after the first 100 slots and ends when 60 requests
are left. The testbench's slot monitor marks each window cycle busy or idle. A
cycle is busy when a slot is offered and taken in it, or was taken in the
cycle before, so every slot fills two cycles and each idle cycle costs 32
bytes. Fills and write-backs are busy slots like any other.

The monitor sees only the ports, and it gives every idle cycle exactly one
cause by these rules:

* The port stalls when a request waits at it for two cycles or more after the
  last acceptance. The request in the decision stage of the write-merge buffer
  is then the one accepted before the newest, and its line names the cause. A
  read is held by an earlier write of its line whose WRITE slot had not issued
  when the read arrived. A write is held by such a write too, which in
  practice is a partial write that waits for its old line, or else by an older
  read of its line whose READ slot had not issued.
* An idle cycle takes the cause of the stall that is under way, or that ended
  at most 12 cycles before, which is the time the next lookup needs to reach
  the sequencers.
* A run of idle cycles that ends with a WRITE slot of a line whose READ slot
  was offered at most 48 cycles earlier is given to that READ, because the
  WRITE waited at the head of the queue until the READ had read its check
  word.
* A cycle in which an offered slot waits for a sequencer's ready counts
  against the pairing rule, and a cycle with no request at the core port and
  no stall counts as nothing offered.

The run fails if the causes do not add up to the idle total, or if the busy
cycles are not two for each slot taken. The workload run prints one line per
cause, with the idle cycles and the bytes per cycle that they cost. The table
gives these lines for four seeds of the workload run. The default seed is the
one that ``make bench`` runs, and the sign-off bench check runs the same
traffic as ``+seed=1``.

The first table gives these lines for release 1.1 (the RTL of run11), and
the second for release 1.0 (run10), both from the workload run of the
testbench as committed.
====================================================  =======  ========  ========  ========
release 1.1: idle cycles of the mixed window          default  +seed=1   +seed=2   +seed=3
====================================================  =======  ========  ========  ========
read waiting behind an open write-merge entry          0        1         36        0
write waiting behind an open write-merge entry         0        0         0         0
write waiting behind an older read at the port         0        0         0         2
WRITE slot held behind an older READ of its line       0        0         0         0
port stalled for another reason                        3        4         2         3
slot waiting for a sequencer (pairing rule)            0        0         0         0
nothing offered at the core port                       0        0         0         0
none of these, with the port taking requests           3        3         0         0
total idle cycles                                      6        8         38        5
window cycles                                          3,730    3,739     3,723     3,717
PHY bytes per cycle                                    31.95    31.92     31.66     31.96
====================================================  =======  ========  ========  ========

====================================================  =======  ========  ========  ========
release 1.0: idle cycles of the mixed window          default  +seed=1   +seed=2   +seed=3
====================================================  =======  ========  ========  ========
read waiting behind an open write-merge entry          128      106       242       71
write waiting behind an open write-merge entry         108      17        167       96
write waiting behind an older read at the port         0        0         8         0
WRITE slot held behind an older READ of its line       88       0         15        53
port stalled for another reason                        2        2         3         0
slot waiting for a sequencer (pairing rule)            0        0         0         0
nothing offered at the core port                       0        0         0         0
none of these, with the port taking requests           2        7         11        6
total idle cycles                                      328      132       446       226
window cycles                                          4,103    3,906     4,167     4,003
PHY bytes per cycle                                    29.43    30.92     28.57     30.19
====================================================  =======  ========  ========  ========

In release 1.0 the write-merge buffer's port rules cost most. A partial
write kept its entry open from its acceptance until its WRITE slot issued,
which includes the round trip of its old-line read, and a later read or
write of that line stalled the port for the rest of that time. The WRITE
that waited for an older READ of its line cost up to one read latency at the
head of the queue.

Release 1.1 removes these causes. Reads of an open line wait in the read
queue, writes merge into open entries, and only the check-word write waits
for an older READ. The read queue (16) and the check-word places are sized
from these runs. With a read queue of 8, held reads filled it and the
``+seed=1`` run reached 31.77. Four check-word places written in issue order
held the WRITEs behind a held check word, and the seeds reached 31.49 to
31.92; written oldest-ready first, four places serve as well as eight in
order did. Held reads share one entry tag, which the fixed outline needed
(section `Area and outline`_), and a read that would be held on a second
entry waits at the port meanwhile. In the ``+seed=2`` run this happened
twice, for 36 idle cycles in all, and the run stays at 31.66, below 31.9.
With a tag for each read slot it reached 31.80, and its idle cycles then came
from writes waiting at the port for an entry that already held a late
acknowledge or a read. The first row's stalls are this wait, not the port
rule of release 1.0. The last row stays at 3 cycles or fewer.
