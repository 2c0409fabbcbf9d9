==================================
run04: placed timing after the RTL fixes
==================================

Two rounds of RTL changes cut the paths of run02 at their cause. With one
correction unit the die shrank to 318.4 x 212.2 um (core 314.1 x 207.9 um), and
placed timing at SS came within the 50 ps allowed before the clock tree.

=====  =================================================  =========  =========  =========
round  change                                             WNS (ps)   TNS (ps)   endpoints
=====  =================================================  =========  =========  =========
0      run02 RTL, rerun                                   -211.3     -7,536.8   110
1      all fixes, with a fill-skip register               +5.2       0          0
2      fill-skip register replaced by a tracker head      -11.4      -44.0      6
=====  =================================================  =========  =========  =========

Round 1 met timing but its fill-skip register relied on the fill line being
presented a cycle early, which the unit bench of the issue side does not do,
so it failed there and was replaced in round 2. The remaining paths are the
correction unit's key-equation update (-11 ps), the lookup's full-miss
decision (-7 ps), the scheduler's order check (-6 ps) and the fill-skip select
(-0.1 ps).

::

   placed cells 126,310, SLVT 4.8%
   utilization 50.2% (cells, taps and macros over the core)
   clk_core -11.4 ps; rclk_a +179 ps; rclk_b +179 ps; cfg_clk +1,992 ps

The placed netlist, with its 16 scan chains, was proved equal to the RTL with
the scan enable held low.
