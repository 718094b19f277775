Run 25: the trunk from a clean checkout through the routed stages
=================================================================

Run 25 is ``make signoff RECORD=1`` in a fresh clone of commit 427171b,
cloned where the locked set sits beside it, with build/ linked to an
empty folder, at the Makefile's pinned threads (4, and 8 in detailed
routing). It is the first run of the trunk (``flow/clock_trunk.tcl``,
now the default tree) from the RTL, and the first through the routed
stages and the new clock-path slew step of the last-violation stage.

Commit 427171b changes, against commit 40e67db (run 24c):

* the default tree is the trunk of trial T5 with the spacing-only rule
  of commit c05ad0b (``CLOCK_TREE=builder`` keeps the builder's tree);
* the last-violation stage (``flow/trim_hold.tcl``) gains a clock-path
  slew step on the extracted wires, after its 12% slew-margin step and
  before its closing setup and hold repairs: each clock net with a load
  over 50 ps at either corner gets one BUFx12f repeater for its loads
  beyond 25 um of the driver, placed where ``repeater_place`` finds room
  on the wire, or its driver one size up where the slow loads lie near
  it; up to six rounds, each read again. Run 24c failed sign-off's
  clocks check on one such pin, which the port-clock stage, on estimated
  wires, could not mend;
* ``pin_center``, ``repeater_place`` and the clock-load scan move to
  ``flow/routed.tcl``, shared by the port-clock and last-violation
  stages.

Timeline
--------

Times (UTC) at which each stage wrote its database.

=========  ============================================================
time       step
=========  ============================================================
22:11:29   ``make signoff RECORD=1`` starts, build folder empty
22:14:55   synthesis written
22:40:17   floorplan, grid, global placement, scan and detailed
           placement written
23:05:11   clock tree written (trunk, builder below the taps, leaf
           balance on placement estimates)
23:31:06   tree balanced again on the first global route
00:16:22   global route and its repair written, hold cell recovery
           included
01:25:48   detailed route written (no violation; 61 minutes)
02:13:20   repair stage, round 1, routed incrementally
02:49:10   repair stage, round 2
03:33:19   port-clock stage
03:44:51   last-violation stage: clock-path slew step ended, setup and
           hold repair and incremental route running
=========  ============================================================

The run was stopped at 03:46, in the last-violation stage's incremental
route, to free the machine for the CI check before its session's end,
which the run could not have outlived: the base was not
filled, no sign-off run started, and the ECO chain, which starts after
the last-violation stage, did not start. The machine of this run (15
cores of a 2.0 GHz Xeon) was slower than run 21's: run 21 went from an
empty folder to its detailed route in 1 hour 35 minutes and to the
routed base in 3 hours 6 minutes; run 25 took 3 hours 14 minutes to its
detailed route (61 minutes in detailed routing, against 28.7 for the
same trunk in run 24g) and 48 and 36 minutes for the two repair rounds
(run 21: 23 and 21). A whole ``make signoff`` of this flow does not fit
in one six-hour session on this machine.

The tree stage and global route
-------------------------------

Both equal run 24g's figures (record 24), as the same scripts on the
same placement should: the trunk took 3,065 sinks on 52 taps with 82
cells and 30 trunk nets; the first leaf balance (placement estimates)
read 798 leaves from 342.4 to 518.4 ps; the balance on the first global
route read 814 leaves from 352.6 to 447.7 ps, set a target of 405.6 ps
and added 1,006 stages. The global-route stage ended at setup +10.10 ps
and hold +7.60 ps; its hold cell recovery read 6,308 hold cells, sized
4,459 down, took 1,735 out and left 4,573 (643.8 to 359.0 um2).

The global router disabled the trunk's rule on one net to clear
congestion (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clock_trunk_66_net``, after 29 extra iterations); that net is routed at
the default spacing. The log of run 24g, whose folder is gone, was not
read for the same warning.

The detailed-routed tree
------------------------

The project's clock-tree report on the detailed-routed database
(``8_route.odb`` with its extraction, before the repair stage), without
OCV derates:

========================================  ==============  ==============  ==============
figure                                    run 21, final   run 25, routed  release 2.0 target
========================================  ==============  ==============  ==============
register insertion, slow corner, mean     462.7 ps        369.0 ps        at most 350 ps
register insertion, min to max (slow)     435.9 to 489.6  340.5 to 412.4
register spread, slow and fast            53.8, 43.1 ps   71.9, 52.2 ps
register insertion, fast corner, mean     274.4 ps        242.4 ps
macro insertion, slow corner, mean        427.3 ps        343.0 ps
stages from the clock port                14 to 22        8 to 13
clock tree buffers (clk)                  3,391           3,434           at most 2,000
of them leaf balance BUFx2                1,777           2,519
clock gates (with split copies)           122             199
port registers, worst from the mean       26.9 ps         43.4 ps (slow)  44.4 ps
========================================  ==============  ==============  ==============

The trunk's 82 cells and the builder's BUFx12f cells below the taps
(842 in all, 36 BUFx24, 35 BUFx12, 2 BUFx16f) are not where the count
goes: 2,519 of the 3,434 buffers are the leaf balance's BUFx2 delay
stages, which pad the leaves near the taps up to the 405.6 ps target
set by the slowest. The worst port register sits 43.4 ps after the
mean, 1.0 ps inside the specification's limit.

The hold census (``scripts/hold_census.tcl``, fast corner, functional
mode) on the same database counts 4,814 hold cells of 383.6 um2 (2,231
HB1xp67, 203 HB2xp67, 290 HB3xp67, 2,090 HB4xp67), against 8,839 and
901.6 um2 on run 21's final database. By the endpoint class of the
census: 972 on scan inputs, 1,329 on functional register inputs, 183 on
macro pins and 2,330 on chains that reach logic alone (their worst paths
end at macro pins for 912, at register inputs for 1,418). Of the 902
functional endpoints whose worst hold path has 150 to 200 ps of
uncommon launch delay, 767 start at an input port: the input delays are
set against the clock port, so every input register that the tree
reaches 215 ps later at the fast corner needs the difference as data
delay, whatever tree carries it.

The repair stage
----------------

Round 1 on the extracted base read setup -3.20 ps and hold -20.50 ps,
inserted 12 slew buffers, made 2 SLVT twins and 301 hold cells (328
endpoints, RSZ-0064 on some), and routed again 628 nets of the 315
changed cells, 4,583 beside them and 8 cut on a pin at a gcell line (48
minutes; the first pass of the incremental route began at 10,933
violations). Round 2 read setup -80.98 ps on
``u_readback.in_seq[1]``, which one SLVT twin brought to +9.40 ps, and
hold +5.35 ps, repaired with 12 hold cells to +10.02 ps; it routed again
28 nets of 14 changed cells and 276 beside them.

The port-clock stage: the trunk's slew on extracted wires
---------------------------------------------------------

The port-clock stage (started at 02:49, on the extraction of round 2)
read setup +9.40 ps and hold +9.98 ps, found the 1,776 port registers of
``clk`` at a mean of 391.6 ps at the slow corner, and moved 69 of them,
all more than 30 ps after the mean, onto nearby leaves (none without a
leaf), with 93 delay cells on the hold endpoints that the moves exposed.

Its clock-slew scan (loads over 50 ps at the slow corner, more than 25 um
from the driver) listed 126 clock pins, and they show that the trunk as
routed does not keep its slew. With the spacing-only rule the trunk
wires have the default width, and the extracted trunk gives:

================================  =========================  ============
trunk net (driver)                far loads, wire            slew (ps)
================================  =========================  ============
``clock_trunk_0`` (root, BUFx24)  4 nodes, 117 to 118 um     68.5 to 68.7
``clock_trunk_1`` (first level)   4 nodes, 127 um            92.4 to 92.5
``clock_trunk_55`` (first level)  4 nodes, 127 um            84.5 to 84.8
``clock_trunk_25`` (first level)  4 nodes, 125 um            73.9 to 74.2
``clock_trunk_70`` (first level)  3 nodes, 126 um            65.1 to 65.2
``_12``, ``_33``, ``_44``         6 to 8 nodes, 61 to 65 um  53.7 to 60.6
taps driving clock gate copies    gates, 32 to 52 um         up to 98.6
================================  =========================  ============

The worst of the tap loads is ``u_output.u_cw_gate.u_icg/CLK`` (98.6 ps,
51.7 um from ``clock_trunk_54``). The section's derivation gave the spine
52 ps of slew on double-width wires of about 6 ohm/um; at the default
width the same lengths read 65 to 92 ps, and the taps that carry clock gate copies directly reach them
over 30 to 52 um. The stage gave 18 clock nets one repeater each (13 of
them trunk nets; 2 of the 18 are far tree buffers moved) and ended with 115 new
or resized cells and 238 nets touched. A repeater on a trunk net serves
all its far loads alike, but not every net of a level got one, so the
branches of one level no longer match (review row CR-3 asks for a
repeater on all wires of a level alike); the effect on the balance and
the port registers is read by the stages after it.

The last-violation stage: the clock-path slew step
--------------------------------------------------

The stage (started at 03:36, on the port-clock stage's extraction) read
setup +5.80 ps and hold -10.02 ps, stepped one hold cell down on 33 endpoints under 20 ps of setup, and its
slew repair took the worst slew at the fast corner from 291.3 to 282.5
ps (``_099826_/B``), 0.9 ps outside the 12% margin of 281.6 ps that the
stage keeps and under the Liberty's 320 ps (four pins of one net stayed
over the margin after five rounds); the slow corner's worst stayed at
276.3 ps. The new clock-path slew step then read 13 clock nets with loads over
50 ps in its first round and gave 4 of them a BUFx12f repeater and one
driver a size up (``clock_delay_1120`` to BUFx3); its second round read 8
nets still over and changed nothing more::

  trim: clock slew round 0, 13 clock nets with loads over 50.0 ps, 5 repeaters or steps
  trim: clock slew round 1, 8 clock nets with loads over 50.0 ps, 0 repeaters or steps
  trim: clock slew: 4 repeaters, 1 drivers stepped up, 8 nets still over the target

All 8 are clock gate outputs (ICGx5, the largest gate, or split copies of
it) that drive four or five BUFx12f leaf buffers within 25 um: the step
moves far loads behind a repeater and steps up drivers, and these have
neither. Their leaf inputs read 50.2 to 62.6 ps at the slow corner, the
worst on ``clock_leaf_729`` to ``clock_leaf_733``; the project's
clock-slew script's limit is 60 ps, so on this reading the base would
fail it at the slow corner. A leaf buffer of lower input capacitance, a
gate copy with fewer leaves, or a buffer at the gate output sized for
its leaves would each mend it; none is built. The stage's closing repairs
found no setup violation and gave 33 hold endpoints 32 hold cells (hold
+5.11 ps before routing); its incremental route was running when the
run was stopped.

What is not known
-----------------

* Sign-off's figures of the trunk base: setup, hold, power, clock power,
  area, port skew and clock-pin slew at the typical corner, and the
  project's checks on its final layout. None ran.
* The ECO revisions on the trunk.
* Whether the port-clock stage's one repeater on 13 of the trunk's nets
  moved the port registers or the leaves apart; the clock-tree report
  was run on the detailed-routed database only.
