# crowberry-ibecc

crowberry-ibecc is the in-band Reed-Solomon ECC engine for one LPDDR5X channel
pair, with its forwarded-clock PHY interface. Every 64-byte line is stored as
two RS(40,32) codewords across both x16 channels, with the check symbols kept
in-band in a check region that the block caches on chip. The decoder corrects
four symbol errors per codeword, or a failed DQ pin as erasures at full rate.
The block is one flat level, `ibecc`, in ASAP7 at a 1.0 GHz core clock, with
13 SRAM macros, on a fixed outline of 309.096 x 206.010 um. Release 2.0 is a
respin with release 1.2's functional ECO in the RTL. Release 2.1 is a
metal-only ECO on release 2.0's routed database that uses the spare cells.

<img src="doc/figures/ibecc_eco2_routed.png" alt="Routed layout of release 2.1 (run14a)" width="480">

## Release 2.1 (in progress)

Release 2.1 (ECO 2) fixes review row G7: a CTRL = 0x0 retried after a
refusal could clear CTRL.enable after flush_busy fell but before the flush's
last write-back was driven, which stopped the write clocks and lost the
write-back. The register bank now also refuses such a write while either
sequencer was busy in the cycle before. Every cell, its place and the fill
stay as in release 2.0, and only the wires and vias of M1 to M7 change. The
record is [runs/run14_eco2.rst](runs/run14_eco2.rst).

- The fault first: tests/ctrl_retry retries CTRL = 0x0 in every cycle
  through the end of a flush at WRITE_LAT 6 and 12, on both channels. It
  fails on release 2.0's RTL (32 of 80 flushes lose a write-back) and passes
  on the patched RTL.
- The rule went into the specification and the interface first, and a
  review of the changed text gave rows H1 to H12 of the review table.
- rtl/, tests/ and the flow stay release 2.0's. The RTL change, with the
  changes of the register unit bench and of one failure edit of tests/ctrl,
  is eco/ibecc_eco2.patch, which make applies to a copy. The ECO is a staged
  script on release 2.0's final DEF (eco/): it finds the nets by query,
  uses an OR2x2, a scan flop and an AND2x2 of the cache data's spare
  cluster, routes the 7 changed nets with every other wire held, and splices
  them into release 2.0's DEF.
- The equivalence reference is the patched RTL built like release 2.0's
  synthesis, and the sign-off's equivalence check proves the ECO's netlist
  against it with no undecided point.
- The 3.5 ps of hold at FF that release 2.0 left untraced come from the
  layout tool's extraction, which the ECO's timing stage therefore replaces
  with OpenROAD's, as the sign-off reads it. The ECO's session then agrees
  with the sign-off.

The sign-off command on ECO 2's configuration (signoff/ibecc_eco2.toml) ran
on a working build whose release 2.0 stages came from run13's build
(run14b, and run14c with `--record`): SIGNOFF PASS, 29 checks, with 0
cells added, removed, resized or moved and 7 nets rerouted, and every
timing, power and IR figure at release 2.0's value. runs/signoff.csv holds
its figures. tests/ctrl_retry also passed on the ECO's routed netlist,
and `make eco2-checks` and `make eco2-tests` passed. Still to run for the
release: one
`make signoff` from a clean checkout with an empty build folder and an empty
HOME, which signs off both configurations with `--record`, and then the
release bars on signoff/ibecc_eco2.toml. Until then release 2.0 is the
signed-off release.

ECO 2's hand-off views come from its own database: `make eco2-handoff`
writes the merged GDS (build/eco2/final.gds) and the LEF abstract, Liberty
at SS and FF, SPEF at SS and FF, the routed netlist and both modes'
constraints into build/eco2/views/, as `make handoff` does for release 2.0
into build/flow/. The abstract holds release 2.0's lines in another order,
since no cell, pin or port moved. The constraints differ only in the
register whose clock arrival the port budgets count from, which the
sign-off's mean-arrival helper picks from the database and which comes out
as another register near the same mean arrival. Release 2.0's database still rebuilds
from this checkout (`make handoff`), because rtl/, tests/ and the flow are
unchanged, and release 2.0 also rebuilds from its own commit `53852a2`.

## Release 2.0

Release 2.0 is commit `53852a2`. It adds to the design commit `25cee7e`
only the recorded figures (runs/signoff.csv), the run records and documents,
none of them an input of the design. The record of
the build is [runs/run13_respin.rst](runs/run13_respin.rst).

One `make signoff` from a clean checkout of `25cee7e`, with an empty build
folder and an empty HOME, rebuilt every stage from synthesis to the GDS and
the hand-off views and ran the sign-off command with `--record`: SIGNOFF
PASS, with 28 checks passed and the goals 4 of 4 (run13). Every project
check then passed in the same call on the same build (views, scan flush of
all 16 chains, utilization, SLVT, reset, clock report, port report, unit
benches, top-level tests, mixed phase by seed, mutant proofs, each failure
demonstration failing as it must). The release bars,
`signoff run signoff/ibecc.toml --release`, then ran on the same build at
`53852a2` with an empty HOME and gave SIGNOFF PASS, with 29 checks passed,
the record (23 of 23 figures) and the four goals among them. The design is
signed off; signoff/pending is empty.

What changed since release 1.2, and why:

- ECO 1 is in rtl/ as the mainline. Release 1.2 was release 1.1's routed
  database with a gate-level patch (review rows N9 and N16: a read held
  without bound behind a stream of full writes, and wrong data for a READ
  held behind a write of its check word), and its sign-off stayed open on
  one equivalence point of the untouched Chien search. The ECO's patch,
  scripts, sign-off configuration and make targets left main, since the patch
  no longer applies. tests/drain, tests/read_wait and tests/read_fifo, the
  ECO's tests, are extra benches of the sign-off configuration, unchanged.
- The read FIFOs' worst case is settled (review row E5). The specification
  now derives 6 of 8 entries at the pop in the worst acceptance pattern, so
  2 are to spare without a change of depth or order; tests/fifo_worst drives
  the pattern and reaches 6, and its overrun checker fires when the FIFOs are
  taken as 5 deep.
- A register write that meets the start of rst_n is refused after the
  release with reg_err (row E10: on release 1.2's RTL such a CTRL write could
  enable the block after the reset with CHK_BASE at 0); a CTRL.flush write
  while a flush is busy is ignored (N19); while enabled, a CTRL write that
  would clear enable during a flush is refused (F6: it stopped the write
  clocks and lost write-backs). tests/ctrl covers these cases and the
  register handshake under rst_n pulses, and fails on release 1.2's RTL.
- The lookup keeps the turn between buffered writes and reads over both of
  its regimes (F5: a read waited 8 decisions and an old-line read without
  bound behind alternating reads and single writes); a read or old-line read
  waits at most seven decisions, checked at every decision by the issue unit
  bench.
- A write behind an older read of its line opens a held-back write-merge
  entry at once instead of waiting at the core port (rule
  HOLD_WRITE_BEHIND_OLDER_READ, in the specification and both protocol
  models first). This raised seed 2 of the workload's mixed phase from 31.66
  to 31.90 bytes per cycle, so every seed now reaches 31.9.
- The two surviving control mutants (rd_align's take_read and the lookup's
  `~tagread_valid_q` in lookup_idle, each stuck at 1) are proved to change no
  output from reset (`make mutant-proofs`), and each proof is seen to fail on
  a mutant that does (`make mutant-proofs-fails`).
- 144 spare cells for metal-only fixes (120 gates, 10 scan flops in the scan
  chains, 14 tie cells; 15.89 um2) sit beside the lookup, tracker, alignment
  stage and cache-data arbitration and over the core (flow/spares.tcl;
  specification, section "Spare cells"; integration notes, section
  "Metal-only fixes").
- Layout: the timing ECO repairs hold with 10 ps in hand (was 7); the write
  lanes' flops whose scan output leaves the lane drive that load through a
  buffer beside them, which had cost 10.1 ps of the write window on one pin;
  the router's own commands and options go through tools/layout_hooks.tcl,
  flow/timing_eco.tcl's routed repair among them.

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
| 1.2 | `2cb7b94` | [run12](runs/run12_eco1.rst) | SIGNOFF OPEN (one equivalence point undecided, a `tool:` row); at that commit `make signoff` builds release 1.1's database and applies ECO 1 to it |
| 1.1 | `b5a4877` | [run11](runs/run11_release_1_1.rst) | SIGNOFF PASS, release bars passed |
| 1.0 | `0a16ea7` | [run10](runs/run10_release.rst) | SIGNOFF PASS |

## Targets and results

Figures are those of release 2.0 (run13) unless a row says otherwise. The
records are in [runs/](runs/README.rst), the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and the port report's tables in
[runs/run13_ports.txt](runs/run13_ports.txt).

| target | specification | measured |
|---|---|---|
| PHY throughput, workload, read-only window | at least 31.9 bytes per cycle | 31.99 |
| PHY throughput, workload, mixed read and write phase | at least 31.9 bytes per cycle | 32.00 (sign-off traffic); by seed 31.99, 32.00, 31.90 and 32.00 for the default seed and seeds 1 to 3 (release 1.2's RTL: 31.95, 31.97, 31.66, 31.94) |
| read wait behind buffered writes | bounded | at most seven lookup decisions (issue unit bench) |
| clean-read latency | at most 10 cycles | 10 |
| marked pin at full rate | no throughput loss | 31.95 bytes per cycle |
| setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +11.3 ps (func, SS), hold +6.7 ps (FF, both modes) |
| die area, fixed outline | at most 63,700 um2 | 63,677 um2 (309.096 x 206.010 um) |
| utilization (cells, taps, macros over the core) | 56%, routed within half a point under | 55.62% with the spare cells, 55.59% without |
| SLVT share | at most 32% of cells | 3.3% |
| read margins per lane and corner, at the pins | not negative | setup at least 489.9 ps, hold at least 40.9 ps |
| write data-to-wclk spread per lane and corner | within +/-60 ps | -39.4 to +18.9 ps at SS, -23.0 to +6.1 ps at FF; least margin 11.1 ps (lane b0, SS) |
| clk_core insertion and skew over every sink, routed, SS and FF | 350 ps, 80 ps | 332.7 / 36.4 ps (SS), 216.1 / 28.7 ps (FF) |
| rclk insertion and spread at each lane's capture flops, routed | 90 ps, 30 ps | 74.3 to 77.0 ps, at most 2.8 ps (SS); 43.1 to 45.0 ps, at most 2.3 ps (FF) |
| static IR drop | at most 3% per rail | 2.23% (VDD), 1.97% (VSS) |
| DRC, LVS, router violations | none | 0 judged DRC markers, LVS pass, 0 |
| line and branch coverage | 90% | 99.41% and 99.15% (99.4% and 99.2% by the testbench alone) |
| mutants caught, all and control | 85%, 70% | 100% of the draw (30 of 30; 96.7% by the testbench alone), 18 of 20 control; the two survivors are proved to change no output |
| instances | about 50,000 estimated, 100,000 planned ceiling | 121,739 synthesized, 136,022 routed (taps and fill aside) |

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

Releases 1.1, 1.2 and 2.0 side by side, with slack by mode and corner, power
and the cell counts, are in the run13 record's table "Before and after".

## Status

Closed: the specification, interface and review table, with two reviews of
the changed specification (rows F1 to F11 and G1 to G13); the protocol
models, which took the held-back entry before the RTL; the reference model;
the RTL at its planned sizes with ECO 1; the testbench (ten runs, locked),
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
  interface notes, each with its reason in the review table. G7 is fixed by
  release 2.1, which is not released yet (above), so in release 2.0 it
  stays open.
- Release 2.1: the review of its specification left H2 (clearing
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
  and run on the RTL only. `make signoff` leaves the drain, read_wait and
  read_fifo tests on the routed netlist to `make netlist-benches`; they were
  run with its script on run13's routed netlist, outside the make call, and
  passed.
- The lookup model's wait-bound invariant has no force at the model's size;
  the bound of seven decisions rests on the issue unit bench.
- The write-merge buffer's mask bypass (a merged beat written in the cycle
  of the old-line mask read) is reached by the unit bench's sweep, not by
  the top-level testbench.
- The sign-off's coverage leaves six branches uncovered (run13). Four are
  not reachable from any input: the flush walk's rewind, a late check word
  at beat 1 of rd_align, and the saturation of the two 32-bit error
  counters. Two are reachable but not reached by the testbench: the
  write-merge buffer's mask bypass (above) and the error acknowledge of a
  write merged into an entry whose old line is uncorrectable (review row
  N15).
- Hold at FF is +6.7 ps, below release 1.1's +10.2 ps: the worst paths
  end at the write-merge mask memory's inputs, whose timing view is
  typical-only. The timing ECO's own session read +10.2 ps there because the
  layout tool's extraction gives the clock root's nets less capacitance and
  small data nets more than the OpenROAD extraction that the sign-off's
  timer reads (run14 record). The hand-off SPEF files are the layout tool's,
  so a top that times the block with them reads that hold about 3.5 ps
  better than the sign-off. A top that times the block flat can also see
  hold inside a block 4 to 6 ps worse than the block alone (integration
  notes, "Known misses").
- Clean-read latency is exactly at its limit of 10 cycles.
- The memories have typical-only timing views, so paths through them are
  estimates, and their layouts are abstracts.

## Running it

The test command is

    make ci

which runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), its lock, design and bench checks on ECO 2's
configuration and the four-state reset check beside the flow through global
placement, equivalence of the placed netlist with the RTL, the floorplan and
scan check, the scan flush, the utilization and SLVT checks (each with its
deliberate failure, the utilization floor too), and the early sign-off of
the placed design. It took 16 minutes on a clean clone with an empty HOME at
this release's commits (run14), against about 11 minutes before ECO 2's
checks were added (run13).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench alone |
| `make unit` | the unit benches |
| `make tests` | the five top-level tests (drain, read_wait, read_fifo, fifo_worst, ctrl) and the ctrl test's failure demonstration, about 10 minutes |
| `make mixed-seeds`, `make mixed-seeds-fails` | the workload's mixed phase for the default seed and seeds 1 to 3, with idle cycles by cause, and its check failing on a raised bar |
| `make mutant-proofs`, `make mutant-proofs-fails` | the proofs that the two surviving control mutants change no output, and each proof failing on a mutant that does |
| `make model`, `make model-variants` | the Murphi protocol models, and their broken variants that must fail (needs the Debian package `rumur`; not in CI) |
| `make route`, `make handoff` | every stage to the final DEF, and to the GDS and views |
| `make check-views`, `make clock-report`, `make port-report` | the project's checks on the views and the routed design, each with a `-fails` target |
| `make netlist-benches` | the drain, read_wait and read_fifo tests on the routed netlist (15 to 30 minutes a build; not in `make signoff`) |
| `make eco2`, `make eco2-handoff` | ECO 2 on release 2.0's routed database, with its equivalence reference and timing, and its GDS and views in build/eco2/ |
| `make eco2-tests` | tests/ctrl_retry on the patched RTL, on edited copies and on release 2.0's RTL (where it must fail), then the unit benches and top-level tests on the patched copy |
| `make eco2-netlist-bench` | tests/ctrl_retry on ECO 2's routed netlist (about an hour to build; not in `make signoff`) |
| `make eco2-checks` | the views check, scan flush, utilization, SLVT share, clock and port reports on ECO 2's database |
| `make signoff` | every stage of release 2.0 to the views, ECO 2, the sign-off command with `--record` on both configurations, and every project check on both databases; the simulations run beside the sign-off runs |

The sign-off command refuses `--record` together with `--release`, so the
release bars run separately on the same build:
`signoff run signoff/ibecc_eco2.toml --release --out build/signoff-release`
for release 2.1 (signoff/ibecc.toml for release 2.0), about two hours.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
one runs. Verilator 5 builds the testbench; OpenROAD draws the layout pictures,
reads the DEF for the floorplan, utilization and SLVT checks, and extracts
ECO 2's parasitics for its timing stage; OpenSTA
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
| eco/ | ECO 2: the RTL and test patch, its design file, and the stages of the metal-only edit on release 2.0's database |
| tools/ | everything that names the project's tools |
| scripts/ | the project's checks (floorplan, scan flush, reset, utilization, SLVT, hand-off views, clock and port reports, mixed phase by seed) and the CI step wrapper |
| signoff/ | the sign-off configurations of release 2.0 and of ECO 2, and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and records |
