===========================================================
run11: release 1.1, the write-merge ordering and hold cells
===========================================================

Release 1.1 changes the ordering rules of the write-merge buffer and the
scheduler, which cost the mixed read and write phase of the workload up to
1.6 bytes per cycle in release 1.0, and removes the cause of most hold cells,
which gives the fixed outline the area that the change needs. The release
commit is given in the README. It was checked out afresh, with an empty
build folder and an empty HOME, and built and signed off in two steps on the
same build: ``make signoff`` (with ``--record``), then the release bars.

Ordering
========

In release 1.0 a read or a write of a line with an open write-merge entry
stalled the core port until the entry's WRITE issued, and a WRITE slot waited
at the head of the scheduler queue until every older READ of its line had
read its check word. The new rules (specification, sections *Write path* and
*Scheduler and slots*; interface, *Requests that meet*) were written into
the specification before the RTL, and the review and both protocol models
then worked from them (see below). In their final form:

* a read of a line whose entry is not yet queued waits at the head of the
  read queue (16 reads), not at the port, and its READ follows the WRITE;
* a later write merges into the line's entry until the entry is queued,
  also while it waits for its old line, with the mask bypass for a beat
  written in the cycle of the old-line mask read;
* a merged write into an entry that still waits for its old line is
  acknowledged after the merge, with the entry's status (two places);
* a WRITE issues in queue order, and only its check word waits in one of
  four places for the older READs of its line, oldest ready first;
* a word's valid bit is set when its check word is written, so a fill
  still writes a word whose check word waits (model counterexamples M3, M4).

The review of the changed specification found three serious faults (N1,
N2, N3) and the models four more counterexamples (M3 to M6); every one has
its covering test in *Design review*. The rules were written into the
specification first, but the first RTL version followed within the hour, in
parallel with the review and the models, not after them. Their findings then
changed the rules (valid bits at the check-word write for N1 and M3, which
the unit bench also hit; no merges into queued entries for N6 and M5; the
oldest check word first for M6), and the RTL took each change before this
run's flow.

Sizing and area
===============

The version of trial r11 (read queue 16, eight check words written in
order, a read mark per entry, four late-acknowledge places) met the
throughput goal but added 1,082 um2 to the synthesized cells and scan swap,
and routed at 56.58% on the fixed outline. The state was then cut without losing the
mixed rate on the sign-off's seed:

=====  ======================================================  ==========  ==========
trial  change                                                  synthesis   routed
                                                               (um^2)      utilization
=====  ======================================================  ==========  ==========
r11    first version, growth 1.0645                            29,288      56.58%
r12    growth 1.042 (smaller core)                             29,288      57.58%
r13    growth 1.048                                            29,288      57.11%
r14    four check-word places written oldest-ready first,      29,014      56.10%
       32-bit merge bypass
r15    no merges into queued entries (no read mark, no head    28,939      56.03%
       hazard), two late-acknowledge places, 32-bit bypass
r16a   r15 with a 6 ps hold margin in the timing ECO           28,939      56.02%
r16b   one hold tag for the read queue                         28,873      55.87%
=====  ======================================================  ==========  ==========

r12 and r13 sized the core from the growth measured on the placed design by
mistake; the routed figure is what the utilization check reads. Eight check
words in order cost 275 um2 of synthesized area against four places written
oldest-ready first, for the same throughput. A hold tag for each read slot
(r15) kept the ``+seed=2`` run at 31.80 instead of 31.66, but left the
routed design 0.03 points over 56%. The ECO's area recovery was taken back
in r14, r15 and r16b (it left a few endpoints 0.3 to 4.8 ps of total slack
under the setup margin), so none of the trials counts on it.

Hold cells
==========

On run10's layout 69% of the 43,442 shift hops joined flops under different
clock gates, and 11,767 of the 12,779 cells that its hold repair inserted
sat on those hops (12,680 of them are hold-cell masters in the final DEF). Such a
hop's common clock path ends high in the tree, so the hold check loses about
16 ps of the pessimism removal that a hop under one gate keeps, and the two
branches differ by up to 17 ps more (median hold slack at FF after the tree:
26.7 ps under one gate, 10.4 ps across gates). The scan chains are now
ordered by clock branch inside each chain's stripe (flow/scan_stitch.tcl):
each gate's flops stay together, walked nearest-neighbour and shortened by
2-opt. Cross-gate hops fall to 949 (2.2%), and the shift wire doubles
(67 to 125 mm, about 1.8% more routed wire).

With the chains ordered, the estimates of global routing padded mostly the
core_wr input paths, so hold is now repaired only in the timing ECO, on the
extracted wires. The ECO also reads the constraints after the extraction.
The port budgets take their reference register from the clock arrivals when
the constraints are read; before the extraction, the ECO chose one about
1.7 ps later at FF than the sign-off does, and read the worst input hold
path 2.4 ps better. The rest of the difference between the flow's +6.0 ps
and the sign-off's +3.6 ps in run10 is the extraction itself: the flow's
extraction gives 10% more total capacitance, which made that input path
1.4 ps slower, and its capture clock 1.3 ps earlier. The ECO therefore keeps
7 ps of hold margin for the remaining difference of about 1 ps.

Sign-off
========

``make signoff`` ran on a clean checkout of ``750f92b``. The committed flow
gives a final DEF byte for byte equal to trial r16b's. ``make signoff`` took
73 minutes: about 8 minutes for the flow from synthesis
to the views, 65 for the sign-off command on 12 jobs, and the rest for the
project's checks. The sign-off command's summary::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 65 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  crossings    11 of 11 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  lvs          7 of 7 items passed, 805 s
   PASS  macros       19 of 19 items passed, 975 s
   PASS  electrical   13 of 13 items passed, 1012 s
   PASS  parasitics   3 of 3 items passed, 1016 s
   PASS  slack        48 of 48 items passed, 1034 s
   PASS  corners      11 of 11 items passed, 1034 s
   PASS  rtl          7 of 7 items passed, 1358 s
   PASS  gatesim      20 of 20 items passed, 1564 s
   PASS  power        6 of 6 items passed, 1566 s
   PASS  drc          3 of 3 items passed, 1799 s
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  ir           2 of 2 items passed, 1898 s
   PASS  routing      5 of 5 items passed, 2347 s
   PASS  exceptions   3 of 3 items passed, 3908 s
   PASS  clocks       28 of 28 items passed, 3910 s
   PASS  constrained  19 of 19 items passed, 3910 s
   PASS  sdc          23 of 23 items passed, 3912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, extracted, 5% OCV (ps):

=====  ==============  ==============
mode   setup SS/TT/FF  hold SS/TT/FF
=====  ==============  ==============
func   +7.3 / +17.3 /  +13.2 / +19.0 /
       +22.3           +10.2
shift  +208.4 /        +31.8 / +19.0 /
       +472.1 /        +10.2
       +614.0
=====  ==============  ==============

Line coverage is 99.39% and branch coverage 99.12%. The mutants check caught
every mutant of its draw and 18 of 20 control mutants; the survivors are
rd_align's take_read stuck at 1 and the lookup's ``~tagread_valid_q`` stuck
at 1 in the flush's lookup_idle term, both argued equivalent in the README.
Static IR drop is 2.24% on VDD and 1.97% on VSS.

The project's checks on the same build:

===========================  ==================================================
check                        result
===========================  ==================================================
views                        PASS at SS and FF, views against the block within
                             0.8 ps; check-views-fails fails as it must
scan flush, routed netlist   PASS, 16 of 16 chains
utilization, routed          55.87% of the core (limit 56%, floor 55.5%)
SLVT share                   4.1% of 135,032 cells
four-state reset             PASS, 28 control outputs known on every sample
clock report                 PASS at SS and FF, every sink class found
port report                  PASS, every lane and both valids inside their
                             windows at SS and FF; port-report-fails fails
===========================  ==================================================

The release bars, ``signoff run signoff/ibecc.toml --release``, ran on the
same build at the commit that records these figures (b5a4877, which adds
to 750f92b only the recorded figures, the models, one unit-bench case and
documents, none of them an input of the design), and gave
SIGNOFF PASS with 29 checks passed, the record (23 of 23 figures within 2%)
and the goals (4 of 4) among them, in 61 minutes.

Before and after
================

Release 1.0 is run10, release 1.1 this run; the figures are the sign-off's
unless a row names another source.

=============================================  ===================  ===================
figure                                         release 1.0          release 1.1
=============================================  ===================  ===================
mixed phase, sign-off traffic (``+seed=1``)    30.92 B/cycle        31.92 B/cycle
mixed phase, default seed, seeds 2 and 3       29.43, 28.57, 30.19  31.95, 31.66, 31.96
idle cycles of the mixed window, by seed       328, 132, 446, 226   6, 8, 38, 5
read-only window                               31.99 B/cycle        31.99 B/cycle
synthesized cells, area                        118,658, 28,330 um2  121,683, 28,873 um2
registers                                      43,484               44,247
hold cells, routed (cell mix of the DEF)       12,680, 770 um2      2,847, 186 um2
routed standard cells, area                    142,579, 26,765 um2  135,032, 26,794 um2
routed utilization                             55.82%               55.87%
routed wire                                    1.280 m              1.324 m
worst setup, worst hold                        +12.8 ps, +3.6 ps    +7.3 ps, +10.2 ps
power at TT, workload activity                 110.6 mW             112.1 mW
static IR drop, VDD and VSS                    2.24%, 1.97%         2.24%, 1.97%
clk_core latest sink and skew, SS (clock       329.9 ps, 36.7 ps    318.1 ps, 50.5 ps
report over every sink)
least write-window margin                      12.5 ps (b0, SS)     7.3 ps (a0, SS)
=============================================  ===================  ===================

The release 1.0 clock figures are the new clock report's on run10's build;
its own report had left the memories and clock gates out (329.3 ps). The
idle cycles are the testbench's counts (specification, section *Idle slots
in the mixed phase*). Power rises 1.3%, with 3.4% more wire (the longer shift
hops) and the new state, against 9,833 fewer hold cells.

Not done or not met
===================

* The ``+seed=2`` run of the mixed phase stays at 31.66, below 31.9. A hold
  tag for each read slot gave 31.80, but its design routed 0.03 points over
  56% on the fixed outline (r15), so the shared tag was kept.
* The timing ECO's area recovery was taken back in every trial since r14, so
  the design carries about 0.5% of cell area that a kept recovery would have
  given back.
* Setup is thinner than in release 1.0 (+7.3 against +12.8 ps), and so is
  the least write-window margin (7.3 against 12.5 ps).
* No formal proof ran for the two surviving control mutants, and the mask
  bypass is exercised by the unit bench only.
