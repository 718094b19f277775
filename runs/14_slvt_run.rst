Run 14: the base with SLVT in its setup repairs
===============================================

Run 14 is the fourth closure pass on the base. It keeps run 13's
placement and the builder's clock tree (record T4 gives the reason) and
opens SLVT to the setup repairs after the tree, at global route and on
the routed database, with the hold repair and every other repair kept on
LVT. It ran in a copy of the flow of commit 2c60f02; the tree stage's
database is the one that trial T4 made with the same inputs (its builder
and SLVT column), taken over so that the run started at the first global
route. The repair stage stopped in the router three times (below).

Tree and global route
---------------------

Against the reference rebuild of commit b7cbde2 (run 13's flow), at the
slow corner on the stage's own parasitics:

==============================  ===============  ===============
figure                          run 13's flow    run 14
==============================  ===============  ===============
tree, after repair: setup WNS   -3.5 ps          -3.5 ps
tree, after repair: setup TNS   -0.004 ns        -0.005 ns
tree: hold cells                7,693            7,694
tree: SLVT swaps                none             33
global route, before repair     -56.3 ps         -53.3 ps
global route, TNS before        -4.11 ns         -3.66 ns
global route, after repair      -30.1 ps         -27.0 ps
global route, TNS after         -0.324 ns        -0.124 ns
global route: hold              +6.8 ps          +7.0 ps
global route: SLVT swaps        none             134
detailed route                  no violation     no violation
==============================  ===============  ===============

The setup repair at global route reached +10.2 ps (its 10 ps target) with
134 SLVT swaps and 30 cells sized up, and the hold repair after it took
the worst path back to -27.0 ps, as in run 13's flow (+2.0 to -30.1 ps).
The hold repair also left ``u_intake.line_data[92]`` at -16.2 ps of hold
in functional mode before its shift-mode pass.

Repair stage
------------

The first repair round read -35.9 ps of setup and -10.0 ps of hold on
the routed database (the flow's extraction), swapped 25 cells to SLVT,
added 301 and 8 hold cells, and then stopped in the router::

    [ERROR DRT-1231] Pin lane\[0\].u_bch_lane.state\[229\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 151 DRT-1231

The stage was run twice more from the routed database, each time with
the same repair (25 SLVT swaps, 309 hold cells, 348 new or resized cells
in all) and a wider reroute:

=======  ===============================================  ==============  =========================================
attempt  reroute                                          nets touched    router
=======  ===============================================  ==============  =========================================
1        nets whose pins changed (commit 2c60f02)         678             DRT-1231, ``lane[0].u_bch_lane.state[229]/SE``
2        and the nets of cells within 3 um of a new or    24,368          DRT-1231, ``u_slot_tracker.idle[4][15]/SE``
         resized cell (commit aafccab)
3        a site kept clear beside each new or resized     9,902           DRT-1231, ``lane[0].u_bch_lane.state[229]/SE``
         cell, and the nets of cells within 1 um
         (commit 89edd3e)
=======  ===============================================  ==============  =========================================

Each time the router stopped within two minutes of its first iteration,
on the scan-enable pin of a flop. A probe session ran the third
attempt's repair on the same routed database and stopped before the
router. Both failing pins' nets (``scan_enable_16_6_net`` and
``scan_enable_14_13_net``, 33 pins each, driven by a BUFx4f of the
scan-enable tree) were neither touched nor changed, their flops were not
resized, and no new or resized cell stood within 3 um of them::

    probe: lane\[0\].u_bch_lane.state\[229\]$_DFF_P_/SE net scan_enable_16_6_net touched 0 pins before 33 now 33 inst changed 0
    probe: u_slot_tracker.idle\[4\]\[15\]$_SDFFCE_PN0P_/SE net scan_enable_14_13_net touched 0 pins before 33 now 33 inst changed 0

So the router fails on a pin of a net that it was not asked to route,
and neither a wider reroute nor the spacing of the new cells reaches it.
The tool notes report the same (an ECO's detailed route stopping with
DRT-1231 on nets that were not touched, cured by removing those nets'
wires too). The next step is a stage that reads the pin from the
router's message and routes that net again, or removes every wire near
the failing pins; neither was tried.

Run 14 was stopped there, so it has no repaired database, final layout
or sign-off run. The base's figures stay those of run 13, and its rows in
signoff/pending stand. The flow keeps the swaps but has them off (commit
e166df6), with the repair stage as in run 13, so that ``make signoff``
builds run 13's layout again. At the tree stage that flow gave run 13's
figures on the same placement (setup -3.52 ps, TNS -3.52 ps, hold
+9.22 ps, 7,692 and 1 hold cells); its database differs from the
reference's in its bytes, since it holds the SLVT library. The later
stages were not run with it.

Not run: the repair stage to its end, fill, GDS, the sign-off command,
the project's checks on a final layout of run 14, and the ECOs on it.
