Run 8 and trial E1: one clock gate for a wide register
======================================================

Run 8 is ``make signoff`` from a clean checkout of commit 9aa38fd, the
first with the intake's line gate enabled by ``in_ready`` and scan_en
repaired at placement. It was stopped in detailed routing once its global
route had been read. Trial E1 ran the clock-tree and global-route scripts
of commit b17fced on run 8's placement.

===========================  ==============  ==========  ==========
stage                        setup WNS (ps)  TNS (ns)    hold (ps)
===========================  ==============  ==========  ==========
run 8, placement             -18.2           -0.025      -16.8
run 8, tree, repaired        -171.7          -7.07       +4.15
run 8, global route          -360.0          n/a         -64.5
run 8, global route, repair  -269.8          -3.62       -60.7
E1, tree, repaired           -53.4           -1.42       +0.57
E1, global route             -181.7          -8.04       -27.5
E1, global route, repair     -344.6          -8.67       +8.1
===========================  ==============  ==========  ==========

Run 8's tree: the line register's 552 flip-flops hang on one gate, whose
branch is six levels deep with long repeated wires. At the slow corner
the register was clocked at 556 ps against a mean of about 632 ps, at the
fast one at 382 ps against 333 ps. The ungated tree is mostly cell delay
(chains of BUFx12f), the gated branch mostly wire, and the two scale
differently between the corners. The ``in_data`` inputs, timed from the
mean arrival, needed about 60 ps of hold at the fast corner; the repair
put three HB4 delay cells on each (about 150 ps fast, 360 ps slow), which
then failed setup by 171.7 ps.

E1 splits every gate with more than 96 register sinks by location before
the tree is built (90 copies); leaf arrivals at the slow corner then
spread over 556 to 609 ps instead of 550 to 689 ps, and the tree's repair
ended at -53.4 ps. structure, equiv and crossings pass on that database.

At global route E1 lost again: the ``in_data`` nets detoured, their port
buffers saw up to 835 ps of slew, and the repair ended at -344.6 ps. All
552 intake pins stood within 53 um of the north edge (x 111 to 164), over
one store channel, with the line register, its port buffers and hold
buffers crowded below them. The floorplan now spreads the pins over the
four store channels (commit f67f2c4); the placement of that commit ends
at -13.7 ps.
