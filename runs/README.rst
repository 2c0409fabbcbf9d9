====
Runs
====

Each run that decided something has a record beside this table. The
sign-off command writes signoff.csv here (``--record``), with the main
figures of the last recorded run. Slacks are
setup at the slow corner (SS, 5% OCV, 30 ps uncertainty) unless a column says
otherwise. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `run01 <run01_first_synthesis.rst>`_
     - synthesis, two correction units
     - -301 (synthesis estimate)
     - -1,187,573
     - --
     - --
     - --
     - 155,953
     - 33,189 um2 of cells
   * - `run02 <run02_first_placement.rst>`_
     - global placement with scan
     - -228
     - -8,029
     - --
     - --
     - --
     - 141,642 placed
     - die 329.0 x 219.2 um
   * - `run03 <run03_correction_units.rst>`_
     - synthesis at one to four correction units
     - -265 to -174 (synthesis estimate)
     - --
     - --
     - --
     - --
     - 122,802 to 160,656
     - 28,678 to 34,234 um2 of cells
   * - `run04 <run04_placed_timing.rst>`_
     - global placement with scan, after the RTL path fixes
     - -11.4
     - -44.0
     - --
     - --
     - --
     - 126,310 placed
     - die 318.4 x 212.2 um, utilization 50.2%

   * - `run05 <run05_first_clock_tree.rst>`_
     - clock trees and repair, slow corner only
     - -107.6
     - -99,600
     - +0.5 ps at SS
     - --
     - --
     - 138,697
     - SLVT 9.8%
   * - `run06 <run06_first_routing.rst>`_
     - clock trees at SS and FF, global and detailed routing, fill, GDS
     - +70.4 (global route, after repair)
     - 0
     - +5.0 ps at SS and FF (global route)
     - 5 gcell edges, one track each
     - 0 router violations
     - 141,068
     - utilization 52.7%, SLVT 4.2%
   * - `run07 <run07_first_signoff.rst>`_
     - full sign-off on run06, pass 4
     - +4.3 (extracted, SS)
     - 0
     - +0.9 ps at FF
     - --
     - 0 judged markers
     - 141,068
     - FAIL: ir 3.81%, rclk port skew, exceptions, record
   * - `run08 <run08_second_signoff.rst>`_
     - rebuilt with the run07 fixes, full sign-off with its record
     - +13.0 (extracted, SS)
     - 0
     - +1.2 ps at FF
     - 6 gcell edges, one track each
     - 0 judged markers, 0 router violations
     - 141,069
     - FAIL: rclk port skew only; IR drop 2.27%
   * - `run09 <run09_fixed_outline.rst>`_
     - outline at 56%, trials to global route, then make signoff from a clean checkout
     - +12.8 (extracted, SS)
     - 0
     - +3.6 ps at FF
     - 0 gcell edges
     - 0 judged markers, 0 router violations
     - 142,579
     - FAIL: only the stale pending row; utilization 55.82%
   * - `run10 <run10_release.rst>`_
     - release 1.0: make signoff from a clean checkout, release bars
     - +12.8 (extracted, SS)
     - 0
     - +3.6 ps at FF
     - 0 gcell edges
     - 0 judged markers, 0 router violations
     - 142,579
     - SIGNOFF PASS (make signoff, then the release bars); utilization 55.82%
   * - `run11 <run11_release_1_1.rst>`_
     - release 1.1: new write-merge ordering, scan chains by clock branch,
       hold on the extracted wires only; trials r11 to r16b to the final
       design, then make signoff from a clean checkout and the release bars
     - +7.3 (extracted, SS)
     - 0
     - +10.2 ps
     - 0 gcell edges
     - 0 judged markers, 0 router violations
     - 135,032
     - SIGNOFF PASS (make signoff, then the release bars); utilization 55.87%
   * - `run12 <run12_eco1.rst>`_
     - release 1.2: ECO 1 on release 1.1's routed database (44 cells added,
       none moved, removed or resized, 82 nets rerouted); the first edit
       failed equivalence, the second left one untouched point undecided
     - +7.3 (extracted, SS)
     - 0
     - +10.2 ps
     - 0 gcell edges (incremental)
     - 0 judged markers, 0 router violations
     - 135,076
     - SIGNOFF OPEN (equivalence point undecided, a tool row); release 1.1 SIGNOFF PASS again; utilization 55.88%
   * - `run13a <run13_respin.rst>`_
     - release 2.0 trial: ECO 1 in the RTL, spare cells, flow to the views, timing checks of the sign-off
     - +10.8 (extracted, SS)
     - 0
     - +4.0 ps at FF
     - 0 gcell edges
     - 0 router violations
     - 135,754
     - utilization 55.70%; hold at the tag memories' inputs led to a 10 ps margin
   * - `run13b <run13_respin.rst>`_
     - as run13a with the 10 ps hold margin
     - +8.0 (extracted, SS)
     - 0
     - +6.5 ps at FF
     - 0 gcell edges
     - 0 router violations
     - --
     - utilization 55.72%
   * - `run13c <run13_respin.rst>`_
     - release 2.0 design, make signoff from a clean checkout
     - -10.1 (extracted, SS, write window of phy_b_wdata[119])
     - -10.1
     - +11.2 ps at FF
     - 0 gcell edges
     - 0 judged markers, 0 router violations
     - --
     - FAIL: slack only (every check up to ir passed); run stopped
   * - `run13 <run13_respin.rst>`_
     - release 2.0: make signoff from a clean checkout, then the release bars
     - +11.3 (extracted, SS)
     - 0
     - +6.7 ps at FF
     - 0 gcell edges
     - 0 judged markers, 0 router violations
     - 136,022
     - SIGNOFF PASS (28 checks, goals 4 of 4), every project check passed; release bars at 53852a2 SIGNOFF PASS (29 checks); utilization 55.62%
   * - `run14a <run14_eco2.rst>`_
     - ECO 2 on release 2.0's database, sign-off of its configuration on a working build
     - --
     - --
     - --
     - --
     - --
     - --
     - killed by the out-of-memory killer after 16 checks had passed, when a second sign-off run started beside it
   * - `run14b <run14_eco2.rst>`_
     - as run14a, the whole run again
     - +11.3 (extracted, SS)
     - 0
     - +6.7 ps at FF
     - --
     - 0 judged markers, 0 router violations
     - 136,022
     - 29 checks passed, record failed (no recorded row for ibecc_eco2 yet); 0 cells added, removed, resized or moved, 7 nets rerouted; G7 test passed on the routed netlist
   * - `run14c <run14_eco2.rst>`_
     - as run14b, with --record
     - +11.3 (extracted, SS)
     - 0
     - +6.7 ps at FF
     - --
     - 0 judged markers, 0 router violations
     - 136,022
     - SIGNOFF PASS (29 checks) on the working build; ECO 2's figures recorded; the clean-checkout make signoff and the release bars still to run
   * - `run15 <run15_release_3_0.rst>`_
     - release 3.0: make signoff from a clean checkout, then the release bars
     - +10.3 (extracted, SS)
     - 0
     - +10.5 ps at FF
     - 0 gcell edges
     - 0 judged markers, 0 router violations
     - 138,525
     - SIGNOFF PASS (28 checks, goals 4 of 4), every project check passed; release bars at 6b8cff3 SIGNOFF PASS (29 checks); utilization 55.97%
