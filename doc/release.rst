Batik-WBP release notes
=======================

Releases 1.1 and 1.2
--------------------

Releases 1.1 (the base) and 1.2 (the two ECOs on it) are the commit that
brings this section. The base is run 15 of the runs (record 15): SLVT in
the setup repairs, the builder's clock tree, and a repair stage on the
routed database that routes each round from the global routes. The ECOs
are the netlist scripts of the specification's ECO provisions, run by
the ECO stage on run 15's base (run 15e). **No revision is signed off.**
The verdicts below are the sign-off command's, as it gave them.

What is delivered
~~~~~~~~~~~~~~~~~

As in release 1.0, ``make handoff`` builds the base's hand-off in
``build/handoff/base`` and ``make eco-handoff`` the eco2 hand-off in
``build/handoff/eco2`` (section Hand-off views of the Batik-WBP
integration notes). runs/15_handoff_excerpts.txt holds the heads of the
base's hand-off reports. The eco2 hand-off was not rebuilt on run 15e.

Verdicts
~~~~~~~~

========================  ==================================  ===========================================
revision                  sign-off run                        verdict
========================  ==================================  ===========================================
base                      ``signoff/wbp.toml``, run 15        SIGNOFF OPEN: 26 passed; open: slack, clocks
eco1                      ``signoff/eco1.toml``, run 15e      SIGNOFF FAIL: 26 passed; failed: electrical;
                                                              open: slack, clocks
eco2                      ``signoff/eco2.toml``, run 15e      SIGNOFF OPEN: 27 passed; open: slack, clocks
========================  ==================================  ===========================================

A verdict of OPEN means that every failing check is on a row of
signoff/pending. eco1 fails the electrical check, which had no row when
it ran: four pins of the base net ``net5364`` read up to 322.8 ps of slew
(limit 320 ps) after the ECO stage routed every net again. The row now
stands in signoff/pending.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The setup repairs may swap logic cells to SLVT (178 cells, 0.25%).
  Flip-flops, clock gates, clock buffers and HB delay cells stay LVT or
  RVT.
* The repair stage on the routed database removes every wire after its
  global route in each round, since the incremental route stopped with
  DRT-1231 on pins of nets that it had not been asked to route once SLVT
  cells were in the design. The ECO stage routes incrementally and, after
  such a stop, again with every wire removed.
* ECO 1 and ECO 2 are scripts on the routed netlist that find their nets
  by register and instance name. ECO 1 holds a late line only while its
  lane works on the line's codeword with the read-back present (design
  review rows E1-1 to E1-4), and ECO 2 tests a per-die credit flag,
  computed a cycle earlier, ahead of the output's clock gate.
* The project's clock-tree report gives insertion delay, spread, stages,
  tree cells, port registers against the mean arrival and the uncommon
  clock delay of the worst setup paths at both corners.

What is open
~~~~~~~~~~~~

* Base: setup -67.1 ps at one endpoint (``in_data[92]`` to
  ``u_intake.line_data[92]``), seven intake port registers up to
  118.7 ps from the mean clock arrival, one register clock pin at 61.1 ps
  at the typical corner, and the tree repeater ``wire9073`` at 165.1 ps
  in the project's clock-slew script. All follow from one clock branch:
  a 56 um wire into ``wire9073`` that clocks five of the seven port
  registers late, whose inputs then carry hold chains. Record 15 gives
  the diagnosis.
* ECO 1: 122 cells added, none moved or resized, and its own paths meet
  setup (+36.3 ps) and hold (+31.4 ps); the slew of the base net
  ``net5364`` after the ECO stage's full reroute, besides the base's
  misses.
* ECO 2: 120 cells added and 2 removed, none moved or resized; setup
  -14.4 ps through its own cells on the credit counters' D inputs (flow's
  extraction; -64.3 ps at sign-off on the base's endpoint, 39
  endpoints), besides the base's misses.
* The ECO stage's incremental route stops with DRT-1231 on a base flop's
  scan enable that the patch does not touch, and the reroute of every
  net that follows changes base wires; the cause in the router is not
  known.
* A stream of whole pages keeps the page period only at short read
  latencies (review row BR-2).
* The sign-off command's release run (``--release``) was not run on run
  15's layout; with slack and clocks open it cannot pass.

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
