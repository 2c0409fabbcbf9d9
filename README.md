# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros.

![Routed layout (run06, pass 4)](doc/figures/ibecc_routed.png)

## Targets and results

Figures come from the runs named (records in [runs/](runs/README.rst)). The
design is **not signed off**: the full sign-off has run on the routed design
(run07, then run08 on the layout that mends its misses). In run08, 27 checks
pass and one fails, the clocks check's port skew on rclk_a and rclk_b; it is
listed in [signoff/pending](signoff/pending) with its figures.

RTL freeze: the RTL is frozen from this commit on. The routed design has a die
of 318.384 x 212.220 um, a core of 314.064 x 207.900 um, a utilization of
52.7% (cells, taps and macros over the core) and 141,069 standard cells, taps
and fill aside (run08). A later RTL change needs a reason from a report, a
review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| PHY throughput, workload, check lines included | at least 31.9 bytes per cycle | 31.99 (read-only window); 29.43 to 30.92 in the mixed read and write phase, by seed | testbench `+test=workload`, run07 |
| clean-read latency | at most 10 cycles | 10 | testbench `+test=latency` |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle | testbench `+test=errors` |
| setup and hold, both modes, SS, TT and FF, extracted | no negative slack | setup +13.0 ps (func, SS), hold +1.2 ps (FF) | run08 |
| instances | about 50,000 estimated, 100,000 planned ceiling | 118,658 synthesized, 141,069 routed | run08 |
| utilization (cells, taps, macros over the core) | 56% | 52.7% | run08 |
| SLVT share | at most 32% of cells | 4.4% | run08 |
| read margins per lane and corner | not negative | setup at least 461.2 ps, hold at least 33.4 ps (SS) | run08 port report |
| write data-to-wclk spread per lane and corner | within +/-60 ps | inside on every lane; least margin 12.5 ps (lane b0, SS) | run08 port report |
| clk_core insertion and skew, SS and FF | 350 ps, 80 ps | 289.4 / 26.2 ps (SS), 187.4 / 23.6 ps (FF) | run08 clock report |
| rclk insertion and spread at the capture flops, SS and FF | 90 ps, 30 ps | 71.6 / 1.4 ps (A), 77.3 / 1.1 ps (B) at SS; 40.8 / 1.1 and 43.8 / 0.8 ps at FF | run08 clock report |
| rclk port registers against the clock's mean arrival (sign-off clocks check) | within 50 ps | 109.3 ps (A), 85.1 ps (B) at SS: **miss** | run08 |
| static IR drop | at most 3% per rail | 2.27% (VSS), 2.24% (VDD) | run08 |
| DRC, LVS, router violations | none | 0 judged DRC markers, LVS pass, 0 | run08 |
| line and branch coverage | 90% | 99.47% and 99.37% | run08 |

The instance count is well above the requirements' estimate because the
specification keeps the 24-line return buffer, the write-merge CAM, the
per-word cache state and the write-data queues in flops. The reason and the
count for each number of correction units are in the specification
([doc/plan.rst](doc/plan.rst), section "Sizes"). The mixed-phase throughput is
limited by the ordering rules (a read of a line with an open write waits at
the port, and a write waits behind an older read of its line), not by the
slot rate; it is listed below as open.

## Status

Closed: the specification, interface and review table; the protocol models;
the reference model; the full RTL at its planned sizes; the testbench (ten
runs, all passing, 99.5% of lines and 99.4% of branches, both mutant bars
met); constraints for both modes; synthesis, floorplan, power grid, scan swap
and stitching, placement, clock trees, global and detailed routing, routing
repair, fill, the GDS and the hand-off views (`make handoff`); the full
sign-off (`make signoff`) with the project's own checks: scan flush through
all 16 chains of the routed netlist, utilization, SLVT share, four-state
reset check, clock report at SS and FF, and the per-lane port report. Each of
these own checks has a target that shows it failing on a bad input.

Open:

- The rclk port skew, the one row in signoff/pending: the capture flops are
  clocked within the specification's 90 ps, but the clock's mean arrival is
  set by the 1,024 falling-edge FIFO flops of each channel, about 100 ps
  later, and the sign-off clocks check allows 50 ps between port registers
  and the mean (109.3 ps on rclk_a at SS). A balanced, hand-built FIFO
  branch is needed; taking the tree builder's buffers off it made the FIFO
  flops later, not earlier.
- Mixed read and write traffic reaches 29.4 to 30.9 bytes per cycle, by
  seed, below the 31.9 that the read-only window meets.
- Three control mutants of the sign-off draw survive (17 of 20, bar 14).
  Two change no output the design can produce: rd_align's take_read stuck
  at 1 as the enable of s0_late, and the flush's lookup_idle term, which is
  redundant because no lookup can be in flight when the walk ends. The
  third (flush inflight_q stuck at 0) makes each flush take longer; the
  ordering run's flush walk time check fails on it (511 cycles against a
  bound of 472, on a mutated copy), but the sign-off draw ran it against
  the errors run only.
- Four places stay uncovered because no input reaches them: the flush
  walk's rewind (only core and write lookups retry, and none is left when
  the walk starts), a late check word at beat 1 of rd_align, and the
  saturation of the two 32-bit error counters.
- The worst hold slack is +1.2 ps (FF) and the worst setup slack +13.0 ps,
  on rclk_b's reset recovery into the falling-edge FIFO pointer flops.

## Running it

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) and the four-state reset check beside the flow through
global placement, equivalence of the placed netlist with the RTL, the
floorplan and scan check, the scan flush, the utilization and SLVT checks
(each with its deliberate failure), and the early sign-off of the placed
design. Other targets: `make bench` (the testbench alone), `make unit` (the
unit benches), `make model` (the Murphi models; needs the Debian package
`rumur`; not run in CI), `make route` (every stage to the final DEF),
`make handoff` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC),
`make signoff` (all of it, then the sign-off command and the project's checks
on the final design; about 90 minutes on 15 cores), `make port-report`,
`make clock-report`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. Verilator 5 builds the testbench; OpenROAD draws the layout pictures
and reads the DEF for the floorplan, utilization and SLVT checks; KLayout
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
| flow/ | floorplan, pins, macros, grid, scan, placement, clock tree, routing, routing repair and view scripts |
| tools/ | everything that names the project's tools |
| scripts/ | the project's checks (floorplan, scan flush, reset, utilization, SLVT, clock and port reports) and the CI step wrapper |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and records |
