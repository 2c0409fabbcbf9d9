=====================
run07: first sign-off
=====================

The sign-off command ran in full, both modes at SS, TT and FF, on the routed
design of run06 (pass 4). The verdict was FAIL: 25 checks passed, and ir,
clocks, exceptions and record failed. A run before it, on the layout of pass
1, was stopped once the DRC windows had been found to take over three hours
at four cores. It had also shown the misses that pass 2 to 4 and the
commits before them mended: LVS shorts at the regfile pins, cells outside
their placement strips, the scan outputs' check in the gate-level workload,
the slew of the test_mode tree, one unread register-port bit range, and the
crossings without entries.

========================================  =====================================
figure                                    value
========================================  =====================================
setup slack, func, SS / TT / FF           +4.3 / +14.3 / +19.8 ps
hold slack, func, SS / TT / FF            +14.8 / +8.3 / +0.9 ps
setup slack, shift, SS                    +235.7 ps
hold slack, shift, FF                     +0.9 ps
clock slew at the registers (worst)       30.4 ps
clk_core mean arrival, SS / FF            257.7 / 166.5 ps
power at TT, workload                     111.0 mW
static IR drop                            3.81% (VSS), 3.63% (VDD)
DRC                                       0 judged markers in 141 of 704
                                          windows (99,134 in rules that
                                          stock blocks break too)
router violations, LVS, equivalence       0, pass, pass
coverage                                  99.47% of lines, 99.37% of
                                          branches
mutants                                   30 of 30, control 17 of 20
========================================  =====================================

Misses
======

ir
   The worst drop is at the four tag memories, stacked at the east edge:
   3.63% on VDD and 3.81% on VSS at tag 2, 3.2% and 3.1% at tags 3 and 1,
   against at most 2.0% anywhere else. Each 14.6 um memory had one M7 strap
   over it at a 21.6 um pitch, so its current ran along M6 for up to 11 um.
   The M7, M8 and M9 straps are now at a 10.8 um pitch (flow/pdn.tcl).

clocks
   port_skew on rclk_a and rclk_b at every corner: the capture flops are
   clocked at 63 to 80 ps at SS, where the limits of the specification want
   them (at most 90 ps), but the clock's mean arrival is 170 ps (rclk_a) and
   153 ps (rclk_b), set by the 1,024 FIFO flops of each channel, which sat
   four buffer levels and a clock gate below the pin buffer. The check allows
   50 ps. The tree builder's buffers are now taken off the FIFO branches
   (flow/cts.tcl).

exceptions
   The bounds from clk_core into rclk_a and rclk_b matched no path, because
   both modes hold test_mode and scan_en by case analysis. They are removed.

record
   runs/signoff.csv had no row. The next full run writes it.

The setup and hold slacks pass but are thin: the worst setup path at SS is
the recovery check of rclk_b's synchronized reset into the falling-edge FIFO
pointer flops (+4.3 ps), and the worst hold at FF is under 1 ps.
