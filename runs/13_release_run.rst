Run 13: release run
===================

Run 13 is the release run. It builds the base from a clean checkout and
takes both ECOs through the ECO stage, their sign-off configurations and
the project's checks, and builds the hand-off of base and eco2.

How it was run
--------------

* Base: ``make signoff RECORD=1`` from a clean checkout of commit 27d263b.
  While the base was being routed, the checkout was brought to commit
  96141da and then 5eca744. Those commits change the ECO stage, the ECO
  make targets, the hand-off copy (which now takes the routed database)
  and the docs, none of the inputs of a base stage, so no base stage was
  redone for them; the ``handoff`` step of the run used the new copy.
  The base is run 12's: placement, the tree, the first global route and
  the repair stage's routed database have the same MD5 sums in both runs
  (the repaired global route differs in its bytes, with the same timing),
  and the sign-off figures and runs/signoff.csv are the same to the last
  digit. The flow repeats at its fixed thread counts.
* The base run's own ``eco-signoff`` and ``eco-handoff`` steps were
  stopped as they started, by a watcher script outside the repository,
  because the ECOs ran beside the base instead, to fit the session: in a
  second clean checkout of commit 5eca744, with ``ECO_BASE`` naming run
  13's base build, started when the base's routed database was written.
  That checkout was brought to f1299a0 (the router fix below), 0e5460d
  (eco2's views as file targets) and e269b27 (the record step, whose
  recipe did not parse in eco1's first fill and sign-off). The pending
  rows of this run were copied into the two patched trees before their
  sign-off runs, as the same rows now stand in signoff/pending.
* The sign-off command's release run:
  ``signoff run signoff/wbp.toml --release`` on run 13's layout.

Base
----

SIGNOFF OPEN, 26 checks pass; slack and clocks are open on their
pending rows. The figures are run 12's (record 12 has the diagnosis):
setup -26.9 ps at 47 endpoints at the slow corner, hold +5.0 ps, static
IR drop 2.03% (14.2 mV at 184.3 mW), seven intake port registers up to
100.4 ps after the mean clock arrival, and the project's clock-slew
script fails on one tree repeater (130.1 ps at ``wire9073/A``). The scan
shift simulation passes through all 26 chains, and the four-state,
floorplan and SLVT checks pass. runs/13_handoff_excerpts.txt holds the
heads of the base's hand-off reports (``make handoff-excerpts``).

The sign-off command's release run on the same layout
(``signoff run signoff/wbp.toml --release -j 4``) ends::

    SIGNOFF FAIL wbp (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows nothing open, so the two pending checks fail there, and
the record check, which writes figures in a normal run, passes.

ECO stage changes since trial E6
--------------------------------

* The crash of trial E6 was reproduced on run 12's database with E6's own
  patch (the stage sources a given patch through ``ECO_PATCH``), in
  sessions cut short before routing. OpenROAD stopped with signal 11 at
  the first timing query after any buffer had been inserted in the
  session: after ``rsz::repair_net_cmd`` net by net on one thread (in
  ``sta::Search::arrivalsChanged``), after one ``repair_design`` (the
  same), after ``sta::network_changed`` (in the delay calculation), and,
  with no net repair at all, after the first round of hold cells. A
  session that inserted no buffer timed the patch through six sizing
  rounds. The stage now makes every timing query first: the patch's cells
  are stepped up for setup, the hold endpoints of the patch are listed in
  both modes with the delay cells each needs (15 ps a cell, at most four),
  and only then does ``repair_design`` buffer the design's slew and
  capacitance misses and the delay cells go in, with no query after them.
  On run 12's database that session ran to its end (106 buffers on 33
  nets, 36 delay cells on 31 endpoints). The patched database is timed in
  a session of its own on its extraction, as before.
* abc's counterexamples: where abc tells more than eight endpoints behind
  the replacements apart, ``miter``, ``sat`` and ``write_cex`` give leaf
  values under which they differ, each becomes one of the simulation
  patterns, and the search is made again, up to three times. On trial
  E4's database (E5's start) ECO 2 needed two more searches (47 and 31
  counterexamples), after which every endpoint behind its replacements was
  proved: 15 gates copied, against 491 in E5.
* Python seeds its string hashing for each process, and the search visits
  sets of net names: E6 and a repeat of its netlist step on the same
  inputs found 2,045 and 1,835 gates to copy in the first search order.
  The seed is now fixed.
* ``make eco-signoff`` starts eco2 from eco1's routed database as soon as
  that is written, while eco1 is filled, signed off and checked beside
  it, and it runs the cell report's failing case. With ``RECORD=1`` each
  ECO's figures replace its rows in runs/signoff.csv.
* The hand-off of each revision holds its routed database, and the eco2
  views and reports are file targets, so that they can be written beside
  the sign-off run.

ECO 1
-----

The first pass of the ECO chain (commit 5eca744) patched ECO 1 and then
stopped in the router, which could not read the design
(``[ERROR DRT-0106] Component pin wire18119/B not found``, a buffer that
the new ``repair_design`` step had just inserted). In that version the
sweep of dead gates came before the repair; it now comes after every cell
is added (commit f1299a0), on the reading that a new buffer had taken the
database place of a swept gate, which was not traced further. The second
pass ran ECO 1's stage again from the patch that the first pass had
computed from the same inputs (``ECO_PATCH``, 11 minutes saved), and then
the rest of the chain as ``make eco-signoff`` runs it, step by step::

    ECO_PATCH=<first pass's patch> make eco-flow VARIANT=eco1 ECO_BASE=<run 13>/build/wbp
    make eco-report-fails; make eco-signoff-rest VARIANT=eco1 RECORD=1   (beside the next two)
    make eco-flow VARIANT=eco2; make eco-signoff-rest VARIANT=eco2 RECORD=1
    make eco-handoff

What the patch found, against run 13's database::

    eco_netlist: 1630 endpoints changed (4 more equal in simulation and told apart by abc), 3215 restructured and proved equal
    eco_netlist: 12 flops added, 0 removed
    eco_netlist: 127 base nets replaced, 209 gate inputs rewired, 1235 endpoints behind them proved, 404 endpoints rewired to copied cones
    eco_netlist: 1970 gates copied, 1982 new nets, 2140 boundary nets matched by structure, 19 by proof

As in trial E4, ``u_merge.late_lane`` is the intake's ``line_addr[4]`` and
keeps the base register, and the 404 endpoints left are the line queues'
entry arrays (320 registers), the fetch pointers and offsets and some
store-read and line registers, each with a copy of its cone. abc told one
endpoint behind the replacements apart, which was copied without another
search.

The patch's cells were stepped up for setup in six rounds (122, 74, 36,
36, 34 and 34 cells). No hold endpoint of the patch missed at placement,
so no delay cell went in. ``repair_design`` found 35 slew and 5
capacitance misses and inserted 87 buffers on 34 nets and resized 4
cells. The router finished with no violation and no antenna violation.

================================  ==============  ==============
ECO 1, against run 13's base      figure          limit
================================  ==============  ==============
cells added                       2,008           150, **miss**
cells removed                     1,588
base cells moved or resized       4 (0.01%)       1% of 72,198
nets rerouted                     3,052
setup, slow corner (flow)         -119.1 ps       met, **miss**
total negative slack (flow)       -13.81 ns
hold (flow)                       -5.4 ps         see below
================================  ==============  ==============

The flow's own timing of the patched database gives its worst hold on a
base path, the intake port register ``u_intake.line_data[92]`` at the
fast corner; on the base the same timing gave -3.9 ps and the sign-off
command +5.0 ps.

The worst setup path runs from ``u_merge.landing_valid[0]`` through two
new gates (``eco1_37``, AND4, and ``eco1_36``, AND3) into the base's
shift control of lane 0's landing buffer, which fans out to its 512
shift registers through four levels of buffers. The patch put the held
lane (``hold``) into that control, on a path that had little slack in the
base.

ECO 1's sign-off run (``signoff run signoff/eco1.toml``, from the patched
tree, ``-D start`` naming run 13's repair-stage database) first ended
SIGNOFF FAIL on two rows of the pending list under which nothing failed
any more (eco1's electrical and die-area rows of trial E4). It was run
again with the rows of this run and ``--record``::

    SIGNOFF OPEN wbp-eco1 (not signed off): 26 passed; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup misses by 119.1 ps at 435 endpoints (-13.81 ns in all), hold is met
(+4.5 ps), the seven intake port registers of the base are up to 101.5 ps
from the mean clock arrival, and electrical, equiv, frozen, drc, lvs, ir
(2.03%, 14.2 mV), gatesim, bench (16 of 16) and the rest pass. The lock
check has no lock beside the tree. The cell report's failing case
(``make eco-report-fails``) rejected 2% of the cells moved by one site.
The scan shift simulation passes through all 26 chains of eco1's final
database, and the four-state check passes on the eco1 RTL.

ECO 2
-----

ECO 2 started from eco1's routed database as soon as it was written,
beside eco1's fill, sign-off and checks. abc told 120 endpoints behind the
first replacements apart, then 80; with 54 and then 36 of its
counterexamples among the patterns, the third search was proved whole::

    eco_netlist: attempt 0: 120 endpoints behind replacements told apart by abc, 54 counterexamples added to the patterns
    eco_netlist: attempt 1: 80 endpoints behind replacements told apart by abc, 36 counterexamples added to the patterns
    eco_netlist: 99 endpoints changed (43 more equal in simulation and told apart by abc), 4558 restructured and proved equal
    eco_netlist: 1 flops added, 0 removed
    eco_netlist: 1 base nets replaced, 10 gate inputs rewired, 141 endpoints behind them proved, 1 endpoints rewired to copied cones
    eco_netlist: 15 gates copied, 16 new nets, 9 boundary nets matched by structure, 12 by proof

The netlist step took 20 minutes of the stage's 41.

================================  ==============  ==============
ECO 2, against eco1               figure          limit
================================  ==============  ==============
cells added                       16              150, met
cells removed                     3
base cells moved or resized       0               1% of 72,618
nets rerouted                     50
setup, slow corner (flow)         -156.1 ps       met, **miss**
total negative slack (flow)       -30.31 ns
================================  ==============  ==============

The worst path runs from ``u_output.read_pointer[0]`` through the new
credit test (``eco2_3``, AO221) to the enable of the output's clock gate
``u_output.u_cw_gate``, whose clock comes 155 ps before the launching
register's and which wants 71 ps of setup. At a codeword's first beat the
head die's credits are now compared with 67 rather than tested for one
(``credit_ok`` in the output), and that compare sits on the way to the
gate's enable.

ECO 2's sign-off run, with the pending rows of this run and ``--record``::

    SIGNOFF OPEN wbp-eco2 (not signed off): 26 passed; open: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup misses by 156.1 ps at 576 endpoints (-31.27 ns in all) on the path
above, hold is met (+3.5 ps), the base's seven intake port registers are
up to 101.4 ps from the mean arrival, and electrical (no pin over the
slew limit), equiv, frozen, drc, lvs, ir (2.03%, 14.2 mV), gatesim,
bench (16 of 16) and the rest pass. The project's cell report passes
(16 added, 0 moved or resized).

The scan shift simulation passes through all 26 chains of eco2's final
database (11,439 flops, 80 to 460 a chain), and the four-state check
passes on the eco2 RTL.

Hand-off
--------

``make handoff`` in the base run and ``make eco-handoff`` after ECO 2
built both hand-offs; runs/13_handoff_excerpts.txt and
runs/13_eco2_handoff_excerpts.txt hold the heads of their reports and
their file sizes (``make handoff-excerpts``). The eco2 timing reports,
written by the flow's report script on the flow's extraction, give
-142.7 ps of setup at the slow corner in the functional mode, where the
sign-off command's own timing gives -156.1 ps; the sign-off figure is the
one that counts.
