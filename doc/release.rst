Batik-WBP release notes
=======================

Release 1.4
-----------

Release 1.4 is the commit that brings this section. It delivers both ECO
revisions again, with ECO 1 mended so that a forwarded line clears the
older fields of its line in the ACTIVE page's slots (design review row
E1-7). Before the mend, a late copy left in the page's slot before a
newer copy was forwarded stayed valid, flagged the page for rewrite and
went out with the page's next write-back, which programmed the die back
to the older data. The base is release 1.3's: run 26 builds it from the
flow of commit 02398d0 in a work tree of that commit and signs it off
again, and run 26e takes both ECOs through this commit's ECO stage on it,
from one ``make release-ecos RECORD=1`` (record 26).

Verdicts
~~~~~~~~

========================  ==================================  ===========================================
revision                  sign-off run                        verdict
========================  ==================================  ===========================================
base                      ``signoff/wbp.toml`` of 02398d0,    SIGNOFF PASS: 28 passed
                          run 26
eco1                      ``signoff/eco1.toml``, run 26e      SIGNOFF OPEN: 28 passed, goals open
eco2                      ``signoff/eco2.toml``, run 26e      SIGNOFF OPEN: 28 passed, goals open
========================  ==================================  ===========================================

Run 26's base equals run 21's in every recorded figure (setup +8.83 ps,
hold +5.12 ps, 184.338 mW, 11,309.4 um2, 843,427 um of wire), and its
lock check did not apply, since the work tree has no locked set beside
it. Each ECO revision passes every check but the goals check, where
release 2.0's two locked goals stay open on the pending list (eco1 184.38
mW and 11,327 um2, eco2 184.42 mW and 11,347 um2). eco1 meets setup by
8.8 ps and hold by 5.1 ps, eco2 by 7.6 and 5.1 ps. ECO 1 adds 127 cells
(124 of its script, 2 wire buffers and 1 hold cell) and ECO 2 adds 120 and
removes 2, and neither moves or resizes a cell. Scan shift through all 26
chains of each final netlist, the clock arrival at every register in both
modes and the four-state reset simulation of each patched RTL pass.

What changed since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ECO 1's dropped directory write of a forwarded line acts as a merge
  clear of the word, in the patched RTL and in the netlist script (four
  more gates), and the ECO 1 bench tests a forward over a late copy in
  the same slot and in a new slot.
* The ECO stage keeps 5 ps of hold on every endpoint whose slack the
  patch changes, timed one corner a session.
* The ECO cell report lists only removed gates and new flops for the
  frozen check, so a moved macro or clock-tree cell fails sign-off.
* The documents state what the design does around a reset in mid-access,
  the request order, the die queue, the pages in flight, the idle close
  and the counter reads.

What is open
~~~~~~~~~~~~

* The two locked goals of release 2.0, ``power_mw`` at most 182.0 and
  ``cell_area_um2`` at most 10,900, are not met by any revision
  (signoff/pending).
* ECO 1's forward window opens after the codeword's last read-back beat
  instead of at the merge's directory read (review row E1-1), and ends at
  the lane's fetch instead of the encoder (row E1-5), both short of the
  requirements.
* The four-state reset check simulates the RTL, not the delivered
  netlists, and has no failing case.
* The release bars (``--release``), which allow no open row, fail on the
  goals alone for eco1 (SIGNOFF FAIL, 29 passed; failed: goals). eco2's
  release-bar run had not ended when the machine that ran it was shut
  down, so it has no verdict, and the base's release bars were not run
  in run 26.
* The base's project checks (clock slew, clock-tree report, scan shift,
  four-state, floorplan) were not run again on run 26; run 21's stand for
  the same flow. Run 26e's eco2 hand-off views and timing reports were
  written but lost with that machine, so no excerpt of them is kept.

Release 1.3
-----------

Release 1.3 is the commit that brings this section. Its figures come from
run 21 of the runs (record 20): one ``make signoff RECORD=1`` from a clean
checkout of commit 02398d0, with build/ linked to an empty folder, which
took 4 hours 44 minutes of wall clock and exited 0. It built every stage from
the RTL, signed off the base, and ran the ECO chain (run 21e) beside the
base's sign-off run. The verdicts below are the sign-off command's, as it
gave them.

Verdicts
~~~~~~~~

========================  ==================================  ===========================================
revision                  sign-off run                        verdict
========================  ==================================  ===========================================
base                      ``signoff/wbp.toml``, run 21        SIGNOFF PASS: 27 passed
eco1                      ``signoff/eco1.toml``, run 21e      SIGNOFF PASS: 28 passed
eco2                      ``signoff/eco2.toml``, run 21e      SIGNOFF PASS: 28 passed
========================  ==================================  ===========================================

The base meets setup by 8.8 ps and hold by 5.1 ps at sign-off, eco1 by 8.9 and 5.1 ps and eco2 by 6.2 and 4.5 ps;
no port register lies more than 27.1 ps from the mean clock arrival, and
the project's clock-slew script passes at every corner and mode (worst
52.8 ps). Each ECO adds at most 150 cells (eco1 122, eco2 120 with 2 base gates removed) and moves or resizes none. Scan shift through all 26 chains and the four-state
reset check pass on each revision. The hand-off timing reports of base and eco2 read sign-off's own setup and hold in the functional mode (base +8.83 and +5.12 ps, eco2 +6.17 and +4.48 ps). The lock check did not apply in run 21, whose clean clone had no locked set of limits beside it; it passed in run 20 on the same files.

Release 1.3 was first written for runs 19 and 19e (commit 847b644), whose
base was signed off from run 15's repair stage, taken over by signature:
base SIGNOFF PASS, 28 passed, release bars SIGNOFF PASS, 29 passed; eco1
and eco2 SIGNOFF PASS, 29 passed each. Run 21 replaces them.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every timing session on the routed database reads the extracted wires
  before the constraints, so the port budgets count from the register
  that sign-off also takes. The hand-off reports read what sign-off reads
  (record 18 compares the readings path class by path class), and the
  last-violation stage ends with setup and hold repair to 5 ps.
* The port-clock stage mends clock wires that no driver can: a tree cell
  over 50 ps at the slow corner more than 25 um from its driver gets a
  repeater off the macros, or is moved there if it is a lone buffer
  (``wire9050``), and a port register whose clock pin is over 50 ps moves
  to a nearby leaf (``u_intake.line_data[341]``). The project's
  clock-slew script passes.
* DRT-1231 comes from a kept wire that ends on its own pin exactly at a
  gcell line (record 18). The ECO stage, the repair stage's two rounds,
  the port-clock stage and the last-violation stage reroute those nets,
  the changed cells' nets and the nets of the cells within 0.3 um of
  them, and keep every other wire; the repair and port-clock stages
  routed every net from the global routes before (record 20).
* ``make signoff`` runs the ECO chain beside the base's sign-off run,
  with the threads pinned to share the machine's 15 cores, and starts
  eco2's fill and sign-off as soon as eco2 is routed.
* The ECO revisions' DEF rebuild sets the layer and via resistances that
  the tech LEF lacks, which had left eco2's hand-off parasitics without
  via resistance (record 20).
* The hand-off excerpts show each clock's worst setup and hold paths in
  each mode and corner.

What is open
~~~~~~~~~~~~

* The release bars (``--release``) were not run on run 21's revisions.
* The base's worst slew is 288.6 ps at the fast corner, inside the 320 ps
  limit but outside the 12% margin kept for the ECOs' reroutes.
* The lock check did not apply in run 21's sign-off runs (no locked set
  beside the clean clone); it passed in run 20 on the same files.
* In scan mode the hand-off timing reports leave the registers behind the
  clock gates untimed (the gates' test enable is held at 1), and read
  hold 5 ps better than sign-off (record 20).
* eco2's hold at sign-off is +4.5 ps, under the 5 ps margin kept on the
  base.
* A stream of whole pages keeps the page period only at short read
  latencies (review row BR-2).

Releases 1.1 and 1.2
--------------------

Releases 1.1 (the base) and 1.2 (the two ECOs on it) are the commit that
brings this section. The base is run 17 of the runs (record 16): run 15's
stages up to the repair stage on the routed database, then the port-clock
stage, which moves late port registers onto leaves of their own clock
gate's copies and trims their hold cells, and the last-violation stage,
which steps hold cells down on inputs still near a setup miss. The ECOs
are the netlist scripts of the specification's ECO provisions, run by the
ECO stage on run 17's base (run 17e). The verdicts below are the sign-off
command's, as it gave them.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` builds the base's hand-off in ``build/handoff/base`` and
``make eco-handoff`` the eco2 hand-off in ``build/handoff/eco2`` (section
Hand-off views of the Batik-WBP integration notes). runs/17_handoff_excerpts.txt
and runs/17e_eco2_handoff_excerpts.txt hold the heads of their reports.

Verdicts
~~~~~~~~

========================  ==================================  ===========================================
revision                  sign-off run                        verdict
========================  ==================================  ===========================================
base                      ``signoff/wbp.toml``, run 17        SIGNOFF PASS: 28 passed
base, release bars        ``signoff/wbp.toml --release``      SIGNOFF PASS: 29 passed
eco1                      ``signoff/eco1.toml``, run 17e      SIGNOFF PASS: 29 passed
eco1, release bars        ``signoff/eco1.toml --release``     SIGNOFF PASS: 30 passed
eco2                      ``signoff/eco2.toml``, run 17e      SIGNOFF PASS: 29 passed
eco2, release bars        ``signoff/eco2.toml --release``     SIGNOFF PASS: 30 passed
========================  ==================================  ===========================================

Each ECO adds at most 150 cells (eco1 122, eco2 120 with 2 base gates
removed) and moves or resizes none. The base meets setup by 1.9 ps and
hold by 6.3 ps at sign-off, the ECOs by 1.9 and 4.8 ps (eco1) and 1.8 and
6.4 ps (eco2); no port register lies more than 30.6 ps from the mean
clock arrival. Scan shift through all 26 chains and the four-state reset
check pass on each revision. The hand-off's own timing reports, on the
flow's extraction, read the base at -0.1 ps of setup and -2.0 ps of hold
and eco2 at -3.4 ps and +1.4 ps (section Hand-off views of the
integration notes).

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The setup repairs may swap logic cells to SLVT (178 cells, 0.25%).
  Flip-flops, clock gates, clock buffers and HB delay cells stay LVT or
  RVT.
* The repair stage on the routed database removes every wire after its
  global route in each round, since the incremental route stopped with
  DRT-1231 on pins of nets that it had not been asked to route once SLVT
  cells were in the design (run 15).
* ECO 1 and ECO 2 are scripts on the routed netlist that find their nets
  by register and instance name. ECO 1 holds a late line only while its
  lane works on the line's codeword with the read-back present (design
  review rows E1-1 to E1-4), and ECO 2 tests a per-die credit flag,
  computed a cycle earlier, ahead of the output's clock gate.
* The project's clock-tree report gives insertion delay, spread, stages,
  tree cells, port registers against the mean arrival and the uncommon
  clock delay of the worst setup paths at both corners.
* The port-clock stage (run 16) moved ten intake port registers, five of
  them from behind the 56 um wire into ``wire9073``, onto leaves of
  copies of their clock gate near the mean arrival, took 18 hold cells
  out of their inputs and gave 17 delay cells to the hold endpoints that
  they launch. No port register is over 44.4 ps from the mean now (run
  15: seven, up to 118.7 ps), and the register spread fell from 147.6 to
  57.1 ps at the slow corner.
* The last-violation stage (run 17) stepped 12 HB4 hold cells down to HB3
  on intake inputs within 20 ps of setup, which took the base from
  -2.3 ps at two endpoints (run 16) to +1.9 ps.
* The base keeps a 12% slew margin, so that an ECO's reroute of base nets
  stays within the 320 ps limit (ECO 1 of run 15e broke it by 2.8 ps).
* After a DRT-1231 stop, the ECO stage and the last-violation stage run
  again with the wires of the failing pins' nets removed as well, up to
  twice, before they reroute every net.
* ECO 2 takes the head die's credit term on the fastest pin of its new
  credit-test gates, and the ECO stage sizes the patch's cells for a
  25 ps margin, ending in their SLVT twins where the largest LVT size is
  not enough.

What is open
~~~~~~~~~~~~

* The project's clock-slew script, which reads every corner and mode,
  finds 67.0 ps at the slow corner on the input of the tree repeater
  ``wire9050`` (68 um of wire from ``wire9052``) and 62.5 ps on one
  register clock pin, against 60 ps; the sign-off command's clock-pin
  slew, at the typical corner, passes at 59.8 ps.
* The cause of DRT-1231 in the router is not known; routing the failing
  pins' nets again gets past it.
* A stream of whole pages keeps the page period only at short read
  latencies (review row BR-2).

Differences between base and eco2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two revisions share the outline, pins, power grid, keep-out, macros
and clock tree. In eco2 a dirty line accepted after the merge has read
its directory word is forwarded into the merge while its lane works on
the line's codeword with the read-back present and has not yet fetched
the line's queue entry (ECO 1), and a codeword is released to a die only
when its credits cover all 67 beats (ECO 2), as the interface's section
on the ECO variants states.

Release 1.0
-----------

Release 1.0 is commit b7cbde2. Its figures come from
run 13 of the runs (record 13): the base from ``make signoff RECORD=1`` on
a clean checkout, and both ECOs through the ECO stage, their own sign-off
configurations and the project's checks on that base. **No revision is
signed off.** The verdicts below are the sign-off command's, as it gave
them.

What is delivered
~~~~~~~~~~~~~~~~~

For each revision that chip integration takes, ``make`` builds the
hand-off (section Hand-off views of the Batik-WBP integration notes):

* ``build/handoff/base`` from ``make handoff``: the base revision;
* ``build/handoff/eco2`` from ``make eco-handoff``: the base with ECO 1
  and ECO 2.

Each holds the GDS with fill, the routed database, the netlist, the
abstract LEF, Liberty timing models at the slow and fast corners, SPEF for
each corner (one extraction, since the kit's rules hold one RC corner),
the SDC of the functional and scan modes, setup and hold reports for each
mode and corner, and the IR report of the revision's sign-off run. The
eco1 revision is built, signed off and checked on the way to eco2 and has
no hand-off of its own. The repository holds the RTL and bench, the ECO
patches (eco/), the constraints, the flow, the sign-off configurations
(signoff/), the specification, interface, integration notes, design review
and protocol models (doc/), and the records of the runs (runs/). Short
excerpts of the hand-off reports are in runs/13_handoff_excerpts.txt
(base) and runs/13_eco2_handoff_excerpts.txt (eco2).

Verdicts
~~~~~~~~

========================  ==================================  ===========================================
revision                  sign-off run                        verdict
========================  ==================================  ===========================================
base                      ``signoff/wbp.toml``, run 13        SIGNOFF OPEN: 26 passed; open: slack, clocks
base, release bars        ``signoff/wbp.toml --release``      SIGNOFF FAIL: 27 passed; failed: slack, clocks
eco1                      ``signoff/eco1.toml``, run 13       SIGNOFF OPEN (26 passed; open: slack, clocks)
eco2                      ``signoff/eco2.toml``, run 13       SIGNOFF OPEN (26 passed; open: slack, clocks)
========================  ==================================  ===========================================

A verdict of OPEN means that every failing check is on a row of
signoff/pending; the release bars allow no open row, so the base's open
slack and clocks fail there.

What is open
~~~~~~~~~~~~

* Base: setup -26.9 ps at 47 endpoints at the slow corner, seven intake
  port registers up to 100.4 ps from the mean clock arrival, and one
  clock-tree repeater at 130.1 ps of input slew (the project's clock-slew
  script). Records 12 and 13 give the diagnosis.
* ECO 1: 2,008 cells added against a limit of 150, and setup -119.1 ps
  on the landing buffers' shift control, besides the base's misses.
* ECO 2: 16 cells added, within the limit, and setup -156.1 ps at 576 endpoints on
  the enable of the output's clock gate, besides eco1's misses.
* The sign-off command's lock check has no lock beside an ECO's patched
  tree and reports N/A there.
* A stream of whole pages keeps the page period only at short read
  latencies (review row BR-2).

Differences between base and eco2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two revisions share the outline, pins, power grid, keep-out, macros
and clock tree. In eco2 a dirty line accepted after the merge has read its
directory word, but before that line enters an encoder, is forwarded into
the merge (ECO 1), and a codeword is released to a die only when its
credits cover all 67 beats (ECO 2), as the interface's section on the ECO
variants states.
