=============================================
run14: ECO 2 on release 2.0 (release 2.1)
=============================================

Review row G7 (moderate) was open in release 2.0. The register bank refused a
CTRL write that clears CTRL.enable only while flush_busy was 1, and
flush_busy falls one edge after both sequencers have accepted the last
write-back of a flush, while its data still waits in the write-data queues.
A CTRL = 0x0 that firmware retried after a refusal could therefore land in
that window, stop the forwarded write clocks and lose the last write-back.
Release 2.1 fixes this as a metal-only ECO on release 2.0's routed
database. Every cell, its place and the fill stay as in release 2.0, and
only wires and vias change. rtl/, tests/ and the flow stay release 2.0's, so
make rebuilds its database. The RTL change is eco/ibecc_eco2.patch, which
make applies to a copy under build/eco2/src, and the ECO is a staged script
on release 2.0's final DEF (eco/).

The fault first
===============

tests/ctrl_retry drives the case at the ports. It dirties six check lines,
writes CTRL = 0x3 and then CTRL = 0x0, and retries the CTRL = 0x0 at once
after every refusal. The sequencer models hold the last write-back past the
end of the walk, so flush_busy falls while its data waits, and each of the
80 flushes moves that acceptance by one cycle, so that a retry lands in
every cycle from 3 cycles before the last acceptance to 7 after the edge
that launches the last beat. It runs at WRITE_LAT 6 and 12, with both
channels accepting in one cycle and 5 cycles apart either way, and checks
that every beat is taken while wclk runs, the DRAM image, and the read-back
of every line after the block is enabled again. It also checks that
CTRL = 0x0 is refused while either seq_x_idle input is 0.

On release 2.0's RTL it fails in 32 of the 80 flushes (``make eco2-tests``,
build/eco2/tests/ctrl_retry_release)::

    BENCH FAIL write_back_lost: WRITE_LAT 6, both channels in one cycle, phase 8 (hold 86): channel A check
      line write-back 6003005, accepted at edge 7884, beats 0 and 1 launched at edges 7889 and 7890 not taken,
      wclk stopped from edge 7887
    BENCH FAIL read_status: line 000c015 beat 0 status 2, expected 0
    BENCH FAIL 257 errors

The retries that were performed in the window show as ``L`` in the test's
map of each configuration, ``RRRRRRLLLLLPPPPPP`` at WRITE_LAT 6 with both
channels together (R refused, P performed after the last beat). On the
patched RTL every configuration maps ``RRRRRRRRRRRRRPPPP``: the first
CTRL = 0x0 that is performed takes effect two edges after the last beat.

The rule and what the spares can build
======================================

The specification and the interface took the rule first, and a reviewer
with only the requirements and the changed specification worked the cases
of the change through it (rows H1 to H12 of *Design review*). None needed an
RTL change. The text now gives the edges once, states the sequencers' idle
rule exactly, and says what clearing CTRL.enable under traffic still loses
(H2, open).

The rule was chosen against the nets that already reach the register bank
and the spares within reach of them:

==============================  ===============================================  ====================================
net                             found in release 2.0's netlist                   place (um)
==============================  ===============================================  ====================================
flush idle (= not flush_busy)   _075407_, by its function of                     driver _154904_ (AND2x2) at
                                u_issue.u_flush.state_q (eco/find_nets.py),      245.1, 111.9
                                5 loads
refusal pin                     _154905_/B2 (AO221x1), the one load of the       176.7, 123.3
                                flush idle net whose cone reaches
                                u_regs.bank_err; it reaches 135 registers of
                                u_regs and none elsewhere
seq_a_idle, seq_b_idle          _057251_ and _057252_, the outputs of the        236.5, 147.0 and 250.5, 147.0
complements                     inverters behind each port's input buffer,
                                which feed STATUS and the drain
==============================  ===============================================  ====================================

No spare cluster lies beside the register bank. The nearest with the gates
needed is the cache data's first cluster, about 50 um from the refusal pin
and 15 to 30 um from the other three nets.

The first rule gated the refusal with the seq_x_idle inputs directly (a
NOR2 and an AND2 of that cluster). Routed and timed, it missed setup by
290.6 ps at SS: the inputs arrive 450 ps into the cycle by the port budget,
and from the refusal pin to the register bank's load enables the logic takes
510 ps, so the path needed 740 ps of the 450 left::

    Startpoint: seq_b_idle (input port clocked by clk_core)
    Endpoint: u_regs.cnt_uncorr_q[24]$_DFF_P_
      998.5 ^ _154905_/B2 (AO221x1_ASAP7_75t_R)
     1507.7   data arrival time
     1217.1   data required time
     -290.6   slack (VIOLATED)

No metal-only change can shorten that logic, so the rule samples both
inputs in the cluster's spare flop and refuses while the sample shows either
sequencer busy. flush_busy falls one edge after the later acceptance, and by
the sequencer rules each seq_x_idle is 0 from the cycle after its own
acceptance, so the sample still covers the first cycle with flush_busy at 0.
The specification's Write path shows the edges. A term from the write-data
queues, which would not depend on the sequencers' idle rule, was not taken:
those nets lie at the south edge, over 100 um from any free cluster, and the
traffic case that it would add stays unsupported.

The edit
========

=====================================  ==============  ===========================================
spare                                  cell            use
=====================================  ==============  ===========================================
spare_cache_data_22_OR2x2 at           OR2x2           either sequencer busy: OR of the two
224.05, 138.65                                         complements, into the flop's D
spare_cache_data_27_SDFHx1 at          SDFHx1          the sample (u_regs.seq_busy_q of the
224.56, 138.91                                         patched RTL); QN keeps its scan chain load
spare_cache_data_21_AND2x2 at          AND2x2          flush idle AND not busy, into the refusal
226.26, 139.19                                         pin in place of the flush idle net
=====================================  ==============  ===========================================

eco/eco2_edit.tcl finds every net and pin by query, picks the free OR2, scan
flop and AND2 of one cluster with the least distance to the pins they join
(170 um in all), and moves 5 pins onto them and 1 pin off the flush idle
net. No cell is added, removed, moved or resized. Seven nets change: the
flush idle net, both complements, the cluster's tie-low net (which loses
the spares' inputs), the spare flop's scan output (which gains the AND2),
and the two new nets eco2_seq_busy and eco2_refusal_idle.

The router, left to itself, moves neighbouring wires and clock trunks when
it routes a few nets. eco/eco2_route.tcl therefore reads the edit in a
scratch design, turns the wiring of every other net (137,625 nets, 3.28
million shapes) into special wiring of the same shapes, which the router
keeps and routes round, routes the seven nets (0 violations, 24 s), and
eco/eco2_splice.py puts their entries into release 2.0's final DEF in place
of the old ones. Every other line of the DEF is release 2.0's.

The seven nets ran on M1 to M7 in release 2.0 and run on M1 to M7 now, so
the masks of M1 to M7 and V1 to V6 change. M8, M9, V7 and V8 and every base
layer are unchanged, and the sign-off configuration's [frozen] table keeps
them.

Equivalence
===========

ECO 1's sign-off stayed open because its resynthesized reference left one
register of an untouched unit undecided. ECO 2's reference is the patched
RTL built like release 2.0's synthesis (``make eco2-synth``): release 2.0's
synthesis runs again with ``report_choices``, its netlist must equal the
one the flow placed (it did), and the patched RTL is then built with
``synthesize -like`` on those choices. Its log names the 40 source files
under build/eco2/src/rtl and reports "80 of 80 operators are built as the
file of -like tells" (121,637 cells, 44,265 registers, one more than release
2.0's). The sign-off's equiv check proved the ECO's netlist against it, 6 of
6 items, with no undecided point, and its rtl check matched the patched RTL
(562 of 134,842 compare points rest on random cycles, starting with the
decode path's check syndrome delay, as the 562 of 134,840 did for release
2.0).

Timing
======

Release 2.0 left 3.5 ps of hold at FF between the timing ECO's session
(+10.2 ps) and the sign-off's timer (+6.7 ps) at the write-merge mask
memory's inputs. The path to u_issue.u_wmb.u_mask.u_macro/wmask_in[28] is
the same wire for wire in both databases. The difference is the extraction:
the layout tool's own extractor, which the timing ECO uses, gives the clock
root's nets 2.6 to 3.9% less capacitance and the path's small data nets 8 to
16% more than OpenROAD's extractor (OpenRCX), whose SPEF the sign-off's
timer reads. Reading OpenRCX's SPEF in the layout tool's session gives the
sign-off's figure within 0.06 ps:

==============================  ========================  ========================
term at wmask_in[28], FF        layout tool's extraction  OpenRCX (sign-off)
==============================  ========================  ========================
launch clock at the flop        173.59 ps                 174.29 ps
data path                       97.79 ps                  96.24 ps
capture clock at the memory     208.04 ps                 210.79 ps
hold slack                      10.19 ps                  6.66 ps (sign-off 6.72)
==============================  ========================  ========================

No setting of the layout tool's extractor reached the sign-off's figure, so
ECO 2's timing stage extracts with OpenRCX (eco/eco2_extract.tcl, with the
platform's via resistances) and times each corner in a session of its own.
It then agrees with the sign-off: worst setup +11.3 ps at SS and worst hold
+6.6 ps at FF, release 2.0's figures. Through the edit the least slack is
+98.3 ps of setup at SS and +20.8 ps of hold at FF, which clears the
flow's margins of 5 and 10 ps. The hand-off SPEF is still the layout tool's
(flow/views.tcl), as in release 2.0.

Tests
=====

``make eco2-tests`` runs tests/ctrl_retry on the patched copy (BENCH PASS,
80 flushes, 0 lost write data), on two edited copies of it (the release 2.0
rule, and a refusal that ignores channel B, which only the channel-B cases
catch), and on release 2.0's RTL, where it must fail on a lost write-back.
It then runs the four unit benches and the five top-level tests of release
2.0 on the patched copy, with the ctrl test's failure demonstration and the
flush rules. The patch also changes two tests, since they assumed release
2.0's rule: the register unit bench (tests/unit/phy/tb_regs.sv) held both
seq_idle inputs at 0, so its CTRL = 0x0 writes are refused on the patched
RTL, and it now checks the refusal with each input at 0 in turn (that check
fails on release 2.0's RTL), and the failure edit of ``tests/ctrl/run.sh
fails`` that restores the release 1.2 refusal now also removes the new term.

``make eco2-netlist-bench`` ran tests/ctrl_retry on the ECO's routed netlist
(build/eco2/final.v): BENCH PASS in 114 s after a build of 54 minutes, with
the same maps as on the RTL::

    ctrl_retry: WRITE_LAT 6, both channels in one cycle: attempts from D-9 to D+7: RRRRRRRRRRRRRPPPP
    ctrl_retry: WRITE_LAT 12, A 5 cycles after B: attempts from D-15 to D+7: RRRRRRRRRRRRRRRRRRRPPPP
    ctrl_retry: 80 flushes, 0 lost write data

The rule is not part of the ordering protocol (the write-merge buffer, the
lookup and the scheduler), so the protocol models were not changed and
``make model`` was not run for it.

Sign-off of the ECO's configuration
===================================

run14a and run14b ran ``signoff run signoff/ibecc_eco2.toml`` on a working
build: release 2.0's stages came from run13's build (the same content, so
make rebuilt none of them), and ECO 2's stages were built by make from the
committed scripts. run14a was killed by the out-of-memory killer when a
second sign-off run started beside it by mistake, after 16 checks had
passed. run14b, the whole run again at 12 jobs in 84 minutes, passed 29
checks and failed one: the record, because runs/signoff.csv has no row for
ibecc_eco2 until a run records one, which the release's ``make signoff``
does. Excerpts::

    PASS  equiv        6 of 6 items passed, 995 s
    PASS  frozen       11 of 11 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  slack        48 of 48 items passed, 1817 s
    PASS  drc          3 of 3 items passed, 2810 s
    PASS  routing      5 of 5 items passed, 3543 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ibecc_eco2: run once with --record, and commit it
    SIGNOFF FAIL ibecc_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

run14c ran the same configuration again on the same build with ``--record``
(build/signoff-eco2, 12 jobs, 86 minutes), which wrote ECO 2's 21 main
figures to runs/signoff.csv::

    PASS  routing      5 of 5 items passed, 3676 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibecc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So ECO 2's configuration is signed off on the working build. The release
still needs the same from one clean-checkout ``make signoff``.

The frozen check's figures are the goals' bounds exactly: 0 cells added,
removed, resized or moved, and 7 nets rerouted. The mixed phase reached
32.00 bytes per cycle on the sign-off's traffic, and the bench passed 16 of
16 items with tests/ctrl_retry among the extra benches.

``make eco2-checks`` on the ECO's database passed: both views checks and
their failure demonstration, the scan flush of all 16 chains with the spare
flop in its chain, utilization 55.62% with the routed floor, SLVT 3.3%, the
clock report and the port report. The first run of these checks read the
database as written from the spliced DEF, which carries no layer or via
resistance, and the views' extraction then gave the clock nets about 10%
more resistance (clk_core's latest sink 341.5 ps at SS against 332.7, least
write margin 10.7 ps against 11.1). The finish stage now sources the
platform's RC settings as the flow's stages do, and the clock report at SS
and the port report's tables then equal release 2.0's to the digit.

Before and after
================

Sign-off figures of run13 (release 2.0) and run14b (ECO 2); the write
margin and the clock figures from the project's reports on each database.

============================================  ========================================  ========================================
figure                                        release 2.0 (run13)                       ECO 2 (run14b)
============================================  ========================================  ========================================
setup, func at SS, TT, FF                     +11.3, +19.8, +24.0 ps                    +11.3, +19.8, +24.0 ps
setup, shift at SS, TT, FF                    +200.0, +458.5, +604.4 ps                 +200.0, +458.5, +604.4 ps
hold, func at SS, TT, FF                      +13.2, +23.0, +6.7 ps                     +13.2, +23.0, +6.7 ps
hold, shift at SS, TT, FF                     +37.5, +23.0, +6.7 ps                     +37.5, +23.0, +6.7 ps
through the edit, setup at SS, hold at FF     --                                        +98.3 ps, +20.8 ps (ECO's timing stage)
least write-window margin                     11.1 ps (b0, SS)                          11.1 ps (b0, SS)
clk_core latest sink and skew, SS             332.7 ps, 36.4 ps                         332.7 ps, 36.4 ps
power at TT, workload activity                111.91 mW                                 111.91 mW
static IR drop, VDD and VSS                   2.23%, 1.97%                              2.23%, 1.97%
utilization with spares                       55.62%                                    55.62%
routed cells (taps and fill aside)            136,022                                   136,022
registers in the reference netlist            44,264                                    44,265 (seq_busy_q)
cells of the reference netlist                121,739                                   121,624 (the patched RTL built
                                                                                        like release 2.0's)
routed wire, vias                             1,307,801 um, 1,620,292                   1,307,883 um, 1,620,351
line and branch coverage                      99.41%, 99.15%                            99.41%, 99.15%
mutants, all and control                      100%, 18 of 20                            100%, 18 of 20 (the same two
                                                                                        survivors)
mixed phase, sign-off traffic                 32.00                                     32.00
spare cells                                   22 INVx1, 22 NAND2x1, 22 NOR2x1,          the same but 7 AND2x2, 7 OR2x2 and
                                              14 AOI22x1, 8 each of AND2x2, OR2x2,      9 SDFHx1
                                              OAI21x1, AO22x1, XOR2x1; 10 SDFHx1;
                                              14 TIELOx1
sign-off                                      SIGNOFF PASS, release bars passed         SIGNOFF PASS with --record (run14c,
                                                                                        working build); release bars not run
============================================  ========================================  ========================================

Power fell by 0.0003 mW, from the seven nets' new capacitance and the spare
flop's activity. The wire grew by 81 um and the vias by 59, which are the
seven nets' new wiring less the old. The ECO's reference netlist has 115 fewer
cells than release 2.0's synthesis: built like it, the patched RTL still
came out with a few operators mapped differently, and the equivalence check
proves the routed netlist against it.

What failed or went unchecked
=============================

- The release itself: one ``make signoff`` from a clean checkout with an
  empty build folder and an empty HOME, which signs off both
  configurations with ``--record``, and the release bars on
  signoff/ibecc_eco2.toml have not run yet. run14c's SIGNOFF PASS was on a
  working build, not from a clean checkout. Together they take about six
  hours on this machine, more than was left. Until they pass, release 2.0
  is the signed-off release.
- The review of the changed specification left H2 (clearing CTRL.enable
  under traffic still loses a write accepted at the edge before the bank
  takes the CTRL write, and writes still in the block), H7 (a sequencer
  must retire a write after rst_n whether or not wclk ran) and H9 (CTRL =
  0x2 with CTRL.enable at 0 starts a flush without write clocks) open and
  untested.
- The sampled refusal has no cycle to spare at the fall of flush_busy. It
  rests on the sequencer rule that seq_x_idle is 0 from the cycle after the
  acceptance, which the testbench's sequencer model follows and no
  assertion checks. A sequencer that lowers it one cycle late opens a
  one-cycle window, which the combinational form, which missed timing,
  would have covered.
- tests/ctrl_retry runs one cfg_clk period (5.1 ns) at one phase, places
  its refused attempts by a constant offset from the request that it checks
  on every performed attempt, and flushes only check lines, with no other
  traffic in the window.
- After a performed CTRL = 0x0 stops the write clocks, the write-data
  queues still drive phy_x_wvalid and the data of writes accepted later on
  clk_core, without a clock. The interface allows it (those writes are not
  guaranteed, row H2), but a PHY sees data without wclk.
- The hand-off SPEF files of both releases come from the layout tool's
  extraction, which reads the least hold at FF about 3.5 ps better than the
  sign-off.
- runs/signoff.csv still holds release 1.2's ibecc_eco1 rows, which the
  sign-off command keeps when it records.
- CI (.ci/run on a clean clone of de67627 with an empty HOME) passed in
  966 s with ECO 2's function checks added.
