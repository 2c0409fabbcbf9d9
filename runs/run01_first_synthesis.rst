=====================================
run01: first synthesis of the full top
=====================================

The first synthesis of the whole design, with two correction units, scan-ready
flops and every register kept by name, gave 155,953 cells and 43,307
registers against the requirements' estimate of 50,000 instances. The
synthesis timing estimate missed the 1.0 ns clock by 301 ps.

::

   cells 156994
   registers 43408
   area 33189.230
   worst slack -301.2122

The registers are what the specification requires: the 24-line return buffer
with its syndromes, the write-merge CAM and per-word cache state, the two
eight-deep write-data queues and the byte-lane FIFOs. The count decided two
things. The write-data queues and FIFO storage were moved onto per-entry clock
gates (a write queue fell from 11,136 to 3,619 mapped cells), and the number of
correction units was set by run03.
