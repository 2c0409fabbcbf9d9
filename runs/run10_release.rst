=====================
run10: release 1.0
=====================

Release 1.0 is commit ``0a16ea7``. It was checked out afresh, with an empty
build folder and an empty HOME, and built and signed off in two steps on the
same build:

#. ``make signoff``, which rebuilt every stage from synthesis to the GDS and
   the hand-off views, ran the sign-off command with ``--record``, and then
   ran the project's checks on the final design.
#. ``signoff run signoff/ibecc.toml --release``, the release bars, which
   compare the figures with the record of the first step.

The layout is byte for byte that of run09: the same final DEF comes out of
the committed flow. The testbench differs from run09's by the idle-slot count
and the flush walk's cost check.

Sign-off
========

``make signoff`` took 76 minutes: 6 minutes for the flow from synthesis to the
views, 67 for the sign-off command on 12 cores, and the rest for the project's
checks. The sign-off command's summary::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  crossings    11 of 11 items passed, 366 s
   PASS  lvs          7 of 7 items passed, 731 s
   PASS  gatesim      20 of 20 items passed, 1081 s
   PASS  macros       19 of 19 items passed, 1260 s
   PASS  electrical   13 of 13 items passed, 1344 s
   PASS  parasitics   3 of 3 items passed, 1348 s
   PASS  rtl          7 of 7 items passed, 1349 s
   PASS  corners      11 of 11 items passed, 1361 s
   PASS  slack        48 of 48 items passed, 1361 s
   PASS  power        6 of 6 items passed, 1634 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 1779 s
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  routing      5 of 5 items passed, 2334 s
   PASS  exceptions   3 of 3 items passed, 3970 s
   PASS  constrained  19 of 19 items passed, 3971 s
   PASS  clocks       28 of 28 items passed, 3972 s
   PASS  sdc          23 of 23 items passed, 3973 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  =====================================
figure                                    value
========================================  =====================================
die, core                                 309.096 x 206.010 um (63,677 um2),
                                          304.776 x 201.690 um
routed cells, taps and fill aside         142,579 (RVT 127,576, LVT 8,615,
                                          SLVT 6,388), 26,765 um2
setup slack, func, SS / TT / FF           +12.8 / +20.8 / +24.9 ps
hold slack, func and shift, SS / TT / FF  +11.5 / +9.9 / +3.6 ps
static IR drop                            2.24% (VDD), 1.97% (VSS)
power, TT, workload                       110.6 mW
mutants caught, all and control           30 of 30, 18 of 20
coverage, lines and branches              99.47%, 99.37%
========================================  =====================================

The project's checks on the same build::

   check_views: PASS at SS in 9 s
   check_views: PASS at FF in 8 s
   check_views_sdc: PASS in func
   check_views_sdc: PASS in shift
   check-views-fails: the check failed as it must
   scan_flush: PASS, 16 of 16 chains flushed with the right length and polarity (9.5 s)
   utilization: 55.82% of core, limit 56%, pass
   utilization: routed design 55.82% of core, floor 55.5%, pass
   slvt_share: 4.5% of cells, limit 32%, pass
   reset_x: PASS
   clock-report: PASS at SS and FF
   clock-report-fails: the report failed as it must
   port_report: PASS, lanes a0 a1 b0 b1 and both valids inside their read and write windows at SS and FF
   port-report-fails: the report failed as it must

The port report's tables are in ``run10_ports.txt``, as the report wrote
them. The clock report gives clk_core 329.3 ps of insertion and 34.4 ps of
skew at SS (216.1 and 26.9 ps at FF), and each read lane 72.7 to 74.6 ps of
rclk insertion with at most 1.7 ps of spread at SS (41.6 to 43.4 ps at FF).


Release bars
============

``signoff run signoff/ibecc.toml --release`` then ran on the same build and
commit, in 62 minutes on 12 cores. It compared the run's figures with the
record written by the first step, and nothing stood open::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  crossings    11 of 11 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 852 s
   PASS  gatesim      20 of 20 items passed, 1050 s
   PASS  macros       19 of 19 items passed, 1056 s
   PASS  parasitics   3 of 3 items passed, 1229 s
   PASS  electrical   13 of 13 items passed, 1230 s
   PASS  slack        48 of 48 items passed, 1240 s
   PASS  corners      11 of 11 items passed, 1240 s
   PASS  rtl          7 of 7 items passed, 1290 s
   PASS  power        6 of 6 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 1681 s
   PASS  routing      5 of 5 items passed, 2153 s
   PASS  exceptions   3 of 3 items passed, 3690 s
   PASS  constrained  19 of 19 items passed, 3692 s
   PASS  clocks       28 of 28 items passed, 3692 s
   PASS  sdc          23 of 23 items passed, 3694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ibecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clock report against the sign-off
=================================

The clock report reads the hand-off SPEF, and the sign-off extracts its own.
The report's midpoint of early and late arrival and the sign-off's arrival
agree within 1.4 ps at every flop compared.
For the first and the last flop of each group (corner, clock, lane, pin,
report, sign-off, in ps)::

   SS  clk_core      u_issue.u_wmb.u_cam.g_entry[16].stored_q[20]$_DFF_P_/CLK                271.4   272.7
   SS  clk_core      u_return.u_return_buf.lines[23].u_line.beats[0].beat_data[80]$_DFF_P_/CLK  305.8   304.8
   SS  rclk_a    a0  u_rd_channel_a.capture_data_q[18]$_DFF_P_/CLK                            64.3    63.3
   SS  rclk_a    a0  u_rd_channel_a.capture_valid_q$_DFF_P_/CLK                               66.0    64.9
   SS  rclk_a    a1  u_rd_channel_a.capture_data_q[84]$_DFF_P_/CLK                            64.7    63.8
   SS  rclk_a    a1  u_rd_channel_a.capture_data_q[66]$_DFF_P_/CLK                            66.4    65.2
   SS  rclk_b    b0  u_rd_channel_b.capture_data_q[43]$_DFF_P_/CLK                            66.4    65.5
   SS  rclk_b    b0  u_rd_channel_b.capture_data_q[39]$_DFF_P_/CLK                            67.9    66.9
   SS  rclk_b    b1  u_rd_channel_b.capture_data_q[89]$_DFF_P_/CLK                            66.5    65.6
   SS  rclk_b    b1  u_rd_channel_b.capture_data_q[125]$_DFF_P_/CLK                           67.5    66.5
   FF  clk_core      u_issue.u_wmb.g_opener[51].stored_q[1]$_DFF_P_/CLK                      174.5   175.9
   FF  clk_core      u_return.u_return_buf.lines[23].u_line.beats[0].beat_data[80]$_DFF_P_/CLK  201.4   201.4
   FF  rclk_a    a0  u_rd_channel_a.capture_data_q[18]$_DFF_P_/CLK                            36.8    36.4
   FF  rclk_a    a0  u_rd_channel_a.capture_data_q[48]$_DFF_P_/CLK                            38.2    37.7
   FF  rclk_a    a1  u_rd_channel_a.capture_data_q[127]$_DFF_P_/CLK                           37.2    36.7
   FF  rclk_a    a1  u_rd_channel_a.capture_data_q[66]$_DFF_P_/CLK                            38.6    38.1
   FF  rclk_b    b0  u_rd_channel_b.capture_data_q[43]$_DFF_P_/CLK                            38.2    37.8
   FF  rclk_b    b0  u_rd_channel_b.capture_data_q[39]$_DFF_P_/CLK                            39.9    39.5
   FF  rclk_b    b1  u_rd_channel_b.capture_data_q[89]$_DFF_P_/CLK                            38.4    37.9
   FF  rclk_b    b1  u_rd_channel_b.capture_data_q[125]$_DFF_P_/CLK                           39.5    39.1

Not checked
===========

The memories have typical-only timing views and abstract layouts, so paths
through them are estimates and the GDS holds no memory layout. The kit has no
antenna rules and no LVS deck; the sign-off traced the GDS's metal to the
cells' pins. No gate-level simulation ran with the release's testbench beyond
the sign-off's own gatesim check.
