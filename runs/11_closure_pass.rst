Run 11: closure pass on the changed merge
=========================================

Run 11 is ``make signoff RECORD=1`` from a clean checkout of commit
8d335d0, the first full pass with the merge of commit 3da1748 (a page
evicted whole no longer runs 16 cycles over the page period) and with the
closure changes below. Its first stages started at f946de6 and f42a121;
make kept synthesis, floorplan, grid and placement from those starts,
since their inputs had not changed, and redid the stages from the tree on
(the global-route stage was split into two sessions at f42a121).

Changes against run 10, each with the finding behind it:

* Grid (trial G1): M8 and M9 take a 2 um strap of each rail every 10 um,
  and the die-queue macro gets M5, M6 and M7 straps of its own.
* Clock pin at the middle of the south edge: from the west end the trunk
  took six repeaters and 204 ps at the slow corner.
* Tree: clock drivers aim at 40 ps of slew and the wire repeaters step up
  too; the leaves are balanced again on the parasitics of a first global
  route, in a session of its own, before the design is routed again.
* Global-route repair aims 10 ps past zero and 10% inside slew and
  capacitance.
* A repair stage on the routed database (trial E3), two rounds, each
  against the extraction of the wires that the round before it left,
  with the scan-enable tree's buffers stepped up where their loads see
  over 300 ps.

Stage by stage, slow corner, flow's own parasitics (placement and tree
estimated, global route, extraction from the routed database):

==================================  ==============  ==========  ==========
stage                               setup WNS (ps)  TNS (ps)    hold (ps)
==================================  ==============  ==========  ==========
placement                           +4.3            0           -16.7
tree, repaired                      -21.4           -414        +3.5
global route, after leaf balance    -77.1           -14,781     -18.3
global route, repaired              -25.3           -86         +4.1
routed and extracted                -29.5           -256        -19.9
repair stage, round 1, extracted    -14.8           -18         +8.0
repair stage, round 2 (final)       +0.35           0           +8.0
==================================  ==============  ==========  ==========

The leaf balance at global route found the leaves between 420 and 546 ps
(they had been balanced to 407 to 528 ps on placement estimates) and
delayed 809 of 1,274 leaves with 864 buffers towards 517 ps. Detailed
routing ended with no marker after 37 minutes. The repair stage's first
round changed 220 cells and rerouted 433 nets, its second 3 cells and 6
nets, each round about 22 minutes.

Whole sign-off run (the command's own extraction and checks), on the
final layout: 23 checks pass, among them ir (1.92%, 13.4 mV at 184.0 mW,
from 7.43% in run 10), power, drc, lvs, routing, gatesim, equiv, rtl,
bench, coverage and mutants.

================  ================================================================
check             finding
================  ================================================================
slack             setup -0.3 ps at the slow corner, one endpoint
                  (``in_data[291]`` to ``u_intake.line_data[291]``); hold met
                  at every corner, +9.8 ps at the fast one
electrical        6 pins over 320 ps at the slow corner, 8 at the fast one, worst
                  333 ps (341 ps): scan-enable pins of split clock gates, all on
                  one net of 51 loads whose driver is already a BUFx24
clocks            clock-pin slew passes (47.6 ps at the typical corner, limit
                  60); 4 port registers of the intake's line register lie up to
                  93 ps before the mean arrival (351.5 against 444.6 ps) at the
                  slow corner, 3 at the typical and fast corners
goals             die area 65,593.5 um2 against 65,556: the outline was still
                  derived from 46% utilization and grew with the changed merge
ir                passes; failed only because the pending list still had its
                  row, so the command was run again on the same layout with the
                  list corrected
================  ================================================================

The mean clock arrival at the slow corner fell from 547 to 445 ps: the
trunk from the clock pin is three buffers and 90 ps (six and 204 ps in
run 10). The registers still spread over 134 ps (360 to 494 ps). The four
port registers that miss are clocked straight from
``clkbuf_3_4__f_u_intake.line_clk``, which drives registers and further
buffers at once. The leaf balance leaves such drivers alone, so those
registers kept the tree builder's short path. They are the next fix:
delay the register pins of a mixed driver on their own.

The project's own checks on the final database: scan shift passes (26
chains, 80 to 454 flops), four-state passes, the floorplan, utilization
and SLVT check passes. The clock-slew script fails on two tree repeaters,
99.7 ps at the input of ``wire9075`` and 61.0 ps at ``wire9113`` (84.5 ps
at the fast corner); every register and macro clock pin is within 60 ps.
The tree's drivers are sized on placement estimates only, so the repair
stage should also size clock drivers against the extraction.

``make signoff`` ran 10,058 s (2 h 48 min) from the last restart at
f42a121 and exited with 2, since the sign-off verdict was FAIL (the stale
ir row) and clock-slew failed. The sign-off command was then run again on
the same layout with --record and the pending list of commit 0dbd15f (see
runs/signoff.csv). The outline is fixed at its RTL-freeze size from
commit 2fbbe02, and the timing reports (``make reports``) were made on
this layout separately; no full run has used either yet.
