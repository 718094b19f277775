Runs 16 and 17: port-register clocks and hold cells on the routed base
======================================================================

Runs 16 and 17 carry run 15's base through two new stages on the routed
database. The stages up to the repair stage (``8_3_eco.odb``) are run
15's, taken over with their signatures. Run 16 adds the port-clock stage
(``flow/port_clock.tcl``, ``8_4_port_clock.odb``) and was signed off;
run 17 adds the last-violation stage (``flow/trim_hold.tcl``,
``8_5_trim.odb``) on run 16's routed database, and is the base of the
ECO chain of run 17e. Each step was run with the commands of ``make
signoff``, one by one, so that the ECO chain could start beside the
base's sign-off run.

Port-clock stage (run 16)
-------------------------

Run 15 left seven intake port registers up to 118.7 ps after the mean
clock arrival, five of them behind the 56 um wire from ``wire9074`` into
the BUFx24 ``wire9073``, and missed setup by 67.1 ps at one of them
(``in_data[92]`` to ``u_intake.line_data[92]``), whose input carries the
hold cells that the late clock needs. Against the flow's extraction of
``8_3_eco.odb`` (setup -77.5 ps, hold +9.4 ps, TNS -86.1 ps), the stage
found 1,776 port registers of ``clk`` (sign-off counts 1,810; the stage
counts registers reached from a port through logic, without the scan
ports) with a mean arrival of 490.1 ps at the slow corner, and ten of
them more than 30 ps after it. Each went to the nearest leaf of a copy of
its clock gate whose registers lie near the mean:

=====================================  ===========  =========================================  ======  ================
registers of ``u_intake.line_data``    arrival      new leaf (copy of ``u_line_gate``)         reach   hold cells out
=====================================  ===========  =========================================  ======  ================
9, 10, 15, 24, 92                      610 ps       ``split_2``, 498.4 ps                      23-31   2, 2, 2, 2, 4
                                                                                               um
256, 277                               570 ps       ``split_5``, 492.6 ps                      18-19   2, 2
                                                                                               um
147, 178, 241                          524-530 ps   ``split_6`` and ``split_1``, 493-506 ps    8-10    1, 1, 0
                                                                                               um
=====================================  ===========  =========================================  ======  ================

The stage took 18 hold cells out of those inputs (``line_data[92]``:
four of six, predicted setup +32.9 ps and hold +21.4 ps at the fast
corner), gave one delay cell each to the 17 hold endpoints of the paths
that the moved registers launch (the store's ``write_line`` D and scan
inputs, predicted between -7.2 and +17.7 ps without them), removed the
four tree buffers left without loads (``wire9072``, ``wire9073``,
``wire9074``, ``clkbuf_3_5__f_u_intake.line_clk``), buffered 4 nets over
the 12% slew margin (3 buffers) and stepped up two clock drivers whose
loads saw more than 45 ps. It routed from the global routes with every
wire removed: 36 minutes at 8 threads, no violation, no antenna.

Run 16's sign-off
~~~~~~~~~~~~~~~~~

Run 16's finish stage read the port-clock stage's database directly, as
the files of commit 556972f did before the last-violation stage was put
between them. ``signoff run signoff/wbp.toml -j 6 --record`` on run 16's
final layout, with run 15's pending rows:
SIGNOFF FAIL, 26 passed; failed: clocks; open: slack. The clocks check
failed only because its pending row had nothing left under it ("remove
the row"): every item passed.

===========================================  ========================  ==============================
figure (sign-off)                            run 15                    run 16
===========================================  ========================  ==============================
setup, slow corner                           -67.1 ps, 1 endpoint      -2.3 ps, 2 endpoints
                                                                       (``line_data[383]``, ``[344]``),
                                                                       TNS -4.5 ps
hold                                         +5.9 ps                   +6.3 ps (fast corner)
port registers over 44.4 ps from the mean    7, worst 118.7 ps         0, worst 30.6 ps
clock-pin slew, typical corner               61.1 ps                   59.8 ps (limit 60)
electrical                                   pass                      pass (worst slew under 320 ps)
static IR drop                               2.03%                     2.03% (14.2 mV), 184.3 mW
===========================================  ========================  ==============================

The project's checks on run 16's final layout: floorplan, scan shift (26
chains) and four-state pass; the clock-tree report gives a register
spread of 57.1 ps at the slow corner (run 15: 147.6 ps), no port register
over the target (worst 28.5 ps slow, 31.1 ps fast); the clock-slew script
fails at the slow corner with 67.0 ps on ``wire9050/A``, the input of a
BUFx6f at the end of a 68 um wire from the BUFx24 ``wire9052``, and
62.5 ps on ``u_intake.line_data[341]/CLK``.

The two failing inputs, ``in_data[383]`` and ``in_data[344]``, reach
registers under the leaf of ``u_line_gate.u_icg_split_1`` that lost
``line_data[147]`` to a neighbour, behind ``wire9053``, which the stage
stepped up from BUFx6f to BUFx12; both carry three HB4 hold cells with
some 53 ps of fast-corner hold to spare. The flow's own reports read them
at -15.6 ps (one corner a session) and +5.2 ps (both corners), against
-2.3 ps at sign-off.

Last-violation stage (run 17)
-----------------------------

Against the flow's extraction of run 16's routed database, the stage
listed 37 register inputs under 20 ps of setup slack (the two sessions'
readings of the same paths differ: with both corners loaded the flow read
``line_data[383]`` at +5.2 ps, one corner a session at -15.6 ps, sign-off
at -2.3 ps). Twelve of them, all intake inputs, carry HB4 cells with hold
to spare, and each had one stepped down to HB3 (``line_data[383]``:
predicted +20.3 ps of setup and 43.7 ps of hold at the fast corner); none
was taken out. The stage reran the 24 nets on the changed pins
incrementally. The first route stopped with DRT-1231 on the scan enables
of ``u_intake.line_data[295]`` and ``u_slot_tracker.idle[4][15]``,
neither touched by the stage; ``flow/route_again.sh`` ran the stage again
with those two nets' wires removed as well, and the router finished in
9 minutes with no violation and no antenna.

Run 17's sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/wbp.toml -j 6 --record`` on run 17's final layout:
**SIGNOFF PASS**, 28 passed; frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. It is recorded as wbp in runs/signoff.csv.

===========================================  ==============================
figure (sign-off)                            run 17
===========================================  ==============================
setup, slow corner                           +1.9 ps
                                             (``u_die_queue.count[4][1]`` to
                                             ``u_slot_tracker.queue_page[27]``,
                                             a path neither stage touched)
setup, typical and fast corners              +111.8 and +162.3 ps
hold                                         +6.3 ps (fast corner,
                                             ``in_addr[28]`` to
                                             ``u_intake.line_addr[28]``)
port registers over 44.4 ps from the mean    0 of 1,810, worst 28.1 ps (slow),
                                             30.6 ps (fast)
clock-pin slew, typical corner               59.8 ps (limit 60)
worst slew                                   296.1 ps (fast corner), limit 320
static IR drop                               2.03% (14.2 mV), 184.3 mW,
                                             2.16 mW leakage
cells                                        72,211 placed, 11,311 um2
===========================================  ==============================

The project's checks on run 17's final layout: floorplan, scan shift (26
chains), four-state and the clock-tree report pass (register spread
57.1 ps at the slow corner, 47.6 ps fast; no port register over the
target). The clock-slew script, which reads every corner and mode, fails
as on run 16: 67.0 ps on ``wire9050/A`` at the slow corner, 63.1 ps at
the fast corner, and 62.5 ps on ``u_intake.line_data[341]/CLK`` at the
slow corner.

The release bars, ``signoff run signoff/wbp.toml --release -j 4`` on the
same layout (its own output folder): **SIGNOFF PASS**, 29 passed; its
record check found every figure within its tolerance of the ones that
the recorded run wrote to runs/signoff.csv.

What went unchecked
~~~~~~~~~~~~~~~~~~~

The two stages were judged by sign-off on the whole design, not path by
path against their predictions. The port-clock stage's predictions for
the moved registers' hold endpoints (17 delay cells) were not compared
with the routed result one by one; hold passes at every corner. The
stages run against the flow's extraction, whose readings of the intake
inputs differ from sign-off's by up to 13 ps, in either direction.

ECO chain on run 17 (run 17e)
-----------------------------

``make eco-signoff RECORD=1 SIGNOFF_THREADS=6 ECO_BUILD=build/eco17``
from commit 556972f's files, so that run 16e's folders stayed whole beside
it, then ``make eco-handoff`` on eco2. ECO 1 starts from ``8_5_trim.odb``,
ECO 2 from eco1's routed database.

===============================================  ==============================  ==============================
figure                                           eco1                            eco2 (both ECOs)
===============================================  ==============================  ==============================
cells added (project's cell report)              122 (120 of the script, 2       120, 2 base gates removed
                                                 wire buffers of the stage)
cells moved or resized                           0                               0
patch cells stepped up by the stage              0                               91 steps in six rounds; 51
                                                                                 cells end in SLVT
nets routed again                                3,516 touched (wires of 3,394   995 touched (875 wires)
                                                 removed)
incremental detailed route                       no DRT-1231 stop, no violation  no DRT-1231 stop, no violation
sign-off verdict                                 SIGNOFF PASS, 29 passed         SIGNOFF PASS, 29 passed
setup, slow corner (sign-off)                    +1.9 ps, the base's path        +1.8 ps, the base's path
hold (sign-off)                                  +4.8 ps                         +6.4 ps
port registers, clock-pin slew                   0 over (worst 30.6 ps),         0 of 1,827 over (worst
                                                 59.8 ps                         30.5 ps), 59.8 ps
frozen, equiv, bench, drc, lvs                   pass                            pass
scan shift (26 chains), four-state               pass                            pass
===============================================  ==============================  ==============================

Against run 15e: ECO 1's electrical miss came from the stage's reroute of
every net after DRT-1231; on run 17 no such stop came, and on run 16 the
stop on ``u_intake.line_data[295]/SE`` and ``u_slot_tracker.idle[4][15]/SE``
was passed by routing those two nets again (``flow/route_again.sh``). ECO
2's credit-counter miss (-14.4 ps in run 15e) is gone: on run 16 the
whole eco2 missed only at the base's two intake inputs (-4.7 ps), and on
run 17 eco2 signs off, with the credit counters at +6.9 ps
(``u_output.credit[98]``).

Both revisions are recorded in runs/signoff.csv (wbp-eco1, wbp-eco2).
Their release bars, ``signoff run signoff/eco1.toml --release`` and
``signoff/eco2.toml --release`` with the same ``-D eco`` and ``-D start``
as the recorded runs and output folders of their own: **SIGNOFF PASS**,
30 passed each.
runs/17e_eco2_handoff_excerpts.txt holds the heads of the eco2 hand-off's
reports (``make eco-handoff``); like the base's, they come from the flow's
extraction.

Run 16e, the same chain on run 16 (with run 15's pending rows): eco1
SIGNOFF FAIL with every check passing except slack, -2.5 ps at the base's
``line_data[383]``, the FAIL coming from the rows wbp-eco1:clocks and
wbp-eco1:electrical that had nothing left under them; eco2 the same, at
-4.7 ps, and the row wbp-eco2:clocks. Its first eco2 start stopped on a
script error in the new pin-order check of ``eco/eco2.tcl`` (a loop
variable renamed in the wrong loop), fixed before the committed files.
