Run 1: first placement at full size
===================================

The first synthesis of the whole RTL with ``LANES`` = 2 gave 57,698 cells
(11,402 flip-flops), against the 48,000 of the plan. ``LANES`` = 1 gave
40,273, so a lane costs about 17,400 cells, most of them the XOR trees of
the parity update. The design was taken through floorplan, power grid,
global placement, scan stitching and detailed placement with no timing
repair, and timed at the slow corner with ideal clocks.

::

   worst slack max -540.5
   tns max -45750
   st_lines_accepted[30]$_SDFFE_PN0P_/D  832.14 1371.13 -538.99 (VIOLATED)

The lines-accepted counter was enabled straight from ``in_valid`` and
``in_ready``. The input arrives 490 ps into the cycle and the 32-bit
increment follows it. The counter was changed to count the registered
accept one cycle later, which the status register cannot observe.

================  ==========  ==========
figure            before      after (run 2)
================  ==========  ==========
worst setup       -540.5 ps   -160.1 ps
total negative    -45.75 ns   -19.86 ns
================  ==========  ==========

Hold at the fast corner was -16.9 ps before any hold repair, which the
clock tree stage repairs.
