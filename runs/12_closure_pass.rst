Run 12: second closure pass
===========================

Run 12 is ``make signoff RECORD=1`` from a clean checkout of commit
11edaef. The repair stage on the routed database was stopped by the
kernel's out-of-memory killer in its first detailed route, while a second
detailed route ran on the same machine. The checkout was then brought to
commit 96c61d2, whose flow scripts are those of 11edaef (it adds the
``handoff`` target and the Murphi models), and make redid the repair stage
from its start and everything after it. The sign-off command was run again
on the same layout with the pending list of commit 0f1d2ff and
``--record``.

Changes against run 11, each with the finding behind it:

* Leaf balance: a leaf driver that feeds registers and further buffers
  now gets a delay chain in front of its registers alone (run 11: four
  intake port registers up to 93 ps before the mean).
* Clock drivers are sized again against the first global route's
  parasitics (limit 40 ps) and, in each repair round, against the
  extracted wires (limit 50 ps). Run 11's placement-only sizing left two
  repeaters at 99.7 and 61.0 ps.
* Scan-enable nets whose non-buffer loads exceed 12 and spread over more
  than 60 um are split by location before the last global route, one
  BUFx12f a group (126 buffers). Run 11 left six pins of one 51-load net
  at up to 333 ps.
* The repair stage aims 5 ps past zero in setup.
* The outline is fixed at its RTL-freeze size (280.368 x 233.820 um).

Stage by stage, slow corner, the flow's own parasitics:

==================================  ==============  ==========  ==========
stage                               setup WNS (ps)  TNS (ps)    hold (ps)
==================================  ==============  ==========  ==========
placement                           +12.4           0           -16.5
tree, repaired                      -3.5            -4          +9.2
global route, after leaf balance    -56.3           -4,113      -34.3
global route, repaired              -30.1           -324        +6.8
routed and extracted                -43.6           -1,746      -15.6
repair stage, round 1, extracted    -33.6           -603        -2.1
repair stage, round 2 (final)       -26.9           -409        -3.9
sign-off                            -26.9           -409        +5.0
==================================  ==============  ==========  ==========

Round 1 changed 343 cells (88 resized, 244 hold buffers) and round 2
changed 23. In round 1 repair_timing reached -2.1 ps on its own estimate
and stopped with RSZ-0062 after repeated RSZ-0075 (makeBufferedNet
failed); the hold buffers and the reroute then took it back to -33.6 ps.

Sign-off, against run 11:

=====================================  ==================  ==================
figure                                 run 11              run 12
=====================================  ==================  ==================
verdict (final pending list)           OPEN                OPEN
checks passed                          24                  26
setup (slow corner)                    -0.3 ps, 1 endpoint -26.9 ps, 47
hold                                   +9.8 ps             +5.0 ps
pins over the slew limit               6 (333 ps)          0
port registers over 44.4 ps            4 (93 ps early)     7 (100 ps late)
registers' clock arrival, slow         360 to 494 ps       428 to 560 ps
mean clock arrival, slow               444.6 ps            448.5 ps
clock-pin slew (sign-off)              47.6 ps             52.5 ps
clock-slew script, worst tree pin      99.7 ps             130.1 ps
die area                               65,593.5 um2        65,556.0 um2
static IR drop                         1.92%               2.03%
=====================================  ==================  ==================

Electrical and the outline goal pass, and their pending rows are removed.
Slack, clocks and the project's clock-slew script stay open.

Diagnosis
---------

The worst setup path runs from ``lane[1].u_bch_lane.out_first`` to
``state[306]`` of the same lane. Its launch leaf is clocked at 479 ps
(late derate) and its capture leaf at 411 ps (early derate), both behind
delay buffers that the global-route balance added. Of the 68 ps, about 24
are nominal skew and the rest is the 5% derate on the 320 ps of clock
path that the two share only up to the second trunk level. At this depth
every path pays about 32 ps of derate, which the tree cannot lose without
a shallower structure. The intake ports fail for the same reason from
both sides: ``u_intake.line_addr[6]`` is clocked 62 ps before the
reference register at the slow corner and 44 ps after it at the fast
one, so its input path keeps four HB4xp67 hold cells (hold slack +30 ps)
and still misses setup by 33 ps. The design holds 8,768 hold delay
cells, about as many as in run 11.

The port registers that are now late are those of the intake's line
register that the new rule delayed at the tree stage and again at the
global-route stage. The two balances use different parasitics, and the
second did not undo the first; the individual chains were not traced.

The repeater ``wire9073`` (BUFx16f) ends a 56 um clock wire from
``wire9074``. Both were stepped up by the driver sizing, which sizes a
buffer whose loads see too much slew but also raises its own input
capacitance, so the slew at its input grew from 99.7 to 130.1 ps. A
repeater at half the distance, not a larger driver, is the fix.

Not done in this run: a balance against the extracted wires (the tree is
balanced on placement estimates and on the first global route only), and
a setup repair that can rebuffer across the RSZ-0075 failures.
