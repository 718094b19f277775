Runs 24a to 24e: hold cell recovery, and delay cells in the leaf balance
==========================================================================

Record 22 found that nearly every hold cell of run 21's base is an
HB4xp67 (0.102 um2, about 29 ps at the fast corner), that most endpoints
needed a few picoseconds of it, and that the leaf balance's 1,777 BUFx2
cells took 2.4 mW of the clock's 11.5 mW. Two changes follow from it:

* ``flow/hold_recover.tcl``, in the global-route stage after its hold
  repair: each hold cell, from the most hold slack at its output to the
  least, gets the smallest HB cell that keeps that slack at the stage's
  10 ps margin, timed again after each change; a cell with more slack
  than its own delay and a 2 ps guard is taken out; the hold repair of
  both modes then runs again for what the functional-mode reading missed.
  The resizer's own repair takes one cell for every miss, the one of most
  delay per area, whatever the miss.
* delay chains of the leaf balance built of HB4xp67 cells with a BUFx2 at
  the pin, in place of BUFx2 chains (``flow/clock_balance.tcl``). An
  HB4xp67 takes about a fifth of a BUFx2's internal energy for the same
  delay at the typical corner.

Every run started from run 21's placed database (``6_place.odb``, commit
02398d0) and ran the tree and global-route stages at 4 threads; the
scripts are main's after commit c298fdf with the changes named.

Runs
----

=====  =======  ====================  ===============================================
run    tree     leaf balance chains   outcome
=====  =======  ====================  ===============================================
24t    builder  BUFx2                 the global-route stage again on run 21's
                                      balanced tree (``8_0_tree_balanced.odb``), with
                                      the recovery: a test of the script
24a    builder  HB4xp67, 2.1 stages   stopped after the first global route
24b    trunk    HB4xp67, 2.1 stages   stopped after the first global route
24c    builder  BUFx2                 global-route stage ended; its routing was
                                      stopped to give run 24d the machine
24d    trunk    BUFx2                 detailed route stopped at 222 to 303
                                      violations (below)
24g    trunk    BUFx2, trunk rule     detailed route, clean (below)
                of double spacing
                only
24e    trunk    HB4xp67, 2.6 stages   global-route stage (below)
24f    builder  BUFx2 (commit         tree stage only, to compare its database with
                9359949's default)    run 24c's
=====  =======  ====================  ===============================================

Hold cell recovery
------------------

At the global-route stage (estimated global-route parasitics, both
corners, after the repair; run 21's figures from its own stage log):

====================================  ==========  ==========  ==========  ==========  ==========
figure                                run 21      24t         24c         T5f         24d
====================================  ==========  ==========  ==========  ==========  ==========
tree                                  builder     builder     builder     trunk       trunk
HB hold cells the recovery read       n/a         8,507       8,615       n/a         6,307
resized down                          n/a         5,362       5,509       n/a         4,902
tried smaller and put back            n/a         2,676       2,659       n/a         1,176
taken out                             n/a         707         791         n/a         2,085
added again by the repair             n/a         109         103         n/a         41
hold cells at the stage's end         8,516       7,921       7,933       6,466       4,498
their area (um2)                      869.1       622.2       621.4       659.9       344.8
leaf balance cells                    1,777       1,777       1,761       2,594       2,603
setup WNS (ps) / TNS (ns)             -27.0 /     -27.5 /     +0.6 / 0    +9.6 / 0    +10.2 / 0
                                      -0.12       n/a
hold WNS (ps)                         +7.0        +10.0       +5.0        +8.7        +7.7
standard-cell area (um2)              11,275.3    11,028.4    11,027.9    11,069.0    10,752.1
====================================  ==========  ==========  ==========  ==========  ==========

Cells and areas are a census of each stage's database by instance name
(``hold*`` and ``port_hold*`` for hold cells, ``clock_delay*`` for the
leaf balance), with taps and fillers left out; the census script was run
outside the project and is not committed. It counts the hold cells of
every master, where the recovery reads only the HB cells. Timing figures
are each stage log's last report; run 24t's come from before its detailed
placement and incremental route. T5f is trial T5's last version
(runs/T5_trunk_tree.rst), the same trunk without the recovery. Of the 8,507 cells in run 24t, 2,676
tried a smaller size whose timed slack then fell under the margin and
were put back, so the one-step prediction (the slack less the size's
delay difference) is right for about two cells in three. The scan
mode's repair put back about a hundred cells in each run: the reading
in the functional mode holds for the shift paths nearly everywhere.

Delay cells in the leaf balance
-------------------------------

Runs 24a and 24b counted an HB4xp67 as 2.1 BUFx2 stages, from the
Liberty tables at a 0.7 to 1.4 fF load. In run 24a's chains on the first
global route an HB4xp67 took 61.7 ps at the slow corner (59.7 ps on
placement-estimated wires) and a BUFx2 23.6 ps (22.8 ps), 2.6 times. So
every HB4xp67 put its leaf about half a stage late, and the global
route's balance, which holds every leaf against the 90th percentile of
the leaves, had a later target and more leaves to pad:

=================================  ==============  ==============  ==============  ==============  ==============
figure, first global route         run 21          24a             T5f             24d             24b
=================================  ==============  ==============  ==============  ==============  ==============
tree                               builder         builder         trunk           trunk           trunk
balance chains                     BUFx2           HB4xp67         BUFx2           BUFx2           HB4xp67
leaves, slow corner (ps)           475.4 to 641.6  474.9 to 656.4  312.0 to 414.5  312.0 to 479.3  312.0 to 520.4
balance target (ps)                527.4           549.5           370.8           371.0           413.7
stages added by the route balance  780             2,065           1,080           1,089           2,603
setup WNS before repair (ps)       -53.3           -94.9           n/a             -82.2           -127.4
=================================  ==============  ==============  ==============  ==============  ==============

Both were stopped there. Run 24e counts an HB4xp67 as 2.6 stages, as
measured (the flow's ``BALANCE_CELLS=delay`` since commit 9359949), on
the trunk with the hold recovery, and is compared with run 24d, the same
but for its BUFx2 chains:

==================================  ==============  ==============
figure                              24d             24e
==================================  ==============  ==============
balance chains                      BUFx2           HB4xp67, 2.6
leaves, first global route (ps)     312.0 to 479.3  312.0 to 448.4
balance target (ps)                 371.0           377.1
stages added by the route balance   1,089           1,383
setup WNS before repair (ps)        -82.2           -70.8
balance cells at the stage's end    2,603           2,438 (216 HB4xp67)
their area (um2)                    189.8           184.0
hold cells at the stage's end       4,498           4,433
setup WNS after repair (ps)         +10.2           +5.0
hold WNS after repair (ps)          +7.7            +0.03
standard-cell area (um2)            10,752.1        10,749.5
==================================  ==============  ==============

Most chains of the balance are one or two stages, and with a BUFx2 at
the pin a chain takes an HB4xp67 only from four stages on, so run 24e
has 216 of them among 2,438 balance cells, and saves 165 cells and 6
um2. Its power was not measured. The delay chains stay behind
``BALANCE_CELLS=delay`` and the default keeps BUFx2 chains; in the
default mode the tree stage's database is byte for byte that of run 24c,
whose scripts had the BUFx2 chains alone (run 24f, commit 9359949,
builder's tree, tree stage only).

Detailed routing of the trunk
-----------------------------

Run 24d's detailed route (8 threads) came down to 225 violations and
then held between 222 and 303 for twenty rounds; it was stopped at the
34th. All but one were Rect Only (39 on M4, 177 on M5, 9 on M6, and one
metal spacing on M5). Trial T5f's detailed route of the same trunk, the
version before (not examined in record T5), had ended with the same 222,
all Rect Only. M2 to M7 are rect-only layers in the kit's technology
LEF, and the trunk's rule doubled the width as well as the spacing on M4
to M7, so wherever a trunk wire met a via or a wire of the default width
the shapes merged into one that is not a rectangle. The rule now
doubles the spacing only (``flow/clock_trunk.tcl``, commit c05ad0b), and
run 24g takes that version from the tree stage to detailed routing (8
threads): no violation after the fourth round, in 28.7 minutes. With
default-width trunk wires the trunk is slower, and the balance target of
the first global route rises from 371.0 to 405.6 ps:

===================================  ==============  ==============
figure                               24d             24g
===================================  ==============  ==============
trunk rule                           2W2S            2S
leaves, first global route (ps)      312.0 to 479.3  352.6 to 447.7
balance target (ps)                  371.0           405.6
stages added by the route balance    1,089           1,006
hold cells the recovery read, left   6,307, 4,222    6,308, 4,573
hold cells at the stage's end        4,498           4,830
leaf balance cells                   2,603           2,519
setup, hold WNS at global route      +10.2, +7.7 ps  +10.1, +7.6 ps
standard-cell area (um2)             10,752.1        10,790.4
detailed route violations            222 or more     0
===================================  ==============  ==============

Run 24g was not taken through the routed stages (repair rounds,
port-clock, last violations) or signed off in this session.

Run 24c through the routed stages
---------------------------------

Run 24c (builder's tree, commit 40e67db's scripts) went on from its
global-route stage through detailed routing, the two repair rounds on
the extracted base, the port-clock and last-violation stages, fill,
views and reports, and one sign-off run on its base (6 threads), all from
the seeded build, not a clean checkout. Cells and areas are the census's;
it reads 11,309.4 um2 on run 21's final database, where sign-off reads
11,309.36.

====================================  ==============  ==============
figure, final database                run 21          24c
====================================  ==============  ==============
standard-cell area (um2)              11,309.4        11,099.2
hold cells                            8,839           8,622
their area (um2)                      901.6           691.7
leaf balance cells                    1,777           1,760
setup, slow corner, reports (ps)      +8.83           +5.61
hold, fast corner, reports (ps)       +5.12           +5.41
sign-off: setup, hold (ps)            +8.83, +5.12    +5.61, +5.41
sign-off: power, clock power (mW)     184.34, 11.48   184.21, 11.47
sign-off: port skew (ps)              27.1            34.5
sign-off: IR drop                     2.03%           2.01%
sign-off verdict                      PASS            FAIL (clocks)
====================================  ==============  ==============

The first repair round on the extracted base took the hold cells from
7,933 to 8,562 (621.4 to 685.6 um2): the recovery leaves most endpoints
at 10 to 12 ps on global-route parasitics, and on the extracted wires
some hundreds fall under the margin again and get HB4xp67 cells.

The port-clock stage found no leaf within its 25 um reach for the port
register ``u_intake.line_data[341]`` (run 21 had moved it onto a nearby
leaf), so it stayed behind the tree buffer ``wire9050`` at the end of its
66.6 um wire. The project's clock-slew script fails at every corner and
mode (69.6 ps at the slow corner, 65.8 ps at the fast one, two pins over
60 ps) and sign-off's clocks check fails on the same pin (66.9 ps at the
typical corner, one of 11,426 register clock pins). The sign-off run
ends ``SIGNOFF FAIL wbp (not signed off): 27 passed; failed: clocks;
open: goals``, with the lock passing and both goals open (184.21 mW,
11,099 um2). Run 21's sign-off figures are its release run's (lock and
record not applicable there); power and clock power barely move, since
the hold cells took 0.63 mW of run 21's 184.3 (record 22).

What is not known
-----------------

* The recovery reads hold at the global-route stage only; the routed
  stages' own repairs (the ECO rounds, the port-clock and last-violation
  stages) still insert HB4xp67 cells where they repair hold.
* The power of the HB4xp67 chains is estimated from the Liberty tables,
  not measured by sign-off.
