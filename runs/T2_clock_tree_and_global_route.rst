Run T2: clock tree, repair and global route
===========================================

On run 5's placement (commit a70a407), with the clock tree, routing and
picture scripts of the commit that adds this record. The tree is built
with insertion delay, repeaters on the long leaf nets straight after the
builder, and the early clock-gate branches delayed as a whole before the
leaf drivers are balanced. Each SRAM takes a feed buffer with evenly
spaced repeaters and its own buffer beside the pin, set 25 ps ahead of the
registers with delay buffers only. Figures are on placement-estimated
wires.

=====================  ===============================================
tree figure            value
=====================  ===============================================
register skew          38.3 ps slow, 22.4 ps fast (52.9 and 30.6 with
                       the macros)
latency, slow          registers 569 to 608 ps, macros 555 to 588 ps
clock-path slew        worst 58.8 ps slow, 51.0 ps fast, func and scan
                       (clock-slew script passes)
=====================  ===============================================

=========================  ==============  ============  =========  ========  ============
stage                      setup WNS (ps)  TNS (ps)      hold (ps)  overflow  area um2
=========================  ==============  ============  =========  ========  ============
tree, repaired             -166.1          -7,353        +5.7       n/a       31,900
global route               -374            -9,080        -41        0         n/a
global route, repaired     -155.7          -1,644        +4.65      0         31,966
=========================  ==============  ============  =========  ========  ============

Hold repair needed the HB delay cells: with buffers alone it ran out at
14,549 buffers with -29 ps left. They are freed for hold repair only. At a
flat 0.25 layer adjustment, global routing left 77 overflows after 30
rounds, all where the ``in_data`` wires funnel into the north channels
(x 110 to 116 um, y 217 to 232 um). With 0.15 on M2 and M3 and 0.10 above
it finished with none.

The remaining setup misses are RTL and floorplan matters. The intake's
line clock gate is clocked about 290 ps before its 552 flip-flops, which
spread over the store channels, while its enable comes from ``in_valid``
with a 490 ps budget counted from the mean register arrival. It misses by
about 155 ps at every stage. One gate per channel beside its flip-flops,
or a registered enable, is the fix. ``in_data`` to the line register
misses by up to 80 ps where hold buffers sit on the path, and the
read-back buffer's gate enable by 53 ps.

``scan_en`` drives its buffer tree and the clock gates' SE pins with a
slew near 3 ns, because the functional constraints hold it by case
analysis and port buffering skips it. The placement stage must buffer it
explicitly, or the electrical check will fail.

Detailed routing from the repaired global route went from 26,002 to
6,049 and 4,996 violations in its first three iterations at 8 threads
and was stopped there. A second attempt from the same database at 10
threads reached one violation at its 14th iteration
and still held that one at the 43rd, when it was stopped. Fill, the final
database and the GDS were not reached.
