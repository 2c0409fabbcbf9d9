=====================================
run13: respin with ECO 1 (release 2.0)
=====================================

Release 1.2 fixed two faults that a user can reach (review rows N9 and N16)
as a functional ECO on release 1.1's routed database, but its sign-off stayed
open on one equivalence point of the untouched Chien search. Release 2.0
takes ECO 1's change into rtl/ as the mainline and builds the block anew from
synthesis on the fixed outline, with the floorplan, clocking and constraints
of release 1.1. The respin also settles the read FIFOs' worst case, closes
the open register and reset rows, raises the workload's mixed phase to
31.9 bytes per cycle on every seed, proves the two surviving control mutants
equivalent, and adds spare cells for metal-only fixes. Every RTL change below
has its reason in a failing test, a review row or a measured miss.

eco/, the ECO's sign-off configuration and its make targets left main, since
the patch no longer applies. Release 1.2 rebuilds from its own commit.

Causes and fixes
================

==============================  ==========================================  ===========================================
change                          reason                                      covered by
==============================  ==========================================  ===========================================
ECO 1 in rtl/                   rows N9 and N16 (release 1.2)               tests/read_wait, tests/read_fifo,
                                                                            tests/drain, now extra benches of the
                                                                            sign-off configuration
read FIFO worst case            row E5: 8 of 8 entries at the pop, none     tests/fifo_worst: 144 cases reach 6, the
settled at 6 of 8, no change    to spare; the derivation assumed channels   overrun checker fires with the FIFOs taken
                                accepting every slot a cycle apart and a    as 5 deep, a copy that releases held READs
                                held READ released at T+4, neither of       three cycles late stalls a pop and reaches
                                which occurs                                7
register write that meets       row E10: on release 1.2's RTL a CTRL        tests/ctrl: 1,083 errors on release 1.2's
rst_n refused after the         write from before the reset could enable    RTL, passes now
release (cfg_port, regs)        the block after it with CHK_BASE at 0
lookup turn over both regimes   row F5: a read waited 8 decisions and an    issue unit bench, bound check at every
(lookup)                        old-line read without bound behind          decision and the review's sequences A and
                                alternating reads and single writes         B (release 1.2: 8, and no end)
CTRL write that clears enable   row F6: CTRL = 0x2 during a flush stopped   tests/ctrl, ctrl_enable_in_flush (fails
refused during a flush (regs)   the write clocks and lost write-backs       on the earlier RTL)
held-back write-merge entry     seed 2's mixed phase at 31.68 bytes per     make mixed-seeds, make model, the
(wmb)                           cycle (below)                               testbench
timing ECO hold margin 10 ps    run13a: +4.0 ps at the tag memories'        run13b, run13
                                write-data inputs at FF
spare cells                     metal-only fixes after release              scan flush, structure and equivalence of
                                                                            the sign-off
==============================  ==========================================  ===========================================

Read FIFOs
----------

The specification's derivation now counts from the acceptances. A channel
takes the next slot two cycles after the later acceptance of the last one,
because a slot is offered only once both channels have accepted the one
before, so channels that accept a cycle apart add no entry. A READ held for
its check word is released at T+1 behind a single WRITE, since each older
check word's WRITE slot leaves a two-cycle gap in the read data in which that
word is written. The earlier channel's lanes therefore hold at most 6 of
their 8 entries at the pop, and 2 are to spare, with no ordering rule or
depth change. Two reviews that saw only the requirements and the changed
specification worked the pattern through (every acceptance pattern, phase,
metastable synchronizer and older check word) and found no case above 6.

Reviews
-------

The changed specification went to a reviewer with only the requirements and
the changed text (rows F1 to F11), and after the fixes and the held-back
entry to a second one (rows G1 to G13). F4 (serious) needed an interface
rule: after each release of rst_n each rclk gives 4 rising edges without
waiting for a command, because no slot issues before both lane-ready flags
are set. F1 (serious) did not hold for the RTL, which keeps an answered
register access's acknowledge through rst_n; tests/ctrl now checks one
acknowledge per access under rst_n pulses at every point of an access. F5
and F6 were faults of the RTL and are fixed. G1 to G13 were settled against
the RTL, which needed no change; G7 (clear CTRL.enable only after both
seq_idle flags) and F8 (the flush bound with reads queued at the flush) stay
open.

Mixed phase
-----------

make mixed-seeds runs the workload for the default seed and seeds 1 to 3. On
the RTL with ECO 1 and the turn fix (commit 39c3fed) seed 2 reached 31.68
bytes per cycle, with 36 idle cycles of a read waiting at the port behind an
open entry of its line. The slot trace showed the cause one step earlier. A
write of a line with an older read of that line still in the read queue
waited at the port until the read was looked up, which took up to 35 cycles
with the read queue full at one read lookup in two cycles. That delayed the
write's old-line round trip past the hold of another read on a different
entry, and the next read of the line then met the one hold tag and stopped
the port for 86 cycles. The two attempts recorded before (one hold tag for
all held reads, a tag for each read slot) acted on the tag; this one removes
the port wait. The write now opens its entry at once, and the entry is held
back from the lookup until a count of the reads queued before it is zero, so
the read's READ still comes first. One entry is held back at a time.

The rule went into the specification first. The RTL draft was written beside
it to measure the figures, and the protocol models took the rule (rule
HOLD_WRITE_BEHIND_OLDER_READ) before the RTL was committed; make model
passes (messages 17,609,194 states in 200 s, lookup 1,328,937 states in
245 s) and make model-variants fails all 24 broken variants.

=================  ======================  ======================  ======================  ======================
RTL                default seed            ``+seed=1``             ``+seed=2``             ``+seed=3``
=================  ======================  ======================  ======================  ======================
release 1.1        31.95                   31.92                   31.66                   31.96
release 1.2 RTL    31.95 (6 idle)          31.97 (3)               31.66 (38)              31.94 (7)
39c3fed            31.96 (5)               31.98 (2)               31.68 (37)              31.97 (3)
release 2.0        31.99 (1)               32.00 (0)               31.90 (11)              32.00 (0)
=================  ======================  ======================  ======================  ======================

Seed 2 keeps 11 idle cycles, 10 of them with the port taking requests, and
meets 31.9 with nothing to spare (11 of 3,677 cycles). The change adds 14
flops; the synthesized cell area moved by less than the run-to-run spread of
synthesis (about 25 um2).

Surviving mutants
-----------------

make mutant-proofs proves, from reset, that rd_align with s0_late loaded in
every cycle and the lookup with ``~tagread_valid_q`` stuck at 1 in
lookup_idle change no output (property directed reachability and
k-induction), and make mutant-proofs-fails shows each proof failing on a
mutant that does. The lookup proof assumes two rules of the whole design
that tests/flush_rules checks in every testbench run. The return buffer's
last step of the rd_align argument is read from the RTL: its two-copy proof
did not finish within five minutes.

Spare cells
-----------

flow/spares.tcl places 120 gates, 10 scan flops and 14 tie cells (15.9 um2,
0.03% of the core) after the first global placement, in two clusters beside
each of the lookup, tracker, alignment stage and cache-data arbitration and
six thin ones over the core; the mix follows ECO 1's edit. The flops are in
scan chains and flushed with them.

Layout
======

The flow from synthesis to the views takes about 6 minutes. The router's own
commands and options now go through tools/layout_hooks.tcl.

run13a (commit 6c12c7c, RTL before the held-back entry, the regs refusal and
the turn fix) routed at 55.70% with setup +10.8 ps and hold +4.0 ps in the
sign-off's timing. The hold path ended at a tag memory's write-data input at
FF, where the sign-off's timer put the memory's clock pin 3.2 ps later than
the timing ECO's session did (+7.4 ps there). The timing ECO's hold margin
went from 7 to 10 ps. run13b (commit 26edbcd) then routed at 55.72%, with
hold +6.5 ps at the write-merge mask memory's inputs and setup +8.0 ps on
phy_b_wdmi[12], the write window.

The first clean ``make signoff`` of the release design (run13c, commit
a4700c8) passed every check up to the IR drop but failed setup on one bit of
the write window::

   FAIL  slack        47 of 48 items passed, 1605 s
         fail output_setup/func/SS: -0.010061 ns (at least 0), u_wr_queue_b.phy_wdata[119]$_DFF_P_/QN
         to phy_b_wdata[119]; 1 of 684 endpoints miss, by 0.01006 ns in all

The path showed a clock-to-output of 99.8 ps for phy_b_wdata[119]'s flop
against about 50 ps for its neighbours: its QN carried 10.9 fF, because the
scan chain left the lane's strip from that flop for a tracker register in
the middle of the die. The write lanes are left out of repair, since their
window is set by the matched delay, so nothing had isolated that load. The
tree stage now moves each SI load outside its lane (5 of them) to a BUFx2
beside the flop, kept by repair. The run was stopped, and the least
write-window margin on the rebuilt design is 11.1 ps (b0, SS), against
7.3 ps in releases 1.1 and 1.2.

Sign-off
========

``make signoff`` ran on a clean checkout of 25cee7e with an empty build
folder and an empty HOME (run13). The flow gives a final DEF byte for byte
equal to the main build's, from which the pictures and the port and clock
reports of the documents were taken. The sign-off command's summary::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 121 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  structure    7 of 7 items passed, 211 s
   PASS  placement    4 of 4 items passed, 229 s
   PASS  bench        16 of 16 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  grid         7 of 7 items passed, 360 s
   PASS  crossings    11 of 11 items passed, 824 s
   PASS  equiv        6 of 6 items passed, 869 s
   PASS  lvs          7 of 7 items passed, 1841 s
   PASS  mutants      2 of 2 items passed, 2300 s
   PASS  gatesim      20 of 20 items passed, 2411 s
   PASS  electrical   13 of 13 items passed, 2580 s
   PASS  parasitics   3 of 3 items passed, 2592 s
   PASS  slack        48 of 48 items passed, 2618 s
   PASS  corners      11 of 11 items passed, 2618 s
   PASS  rtl          7 of 7 items passed, 3187 s
   PASS  macros       19 of 19 items passed, 3454 s
   PASS  power        6 of 6 items passed, 3601 s
   PASS  drc          3 of 3 items passed, 3807 s
   PASS  ir           2 of 2 items passed, 4368 s
   PASS  routing      5 of 5 items passed, 5186 s
   PASS  exceptions   3 of 3 items passed, 7028 s
   PASS  clocks       28 of 28 items passed, 7030 s
   PASS  constrained  19 of 19 items passed, 7030 s
   PASS  sdc          23 of 23 items passed, 7032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks then ran in the same make call, on the same build, and
all passed; the call ended with exit status 0. Each check's failure
demonstration failed as it must.

=====================  ==========================================================
check                  result (run13)
=====================  ==========================================================
views                  PASS at SS and FF (28 arcs, views against the block within
                       0.6 ps); both modes' constraints read with the netlist
scan flush             PASS, 16 of 16 chains of the routed netlist, right length
                       and polarity, spare flops included
utilization, SLVT      55.62% of the core (limit 56%, floor 55.5%); SLVT 3.3% of
                       136,022 cells
four-state reset       PASS, 2,241 samples of 28 control outputs, 0 unknown
clock report           PASS at SS and FF, every sink class found, clk_core and
                       lanes a0, a1, b0, b1 within the specification's limits
port report            PASS, every lane inside its read and write windows at SS
                       and FF; least write-window margin 11.1 ps (b0, SS)
                       (runs/run13_ports.txt)
unit benches           PASS, every bench of the ecc, phy, issue and return
                       groups
top-level tests        PASS: drain (122 cases), read_wait, read_fifo (highest
                       occupancy 6 of 8), fifo_worst (derived worst case 6,
                       reached 6; checker fires at 5 deep; late-release copy
                       reaches 7), ctrl (and its nine failure cases)
mixed phase by seed    PASS, 31.99, 32.00, 31.90 and 32.00 bytes per cycle
mutant proofs          PASS, four proofs; each failure demonstration failed, and
                       the flush rules failed on their broken copy
=====================  ==========================================================

The make call took 3 hours: the flow 11 minutes, the sign-off command 124
minutes on 12 jobs, the project's checks 47 minutes, with a netlist build
and, from its sixth minute, the release bars running beside them.

Release bars
------------

``signoff run signoff/ibecc.toml --release`` then ran at the release commit
53852a2 (25cee7e with the record and documents added), on the same build,
with an empty HOME::

   SIGNOFF PASS ibecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

It took 110 minutes on 12 jobs. A clean clone of 53852a2 with an empty HOME
then passed ``.ci/run`` in 22 minutes, with the release bars and the
netlist builds running beside it (about 11 minutes on an idle machine).

Before and after
================

Sign-off figures of run11, run12 and run13; the write margin from the port
report.

============================================  ==========================  ==========================  ========================================
figure                                        release 1.1 (run11)         release 1.2 (run12)         release 2.0 (run13)
============================================  ==========================  ==========================  ========================================
synthesized cells                             121,683                     121,751                     121,739
routed cells (taps and fill aside)            135,032                     135,076                     136,022
routed cell area                              26,794 um2                  26,799 um2                  26,644 um2
utilization with spares, without              55.87%, no spares           55.88%, no spares           55.62%, 55.59%
spare cells                                   none                        none                        22 INVx1, 22 NAND2x1, 22 NOR2x1, 14
                                                                                                      AOI22x1, 8 each of AND2x2, OR2x2,
                                                                                                      OAI21x1, AO22x1, XOR2x1; 10 SDFHx1; 14
                                                                                                      TIELOx1
hold cells in the routed design               2,847                       2,847                       3,330
setup, func at SS, TT, FF                     +7.3, +17.3, +22.3 ps       +7.3, +17.3, +22.3 ps       +11.3, +19.8, +24.0 ps
setup, shift at SS, TT, FF                    +208.4, +472.1, +614.0 ps   +208.4, +472.1, +614.0 ps   +200.0, +458.5, +604.4 ps
hold, func at SS, TT, FF                      +13.2, +19.0, +10.2 ps      +13.2, +19.0, +10.2 ps      +13.2, +23.0, +6.7 ps
hold, shift at SS, TT, FF                     +31.8, +19.0, +10.2 ps      +31.8, +19.0, +10.2 ps      +37.5, +23.0, +6.7 ps
least write-window margin                     7.3 ps (a0, SS)             7.3 ps (a0, SS)             11.1 ps (b0, SS)
power at TT, workload activity                112.09 mW                   112.11 mW                   111.91 mW
static IR drop, VDD and VSS                   2.24%, 1.97%                2.24%, 1.97%                2.23%, 1.97%
routed wire                                   1.324 m                     1.325 m                     1.308 m
mixed phase, default seed and seeds 1, 2, 3   31.95, 31.92, 31.66, 31.96  31.95, 31.97, 31.66, 31.94  31.99, 32.00, 31.90, 32.00
(bytes per cycle)
mixed phase, sign-off traffic                 31.92                       31.97                       32.00
read FIFO entries held at a pop, most         not measured                6 of 8                      6 of 8 (derived worst case 6)
reached
line and branch coverage                      99.39%, 99.12%              99.51%, 99.27%              99.41%, 99.15%
mutants, all and control                      100%, 18 of 20              100%, 18 of 20              100%, 18 of 20 (both survivors proved)
sign-off                                      SIGNOFF PASS, release bars  SIGNOFF OPEN (one           SIGNOFF PASS
                                              passed                      equivalence point)
============================================  ==========================  ==========================  ========================================

What failed or went unchecked
=============================

- F8: the flush bound holds only with empty read and scheduler queues; with
  32 reads queued at the flush the flush took 377 ns against the bound's
  344, which is reported, not checked. G7 is not tested.
- make signoff leaves the three release 1.2 tests on the routed netlist to
  make netlist-benches (about 30 minutes a build on a loaded machine). They
  ran here by hand on run13's routed netlist, beside the release bars, with
  the same script, and all passed: drain (built in 30 minutes, ran 99 s),
  read_wait (49 minutes, 19 s) and the read FIFO bound (31 minutes, 83 s).
  tests/fifo_worst, tests/ctrl and
  tests/flush_rules read internal signals and run on the RTL only.
- The sign-off's coverage leaves six branches uncovered: four that no input
  reaches (the flush walk's rewind, a late check word at beat 1 of rd_align,
  the saturation of the two 32-bit error counters) and two that the
  testbench does not reach: the write-merge buffer's mask bypass (reached by
  the unit bench's sweep) and the error acknowledge of a write merged into an
  entry whose old line is uncorrectable (row N15).
- The mutant proofs rest on two rules of the whole design that
  tests/flush_rules checks in every testbench run, not for every input, and
  the return buffer's step of the rd_align argument is read from the RTL.
- Hold at FF came out at +6.7 ps, against +10.2 ps in releases 1.1 and 1.2.
  The worst hold paths end at the write-merge mask memory's wmask_in pins
  (typical-only timing view). The timing ECO's session, with both corners
  loaded and its own extraction, left the same pins at +10.2 ps; the
  sign-off's timer, one corner at a time, reads +6.7 ps. The 3.5 ps between
  the two were not traced to a pin in this release; in run13a a like
  difference at the tag memories was the memory's clock pin, 3.2 ps later
  in the sign-off's timing.
  Setup (+11.3 ps) and the least write-window margin (11.1 ps) are better
  than release 1.1's 7.3 ps.
- runs/signoff.csv still holds release 1.2's rows (ibecc_eco1), which the
  sign-off command keeps when it records; that configuration is no longer
  on main.
- Seed 2 of the mixed phase meets 31.9 with no margin.
- The lookup model's wait-bound invariant has no force at the model's size;
  the bound rests on the unit bench.
- The memories have typical-only timing views and abstract layouts.
