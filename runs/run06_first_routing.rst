====================
run06: first routing
====================

This run took the design from the clock trees through global and detailed
routing, fill and the GDS merge, in four passes. Each pass rebuilt every stage
from synthesis on the commit named.

Clock trees and the write windows
=================================

The functional SDC now holds test_mode and scan_en at 0 by case analysis for
sign-off, while the layout steps leave both free with their setup left out.
That removed every failing endpoint of run05 that came from the test pins.

The write lanes' output flops now sit in a strip along their pins, and the
wclk gate and matched delay at the wclk pin. With the stock sizes the window
still missed at SS, because the data spread over about 100 ps across a lane
(SDFHx1, INVx1 and BUFx2 on each output):

::

   u_wr_queue_a.phy_wdata[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   93.3
   _138749_/Y (INVx1_ASAP7_75t_R)                              36.7
   output980/Y (BUFx2_ASAP7_75t_R)                              56.7
   slack (VIOLATED)                                            -48.6

The clock-tree stage now sizes each output path to SDFHx2, INVx3 and BUFx6f in
LVT and keeps them through repair, and sets the matched delay to two LVT and
two SLVT buffers. The window was judged with one corner loaded at a time:

=======  =====================  ==========================
corner   before (setup / hold)  after (setup / hold)
=======  =====================  ==========================
SS       -27.1 / +11.3 ps       +15.8 / +6.9 ps
FF       +9.1 / +2.4 ps         +25.4 / +26.4 ps
=======  =====================  ==========================

The tree stage loads SS and FF together for repair and leaves the write
windows out of it, since a forwarded clock's latency mixes the corners there.

Routing
=======

=====  ===============================  ==========  ========  ============
pass   change                           GR setup    GR over-  DR
                                        after       flow      violations
                                        repair      (edges)   left
=====  ===============================  ==========  ========  ============
1      regfiles back to back in pairs,  +25.7 ps    6         417
       flush with the north edge
2      each regfile on its own          +48.7 ps    11        30, 3 after
       channel, 5.8 um below the edge                         repair
3      test_mode left free in layout    +46.2 ps    17        62, 33 after
                                                              repair
4      regfiles mirrored, pins east     +70.4 ps    5         0
=====  ===============================  ==========  ========  ============

Hold after global-route repair was +5.0 ps at SS and FF in every pass.

In pass 1, 380 of the 417 violations lay at x 40 to 60 um, where two regfile
pin edges with 212 M4 pins each faced one 18 um channel. The remaining ones,
in passes 2 and 3, were at pins that lie in line with a supply rail of the
regfile's view (wdata_in[37] at 14.928 um, 24 nm from a VDD rail, for
example). Facing west, the router reached such pins with shorts to the rail;
mirrored, the pin edge lies 4 nm inside an M5 track, and pass 4 routed clean.
The sign-off LVS of pass 1 saw those shorts (VDD to two signal nets).

Final design of pass 4
======================

========================================  =====================================
figure                                    value
========================================  =====================================
cells (standard cells, taps aside)        141,068 (RVT 127,588, LVT 7,624,
                                          SLVT 5,856, 4.2%)
utilization (cells, taps, macros)         52.7% of a 314.06 x 207.90 um core
clk_core insertion, skew (SS / FF)        289.4, 26.2 ps / 187.4, 23.5 ps
rclk_a capture insertion, spread (SS/FF)  72.0, 1.8 ps / 40.9, 1.2 ps
rclk_b capture insertion, spread (SS/FF)  77.3, 1.0 ps / 43.6, 0.6 ps
scan flush, routed netlist                16 of 16 chains pass
========================================  =====================================

The per-lane port report on the routed design with its extracted parasitics
(ps, worst per lane):

=======  =======  =====  =====  ===========  ===========
corner   lane     read   read   write setup  write hold
                  setup  hold   (+/-60 ps)   (+/-60 ps)
=======  =======  =====  =====  ===========  ===========
SS       a0       468.8  52.4   13.1         13.1
SS       a1       467.0  42.2   13.2         14.5
SS       b0       503.4  38.1   5.2          14.4
SS       b1       497.0  34.7   7.5          14.0
FF       a0       503.6  65.3   25.0         30.1
FF       a1       502.2  58.7   25.0         30.9
FF       b0       518.2  55.4   20.2         29.9
FF       b1       515.4  56.2   22.6         29.5
=======  =======  =====  =====  ===========  ===========

The write window of lane b0 at SS has the least margin (5.2 ps). The clock
figures come from the tree stage with estimated wires, not from the routed
design.
