==========================================
run12: ECO 1 on release 1.1 (release 1.2)
==========================================

ECO 1 fixes, as a functional ECO on release 1.1's routed database, the faults
that three open review rows described: the write priority of the lookup could
hold reads without bound (N9), and a READ held at the tracker head behind a
check-word write lost its data (N16, found while bounding the read FIFOs'
depth). A third row (N12, the drain after a reset between two channels'
beats) was tested and passes on release 1.1. Release 1.1's RTL and scripts
are unchanged, so ``make`` still rebuilds its database byte for byte; the
RTL change is the patch eco/ibecc_eco1.patch, which make applies to a copy
under build/eco1/src, and the ECO is a script in five stages on the start
database (eco/).

Failing cases first
===================

Three top-level benches of the same top were written from the specification
and run on release 1.1 before any change. Each looks only at the ports, so
it also runs on the netlists.

=====================  ====================================================  ==================================
test                   case                                                  release 1.1
=====================  ====================================================  ==================================
tests/drain            rst_n released in every cycle from 6 before a         passes: 122 cases, STATUS.drained
                       READ's first beat to 3 after the other channel's      within 24 cycles in every one, the
                       last, the channels 5.7 cycles apart either way, then  first core access right
                       a core access in the first cycle after the drain
tests/read_wait        streams of 200, 400 and 800 full writes that keep     fails: a read saw 168, 369 and 769
                       the write-merge buffer over half full, with reads     WRITEs pass it, the old-line read
                       and a partial write waiting                           159, 360 and 759
tests/read_fifo        a READ held behind a WRITE of its check word, the     fails: line 0x0004007 returned
                       write-back fetch taking the macro, at full rate       status 2 with 16 bytes wrong in
                                                                             each beat, and every later read
                                                                             failed
=====================  ====================================================  ==================================

The drain passes because before STATUS.drained the alignment stage pops each
lane on its own, so a codeword that the reset split is discarded like any
other data (30 of the 122 cases left unequal beats in the two channels'
FIFOs). The read wait grew with the stream because ready writes went first
for as long as the buffer stayed over half full. The held READ lost its data
because the alignment stage took a held tracker head for no record and
discarded what the FIFOs held. The last is the fault that the review row
had only suspected as an overrun.

The change
==========

The rules went into the specification and the interface first (commit
"Specification first for ECO 1"): after three write lookups in a row the
writes sit out each decision in which a read or an old-line read waits, and
the two take turns in such decisions; read data is discarded only while the
tracker holds no record; write-back reads wait while a check word is ready;
the drain discards each lane's data on its own and ends within 24 cycles. A
reviewer with only the requirements and the changed specification found one
serious fault of the text (a held read must not count as waiting, or the
lookup deadlocks) and nine others, rows E1 to E10 of *Design review*. None
needed a change of the RTL (the read queue's head is not valid while held),
but the text took seven corrections, and E5 corrected the FIFO bound: 8 of
8 entries at the pop in the worst acceptance pattern, with no overrun and
no entry to spare. The lookup model took the new rule (see below). The RTL
patch was drafted beside the specification, as a prototype for the bench
and the gate-level edit, and was committed after the specification and its
review.

The RTL change touches the lookup (a 2-bit count of write lookups and a turn
flag), the tracker (a held-head output), the alignment stage (discard only
without a record) and the cache data's port arbitration (write-back reads
wait while any check word is ready). On the patched copy every testbench run
passes, with the mixed phase at 31.97 bytes per cycle on the sign-off's
traffic (31.92 on release 1.1), and so do the unit benches and the three new
tests. The read wait test then lets 17 to 19 WRITEs pass a read and 19 pass
the old-line read, whatever the stream's length, for under 2% fewer writes
per cycle. The read FIFO test passes, and its overrun checker saw at most 6
entries; it stays silent with the FIFOs taken as 7 or 6 entries deep and
fires once at 5.

The edit
========

The gate-level edit was derived by hand from the RTL diff, and the patched
RTL resynthesized with the release's settings is the reference that the
sign-off's equivalence check proves the ECO's netlist against. Resynthesis
with the netlist update of the router, tried first, brought 447 to 1,025 new
gates and rewired 840 to 936 pins for the same change, since it rebuilds
every register input whose function changed, and it swapped the scan flops
back to plain ones; it was not used. The edit instead joins the existing
logic at the few nets whose function the change alters. eco/find_nets.py
finds those nets in the start netlist by their function of registers (all
input values for up to 14 register bits, 4,096 random ones beyond, the
equivalence check being the proof), and the edit script moves their loads.

====================================  ===================================================  =====
part                                  nets joined                                          cells
====================================  ===================================================  =====
write count, turn, gated ready flag,  ready_valid (5 loads moved), read_valid, old_valid,  32
rotation loaded with the turn         last_source_q's inputs, select_valid_q,
                                      select_source_q, the reset
held READ keeps its data              the head's valid and hold (inverse nets), drained,    5
                                      queue_count, each channel's lane-ready flag (the
                                      FIFO-empty gates, 2 a channel)
write-back reads wait                 each check-word place's ready net, each macro's       7
                                      write-back read flag (15 loads gated), macro 1's
                                      grant gate (its done bit gated)
====================================  ===================================================  =====

The 44 cells are 41 gates and 3 scan flops (write_run_q[1:0], read_turn_q),
placed at the centre of the cells each joins with every other cell locked,
and legalized within 2.4 um of it. The flops hang on select_valid_q's clock
leaf and sit in its scan chain right behind it (chain 11, positions 1,093 to
1,095). 79 nets were touched, 35 of which had wires.

Timing of the edit
------------------

Three versions were routed and timed on the extracted wires before the
committed one:

=======  ==========================================================  ==============
version  structure                                                   worst setup
                                                                     through the
                                                                     edit (SS)
=======  ==========================================================  ==============
1        read_valid or old_valid, AND the count, invert, AND          -59.6 ps
         ready_valid: four gates after the late queue flags
2        as 1 in two gates (OAI21, AND2x4), rotation from the count   -149.1 ps
         alone; write-back reads gated by the granted check word's
         macro (its word decoded from op_write_word)
3        as 2, write-back reads gated by any ready check word          +8.9 ps
=======  ==========================================================  ==============

Version 1 put four gates (158 ps) between read_valid (728.6 ps) and the
select logic of select_entry_q. Version 2 fixed that path but gated the
cache macros' address select with the granted check word, which arrives
after the grant's priority logic (788 ps), and missed the macros' setup by
149 ps. The ready flags of the four places come straight from their
registers, so version 3 gates with those, at the price of a write-back read
that waits for a ready check word on another macro; the specification was
written for that rule. Version 3's timing after routing was that of release
1.1 (worst setup +7.3 ps, hold +10.3 ps at the flow's extraction).

The first sign-off run of version 3, from a clean checkout, failed the
equivalence check on four registers (last_source_q[1:0], and
fetch_done_q[1] and fetch_pending_q[1]) and on 9 address and enable pins of
cache macro 1; gate simulation and the RTL check failed with them. Two
causes:

* last_source_q's inverter fed both the select logic and the register's own
  hold, so moving the register's loads to the rotation made it hold the
  rotation as well.
* Synthesis built macro 1's grant from fetch_valid_q and fetch_done_q[1]
  directly, without a net for the write-back read flag, so gating the flag's
  nets missed the grant.

The RTL now loads last_source_q with the turn in the cycle after a write
lookup that leaves the count full, a cycle in which no decision can be made,
which gives the select logic the same rotation as before without a
multiplexer in front of it. The edit adds that load at the register's input,
which has 119 ps of setup slack, and moves none of its loads. Gates that read
a macro's fetch_done_q bit and reach its pending bit, and nothing but the
fetch registers and the cache data macros, now read that bit gated by the
ready flag (one gate, macro 1's). The flow's timing after routing is then
setup +6.1 ps and hold +10.3 ps, so the timing stage repaired nothing.

Equivalence
===========

The second edit's sign-off left one register undecided in the equivalence
check, u_chien.eval_omega[3][4] of the correction unit, which the ECO does
not touch. The check's ABC sweep stops at 50,000 conflicts. Three attempts
followed:

=====================================================  ====================================
attempt                                                result
=====================================================  ====================================
patched RTL resynthesized as release 1.1 was           eval_omega[3][4] undecided
the same, built like release 1.1's synthesis           eval_omega[1][3] undecided; all 80
(``synthesize -like`` with its choices)                operators built as the file says
patience 10 in place of 3                              no change: the conflict limit stays
                                                       at 50,000
=====================================================  ====================================

The register's fan-in cone in the ECO's netlist is release 1.1's (192 gates
in release 1.1's synthesized netlist, 203 after layout), while each
resynthesis built it otherwise (XOR and XNOR cells in place of AO32 chains).
The point stands in signoff/pending as a ``tool:`` row, and
``make equiv-rest`` stands in for it: ABC with 2,000,000 conflicts takes the
check's own leftover miter to nothing, with all 45,063 points proved equal,
and ``make equiv-rest-fails`` shows it failing on a miter with one point
tied to a free input. The ECO keeps the synthesis built like release 1.1's,
which leaves the smaller difference.

Sign-off
========

The ECO's sign-off with ``--record``, on a clean checkout with an empty
build folder and an empty HOME::

    PASS  frozen       7 of 7 items passed, 724 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  slack        48 of 48 items passed, 1359 s
    PASS  gatesim      20 of 20 items passed, 1204 s
    PASS  rtl          7 of 7 items passed, 1798 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN ibecc_eco1 (not signed off): 28 passed; open: equiv;
      not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's sign-off from the same checkout (its inputs unchanged)::

    SIGNOFF PASS ibecc: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults

=====================================  ==================  ==================
figure                                 release 1.1         ECO 1
=====================================  ==================  ==================
cells added, removed, resized, moved   --                  44, 0, 0, 0
nets rerouted                          --                  82
setup func SS / TT / FF (ps)           +7.3 / +17.3 /      +7.3 / +17.3 /
                                       +22.3               +22.3
setup shift SS / TT / FF (ps)          +208.4 / +472.1 /   +208.4 / +472.1 /
                                       +614.0              +614.0
hold func SS / TT / FF (ps)            +13.2 / +19.0 /     +13.2 / +19.0 /
                                       +10.2               +10.2
hold shift SS / TT / FF (ps)           +31.8 / +19.0 /     +31.8 / +19.0 /
                                       +10.2               +10.2
least write-window margin              7.3 ps (a0, SS)     7.3 ps (a0, SS)
power (TT, workload)                   112.09 mW           112.11 mW
IR drop VDD / VSS                      2.24% / 1.97%       2.24% / 1.97%
routed standard cells                  135,032             135,076
routed utilization                     55.87%              55.88%
synthesized cells                      121,683             121,751
mixed phase, sign-off traffic          31.92               31.97
line / branch coverage                 99.39% / 99.12%     99.51% / 99.27%
mutants, all / control                 100% / 18 of 20     100% / 18 of 20
=====================================  ==================  ==================

The worst path of every mode and corner lies outside the edit, so the slacks
are release 1.1's. The project's checks on the ECO all passed: the views
check and its failure demonstration, the scan flush of all 16 chains (the
three new flops in chain 11), utilization 55.88% with its floor, SLVT 4.1%,
the four-state reset check of the patched RTL, the clock report (clk_core
318.1 ps and 50.5 ps of skew at SS, every sink class found) and the port
report on every lane at SS and FF (runs/run12_ports.txt, the same margins as
release 1.1's), the four unit benches of the patched copy, and the three new
tests on the ECO's routed netlist (drain 19 s, read wait 2 s, read FIFO 32 s
after builds of 18 to 30 minutes). Release 1.1's own project checks were not
run again; its database is byte for byte run11's, on which they passed.

What went unchecked
===================

* The release bars were not run on the ECO's configuration, since one item
  stands open (the undecided equivalence point, a ``tool:`` row), and the
  bars allow nothing open. Release 1.2 is therefore not signed off.
* The project's own equivalence proof (``make equivalence``'s script, see
  tools/) of the ECO's first routed netlist against the patched RTL ran out
  of its 1,800 s budget with no answer; it was not run again. The sign-off's equivalence and RTL checks stand for it.
* The bound of 8 FIFO entries at the pop rests on the derivation in the
  specification; whether three older ready check words can meet the worst
  acceptance pattern is not settled, and no test reaches it (at most 6).
* No directed test holds a read for its line's entry while the write count is
  at three (review row E1); the random and ordering runs hold reads under
  load.
* The lookup model runs with a write-count limit of 1 and does not check the
  bound of 7 decisions; the read wait test measures it at the ports.
* ``make signoff`` was not run as one command from a clean checkout. Its parts
  ran on one clean checkout (``/work`` beside the lock, empty build folder,
  empty HOME): every stage of release 1.1 and the ECO at commit 0e5d8aa, the
  ECO's stages again after each later change (content stamps redo only the
  stages whose inputs changed), release 1.1's sign-off run at 0e5d8aa, whose
  inputs of release 1.1 are the same as the release commit's, and the ECO's
  sign-off run with ``--record`` at the release commit's sources. The
  project's checks on the ECO ran on a build of the same commit in another
  folder, whose final DEF and reference netlist are byte for byte the same.
