=========================
run09: the fixed outline
=========================

The outline fixed at RTL freeze holds the routed cells, taps and macros of
run08 (34,410 um2) at 56% of a 3:2 core, and the die at most 63,700 um2. The
floorplan had sized the core with a 20% growth allowance over synthesis with
scan, while the measured growth to the routed design was 11.2% (24,362 to
27,094 um2 of cells and taps in run08). With that growth the die comes out at
309.096 x 206.010 um (63,677 um2) and the core at 304.776 x 201.690 um. The
macro places follow from the core edges and the data flow as before: the
cache data in the middle band, the tags stacked upper east beside the
sequencer pins, and the write-merge row in the north-west under the core
write ports, each memory with its channel.

The trials below ran the committed flow on copies with one change each, from
the floorplan to global routing or to the final design. Each took 2 to 5
minutes on 8 threads. The rows are in the order they were run.

Placement
=========

On the smaller core the setup repair after placement gave up at -166 ps
(normal effort). The worst path ran from a write queue's entry select through
a chain of five BUFx5 buffers, each driving 31 loads, into the output flops
along the write pins. The repair stopped after its first steps because it
judged the target out of reach. At high effort it met (+28.6 ps, and +21.7
ps once the north pins were spread). A second draw of the placer's seed met
as well (+25.4 ps), and asking the repair to close reachable ends did not
(-1.9 ps). High effort is kept.

Global routing
==============

The overflow after repair lay along the north edge above the write-merge row,
around the mask memory's east side, and its nets were core_wr_data,
core_wr_strb and their port buffers. The pin placer had packed both north
groups at the least spacing next to the middle (52 pins in each 10 um from
x = 120 to 210 um) and left the outer quarters nearly empty, so the wires of
those pins turned along the narrow strip above the memories.

=====  ====================================================  ==============
trial  change                                                edges over
                                                             after repair
=====  ====================================================  ==============
base   outline from the measured growth, pins by the placer  20
V1     strip above the write-merge row 10.8 um (was 6.5)     10
V2     strip 15.1 um                                         9
V3     north groups spread evenly in bus order               2
V4     V3 with the 10.8 um strip                             9
V5     V3 with 100 congestion rounds (was 50)                2
V7     V3, strip above the row held to half density          placement
                                                             check failed
V8     V3, soft blockage over the strip                      12
G1     V3 with the timing changes below, M4 to M7 reserve    0
       0.10 (was 0.15)
=====  ====================================================  ==============

The taller strips moved the write-merge row down into the band above the
cache data and the overflow went there. V7 put the tap cells under a
partial blockage, which the placement check refuses. The spread pins (V3)
are kept. Detailed routing had cleared the last edges of every earlier run
with no violation, so the reserve on M4 to M7 was lowered to 0.10, and the
global route now ends with no edge over capacity; global_route.tcl fails if
one is left.

Utilization and hold
====================

V3 routed clean but its utilization was 57.3%, over the 56%. Its standard
cells took 27,672 um2 against run08's 26,860. Nearly all of the difference
was hold buffers: 13,053 after the tree (run08: 8,418), 11,773 of them on
scan inputs, and 3,208 more in the new timing ECO on the extracted wires. The
shift paths run between neighbouring flops that hang from different clock
gates (return buffer lines, write-merge entries), whose branches differ by
about 25 ps at FF.

=====  =======================================================  ===========
trial  change                                                   routed
                                                                utilization
=====  =======================================================  ===========
V3     hold repaired after the tree (margin 5 ps), at global    57.30%
       route (5 ps) and in the timing ECO (10 ps)
H1     V3 with the library's hold cells (HB1xp67 and larger)    56.74%
E1     no hold repair after the tree; 0 ps at global route,     56.47%
       8 ps in the timing ECO
E3     V3 with a tree skew limit of 20 ps (was 50)              no change
E4     V3 with a tree skew limit of 12 ps                       no change
E5     E1 with the hold cells, and area given back in the ECO   56.03%
E6     E5 with 6 ps of hold margin in the ECO                   55.81%
E7     E5 with 5 ps                                             55.74%
G1     E6 with the M4 to M7 reserve at 0.10                     55.82%
=====  =======================================================  ===========

A lower skew limit left the trees and the 15,195 hold buffers unchanged: the
tree builder reported 15 ps of skew on its own estimate either way. Repairing
hold only on the global routes and on the extracted wires, with smaller
margins, saved 0.8 points (E1), and the hold cells and the smaller ECO margin
the rest (G1). The ECO margin of 6 ps is what the outline leaves room for. The flow's own extraction after the ECO reads hold at +6.0 ps
and setup at +66.7 ps, and the design routes with 0 violations.

Not done: ordering the scan chains by clock branch would remove the cause of
most shift-path hold buffers, but it lengthens each shift hop several times
over in the bit-sliced arrays, and it was not tried.

Sign-off of the committed flow
==============================

The committed flow (G1's settings) was then run once with ``make signoff``
from a clean checkout with an empty build folder and an empty HOME. Its final
DEF is byte for byte the one of G1. The flow took 6 minutes from synthesis to
the hand-off views, and the sign-off command 88 minutes on 8 cores.

========================================  =====================================
figure                                    value
========================================  =====================================
die, core                                 309.096 x 206.010 um (63,677 um2),
                                          304.776 x 201.690 um
routed cells, taps and fill aside         142,579, 26,765 um2
utilization                               55.82%
setup slack, func, SS / TT / FF           +12.8 / +20.8 / +24.9 ps
hold slack, func and shift, SS / TT / FF  +11.5 / +9.9 / +3.6 ps
static IR drop                            2.24% and 1.97% by rail
router violations, DRC, LVS               0, pass, pass
========================================  =====================================

Every check passed but one: the clocks check failed only on the pending row
for the rclk port skew, under which nothing failed any more. With the read
capture flops listed as registers clocked apart for pin timing, 258 listed
registers are not held to the mean arrival, and the rest of each rclk domain
meets it. The row was removed. The worst setup path is still rclk_b's reset
recovery into the falling-edge FIFO pointers, a half-cycle path. Hold at FF
came out 2.4 ps under the flow's own extraction (+6.0 ps).

The project's checks passed on the same build: the views check at SS and FF
and its failure demonstration, the scan flush of all 16 chains, utilization
(55.82%, floor 55.5%), SLVT share (4.5%), the reset check, the clock report
(clk_core 329.3 ps insertion and 34.4 ps skew at SS, 216.1 and 26.9 ps at
FF; rclk 72.7 to 74.6 ps at SS with at most 1.7 ps of spread) and the port
report (least read hold 38.5 ps, least write margin 12.5 ps, both at SS).
