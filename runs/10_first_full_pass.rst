Run 10: first full pass to GDS and the whole sign-off run
=========================================================

``make signoff RECORD=1`` from a clean checkout of commit 7d4398d (the
RTL of commit 9aa38fd, clock gates split, intake pins spread over the
store channels), 4 threads a stage and 8 for detailed routing. The flow
to GDS and the hand-off views, the sign-off command and the project's own
checks took 102 minutes. The sign-off command was then run whole once
more with the pending rows that the first verdict asked for (commit
272e938), with ``--record``; runs/signoff.csv is that run's.

=========================  ==============  ==========  ==========  ========
stage                      setup WNS (ps)  TNS (ns)    hold (ps)   overflow
=========================  ==============  ==========  ==========  ========
placement                  -13.7           -0.019      -16.6       n/a
tree, repaired             -50.0           -0.247      +6.1        n/a
global route               -40.5           -3.68       -11.6       0
global route, repaired     -37.4           -0.466      +4.9        0
routed, flow's extraction  -61.7           -0.985      -6.4        0
sign-off command           -50.8           -0.411      -11.8       0
=========================  ==============  ==========  ==========  ========

Detailed routing ended with no violation after its third round (27
minutes). The placer's design area after repair is 31,939 um2 with the
macros; the sign-off command reads 11,182 um2 of standard cells (no fill,
decap or tap), 57,730 cells after synthesis, 829,333 um of signal wire
and 179.4 mW on the bench's workload at the typical corner.

Sign-off command, first whole run: 23 checks passed; routing and record
failed only on pending rows under which nothing failed; clocks failed;
ir, slack and electrical stayed open on their pending rows. The second
whole run, with those rows removed and a clocks row added (commit
272e938, ``--record``), ended SIGNOFF OPEN with 24 checks passed, ir,
slack, clocks and electrical open, and the same figures; its record check
wrote the 14 figures to runs/signoff.csv and compared none.

==========  ==========================================================
check       finding
==========  ==========================================================
slack       setup -50.8 ps at the slow corner, 43 endpoints, all fed
            from ``in_addr``, ``in_data`` or ``rb_valid`` (worst:
            ``in_addr[31]`` through a hold delay cell and an AND3x1 to
            ``held_page[23]``); hold -11.8 ps at the slow corner
            (``scan_in[13]`` to a scan input in the APB block) and
            -8.1 ps at the fast one (``in_addr[2]`` to ``line_addr[2]``)
electrical  41 pins over the 320 ps slew limit after routing, worst
            351 ps at the slow corner and 365 ps at the fast one
clocks      one leaf of the line register at 70.0 ps of slew (typical
            corner, limit 60); eight port registers further than
            44.4 ps from the mean arrival, worst ``u_output.page_sent``
            at 74.2 ps
ir          VDD 7.43% (52.0 mV), VSS 4.76% (33.3 mV), both at the
            die-queue macro, against 3%
==========  ==========================================================

The project's own checks on the final database:

=================  ====================================================
check              result
=================  ====================================================
clock-slew         fails: 78.8 ps (slow) and 66.5 ps (fast) on the five
                   clock pins of one leaf net of the line register, and
                   67.4 ps at one tree buffer; all other 17,923 pins
                   within 60 ps
clock-tree-report  slow: registers 469.1 to 593.4 ps (mean 546.9),
                   macros 507.9 to 554.1 ps; fast: registers 283.9 to
                   362.3 ps, macros 299.6 to 328.8 ps
scan-shift         passes: 26 chains of 80 to 454 flops, 11,407 flops,
                   972 cycles
fourstate          passes
check-floorplan    passes: 45.96% at the floorplan, outline 280.368 x
                   233.820 um, no SLVT cell, keep-out, pins, macros,
                   scan chains and signal layers as specified
=================  ====================================================

The tree was balanced on placement-estimated M5 wires. Extracted, it
spreads 124 ps over the registers at the slow corner. That spread
accounts for the port-register skew; whether it also accounts for the
setup and hold misses at the ports has not been traced path by path. The
next steps are balancing the tree again on global-route parasitics and an
ECO stage on the routed database for the last misses.
