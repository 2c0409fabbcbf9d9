==========================================================
run15: respin with ECO 2 and the reset fixes (release 3.0)
==========================================================

Release 2.1 (ECO 2, run14) laid out the register bank's refusal of a CTRL
write while either sequencer was busy (review row G7) as a metal-only change
of release 2.0, signed off on a working build only. Two faults of the core
reset then turned up in the RTL of both releases. Release 3.0 takes all three
changes into rtl/ and builds the block anew from synthesis on the fixed
outline, with the floorplan, clocking, constraints and flow of release 2.0.
ECO 2's scripts and patch stay in eco/, outside the build, and run at commit
9e97ade.

Causes and fixes
================

===============================  ==========================================  ==========================================
change                           reason                                      covered by
===============================  ==========================================  ==========================================
ECO 2's refusal in rtl/          row G7: a CTRL = 0x0 retried after a        tests/ctrl_retry (32 of 80 flushes lose a
(regs, seq_busy_q)               refusal stopped the write clocks before     write-back on release 2.0's RTL), the
                                 the flush's last write-back                 register unit bench
reset of the decode path's and   a short rst_n pulse let a codeword from     tests/reset_pulse (921 errors before),
the encoder's valid flops        before the reset out as a response          the syndrome, erasure and encoder unit
(syndrome, erasure_fix,                                                      benches
encoder, decode_path)
core_rd_valid lowered at rst_n   a read beat was offered and taken at the    tests/reset_read_valid (58 of 58 cases
(return_buf)                     first edge after rst_n fell                 failed before)
===============================  ==========================================  ==========================================

A short rst_n pulse
-------------------

The core reset synchronizer asserts at once and releases on the second edge
after rst_n rises, so a pulse over one clk_core edge holds the internal reset
for three edges (E1 to E3) and a pulse over two edges for four. The valid
flops of ibecc_syndrome and ibecc_erasure_fix had no reset, so a codeword
aligned in the cycle before E1 moved on one stage per edge and came out as
dec_valid at E4, after the reset had ended. The freshly reset return buffer
took it at E5 with its old line tag and either released it or marked a line
that the next read was given. Those flops, the erasure stage's decision bits
and the encoder's two valid flops now take the synchronous core reset.
tests/reset_pulse puts a pulse over one and over two edges at every cycle of
the return of a burst of 20 reads (333 pulses), then reads all 64 lines
back. On the RTL before the fix it failed with 921 errors, 44 to 54 pulses
per sweep, first with::

  BENCH FAIL read_data: one-edge pulse, read latency 16/18, offset 30: E1 = edge 17948, rst_n falls 0.137 ns
  before E1 and rises 0.311 ns after E1, first read issued at edge 17918: beat at edge 18300 = E1+352 with id
  0x10, last 0, status 0 and the data of line 0x2000 beat 0, for beat 0 of read 0x10 of line 0x2030 (status 0
  and its own data expected)

core_rd_valid was ``o_valid & ~o_merge``, without the ``~rst`` term of the
block's other handshake outputs, so a beat offered at the edge before rst_n
fell stayed offered into the next edge, and the SoC took it while the rest of
the read was dropped. tests/reset_read_valid lowers rst_n 117 to 871 ps
after such an edge, for every beat of a burst, and failed in all 58 cases
before the fix::

  BENCH FAIL valid_in_reset: case 0, beat 0 of the burst (beat 0 of read 0x80), read latency 16/16: E0 = edge
  1143, rst_n falls 0.300 ns after E0 and rises 0.237 ns after E3: core_rd_valid 1 0.010 ns after rst_n fell,
  with id 0x80, last 0 and the data of line 0x2000 beat 0

Both tests pass on release 3.0's RTL (17 s and 3 s), and ``run.sh fails``
shows each failing in its named check on copies with the fix undone.

The build
=========

One ``make signoff`` from a clean checkout of 034bc81, with an empty build
folder and an empty HOME, rebuilt every stage from synthesis to the GDS and
the views in 5 minutes, ran the sign-off command with ``--record`` in 48
minutes on 12 jobs, and then the project's checks, 59 minutes in all::

  SIGNOFF PASS ibecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed in the same call: views, scan flush of all 16
chains, utilization, SLVT share, the clock and port reports, the four-state
reset check, unit benches, top-level tests with their failure
demonstrations, the mixed phase by seed and the mutant proofs. A working
build of the same commit's design files gave the same final DEF and
abstract byte for byte. The sign-off's timing ran first on that working
build (``--only timing``, 45 minutes), with the same slacks.

The release bars, ``signoff run signoff/ibecc.toml --release``, then ran on
the same build at 6b8cff3, which adds only the recorded figures, this record
and documents to 034bc81, with an empty HOME, in 55 minutes::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ibecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's ``rtl`` check notes that 564 of 134,843 compare points,
the decode path's check_syn_delay flops among them, rest on 20,000 random
cycles and not on a proof. The ``equiv`` check proves the routed netlist
equal to the synthesized one in full.

Before and after
================

The release 2.0 column is run13. The timing figures are the sign-off's, with
extracted parasitics and 5% OCV.

============================================  ================  ================
figure                                        release 2.0       release 3.0
============================================  ================  ================
setup slack, func, SS                         +11.3 ps          +10.3 ps
hold slack, FF                                +6.7 ps           +10.5 ps
power, sustained workload, TT                 111.9 mW          112.2 mW
synthesized cells                             121,739           121,905
routed cells, taps and fill aside             136,022           138,525
cell area                                     26,644 um2        26,859 um2
utilization of the core                       55.62%            55.97%
SLVT share                                    3.3%              5.2%
wire length                                   1.308 m           1.327 m
clk_core latest sink and skew, SS             332.7 / 36.4 ps   325.5 / 46.5 ps
least write-window margin                     11.1 ps (b0, SS)  10.0 ps (a0, SS)
least read setup and hold margin, SS          489.9 / 40.9 ps   483.6 / 38.8 ps
static IR drop, VDD and VSS                   2.23% / 1.97%     2.23% / 1.97%
============================================  ================  ================

The worst setup path is now the write lane's output at phy_a_wdata[7], and
the least hold is still at the write-merge mask memory's inputs. The timing
ECO's hold repair, on the layout tool's extraction, reads that hold 1.8 ps
better (12.3 ps) than the sign-off.

What is open
============

* Utilization is 55.97% against 56%, with 0.03 points in hand, and the
  least setup and write-window margins are 10 ps.
* tests/ctrl_retry, tests/reset_pulse and tests/reset_read_valid ran on the
  RTL only. tests/reset_pulse does not cover writes in flight at a pulse or
  the encoder's new reset, and its pulses stay clear of the clock edges.
* Review rows H2, H7 and H9 stay open and untested, and the sampled
  refusal relies on the sequencer rule that no assertion checks at the
  ports.
