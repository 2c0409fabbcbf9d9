# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros, on a fixed outline of 309.096 x 206.010 um. The current
release is 3.0.

<img src="doc/figures/ibecc_routed.png" alt="Routed layout of release 3.0 (run15)" width="480">

## Release 3.0

Release 3.0 is a respin of release 2.0's design with three RTL changes,
built anew from synthesis on the same fixed outline, floorplan, clocking,
constraints and flow. The record is
[runs/run15_release_3_0.rst](runs/run15_release_3_0.rst).

- The register bank refuses a CTRL write that would clear CTRL.enable also
  while either sequencer was busy in the cycle before (review row G7).
  Without it, a CTRL = 0x0 retried after a refusal could stop the write
  clocks after flush_busy fell but before the flush's last write-back was
  driven. This is ECO 2's rule (release 2.1), which was laid out only as a
  metal-only change on a working build. tests/ctrl_retry fails on release
  2.0's RTL (32 of 80 flushes lose a write-back) and passes now.
- The valid flops of the decode path (syndrome and erasure stages, with the
  erasure stage's decision bits) and of the encoder take the synchronous
  core reset. An rst_n pulse over one or two clk_core edges let a codeword
  that was in the decode path come out after the reset, and the return
  buffer released it as a response with an old id, or answered a new read
  with an old line. tests/reset_pulse pulses rst_n at every cycle of the
  return of a burst of reads and fails on release 2.0's RTL (921 errors).
- core_rd_valid is 0 from the assertion of rst_n, like the block's other
  valid and ready outputs. A read beat offered at the edge before rst_n fell
  was taken at the next edge, and the rest of that read was dropped.
  tests/reset_read_valid fails on release 2.0's RTL in all 58 cases.

The interface document and the integration notes also state several
outcomes that they left open or stated wrongly: the core port's stall one
cycle after a CTRL write, CTRL = 0x3 and 0x2 during a flush, IRQ_STATUS[0]
for lines written poisoned, when errors are counted and recorded, and the
end of the valid rule at rst_n.

One `make signoff` from a clean checkout of the design commit `034bc81`,
with an empty build folder and an empty HOME, rebuilt every stage from
synthesis to the GDS and the hand-off views and ran the sign-off command
with `--record`: SIGNOFF PASS, with 28 checks passed and the goals 4 of 4
(run15). Every project check then passed in the same call on the same build
(views, scan flush of all 16 chains, utilization, SLVT, reset, clock
report, port report, unit benches, top-level tests, mixed phase by seed,
mutant proofs, each failure demonstration failing as it must).
The release bars, `signoff run signoff/ibecc.toml --release`, then ran on
the same build at commit `6b8cff3`, which adds to the design commit only the
recorded figures, the run record and documents, with an empty HOME: SIGNOFF
PASS, with 29 checks passed, the record (23 of 23 figures) and the four
goals among them. Release 3.0 is commit `6b8cff3`, and the design is signed
off; signoff/pending is empty.

After the release, tests/reset_counters and the register reads of the
four-state reset check were added (both in `make ci`). They test the reset
of the error counters, the error log and IRQ_STATUS: with the reset of the
return buffer's count of corrected codewords dropped, the first fails in 52
of its 678 resets (CNT_CORRECTED reads 1 after the release) and the second
reads CNT_CORRECTED as unknown after power-up. rtl/ is unchanged, so
release 3.0's sign-off stands.

ECO 2's patch and scripts (eco/, tools/eco2.mk, tools/eco2_synth.tcl,
signoff/ibecc_eco2.toml) are not used by the build or CI any more. They run
at commit `9e97ade`, whose `make eco2-handoff` rebuilds release 2.0's
database and applies ECO 2 to it.

The hand-off views, built by `make handoff` into build/flow/: the merged GDS
(final.gds), the LEF abstract, Liberty timing views at SS and FF (each
written in a session of its own), SPEF at SS and FF, the routed netlist
(final.v) and the constraints of the functional and shift modes. `make
check-views` checks them. The integration notes,
[doc/integration.rst](doc/integration.rst), say how to use them and what they
leave out.

## Earlier releases

Each release is rebuilt from its own commit: check it out beside a fresh,
empty build folder and run `make signoff`, which rebuilds every stage and
runs the sign-off command and the project's checks. The flow is
deterministic at its pinned thread counts, and each commit's
runs/signoff.csv holds its figures.

| release | commit | record | sign-off |
|---|---|---|---|
| 2.1 | `9e97ade` | [run14](runs/run14_eco2.rst) | not released: ECO 2 on release 2.0's database gave SIGNOFF PASS on a working build only (run14c); its clean-checkout run and release bars never ran |
| 2.0 | `53852a2` | [run13](runs/run13_respin.rst) | SIGNOFF PASS, release bars passed |
| 1.2 | `2cb7b94` | [run12](runs/run12_eco1.rst) | SIGNOFF OPEN (one equivalence point undecided, a `tool:` row); at that commit `make signoff` builds release 1.1's database and applies ECO 1 to it |
| 1.1 | `b5a4877` | [run11](runs/run11_release_1_1.rst) | SIGNOFF PASS, release bars passed |
| 1.0 | `0a16ea7` | [run10](runs/run10_release.rst) | SIGNOFF PASS |

## Targets and results

Figures are those of release 3.0 (run15) unless a row says otherwise. The
records are in [runs/](runs/README.rst), the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the port report's tables in
[runs/run15_ports.txt](runs/run15_ports.txt).

| target | specification | measured |
|---|---|---|
| PHY throughput, workload, read-only window | at least 31.9 bytes per cycle | 31.99 |
| PHY throughput, workload, mixed read and write phase | at least 31.9 bytes per cycle | 32.00 (sign-off traffic); by seed 31.99, 32.00, 31.90 and 32.00 for the default seed and seeds 1 to 3 |
| read wait behind buffered writes | bounded | at most seven lookup decisions (issue unit bench) |
| clean-read latency | at most 10 cycles | 10 |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle |
| setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +10.3 ps (func, SS), hold +10.5 ps (FF, both modes) |
| die area, fixed outline | at most 63,700 um2 | 63,677 um2 (309.096 x 206.010 um) |
| utilization (cells, taps, macros over the core) | 56%, routed within half a point under | 55.97% with the spare cells, 55.94% without |
| SLVT share | at most 32% of cells | 5.2% |
| read margins per lane and corner, at the pins | not negative | setup at least 483.6 ps, hold at least 38.8 ps |
| write data-to-wclk spread per lane and corner | within +/-60 ps | -40.8 to +20.0 ps at SS, -23.9 to +6.3 ps at FF; least margin 10.0 ps (lane a0, SS) |
| clk_core insertion and skew over every sink, routed, SS and FF | 350 ps, 80 ps | 325.5 / 46.5 ps (SS), 211.1 / 31.3 ps (FF) |
| rclk insertion and spread at each lane's capture flops, routed | 90 ps, 30 ps | 73.0 to 79.5 ps, at most 2.7 ps (SS); 42.1 to 45.9 ps, at most 2.0 ps (FF) |
| static IR drop | at most 3% per rail | 2.23% (VDD), 1.97% (VSS) |
| DRC, LVS, router violations | none | 0 judged DRC markers, LVS pass, 0 |
| line and branch coverage | 90% | 99.41% and 99.16% (99.4% and 99.2% by the testbench alone) |
| mutants caught, all and control | 85%, 70% | 100% of the draw (30 of 30; 96.7% by the testbench alone), 18 of 20 control; the two survivors are proved to change no output |
| instances | about 50,000 estimated, 100,000 planned ceiling | 121,905 synthesized, 138,525 routed (taps and fill aside) |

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

Releases 2.0 and 3.0 side by side are in the run15 record's table "Before
and after", and releases 1.1, 1.2 and 2.0 in run13's.

## Status

Closed: the specification, interface and review table, with two reviews of
the changed specification (rows F1 to F11 and G1 to G13); the protocol
models, which took the held-back entry before the RTL; the reference model;
the RTL at its planned sizes with ECO 1, ECO 2's refusal and the reset
fixes; the testbench (ten runs, locked),
the unit benches and the top-level tests; constraints for both modes;
synthesis, floorplan on the fixed outline, power grid, scan swap and
stitching by clock branch, placement, spare cells, clock trees, global
routing without overflow, detailed routing, the timing ECO on the extracted
wires, routing repair, fill, the GDS and the hand-off views with their
check; the full sign-off (`make signoff`) with the project's own checks:
views, scan flush through all 16 chains of the routed netlist, four-state
reset check, utilization, SLVT share, the clock report with every sink, the
per-lane port report at SS and FF, the unit benches and top-level tests, the
mixed phase by seed, and the mutant proofs. Each of these own checks has a
target that shows it failing on a bad input.

Open:

- The `+seed=2` run of the workload's mixed phase reaches 31.90 bytes per
  cycle, which meets 31.9 with nothing to spare (11 idle cycles of 3,677, 10
  of them with the port taking requests). The sign-off's traffic and the
  other seeds reach 31.99 to 32.00.
- Review rows F8 (the flush bound holds only with empty read and scheduler
  queues; with 32 reads queued the flush took 377 ns against the bound's 344,
  which tests/ctrl reports and does not check), N11 and N13 stay open as
  interface notes, each with its reason in the review table.
- The review of the refusal rule's specification left H2 (clearing
  CTRL.enable under traffic still loses a write accepted at the edge before
  the register bank's, and writes still in the block), H7 (a sequencer must
  retire a write-back after rst_n whether or not wclk ran) and H9 (CTRL =
  0x2 with CTRL.enable at 0 starts a flush without write clocks) open and
  untested. The sampled refusal has no cycle to spare at the fall of
  flush_busy: it relies on the sequencer rule that seq_x_idle is 0 from the
  cycle after the acceptance, which the testbench's sequencer model follows
  and no assertion checks, so a sequencer that lowers it a cycle late opens
  a one-cycle window.
- The mutant proofs rest on two things that are not proved: the lookup
  proof assumes two rules of the whole design, which tests/flush_rules
  checks in every testbench run, not for every input; and the last step of
  the rd_align argument, through the return buffer, is read from the RTL,
  since its two-copy proof did not finish within five minutes.
- tests/fifo_worst, tests/ctrl and tests/flush_rules read internal signals
  and run on the RTL only. tests/ctrl_retry, tests/reset_pulse,
  tests/reset_read_valid and tests/reset_counters ran on the RTL only.
  tests/reset_pulse does not
  cover writes in flight at a pulse, so the encoder's new reset is covered
  by its unit bench alone, and its pulses stay clear of the clock edges.
  `make signoff` leaves the drain, read_wait and read_fifo tests on the
  routed netlist to `make netlist-benches`, which did not run on run15's
  netlist; they passed on run13's.
- The lookup model's wait-bound invariant has no force at the model's size;
  the bound of seven decisions rests on the issue unit bench.
- The write-merge buffer's mask bypass (a merged beat written in the cycle
  of the old-line mask read) is reached by the unit bench's sweep, not by
  the top-level testbench.
- The sign-off's coverage leaves six branches uncovered (run15). Four are
  not reachable from any input: the flush walk's rewind, a late check word
  at beat 1 of rd_align, and the saturation of the two 32-bit error
  counters. Two are reachable but not reached by the testbench: the
  write-merge buffer's mask bypass (above) and the error acknowledge of a
  write merged into an entry whose old line is uncorrectable (review row
  N15).
- Hold at FF is +10.5 ps, at the write-merge mask memory's inputs, whose
  timing view is typical-only. The hand-off SPEF files are the layout
  tool's, whose extraction gives the clock root's nets less capacitance and
  small data nets more than the OpenROAD extraction that the sign-off's
  timer reads (run14 record), so a top that times the block with them reads
  that hold 1.8 ps better (12.3 ps) than the sign-off. A top that times the
  block flat can also see hold inside a block 4 to 6 ps worse than the
  block alone (integration notes, "Known misses").
- Utilization is 55.97% against 56%, with 0.03 points in hand, and the least
  setup slack and write-window margin are about 10 ps.
- Clean-read latency is exactly at its limit of 10 cycles.
- The memories have typical-only timing views, so paths through them are
  estimates, and their layouts are abstracts.

## Running it

The test command is

    make ci

which runs three jobs side by side: the sign-off command's function checks
(lock, design, bench, coverage, mutants) after the four-state reset check
(control outputs, and every register read after the release);
tests/reset_counters with its failure demonstrations; and the flow through
global placement, equivalence of the placed netlist with the RTL, the
floorplan and scan check, the scan flush, the utilization and SLVT checks
(each with its deliberate failure, the utilization floor too), and the early
sign-off of the placed design. It took 11 minutes on a clean clone of
8fb2787 with an empty HOME, with `make tests` running beside it.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench alone |
| `make unit` | the unit benches |
| `make tests` | the nine top-level tests (drain, read_wait, read_fifo, fifo_worst, ctrl, ctrl_retry, reset_pulse, reset_read_valid, reset_counters) and the failure demonstrations of the last five, 24 minutes on a clean clone of 8fb2787 |
| `make mixed-seeds`, `make mixed-seeds-fails` | the workload's mixed phase for the default seed and seeds 1 to 3, with idle cycles by cause, and its check failing on a raised bar |
| `make mutant-proofs`, `make mutant-proofs-fails` | the proofs that the two surviving control mutants change no output, and each proof failing on a mutant that does |
| `make model`, `make model-variants` | the Murphi protocol models, and their broken variants that must fail (needs the Debian package `rumur`; not in CI) |
| `make route`, `make handoff` | every stage to the final DEF, and to the GDS and views |
| `make check-views`, `make clock-report`, `make port-report` | the project's checks on the views and the routed design, each with a `-fails` target |
| `make netlist-benches` | the drain, read_wait and read_fifo tests on the routed netlist (15 to 30 minutes a build; not in `make signoff`) |
| `make signoff` | every stage to the views, the sign-off command with `--record`, and every project check; the simulations run beside the sign-off run, about an hour |

The sign-off command refuses `--record` together with `--release`, so the
release bars run separately on the same build:
`signoff run signoff/ibecc.toml --release --out build/signoff-release`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. Verilator 5 builds the testbench; OpenROAD draws the layout pictures,
and reads the DEF for the floorplan, utilization and SLVT checks; OpenSTA
reads the hand-off netlist and constraints in the views check; KLayout
merges the GDS; Yosys writes the cell models for the scan flush; SymbiYosys
runs the mutant proofs; Murphi models are checked with rumur. The flow uses
the ASAP7 platform of OpenROAD-flow-scripts from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; `ibecc` is the top |
| model/ | Murphi protocol models, the reference model (ref/) and the macro models (macros/) |
| tb/ | the self-checking top-level testbench |
| tests/ | the bench script, unit benches, top-level tests, typed-in cases and simulation models of kit cells |
| formal/ | the mutant proofs: miters, the mutation script and the prover's wrapper |
| constraints/ | SDC for the functional and shift modes |
| flow/ | floorplan, pins, macros, grid, scan, placement, spare cells, clock tree, routing, timing ECO, routing repair and view scripts |
| eco/ | ECO 2 (release 2.1, run at commit 9e97ade): the RTL and test patch, its design file, and the stages of the metal-only edit on release 2.0's database; not used by the build |
| tools/ | everything that names the project's tools |
| scripts/ | the project's checks (floorplan, scan flush, reset, utilization, SLVT, hand-off views, clock and port reports, mixed phase by seed) and the CI step wrapper |
| signoff/ | the sign-off configuration, ECO 2's configuration (run at commit 9e97ade) and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and records |
