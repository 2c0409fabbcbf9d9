=================================
crowberry-ibecc integration notes
=================================

``ibecc`` is delivered as one hard block in ASAP7, and the SoC places one copy
for each LPDDR5X channel pair. The block meets the SoC fabric on its north
edge, the sequencers of channels A and B on its east edge and their PHY lanes
on its south edge, and firmware reaches its registers on the west edge. Its
ports, registers and the rules at them are specified in the interface
document (*crowberry-ibecc interface*), and its design and budgets in the
specification (*crowberry-ibecc specification*). The block is delivered as
release 3.0 (run15), and its weak points are listed under `Known misses`_.
The README lists what changed in this release.

Release 3.0 is built from synthesis on the fixed outline, floorplan, clocking
and constraints of the earlier releases. The ports, the outline and the order
of the pin groups are those of release 2.0, and the cells are placed anew. A
read waits only a bounded time behind buffered writes while the write-merge
buffer is more than half full (interface document, *Stalls*), and the data
of a READ that waits for its check word is kept. The block carries spare
cells for metal-only fixes (`Metal-only fixes`_).

The interface document states these rules, and you must meet them or rely on
them:

* Each rclk gives at least 4 rising edges after each release of rst_n,
  without waiting for a command (`PHY lanes and sequencers`_).
* A register write that meets the start of rst_n is refused after the
  release with reg_err = 1 (`Resets`_).
* The requester lowers reg_req while cfg_rst_n is asserted (`Resets`_).
* While CTRL.enable is 1, a CTRL write that would clear CTRL.enable is
  refused during a flush and while either sequencer was busy in the cycle
  before, so that it cannot stop the write clocks before the flush's last
  write-back (`Resets`_). This rule needs each sequencer to lower seq_x_idle
  from the cycle after it accepts a command (interface document, *Sequencer
  commands*).
* The planned reset starts its flush with CTRL = 0x3 (`Resets`_).
* The block lowers core_rd_valid and its other valid and ready outputs as
  soon as rst_n is asserted, and drops every request that is not complete,
  however short the pulse (interface document, *Handshakes* and *Resets at
  the ports*).

A write that meets an older read of its line usually opens its write-merge
entry at once instead of waiting at the port (interface document, *Stalls* and
*Requests that meet*).

Outline and pins
================

The outline is fixed at 309.096 x 206.010 um (63,677 um2), 3:2 with the long
edge south, and the core inside it is 304.776 x 201.690 um. The pin figures
in this section are those of run15's abstract. The LEF abstract gives the
exact pin positions of each build, and ``make check-views`` checks the rules
below on it.

=====  =====  ======  =========================================================
edge   layer  pins    ports, from west to east or from south to north
=====  =====  ======  =========================================================
north  M5     612     core_wr_* and core_req_* on the west half, clk_core and
                      rst_n at the centre, core_rd_* and core_wack_* on the
                      east half
south  M5     584     channel A write lane, channel A read lane, channel B read
                      lane, channel B write lane
east   M4     66      seq_a_* and seq_b_*, above the middle of the edge
west   M4     113     scan_*, test_mode on the lower part, cfg_clk, cfg_rst_n
                      and reg_* on the upper part
=====  =====  ======  =========================================================

Each north group is spread evenly over its half in bus order. The 329 write
and request pins run from x = 4.2 to 153.3 um at a mean pitch of 0.455 um,
with each write strobe beside its byte. The 281 read and acknowledge pins run
from 156.8 to 304.8 um at 0.529 um. The request, read and acknowledge
control pins lie next to clk_core (154.6 um) and rst_n (155.5 um) in the
middle.

Each PHY lane is one group of pins in bit order with its clock pin in the
middle of the group. The two read groups lie toward the middle of the south
edge, next to each other, and the two write groups toward the corners. Place
the block so that each PHY lies directly south of its lanes.

=============================  ======  ========  ===================
group (south edge)             pins    clock     span (um)
=============================  ======  ========  ===================
phy_a_wdata, phy_a_wdmi,       145     wclk_a    49.3 to 77.1
phy_a_wvalid
phy_a_rdata, phy_a_rdmi,       145     rclk_a    126.7 to 154.5
phy_a_rvalid
phy_b_rdata, phy_b_rdmi,       145     rclk_b    155.5 to 183.3
phy_b_rvalid
phy_b_wdata, phy_b_wdmi,       145     wclk_b    231.9 to 259.7
phy_b_wvalid
=============================  ======  ========  ===================

The read and write windows apply at the block's pins, so the wires between a
PHY and the pins come out of the PHY's side of the budget. Keep the wires of
one lane and its clock matched.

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
the others. Declare rclk_a, rclk_b, cfg_clk and clk_core asynchronous to each
other in your own constraints. The write clocks run while CTRL.enable or
test_mode is 1 and are held low otherwise. Your PHY must take the write data
on wclk_a and wclk_b, not on its own copy of clk_core, because the output
window is met only against the forwarded clock.

The clock trees inside the block were measured on the routed design with its
extracted parasitics (run15). The figures run from the earliest early to the
latest late arrival, with OCV, and count from the clock edge with the
constraints' driving cell (BUFx2_ASAP7_75t_R) on the clock pin, as the clock
report does. Balance your clk_core tree against the block's insertion, which
the timing views carry.

====================================  ===============  ===============
clock path                            SS (ps)          FF (ps)
====================================  ===============  ===============
clk_core pin to registers and         239.7 to 325.5   155.4 to 211.1
memories
clk_core pin to the wclk_a and        361.0 to 426.3   227.3 to 261.7
wclk_b pins
cfg_clk pin to registers              98.7 to 116.7    70.1 to 82.2
rclk_a pin to the falling-edge FIFO   173.7 to 218.0   106.0 to 134.8
flops
====================================  ===============  ===============

Each read clock reaches its capture flops on a short tree of its own. The
latest arrival at a lane's capture flops is 73.4 ps (rclk_a) and 79.5 ps
(rclk_b) at SS, and 42.4 ps (rclk_a) and 45.9 ps (rclk_b) at FF, with at
most 2.7 ps of spread within a lane (run15 clock report, extracted
parasitics).

Resets
======

The block has two reset inputs. Each is asserted asynchronously and released
in every domain it reaches through a reset synchronizer of that domain, on the
second clock edge after the release. rst_n has three synchronizers, one on
clk_core and one for each read channel on its own rclk. cfg_rst_n has one on
cfg_clk. You can release the two resets in either order. clk_core and cfg_clk
must run while their resets are asserted, because the logic takes its reset
state at a clock edge.

==========  ==================================  =====================================
reset       while asserted alone                after release
==========  ==================================  =====================================
rst_n       The clk_core logic and the          The core side runs from the second
            register bank are in reset, so      clk_core edge. Each read channel
            CTRL.enable is 0, the write clocks  leaves reset on the second edge of
            stop and dirty check words are      its rclk and sets its lane-ready
            lost. The FIFO write pointers and   flag one edge later. The block
            lane-ready flags of both channels   issues nothing and drops read data
            clear at once, even with rclk       until STATUS.drained is 1, and
            stopped. The cfg_clk front end      issues reads only once both
            keeps running. An access that the   lane-ready flags are set. The core
            bank performed before the reset is  port accepts nothing until you set
            acknowledged, and any other         CTRL.enable. A waiting register
            register request waits without an   read is served, and a waiting
            acknowledge.                        write is refused with reg_err = 1.
cfg_rst_n   Only the cfg_clk front end is in    reg_irq follows the registers again
            reset. reg_ack and reg_irq are 0,   a few cfg_clk cycles later, and an
            an access in progress is abandoned  access in the first cycle after the
            without an acknowledge, and core    release is served while rst_n is
            traffic and the register values     not asserted.
            are not affected.
==========  ==================================  =====================================

A register write that meets the start of rst_n, or that you request while
rst_n is asserted, therefore never takes effect after the release, and the
reset undoes a write that the bank performed before it. Write the registers
again after the release, as the bring-up below does. The one exception is a
write requested in the last two cfg_clk cycles before the release, which is
either refused in this way or served as usual (interface document,
*Requests that meet*).

Lower reg_req while cfg_rst_n is asserted, and raise it again only after the
release. A request that is still 1 after the release is taken as a new
access, so a write would be performed twice.

The read channels have no reset input of their own. A channel whose rclk is
stopped when rst_n is released stays in reset, with STATUS.lane_ready_a or
STATUS.lane_ready_b at 0, until its rclk runs. In test mode the read channels
and the cfg_clk front end take their resets straight from the pins, so that
the tester controls them.

Bring the block up in this order:

#. Run clk_core and cfg_clk, assert rst_n and cfg_rst_n, and release them.
#. Train the PHYs and start the sequencers, so that rclk_a and rclk_b run as
   the interface document requires, with at least 4 rising edges after the
   release of rst_n before any command.
#. Program CHK_BASE with the base of the check region, WRITE_LAT with the
   write latency of your PHYs in clk_core cycles, and PIN_FAIL_A and
   PIN_FAIL_B with the pins already known to have failed (0 on a first start).
#. Wait until STATUS.drained, STATUS.lane_ready_a and STATUS.lane_ready_b are
   all 1.
#. Set CTRL.enable. The write clocks start and the core port begins to accept
   requests.

CHK_BASE and WRITE_LAT take writes only while CTRL.enable is 0. The pin masks
can be written at any time, for example when firmware marks a pin that has
just failed. The block does not translate addresses. You reserve a check
region a quarter of the size of the data region, outside the range of core
addresses, and point CHK_BASE at it (specification, section *Check lines and
address map*).

Dirty check words are held only in the block's cache and are lost on rst_n.
Before a planned reset, or before you clear CTRL.enable, follow the
interface document (section *Planned reset*):

#. Stop core traffic and wait until every read has returned and every write
   has been acknowledged.
#. Write CTRL = 0x3 and wait until STATUS.flush_busy is 0.
#. Wait until STATUS.seq_idle_a and STATUS.seq_idle_b are both 1.

Only then clear CTRL.enable or assert rst_n. While CTRL.enable is 1, a CTRL
write that would clear it is refused with reg_err = 1 by the rule in the
interface document (section *Registers*), because the write clocks stop with
CTRL.enable and the flush's write-backs would be lost. That rule covers the
flush and the wait for both seq_idle flags, so instead of the third step you
can repeat CTRL = 0x0 until it is answered with reg_err = 0. After an
unplanned reset, lines written since the last flush can read back as
uncorrectable.

PHY lanes and sequencers
========================

The block captures the read lanes and launches the write lanes at its pins,
and it meets these windows there on every lane at SS and FF. The margins are
those of the port report on the routed design (run15).

=============  ===================================================  ==========================
lane           window at the pins                                   least margin (run15)
=============  ===================================================  ==========================
read           data changes 100 to 450 ps after the rising rclk_x   setup 483.6 ps (b1), hold
               edge                                                 38.8 ps (b0), both at SS
write          data and mask switch within 60 ps of the rising      10.0 ps (a0, SS)
               wclk_x edge
=============  ===================================================  ==========================

The block relies on the sequencers and PHYs for the rules below. The
interface document states them (section *Sequencer commands*), and the block
does not detect a breach. The result of later reads is then not specified.

==========================================  =============================================
rule                                        what depends on it
==========================================  =============================================
each sequencer executes its commands in     pairing of the two read halves, write data
acceptance order                            in push order
the last read beat is captured 16 to 36     return-buffer size
clk_core cycles after acceptance
the read latencies of the two channels      FIFO depth, 6 of 8 entries used
differ by at most 2 cycles
write data is taken exactly WRITE_LAT       write-data queue depth and the encoder
(6 to 12) cycles after acceptance           latency
seq_x_idle is 1 only when no accepted       the drain after rst_n and the planned reset
command still has data to transfer
rclk_x runs whenever read data can          FIFO writes and the lane-ready flags
arrive, and for at least 8 rclk cycles
after the last read data
rclk_x gives at least 4 rising edges        the lane-ready flags, set at the third rclk
after each release of rst_n, without        edge after the release, for which the first
waiting for a command                       command waits
==========================================  =============================================

Configure the DRAM with read DBI off and with the DMI pins acting as the write
data mask. The block leaves phy_a_rdmi and phy_b_rdmi unread, and it masks
the clean words of a check-line write-back through phy_a_wdmi and phy_b_wdmi.
On the core side, core_rd_ready and core_wack_ready must not wait for any
other output of the block (interface document, section *Handshakes*).

Boundary budgets
================

The block was closed against these budgets, which constraints/ibecc_ports.sdc
and constraints/ibecc_func.sdc set and the sign-off limits repeat. They assume
that a BUFx2_ASAP7_75t_R drives every input and that 4 fF loads every output.
The budgets of the clk_core and cfg_clk ports count from the mean arrival of
that clock at the block's registers, not from its pin, so your launch and
capture flops must be balanced against the block's insertion. The PHY windows
count from the forwarded clock's edge at the block's pin.

===========================  ===============  ===========  ===========  ====================
ports                        clock            input delay  output       counted from
                                                           delay
===========================  ===============  ===========  ===========  ====================
core_*                       clk_core         0 to 450 ps  0 to 450 ps  mean register clock
seq_*                        clk_core         0 to 450 ps  0 to 450 ps  mean register clock
reg_*                        cfg_clk          0 to 2.5 ns  0 to 2.5 ns  mean register clock
scan_in, scan_out 0 to 12,   clk_core         0 to 450 ps  0 to 450 ps  mean register clock
scan_en, test_mode
scan_in, scan_out 13 and 14  rclk_a, rclk_b   0 to 450 ps  0 to 450 ps  mean register clock,
                                                                        scan_in from the
                                                                        falling edge
scan_in, scan_out 15         cfg_clk          0 to 450 ps  0 to 450 ps  mean register clock
phy_x_r*                     rclk_x           100 to 450                rclk_x at the pin
                                              ps
phy_x_w*                     wclk_x                        within       wclk_x at the pin
                                                           +/-60 ps
rst_n, cfg_rst_n             none             at most                   pin to every flop,
                                              1000 ps                   no hold check
===========================  ===============  ===========  ===========  ====================

An output delay of 450 ps leaves the block 550 ps from the clock edge at its
registers to its pin, and an input delay of 450 ps means that your data
reaches the pin at most 450 ps after that edge.

Power and routing
=================

The block has one supply. Its supply pins are the stripes of a mesh over the
whole block, and you connect your grid to them. Inside, M7 straps join the
mesh to M5 and M6 straps, which feed the M1 and M2 rails of the cells, and M5
straps run over the memories.

=====  ======  ==========  =========  =========  =========
pin    layer   direction   stripes    width      pitch
=====  ======  ==========  =========  =========  =========
VDD    M8      horizontal  18         1.6 um     10.8 um
VDD    M9      vertical    28         1.6 um     10.8 um
VSS    M8      horizontal  19         1.6 um     10.8 um
VSS    M9      vertical    28         1.6 um     10.8 um
=====  ======  ==========  =========  =========  =========

Each VSS stripe lies 3.2 um from its VDD stripe. The stripe counts are those
of run15's abstract.

The specification limits the static IR drop to 3% per rail, and in a
hierarchy the limit is shared between the levels because their drops add.
The block takes 2.23% (VDD) and 1.97% (VSS) from its
supply pins to its cells (run15, at TT with the power of the sustained
workload, 112.2 mW), which leaves 0.77% for your grid up to the block's pins.
Agree the split before you size your grid.

Signals inside the block route on M1 to M7, and its mesh takes M8 and M9. The
abstract obstructs M1 to M9 over the whole outline, so you can route no
signal over the block, and your router reaches its pins only from outside the
outline.

Test
====

The block has 16 scan chains. Chain i runs from scan_in[i] to scan_out[i].

=========  =========  ==================  ===============================
chains     clock      flops (run15)       first flops
=========  =========  ==================  ===============================
0 to 12    clk_core   3,217 to 3,227      rising edge
13         rclk_a     1,153               falling edge (FIFO storage)
14         rclk_b     1,153               falling edge (FIFO storage)
15         cfg_clk    77                  rising edge
=========  =========  ==================  ===============================

For shift, hold scan_en and test_mode at 1 and run every clock at 100 MHz, as
the shift constraints (ibecc_shift.sdc) set. The PHYs or your test logic must
therefore drive rclk_a and rclk_b during shift. test_mode must stay constant
within a mode, and both scan_en and test_mode are 0 in the functional mode.

Metal-only fixes
================

The block carries 120 spare gates, 10 spare scan flops (SDFHx1) and 14
tie-low cells (TIELOx1) in clusters beside the lookup, the tracker, the
alignment stage and the cache data's port arbitration, and thinly over the
rest of the core (specification, *Spare cells*). Together they take 15.89 um2,
and run15's routed design fills 55.97% of the core with them and would fill
55.94% without them. You find them by name (spare_*, which takes in the tie
cells), and their cell is the last part of the name. Each gate's inputs are
on its cluster's tie-low cell and its output is open. Each spare flop is
clocked by clk_core from a leaf of the tree, has its D tied low and sits in a
scan chain. No cluster lies beside the register bank. The nearest, at the
cache data, is about 50 um from the bank's refusal logic.

A metal-only fix of this block must allow for the following:

* A path from an input port into the register bank's write enables cannot
  take a spare gate or two in the same cycle. The ports' input delay of
  450 ps leaves about 450 ps, and the bank's refusal logic takes about
  500 ps at SS, so such an input must be sampled in a spare flop first.
* A spare flop's QN drives the next flop of its scan chain, so a fix that
  uses QN adds a load to that chain net, and the net is rerouted. The chain
  and its order stay as they are, so the scan flush is unchanged.
* Left to itself, the router moves the wires of neighbouring nets and of the
  clock trunks when it routes a few changed nets, even where those wires are
  marked FIXED. Route the changed nets in a scratch copy of the design in
  which every other net is held as special wiring of the same shapes, and
  splice the new wiring into the routed DEF, as the scripts in eco/ do for
  release 2.0 (they run at commit 9e97ade).
* The layout tool's own extraction gives the clock root's nets 2.6 to 3.9%
  less capacitance and small data nets 8 to 16% more than OpenROAD's
  extraction (OpenRCX), which the sign-off reads, so it can read hold at FF a
  few picoseconds better than the sign-off (3.5 ps at release 2.0's least
  hold). Time a fix with OpenRCX and the platform's via resistances.

Hand-off views
==============

``make handoff`` builds the views from the routed database into
build/flow/ and build/flow/views/. The timing views and parasitics are
written one corner a session. ``make check-views`` then reads each view as
you will use it and
fails on a bad one, and ``make check-views-fails`` shows it failing on an
abstract with one pin on the wrong edge and on a timing view with one arc
changed.

============  =====================================  ==============================
view          file                                   contents
============  =====================================  ==============================
GDS           build/flow/final.gds                   layout with the kit's cell
                                                     layouts merged in
LEF abstract  build/flow/views/ibecc.lef             outline, signal and supply
                                                     pins, obstructions
Liberty       build/flow/views/ibecc_slow.lib,       timing model at SS and FF
              build/flow/views/ibecc_fast.lib
netlist       build/flow/views/ibecc.v               routed netlist with the scan
                                                     chains stitched
SPEF          build/flow/views/ibecc_slow.spef,      parasitics of the routed
              build/flow/views/ibecc_fast.spef       layout
SDC           build/flow/views/ibecc_func.sdc,       constraints of both modes as
              build/flow/views/ibecc_shift.sdc       the timer read them
port report   build/port-report/ports.txt            read margins and write spread
                                                     per lane and corner, and the
                                                     verdict
============  =====================================  ==============================

The check looks at every file, reads the abstract against the die and the
pin rules of `Outline and pins`_, and reads the constraints of each mode with
the netlist in a timer session of their own. It then compares the timing
views with the block's own timing at the same corner, with its parasitics and
the functional constraints, for a read data pin, a core input, a core output,
a write data pin and its wclk, and the register port, within 3 ps or 1%. On
run15's routed database the views and the block agree within 0.6 ps.

The netlist instantiates the kit's standard cells and four memory types
(fakeram_256x128, fakeram7_64x28, fakeregfile_128x64 and fakeregfile_64x64).
Their views are not part of the hand-off, and you take them from the ASAP7
kit. The constraints that the views are built from are in constraints/.

What the views leave out
------------------------

==============  ================================================================
view            left out
==============  ================================================================
GDS             the memories' layouts, which the kit has only as abstracts
LEF abstract    antenna data on the pins, and any free track over the block,
                since every layer from M1 to M9 is obstructed whole
Liberty         clock uncertainty, the OCV derate of the delay arcs, power,
                the shift mode, the path exceptions that name a -through or
                -to point, and a TT corner
netlist         taps, fill and decaps, and the supply connections
SPEF            a second extraction corner, because ASAP7 has one set of
                extraction rules, so both files are equal
SDC             anything of the SoC, since both files constrain the block
                alone and name its internal pins
==============  ================================================================

The Liberty views are written with test_mode and scan_en held at 0, so these
two pins have no arcs. The delay arcs carry no OCV derate, and your timer's
derate on cell delays applies to them as it does to any cell, whereas the
setup and hold values already hold the block's derates. Add your own clock
uncertainty. Each delay arc has a second timing group, marked by an sdf_cond
of 1'b1, that holds its early values. Each output pin carries the block's own
wire as its pin capacitance, and no driving cell is counted into any arc. The
clock tree path arcs of rclk_a and rclk_b span both the capture flops and the
falling-edge FIFO flops, so they do not give the capture insertion alone.

Forwarded clocks in the timing views
------------------------------------

A Liberty view cannot state that wclk_a and wclk_b are clocks generated from
clk_core inside the block. The view shows each of them as a plain delay from
clk_core, and it shows each write data pin as a separate delay from the same
pin. The long clock path that a lane's data and its wclk share inside the
block is lost, so your timer applies OCV to the whole of both paths. In run15
at SS, as the views check times them, the views put phy_b_wdata[100] 339.7
to 397.4 ps and wclk_b 356.3 to 410.1 ps after the clk_core edge at its pin.
Timed from the views, the data edge then lies between 70.4 ps before and
41.1 ps after the wclk_b edge. Its early side falls 10.4 ps outside the
window of +/-60 ps, and with the clock uncertainty taken off (the port
report's 52 ps before to 30 ps after) both sides fail, by 18.4 and
11.1 ps. The block meets the window with 10.0 ps to spare on its worst lane
in run15, because the port report credits the shared path.

Do not judge the write window from the timing views. Define wclk_a and wclk_b
as generated clocks (divide by 1) on the block's wclk pins, with clk_core at
the block's clk_core pin as their source, and time your PHY against them.
Take the window at the block's pins as given, and budget only the skew that
your wires from the pins to the PHY add to each lane.

The read lanes are ordinary setup and hold checks against rclk_a and rclk_b
at the pins, and the views give them correctly. The views cannot state that
these clocks come from the PHYs with the read data, nor that they are
asynchronous to clk_core and to each other. Constrain the PHY so that each
lane's data changes 100 to 450 ps after its rclk edge at the block's pins,
counting the skew of your wires, and declare the clocks asynchronous.

Port report on your parasitics
------------------------------

The port report times every lane at its pins, per corner, on the routed
design. By default it takes the parasitics of the hand-off views, and you can
run it with parasitics of your own, for example from your extraction of the
block in its place:

::

   make port-report PORT_SPEF_SS=my_slow.spef PORT_SPEF_FF=my_fast.spef

PORT_DESIGN can name another copy of the routed database or its DEF, and the
SPEF files must use the net names of the hand-off netlist. The report fails
when a lane's path runs through a net that the SPEF leaves out. It writes the
read setup and hold margins and the write data-to-clock spread of each lane
at SS and FF, with the verdict, to build/port-report/ports.txt. Every margin
must be at least 0.

Known misses
============

The layout figures below are those of run15, and the traffic figures are
those of the RTL.

* Mixed read and write traffic reaches 31.90 to 32.00 PHY bytes per cycle by
  seed (``make mixed-seeds``), so it meets 31.9 on every seed, but seed 2
  meets it with nothing to spare (11 idle cycles in 3,677).
* The margins are thin. The least write-window margin is 10.0 ps (lane a0,
  SS), and the latest clk_core sink is a memory clock pin at 325.5 ps at SS
  against 350 ps.
* Hold at FF is +10.5 ps at the block alone, at the write-merge mask
  memory's inputs. A top that times the block flat, with its own netlist and
  parasitics around it, can find hold inside a block a few picoseconds worse
  than the block alone, so time hold at FF flat before you accept it. The
  hand-off SPEF files come from the layout tool's extraction, which reads
  the least hold at FF 1.8 ps better (12.3 ps) than the sign-off's OpenROAD
  extraction.
* The flush bound of the specification holds only when the read and
  scheduler queues are empty at the flush, as they are after the first step
  of the planned reset. With 32 reads queued at the flush, a flush took
  377 ns against the bound's 344 ns, which the tests report and do not check
  (review row F8).
* Clearing CTRL.enable under traffic is not supported (review row H2). The
  refusal covers a flush and its write-backs, but not a write accepted at
  the edge before the register bank takes the CTRL write, or writes still
  in the block. The refusal after a flush has no cycle to spare at the fall
  of flush_busy and relies on each sequencer lowering seq_x_idle from the
  cycle after it accepts a command. The testbench's sequencer model follows
  that rule, and no assertion checks it at your sequencers.
* If your fabric keeps the second beat of a write whose first beat the
  block took before rst_n alone, a later write takes it as its own beat. The
  block drops every request that is not complete at rst_n, so make your
  fabric drop the rest of such a write as well. This is not tested (review
  row N11).
* A write-back accepted but not driven before rst_n can overwrite the clean
  words of its check line as well, so every line whose check line had such a
  write-back can read back as uncorrectable. This is not tested (review row
  N13).
* tests/fifo_worst, tests/ctrl and tests/flush_rules read internal signals,
  so they run on the RTL only, and tests/ctrl_retry, tests/reset_pulse,
  tests/reset_read_valid and tests/reset_counters ran on the RTL only. The sign-off's gate-level runs
  take the testbench, and its equivalence checks prove the routed netlist
  equal to the RTL. tests/read_wait, tests/read_fifo and tests/drain are
  extra benches of the sign-off configuration.
* The lookup's wait bound rests on the unit bench, because the protocol
  model's invariant for it has no force at the model's size.
* Two control mutants survive every test, and ``make mutant-proofs`` proves
  that they change no output. The last step of the alignment stage's proof, in
  the return buffer, is read from the RTL, because its own proof did not
  finish within five minutes.
* The sign-off configuration lists the read capture flops as registers
  clocked apart for pin timing. The specification bounds rclk at the capture
  flops, while the falling-edge FIFO flops set each rclk's mean arrival about
  100 ps later. The clock report checks the capture flops against the
  specification's bound.
* Every memory has only a typical timing view and an abstract layout, so the
  timing through the memories, their hold repair and the IR drop are
  estimates.
* The timing views cannot represent the forwarded write clocks, so the write
  window must not be judged from them (see `Forwarded clocks in the timing
  views`_).
* The abstract obstructs M1 to M9 whole, so no SoC signal can cross the
  block.
* The block has one correction unit, which takes a new codeword every 10
  cycles and bounds the rate of codewords with random errors. A single
  failed pin marked in PIN_FAIL_A or PIN_FAIL_B costs no throughput.
* When failed pins are marked, the status returned for a poisoned line is not
  specified.
