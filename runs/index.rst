Runs
====

Every run is the flow of its commit at 4 threads (8 for detailed
routing), timed at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets, 10% on the macros and 27 ps of setup uncertainty.
Placement runs use ideal clocks and placement-estimated wires, and their
hold is the fast corner's before any hold repair. Later runs give the
figures of the last stage reached, after its repair; run 10's come from
the sign-off command on the extracted layout. Area is the placer's design
area, macros included (20,413 um2).

===  ========  ===================  =========  ==========  =========  ========  =====  =========
run  commit    stage reached        WNS (ps)   TNS (ns)    hold (ps)  overflow  DRC    area um2
===  ========  ===================  =========  ==========  =========  ========  =====  =========
1    51b3e7a^  detailed placement   -540.5     -45.75      -16.9      n/a       n/a    30,485
2    51b3e7a   detailed placement   -160.1     -19.86      -16.8      n/a       n/a    30,506
3    047c8bb   detailed placement   -22.9      -0.048      -16.9      n/a       n/a    30,535
4    0cf3353   detailed placement   -63.8      -11.94      -17.1      n/a       n/a    30,517
5    a70a407   detailed placement   -15.4      -0.022      -17.1      n/a       n/a    30,520
7    70387a9   detailed placement   -2.2       -0.002      -16.8      n/a       n/a    30,504
T1   f513042   clock tree (trial)   see T1     see T1      -182       n/a       n/a    n/a
T2   b24a24e   global route         -155.7     -1.644      +4.65      0         n/a    31,966
8    9aa38fd   global route         -269.8     -3.618      -60.7      0         n/a    n/a
E1   b17fced   global route         -344.6     -8.673      +8.1       0         n/a    n/a
9    b17fced   global route         stopped    stopped     stopped    0         n/a    n/a
T3   f67f2c4   whole sign-off       -124.0     see T3      -78.2      0         1      n/a
10   7d4398d   whole sign-off       -50.8      -0.411      -11.8      0         0      31,939
G1   f4cf99f   grid probes          n/a        n/a         n/a        n/a       n/a    n/a
E3   f4cf99f   routed repair        -58.8      -0.443      +7.7       0         0      n/a
11   8d335d0   whole sign-off       -0.3       -0.0003     +9.8       0         0      32,046
12   96c61d2   whole sign-off       -26.9      -0.409      +5.0       0         0      32,069
E4   see E4    ECO 1 on run 11      -138.3     -6.307      +1.5       0         0      n/a
E5   see E5    ECO 2 on E4          -491.9     -36.58      +1.5       0         0      n/a
E6   8bd9332   ECO 1 on run 12      stopped    stopped     stopped    n/a       n/a    n/a
13   27d263b   whole sign-off       -26.9      -0.409      +5.0       0         0      32,069
13e  f1299a0   ECO 1 on run 13      -119.1     -13.81      +4.5       0         0      n/a
13e  f1299a0   ECO 2 on 13e's eco1  -156.1     -31.27      +3.5       0         0      n/a
T4   see T4    clock tree (trial)   -102.5     -6.119      +9.4       n/a       n/a    n/a
14   2c60f02   global route         -27.0      -0.124      +7.0       0         n/a    n/a
E7   03ebad7   ECO 1, unrepaired    -43.6      -1.744      -15.6      0         0      n/a
E7   e166df6   ECO 2 on E7's eco1   -43.6      -1.769      -15.6      0         0      n/a
15   b8e94d9   whole sign-off       -67.1      -0.067      +5.9       0         0      n/a
15e  4497be8   ECO 1 on run 15      -67.8      -0.068      +6.1       0         0      n/a
15e  4497be8   ECO 2 on 15e's eco1  -64.3      -0.331      +5.5       0         0      n/a
16   556972f   whole sign-off       -2.3       -0.0045     +6.3       0         0      32,068
16e  556972f   ECO 1 on run 16      -2.5       -0.0049     +4.8       0         0      n/a
16e  556972f   ECO 2 on 16e's eco1  -4.7       -0.0094     +5.5       0         0      n/a
17   556972f   whole sign-off       +1.9       0           +6.3       0         0      32,068
17e  556972f   ECO 1 on run 17      +1.9       0           +4.8       0         0      n/a
17e  556972f   ECO 2 on 17e's eco1  +1.8       0           +6.4       0         0      n/a
18   0d49e22   whole sign-off       +9.1       0           +4.2       0         0      32,070
18e  81444b9   ECO 1 and 2, routed  +8.4       0           +4.4       0         0      n/a
19   847b644   whole sign-off       +8.1       0           +4.6       0         0      32,068
19e  847b644   ECO 1 on run 19      +8.3       0           +4.7       0         0      n/a
19e  847b644   ECO 2 on 19e's eco1  +6.9       0           +5.1       0         0      n/a
20   02398d0   whole sign-off       +8.8       0           +5.1       0         0      32,066
21   02398d0   release run          +8.8       0           +5.1       0         0      32,066
21e  02398d0   ECO 1 on run 21      +8.9       0           +5.1       0         0      n/a
21e  02398d0   ECO 2 on 21e's eco1  +6.2       0           +4.5       0         0      n/a
24t  see 24    global route         -27.5      n/a         +10.0      0         n/a    31,785
24c  40e67db   base sign-off        +5.6       0           +5.4       0         0      n/a
24d  40e67db   detailed route       +10.2      0           +7.7       0         222    31,509
24e  see 24    global route         +5.0       0           +0.03      0         n/a    31,506
24g  c05ad0b   detailed route       +10.1      0           +7.6       0         0      31,547
25   427171b   routed repair        +9.4       0           +10.0      0         0      n/a
26   02398d0   base sign-off        +8.8       0           +5.1       0         0      n/a
26e  4dd6c59   ECO 1 on run 26      +8.8       0           +5.1       0         0      n/a
26e  4dd6c59   ECO 2 on 26e's eco1  +7.6       0           +5.1       0         0      n/a
27   b696f92   base sign-off        +5.7       0           +5.0       0         0      n/a
27e  b696f92   ECO 1 on run 27      +5.7       0           +5.1       0         0      n/a
27e  b696f92   ECO 2 on 27e's eco1  +3.0       0           +5.1       0         0      n/a
===  ========  ===================  =========  ==========  =========  ========  =====  =========

Run 1 used the parent of 51b3e7a with the same flow. Records: run 1 (first placement), run 2 (credit and status paths), run 4
(scan enable in functional mode), T1 (first clock tree) and T2 (clock
tree, repair and global route, on run 5's placement). Run 3 confirmed
the fixes of run 2 and run 5 those of run 4. Run 7 is the first with
synthesis keeping the RTL's register names (register arrays mapped before
generic synthesis, state machines kept as written).

Records 08 to 10 and T3: run 8 and trial E1 (one clock gate for a wide
register, and the intake pins crowded over one channel), run 9 (global
route stopped by GRT-0229), trial T3 (the whole sign-off run on the
trial layout, and the IR drop probe) and run 10 (the first full pass to
GDS and the whole sign-off run, from a clean checkout), and E2 (a trial
timing repair on run 10's routed database, stopped in detailed routing).
Records G1 and E3: trial G1 (power grids rebuilt on run 10's layout and
judged with the sign-off command's own IR script) and trial E3 (the repair
stage on run 10's routed database, one round, timed with the flow's
extraction). Record 11: the closure
pass on the changed merge, with the grid of G1, the repair stage of E3 in
two rounds, the clock pin at mid-south and the tree balanced again at
global route; runs/11_timing_excerpts.txt holds the heads of its timing
reports.
Record 12: the second closure pass, with the leaf balance extended to
drivers that also feed buffers, clock drivers sized on global-route and
extracted wires, wide scan-enable nets split before the last global
route, a 5 ps setup margin in the repair stage and the fixed outline.
Records E4 and E5: the functional ECO stage on run 11's routed database,
ECO 1 on the base and ECO 2 on the eco1 database, each signed off with
its own configuration. Record E6: the same stage on run 12's database,
stopped by a crash in the patch's net repair. Record 13: the release run,
whose base is run 12's layout to the byte, with both ECOs on it (13e,
the ECO stage of commit f1299a0) and the hand-off of base and eco2.
Record T4: a clock tree planned by region, built to the tree stage in
four versions on run 13's placement and compared there with the builder's
tree, with and without SLVT (the T4 row is its last version, after the
tree stage's repair). Record 14: the fourth closure pass, with SLVT in the
setup repairs; its row gives the repaired global route, and the record
the repair stage. Record E7: both ECOs as netlist scripts, ECO 1 on the
routed database of run 13's flow before its repair stage and ECO 2 on
that eco1, so their whole-design figures are those of an unrepaired base
(ECO 1's own paths meet setup and hold; ECO 2's miss by 5.2 ps on the
credit counters). Record 15: run 14 carried to the end, with a repair
stage that routes each round from the global routes, and the base's
sign-off run and checks on its final layout; 15e: both ECOs as netlist scripts on it, each
with its sign-off run. Record 16 (runs/16_port_clock_run.rst): run 16
adds the port-clock stage to run 15's repaired, routed database, run 17
the last-violation stage to run 16's; 16e and 17e are the ECO chain on
each, the same scripts (run 16e's eco2 with the patch's pin order fixed
after its first start stopped on a script error). Runs 16 and 16e ran
with run 15's pending rows, run 17 and 17e with the clock-slew row.
Record 18 (runs/18_timing_picture.rst): runs 18 and 19 take run 15's
repaired database through the port-clock and last-violation stages that
read the SPEF before the SDC and mend long clock wires, then the rest of
``make signoff``; run 18 failed sign-off on the port registers after its
new clock repeater, and its ECO chain (18e, figures of the ECO stage's
own timing session) was stopped after the cell reports. Runs 19 and
19e ran with the clock-slew row, which the project's clock-slew script
then passed, and the release-bars run on run 19's layout with
signoff/pending empty. runs/signoff.csv holds the figures that the
sign-off command recorded from run 21 under the name wbp and from run
21e under wbp-eco1 and wbp-eco2.
Record 20 (runs/20_release_run.rst): run 20 takes run 15's detailed
route through the repair, port-clock and last-violation stages that now
route incrementally, and signs off the base (its ECO chain was stopped by
the out-of-memory killer beside run 21 and gives no figures); run 21 is
the release run, one ``make signoff RECORD=1`` from a clean checkout,
whose databases equal run 15's and run 20's byte for byte at every stage
they share, and 21e its ECO chain.
Record 22 (runs/22_clock_hold_cause.rst) reads run 21's routed base and
classifies its 8,799 hold cells by endpoint and uncommon clock delay, and
splits its clock power, which decides where release 2.0's cells and
milliwatts can come from.
Trial T5 (runs/T5_trunk_tree.rst) builds the tree of release 2.0's plan,
a trunk of the flow's own, in six versions from run 21's placement, to
the tree stage and global route; it is in the flow behind
``CLOCK_TREE=trunk`` and not signed off.
Record 24 (runs/24_hold_recovery.rst): the hold cell recovery at the
global-route stage, first on run 21's balanced tree (24t), then from run
21's placement with the builder's tree (24c, taken on to a base that
fails sign-off's clock slew on one register; its timing is the hand-off
reports') and the trunk (24d), and
leaf balance chains of delay cells on the trunk (24a, 24b, 24e); run
24d's timing is the global-route stage's, and its detailed route was
stopped with 222 or more Rect Only violations from the trunk's
double-width rule; run 24g, with the rule of double spacing only, routed
clean (its timing is the global-route stage's). Runs 24d, 24e and 24g used
``CLOCK_TREE=trunk``, 24e the
delay-cell chains of commit 9359949 (``BALANCE_CELLS=delay``) on commit
40e67db's other scripts.
Record 25 (runs/25_trunk_run.rst): run 25, ``make signoff RECORD=1`` from
a clean clone of commit 427171b, the first run of the trunk as the
default tree from the RTL; its figures are the repair stage's second
round, and the run was stopped in the last-violation stage at its
session's end, so it has no sign-off figures. The record gives the
detailed-routed tree (369.0 ps mean insertion, 3,434 clock buffers,
4,814 hold cells) and the trunk's slew on the extracted wires.
Record 26 (runs/26_forward_clear.rst): ECO 1's forward clears the older
fields of its line, with its bench test and failing case; run 26 is
release 1.3's base built again from the flow of commit 02398d0 in a work
tree of that commit and signed off (every recorded figure equal to run
21's), and run 26e takes both ECOs of commit 4dd6c59 through the ECO
stage on it, from one ``make release-ecos RECORD=1``.
Record 27 (runs/27_main_signoff.rst): runs 27 and 27e, main's flow (the
trunk) from the RTL through ``make signoff RECORD=1`` with the
last-violation and ECO stages of commit b696f92 (the stages before the
last-violation stage ran as ``make trim`` of commit 82fb7be, whose inputs
to them are the same): the base SIGNOFF OPEN on the power goal alone,
the area goal met, and both ECO revisions on it.
