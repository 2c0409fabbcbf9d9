# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros, on a fixed outline of 309.096 x 206.010 um.

<img src="doc/figures/ibecc_routed.png" alt="Routed layout of release 1.1 (run11)" width="480">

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

Release 1.0 is commit `0a16ea7` (run10, [record](runs/run10_release.rst)).
To rebuild it, check out that commit beside a fresh, empty build folder and
run `make signoff`; the flow is deterministic at its pinned thread counts, and
that commit's runs/signoff.csv holds its figures.

## Targets and results

Figures are those of run11 unless a row says otherwise. The records are in
[runs/](runs/README.rst), the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the port report's tables in
[runs/run11_ports.txt](runs/run11_ports.txt).

| target | specification | measured |
|---|---|---|
| PHY throughput, workload, read-only window | at least 31.9 bytes per cycle | 31.99 |
| PHY throughput, workload, mixed read and write phase | at least 31.9 bytes per cycle | 31.92 (sign-off traffic, `+seed=1`); 31.95, 31.66 and 31.96 for the default seed and seeds 2 and 3 (release 1.0: 28.57 to 30.92) |
| clean-read latency | at most 10 cycles | 10 |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle |
| setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +7.3 ps, hold +10.2 ps |
| die area, fixed outline | at most 63,700 um2 | 63,677 um2 (309.096 x 206.010 um) |
| utilization (cells, taps, macros over the core) | 56%, routed within half a point under | 55.87% |
| SLVT share | at most 32% of cells | 4.1% |
| read margins per lane and corner, at the pins | not negative | setup at least 478.7 ps, hold at least 40.1 ps (SS) |
| write data-to-wclk spread per lane and corner | within +/-60 ps | -39.0 to +22.7 ps at SS, -23.5 to +8.0 ps at FF; least margin 7.3 ps (lane a0, SS) |
| clk_core insertion and skew over every sink, routed, SS and FF | 350 ps, 80 ps | 318.1 / 50.5 ps (SS), 206.0 / 35.4 ps (FF); the latest sink at SS is a memory clock pin |
| rclk insertion and spread at each lane's capture flops, routed | 90 ps, 30 ps | 73.0 to 79.8 ps, at most 2.0 ps (SS); 42.3 to 46.4 ps, at most 2.1 ps (FF) |
| static IR drop | at most 3% per rail | 2.24% (VDD), 1.97% (VSS) |
| DRC, LVS, router violations | none | 0 judged DRC markers, LVS pass, 0 |
| line and branch coverage | 90% | 99.39% and 99.12% |
| mutants caught, all and control | 85%, 70% | 100% of the draw, 18 of 20 control |
| instances | about 50,000 estimated, 100,000 planned ceiling | 121,683 synthesized, 135,032 routed |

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

Open:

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
- A READ behind a check word that waits for an older READ of its line waits
  at the tracker head; the wait is short, but no bound against the crossing
  FIFOs' depth is proven (review row N16). Review rows N9, N11, N12, N13 and
  N19 are open, each with its reason in the review table.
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
sign-off of the placed design. It takes about 15 minutes. Other targets: `make bench` (the testbench alone), `make unit` (the
unit benches), `make model` (the Murphi models; needs the Debian package
`rumur`; not run in CI), `make route` (every stage to the final DEF),
`make handoff` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of
both modes), `make check-views`, `make signoff` (every stage from synthesis,
about 10 minutes, then the sign-off command with `--record`, about 65
minutes on 12 jobs, then the project's checks on the final design),
`make port-report`, `make clock-report`. The sign-off command refuses
`--record` together with `--release`, so the release bars run separately on
the same build: `signoff run signoff/ibecc.toml --release`, about an hour.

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
| tools/ | everything that names the project's tools |
| scripts/ | the project's checks (floorplan, scan flush, reset, utilization, SLVT, hand-off views, clock and port reports) and the CI step wrapper |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and records |
