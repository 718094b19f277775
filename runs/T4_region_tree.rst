Trial T4: a clock tree planned by region, and SLVT at the tree stage
=====================================================================

Trial T4 built the clock tree by region on a rebuild of commit b7cbde2's
placement and compared it, at the tree stage, with the builder's tree of
the same commit, which is the flow of runs 12 and 13 (the reference
below).
The region tree was written as a script that finds its sinks, gates and
macros by query. It is not in the flow, for the reasons below, and none
of its stages went on to global routing.

The plan
--------

The clock enters at the middle of the south edge (136 um, 0). A trunk of
BUFx12f repeaters, one every 35 um, ran north to a hub at the centre of
the register sinks (153, 66 um). A branch ran from the hub to a point in
each region, and from there to the region's taps. The regions followed
the data flow: each lane with its parity state and control, the intake
with the store's write side and the slot tracker, the read-back buffers,
the merge with the directory, staging with the output, and the rest.
Each region had taps for its clock gates, its ungated registers and its
SRAM buffers, and the builder made the tree below each tap and each gate
copy (``clock_tree_synthesis -clk_nets``). Wide gates were split by
count (96) and by span (30 um), and taps by span (50 um), which gave 250
gate copies and 74 taps. The taps were then brought to the latest one
with BUFx6f stages in front of them (16.5 ps a stage at the slow corner),
the early gates with up to three stages, and long leaf wires got
repeaters at 40 um.

Four versions were built, each fixing what the one before showed:

=====  ===================================================  ====================
trial  change                                               latest tap, before
                                                            balance (slow)
=====  ===================================================  ====================
T4a    one tap for each region's gates, registers, macros   561 ps (intake gates)
T4b    gate copies no wider than 30 um                      609 ps (intake gates)
T4c    taps and repeaters moved off the macros              638 ps (intake gates)
T4d    taps by span, 50 um                                  566 ps (intake gates)
=====  ===================================================  ====================

In each version the intake's line register set the insertion delay. Its
552 flip-flops sit in the channels between the store macros and along the
north edge, 200 to 330 um (Manhattan) from the clock pin. A stage of the
trunk cost 22 to 26 ps at the slow corner, so the farthest tap was about
320 ps from the port, and the builder's tree below the tap, the gate copy
and the gate's own tree added 180 to 240 ps (T4d, ``clock_intake_gates_9``
at 33, 227 um). Every other tap was then padded up to it.

Figures at the tree stage
-------------------------

The builder's tree is the flow of commit b7cbde2, once with LVT alone (the
reference) and once with SLVT open to the setup repair after the tree
(the flow of run 14). T4d ran the same stage with the region tree. The
latencies come from the project's clock-pin session without derates on
placement-estimated wires; the setup and hold figures are the stage's own
report.

==============================  ===============  ===============  ===============
figure                          builder, LVT     builder, SLVT    region tree T4d
==============================  ===============  ===============  ===============
register latency, slow (ps)     461 to 540,      461 to 540,      482 to 595,
                                mean 477.1       mean 477.1       mean 563.8
register latency, fast (ps)     270 to 325,      270 to 325,      296 to 363,
                                mean 279.9       mean 279.9       mean 339.2
standard deviation, slow        6.7 ps           6.7 ps           9.8 ps
setup WNS, tree, before repair  -117.2 ps        -117.2 ps        -147.1 ps
setup WNS after hold repair     -3.5 ps          -3.5 ps          -102.5 ps
setup TNS after hold repair     -0.004 ns        -0.005 ns        -6.12 ns
hold WNS                        +9.2 ps          +9.2 ps          +9.4 ps
hold delay cells                7,693            7,694            603
SLVT swaps in the setup repair  none             33               49
==============================  ===============  ===============  ===============

The region tree cut the hold delay cells to a twelfth, but it missed
setup on the intake's inputs. Its worst path runs from ``in_data[17]``
to ``u_intake.line_data[17]``. The port budget counts from the mean
latency, so with 564 ps of insertion the 5% derates take about 56 ps of
the 371 ps left inside for ``in_``, and hold at the fast corner asks for
a similar margin. The hold repair met it with three HB4xp67 cells, which
take 316 ps at the slow corner::

     1    4.6   79.1  111.3 1199.7 v hold18625/Y (HB4xp67_ASAP7_75t_L)
     1    3.3   60.9  121.9 1321.6 v hold9333/Y (HB4xp67_ASAP7_75t_L)
     1    2.1   17.6   39.5 1361.1 v input7953/Y (BUFx2_ASAP7_75t_L)
     1    1.1   32.6   83.0 1444.1 v hold9334/Y (HB4xp67_ASAP7_75t_L)
                            -101.6   slack (VIOLATED)

The builder's tree is 87 ps shorter on average and as tight at this
stage. Its intake leaves come out late only after routing (run 12: 100.4
ps after the mean), which is what gives its ``in_`` paths their setup
margin and fails the port-register target.

Outcome
-------

The region tree was not taken into the flow: at the tree stage it went
the wrong way on setup, by 99 ps, and a shorter insertion than the
builder's needs a tree that reaches the north channels in fewer stages
than this plan. SLVT was taken: the setup repair after the tree swapped
33 cells and met setup (+2.3 ps) before the hold cells went in. Run 14
keeps the builder's tree of run 13, with SLVT open to the setup repairs
of the tree, global-route and routed-database stages. A trial with the
wire repeaters at 40 um in place of 50 um in that tree was stopped at the
tree stage, because its leaves then spread from 449 to 612 ps against 427
to 565 ps.

Not checked: T4's trees were not routed, their clock-path slew was not
measured, and the scan mode was timed only through the hold repair.
