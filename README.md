# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros, on a fixed outline of 309.096 x 206.010 um.

<img src="doc/figures/ibecc_routed.png" alt="Routed layout of release 1.0 (run10)" width="480">

## Release 1.0

Release 1.0 is commit `0a16ea7`. One `make signoff` from a clean checkout,
with an empty build folder and an empty HOME, rebuilt every stage from
synthesis to the GDS and the hand-off views in 6 minutes, ran the sign-off
command with `--record` (SIGNOFF PASS, 28 checks passed), and ran every
project check on the same build, all passing (run10,
[record](runs/run10_release.rst)). The release bars,
`signoff run signoff/ibecc.toml --release`, then ran on the same build and
commit and gave SIGNOFF PASS, with 29 checks passed, the record's figures
among them. The design is signed off.

## Targets and results

Figures are those of run10 unless a row says otherwise. The records are in
[runs/](runs/README.rst), the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the port report's tables in
[runs/run10_ports.txt](runs/run10_ports.txt).

| target | specification | measured |
|---|---|---|
| PHY throughput, workload, check lines included | at least 31.9 bytes per cycle | 31.99 in the read-only window; 28.57 to 30.92 in the mixed read and write phase, by seed |
| clean-read latency | at most 10 cycles | 10 |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle |
| setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +12.8 ps (func, SS), hold +3.6 ps (FF) |
| die area, fixed outline | at most 63,700 um2 | 63,677 um2 (309.096 x 206.010 um) |
| utilization (cells, taps, macros over the core) | 56%, routed within half a point under | 55.82% |
| SLVT share | at most 32% of cells | 4.5% |
| read margins per lane and corner, at the pins | not negative | setup at least 486.0 ps, hold at least 38.5 ps (SS) |
| write data-to-wclk spread per lane and corner | within +/-60 ps | -39.4 to +17.5 ps at SS, -23.2 to +5.3 ps at FF; least margin 12.5 ps (lane b0, SS) |
| clk_core insertion and skew, routed, SS and FF | 350 ps, 80 ps | 329.3 / 34.4 ps (SS), 216.1 / 26.9 ps (FF) |
| rclk insertion and spread at each lane's capture flops, routed | 90 ps, 30 ps | 72.7 to 74.6 ps, at most 1.7 ps (SS); 41.6 to 43.4 ps, at most 1.7 ps (FF) |
| static IR drop | at most 3% per rail | 2.24% (VDD), 1.97% (VSS) |
| DRC, LVS, router violations | none | 0 judged DRC markers, LVS pass, 0 |
| line and branch coverage | 90% | 99.47% and 99.37% |
| mutants caught, all and control | 85%, 70% | 30 of 30, 18 of 20 |
| instances | about 50,000 estimated, 100,000 planned ceiling | 118,658 synthesized, 142,579 routed |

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

## Status

Closed: the specification, interface and review table; the protocol models;
the reference model; the full RTL at its planned sizes, frozen; the
testbench (ten runs); constraints for both modes; synthesis, floorplan on
the fixed outline, power grid, scan swap and stitching, placement, clock
trees, global routing without overflow, detailed routing, the timing ECO on
the extracted wires, routing repair, fill, the GDS and the hand-off views
(`make handoff`) with their check; the full sign-off (`make signoff`) with
the project's own checks: scan flush through all 16 chains of the routed
netlist, four-state reset check, utilization, SLVT share, the views check,
the clock report and the per-lane port report on the routed design at SS and
FF. Each of these own checks has a target that shows it failing on a bad
input. The integration notes are in [doc/integration.rst](doc/integration.rst).

Open:

- Mixed read and write traffic reaches 28.6 to 30.9 bytes per cycle, by
  seed, below the 31.9 that the read-only window meets. The testbench counts
  the idle cycles of the mixed window by cause (specification, section "Idle
  slots in the mixed phase"). Most are reads and writes that wait at the port
  behind an open write-merge entry of their line (for example 236 of 328 idle
  cycles at the default seed), then WRITE slots held behind an older READ of
  their line (88). Raising the mixed rate needs a reviewed change of the
  ordering rules.
- Two control mutants of the sign-off draw survive (18 of 20, bar 14), and
  both change no output. rd_align's take_read stuck at 1 only makes s0_late
  load in cycles whose decode result is never used, since every valid
  codeword's check word was loaded in the cycle before, when take_read was
  1. The flush's lookup_idle term is redundant because the walk keeps at most
  one lookup in flight, walk lookups never retry, and the port is stalled, so
  the lookup pipeline is empty when the walk finishes. The reasoning is in
  the run record; no proof was run.
- Four places stay uncovered because no input reaches them: the flush
  walk's rewind, a late check word at beat 1 of rd_align, and the
  saturation of the two 32-bit error counters.
- The slack is thin where the outline leaves little room: hold +3.6 ps at FF
  (the timing ECO keeps 6 ps on its own extraction), setup +12.8 ps on
  rclk_b's reset recovery into the falling-edge FIFO pointer flops, a
  half-cycle path. clk_core insertion is 329.3 ps against 350 ps at SS.
- Most hold cells sit on shift paths between flops on different clock-gate
  branches; ordering the scan chains by clock branch would remove their cause,
  but it lengthens the shift wires and was not tried.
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
about 6 minutes, then the sign-off command with the release bars and its
record, about 90 minutes on 15 cores, then the project's checks on the final
design), `make port-report`, `make clock-report`.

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
