===================================
run02: first floorplan and placement
===================================

The first complete pass through floorplan, scan swap, first placement, chain
stitching and timing-driven placement sized the die at 329.0 x 219.2 um from
23,174 um2 of cells, 3,242 um2 of scan growth and 7,327 um2 of macros. Placed
timing at SS missed by 228 ps.

::

   worst slack max -228.2
   tns max -8029.0
   place: 141642 cells, RVT 121323, LVT 12619, SLVT 7700 (5.4%)
   Startpoint: u_issue.u_wmb.u_old_queue.lookup_ptr_q[3]
   Endpoint: u_issue.u_lookup.select_line_q[27]   -228.2 (VIOLATED)
   Startpoint: u_issue.u_flush.line_q[1]
   Endpoint: u_issue.u_lookup.select_line_q[15]   -220.4 (VIOLATED)

The failing paths were few (110 endpoints) and all lay in the RTL: the lookup
source select read a 64-entry FIFO head and then the CAM line in one cycle, the
check-line base was added in one 28-bit ripple, and the tracker head, the
scheduler's order check and the return buffer's release select each chained a
wide multiplexer into a decision. They were cut in the RTL (run04).
