=========================
run05: first clock trees
=========================

The first pass of flow/cts.tcl on the placement of run04 built the clk_core
tree with each write lane's output flops and clock gate on one buffer, took
the macros' clock pins off the tree and hung each on its own buffer beside a
leaf of the register tree, and rebuilt each read clock's capture side as a
pin buffer, one trunk and five leaf buffers. Only the slow corner was loaded.

==================  ======  ==============  ===============  ======
clock               pins    insertion (ps)  skew or spread   limit
==================  ======  ==============  ===============  ======
clk_core registers  41,061  313.7           31.9             350, 80
rclk_a capture      129     81.3            2.0              90, 30
rclk_b capture      129     82.3            1.1              90, 30
==================  ======  ==============  ===============  ======

After the SDC was read again with the built tree and repaired, hold met at SS
(+0.5 ps) and setup did not (WNS -107.6 ps, TNS -99.6 ns). No functional
clk_core path fails. The misses are of two kinds:

* The test pins. scan_en and test_mode keep the 450 ps port budget from the
  mean register clock and then cross a fanout tree of about 300 ps to every
  scan-enable and clock-gate test pin, and into the 1,000 ps bounds toward the
  read clocks, cfg_clk and the reset synchronizers. They are all 445 failing
  clk_core endpoints, all 2,385 "path delay" endpoints and the 34 asynchronous
  ones.
* The write windows (wclk_a -38.4 ps, wclk_b -29.0 ps). The output flops lie
  far from their pins and the data carry repair buffers, and the wclk path
  after its gate is about 200 ps, where the specification plans 77 ps,
  because the four delay buffers sit up to 40 um apart.

The fast corner was not loaded, so neither its clock figures nor its hold were
checked. Repair added 16,287 buffers and removed 7,375; the design has 138,697
cells after this step (SLVT 9.8%).
