=================================
crowberry-ibecc integration notes
=================================

``ibecc`` is delivered as one hard block in ASAP7, and the SoC places one copy
for each LPDDR5X channel pair. The block meets the SoC fabric on its north
edge, the sequencers of channels A and B on its east edge and their PHY lanes
on its south edge, and firmware reaches its registers on the west edge. Its
ports, registers and the rules at them are specified in the interface
document (*crowberry-ibecc interface*), and its design and budgets in the
specification (*crowberry-ibecc specification*).

Clocks
======

You supply four clocks, and the block drives two forwarded write clocks.

==========  ===========================  ==================================================
clock       source                       relation
==========  ===========================  ==================================================
clk_core    SoC PLL, 1.0 GHz             reference for the rest of the block
cfg_clk     register bus, 200 MHz        asynchronous to every other clock
rclk_a      PHY of channel A, 1.0 GHz    forwarded with the read data, same frequency as
                                         clk_core at an unknown phase
rclk_b      PHY of channel B, 1.0 GHz    as rclk_a, with no phase relation to rclk_a
wclk_a      output of the block          clk_core through a clock gate and a matched
                                         delay, forwarded with channel A's write data
wclk_b      output of the block          as wclk_a, for channel B
==========  ===========================  ==================================================

Every crossing is synchronized inside the block, so you need no phase
relation between the read clocks and clk_core, and none between cfg_clk and
the others. Treat rclk_a and rclk_b as asynchronous in your own constraints.
The write clocks run while CTRL.enable or test_mode is 1 and are held low
otherwise. Your PHY must take the write data on wclk_a and wclk_b, not on its
own copy of clk_core, because the output window is met only against the
forwarded clock.

The clk_core tree inside the block is built to the specification's bounds on
insertion and skew (specification, section *Clock tree of clk_core*). The
insertion is 289.4 ps at SS and 187.4 ps at FF on the routed design (run08),
and the Liberty model carries it, so balance your tree against the model
rather than against the bound.

Resets and bring-up
===================

rst_n resets the core logic, the register bank and the read side of both
channels. cfg_rst_n resets only the register front end, so you can reset the
register bus without disturbing traffic. Both resets are asserted
asynchronously and released through synchronizers inside the block, and you
can release them in either order. clk_core and cfg_clk must run while their
resets are asserted, because the logic takes its reset state at a clock edge.
rclk_a and rclk_b may be stopped during reset.

Bring the block up in this order:

#. Run clk_core and cfg_clk, assert rst_n and cfg_rst_n, and release them.
#. Train the PHYs and start the sequencers, so that rclk_a and rclk_b run as
   the interface document requires.
#. Program CHK_BASE with the base of the check region, WRITE_LAT with the
   write latency of your PHYs in clk_core cycles, and PIN_FAIL_A and
   PIN_FAIL_B with the pins already known to have failed (0 on a first start).
#. Wait until STATUS.drained, STATUS.lane_ready_a and STATUS.lane_ready_b are
   all 1. The drain ends once both sequencers report idle and no read data
   from before the reset is left, and each lane-ready flag rises once its
   rclk runs after the reset.
#. Set CTRL.enable. The write clocks start and the core port begins to accept
   requests.

CHK_BASE and WRITE_LAT take writes only while CTRL.enable is 0. The pin masks
can be written at any time, for example when firmware marks a pin that has
just failed.

The block does not translate addresses. You reserve a check region a quarter
of the size of the data region, outside the range of core addresses, and
point CHK_BASE at it (specification, section *Check lines and address map*).
The block does not check that core addresses stay out of that region.

Planned reset
-------------

Dirty check words are held only in the block's cache and are lost on rst_n.
Before a planned reset you stop core traffic and flush the cache, following
the procedure in the interface document (section *Planned reset*), and only
then assert rst_n. The same procedure must come before you clear
CTRL.enable, because clearing it during traffic is not supported. After an
unplanned reset, lines written since the last flush can read back as
uncorrectable.

Sequencers and PHYs
===================

The block relies on the sequencers and PHYs for command order, fixed read
latencies, a bounded skew between the channels, the write latency, a correct
idle flag and a read clock that runs whenever read data can arrive. These
rules and their figures are stated once, in the interface document (section
*Sequencer commands*), and the pin timing of the lanes in its section *Port
timing*. Check your sequencers and PHYs against them before integration. The
block does not detect a breach, and the result of later reads is then not
specified.

Configure the DRAM with read DBI off and with the DMI pins acting as the write
data mask. The block leaves phy_a_rdmi and phy_b_rdmi unread, and it masks
the clean words of a check-line write-back through phy_a_wdmi and phy_b_wdmi.

On the core side, core_rd_ready and core_wack_ready must not wait for any
other output of the block (interface document, section *Handshakes*).

Hand-off views
==============

The Makefile builds the hand-off views from the routed database with ``make
handoff``, into build/flow/ and build/flow/views/. The timing views and
parasitics are written one corner a session, and the timing views without the
ports' driving cell, so that your tool adds your own drivers.

============  =====================================  ==============================
view          file                                   contents
============  =====================================  ==============================
GDS           build/flow/final.gds                   layout, with the kit's cell
                                                     layouts merged in; the
                                                     memories are abstracts only
LEF abstract  build/flow/views/ibecc.lef             outline, pins, and the
                                                     obstruction of every layer used
Liberty       build/flow/views/ibecc_slow.lib,       timing model at SS and FF
              build/flow/views/ibecc_fast.lib
netlist       build/flow/views/ibecc.v               routed netlist with the scan
                                                     chains stitched, taps and fill
                                                     left out
SPEF          build/flow/views/ibecc_slow.spef,      parasitics of the routed
              build/flow/views/ibecc_fast.spef       layout (ASAP7 has one set of
                                                     rules, so both are equal)
SDC           build/flow/views/ibecc.sdc, and        functional constraints as the
              constraints/ibecc_func.sdc,            timer read them, and the
              constraints/ibecc_shift.sdc            source constraints of both
                                                     modes
port report   build/port-report/ports.tsv            read setup and hold margins
                                                     and write data-to-clock
                                                     spread, per lane and corner
============  =====================================  ==============================

The netlist instantiates the kit's standard cells and four memory types
(fakeram_256x128, fakeram7_64x28, fakeregfile_128x64 and fakeregfile_64x64).
Their views are not part of the hand-off, and you take them from the ASAP7
kit. The constraints that the views are built from are in constraints/.

Physical integration
====================

Outline and pins
----------------

The outline is 3:2 with the long edge south. The floorplan derives its size
from the synthesized area at 56% utilization (specification, section *Area
and outline*), and the first floorplan (run02) gives a die of 329.0 x 219.2
um. Pins lie on M5 on the north and south edges and on M4 on the east and
west edges, and their exact positions are given by the LEF abstract.

=====  ===========================================================================
edge   ports
=====  ===========================================================================
north  clk_core and rst_n at the centre, core_req_* and core_wr_* on the west
       half, core_rd_* and core_wack_* on the east half
south  channel A on the west half and channel B on the east half. In each half
       the read group (rclk_x, phy_x_r*) lies toward the middle and the write
       group (wclk_x, phy_x_w*) toward the corner, each around its clock pin.
east   seq_a_* and seq_b_*
west   reg_*, cfg_clk and cfg_rst_n on the upper part, scan_in, scan_out,
       scan_en and test_mode on the lower part
=====  ===========================================================================

Place the block so that each PHY lane lies directly south of its pin group.
The read and write windows and the margins in the port report apply at the
block's pins, so the wires between a PHY and the pins come out of the PHY's
side of the budget.

Power and routing
-----------------

The block has one supply, VDD and VSS. Its supply pins are the VDD and VSS
stripes of a mesh on M8 (horizontal) and M9 (vertical) over the whole block,
1.6 um wide at a pitch of 21.6 um, and you connect your grid to them. Inside,
M7 straps join the mesh to M5 and M6 straps, which feed the M1 and M2 rails
of the cells, and M5 straps run over the memories.

Signals inside the block route on M1 to M7. Your own signals can therefore
cross the block only on M8 and M9, between the stripes of the mesh, where the
LEF abstract leaves them free.

IR drop
-------

The specification limits the static IR drop to 3% per rail. The block is
checked as one level against the whole limit, from its supply pins to its
cells. In a hierarchy the limit is split between the levels, because the
drop in your grid up to the block's pins adds to the drop inside the block.
Agree the split before you size your grid. The block's own drop is to be
measured, and your grid may use what it leaves.

The power analysis takes the memories' power from the specification's figures
(section *Threshold voltage and IR drop*) and the cells' power from the
activity of the sustained workload run. The block's total power is to be
measured.

Test
====

The block has 16 scan chains. Chains 0 to 12 are on clk_core, chain 13 on
rclk_a, chain 14 on rclk_b and chain 15 on cfg_clk, and chain i runs from
scan_in[i] to scan_out[i]. For shift, hold scan_en and test_mode at 1 and run
every clock at 100 MHz. The PHYs or your test logic must therefore drive
rclk_a and rclk_b during shift. test_mode must stay constant within a mode.

Known limits
============

The block is not signed off. The die size comes from the first floorplan and
the instance count from synthesis, and the other figures below have not been
measured yet.

=================================================  ========================
figure                                             value
=================================================  ========================
die size                                           329.0 x 219.2 um (run02)
instances                                          122,802 synthesized cells
                                                   (run03)
clk_core insertion and skew inside the block       to be measured
rclk insertion and spread to the capture flops     to be measured
read setup and hold margins, per lane and corner   to be measured
write data-to-clock spread, per lane and corner    to be measured
power at the sustained workload                    to be measured
static IR drop inside the block, per rail          to be measured
SLVT share of the cells                            to be measured
=================================================  ========================

Every memory has only a typical view. It is timed with the derate given in
the specification (section *Memories*), and its power is the specification's
figure, so the figures that rest on these views are estimates even once
measured. They include the timing through the memories (the tag read and
compare among them), the hold repair at the memory inputs and the IR drop.

The block has one correction unit, which takes a new codeword every 10
cycles. It sets how many codewords with random errors the block can correct,
whereas a single failed pin marked in PIN_FAIL_A or PIN_FAIL_B costs no
throughput.

When failed pins are marked, the status returned for a poisoned line is not
specified.
