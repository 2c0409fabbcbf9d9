# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros.

![Placed layout (run04)](doc/figures/ibecc_placed.png)

## Targets and results

Figures come from the runs named (records in [runs/](runs/README.rst)) on
commit `b6980d2` and later. The design is **not signed off**: it has been
placed and has had a first pass of clock trees at the slow corner (run05),
but it is not yet routed or streamed to GDS, and the full sign-off has not
run.

| target | specification | measured | run |
|---|---|---|---|
| PHY throughput, workload, check lines included | at least 31.9 bytes per cycle | 31.99 (read-only window of 4,605 cycles); 29.43 in the mixed read and write phase | testbench `+test=workload` |
| clean-read latency | at most 10 cycles | 10 (real 8.75 to 9.5 over six rclk phase pairs) | testbench `+test=latency` |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle | testbench `+test=errors` |
| placed setup slack at SS (before the clock tree) | at least -50 ps | -11.4 ps, TNS -44 ps | run04 |
| instances | about 50,000 estimated, 100,000 planned ceiling | 122,802 synthesized, 126,310 placed | run03, run04 |
| utilization (cells, taps, macros over the core) | 56% | 50.2% placed, sized for 56% after the clock tree and repair | run04 |
| SLVT share | at most 32% of cells | 4.8% | run04 |
| read margins, write spread per lane and corner | inside each window | not measured (needs the clock trees) | -- |
| clk_core insertion and skew at SS | 350 ps, 80 ps | 313.7 ps, 31.9 ps (first tree pass; FF not checked) | run05 |
| rclk insertion and spread at the capture flops, SS | 90 ps, 30 ps | 81.3 / 2.0 ps (A), 82.3 / 1.1 ps (B) | run05 |
| static IR drop | at most 3% per rail | not measured | -- |
| setup and hold after the clock tree, SS, estimated wires | no negative slack | setup -107.6 ps (test-pin and write-window paths), hold +0.5 ps | run05 |
| setup and hold with extracted parasitics, both modes | no negative slack | not run | -- |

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
runs, all passing, at least 90% line and branch coverage, both mutant bars
met); constraints for both modes;
synthesis, floorplan, power grid, scan swap and stitching, and placement
within 50 ps of the period; equivalence of the placed netlist with the RTL.

Open:

- Closing the clock-tree stage: the scan-enable and test-mode fanout misses
  its port budget after the tree, and the write lanes' output flops and
  matched delay must move next to their pins (run05). Then routing, GDS, the
  hand-off views and the full sign-off. The checks that need them have not
  run. Every check that CI runs passes, so the pending list
  (signoff/pending) has no rows yet.
- The per-lane port report (read setup and hold margins, write spread).
- Mixed read and write traffic reaches 29.4 bytes per cycle, below the 31.9
  that the read-only window meets.

## Running it

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) beside the flow through global placement, equivalence of
the placed netlist with the RTL, the floorplan and scan check (and its
deliberate failure), and the early sign-off of the placed design; it took
23 minutes on a clean checkout of this commit's tree. Other
targets: `make bench` (the testbench alone, about two minutes), `make unit`
(the unit benches), `make model` (the Murphi models; needs the Debian package
`rumur`; not run in CI), `make place`, `make picture`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. Verilator 5 builds the testbench; OpenROAD draws the layout picture
and reads the DEF for the floorplan check; Murphi models are checked with
rumur. The flow uses the ASAP7 platform of OpenROAD-flow-scripts from
`$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; `ibecc` is the top |
| model/ | Murphi protocol models, the reference model (ref/) and the macro models (macros/) |
| tb/ | the self-checking top-level testbench |
| tests/ | the bench script, unit benches, typed-in cases and simulation models of kit cells |
| constraints/ | SDC for the functional and shift modes |
| flow/ | floorplan, pins, macros, grid, scan and placement scripts |
| tools/ | everything that names the project's tools |
| scripts/ | the floorplan and scan check and the CI step wrapper |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and records |
