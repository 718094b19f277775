Runs 18 and 19: one timing picture, clock repeaters and a parallel sign-off
===========================================================================

Runs 18 and 19 take run 15's stages up to the repair stage
(``8_3_eco.odb``), with their signatures, through the port-clock and
last-violation stages, and then run the rest of ``make signoff``: the
base's fill, views, reports, sign-off run and project checks, beside the
ECO chain on the routed base (runs 18e and 19e). Run 18 is commit 0d49e22
(its ECO chain 81444b9), run 19 commit 847b644.

Why the flow and sign-off read the same paths apart
---------------------------------------------------

The SDC sets every port budget against the register whose clock arrives
nearest the mean arrival (``at_mean_arrival``). That register is chosen
once, when the SDC is read, from the arrivals that the session has at
that moment. Sign-off reads the SPEF first and then the SDC, one corner
in each session. The flow read the SDC first and the SPEF after it, so
its register was chosen from arrivals without wires, and in its
two-corner sessions one register served both corners. The rest of the
timing setup (libraries, derates, extraction rules) gave the same figures
as sign-off once the register was the same: the flow's ``final.spef``
and sign-off's own extraction, which sets the via resistances, read the
same slack on every path compared below.

The same final layout of run 17 was read five ways (functional mode;
slack in ps):

==========================  ======  ==========  ==========  ==========  ==========  ========
worst path of the class     corner  one corner  two corners one corner  two corners sign-off
                                    SDC first   SDC first   SPEF first  SPEF first  (run 17)
==========================  ======  ==========  ==========  ==========  ==========  ========
input to register, setup    slow    -0.08       +20.71      +13.23      +10.85      +13.23
register to output, setup   slow    +117.36     +96.57      +104.05     +106.43     +104.05
register to register, setup slow    +1.89       +1.89       +1.89       +1.89       +1.89
input to register, hold     fast    -2.03       -2.03       +6.30       +5.45       +6.30
register to output, hold    fast    +36.51      +36.51      +28.19      +29.03      +28.19
register to register, hold  fast    +8.08       +8.08       +8.08       +8.08       +8.08
==========================  ======  ==========  ==========  ==========  ==========  ========

The input paths are ``in_data[309]`` to ``u_intake.line_data[309]``
(setup) and ``in_addr[28]`` to ``u_intake.line_addr[28]`` (hold), the
outputs ``in_ready`` and ``cw_data[30]``. The first column is what the
hand-off reports of runs 16 and 17 read, the second what the port-clock
and last-violation stages aimed at. Read with the SPEF first, a
one-corner session picks sign-off's own registers
(``u_slot_tracker.tag[5][12]`` at the slow corner,
``u_slot_tracker.idle[4][15]`` at the fast one) and reads every figure
as sign-off does. A two-corner session picks one register for both
(``u_merge.g_lane[0].landed_line[483]``) and stays within 2.4 ps of
sign-off on port paths; internal paths don't depend on it.

The fix is the reading order, in every session on the routed database:
the port-clock, last-violation and finish stages, the ECO stage's timing
session, the reports and views, and the project's clock-pin session read
the SPEF first and the SDC after it. The ECO stage, which times the patch
on placement-estimated wires, reads the SDC again once they are
estimated. The repair stage on the routed database (``flow/eco.tcl``)
keeps the old order in run 18, since changing it would rerun that stage;
its repairs are taken over from run 15.

Since the two-corner reading differs from sign-off by up to 2.4 ps on
port paths, the last-violation stage now ends with setup repair (sizing
and SLVT twins, no buffers) and hold repair in both modes, each to 5 ps.

Port-clock stage of run 18
--------------------------

Read with the SPEF first, the repaired database (``8_3_eco.odb``) has
setup -69.0 ps and hold +5.8 ps in the stage's two-corner session. The
stage moved the same ten late port registers as run 16, and
``u_intake.line_data[341]``, whose clock pin saw 63.9 ps at the slow
corner at the end of a 50 um wire across two store macros, went to a leaf
of ``u_line_gate``'s copy ``split_2`` 24.9 um away (502.7 ps against its
516.3 ps). It took 15 hold cells out, gave 19 hold endpoints a delay cell
each, removed four tree buffers left without loads, buffered 4 nets for
the slew margin (3 buffers) and stepped up two clock drivers. Two clock
nets had a tree cell over 50 ps more than 25 um from the driver:

===========================  ==========  =========  ==================================
load                         slew        distance   repeater
===========================  ==========  =========  ==================================
``wire9050/A``               70.1 ps     66.6 um    (117.9, 184.4) um, past the two
                                                    store macros on the wire's path
``wire9073/A``               160.6 ps    57.5 um    none: the buffer was swept with
                                                    the moved registers' old branch
===========================  ==========  =========  ==================================

The midpoint of the wire into ``wire9050`` lies where the store macros
``group[0].macro[3]`` and ``group[1].macro[0]`` abut, so the repeater
stands in the next channel and the BUFx24 ``wire9052`` still drives the
38 um across the macros. The stage routed from the global routes in 24
minutes with no violation (setup +0.8 ps and hold +1.2 ps after it, two
corners).

Last-violation stage of run 18
------------------------------

The stage found 49 register inputs within 20 ps of setup and stepped 18
HB cells one size down. Setup repair then met 4 endpoints under 5 ps with
two SLVT swaps, and hold repair inserted 11 hold buffers in the
functional mode and found nothing in scan mode, but left a few endpoints
under the 5 ps margin (RSZ-0064). The incremental route stopped with
DRT-1231 on ``u_slot_tracker.idle[4][15]/SE``; the rerun with that net's
wires removed routed clean in 9.5 minutes.

Run 18's sign-off
-----------------

The hand-off reports of run 18 read setup +9.1 ps (slow corner) and hold
+4.2 ps (fast corner, ``in_addr[28]``), positive in both modes at both
corners. The project's clock-slew script passed at every corner and mode,
worst 52.6 ps at the slow corner on ``wire9044/A``, which the clock port
drives through its SDC driving cell (50.6 ps at the port itself), and
51.1 ps on the new repeater's input. The sign-off run ended SIGNOFF FAIL,
27 passed, on one item of the clocks check::

    FAIL  clocks       15 of 16 items passed, 1507 s
            fail port_skew/func/SS/clk: 0.044558 ns (at most 0.0444), u_intake.line_data[27]$_DFF_P_/CLK at 0.4973, mean 0.4527; 4 of 1810 port registers over

The repeater added a stage at the root of the branch that feeds
``u_line_gate``'s copy ``split_1``, and the intake registers below it
arrived some 14 ps later than in run 17. Since the far load was itself a
tree buffer (``wire9050``, with its own load 8 um away), run 19 moves that
buffer to the repeater's place instead (commit 847b644): on the stage's
global routes ``wire9050/A`` then reads 46.7 ps and the clock at
``split_1`` arrives 3 ps later than before the stage, against 14 ps.

ECO route
---------

A bounded probe of DRT-1231 on run 17's base found its cause. The router
stops when a worker finds a kept wire that ends on one of its own net's
pins inside the worker's box while none of the pin's access points lies
inside it. That happens where an earlier detailed route ended the net's
M2 wire exactly on a gcell line inside the pin's M2 shape (SE, SI and D
pins of SDFHx1, whose M2 shapes lie on a routing track). A scan of the
wires for that geometry flags 6 to 13 nets on each database, and every
stop whose start database was kept lay on a flagged net: the repair stage
on ``8_route.odb``, run 17's last-violation stage, run 16e's ECO 1, ECO 1
of the probe with only the patch's nets rerouted, and run 18's
last-violation stage (``u_slot_tracker.idle[4][15]/SE`` on
``scan_enable_14_13_net``, flagged on run 18's ``8_4_port_clock.odb``).
No new cell lay beside any of them. On run 17's base, ECO 1 with the
patch's nets alone stopped on ``u_merge.entry_offset[36]/SI``; with the
nets of the cells within 0.3 um of the patch and the flagged nets it
routed clean (1,284 nets touched against 3,516 with the 2 um rule).

The ECO stage takes that rule (commit 81444b9); the stages on the routed
base keep the 2 um rule and ``flow/route_again.sh`` for now, since a
change there reruns them. Run 18e, on run 18's base, routed both ECOs
without a DRT-1231 stop:

========  ============  ===============  ==============  ==============
revision  cells         nets touched     nets rerouted   run 17e
========  ============  ===============  ==============  ==============
eco1      122 added     1,282            1,015           2,545
eco2      120 added,    462              426             780
          2 removed
========  ============  ===============  ==============  ==============

Run 18e's chain was stopped after eco2's cell report, since run 18's base
did not sign off; its sign-off runs did not finish.

Run 19
------

Run 19 is run 18 with the tree buffer moved in place of a new repeater.
Its port-clock stage made the same plan: the same eleven port registers
moved, 15 hold cells out, 19 delay cells, four tree buffers swept, 3
buffers for the slew margin and two clock drivers stepped up, and
``wire9050`` moved to (117.9, 184.4) um. It routed from the global routes
in 26 minutes with no violation. On the stage's extraction the project's
clock-tree report finds no port register over 44.4 ps from the mean
(worst 31.9 ps slow, 30.4 ps fast), and the clock-slew script's worst pin
at the slow corner is ``wire9044/A`` at 52.7 ps, behind the clock port's
own 50.7 ps.

The last-violation stage read -4.6 ps of setup (3 endpoints) and +4.9 ps
of hold, took one hold cell out and stepped 24 down, swapped 2 cells to
SLVT for setup, and left one hold endpoint under the 5 ps margin
(RSZ-0064). Its incremental route stopped on DRT-1231 at
``u_slot_tracker.idle[4][15]/SE`` once more and routed clean on the rerun
(9.4 minutes). The hand-off reports read:

==========  ======  ===============  ===============
mode        corner  setup (ps)       hold (ps)
==========  ======  ===============  ===============
func        slow    +8.11            +14.38
func        fast    +161.57          +4.63
scan        slow    +5,496.88        +22.26
scan        fast    +5,652.28        +9.64
==========  ======  ===============  ===============

The sign-off run (``signoff run signoff/wbp.toml -j 4 --record``) ended
SIGNOFF PASS, 28 passed, recorded as wbp in runs/signoff.csv. It ran
with signoff/pending holding only the project's clock-slew row; with the
row removed, ``signoff run signoff/wbp.toml --release`` on the same layout
ended SIGNOFF PASS, 29 passed, its record check comparing the figures
with runs/signoff.csv. Its setup
and hold are the hand-off reports' own, to the hundredth of a
picosecond:

=================================  ==============  ==============  ==============
figure                             run 17          run 18          run 19
=================================  ==============  ==============  ==============
setup, sign-off (slow corner)      +1.89 ps        +9.14 ps        +8.11 ps
setup, hand-off report             -0.08 ps        +9.14 ps        +8.11 ps
hold, sign-off (fast corner)       +6.30 ps        +4.16 ps        +4.63 ps
hold, hand-off report              -2.03 ps        +4.16 ps        +4.63 ps
port registers, worst (sign-off)   30.6 ps         44.6 ps (fail)  31.6 ps
clock-pin slew, sign-off (TT)      59.8 ps         32.4 ps         32.4 ps
clock-slew script, worst           67.0 ps (fail)  52.6 ps         52.7 ps
worst slew (fast corner)           296.1 ps        310.2 ps        317.4 ps
SLVT cells                         176             176             176
verdict                            SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
=================================  ==============  ==============  ==============

The project's clock-slew script passed at every corner and mode (slow
52.7 ps and fast 45.4 ps, both on ``wire9044/A``), as did the clock-tree
report and its failing case, the scan shift through all 26 chains, the
four-state reset check and the floorplan check (176 SLVT cells of
72,214). The worst slew rose from 296.1 ps (run 17) to 317.4 ps, on the
same pin ``_099826_/B`` at the fast corner, inside the 320 ps limit but
outside the 12% margin that the port-clock stage's slew repair is meant
to keep for the ECOs' reroutes; that repair left the pin at 296.1 ps in
run 17 already, so it does not hold the margin at the fast corner, and
the last-violation stage's repairs have no slew repair after them. The
cause was not traced further.

Timeline
--------

``make signoff`` of run 19 from the repair stage's database, at the
threads that the Makefile pins (UTC):

=========  ===================================================
time       step
=========  ===================================================
21:01      extraction of the repaired database, port-clock stage
21:34      port-clock stage written (25.6 minutes of routing)
21:45      last-violation stage stops on DRT-1231, reruns
22:03      last-violation stage written; ECO chain and the base's
           fill, views and reports start
22:14      base sign-off run (4 threads)
22:05      ECO 1 synthesised; ECO stage on the routed base
22:24      eco1 routed (1,012 nets rerouted); eco1's fill and sign-off
           run (3 threads) start, ECO 2's stage beside them
22:49      eco2 routed (409 nets rerouted)
22:55      base sign-off run ends: SIGNOFF PASS, 28 passed
23:04      the base's project checks and hand-off done
23:16      ``make signoff`` stopped while it waited for eco1's sign-off
           run; eco2's fill and sign-off run (6 threads) started by
           hand with ``make eco-signoff-rest VARIANT=eco2``
23:30      eco1's sign-off run ends: SIGNOFF PASS, 29 passed
23:56      eco2's sign-off run ends: SIGNOFF PASS, 29 passed
23:58      eco2's scan shift and four-state checks and hand-off done
=========  ===================================================

ECO chain of run 19 (19e)
-------------------------

==========================  ==============================  ==============================
figure                      eco1                            eco2
==========================  ==============================  ==============================
cells                       122 added                       120 added, 2 removed
moved or resized            0                               0
nets touched, rerouted      1,283, 1,012                    462, 409
nets cut on a pin           7                               1
DRT-1231 stops              none                            none
setup, sign-off             +8.25 ps                        +6.95 ps (``u_output.credit[98]``)
hold, sign-off              +4.70 ps                        +5.11 ps
setup, hand-off report      not written                     +14.52 ps (``u_output.credit[49]``)
hold, hand-off report       not written                     +6.22 ps
port registers, worst       31.4 ps                         31.3 ps
worst slew (fast corner)    300.6 ps                        300.6 ps
verdict                     SIGNOFF PASS, 29 passed         SIGNOFF PASS, 29 passed
==========================  ==============================  ==============================

Scan shift through all 26 chains and the four-state check passed on both.
eco2's hand-off reports do not read what sign-off reads. Timed alone in a
one-corner session, ``u_output.credit[98]`` has +24.1 ps of slack with
the flow's ``final.spef`` of eco2 and +6.9 ps with sign-off's extraction
of the same ``final.odb``, so the two extractions differ on ECO 2's
credit path, while the base's agree on every path compared. eco2's final
layout is rebuilt through DEF and extracted in the finish stage's
session; which of those steps the difference comes from was not traced.

A whole run from a clean checkout was not made. The stages before the
repair stage's database took, in run 15's logs, about 10 minutes to
placement, 54 for the clock tree, 15 for the route balance, 32 for the
global route and 49 for the detailed route, and the repair stage's two
rounds about 100 (129 with run 15's DRT-1231 rerun). With run 19's 63
minutes to the routed base and 115 for the ECO chain after it, a clean
``make signoff`` comes to about 7 hours, over the 6 that a release run
should take. The two rounds of the repair stage, each routed from the
global routes, are the largest step that the DRT-1231 cause now lets the
flow shorten.
