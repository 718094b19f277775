Run 2: credit counters and status counter
=========================================

Commit 51b3e7a, same flow as run 1. The worst paths now ended in the
output's credit counters and in the pages-written counter.

::

   cw_ready (in) ... MAJx2 x6 ... st_cr_overflow/D   989.4   -160.1 (VIOLATED)
   u_output.credit[*]      128 endpoints, worst -144.5
   st_pages_written[*]       6 endpoints, worst -101.6

A credit return formed its saturating sum after subtracting the beat
spent in the same cycle, and the spend depends on ``cw_ready``, an input
with a 355 ps budget. Both sums are now formed ahead of the spend and one
is selected late. The pages-written counter was enabled by the
combinational end of a write-back and now follows a registered copy of it.

================  ==========  ==========
figure            before      after (run 3)
================  ==========  ==========
worst setup       -160.1 ps   -22.9 ps
total negative    -19.86 ns   -0.048 ns
================  ==========  ==========

The remaining misses lay between registers beside the macros (store read
data, read-back write data), within reach of timing repair.
