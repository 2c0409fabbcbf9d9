=========================
crowberry-ibecc interface
=========================

``ibecc`` has four interfaces: the core port and the sequencer command ports
on clk_core, the two PHY lanes on their forwarded clocks, and the register
port on cfg_clk. The scan ports come in addition. Signals are active high unless their
name ends in ``_n``. On every valid/ready interface a transfer happens at a
rising clock edge at which valid and ready are both 1. The data format, the
pipelines and the sizes behind these rules are given in the specification
(*crowberry-ibecc specification*).

Ports
=====

The ports appear in the module header in the order of these tables.

Clocks and resets
-----------------

=========  ===  =====  ===========================================
port       dir  width  description
=========  ===  =====  ===========================================
clk_core   in   1      core clock, 1.0 GHz
rst_n      in   1      core reset, asynchronous, active low
=========  ===  =====  ===========================================

cfg_clk and cfg_rst_n, rclk_a and rclk_b, and wclk_a and wclk_b are listed
with their interfaces below.

Core port
---------

All core ports are on clk_core.

================  ===  =====  ===================================================
port              dir  width  description
================  ===  =====  ===================================================
core_req_valid    in   1      request valid
core_req_ready    out  1      request accepted when valid and ready are 1
core_req_addr     in   28     data line address (64-byte lines)
core_req_id       in   8      request id, returned with the response
core_req_write    in   1      1 for a write, 0 for a read
core_wr_valid     in   1      write beat valid
core_wr_ready     out  1      write beat accepted when valid and ready are 1
core_wr_data      in   256    beat k holds bytes 32k to 32k+31 of the line, byte
                              i of the beat on bits [8i+7:8i]
core_wr_strb      in   32     bit i enables byte i of the beat
core_rd_valid     out  1      read beat valid
core_rd_ready     in   1      read beat taken when valid and ready are 1
core_rd_data      out  256    as core_wr_data
core_rd_id        out  8      id of the read, on both beats
core_rd_status    out  2      status of the beat's codeword (see `Status codes`_)
core_rd_last      out  1      1 on beat 1
core_wack_valid   out  1      write acknowledge valid
core_wack_ready   in   1      acknowledge taken when valid and ready are 1
core_wack_id      out  8      id of the write
core_wack_status  out  2      status of the write (see `Status codes`_)
================  ===  =====  ===================================================

PHY lanes
---------

Channel B has the same ports as channel A, with ``b`` in place of ``a``.

============  ===  =====  =========  ==========================================
port          dir  width  clock      description
============  ===  =====  =========  ==========================================
rclk_a        in   1                 read clock forwarded by the PHY, 1.0 GHz
phy_a_rvalid  in   1      rclk_a     read data valid
phy_a_rdata   in   128    rclk_a     bit 8p+b is DQ pin p, beat b
phy_a_rdmi    in   16     rclk_a     read DMI, not used (read DBI is off)
wclk_a        out  1                 write clock forwarded with the write data
phy_a_wvalid  out  1      wclk_a     write data valid
phy_a_wdata   out  128    wclk_a     bit 8p+b is DQ pin p, beat b
phy_a_wdmi    out  16     wclk_a     bit 8l+b is the DMI of byte lane l (pins
                                     8l to 8l+7) in beat b, 1 = masked
============  ===  =====  =========  ==========================================

Sequencer commands
------------------

All sequencer ports are on clk_core. Channel B has the same ports as channel A.

===========  ===  =====  ====================================================
port         dir  width  description
===========  ===  =====  ====================================================
seq_a_valid  out  1      command valid
seq_a_ready  in   1      command accepted when valid and ready are 1
seq_a_write  out  1      1 for a write, 0 for a read
seq_a_mask   out  1      1 for a masked write (check-line write-back)
seq_a_addr   out  28     DRAM line address (a data line or a check line)
seq_a_idle   in   1      1 only when the sequencer has no command in flight
===========  ===  =====  ====================================================

Register port
-------------

==========  ===  =====  =========  ==============================================
port        dir  width  clock      description
==========  ===  =====  =========  ==============================================
cfg_clk     in   1                 register port clock, 200 MHz
cfg_rst_n   in   1      async      register port reset, active low
reg_req     in   1      cfg_clk    four-phase request
reg_ack     out  1      cfg_clk    four-phase acknowledge
reg_write   in   1      cfg_clk    1 for a write
reg_addr    in   8      cfg_clk    byte address of a 32-bit register
reg_wdata   in   32     cfg_clk    write data
reg_rdata   out  32     cfg_clk    read data, valid while reg_ack is 1
reg_err     out  1      cfg_clk    error, valid while reg_ack is 1
reg_irq     out  1      cfg_clk    interrupt, level
==========  ===  =====  =========  ==============================================

Scan
----

==========  ===  =====  ===========================================================
port        dir  width  description
==========  ===  =====  ===========================================================
scan_en     in   1      scan shift enable
test_mode   in   1      test mode, clock gates transparent
scan_in     in   16     chain inputs
scan_out    out  16     chain outputs, tied low until the chains are stitched
==========  ===  =====  ===========================================================

While test_mode is 1, only the resets, the register port and the write clocks
behave as in the functional mode, and the core port returns no valid data.

Port timing
-----------

=====================================  ==========  ==============================
ports                                  clock       budget at the pins
=====================================  ==========  ==============================
core_*, seq_*, scan_in, scan_out       clk_core    450 ps input and output delay
reg_*                                  cfg_clk     2.5 ns input and output delay
phy_a_r*, phy_b_r*                     rclk_x      data changes 100 to 450 ps
                                                   after the rising rclk edge
phy_a_w*, phy_b_w*                     wclk_x      data and mask switch within
                                                   60 ps of the rising wclk edge
=====================================  ==========  ==============================

rst_n and cfg_rst_n are asynchronous and synchronized inside the block.
test_mode is static in each mode.

Core port
=========

Handshakes
----------

Once a sender raises valid, it keeps valid at 1 and the payload stable until
the transfer. This holds for the SoC on core_req and core_wr, and for the
block on core_rd and core_wack. The block may lower a ready output without a
transfer. rst_n ends this rule for the block, which lowers its valid and
ready outputs as soon as rst_n is asserted, without a transfer.

The SoC must not make core_rd_ready or core_wack_ready wait for any other
output of the block, and it must deliver the beats of an accepted write
without waiting for any other output. Otherwise the port can deadlock.

Requests
--------

Requests are accepted in order, one per transfer. The block does not
interpret core_req_id, and ids need not be unique. A stalled request holds up
every later request.

Write data
----------

For each accepted write request the block takes exactly two beats on
core_wr, beat 0 and then beat 1. Beats belong to write requests in request
order. core_wr_ready is 1 only while the block expects a beat of a write
request that it has accepted, and the block may accept further requests
before the beats of an earlier write have arrived. A write is full when all
64 strobes of its two beats are 1, and partial otherwise, including a write
with no strobe set.

Read data
---------

For each read the block returns exactly two beats on core_rd, beat 0 and
then beat 1, with core_rd_last = 1 on beat 1 and the read's id on both.
Reads return in request order. The block may leave idle cycles between the
beats of one line and between lines. When beat 1 of a line waits for the
correction unit, beat 0 can leave first, and idle cycles then lie between the
two beats.

Write acknowledge
-----------------

Every write gets exactly one acknowledge on core_wack. Acknowledges may come
in any order, so the SoC matches them to writes by id. A full write that
opens an entry, or a write that merges into an entry that does not wait for
its old line, is
acknowledged after its beats have been written into the buffer. A partial
write that opens a new entry, and a write that merges into an entry that
still waits for its old line, are acknowledged after that old line has been
merged, with the entry's status. Besides its partial opener, an entry holds
at most one merged write whose acknowledge waits. An acknowledge says that the write's data
has been taken, not that it has reached DRAM. Ordering against later requests
holds from acceptance (see `Requests that meet`_).

Status codes
------------

=================  =====  =========================================================
signal             value  meaning
=================  =====  =========================================================
core_rd_status     0      clean, the syndromes were zero
core_rd_status     1      corrected, the syndromes were not zero and the decoder
                          found a correctable pattern (even one confined to check
                          symbols)
core_rd_status     2      uncorrectable, the beat is returned as received
core_rd_status     3      never driven
core_wack_status   0      the write was taken
core_wack_status   2      error, the write merged into an old line with an
                          uncorrectable codeword, or into an entry already marked
                          poisoned, and the line is written poisoned
core_wack_status   1, 3   never driven
=================  =====  =========================================================

A poisoned line reads back with status 2 on both beats when no pin is marked
failed. With failed pins marked, the status of a poisoned line is not
specified.

Stalls
------

core_req_ready is 0 while any of these holds:

* rst_n is asserted, or CTRL.enable is 0,
* the drain after rst_n is not finished (STATUS.drained is 0),
* a flush is in progress (STATUS.flush_busy is 1),
* the request is a write of a line with an older read that has not yet been
  looked up, while the line has an entry that is not yet queued, until the
  older reads of the line have been looked up (see `Requests that meet`_),
* the request is such a write while the line has no entry that is not yet
  queued but another write's entry is held back for older reads, until the
  older reads of the line have been looked up or the other entry is no
  longer held back,
* the request is a read of a line with an entry that is not yet queued while
  the read queue holds reads that wait for another entry, until that entry
  has been queued, or
* the request is a write of a line whose open entry already holds a write
  whose acknowledge waits for the old line, or while both places for such
  writes in the buffer are taken, until that entry's old line has merged.

core_req_ready follows CTRL.enable and a flush one cycle late, so a request
can still be accepted at edge W + 1 after a CTRL write at edge W (see
`Registers`_) that clears CTRL.enable or starts a flush, and a flush covers
such a request.

It can also be 0 while the write-merge buffer (64 entries), the read queue
(16 reads), the scheduler queue (16 slots) or the acknowledge queue (4) is
full, or while all four check-word places are taken.
Apart from these cases a read of a line with an open entry waits in the read
queue, not at the port (see `Requests that meet`_).

While the write-merge buffer is more than half full, buffered writes go
first in the lookup, but never more than three in a row while a read or an
old-line read waits. A read at the head of the read queue that is not held
for its line's entry waits at most seven lookup decisions and is given the
eighth, and so does the old-line read of a partial write. If that lookup is
retried because every way of its set is in use, the read waits again under
the same bound. Lookups of the
flush walker are not counted. Decisions are at least two clk_core cycles
apart, and further apart while the scheduler queue is full. Writes keep at
least three of every four lookups while reads wait.

Requests that meet
==================

This table gives the outcome wherever two requests, or a request and a
register change, meet on one address or resource. Where it says that the
order is free, the testbench accepts either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - read of L accepted before a write of L
     - The read returns the line as it was before that write. If L has no
       entry that is not yet queued and no other entry is held back, the
       write is accepted and opens an entry, which is held back from the
       lookup until every read accepted before the write has been looked up.
       If L has an entry that is not yet queued, the write waits at the port
       until the older reads of L have been looked up, and then merges into
       that entry if it is still not queued. If only another entry is held
       back, the write waits until the older reads of L have been looked up
       or that entry is no longer held back, and then opens an entry, held
       back if a read of L still waits. Either way the write's slots issue
       in queue order, behind the read's, and only its check-word update in the cache waits until every
       older read of L has read its check word. Later check-word updates wait
       behind it. A held-back entry takes later writes and holds later reads
       of L like any entry that is not yet queued.
   * - write of L accepted before a read of L
     - The read returns the line with that write, and every earlier write,
       applied. If the write's entry has not been queued for issue when the
       read arrives, the read is accepted and waits at the head of the read
       queue until the entry's WRITE slot has entered the scheduler queue, so
       its READ slot issues after that WRITE. Later reads wait behind it, and
       requests that are not reads go on.
   * - two writes of L
     - The later write merges into the earlier one's entry until the
       entry's WRITE slot has been queued for issue: while its beats arrive,
       while it waits for its old line, while it is ready, and while it is
       held back. The later
       write's strobed bytes overwrite, the masks combine, and the old-line
       merge fills only the bytes that no write of the entry covered. An
       entry takes at most one write whose acknowledge waits for the old
       line, and a further one waits at the port as listed under `Stalls`_.
       Once the entry is queued, the later write opens a new entry. The line
       always ends with the writes applied in request order, and each write
       gets its own acknowledge.
   * - full write of L after a partial write of L
     - Merges into the partial write's entry, also while that entry waits for
       its old line, and is acknowledged after the old line has merged. The
       line holds the full write's data. If the old line was uncorrectable or
       the entry was poisoned, the full write is acknowledged with status 2 and
       the line is written poisoned.
   * - partial write of L after a full write of L
     - Merges into the full write's entry without reading the old line if
       that entry is not yet queued, and otherwise opens an entry of its own,
       which reads the old line.
   * - writes of different lines that share a check line
     - Each write updates only its own word of the check line. The order
       between them is free, and the write-back of the check line carries
       every dirty word.
   * - reads of different lines that share a check line that is not cached
     - The first read issues one FILL of the check line and the others issue
       no fill of their own. At most one FILL of a check line is issued while
       it stays in the cache.
   * - write of a word whose check line has a fill pending
     - The fill does not overwrite the word that the write has written, and
       later reads use the write's check word. The order of the fill's return
       and the write's check-word update is free.
   * - eviction of a check line that reads or writes still use
     - A check line is not evicted while a read still has to read its check
       word, a write still has to write its check word, or its fill is
       pending. If every way of the set is held so, the lookup waits. A
       write-back of a check line is issued before any fill that reads it
       again.
   * - the two sequencers accept one slot in different cycles
     - Each channel's valid falls after that channel's own acceptance, and the
       next slot is offered only after both have accepted. Each channel's half
       of a write is driven WRITE_LAT cycles after its own acceptance. Read
       halves are paired whatever the skew between the channels.
   * - PIN_FAIL_A or PIN_FAIL_B written during traffic
     - Codewords that reach the syndrome stage after the write is acknowledged
       use the new mask. For codewords already in flight, which mask applies
       is free.
   * - CHK_BASE or WRITE_LAT written while CTRL.enable is 1
     - The write is ignored and answered with reg_err = 1.
   * - CTRL.enable cleared during traffic
     - Not supported. Clear CTRL.enable only after the procedure under
       `Planned reset`_. If a CTRL write clears it during traffic at edge W
       (see `Registers`_), the data of every write command that a sequencer
       accepted at edge W - 2 or earlier has been taken. The data of write
       commands accepted later, of writes still in the write-merge buffer,
       the scheduler queue or the write-data queues, and their check words
       are not guaranteed to reach DRAM, because those writes still issue
       but are driven without a write clock. Recover with rst_n. Lines
       written since the last flush can then read as uncorrectable.
   * - CTRL written after flush_busy falls, while the last write-back waits
     - CTRL = 0x0 and CTRL = 0x2 are refused with reg_err = 1 by the rule
       under `Registers`_, which covers this whole wait. CTRL = 0x1 is
       performed and changes nothing. CTRL = 0x3 is performed with
       reg_err = 0 and starts a new flush, because flush_busy is 0. The port
       stalls again, and the new flush drains, walks the cache and ends with
       a second fall of flush_busy and a second IRQ_STATUS[1] event. Only
       check lines made dirty since the first flush ended are written back.
       In every case the write clocks keep running and the waiting
       write-back is driven as usual.
   * - CTRL.flush set during traffic
     - For a CTRL write performed at edge W, the port stalls from edge W + 2
       until STATUS.flush_busy is 0. Requests accepted up to edge W + 1
       complete normally. The cache is walked only after every write accepted
       up to edge W + 1 has issued and written its check word. flush_busy
       never falls while a slot is offered to either channel. If E is the
       edge at which the later channel accepts the last slot, flush_busy
       falls at edge E + 1 at the earliest, and the last beat of the last
       write-back is taken at edge E + WRITE_LAT + 1 (see
       `PHY write data`_), up to WRITE_LAT cycles after the fall. Wait for that
       beat before a reset (see `Planned reset`_).
   * - CTRL.flush set while a flush is busy
     - The write does not start or queue another flush, and the running
       flush goes on unchanged. CTRL = 0x3 sets CTRL.enable and is answered
       with reg_err = 0. While CTRL.enable is 1, CTRL = 0x2 is refused with
       reg_err = 1 (see `Registers`_). While CTRL.enable is 0, CTRL = 0x2 is
       answered with reg_err = 0 and starts no second flush either.
   * - counter or IRQ_STATUS cleared in the cycle of a new event
     - Whether the event is counted or its bit stays set is free.
   * - rst_n during a register access
     - The access gets exactly one acknowledge. An access that the bank
       performed before the reset keeps its answer through the reset and is
       acknowledged as usual, possibly while rst_n is still asserted. A read
       answered so returns the value from before the reset, and a write
       answered so is undone by the reset, which returns the register to its
       reset value. Any other access waits and is served after the release.
       A read served then returns the value after the reset. A write served
       then is ignored and answered with reg_err = 1, so a write that is
       waiting for reg_ack when rst_n is asserted, or that you request while
       rst_n is asserted, never takes effect after the release. Which of the
       two applies to an access that meets the start of rst_n is free, so
       such a read returns the value from before or after the reset. The
       exception is a write that you request in the last two cfg_clk cycles
       before the release, also when a short rst_n begins after the request.
       Such a write is either refused in this way or served as usual after
       the release. An access that you request after the release is served
       as usual.
   * - cfg_rst_n during a register access
     - The access is abandoned without an acknowledge. A write may or may not
       have taken effect. The requester must lower reg_req while cfg_rst_n is
       asserted and raise it again only after the release. A request that is
       still 1 after the release is taken as a new access, so a write would
       be performed a second time.
   * - rst_n during core traffic
     - Every request not yet completed is dropped without a response. Writes
       not yet driven on the PHY lanes may or may not reach DRAM, and dirty
       check words are lost. A write-back accepted by a sequencer but not
       driven can overwrite every word of its check line, so every line
       whose check line had such a write-back can read as uncorrectable.

PHY lanes
=========

Read data
---------

For every read command that a channel accepted, its PHY raises phy_x_rvalid
in two consecutive rclk cycles, with the channel's half of codeword 0 and
then of codeword 1. Read data comes in command order. The block captures the
data on the rising edge of rclk_x and ignores phy_x_rdmi. Read data that
arrives while no read is outstanding is discarded, and after such data the
result of later reads is not specified.

.. _PHY write data:

Write data
----------

For every write command that a channel accepted, the block raises
phy_x_wvalid in two consecutive cycles with the channel's half of codeword 0
and then of codeword 1. wclk_x is clk_core delayed to match the data, and
its edge n is clk_core edge n delayed. For a command accepted at edge t, the block
launches the half of codeword 0 at edge t + WRITE_LAT - 1 and the half of
codeword 1 at edge t + WRITE_LAT, and the PHY takes them at the next wclk_x
edges, t + WRITE_LAT and t + WRITE_LAT + 1. A testbench that samples at
rising clk_core edges sees phy_x_wvalid at 1 at these two edges. The last beat
of a write command accepted at edge t is thus taken at edge
t + WRITE_LAT + 1. Data lines are written whole, with phy_x_wdmi at 0. In a
check-line write-back, a cycle that carries a clean word has all 16 bits of
phy_x_wdmi at 1. While no write data is driven, phy_x_wvalid, phy_x_wdata and
phy_x_wdmi are 0.

wclk_x runs while CTRL.enable is 1 or test_mode is 1, and it is held low
otherwise. The data and mask switch at its rising edges. Its clock gate takes
a change of CTRL.enable only after the edge at which the register changes. If
CTRL.enable is cleared at edge W, the rising edge of wclk_a and wclk_b that
belongs to edge W is their last one, and if it is set at W, their first
rising edge belongs to W + 1. rst_n clears CTRL.enable at the first clk_core
edge after its assertion, with the same effect.

Sequencer commands
==================

A slot is one command to each sequencer with the same address, write flag and
mask flag. The block raises seq_a_valid and seq_b_valid in the same cycle.
Each channel's valid falls after that channel has accepted. The next slot is
offered only after both channels accepted the previous one. The block offers
each sequencer at most one command every two cycles, so two commands accepted
by one channel lie at least two clk_core edges apart. The block sends four
kinds of command:

==============  =====  ====  ===================================================
command         write  mask  address
==============  =====  ====  ===================================================
data read       0      0     the data line L
data write      1      0     the data line L
check read      0      0     the check line CHK_BASE + L[27:2]
check write     1      1     the check line, with clean words masked
==============  =====  ====  ===================================================

The block relies on these rules, and the testbench's sequencer model obeys
them:

* Each sequencer executes its commands in acceptance order.
* Read data for an accepted command appears a fixed latency after acceptance.
  The latency is a whole number n of clk_core cycles: the last beat is
  captured after the clk_core edge n - 1 cycles after the acceptance edge and
  no later than the edge n cycles after it. n is 16 to 36, and the n of the
  two channels differ by at most 2. Each rclk_x has a free phase against
  clk_core, so the two channels' captures of one slot can lie almost 3
  cycles apart in time. The lower bound covers the few cycles for which a read's
  tracker record can wait behind an older write's check word.
* The PHY takes the data of a write command accepted at edge t at the wclk_x
  edges t + WRITE_LAT and t + WRITE_LAT + 1 (see `PHY write data`_).
* seq_x_idle is 1 only when no accepted command of that channel still has
  data to transfer. For a command accepted at edge t, seq_x_idle is 0 in every
  cycle from the cycle after t until the command's last data beat has been
  taken, which for a write is edge t + WRITE_LAT + 1. The block does not
  depend on when seq_x_idle rises again, except in the drain after rst_n and
  in the refusal of CTRL writes (both under `Registers`_).
* A sequencer retires a write command at edge t + WRITE_LAT + 1 whether or
  not wclk_x gave its edges, as after rst_n or after CTRL.enable has been
  cleared. Otherwise its seq_x_idle could stay 0, and the drain after rst_n
  would never end.
* rclk_x runs continuously at 1.0 GHz whenever read data can arrive, and for
  at least 8 rclk cycles after the last read data.
* After each release of rst_n, rclk_x gives at least 4 rising edges without
  waiting for a command. The block sends no command until the lane-ready
  flags of both channels are set (STATUS.lane_ready_a and lane_ready_b), and
  a flag is set at the third rising edge of its rclk after the release,
  because the rclk reset synchronizer takes two. The fourth edge covers an
  edge that comes too close to the release to count.

Register port
=============

An access uses a four-phase handshake on cfg_clk:

#. The requester sets reg_write, reg_addr and reg_wdata and raises reg_req.
   They stay stable while reg_req is 1.
#. The block performs the access and raises reg_ack, with reg_rdata and
   reg_err valid.
#. The requester lowers reg_req.
#. The block lowers reg_ack.

The next access starts only after reg_ack is low. The number of cycles to the
acknowledge is not fixed, because the access crosses to clk_core and back.
Once the request has crossed, the clk_core side takes a fixed number of
edges. Let k be the first clk_core edge at which the request synchronizer
takes the request, which is the first clk_core edge after the cfg_clk edge
that samples reg_req at 1, or the next one if the two edges are too close.
The register bank performs the access at edge k + 3, so a write changes its
register at that edge, called W below. The answer is registered at edge
k + 4, and reg_ack rises at the third cfg_clk edge after it. A
write has taken effect in the registers when reg_ack rises, unless rst_n is
asserted after the bank performed it, in which case the reset has undone it
(see `Requests that meet`_). reg_irq is a level
that follows IRQ_STATUS and IRQ_ENABLE through a synchronizer.

Registers
=========

The registers are 32 bits wide on clk_core. Bits not listed read as 0 and
ignore writes. On rst_n every register and counter resets to 0, except
WRITE_LAT, which resets to 8. STATUS shows the live state and ID is a
constant.

=======  ==============  ===================  =======================================
address  name            access               bits
=======  ==============  ===================  =======================================
0x00     CTRL            read/write           [0] enable, [1] flush (write 1 to start
                                              a flush, reads 0)
0x04     STATUS          read-only            [0] enabled, [1] flush_busy,
                                              [2] drained, [3] lane_ready_a,
                                              [4] lane_ready_b, [5] seq_idle_a,
                                              [6] seq_idle_b
0x08     CHK_BASE        read/write           [27:0] check-region base line address
0x0C     WRITE_LAT       read/write           [3:0] write latency in clk_core cycles,
                                              legal 6 to 12
0x10     PIN_FAIL_A      read/write           [15:0] failed DQ pins of channel A
0x14     PIN_FAIL_B      read/write           [15:0] failed DQ pins of channel B
0x18     CNT_CORRECTED   read, write clears   codewords corrected, saturating
0x1C     CNT_UNCORR      read, write clears   codewords found uncorrectable,
                                              saturating
0x20     ERR_ADDR        read-only            [27:0] line address of the first error
                                              recorded in ERR_INFO
0x24     ERR_INFO        read, write 1 to     [31] valid, [1:0] kind: 1 read
                         [31] clears          uncorrectable, 2 poisoned write
0x28     IRQ_STATUS      read, write 1 to     [0] uncorrectable codeword seen or
                         clear                line written poisoned, [1] flush
                                              done
0x2C     IRQ_ENABLE      read/write           [1:0] enables of the IRQ_STATUS bits
0x30     ID              read-only            0x1BEC0100
=======  ==============  ===================  =======================================

Notes on the fields:

* CNT_CORRECTED counts codewords with status 1 and CNT_UNCORR codewords with
  status 2, including the old lines read for partial writes. A write of any
  value clears the counter.
* ERR_ADDR and ERR_INFO record the first uncorrectable codeword or poisoned
  write while ERR_INFO[31] is 0, and keep it until you write 1 to
  ERR_INFO[31], which clears ERR_ADDR and ERR_INFO.
* STATUS.drained is set after rst_n once both seq_x_idle inputs have been 1
  and all four read FIFOs empty for 16 consecutive clk_core cycles, and it
  stays set until the next rst_n. Every read beat that arrives before it is
  set is discarded, each lane on its own. It is set at most 24 clk_core
  cycles after the later of the release of rst_n and the cycle from which
  both seq_x_idle inputs stay 1.
* IRQ_STATUS[0] is set for every uncorrectable codeword and for every line
  written poisoned, and IRQ_STATUS[1] when flush_busy falls. reg_irq is 1
  while any bit of IRQ_STATUS AND IRQ_ENABLE is 1.
* A codeword is counted, recorded and flagged at an edge between its capture
  and the fourth clk_core edge after its beat is transferred on core_rd (for
  the old line of a partial write, after it merges). A line written poisoned
  is recorded (kind 2), and sets IRQ_STATUS[0], at the clk_core edge after
  the one at which its data write is offered to the sequencers.
* rst_n clears CNT_CORRECTED, CNT_UNCORR, ERR_ADDR, ERR_INFO and IRQ_STATUS,
  and no codeword of a read that rst_n dropped is counted, recorded or
  flagged after the release.
* A write of CTRL = 0x3 while STATUS.flush_busy is 1 sets CTRL.enable, but
  it neither restarts the running flush nor queues another one, so flush_busy
  falls and IRQ_STATUS[1] is set once, when the running flush ends. The write
  is answered with reg_err = 0. Nothing is lost, because the core port stalls
  from the start of a flush until flush_busy falls, so every core write
  accepted up to edge W + 1 is covered by the running flush. A write that
  meets the end of a flush either starts no flush or starts a new one, which
  then runs as usual.
* While CTRL.enable is 1, a CTRL write with bit 0 at 0 is refused, that is,
  ignored and answered with reg_err = 1, if any of these holds for the edge W
  at which the bank takes it:

  - the write sets CTRL.flush (CTRL = 0x2),
  - STATUS.flush_busy is 1 in the cycle that ends at edge W, or
  - either seq_x_idle input is 0 in the cycle that ends at edge W - 1. The
    bank samples both inputs at every clk_core edge and uses the sample
    taken at W - 1.

  The write clocks stop with CTRL.enable, and the rule keeps them running
  for write data that a sequencer has accepted. A refused write can be
  repeated, and the first attempt for which no condition holds is performed.
  Start a flush with CTRL = 0x3. During traffic the rule protects only write
  commands accepted at edge W - 2 or earlier (see `Requests that meet`_).
* While CTRL.enable is 0 these conditions do not apply. CTRL = 0x2 is then
  performed with reg_err = 0, leaves CTRL.enable at 0 and starts a flush
  unless one is running. On a clean cache, as after rst_n or a completed
  flush, the flush walks the cache and ends as usual. Write-backs of dirty
  lines would be driven without a write clock and are not guaranteed to
  reach DRAM.
* STATUS.seq_idle_a and seq_idle_b show the seq_x_idle inputs of the cycle
  that ends at edge W, at which the bank performs the read, not the sample
  that the bank keeps for CTRL writes. After a flush, a STATUS read that
  shows flush_busy = 0 can therefore still show a sequencer busy, until the
  last beat of the last write-back has been taken.
* Writes of CHK_BASE and WRITE_LAT while CTRL.enable is 1 are ignored and
  answered with reg_err = 1.
* A write to WRITE_LAT whose bits [3:0] lie outside 6 to 12 is ignored and
  answered with reg_err = 1, and WRITE_LAT keeps its value.
* A read of an address that is not listed, including one that is not a
  multiple of 4, returns 0 with reg_err = 1. A write to such an address, or to
  STATUS, ERR_ADDR or ID, is ignored and answered with reg_err = 1.

Resets at the ports
===================

The logic reaches its reset state at the first clock edge after a reset is
asserted, so clk_core and cfg_clk must run while their resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - ports
     - while rst_n is asserted
     - after rst_n is released
   * - core_req_ready, core_wr_ready
     - 0
     - 0 until you set CTRL.enable and the drain has finished
   * - core_rd_valid, core_wack_valid
     - 0
     - normal operation
   * - seq_a_valid, seq_b_valid
     - 0
     - 0 until STATUS.drained is 1, both lane-ready flags are set and you
       have set CTRL.enable
   * - phy_x_rvalid, phy_x_rdata
     - ignored
     - discarded until STATUS.drained is 1
   * - phy_x_wvalid, phy_x_wdata, phy_x_wdmi
     - 0
     - normal operation
   * - wclk_a, wclk_b
     - low (CTRL.enable is 0)
     - run once you set CTRL.enable
   * - reg_ack
     - an access that the bank performed before the reset is acknowledged,
       and any other request waits without an acknowledge
     - a waiting read is served, and a waiting write is refused with
       reg_err = 1 (see `Requests that meet`_)
   * - reg_irq
     - falls to 0 (IRQ_STATUS is 0)
     - normal operation

While cfg_rst_n alone is asserted, reg_ack and reg_irq are 0 and a request is
not answered. Core traffic and the register values are not affected, and
reg_irq follows the registers again a few cfg_clk cycles after the release.
cfg_rst_n needs no minimum length of its own. Its synchronizer clears at once
and holds the front end in reset until the second cfg_clk edge after the
release, so even a short pulse resets the front end at the next cfg_clk edge,
where it drops its request. The clk_core side finishes or drops the abandoned
access and lowers its acknowledge within six clk_core cycles of that edge.
The front end samples the acknowledge again only from the third cfg_clk edge
after the release, so the next access gets its own answer.
A register access that starts in the first cycle after either reset ends,
while the other reset is not asserted, is served normally. One that starts
while rst_n is still asserted waits as above, even if cfg_rst_n has just
ended. A core request in the first cycle after rst_n ends waits, because
CTRL.enable is 0.

Planned reset
-------------

Dirty check words are lost on rst_n. Before a planned reset:

#. Stop sending core requests and wait until every read has returned and
   every write has been acknowledged.
#. Write CTRL = 0x3 and wait until STATUS.flush_busy is 0.
#. Wait until STATUS.seq_idle_a and seq_idle_b are both 1, because the last
   write-back can still wait in the write-data queues after flush_busy
   falls, and rst_n, which is never refused, would lose it. Instead you can
   repeat CTRL = 0x0 until it is answered with reg_err = 0 (see
   `Registers`_), which also clears CTRL.enable.
#. Assert rst_n, or clear CTRL.enable.

After the reset, program CHK_BASE, WRITE_LAT and the PIN_FAIL registers, and
then set CTRL.enable.

Resets at the end of a flush
----------------------------

After flush_busy falls, the last write-back of a flush can still wait in the
write-data queues until its last beat is taken (row "CTRL.flush set during
traffic" under `Requests that meet`_). A reset of one domain alone in this
window has the outcomes below.

When rst_n alone is asserted, every register returns to its reset value at
the first clk_core edge after the assertion, CTRL.enable and IRQ_STATUS[1]
included. The write-data queues are cleared at the same edge, so from then on
phy_x_wvalid, phy_x_wdata and phy_x_wdmi are 0, and wclk_a and wclk_b give
no rising edge after it. The part of the write-back not yet driven is never
driven, although its sequencer has accepted it, so its check line can read
as uncorrectable (row "rst_n during core traffic" under `Requests that
meet`_). The cache comes out
empty, and the flush has left no dirty word in it. The register port keeps
its handshake through rst_n (row "rst_n during a register access"):

* A CTRL write that the bank took before the reset is acknowledged with the
  answer it got then. A CTRL = 0x0 taken in the window got reg_err = 1. A
  CTRL write that was performed is undone by the reset.
* A CTRL write that the bank had not taken waits, and after the release it
  is refused with reg_err = 1, apart from the exception in the row "rst_n
  during a register access". A CTRL = 0x0 served under that exception is
  performed with reg_err = 0, because CTRL.enable is 0 after the reset.
* A waiting read is served after the release with reg_err = 0 and returns
  the value after the reset.
* An access that you request after the release is served as usual.

When cfg_rst_n alone is asserted, only the cfg_clk front end of the register
port is reset. CTRL.enable stays 1, the write clocks keep running, the
write-back is driven as usual and every register keeps its value,
IRQ_STATUS[1] included. reg_ack, reg_err and reg_irq are 0 while cfg_rst_n
is asserted. The access in progress is abandoned without an acknowledge. If
it is a CTRL write, it either never reaches the bank, or the bank takes it
and judges it as usual, so a CTRL = 0x0 taken while
the write-back waits is refused and cannot stop the write clocks. Read CTRL
after the release to see whether such a write took effect. The next access
after the release is served as usual, and a CTRL = 0x0 is judged by the rule
under `Registers`_.
