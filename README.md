# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros, on a fixed outline of 309.096 x 206.010 um. Release 1.2 is
release 1.1's routed database with one functional ECO.

<img src="doc/figures/ibecc_eco1_routed.png" alt="Routed layout of release 1.2 (run12)" width="480">

## Release 1.2

Release 1.2 is commit `2cb7b94`. It is release 1.1 with ECO 1, a functional
change made on release 1.1's routed database (run12,
[record](runs/run12_eco1.rst)):

- While the write-merge buffer is more than half full, buffered writes go
  first in the lookup, but never more than three in a row while a read or an
  old-line read waits; those two then take turns. A stream of full writes
  held reads for as long as it lasted in release 1.1 (review row N9); a read
  now waits at most seven lookup decisions.
- A READ held at the tracker head behind a write of its check word keeps its
  data in the read FIFOs. Release 1.1 discarded that data as data without a
  record, so the held read returned wrong data with status 2 and every later
  read paired codewords of different reads (row N16). Write-back reads now
  wait while a check word is ready, which bounds the hold.
- The drain after a reset, whose failure row N12 suspected, was tested and
  needed no change. Its bound (24 cycles) is now in the specification.

Release 1.1's RTL and scripts are unchanged, and `make handoff` still
rebuilds its database byte for byte. The RTL change is
[eco/ibecc_eco1.patch](eco/ibecc_eco1.patch), which make applies to a copy
under build/eco1/src, and the ECO is a script in five stages on release
1.1's final database (eco/): the start with its parasitics and without fill,
a gate-level edit of 44 cells placed beside the cells each joins with every
other cell locked (three new flops in a scan chain), incremental routing of
the 79 nets it touched, timing on the extracted wires, then fill, GDS and
views. `make eco1-handoff` builds release 1.2's hand-off views into
build/eco1/ (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both
modes), and `make eco1-checks` runs the project's checks on them.

The ECO's sign-off run with `--record` (run12), on one clean checkout with an
empty build folder and an empty HOME, gave SIGNOFF OPEN: 28 checks passed,
the goals 8 of 8 (both throughput goals, the latency, the outline, and the
ECO's own: 44 cells added of at most 45, none removed or resized, 82 nets
rerouted of at most 100), and the frozen check 7 of 7 (ports, pins, pin
order, outline, clock tree with the three new flops excepted, placement of
every start cell). The one open item is the equivalence point described
under Status, which stands in signoff/pending. Release 1.1's sign-off ran
again from the same checkout and gave SIGNOFF PASS with 29 checks. The
project's checks passed on the ECO: views, scan flush of all 16 chains,
utilization 55.88%, SLVT 4.1%, the reset check, the clock report with every
sink, the port report on every lane at SS and FF, the unit benches, the
three new tests on the routed netlist, and the stand-in proof of the open
equivalence point, each with its failure demonstration where it has one.

To rebuild release 1.1 from this checkout, run `make handoff` (its database
and views in build/flow/) and `signoff run signoff/ibecc.toml`; release 1.1
itself is commit `b5a4877`. Release 1.0 is commit `0a16ea7` (run10,
[record](runs/run10_release.rst)): check out that commit beside a fresh,
empty build folder and run `make signoff`. The flow is deterministic at its
pinned thread counts, and each commit's runs/signoff.csv holds its figures.

## Release 1.1

Release 1.1 is commit `b5a4877`. It changes the ordering rules of the
write-merge buffer and the scheduler, so that mixed read and write traffic
runs at the full PHY rate, and it removes the cause of most hold cells, which
gives the fixed outline the area that the change needs (run11,
[record](runs/run11_release_1_1.rst)). One `make signoff` from a clean
checkout of `750f92b`, with an empty build folder and an empty HOME, rebuilt
every stage from synthesis to the GDS and the hand-off views, ran the
sign-off command with `--record` (SIGNOFF PASS, 28 checks passed, the goals
4 of 4), and ran every project check on the same build, all passing. The release bars,
`signoff run signoff/ibecc.toml --release`, then ran on the same build at
`b5a4877`, which adds to `750f92b` only the recorded figures, the models, one
unit-bench case and documents, none of them an input of the design, and gave
SIGNOFF PASS, with 29 checks passed, the record and the four goals among
them. The design is signed off.


## Targets and results

Figures are those of release 1.2 (run12) unless a row says otherwise. The
records are in [runs/](runs/README.rst), the sign-off figures of both
releases in [runs/signoff.csv](runs/signoff.csv), and the port report's
tables in [runs/run12_ports.txt](runs/run12_ports.txt).

| target | specification | measured |
|---|---|---|
| PHY throughput, workload, read-only window | at least 31.9 bytes per cycle | 31.99 |
| PHY throughput, workload, mixed read and write phase | at least 31.9 bytes per cycle | 31.97 (sign-off traffic; release 1.1 31.92); release 1.1 by seed: 31.95, 31.66 and 31.96 for the default seed and seeds 2 and 3 (release 1.0: 28.57 to 30.92) |
| read wait behind buffered writes, buffer over half full | bounded (review row N9) | 17 to 19 WRITEs pass a read and 19 the old-line read, for streams of 200 to 800 writes (release 1.1: up to 769) |
| clean-read latency | at most 10 cycles | 10 |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle |
| setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +7.3 ps, hold +10.2 ps |
| die area, fixed outline | at most 63,700 um2 | 63,677 um2 (309.096 x 206.010 um) |
| utilization (cells, taps, macros over the core) | 56%, routed within half a point under | 55.88% |
| SLVT share | at most 32% of cells | 4.1% |
| read margins per lane and corner, at the pins | not negative | setup at least 478.7 ps, hold at least 40.1 ps (SS) |
| write data-to-wclk spread per lane and corner | within +/-60 ps | -39.0 to +22.7 ps at SS, -23.5 to +8.0 ps at FF; least margin 7.3 ps (lane a0, SS) |
| clk_core insertion and skew over every sink, routed, SS and FF | 350 ps, 80 ps | 318.1 / 50.5 ps (SS), 206.0 / 35.4 ps (FF); the latest sink at SS is a memory clock pin |
| rclk insertion and spread at each lane's capture flops, routed | 90 ps, 30 ps | 73.0 to 79.8 ps, at most 2.0 ps (SS); 42.3 to 46.4 ps, at most 2.1 ps (FF) |
| static IR drop | at most 3% per rail | 2.24% (VDD), 1.97% (VSS) |
| DRC, LVS, router violations | none | 0 judged DRC markers, LVS pass, 0 |
| line and branch coverage | 90% | 99.51% and 99.27% |
| mutants caught, all and control | 85%, 70% | 100% of the draw, 18 of 20 control |
| instances | about 50,000 estimated, 100,000 planned ceiling | 121,751 synthesized (the patched RTL), 135,076 routed |

The instance count is well above the requirements' estimate because the
specification keeps the 24-line return buffer, the write-merge CAM, the
per-word cache state and the write-data queues in flops. The reason and the
count for each number of correction units are in the specification
([doc/plan.rst](doc/plan.rst), section "Sizes"). The read capture flops are
listed in the sign-off configuration as registers clocked apart for pin
timing: the specification bounds rclk at the capture flops, while the
1,024 falling-edge FIFO flops of each channel set the clock's mean arrival
about 100 ps later. The clock report measures the specification's rclk
window.

Idle cycles of the workload's mixed window by cause, release 1.0 / release
1.1, from the testbench's slot monitor (specification, section "Idle slots in
the mixed phase"):

| cause | default seed | `+seed=1` | `+seed=2` | `+seed=3` |
|---|---|---|---|---|
| read waiting behind an open write-merge entry | 128 / 0 | 106 / 1 | 242 / 36 | 71 / 0 |
| write waiting behind an open write-merge entry | 108 / 0 | 17 / 0 | 167 / 0 | 96 / 0 |
| write waiting behind an older read at the port | 0 / 0 | 0 / 0 | 8 / 0 | 0 / 2 |
| WRITE slot held behind an older READ of its line | 88 / 0 | 0 / 0 | 15 / 0 | 53 / 0 |
| port stalled for another reason | 2 / 3 | 2 / 4 | 3 / 2 | 0 / 3 |
| none of these, with the port taking requests | 2 / 3 | 7 / 3 | 11 / 0 | 6 / 0 |
| total | 328 / 6 | 132 / 8 | 446 / 38 | 226 / 5 |
| PHY bytes per cycle | 29.43 / 31.95 | 30.92 / 31.92 | 28.57 / 31.66 | 30.19 / 31.96 |

The pairing rule and an empty core port cost nothing in either release. In
release 1.1 the first row's cycles are reads that wait at the port while
another read is held on a different entry.

Release 1.0 against 1.1 (run10 and run11, sign-off figures unless noted):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| idle cycles of the mixed window, default seed and seeds 1, 2, 3 | 328, 132, 446, 226 | 6, 8, 38, 5 |
| synthesized cells and area | 118,658, 28,330 um2 | 121,683, 28,873 um2 |
| hold cells in the routed design | 12,680 (770 um2) | 2,847 (186 um2) |
| routed standard cells and area | 142,579, 26,765 um2 | 135,032, 26,794 um2 |
| routed utilization | 55.82% | 55.87% |
| worst setup, worst hold | +12.8 ps, +3.6 ps | +7.3 ps, +10.2 ps |
| power at TT with the workload's activity | 110.6 mW | 112.1 mW |
| routed wire | 1.280 m | 1.324 m |

Release 1.1 against release 1.2 (run12 sign-off figures of both, the write
margins from the port report):

| figure | release 1.1 | release 1.2 (ECO 1) |
|---|---|---|
| cells added, removed, resized, moved | | 44, 0, 0, 0 |
| nets rerouted | | 82 |
| worst setup, func at SS, TT, FF | +7.3, +17.3, +22.3 ps | +7.3, +17.3, +22.3 ps |
| worst setup, shift at SS, TT, FF | +208.4, +472.1, +614.0 ps | +208.4, +472.1, +614.0 ps |
| worst hold, func at SS, TT, FF | +13.2, +19.0, +10.2 ps | +13.2, +19.0, +10.2 ps |
| worst hold, shift at SS, TT, FF | +31.8, +19.0, +10.2 ps | +31.8, +19.0, +10.2 ps |
| least write-window margin | 7.3 ps (a0, SS) | 7.3 ps (a0, SS) |
| power at TT with the workload's activity | 112.09 mW | 112.11 mW |
| routed standard cells, cell area | 135,032, 26,794 um2 | 135,076, 26,799 um2 |
| routed utilization | 55.87% | 55.88% |
| mixed phase, sign-off traffic | 31.92 bytes per cycle | 31.97 bytes per cycle |

The worst paths of every mode and corner lie outside the edit. Through the
edit's cells the least setup slack is +6.1 ps at SS by the flow's
extraction.

## Status

Closed: the specification, interface and review table, including the review
of the release 1.1 ordering rules; the protocol models, brought up to those
rules; the reference model; the RTL at its planned sizes; the testbench
(ten runs, locked) and the unit benches; constraints for both modes;
synthesis, floorplan on the fixed outline, power grid, scan swap and
stitching by clock branch, placement, clock trees, global routing without
overflow, detailed routing, the timing ECO on the extracted wires, routing
repair, fill, the GDS and the hand-off views (`make handoff`) with their
check; the full sign-off (`make signoff`) with the project's own checks:
scan flush through all 16 chains of the routed netlist, four-state reset
check, utilization, SLVT share, the views check, the clock report with every
sink by class and the per-lane port report on the routed design at SS and
FF. Each of these own checks has a target that shows it failing on a bad
input. The integration notes are in [doc/integration.rst](doc/integration.rst).
ECO 1 closed review rows N9 and N16 with a change and N12 with a test, and
its own review (rows E1 to E10) is in the review table.

Open:

- Release 1.2 is not signed off. The sign-off's equivalence check proves
  every register and macro input of the ECO's netlist against the
  resynthesized patched RTL but one register of the correction unit's Chien
  search, which the ECO does not touch: the check's ABC sweep stops at 50,000
  conflicts and leaves it undecided, whatever the patience (a fresh
  resynthesis left another of them undecided, and one built like release
  1.1's synthesis this one). It stands in signoff/pending as a `tool:` row.
  `make equiv-rest` proves the check's own leftover miter with 2,000,000
  conflicts, every point equal, and `make equiv-rest-fails` shows that
  stand-in failing on a point tied to a free input. The release bars, which
  allow nothing open, were therefore not run on the ECO's configuration.
- A READ held for its check word can leave a read FIFO with all 8 entries
  held at the pop in the worst acceptance pattern, so there is no entry to
  spare there (review row E5); the tests reached at most 6.

- The `+seed=2` run of the workload's mixed phase reaches 31.66 bytes per
  cycle, below 31.9; the sign-off's traffic (`+seed=1`), the default seed
  and seed 3 reach 31.92 to 31.96. Its 36 idle cycles are reads that wait at
  the port while another read is held on a different write-merge entry:
  held reads share one entry tag, which the fixed outline needed. With a tag
  for each read slot the run reached 31.80 and the routed design came out
  0.03 points over 56% (run11 record). The goal of the sign-off is met.
- Two control mutants of the sign-off draw survive (bar met): rd_align's
  take_read stuck at 1, and the lookup's `~tagread_valid_q` stuck at 1 in
  the flush's lookup_idle term. Both change no output, by the reasoning in
  the run10 record (take_read) and because the walk keeps at most one lookup
  in flight with the port stalled, so the lookup pipeline is empty when the
  walk finishes; no proof was run.
- The write-merge buffer's mask bypass (a merged beat written in the cycle
  of the old-line mask read) is reached by the unit bench's sweep, not by
  the top-level testbench.
- Review rows N11, N13, N19 and E10 are open, each with its reason in the
  review table.
- flow/timing_eco.tcl, a script of release 1.1 outside tools/, uses
  repair_routed_timing, a command of the router's own. It stays where it is
  because release 1.1's scripts must stay as they are; ECO 1's scripts use
  OpenROAD's commands only.
- Four places stay uncovered because no input reaches them: the flush
  walk's rewind, a late check word at beat 1 of rd_align, and the
  saturation of the two 32-bit error counters.
- The slack is thin: setup +7.3 ps at SS and the least write-window margin
  7.3 ps (lane a0, SS). clk_core's latest sink is at 318.1 ps against
  350 ps at SS.
- The memories have typical-only timing views, so paths through them are
  estimates, and their layouts are abstracts.

## Running it

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) and the four-state reset check beside the flow through
global placement, equivalence of the placed netlist with the RTL, the
floorplan and scan check, the scan flush, the utilization and SLVT checks
(each with its deliberate failure, the utilization floor too), and the early
sign-off of the placed design, and the sign-off command's lock, design and
bench checks on ECO 1's configuration. It takes about 15 minutes. Other
targets: `make bench` (the testbench alone), `make unit` (the unit benches),
`make model` (the Murphi models; needs the Debian package `rumur`; not run in
CI), `make route` (every stage to release 1.1's final DEF), `make handoff`
(release 1.1's GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both
modes), `make eco1` and `make eco1-handoff` (the ECO's stages and views),
`make eco1-checks` (the project's checks on the ECO), `make check-views`,
`make port-report`, `make clock-report`, and `make signoff`: every stage of
release 1.1 and of the ECO, the sign-off command on the ECO with `--record`
and on release 1.1, about 65 minutes each on 12 jobs and one after the other
since each needs most of the memory, then the project's checks on both. The
sign-off command refuses `--record` together with `--release`, so the
release bars run separately on the same build:
`signoff run signoff/ibecc_eco1.toml --release`, about an hour.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. Verilator 5 builds the testbench; OpenROAD draws the layout pictures
and reads the DEF for the floorplan, utilization and SLVT checks; OpenSTA
reads the hand-off netlist and constraints in the views check; KLayout
merges the GDS; Yosys writes the cell models for the scan flush; Murphi
models are checked with rumur. The flow uses the ASAP7 platform of OpenROAD-flow-scripts from
`$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; `ibecc` is the top |
| model/ | Murphi protocol models, the reference model (ref/) and the macro models (macros/) |
| tb/ | the self-checking top-level testbench |
| tests/ | the bench script, unit benches, typed-in cases and simulation models of kit cells |
| constraints/ | SDC for the functional and shift modes |
| flow/ | floorplan, pins, macros, grid, scan, placement, clock tree, routing, timing ECO, routing repair and view scripts |
| eco/ | ECO 1: the RTL patch, its design description, the net search and the five stages on release 1.1's database |
| tools/ | everything that names the project's tools |
| scripts/ | the project's checks (floorplan, scan flush, reset, utilization, SLVT, hand-off views, clock and port reports) and the CI step wrapper |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and records |
