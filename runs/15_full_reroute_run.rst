Run 15: the base with SLVT, routed to sign-off
==============================================

Run 15 is the fourth closure pass on the base carried to the end. It is
run 14 with a repair stage that routes. The stages up to the detailed
route are run 14's, taken over with their signatures, since their inputs
are the same bytes (commit b8e94d9 restores the SLVT settings of commit
2c60f02): run 13's placement, the builder's clock tree, and SLVT open to
the setup repairs after the tree, at global route and on the routed
database. The base's sign-off run, the project's checks and the ECO chain
ran on its final layout.

Repair stage
------------

The first round first ran as before, with the scan-enable nets of the
flops routed again beside the touched nets (1,143 nets, 822 wires
removed). The router went past its first iteration this time, and stopped
in its third on a flop's scan input::

    [ERROR DRT-1231] Pin u_merge.entry_offset\[111\]$_DFFE_PP_/SI does not have access point

A probe on the routed database showed a preferred access point stored for
every one of the 219,069 signal pins, the three failing ones included,
and the router's own pin access in the round found an access point for
every pin (``#stdCellPinNoAp = 0``). The stop therefore comes from routing
around the wires of nets that the round keeps. A second attempt with the
failing pin's net routed again was started and not completed. Each round
now removes every wire after its incremental global route and routes
from the global routes, as the first detailed route does (commit
b8e94d9):

=======  ================================  ========================  ==============
round    repair                            router                    after (flow's
                                                                     extraction)
=======  ================================  ========================  ==============
1        25 SLVT swaps, 309 hold cells,    73,816 nets, 37 min,      -65.7 ps,
         348 new or resized cells          no violation              TNS -0.494 ns,
                                                                     hold +7.9 ps
2        14 SLVT swaps, 31 hold cells,     every net, 36 min,        see sign-off
         48 new or resized cells           no violation
=======  ================================  ========================  ==============

The first round's setup repair reached +5.1 ps on its own estimate, and
its hold repair then put HB4 chains on the intake inputs, so that the
routed result read -65.7 ps at ``u_intake.line_data[277]`` (four HB4
cells after ``in_data[277]``). Before the stage, run 14's routed database
read -35.9 ps at ``u_intake.line_data[454]``, also an intake input.

Sign-off
--------

On the final layout the sign-off command ends::

    SIGNOFF OPEN wbp (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup misses at one endpoint of 25,027. The clocks check fails on the
same seven port registers as in run 13 (118.7 ps from the mean at the
slow corner, 104.2 ps typical, 96.0 ps fast) and on one register clock
pin at 61.1 ps at the typical corner (``u_intake.line_data[341]``, limit
60 ps; run 13 passed at 52.5 ps). Against run 13:

=======================================  ===================  ===================
figure                                   run 13               run 15
=======================================  ===================  ===================
setup, slow corner                       -26.9 ps, 47         -67.1 ps, 1
                                         endpoints            endpoint
setup TNS                                -0.409 ns            -0.067 ns
worst path                               lane 1's             ``in_data[92]`` to
                                         ``out_first`` to     ``u_intake.line_data[92]``
                                         ``state[306]``
hold, every corner                       +5.0 ps              +5.9 ps
hold cells (``hold*``)                   8,768                8,856
SLVT cells                               0                    178 of 72,212 (0.25%)
register insertion, slow: mean, range    448.5, 427.9-560.0   462.8, 434.2-581.8 ps
register insertion, fast: mean, range    not reported         274.1, 257.7-370.9 ps
port registers over 44.4 ps (slow)       7, worst 100.4 ps    7, worst 119.0 ps
port registers over 44.4 ps (fast)       not reported         7, worst 96.8 ps
clock-slew script, worst pin (slow)      130.1 ps             165.1 ps
                                         (``wire9073/A``)     (``wire9073/A``)
static IR drop                           2.03% (14.2 mV)      2.03% (14.2 mV)
power                                    184.3 mW             184.4 mW
leakage (sign-off power run)             not recorded         2.16 mW
=======================================  ===================  ===================

The one failing endpoint shows what limits the base. ``in_data[92]``
reaches its register through four HB4 cells and three buffers (468 ps at
the slow corner), and the register's clock arrives at 581.8 ps, 119 ps
after the mean, through ``wire9074``, a BUFx12f that drives 56 um of wire
(36.4 fF) into the BUFx24 ``wire9073`` (97 ps). The same branch clocks
``line_data`` bits 9, 10, 15 and 24. The path keeps +44.4 ps of hold at
the fast corner and +152.9 ps at the slow corner (flow's extraction), so
its hold chain is longer than hold needs, by about one HB4 cell at the
fast corner. A repeater at the middle of that wire and a hold chain
trimmed to its need are the next steps; neither was run.

Project checks on the final layout: the clock-tree report (its figures
above, 14 to 22 stages, 3,517 tree cells) and its failing case, the scan
shift through all 26 chains, the four-state reset check and the floorplan,
utilization and SLVT check pass. The clock-slew script fails on
``wire9073/A`` (165.1 ps slow, 157.1 ps fast) and on ``wire9050/A`` (70.3
ps), and at the slow corner one register clock pin reads 63.9 ps
(``u_intake.line_data[341]``), against 60 ps.

Not run: the repeater and the hold trim above; a whole ``make signoff``
from a clean checkout (the stages were taken over from run 14, and the
repair stage, fill, sign-off and checks were run one by one with the
commands that ``make signoff`` runs).
