======================
run08: second sign-off
======================

The layout was rebuilt from synthesis with the fixes of run07: the M7, M8 and
M9 straps at a 10.8 um pitch, the four unmatched exceptions removed, the
crossings listed and the scan outputs' check in the testbench relaxed. The
sign-off command then ran in full with ``--record``, both modes at SS, TT and
FF, and the project's own checks ran on the same final design.

Flow
====

========================================  =====================================
figure                                    value
========================================  =====================================
placed setup slack, SS, ideal clocks      +35.6 ps
global route, after repair (SS and FF)    setup +58.9 ps, hold +5.0 ps
global route overflow                     6 gcell edges, one track each
router violations after detailed routing  0
cells after the tree and repair           137,863
routed cells, taps and fill aside         141,069 (RVT 127,041, LVT 7,792,
                                          SLVT 6,236, 4.4%)
utilization                               52.7% of a 314.064 x 207.900 um
                                          core, die 318.384 x 212.220 um
========================================  =====================================

Sign-off
========

========================================  =====================================
figure                                    value
========================================  =====================================
setup slack, func, SS / TT / FF           +13.0 / +20.7 / +24.5 ps
hold slack, func, SS / TT / FF            +12.7 / +11.8 / +1.2 ps
setup slack, shift, SS                    +268.8 ps
hold slack, shift, FF                     +1.2 ps
static IR drop                            2.27% (VSS), 2.24% (VDD), at tag
                                          memory 1 (run07: 3.81%)
DRC, LVS, router violations               0 judged markers, pass, 0
========================================  =====================================

The worst setup path is still the recovery check of rclk_b's synchronized
reset into the falling-edge FIFO pointer flops, a half-cycle path.

Project checks on the final design
==================================

::

   scan_flush: PASS, 16 of 16 chains flushed with the right length and polarity
   utilization: 52.7% of core, limit 56%, pass
   slvt_share: 4.4% of cells, limit 32%, pass
   clock_report: clk_core registers SS  41061 pins  insertion 289.4 (limit 350)  skew 26.2 (limit 80)  PASS
   clock_report: rclk_a   capture  SS    129 pins  insertion  71.6 (limit  90)  skew  1.4 (limit 30)  PASS
   clock_report: rclk_b   capture  SS    129 pins  insertion  77.3 (limit  90)  skew  1.1 (limit 30)  PASS
   clock_report: clk_core registers FF  41061 pins  insertion 187.4 (limit 350)  skew 23.6 (limit 80)  PASS
   clock_report: rclk_a   capture  FF    129 pins  insertion  40.8 (limit  90)  skew  1.1 (limit 30)  PASS
   clock_report: rclk_b   capture  FF    129 pins  insertion  43.8 (limit  90)  skew  0.8 (limit 30)  PASS

The clock report reads the clock-tree database with estimated wires.

Per-lane port report, routed, with the extracted parasitics of the hand-off
views (ps, worst per lane):

=======  =====  =====  =====  ===========  ===========
corner   lane   read   read   write setup  write hold
                setup  hold   (+/-60 ps)   (+/-60 ps)
=======  =====  =====  =====  ===========  ===========
SS       a0     467.6  48.5   13.9         14.4
SS       a1     461.2  43.3   14.4         15.5
SS       b0     501.7  38.0   18.0         12.5
SS       b1     500.4  33.4   14.9         12.9
FF       a0     502.4  63.5   24.9         31.0
FF       a1     499.6  58.9   25.0         31.5
FF       b0     517.1  55.6   27.4         29.1
FF       b1     517.0  56.2   26.1         29.0
=======  =====  =====  =====  ===========  ===========

Verdict
=======

FAIL, with 27 checks passed and one failed:

::

   FAIL  clocks       22 of 28 items passed, 4762 s
         fail port_skew/func/SS/rclk_a: 0.10928 ns (at most 0.05), u_rd_channel_a.capture_data_q[67]$_DFF_P_/CLK at 0.06257, mean 0.1718
         fail port_skew/func/SS/rclk_b: 0.0851 ns (at most 0.05), u_rd_channel_b.capture_data_q[80]$_DFF_P_/CLK at 0.06842, mean 0.1535
   SIGNOFF FAIL ibecc (not signed off): 27 passed; failed: clocks

The same items fail at TT and FF (83.7 and 70.3 ps on rclk_a). The miss is
listed in signoff/pending. The capture flops are where the specification
wants them (at most 90 ps of insertion), and the clock's mean arrival is set
by the 1,024 falling-edge FIFO flops of each channel, which the tree clocks
about 100 ps later behind four buffer levels and a clock gate. A trial that
took the tree builder's buffers off the FIFO branch moved those flops from
199 to 240 ps at SS, because the lane inverters and clock gates then drove
long wires, and was not kept. A hand-built FIFO branch, balanced to the
capture flops within the check's 50 ps, is the fix still to make.

The run wrote its figures to runs/signoff.csv (the sign-off command's
``--record``), against which later runs are compared.
