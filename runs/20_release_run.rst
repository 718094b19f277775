Runs 20 and 21: incremental routes on the routed base, and the release run
==========================================================================

Commit 02398d0 changes the stages on the routed database and the ECO
chain, and leaves every stage before them as it was:

* The repair stage's two rounds, the port-clock stage and the
  last-violation stage route incrementally. Each removes the wires of the
  nets on its new, resized and moved cells and of the nets whose pins
  changed, then those of the nets of the cells within 0.3 um of them and
  of the nets whose kept wire ends on one of their own pins exactly on a
  gcell line (the ECO stage's rule, record 18), and routes from there;
  ``flow/route_again.sh`` runs the stage again after a DRT-1231 stop.
  Until this commit the repair stage's rounds and the port-clock stage
  removed every wire and routed from the global routes (about 45 minutes
  of routing each), and the repair stage also rerouted every flop's
  scan-enable net.
* The repair stage reads the SPEF ahead of the SDC, as the later stages
  do, and takes its snapshot, legalisation and touched-net code from
  ``flow/routed.tcl``.
* In the ECO chain, eco2's fill and sign-off run start as soon as eco2 is
  routed (run 19's chain waited for eco1's sign-off run first), with its
  scan-shift and four-state checks, views and timing reports beside its
  sign-off run.
* The ECO revisions' DEF rebuild (``eco/rebuild_db.tcl``) sets the
  platform's layer and via resistances again (next section).

eco2's hand-off timing: the cause
---------------------------------

The tech LEF has no layer or via resistance. The flow's stages set them
with the platform's wire figures (``set_layer_rc``, which writes them into
the database's technology), and the finish stage's extraction reads them
there. Sign-off's extraction sets the via resistances itself. An ECO
revision reaches its finish stage through a DEF written from its patched
database and read into a new one (``eco/rebuild_db.tcl``, to keep the
fill fast), and that database had every resistance at zero: read back,
run 19e's eco2 ``final.odb`` gives 0.0 ohm for V1 and M2, its ``9_eco.odb``
17.2 and 0.83. Its ``final.spef`` therefore had no via resistance, which
is why eco2's hand-off reports read ``u_output.credit[98]`` at +24.1 ps
where sign-off read +6.9 ps.

With the resistances set after the rebuild, the finish stage on run 19e's
eco2 DEF gave a ``final.spef`` whose one-corner report reads
``u_output.credit[98]`` at +6.95 ps, sign-off's own figure. The rebuild
now stops with an error if V1 or M2 has no resistance after it; that
check was run once without the platform's figures and stopped there.

Run 20: the new stages on run 15's routed base
----------------------------------------------

Run 20 took run 15's detailed-routed database (``8_route.odb``) and its
earlier stages by signature into an empty folder and ran ``make signoff``
there from commit 02398d0's files, with 4 threads (8 in detailed
routing). Its base ran to the end. Its ECO chain ran beside run 21 (next
section) and was stopped twice by the kernel's out-of-memory killer
during eco1's detailed route, when run 21's detailed route held another
19 GB; run 20's processes were marked to be killed first. Its ECO
figures are therefore not given.

=========================  ============================================  =========
stage                      what it did                                    minutes
=========================  ============================================  =========
extraction                 run 15's routed database                       1
repair, round 1            setup -27.6 ps, hold -10.0 ps before; 12       22
                           slew buffers, 25 SLVT twins, 309 hold
                           buffers; 348 cells changed, 678 nets touched,
                           5,134 beside, 12 cut on a pin: 4,828 wires
                           removed (run 15: every one of 74,432)
repair, round 2            setup -54.1 ps before; 11 SLVT twins, 14       22
                           hold buffers; 26 cells, 52 nets touched, 391
                           beside, 4 cut on a pin: 345 wires removed
port-clock                 setup -56.9 ps before; 11 port registers       24
                           moved to nearby leaves, 6 slew buffers, 2 far
                           tree buffers moved to their wires' repeater
                           points, 18 hold cells out and 18 delay cells
                           in; 28 cells, 76 nets touched, 342 beside, 1
                           cut on a pin: 346 wires removed
last violation             setup -2.6 ps, hold +3.1 ps before (two        26
                           corners); 30 hold cells one size down, hold
                           repair to 5 ps (RSZ-0064 on 2 endpoints); 30
                           cells, 60 nets touched, 670 beside, 1 cut on a
                           pin: 611 wires removed
=========================  ============================================  =========

No stage stopped on DRT-1231 and every route ended with no violation.
From the start to the routed base took 95 minutes, against about 100 for
the repair stage's two rounds alone in run 15 and 63 for the port-clock
and last-violation stages in run 19. The last stage ran beside run 21's
detailed route.

The base's sign-off run (4 threads, 02:41 to 03:27) ended **SIGNOFF PASS,
29 passed**:

============================  =========================================================
figure                        run 20 (run 19)
============================  =========================================================
setup, slow corner            +8.83 ps, ``lane[1].u_bch_lane.out_first`` to
                              ``state[306]`` (+8.11 ps)
hold, fast corner             +5.12 ps, ``u_store.write_line[13]`` to
                              ``u_intake.line_data[77]/SI`` (+4.63 ps)
port registers, worst         26.6 ps slow, 27.1 ps fast, of 44.4 (31.6 ps)
clock-pin slew (typical)      36.3 ps (32.4 ps)
worst slew                    288.6 ps at the fast corner, 281.2 ps at the slow
                              one, ``_099826_/B`` and ``_096989_/A`` (317.4 ps)
IR drop, power                2.03% (14.2 mV), 184.3 mW (the same)
SLVT cells                    170 of 72,195 (176)
placed cells                  72,196 (72,214)
============================  =========================================================

The project's checks on its final layout passed: clock slew at every
corner and mode (worst 52.8 ps at the slow corner on ``wire9044/A``, 42.4
ps at the fast one), the clock-tree report and its failing case, scan
shift through all 26 chains, four-state reset, and the floorplan check.

Run 21: the release run
-----------------------

Run 21 is ``make signoff RECORD=1`` in a fresh clone of commit 02398d0,
with build/ linked to an empty folder, at the Makefile's pinned threads.
Its timeline (UTC; the ``signoff:`` lines that ``make signoff`` prints,
and the times at which each stage wrote its database):

=========  ============================================================
time       step
=========  ============================================================
00:55:58   ``make signoff RECORD=1`` starts, build folder empty
00:57:48   synthesis written
01:08:44   floorplan, grid, global placement, scan and detailed
           placement written
01:16:55   clock tree written
01:51:28   tree balanced again, global route and its repair written
02:31:00   detailed route written (no violation)
02:54:26   repair stage, round 1, routed incrementally
03:15:31   repair stage, round 2
03:39:12   port-clock stage
04:02:04   last-violation stage: routed base
04:02:09   ECO chain and the base's fill, views and reports start
04:12:17   base sign-off run (4 threads)
04:22:14   eco1 routed; eco1's fill, sign-off run (3 threads) and
           checks start, ECO 2's stage beside them
04:48:50   eco2 routed; eco2's fill, then its sign-off run (4 threads)
           beside its checks, views and reports
04:55:07   base sign-off run ends: SIGNOFF PASS, 27 passed
05:04:42   the base's project checks and hand-off done
05:28:19   eco1's sign-off run ends: SIGNOFF PASS, 28 passed
05:39:44   eco2's sign-off run ends: SIGNOFF PASS, 28 passed
05:39:57   eco2's hand-off written; ``make signoff`` exits 0 after 283
           minutes (4 hours 44 minutes)
=========  ============================================================

Every database that run 21 wrote up to the routed base is byte for byte
the one of the same stage in run 15 (up to ``8_route.odb``) and in run 20
(``8_3_eco_1.odb`` to ``8_5_trim.odb``), so the stage figures of run 20
above are run 21's. The stages before the routed database took 95
minutes, against about 170 in run 15 (by its files' times; 54 of them for the clock
tree, 8 here), which ran beside other work; the stages on the routed
database took 91 minutes, beside run 20's sign-off run and its ECO chain
for most of that time.

The base's sign-off run ended **SIGNOFF PASS, 27 passed**, with the
figures of run 20 to the last digit (setup +8.83 ps, hold +5.12 ps, port
registers within 27.1 ps, IR drop 2.03%). It has two items fewer than
run 20's: the record check does not apply to a run that records, and the
lock check, which compares the project's copies of the specification's
limits with the locked set beside the project's folder, found no locked
set beside the clean clone and did not apply. Run 20's sign-off run, on
the same files, passed it, and CI runs it. The project's checks passed on
run 21's final layout: clock slew at every corner and mode (52.8 ps slow,
42.4 ps fast), the clock-tree report and its failing case, scan shift
through all 26 chains, four-state reset and the floorplan check.

The base's hand-off reports (runs/21_handoff_excerpts.txt) read setup
+8.83 ps at the slow corner and hold +5.12 ps at the fast corner in the
functional mode, sign-off's own figures. In scan mode they read hold
+10.06 ps at the fast corner where sign-off reads +5.12 ps, on the shift
path from ``u_store.write_line[13]`` to ``u_intake.line_data[77]/SI``:
timed alone in the flow's scan-mode session, that pin has no hold check
at all (slack INF). The scan SDC holds the clock gates' test enable at 1,
and OpenSTA passes no rising edge through an ICG whose SE is held at 1,
as the sign-off command's notes on the kit say, so registers behind the
clock gates are not timed by the flow's scan-mode reports; sign-off times
them. The functional reports are not affected.

ECO chain of run 21 (21e)
-------------------------

==========================  ==============================  ==============================
figure                      eco1                            eco2
==========================  ==============================  ==============================
start                       run 21's routed base            run 21e's eco1, routed
ECO stage                   1,088 s                         1,341 s
cells                       122 added                       120 added, 2 removed
moved or resized            0                               0
nets touched, rerouted      1,277, 1,032                    462, 406
DRT-1231 stops              none                            none
setup, sign-off             +8.89 ps                        +6.17 ps (``u_output.read_pointer[0]``
                                                            to ``u_output.credit[99]``)
hold, sign-off              +5.12 ps                        +4.48 ps (``in_addr[28]`` to
                                                            ``u_intake.line_addr[28]``)
setup, hand-off report      not written                     +6.17 ps (``u_output.credit[99]``)
hold, hand-off report       not written                     +4.48 ps
port registers, worst       27.3 ps                         27.3 ps
worst slew (fast corner)    289.2 ps                        289.2 ps
IR drop, power              2.03%, 184.4 mW                 2.03%, 184.4 mW
verdict                     SIGNOFF PASS, 28 passed         SIGNOFF PASS, 28 passed
==========================  ==============================  ==============================

Scan shift through all 26 chains and the four-state check passed on both,
and the cell report's failing case (2% of the cells moved by one site)
was rejected. Both sign-off runs have the lock and record checks not
applicable, as the base's has. eco2's hand-off reports now read
sign-off's own setup and hold in the functional mode, with the DEF
rebuild's resistances set; run 19e's read 17 ps more setup than sign-off.
eco2's hold, +4.48 ps on the intake input ``in_addr[28]``, is under the
5 ps that the last-violation stage keeps on the base (+5.12 ps there):
the ECO stage repairs hold on the patch's own endpoints only.

What stays open
---------------

* The release bars (``--release``) were not run on run 21's revisions;
  ``make signoff`` does not run them.
* The lock check did not apply in run 21's sign-off runs.
* The scan-mode hand-off reports leave the registers behind the clock
  gates untimed.
* The worst slew, 288.6 ps at the fast corner (289.2 ps on the ECO
  revisions), is outside the 12% margin (281.6 ps) that the port-clock
  stage keeps for the ECOs' reroutes.
* eco2's hold at sign-off is +4.48 ps, under the base's 5 ps margin.
* Two runs of the flow side by side do not fit in the machine's 47 GB
  when both are in detailed routing (19 GB each) with sign-off runs
  beside them: run 20's ECO chain was killed twice.
